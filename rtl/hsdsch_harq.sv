// ============================================================================
// hsdsch_harq.sv
// HS-DSCH rate dematcher and HARQ combiner, top level
// ============================================================================

module hsdsch_harq import harq_pkg::*; (
  // clocks and resets
  input  logic              clk_core,
  input  logic              clk_dmd,
  input  logic              hclk,
  input  logic              scan_clk,
  input  logic              rst_core_n,
  input  logic              rst_dmd_n,
  input  logic              hresetn,

  // test
  input  logic              test_mode,
  input  logic              scan_en,
  input  logic [CHAINS-1:0] scan_in,
  output logic [CHAINS-1:0] scan_out,

  // demodulator
  input  logic              dmd_valid,
  input  logic              dmd_tti_start,
  input  logic [15:0]       dmd_llr,
  input  logic [2:0]        dmd_code,

  // turbo decoder
  output logic              tdec_valid,
  output logic [95:0]       tdec_data,
  output logic              tdec_block_start,
  output logic              tdec_block_end,
  output logic              tdec_tti_end,
  input  logic              tdec_ready,

  // AHB-Lite
  input  logic              hsel,
  input  logic [11:0]       haddr,
  input  logic [1:0]        htrans,
  input  logic [2:0]        hsize,
  input  logic              hwrite,
  input  logic              hready,
  input  logic [31:0]       hwdata,
  output logic [31:0]       hrdata,
  output logic              hreadyout,
  output logic              hresp,
  output logic              irq
);

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic clk_core_root;
  logic clk_core_free;
  logic clk_intake;
  logic clk_readout;
  logic clk_combine;
  logic clk_output;
  logic clk_dmd_root;
  logic hclk_root;

  logic core_rst_n;
  logic dmd_rst_n;

  logic wake_intake;
  logic wake_readout;
  logic wake_combine;
  logic wake_output;
  logic ctrl_wake;

  harq_clocks u_clocks (
    .clk_core      (clk_core),
    .clk_dmd       (clk_dmd),
    .hclk          (hclk),
    .scan_clk      (scan_clk),
    .test_mode     (test_mode),
    .core_rst_n    (core_rst_n),
    .wake_intake   (wake_intake),
    .wake_readout  (wake_readout),
    .wake_combine  (wake_combine),
    .wake_output   (wake_output),
    .clk_core_root (clk_core_root),
    .clk_core_free (clk_core_free),
    .clk_intake    (clk_intake),
    .clk_readout   (clk_readout),
    .clk_combine   (clk_combine),
    .clk_output    (clk_output),
    .clk_dmd_root  (clk_dmd_root),
    .hclk_root     (hclk_root)
  );

  harq_reset_sync u_core_reset (
    .clk       (clk_core_free),
    .rst_n_raw (rst_core_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n)
  );

  harq_reset_sync u_dmd_reset (
    .clk       (clk_dmd_root),
    .rst_n_raw (rst_dmd_n),
    .test_mode (test_mode),
    .rst_n     (dmd_rst_n)
  );

  // Foreign resets, seen as synchronous clears
  logic dmd_in_reset;
  logic hclk_in_reset;
  logic core_in_reset_dmd;
  logic core_in_reset_hclk;

  harq_sync #(.WIDTH(2), .RESET_VALUE(2'b11)) u_core_sees_resets (
    .clk   (clk_core_free),
    .rst_n (core_rst_n),
    .d     ({~rst_dmd_n, ~hresetn}),
    .q     ({dmd_in_reset, hclk_in_reset})
  );

  harq_sync #(.RESET_VALUE(1'b1)) u_dmd_sees_core_reset (
    .clk   (clk_dmd_root),
    .rst_n (dmd_rst_n),
    .d     (~rst_core_n),
    .q     (core_in_reset_dmd)
  );

  harq_sync #(.RESET_VALUE(1'b1)) u_hclk_sees_core_reset (
    .clk   (hclk_root),
    .rst_n (hresetn),
    .d     (~rst_core_n),
    .q     (core_in_reset_hclk)
  );

  // ==========================================================================
  // Demodulator intake
  // ==========================================================================

  logic              beat_push;
  logic [BEAT_W-1:0] beat_wdata;
  logic              beat_full;
  logic              beat_pop;
  logic [BEAT_W-1:0] beat_rdata;
  logic              beat_empty;

  harq_dmd_if u_dmd_if (
    .clk           (clk_dmd_root),
    .rst_n         (dmd_rst_n),
    .core_in_reset (core_in_reset_dmd),
    .dmd_valid     (dmd_valid),
    .dmd_tti_start (dmd_tti_start),
    .dmd_llr       (dmd_llr),
    .dmd_code      (dmd_code),
    .fifo_push     (beat_push),
    .fifo_wdata    (beat_wdata),
    .fifo_full     (beat_full)
  );

  harq_async_fifo #(.WIDTH(BEAT_W), .DEPTH_LOG2(3)) u_beat_fifo (
    .wclk      (clk_dmd_root),
    .wclk_sync (clk_dmd_root),
    .wrst_n    (dmd_rst_n),
    .wclear    (core_in_reset_dmd),
    .wpush     (beat_push),
    .wdata     (beat_wdata),
    .wfull     (beat_full),
    .rclk      (clk_intake),
    .rclk_sync (clk_core_free),
    .rrst_n    (core_rst_n),
    .rclear    (dmd_in_reset),
    .rpop      (beat_pop),
    .rdata     (beat_rdata),
    .rempty    (beat_empty)
  );

  logic                       start_req;
  logic                       start_ack;
  logic                       start_accept;
  logic                       start_mod16;
  logic [2:0]                 start_codes;
  logic                       tti_done;
  logic                       tti_abort;
  logic [3:0]                 abort_code;
  logic                       intake_busy;

  logic [TTI_BANKS-1:0]       tti_p0_req;
  logic [TTI_BANKS-1:0]       tti_p0_we;
  logic [TTI_BANKS-1:0][8:0]  tti_p0_addr;
  logic [TTI_BANKS-1:0][31:0] tti_p0_wdata;
  logic [TTI_BANKS-1:0][3:0]  tti_p0_wmask;
  logic [TTI_BANKS-1:0][31:0] tti_p0_rdata;
  logic [TTI_BANKS-1:0]       tti_p1_req;
  logic [TTI_BANKS-1:0][8:0]  tti_p1_addr;
  logic [TTI_BANKS-1:0][31:0] tti_p1_rdata;

  harq_intake u_intake (
    .clk          (clk_intake),
    .rst_n        (core_rst_n),
    .dmd_in_reset (dmd_in_reset),
    .fifo_empty   (beat_empty),
    .fifo_rdata   (beat_rdata),
    .fifo_pop     (beat_pop),
    .start_req    (start_req),
    .start_ack    (start_ack),
    .start_accept (start_accept),
    .start_mod16  (start_mod16),
    .start_codes  (start_codes),
    .tti_done     (tti_done),
    .tti_abort    (tti_abort),
    .abort_code   (abort_code),
    .tb_req       (tti_p0_req),
    .tb_we        (tti_p0_we),
    .tb_addr      (tti_p0_addr),
    .tb_wdata     (tti_p0_wdata),
    .tb_wmask     (tti_p0_wmask),
    .tb_rdata     (tti_p0_rdata),
    .busy         (intake_busy)
  );

  harq_tti_buffer u_tti_buffer (
    .clk_wr    (clk_intake),
    .clk_rd    (clk_readout),
    .rst_wr_n  (core_rst_n),
    .rst_rd_n  (core_rst_n),
    .test_mode (test_mode),
    .p0_req    (tti_p0_req),
    .p0_we     (tti_p0_we),
    .p0_addr   (tti_p0_addr),
    .p0_wdata  (tti_p0_wdata),
    .p0_wmask  (tti_p0_wmask),
    .p0_rdata  (tti_p0_rdata),
    .p1_req    (tti_p1_req),
    .p1_addr   (tti_p1_addr),
    .p1_rdata  (tti_p1_rdata)
  );

  // ==========================================================================
  // AHB-Lite and crossings to the core
  // ==========================================================================

  logic              desc_push;
  logic [DESC_W-1:0] desc_wdata;
  logic              desc_full;
  logic              desc_pop;
  logic [DESC_W-1:0] desc_rdata;
  logic              desc_empty;

  logic              cmpl_push;
  logic [CMPL_W-1:0] cmpl_wdata;
  logic              cmpl_full;
  logic              cmpl_pop;
  logic [CMPL_W-1:0] cmpl_rdata;
  logic              cmpl_empty;

  logic              creg_req_hclk;
  logic              creg_req_core;
  logic              creg_write;
  logic [5:0]        creg_addr;
  logic [31:0]       creg_wdata;
  logic              creg_ack_core;
  logic              creg_ack_hclk;
  logic              creg_error;
  logic [31:0]       creg_rdata;

  harq_ahb u_ahb (
    .hclk          (hclk_root),
    .hresetn       (hresetn),
    .core_in_reset (core_in_reset_hclk),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hsize         (hsize),
    .hwrite        (hwrite),
    .hready        (hready),
    .hwdata        (hwdata),
    .hrdata        (hrdata),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .irq           (irq),
    .desc_full     (desc_full),
    .desc_push     (desc_push),
    .desc_wdata    (desc_wdata),
    .cmpl_empty    (cmpl_empty),
    .cmpl_rdata    (cmpl_rdata),
    .cmpl_pop      (cmpl_pop),
    .creg_req      (creg_req_hclk),
    .creg_write    (creg_write),
    .creg_addr     (creg_addr),
    .creg_wdata    (creg_wdata),
    .creg_ack      (creg_ack_hclk),
    .creg_error    (creg_error),
    .creg_rdata    (creg_rdata)
  );

  harq_async_fifo #(.WIDTH(DESC_W), .DEPTH_LOG2(3)) u_desc_fifo (
    .wclk      (hclk_root),
    .wclk_sync (hclk_root),
    .wrst_n    (hresetn),
    .wclear    (core_in_reset_hclk),
    .wpush     (desc_push),
    .wdata     (desc_wdata),
    .wfull     (desc_full),
    .rclk      (clk_readout),
    .rclk_sync (clk_core_free),
    .rrst_n    (core_rst_n),
    .rclear    (hclk_in_reset),
    .rpop      (desc_pop),
    .rdata     (desc_rdata),
    .rempty    (desc_empty)
  );

  harq_async_fifo #(.WIDTH(CMPL_W), .DEPTH_LOG2(3)) u_cmpl_fifo (
    .wclk      (clk_readout),
    .wclk_sync (clk_core_free),
    .wrst_n    (core_rst_n),
    .wclear    (hclk_in_reset),
    .wpush     (cmpl_push),
    .wdata     (cmpl_wdata),
    .wfull     (cmpl_full),
    .rclk      (hclk_root),
    .rclk_sync (hclk_root),
    .rrst_n    (hresetn),
    .rclear    (core_in_reset_hclk),
    .rpop      (cmpl_pop),
    .rdata     (cmpl_rdata),
    .rempty    (cmpl_empty)
  );

  // Request and acknowledge of a core register access; address, data and
  // error are held by the sender while its flag is up.
  harq_sync u_creg_req_sync (
    .clk   (clk_core_free),
    .rst_n (core_rst_n),
    .d     (creg_req_hclk),
    .q     (creg_req_core)
  );

  harq_sync u_creg_ack_sync (
    .clk   (hclk_root),
    .rst_n (hresetn),
    .d     (creg_ack_core),
    .q     (creg_ack_hclk)
  );

  // Fields held while the other side samples them, through either reset.
  // Synthesis front ends refuse $past with a depth, so simulation alone
  // reads these.
`ifndef SYNTHESIS
  creg_request_held: assert property (@(posedge clk_core_free) disable iff (!core_rst_n)
                                      creg_req_core && !creg_ack_core
                                      |-> $stable({creg_write, creg_addr, creg_wdata})
                                          && {creg_write, creg_addr, creg_wdata} == $past({creg_write, creg_addr, creg_wdata}, 2));

  creg_reply_held: assert property (@(posedge hclk_root) disable iff (!hresetn)
                                    creg_ack_hclk
                                    |-> $stable({creg_rdata, creg_error})
                                        && {creg_rdata, creg_error} == $past({creg_rdata, creg_error}, 2));
`endif

  // ==========================================================================
  // Control and parameters
  // ==========================================================================

  logic              param_start;
  logic              param_mod16;
  logic [2:0]        param_codes;
  logic [TBS_W-1:0]  param_tbs;
  logic [2:0]        param_xrv;
  logic [NIR_W-1:0]  param_n_ir;
  logic [BASE_W-1:0] param_base;
  logic              param_done;
  logic              param_reject;
  logic [3:0]        param_reject_code;
  harq_params_t      params;

  logic              drain_start;
  logic              new_data;
  logic              first_read;
  logic              first_valid;
  logic              issue_done;
  logic              readout_busy;
  logic [2:0]        dematch_busy;
  logic              issue_busy;
  logic              combine_busy;
  logic              dematch1_busy;
  logic              output_busy;
  logic              ctrl_busy;

  harq_ctrl u_ctrl (
    .clk               (clk_readout),
    .rst_n             (core_rst_n),
    .dmd_in_reset      (dmd_in_reset),
    .hclk_in_reset     (hclk_in_reset),
    .desc_empty        (desc_empty),
    .desc_rdata        (desc_rdata),
    .desc_pop          (desc_pop),
    .cmpl_full         (cmpl_full),
    .cmpl_push         (cmpl_push),
    .cmpl_wdata        (cmpl_wdata),
    .creg_req          (creg_req_core),
    .creg_write        (creg_write),
    .creg_addr         (creg_addr),
    .creg_wdata        (creg_wdata),
    .creg_ack          (creg_ack_core),
    .creg_error        (creg_error),
    .creg_rdata        (creg_rdata),
    .start_req         (start_req),
    .start_ack         (start_ack),
    .start_accept      (start_accept),
    .start_mod16       (start_mod16),
    .start_codes       (start_codes),
    .tti_done          (tti_done),
    .tti_abort         (tti_abort),
    .abort_code        (abort_code),
    .param_start       (param_start),
    .param_mod16       (param_mod16),
    .param_codes       (param_codes),
    .param_tbs         (param_tbs),
    .param_xrv         (param_xrv),
    .param_n_ir        (param_n_ir),
    .param_base        (param_base),
    .param_done        (param_done),
    .param_reject      (param_reject),
    .param_reject_code (param_reject_code),
    .drain_start       (drain_start),
    .new_data          (new_data),
    .first_read        (first_read),
    .first_valid       (first_valid),
    .issue_done        (issue_done),
    .readout_busy      (readout_busy),
    .dematch_busy      (|dematch_busy),
    .issue_busy        (issue_busy),
    .combine_busy      (combine_busy),
    .output_busy       (output_busy | dematch1_busy),
    .wake_readout      (ctrl_wake),
    .wake_combine      (wake_combine),
    .wake_output       (wake_output),
    .busy              (ctrl_busy)
  );

  harq_param u_param (
    .clk         (clk_readout),
    .rst_n       (core_rst_n),
    .start       (param_start),
    .mod16       (param_mod16),
    .codes       (param_codes),
    .tbs         (param_tbs),
    .xrv         (param_xrv),
    .n_ir        (param_n_ir),
    .base        (param_base),
    .done        (param_done),
    .reject      (param_reject),
    .reject_code (param_reject_code),
    .params      (params)
  );

  // Region wakes: waiting work seen on the free branch, or the region's own
  assign wake_intake  = ~beat_empty | intake_busy;
  assign wake_readout = ctrl_wake | ~desc_empty | creg_req_core | start_req | tti_done | tti_abort | hclk_in_reset;

  // ==========================================================================
  // Drain: read-out, second-stage dematching, issue
  // ==========================================================================

  logic [2:0][3:0]             rx_avail;
  logic [2:0][RXW*LLR_W-1:0]   rx_llr;
  logic [2:0][3:0]             rx_take;

  harq_readout u_readout (
    .clk        (clk_readout),
    .rst_n      (core_rst_n),
    .start      (drain_start),
    .mod16      (params.mod16),
    .lines      (params.lines),
    .n_r        (params.n_r),
    .n_c        (params.n_c),
    .crv        (params.crv),
    .first_read (first_read),
    .tb_req     (tti_p1_req),
    .tb_addr    (tti_p1_addr),
    .tb_rdata   (tti_p1_rdata),
    .rx_avail   (rx_avail),
    .rx_llr     (rx_llr),
    .rx_take    (rx_take),
    .busy       (readout_busy)
  );

  logic [2:0][3:0]                 sum_count;
  logic [2:0][LANES-1:0][SUM_W:0]  sum_data;

  logic                            iss_valid;
  logic [2:0]                      iss_k;
  logic [2:0][2:0]                 iss_take;
  logic [LANES-1:0]                iss_punct_p1;
  logic [LANES-1:0]                iss_punct_p2;
  logic                            iss_block_start;
  logic                            iss_block_end;
  logic                            iss_tti_end;

  for (genvar s = 0; s < 3; s++) begin : g_stream
    harq_dematch2 u_dematch2 (
      .clk         (clk_readout),
      .rst_n       (core_rst_n),
      .start       (drain_start),
      .repeat_mode (params.repeat_mode),
      .npos        (params.npos[s]),
      .e_ini       (params.e2_ini[s]),
      .e_plus      (params.e2_plus[s]),
      .e_rem       (params.e2_rem[s]),
      .e_quot      (params.e2_quot[s]),
      .rx_avail    (rx_avail[s]),
      .rx_llr      (rx_llr[s]),
      .rx_take     (rx_take[s]),
      .sum_count   (sum_count[s]),
      .sum_data    (sum_data[s]),
      .sum_take    (iss_take[s] & {3{iss_valid}}),
      .busy        (dematch_busy[s])
    );
  end

  logic [2:0][3:0] ir_ready;
  logic            credit_return;

  harq_issue u_issue (
    .clk             (clk_readout),
    .rst_n           (core_rst_n),
    .start           (drain_start),
    .block_len       (params.block_len),
    .blocks          (params.blocks),
    .st1_punct       (params.st1_punct),
    .st1_ini         (params.st1_ini),
    .st1_plus        (params.st1_plus),
    .st1_minus       (params.st1_minus),
    .sum_count       (sum_count),
    .ir_ready        (ir_ready),
    .credit_return   (credit_return),
    .iss_valid       (iss_valid),
    .iss_k           (iss_k),
    .iss_take        (iss_take),
    .iss_punct_p1    (iss_punct_p1),
    .iss_punct_p2    (iss_punct_p2),
    .iss_block_start (iss_block_start),
    .iss_block_end   (iss_block_end),
    .iss_tti_end     (iss_tti_end),
    .done            (issue_done),
    .busy            (issue_busy)
  );

  // ==========================================================================
  // Combining and IR buffer
  // ==========================================================================

  logic [IR_BANKS-1:0]       ir_p0_req;
  logic [IR_BANKS-1:0]       ir_p0_we;
  logic [IR_BANKS-1:0][8:0]  ir_p0_addr;
  logic [IR_BANKS-1:0][31:0] ir_p0_wdata;
  logic [IR_BANKS-1:0][3:0]  ir_p0_wmask;
  logic [IR_BANKS-1:0]       ir_p1_req;
  logic [IR_BANKS-1:0][8:0]  ir_p1_addr;
  logic [IR_BANKS-1:0][31:0] ir_p1_rdata;

  logic                                cmb_valid;
  logic [2:0][LANES-1:0][SOFT_W-1:0]   cmb_value;

  harq_combine u_combine (
    .clk         (clk_combine),
    .rst_n       (core_rst_n),
    .start       (drain_start),
    .new_data    (new_data),
    .start_bank  (params.ir_bank),
    .start_row   (params.ir_row),
    .npos        (params.npos),
    .sum_data    (sum_data),
    .iss_valid   (iss_valid),
    .iss_take    (iss_take),
    .ir_ready    (ir_ready),
    .ir_p0_req   (ir_p0_req),
    .ir_p0_we    (ir_p0_we),
    .ir_p0_addr  (ir_p0_addr),
    .ir_p0_wdata (ir_p0_wdata),
    .ir_p0_wmask (ir_p0_wmask),
    .ir_p1_req   (ir_p1_req),
    .ir_p1_addr  (ir_p1_addr),
    .ir_p1_rdata (ir_p1_rdata),
    .cmb_valid   (cmb_valid),
    .cmb_value   (cmb_value),
    .busy        (combine_busy)
  );

  harq_ir_buffer u_ir_buffer (
    .clk       (clk_combine),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .p0_req    (ir_p0_req),
    .p0_we     (ir_p0_we),
    .p0_addr   (ir_p0_addr),
    .p0_wdata  (ir_p0_wdata),
    .p0_wmask  (ir_p0_wmask),
    .p1_req    (ir_p1_req),
    .p1_addr   (ir_p1_addr),
    .p1_rdata  (ir_p1_rdata)
  );

  // ==========================================================================
  // First-stage dematching and turbo decoder link
  // ==========================================================================

  logic        out_push;
  logic [95:0] out_data;
  logic        out_block_start;
  logic        out_block_end;
  logic        out_tti_end;

  harq_dematch1 u_dematch1 (
    .clk              (clk_output),
    .rst_n            (core_rst_n),
    .iss_valid        (iss_valid),
    .iss_k            (iss_k),
    .iss_punct_p1     (iss_punct_p1),
    .iss_punct_p2     (iss_punct_p2),
    .iss_block_start  (iss_block_start),
    .iss_block_end    (iss_block_end),
    .iss_tti_end      (iss_tti_end),
    .cmb_valid        (cmb_valid),
    .cmb_value        (cmb_value),
    .beat_push        (out_push),
    .beat_data        (out_data),
    .beat_block_start (out_block_start),
    .beat_block_end   (out_block_end),
    .beat_tti_end     (out_tti_end),
    .busy             (dematch1_busy)
  );

  harq_output u_output (
    .clk              (clk_output),
    .rst_n            (core_rst_n),
    .beat_push        (out_push),
    .beat_data        (out_data),
    .beat_block_start (out_block_start),
    .beat_block_end   (out_block_end),
    .beat_tti_end     (out_tti_end),
    .credit_return    (credit_return),
    .tdec_valid       (tdec_valid),
    .tdec_data        (tdec_data),
    .tdec_block_start (tdec_block_start),
    .tdec_block_end   (tdec_block_end),
    .tdec_tti_end     (tdec_tti_end),
    .tdec_ready       (tdec_ready),
    .first_valid      (first_valid),
    .busy             (output_busy)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  // Chains are stitched after placement; the ports stand here so that the
  // RTL and the hand-off views agree.
  assign scan_out = '0;

endmodule
