// ============================================================================
// harq_dematch2.sv
// Second-stage dematching of one stream
// ============================================================================

module harq_dematch2 import harq_pkg::*; (
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        start,
  input  logic                        repeat_mode,
  input  logic [POS_W-1:0]            npos,
  input  logic [E_W-1:0]              e_ini,
  input  logic [E_W-1:0]              e_plus,
  input  logic [E_W-1:0]              e_rem,
  input  logic [Q_W-1:0]              e_quot,

  // received LLR window
  input  logic [3:0]                  rx_avail,
  input  logic [RXW*LLR_W-1:0]        rx_llr,
  output logic [3:0]                  rx_take,

  // position sums
  output logic [3:0]                  sum_count,
  output logic [LANES-1:0][SUM_W:0]   sum_data,
  input  logic [2:0]                  sum_take,

  output logic                        busy
);

  // ==========================================================================
  // Sizes
  // ==========================================================================

  localparam int BOUND_W = E_W + $clog2(LANES + 1) + 1;
  localparam int CNT_W   = $clog2(LANES * ((1 << Q_W) + 1) + 1);
  localparam int LANE_W  = $clog2(LANES + 1);
  localparam int STEP_W  = $clog2(LANES);
  localparam int LEVELS  = $clog2(RXW);
  localparam int PART_W  = LLR_W + LEVELS;

  // The room check uses the count before the issuer's take, so the FIFO
  // holds one take and one emit, plus a group that the check splits.
  localparam int ROOM    = 3 * LANES - 1;
  localparam int DEPTH   = 1 << $clog2(ROOM);
  localparam int PTR_W   = $clog2(DEPTH);
  localparam int FILL_W  = $clog2(ROOM + 1);

  // ==========================================================================
  // Per-TTI constants
  // ==========================================================================

  // Bound (j, c) = j*e_rem - (c-1)*e_plus: position j of a group closes its
  // c-th extra event exactly when the group's starting error is at most this.
  // The table is built one row per cycle by adding e_rem to the previous row.
  // The last row stays in row_sum and also gives the error step of a group.
  logic [E_W-1:0]                   remainder;
  logic [LANES+1:1][BOUND_W-1:0]    row_sum;
  logic [LANES-1:0][LANES:0][BOUND_W-1:0] bound;
  logic [LANES:1][CNT_W-1:0]        count_base;
  logic                             repeating;
  logic [STEP_W-1:0]                setup_left;
  logic                             running;

  always_ff @(posedge clk) begin
    if (start) begin
      remainder <= e_rem;
      for (int c = 1; c <= LANES + 1; c++) begin
        row_sum[c] <= BOUND_W'(e_rem) - BOUND_W'(c - 1) * BOUND_W'(e_plus);
      end
      for (int j = 1; j <= LANES; j++) begin
        if (repeat_mode) begin
          count_base[j] <= CNT_W'(j) * (CNT_W'(e_quot) + CNT_W'(1));
        end else begin
          count_base[j] <= (e_quot == '0) ? CNT_W'(j) : '0;
        end
      end
      repeating <= repeat_mode;
    end else if (setup_left != '0) begin
      for (int c = 1; c <= LANES + 1; c++) begin
        row_sum[c] <= row_sum[c] + BOUND_W'(remainder);
      end
      for (int j = 2; j < LANES; j++) begin
        if (setup_left == STEP_W'(LANES - j)) begin
          for (int c = 1; c <= j; c++) begin
            bound[j][c] <= row_sum[c];
          end
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      setup_left <= '0;
    end else if (start) begin
      setup_left <= STEP_W'(LANES - 1);
    end else if (setup_left != '0) begin
      setup_left <= setup_left - STEP_W'(1);
    end
  end

  assign running = (setup_left == '0);

  // ==========================================================================
  // Count generator
  // ==========================================================================

  // One group of LANES positions per cycle: the cumulative count of received
  // LLRs after each position of the group, padded past the stream end.
  logic [E_W-1:0]                  error;
  logic [POS_W-1:0]                generate_left;
  logic                            generate_now;
  logic [LANES:0][CNT_W-1:0]       group_count;
  logic [LANE_W-1:0]               group_size;
  logic [E_W-1:0]                  error_next;

  logic                            head_valid;
  logic                            next_valid;

  assign generate_now = running && (generate_left != '0) && !(head_valid && next_valid);

  // The bounds of one lane fall with c, so its compares form a thermometer
  logic [LANES:1][LANES:0] event_seen;

  always_comb begin
    for (int j = 1; j <= LANES; j++) begin
      event_seen[j]    = '0;
      event_seen[j][0] = 1'b1;
      for (int c = 1; c <= j; c++) begin
        logic [BOUND_W-1:0] limit;
        if (j == 1) begin
          limit = BOUND_W'(remainder);
        end else if (j == LANES) begin
          limit = row_sum[c];
        end else begin
          limit = bound[j][c];
        end
        event_seen[j][c] = ($signed(limit) >= $signed({{(BOUND_W - E_W){1'b0}}, error}));
      end
    end
  end

  always_comb begin
    if (generate_left < POS_W'(LANES)) begin
      group_size = LANE_W'(generate_left);
    end else begin
      group_size = LANE_W'(LANES);
    end
  end

  // Candidate counts come from the per-TTI base alone and are picked by the
  // compares, to keep an adder out of the error-to-count path. The pick is
  // an AND-OR, because synthesis would merge the adders behind a multiplexer.
  always_comb begin
    group_count = '0;
    for (int j = 1; j <= LANES; j++) begin
      logic [CNT_W-1:0] picked;
      picked = '0;
      for (int c = 0; c <= j; c++) begin
        logic [CNT_W-1:0] candidate;
        logic             pick;
        candidate = repeating ? count_base[j] + CNT_W'(c) : count_base[j] - CNT_W'(c);
        pick      = event_seen[j][c] && ((c == j) || !event_seen[j][(c == j) ? c : c + 1]);
        picked    = picked | (candidate & {CNT_W{pick}});
      end
      group_count[j] = (j > int'(group_size)) ? group_count[j - 1] : picked;
    end
  end

  // Every candidate error is formed in parallel, then picked by the event
  // count of the last lane, so that no adder follows the compare.
  always_comb begin
    error_next = '0;
    for (int c = 0; c <= LANES; c++) begin
      logic [E_W-1:0] candidate;
      logic           pick;
      candidate  = E_W'({{(BOUND_W - E_W){1'b0}}, error} - row_sum[c + 1]);
      pick       = event_seen[LANES][c] && ((c == LANES) || !event_seen[LANES][(c == LANES) ? c : c + 1]);
      error_next = error_next | (candidate & {E_W{pick}});
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      error <= e_ini;
    end else if (generate_now) begin
      error <= error_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      generate_left <= '0;
    end else if (start) begin
      generate_left <= npos;
    end else if (generate_now) begin
      generate_left <= generate_left - POS_W'(group_size);
    end
  end

  // ==========================================================================
  // Group registers
  // ==========================================================================

  // The head group keeps each open lane's end relative to the window start.
  // It is shifted by the lanes emitted and reduced by the LLRs taken at every
  // edge, so that the window logic starts from flops.
  logic [LANES-1:0][CNT_W-1:0]     lane_edge;
  logic [LANE_W-1:0]               lanes_left;
  logic [LANES-1:0][CNT_W-1:0]     next_edge;
  logic [LANE_W-1:0]               next_size;

  logic [LANES-1:0][CNT_W-1:0]     edge_next;
  logic [LANE_W-1:0]               emit;
  logic [3:0]                      take;
  logic                            group_done;
  logic                            load_head;

  assign load_head = !head_valid || group_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      next_valid <= 1'b0;
    end else if (start) begin
      head_valid <= 1'b0;
      next_valid <= 1'b0;
    end else if (load_head) begin
      head_valid <= next_valid || generate_now;
      next_valid <= next_valid && generate_now;
    end else if (generate_now) begin
      next_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (load_head) begin
      if (next_valid) begin
        lane_edge  <= next_edge;
        lanes_left <= next_size;
      end else begin
        lane_edge  <= group_count[LANES:1];
        lanes_left <= group_size;
      end
    end else begin
      lane_edge  <= edge_next;
      lanes_left <= lanes_left - emit;
    end
    if (generate_now && (next_valid || !load_head)) begin
      next_edge <= group_count[LANES:1];
      next_size <= group_size;
    end
  end

  // ==========================================================================
  // Window consumer
  // ==========================================================================

  logic signed [SUM_W-1:0]         partial;
  logic [POS_W-1:0]                consume_left;

  logic [LANES-1:0]                lane_open;
  logic [LANES-1:0]                lane_done;
  logic [LANES-1:0]                lane_last;
  logic [LANES-1:0]                space_ok;
  logic [LANES-1:0]                lane_emit;
  logic                            space_limited;
  logic [FILL_W-1:0]               sum_fill;
  logic                            all_done;
  logic [3:0]                      emitted_end;

  always_comb begin
    for (int r = 0; r < LANES; r++) begin
      lane_open[r] = head_valid && (LANE_W'(r) < lanes_left);
      lane_last[r] = (LANE_W'(r + 1) == lanes_left);
      lane_done[r] = lane_open[r] && (lane_edge[r] <= CNT_W'(rx_avail));
      space_ok[r]  = (sum_fill <= FILL_W'(ROOM - 1 - r));
      lane_emit[r] = lane_done[r] && space_ok[r];
    end
  end

  assign space_limited = |(lane_done & ~space_ok);
  assign all_done      = |(lane_done & lane_last);
  assign group_done    = head_valid && (&(lane_emit | ~lane_open));

  always_comb begin
    emit        = '0;
    emitted_end = '0;
    for (int r = 0; r < LANES; r++) begin
      emit = emit + LANE_W'(lane_emit[r]);
      if (lane_emit[r]) begin
        emitted_end = 4'(lane_edge[r]);
      end
    end
  end

  // Stop at the last emitted lane when the FIFO or the group ends there,
  // otherwise take the whole window into the open lane
  always_comb begin
    if (space_limited || all_done) begin
      take = emitted_end;
    end else if (head_valid) begin
      take = rx_avail;
    end else begin
      take = '0;
    end
  end

  assign rx_take = take;

  always_comb begin
    for (int r = 0; r < LANES; r++) begin
      logic [CNT_W-1:0] shifted;
      shifted = lane_edge[r];
      for (int e = 1; e < LANES; e++) begin
        if ((emit == LANE_W'(e)) && (r + e < LANES)) begin
          shifted = lane_edge[r + e];
        end
      end
      edge_next[r] = shifted - CNT_W'(take);
    end
  end

  // ==========================================================================
  // Lane sums
  // ==========================================================================

  // Each lane adds the window slots between its start and end edges. Slots
  // at and above rx_avail are left out, so a lane clipped at the window end
  // gives the partial sum of the position it has started.
  logic signed [PART_W-1:0] lane_window [LANES];
  logic signed [SUM_W-1:0]  lane_sum [LANES];
  logic [LANES-1:0]         lane_erased;
  logic [RXW-1:0]           slot_valid;

  always_comb begin
    for (int i = 0; i < RXW; i++) begin
      slot_valid[i] = (4'(i) < rx_avail);
    end
  end

  always_comb begin
    for (int r = 0; r < LANES; r++) begin
      logic [CNT_W-1:0] low;
      logic signed [LLR_W-1:0]     leaf  [RXW];
      logic signed [LLR_W:0]       pair  [RXW / 2];
      logic signed [LLR_W+1:0]     quad  [RXW / 4];
      low = (r == 0) ? '0 : lane_edge[(r == 0) ? 0 : r - 1];
      for (int i = 0; i < RXW; i++) begin
        if ((CNT_W'(i) >= low) && (CNT_W'(i) < lane_edge[r]) && slot_valid[i]) begin
          leaf[i] = rx_llr[i * LLR_W +: LLR_W];
        end else begin
          leaf[i] = '0;
        end
      end
      for (int i = 0; i < RXW / 2; i++) begin
        pair[i] = (LLR_W + 1)'(leaf[2 * i]) + (LLR_W + 1)'(leaf[2 * i + 1]);
      end
      for (int i = 0; i < RXW / 4; i++) begin
        quad[i] = (LLR_W + 2)'(pair[2 * i]) + (LLR_W + 2)'(pair[2 * i + 1]);
      end
      lane_window[r] = PART_W'(quad[0]) + PART_W'(quad[1]);
      lane_erased[r] = (lane_edge[r] == low);
    end
  end

  // ==========================================================================
  // Sum stage
  // ==========================================================================

  // The window sums are registered before the carried partial sum is added
  // and the FIFO is written, to split the path from the window. The emitted
  // entries count at once and are forwarded to sum_data until written.
  typedef enum logic [1:0] {
    PARTIAL_CLEAR,
    PARTIAL_HOLD,
    PARTIAL_LOAD
  } partial_step_t;

  partial_step_t             partial_step;
  partial_step_t             held_step;
  logic signed [PART_W-1:0]  held_window [LANES];
  logic [LANES-1:0]          held_erased;
  logic [LANE_W-1:0]         held_emit;

  always_comb begin
    if (group_done || (space_limited && (emit != '0))) begin
      partial_step = PARTIAL_CLEAR;
    end else if (space_limited || !head_valid) begin
      partial_step = PARTIAL_HOLD;
    end else begin
      partial_step = PARTIAL_LOAD;
    end
  end

  always_ff @(posedge clk) begin
    held_window <= lane_window;
    held_erased <= lane_erased;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_emit <= '0;
      held_step <= PARTIAL_CLEAR;
    end else if (start) begin
      held_emit <= '0;
      held_step <= PARTIAL_CLEAR;
    end else begin
      held_emit <= emit;
      held_step <= partial_step;
    end
  end

  // Lane 0 adds the carried partial sum. Its upper bits are chosen from
  // three prepared values by the sign and carry of the low part.
  logic [PART_W:0]            low_sum;
  logic [SUM_W-PART_W-1:0]    high_sum;

  assign low_sum = {1'b0, partial[PART_W-1:0]} + {1'b0, held_window[0]};

  always_comb begin
    case ({held_window[0][PART_W - 1], low_sum[PART_W]})
      2'b10:   high_sum = partial[SUM_W-1:PART_W] - 1'b1;
      2'b01:   high_sum = partial[SUM_W-1:PART_W] + 1'b1;
      default: high_sum = partial[SUM_W-1:PART_W];
    endcase
  end

  always_comb begin
    lane_sum[0] = {high_sum, low_sum[PART_W-1:0]};
    for (int r = 1; r < LANES; r++) begin
      lane_sum[r] = SUM_W'(held_window[r]);
    end
  end

  // ==========================================================================
  // Consumer state
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      consume_left <= '0;
    end else if (start) begin
      consume_left <= npos;
    end else begin
      consume_left <= consume_left - POS_W'(emit);
    end
  end

  always_ff @(posedge clk) begin
    if (start || (held_step == PARTIAL_CLEAR)) begin
      partial <= '0;
    end else if (held_step == PARTIAL_LOAD) begin
      for (int r = 0; r < LANES; r++) begin
        if (int'(held_emit) == r) begin
          partial <= lane_sum[r];
        end
      end
    end
  end

  // ==========================================================================
  // Sum FIFO
  // ==========================================================================

  logic [DEPTH-1:0][SUM_W:0] sum_store;
  logic [PTR_W-1:0]          sum_head;
  logic [PTR_W-1:0]          sum_tail;
  logic [FILL_W-1:0]         sum_written;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_head    <= '0;
      sum_tail    <= '0;
      sum_fill    <= '0;
      sum_written <= '0;
    end else if (start) begin
      sum_head    <= '0;
      sum_tail    <= '0;
      sum_fill    <= '0;
      sum_written <= '0;
    end else begin
      sum_head    <= sum_head + PTR_W'(sum_take);
      sum_tail    <= sum_tail + PTR_W'(held_emit);
      sum_fill    <= sum_fill + FILL_W'(emit) - FILL_W'(sum_take);
      sum_written <= sum_fill - FILL_W'(sum_take);
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < DEPTH; s++) begin
      for (int m = 0; m < LANES; m++) begin
        if ((PTR_W'(s) - sum_tail == PTR_W'(m)) && (m < int'(held_emit))) begin
          sum_store[s] <= {held_erased[m], lane_sum[m]};
        end
      end
    end
  end

  // Entries from sum_written on are still in the sum stage. They may be
  // taken before they are written, and their slot is then written after the
  // head has passed it, which is harmless.
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      sum_data[i] = '0;
      if (FILL_W'(i) < sum_fill) begin
        sum_data[i] = sum_store[sum_head + PTR_W'(i)];
        for (int m = 0; m < LANES; m++) begin
          if ((FILL_W + 1)'(i) == (FILL_W + 1)'(sum_written) + (FILL_W + 1)'(m)) begin
            sum_data[i] = {held_erased[m], lane_sum[m]};
          end
        end
      end
    end
  end

  // The issuer compares at most LANES, so a fill above 15 is shown as 15
  if (FILL_W > 4) begin : g_fill_cap
    assign sum_count = (sum_fill > FILL_W'(15)) ? 4'd15 : sum_fill[3:0];
  end else begin : g_fill
    assign sum_count = 4'(sum_fill);
  end

  assign busy = (setup_left != '0) | (consume_left != '0) | (sum_fill != '0);

endmodule
