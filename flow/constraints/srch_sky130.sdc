# The sky130hd reference is timed like the functional mode, with the
# reference kit's own port driver.
set srch_driver sky130_fd_sc_hd__buf_4
source flow/constraints/srch_func.sdc
