# clocks
create_clock -name clk_core -period 8.477 [get_ports clk_core]
create_clock -name hclk -period 20.0 [get_ports hclk]

# test controls
# Both are held low in functional operation. The flow reads this file with
# srch_test_free set, to leave them free so that repair also sees the shift
# paths and the reset bypass.
if {![info exists srch_test_free]} {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
}

source flow/constraints/srch_common.sdc

# scan ports
# The chains shift only in the shift mode, so the scan ports have no
# functional paths.
if {![info exists srch_test_free]} {
  set_false_path -from [get_ports scan_in*]
  set_false_path -to [get_ports scan_out*]
}
