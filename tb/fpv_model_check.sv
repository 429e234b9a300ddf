// Reference model check on hand-worked cases

module fpv_model_check;
  timeunit 1ns;
  timeprecision 1ps;

  import fpv_model_pkg::*;

  int errors = 0;

  task automatic expect_value(input string what, input longint seen, input longint wanted);
    if (seen !== wanted) begin
      $display("BENCH FAIL %s: model gives %0d, hand value %0d", what, seen, wanted);
      errors++;
    end else begin
      $display("model check: %s = %0d", what, seen);
    end
  endtask

  // CORDIC at known angles
  task automatic check_phase();
    expect_value("phase(1000,0)", phase({16'sd1000, 16'sd0}), 1);
    expect_value("phase(0,1000)", phase({16'sd0, 16'sd1000}), 1024);
    expect_value("phase(-1000,0)", phase({-16'sd1000, 16'sd0}), 2049);
    expect_value("phase(0,-1000)", phase({16'sd0, -16'sd1000}), 3073);
    expect_value("phase(1000,1000)", phase({16'sd1000, 16'sd1000}), 512);
    expect_value("phase(-1000,1000)", phase({-16'sd1000, 16'sd1000}), 1536);
    expect_value("phase(1000,-1000)", phase({16'sd1000, -16'sd1000}), 3584);
    expect_value("phase(-32768,-32768)", phase({16'h8000, 16'h8000}), 2560);
    expect_value("phase(32767,-32768)", phase({16'h7FFF, 16'h8000}), 3584);
    expect_value("phase(0,0)", phase(32'd0), 1136);
    expect_value("phase(-5,0)", phase({-16'sd5, 16'sd0}), 2098);
    expect_value("phase(12345,-6789)", phase({16'sd12345, -16'sd6789}), 3768);
  endtask

  // Place one component of one chip into a round's words
  function automatic void put_chip(ref logic [47:0] words[$], input int chip, input bit is_q, input int value);
    if (is_q) begin
      words[chip / 4][12 * (chip % 4) +: 6] = 6'(value);
    end else begin
      words[chip / 4][12 * (chip % 4) + 6 +: 6] = 6'(value);
    end
  endfunction

  // Small correlation at one segment of 64 pulses
  task automatic check_correlation();
    logic [47:0] words[$];
    logic [31:0] signs[$];
    logic [31:0] cir [TAPS];

    for (int w = 0; w < round_words(1); w++) begin
      words.push_back(48'd0);
    end
    for (int w = 0; w < sign_words_per_round(1); w++) begin
      signs.push_back(32'd0);
    end
    signs[0] = 32'h0000_0001;

    put_chip(words, 5, 0, 10);
    put_chip(words, 8 * 63 + TAPS - 1, 1, -32);
    put_chip(words, 102, 0, 7);
    for (int p = 0; p < 64; p++) begin
      put_chip(words, 8 * p + 20, 0, 31);
    end
    put_chip(words, 4 * segment_words(1) + 3, 0, 31);

    correlate(words, signs, 1, 0, cir);
    expect_value("segment 0 tap 5 I (-10 >> 2)", $signed(cir[5][31:16]), -3);
    expect_value("segment 0 last tap Q (clipped -31 >> 2)", $signed(cir[TAPS - 1][15:0]), -8);
    expect_value("segment 0 tap 102 I (-7 >> 2)", $signed(cir[102][31:16]), -2);
    expect_value("segment 0 tap 94 I (7 >> 2)", $signed(cir[94][31:16]), 1);
    expect_value("segment 0 tap 20 I (31 * 62 >> 2)", $signed(cir[20][31:16]), 480);
    expect_value("segment 0 tap 28 I (31 * 61 >> 2)", $signed(cir[28][31:16]), 472);
    expect_value("segment 0 tap 3 I", $signed(cir[3][31:16]), 0);

    correlate(words, signs, 1, 1, cir);
    expect_value("segment 1 tap 3 I (31 >> 2)", $signed(cir[3][31:16]), 7);
    expect_value("segment 1 tap 5 I", $signed(cir[5][31:16]), 0);
  endtask

  // Noise floor, threshold and edge codes
  task automatic check_first_path();
    logic [31:0] cir [TAPS];
    report_t report;

    for (int d = 0; d < TAPS; d++) begin
      cir[d] = {16'sd4, 16'sd0};
    end
    cir[39] = {-16'sd30, 16'sd10};
    cir[40] = {16'sd100, -16'sd20};
    cir[60] = {16'sd0, 16'sd200};

    report = first_path(cir, 3'd4, 8'h40, 8'h80);
    expect_value("fp, threshold 100 from the peak", report.fp, 40);
    expect_value("code OK", report.code, CODE_OK);
    expect_value("mag(FP)", report.mag, 120);
    expect_value("phase(FP-2)", report.phase_m2, phase({16'sd4, 16'sd0}));
    expect_value("phase(FP-1)", report.phase_m1, phase({-16'sd30, 16'sd10}));
    expect_value("phase(FP+1)", report.phase_p1, phase({16'sd4, 16'sd0}));

    report = first_path(cir, 3'd4, 8'h40, 8'hFF);
    expect_value("fp, threshold 199", report.fp, 60);

    report = first_path(cir, 3'd0, 8'hFF, 8'h80);
    expect_value("fp, floor 4 * 255 >> 4 = 63 below the peak term", report.fp, 40);

    cir[0] = {-16'sd20000, 16'sd0};
    report = first_path(cir, 3'd0, 8'h20, 8'h80);
    expect_value("code NONE, floor 20000 * 2", report.code, CODE_NONE);
    expect_value("fp of NONE", report.fp, 0);
    expect_value("mag of NONE", report.mag, 0);

    report = first_path(cir, 3'd4, 8'h40, 8'h80);
    expect_value("code EDGE_LOW", report.code, CODE_EDGE_LOW);
    expect_value("phase(FP-1) outside", report.phase_m1, 0);

    cir[0] = {16'sd4, 16'sd0};
    cir[TAPS - 1] = {16'sd300, 16'sd300};
    report = first_path(cir, 3'd4, 8'h40, 8'hF0);
    expect_value("code EDGE_HIGH", report.code, CODE_EDGE_HIGH);
    expect_value("fp of EDGE_HIGH", report.fp, TAPS - 1);
    expect_value("phase(FP+1) outside", report.phase_p1, 0);
  endtask

  // Checker on hand-built reports
  task automatic check_checker();
    report_t reports [4][4];
    bit present [4][4];
    logic [31:0] cal [256];
    logic [31:0] geo [256];
    round_params_t params;
    group_trace_t trace [4];
    logic [63:0] verdict;
    bit issued;
    logic [11:0] chain_phase [4];

    for (int i = 0; i < 256; i++) begin
      logic signed [7:0] index;
      logic signed [15:0] az;
      logic signed [15:0] el;
      index = 8'(i);
      az = 16'(index * 2);
      el = 16'(index * 3);
      geo[i] = {el, az};
      cal[i] = 32'd0;
    end

    params = '0;
    params.number = 16'd77;
    params.cal_sel = 6'd3;
    params.tol_pair = 16'd10;
    params.tol_early = 16'd10;
    params.tol_seg = 16'd10;

    chain_phase = '{12'd1000, 12'd900, 12'd800, 12'd700};
    for (int s = 0; s < 4; s++) begin
      for (int c = 0; c < 4; c++) begin
        present[s][c] = 1;
        reports[s][c] = '0;
        reports[s][c].code = CODE_OK;
        reports[s][c].fp = 7'd50;
        reports[s][c].phase_m2 = chain_phase[c];
        reports[s][c].phase_m1 = chain_phase[c];
        reports[s][c].phase_0 = chain_phase[c];
        reports[s][c].phase_p1 = chain_phase[c];
      end
    end

    // az = 6 * 2, el = 12 * 3
    verdict = check_round(reports, present, params, cal, geo, 0, issued, trace);
    expect_value("accept", verdict, {16'd36, 16'd12, 1'b0, 7'd50, 16'd77, 2'd0, 2'd0, 4'd0});
    expect_value("accept issued", issued, 1);

    // Table write replaces the reason only
    verdict = check_round(reports, present, params, cal, geo, 1, issued, trace);
    expect_value("table write", verdict, {16'd36, 16'd12, 1'b0, 7'd50, 16'd77, 2'd0, 2'd0, 4'd7});

    // Calibration entry of pair 0 for select 3: d = 100 - 4000 = 196, index 12
    cal[12] = 32'hFFFF_FFA0;
    verdict = check_round(reports, present, params, cal, geo, 0, issued, trace);
    expect_value("calibrated pair 0 gives az 24 against 12", verdict[3:0], REASON_PAIR);
    cal[12] = 32'd0;

    // Pair (2,3) off by 200 in phase
    reports[0][3].phase_0 = 12'd500;
    verdict = check_round(reports, present, params, cal, geo, 0, issued, trace);
    expect_value("pair mismatch", verdict, {16'd0, 16'd0, 1'b0, 7'd0, 16'd77, 2'd0, 2'd0, 4'd2});
    reports[0][3].phase_0 = 12'd700;

    // Tap e-1 of chain 0 moved
    reports[0][0].phase_m1 = 12'd1200;
    verdict = check_round(reports, present, params, cal, geo, 0, issued, trace);
    expect_value("early mismatch", verdict, {16'd0, 16'd0, 1'b0, 7'd0, 16'd77, 2'd0, 2'd0, 4'd4});
    reports[0][0].phase_m1 = 12'd1000;

    // Segment 2 turned: chains 0 and 2 up by 100
    reports[2][0].phase_m1 = 12'd1100;
    reports[2][0].phase_0 = 12'd1100;
    reports[2][2].phase_m1 = 12'd900;
    reports[2][2].phase_0 = 12'd900;
    verdict = check_round(reports, present, params, cal, geo, 0, issued, trace);
    expect_value("segment mismatch", verdict, {16'd36, 16'd12, 1'b0, 7'd50, 16'd77, 2'd2, 2'd0, 4'd3});
    reports[2][0].phase_m1 = 12'd1000;
    reports[2][0].phase_0 = 12'd1000;
    reports[2][2].phase_m1 = 12'd800;
    reports[2][2].phase_0 = 12'd800;

    // Chain 1 one tap later: window taps FP-2 and FP-1 stand for e-1 and e
    reports[0][1].fp = 7'd51;
    reports[0][1].phase_0 = 12'd3000;
    reports[0][1].phase_p1 = 12'd3000;
    verdict = check_round(reports, present, params, cal, geo, 0, issued, trace);
    expect_value("spread of one accepted", verdict, {16'd36, 16'd12, 1'b0, 7'd50, 16'd77, 2'd0, 2'd0, 4'd0});
    reports[0][1].fp = 7'd52;
    verdict = check_round(reports, present, params, cal, geo, 0, issued, trace);
    expect_value("spread of two", verdict, {16'd0, 16'd0, 1'b0, 7'd0, 16'd77, 2'd0, 2'd0, 4'd1});
    reports[0][1].fp = 7'd50;
    reports[0][1].phase_0 = 12'd900;
    reports[0][1].phase_p1 = 12'd900;

    // Chain 2 without a report in segment 1
    present[1][2] = 0;
    verdict = check_round(reports, present, params, cal, geo, 0, issued, trace);
    expect_value("missing chain 2", verdict, {16'd36, 16'd12, 1'b0, 7'd50, 16'd77, 2'd1, 2'd2, 4'd6});
    present[1][2] = 1;

    // Chain 3 with no tap above the threshold, chain 2 at tap 0 later
    reports[0][3].code = CODE_NONE;
    reports[1][2].code = CODE_EDGE_LOW;
    verdict = check_round(reports, present, params, cal, geo, 0, issued, trace);
    expect_value("edge chain 3", verdict, {16'd0, 16'd0, 1'b0, 7'd0, 16'd77, 2'd0, 2'd3, 4'd5});
    reports[0][3].code = CODE_OK;
    verdict = check_round(reports, present, params, cal, geo, 0, issued, trace);
    expect_value("edge chain 2 segment 1", verdict, {16'd36, 16'd12, 1'b0, 7'd50, 16'd77, 2'd1, 2'd2, 4'd5});
    reports[1][2].code = CODE_OK;

    // Groups 2 and 3 never open
    for (int c = 0; c < 4; c++) begin
      present[2][c] = 0;
      present[3][c] = 0;
    end
    verdict = check_round(reports, present, params, cal, geo, 0, issued, trace);
    expect_value("round ends at segment 2", verdict, {16'd36, 16'd12, 1'b0, 7'd50, 16'd77, 2'd2, 2'd0, 4'd6});

    // No segment-0 group: no verdict
    for (int c = 0; c < 4; c++) begin
      present[0][c] = 0;
    end
    verdict = check_round(reports, present, params, cal, geo, 0, issued, trace);
    expect_value("no verdict without segment 0", issued, 0);
  endtask

  initial begin
    check_phase();
    check_correlation();
    check_first_path();
    check_checker();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d model checks", errors);
    end
    $finish(0);
  end

endmodule
