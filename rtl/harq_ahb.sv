// ============================================================================
// harq_ahb.sv
// AHB-Lite slave, registers and interrupt
// ============================================================================

module harq_ahb import harq_pkg::*; (
  input  logic              hclk,
  input  logic              hresetn,
  input  logic              core_in_reset,

  // AHB-Lite slave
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
  output logic              irq,

  // descriptor FIFO, write side
  input  logic              desc_full,
  output logic              desc_push,
  output logic [DESC_W-1:0] desc_wdata,

  // completion FIFO, read side
  input  logic              cmpl_empty,
  input  logic [CMPL_W-1:0] cmpl_rdata,
  output logic              cmpl_pop,

  // core register access
  output logic              creg_req,
  output logic              creg_write,
  output logic [5:0]        creg_addr,
  output logic [31:0]       creg_wdata,
  input  logic              creg_ack,
  input  logic              creg_error,
  input  logic [31:0]       creg_rdata
);

  localparam logic [15:0] ID_CODE    = 16'h4851;
  localparam logic [7:0]  ID_VERSION = 8'd1;

  // Data-phase states; every one but READY holds hreadyout low
  typedef enum logic [2:0] {
    READY,
    LAST_WAIT,
    LOCAL_WAIT,
    CORE_SETUP,
    CORE_WAIT
  } phase_t;

  // ==========================================================================
  // Declarations
  // ==========================================================================

  phase_t      phase;
  logic        irq_enable;

  // Address phase
  logic        transfer;
  logic        word_access;
  logic        low_page;
  logic        select_irq_enable;
  logic        select_descriptor;
  logic        select_completion;
  logic        select_tti_count;
  logic        select_proc_cfg;
  logic        local_read;
  logic        irq_enable_write;
  logic        descriptor_write;
  logic        completion_read;
  logic        core_access;
  logic        legal_access;
  logic        start_error;
  logic        start_core;
  logic        start_wait;
  logic        start_push;
  logic        start_pop;
  logic        start_irq_write;
  logic [31:0] address_rdata;

  // Data phase
  logic        push_pending;
  logic        pop_pending;
  logic        irq_write;
  logic        access_write;
  logic [5:0]  access_addr;
  logic        creg_start;
  logic        irq_enable_view;
  logic [31:0] status_word;
  logic [31:0] completion_word;

  // ==========================================================================
  // Address decode
  // ==========================================================================

  assign transfer    = hsel & hready & htrans[1];
  assign word_access = (hsize == 3'd2) & (haddr[1:0] == 2'b00);
  assign low_page    = (haddr[11:5] == 7'h00);

  assign select_irq_enable = low_page & (haddr[4:2] == 3'd2);
  assign select_descriptor = low_page & (haddr[4:3] == 2'b10);
  assign select_completion = low_page & (haddr[4:2] == 3'd6);
  assign select_tti_count  = low_page & (haddr[4:2] == 3'd7);
  assign select_proc_cfg   = (haddr[11:5] == 7'h02);

  // Readable hclk registers are 0x000 to 0x00C and 0x018
  assign local_read       = ~hwrite & low_page & (~haddr[4] | (haddr[3:2] == 2'b10));
  assign irq_enable_write = hwrite & select_irq_enable;
  assign descriptor_write = hwrite & select_descriptor;
  assign completion_read  = ~hwrite & select_completion;
  assign core_access      = (~hwrite & select_tti_count) | select_proc_cfg;
  assign legal_access     = word_access
                          & (local_read | irq_enable_write | descriptor_write | core_access);

  // Address-phase outcome
  // The outcomes exclude each other, so each is a flat term rather than a
  // priority chain to keep the haddr paths short.
  assign start_error     = transfer & (~legal_access
                                     | (core_in_reset & (core_access | descriptor_write))
                                     | (descriptor_write & ~push_pending & desc_full));
  assign start_core      = transfer & word_access & core_access & ~core_in_reset;
  assign start_wait      = transfer & word_access
                         & ((descriptor_write & push_pending & ~core_in_reset)
                          | (completion_read & pop_pending));
  assign start_push      = transfer & word_access & descriptor_write
                         & ~push_pending & ~desc_full & ~core_in_reset;
  assign start_pop       = transfer & word_access & completion_read
                         & ~pop_pending & ~cmpl_empty;
  assign start_irq_write = transfer & word_access & irq_enable_write;

  // ==========================================================================
  // Read data
  // ==========================================================================

  assign irq_enable_view = irq_write ? hwdata[0] : irq_enable;
  assign status_word     = {26'd0, desc_full, 3'd0, ~cmpl_empty, core_in_reset};
  assign completion_word = cmpl_empty ? 32'd0 : {1'b1, 7'd0, cmpl_rdata[23:0]};

  // hrdata is loaded in every address phase by haddr[4:2] alone, whatever the
  // transfer. Any other address that aliases here answers ERROR or reloads
  // hrdata at the end of its wait states.
  always_comb begin
    case (haddr[4:2])
      3'd0:    address_rdata = {ID_CODE, ID_VERSION, 4'd0, 4'(LANES)};
      3'd1:    address_rdata = status_word;
      3'd2:    address_rdata = {31'd0, irq_enable_view};
      3'd3:    address_rdata = {31'd0, ~cmpl_empty};
      3'd6:    address_rdata = completion_word;
      default: address_rdata = 32'd0;
    endcase
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      hrdata <= '0;
    end else if (hreadyout) begin
      hrdata <= address_rdata;
    end else if (phase == LOCAL_WAIT) begin
      hrdata <= completion_word;
    end else if (phase == CORE_WAIT && creg_ack) begin
      hrdata <= creg_rdata;
    end
  end

  // ==========================================================================
  // Transfer sequencing
  // ==========================================================================

  // A descriptor write or completion read whose address phase meets the
  // previous push or pop waits one cycle, so that the FIFO flag it checks
  // already counts that push or pop.
  assign desc_push  = push_pending;
  assign cmpl_pop   = pop_pending;
  assign desc_wdata = {access_addr[0], hwdata};

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      phase        <= READY;
      hreadyout    <= 1'b1;
      hresp        <= 1'b0;
      push_pending <= 1'b0;
      pop_pending  <= 1'b0;
      irq_write    <= 1'b0;
      access_write <= 1'b0;
      access_addr  <= '0;
      creg_req     <= 1'b0;
    end else begin
      push_pending <= 1'b0;
      pop_pending  <= 1'b0;
      irq_write    <= 1'b0;

      // Address phase, taken when the previous data phase ends
      // Direction and word address load in every address phase, because
      // each is used only after a transfer that needs it.
      if (hreadyout) begin
        hreadyout    <= ~(start_error | start_core | start_wait);
        hresp        <= start_error;
        push_pending <= start_push;
        pop_pending  <= start_pop;
        irq_write    <= start_irq_write;
        access_write <= hwrite;
        access_addr  <= haddr[7:2];

        if (start_error) begin
          phase <= LAST_WAIT;
        end else if (start_core) begin
          phase <= CORE_SETUP;
        end else if (start_wait) begin
          phase <= LOCAL_WAIT;
        end else begin
          phase <= READY;
        end
      end else begin
        case (phase)
          LAST_WAIT: begin
            phase     <= READY;
            hreadyout <= 1'b1;
          end

          LOCAL_WAIT: begin
            if (access_write && (desc_full || core_in_reset)) begin
              phase <= LAST_WAIT;
              hresp <= 1'b1;
            end else begin
              phase        <= READY;
              hreadyout    <= 1'b1;
              push_pending <= access_write;
              pop_pending  <= ~access_write & ~cmpl_empty;
            end
          end

          CORE_SETUP: begin
            if (core_in_reset) begin
              phase <= LAST_WAIT;
              hresp <= 1'b1;
            end else if (creg_start) begin
              phase    <= CORE_WAIT;
              creg_req <= 1'b1;
            end
          end

          // hresp alone samples creg_error, and hreadyout rises one cycle
          // later, so that an ERROR keeps its two cycles even if creg_error
          // moves at this edge.
          CORE_WAIT: begin
            if (core_in_reset || creg_ack) begin
              phase    <= LAST_WAIT;
              hresp    <= core_in_reset | creg_error;
              creg_req <= 1'b0;
            end
          end

          default: begin
            phase     <= READY;
            hreadyout <= 1'b1;
            hresp     <= 1'b0;
          end
        endcase
      end
    end
  end

  // ==========================================================================
  // Core register request
  // ==========================================================================

  // A request starts once the previous acknowledge has fallen, which the
  // core lowers only after its synchronized request has fallen. The fields
  // load with the request's rise and carry no reset, so they hold through
  // hresetn for as long as the core may sample them.
  assign creg_start = (phase == CORE_SETUP) & ~core_in_reset & ~creg_ack;

  always_ff @(posedge hclk) begin
    if (creg_start) begin
      creg_write <= access_write;
      creg_addr  <= access_addr;
      creg_wdata <= hwdata;
    end
  end

  // ==========================================================================
  // Interrupt
  // ==========================================================================

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      irq_enable <= 1'b0;
      irq        <= 1'b0;
    end else begin
      if (irq_write) begin
        irq_enable <= hwdata[0];
      end

      irq <= irq_enable & ~cmpl_empty;
    end
  end

endmodule
