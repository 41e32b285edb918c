# The pk_valid flop of a copy of the netlist loses its reset, which the
# four-state reset check must report as an unknown pk_valid.
/pk_valid\$_DFF[A-Z0-9_]* *(/,/);/s/\.RESET_B([^)]*)/.RESET_B(1'b1)/
