module srch_sched_sweep_position #(
  parameter logic SYSTEM = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sweep_en,
  input  logic [3:0]  cand_every,
  input  logic [3:0]  nbr_every,
  input  logic        queue_busy,
  input  logic        table_write,
  input  logic [5:0]  table_index,
  input  logic [3:0]  table_flags,
  input  logic [3:0]  first_flags,
  output logic [5:0]  ahead,
  input  logic [3:0]  ahead_flags,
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
  logic [5:0] entry;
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
  logic [3:0] flags;

  logic       enabled;
  logic       system;
  logic [1:0] set;
  logic       next_cand;
  logic       next_nbr;
  logic       neighbor_due;
  logic       decide;
  logic       turn;
  logic       visit;
  logic       decide_push;
  logic       wrap_turn;
  logic       wrap_push;
  logic       hold_start;
  logic       advance;
  logic [3:0] next_first;
  logic [3:0] next_ahead;
  logic [3:0] next_here;

  assign enabled      = flags[3];
  assign system       = flags[2];
  assign set          = flags[1:0];
  assign next_cand    = cand_every != 4'd0 && cand_count + 4'd1 >= cand_every;
  assign next_nbr     = nbr_every != 4'd0 && nbr_count + 4'd1 >= nbr_every;
  assign neighbor_due = nbr_sweep && !nbr_pushed && (nbr_fresh || entry > nbr_last);

  // One entry is decided a cycle. A neighbor of the other system takes the
  // neighbor turn without a push, so both positions keep the same round robin.
  // Both positions stand still while a register push or a pop has the queue
  // port, so positions at the same entry stay in step and never push together.
  assign decide      = state == S_SWEEP && sweep_en && !queue_busy;
  assign turn        = enabled && set == 2'd2 && neighbor_due;
  assign visit       = enabled && (set == 2'd0 || (set == 2'd1 && cand_sweep) || turn);
  assign decide_push = decide && visit && system == SYSTEM;
  assign wrap_turn   = state == S_WRAP && nbr_sweep && !nbr_pushed && nbr_first_valid;
  assign wrap_push   = wrap_turn && nbr_first_system == SYSTEM;

  assign push_req   = decide_push || state == S_HOLD || wrap_push;
  assign push_entry = state == S_WRAP ? nbr_first : entry;

  // a push that is not granted is held at its entry until it is made
  assign hold_start = decide_push && !push_grant;

  assign sweep_done = state == S_DONE;

  // The bits of the entry to decide are loaded a cycle ahead, which keeps the
  // copy's 64-to-1 selection off the push path. A table write of that entry
  // in the same cycle is taken straight from the write, so every decision
  // sees the copy as it stands.
  assign ahead      = entry + 6'd1;
  assign advance    = (decide && !hold_start) || (state == S_HOLD && push_grant);
  assign next_first = table_write && table_index == 6'd0 ? table_flags : first_flags;
  assign next_ahead = table_write && table_index == ahead ? table_flags : ahead_flags;
  assign next_here  = table_write && table_index == entry ? table_flags : flags;

  always_ff @(posedge clk) begin
    if (state == S_START) begin
      flags <= next_first;
    end else if (advance) begin
      flags <= next_ahead;
    end else begin
      flags <= next_here;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state            <= S_START;
      entry            <= 6'd0;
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
      case (state)
        S_START: begin
          if (sweep_en && !queue_busy) begin
            cand_sweep      <= next_cand;
            nbr_sweep       <= next_nbr;
            cand_count      <= next_cand ? 4'd0 : cand_count + 4'd1;
            nbr_count       <= next_nbr ? 4'd0 : nbr_count + 4'd1;
            nbr_pushed      <= 1'b0;
            nbr_first_valid <= 1'b0;
            entry           <= 6'd0;
            state           <= S_SWEEP;
          end
        end

        S_SWEEP: begin
          if (decide) begin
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
            if (hold_start) begin
              state <= S_HOLD;
            end else begin
              entry <= entry + 6'd1;
              if (entry == 6'd63) begin
                state <= S_WRAP;
              end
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
          if (!queue_busy) begin
            if (!wrap_turn) begin
              state <= S_DONE;
            end else if (!wrap_push || push_grant) begin
              nbr_pushed <= 1'b1;
              nbr_fresh  <= 1'b0;
              nbr_last   <= nbr_first;
              state      <= S_DONE;
            end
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
