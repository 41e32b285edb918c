# Antenna step of the functional ECO eco1 (release 1.1)
#
# The new read multiplexer also loads start nets of release 1.0 and brings
# long new nets, and 18 of them break the antenna rule on the routes of
# the patch step (run U6). Their diodes are inserted here, in a session
# that routes nothing in detail: in run U7 the repair stage inserted them
# itself, and its next detailed_route in the same session stopped with
# DRT-1231 (no access point) on diode pins, all of them on diodes that the
# name wrapper had renamed in that session. The wires of the repaired nets
# are taken out, so that the repair stage routes them again in a session
# of its own, with their guides from this step.

read_db $::env(SRCH_ROUTED_DB)
set block [ord::get_db_block]
source $::env(SRCH_SCRIPTS)/eco1_diodes.tcl

source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental
global_route -end_incremental

set faults [check_antennas]
puts "srch eco1 antenna: $faults nets with antenna faults on the routed wires"
if {$faults} {
  # A margin on the ratio, since the nets are routed again after this
  # step and their new routes may run longer than the old.
  repair_antennas -ratio_margin $::env(SRCH_ECO1_ANTENNA_MARGIN)
  set nets [dict create]
  foreach inst [$block getInsts] {
    if {![string match srch_eco1_antenna_* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      dict set nets [$net getName] $net
    }
  }
  if {![dict size $nets]} {
    utl::error FLW 221 "repair_antennas inserted no diode on $faults nets with antenna faults"
  }
  global_route -start_incremental
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  puts "srch eco1 antenna: [dict size $nets] nets with new diodes, their wires taken out: [join [lsort [dict keys $nets]] {, }]"
}
check_placement
write_db $::env(RESULTS_DIR)/6_0_eco1_diodes.odb
