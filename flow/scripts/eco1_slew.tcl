# Slew step of the functional ECO eco1 (release 1.1)
#
# The last step on the routed database, after the repair stage. A new cell
# of the read multiplexer can sit far from its load, and where its family
# has no stronger size the repair stage leaves the slew over the limit (run
# U9: sg13g2_a221oi_1 u_regs/eco1_cell_2603 over a 0.5 mm wire to a
# nand4). Each net with a slew fault at the slow corner, on extracted
# wires, whose driver is a new cell, gets a buffer beside its driver that
# takes all its loads. The buffers are legalized with every other cell
# locked, the two nets of each are routed again, and the fill is placed
# again. A fault on a net that a cell of release 1.0 drives stops the step,
# since those are not the ECO's to change.

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(SRCH_ROUTED_DB)
set block [ord::get_db_block]

# extracted wires at the slow corner, as in the resize step
proc read_slow_extraction {db stem} {
  exec env SRCH_EXTRACT_DB=$db SRCH_EXTRACT_SPEF=$stem.spef \
    $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads 4 $::env(SRCH_SCRIPTS)/eco_extract.tcl >@ stdout 2>@ stderr
  set channel [open $stem.spef]
  set text [read $channel]
  close $channel
  if {![regsub -line {^\*C_UNIT 1 PF$} $text {*C_UNIT 1.12 PF} text]} {
    utl::error FLW 230 "no capacitance unit of 1 PF in $stem.spef"
  }
  set channel [open $stem.slow.spef w]
  puts -nonewline $channel $text
  close $channel
  read_spef $stem.slow.spef
  file delete $stem.slow.spef
}
read_slow_extraction $::env(SRCH_ROUTED_DB) $::env(OBJECTS_DIR)/eco1_slew_before

set ::clock_tree_built 1
source $::env(SRCH_SDC)
set_propagated_clock [all_clocks]

# pins with a slew fault
proc slew_pins {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -no_line_splits
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^\s*$|^max slew$|^Pin\s+Limit|^-+$} $line]} continue
    if {[regexp {^(\S+)\s.*\(VIOLATED\)$} $line -> pin]} {
      lappend pins $pin
      continue
    }
    utl::error FLW 231 "unexpected line in the slew report: $line"
  }
  return $pins
}

set channel [open $::env(OBJECTS_DIR)/eco1_released_insts.txt]
set released [dict create]
foreach name [split [string trim [read $channel]] \n] {
  dict set released $name 1
}
close $channel

set nets [dict create]
foreach pin [slew_pins] {
  set iterm [sta::sta_to_db_pin [sta::find_pin $pin]]
  set net [$iterm getNet]
  set driver NULL
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set driver $other
    }
  }
  if {$driver eq "NULL"} {
    utl::error FLW 232 "slew fault at $pin on [$net getName], which no cell drives"
  }
  set inst [$driver getInst]
  if {[dict exists $released [$inst getName]]} {
    utl::error FLW 233 "slew fault at $pin on [$net getName], driven by [$inst getName] of release 1.0"
  }
  dict set nets [$net getName] [list $driver [get_nets -of_objects [sta::find_pin $pin]]]
}
puts "srch eco1 slew: [dict size $nets] nets with slew faults at slow: [join [dict keys $nets] {, }]"

remove_fillers
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

set touched {}
set buffers {}
set index 0
dict for {name found} $nets {
  lassign $found driver sta_net
  set net [$block findNet $name]
  set loads {}
  foreach pin [get_pins -of_objects $sta_net] {
    if {[get_property $pin direction] eq "input"} {
      lappend loads $pin
    }
  }
  set location [lmap coordinate [[$driver getInst] getLocation] { ord::dbu_to_microns $coordinate }]
  # insert_buffer appends a number to the names that it is given and
  # returns the new instance
  set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads \
    -location $location -buffer_name srch_eco1_slew_$index -net_name srch_eco1_slew_net_$index]]
  if {$buffer eq "NULL" || ![string match srch_eco1_slew_$index* [$buffer getName]]} {
    utl::error FLW 236 "insert_buffer left no instance srch_eco1_slew_$index on $name"
  }
  lappend buffers $buffer
  lappend touched $net [[$buffer findITerm X] getNet]
  puts "srch eco1 slew: $name buffered by [$buffer getName] beside [[$driver getInst] getName], [llength $loads] loads"
  incr index
}

set locked {}
foreach inst [$block getInsts] {
  if {$inst in $buffers || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement -max_displacement {400 200}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
set_thread_count 4
detailed_route -output_drc $::env(REPORTS_DIR)/eco1_slew_drc.rpt -droute_end_iter 64 -verbose 1
set antenna_nets [check_antennas]
if {$antenna_nets} {
  utl::error FLW 234 "$antenna_nets nets with antenna faults after the slew step's routing"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc

# extracted again
read_slow_extraction $::env(RESULTS_DIR)/6_1_fill.odb $::env(OBJECTS_DIR)/eco1_slew_after
set left [slew_pins]
puts [format "srch eco1 slew: after, %d pins with slew faults at slow, setup %.3f ns" \
  [llength $left] [expr {[sta::worst_slack_cmd max] * 1e9}]]
if {[llength $left]} {
  utl::error FLW 235 "slew faults left at slow: [join $left {, }]"
}
