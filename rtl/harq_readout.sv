// ============================================================================
// harq_readout.sv
// TTI-buffer read-out and bit de-collection
// ============================================================================

module harq_readout import harq_pkg::*; (
  input  logic                           clk,
  input  logic                           rst_n,

  input  logic                           start,
  input  logic                           mod16,
  input  logic [8:0]                     lines,
  input  logic [2:0]                     n_r,
  input  logic [11:0]                    n_c,
  input  logic [1:0]                     crv,
  output logic                           first_read,

  // TTI buffer port 1
  output logic [TTI_BANKS-1:0]           tb_req,
  output logic [TTI_BANKS-1:0][8:0]      tb_addr,
  input  logic [TTI_BANKS-1:0][31:0]     tb_rdata,

  // received streams
  output logic [2:0][3:0]                rx_avail,
  output logic [2:0][RXW*LLR_W-1:0]      rx_llr,
  input  logic [2:0][3:0]                rx_take,

  output logic                           busy
);

  // ==========================================================================
  // Sizes
  // ==========================================================================

  localparam int LINE_LLRS  = TTI_BANKS * 8;
  localparam int SHIFT_W    = $clog2(LINE_LLRS);
  localparam int COUNT_W    = $clog2(LINE_LLRS + 1);
  localparam int PAR_LLRS   = LINE_LLRS / 2;
  // A line plus six cycles of takes, at up to 4/3 systematic and 2/3
  // parity LLRs per triple
  localparam int SYS_DEPTH  = 1 << $clog2(LINE_LLRS + 8 * LANES);
  localparam int PAR_DEPTH  = 1 << $clog2(PAR_LLRS + 4 * LANES);
  localparam int FILL_W     = $clog2(SYS_DEPTH + 1);

  // ==========================================================================
  // Drain parameters
  // ==========================================================================

  logic       active;
  logic       is_16qam;
  logic [8:0] line_total;
  logic [2:0] rows_sys;
  logic [3:0] columns;
  logic [3:0] start_columns;
  logic [4:0] sys_base;
  logic [4:0] start_base;
  logic       first_pending;

  // Systematic bits of the short columns of one line
  assign start_columns = mod16 ? 4'd6 : 4'd12;
  assign start_base    = 5'(start_columns) * 5'(n_r);

  always_ff @(posedge clk) begin
    if (start) begin
      is_16qam   <= mod16;
      line_total <= lines;
      rows_sys   <= n_r;
      sys_base   <= start_base;
    end
  end

  assign columns = is_16qam ? 4'd6 : 4'd12;

  // ==========================================================================
  // Line content
  // ==========================================================================

  // Every line holds the same number of full columns, of which the first
  // long_columns carry one systematic bit more.
  function automatic logic [3:0] long_columns_of(input logic [11:0] long_left,
                                                 input logic [3:0]  width);
    long_columns_of = (long_left < 12'(width)) ? long_left[3:0] : width;
  endfunction

  function automatic logic [11:0] long_left_next(input logic [11:0] long_left,
                                                 input logic [3:0]  width);
    long_left_next = (long_left < 12'(width)) ? '0 : long_left - 12'(width);
  endfunction

  // ==========================================================================
  // Readers
  // ==========================================================================

  // Each reader keeps the long-column count of its current line and of the
  // line after it in flops, so that a served line only moves the look-ahead
  // down one line.
  logic [8:0]              sys_line;
  logic [3:0]              sys_long;
  logic [11:0]             sys_left_ahead;
  logic [3:0]              sys_long_ahead;
  logic [8:0]              par_line;
  logic [3:0]              par_long;
  logic [11:0]             par_left_ahead;
  logic [3:0]              par_long_ahead;
  logic                    par_phase;

  logic [2:0][FILL_W-1:0]  reserved;

  logic                    sys_want;
  logic                    par_want;
  logic                    serve_sys;
  logic                    serve_par;
  logic                    request;

  // ==========================================================================
  // Reader starts
  // ==========================================================================

  // With one systematic row short of full columns, every line ahead of
  // column n_c holds systematic bits only. The parity reader then starts at
  // the line that holds column n_c, and its counts are rebuilt in the first
  // cycle, which the systematic reader spends on line 0 anyway.
  logic [2:0]  start_rows;
  logic        start_direct;
  logic [8:0]  start_par_line;
  logic [11:0] start_par_left;
  logic        par_finished;

  // Division by 6 and 12 as a multiply, exact for every 12-bit n_c
  assign start_rows     = mod16 ? 3'd4 : 3'd2;
  assign start_direct   = (n_r == start_rows - 3'd1);
  assign start_par_line = mod16 ? 9'((24'(n_c) * 24'd2731) >> 14)
                                : 9'((24'(n_c) * 24'd2731) >> 15);
  assign start_par_left = n_c - 12'(start_par_line) * 12'(start_columns);

  always_ff @(posedge clk) begin
    if (start) begin
      par_finished <= (n_r == start_rows);
    end
  end

  // ==========================================================================
  // Line counts
  // ==========================================================================

  // The counts and FIFO room of each reader's next line are kept in flops
  // and prepared one line ahead, so that the request decision is a compare
  // of flops. After a direct start the parity counts are rebuilt in one idle
  // cycle.
  typedef struct packed {
    logic [COUNT_W-1:0]  p1;
    logic [COUNT_W-1:0]  p2;
    logic [FILL_W-1:0]   p1_room;
    logic [FILL_W-1:0]   p2_room;
  } par_counts_t;

  function automatic par_counts_t par_counts_of(input logic [4:0] base,
                                                input logic [3:0] long_columns,
                                                input logic       phase);
    logic [COUNT_W-1:0] total;
    total               = COUNT_W'(LINE_LLRS) - COUNT_W'(base) - COUNT_W'(long_columns);
    par_counts_of.p2      = (total + COUNT_W'(!phase)) >> 1;
    par_counts_of.p1      = (total + COUNT_W'(phase)) >> 1;
    par_counts_of.p1_room = FILL_W'(PAR_DEPTH) - FILL_W'(par_counts_of.p1);
    par_counts_of.p2_room = FILL_W'(PAR_DEPTH) - FILL_W'(par_counts_of.p2);
  endfunction

  logic [COUNT_W-1:0]      sys_count;
  logic [FILL_W-1:0]       sys_room;
  par_counts_t             par_line_counts;
  logic                    par_stale;
  logic [COUNT_W-1:0]      p2_count;
  logic [COUNT_W-1:0]      p1_count;

  logic [11:0]             start_left_ahead;
  logic [3:0]              start_long;
  logic [3:0]              start_long_ahead;
  logic [11:0]             sys_left_later;
  logic [11:0]             par_left_later;
  logic                    par_phase_next;
  logic [COUNT_W-1:0]      sys_count_next;

  assign p1_count         = par_line_counts.p1;
  assign p2_count         = par_line_counts.p2;
  assign start_long       = long_columns_of(n_c, start_columns);
  assign start_left_ahead = long_left_next(n_c, start_columns);
  assign start_long_ahead = long_columns_of(start_left_ahead, start_columns);
  assign sys_left_later   = long_left_next(sys_left_ahead, columns);
  assign par_left_later   = long_left_next(par_left_ahead, columns);
  assign par_phase_next   = par_phase ^ p1_count[0] ^ p2_count[0];
  assign sys_count_next   = COUNT_W'(sys_base) + COUNT_W'(sys_long_ahead);

  always_ff @(posedge clk) begin
    if (start) begin
      sys_long        <= start_long;
      sys_left_ahead  <= start_left_ahead;
      sys_long_ahead  <= start_long_ahead;
      sys_count       <= COUNT_W'(start_base) + COUNT_W'(start_long);
      sys_room        <= FILL_W'(SYS_DEPTH) - FILL_W'(start_base) - FILL_W'(start_long);
      par_long        <= start_long;
      par_long_ahead  <= start_long_ahead;
      par_line_counts <= par_counts_of(start_base, start_long, 1'b0);
      // Until the rebuild, the look-ahead holds the start line's own count
      if (start_direct) begin
        par_left_ahead <= start_par_left;
      end else begin
        par_left_ahead <= start_left_ahead;
      end
    end else if (active) begin
      if (serve_sys) begin
        sys_long       <= sys_long_ahead;
        sys_left_ahead <= sys_left_later;
        sys_long_ahead <= long_columns_of(sys_left_later, columns);
        sys_count      <= sys_count_next;
        sys_room       <= FILL_W'(SYS_DEPTH) - FILL_W'(sys_count_next);
      end
      if (serve_par) begin
        par_long        <= par_long_ahead;
        par_left_ahead  <= par_left_later;
        par_long_ahead  <= long_columns_of(par_left_later, columns);
        par_line_counts <= par_counts_of(sys_base, par_long_ahead, par_phase_next);
      end else if (par_stale) begin
        par_long        <= long_columns_of(par_left_ahead, columns);
        par_left_ahead  <= par_left_later;
        par_long_ahead  <= long_columns_of(par_left_later, columns);
        par_line_counts <= par_counts_of(sys_base, long_columns_of(par_left_ahead, columns), par_phase);
      end
    end
  end

  logic [2:0][COUNT_W-1:0] line_count;
  logic [2:0]              line_served;

  assign line_count[0]  = sys_count;
  assign line_count[1]  = p1_count;
  assign line_count[2]  = p2_count;
  assign line_served[0] = serve_sys;
  assign line_served[1] = serve_par;
  assign line_served[2] = serve_par;

  // ==========================================================================
  // Requests
  // ==========================================================================

  logic sys_finished;
  logic same_line;
  logic sys_short;

  assign sys_finished = (rows_sys == 3'd0) && (sys_long == '0);
  assign same_line    = (sys_line == par_line);
  assign sys_short    = (reserved[0] < FILL_W'(2 * RXW));

  assign sys_want = active && (sys_line < line_total) && !sys_finished
                 && (reserved[0] <= sys_room);
  assign par_want = active && (par_line < line_total) && !par_finished && !par_stale
                 && (reserved[1] <= par_line_counts.p1_room)
                 && (reserved[2] <= par_line_counts.p2_room);

  // A line both readers need is read once. Otherwise the parity reader goes
  // first while the systematic stream holds two windows or more, because the
  // first parity position can span five lines and the first systematic line
  // already holds the first systematic position.
  assign serve_sys = sys_want && (!par_want || same_line || sys_short);
  assign serve_par = par_want && (!sys_want || same_line || !sys_short);
  assign request   = serve_sys || serve_par;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sys_line  <= '0;
      par_line  <= '0;
      par_phase <= 1'b0;
      par_stale <= 1'b0;
    end else if (start) begin
      sys_line  <= '0;
      par_phase <= 1'b0;
      par_stale <= start_direct;
      par_line  <= start_direct ? start_par_line : '0;
    end else if (active) begin
      if (sys_finished) begin
        sys_line <= line_total;
      end else if (serve_sys) begin
        sys_line <= sys_line + 9'd1;
      end
      par_stale <= 1'b0;
      if (par_finished) begin
        par_line <= line_total;
      end else if (serve_par) begin
        par_line  <= par_line + 9'd1;
        par_phase <= par_phase_next;
      end
    end
  end

  always_comb begin
    for (int b = 0; b < TTI_BANKS; b++) begin
      tb_req[b]  = request;
      tb_addr[b] = serve_sys ? sys_line : par_line;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_pending <= 1'b0;
    end else if (start) begin
      first_pending <= 1'b1;
    end else if (request) begin
      first_pending <= 1'b0;
    end
  end

  assign first_read = request && first_pending;

  // ==========================================================================
  // Read tags
  // ==========================================================================

  // A tag travels beside each line read and reaches the last stage in the
  // cycle that the wrapper shows the line.
  typedef struct packed {
    logic                to_sys;
    logic                to_par;
    logic                phase;
    logic [3:0]          long_columns;
    logic [COUNT_W-1:0]  sys_count;
    logic [COUNT_W-1:0]  p1_count;
    logic [COUNT_W-1:0]  p2_count;
  } read_tag_t;

  logic [2:0]  tag_valid;
  read_tag_t   tag_request;
  read_tag_t   tag_first;
  read_tag_t   tag_second;
  read_tag_t   tag_line;

  always_comb begin
    tag_request.to_sys       = serve_sys;
    tag_request.to_par       = serve_par;
    tag_request.phase        = par_phase;
    tag_request.long_columns = serve_sys ? sys_long : par_long;
    tag_request.sys_count    = sys_count;
    tag_request.p1_count     = p1_count;
    tag_request.p2_count     = p2_count;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else if (start) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[1:0], request};
    end
  end

  always_ff @(posedge clk) begin
    tag_first  <= tag_request;
    tag_second <= tag_first;
    tag_line   <= tag_second;
  end

  // ==========================================================================
  // Compaction shifts
  // ==========================================================================

  // Element i of a line is row i % rows of column i / rows. Its shift is the
  // number of elements of the other kind ahead of it in the line.
  logic [LINE_LLRS-1:0]               sys_mask;
  logic [LINE_LLRS-1:0][SHIFT_W-1:0]  sys_shift;
  logic [LINE_LLRS-1:0][SHIFT_W-1:0]  par_shift;
  logic [LINE_LLRS-1:0]               line_sys_mask;
  logic [LINE_LLRS-1:0][SHIFT_W-1:0]  line_sys_shift;
  logic [LINE_LLRS-1:0][SHIFT_W-1:0]  line_par_shift;

  always_comb begin
    for (int i = 0; i < LINE_LLRS; i++) begin
      int column;
      int row;
      int rows;
      int sys_ahead;
      int sys_through;
      int column_sys;
      rows        = is_16qam ? 4 : 2;
      column      = i / rows;
      row         = i % rows;
      column_sys  = int'(rows_sys) + ((column < int'(tag_second.long_columns)) ? 1 : 0);
      sys_ahead   = column * int'(rows_sys)
                  + ((column < int'(tag_second.long_columns)) ? column : int'(tag_second.long_columns));
      sys_through = sys_ahead + column_sys;
      sys_mask[i]  = (row < column_sys);
      sys_shift[i] = SHIFT_W'(column * rows - sys_ahead);
      par_shift[i] = SHIFT_W'(sys_through);
    end
  end

  always_ff @(posedge clk) begin
    line_sys_mask  <= sys_mask;
    line_sys_shift <= sys_shift;
    line_par_shift <= par_shift;
  end

  // ==========================================================================
  // Constellation de-rearrangement
  // ==========================================================================

  logic [LINE_LLRS-1:0][LLR_W-1:0] stored;
  logic [LINE_LLRS-1:0][LLR_W-1:0] restored;
  logic [1:0]                      take_direct;
  logic [1:0]                      take_swapped;
  logic [1:0]                      take_negated;

  function automatic logic [LLR_W-1:0] negate(input logic [LLR_W-1:0] value);
    if (value == {1'b1, {(LLR_W - 1){1'b0}}}) begin
      negate = {1'b0, {(LLR_W - 1){1'b1}}};
    end else begin
      negate = -value;
    end
  endfunction

  always_comb begin
    for (int i = 0; i < LINE_LLRS; i++) begin
      stored[i] = tb_rdata[i / 8][(i % 8) * LLR_W +: LLR_W];
    end
  end

  // Versions 1 and 3 swap row pairs, versions 2 and 3 invert the pair
  // that holds the second interleaver's bits. The choice for the low and
  // the high row pair is decoded into flops at the start, because the
  // version and modulation flops would otherwise drive every element.
  always_ff @(posedge clk) begin
    if (start) begin
      take_direct[0]  <= !mod16 || (crv == 2'd0) || (crv == 2'd2);
      take_swapped[0] <= mod16 && (crv == 2'd1);
      take_negated[0] <= mod16 && (crv == 2'd3);
      take_direct[1]  <= !mod16 || (crv == 2'd0);
      take_swapped[1] <= mod16 && ((crv == 2'd1) || (crv == 2'd3));
      take_negated[1] <= mod16 && (crv == 2'd2);
    end
  end

  always_comb begin
    for (int i = 0; i < LINE_LLRS; i++) begin
      int               pair;
      logic [LLR_W-1:0] inverted;
      pair        = (i % 4 >= 2) ? 1 : 0;
      inverted    = (pair == 0) ? negate(stored[i ^ 2]) : negate(stored[i]);
      restored[i] = (stored[i] & {LLR_W{take_direct[pair]}})
                  | (stored[i ^ 2] & {LLR_W{take_swapped[pair]}})
                  | (inverted & {LLR_W{take_negated[pair]}});
    end
  end

  // ==========================================================================
  // Compaction
  // ==========================================================================

  // Shifts toward element 0 are applied least significant bit first, which
  // never lets two kept elements meet in one stage.
  logic [LINE_LLRS-1:0][LLR_W-1:0] sys_dense;
  logic [LINE_LLRS-1:0][LLR_W-1:0] par_dense;

  always_comb begin
    logic [LINE_LLRS-1:0]               sys_keep;
    logic [LINE_LLRS-1:0][LLR_W-1:0]    sys_data;
    logic [LINE_LLRS-1:0][SHIFT_W-1:0]  sys_left;
    logic [LINE_LLRS-1:0]               par_keep;
    logic [LINE_LLRS-1:0][LLR_W-1:0]    par_data;
    logic [LINE_LLRS-1:0][SHIFT_W-1:0]  par_left;
    sys_keep = line_sys_mask;
    sys_data = restored;
    sys_left = line_sys_shift;
    par_keep = ~line_sys_mask;
    par_data = restored;
    par_left = line_par_shift;
    for (int stage = 0; stage < SHIFT_W; stage++) begin
      for (int i = 0; i < LINE_LLRS; i++) begin
        if ((i + (1 << stage) < LINE_LLRS) && sys_keep[i + (1 << stage)] && sys_left[i + (1 << stage)][stage]) begin
          sys_keep[i] = 1'b1;
          sys_data[i] = sys_data[i + (1 << stage)];
          sys_left[i] = sys_left[i + (1 << stage)];
        end else if (!(sys_keep[i] && !sys_left[i][stage])) begin
          sys_keep[i] = 1'b0;
        end
        if ((i + (1 << stage) < LINE_LLRS) && par_keep[i + (1 << stage)] && par_left[i + (1 << stage)][stage]) begin
          par_keep[i] = 1'b1;
          par_data[i] = par_data[i + (1 << stage)];
          par_left[i] = par_left[i + (1 << stage)];
        end else if (!(par_keep[i] && !par_left[i][stage])) begin
          par_keep[i] = 1'b0;
        end
      end
    end
    sys_dense = sys_data;
    par_dense = par_data;
  end

  // Parity bits alternate over the whole TTI, starting with parity 2
  logic [2:0][LINE_LLRS-1:0][LLR_W-1:0] stream_dense;
  logic [2:0][COUNT_W-1:0]              stream_count;
  logic [2:0]                           stream_write;

  always_comb begin
    stream_dense    = '0;
    stream_dense[0] = sys_dense;
    for (int m = 0; m < PAR_LLRS; m++) begin
      stream_dense[2][m] = tag_line.phase ? par_dense[2 * m + 1] : par_dense[2 * m];
      stream_dense[1][m] = tag_line.phase ? par_dense[2 * m] : par_dense[2 * m + 1];
    end
    stream_count[0] = tag_line.sys_count;
    stream_count[1] = tag_line.p1_count;
    stream_count[2] = tag_line.p2_count;
    stream_write[0] = tag_valid[2] && tag_line.to_sys;
    stream_write[1] = tag_valid[2] && tag_line.to_par;
    stream_write[2] = tag_valid[2] && tag_line.to_par;
  end

  // The dense lines are registered ahead of the ring rotation to split the
  // read data path. Reservations are booked at the request, so the extra
  // stage needs no change to the room checks.
  logic [2:0][LINE_LLRS-1:0][LLR_W-1:0] ring_dense;
  logic [2:0][COUNT_W-1:0]              ring_count;
  logic [2:0]                           ring_write;

  always_ff @(posedge clk) begin
    ring_dense <= stream_dense;
    ring_count <= stream_count;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_write <= '0;
    end else if (start) begin
      ring_write <= '0;
    end else begin
      ring_write <= stream_write;
    end
  end

  // ==========================================================================
  // Stream FIFOs
  // ==========================================================================

  logic [2:0] stream_busy;

  for (genvar s = 0; s < 3; s++) begin : g_stream
    localparam int DEPTH  = (s == 0) ? SYS_DEPTH : PAR_DEPTH;
    localparam int PTR_W  = $clog2(DEPTH);
    localparam int WIDTH  = (s == 0) ? LINE_LLRS : PAR_LLRS;
    localparam int RING_W = DEPTH * LLR_W;

    logic [DEPTH-1:0][LLR_W-1:0] store;
    logic [PTR_W-1:0]            tail;
    logic [FILL_W-1:0]           fill;
    logic [FILL_W-1:0]           fill_sum;
    logic [FILL_W-1:0]           fill_next;
    logic [4:0]                  short_next;
    logic [FILL_W-1:0]           reserved_kept;
    logic [FILL_W-1:0]           reserved_booked;
    logic [3:0]                  avail;
    logic [COUNT_W-1:0]          written;
    logic [DEPTH-1:0]            slot_load;
    logic [DEPTH-1:0][LLR_W-1:0] slot_data;

    assign written = ring_write[s] ? ring_count[s] : '0;

    // Rotate the dense line onto the ring, starting at the tail
    always_comb begin
      logic [DEPTH-1:0]            ring_keep;
      logic [DEPTH-1:0][LLR_W-1:0] ring_data;
      ring_keep = '0;
      ring_data = '0;
      for (int i = 0; i < WIDTH; i++) begin
        ring_keep[i] = (COUNT_W'(i) < written);
        ring_data[i] = ring_dense[s][i];
      end
      for (int stage = 0; stage < PTR_W; stage++) begin
        if (tail[stage]) begin
          ring_keep = DEPTH'({ring_keep, ring_keep} >> (DEPTH - (1 << stage)));
          ring_data = RING_W'({ring_data, ring_data} >> (LLR_W * (DEPTH - (1 << stage))));
        end
      end
      slot_load = ring_keep;
      slot_data = ring_data;
    end

    always_ff @(posedge clk) begin
      for (int slot = 0; slot < DEPTH; slot++) begin
        if (slot_load[slot]) begin
          store[slot] <= slot_data[slot];
        end
      end
    end

    // The take arrives late from the dematcher, so every count is formed
    // from flops first and the take is subtracted last. The window size
    // needs only the low bits, because a fill of 2*RXW or more leaves at
    // least RXW entries after any take.
    assign fill_sum        = fill + FILL_W'(written);
    assign fill_next       = fill_sum - FILL_W'(rx_take[s]);
    assign short_next      = 5'(fill_sum) - 5'(rx_take[s]);
    assign reserved_kept   = reserved[s] - FILL_W'(rx_take[s]);
    assign reserved_booked = reserved[s] + FILL_W'(line_count[s]) - FILL_W'(rx_take[s]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        tail        <= '0;
        fill        <= '0;
        avail       <= '0;
        reserved[s] <= '0;
      end else if (start) begin
        tail        <= '0;
        fill        <= '0;
        avail       <= '0;
        reserved[s] <= '0;
      end else begin
        tail        <= tail + PTR_W'(written);
        fill        <= fill_next;
        if ((fill_sum >= FILL_W'(2 * RXW)) || (short_next >= 5'(RXW))) begin
          avail <= 4'(RXW);
        end else begin
          avail <= 4'(short_next);
        end
        reserved[s] <= line_served[s] ? reserved_booked : reserved_kept;
      end
    end

    // ------------------------------------------------------------------------
    // Window
    // ------------------------------------------------------------------------

    // The window is a copy of the next RXW ring entries, so that the sums in
    // the dematchers start at flops. At every edge it moves on by the take
    // and refills from the ring entries behind it or, past the last stored
    // entry, from the line being written. A line written into an empty FIFO
    // is therefore in the window one edge later, as it is in the ring.
    // The head is also kept decoded, so that the ring read behind the
    // window is a flat AND-OR from flops.
    logic [PTR_W-1:0]            head;
    logic [PTR_W-1:0]            head_next;
    logic [DEPTH-1:0]            head_hot;
    logic [RXW-1:0][LLR_W-1:0]   window;
    logic [2*RXW-1:0][LLR_W-1:0] arriving;
    logic [RXW-1:0][LLR_W-1:0]   behind;
    logic [2*RXW-1:0][LLR_W-1:0] onward;
    logic [RXW-1:0][LLR_W-1:0]   window_next;

    assign head_next = head + PTR_W'(rx_take[s]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        head     <= '0;
        head_hot <= DEPTH'(1);
      end else if (start) begin
        head     <= '0;
        head_hot <= DEPTH'(1);
      end else begin
        head     <= head_next;
        head_hot <= DEPTH'(1) << head_next;
      end
    end

    always_comb begin
      for (int k = 0; k < RXW; k++) begin
        behind[k] = '0;
        for (int j = 0; j < DEPTH; j++) begin
          behind[k] = behind[k] | (store[(j + RXW + k) % DEPTH] & {LLR_W{head_hot[j]}});
        end
      end
    end

    // Dense line moved up to the fill position
    always_comb begin
      arriving = '0;
      for (int i = 0; i < 2 * RXW; i++) begin
        if (i < WIDTH) begin
          arriving[i] = ring_dense[s][i % LINE_LLRS];
        end
      end
      for (int stage = 0; stage < $clog2(2 * RXW); stage++) begin
        if (fill[stage]) begin
          arriving = (2 * RXW * LLR_W)'(arriving << (LLR_W * (1 << stage)));
        end
      end
    end

    always_comb begin
      for (int p = 0; p < 2 * RXW; p++) begin
        if (FILL_W'(p) >= fill) begin
          onward[p] = arriving[p];
        end else if (p < RXW) begin
          onward[p] = window[p % RXW];
        end else begin
          onward[p] = behind[p % RXW];
        end
      end
    end

    always_comb begin
      for (int i = 0; i < RXW; i++) begin
        window_next[i] = '0;
        for (int t = 0; t <= RXW; t++) begin
          window_next[i] = window_next[i] | (onward[t + i] & {LLR_W{rx_take[s] == 4'(t)}});
        end
      end
    end

    always_ff @(posedge clk) begin
      window <= window_next;
    end

    assign rx_avail[s] = avail;
    assign rx_llr[s]   = window;

    assign stream_busy[s] = (fill != '0);
  end

  // ==========================================================================
  // Activity
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
    end else if ((sys_line == line_total) && (par_line == line_total)
                 && (tag_valid == '0) && (ring_write == '0)
                 && (stream_busy == '0)) begin
      active <= 1'b0;
    end
  end

  assign busy = active;

endmodule
