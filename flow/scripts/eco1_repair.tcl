# Repair step of the functional ECO eco1 (release 1.1)
#
# Runs the repair stage's script of release 1.0 (eco.tcl), unchanged, on
# the ECO's database, with repair_antennas wrapped by eco1_diodes.tcl.

source $::env(SRCH_SCRIPTS)/eco1_diodes.tcl
source $::env(SRCH_SCRIPTS)/eco.tcl
