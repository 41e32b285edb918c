`timescale 1ns / 1ps

module xcheck_tb;

  localparam real CORE_PERIOD = 8.477;
  localparam real FABRIC_PERIOD = 20.0;
  localparam int RESET_CYCLES = 8;
  localparam int CHECKED_CYCLES = 64;

  logic clk_core = 1'b0;
  logic hclk = 1'b0;
  logic rst_core_n = 1'b0;
  logic hresetn = 1'b0;
  logic [95:0] dec_out_data;
  logic dec_out_valid;
  logic [63:0] pk_data;
  logic pk_valid;
  logic [31:0] hrdata;
  logic hreadyout;
  logic hresp;
  logic irq;
  logic [8:0] scan_out;

  // functional mode, every input idle
  srch dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .smp_1x_data   (8'd0),
    .smp_1x_valid  (1'b0),
    .smp_do_data   (8'd0),
    .smp_do_valid  (1'b0),
    .dec_in_data   (96'd0),
    .dec_in_valid  (1'b0),
    .dec_out_data  (dec_out_data),
    .dec_out_valid (dec_out_valid),
    .pk_data       (pk_data),
    .pk_valid      (pk_valid),
    .pk_ready      (1'b0),
    .st_1x_load    (1'b0),
    .st_1x_time    (16'd0),
    .st_do_load    (1'b0),
    .st_do_time    (16'd0),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .hsel          (1'b0),
    .haddr         (16'd0),
    .htrans        (2'd0),
    .hwrite        (1'b0),
    .hsize         (3'b010),
    .hwdata        (32'd0),
    .hready        (1'b1),
    .hrdata        (hrdata),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .irq           (irq),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (9'd0),
    .scan_out      (scan_out)
  );

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #(FABRIC_PERIOD / 2) hclk = ~hclk;

  // checked outputs
  localparam int OUTPUTS = 7;

  logic checking = 1'b0;
  int samples = 0;
  int unknown [OUTPUTS];
  realtime first [OUTPUTS];

  function automatic string name(int index);
    case (index)
      0: return "pk_valid";
      1: return "pk_data";
      2: return "dec_out_valid";
      3: return "hreadyout";
      4: return "hresp";
      5: return "irq";
      default: return "hrdata";
    endcase
  endfunction

  function automatic logic is_unknown(int index);
    case (index)
      0: return $isunknown(pk_valid);
      1: return $isunknown(pk_data);
      2: return $isunknown(dec_out_valid);
      3: return $isunknown(hreadyout);
      4: return $isunknown(hresp);
      5: return $isunknown(irq);
      default: return $isunknown(hrdata);
    endcase
  endfunction

  task automatic sample();
    if (checking) begin
      samples++;
      for (int index = 0; index < OUTPUTS; index++) begin
        if (is_unknown(index)) begin
          if (unknown[index] == 0) first[index] = $realtime;
          unknown[index]++;
        end
      end
    end
  endtask

  always @(negedge clk_core) sample();
  always @(negedge hclk) sample();

  initial begin
    int failed;

    for (int index = 0; index < OUTPUTS; index++) unknown[index] = 0;

    // both resets held from power-up, outputs checked from the second hclk cycle
    repeat (2) @(posedge hclk);
    checking = 1'b1;
    repeat (RESET_CYCLES) @(posedge hclk);

    // hresetn is released just after an hclk edge, rst_core_n off both clocks' edges
    #1;
    hresetn = 1'b1;
    #3.3;
    rst_core_n = 1'b1;
    repeat (CHECKED_CYCLES) @(posedge hclk);

    failed = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown[index] > 0) begin
        $display("%s unknown at %0d of %0d samples, first at %0.3f ns", name(index), unknown[index], samples, first[index]);
        failed++;
      end else begin
        $display("%s known at all %0d samples", name(index), samples);
      end
    end
    if (failed == 0) $display("XCHECK PASS");
    else $display("XCHECK FAIL: %0d outputs unknown", failed);
    $finish;
  end

endmodule
