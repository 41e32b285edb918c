set srch_test_free 1
source flow/constraints/srch_func.sdc

# scan ports
# The flow runs at the functional period, where the 40 ns shift budget would
# be a false miss, so only hold is repaired on the scan ports.
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to [get_ports scan_out*]
