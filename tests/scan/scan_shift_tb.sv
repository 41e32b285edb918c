`timescale 1ns / 10ps

module scan_shift_tb;

  localparam int CHAINS = 9;
  localparam int MAX_LENGTH = 4096;
  localparam int COMPARED = 256;

  logic clk_core = 1'b0;
  logic hclk = 1'b0;
  logic [8:0] scan_in = 9'd0;
  logic [8:0] scan_out;

  // shift mode, functional inputs quiet
  srch dut (
    .clk_core      (clk_core),
    .rst_core_n    (1'b1),
    .smp_1x_data   (8'd0),
    .smp_1x_valid  (1'b0),
    .smp_do_data   (8'd0),
    .smp_do_valid  (1'b0),
    .dec_in_data   (96'd0),
    .dec_in_valid  (1'b0),
    .dec_out_data  (),
    .dec_out_valid (),
    .pk_data       (),
    .pk_valid      (),
    .pk_ready      (1'b0),
    .st_1x_load    (1'b0),
    .st_1x_time    (16'd0),
    .st_do_load    (1'b0),
    .st_do_time    (16'd0),
    .hclk          (hclk),
    .hresetn       (1'b1),
    .hsel          (1'b0),
    .haddr         (16'd0),
    .htrans        (2'd0),
    .hwrite        (1'b0),
    .hsize         (3'd0),
    .hwdata        (32'd0),
    .hready        (1'b1),
    .hrdata        (),
    .hreadyout     (),
    .hresp         (),
    .irq           (),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // both clocks at 40 ns in shift
  always #20 clk_core = ~clk_core;
  always #20 hclk = ~hclk;

  int length [CHAINS];
  logic invert [CHAINS];
  logic [31:0] lfsr [CHAINS];
  logic sent [CHAINS][MAX_LENGTH + COMPARED];
  int cycles;
  int errors [CHAINS];
  int shown;

  initial begin
    int longest;
    int value;
    int wrong;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      value = 0;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $display("SCAN SHIFT ERROR: no length for chain %0d", chain);
        $finish;
      end
      length[chain] = value;
      value = 0;
      void'($value$plusargs($sformatf("invert%0d=%%d", chain), value));
      invert[chain] = value[0];
      if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $display("SCAN SHIFT ERROR: chain %0d has length %0d", chain, length[chain]);
        $finish;
      end
      if (length[chain] > longest) longest = length[chain];
      lfsr[chain] = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
      errors[chain] = 0;
    end
    cycles = longest + COMPARED;
    shown = 0;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      // compare before driving the next bit
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain] && cycle < length[chain] + COMPARED) begin
          if (scan_out[chain] !== (sent[chain][cycle - length[chain]] ^ invert[chain])) begin
            errors[chain]++;
            if (shown < 20) begin
              $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle,
                       scan_out[chain], sent[chain][cycle - length[chain]] ^ invert[chain]);
              shown++;
            end
          end
        end
      end

      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        sent[chain][cycle] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
      end

      @(negedge clk_core);
    end

    wrong = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d of %0d bits wrong", chain, length[chain], errors[chain], COMPARED);
      wrong += errors[chain];
    end
    if (wrong == 0) $display("SCAN SHIFT PASS");
    else $display("SCAN SHIFT FAIL: %0d bits wrong", wrong);
    $finish;
  end

endmodule
