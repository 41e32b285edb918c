set_propagated_clock [all_clocks]
estimate_parasitics -placement

# early macro clocks
# Each SRAM gets a buffer of its own at an upstream tree net, so its clock
# pins see the clock about 1.15 ns ahead of the registers' mean at the slow
# corner, inside the 0.75 to 1.6 ns window. The buffer sits at the tap and
# drives the long wire, so the tree net only gains one input pin. Nets
# behind a clock gate never qualify, because the SRAMs run on the free clock.
# Arrivals are the late ones, which are the slow corner's, at registers and
# SRAMs alike.
set block [ord::get_db_block]
set lead_target 1.15
set lead_window {0.85 1.5}
set buffer_delay 0.15
set wire_delay 0.0003

proc pin_arrival {pin_name} {
  set arrival [get_property [sta::find_pin $pin_name] arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e3} {
    return ""
  }
  return $arrival
}

# register mean
set register_arrivals {}
foreach pin [all_registers -clock clk_core -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[[$inst getMaster] isBlock]} continue
  set arrival [pin_arrival [get_full_name $pin]]
  if {$arrival ne ""} {
    lappend register_arrivals $arrival
  }
}
if {![llength $register_arrivals]} {
  utl::error FLW 122 "no register clock pin of clk_core has a clock arrival"
}
set mean [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]

proc location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# A net qualifies when buffers alone lead up from it to the clk_core port.
# The hclk tree is built of the same buffers, so the port is checked by name.
proc ungated {net} {
  for {set level 0} {$level < 64} {incr level} {
    if {[llength [$net getBTerms]]} {
      return [expr {[[lindex [$net getBTerms] 0] getName] eq "clk_core"}]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return 0
    }
    set master [[$driver getInst] getMaster]
    if {![string match sg13g2_buf* [$master getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# upstream tree nets and the arrival at their drivers
set taps {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![ungated $net]} continue
  set driver [driver_of $net]
  if {$driver eq ""} continue
  set arrival [pin_arrival [[$driver getInst] getName]/[[$driver getMTerm] getName]]
  if {$arrival eq ""} continue
  lappend taps [list $net {*}[location $driver] $arrival]
}
puts [format "srch cts: register mean %.3f ns over %d clock pins, %d ungated tree nets" \
  $mean [llength $register_arrivals] [llength $taps]]

# candidates for each SRAM, best guess first
set macro_pins [dict create]
foreach entry $::srch_macro_clocks {
  lassign $entry inst_name pin_name
  dict lappend macro_pins $inst_name $pin_name
}
set choices [dict create]
dict for {inst_name pins} $macro_pins {
  lassign [location [[$block findInst $inst_name] findITerm [lindex $pins 0]]] x y
  set ranked {}
  foreach tap $taps {
    lassign $tap net tap_x tap_y arrival
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    set guess [expr {$mean - $arrival - $buffer_delay - $distance * $wire_delay}]
    lappend ranked [list [expr {abs($guess - $lead_target)}] $tap]
  }
  dict set choices $inst_name [lmap entry [lrange [lsort -real -index 0 $ranked] 0 7] { lindex $entry 1 }]
}

# Every SRAM takes its next candidate until its lead is inside the window.
set buffer_master [[ord::get_db] findMaster sg13g2_buf_16]
set waiting [dict keys $macro_pins]
for {set round 0} {$round < 8 && [llength $waiting]} {incr round} {
  set sources [dict create]
  foreach inst_name $waiting {
    set tap [lindex [dict get $choices $inst_name] $round]
    if {$tap eq ""} continue
    lassign $tap net tap_x tap_y
    # The buffer and its net need different names, since a Verilog netlist
    # keeps instances and wires in one name space.
    set name srch_early_clock_[dict size $sources]_$round
    set buffer [odb::dbInst_create $block $buffer_master ${name}_buffer]
    $buffer setLocation [ord::microns_to_dbu $tap_x] [ord::microns_to_dbu $tap_y]
    $buffer setPlacementStatus PLACED
    set early_net [odb::dbNet_create $block $name]
    $early_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $early_net
    set inst [$block findInst $inst_name]
    foreach pin_name [dict get $macro_pins $inst_name] {
      [$inst findITerm $pin_name] connect $early_net
    }
    dict set sources $inst_name [$net getName]
  }
  estimate_parasitics -placement
  set still {}
  foreach inst_name $waiting {
    set pins [dict get $macro_pins $inst_name]
    set arrival [pin_arrival $inst_name/[lindex $pins 0]]
    set lead [expr {$arrival eq "" ? -1 : $mean - $arrival}]
    if {$lead >= [lindex $lead_window 0] && $lead <= [lindex $lead_window 1]} {
      puts [format "srch cts: %s from %s, %.3f ns ahead" $inst_name [dict get $sources $inst_name] $lead]
      continue
    }
    lappend still $inst_name
    set inst [$block findInst $inst_name]
    set early_net [[$inst findITerm [lindex $pins 0]] getNet]
    set buffer [[driver_of $early_net] getInst]
    foreach pin_name $pins {
      [$inst findITerm $pin_name] disconnect
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $early_net
    puts [format "srch cts: %s from %s is %.3f ns ahead, next candidate" $inst_name [dict get $sources $inst_name] $lead]
  }
  set waiting $still
}
if {[llength $waiting]} {
  utl::error FLW 121 "no upstream tree net clocks [join $waiting {, }] inside the early window"
}
global_connect

# Port budgets count from the registers' mean clock arrival, which exists
# only once the tree is built, so the constraints are read again here.
set ::clock_tree_built 1
source $::env(SRCH_SDC)
estimate_parasitics -placement

# Hold is repaired here to a wider margin than after global route, where
# the repair routes every move again and crawls. The global-route
# parasitics then take no more than the difference of the two margins.
repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(SRCH_CTS_HOLD_MARGIN) \
  -repair_tns 100 -verbose
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# antenna diodes at the SRAMs' clock pins, which are on nets of their own
# now, and at the pins that the hold repair put on new nets
source $::env(SRCH_SCRIPTS)/macro_diodes.tcl
srch_macro_diodes 1 1

# Nets over the fanout limit only by their diodes are kept from the repairs
# of global routing, which would split them with weak buffers and move
# their pins away from their diodes. The repair stage frees them again.
set diode_nets [srch_diode_fanout_nets]
foreach net $diode_nets {
  $net setDoNotTouch 1
}
puts "srch cts: [llength $diode_nets] nets over the fanout limit only by their diodes kept from repair"
