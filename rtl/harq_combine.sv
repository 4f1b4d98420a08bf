// ============================================================================
// harq_combine.sv
// IR bank crossbar and HARQ soft combining
// ============================================================================

module harq_combine import harq_pkg::*; (
  input  logic                                 clk,
  input  logic                                 rst_n,

  input  logic                                 start,
  input  logic                                 new_data,
  input  logic [2:0][2:0]                      start_bank,
  input  logic [2:0][ROW_W-1:0]                start_row,
  input  logic [2:0][POS_W-1:0]                npos,

  // issued sums
  input  logic [2:0][LANES-1:0][SUM_W:0]       sum_data,
  input  logic                                 iss_valid,
  input  logic [2:0][2:0]                      iss_take,
  output logic [2:0][3:0]                      ir_ready,

  // IR buffer
  output logic [IR_BANKS-1:0]                  ir_p0_req,
  output logic [IR_BANKS-1:0]                  ir_p0_we,
  output logic [IR_BANKS-1:0][8:0]             ir_p0_addr,
  output logic [IR_BANKS-1:0][31:0]            ir_p0_wdata,
  output logic [IR_BANKS-1:0][3:0]             ir_p0_wmask,
  output logic [IR_BANKS-1:0]                  ir_p1_req,
  output logic [IR_BANKS-1:0][8:0]             ir_p1_addr,
  input  logic [IR_BANKS-1:0][31:0]            ir_p1_rdata,

  // combined values
  output logic                                 cmb_valid,
  output logic [2:0][LANES-1:0][SOFT_W-1:0]    cmb_value,

  output logic                                 busy
);

  // A slot holds one IR word from its read request to its write-back, about
  // nine cycles at full rate. At LANES / 6 words per cycle, 2 * LANES slots
  // cover twelve cycles, which leaves room for bank conflicts.
  localparam int SLOTS   = 1 << $clog2(2 * LANES);
  localparam int SLOT_W  = $clog2(SLOTS);
  localparam int PTR_W   = SLOT_W + 1;
  localparam int VALUES  = 6;
  localparam int WORD_W  = VALUES * SOFT_W;
  localparam int FLIGHT  = 3;
  localparam int READY_W = PTR_W + 3;

  typedef logic [WORD_W-1:0] word_t;

  // ==========================================================================
  // Drain state
  // ==========================================================================

  logic                      running;
  logic                      overwrite;
  logic [2:0]                stream_done;

  // ==========================================================================
  // Word slots
  // ==========================================================================

  word_t                     slot_word [3][SLOTS];

  logic [2:0][PTR_W-1:0]     alloc_ptr;
  logic [2:0][PTR_W-1:0]     fill_ptr;
  logic [2:0][PTR_W-1:0]     head_ptr;
  logic [2:0][PTR_W-1:0]     store_ptr;
  logic [2:0][PTR_W-1:0]     write_ptr;

  logic [2:0][PTR_W-1:0]     allocated;
  logic [2:0][PTR_W-1:0]     head_next;

  always_comb begin
    for (int s = 0; s < 3; s++) begin
      allocated[s]   = alloc_ptr[s] - write_ptr[s];
      head_next[s]   = head_ptr[s] + 1'b1;
    end
  end

  // ==========================================================================
  // Read ahead on port 1
  // ==========================================================================

  logic [2:0][2:0]           read_bank;
  logic [2:0][ROW_W-1:0]     read_row;
  logic [2:0][POS_W-1:0]     read_left;
  logic [2:0]                read_want;
  logic [2:0]                read_grant;

  logic [2:0][FLIGHT-1:0]    flight_valid;
  logic [2:0][FLIGHT-1:0][2:0] flight_bank;

  always_comb begin
    for (int s = 0; s < 3; s++) begin
      read_want[s] = running & (read_left[s] != '0) & (allocated[s] != PTR_W'(SLOTS));
    end

    // Lower stream index wins a bank; the loser keeps asking next cycle
    read_grant[0] = read_want[0];
    read_grant[1] = read_want[1] & ~(read_want[0] & (read_bank[0] == read_bank[1]));
    read_grant[2] = read_want[2] & ~(read_want[0] & (read_bank[0] == read_bank[2]))
                                 & ~(read_want[1] & (read_bank[1] == read_bank[2]));

    ir_p1_req  = '0;
    ir_p1_addr = '0;
    for (int b = 0; b < IR_BANKS; b++) begin
      for (int s = 0; s < 3; s++) begin
        if (read_grant[s] & (read_bank[s] == 3'(b))) begin
          ir_p1_req[b]  = 1'b1;
          ir_p1_addr[b] = read_row[s];
        end
      end
    end
  end

  // Read data crossbar, used in the third cycle after the request
  word_t [2:0] arriving;

  always_comb begin
    for (int s = 0; s < 3; s++) begin
      arriving[s] = ir_p1_rdata[flight_bank[s][FLIGHT-1]][WORD_W-1:0];
    end
  end

  // ==========================================================================
  // Old values of the next positions
  // ==========================================================================

  logic [2:0][2:0]                      position;
  logic [2:0][LANES-1:0][SOFT_W-1:0]    old_value;

  always_comb begin
    for (int s = 0; s < 3; s++) begin
      logic [2*WORD_W-1:0] pair;

      pair = {slot_word[s][head_next[s][SLOT_W-1:0]], slot_word[s][head_ptr[s][SLOT_W-1:0]]};
      for (int i = 0; i < LANES; i++) begin
        old_value[s][i] = pair[SOFT_W*(32'(position[s]) + i) +: SOFT_W];
      end
    end
  end

  // ==========================================================================
  // Readiness
  // ==========================================================================

  // Positions held in the window from the next one; a stream with every word
  // delivered reports the cap, because its later positions do not exist.
  // The count is kept in a register, equal to (fill - head) * 6 - position,
  // so that the issuer's decision starts from flops.
  logic [2:0][READY_W-1:0] held;

  always_comb begin
    for (int s = 0; s < 3; s++) begin
      if ((read_left[s] == '0) & (fill_ptr[s] == alloc_ptr[s])) begin
        ir_ready[s] = 4'd15;
      end else if (held[s] >= READY_W'(15)) begin
        ir_ready[s] = 4'd15;
      end else begin
        ir_ready[s] = held[s][3:0];
      end
    end
  end

  // ==========================================================================
  // Combine pipeline
  // ==========================================================================

  logic [2:0][2:0] take;

  always_comb begin
    for (int s = 0; s < 3; s++) begin
      take[s] = iss_valid ? iss_take[s] : '0;
    end
  end

  // Taken sums and old values
  logic                                 taken_valid;
  logic [2:0][2:0]                      taken_count;
  logic [2:0][LANES-1:0][SUM_W:0]       taken_sum;
  logic [2:0][LANES-1:0][SOFT_W-1:0]    taken_old;

  always_ff @(posedge clk) begin
    taken_sum <= sum_data;
    taken_old <= old_value;
  end

  // Saturating add or overwrite
  logic [2:0][LANES-1:0][SOFT_W-1:0]    combined;

  always_comb begin
    for (int s = 0; s < 3; s++) begin
      for (int i = 0; i < LANES; i++) begin
        logic signed [SUM_W:0]   total;
        logic                    erased;
        logic [SOFT_W-1:0]       result;

        erased = taken_sum[s][i][SUM_W];
        if (overwrite) begin
          total = (SUM_W+1)'($signed(taken_sum[s][i][SUM_W-1:0]));
        end else begin
          total = (SUM_W+1)'($signed(taken_sum[s][i][SUM_W-1:0])) + (SUM_W+1)'($signed(taken_old[s][i]));
        end

        // Saturate to a symmetric range, so that the decoder can negate every value
        if (total > 15) begin
          result = 5'sd15;
        end else if (total < -15) begin
          result = -5'sd15;
        end else begin
          result = total[SOFT_W-1:0];
        end

        if (erased) begin
          result = overwrite ? '0 : taken_old[s][i];
        end

        combined[s][i] = (i < 32'(taken_count[s])) ? result : '0;
      end
    end
  end

  // Combined values and the word assembly they feed
  logic [2:0][2:0]           merge_count;
  logic [2:0]                merge_last;
  logic [2:0][POS_W-1:0]     combine_left;

  always_ff @(posedge clk) begin
    cmb_value <= combined;
  end

  // Word assembly
  word_t [2:0]               assembly;
  logic [2:0][2:0]           assembly_fill;
  logic [2:0]                flush;

  word_t [2:0]               merged_low;
  word_t [2:0]               merged_high;
  logic [2:0]                word_complete;
  logic [2:0][3:0]           merge_end;

  always_comb begin
    for (int s = 0; s < 3; s++) begin
      logic [2*WORD_W-1:0] merged;

      merged = {WORD_W'(0), assembly[s]};
      for (int v = 0; v < 2 * VALUES; v++) begin
        for (int i = 0; i < LANES; i++) begin
          if ((i < 32'(merge_count[s])) & (32'(assembly_fill[s]) + i == v)) begin
            merged[SOFT_W*v +: SOFT_W] = cmb_value[s][i];
          end
        end
      end

      merged_low[s]    = merged[WORD_W-1:0];
      merged_high[s]   = merged[2*WORD_W-1:WORD_W];
      merge_end[s]     = 4'(assembly_fill[s]) + 4'(merge_count[s]);
      word_complete[s] = (merge_count[s] != '0) & ((merge_end[s] >= 4'(VALUES)) | merge_last[s]);
    end
  end

  // ==========================================================================
  // Write-back on port 0
  // ==========================================================================

  logic [2:0][2:0]           write_bank;
  logic [2:0][ROW_W-1:0]     write_row;
  logic [2:0]                write_want;
  logic [2:0]                write_grant;

  // Slots from write_ptr up to store_ptr hold finished words
  always_comb begin
    for (int s = 0; s < 3; s++) begin
      write_want[s] = (write_ptr[s] != store_ptr[s]);
    end

    write_grant[0] = write_want[0];
    write_grant[1] = write_want[1] & ~(write_want[0] & (write_bank[0] == write_bank[1]));
    write_grant[2] = write_want[2] & ~(write_want[0] & (write_bank[0] == write_bank[2]))
                                   & ~(write_want[1] & (write_bank[1] == write_bank[2]));

    ir_p0_req   = '0;
    ir_p0_addr  = '0;
    ir_p0_wdata = '0;
    for (int b = 0; b < IR_BANKS; b++) begin
      for (int s = 0; s < 3; s++) begin
        if (write_grant[s] & (write_bank[s] == 3'(b))) begin
          ir_p0_req[b]   = 1'b1;
          ir_p0_addr[b]  = write_row[s];
          ir_p0_wdata[b] = {2'b00, slot_word[s][write_ptr[s][SLOT_W-1:0]]};
        end
      end
    end

    ir_p0_we    = ir_p0_req;
    ir_p0_wmask = {IR_BANKS{4'hF}};
  end

  // No soft value at -16 written back
  for (genvar b = 0; b < IR_BANKS; b++) begin : g_bank
    for (genvar v = 0; v < VALUES; v++) begin : g_value
      soft_range: assert property (@(posedge clk) disable iff (!rst_n)
                                   !ir_p0_we[b] || (ir_p0_wdata[b][SOFT_W*v +: SOFT_W] != 5'b10000));
    end
  end

  // ==========================================================================
  // Slot storage
  // ==========================================================================

  always_ff @(posedge clk) begin
    for (int s = 0; s < 3; s++) begin
      for (int d = 0; d < SLOTS; d++) begin
        if (flight_valid[s][FLIGHT-1] & (fill_ptr[s][SLOT_W-1:0] == SLOT_W'(d))) begin
          slot_word[s][d] <= arriving[s];
        end else if ((word_complete[s] | flush[s]) & (store_ptr[s][SLOT_W-1:0] == SLOT_W'(d))) begin
          slot_word[s][d] <= flush[s] ? assembly[s] : merged_low[s];
        end
      end
    end
  end

  // ==========================================================================
  // State update
  // ==========================================================================

  function automatic logic [2:0] bank_after(input logic [2:0] bank);
    return (bank == 3'(IR_BANKS - 1)) ? 3'd0 : bank + 3'd1;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running       <= 1'b0;
      overwrite     <= 1'b0;
      alloc_ptr     <= '0;
      fill_ptr      <= '0;
      head_ptr      <= '0;
      store_ptr     <= '0;
      write_ptr     <= '0;
      read_bank     <= '0;
      read_row      <= '0;
      read_left     <= '0;
      write_bank    <= '0;
      write_row     <= '0;
      flight_valid  <= '0;
      flight_bank   <= '0;
      position      <= '0;
      held          <= '0;
      taken_valid   <= 1'b0;
      taken_count   <= '0;
      cmb_valid     <= 1'b0;
      merge_count   <= '0;
      merge_last    <= '0;
      combine_left  <= '0;
      assembly      <= '0;
      assembly_fill <= '0;
      flush         <= '0;
    end else if (start) begin
      running       <= 1'b1;
      overwrite     <= new_data;
      alloc_ptr     <= '0;
      fill_ptr      <= '0;
      head_ptr      <= '0;
      store_ptr     <= '0;
      write_ptr     <= '0;
      read_bank     <= start_bank;
      read_row      <= start_row;
      read_left     <= npos;
      write_bank    <= start_bank;
      write_row     <= start_row;
      flight_valid  <= '0;
      position      <= '0;
      held          <= '0;
      taken_valid   <= 1'b0;
      taken_count   <= '0;
      cmb_valid     <= 1'b0;
      merge_count   <= '0;
      merge_last    <= '0;
      combine_left  <= npos;
      assembly      <= '0;
      assembly_fill <= '0;
      flush         <= '0;
    end else begin
      if (&stream_done) begin
        running <= 1'b0;
      end

      // Pipeline control
      taken_valid <= iss_valid;
      taken_count <= take;
      cmb_valid   <= taken_valid;

      for (int s = 0; s < 3; s++) begin
        // Read requests
        if (read_grant[s]) begin
          alloc_ptr[s] <= alloc_ptr[s] + 1'b1;
          read_left[s] <= (read_left[s] > POS_W'(VALUES)) ? read_left[s] - POS_W'(VALUES) : '0;
          read_bank[s] <= bank_after(read_bank[s]);
          if (read_bank[s] == 3'(IR_BANKS - 1)) begin
            read_row[s] <= read_row[s] + 1'b1;
          end
        end

        flight_valid[s] <= {flight_valid[s][FLIGHT-2:0], read_grant[s]};
        flight_bank[s]  <= {flight_bank[s][FLIGHT-2:0], read_bank[s]};

        if (flight_valid[s][FLIGHT-1]) begin
          fill_ptr[s] <= fill_ptr[s] + 1'b1;
        end

        // Window count
        held[s] <= held[s] - READY_W'(take[s]) + (flight_valid[s][FLIGHT-1] ? READY_W'(VALUES) : '0);

        // Consumption
        if (32'(position[s]) + 32'(take[s]) >= VALUES) begin
          position[s] <= position[s] + take[s] - 3'(VALUES);
          head_ptr[s] <= head_ptr[s] + 1'b1;
        end else begin
          position[s] <= position[s] + take[s];
        end

        // Combined values
        merge_count[s]  <= taken_count[s];
        merge_last[s]   <= (taken_count[s] != '0) & (POS_W'(taken_count[s]) == combine_left[s]);
        combine_left[s] <= combine_left[s] - POS_W'(taken_count[s]);

        // Word assembly
        if (flush[s]) begin
          store_ptr[s]     <= store_ptr[s] + 1'b1;
          assembly[s]      <= '0;
          assembly_fill[s] <= '0;
          flush[s]         <= 1'b0;
        end else if (word_complete[s]) begin
          store_ptr[s]     <= store_ptr[s] + 1'b1;
          assembly[s]      <= merged_high[s];
          assembly_fill[s] <= (merge_end[s] >= 4'(VALUES)) ? 3'(merge_end[s] - 4'(VALUES)) : '0;
          flush[s]         <= merge_last[s] & (merge_end[s] > 4'(VALUES));
        end else if (merge_count[s] != '0) begin
          assembly[s]      <= merged_low[s];
          assembly_fill[s] <= 3'(merge_end[s]);
        end

        // Write-back
        if (write_grant[s]) begin
          write_ptr[s]  <= write_ptr[s] + 1'b1;
          write_bank[s] <= bank_after(write_bank[s]);
          if (write_bank[s] == 3'(IR_BANKS - 1)) begin
            write_row[s] <= write_row[s] + 1'b1;
          end
        end
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 3; s++) begin
      stream_done[s] = (combine_left[s] == '0) & (merge_count[s] == '0) & ~flush[s]
                     & (write_ptr[s] == store_ptr[s]);
    end
  end

  assign busy = running;

endmodule
