# Power of a placed or clock-tree database at typical on the workload's
# activity, so that a change of the flow is judged before routing.
# The activity is that of a sign-off run's gate-level workload simulation.
# Clock cells that the run did not see take the activity of their branch,
# since OpenSTA would clock a gated branch at the full rate. Other pins
# that it did not see are left to OpenSTA's propagation.

set platform $::env(SRCH_PLATFORM)
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach lib [lsort [glob $platform/lib/RM_IHPSG13_*_typ_1p20V_25C.lib]] {
  read_liberty $lib
}
read_db $::env(SRCH_DB)
source $platform/setRC.tcl

set ::clock_tree_built 1
source flow/constraints/srch_func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# workload activity, by instance.pin
namespace eval ::so {}
source $::env(SRCH_ACTIVITY_TCL)
set annotated 0
set missing 0
set seen [dict create]
foreach pin [get_pins -hierarchical *] {
  set name [string map {\\ {} / .} [get_full_name $pin]]
  if {[info exists ::so::activity($name)]} {
    sta::set_power_pin_activity $pin {*}$::so::activity($name)
    dict set seen $pin $::so::activity($name)
    incr annotated
  } else {
    incr missing
  }
}
foreach port [get_ports *] {
  set name [string map {\\ {} / .} [get_full_name $port]]
  if {[info exists ::so::activity($name)]} {
    sta::set_power_input_port_activity $port {*}$::so::activity($name)
  }
}

# Clock cells that the run did not see take the activity of the pin that
# drives their clock input, branch by branch from the clock ports down.
# The set activities are kept in a dict, because every query of the timer
# after a change would propagate the whole design again.
proc user_activity {pin} {
  if {![dict exists $::seen $pin]} { return "" }
  return [dict get $::seen $pin]
}

# timing pins by database instance and pin name, since names hold the
# hierarchy's /
set timing_pins [dict create]
foreach inst [get_cells *] {
  set name [[sta::sta_to_db_inst $inst] getName]
  foreach pin [get_pins -of_objects $inst] {
    dict set timing_pins $name/[get_property $pin lib_pin_name] $pin
  }
}

set block [ord::get_db_block]
set added 0
foreach port {clk_core hclk} {
  set front [list [list [[$block findBTerm $port] getNet] $::so::activity($port)]]
  while {[llength $front]} {
    set next {}
    foreach entry $front {
      lassign $entry net activity
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^sg13g2_(buf|inv|slgcp)} $master]} continue
        if {[string match *slgcp* $master] && [[$iterm getMTerm] getName] ne "CLK"} continue
        set input [dict get $timing_pins [$inst getName]/[[$iterm getMTerm] getName]]
        if {[user_activity $input] eq ""} {
          sta::set_power_pin_activity $input {*}$activity
          dict set seen $input $activity
          incr added
        }
        foreach output [$inst getITerms] {
          if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
          set pin [dict get $timing_pins [$inst getName]/[[$output getMTerm] getName]]
          set own [user_activity $pin]
          if {$own eq ""} {
            set own $activity
            sta::set_power_pin_activity $pin {*}$own
            dict set seen $pin $own
            incr added
          }
          lappend next [list [$output getNet] $own]
        }
      }
    }
    set front $next
  }
}
puts [format "srch power: %d pins annotated from the run, %d clock pins from their branch, %d left to OpenSTA" \
  $annotated $added [expr {$missing - $added}]]

report_power
