# Lane 0 of a copy of the netlist gains a tie cell, so the table that the
# copy gives must differ from the committed one.
/^module .srch_lane\$srch\.u_array\.gen_group\[0\]\.gen_lane\[0\]\.u_lane /,/^endmodule/{
  /^endmodule/i\  sg13g2_tielo u_extra_tie ();
}
