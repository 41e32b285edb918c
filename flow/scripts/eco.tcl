# corners
define_corners slow fast typ
foreach corner {slow fast typ} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(SRCH_ROUTED_DB)
set block [ord::get_db_block]

# The tree step kept the nets over the fanout limit only by their antenna
# diodes from the repairs of global routing. They are free again here, and
# the electrical repair below keeps the same nets from repair_design.
source $::env(SRCH_SCRIPTS)/macro_diodes.tcl
foreach net [$block getNets] {
  if {![$net isDoNotTouch]} continue
  foreach iterm [$net getITerms] {
    if {[string match srch_diode_* [[$iterm getInst] getName]]} {
      $net setDoNotTouch 0
      break
    }
  }
}

# extracted parasitics
# OpenRCX rewrites the wires that it measures and leaves spacing faults in
# them, so every extraction runs in a session of its own on a written
# database. The kit's rules are nominal. The slow corner takes 12% more
# capacitance and the fast corner 12% less, as sign-off's max and min RC do.
proc read_extracted {db stem} {
  set ::env(SRCH_EXTRACT_DB) $db
  set ::env(SRCH_EXTRACT_SPEF) $stem.spef
  exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads 4 \
    $::env(SRCH_SCRIPTS)/eco_extract.tcl >@ stdout 2>@ stderr
  set channel [open $stem.spef]
  set nominal [read $channel]
  close $channel
  foreach {corner scale} {slow 1.12 fast 0.88 typ 1.0} {
    if {![regsub -line {^\*C_UNIT 1 PF$} $nominal "*C_UNIT $scale PF" scaled]} {
      utl::error FLW 131 "no capacitance unit of 1 PF in $stem.spef"
    }
    set channel [open $stem.$corner.spef w]
    puts -nonewline $channel $scaled
    close $channel
    read_spef -corner $corner $stem.$corner.spef
    file delete $stem.$corner.spef
  }
}

# Nets whose extracted resistor network leaves some pins apart from the
# driver, although their wires join every pin. Sign-off finds such a net
# open. The extractor lost a joint of one island's tie net where the wire
# to the three inputs of its spare o21ai branched to both neighbouring
# rows, and routing the net again gave the same branch.
proc open_nets {spef} {
  set channel [open $spef]
  set names [dict create]
  set found {}
  set section ""
  while {[gets $channel line] >= 0} {
    if {$line eq "*PORTS"} {
      set section ports
      continue
    }
    if {$section eq "" && [regexp {^\*([0-9]+) (\S+)$} $line -> index name]} {
      dict set names $index [string map {\\ ""} $name]
      continue
    }
    if {[regexp {^\*D_NET \*([0-9]+) } $line -> index]} {
      set net [dict get $names $index]
      set pins {}
      set drivers {}
      set links [dict create]
      set section net
      continue
    }
    if {$section eq ""} continue
    if {[regexp {^\*(CONN|CAP|RES)$} $line -> section]} continue
    if {$section eq "CONN" && [regexp {^\*([IP]) (\S+) ([IOB])} $line -> kind node direction]} {
      lappend pins $node
      if {($kind eq "I" && $direction eq "O") || ($kind eq "P" && $direction eq "I")} {
        lappend drivers $node
      }
      continue
    }
    if {$section eq "RES" && [regexp {^[0-9]+ (\S+) (\S+) } $line -> from to]} {
      dict lappend links $from $to
      dict lappend links $to $from
      continue
    }
    if {$line eq "*END"} {
      if {[llength $drivers] && [llength $pins] > 1} {
        set reached [dict create [lindex $drivers 0] 1]
        set stack [list [lindex $drivers 0]]
        while {[llength $stack]} {
          set node [lindex $stack end]
          set stack [lrange $stack 0 end-1]
          if {![dict exists $links $node]} continue
          foreach next [dict get $links $node] {
            if {![dict exists $reached $next]} {
              dict set reached $next 1
              lappend stack $next
            }
          }
        }
        foreach pin $pins {
          if {![dict exists $reached $pin]} {
            lappend found $net
            break
          }
        }
      }
      set section net
    }
  }
  close $channel
  return $found
}

read_extracted $::env(SRCH_ROUTED_DB) $::env(OBJECTS_DIR)/eco_before
set broken_nets [open_nets $::env(OBJECTS_DIR)/eco_before.spef]
puts "srch eco: [llength $broken_nets] nets open in extraction: [join $broken_nets {, }]"

# The port budgets count from the registers' mean clock arrival, so the
# constraints are read once the wires are annotated.
set ::clock_tree_built 1
source $::env(SRCH_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# reports
proc worst_slack {scene side} {
  set slack [sta::worst_slack_scene [lindex [get_scenes $scene] 0] $side]
  if {abs($slack) > 1e-3} {
    utl::error FLW 132 "no constrained $side path at the $scene corner"
  }
  return [expr {$slack * 1e9}]
}

proc antenna_loads {pin} {
  set count 0
  foreach iterm [[[sta::sta_to_db_pin [sta::find_pin $pin]] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
      incr count
    }
  }
  return $count
}

# STA counts antenna diodes as fanout and sign-off does not, so a driver
# over the limit only by its diodes is listed apart (diode_fanout).
proc violators {scene} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_fanout -violators -no_line_splits -scenes $scene
  set text [sta::redirect_string_end]
  set found {slew {} capacitance {} fanout {} diode_fanout {}}
  set check ""
  foreach line [split $text \n] {
    if {[regexp {^max (slew|capacitance|fanout)$} $line -> check]} continue
    if {[regexp {^\s*$|^Pin\s+Limit|^-+$} $line]} continue
    if {$check eq "fanout" && [regexp {^(\S+)\s+([0-9]+)\s+([0-9]+)\s.*\(VIOLATED\)$} $line -> pin limit fanout]} {
      if {$fanout - [antenna_loads $pin] <= $limit} {
        dict lappend found diode_fanout $pin
      } else {
        dict lappend found fanout $pin
      }
      continue
    }
    if {$check in {slew capacitance} && [regexp {^(\S+)\s.*\(VIOLATED\)$} $line -> pin]} {
      dict lappend found $check $pin
      continue
    }
    utl::error FLW 133 "unexpected line in the $scene check report: $line"
  }
  return $found
}

proc clock_pin_slew {pin} {
  sta::redirect_string_begin
  report_slews -digits 4 -scenes typ $pin
  set text [sta::redirect_string_end]
  if {![regexp {\^ [0-9.]+:([0-9.]+) v [0-9.]+:([0-9.]+)} $text -> rise fall]} {
    utl::error FLW 134 "no typical slew at [get_full_name $pin]: $text"
  }
  return [expr {max($rise, $fall)}]
}

# register clock pins over a slew at typ, SRAMs aside
proc slow_clock_pins {limit} {
  set found {}
  foreach pin [all_registers -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
    set slew [clock_pin_slew $pin]
    if {$slew > $limit} {
      lappend found $pin $slew
    }
  }
  return $found
}

proc report_state {label} {
  foreach scene {slow fast typ} {
    set checks [violators $scene]
    puts [format "srch eco %s: %s setup %.3f ns, hold %.3f ns, %d slew, %d capacitance, %d fanout" \
      $label $scene [worst_slack $scene max] [worst_slack $scene min] \
      [llength [dict get $checks slew]] [llength [dict get $checks capacitance]] \
      [llength [dict get $checks fanout]]]
  }
  puts [format "srch eco %s: %d register clock pins over 150 ps at typ" \
    $label [expr {[llength [slow_clock_pins 0.150]] / 2}]]
}

# next drive strength of a cell, dont_use cells aside
proc stronger_cell {master} {
  if {![regexp {^(.*_)([0-9]+)$} $master -> family size]} {
    return ""
  }
  set best ""
  foreach cell [get_lib_cells -quiet $family*] {
    set name [get_name $cell]
    set other [string range $name [string length $family] end]
    if {![string is digit -strict $other] || $other <= $size} continue
    if {$best ne "" && $other >= [string range $best [string length $family] end]} continue
    set usable 1
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $name]} {
        set usable 0
      }
    }
    if {$usable} {
      set best $name
    }
  }
  return $best
}

proc net_driver {iterm} {
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return $other
    }
  }
  return NULL
}

report_state before

# fillers out, routing open
remove_fillers
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# Each instance's master, place and connections, to find what the repairs
# changed.
proc instance_state {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    lappend pins [[$iterm getMTerm] getName] [$net getName]
  }
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $pins]
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [instance_state $inst]
}

# tie nets open in extraction
# The island's two tie cells, of one size, trade places, so that both tie
# nets are routed again from the other end of the island. Any other net
# open in extraction is routed again as it is.
foreach name $broken_nets {
  if {![regexp {^spare_([0-9]+)_(low|high)$} $name -> island]} continue
  set low [$block findInst spare_${island}_tielo]
  set high [$block findInst spare_${island}_tiehi]
  if {$low eq "NULL" || $high eq "NULL" || [[$low getMaster] getWidth] != [[$high getMaster] getWidth]} {
    puts "srch eco: $name open in extraction, tie cells of island $island left in place"
    continue
  }
  set low_place [list {*}[$low getLocation] [$low getOrient]]
  set high_place [list {*}[$high getLocation] [$high getOrient]]
  # the orientation first, since a new orientation moves the cell about its origin
  $low setOrient [lindex $high_place 2]
  $low setLocation {*}[lrange $high_place 0 1]
  $high setOrient [lindex $low_place 2]
  $high setLocation {*}[lrange $low_place 0 1]
  puts "srch eco: $name open in extraction, tie cells of island $island trade places"
}

# clock pin slew
# A register hung straight on an upper tree net sits at the end of a long
# branch, where the typical slew can pass 150 ps. Its tree buffer is
# upsized where a stronger one exists. Otherwise the register gets a buffer
# of the tree's own cell beside it, which gives it a leaf like its
# neighbours. The fix aims 10 ps below the limit, since the branch is
# routed again.
set clock_buffers 0
set upsized {}
foreach {pin slew} [slow_clock_pins 0.140] {
  set sink [sta::sta_to_db_pin $pin]
  set tree_buffer [[net_driver $sink] getInst]
  set master [[$tree_buffer getMaster] getName]
  set stronger [stronger_cell $master]
  if {$stronger ne ""} {
    if {[$tree_buffer getName] ni $upsized} {
      replace_cell [$tree_buffer getName] $stronger
      lappend upsized [$tree_buffer getName]
    }
    puts [format "srch eco: %s at %.1f ps, %s upsized from %s" \
      [get_full_name $pin] [expr {$slew * 1e3}] [$tree_buffer getName] $master]
    continue
  }
  if {![string match *_buf_* $master]} {
    puts [format "srch eco: %s at %.1f ps, driven by %s (%s), left as it is" \
      [get_full_name $pin] [expr {$slew * 1e3}] [$tree_buffer getName] $master]
    continue
  }
  set location [[$sink getInst] getLocation]
  insert_buffer -buffer_cell $master -load_pins [list $pin] \
    -location [lmap coordinate $location { ord::dbu_to_microns $coordinate }] \
    -buffer_name srch_eco_clock_$clock_buffers -net_name srch_eco_clock_net_$clock_buffers
  [$sink getNet] setSigType CLOCK
  puts [format "srch eco: %s at %.1f ps, buffered from %s (%s)" \
    [get_full_name $pin] [expr {$slew * 1e3}] [$tree_buffer getName] $master]
  incr clock_buffers
}

# electrical
# Nets over the fanout limit only by their diodes are kept from repair_design,
# which would otherwise split them with weak buffers on timed paths.
set diode_nets {}
foreach scene {slow fast typ} {
  foreach pin [dict get [violators $scene] diode_fanout] {
    lappend diode_nets [get_nets -of_objects [sta::find_pin $pin]]
  }
}
if {[llength $diode_nets]} {
  set_dont_touch $diode_nets
}
repair_design -verbose
if {[llength $diode_nets]} {
  unset_dont_touch $diode_nets
}

# Repair_design buffers by its own wire estimate, which misses the detours
# that some nets take round the result SRAM. A driver whose extracted load
# still breaks a limit gets the next size up, which keeps its wires and so
# is timed on them at once.
for {set round 0} {$round < 3} {incr round} {
  set drivers {}
  foreach scene {slow fast typ} {
    set checks [violators $scene]
    foreach name [concat [dict get $checks slew] [dict get $checks capacitance]] {
      set iterm [sta::sta_to_db_pin [sta::find_pin $name]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
      set driver [net_driver $iterm]
      if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} continue
      dict set drivers [[$driver getInst] getName] 1
    }
  }
  set changed 0
  foreach name [dict keys $drivers] {
    set master [[[$block findInst $name] getMaster] getName]
    set stronger [stronger_cell $master]
    if {$stronger eq ""} continue
    replace_cell $name $stronger
    puts "srch eco: $name upsized from $master to $stronger"
    incr changed
  }
  if {!$changed} break
}

# hold
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
set setup [expr {min([worst_slack slow max], [worst_slack fast max], [worst_slack typ max])}]
if {$setup < 0} {
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
}

# antenna diodes at the SRAM pins that the repairs put on new nets
srch_macro_diodes 1 1

# Unchanged cells are locked, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
  if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
srch_macro_diodes_report

# nets of new, removed, moved, resized or reconnected instances
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set state [instance_state $inst]
  if {[dict exists $before $name]} {
    if {[dict get $before $name] eq $state} continue
    foreach {pin net} [lindex [dict get $before $name] 3] {
      dict set touched $net 1
    }
  }
  foreach {pin net} [lindex $state 3] {
    dict set touched $net 1
  }
}
dict for {name state} $before {
  if {[$block findInst $name] ne "NULL"} continue
  foreach {pin net} [lindex $state 3] {
    dict set touched $net 1
  }
}
foreach name $broken_nets {
  dict set touched $name 1
}
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "srch eco: $rerouted nets to route again"

# routing
global_route -end_incremental
set_thread_count 4
set route_arguments [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
  -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_arguments
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_arguments
}
set antenna_nets [check_antennas]
set channel [open $::env(REPORTS_DIR)/eco_route_drc.rpt]
set route_faults [regexp -all -line {^violation type:} [read $channel]]
close $channel

# fill
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# results
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc

# extracted again
read_extracted $::env(RESULTS_DIR)/6_1_fill.odb $::env(OBJECTS_DIR)/eco_after
set broken_nets [open_nets $::env(OBJECTS_DIR)/eco_after.spef]
report_state after

# remaining violations
foreach scene {slow fast typ} {
  set checks [violators $scene]
  foreach check {slew capacitance fanout} {
    if {[llength [dict get $checks $check]]} {
      puts "srch eco left: $scene $check at [join [dict get $checks $check] {, }]"
    }
  }
  foreach side {max min} {
    if {[worst_slack $scene $side] < 0} {
      report_checks -path_delay $side -scenes $scene -slack_max 0 -group_path_count 20 -format end
    }
  }
}
foreach {pin slew} [slow_clock_pins 0.150] {
  puts [format "srch eco left: %s at %.1f ps at typ" [get_full_name $pin] [expr {$slew * 1e3}]]
}
if {$antenna_nets} {
  puts "srch eco left: $antenna_nets nets with antenna faults"
}
if {[llength $broken_nets]} {
  puts "srch eco left: [llength $broken_nets] nets open in extraction: [join $broken_nets {, }]"
}
if {$route_faults} {
  puts "srch eco left: $route_faults routing faults in $::env(REPORTS_DIR)/eco_route_drc.rpt"
}
