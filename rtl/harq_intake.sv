// ============================================================================
// harq_intake.sv
// Soft-bit intake and TTI-buffer writer
// ============================================================================

module harq_intake import harq_pkg::*; (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        dmd_in_reset,

  // intake FIFO, read side
  input  logic                        fifo_empty,
  input  logic [BEAT_W-1:0]           fifo_rdata,
  output logic                        fifo_pop,

  // TTI acceptance
  output logic                        start_req,
  input  logic                        start_ack,
  input  logic                        start_accept,
  input  logic                        start_mod16,
  input  logic [2:0]                  start_codes,

  // TTI end events
  output logic                        tti_done,
  output logic                        tti_abort,
  output logic [3:0]                  abort_code,

  // TTI buffer port 0
  output logic [TTI_BANKS-1:0]        tb_req,
  output logic [TTI_BANKS-1:0]        tb_we,
  output logic [TTI_BANKS-1:0][8:0]   tb_addr,
  output logic [TTI_BANKS-1:0][31:0]  tb_wdata,
  output logic [TTI_BANKS-1:0][3:0]   tb_wmask,
  input  logic [TTI_BANKS-1:0][31:0]  tb_rdata,

  output logic                        busy
);

  localparam int CODES_MAX      = 5;
  localparam int BEATS_PER_CODE = 480;

  // HS-DSCH interleaver inter-column permutation
  function automatic logic [4:0] permuted_column(input logic [4:0] column);
    case (column)
      5'd0:  permuted_column = 5'd0;
      5'd1:  permuted_column = 5'd20;
      5'd2:  permuted_column = 5'd10;
      5'd3:  permuted_column = 5'd5;
      5'd4:  permuted_column = 5'd15;
      5'd5:  permuted_column = 5'd25;
      5'd6:  permuted_column = 5'd3;
      5'd7:  permuted_column = 5'd13;
      5'd8:  permuted_column = 5'd23;
      5'd9:  permuted_column = 5'd8;
      5'd10: permuted_column = 5'd18;
      5'd11: permuted_column = 5'd28;
      5'd12: permuted_column = 5'd1;
      5'd13: permuted_column = 5'd11;
      5'd14: permuted_column = 5'd21;
      5'd15: permuted_column = 5'd6;
      5'd16: permuted_column = 5'd16;
      5'd17: permuted_column = 5'd26;
      5'd18: permuted_column = 5'd4;
      5'd19: permuted_column = 5'd14;
      5'd20: permuted_column = 5'd24;
      5'd21: permuted_column = 5'd19;
      5'd22: permuted_column = 5'd9;
      5'd23: permuted_column = 5'd29;
      5'd24: permuted_column = 5'd12;
      5'd25: permuted_column = 5'd2;
      5'd26: permuted_column = 5'd7;
      5'd27: permuted_column = 5'd22;
      5'd28: permuted_column = 5'd27;
      5'd29: permuted_column = 5'd17;
      default: permuted_column = 5'd0;
    endcase
  endfunction

  // ==========================================================================
  // TTI state
  // ==========================================================================

  logic                       receiving;
  logic                       mod16;
  logic [2:0]                 codes;
  logic [11:0]                beats_left;
  logic [CODES_MAX-1:0][8:0]  code_count;
  logic                       done_pending;
  logic                       reset_seen;

  // ==========================================================================
  // Beat stage
  // ==========================================================================

  logic        beat_valid;
  logic        beat_lost;
  logic        beat_start;
  logic [2:0]  beat_code;
  logic [15:0] beat_llr;

  logic        fifo_tti_start;
  logic        beat_data;
  logic [8:0]  beat_index;
  logic        beat_bad;
  logic        reset_abort;
  logic        start_abort;
  logic        short_abort;
  logic        start_request;
  logic        start_granted;
  logic        beat_accept;
  logic        beat_drop;
  logic        beat_consume;

  logic        position_valid;
  logic        position_ready;
  logic        pipeline_empty;
  logic        write_now;

  always_comb begin
    beat_index = '0;
    for (int c = 0; c < CODES_MAX; c++) begin
      if (beat_code == 3'(c)) begin
        beat_index = code_count[c];
      end
    end
  end

  assign beat_data = beat_valid & ~beat_start;
  assign beat_bad  = beat_lost
                   | (beat_code >= codes)
                   | (beat_index == 9'(BEATS_PER_CODE));

  // Aborts and the start handshake
  assign reset_abort   = receiving & reset_seen;
  assign start_abort   = receiving & ~reset_seen & beat_valid & beat_start;
  assign short_abort   = receiving & ~reset_seen & beat_data & beat_bad;
  assign start_granted = start_req & start_ack;

  // A new TTI is requested only once the previous one's writes are done, so
  // its tti_done comes first and no read overtakes a write to its word.
  assign start_request = beat_valid & beat_start & ~receiving & ~start_req
                       & ~done_pending & pipeline_empty & ~write_now;

  // Beat disposal
  assign beat_accept  = receiving & ~reset_seen & beat_data & ~beat_bad & position_ready;
  assign beat_drop    = beat_data & (~receiving | reset_seen | beat_bad);
  assign beat_consume = beat_accept | beat_drop | (start_granted & ~start_accept);

  assign fifo_pop       = ~fifo_empty & (~beat_valid | beat_consume);
  assign fifo_tti_start = fifo_rdata[BEAT_W-2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else if (fifo_pop) begin
      beat_valid <= 1'b1;
    end else if (beat_consume) begin
      beat_valid <= 1'b0;
    end
  end

  // An accepted start beat stays as the TTI's first data beat
  always_ff @(posedge clk) begin
    if (fifo_pop) begin
      {beat_lost, beat_start, beat_code, beat_llr} <= fifo_rdata;
    end else if (start_granted) begin
      beat_lost  <= 1'b0;
      beat_start <= 1'b0;
    end
  end

  // ==========================================================================
  // TTI control
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_req <= 1'b0;
    end else if (start_granted) begin
      start_req <= 1'b0;
    end else if (start_request) begin
      start_req <= 1'b1;
    end
  end

  // A reset of the dmd side is remembered until the next TTI start comes
  // out of the FIFO, so a TTI accepted meanwhile is aborted as well.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b0;
    end else if (dmd_in_reset) begin
      reset_seen <= 1'b1;
    end else if (fifo_pop & fifo_tti_start) begin
      reset_seen <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      receiving  <= 1'b0;
      mod16      <= 1'b0;
      codes      <= '0;
      beats_left <= '0;
      code_count <= '0;
    end else if (reset_abort | start_abort | short_abort) begin
      receiving  <= 1'b0;
    end else if (start_granted & start_accept) begin
      receiving  <= 1'b1;
      mod16      <= start_mod16;
      codes      <= start_codes;
      beats_left <= 12'(start_codes) * 12'(BEATS_PER_CODE);
      code_count <= '0;
    end else if (beat_accept) begin
      receiving             <= (beats_left != 12'd1);
      beats_left            <= beats_left - 12'd1;
      code_count[beat_code] <= beat_index + 9'd1;
    end
  end

  // TTI end events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tti_abort    <= 1'b0;
      abort_code   <= RESULT_DONE;
      tti_done     <= 1'b0;
      done_pending <= 1'b0;
    end else begin
      tti_abort <= reset_abort | start_abort | short_abort;

      if (reset_abort) begin
        abort_code <= RESULT_RESET_ABORT;
      end else if (start_abort | short_abort) begin
        abort_code <= RESULT_SHORT_TTI;
      end

      tti_done <= done_pending & pipeline_empty & ~write_now;

      if (beat_accept & (beats_left == 12'd1)) begin
        done_pending <= 1'b1;
      end else if (pipeline_empty & ~write_now) begin
        done_pending <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Position stage
  // ==========================================================================

  logic [2:0]  position_code;
  logic [3:0]  position_index;
  logic [4:0]  position_column;
  logic [15:0] position_llr;

  logic [9:0]  interleaver_input;
  logic [10:0] bit_first;
  logic [10:0] bit_second;

  logic        word_valid;
  logic        word_ready;
  logic [1:0]  update_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position_valid <= 1'b0;
    end else if (beat_accept) begin
      position_valid <= 1'b1;
    end else if (word_ready) begin
      position_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_accept) begin
      position_code  <= beat_code;
      position_index  <= beat_index[3:0];
      position_column <= permuted_column(beat_index[8:4]);
      position_llr   <= beat_llr;
    end
  end

  // Room is judged from the stage valids alone, which keeps the read issue
  // out of the beat-accept path. A full position stage always moves on
  // unless the word and update stages are both held.
  assign position_ready = ~(position_valid & word_valid & |update_valid);

  // Beat m reads output column m / 16 at rows 2 (m % 16) and the row below
  assign interleaver_input = 10'(position_index) * 10'd60
                           + 10'(position_column);

  // Bit positions within the code
  always_comb begin
    if (mod16) begin
      bit_first  = {interleaver_input[9:1], 1'b0, interleaver_input[0]};
      bit_second = bit_first + 11'd60;
    end else begin
      bit_first  = 11'(interleaver_input);
      bit_second = bit_first + 11'd30;
    end
  end

  // ==========================================================================
  // Word stage
  // ==========================================================================

  logic [2:0]       word_code;
  logic [1:0][7:0]  word_offset;
  logic [1:0][2:0]  word_nibble;
  logic [1:0][7:0]  word_llr;

  logic [1:0][6:0]  word_row;
  logic [1:0][1:0]  word_bank;
  logic [1:0][8:0]  word_addr;
  logic [8:0]       code_base;

  logic             update_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else if (word_ready) begin
      word_valid <= position_valid;
    end
  end

  // Sixteen-QAM pairs i1 with i2 and q1 with q2 two nibbles apart in one word
  always_ff @(posedge clk) begin
    if (word_ready) begin
      word_code      <= position_code;
      word_offset[0] <= bit_first[10:3];
      word_offset[1] <= bit_second[10:3];
      word_nibble[0] <= bit_first[2:0];
      word_nibble[1] <= bit_second[2:0];
      word_llr[0]    <= {position_llr[11:8], position_llr[3:0]};
      word_llr[1]    <= {position_llr[15:12], position_llr[7:4]};
    end
  end

  assign word_ready = ~word_valid | update_ready;

  // Division by three as a multiply by 171 / 512, exact below 256
  always_comb begin
    code_base = mod16 ? 9'(word_code) * 9'd80 : 9'(word_code) * 9'd40;
    for (int j = 0; j < 2; j++) begin
      word_row[j]  = 7'((16'(word_offset[j]) * 16'd171) >> 9);
      word_bank[j] = 2'(word_offset[j] - 8'(word_row[j]) * 8'd3);
      word_addr[j] = code_base + 9'(word_row[j]);
    end
  end

  // ==========================================================================
  // Word updates and read issue
  // ==========================================================================

  logic [1:0][1:0]  update_bank;
  logic [1:0][8:0]  update_addr;
  logic [1:0][2:0]  update_nibble;
  logic [1:0][7:0]  update_llr;
  logic [1:0]       update_issue;

  logic [TTI_BANKS-1:0]       read_issue;
  logic [TTI_BANKS-1:0][8:0]  read_addr;
  logic [TTI_BANKS-1:0][2:0]  read_nibble;
  logic [TTI_BANKS-1:0][7:0]  read_llr;

  logic [TTI_BANKS-1:0]       stage1_valid;
  logic [TTI_BANKS-1:0]       stage2_valid;
  logic [TTI_BANKS-1:0]       stage3_valid;

  // A bank whose port writes this cycle takes no read. The second word of a
  // QPSK beat can share the first word's bank and then waits a cycle.
  assign update_issue[0] = update_valid[0] & ~stage3_valid[update_bank[0]];
  assign update_issue[1] = update_valid[1] & ~stage3_valid[update_bank[1]]
                         & ~(update_issue[0] & (update_bank[0] == update_bank[1]));

  assign update_ready = ~|(update_valid & ~update_issue);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_valid <= '0;
    end else if (update_ready) begin
      update_valid <= {2{word_valid}};
    end else begin
      update_valid <= update_valid & ~update_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (update_ready) begin
      update_bank   <= word_bank;
      update_addr   <= word_addr;
      update_nibble <= word_nibble;
      update_llr    <= word_llr;
    end
  end

  always_comb begin
    for (int b = 0; b < TTI_BANKS; b++) begin
      read_issue[b]  = 1'b0;
      read_addr[b]   = update_addr[0];
      read_nibble[b] = update_nibble[0];
      read_llr[b]    = update_llr[0];
      for (int j = 0; j < 2; j++) begin
        if (update_issue[j] && (update_bank[j] == 2'(b))) begin
          read_issue[b]  = 1'b1;
          read_addr[b]   = update_addr[j];
          read_nibble[b] = update_nibble[j];
          read_llr[b]    = update_llr[j];
        end
      end
    end
  end

  // ==========================================================================
  // Read-modify-write per bank
  // ==========================================================================

  // Read data returns three cycles after the request, when the operation
  // reaches stage 3 and its merged word is written back.
  logic [TTI_BANKS-1:0][8:0]  stage1_addr;
  logic [TTI_BANKS-1:0][8:0]  stage2_addr;
  logic [TTI_BANKS-1:0][8:0]  stage3_addr;
  logic [TTI_BANKS-1:0][2:0]  stage1_nibble;
  logic [TTI_BANKS-1:0][2:0]  stage2_nibble;
  logic [TTI_BANKS-1:0][2:0]  stage3_nibble;
  logic [TTI_BANKS-1:0][7:0]  stage1_llr;
  logic [TTI_BANKS-1:0][7:0]  stage2_llr;
  logic [TTI_BANKS-1:0][7:0]  stage3_llr;

  logic [TTI_BANKS-1:0][7:0]  merge_nibbles;
  logic [TTI_BANKS-1:0][31:0] merge_mask;
  logic [TTI_BANKS-1:0][31:0] merge_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= '0;
      stage2_valid <= '0;
      stage3_valid <= '0;
    end else begin
      stage1_valid <= read_issue;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_addr   <= read_addr;
    stage1_nibble <= read_nibble;
    stage1_llr    <= read_llr;
    stage2_addr   <= stage1_addr;
    stage2_nibble <= stage1_nibble;
    stage2_llr    <= stage1_llr;
    stage3_addr   <= stage2_addr;
    stage3_nibble <= stage2_nibble;
    stage3_llr    <= stage2_llr;
  end

  // Merge and port drive
  for (genvar b = 0; b < TTI_BANKS; b++) begin : g_bank
    assign merge_nibbles[b] = (mod16 ? 8'b0000_0101 : 8'b0000_0001) << stage3_nibble[b];
    assign merge_data[b]    = 32'({stage3_llr[b][7:4], 4'h0, stage3_llr[b][3:0]})
                           << {stage3_nibble[b], 2'b00};

    for (genvar n = 0; n < 8; n++) begin : g_nibble
      assign merge_mask[b][4*n +: 4] = {4{merge_nibbles[b][n]}};
    end

    for (genvar n = 0; n < 4; n++) begin : g_byte
      assign tb_wmask[b][n] = merge_nibbles[b][2*n] | merge_nibbles[b][2*n+1];
    end

    assign tb_req[b]   = read_issue[b] | stage3_valid[b];
    assign tb_we[b]    = stage3_valid[b];
    assign tb_addr[b]  = stage3_valid[b] ? stage3_addr[b] : read_addr[b];
    assign tb_wdata[b] = (tb_rdata[b] & ~merge_mask[b]) | (merge_data[b] & merge_mask[b]);
  end

  // ==========================================================================
  // Pipeline status
  // ==========================================================================

  // Beats that share a word are at least 16 beats of one code apart, so a
  // read never overtakes the write-back of an earlier beat to its word.
  assign write_now      = |stage3_valid;
  assign pipeline_empty = ~position_valid & ~word_valid & ~|update_valid
                        & ~|stage1_valid & ~|stage2_valid;

  // The clock also runs while the dmd side is in reset, so that the FIFO's
  // read pointer is cleared with it.
  assign busy = beat_valid | start_req | reset_abort | done_pending
              | tti_done | tti_abort | dmd_in_reset
              | ~pipeline_empty | write_now;

endmodule
