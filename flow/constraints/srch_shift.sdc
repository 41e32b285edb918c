# clocks
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name hclk -period 40.0 [get_ports hclk]

# test controls
# Shift holds both high: the flops take their scan input, the clock gates
# are open and the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source flow/constraints/srch_common.sdc
