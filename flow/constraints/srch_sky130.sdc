# clocks
create_clock -name clk_core -period 8.477 [get_ports clk_core]
create_clock -name hclk -period 20.0 [get_ports hclk]

# test controls
# The reference is synthesized only and has no scan chains, so both controls
# are held low and its scan ports carry nothing.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ports, uncertainty and crossings as in the functional mode, with the
# reference kit's own port driver
# The scan ports keep the budgets of the shift mode without its false paths.
# They time nothing, because scan_in drives no logic and scan_out is tied low.
set srch_driver sky130_fd_sc_hd__buf_4
source flow/constraints/srch_common.sdc

# memory variation
# The sky130 SRAMs have a typical view only, so they take 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_*]
