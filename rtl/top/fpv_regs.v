// Register block

module fpv_regs (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        acc_valid,
  input  wire        acc_write,
  input  wire [15:0] acc_addr,
  input  wire [31:0] acc_wdata,
  output wire        acc_busy,
  output wire        acc_done,
  output reg  [31:0] acc_rdata,
  output reg         acc_err,

  output reg         ctrl_enable,
  output reg         flush,
  output reg  [6:0]  seg_len,

  input  wire        open_round,
  input  wire [15:0] open_number,

  input  wire [1:0]  str_tag,
  output wire [6:0]  str_len,
  output wire [2:0]  str_nf_log2,
  output wire [7:0]  str_nf_factor,
  output wire [7:0]  str_peak_fraction,

  input  wire [1:0]  par_tag,
  output wire [15:0] par_round,
  output wire [5:0]  par_cal_sel,
  output wire [15:0] par_tol_pair,
  output wire [15:0] par_tol_seg,
  output wire [15:0] par_tol_early,

  output reg         tab_req,
  output reg         tab_sel,
  output reg         tab_write,
  output reg  [7:0]  tab_addr,
  output reg  [31:0] tab_wdata,
  input  wire        tab_ack,
  input  wire [31:0] tab_rdata,

  output reg         log_req,
  output reg  [7:0]  log_addr,
  input  wire        log_ack,
  input  wire [63:0] log_rdata,

  output reg  [3:0]  rb_req,
  output reg  [8:0]  rb_addr,
  input  wire [3:0]  rb_valid,
  input  wire [31:0] rb_data0,
  input  wire [31:0] rb_data1,
  input  wire [31:0] rb_data2,
  input  wire [31:0] rb_data3,
  input  wire [2:0]  rb_round0,
  input  wire [2:0]  rb_round1,
  input  wire [2:0]  rb_round2,
  input  wire [2:0]  rb_round3,

  input  wire        stat_sts_ready,
  input  wire [1:0]  stat_full_count,
  input  wire        stat_round_open,
  input  wire [7:0]  stat_log_ptr,
  input  wire [8:0]  stat_log_count,
  input  wire [15:0] stat_round_next,
  input  wire [63:0] last_result,

  input  wire [3:0]  ev_missed,
  input  wire [3:0]  ev_abort,
  input  wire        ev_discard,
  input  wire        ev_res_drop
);

  // Access states
  localparam IDLE   = 3'd0;
  localparam DECODE = 3'd1;
  localparam REG    = 3'd2;
  localparam TAB    = 3'd3;
  localparam LOG    = 3'd4;
  localparam CIR    = 3'd5;
  localparam DONE   = 3'd6;

  // Register indexes (byte address / 4)
  localparam R_ID         = 4'd0;
  localparam R_CTRL       = 4'd1;
  localparam R_SEG_LEN    = 4'd2;
  localparam R_NF_CFG     = 4'd3;
  localparam R_CAL_SEL    = 4'd4;
  localparam R_TOL_PAIR   = 4'd5;
  localparam R_TOL_SEG    = 4'd6;
  localparam R_TOL_EARLY  = 4'd7;
  localparam R_STATUS     = 4'd8;
  localparam R_EVENT      = 4'd9;
  localparam R_ROUND_NEXT = 4'd10;
  localparam R_RESULT_LO  = 4'd11;
  localparam R_RESULT_HI  = 4'd12;
  localparam R_CIR_ROUND  = 4'd13;

  reg [2:0]  state;
  reg [3:0]  reg_index;
  reg [1:0]  rb_chain;

  reg [2:0]  nf_log2;
  reg [7:0]  nf_factor;
  reg [7:0]  peak_fraction;
  reg [5:0]  cal_sel;
  reg [15:0] tol_pair;
  reg [15:0] tol_seg;
  reg [15:0] tol_early;
  reg [9:0]  event_bits;

  reg [3:0]  rb_valid_r;
  reg [31:0] rb_data_r0;
  reg [31:0] rb_data_r1;
  reg [31:0] rb_data_r2;
  reg [31:0] rb_data_r3;
  reg [11:0] cir_round;

  // Per-tag round parameters
  reg [15:0] round_number0;
  reg [15:0] round_number1;
  reg [15:0] round_number2;
  reg [15:0] round_number3;
  reg [6:0]  round_len0;
  reg [6:0]  round_len1;
  reg [6:0]  round_len2;
  reg [6:0]  round_len3;
  reg [5:0]  round_cal0;
  reg [5:0]  round_cal1;
  reg [5:0]  round_cal2;
  reg [5:0]  round_cal3;
  reg [15:0] round_pair0;
  reg [15:0] round_pair1;
  reg [15:0] round_pair2;
  reg [15:0] round_pair3;
  reg [15:0] round_seg0;
  reg [15:0] round_seg1;
  reg [15:0] round_seg2;
  reg [15:0] round_seg3;
  reg [15:0] round_early0;
  reg [15:0] round_early1;
  reg [15:0] round_early2;
  reg [15:0] round_early3;
  reg [2:0]  round_nf0;
  reg [2:0]  round_nf1;
  reg [2:0]  round_nf2;
  reg [2:0]  round_nf3;
  reg [7:0]  round_nff0;
  reg [7:0]  round_nff1;
  reg [7:0]  round_nff2;
  reg [7:0]  round_nff3;
  reg [7:0]  round_pkf0;
  reg [7:0]  round_pkf1;
  reg [7:0]  round_pkf2;
  reg [7:0]  round_pkf3;

  assign acc_busy = (state != IDLE);
  assign acc_done = (state == DONE);

  // Decode the access address
  wire misaligned   = (acc_addr[1:0] != 2'b00);
  wire in_regs      = (acc_addr[15:6] == 10'd0) && (acc_addr[5:2] <= R_CIR_ROUND);
  wire in_cal       = (acc_addr[15:10] == 6'b000001);
  wire in_geo       = (acc_addr[15:10] == 6'b000010);
  wire in_log       = (acc_addr[15:11] == 5'b00010);
  wire in_cir       = (acc_addr[15:13] == 3'b010);
  wire [3:0] index  = acc_addr[5:2];

  wire reg_writable = (index == R_CTRL) || (index == R_SEG_LEN) || (index == R_NF_CFG) ||
                      (index == R_CAL_SEL) || (index == R_TOL_PAIR) || (index == R_TOL_SEG) ||
                      (index == R_TOL_EARLY) || (index == R_EVENT);
  wire bad_seg_len  = (index == R_SEG_LEN) && ((acc_wdata[6:0] == 7'd0) || (acc_wdata[6:0] > 7'd64));
  wire bad_nf_cfg   = (index == R_NF_CFG) && (acc_wdata[2:0] == 3'd7);
  wire reg_error    = acc_write && (!reg_writable || bad_seg_len || bad_nf_cfg);
  wire ro_error     = acc_write && (in_log || in_cir);
  wire unmapped     = !(in_regs || in_cal || in_geo || in_log || in_cir);
  wire decode_error = misaligned || unmapped || ro_error || (in_regs && reg_error);

  // Register the readback answers at the top band
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rb_valid_r <= 4'd0;
      rb_data_r0 <= 32'd0;
      rb_data_r1 <= 32'd0;
      rb_data_r2 <= 32'd0;
      rb_data_r3 <= 32'd0;
      cir_round  <= 12'd0;
    end else begin
      rb_valid_r <= rb_valid;
      if (rb_valid[0]) begin
        rb_data_r0 <= rb_data0;
      end
      if (rb_valid[1]) begin
        rb_data_r1 <= rb_data1;
      end
      if (rb_valid[2]) begin
        rb_data_r2 <= rb_data2;
      end
      if (rb_valid[3]) begin
        rb_data_r3 <= rb_data3;
      end
      cir_round <= {rb_round3, rb_round2, rb_round1, rb_round0};
    end
  end

  // Select the answering chain
  reg        rb_hit;
  reg [31:0] rb_word;

  always @(*) begin
    case (rb_chain)
      2'd0: begin
        rb_hit  = rb_valid_r[0];
        rb_word = rb_data_r0;
      end
      2'd1: begin
        rb_hit  = rb_valid_r[1];
        rb_word = rb_data_r1;
      end
      2'd2: begin
        rb_hit  = rb_valid_r[2];
        rb_word = rb_data_r2;
      end
      default: begin
        rb_hit  = rb_valid_r[3];
        rb_word = rb_data_r3;
      end
    endcase
  end

  // Read multiplexer of the registers
  reg [31:0] reg_word;

  always @(*) begin
    case (reg_index)
      R_ID:         reg_word = 32'h4650_5631;
      R_CTRL:       reg_word = {31'd0, ctrl_enable};
      R_SEG_LEN:    reg_word = {25'd0, seg_len};
      R_NF_CFG:     reg_word = {8'd0, peak_fraction, nf_factor, 5'd0, nf_log2};
      R_CAL_SEL:    reg_word = {26'd0, cal_sel};
      R_TOL_PAIR:   reg_word = {16'd0, tol_pair};
      R_TOL_SEG:    reg_word = {16'd0, tol_seg};
      R_TOL_EARLY:  reg_word = {16'd0, tol_early};
      R_STATUS:     reg_word = {11'd0, stat_log_count, stat_log_ptr, stat_round_open, stat_full_count, stat_sts_ready};
      R_EVENT:      reg_word = {22'd0, event_bits};
      R_ROUND_NEXT: reg_word = {16'd0, stat_round_next};
      R_RESULT_LO:  reg_word = last_result[31:0];
      R_RESULT_HI:  reg_word = last_result[63:32];
      R_CIR_ROUND:  reg_word = {20'd0, cir_round};
      default:      reg_word = 32'd0;
    endcase
  end

  wire reg_write = (state == REG) && acc_write;
  wire event_clear_write = reg_write && (reg_index == R_EVENT);

  // Access sequence. It drives the table macros' pins through the checker, so it is reset at a
  // clock edge, and the table fields are not reset at all. An asynchronous clear could move those
  // pins inside the macros' setup and hold window during a write and spoil a stored word.
  always @(posedge clk) begin
    if (!rst_n) begin
      state     <= IDLE;
      reg_index <= 4'd0;
      rb_chain  <= 2'd0;
      acc_rdata <= 32'd0;
      acc_err   <= 1'b0;
      tab_req   <= 1'b0;
      log_req   <= 1'b0;
      log_addr  <= 8'd0;
      rb_req    <= 4'd0;
      rb_addr   <= 9'd0;
    end else begin
      rb_req <= 4'd0;
      case (state)
        IDLE: begin
          if (acc_valid) begin
            state <= DECODE;
          end
        end

        DECODE: begin
          reg_index <= index;
          rb_chain  <= acc_addr[12:11];
          acc_rdata <= 32'd0;
          acc_err   <= decode_error;
          if (decode_error) begin
            state <= DONE;
          end else if (in_regs) begin
            state <= REG;
          end else if (in_cal || in_geo) begin
            tab_req <= 1'b1;
            state   <= TAB;
          end else if (in_log) begin
            log_req  <= 1'b1;
            log_addr <= acc_addr[10:3];
            state    <= LOG;
          end else begin
            rb_req  <= 4'd1 << acc_addr[12:11];
            rb_addr <= acc_addr[10:2];
            state   <= CIR;
          end
        end

        REG: begin
          if (!acc_write) begin
            acc_rdata <= reg_word;
          end
          state <= DONE;
        end

        TAB: begin
          if (tab_ack) begin
            tab_req <= 1'b0;
            if (!tab_write) begin
              acc_rdata <= tab_rdata;
            end
            state <= DONE;
          end
        end

        LOG: begin
          if (log_ack) begin
            log_req <= 1'b0;
            if (acc_addr[2]) begin
              acc_rdata <= log_rdata[63:32];
            end else begin
              acc_rdata <= log_rdata[31:0];
            end
            state <= DONE;
          end
        end

        CIR: begin
          if (rb_hit) begin
            acc_rdata <= rb_word;
            state     <= DONE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Table fields, loaded at each decode and used only while tab_req is high
  always @(posedge clk) begin
    if (state == DECODE) begin
      tab_sel   <= in_geo;
      tab_write <= acc_write;
      tab_addr  <= acc_addr[9:2];
      tab_wdata <= acc_wdata;
    end
  end

  // Configuration registers
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_enable   <= 1'b0;
      flush         <= 1'b0;
      seg_len       <= 7'd64;
      nf_log2       <= 3'd4;
      nf_factor     <= 8'h40;
      peak_fraction <= 8'h80;
      cal_sel       <= 6'd0;
      tol_pair      <= 16'h0100;
      tol_seg       <= 16'h0100;
      tol_early     <= 16'h0100;
    end else begin
      flush <= reg_write && (reg_index == R_CTRL) && acc_wdata[1];
      if (reg_write) begin
        case (reg_index)
          R_CTRL: begin
            ctrl_enable <= acc_wdata[0];
          end
          R_SEG_LEN: begin
            seg_len <= acc_wdata[6:0];
          end
          R_NF_CFG: begin
            nf_log2       <= acc_wdata[2:0];
            nf_factor     <= acc_wdata[15:8];
            peak_fraction <= acc_wdata[23:16];
          end
          R_CAL_SEL: begin
            cal_sel <= acc_wdata[5:0];
          end
          R_TOL_PAIR: begin
            tol_pair <= acc_wdata[15:0];
          end
          R_TOL_SEG: begin
            tol_seg <= acc_wdata[15:0];
          end
          R_TOL_EARLY: begin
            tol_early <= acc_wdata[15:0];
          end
          default: begin
          end
        endcase
      end
    end
  end

  // Sticky events, a new event wins over a clear in the same cycle
  wire [9:0] event_set = {ev_discard, ev_res_drop, ev_abort, ev_missed};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_bits <= 10'd0;
    end else if (event_clear_write) begin
      event_bits <= (event_bits & ~acc_wdata[9:0]) | event_set;
    end else begin
      event_bits <= event_bits | event_set;
    end
  end

  // Latch the round parameters when the intake opens a round
  wire [1:0] open_tag = open_number[1:0];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      round_number0 <= 16'd0;
      round_number1 <= 16'd0;
      round_number2 <= 16'd0;
      round_number3 <= 16'd0;
      round_len0    <= 7'd0;
      round_len1    <= 7'd0;
      round_len2    <= 7'd0;
      round_len3    <= 7'd0;
      round_cal0    <= 6'd0;
      round_cal1    <= 6'd0;
      round_cal2    <= 6'd0;
      round_cal3    <= 6'd0;
      round_pair0   <= 16'd0;
      round_pair1   <= 16'd0;
      round_pair2   <= 16'd0;
      round_pair3   <= 16'd0;
      round_seg0    <= 16'd0;
      round_seg1    <= 16'd0;
      round_seg2    <= 16'd0;
      round_seg3    <= 16'd0;
      round_early0  <= 16'd0;
      round_early1  <= 16'd0;
      round_early2  <= 16'd0;
      round_early3  <= 16'd0;
      round_nf0     <= 3'd0;
      round_nf1     <= 3'd0;
      round_nf2     <= 3'd0;
      round_nf3     <= 3'd0;
      round_nff0    <= 8'd0;
      round_nff1    <= 8'd0;
      round_nff2    <= 8'd0;
      round_nff3    <= 8'd0;
      round_pkf0    <= 8'd0;
      round_pkf1    <= 8'd0;
      round_pkf2    <= 8'd0;
      round_pkf3    <= 8'd0;
    end else if (open_round) begin
      case (open_tag)
        2'd0: begin
          round_number0 <= open_number;
          round_len0    <= seg_len;
          round_cal0    <= cal_sel;
          round_pair0   <= tol_pair;
          round_seg0    <= tol_seg;
          round_early0  <= tol_early;
          round_nf0     <= nf_log2;
          round_nff0    <= nf_factor;
          round_pkf0    <= peak_fraction;
        end
        2'd1: begin
          round_number1 <= open_number;
          round_len1    <= seg_len;
          round_cal1    <= cal_sel;
          round_pair1   <= tol_pair;
          round_seg1    <= tol_seg;
          round_early1  <= tol_early;
          round_nf1     <= nf_log2;
          round_nff1    <= nf_factor;
          round_pkf1    <= peak_fraction;
        end
        2'd2: begin
          round_number2 <= open_number;
          round_len2    <= seg_len;
          round_cal2    <= cal_sel;
          round_pair2   <= tol_pair;
          round_seg2    <= tol_seg;
          round_early2  <= tol_early;
          round_nf2     <= nf_log2;
          round_nff2    <= nf_factor;
          round_pkf2    <= peak_fraction;
        end
        default: begin
          round_number3 <= open_number;
          round_len3    <= seg_len;
          round_cal3    <= cal_sel;
          round_pair3   <= tol_pair;
          round_seg3    <= tol_seg;
          round_early3  <= tol_early;
          round_nf3     <= nf_log2;
          round_nff3    <= nf_factor;
          round_pkf3    <= peak_fraction;
        end
      endcase
    end
  end

  // Look up the streamer's round
  reg [6:0] str_len_word;
  reg [2:0] str_nf_word;
  reg [7:0] str_nff_word;
  reg [7:0] str_pkf_word;

  always @(*) begin
    case (str_tag)
      2'd0: begin
        str_len_word = round_len0;
        str_nf_word  = round_nf0;
        str_nff_word = round_nff0;
        str_pkf_word = round_pkf0;
      end
      2'd1: begin
        str_len_word = round_len1;
        str_nf_word  = round_nf1;
        str_nff_word = round_nff1;
        str_pkf_word = round_pkf1;
      end
      2'd2: begin
        str_len_word = round_len2;
        str_nf_word  = round_nf2;
        str_nff_word = round_nff2;
        str_pkf_word = round_pkf2;
      end
      default: begin
        str_len_word = round_len3;
        str_nf_word  = round_nf3;
        str_nff_word = round_nff3;
        str_pkf_word = round_pkf3;
      end
    endcase
  end

  assign str_len           = str_len_word;
  assign str_nf_log2       = str_nf_word;
  assign str_nf_factor     = str_nff_word;
  assign str_peak_fraction = str_pkf_word;

  // Look up the checker's round
  reg [15:0] par_round_word;
  reg [5:0]  par_cal_word;
  reg [15:0] par_pair_word;
  reg [15:0] par_seg_word;
  reg [15:0] par_early_word;

  always @(*) begin
    case (par_tag)
      2'd0: begin
        par_round_word = round_number0;
        par_cal_word   = round_cal0;
        par_pair_word  = round_pair0;
        par_seg_word   = round_seg0;
        par_early_word = round_early0;
      end
      2'd1: begin
        par_round_word = round_number1;
        par_cal_word   = round_cal1;
        par_pair_word  = round_pair1;
        par_seg_word   = round_seg1;
        par_early_word = round_early1;
      end
      2'd2: begin
        par_round_word = round_number2;
        par_cal_word   = round_cal2;
        par_pair_word  = round_pair2;
        par_seg_word   = round_seg2;
        par_early_word = round_early2;
      end
      default: begin
        par_round_word = round_number3;
        par_cal_word   = round_cal3;
        par_pair_word  = round_pair3;
        par_seg_word   = round_seg3;
        par_early_word = round_early3;
      end
    endcase
  end

  assign par_round     = par_round_word;
  assign par_cal_sel   = par_cal_word;
  assign par_tol_pair  = par_pair_word;
  assign par_tol_seg   = par_seg_word;
  assign par_tol_early = par_early_word;

endmodule
