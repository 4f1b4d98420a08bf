// ============================================================================
// hsdsch_harq_tb.sv
// Self-checking top-level testbench of hsdsch_harq
// ============================================================================

`timescale 1ns / 1ps

module hsdsch_harq_tb;

  // ==========================================================================
  // Sizes, limits and addresses
  // ==========================================================================

  localparam int  BEAT_DEPTH      = 32768;
  localparam int  TRIPLE_DEPTH    = 131072;
  localparam int  DRAIN_DEPTH     = 32;
  localparam int  EXPECT_DEPTH    = 64;
  localparam int  FAIL_LIMIT      = 20;
  localparam int  SLOTS           = 6;
  localparam int  WINDOW_CYCLES   = 64;
  localparam int  WINDOW_BEATS    = 5;
  localparam int  STALL_CYCLES    = 30000;
  localparam int  WAIT_TICKS      = 25000;
  localparam int  BEAT_TICKS      = 2000;
  localparam int  RESPONSE_TICKS  = 400;
  localparam int  CORE_WAITS      = 20;
  localparam int  HCLK_WAITS      = 1;
  localparam int  STALL_LEAST     = 200;
  localparam int  STALL_MOST      = 400;
  localparam int  BURST_MOST      = 48;
  localparam int  TRIPLE_LEAST    = 5;
  localparam int  TRIPLE_LIMIT    = 12;
  localparam int  READ_LEAST      = 19;
  localparam int  DRAIN_BLOCK     = 7400;
  localparam int  DRAIN_MARGIN    = 100;
  localparam int  RESET_TICKS     = 5;
  localparam real DMD_PERIOD      = 16.276;
  localparam real HCLK_PERIOD     = 20.0;

  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_STATUS     = 12'h004;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h008;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_PART1      = 12'h010;
  localparam logic [11:0] ADDR_PART2      = 12'h014;
  localparam logic [11:0] ADDR_COMPLETION = 12'h018;
  localparam logic [11:0] ADDR_TTI_COUNT  = 12'h01C;
  localparam logic [11:0] ADDR_PROC_CFG   = 12'h040;

  localparam logic [1:0]  HTRANS_IDLE     = 2'b00;
  localparam logic [1:0]  HTRANS_NONSEQ   = 2'b10;
  localparam logic [2:0]  HSIZE_WORD      = 3'd2;

  // ==========================================================================
  // Ports of the design
  // ==========================================================================

  logic        clk_core      = 1'b0;
  logic        clk_dmd       = 1'b0;
  logic        hclk          = 1'b0;
  logic        scan_clk      = 1'b0;
  logic        rst_core_n    = 1'b0;
  logic        rst_dmd_n     = 1'b0;
  logic        hresetn       = 1'b0;

  logic        test_mode     = 1'b0;
  logic        scan_en       = 1'b0;
  logic [harq_pkg::CHAINS-1:0] scan_in = '0;
  logic [harq_pkg::CHAINS-1:0] scan_out;

  logic        dmd_valid     = 1'b0;
  logic        dmd_tti_start = 1'b0;
  logic [15:0] dmd_llr       = '0;
  logic [2:0]  dmd_code      = '0;

  logic        tdec_valid;
  logic [95:0] tdec_data;
  logic        tdec_block_start;
  logic        tdec_block_end;
  logic        tdec_tti_end;
  logic        tdec_ready    = 1'b1;

  logic        hsel          = 1'b0;
  logic [11:0] haddr         = '0;
  logic [1:0]  htrans        = HTRANS_IDLE;
  logic [2:0]  hsize         = HSIZE_WORD;
  logic        hwrite        = 1'b0;
  logic [31:0] hwdata        = '0;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        irq;

  hsdsch_harq dut (
    .clk_core         (clk_core),
    .clk_dmd          (clk_dmd),
    .hclk             (hclk),
    .scan_clk         (scan_clk),
    .rst_core_n       (rst_core_n),
    .rst_dmd_n        (rst_dmd_n),
    .hresetn          (hresetn),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .dmd_valid        (dmd_valid),
    .dmd_tti_start    (dmd_tti_start),
    .dmd_llr          (dmd_llr),
    .dmd_code         (dmd_code),
    .tdec_valid       (tdec_valid),
    .tdec_data        (tdec_data),
    .tdec_block_start (tdec_block_start),
    .tdec_block_end   (tdec_block_end),
    .tdec_tti_end     (tdec_tti_end),
    .tdec_ready       (tdec_ready),
    .hsel             (hsel),
    .haddr            (haddr),
    .htrans           (htrans),
    .hsize            (hsize),
    .hwrite           (hwrite),
    .hready           (hreadyout),
    .hwdata           (hwdata),
    .hrdata           (hrdata),
    .hreadyout        (hreadyout),
    .hresp            (hresp),
    .irq              (irq)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real    core_period = 13.333;
  longint core_edges  = 0;
  longint dmd_edges   = 0;
  longint hclk_edges  = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 13.333;
    end
  end

  // Phases are offset so that no two clocks share an edge at the start.
  initial begin
    #3.1;
    forever begin
      clk_core = 1'b1;
      #(core_period / 2.0);
      clk_core = 1'b0;
      #(core_period / 2.0);
    end
  end

  initial begin
    #7.7;
    forever begin
      clk_dmd = 1'b1;
      #(DMD_PERIOD / 2.0);
      clk_dmd = 1'b0;
      #(DMD_PERIOD / 2.0);
    end
  end

  initial begin
    #1.3;
    forever begin
      hclk = 1'b1;
      #(HCLK_PERIOD / 2.0);
      hclk = 1'b0;
      #(HCLK_PERIOD / 2.0);
    end
  end

  always @(posedge clk_core) begin
    core_edges <= core_edges + 1;
  end

  always @(posedge clk_dmd) begin
    dmd_edges <= dmd_edges + 1;
  end

  always @(posedge hclk) begin
    hclk_edges <= hclk_edges + 1;
  end

  // ==========================================================================
  // Failure reporting
  // ==========================================================================

  string  test_name           = "workload";
  int     failures            = 0;
  int     lanes               = 0;
  int     first_triple_max    = -1;

  task automatic fail(input string message);
    $display("BENCH FAIL at %0.1f ns: %s", $realtime, message);
    failures = failures + 1;
    if (failures >= FAIL_LIMIT) begin
      $display("BENCH FAIL stopped after %0d failures", failures);
      $finish;
    end
  endtask

  // Used where the run cannot go on, such as a hang or a broken case file.
  task automatic fatal(input string message);
    $display("BENCH FAIL at %0.1f ns: %s", $realtime, message);
    $display("BENCH FAIL run %s stopped", test_name);
    $finish;
  endtask

  function automatic string triple_text(input logic [15:0] slot);
    return $sformatf("(sys %0d, p1 %0d, p2 %0d)", $signed(slot[4:0]), $signed(slot[9:5]),
                     $signed(slot[14:10]));
  endfunction

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  real deadline_us = 4000.0;

  initial begin
    forever begin
      #1000.0;
      if ($realtime / 1000.0 > deadline_us) begin
        fatal($sformatf("watchdog: run %s passed %0.0f us", test_name, deadline_us));
      end
    end
  end

  // ==========================================================================
  // Demodulator
  // ==========================================================================

  logic [18:0] beat_memory [BEAT_DEPTH];

  int     stream_first     = 0;
  int     stream_count     = 0;
  int     stream_pace      = 0;
  int     stream_delay     = 0;
  bit     stream_tti_start = 1'b0;
  bit     stream_armed     = 1'b0;
  bit     stream_active    = 1'b0;
  bit     stream_cut       = 1'b0;
  int     stream_sent      = 0;
  bit     stream_last      = 1'b0;
  longint last_beat_edge   = 0;
  longint beat_history [WINDOW_BEATS];
  int     history_index    = 0;

  // Beats are driven on the falling edge and taken by the design on the next rising edge.
  initial begin
    int hold;
    int index;
    longint upcoming;
    hold = 0;
    for (int i = 0; i < WINDOW_BEATS; i++) begin
      beat_history[i] = -1000;
    end
    forever begin
      @(negedge clk_dmd);
      dmd_valid = 1'b0;
      dmd_tti_start = 1'b0;
      dmd_llr = 16'($urandom);
      dmd_code = 3'($urandom);
      stream_last = 1'b0;

      // Cut on reset
      if (stream_cut) begin
        stream_active = 1'b0;
        stream_cut = 1'b0;
      end

      // Start of a stream
      if (stream_armed && rst_dmd_n && !stream_active) begin
        stream_armed = 1'b0;
        stream_active = 1'b1;
        stream_sent = 0;
        hold = stream_delay;
      end

      // Next beat
      upcoming = dmd_edges + 1;
      if (stream_active && rst_dmd_n) begin
        if (hold > 0) begin
          hold = hold - 1;
        end else if (upcoming - beat_history[history_index] >= WINDOW_CYCLES) begin
          index = stream_first + stream_sent;
          dmd_valid = 1'b1;
          dmd_tti_start = stream_tti_start && (stream_sent == 0);
          dmd_llr = beat_memory[index][15:0];
          dmd_code = beat_memory[index][18:16];
          beat_history[history_index] = upcoming;
          history_index = (history_index + 1) % WINDOW_BEATS;
          stream_sent = stream_sent + 1;
          if (stream_sent == stream_count) begin
            stream_active = 1'b0;
            stream_last = 1'b1;
          end
          case (stream_pace)
            0:       hold = 12;
            1:       hold = 0;
            default: hold = $urandom_range(0, 24);
          endcase
        end
      end
    end
  end

  always @(posedge clk_dmd) begin
    if (dmd_valid && stream_last) begin
      last_beat_edge <= core_edges;
    end
  end

  // ==========================================================================
  // Turbo decoder
  // ==========================================================================

  logic [15:0] triple_memory [TRIPLE_DEPTH];

  int     drain_first [DRAIN_DEPTH];
  int     drain_count [DRAIN_DEPTH];
  int     drain_block [DRAIN_DEPTH];
  int     drain_seq   [DRAIN_DEPTH];
  int     drain_head          = 0;
  int     drain_tail          = 0;
  int     drain_taken         = 0;
  int     drain_mismatches    = 0;
  int     ready_mode          = 0;
  bit     drain_abandon       = 1'b0;
  bit     core_reset_check    = 1'b0;
  longint last_handshake_edge = 0;
  longint drain_end_edge      = 0;
  bit     drain_opened        = 1'b0;
  int     ready_left          = 0;
  bit     ready_stalled       = 1'b0;
  int     figure_window [16]  = '{default: -1};
  int     stray_beats         = 0;

  task automatic take_beat();
    int          entry;
    int          offset;
    int          valid_slots;
    bit          gap;
    bit          expect_start;
    bit          expect_end;
    bit          expect_tti_end;
    logic [15:0] slot;
    logic [15:0] expected;

    // Beats of an unexpected drain are reported once and counted
    if (drain_head == drain_tail) begin
      if (stray_beats == 0) begin
        fail($sformatf("tdec beat with no TTI draining: data %h", tdec_data));
      end
      stray_beats = stray_beats + 1;
      return;
    end
    entry = drain_head % DRAIN_DEPTH;
    offset = drain_taken;

    // Slot layout
    valid_slots = 0;
    gap = 1'b0;
    for (int i = 0; i < SLOTS; i++) begin
      slot = tdec_data[16*i +: 16];
      if (i >= lanes) begin
        if (slot != '0) begin
          fail($sformatf("seq %0d: slot %0d at or above LANES is %h", drain_seq[entry], i, slot));
        end
      end else if (slot[15]) begin
        if (gap) begin
          fail($sformatf("seq %0d: valid slot %0d follows an invalid slot", drain_seq[entry], i));
        end
        valid_slots = valid_slots + 1;
      end else begin
        gap = 1'b1;
        if (slot != '0) begin
          fail($sformatf("seq %0d: invalid slot %0d is %h", drain_seq[entry], i, slot));
        end
      end
    end
    if (valid_slots == 0) begin
      fail($sformatf("seq %0d: tdec beat without a valid slot", drain_seq[entry]));
      return;
    end

    // Triples against the model
    for (int j = 0; j < valid_slots; j++) begin
      if (offset + j >= drain_count[entry]) begin
        fail($sformatf("seq %0d: triple %0d beyond the %0d expected", drain_seq[entry],
                       offset + j, drain_count[entry]));
        break;
      end
      slot = tdec_data[16*j +: 16];
      expected = triple_memory[drain_first[entry] + offset + j];
      if (slot[14:0] != expected[14:0]) begin
        if (drain_mismatches == 0) begin
          fail($sformatf("seq %0d: triple %0d of %0d is %s, expected %s", drain_seq[entry],
                         offset + j, drain_count[entry], triple_text(slot),
                         triple_text(expected)));
        end
        drain_mismatches = drain_mismatches + 1;
      end
    end

    // Block and TTI flags
    expect_start = (offset % drain_block[entry]) == 0;
    expect_end = ((offset + valid_slots) % drain_block[entry]) == 0;
    expect_tti_end = (offset + valid_slots) >= drain_count[entry];
    if ((offset / drain_block[entry]) != ((offset + valid_slots - 1) / drain_block[entry])) begin
      fail($sformatf("seq %0d: beat at triple %0d holds two code blocks", drain_seq[entry],
                     offset));
    end
    if (tdec_block_start != expect_start || tdec_block_end != expect_end ||
        tdec_tti_end != expect_tti_end) begin
      fail($sformatf("seq %0d: beat at triple %0d has start, end, tti_end %b%b%b, expected %b%b%b",
                     drain_seq[entry], offset, tdec_block_start, tdec_block_end, tdec_tti_end,
                     expect_start, expect_end, expect_tti_end));
    end

    // Progress
    drain_taken = offset + valid_slots;
    last_handshake_edge = core_edges + 1;
    if (drain_taken >= drain_count[entry]) begin
      if (drain_mismatches > 0) begin
        fail($sformatf("seq %0d: %0d triples differ from the model", drain_seq[entry],
                       drain_mismatches));
      end
      drain_end_edge = core_edges + 1;
      drain_head = drain_head + 1;
      drain_opened = 1'b0;
      drain_taken = 0;
      drain_mismatches = 0;
    end
  endtask

  // Ready is driven on the falling edge, so a handshake seen there completes on the next rising
  // edge.
  initial begin
    logic [95:0] held_data;
    logic [2:0]  held_flags;
    bit          held;
    held = 1'b0;
    held_data = '0;
    held_flags = '0;
    forever begin
      @(negedge clk_core);

      // Drains lost to a core reset
      if (drain_abandon) begin
        drain_head = drain_tail;
        drain_taken = 0;
        drain_mismatches = 0;
        drain_opened = 1'b0;
        drain_abandon = 1'b0;
      end

      // Ready pattern
      case (ready_mode)
        0:       tdec_ready = 1'b1;
        1:       tdec_ready = 1'($urandom);
        3: begin
          if (ready_left == 0) begin
            ready_stalled = !ready_stalled;
            ready_left = ready_stalled ? $urandom_range(STALL_LEAST, STALL_MOST)
                                       : $urandom_range(1, BURST_MOST);
          end
          ready_left = ready_left - 1;
          tdec_ready = !ready_stalled;
        end
        default: tdec_ready = 1'b0;
      endcase

      // Output checks
      if (!rst_core_n) begin
        if (core_reset_check && tdec_valid) begin
          fail("tdec_valid high while rst_core_n is asserted");
        end
        held = 1'b0;
      end else begin
        if (held) begin
          if (!tdec_valid) begin
            fail("tdec_valid withdrawn before tdec_ready");
          end else if (tdec_data != held_data ||
                       {tdec_block_start, tdec_block_end, tdec_tti_end} != held_flags) begin
            fail($sformatf("tdec beat changed while stalled: %h became %h", held_data, tdec_data));
          end
        end

        // Cycles from the last beat to the first tdec_valid of a drain bound its first-triple figure
        if (tdec_valid && !drain_opened && drain_head != drain_tail) begin
          drain_opened = 1'b1;
          figure_window[drain_seq[drain_head % DRAIN_DEPTH] % 16] = int'(core_edges - last_beat_edge);
        end

        held = tdec_valid && !tdec_ready;
        held_data = tdec_data;
        held_flags = {tdec_block_start, tdec_block_end, tdec_tti_end};
        if (tdec_valid && tdec_ready) begin
          take_beat();
        end
      end
    end
  end

  // ==========================================================================
  // Soft-value range on the link
  // ==========================================================================

  function automatic bit soft_values_in_range(input logic [95:0] data);
    for (int i = 0; i < SLOTS; i++) begin
      for (int field = 0; field < 3; field++) begin
        if (data[16*i + 15] && $signed(data[16*i + 5*field +: 5]) < -15) begin
          return 1'b0;
        end
      end
    end
    return 1'b1;
  endfunction

  soft_range: assert property (@(posedge clk_core) disable iff (!rst_core_n)
                               tdec_valid && tdec_ready |-> soft_values_in_range(tdec_data))
    else fail($sformatf("soft value of -16 sent on the tdec link: %h", $sampled(tdec_data)));

  // ==========================================================================
  // ERROR responses
  // ==========================================================================

  // Checked in every cycle, so that a response cut short around a reset of either domain is seen
  // even where no bench transfer waits for it.
  error_first: assert property (@(posedge hclk) disable iff (!hresetn)
                                hresp && !hreadyout |=> hresp && hreadyout)
    else fail("ERROR response without its second cycle");

  error_last: assert property (@(posedge hclk) disable iff (!hresetn)
                               hresp && hreadyout |-> $past(hresp && !hreadyout))
    else fail("one-cycle ERROR response (hresp and hreadyout both 1 without a first cycle)");

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================

  // The host drives on the falling edge of hclk and reads the registered outputs there.
  bit     irq_enable_shadow = 1'b0;
  longint address_edge      = 0;
  int     last_waits        = 0;
  int     irq_quiet_ticks   = 0;
  bit     bus_checks        = 1'b0;

  task automatic bus_idle();
    hsel = 1'($urandom);
    htrans = HTRANS_IDLE;
    haddr = 12'($urandom);
    hwrite = 1'($urandom);
    hsize = 3'($urandom);
    hwdata = $urandom;
  endtask

  task automatic tick();
    @(negedge hclk);
    irq_quiet_ticks = irq_quiet_ticks + 1;
    if (bus_checks && hresetn) begin
      if (!hreadyout || hresp) begin
        fail($sformatf("idle bus answered hreadyout %b hresp %b", hreadyout, hresp));
      end
      if (irq && !irq_enable_shadow && irq_quiet_ticks > 4) begin
        fail("irq high while the completion interrupt is disabled");
      end
    end
    if (!hresetn && irq_quiet_ticks > 1 && (irq || !hreadyout || hresp)) begin
      fail($sformatf("hresetn asserted, but irq %b hreadyout %b hresp %b", irq, hreadyout, hresp));
    end
  endtask

  task automatic ticks(input int count);
    for (int i = 0; i < count; i++) begin
      tick();
    end
  endtask

  // The address phase is presented at the current falling edge and is taken at the next rising
  // edge. The task returns at the falling edge of the last data-phase cycle, so a following
  // transfer overlaps it as AHB pipelining allows.
  task automatic transfer(input logic [11:0] address, input bit write, input logic [2:0] size,
                          input logic [31:0] data, output logic [31:0] read_data,
                          output bit error);
    int  waited;
    int  limit;
    bit  error_started;
    if (!hreadyout) begin
      fail($sformatf("hreadyout low at the address phase of %03h", address));
    end
    hsel = 1'b1;
    htrans = HTRANS_NONSEQ;
    haddr = address;
    hwrite = write;
    hsize = size;
    address_edge = hclk_edges + 1;

    // Data phase
    @(negedge hclk);
    bus_idle();
    hwdata = write ? data : $urandom;
    waited = 0;
    error_started = 1'b0;
    while (!hreadyout) begin
      if (hresp) begin
        error_started = 1'b1;
      end else if (error_started) begin
        fail($sformatf("ERROR response to %03h dropped hresp in its first cycle", address));
      end else begin
        waited = waited + 1;
      end
      if (waited > RESPONSE_TICKS) begin
        fatal($sformatf("hreadyout held low for %0d cycles at %03h", waited, address));
      end
      @(negedge hclk);
    end
    if (hresp && !error_started) begin
      fail($sformatf("one-cycle ERROR response to %03h", address));
    end
    if (error_started && !hresp) begin
      fail($sformatf("ERROR response to %03h ended with OKAY", address));
    end
    read_data = hrdata;
    error = hresp;
    last_waits = waited;

    // Wait states
    limit = (address == ADDR_TTI_COUNT || (address >= ADDR_PROC_CFG && address < 12'h060))
            ? CORE_WAITS : HCLK_WAITS;
    if (waited > limit) begin
      fail($sformatf("transfer to %03h took %0d wait states", address, waited));
    end
    if (write && address == ADDR_IRQ_ENABLE && !hresp) begin
      irq_enable_shadow = data[0];
      irq_quiet_ticks = 0;
    end
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data,
                                input bit expect_error);
    logic [31:0] read_data;
    bit          error;
    transfer(address, 1'b1, HSIZE_WORD, data, read_data, error);
    if (error != expect_error) begin
      fail($sformatf("write %03h = %08h answered %s, expected %s", address, data,
                     error ? "ERROR" : "OKAY", expect_error ? "ERROR" : "OKAY"));
    end
    tick();
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] read_data,
                               output bit error);
    transfer(address, 1'b0, HSIZE_WORD, 32'h0, read_data, error);
    tick();
  endtask

  task automatic check_register(input logic [11:0] address, input logic [31:0] expected,
                                input logic [31:0] mask, input bit expect_error);
    logic [31:0] read_data;
    bit          error;
    read_register(address, read_data, error);
    if (error != expect_error) begin
      fail($sformatf("read %03h answered %s, expected %s", address, error ? "ERROR" : "OKAY",
                     expect_error ? "ERROR" : "OKAY"));
    end else if (!error && (read_data & mask) != (expected & mask)) begin
      fail($sformatf("read %03h = %08h, expected %08h under mask %08h", address, read_data,
                     expected, mask));
    end
  endtask

  // ==========================================================================
  // Completions
  // ==========================================================================

  int expect_result [EXPECT_DEPTH];
  int expect_tag    [EXPECT_DEPTH];
  int expect_proc   [EXPECT_DEPTH];
  int expect_seq    [EXPECT_DEPTH];
  bit expect_open   [EXPECT_DEPTH];
  int expect_total  = 0;
  int expect_waiting = 0;

  function automatic bit field_matches(input int expected, input int value);
    return expected < 0 || expected == value;
  endfunction

  task automatic take_completion(input logic [31:0] word);
    int  result;
    int  tag;
    int  process;
    int  seq;
    bit  matched;
    result = int'(word[3:0]);
    tag = int'(word[7:4]);
    process = int'(word[10:8]);
    seq = int'(word[15:12]);
    if (word[30:24] != '0 || word[11] != 1'b0) begin
      fail($sformatf("completion %08h has reserved bits set", word));
    end
    matched = 1'b0;
    for (int i = 0; i < expect_total; i++) begin
      if (!matched && expect_open[i] && field_matches(expect_result[i], result) &&
          field_matches(expect_tag[i], tag) && field_matches(expect_proc[i], process) &&
          field_matches(expect_seq[i], seq)) begin
        expect_open[i] = 1'b0;
        expect_waiting = expect_waiting - 1;
        matched = 1'b1;
      end
    end

    // A report for an awaited seq with other fields counts as that seq's report
    for (int i = 0; i < expect_total; i++) begin
      if (!matched && expect_open[i] && expect_seq[i] == seq) begin
        fail($sformatf("seq %0d reported result %0d tag %0d process %0d figure %0d, expected %0d %0d %0d",
                       seq, result, tag, process, int'(word[23:16]), expect_result[i], expect_tag[i],
                       expect_proc[i]));
        expect_open[i] = 1'b0;
        expect_waiting = expect_waiting - 1;
        matched = 1'b1;
      end
    end
    if (!matched) begin
      fail($sformatf("unexpected completion %08h: result %0d tag %0d process %0d seq %0d", word,
                     result, tag, process, seq));
    end
    if (result == 0) begin
      check_first_triple(seq, int'(word[23:16]));
    end
  endtask

  // The lower bound is five cycles, not the six of a line's path, because a leading position
  // with no LLR needs only its IR word (read with the first line, ready four cycles later).
  // Reception ends only once the last beat is written, so the first TTI-buffer read waits for
  // that write. Counted up to where the figure starts, the path is one clk_dmd edge into the
  // intake FIFO, three pointer synchronizer stages, the pop, the six-stage read-modify-write, the
  // end of reception, four cycles to drain_start, the request and two cycles to the macro.
  task automatic check_first_triple(input int seq, input int figure);
    int window;
    window = figure_window[seq];
    figure_window[seq] = -1;
    $display("seq %0d: first triple after %0d cycles, first tdec_valid %0d cycles after the last beat",
             seq, figure, window);
    if (figure > first_triple_max) begin
      first_triple_max = figure;
    end
    if (window < 0) begin
      fail($sformatf("seq %0d: DONE reported for a drain that never reached tdec_valid", seq));
    end else if (figure < TRIPLE_LEAST || figure > window) begin
      fail($sformatf("seq %0d: first-triple figure %0d outside %0d to %0d cycles", seq, figure,
                     TRIPLE_LEAST, window));
    end else if (window - figure < READ_LEAST) begin
      fail($sformatf("seq %0d: first TTI-buffer read %0d cycles after the last beat, below %0d",
                     seq, window - figure, READ_LEAST));
    end
    if (figure > TRIPLE_LIMIT) begin
      fail($sformatf("seq %0d: first-triple figure %0d over the limit of %0d cycles", seq, figure,
                     TRIPLE_LIMIT));
    end
  endtask

  task automatic collect();
    logic [31:0] word;
    bit          error;
    int          waited;
    waited = 0;
    while (expect_waiting > 0) begin

      // Interrupt or polling
      if (irq_enable_shadow) begin
        while (!irq && waited < WAIT_TICKS) begin
          tick();
          waited = waited + 1;
        end
        if (!irq) begin
          fatal($sformatf("no interrupt while %0d completions are awaited", expect_waiting));
        end
      end

      read_register(ADDR_COMPLETION, word, error);
      if (error) begin
        fail("COMPLETION read answered ERROR");
      end else if (word[31]) begin
        take_completion(word);
      end else begin
        ticks(16);
        waited = waited + 16;
      end
      if (waited > WAIT_TICKS) begin
        for (int i = 0; i < expect_total; i++) begin
          if (expect_open[i]) begin
            fail($sformatf("completion never came: result %0d tag %0d process %0d seq %0d",
                           expect_result[i], expect_tag[i], expect_proc[i], expect_seq[i]));
          end
        end
        fatal("completion wait timed out");
      end
    end
    expect_total = 0;

    // Queue empty afterwards
    check_register(ADDR_COMPLETION, 32'h0, 32'hFFFF_FFFF, 1'b0);
    check_register(ADDR_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, 1'b0);
    check_register(ADDR_STATUS, 32'h0, 32'h0000_0002, 1'b0);
    if (irq_enable_shadow) begin
      ticks(4);
      if (irq) begin
        fail("irq still high after the completion queue was emptied");
      end
    end
  endtask

  task automatic add_expectation(input int result, input int tag, input int process, input int seq);
    if (expect_total >= EXPECT_DEPTH) begin
      fatal("too many awaited completions");
    end
    expect_result[expect_total] = result;
    expect_tag[expect_total] = tag;
    expect_proc[expect_total] = process;
    expect_seq[expect_total] = seq;
    expect_open[expect_total] = 1'b1;
    expect_total = expect_total + 1;
    expect_waiting = expect_waiting + 1;
  endtask

  // ==========================================================================
  // Waits
  // ==========================================================================

  task automatic wait_beats(input int count);
    int waited;
    int seen;
    waited = 0;
    seen = stream_sent;
    while (stream_armed || (stream_active && stream_sent < count)) begin
      tick();
      waited = waited + 1;
      if (stream_sent != seen) begin
        seen = stream_sent;
        waited = 0;
      end
      if (waited > BEAT_TICKS) begin
        fatal($sformatf("beat stream stuck at %0d of %0d", stream_sent, count));
      end
    end
  endtask

  task automatic wait_drained();
    longint last_seen;
    last_seen = core_edges;
    while (drain_head != drain_tail) begin
      tick();
      if (stream_active || stream_armed || last_handshake_edge > last_seen) begin
        last_seen = core_edges;
      end
      if (core_edges - last_seen > STALL_CYCLES) begin
        fatal($sformatf("drain of seq %0d stalled at triple %0d of %0d",
                        drain_seq[drain_head % DRAIN_DEPTH], drain_taken,
                        drain_count[drain_head % DRAIN_DEPTH]));
      end
    end
  endtask

  task automatic wait_triples(input int count);
    int waited;
    waited = 0;
    while (drain_head != drain_tail && drain_taken < count) begin
      tick();
      waited = waited + 1;
      if (waited > WAIT_TICKS) begin
        fatal($sformatf("drain stuck at triple %0d while waiting for %0d", drain_taken, count));
      end
    end
  endtask

  // Fills the descriptor queue with copies of one word. The first refusal may come early,
  // because the writer sees the reader's pointer late, so the queue is topped up twice more.
  task automatic fill_descriptors(input logic [11:0] address, input logic [31:0] data,
                                  input int least, input int most);
    logic [31:0] read_data;
    bit          error;
    int          accepted;
    accepted = 0;
    for (int round = 0; round < 3; round++) begin
      error = 1'b0;
      while (!error && accepted <= most) begin
        transfer(address, 1'b1, HSIZE_WORD, data, read_data, error);
        tick();
        if (!error) begin
          accepted = accepted + 1;
        end
      end
      ticks(100);
    end
    transfer(address, 1'b1, HSIZE_WORD, data, read_data, error);
    tick();
    if (!error) begin
      fail("descriptor write accepted after the queue had settled full");
    end
    check_register(ADDR_STATUS, 32'h0000_0020, 32'h0000_0020, 1'b0);
    if (accepted < least || accepted > most) begin
      fail($sformatf("descriptor queue took %0d words, expected %0d to %0d", accepted, least,
                     most));
    end
    $display("descriptor queue took %0d words", accepted);
  endtask

  // A write with hsel low must leave every register as it was.
  task automatic ghost_write(input logic [11:0] address, input logic [31:0] data);
    hsel = 1'b0;
    htrans = HTRANS_NONSEQ;
    haddr = address;
    hwrite = 1'b1;
    hsize = HSIZE_WORD;
    tick();
    bus_idle();
    hwdata = data;
    tick();
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value);
    logic [31:0] read_data;
    bit          error;
    int          waited;
    waited = 0;
    read_register(ADDR_STATUS, read_data, error);
    while ((read_data & mask) != value) begin
      ticks(8);
      waited = waited + 1;
      if (waited > WAIT_TICKS / 8) begin
        fatal($sformatf("STATUS stuck at %08h, waiting for %08h under %08h", read_data, value,
                        mask));
      end
      read_register(ADDR_STATUS, read_data, error);
    end
  endtask

  // ==========================================================================
  // Case script
  // ==========================================================================

  int    script;
  string command;

  function automatic int scan_ints(input int count, output int values [8]);
    int read;
    read = 0;
    for (int i = 0; i < count; i++) begin
      read = read + $fscanf(script, "%d", values[i]);
    end
    return read;
  endfunction

  task automatic run_script();
    int          values [8];
    logic [31:0] hex [4];
    int          read;
    string       rest;
    int          line;
    line = 0;
    forever begin
      read = $fscanf(script, "%s", command);
      if (read != 1) begin
        fatal("case script ended without an end line");
      end
      line = line + 1;

      if (command.substr(0, 0) == "#") begin
        read = $fgets(rest, script);
      end else if (command == "timeout") begin
        read = scan_ints(1, values);
        deadline_us = $realtime / 1000.0 + real'(values[0]);
      end else if (command == "ready") begin
        read = scan_ints(1, values);
        ready_mode = values[0];
      end else if (command == "idle") begin
        read = scan_ints(1, values);
        ticks(values[0]);
      end else if (command == "write") begin
        read = $fscanf(script, "%h %h %h", hex[0], hex[1], hex[2]);
        write_register(hex[0][11:0], hex[1], hex[2][0]);
      end else if (command == "read") begin
        read = $fscanf(script, "%h %h %h %h", hex[0], hex[1], hex[2], hex[3]);
        check_register(hex[0][11:0], hex[1], hex[2], hex[3][0]);
      end else if (command == "access") begin
        read = $fscanf(script, "%h %h %h %h", hex[0], hex[1], hex[2], hex[3]);
        odd_access(hex[0][11:0], hex[1][2:0], hex[2][0], hex[3][0]);
      end else if (command == "config") begin
        read = scan_ints(3, values);
        write_register(ADDR_PROC_CFG + 12'(4 * values[0]),
                       {5'b0, 15'(values[2]), 12'(values[1])}, 1'b0);
      end else if (command == "part1") begin
        read = scan_ints(4, values);
        write_register(ADDR_PART1, {24'b0, 3'(values[2]), 1'(values[1]), 4'(values[0])},
                       1'(values[3]));
      end else if (command == "part2") begin
        read = scan_ints(8, values);
        write_register(ADDR_PART2, {3'b0, 4'(values[6]), 13'(values[5]), 1'(values[4]),
                                    1'(values[3]), 3'(values[2]), 3'(values[1]), 4'(values[0])},
                       1'(values[7]));
      end else if (command == "send") begin
        read = scan_ints(5, values);
        if (stream_armed || stream_active) begin
          fatal($sformatf("script line %0d: a beat stream is still running", line));
        end
        stream_first = values[0];
        stream_count = values[1];
        stream_pace = values[2];
        stream_tti_start = values[3] != 0;
        stream_delay = values[4];
        stream_armed = 1'b1;
      end else if (command == "wait_beats") begin
        read = scan_ints(1, values);
        wait_beats(values[0]);
      end else if (command == "wait_sent") begin
        wait_beats(32'h7FFF_FFFF);
      end else if (command == "drain") begin
        read = scan_ints(4, values);
        if (drain_tail - drain_head >= DRAIN_DEPTH) begin
          fatal("too many awaited drains");
        end
        drain_first[drain_tail % DRAIN_DEPTH] = values[0];
        drain_count[drain_tail % DRAIN_DEPTH] = values[1];
        drain_block[drain_tail % DRAIN_DEPTH] = values[2];
        drain_seq[drain_tail % DRAIN_DEPTH] = values[3];
        drain_tail = drain_tail + 1;
      end else if (command == "wait_drained") begin
        wait_drained();
      end else if (command == "wait_triples") begin
        read = scan_ints(1, values);
        wait_triples(values[0]);
      end else if (command == "expect") begin
        read = scan_ints(4, values);
        add_expectation(values[0], values[1], values[2], values[3]);
      end else if (command == "collect") begin
        collect();
      end else if (command == "fill") begin
        read = $fscanf(script, "%h %h %d %d", hex[0], hex[1], values[0], values[1]);
        fill_descriptors(hex[0][11:0], hex[1], values[0], values[1]);
      end else if (command == "ghost") begin
        read = $fscanf(script, "%h %h", hex[0], hex[1]);
        ghost_write(hex[0][11:0], hex[1]);
      end else if (command == "wait_status") begin
        read = $fscanf(script, "%h %h", hex[0], hex[1]);
        wait_status(hex[0], hex[1]);
      end else if (command == "core_reset") begin
        read = scan_ints(1, values);
        core_reset(values[0]);
      end else if (command == "core_release") begin
        read = $fscanf(script, "%h %h %h", hex[0], hex[1], hex[2]);
        core_release(hex[0][11:0], hex[1], hex[2]);
      end else if (command == "dmd_reset") begin
        read = scan_ints(1, values);
        dmd_reset(values[0]);
      end else if (command == "dmd_release") begin
        dmd_release();
      end else if (command == "ahb_reset") begin
        read = scan_ints(1, values);
        ahb_reset(values[0]);
      end else if (command == "ahb_release") begin
        read = $fscanf(script, "%h %h %h %h", hex[0], hex[1], hex[2], hex[3]);
        ahb_release(hex[0][0], hex[1][11:0], hex[2], hex[3]);
      end else if (command == "handshake_reset") begin
        read = $fscanf(script, "%d %d %h %d %h %d %h %d %h %d", values[0], values[1], hex[0],
                       values[2], hex[1], values[3], hex[2], values[4], hex[3], values[5]);
        handshake_reset(values[0], values[1], hex[0][11:0], values[2] != 0, hex[1], values[3],
                        hex[2][11:0], values[4] != 0, hex[3], values[5] != 0);
      end else if (command == "read_either") begin
        read = $fscanf(script, "%h %h %h", hex[0], hex[1], hex[2]);
        read_either(hex[0][11:0], hex[1], hex[2]);
      end else if (command == "figure_drain") begin
        figure_drain();
      end else if (command == "end") begin
        break;
      end else begin
        fatal($sformatf("script line %0d: unknown command %s", line, command));
      end
    end
  endtask

  // ==========================================================================
  // Refused transfers
  // ==========================================================================

  task automatic odd_access(input logic [11:0] address, input logic [2:0] size, input bit write,
                            input bit expect_error);
    logic [31:0] read_data;
    bit          error;
    transfer(address, write, size, $urandom, read_data, error);
    tick();
    if (error != expect_error) begin
      fail($sformatf("%s of %03h with hsize %0d answered %s", write ? "write" : "read", address,
                     size, error ? "ERROR" : "OKAY"));
    end
  endtask

  // ==========================================================================
  // Resets in mid-traffic
  // ==========================================================================

  // Core reset: asserted at an arbitrary point of the cycle and held while the AHB side is probed.
  task automatic core_reset(input int hold);
    #7.3;
    rst_core_n = 1'b0;
    drain_abandon = 1'b1;
    tick();
    core_reset_check = 1'b1;
    ticks(4);
    check_register(ADDR_STATUS, 32'h0000_0021, 32'hFFFF_FFFD, 1'b0);
    check_register(ADDR_TTI_COUNT, 32'h0, 32'h0, 1'b1);
    if (last_waits != 0) begin
      fail("core register refused after wait states while the core is in reset");
    end
    write_register(ADDR_PROC_CFG, 32'h0000_0000, 1'b1);
    write_register(ADDR_PART1, 32'h0000_0030, 1'b1);
    write_register(ADDR_PART2, 32'h0000_0030, 1'b1);
    ticks(hold);
  endtask

  // The release is placed on a clk_core edge in the high phase of hclk, so the next falling edge
  // of hclk comes before its first rising edge. A core register read is then taken at the first
  // hclk edge, where it is refused, and a second one at the third, where it must be answered.
  task automatic core_release(input logic [11:0] address, input logic [31:0] expected,
                              input logic [31:0] mask);
    logic [31:0] read_data;
    bit          error;
    longint      release_edge;
    do begin
      @(posedge clk_core);
    end while (!hclk);
    #0.2;
    rst_core_n = 1'b1;
    core_reset_check = 1'b0;
    release_edge = hclk_edges;
    @(negedge hclk);

    // First edge, refused
    transfer(address, 1'b0, HSIZE_WORD, 32'h0, read_data, error);
    if (!error || last_waits != 0) begin
      fail($sformatf("core register %03h at hclk edge %0d after the core reset: %0d waits, %s",
                     address, address_edge - release_edge, last_waits, error ? "ERROR" : "OKAY"));
    end

    // Third edge, answered
    transfer(address, 1'b0, HSIZE_WORD, 32'h0, read_data, error);
    if (address_edge - release_edge != 3) begin
      fail($sformatf("second read after the core reset taken at hclk edge %0d, not 3",
                     address_edge - release_edge));
    end
    if (error) begin
      fail($sformatf("core register %03h refused at hclk edge %0d after the core reset", address,
                     address_edge - release_edge));
    end else if ((read_data & mask) != (expected & mask)) begin
      fail($sformatf("first read of %03h after the core reset = %08h, expected %08h", address,
                     read_data, expected));
    end
    tick();
    check_register(ADDR_STATUS, 32'h0, 32'h0000_0001, 1'b0);
  endtask

  task automatic dmd_reset(input int hold);
    #7.3;
    rst_dmd_n = 1'b0;
    stream_cut = stream_active;
    ticks(hold);
  endtask

  // An armed beat stream starts on the falling edge after the release, so its first beat meets
  // the first clk_dmd edge after rst_dmd_n rises.
  task automatic dmd_release();
    @(posedge clk_dmd);
    #0.2;
    rst_dmd_n = 1'b1;
    @(negedge hclk);
  endtask

  task automatic ahb_reset(input int hold);
    #7.3;
    hresetn = 1'b0;
    irq_enable_shadow = 1'b0;
    irq_quiet_ticks = 0;
    ticks(hold);
  endtask

  // The first transfer is presented in the cycle that follows the release, so the first hclk edge
  // after hresetn rises takes it. A core register read follows at the second edge, where
  // core_in_reset still refuses it.
  task automatic ahb_release(input bit write, input logic [11:0] address, input logic [31:0] data,
                             input logic [31:0] mask);
    logic [31:0] read_data;
    bit          error;
    longint      release_edge;
    @(posedge hclk);
    #0.2;
    hresetn = 1'b1;
    release_edge = hclk_edges;
    @(negedge hclk);

    // First edge
    transfer(address, write, HSIZE_WORD, data, read_data, error);
    if (error) begin
      fail($sformatf("transfer to %03h in the first cycle after hresetn answered ERROR", address));
    end else if (!write && (read_data & mask) != (data & mask)) begin
      fail($sformatf("read of %03h in the first cycle after hresetn = %08h, expected %08h",
                     address, read_data, data));
    end

    // Second edge
    transfer(ADDR_TTI_COUNT, 1'b0, HSIZE_WORD, 32'h0, read_data, error);
    if (address_edge - release_edge == 2 && (!error || last_waits != 0)) begin
      fail($sformatf("core register at the second hclk edge after hresetn: %0d waits, %s",
                     last_waits, error ? "ERROR" : "OKAY"));
    end
    tick();
  endtask

  // ==========================================================================
  // Resets during a core register handshake
  // ==========================================================================

  localparam int RESPONSE_OKAY   = 0;
  localparam int RESPONSE_ERROR  = 1;
  localparam int RESPONSE_EITHER = 2;

  // A core register transfer with hresetn (kind 0) or rst_core_n (kind 1) asserted delay_ps after
  // the edge that ends its address phase. A transfer that hresetn cuts off is not judged, and an
  // OKAY read must return the expected word whatever the reset. The reset is held for RESET_TICKS
  // hclk cycles, and a transfer follows in the first cycle after its release.
  task automatic handshake_reset(input int kind, input int delay_ps, input logic [11:0] address,
                                 input bit write, input logic [31:0] data, input int response,
                                 input logic [11:0] first_address, input bit first_write,
                                 input logic [31:0] first_data, input bit first_error);
    logic [31:0] read_data;
    bit          error;
    bit          error_started;
    int          waited;
    longint      release_edge;

    // Address phase
    if (!hreadyout) begin
      fail($sformatf("hreadyout low at the address phase of %03h", address));
    end
    hsel = 1'b1;
    htrans = HTRANS_NONSEQ;
    haddr = address;
    hwrite = write;
    hsize = HSIZE_WORD;
    @(posedge hclk);
    fork
      begin
        #(real'(delay_ps) / 1000.0);
        if (kind == 0) begin
          hresetn = 1'b0;
          irq_enable_shadow = 1'b0;
          irq_quiet_ticks = 0;
        end else begin
          rst_core_n = 1'b0;
        end
      end
    join_none

    // Data phase
    @(negedge hclk);
    bus_idle();
    hwdata = write ? data : $urandom;
    waited = 0;
    error_started = 1'b0;
    while (hresetn && !hreadyout) begin
      if (hresp) begin
        error_started = 1'b1;
      end else begin
        waited = waited + 1;
      end
      if (waited > RESPONSE_TICKS) begin
        fatal($sformatf("hreadyout held low for %0d cycles at %03h", waited, address));
      end
      @(negedge hclk);
    end

    // Response, unless hresetn cut the transfer off
    if (hresetn) begin
      error = hresp;
      read_data = hrdata;
      if (error && !error_started) begin
        fail($sformatf("one-cycle ERROR response to %03h, reset %0d ps after its address phase",
                       address, delay_ps));
      end
      if ((response == RESPONSE_OKAY && error) || (response == RESPONSE_ERROR && !error)) begin
        fail($sformatf("%s of %03h answered %s with %s asserted %0d ps after its address phase",
                       write ? "write" : "read", address, error ? "ERROR" : "OKAY",
                       kind == 0 ? "hresetn" : "rst_core_n", delay_ps));
      end else if (!write && !error && read_data != data) begin
        fail($sformatf("read of %03h = %08h with OKAY, expected %08h, %s asserted %0d ps after its address phase",
                       address, read_data, data, kind == 0 ? "hresetn" : "rst_core_n", delay_ps));
      end
    end

    // Reset held, then released on its own clock
    if (kind == 0) begin
      wait (!hresetn);
    end else begin
      wait (!rst_core_n);
    end
    ticks(RESET_TICKS);
    if (kind == 0) begin
      @(posedge hclk);
      #0.2;
      hresetn = 1'b1;
    end else begin

      // On a clk_core edge at least 0.2 ns before a falling edge of hclk, so that the next rising
      // edge of hclk is the first after the release
      forever begin
        @(posedge clk_core);
        if (hclk) begin
          #0.2;
          if (hclk) begin
            break;
          end
        end
      end
      rst_core_n = 1'b1;
    end
    release_edge = hclk_edges;
    @(negedge hclk);

    // Transfer in the first cycle after the release
    transfer(first_address, first_write, HSIZE_WORD, first_data, read_data, error);
    if (address_edge - release_edge != 1) begin
      fail($sformatf("transfer after %s taken at hclk edge %0d, not 1",
                     kind == 0 ? "hresetn" : "rst_core_n", address_edge - release_edge));
    end
    if (error != first_error) begin
      fail($sformatf("%s of %03h in the first cycle after %s answered %s", first_write ? "write" : "read",
                     first_address, kind == 0 ? "hresetn" : "rst_core_n", error ? "ERROR" : "OKAY"));
    end else if (!first_write && !error && read_data != first_data) begin
      fail($sformatf("read of %03h in the first cycle after %s = %08h, expected %08h", first_address,
                     kind == 0 ? "hresetn" : "rst_core_n", read_data, first_data));
    end
    tick();
  endtask

  // A register that a cut-off write may or may not have changed
  task automatic read_either(input logic [11:0] address, input logic [31:0] old_word,
                             input logic [31:0] new_word);
    logic [31:0] read_data;
    bit          error;
    read_register(address, read_data, error);
    if (error) begin
      fail($sformatf("read %03h answered ERROR", address));
    end else if (read_data != old_word && read_data != new_word) begin
      fail($sformatf("read %03h = %08h, neither the old %08h nor the new %08h", address, read_data,
                     old_word, new_word));
    end
  endtask

  // ==========================================================================
  // Figures
  // ==========================================================================

  // The limit holds for a 7,298-bit block drained with tdec_ready high.
  task automatic figure_drain();
    longint cycles;
    cycles = drain_end_edge - last_beat_edge;
    if (last_beat_edge == 0 || drain_end_edge <= last_beat_edge) begin
      fail("no drain ended after the last beat");
    end else begin
      $display("FIGURE drain_cycles %0d", cycles);
      if (cycles > DRAIN_BLOCK / lanes + DRAIN_MARGIN) begin
        fail($sformatf("drain took %0d cycles, over the limit of %0d", cycles,
                       DRAIN_BLOCK / lanes + DRAIN_MARGIN));
      end
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  // Each reset is released on its own clock.
  task automatic release_resets();
    @(posedge clk_core);
    #0.2;
    rst_core_n = 1'b1;
    @(posedge clk_dmd);
    #0.2;
    rst_dmd_n = 1'b1;
    @(posedge hclk);
    #0.2;
    hresetn = 1'b1;
    @(negedge hclk);
    ticks(8);
    bus_checks = 1'b1;
  endtask

  // All three resets between two cases of one run, with the bench's own state cleared
  task automatic restart();
    bus_checks = 1'b0;
    bus_idle();
    hsel = 1'b0;
    @(negedge hclk);
    hresetn = 1'b0;
    rst_core_n = 1'b0;
    rst_dmd_n = 1'b0;
    irq_enable_shadow = 1'b0;
    irq_quiet_ticks = 0;
    core_reset_check = 1'b0;

    // Demodulator
    stream_armed = 1'b0;
    stream_active = 1'b0;
    stream_cut = 1'b0;
    stream_sent = 0;
    last_beat_edge = 0;
    history_index = 0;
    for (int i = 0; i < WINDOW_BEATS; i++) begin
      beat_history[i] = -1000;
    end

    // Turbo decoder and completions
    drain_head = 0;
    drain_tail = 0;
    drain_taken = 0;
    drain_mismatches = 0;
    drain_opened = 1'b0;
    drain_end_edge = 0;
    ready_mode = 0;
    ready_left = 0;
    ready_stalled = 1'b0;
    stray_beats = 0;
    expect_total = 0;
    expect_waiting = 0;
    for (int i = 0; i < 16; i++) begin
      figure_window[i] = -1;
    end

    #200.0;
    release_resets();
  endtask

  task automatic load_case(input string cases);
    string directory;
    directory = {cases, "/", test_name, "/"};
    script = $fopen({directory, "script.txt"}, "r");
    if (script == 0) begin
      fatal({"cannot open ", directory, "script.txt"});
    end
    $readmemh({directory, "beats.hex"}, beat_memory);
    $readmemh({directory, "triples.hex"}, triple_memory);
  endtask

  task automatic finish_case();
    ticks(200);
    if (drain_head != drain_tail) begin
      fail($sformatf("%0d awaited drains never ended", drain_tail - drain_head));
    end
    if (expect_waiting > 0) begin
      fail($sformatf("%0d awaited completions never came", expect_waiting));
    end
    if (stray_beats > 1) begin
      $display("%0d tdec beats with no TTI draining in run %s", stray_beats, test_name);
    end
    check_register(ADDR_COMPLETION, 32'h0, 32'hFFFF_FFFF, 1'b0);
    $fclose(script);
  endtask

  // +test names one case, or several separated by commas, which run in turn with all resets
  // applied between them.
  initial begin
    string       tests;
    string       cases;
    string       names [$];
    int          start;
    logic [31:0] identity;
    bit          error;

    if (!$value$plusargs("test=%s", tests)) begin
      tests = "workload";
    end
    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "tests/cases";
    end
    start = 0;
    for (int i = 0; i <= tests.len(); i++) begin
      if (i == tests.len() || tests[i] == ",") begin
        names.push_back(tests.substr(start, i - 1));
        start = i + 1;
      end
    end
    test_name = names[0];
    load_case(cases);
    bus_idle();
    hsel = 1'b0;

    // Reset release
    #200.0;
    release_resets();

    // Identity
    read_register(ADDR_ID, identity, error);
    if (error || identity[31:8] != 24'h4851_01 || identity[7:4] != 4'h0) begin
      fatal($sformatf("ID register reads %08h", identity));
    end
    lanes = int'(identity[3:0]);
    $display("FIGURE lanes %0d", lanes);
    if (lanes < 1 || lanes > SLOTS) begin
      fatal($sformatf("LANES field %0d leaves no slot layout to check", lanes));
    end

    // Cases
    foreach (names[index]) begin
      if (index > 0) begin
        test_name = names[index];
        load_case(cases);
        restart();
      end
      run_script();
      finish_case();
    end

    if (first_triple_max >= 0) begin
      $display("FIGURE first_triple_cycles %0d", first_triple_max);
    end
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL run %s with %0d failures", tests, failures);
    end
    $finish;
  end

endmodule
