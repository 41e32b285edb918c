# Every clock gate of a copy of the reference netlist becomes the gate
# without scan enable, which the map check must report both as a type the
# map lacks and as a mapped type the netlist lacks.
s/^\( *\)sky130_fd_sc_hd__sdlclkp_1 /\1sky130_fd_sc_hd__dlclkp_1 /
