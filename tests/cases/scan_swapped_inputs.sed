# Chains 1 and 2 of a copy of the netlist swap their scan inputs, which the
# scan shift simulation must report as wrong bits on both chains.
s/(scan_in\[1\])/(scan_in_swapped)/g
s/(scan_in\[2\])/(scan_in[1])/g
s/(scan_in_swapped)/(scan_in[2])/g
