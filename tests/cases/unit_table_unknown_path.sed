# The pass-through of a copy of the netlist is renamed u_bypass, a path that
# no row of the per-unit table takes, so the table must not be written.
s/ u_passthru ($/ u_bypass (/
