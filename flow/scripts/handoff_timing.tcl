set corners $::env(SRCH_CORNERS)

# corners and parasitics
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(SRCH_FINAL_DB)
foreach corner $corners {
  read_spef -corner $corner $::env(SRCH_VIEWS_DIR)/srch_$corner.spef
}

# constraints
# The project's files are read after the wires, because the port budgets
# are set against a register picked from the propagated clock tree. A
# written file must stand alone, and any warning while it is read fails the
# session.
if {[info exists ::env(SRCH_MODE)]} {
  set ::clock_tree_built 1
  source flow/constraints/srch_$::env(SRCH_MODE).sdc
  set_propagated_clock [all_clocks]
} else {
  utl::redirectStringBegin
  set failed [catch {read_sdc $::env(SRCH_READ_SDC)} result]
  set messages [utl::redirectStringEnd]
  puts -nonewline $messages
  if {$failed} {
    utl::error FLW 141 "$::env(SRCH_READ_SDC) does not read: $result"
  }
  if {[regexp -line {^\[(WARNING|ERROR) .*$} $messages line]} {
    utl::error FLW 142 "$::env(SRCH_READ_SDC) does not read cleanly: $line"
  }
}

# worst slack
foreach corner $corners {
  set scene [lindex [get_scenes $corner] 0]
  puts [format "srch handoff slack: %s setup %.4f hold %.4f" $corner \
    [expr {[sta::worst_slack_scene $scene max] * 1e9}] \
    [expr {[sta::worst_slack_scene $scene min] * 1e9}]]
}

# drives for the models
# A model is written without the ports' driving cells. The slews that they
# give at the ports, and without derates the block's clock-to-output times
# and each input's arrival at its loads, go to the model's sessions.
if {[info exists ::env(SRCH_WRITE_DRIVES)]} {
  source $::env(SRCH_SCRIPTS)/handoff_derate.tcl
  set channel [open $::env(SRCH_WRITE_DRIVES) w]
  foreach port [all_inputs] {
    if {[get_property $port direction] ne "input"} continue
    set pin [sta::get_port_pin $port]
    puts $channel [list slew [get_full_name $port] {*}[lmap property {slew_max_rise slew_min_rise slew_max_fall slew_min_fall} {
      get_property $pin $property
    }]]
  }
  set factors [derate_factors $::env(SRCH_READ_SDC)]
  unset_timing_derate
  sta::find_timing
  dict for {key seconds} [output_arrivals] {
    puts $channel [list arrival {*}$key $seconds]
  }
  puts $channel [list loads [port_load_arrivals]]
  close $channel
  set_timing_derate -early [dict get $factors early]
  set_timing_derate -late [dict get $factors late]
}

# compared ports
if {[info exists ::env(SRCH_PORTS)]} {
  source $::env(SRCH_SCRIPTS)/handoff_ports.tcl
  time_ports_alone $::env(SRCH_PORTS)
  foreach corner $corners {
    report_ports $corner [get_scenes $corner] $::env(SRCH_PORTS)
  }
}

# views
if {[info exists ::env(SRCH_WRITE_SDC)]} {
  write_sdc -no_timestamp $::env(SRCH_WRITE_SDC)
}
if {[info exists ::env(SRCH_WRITE_LIB)]} {
  if {[llength $corners] != 1} {
    utl::error FLW 143 "a timing model needs exactly one corner loaded, not $corners"
  }
  set channel [open $::env(SRCH_DRIVES)]
  set drives [split [string trim [read $channel]] \n]
  close $channel
  foreach line [lsearch -all -inline -index 0 $drives slew] {
    lassign $line - port rise_max rise_min fall_max fall_min
    foreach {edge side value} [list -rise -max $rise_max -rise -min $rise_min -fall -max $fall_max -fall -min $fall_min] {
      set_input_transition $edge $side $value [get_ports $port]
    }
  }
  write_timing_model -scene $corners -library_name [file rootname [file tail $::env(SRCH_WRITE_LIB)]] \
    -cell_name srch $::env(SRCH_WRITE_LIB)
  set arrivals [dict create]
  foreach line [lsearch -all -inline -index 0 $drives arrival] {
    dict set arrivals [lrange $line 1 4] [lindex $line 5]
  }
  source $::env(SRCH_SCRIPTS)/handoff_derate.tcl
  derate_model $::env(SRCH_WRITE_LIB) $::env(SRCH_READ_SDC) $arrivals $::env(SRCH_LOADS)
}
