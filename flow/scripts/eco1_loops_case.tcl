# check-loops-case: check_loops on the ring of tests/cases/loop_ring.v,
# where it must stop with FLW-0222.
read_lef $::env(SRCH_PLATFORM)/lef/sg13g2_tech.lef
read_lef $::env(SRCH_PLATFORM)/lef/sg13g2_stdcell.lef
read_liberty $::env(SRCH_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_verilog tests/cases/loop_ring.v
link_design loop_ring
source flow/scripts/eco1_loops.tcl
check_loops "in tests/cases/loop_ring.v"
