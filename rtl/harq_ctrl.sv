// ============================================================================
// harq_ctrl.sv
// Descriptor pairing, process table and TTI sequencing
// ============================================================================

module harq_ctrl import harq_pkg::*; (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              dmd_in_reset,
  input  logic              hclk_in_reset,

  // descriptor FIFO, read side
  input  logic              desc_empty,
  input  logic [DESC_W-1:0] desc_rdata,
  output logic              desc_pop,

  // completion FIFO, write side
  input  logic              cmpl_full,
  output logic              cmpl_push,
  output logic [CMPL_W-1:0] cmpl_wdata,

  // core register access
  input  logic              creg_req,
  input  logic              creg_write,
  input  logic [5:0]        creg_addr,
  input  logic [31:0]       creg_wdata,
  output logic              creg_ack,
  output logic              creg_error,
  output logic [31:0]       creg_rdata,

  // intake
  input  logic              start_req,
  output logic              start_ack,
  output logic              start_accept,
  output logic              start_mod16,
  output logic [2:0]        start_codes,
  input  logic              tti_done,
  input  logic              tti_abort,
  input  logic [3:0]        abort_code,

  // parameter unit
  output logic              param_start,
  output logic              param_mod16,
  output logic [2:0]        param_codes,
  output logic [TBS_W-1:0]  param_tbs,
  output logic [2:0]        param_xrv,
  output logic [NIR_W-1:0]  param_n_ir,
  output logic [BASE_W-1:0] param_base,
  input  logic              param_done,
  input  logic              param_reject,
  input  logic [3:0]        param_reject_code,

  // drain
  output logic              drain_start,
  output logic              new_data,
  input  logic              first_read,
  input  logic              first_valid,
  input  logic              issue_done,
  input  logic              readout_busy,
  input  logic              dematch_busy,
  input  logic              issue_busy,
  input  logic              combine_busy,
  input  logic              output_busy,

  // clock region wakes
  output logic              wake_readout,
  output logic              wake_combine,
  output logic              wake_output,

  output logic              busy
);

  localparam int          QUEUE_DEPTH   = 4;
  localparam logic [5:0]  ADDR_TTI_COUNT = 6'h07;
  localparam logic [2:0]  ADDR_PROC_CFG  = 3'b010;

  typedef enum logic [2:0] {
    IDLE,
    RECEIVE,
    PAIR,
    WAKE,
    LAUNCH,
    SETTLE,
    RUN,
    REPORT
  } tti_state_t;

  // ==========================================================================
  // Declarations
  // ==========================================================================

  // Descriptor queues
  logic [QUEUE_DEPTH-1:0][7:0]  part1_entry;
  logic [1:0]                   part1_head;
  logic [1:0]                   part1_tail;
  logic [2:0]                   part1_count;
  logic [QUEUE_DEPTH-1:0][28:0] part2_entry;
  logic [1:0]                   part2_head;
  logic [1:0]                   part2_tail;
  logic [2:0]                   part2_count;
  logic                         part1_push;
  logic                         part1_pop;
  logic                         part2_push;
  logic                         part2_pop;
  logic                         queues_flush;

  // Queue heads
  logic [3:0]        head1_seq;
  logic              head1_mod16;
  logic [2:0]        head1_codes;
  logic              head1_present;
  logic              head1_stale;
  logic              head1_match;
  logic [3:0]        head2_seq;
  logic [2:0]        head2_process;
  logic              head2_present;
  logic              head2_stale;
  logic              head2_match;

  // TTI in hand
  tti_state_t        tti_state;
  logic [3:0]        tti_seq;
  logic [3:0]        current_seq;
  logic              current_mod16;
  logic [2:0]        current_codes;
  logic              paired;
  logic [2:0]        current_process;
  logic [2:0]        current_xrv;
  logic              current_new_data;
  logic              current_drop;
  logic [TBS_W-1:0]  current_tbs;
  logic [3:0]        current_tag;
  logic [3:0]        current_result;
  logic              param_pending;
  logic [1:0]        wake_count;
  logic              drain_active;
  logic              drain_idle;

  // Completion slot
  logic              report_valid;
  logic              slot_free;
  logic              report_tti;
  logic              report_stale2;
  logic              report_start;
  logic              start_decide;
  logic              start_stale;
  logic [3:0]        start_result;
  logic              start_accepted;
  logic              pair_now;
  logic              reception_active;

  // First-triple figure
  logic              figure_running;
  logic              figure_taken;
  logic [8:0]        figure_count;
  logic [7:0]        figure;

  // Process table
  logic [NPROC-1:0][BASE_W-1:0] table_base;
  logic [NPROC-1:0][NIR_W-1:0]  table_n_ir;
  logic [NPROC-1:0]             table_valid;
  logic [NPROC-1:0][TBS_W-1:0]  table_tbs;
  logic                         region_invalid;
  logic                         creg_new;
  logic                         creg_answered;
  logic                         creg_table;
  logic [2:0]                   creg_process;
  logic                         creg_locked;
  logic                         table_write;
  logic                         table_commit;

  // ==========================================================================
  // Descriptor queues
  // ==========================================================================

  // A part is stale when its TTI has already started: 1 to 8 behind the reference
  function automatic logic is_stale(input logic [3:0] reference, input logic [3:0] seq);
    logic [3:0] behind;
    behind = reference - seq;
    return (behind != 4'd0) && (behind <= 4'd8);
  endfunction

  assign queues_flush = hclk_in_reset;
  assign part1_push   = desc_pop & ~desc_rdata[32];
  assign part2_push   = desc_pop & desc_rdata[32];
  assign desc_pop     = ~desc_empty & ~queues_flush
                      & (desc_rdata[32] ? (part2_count != 3'(QUEUE_DEPTH)) : (part1_count != 3'(QUEUE_DEPTH)));

  assign {head1_codes, head1_mod16, head1_seq} = part1_entry[part1_head];
  assign head1_present = (part1_count != 3'd0);
  assign head1_stale   = head1_present & is_stale(tti_seq, head1_seq);
  assign head1_match   = head1_present & (head1_seq == tti_seq);

  assign head2_seq     = part2_entry[part2_head][3:0];
  assign head2_process = part2_entry[part2_head][6:4];
  assign head2_present = (part2_count != 3'd0);
  assign head2_stale   = head2_present & is_stale(current_seq, head2_seq);
  assign head2_match   = head2_present & (head2_seq == current_seq);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part1_head  <= '0;
      part1_tail  <= '0;
      part1_count <= '0;
      part2_head  <= '0;
      part2_tail  <= '0;
      part2_count <= '0;
    end else if (queues_flush) begin
      part1_head  <= '0;
      part1_tail  <= '0;
      part1_count <= '0;
      part2_head  <= '0;
      part2_tail  <= '0;
      part2_count <= '0;
    end else begin
      if (part1_push) begin
        part1_tail <= part1_tail + 1'b1;
      end

      if (part1_pop) begin
        part1_head <= part1_head + 1'b1;
      end

      part1_count <= part1_count + 3'(part1_push) - 3'(part1_pop);

      if (part2_push) begin
        part2_tail <= part2_tail + 1'b1;
      end

      if (part2_pop) begin
        part2_head <= part2_head + 1'b1;
      end

      part2_count <= part2_count + 3'(part2_push) - 3'(part2_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (part1_push) begin
      part1_entry[part1_tail] <= desc_rdata[7:0];
    end

    if (part2_push) begin
      part2_entry[part2_tail] <= desc_rdata[28:0];
    end
  end

  // ==========================================================================
  // Event selection
  // ==========================================================================

  // One completion is formed per cycle: the TTI's own result first, then a
  // stale part 2, then the TTI start decision.
  assign slot_free        = ~report_valid;
  assign reception_active = (tti_state == RECEIVE) | (tti_state == PAIR);
  assign report_tti       = slot_free & (tti_state == REPORT);
  assign report_stale2    = slot_free & ~report_tti & reception_active & ~paired & head2_stale
                          & ~tti_abort & ~queues_flush;
  assign pair_now         = reception_active & ~paired & head2_match & ~tti_abort & ~queues_flush;

  // The intake raises an abort before the next start, so a start is decided
  // only once the TTI's own events have been taken.
  assign start_decide = start_req & ~start_ack & slot_free & ~report_tti & ~report_stale2
                      & ~tti_abort & ~tti_done & (tti_state != REPORT);
  assign start_stale  = start_decide & head1_stale;
  assign report_start = start_decide & ~start_accepted;

  always_comb begin
    start_result = RESULT_DONE;

    if (!head1_match) begin
      start_result = RESULT_NO_PART1;
    end else if (tti_state != IDLE) begin
      start_result = RESULT_OVERRUN;
    end else if ((head1_codes == 3'd0) || (head1_codes > 3'd5)) begin
      start_result = RESULT_BAD_PARAM;
    end
  end

  assign start_accepted = ~head1_stale & (start_result == RESULT_DONE);
  assign part1_pop      = start_decide & (head1_stale | head1_match);
  assign part2_pop      = report_stale2 | pair_now;

  // ==========================================================================
  // TTI sequencing
  // ==========================================================================

  assign region_invalid = ~current_new_data
                        & (~table_valid[current_process] | (table_tbs[current_process] != current_tbs));
  assign drain_idle     = issue_done & ~readout_busy & ~dematch_busy & ~issue_busy & ~combine_busy & ~output_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tti_state        <= IDLE;
      tti_seq          <= '0;
      current_seq      <= '0;
      current_mod16    <= 1'b0;
      current_codes    <= '0;
      paired           <= 1'b0;
      current_process  <= '0;
      current_xrv      <= '0;
      current_new_data <= 1'b0;
      current_drop     <= 1'b0;
      current_tbs      <= '0;
      current_tag      <= '0;
      current_result   <= RESULT_DONE;
      param_start      <= 1'b0;
      param_pending    <= 1'b0;
      wake_count       <= '0;
      drain_active     <= 1'b0;
      drain_start      <= 1'b0;
      start_ack        <= 1'b0;
      start_accept     <= 1'b0;
      start_mod16      <= 1'b0;
      start_codes      <= '0;
    end else begin
      param_start <= 1'b0;
      drain_start <= 1'b0;
      start_ack   <= 1'b0;

      // Parameter unit
      if (param_start) begin
        param_pending <= 1'b1;
      end else if (param_done) begin
        param_pending <= 1'b0;
      end

      // Start decision
      if (start_decide && !head1_stale) begin
        start_ack    <= 1'b1;
        start_accept <= start_accepted;
        start_mod16  <= head1_mod16;
        start_codes  <= head1_codes;
        tti_seq      <= tti_seq + 1'b1;

        if (start_accepted) begin
          tti_state     <= RECEIVE;
          current_seq   <= tti_seq;
          current_mod16 <= head1_mod16;
          current_codes <= head1_codes;
          paired        <= 1'b0;
        end
      end

      // Early pairing of part 2
      if (pair_now) begin
        paired           <= 1'b1;
        current_process  <= head2_process;
        current_xrv      <= part2_entry[part2_head][9:7];
        current_new_data <= part2_entry[part2_head][10];
        current_drop     <= part2_entry[part2_head][11];
        current_tbs      <= part2_entry[part2_head][24:12];
        current_tag      <= part2_entry[part2_head][28:25];
        param_start      <= ~part2_entry[part2_head][11];
      end

      case (tti_state)
        RECEIVE: begin
          if (tti_abort) begin
            current_result <= abort_code;
            tti_state      <= REPORT;
          end else if (hclk_in_reset) begin
            current_result <= RESULT_RESET_ABORT;
            tti_state      <= REPORT;
          end else if (tti_done) begin
            tti_state <= PAIR;
          end
        end

        // A part 2 still crossing from the descriptor FIFO is waited for
        PAIR: begin
          if (hclk_in_reset) begin
            current_result <= RESULT_RESET_ABORT;
            tti_state      <= REPORT;
          end else if (!paired) begin
            if (!head2_stale && !head2_match && !desc_pop) begin
              current_result <= RESULT_NO_PART2;
              tti_state      <= REPORT;
            end
          end else if (current_drop) begin
            current_result <= RESULT_DROPPED;
            tti_state      <= REPORT;
          end else if (!param_pending && !param_start) begin
            if (region_invalid) begin
              current_result <= RESULT_REGION_INVALID;
              tti_state      <= REPORT;
            end else if (param_reject) begin
              current_result <= param_reject_code;
              tti_state      <= REPORT;
            end else begin
              drain_active <= 1'b1;
              wake_count   <= '0;
              tti_state    <= WAKE;
            end
          end
        end

        // Region clocks start two edges after their wake rises
        WAKE: begin
          wake_count <= wake_count + 1'b1;

          if (wake_count == 2'd2) begin
            drain_start <= 1'b1;
            tti_state   <= LAUNCH;
          end
        end

        LAUNCH: begin
          tti_state <= SETTLE;
        end

        SETTLE: begin
          tti_state <= RUN;
        end

        RUN: begin
          if (drain_idle) begin
            drain_active   <= 1'b0;
            current_result <= RESULT_DONE;
            tti_state      <= REPORT;
          end
        end

        REPORT: begin
          if (slot_free) begin
            paired    <= 1'b0;
            tti_state <= IDLE;
          end
        end

        default: begin
        end
      endcase
    end
  end

  assign param_mod16 = current_mod16;
  assign param_codes = current_codes;
  assign param_tbs   = current_tbs;
  assign param_xrv   = current_xrv;
  assign param_n_ir  = table_n_ir[current_process];
  assign param_base  = table_base[current_process];
  assign new_data    = current_new_data;

  // ==========================================================================
  // Completion slot
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      report_valid <= 1'b0;
      cmpl_wdata   <= '0;
    end else if (report_tti) begin
      report_valid <= 1'b1;
      cmpl_wdata   <= completion(current_result, paired ? current_tag : 4'd0, paired ? current_process : 3'd0,
                                 current_seq, (current_result == RESULT_DONE) ? figure : 8'd0);
    end else if (report_stale2) begin
      report_valid <= 1'b1;
      cmpl_wdata   <= completion(RESULT_STALE_PART, part2_entry[part2_head][28:25], head2_process,
                                 head2_seq, 8'd0);
    end else if (start_stale) begin
      report_valid <= 1'b1;
      cmpl_wdata   <= completion(RESULT_STALE_PART, 4'd0, 3'd0, head1_seq, 8'd0);
    end else if (report_start) begin
      report_valid <= 1'b1;
      cmpl_wdata   <= completion(start_result, 4'd0, 3'd0, tti_seq, 8'd0);
    end else if (cmpl_push) begin
      report_valid <= 1'b0;
    end
  end

  // Pushes wait while the hclk side is in reset, so a finished drain is
  // still reported once it returns.
  assign cmpl_push = report_valid & ~cmpl_full & ~hclk_in_reset;

  function automatic logic [CMPL_W-1:0] completion(input logic [3:0] result, input logic [3:0] tag,
                                                   input logic [2:0] process_id, input logic [3:0] seq,
                                                   input logic [7:0] cycles);
    return {1'b1, 7'd0, cycles, seq, 1'b0, process_id, tag, result};
  endfunction

  // ==========================================================================
  // First-triple figure
  // ==========================================================================

  // The figure counts from two cycles after the first TTI-buffer request,
  // when the macro samples the address.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      figure_running <= 1'b0;
      figure_taken   <= 1'b0;
      figure_count   <= '0;
      figure         <= '0;
    end else if (drain_start) begin
      figure_running <= 1'b0;
      figure_taken   <= 1'b0;
      figure_count   <= '0;
      figure         <= '0;
    end else begin
      if (first_read && !figure_running && !figure_taken) begin
        figure_running <= 1'b1;
        figure_count   <= 9'd1;
      end else if (figure_running && figure_count != 9'h1ff) begin
        figure_count <= figure_count + 1'b1;
      end

      if (first_valid && figure_running) begin
        figure_running <= 1'b0;
        figure_taken   <= 1'b1;

        if (figure_count < 9'd2) begin
          figure <= 8'd0;
        end else if (figure_count > 9'd257) begin
          figure <= 8'd255;
        end else begin
          figure <= 8'(figure_count - 9'd2);
        end
      end
    end
  end

  // ==========================================================================
  // Process table and core registers
  // ==========================================================================

  assign creg_new     = creg_req & ~creg_ack & ~creg_answered;
  assign creg_table   = (creg_addr[5:3] == ADDR_PROC_CFG);
  assign creg_process = creg_addr[2:0];
  assign creg_locked  = paired & (tti_state != IDLE) & (current_process == creg_process);
  assign table_write  = creg_new & creg_write & creg_table & ~creg_locked;
  assign table_commit = (tti_state == RUN) & drain_idle & current_new_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_base  <= '0;
      table_n_ir  <= '0;
      table_valid <= '0;
      table_tbs   <= '0;
    end else begin
      for (int p = 0; p < NPROC; p++) begin
        if (table_write && creg_process == 3'(p)) begin
          table_base[p]  <= creg_wdata[11:0];
          table_n_ir[p]  <= creg_wdata[26:12];
          table_valid[p] <= 1'b0;
        end else if (table_commit && current_process == 3'(p)) begin
          table_valid[p] <= 1'b1;
          table_tbs[p]   <= current_tbs;
        end
      end
    end
  end

  // Four-phase handshake: the acknowledge holds until the request falls
  // It rises one cycle after the answer is formed, so that a core reset that
  // clears the table as the answer is taken also holds the acknowledge low.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      creg_answered <= 1'b0;
      creg_ack      <= 1'b0;
    end else begin
      creg_answered <= creg_new;

      if (creg_answered) begin
        creg_ack <= 1'b1;
      end else if (!creg_req) begin
        creg_ack <= 1'b0;
      end
    end
  end

  // The answer carries no reset, so rst_core_n leaves it unchanged while
  // the hclk side may still take it behind the acknowledge it has seen.
  always_ff @(posedge clk) begin
    if (creg_new) begin
      creg_error <= 1'b0;
      creg_rdata <= '0;

      if (creg_table) begin
        if (creg_write) begin
          creg_error <= creg_locked;
        end else begin
          creg_rdata <= {table_valid[creg_process], 4'd0, table_n_ir[creg_process], table_base[creg_process]};
        end
      end else if (creg_addr == ADDR_TTI_COUNT && !creg_write) begin
        creg_rdata <= {28'd0, tti_seq};
      end else begin
        creg_error <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Region wakes
  // ==========================================================================

  assign wake_combine = drain_active | combine_busy;
  assign wake_output  = drain_active | output_busy;
  assign wake_readout = (tti_state != IDLE) | report_valid | start_ack | param_start | param_pending | creg_ack
                      | creg_answered | (queues_flush & (head1_present | head2_present));
  assign busy         = wake_readout;

endmodule
