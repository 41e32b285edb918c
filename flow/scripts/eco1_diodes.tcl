# repair_antennas for the ECO eco1 (release 1.1)
#
# The routed database of release 1.0 already holds the antenna diodes of
# its global-route step, named ANTENNA_1 to ANTENNA_97. In a new session,
# the tool's repair_antennas numbers its diodes from ANTENNA_1 again, and
# its first insertion then fails to create the instance and crashes
# (signal 11 in grt::RepairAntennas::setDiodeLoc, run U6). Sourced, this
# file wraps repair_antennas: the diodes of release 1.0 carry other names
# while the tool inserts its own, its new diodes are named as the ECO's
# (srch_eco1_antenna_N), and the names of release 1.0 are given back, so
# that no cell of release 1.0 changes its name.

rename repair_antennas srch_tool_repair_antennas
set ::srch_eco1_diodes 0

proc repair_antennas {args} {
  set block [ord::get_db_block]
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match ANTENNA_* $name]} continue
    set hold_name srch_eco1_held_$name
    if {[$block findInst $hold_name] ne "NULL"} {
      utl::error FLW 140 "instance $hold_name exists already"
    }
    $inst rename $hold_name
    lappend held $inst $name
  }
  set result [srch_tool_repair_antennas {*}$args]
  set inserted 0
  foreach inst [$block getInsts] {
    if {![string match ANTENNA_* [$inst getName]]} continue
    while {[$block findInst srch_eco1_antenna_$::srch_eco1_diodes] ne "NULL"} {
      incr ::srch_eco1_diodes
    }
    $inst rename srch_eco1_antenna_$::srch_eco1_diodes
    incr ::srch_eco1_diodes
    incr inserted
  }
  foreach {inst name} $held {
    if {![$inst rename $name]} {
      utl::error FLW 141 "diode $name of release 1.0 could not be given its name back"
    }
  }
  puts "srch eco1: $inserted diodes inserted, [expr {[llength $held] / 2}] diodes of release 1.0 kept their names"
  return $result
}
