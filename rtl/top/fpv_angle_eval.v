// Group evaluation for the angle checker

module fpv_angle_eval (
  input  wire         clk,
  input  wire         rst_n,

  input  wire         start,
  input  wire         skip,
  input  wire [1:0]   segment,
  input  wire [3:0]   present,
  input  wire [3:0]   chain_edge,
  input  wire [27:0]  fp,
  input  wire [35:0]  phase_m2,
  input  wire [47:0]  phase_m1,
  input  wire [47:0]  phase_0,

  input  wire [5:0]   cal_sel,
  input  wire [15:0]  tol_pair,
  input  wire [15:0]  tol_seg,
  input  wire [15:0]  tol_early,
  input  wire [15:0]  azimuth0,
  input  wire [15:0]  elevation0,

  output wire         cal_next_read,
  output reg  [7:0]   cal_next_addr,
  input  wire [11:0]  cal_data,
  output wire         geo_next_read,
  output wire [7:0]   geo_next_addr,
  input  wire [31:0]  geo_data,

  output wire         done,
  output reg          fail,
  output reg  [2:0]   reason,
  output reg  [1:0]   chain,
  output reg  [1:0]   fail_segment,
  output reg  [6:0]   first_path,
  output wire [15:0]  azimuth,
  output wire [15:0]  elevation
);

  localparam [2:0] REASON_SPREAD  = 3'd1;
  localparam [2:0] REASON_PAIR    = 3'd2;
  localparam [2:0] REASON_SEGMENT = 3'd3;
  localparam [2:0] REASON_EARLY   = 3'd4;
  localparam [2:0] REASON_EDGE    = 3'd5;
  localparam [2:0] REASON_MISSING = 3'd6;

  localparam [4:0] LAST_STEP = 5'd20;

  reg [4:0] step;

  // Sequence the evaluation
  always @(posedge clk) begin
    if (!rst_n) begin
      step <= 5'd0;
    end else if (start) begin
      step <= 5'd1;
    end else if (step == LAST_STEP) begin
      step <= 5'd0;
    end else if (step != 5'd0) begin
      step <= step + 5'd1;
    end
  end

  assign done = (step == LAST_STEP);

  // Unpack the group
  wire [6:0]  fp0 = fp[6:0];
  wire [6:0]  fp1 = fp[13:7];
  wire [6:0]  fp2 = fp[20:14];
  wire [6:0]  fp3 = fp[27:21];

  // Find missing and edge chains, lowest first
  reg [1:0] missing_chain;
  reg [1:0] edge_chain;

  always @(*) begin
    if (!present[0]) begin
      missing_chain = 2'd0;
    end else if (!present[1]) begin
      missing_chain = 2'd1;
    end else if (!present[2]) begin
      missing_chain = 2'd2;
    end else begin
      missing_chain = 2'd3;
    end
  end

  always @(*) begin
    if (chain_edge[0]) begin
      edge_chain = 2'd0;
    end else if (chain_edge[1]) begin
      edge_chain = 2'd1;
    end else if (chain_edge[2]) begin
      edge_chain = 2'd2;
    end else begin
      edge_chain = 2'd3;
    end
  end

  // Find the earliest and latest first path
  wire [6:0] min01 = (fp1 < fp0) ? fp1 : fp0;
  wire [6:0] min23 = (fp3 < fp2) ? fp3 : fp2;
  wire [6:0] max01 = (fp1 > fp0) ? fp1 : fp0;
  wire [6:0] max23 = (fp3 > fp2) ? fp3 : fp2;

  reg       missing_any;
  reg [1:0] missing_first;
  reg       edge_any;
  reg [1:0] edge_first;
  reg [6:0] fp_low01;
  reg [6:0] fp_low23;
  reg [6:0] fp_high01;
  reg [6:0] fp_high23;
  reg       skip_checks;
  reg       segment_later;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      missing_any <= 1'b0;
      missing_first <= 2'd0;
      edge_any <= 1'b0;
      edge_first <= 2'd0;
      skip_checks <= 1'b0;
      segment_later <= 1'b0;
      fail_segment <= 2'd0;
    end else if (start) begin
      missing_any <= ~&present;
      missing_first <= missing_chain;
      edge_any <= |chain_edge;
      edge_first <= edge_chain;
      skip_checks <= skip;
      segment_later <= (segment != 2'd0);
      fail_segment <= segment;
    end
  end

  always @(posedge clk) begin
    if (start) begin
      fp_low01 <= min01;
      fp_low23 <= min23;
      fp_high01 <= max01;
      fp_high23 <= max23;
    end
  end

  // Check the spread and pick each chain's phases of taps e-1 and e
  wire [6:0] fp_min = (fp_low23 < fp_low01) ? fp_low23 : fp_low01;
  wire [6:0] fp_max = (fp_high23 > fp_high01) ? fp_high23 : fp_high01;
  wire [6:0] fp_spread = fp_max - fp_min;
  wire       spread_fail = (fp_spread > 7'd1);

  wire [3:0] late;
  wire [47:0] phase_at;
  wire [35:0] phase_before;

  genvar c;
  generate
    for (c = 0; c < 4; c = c + 1) begin : g_select
      assign late[c] = (fp[7*c+6:7*c] != fp_min);
      assign phase_at[12*c+11:12*c] = late[c] ? phase_m1[12*c+11:12*c] : phase_0[12*c+11:12*c];

      // Chain 3 takes part in no check at tap e-1
      if (c < 3) begin : g_before
        assign phase_before[12*c+11:12*c] = late[c] ? phase_m2[12*c+11:12*c] : phase_m1[12*c+11:12*c];
      end
    end
  endgenerate

  reg [11:0] before0;
  reg [11:0] before1;
  reg [11:0] before2;
  reg [11:0] at0;
  reg [11:0] at1;
  reg [11:0] at2;
  reg [11:0] at3;
  reg        need;

  wire step_select = (step == 5'd1);
  wire need_checks = ~(skip_checks | missing_any | edge_any | spread_fail);

  always @(posedge clk) begin
    if (step_select) begin
      before0 <= phase_before[11:0];
      before1 <= phase_before[23:12];
      before2 <= phase_before[35:24];
      at0 <= phase_at[11:0];
      at1 <= phase_at[23:12];
      at2 <= phase_at[35:24];
      at3 <= phase_at[47:36];
      first_path <= fp_min;
    end
  end

  // Record the first failure of the quick checks
  reg       compare_over;
  reg       compare_enable;
  reg [2:0] compare_reason;

  always @(posedge clk) begin
    if (!rst_n) begin
      need <= 1'b0;
      fail <= 1'b0;
      reason <= 3'd0;
      chain <= 2'd0;
    end else if (step_select) begin
      need <= need_checks;
      fail <= missing_any | edge_any | spread_fail;
      if (missing_any) begin
        reason <= REASON_MISSING;
        chain <= missing_first;
      end else if (edge_any) begin
        reason <= REASON_EDGE;
        chain <= edge_first;
      end else if (spread_fail) begin
        reason <= REASON_SPREAD;
        chain <= 2'd0;
      end else begin
        reason <= 3'd0;
        chain <= 2'd0;
      end
    end else if (need && compare_enable && compare_over && !fail) begin
      fail <= 1'b1;
      reason <= compare_reason;
    end
  end

  // Read the calibration entry of each item's pair in steps 2 to 7
  // Items: 0 pair 0 at e-1, 1 pair 0 at e, 2 pair 1 at e, 3 pair 2 at e-1, 4 pair 2 at e, 5 pair 3 at e
  // The checker registers the address at the table's pins, so it is formed one step ahead. Step
  // 1 asks for the first entry before the quick checks have set the need flag, which keeps the
  // spread check out of the table's enable and the port's arbitration, and a group that fails
  // them ignores the word.
  reg cal_next_step;

  always @(*) begin
    cal_next_step = 1'b1;
    case (step)
      5'd1: cal_next_addr = {cal_sel, 2'd0};
      5'd2: cal_next_addr = {cal_sel, 2'd0};
      5'd3: cal_next_addr = {cal_sel, 2'd1};
      5'd4: cal_next_addr = {cal_sel, 2'd2};
      5'd5: cal_next_addr = {cal_sel, 2'd2};
      5'd6: cal_next_addr = {cal_sel, 2'd3};
      default: begin
        cal_next_addr = {cal_sel, 2'd3};
        cal_next_step = 1'b0;
      end
    endcase
  end

  assign cal_next_read = ~start & (step_select | need) & cal_next_step;

  // Subtract the pair's phases one step later, in line with the captured entry
  reg [11:0] minuend;
  reg [11:0] subtrahend;

  always @(*) begin
    case (step)
      5'd3: begin
        minuend = before0;
        subtrahend = before1;
      end
      5'd4: begin
        minuend = at0;
        subtrahend = at1;
      end
      5'd5: begin
        minuend = at2;
        subtrahend = at3;
      end
      5'd6: begin
        minuend = before0;
        subtrahend = before2;
      end
      5'd7: begin
        minuend = at0;
        subtrahend = at2;
      end
      default: begin
        minuend = at1;
        subtrahend = at3;
      end
    endcase
  end

  reg [11:0] phase_difference;

  always @(posedge clk) begin
    phase_difference <= minuend - subtrahend;
  end

  // Look up the angle of the corrected difference in steps 5 to 10. The checker's address
  // register at the table's pins takes the index, which keeps only bits 11:4 of the corrected
  // difference, with the borrow out of bits 3:0.
  wire low_borrow = (phase_difference[3:0] < cal_data[3:0]);

  assign geo_next_read = ~start & need & (step >= 5'd4) & (step <= 5'd9);
  assign geo_next_addr = phase_difference[11:4] - cal_data[11:4] - {7'd0, low_borrow};

  reg [15:0] angle0;
  reg [15:0] angle1;
  reg [15:0] angle2;
  reg [15:0] angle3;
  reg [15:0] angle4;
  reg [15:0] angle5;

  always @(posedge clk) begin
    case (step)
      5'd7: angle0 <= geo_data[15:0];
      5'd8: angle1 <= geo_data[15:0];
      5'd9: angle2 <= geo_data[15:0];
      5'd10: angle3 <= geo_data[31:16];
      5'd11: angle4 <= geo_data[31:16];
      5'd12: angle5 <= geo_data[31:16];
      default: begin
      end
    endcase
  end

  assign azimuth = angle1;
  assign elevation = angle4;

  // Compare one pair of angles a cycle, in check order
  reg [15:0] left;
  reg [15:0] right;
  reg [15:0] limit;
  reg [2:0]  check;
  reg        check_step;

  always @(*) begin
    check_step = 1'b1;
    case (step)
      5'd13: begin
        left = angle1;
        right = angle2;
        limit = tol_pair;
        check = REASON_PAIR;
      end
      5'd14: begin
        left = angle4;
        right = angle5;
        limit = tol_pair;
        check = REASON_PAIR;
      end
      5'd15: begin
        left = angle0;
        right = angle1;
        limit = tol_early;
        check = REASON_EARLY;
      end
      5'd16: begin
        left = angle3;
        right = angle4;
        limit = tol_early;
        check = REASON_EARLY;
      end
      5'd17: begin
        left = angle1;
        right = azimuth0;
        limit = tol_seg;
        check = REASON_SEGMENT;
        check_step = segment_later;
      end
      5'd18: begin
        left = angle4;
        right = elevation0;
        limit = tol_seg;
        check = REASON_SEGMENT;
        check_step = segment_later;
      end
      default: begin
        left = angle4;
        right = elevation0;
        limit = tol_seg;
        check = REASON_SEGMENT;
        check_step = 1'b0;
      end
    endcase
  end

  reg [16:0] forward;
  reg [16:0] backward;
  reg [15:0] limit_held;

  always @(posedge clk) begin
    forward <= {left[15], left} - {right[15], right};
    backward <= {right[15], right} - {left[15], left};
    limit_held <= limit;
    compare_reason <= check;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_enable <= 1'b0;
    end else begin
      compare_enable <= check_step;
    end
  end

  // The non-negative one of the two differences is the magnitude
  always @(*) begin
    compare_over = (~forward[16] & (forward[15:0] > limit_held)) | (~backward[16] & (backward[15:0] > limit_held));
  end

endmodule
