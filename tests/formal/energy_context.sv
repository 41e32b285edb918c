module energy_context (
  input logic       clk,
  input logic       rst_n,
  input logic [2:0] valid,
  input logic [2:0] first,
  input logic [2:0] system,
  input logic [1:0] enable,
  input logic       write,
  input logic [1:0] loading
);

  logic       started = 1'b0;
  logic [1:0] loaded;
  logic [2:0] reads;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    loaded  <= loading;
  end

  // reset at the start
  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  assign reads = valid & ~first;

  // A lane that reads its context is followed from the request at stage 0,
  // through the capture's load flag at stage 1, to stage 2, where the data
  // are taken. SAME_EDGE moves the load to the edge that takes the data,
  // one edge late, so that the claim is false.
  always_comb begin
    if (started && rst_n) begin
`ifdef SAME_EDGE
      context_loaded: assert (!reads[2] || loading[system[2]]);
`else
      context_loaded: assert (!reads[2] || loaded[system[2]]);
`endif

      context_pending: assert (!reads[1] || loading[system[1]]);
      context_request: assert (!reads[0] || (enable == (system[0] ? 2'b10 : 2'b01) && !write));
    end
  end

endmodule
