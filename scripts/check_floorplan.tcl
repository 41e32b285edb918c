# usage: SRCH_DB=placed.odb SRCH_CONFIG=flow/srch/config.mk openroad -exit -no_init scripts/check_floorplan.tcl

set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "FAIL: $message"
}

proc config_value {key} {
  set file [open $::env(SRCH_CONFIG)]
  set value ""
  foreach line [split [read $file] "\n"] {
    if {[regexp "^export $key\\s*=\\s*(.*)\$" $line -> found]} {
      set value [string trim $found]
    }
  }
  close $file
  return $value
}

read_db $::env(SRCH_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
proc microns {value} { return [ord::dbu_to_microns $value] }
proc box_of {object} {
  set box [$object getBBox]
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# outline
# The outline was fixed at RTL freeze, sized from that RTL's synthesis to
# 52% starting utilization (51.9%), and stays as it is for every later
# release. The core and die must keep those sizes to within a hundredth of
# a micron, and the starting utilization of the current RTL in that outline
# is reported.
set frozen_core {2277.60 1425.06}
set frozen_die {2297.76 1447.74}
set core [$block getCoreArea]
set core_box [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
lassign $core_box core_left core_bottom core_right core_top
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
set core_area [expr {$core_width * $core_height}]
set die [$block getDieArea]
set die_width [microns [expr {[$die xMax] - [$die xMin]}]]
set die_height [microns [expr {[$die yMax] - [$die yMin]}]]
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set start_property [odb::dbDoubleProperty_find $block srch_start_cell_area]
if {$start_property eq "NULL"} {
  fail "the database does not record the synthesized cell area"
} else {
  set start [expr {100 * ([$start_property getValue] + $macro_area) / $core_area}]
  puts [format "start utilization %.2f%%, now %.2f%%" $start [expr {100 * ($cell_area + $macro_area) / $core_area}]]
}
foreach {name width height frozen} [list core $core_width $core_height $frozen_core die $die_width $die_height $frozen_die] {
  lassign $frozen frozen_width frozen_height
  if {abs($width - $frozen_width) > 0.005 || abs($height - $frozen_height) > 0.005} {
    fail [format "%s %.2f x %.2f um is not the frozen %.2f x %.2f um" $name $width $height $frozen_width $frozen_height]
  }
}
set aspect [expr {$core_width / $core_height}]
puts [format "core %.2f x %.2f um, aspect %.3f" $core_width $core_height $aspect]
if {abs($aspect - 1.6) > 0.016} {
  fail [format "core aspect %.3f is not 1.6" $aspect]
}

# macros
# Every pin of these SRAMs is on the bottom edge, so R0 must not stand on
# the core's south edge and MX not on its north edge.
lassign [config_value MACRO_PLACE_HALO] halo
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set name [$inst getName]
  set orientation [$inst getOrient]
  lassign [box_of $inst] left bottom right top
  if {![$inst isFixed]} {
    fail "macro $name is not fixed"
  }
  if {$orientation ni {R0 MX}} {
    fail "macro $name is $orientation, not R0 or MX"
  }
  if {$left < $core_left || $bottom < $core_bottom || $right > $core_right || $top > $core_top} {
    fail "macro $name is outside the core"
  }
  set box [$inst getBBox]
  if {[$box xMin] % 480 != 0 || [$box yMin] % 420 != 0} {
    fail "macro $name at $left $bottom is off the track grid"
  }
  if {$orientation eq "R0" && $bottom - $core_bottom < 2 * $halo} {
    fail "macro $name faces the south edge of the core"
  }
  if {$orientation eq "MX" && $core_top - $top < 2 * $halo} {
    fail "macro $name faces the north edge of the core"
  }
}
puts "[llength $macros] macros"
if {[llength $macros] != 9} {
  fail "[llength $macros] macros instead of nine"
}
foreach first $macros {
  lassign [box_of $first] left bottom right top
  foreach second $macros {
    if {$first eq $second} continue
    lassign [box_of $second] other_left other_bottom other_right other_top
    if {$other_left < $right + $halo && $other_right > $left - $halo
        && $other_bottom < $top + $halo && $other_top > $bottom - $halo} {
      fail "macros [$first getName] and [$second getName] come within one halo"
    }
  }
}

# keep-outs
foreach row [$block getRows] {
  lassign [box_of $row] left bottom right top
  foreach inst $macros {
    lassign [box_of $inst] macro_left macro_bottom macro_right macro_top
    if {$left < $macro_right + $halo && $right > $macro_left - $halo
        && $bottom < $macro_top + $halo && $top > $macro_bottom - $halo} {
      fail "row [$row getName] enters the halo of [$inst getName]"
    }
  }
}

# pins
set sides {
  {smp_* west} {dec_in_* west} {dec_out_* east} {pk_* east}
  {st_* south} {clk_core south} {rst_core_n south} {test_mode south} {scan_* south}
  {hclk north} {hresetn north} {hsel north} {haddr* north} {htrans* north} {hwrite north}
  {hsize* north} {hwdata* north} {hready north} {hrdata* north} {hreadyout north} {hresp north} {irq north}
}
set die [$block getDieArea]
set pin_layers {Metal3 Metal4}
set pin_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set expected ""
  foreach entry $sides {
    if {[string match [lindex $entry 0] $name]} {
      set expected [lindex $entry 1]
      break
    }
  }
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    fail "pin $name is not placed"
    continue
  }
  foreach box [[lindex $bpins 0] getBoxes] {
    set layer [[$box getTechLayer] getName]
    if {$layer ni $pin_layers} {
      fail "pin $name is on $layer"
    }
    set side ""
    if {[$box xMin] <= [$die xMin]} { set side west }
    if {[$box xMax] >= [$die xMax]} { set side east }
    if {[$box yMin] <= [$die yMin]} { set side south }
    if {[$box yMax] >= [$die yMax]} { set side north }
    if {$side ne $expected} {
      fail "pin $name is on the $side side, not $expected"
    }
  }
  incr pin_count
}
puts "$pin_count signal pins"

# scan chains
proc clock_root {iterm} {
  for {set level 0} {$level < 64} {incr level} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} { set iterm [$inst findITerm A] }
    if {$iterm eq "NULL"} { return "" }
  }
  return ""
}

# nets reached from one net through repair buffers and delay cells
proc through_buffers {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] ne "A"} continue
      if {![string match sg13g2_buf_* [[$inst getMaster] getName]]
          && ![string match sg13g2_dlygate* [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL" && $output ni $nets} { lappend nets $output }
    }
  }
  return $nets
}

proc chain_from {index} {
  set cells {}
  set net [[[ord::get_db_block] findBTerm "scan_in\[$index\]"] getNet]
  while {$net ne "NULL"} {
    set next ""
    foreach reached [through_buffers $net] {
      foreach iterm [$reached getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          set next [$iterm getInst]
        }
      }
    }
    if {$next eq "" || [lsearch -exact $cells $next] >= 0} break
    lappend cells $next
    set net [[$next findITerm Q] getNet]
  }
  return $cells
}

set lengths {}
set chained [dict create]
for {set index 0} {$index < 9} {incr index} {
  set cells [chain_from $index]
  foreach cell $cells {
    dict set chained [$cell getName] $index
  }
  set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  if {![llength $cells] || $out_net ni [through_buffers [[[lindex $cells end] findITerm Q] getNet]]} {
    fail "chain $index does not run from scan_in\[$index\] to scan_out\[$index\]"
    lappend lengths 0
    continue
  }
  set clocks {}
  foreach cell $cells {
    set root [clock_root [$cell findITerm CLK]]
    if {$root ni $clocks} { lappend clocks $root }
  }
  set expected [expr {$index < 8 ? "clk_core" : "hclk"}]
  if {$clocks ne [list $expected]} {
    fail "chain $index runs on [join $clocks {, }], not $expected alone"
  }
  set last [[lindex $cells end] getName]
  if {[regexp {(g_stage\[0\]|u_first)} $last]} {
    fail "chain $index ends on the synchronizer stage $last"
  }
  lappend lengths [llength $cells]
  puts "chain $index: [llength $cells] flops on [join $clocks {, }]"
}
set core_lengths [lrange $lengths 0 7]
set longest [tcl::mathfunc::max {*}$core_lengths]
set shortest [tcl::mathfunc::min {*}$core_lengths]
if {$longest > 1.1 * $shortest} {
  fail "clk_core chains of $shortest to $longest flops are not balanced within 10%"
}

# spare-cell islands
# An island is every cell named spare_INDEX_ROLE. A spare is unused while
# each input is on a net that a tie cell drives and each output is open,
# and used once every input is driven and its output is loaded. A used spare
# flop must be on a chain of its own clock. Only unused spare flops are left
# out of the chain count.
set island_count 210
set island_reach 100.0
set island_masters {
  flop0 sg13g2_sdfrbpq_1 flop1 sg13g2_sdfrbpq_1 inv0 sg13g2_inv_2 inv1 sg13g2_inv_2
  nand0 sg13g2_nand2_2 nand1 sg13g2_nand2_2 nor0 sg13g2_nor2_2 nor1 sg13g2_nor2_2
  aoi sg13g2_a21oi_1 oai sg13g2_o21ai_1 mux sg13g2_mux2_1 xor sg13g2_xor2_1
  buf sg13g2_buf_4 delay sg13g2_dlygate4sd3_1 diode0 sg13g2_antennanp diode1 sg13g2_antennanp
  tielo sg13g2_tielo tiehi sg13g2_tiehi
}

proc net_driver {net} {
  if {[llength [$net getBTerms]]} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return port }
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getMaster]
    }
  }
  return ""
}

set islands [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_([0-9]+)_([a-z0-9]+)$} [$inst getName] -> island role]} continue
  dict lappend islands $island $role $inst
}
puts "[dict size $islands] spare-cell islands"
if {[dict size $islands] != $island_count} {
  fail "[dict size $islands] spare-cell islands instead of $island_count"
}
set island_centres {}
set unused_flops {}
set used_spares 0
foreach island [lsort -integer [dict keys $islands]] {
  set cells [dict get $islands $island]
  set found [dict create]
  set sum_x 0.0
  set sum_y 0.0
  foreach {role inst} $cells {
    set master_name [[$inst getMaster] getName]
    dict set found $role $master_name
    lassign [box_of $inst] left bottom right top
    set sum_x [expr {$sum_x + ($left + $right) / 2}]
    set sum_y [expr {$sum_y + ($bottom + $top) / 2}]
    if {![$inst isPlaced]} {
      fail "spare_${island}_$role is not placed"
    }
  }
  lappend island_centres [list [expr {$sum_x / [dict size $found]}] [expr {$sum_y / [dict size $found]}]]
  if {[lsort -stride 2 $found] ne [lsort -stride 2 $island_masters]} {
    fail "island $island holds [lsort -stride 2 $found], not [lsort -stride 2 $island_masters]"
  }

  foreach {role inst} $cells {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[string match sg13g2_tie* [$master getName]]} continue
    set inputs 0
    set tied 0
    set has_output 0
    set loaded 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set net [$iterm getNet]
      if {[$iterm isInputSignal]} {
        incr inputs
        set driver [expr {$net eq "NULL" ? "" : [net_driver $net]}]
        if {$driver eq ""} {
          fail "input [[$iterm getMTerm] getName] of $name is floating"
        } elseif {$driver ne "port" && [string match sg13g2_tie* [$driver getName]]} {
          incr tied
        }
      } elseif {[$iterm isOutputSignal]} {
        set has_output 1
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
          set loaded 1
        }
      }
    }
    if {$tied == $inputs && !$loaded} {
      if {[string match sg13g2_sdf* [$master getName]]} {
        lappend unused_flops $name
      }
      continue
    }

    # used
    incr used_spares
    if {$has_output && !$loaded} {
      fail "used spare $name drives no load"
    }
    if {[string match sg13g2_sdf* [$master getName]]} {
      set root [clock_root [$inst findITerm CLK]]
      if {$root eq ""} {
        fail "used spare flop $name has no clock from a port"
      } elseif {![dict exists $chained $name]} {
        fail "used spare flop $name is on no scan chain"
      } else {
        set chain [dict get $chained $name]
        set chain_clock [expr {$chain < 8 ? "clk_core" : "hclk"}]
        if {$root ne $chain_clock} {
          fail "used spare flop $name on $root is on chain $chain of $chain_clock"
        }
      }
    }
  }
}
puts "$used_spares spares in use, [llength $unused_flops] unused spare flops"

# Every other scan flop is on a chain.
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  if {[dict exists $chained $name]} continue
  if {$name in $unused_flops} {
    puts "left out of the chains: $name, an unused spare with tied inputs and open output"
    continue
  }
  fail "scan flop $name is on no chain"
}

# reach
# The farthest logic cell from its nearest island, in a straight line from
# the island's centre.
set farthest 0.0
set farthest_name ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [string match spare_* [$inst getName]]} continue
  lassign [box_of $inst] left bottom right top
  set x [expr {($left + $right) / 2}]
  set y [expr {($bottom + $top) / 2}]
  set nearest 1e9
  foreach centre $island_centres {
    set distance [expr {hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y)}]
    if {$distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest > $farthest} {
    set farthest $nearest
    set farthest_name [$inst getName]
  }
}
puts [format "farthest cell from an island: %s at %.1f um" $farthest_name $farthest]
if {$farthest > $island_reach} {
  fail [format "%s is %.1f um from the nearest island, over %.0f um" $farthest_name $farthest $island_reach]
}

# routing layers
if {[config_value MAX_ROUTING_LAYER] ne "Metal5" || [config_value MIN_ROUTING_LAYER] ne "Metal2"} {
  fail "signal routing is not Metal2 to Metal5"
}
set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      set layer [[$wire getTechLayer] getName]
      if {$layer ni $supply_layers} { lappend supply_layers $layer }
    }
  }
}
puts "supply layers: [lsort $supply_layers]"
foreach layer {Metal5 TopMetal1} {
  if {$layer ni $supply_layers} {
    fail "the power grid has nothing on $layer"
  }
}
foreach layer $supply_layers {
  if {$layer ni {Metal1 Metal5 TopMetal1}} {
    fail "the power grid uses $layer"
  }
}
# signal wires, walked shape by shape
set routed 0
set signal_layers [dict create]
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr routed
  set top ""
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set layer [$shape cget -layer]
      if {$layer eq "NULL"} continue
      dict incr signal_layers [$layer getName]
      if {[$layer getName] in {TopMetal1 TopMetal2}} {
        set top [$layer getName]
      }
    }
  }
  if {$top ne ""} {
    fail "signal net [$net getName] is routed on $top"
  }
}
puts "signal wires: $routed nets routed, shapes on [lsort [dict keys $signal_layers]]"

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: pass"
