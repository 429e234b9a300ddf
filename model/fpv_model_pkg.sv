// Suita-FPV reference model

package fpv_model_pkg;
  timeunit 1ns;
  timeprecision 1ps;


  // Window taps per chain, as built
  parameter int TAPS = 104;

  // Report codes
  localparam logic [2:0] CODE_OK        = 3'd0;
  localparam logic [2:0] CODE_EDGE_LOW  = 3'd1;
  localparam logic [2:0] CODE_EDGE_HIGH = 3'd2;
  localparam logic [2:0] CODE_NONE      = 3'd3;
  localparam logic [2:0] CODE_MISSED    = 3'd4;
  localparam logic [2:0] CODE_ABORT     = 3'd5;

  // Verdict reasons
  localparam logic [3:0] REASON_ACCEPT      = 4'd0;
  localparam logic [3:0] REASON_FP_SPREAD   = 4'd1;
  localparam logic [3:0] REASON_PAIR        = 4'd2;
  localparam logic [3:0] REASON_SEGMENT     = 4'd3;
  localparam logic [3:0] REASON_EARLY       = 4'd4;
  localparam logic [3:0] REASON_EDGE        = 4'd5;
  localparam logic [3:0] REASON_MISSING     = 4'd6;
  localparam logic [3:0] REASON_TABLE_WRITE = 4'd7;

  // Register addresses
  localparam logic [15:0] ADDR_ID             = 16'h0000;
  localparam logic [15:0] ADDR_CTRL           = 16'h0004;
  localparam logic [15:0] ADDR_SEG_LEN        = 16'h0008;
  localparam logic [15:0] ADDR_NF_CFG         = 16'h000C;
  localparam logic [15:0] ADDR_CAL_SEL        = 16'h0010;
  localparam logic [15:0] ADDR_TOL_PAIR       = 16'h0014;
  localparam logic [15:0] ADDR_TOL_SEG        = 16'h0018;
  localparam logic [15:0] ADDR_TOL_EARLY      = 16'h001C;
  localparam logic [15:0] ADDR_STATUS         = 16'h0020;
  localparam logic [15:0] ADDR_EVENT          = 16'h0024;
  localparam logic [15:0] ADDR_ROUND_NEXT     = 16'h0028;
  localparam logic [15:0] ADDR_LAST_RESULT_LO = 16'h002C;
  localparam logic [15:0] ADDR_LAST_RESULT_HI = 16'h0030;
  localparam logic [15:0] ADDR_CIR_ROUND      = 16'h0034;
  localparam logic [15:0] ADDR_CAL            = 16'h0400;
  localparam logic [15:0] ADDR_GEO            = 16'h0800;
  localparam logic [15:0] ADDR_LOG            = 16'h1000;
  localparam logic [15:0] ADDR_CIR            = 16'h4000;

  // Register reset values
  localparam logic [31:0] ID_VALUE        = 32'h4650_5631;
  localparam logic [31:0] RESET_SEG_LEN   = 32'd64;
  localparam logic [31:0] RESET_NF_CFG    = 32'h0080_4004;
  localparam logic [31:0] RESET_TOLERANCE = 32'h0000_0100;

  // EVENT bits
  localparam int EVENT_MISSED        = 0;
  localparam int EVENT_ABORT         = 4;
  localparam int EVENT_RES_DROP      = 8;
  localparam int EVENT_GROUP_DISCARD = 9;

  // Round parameter set, as latched when the intake opens a round
  typedef struct packed {
    logic [15:0] number;
    logic [6:0]  len;
    logic [5:0]  cal_sel;
    logic [15:0] tol_pair;
    logic [15:0] tol_seg;
    logic [15:0] tol_early;
    logic [2:0]  nf_log2;
    logic [7:0]  nf_factor;
    logic [7:0]  peak_fraction;
  } round_params_t;

  // First-path result of one chain and segment
  typedef struct packed {
    logic [2:0]  code;
    logic [6:0]  fp;
    logic [16:0] mag;
    logic [11:0] phase_m2;
    logic [11:0] phase_m1;
    logic [11:0] phase_0;
    logic [11:0] phase_p1;
  } report_t;

  // Intermediate figures of one checked group, for messages
  typedef struct packed {
    logic        evaluated;
    logic [6:0]  e;
    logic [15:0] ang_az_e;
    logic [15:0] ang_az2_e;
    logic [15:0] ang_el_e;
    logic [15:0] ang_el2_e;
    logic [15:0] ang_az_early;
    logic [15:0] ang_el_early;
  } group_trace_t;

  localparam int ATAN_TABLE [14] = '{8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1};

  // Round geometry
  function automatic int segment_words(int len);
    return 128 * len + 128;
  endfunction

  function automatic int round_words(int len);
    return 4 * segment_words(len);
  endfunction

  function automatic int sign_words_per_round(int len);
    return 8 * len;
  endfunction

  // Return one clipped 6-bit component as an integer
  function automatic int clip_component(logic [5:0] raw);
    int value;
    value = int'($signed(raw));
    if (value == -32) begin
      value = -31;
    end
    return value;
  endfunction

  function automatic int sample_i(logic [47:0] word, int index);
    return clip_component(word[12 * index + 6 +: 6]);
  endfunction

  function automatic int sample_q(logic [47:0] word, int index);
    return clip_component(word[12 * index +: 6]);
  endfunction

  // Sign n of a round: 0 stands for +1, 1 for -1
  function automatic bit sign_bit(const ref logic [31:0] sign_words[$], input int n);
    return sign_words[n / 32][n % 32];
  endfunction

  // Correlate segment seg of one chain's round words (word 0 is the strobe word)
  function automatic void correlate(const ref logic [47:0] words[$], const ref logic [31:0] sign_words[$],
                                    input int len, input int seg, output logic [31:0] cir [TAPS]);
    int chips;
    int first_word;
    int pulses;
    int xi[];
    int xq[];
    int acc_i[TAPS];
    int acc_q[TAPS];
    logic [17:0] wrapped_i;
    logic [17:0] wrapped_q;

    // Unpack the chips the window reaches, gap samples included
    pulses = 64 * len;
    chips = 8 * pulses + TAPS;
    first_word = seg * segment_words(len);
    xi = new[chips];
    xq = new[chips];
    for (int c = 0; c < chips; c++) begin
      xi[c] = sample_i(words[first_word + c / 4], c % 4);
      xq[c] = sample_q(words[first_word + c / 4], c % 4);
    end

    // Sum each pulse into every tap
    for (int d = 0; d < TAPS; d++) begin
      acc_i[d] = 0;
      acc_q[d] = 0;
    end
    for (int p = 0; p < pulses; p++) begin
      int base;
      base = 8 * p;
      if (sign_bit(sign_words, seg * pulses + p)) begin
        for (int d = 0; d < TAPS; d++) begin
          acc_i[d] -= xi[base + d];
          acc_q[d] -= xq[base + d];
        end
      end else begin
        for (int d = 0; d < TAPS; d++) begin
          acc_i[d] += xi[base + d];
          acc_q[d] += xq[base + d];
        end
      end
    end

    // Wrap to 18 bits and keep bits 17:2
    for (int d = 0; d < TAPS; d++) begin
      wrapped_i = acc_i[d][17:0];
      wrapped_q = acc_q[d][17:0];
      cir[d] = {wrapped_i[17:2], wrapped_q[17:2]};
    end
  endfunction

  // Magnitude |I| + |Q| of a CIR tap
  function automatic logic [16:0] magnitude(logic [31:0] tap);
    int i_value;
    int q_value;
    i_value = int'($signed(tap[31:16]));
    q_value = int'($signed(tap[15:0]));
    if (i_value < 0) begin
      i_value = -i_value;
    end
    if (q_value < 0) begin
      q_value = -q_value;
    end
    return 17'(i_value + q_value);
  endfunction

  // Phase of a CIR tap by the 14-step CORDIC, 12 bits
  function automatic logic [11:0] phase(logic [31:0] tap);
    int x;
    int y;
    int z;
    int x_next;
    int y_next;
    x = int'($signed(tap[31:16]));
    y = int'($signed(tap[15:0]));
    z = 0;
    if (x < 0) begin
      x = -x;
      y = -y;
      z = 32768;
    end
    for (int i = 0; i < 14; i++) begin
      if (y >= 0) begin
        x_next = x + (y >>> i);
        y_next = y - (x >>> i);
        z = (z + ATAN_TABLE[i]) & 32'hFFFF;
      end else begin
        x_next = x - (y >>> i);
        y_next = y + (x >>> i);
        z = (z - ATAN_TABLE[i]) & 32'hFFFF;
      end
      x = x_next;
      y = y_next;
    end
    z = (z + 8) & 32'hFFFF;
    return 12'(z >> 4);
  endfunction

  // Phase of tap t, zero outside the window
  function automatic logic [11:0] tap_phase(const ref logic [31:0] cir [TAPS], input int t);
    if (t < 0 || t >= TAPS) begin
      return 12'd0;
    end
    return phase(cir[t]);
  endfunction

  // Noise floor, threshold and leading edge of one segment
  function automatic report_t first_path(const ref logic [31:0] cir [TAPS], input logic [2:0] nf_log2,
                                         input logic [7:0] nf_factor, input logic [7:0] peak_fraction);
    report_t result;
    int shift;
    longint sum;
    longint noise_floor;
    longint peak;
    longint threshold;
    longint by_floor;
    longint by_peak;
    int fp;
    logic [16:0] mags [TAPS];

    for (int d = 0; d < TAPS; d++) begin
      mags[d] = magnitude(cir[d]);
    end

    // Floor over the first taps, limited to the window
    shift = int'(nf_log2);
    while ((1 << shift) > TAPS) begin
      shift--;
    end
    sum = 0;
    for (int d = 0; d < (1 << shift); d++) begin
      sum += longint'(mags[d]);
    end
    noise_floor = sum >> shift;

    peak = 0;
    for (int d = 0; d < TAPS; d++) begin
      if (longint'(mags[d]) > peak) begin
        peak = longint'(mags[d]);
      end
    end

    by_floor = (noise_floor * longint'(nf_factor)) >> 4;
    by_peak = (peak * longint'(peak_fraction)) >> 8;
    threshold = (by_floor > by_peak) ? by_floor : by_peak;

    // Earliest tap at or above the threshold
    fp = -1;
    for (int d = 0; d < TAPS; d++) begin
      if (fp < 0 && longint'(mags[d]) >= threshold) begin
        fp = d;
      end
    end

    result = '0;
    if (fp < 0) begin
      result.code = CODE_NONE;
      fp = 0;
      result.mag = '0;
    end else begin
      if (fp == 0) begin
        result.code = CODE_EDGE_LOW;
      end else if (fp == TAPS - 1) begin
        result.code = CODE_EDGE_HIGH;
      end else begin
        result.code = CODE_OK;
      end
      result.mag = mags[fp];
    end
    result.fp = 7'(fp);
    result.phase_m2 = tap_phase(cir, fp - 2);
    result.phase_m1 = tap_phase(cir, fp - 1);
    result.phase_0 = tap_phase(cir, fp);
    result.phase_p1 = tap_phase(cir, fp + 1);
    return result;
  endfunction

  // Absolute difference of two signed 16-bit angles, 17 bits wide
  function automatic int angle_distance(logic [15:0] a, logic [15:0] b);
    int difference;
    difference = int'($signed(a)) - int'($signed(b));
    if (difference < 0) begin
      difference = -difference;
    end
    return difference;
  endfunction

  // Angle of pair p between phases of its two chains
  function automatic logic [15:0] pair_angle(input int p, input logic [11:0] phase_a, input logic [11:0] phase_b,
                                            input logic [5:0] cal_sel, const ref logic [31:0] cal_table [256],
                                            const ref logic [31:0] geo_table [256]);
    logic [11:0] cal;
    logic [11:0] difference;
    logic [31:0] geometry;
    cal = cal_table[{cal_sel, 2'(p)}][11:0];
    difference = phase_a - phase_b - cal;
    geometry = geo_table[difference[11:4]];
    return (p < 2) ? geometry[15:0] : geometry[31:16];
  endfunction

  // Phase of chain c at tap t, from its report window FP-2..FP+1
  function automatic logic [11:0] window_phase(report_t report, int t);
    int offset;
    offset = t - int'(report.fp);
    case (offset)
      -2: return report.phase_m2;
      -1: return report.phase_m1;
      0: return report.phase_0;
      1: return report.phase_p1;
      default: return 12'd0;
    endcase
  endfunction

  // Verdict of one round from its reports; issued is 0 when no segment-0 group opens
  function automatic logic [63:0] check_round(const ref report_t reports [4][4], const ref bit present [4][4],
                                              input round_params_t params, const ref logic [31:0] cal_table [256],
                                              const ref logic [31:0] geo_table [256], input bit table_write,
                                              output bit issued, output group_trace_t trace [4]);
    logic [3:0] reason;
    logic [1:0] chain;
    logic [1:0] segment;
    bit failed;
    logic [6:0] fp0;
    logic [15:0] az0;
    logic [15:0] el0;
    int pair_a [4];
    int pair_b [4];

    pair_a = '{0, 2, 0, 1};
    pair_b = '{1, 3, 2, 3};
    reason = REASON_ACCEPT;
    chain = 2'd0;
    segment = 2'd0;
    failed = 0;
    fp0 = '0;
    az0 = '0;
    el0 = '0;
    issued = 0;
    for (int s = 0; s < 4; s++) begin
      trace[s] = '0;
    end

    for (int s = 0; s < 4; s++) begin
      bit any_report;
      int fp_min;
      int fp_max;
      int e;
      logic [11:0] ph [4][2];
      logic [15:0] ang [4][2];

      // A group that never opens ends the round
      any_report = 0;
      for (int c = 0; c < 4; c++) begin
        any_report |= present[s][c];
      end
      if (!any_report) begin
        if (s == 0) begin
          return '0;
        end
        if (!failed) begin
          reason = REASON_MISSING;
          chain = 2'd0;
          segment = 2'(s);
          failed = 1;
        end
        break;
      end
      issued = 1;
      if (failed) begin
        continue;
      end

      // Missing chains
      for (int c = 0; c < 4; c++) begin
        if (!failed && !present[s][c]) begin
          reason = REASON_MISSING;
          chain = 2'(c);
          segment = 2'(s);
          failed = 1;
        end
      end
      if (failed) begin
        continue;
      end

      // Edge codes
      for (int c = 0; c < 4; c++) begin
        if (!failed && reports[s][c].code != CODE_OK) begin
          reason = REASON_EDGE;
          chain = 2'(c);
          segment = 2'(s);
          failed = 1;
        end
      end
      if (failed) begin
        continue;
      end

      // Spread of first paths
      fp_min = TAPS;
      fp_max = 0;
      for (int c = 0; c < 4; c++) begin
        if (int'(reports[s][c].fp) < fp_min) begin
          fp_min = int'(reports[s][c].fp);
        end
        if (int'(reports[s][c].fp) > fp_max) begin
          fp_max = int'(reports[s][c].fp);
        end
      end
      if (fp_max - fp_min > 1) begin
        reason = REASON_FP_SPREAD;
        segment = 2'(s);
        failed = 1;
        continue;
      end
      e = fp_min;

      // Pair angles at taps e-1 and e
      for (int c = 0; c < 4; c++) begin
        ph[c][0] = window_phase(reports[s][c], e - 1);
        ph[c][1] = window_phase(reports[s][c], e);
      end
      for (int p = 0; p < 4; p++) begin
        for (int t = 0; t < 2; t++) begin
          ang[p][t] = pair_angle(p, ph[pair_a[p]][t], ph[pair_b[p]][t], params.cal_sel, cal_table, geo_table);
        end
      end
      trace[s].evaluated = 1;
      trace[s].e = 7'(e);
      trace[s].ang_az_e = ang[0][1];
      trace[s].ang_az2_e = ang[1][1];
      trace[s].ang_el_e = ang[2][1];
      trace[s].ang_el2_e = ang[3][1];
      trace[s].ang_az_early = ang[0][0];
      trace[s].ang_el_early = ang[2][0];

      if (angle_distance(ang[0][1], ang[1][1]) > int'(params.tol_pair) ||
          angle_distance(ang[2][1], ang[3][1]) > int'(params.tol_pair)) begin
        reason = REASON_PAIR;
        segment = 2'(s);
        failed = 1;
      end else if (angle_distance(ang[0][0], ang[0][1]) > int'(params.tol_early) ||
                   angle_distance(ang[2][0], ang[2][1]) > int'(params.tol_early)) begin
        reason = REASON_EARLY;
        segment = 2'(s);
        failed = 1;
      end else if (s >= 1 && (angle_distance(ang[0][1], az0) > int'(params.tol_seg) ||
                              angle_distance(ang[2][1], el0) > int'(params.tol_seg))) begin
        reason = REASON_SEGMENT;
        segment = 2'(s);
        failed = 1;
      end else if (s == 0) begin
        fp0 = 7'(e);
        az0 = ang[0][1];
        el0 = ang[2][1];
      end
    end

    // A table write in the open round replaces the reason
    if (table_write) begin
      reason = REASON_TABLE_WRITE;
      chain = 2'd0;
      segment = 2'd0;
    end
    return {el0, az0, 1'b0, fp0, params.number, segment, chain, reason};
  endfunction

  // Name of a reason code, for messages
  function automatic string reason_name(logic [3:0] reason);
    case (reason)
      REASON_ACCEPT: return "ACCEPT";
      REASON_FP_SPREAD: return "FP_SPREAD";
      REASON_PAIR: return "PAIR_MISMATCH";
      REASON_SEGMENT: return "SEGMENT_MISMATCH";
      REASON_EARLY: return "EARLY_MISMATCH";
      REASON_EDGE: return "EDGE";
      REASON_MISSING: return "MISSING";
      REASON_TABLE_WRITE: return "TABLE_WRITE";
      default: return "UNKNOWN";
    endcase
  endfunction

  // Readable result word
  function automatic string verdict_text(logic [63:0] verdict);
    return $sformatf("%s chain %0d segment %0d round %0d fp %0d az %0d el %0d", reason_name(verdict[3:0]),
                     verdict[5:4], verdict[7:6], verdict[23:8], verdict[30:24], $signed(verdict[47:32]),
                     $signed(verdict[63:48]));
  endfunction

endpackage
