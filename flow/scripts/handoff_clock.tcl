read_liberty $::env(SRCH_MODEL)
read_liberty $::env(SRCH_CELLS)
read_verilog $::env(SRCH_TOP)
link_design srch_top
read_sdc $::env(SRCH_READ_SDC)
source $::env(SRCH_SCRIPTS)/handoff_derate.tcl

set channel [open $::env(SRCH_DRIVES)]
set flat_loads [lindex [lsearch -inline -index 0 [split [read $channel] \n] loads] 1]
close $channel
set channel [open $::env(SRCH_LOADS)]
set model_loads [read $channel]
close $channel
settle_model $::env(SRCH_MODEL) u_block $flat_loads $model_loads $::env(SRCH_READ_SDC)
