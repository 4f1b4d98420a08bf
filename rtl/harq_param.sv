// ============================================================================
// harq_param.sv
// Per-TTI pattern parameter computation
// ============================================================================

module harq_param import harq_pkg::*; (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              start,
  input  logic              mod16,
  input  logic [2:0]        codes,
  input  logic [TBS_W-1:0]  tbs,
  input  logic [2:0]        xrv,
  input  logic [NIR_W-1:0]  n_ir,
  input  logic [BASE_W-1:0] base,

  output logic              done,
  output logic              reject,
  output logic [3:0]        reject_code,
  output harq_params_t      params
);

  // N_sys * N_data stays below 7,330 * 9,600 < 2^27
  localparam int DIV_W = 27;

  // Smallest region that 3GPP TS 25.331 configures. A smaller region is
  // refused, because its first positions can gather LLRs from more lines than
  // the first-triple limit allows.
  localparam logic [NIR_W-1:0] NIR_LEAST = NIR_W'(800);

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  typedef enum logic [3:0] {
    IDLE,
    SIZE,
    STAGE1,
    STAGE2,
    TOTAL,
    PRODUCT,
    DIVIDE,
    OFFSET_PRODUCT,
    OFFSET_SUM,
    OFFSET_FINISH,
    DIVIDE_WAIT,
    SPLIT,
    RATES,
    COLUMNS,
    PLACE,
    FINISH
  } state_t;

  // Division order
  localparam logic [2:0] DIV_SYSTEMATIC = 3'd0;
  localparam logic [2:0] DIV_RATE_SYS   = 3'd1;
  localparam logic [2:0] DIV_RATE_P1    = 3'd2;
  localparam logic [2:0] DIV_RATE_P2    = 3'd3;
  localparam logic [2:0] DIV_BASE       = 3'd4;
  localparam logic [2:0] DIV_GAP_P1     = 3'd5;
  localparam logic [2:0] DIV_GAP_P2     = 3'd6;

  state_t                state;
  logic [2:0]            div_index;
  logic [1:0]            stream;

  // Captured descriptor
  logic                  mod16_q;
  logic [2:0]            codes_q;
  logic [TBS_W-1:0]      tbs_q;
  logic [2:0]            xrv_q;
  logic [NIR_W-1:0]      n_ir_q;
  logic [BASE_W-1:0]     base_q;

  // Working values
  logic                  rv_s;
  logic [1:0]            rv_r;
  logic [13:0]           n_data;
  logic [11:0]           n_col;
  logic [15:0]           deficit;
  logic                  too_small;
  logic signed [13:0]    room;
  logic [15:0]           total;
  logic [15:0]           repeat_divisor;
  logic [15:0]           sys_codes;
  logic [DIV_W-1:0]      sys_product;
  logic [13:0]           punct_t_sys;
  logic [13:0]           n_t_sys;
  logic [13:0]           n_t_p1;
  logic [13:0]           n_t_p2;
  logic [2:0][E_W-1:0] e_minus;
  logic [13:0]           column_share;
  logic [17:0]           offset_product;
  logic [17:0]           offset;
  logic [POS_W-1:0]      rate_size;
  logic [E_W-1:0]        rate_plus;
  logic [15:0]           rate_wrapped;
  logic [12:0]           gap_p1;
  logic [2:0]            base_bank;
  logic [ROW_W-1:0]      base_row;

  // Derived values
  logic                  bad_descriptor;
  logic                  two_blocks;
  logic [13:0]           tbs_plus_28;
  logic [13:0]           tbs_plus_33;
  logic [15:0]           n_tti;
  logic [15:0]           half_up;
  logic [15:0]           half_down;
  logic                  region_fails;
  logic [15:0]           room_bits;
  logic [15:0]           data_minus_parity;
  logic [13:0]           remaining;
  logic [2:0]            offset_scale;
  logic [E_W-1:0]        stream_plus;
  logic [POS_W-1:0]      stream_size;
  logic [17:0]           offset_total;
  logic signed [18:0]    start_error;
  logic signed [18:0]    start_wrapped;
  logic [13:0]           column_1;
  logic [13:0]           column_2;
  logic [13:0]           column_3;
  logic [13:0]           column_4;

  // Divider
  logic                  div_start;
  logic [DIV_W-1:0]      div_dividend;
  logic [DIV_W-1:0]      div_divisor;
  logic                  div_done;
  logic [DIV_W-1:0]      div_quotient;
  logic [DIV_W-1:0]      div_remainder;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      div_index   <= DIV_SYSTEMATIC;
      reject      <= 1'b0;
      reject_code <= RESULT_DONE;
    end else if (start) begin
      state       <= SIZE;
      reject      <= 1'b0;
      reject_code <= RESULT_DONE;
    end else begin
      case (state)
        SIZE: begin
          if (bad_descriptor) begin
            reject      <= 1'b1;
            reject_code <= RESULT_BAD_PARAM;
            state       <= FINISH;
          end else begin
            state <= STAGE1;
          end
        end

        STAGE1: begin
          state <= STAGE2;
        end

        STAGE2: begin
          if (region_fails) begin
            reject      <= 1'b1;
            reject_code <= RESULT_REGION_SMALL;
            state       <= FINISH;
          end else begin
            state <= TOTAL;
          end
        end

        TOTAL: begin
          state <= PRODUCT;
        end

        PRODUCT: begin
          div_index <= DIV_SYSTEMATIC;
          state     <= DIVIDE;
        end

        DIVIDE: begin
          if (div_index == DIV_RATE_SYS || div_index == DIV_RATE_P1 || div_index == DIV_RATE_P2) begin
            state <= OFFSET_PRODUCT;
          end else begin
            state <= DIVIDE_WAIT;
          end
        end

        OFFSET_PRODUCT: begin
          state <= OFFSET_SUM;
        end

        OFFSET_SUM: begin
          state <= OFFSET_FINISH;
        end

        OFFSET_FINISH: begin
          state <= DIVIDE_WAIT;
        end

        DIVIDE_WAIT: begin
          if (div_done) begin
            if (div_index == DIV_SYSTEMATIC) begin
              state <= SPLIT;
            end else if (div_index == DIV_GAP_P2) begin
              state <= PLACE;
            end else begin
              div_index <= div_index + 1'b1;
              state     <= DIVIDE;
            end
          end
        end

        SPLIT: begin
          state <= RATES;
        end

        RATES: begin
          state <= COLUMNS;
        end

        COLUMNS: begin
          div_index <= DIV_RATE_SYS;
          state     <= DIVIDE;
        end

        PLACE: begin
          state <= FINISH;
        end

        FINISH: begin
          state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign done      = (state == FINISH);
  assign div_start = (state == DIVIDE);

  // Stream of the current rate division
  always_comb begin
    case (div_index)
      DIV_RATE_P1: stream = 2'd1;
      DIV_RATE_P2: stream = 2'd2;
      default:     stream = 2'd0;
    endcase
  end

  // ==========================================================================
  // Descriptor checks and segmentation
  // ==========================================================================


  assign bad_descriptor = (tbs_q < TBS_W'(137)) | (tbs_q > TBS_W'(7298)) | (codes_q == 3'd0) | (codes_q > 3'd5);

  // More than 5,114 bits with the CRC takes two code blocks
  assign two_blocks  = tbs_q > TBS_W'(5090);
  assign tbs_plus_28 = {1'b0, tbs_q} + 14'd28;
  assign tbs_plus_33 = {1'b0, tbs_q} + 14'd33;

  // ==========================================================================
  // Region checks and first stage
  // ==========================================================================


  assign n_tti     = {3'b0, params.npos[0]} + {2'b0, params.npos[0], 1'b0};
  assign half_up   = params.st1_punct ? (deficit + 16'd1) >> 1 : 16'd0;
  assign half_down = params.st1_punct ? deficit >> 1 : 16'd0;

  // The region ends past the buffer when ceil(N_IR / 6) exceeds 3,570 - base
  assign room_bits    = {room[13:0], 2'b00} + {1'b0, room[13:0], 1'b0};
  assign region_fails = too_small | room[13] | ({1'b0, n_ir_q} > room_bits);

  // ==========================================================================
  // Second stage
  // ==========================================================================


  assign data_minus_parity = {2'b0, n_data} + {3'b0, params.npos[0]} - total;
  assign remaining         = n_data - n_t_sys;

  // e_ini offset: floor(2r * e_plus / 2r_max) punctured, floor((s + 2r) * e_plus / 2r_max) repeated
  assign offset_scale  = {rv_r, params.repeat_mode & rv_s};
  assign stream_plus   = params.e2_plus[stream];
  assign stream_size   = params.npos[stream];
  assign offset_total  = offset_product + ({1'b0, rate_plus, 2'b00} & {18{offset_scale[2]}});
  assign start_error   = $signed({6'b0, rate_size}) - $signed({1'b0, offset});
  assign start_wrapped = $signed({3'b0, rate_wrapped}) - $signed({1'b0, offset});

  // ==========================================================================
  // Bit collection
  // ==========================================================================


  assign column_1 = {2'b0, n_col};
  assign column_2 = {1'b0, n_col, 1'b0};
  assign column_3 = column_1 + column_2;
  assign column_4 = {n_col, 2'b00};

  // ==========================================================================
  // Divider operands
  // ==========================================================================

  always_comb begin
    case (div_index)
      DIV_SYSTEMATIC: begin
        div_dividend = sys_product;
        div_divisor  = DIV_W'(repeat_divisor);
      end
      DIV_RATE_SYS, DIV_RATE_P1, DIV_RATE_P2: begin
        div_dividend = DIV_W'(e_minus[stream]);
        div_divisor  = DIV_W'(stream_plus);
      end
      DIV_BASE: begin
        div_dividend = DIV_W'(base_q);
        div_divisor  = DIV_W'(IR_BANKS);
      end
      DIV_GAP_P1: begin
        div_dividend = DIV_W'(params.npos[0]) + DIV_W'(29);
        div_divisor  = DIV_W'(42);
      end
      default: begin
        div_dividend = DIV_W'(params.npos[1]) + DIV_W'(29);
        div_divisor  = DIV_W'(42);
      end
    endcase
  end

  harq_divider #(.WIDTH(DIV_W)) u_divider (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (div_start),
    .dividend  (div_dividend),
    .divisor   (div_divisor),
    .done      (div_done),
    .quotient  (div_quotient),
    .remainder (div_remainder)
  );

  // ==========================================================================
  // Datapath registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (start) begin
      mod16_q <= mod16;
      codes_q <= codes;
      tbs_q   <= tbs;
      xrv_q   <= xrv;
      n_ir_q  <= n_ir;
      base_q  <= base;
    end

    case (state)
      // Segmentation, modulation and redundancy version
      SIZE: begin
        params.mod16     <= mod16_q;
        params.blocks    <= two_blocks ? 2'd2 : 2'd1;
        params.block_len <= two_blocks ? POS_W'(tbs_plus_33 >> 1) : POS_W'(tbs_plus_28);
        params.npos[0]   <= two_blocks ? POS_W'({tbs_plus_33[13:1], 1'b0}) : POS_W'(tbs_plus_28);

        n_col          <= 12'(codes_q) * 12'd480;
        n_data         <= mod16_q ? 14'(codes_q) * 14'd1920 : 14'(codes_q) * 14'd960;
        params.lines   <= mod16_q ? 9'(codes_q) * 9'd80 : 9'(codes_q) * 9'd40;

        if (mod16_q) begin
          case (xrv_q)
            3'd0:    {rv_s, rv_r, params.crv} <= {1'b1, 2'd0, 2'd0};
            3'd1:    {rv_s, rv_r, params.crv} <= {1'b0, 2'd0, 2'd0};
            3'd2:    {rv_s, rv_r, params.crv} <= {1'b1, 2'd1, 2'd1};
            3'd3:    {rv_s, rv_r, params.crv} <= {1'b0, 2'd1, 2'd1};
            3'd4:    {rv_s, rv_r, params.crv} <= {1'b1, 2'd0, 2'd1};
            3'd5:    {rv_s, rv_r, params.crv} <= {1'b1, 2'd0, 2'd2};
            3'd6:    {rv_s, rv_r, params.crv} <= {1'b1, 2'd0, 2'd3};
            default: {rv_s, rv_r, params.crv} <= {1'b1, 2'd1, 2'd0};
          endcase
        end else begin
          rv_s       <= ~xrv_q[0];
          rv_r       <= xrv_q[2:1];
          params.crv <= 2'd0;
        end
      end

      // Stage-1 mode, region room, N_sys * codes begun
      STAGE1: begin
        params.st1_punct <= {1'b0, n_ir_q} < n_tti;
        deficit          <= n_tti - {1'b0, n_ir_q};
        too_small        <= ({1'b0, n_ir_q} < {3'b0, params.npos[0]} + 16'd2) | (n_ir_q < NIR_LEAST);
        room             <= 14'sd3570 - $signed({2'b0, base_q});
        sys_codes        <= ({3'b0, params.npos[0]} & {16{codes_q[0]}})
                          + ({2'b0, params.npos[0], 1'b0} & {16{codes_q[1]}});
      end

      // Stage-1 stream sizes and parameters
      STAGE2: begin
        params.npos[1]      <= params.npos[0] - POS_W'(half_up);
        params.npos[2]      <= params.npos[0] - POS_W'(half_down);
        params.st1_ini[0]   <= E_W'(params.npos[0]);
        params.st1_ini[1]   <= E_W'(params.npos[0]);
        params.st1_plus[0]  <= E_W'({params.npos[0], 1'b0});
        params.st1_plus[1]  <= E_W'(params.npos[0]);
        params.st1_minus[0] <= E_W'({half_up, 1'b0});
        params.st1_minus[1] <= E_W'(half_down);
      end

      // Stage-2 input size, N_sys * codes finished
      TOTAL: begin
        total          <= {3'b0, params.npos[0]} + {3'b0, params.npos[1]} + {3'b0, params.npos[2]};
        repeat_divisor <= {3'b0, params.npos[0]} + {2'b0, params.npos[1], 1'b0};
        sys_codes      <= sys_codes + ({1'b0, params.npos[0], 2'b00} & {16{codes_q[2]}});
      end

      // Stage-2 mode, N_sys * N_data, punctured systematic share
      PRODUCT: begin
        params.repeat_mode <= {2'b0, n_data} > total;
        sys_product        <= (DIV_W'({sys_codes, 10'b0}) - DIV_W'({sys_codes, 6'b0})) << mod16_q;

        if (rv_s) begin
          punct_t_sys <= (n_data < 14'(params.npos[0])) ? n_data : 14'(params.npos[0]);
        end else begin
          punct_t_sys <= data_minus_parity[15] ? 14'd0 : data_minus_parity[13:0];
        end
      end

      // e_ini, computed while the divider runs
      DIVIDE: begin
        rate_size <= stream_size;
        rate_plus <= stream_plus;
      end

      OFFSET_PRODUCT: begin
        rate_wrapped   <= {3'b0, rate_size} + {1'b0, rate_plus};
        offset_product <= ({3'b0, rate_plus} & {18{offset_scale[0]}})
                        + ({2'b0, rate_plus, 1'b0} & {18{offset_scale[1]}});
      end

      OFFSET_SUM: begin
        offset <= mod16_q ? offset_total >> 2 : offset_total >> 3;
      end

      OFFSET_FINISH: begin
        params.e2_ini[stream] <= (start_error > 19'sd0) ? E_W'(start_error) : E_W'(start_wrapped);
      end

      // Division results
      DIVIDE_WAIT: begin
        if (div_done) begin
          case (div_index)
            DIV_SYSTEMATIC: begin
              n_t_sys <= params.repeat_mode ? 14'(div_quotient) : punct_t_sys;
            end
            DIV_RATE_SYS, DIV_RATE_P1, DIV_RATE_P2: begin
              params.e2_quot[stream] <= Q_W'(div_quotient);
              params.e2_rem[stream]  <= E_W'(div_remainder);
            end
            DIV_BASE: begin
              base_row  <= ROW_W'(div_quotient);
              base_bank <= 3'(div_remainder);
            end
            DIV_GAP_P1: begin
              gap_p1 <= 13'(div_quotient);
            end
            default: begin
              params.ir_bank[0] <= base_bank;
              params.ir_row[0]  <= base_row;
              params.ir_row[1]  <= base_row + ROW_W'(gap_p1) + ROW_W'(base_bank >= 3'd5);
              params.ir_row[2]  <= base_row + ROW_W'(gap_p1) + ROW_W'(div_quotient) + ROW_W'(base_bank >= 3'd3);
            end
          endcase
        end
      end

      // Parity shares
      SPLIT: begin
        n_t_p1 <= remaining >> 1;
        n_t_p2 <= remaining - (remaining >> 1);
      end

      // Stage-2 parameters and bit-collection rows
      RATES: begin
        params.e2_plus[0] <= E_W'(params.npos[0]);
        params.e2_plus[1] <= E_W'({params.npos[1], 1'b0});
        params.e2_plus[2] <= E_W'(params.npos[2]);

        e_minus[0] <= E_W'(magnitude(14'(params.npos[0]), n_t_sys));
        e_minus[1] <= E_W'({magnitude(14'(params.npos[1]), n_t_p1), 1'b0});
        e_minus[2] <= E_W'(magnitude(14'(params.npos[2]), n_t_p2));

        if (n_t_sys >= column_4) begin
          params.n_r   <= 3'd4;
          column_share <= column_4;
        end else if (n_t_sys >= column_3) begin
          params.n_r   <= 3'd3;
          column_share <= column_3;
        end else if (n_t_sys >= column_2) begin
          params.n_r   <= 3'd2;
          column_share <= column_2;
        end else if (n_t_sys >= column_1) begin
          params.n_r   <= 3'd1;
          column_share <= column_1;
        end else begin
          params.n_r   <= 3'd0;
          column_share <= 14'd0;
        end
      end

      COLUMNS: begin
        params.n_c <= 12'(n_t_sys - column_share);
      end

      // Parity streams two and four banks after the systematic one
      PLACE: begin
        params.ir_bank[1] <= (base_bank >= 3'd5) ? base_bank - 3'd5 : base_bank + 3'd2;
        params.ir_bank[2] <= (base_bank >= 3'd3) ? base_bank - 3'd3 : base_bank + 3'd4;
      end

      default: begin
      end
    endcase
  end

  function automatic logic [13:0] magnitude(input logic [13:0] a, input logic [13:0] b);
    return (a >= b) ? a - b : b - a;
  endfunction

endmodule
