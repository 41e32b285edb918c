`ifndef ROUND_BIT
`define ROUND_BIT 5
`endif

module dispatch_round (
  input logic       clk,
  input logic       rst_n,
  input logic       after_table,
  input logic       idle_or_hold,
  input logic       adm_system,
  input logic [5:0] adm_nn,
  input logic       task_active,
  input logic [5:0] x_round,
  input logic [5:0] x_nn,
  input logic       desc_valid,
  input logic       pass_system,
  input logic       pass_last
);

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // reset at the start
  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // The lemmas after the claim are proved with it. They keep the induction
  // to admission and descriptor states that the block can reach.
  always_comb begin
    if (started && rst_n) begin
      round_bit: assert (!x_round[`ROUND_BIT]);

      admission_rounds: assert (adm_nn <= 6'd32 && (!after_table || adm_nn != 6'd0));
      one_admission: assert (adm_system || idle_or_hold || !task_active);
      task_rounds: assert (x_nn <= 6'd32 && (!task_active || x_round < x_nn));
      descriptor_last: assert (!(desc_valid && !pass_system)
                               || (task_active && pass_last == (x_round + 6'd1 == x_nn)));
    end
  end

endmodule
