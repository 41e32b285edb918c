module srch_sched_sweep_position #(
  parameter logic SYSTEM = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sweep_en,
  input  logic [3:0]  cand_every,
  input  logic [3:0]  nbr_every,
  output logic        t_req,
  output logic [5:0]  t_index,
  input  logic        t_grant,
  input  logic [31:0] t_rdata_high,
  output logic        push_req,
  output logic [5:0]  push_entry,
  input  logic        push_grant,
  output logic        sweep_done
);

  typedef enum logic [2:0] {
    S_START,
    S_SWEEP,
    S_HOLD,
    S_WRAP,
    S_DONE
  } state_t;

  state_t     state;
  logic [6:0] issue;
  logic [5:0] entry;
  logic [2:0] live;
  logic [3:0] cand_count;
  logic [3:0] nbr_count;
  logic       cand_sweep;
  logic       nbr_sweep;
  logic [5:0] nbr_last;
  logic       nbr_fresh;
  logic       nbr_pushed;
  logic       nbr_first_valid;
  logic [5:0] nbr_first;
  logic       nbr_first_system;

  logic       enabled;
  logic [1:0] set;
  logic       system;
  logic       next_cand;
  logic       next_nbr;
  logic       neighbor_due;
  logic       result;
  logic       turn;
  logic       visit;
  logic       result_push;
  logic       wrap_turn;
  logic       wrap_push;
  logic       hold_start;

  assign enabled      = t_rdata_high[31];
  assign set          = t_rdata_high[25:24];
  assign system       = t_rdata_high[28];
  assign next_cand    = cand_every != 4'd0 && cand_count + 4'd1 >= cand_every;
  assign next_nbr     = nbr_every != 4'd0 && nbr_count + 4'd1 >= nbr_every;
  assign neighbor_due = nbr_sweep && !nbr_pushed && (nbr_fresh || entry > nbr_last);

  // table reads, one a cycle, each answered three cycles after its grant
  assign t_req   = state == S_SWEEP && sweep_en && !issue[6];
  assign t_index = issue[5:0];

  // Every entry is decided once, when its data return. A neighbor of the
  // other system takes the neighbor turn without a push, so both positions
  // keep the same round robin.
  assign result      = state == S_SWEEP && live[2];
  assign turn        = enabled && set == 2'd2 && neighbor_due;
  assign visit       = enabled && (set == 2'd0 || (set == 2'd1 && cand_sweep) || turn);
  assign result_push = result && visit && system == SYSTEM;
  assign wrap_turn   = state == S_WRAP && nbr_sweep && !nbr_pushed && nbr_first_valid;
  assign wrap_push   = wrap_turn && nbr_first_system == SYSTEM;

  assign push_req   = result_push || state == S_HOLD || wrap_push;
  assign push_entry = state == S_WRAP ? nbr_first : entry;

  // A push that is not granted is held, and the reads behind it are read
  // again once it has been made.
  assign hold_start = result_push && !push_grant;

  assign sweep_done = state == S_DONE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state            <= S_START;
      issue            <= 7'd0;
      entry            <= 6'd0;
      live             <= 3'b000;
      cand_count       <= 4'd0;
      nbr_count        <= 4'd0;
      cand_sweep       <= 1'b0;
      nbr_sweep        <= 1'b0;
      nbr_last         <= 6'd0;
      nbr_fresh        <= 1'b1;
      nbr_pushed       <= 1'b0;
      nbr_first_valid  <= 1'b0;
      nbr_first        <= 6'd0;
      nbr_first_system <= 1'b0;
    end else begin
      live <= hold_start ? 3'b000 : {live[1:0], t_grant};

      case (state)
        S_START: begin
          if (sweep_en) begin
            cand_sweep      <= next_cand;
            nbr_sweep       <= next_nbr;
            cand_count      <= next_cand ? 4'd0 : cand_count + 4'd1;
            nbr_count       <= next_nbr ? 4'd0 : nbr_count + 4'd1;
            nbr_pushed      <= 1'b0;
            nbr_first_valid <= 1'b0;
            issue           <= 7'd0;
            entry           <= 6'd0;
            state           <= S_SWEEP;
          end
        end

        S_SWEEP: begin
          if (hold_start) begin
            issue <= {1'b0, entry} + 7'd1;
            state <= S_HOLD;
          end else if (t_grant) begin
            issue <= issue + 7'd1;
          end
          if (result) begin
            if (enabled && set == 2'd2 && !nbr_first_valid) begin
              nbr_first_valid  <= 1'b1;
              nbr_first        <= entry;
              nbr_first_system <= system;
            end
            if (turn) begin
              nbr_pushed <= 1'b1;
              nbr_fresh  <= 1'b0;
              nbr_last   <= entry;
            end
          end
          if (result && !hold_start) begin
            entry <= entry + 6'd1;
            if (entry == 6'd63) begin
              state <= S_WRAP;
            end
          end
        end

        S_HOLD: begin
          if (push_grant) begin
            entry <= entry + 6'd1;
            state <= entry == 6'd63 ? S_WRAP : S_SWEEP;
          end
        end

        // neighbor round robin wraps to the lowest enabled neighbor
        S_WRAP: begin
          if (!wrap_turn) begin
            state <= S_DONE;
          end else if (!wrap_push || push_grant) begin
            nbr_pushed <= 1'b1;
            nbr_fresh  <= 1'b0;
            nbr_last   <= nbr_first;
            state      <= S_DONE;
          end
        end

        S_DONE: begin
          state <= S_START;
        end

        default: state <= S_START;
      endcase
    end
  end

endmodule
