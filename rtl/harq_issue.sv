// ============================================================================
// harq_issue.sv
// Output beat issue and first-stage pattern
// ============================================================================

module harq_issue import harq_pkg::*; (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   start,
  input  logic [POS_W-1:0]       block_len,
  input  logic [1:0]             blocks,
  input  logic                   st1_punct,
  input  logic [1:0][E_W-1:0]    st1_ini,
  input  logic [1:0][E_W-1:0]    st1_plus,
  input  logic [1:0][E_W-1:0]    st1_minus,

  input  logic [2:0][3:0]        sum_count,
  input  logic [2:0][3:0]        ir_ready,
  input  logic                   credit_return,

  output logic                   iss_valid,
  output logic [2:0]             iss_k,
  output logic [2:0][2:0]        iss_take,
  output logic [LANES-1:0]       iss_punct_p1,
  output logic [LANES-1:0]       iss_punct_p2,
  output logic                   iss_block_start,
  output logic                   iss_block_end,
  output logic                   iss_tti_end,

  output logic                   done,
  output logic                   busy
);

  localparam int WINDOW   = 3 * LANES;
  localparam int FILL_W   = $clog2(WINDOW + 1);
  localparam int COUNT_W  = $clog2(LANES + 1);
  localparam int CREDITS  = 8;
  localparam int WIDE_W   = E_W + 3;

  // ==========================================================================
  // Drain state
  // ==========================================================================

  logic               setup;
  logic               running;
  logic               punct_on;
  logic [POS_W-1:0]   length;
  logic [POS_W-1:0]   block_left;
  logic [1:0]         blocks_left;
  logic               block_first;
  logic [3:0]         credits;

  // ==========================================================================
  // Stage-1 pattern constants
  // ==========================================================================

  // Multiples of e_minus and e_plus are registered at start, so that every
  // threshold below takes one subtraction in the setup cycle
  logic [1:0][LANES:1][WIDE_W-1:0] minus_times;
  logic [1:0][LANES:0][WIDE_W-1:0] plus_times;

  always_ff @(posedge clk) begin
    if (start) begin
      for (int p = 0; p < 2; p++) begin
        for (int a = 1; a <= LANES; a++) begin
          minus_times[p][a] <= WIDE_W'(a) * WIDE_W'(st1_minus[p]);
        end
        for (int a = 0; a <= LANES; a++) begin
          plus_times[p][a] <= WIDE_W'(a) * WIDE_W'(st1_plus[p]);
        end
      end
    end
  end

  // Among the next j+1 positions from state e, at least c+1 are punctured
  // when (j+1)*e_minus - c*e_plus >= e. The thresholds are clipped to
  // [0, e_plus] because e always lies in [1, e_plus].
  logic [1:0][LANES-1:0][LANES-1:0][E_W-1:0] threshold;
  logic [1:0][LANES:0][E_W-1:0]             offset;

  always_ff @(posedge clk) begin
    if (setup) begin
      for (int p = 0; p < 2; p++) begin
        for (int j = 0; j < LANES; j++) begin
          for (int c = 0; c <= j; c++) begin
            if (minus_times[p][j+1] <= plus_times[p][c]) begin
              threshold[p][j][c] <= '0;
            end else if (minus_times[p][j+1] >= plus_times[p][c+1]) begin
              threshold[p][j][c] <= plus_times[p][1][E_W-1:0];
            end else begin
              threshold[p][j][c] <= E_W'(minus_times[p][j+1] - plus_times[p][c]);
            end
          end
        end

        // State change over a full step, modulo 2^E_W since the result is in range
        for (int c = 0; c <= LANES; c++) begin
          offset[p][c] <= E_W'(plus_times[p][c] - minus_times[p][LANES]);
        end
      end
    end
  end

  // ==========================================================================
  // Pattern generator
  // ==========================================================================

  logic [1:0][E_W-1:0]                error;
  logic [1:0][LANES-1:0][LANES-1:0]   above;
  logic [1:0][LANES-1:0][COUNT_W-1:0] events;
  logic [1:0][LANES-1:0]              fresh;
  logic [1:0][LANES:0][E_W-1:0]       candidate;
  logic [1:0][E_W-1:0]                error_next;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      above[p] = '0;
      for (int j = 0; j < LANES; j++) begin
        events[p][j] = '0;
        for (int c = 0; c <= j; c++) begin
          above[p][j][c] = (threshold[p][j][c] >= error[p]);
          events[p][j] += COUNT_W'(above[p][j][c]);
        end
      end

      for (int j = 0; j < LANES; j++) begin
        if (j == 0) begin
          fresh[p][j] = punct_on & events[p][j][0];
        end else begin
          fresh[p][j] = punct_on & (events[p][j][0] ^ events[p][j-1][0]);
        end
      end

      // Every next state is formed in parallel with the compares, then the
      // last row's thermometer picks one
      for (int c = 0; c <= LANES; c++) begin
        candidate[p][c] = error[p] + offset[p][c];
      end

      error_next[p] = candidate[p][0];
      for (int c = 0; c < LANES; c++) begin
        if (above[p][LANES-1][c]) begin
          error_next[p] = candidate[p][c+1];
        end
      end
    end
  end

  // ==========================================================================
  // Mask window
  // ==========================================================================

  // Bit i of a window is the stage-1 mask of the i-th next coded position
  logic [1:0][WINDOW-1:0] window;
  logic [FILL_W-1:0]      filled;
  logic                   append;
  logic [1:0][WINDOW-1:0] grown;

  assign append = running & (filled <= FILL_W'(2 * LANES));

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      grown[p] = window[p];
      if (append) begin
        grown[p] = window[p] | (WINDOW'(fresh[p]) << filled);
      end
    end
  end

  // ==========================================================================
  // Beat size
  // ==========================================================================

  logic [1:0][LANES-1:0][2:0] need;
  logic [LANES-1:0]           fits;
  logic [LANES-1:0]           ok;
  logic [LANES-1:0]           chosen;
  logic                       may_issue;

  assign may_issue = running & (credits != '0);

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int j = 0; j < LANES; j++) begin
        need[p][j] = 3'(j + 1);
        for (int i = 0; i <= j; i++) begin
          need[p][j] -= 3'(window[p][i]);
        end
      end
    end

    for (int j = 0; j < LANES; j++) begin
      fits[j] = (filled >= FILL_W'(j + 1)) & (block_left >= POS_W'(j + 1));

      ok[j] = may_issue & fits[j]
            & (sum_count[0] >= 4'(j + 1)) & (ir_ready[0] >= 4'(j + 1))
            & (sum_count[1] >= 4'(need[0][j])) & (ir_ready[1] >= 4'(need[0][j]))
            & (sum_count[2] >= 4'(need[1][j])) & (ir_ready[2] >= 4'(need[1][j]));
    end

    // ok is a thermometer because every need grows with j
    for (int j = 0; j < LANES; j++) begin
      if (j == LANES - 1) begin
        chosen[j] = ok[j];
      end else begin
        chosen[j] = ok[j] & ~ok[j+1];
      end
    end
  end

  // ==========================================================================
  // Issue outputs
  // ==========================================================================

  logic block_done;

  always_comb begin
    iss_k      = '0;
    iss_take   = '0;
    block_done = 1'b0;
    for (int j = 0; j < LANES; j++) begin
      if (chosen[j]) begin
        iss_k       = 3'(j + 1);
        iss_take[0] = 3'(j + 1);
        iss_take[1] = need[0][j];
        iss_take[2] = need[1][j];
        block_done  = (block_left == POS_W'(j + 1));
      end
    end
  end

  assign iss_valid       = ok[0];
  assign iss_punct_p1    = window[0][LANES-1:0] & ok;
  assign iss_punct_p2    = window[1][LANES-1:0] & ok;
  assign iss_block_start = ok[0] & block_first;
  assign iss_block_end   = block_done;
  assign iss_tti_end     = block_done & (blocks_left == '0);

  // ==========================================================================
  // State update
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (start) begin
      length <= block_len;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      setup       <= 1'b0;
      running     <= 1'b0;
      done        <= 1'b0;
      punct_on    <= 1'b0;
      block_left  <= '0;
      blocks_left <= '0;
      block_first <= 1'b0;
      credits     <= 4'(CREDITS);
      error       <= '0;
      window      <= '0;
      filled      <= '0;
    end else begin
      credits <= credits - 4'(iss_valid) + 4'(credit_return);

      if (start) begin
        setup       <= 1'b1;
        running     <= 1'b0;
        done        <= 1'b0;
        punct_on    <= st1_punct;
        block_left  <= block_len;
        blocks_left <= blocks - 2'd1;
        block_first <= 1'b1;
        credits     <= 4'(CREDITS);
        error       <= st1_ini;
        window      <= '0;
        filled      <= '0;
      end else begin
        if (setup) begin
          setup   <= 1'b0;
          running <= 1'b1;
        end

        // Generator
        if (append) begin
          error <= error_next;
        end

        window <= {grown[1] >> iss_k, grown[0] >> iss_k};
        filled <= filled + (append ? FILL_W'(LANES) : '0) - FILL_W'(iss_k);

        // Block boundaries
        if (iss_valid) begin
          block_first <= block_done;
          if (block_done) begin
            block_left  <= length;
            blocks_left <= blocks_left - 2'd1;
            if (blocks_left == '0) begin
              running <= 1'b0;
              done    <= 1'b1;
            end
          end else begin
            block_left <= block_left - POS_W'(iss_k);
          end
        end
      end
    end
  end

  assign busy = setup | running;

endmodule
