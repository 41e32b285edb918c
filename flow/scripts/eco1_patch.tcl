foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(SRCH_ROUTED_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set_thread_count $::env(NUM_CORES)
# Start objects go by name, since the database reuses a destroyed object's
# handle for the next one it creates.
set start_insts [dict create]
foreach inst [$block getInsts] {
  dict set start_insts [$inst getName] 1
}
set start_nets [dict create]
foreach net [$block getNets] {
  dict set start_nets [$net getName] 1
}

# released names for the cone session
set insts_file $::env(OBJECTS_DIR)/eco1_released_insts.txt
set nets_file $::env(OBJECTS_DIR)/eco1_released_nets.txt
set cone_file $::env(OBJECTS_DIR)/eco1_cones.tcl
set channel [open $insts_file w]
foreach inst [$block getInsts] {
  puts $channel [$inst getName]
}
close $channel
set channel [open $nets_file w]
foreach net [$block getNets] {
  puts $channel [$net getName]
}
close $channel

exec env SRCH_PATCHED_DB=$::env(SRCH_PATCHED_DB) SRCH_RELEASED_INSTS=$insts_file \
  SRCH_RELEASED_NETS=$nets_file SRCH_CONE_FILE=$cone_file \
  $::env(OPENROAD_EXE) -exit -no_init -no_splash $::env(SRCH_SCRIPTS)/eco1_cones.tcl >@ stdout 2>@ stderr
source $cone_file

# fillers out, routing open
remove_fillers
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# nets whose pins change, by name, to be routed again
set touched [dict create]

proc find_master {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 210 "no master $name"
  }
  return $master
}

proc is_diode {inst} {
  return [expr {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"}]
}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && ![$master isBlock]}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# loads that count against the fanout limit, antenna diodes aside
proc load_count {net} {
  set count 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr count
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![is_diode [$iterm getInst]]} {
      incr count
    }
  }
  return $count
}

proc connect {iterm net} {
  set old [$iterm getNet]
  if {$old eq $net} return
  if {$old ne "NULL"} {
    dict set ::touched [$old getName] 1
    $iterm disconnect
  }
  dict set ::touched [$net getName] 1
  $iterm connect $net
}

# A new cell keeps the unit path of its name, so that reports and the
# layout picture count it with its unit.
proc fresh_name {name kind} {
  set slash [string last / $name]
  set path [string range $name 0 $slash]
  regsub -all {[^A-Za-z0-9]+} [string range $name [expr {$slash + 1}] end] _ local
  set local [string trim $local _]
  set candidate "${path}eco1_${kind}_$local"
  set suffix 0
  while {[$::block findInst $candidate] ne "NULL" || [$::block findNet $candidate] ne "NULL"} {
    incr suffix
    set candidate "${path}eco1_${kind}_${local}_$suffix"
  }
  return $candidate
}

# new cells
# Registers keep the patched netlist's names and become scan flops, as
# scan_replace made every other register.
set new_insts {}
set new_flops {}
set is_new [dict create]
foreach flop $eco1_flops {
  lassign $flop name kind master pins
  if {$kind ne "new"} continue
  set scan_master [regsub {^sg13g2_df} $master sg13g2_sdf]
  set inst [odb::dbInst_create $block [find_master $scan_master] $name]
  lappend new_insts $inst
  lappend new_flops $inst
  dict set is_new $inst 1
}
set gate_names [dict create]
dict for {name gate} $eco1_gates {
  set inst [odb::dbInst_create $block [find_master [lindex $gate 0]] [fresh_name $name cell]]
  dict set gate_names $name $inst
  lappend new_insts $inst
  dict set is_new $inst 1
}

# nets
# A net of the patched netlist maps to the routed database's net at a
# register or macro pin, at an input port's buffer, or by name. Nets that
# the cones drive themselves are created.
set net_map [dict create]
set boundary_nets [dict create]
proc database_net {name} {
  if {[dict exists $::net_map $name]} {
    return [dict get $::net_map $name]
  }
  if {![dict exists $::eco1_boundary $name]} {
    set net [odb::dbNet_create $::block [fresh_name $name net]]
    dict set ::net_map $name $net
    return $net
  }
  set place [dict get $::eco1_boundary $name]
  switch [lindex $place 0] {
    port {
      set bterm [$::block findBTerm [lindex $place 1]]
      if {$bterm eq "NULL"} {
        utl::error FLW 211 "no port [lindex $place 1]"
      }
      # The new cells take the port's signal behind its input buffer, and
      # behind the hold delay cells ahead of it: in run U8 haddr[2] and
      # haddr[3] reached a delay cell first, the new decode was joined to
      # the ports themselves, and the buffers were swept.
      set net [$bterm getNet]
      while {1} {
        set loads {}
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal] && ![is_diode [$iterm getInst]]} {
            lappend loads $iterm
          }
        }
        if {[llength $loads] != 1 || ![regexp {^sg13g2_(buf|dlygate)} [[[[lindex $loads 0] getInst] getMaster] getName]]} break
        set net [[driver_of_inst [[lindex $loads 0] getInst]] getNet]
      }
    }
    pin {
      set inst [$::block findInst [lindex $place 1]]
      if {$inst eq "NULL"} {
        utl::error FLW 212 "no instance [lindex $place 1] in the routed database"
      }
      set iterm [$inst findITerm [lindex $place 2]]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block [fresh_name $name net]]
        connect $iterm $net
      }
    }
    net {
      set net [$::block findNet [lindex $place 1]]
      if {$net eq "NULL"} {
        utl::error FLW 213 "no net [lindex $place 1] in the routed database"
      }
    }
  }
  dict set ::net_map $name $net
  dict set ::boundary_nets [$net getName] $net
  return $net
}

proc driver_of_inst {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  utl::error FLW 214 "[$inst getName] drives nothing"
}

dict for {name gate} $eco1_gates {
  set inst [dict get $gate_names $name]
  foreach {pin net_name} [lindex $gate 1] {
    connect [$inst findITerm $pin] [database_net $net_name]
  }
}

# registers
# A changed register takes its new data input. A new one is connected but
# for its clock and scan pins, which follow once it is placed.
set old_data_nets {}
foreach flop $eco1_flops {
  lassign $flop name kind master pins
  set inst [$block findInst $name]
  foreach {pin net_name} $pins {
    if {$kind eq "changed" && $pin ne "D"} continue
    set iterm [$inst findITerm $pin]
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} continue
    if {$kind eq "changed"} {
      lappend old_data_nets [$iterm getNet]
    }
    connect $iterm [database_net $net_name]
  }
}

# The nets of a buffer tree, from its root net down. With start_only, the
# tree follows only start buffers: a new buffer of a copied cone may also
# load the root, and its own output is then no place for its input.
proc buffer_tree {net {start_only 0}} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} continue
      if {$start_only && ![dict exists $::start_insts [$inst getName]]} continue
      set output [[driver_of_inst $inst] getNet]
      if {$output ne "NULL"} {
        lappend nets $output
      }
    }
  }
  return $nets
}

# dead gates
# The old cones are swept from the data inputs that they no longer drive.
# A gate is dead once nothing but antenna diodes loads its output, and its
# diodes go with it.
set removed {}
set destroyed [dict create]
set worklist $old_data_nets
while {[llength $worklist]} {
  set net [lindex $worklist end]
  set worklist [lrange $worklist 0 end-1]
  if {[dict exists $destroyed $net] || [load_count $net] > 0} continue
  set driver [driver_of $net]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {[is_register $inst] || [[$inst getMaster] isBlock] || [dict exists $is_new $inst]} continue
    set dead 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne $net && [load_count [$iterm getNet]] > 0} {
        set dead 0
      }
    }
    if {!$dead} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend worklist [$iterm getNet]
        dict set touched [[$iterm getNet] getName] 1
      }
    }
    lappend removed [$inst getName]
    dict unset start_insts [$inst getName]
    odb::dbInst_destroy $inst
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[is_diode $inst]} {
      lappend removed [$inst getName]
      dict unset start_insts [$inst getName]
      odb::dbInst_destroy $inst
    }
  }
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    dict set destroyed $net 1
    dict unset start_nets [$net getName]
    odb::dbNet_destroy $net
  }
}
puts "srch eco1: [llength $new_insts] cells added, [llength $removed] removed"
set channel [open $::env(REPORTS_DIR)/eco1_removed.txt w]
puts $channel [join [lsort $removed] \n]
close $channel

# placement
# Each new cell starts at the mean place of the cells that it connects to,
# repeated so that cells deep in a cone settle between their neighbours.
# Nets of more than ten pins (resets, enables) say little about place and
# count only for a cell that has no other. detailed_placement then puts the new cells in free sites,
# with every other cell locked where it stands.
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set place [dict create]
proc neighbour_nets {inst limit} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > $limit} continue
    lappend nets $net
  }
  return $nets
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $new_insts {
    set sum_x 0
    set sum_y 0
    set count 0
    set nets [neighbour_nets $inst 10]
    if {![llength $nets]} {
      set nets [neighbour_nets $inst 100000]
    }
    foreach net $nets {
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} continue
        if {[dict exists $is_new $neighbour]} {
          if {![dict exists $place $neighbour]} continue
          lassign [dict get $place $neighbour] x y
        } else {
          lassign [center $neighbour] x y
        }
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if {$count} {
      dict set place $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
foreach inst $new_insts {
  if {![dict exists $place $inst]} {
    utl::error FLW 215 "[$inst getName] has no placed neighbour"
  }
  lassign [dict get $place $inst] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $is_new $inst] || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement -max_displacement {400 200}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

proc distance {inst_a inst_b} {
  lassign [center $inst_a] ax ay
  lassign [center $inst_b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# clocks
# The new registers hang on leaves of the ungated clk_core tree with room
# under the fanout limit of eight. Leaves that feed an SRAM are the early
# branches and are passed over, as are clock gates' branches, which run only
# while their gate is open.
set leaves {}
set tree [list [[$block findBTerm clk_core] getNet]]
while {[llength $tree]} {
  set net [lindex $tree 0]
  set tree [lrange $tree 1 end]
  set sinks 0
  set macro 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
      set macro 1
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      set output [[driver_of_inst $inst] getNet]
      if {$output ne "NULL"} {
        lappend tree $output
      }
    } elseif {[is_register $inst]} {
      incr sinks
    }
  }
  if {$sinks && !$macro && [driver_of $net] ne "NULL" && [load_count $net] < 8} {
    lappend leaves $net
  }
}
foreach inst $new_flops {
  set best ""
  foreach net $leaves {
    if {[load_count $net] >= 8} continue
    set length [distance $inst [[driver_of $net] getInst]]
    if {$best eq "" || $length < $best_length} {
      set best $net
      set best_length $length
    }
  }
  if {$best eq ""} {
    utl::error FLW 216 "no ungated clk_core leaf with room for [$inst getName]"
  }
  connect [$inst findITerm CLK] $best
  puts [format "srch eco1: %s clocked from leaf %s of %s, %.1f um away" [$inst getName] [$best getName] \
    [[[driver_of $best] getInst] getName] [expr {$best_length / double([$block getDbUnitsPerMicron])}]]
}

# scan
# Each new register joins the clk_core chain of its nearest scan flop, right
# behind it. A flop that ends a chain is passed over, so the chain ends stay.
# The chains are traced from the scan inputs, through the buffers that
# repair put on some links.
proc next_in_chain {net} {
  foreach link [buffer_tree $net] {
    foreach iterm [$link getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        return [list [$iterm getInst] $link]
      }
    }
  }
  return {}
}

set chains [dict create]
for {set index 0} {$index < 9} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  while {[llength [set next [next_in_chain $net]]]} {
    lappend flops [lindex $next 0]
    set net [[[lindex $next 0] findITerm Q] getNet]
  }
  if {![llength $flops]} {
    utl::error FLW 217 "no scan flop behind scan_in\[$index\]"
  }
  dict set chains $index $flops
}

proc chain_clock {flops} {
  set net [[[lindex $flops 0] findITerm CLK] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} break
    set inputs {}
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        lappend inputs $iterm
      }
    }
    if {![llength $inputs]} {
      foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

set core_chain_flops {}
dict for {index flops} $chains {
  if {[chain_clock $flops] eq "clk_core"} {
    foreach flop [lrange $flops 0 end-1] {
      if {[regexp {g_stage|u_first} [$flop getName]]} continue
      lappend core_chain_flops $flop $index
    }
  }
}
foreach inst $new_flops {
  set best ""
  foreach {flop index} $core_chain_flops {
    set length [distance $inst $flop]
    if {$best eq "" || $length < $best_length} {
      set best $flop
      set best_length $length
      set best_chain $index
    }
  }
  set link [[$best findITerm Q] getNet]
  lassign [next_in_chain $link] follower_inst follower_net
  set follower [$follower_inst findITerm SCD]
  set out [[$inst findITerm Q] getNet]
  if {$out eq "NULL"} {
    set out [odb::dbNet_create $block [fresh_name [$inst getName] net]]
    connect [$inst findITerm Q] $out
  }
  connect $follower $out
  connect [$inst findITerm SCD] $follower_net
  connect [$inst findITerm SCE] [[$best findITerm SCE] getNet]
  dict set chains $best_chain [linsert [dict get $chains $best_chain] \
    [expr {[lsearch [dict get $chains $best_chain] $best] + 1}] $inst]
  puts "srch eco1: [$inst getName] stitched into chain $best_chain behind [$best getName]"
}
dict for {index flops} $chains {
  puts "srch eco1: chain $index holds [llength $flops] flops"
}

# fanout
# A start net that the new cells load beyond eight pins first hands those
# loads to other nets of its buffer tree with room, nearest first. What is
# left goes behind a new buffer beside them, which also takes the net's
# nearest other loads where the net would still be over the limit. Nets that
# only new cells load are left to repair_design in the repair stage.
proc tree_root {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return $net
    }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
        || ![dict exists $::start_insts [$inst getName]]} {
      return $net
    }
    set input [[$inst findITerm A] getNet]
    if {$input eq "NULL"} {
      return $net
    }
    set net $input
  }
}

proc nearest_loads {net inst kind} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [is_diode [$iterm getInst]]} continue
    if {[dict exists $::is_new [$iterm getInst]] != ($kind eq "new")} continue
    lappend loads [list [distance $inst [$iterm getInst]] $iterm]
  }
  return [lmap entry [lsort -real -index 0 $loads] { lindex $entry 1 }]
}

set loaded [dict create]
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && [dict exists $start_nets [$net getName]]} {
      dict set loaded $net 1
    }
  }
}
set fanout_buffers 0
dict for {net flag} $loaded {
  if {[load_count $net] <= 8 || [$net getSigType] eq "CLOCK"} continue
  # Only start buffers are followed, so that no load moves behind itself:
  # in run U8 a new buffer of the dispatcher's cone loaded d_task[0] and
  # was handed to the output of its own chain, which made a loop that the
  # equivalence check found.
  set others [lsearch -all -inline -not [buffer_tree [tree_root $net] 1] $net]
  foreach iterm [$net getITerms] {
    if {[load_count $net] <= 8} break
    if {![$iterm isInputSignal] || ![dict exists $is_new [$iterm getInst]]} continue
    set best ""
    foreach other $others {
      if {[load_count $other] >= 8 || [driver_of $other] eq "NULL"} continue
      set length [distance [$iterm getInst] [[driver_of $other] getInst]]
      if {$best eq "" || $length < $best_length} {
        set best $other
        set best_length $length
      }
    }
    if {$best eq ""} break
    connect $iterm $best
  }
  if {[load_count $net] <= 8} continue

  set moved {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [dict exists $is_new [$iterm getInst]]} {
      lappend moved $iterm
    }
  }
  set sum_x 0
  set sum_y 0
  foreach iterm $moved {
    lassign [center [$iterm getInst]] x y
    incr sum_x $x
    incr sum_y $y
  }
  set buffer [odb::dbInst_create $block [find_master sg13g2_buf_4] [fresh_name [$net getName] cell]]
  $buffer setLocation [expr {$sum_x / [llength $moved]}] [expr {$sum_y / [llength $moved]}]
  $buffer setPlacementStatus PLACED
  lappend new_insts $buffer
  dict set is_new $buffer 1
  set output [odb::dbNet_create $block [fresh_name [$net getName] net]]
  connect [$buffer findITerm A] $net
  connect [$buffer findITerm X] $output
  foreach iterm $moved {
    connect $iterm $output
  }
  foreach iterm [nearest_loads $net $buffer old] {
    if {[load_count $net] <= 8 || [load_count $output] >= 8} break
    connect $iterm $output
  }
  incr fanout_buffers
  puts "srch eco1: net [$net getName] buffered for [llength $moved] new loads, [load_count $net] loads left on it"
}
puts "srch eco1: $fanout_buffers buffers on start nets"

# setup repair
# The cones come from synthesis without the buffering and sizing that the
# flow gives every other path: decode nets of ten loads span the read
# multiplexer. They are repaired here at the slow corner on placement
# estimates, with every start cell and every net that reaches one held as
# it is, so that only new cells and their own nets change. repair_design
# buffers the new nets, and repair_timing only sizes cells, since with
# buffering it strung 30 buf_1 cells on one path in a trial, and a pin swap
# would reconnect a held net. eco1_resize.tcl sizes them again on the
# extracted wires once they are routed.
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
source $::env(SRCH_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# No combinational loop: the start database has none, and a patch that
# makes one stops here.
source $::env(SRCH_SCRIPTS)/eco1_loops.tcl
check_loops "after the patch"

proc hold_start {} {
  set held {}
  foreach inst [$::block getInsts] {
    if {[dict exists $::start_insts [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  # A new net that also loads a start cell (a scan link, a moved load) is
  # held too, since the resizer stops on a held load pin.
  foreach net [$::block getNets] {
    if {[$net isDoNotTouch] || [$net isSpecial]} continue
    set hold [dict exists $::start_nets [$net getName]]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [dict exists $::start_insts [[$iterm getInst] getName]]} {
        set hold 1
      }
    }
    if {$hold} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  return $held
}

proc setup_slack {} {
  return [expr {[sta::worst_slack_cmd max] * 1e9}]
}

# Cells that a repair added or resized join the new ones, everything they
# touch is routed again, and they are legalized with every other cell
# locked.
proc settle_repairs {masters} {
  foreach inst [$::block getInsts] {
    if {[dict exists $::start_insts [$inst getName]]} continue
    set changed [expr {![dict exists $::is_new $inst]}]
    if {[dict exists $masters $inst] && [dict get $masters $inst] ne [[$inst getMaster] getName]} {
      set changed 1
    }
    if {!$changed} continue
    if {![dict exists $::is_new $inst]} {
      lappend ::new_insts $inst
      dict set ::is_new $inst 1
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set ::touched [$net getName] 1
      }
    }
  }
  set locked {}
  foreach inst [$::block getInsts] {
    if {[dict exists $::is_new $inst] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement -max_displacement {400 200}
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

proc new_masters {} {
  set masters [dict create]
  foreach inst $::new_insts {
    dict set masters $inst [[$inst getMaster] getName]
  }
  return $masters
}

proc repair_new {label} {
  set held [hold_start]
  set masters [new_masters]
  puts [format "srch eco1: setup %.3f ns before the repair on %s" [setup_slack] $label]
  repair_design
  repair_timing -setup -setup_margin $::env(SRCH_ECO1_SETUP_MARGIN) -sequence sizeup -skip_last_gasp
  puts [format "srch eco1: setup %.3f ns after the repair on %s" [setup_slack] $label]
  report_checks -path_delay max -group_path_count 5 -format end
  foreach object $held {
    $object setDoNotTouch 0
  }
  settle_repairs $masters
}

# The new cells' supply pins join the rails through global_connect and need
# no wires of their own.
proc route_touched {} {
  global_connect
  set rerouted 0
  foreach name [dict keys $::touched] {
    set net [$::block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
  puts "srch eco1: $rerouted nets to route again"
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/eco1_route_drc.rpt -droute_end_iter 64 -verbose 1
}

estimate_parasitics -placement
repair_new "placement estimates"
route_touched
check_placement
check_loops "after the repairs"

write_db $::env(RESULTS_DIR)/6_0_eco1.odb
