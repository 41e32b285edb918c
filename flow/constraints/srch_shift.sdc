# clocks
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name hclk -period 40.0 [get_ports hclk]

# test controls
# Shift holds both high: the flops take their scan input, the clock gates
# are open and the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source flow/constraints/srch_common.sdc

# functional ports
# Only the scan ports face the tester while the chains shift. scan_en
# deselects every functional data pin and nothing samples the functional
# outputs, so each interface is cut on its own below.

# samples (west)
# The sample ports feed only data pins that scan_en deselects.
set_false_path -from [get_ports {smp_1x_data* smp_1x_valid smp_do_data* smp_do_valid}]

# soft symbols (west to east)
# Both pass-through stages shift their scan input, so the bus is unused.
set_false_path -from [get_ports {dec_in_data* dec_in_valid}]
set_false_path -to [get_ports {dec_out_data* dec_out_valid}]

# peak link (east)
# Finger management takes no beat while the chains shift.
set_false_path -from [get_ports pk_ready]
set_false_path -to [get_ports {pk_data* pk_valid}]

# system time (south)
# The load strobes reach only deselected data pins while shifting.
set_false_path -from [get_ports {st_1x_load st_1x_time* st_do_load st_do_time*}]

# AHB-Lite slave (north)
# The fabric issues no transfer while the chains shift, and holds hresetn
# high, so its release at hclk is timed in func only. Its path into the
# core's synchronizer keeps the crossing bound.
set_false_path -from [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set_false_path -to [get_ports {hrdata* hreadyout hresp irq}]
set_false_path -from [get_ports hresetn] -to [get_clocks hclk]
