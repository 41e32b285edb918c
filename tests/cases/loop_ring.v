// Bad input for check-loops-case: two buffers in a ring, a combinational
// loop that check_loops (flow/scripts/eco1_loops.tcl) must stop on.
module loop_ring (output y);
  wire a, b;
  sg13g2_buf_1 u_first (.A(b), .X(a));
  sg13g2_buf_1 u_second (.A(a), .X(b));
  assign y = a;
endmodule
