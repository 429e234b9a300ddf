// Chain unit testbench

`timescale 1ps / 1ps

module tb_fpv_chain;

  parameter int TAPS = 128;
  localparam int REPORT_DELAY = 224;
  localparam int CORE_HALF = 3906;
  localparam int RX_HALF = 4006;
  localparam int MAX_ROUNDS = 11;
  localparam int MAX_WORDS = 4 * (128 * 2 + 128);

  // Clocks and resets
  logic clk_core = 1'b0;
  logic clk_rx = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_rx_n = 1'b0;

  always #(CORE_HALF) clk_core = ~clk_core;
  always #(RX_HALF) clk_rx = ~clk_rx;

  // Ports of the chain
  logic [47:0] rx_data = '0;
  logic        rx_valid = 1'b0;
  logic        rx_sts_start = 1'b0;
  logic        sq_push = 1'b0;
  logic        sq_sign = 1'b0;
  logic        sq_mark = 1'b0;
  logic [1:0]  sq_tag = '0;
  logic [5:0]  sq_len = '0;
  logic [2:0]  sq_nf = '0;
  logic [7:0]  sq_nff = '0;
  logic [7:0]  sq_pkf = '0;
  logic        sq_flush = 1'b0;
  logic [5:0]  sq_level;
  logic        rpt_valid;
  logic [31:0] rpt_data;
  logic        rb_req = 1'b0;
  logic [8:0]  rb_addr = '0;
  logic        rb_valid;
  logic [31:0] rb_data;
  logic [2:0]  rb_round;
  logic [5:0]  scan_out;

  fpv_chain #(
    .TAPS (TAPS)
  ) dut (
    .clk_rx       (clk_rx),
    .rst_rx_n     (rst_rx_n),
    .rx_data      (rx_data),
    .rx_valid     (rx_valid),
    .rx_sts_start (rx_sts_start),
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .sq_push      (sq_push),
    .sq_sign      (sq_sign),
    .sq_mark      (sq_mark),
    .sq_tag       (sq_tag),
    .sq_len       (sq_len),
    .sq_nf        (sq_nf),
    .sq_nff       (sq_nff),
    .sq_pkf       (sq_pkf),
    .sq_flush     (sq_flush),
    .sq_level     (sq_level),
    .rpt_valid    (rpt_valid),
    .rpt_data     (rpt_data),
    .rb_req       (rb_req),
    .rb_addr      (rb_addr),
    .rb_valid     (rb_valid),
    .rb_data      (rb_data),
    .rb_round     (rb_round),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (6'd0),
    .scan_out     (scan_out)
  );

  int errors = 0;
  int checks = 0;
  longint core_cycle = 0;

  always @(posedge clk_core) core_cycle <= core_cycle + 1;

  task automatic fail(string message);
    errors++;
    $display("FAIL %0d: %s", core_cycle, message);
  endtask

  // Round stimulus: signs, words and parameters
  int         round_len [MAX_ROUNDS];
  int         round_tag [MAX_ROUNDS];
  int         round_nf [MAX_ROUNDS];
  int         round_nff [MAX_ROUNDS];
  int         round_pkf [MAX_ROUNDS];
  bit         round_sign [MAX_ROUNDS][4 * 64 * 2];
  logic [47:0] round_word [MAX_ROUNDS][MAX_WORDS];

  function automatic int sample_of(int r, int word, int lane, bit q);
    logic [5:0] raw;
    int value;
    raw = q ? round_word[r][word][12 * lane +: 6] : round_word[r][word][12 * lane + 6 +: 6];
    value = $signed(raw);
    if (value == -32) value = -31;
    return value;
  endfunction

  // Build a round: a path at tap delay with noise, and a few -32 samples
  task automatic build_round(int r, int len, int tag, int nf, int nff, int pkf, int delay, int amp_i, int amp_q);
    int words;
    int chips;
    int segment_chips;
    int noise_i;
    int noise_q;
    int value_i;
    int value_q;
    int k;
    int rel;
    int pulse;
    round_len[r] = len;
    round_tag[r] = tag;
    round_nf[r] = nf;
    round_nff[r] = nff;
    round_pkf[r] = pkf;
    for (int p = 0; p < 256 * len; p++) round_sign[r][p] = 1'($urandom_range(0, 1));
    words = 4 * (128 * len + 128);
    chips = 4 * words;
    segment_chips = 4 * (128 * len + 128);
    for (int c = 0; c < chips; c++) begin
      noise_i = $urandom_range(0, 6) - 3;
      noise_q = $urandom_range(0, 6) - 3;
      value_i = noise_i;
      value_q = noise_q;
      k = c / segment_chips;
      rel = c % segment_chips;
      if (rel >= delay && (rel - delay) % 8 == 0) begin
        pulse = (rel - delay) / 8;
        if (pulse < 64 * len) begin
          if (round_sign[r][k * 64 * len + pulse]) begin
            value_i = value_i - amp_i;
            value_q = value_q - amp_q;
          end else begin
            value_i = value_i + amp_i;
            value_q = value_q + amp_q;
          end
        end
      end
      if ($urandom_range(0, 60) == 0) value_i = -32;
      if ($urandom_range(0, 60) == 0) value_q = -32;
      if (value_i > 31) value_i = 31;
      if (value_i < -32) value_i = -32;
      if (value_q > 31) value_q = 31;
      if (value_q < -32) value_q = -32;
      round_word[r][c / 4][12 * (c % 4) +: 12] = {6'(value_i), 6'(value_q)};
    end
  endtask

  // Reference CIR of one tap, contract section Correlation
  function automatic logic [31:0] cir_tap(int r, int k, int d);
    int len;
    int first_chip;
    int chip;
    int sum_i;
    int sum_q;
    logic [17:0] acc_i;
    logic [17:0] acc_q;
    len = round_len[r];
    first_chip = 4 * k * (128 * len + 128);
    sum_i = 0;
    sum_q = 0;
    for (int p = 0; p < 64 * len; p++) begin
      chip = first_chip + 8 * p + d;
      if (round_sign[r][k * 64 * len + p]) begin
        sum_i -= sample_of(r, chip / 4, chip % 4, 1'b0);
        sum_q -= sample_of(r, chip / 4, chip % 4, 1'b1);
      end else begin
        sum_i += sample_of(r, chip / 4, chip % 4, 1'b0);
        sum_q += sample_of(r, chip / 4, chip % 4, 1'b1);
      end
    end
    acc_i = 18'(sum_i);
    acc_q = 18'(sum_q);
    return {acc_i[17:2], acc_q[17:2]};
  endfunction

  function automatic int magnitude(logic [31:0] tap);
    int i16;
    int q16;
    i16 = $signed(tap[31:16]);
    q16 = $signed(tap[15:0]);
    return (i16 < 0 ? -i16 : i16) + (q16 < 0 ? -q16 : q16);
  endfunction

  // Reference phase, contract section First path
  function automatic int cordic_phase(logic [31:0] tap);
    int atan [14] = '{8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1};
    int x;
    int y;
    int z;
    int next_x;
    x = $signed(tap[31:16]);
    y = $signed(tap[15:0]);
    z = 0;
    if (x < 0) begin
      x = -x;
      y = -y;
      z = 32768;
    end
    for (int i = 0; i < 14; i++) begin
      if (y >= 0) begin
        next_x = x + (y >>> i);
        y = y - (x >>> i);
        z = (z + atan[i]) & 65535;
      end else begin
        next_x = x - (y >>> i);
        y = y + (x >>> i);
        z = (z - atan[i]) & 65535;
      end
      x = next_x;
    end
    return ((z + 8) & 65535) >> 4;
  endfunction

  // Reference report beats of one segment
  task automatic segment_report(int r, int k, output logic [31:0] beat0, output logic [31:0] beat1, output logic [31:0] beat2);
    logic [31:0] taps [TAPS];
    int mags [TAPS];
    int nf_log2;
    int floor_taps;
    longint floor_sum;
    longint floor_level;
    longint peak;
    longint threshold;
    longint peak_side;
    int fp;
    int code;
    int phase [4];
    int t;
    for (int d = 0; d < TAPS; d++) begin
      taps[d] = cir_tap(r, k, d);
      mags[d] = magnitude(taps[d]);
    end
    nf_log2 = round_nf[r];
    floor_taps = 1 << nf_log2;
    if (floor_taps > TAPS) begin
      nf_log2 = $clog2(TAPS);
      if ((1 << nf_log2) > TAPS) nf_log2--;
      floor_taps = 1 << nf_log2;
    end
    floor_sum = 0;
    for (int d = 0; d < floor_taps; d++) floor_sum += mags[d];
    floor_level = floor_sum >> nf_log2;
    peak = 0;
    for (int d = 0; d < TAPS; d++) if (mags[d] > peak) peak = mags[d];
    threshold = (floor_level * round_nff[r]) >> 4;
    peak_side = (peak * round_pkf[r]) >> 8;
    if (peak_side > threshold) threshold = peak_side;
    fp = -1;
    for (int d = TAPS - 1; d >= 0; d--) if (mags[d] >= threshold) fp = d;
    if (fp < 0) begin
      code = 3;
      fp = 0;
    end else if (fp == 0) begin
      code = 1;
    end else if (fp == TAPS - 1) begin
      code = 2;
    end else begin
      code = 0;
    end
    for (int n = 0; n < 4; n++) begin
      t = fp - 2 + n;
      phase[n] = (code != 3 && t >= 0 && t < TAPS) ? cordic_phase(taps[t]) : 0;
    end
    beat0 = {1'b0, 17'(code == 3 ? 0 : mags[fp]), 7'(fp), 2'(round_tag[r]), 2'(k), 3'(code)};
    beat1 = {8'd0, 12'(phase[1]), 12'(phase[0])};
    beat2 = {8'd0, 12'(phase[3]), 12'(phase[2])};
  endtask

  // Expected reports and dumps, in order
  typedef struct {
    logic [31:0] beat [3];
    bit          timed;
    int          round;
    int          segment;
  } report_t;

  typedef struct {
    int round;
    int segment;
  } dump_t;

  report_t expected_reports [$];
  dump_t   expected_dumps [$];
  longint  dump_cycle [MAX_ROUNDS][4];

  task automatic expect_round(int r, int segments);
    report_t report;
    dump_t dump;
    for (int k = 0; k < segments; k++) begin
      dump.round = r;
      dump.segment = k;
      expected_dumps.push_back(dump);
    end
  endtask

  task automatic expect_segment_reports(int r);
    report_t report;
    for (int k = 0; k < 4; k++) begin
      segment_report(r, k, report.beat[0], report.beat[1], report.beat[2]);
      report.timed = 1'b1;
      report.round = r;
      report.segment = k;
      expected_reports.push_back(report);
    end
  endtask

  task automatic expect_event(int code, int tag, int segment);
    report_t report;
    report.beat[0] = {25'd0, 2'(tag), 2'(segment), 3'(code)};
    report.beat[1] = 32'd0;
    report.beat[2] = 32'd0;
    report.timed = 1'b0;
    report.round = 0;
    report.segment = 0;
    expected_reports.push_back(report);
  endtask

  // Sample driver on clk_rx: one word per cycle, filler words between rounds
  typedef struct {
    bit          valid;
    bit          sts_start;
    logic [47:0] data;
  } rx_word_t;

  rx_word_t rx_queue [$];

  always @(posedge clk_rx) begin
    rx_word_t item;
    if (rx_queue.size() != 0) begin
      item = rx_queue.pop_front();
    end else begin
      item.valid = 1'b1;
      item.sts_start = 1'b0;
      item.data = {$urandom(), $urandom()};
    end
    rx_valid <= item.valid;
    rx_sts_start <= item.sts_start;
    rx_data <= item.data;
  end

  task automatic send_round_words(int r, int gap_word);
    rx_word_t item;
    int words;
    words = 4 * (128 * round_len[r] + 128);
    for (int m = 0; m < words; m++) begin
      if (m == gap_word) begin
        item.valid = 1'b0;
        item.sts_start = 1'b0;
        item.data = '0;
        rx_queue.push_back(item);
      end
      item.valid = 1'b1;
      item.sts_start = (m == 0);
      item.data = round_word[r][m];
      rx_queue.push_back(item);
    end
  endtask

  task automatic wait_word_sent(int r, int word);
    int words;
    words = 4 * (128 * round_len[r] + 128);
    while (rx_queue.size() > words - word) @(posedge clk_rx);
  endtask

  task automatic send_strobe_alone();
    rx_word_t item;
    item.valid = 1'b1;
    item.sts_start = 1'b1;
    item.data = '0;
    rx_queue.push_back(item);
  endtask

  // Sign streamer: push while the queue level is below 24
  typedef struct {
    bit sign;
    bit mark;
    int round;
  } sign_entry_t;

  sign_entry_t sign_stream [$];

  task automatic send_round_signs(int r, int count = -1);
    sign_entry_t entry;
    if (count < 0) count = 256 * round_len[r];
    for (int p = 0; p < count; p++) begin
      entry.sign = round_sign[r][p];
      entry.mark = (p == 0);
      entry.round = r;
      sign_stream.push_back(entry);
    end
  endtask

  always @(posedge clk_core) begin
    sign_entry_t entry;
    sq_push <= 1'b0;
    sq_mark <= 1'b0;
    if (rst_core_n && sign_stream.size() != 0 && sq_level < 6'd22) begin
      entry = sign_stream.pop_front();
      sq_push <= 1'b1;
      sq_sign <= entry.sign;
      sq_mark <= entry.mark;
      sq_tag <= 2'(round_tag[entry.round]);
      sq_len <= 6'(round_len[entry.round] - 1);
      sq_nf <= 3'(round_nf[entry.round]);
      sq_nff <= 8'(round_nff[entry.round]);
      sq_pkf <= 8'(round_pkf[entry.round]);
    end
  end

  // Check every dump word against the reference, and the bank it goes to
  int dump_words = 0;

  always @(posedge clk_core) begin
    dump_t dump;
    logic [63:0] expected_word;
    if (dut.dump_first) begin
      if (expected_dumps.size() == 0) begin
        fail("unexpected dump");
      end else begin
        dump = expected_dumps[0];
        dump_cycle[dump.round][dump.segment] = core_cycle;
        if (dut.segment != 2'(dump.segment)) fail($sformatf("dump segment %0d, expected %0d", dut.segment, dump.segment));
        if (dut.segment_tag != 2'(round_tag[dump.round])) fail("dump tag");
      end
    end
    if (dut.u_banks.write_valid) begin
      dump = expected_dumps[0];
      expected_word = {cir_tap(dump.round, dump.segment, 2 * dut.u_banks.write_index + 1), cir_tap(dump.round, dump.segment, 2 * dut.u_banks.write_index)};
      checks++;
      if (dut.u_banks.write_data !== expected_word) begin
        fail($sformatf("round %0d segment %0d word %0d: %h, expected %h", dump.round, dump.segment, dut.u_banks.write_index, dut.u_banks.write_data, expected_word));
      end
      if (dut.u_banks.current_bank == dut.u_banks.readback_bank) fail("dump writes the readback bank");
      dump_words++;
      if (dut.u_banks.write_index == 6'(TAPS / 2 - 1)) begin
        if (dump_words != TAPS / 2) fail($sformatf("dump of %0d words", dump_words));
        dump_words = 0;
        void'(expected_dumps.pop_front());
        $display("  dump of round %0d segment %0d checked", dump.round, dump.segment);
      end
    end
  end

  // Check every report: three beats, contents, and the fixed delay
  int beat_index = 0;
  report_t current_report;

  always @(posedge clk_core) begin
    if (rpt_valid) begin
      if (beat_index == 0) begin
        if (expected_reports.size() == 0) begin
          fail($sformatf("unexpected report %h", rpt_data));
          current_report.beat = '{32'd0, 32'd0, 32'd0};
          current_report.timed = 1'b0;
        end else begin
          current_report = expected_reports.pop_front();
          if (current_report.timed) begin
            checks++;
            if (core_cycle - dump_cycle[current_report.round][current_report.segment] != REPORT_DELAY) begin
              fail($sformatf("report %0d cycles after its dump start", core_cycle - dump_cycle[current_report.round][current_report.segment]));
            end
          end
        end
      end
      checks++;
      if (rpt_data !== current_report.beat[beat_index]) begin
        fail($sformatf("report beat %0d: %h, expected %h", beat_index, rpt_data, current_report.beat[beat_index]));
      end
      beat_index = (beat_index + 1) % 3;
      if (beat_index == 0) $display("  report %h checked", current_report.beat[0]);
    end else if (beat_index != 0) begin
      fail("report shorter than three beats");
      beat_index = 0;
    end
  end

  // Check that the four phases are ready before the report goes out
  longint last_dump_first = 0;
  longint latest_phase = 0;

  always @(posedge clk_core) begin
    if (dut.dump_first) last_dump_first <= core_cycle;
    if (dut.u_report.run_done && dut.u_report.phase_index == 2'd3) begin
      if (core_cycle - last_dump_first > latest_phase) latest_phase = core_cycle - last_dump_first;
      checks++;
      if (core_cycle - last_dump_first >= REPORT_DELAY - 1) fail("phases not ready before the report");
    end
  end

  // Read back every tap of a completed round
  task automatic read_back(int r);
    logic [31:0] expected;
    int wait_cycles;
    for (int k = 0; k < 4; k++) begin
      for (int d = 0; d < 128; d++) begin
        if (d >= TAPS && d != TAPS) continue;
        @(posedge clk_core);
        rb_req <= 1'b1;
        rb_addr <= {2'(k), 7'(d)};
        @(posedge clk_core);
        rb_req <= 1'b0;
        wait_cycles = 0;
        while (!rb_valid && wait_cycles < 20) begin
          @(posedge clk_core);
          wait_cycles++;
        end
        expected = (d < TAPS) ? cir_tap(r, k, d) : 32'd0;
        checks++;
        if (!rb_valid) fail("readback without answer");
        else if (rb_data !== expected) fail($sformatf("readback segment %0d tap %0d: %h, expected %h", k, d, rb_data, expected));
      end
    end
    $display("  readback of round %0d checked", r);
  endtask

  // Compare rb_round with the count of rounds completed since reset
  task automatic check_rb_round(int completed);
    checks++;
    if (rb_round !== {1'b1, 2'(completed)}) fail($sformatf("rb_round %b, expected %0d rounds completed", rb_round, completed));
  endtask

  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk_core);
  endtask

  task automatic wait_words_sent();
    while (rx_queue.size() != 0) @(posedge clk_core);
  endtask

  task automatic wait_reports_done();
    int guard = 0;
    while ((expected_reports.size() != 0 || beat_index != 0) && guard < 2000) begin
      @(posedge clk_core);
      guard++;
    end
    if (expected_reports.size() != 0) fail($sformatf("%0d reports never came", expected_reports.size()));
  endtask

  // Test sequence
  initial begin
    report_t report;
    build_round(0, 1, 1, 4, 8'h40, 8'h80, 20, 9, -6);
    build_round(1, 2, 2, 3, 8'h30, 8'h60, 1, 8, 7);
    build_round(2, 1, 3, 4, 8'h40, 8'h80, 40, 9, 4);
    build_round(3, 1, 0, 5, 8'h50, 8'h70, TAPS - 1, -7, 9);
    build_round(4, 1, 1, 4, 8'h40, 8'h80, 30, 9, 9);
    build_round(5, 1, 2, 6, 8'h38, 8'h90, 12, -9, -3);
    build_round(6, 1, 3, 4, 8'h40, 8'h80, 50, 6, 6);
    build_round(7, 1, 0, 4, 8'h40, 8'h80, 50, 6, 6);
    build_round(8, 1, 1, 4, 8'h40, 8'h80, 50, 6, 6);
    build_round(9, 2, 2, 2, 8'h60, 8'h40, 90, -8, 5);
    build_round(10, 1, 3, 2, 8'hff, 8'h10, 0, 0, 0);

    $display("reset");
    wait_cycles(5);
    rst_core_n = 1'b1;
    rst_rx_n = 1'b1;

    // The chain clears its taps for TAPS/2 cycles after reset
    wait_cycles(TAPS / 2 + 10);
    checks++;
    if (dut.dump_busy || dut.u_timeline.clear_pending) fail("tap clear after reset still running");

    $display("rounds 0 (L=1) and 1 (L=2) back to back");
    send_round_signs(0);
    send_round_signs(1);
    wait_cycles(40);
    expect_round(0, 4);
    expect_round(1, 4);
    expect_segment_reports(0);
    expect_segment_reports(1);
    send_round_words(0, -1);
    send_round_words(1, -1);
    wait_words_sent();
    wait_cycles(30);
    checks++;
    if (rb_round !== {1'b1, 2'd1}) fail("round 0 not complete during round 1");
    wait_reports_done();
    check_rb_round(2);
    read_back(1);

    $display("strobe without a mark claims round 2, then round 3");
    expect_event(4, 0, 0);
    send_strobe_alone();
    wait_cycles(40);
    send_round_signs(2);
    send_round_signs(3);

    // Hold round 3's strobe until 512(L + 1) cycles after the stray one, L of round 1. A strobe
    // any closer takes over the round that the stray one consumed and is missed as well.
    wait_cycles(512 * (round_len[1] + 1) + 100);
    checks++;
    if (!(dut.head_mark && dut.head_valid && dut.u_queue.head_tag == 2'(round_tag[3]))) fail("round 3 mark not at the head after the claim");
    expect_round(3, 4);
    expect_segment_reports(3);
    send_round_words(3, -1);
    wait_words_sent();
    wait_reports_done();
    check_rb_round(3);
    read_back(3);

    $display("round 4 fails on a gap in segment 1, then round 5");
    send_round_signs(4);
    wait_cycles(40);
    expect_round(4, 1);
    expect_event(5, round_tag[4], 1);
    send_round_words(4, 256 + 50);
    wait_words_sent();
    wait_reports_done();
    check_rb_round(3);
    read_back(3);

    // Send round 5's signs after the readback. The gap arms the timing of the head mark, which
    // would consume a mark that waits 384(L + 1) cycles for its strobe.
    send_round_signs(5);
    wait_cycles(100);
    checks++;
    if (!(dut.head_mark && dut.head_valid && dut.u_queue.head_tag == 2'(round_tag[5]))) fail("round 5 mark not at the head after the abort");
    expect_round(5, 4);
    expect_segment_reports(5);
    send_round_words(5, -1);
    wait_words_sent();
    wait_reports_done();
    check_rb_round(4);
    read_back(5);

    $display("round 6 fails on a clk_rx reset in segment 2");
    send_round_signs(6);
    wait_cycles(40);
    expect_round(6, 2);
    segment_report(6, 0, report.beat[0], report.beat[1], report.beat[2]);
    report.timed = 1'b1;
    report.round = 6;
    report.segment = 0;
    expected_reports.push_back(report);
    expect_event(5, round_tag[6], 2);
    send_round_words(6, -1);
    wait_word_sent(6, 512 + 50);
    rst_rx_n = 1'b0;
    repeat (20) @(posedge clk_rx);
    rst_rx_n = 1'b1;
    wait_words_sent();
    wait_reports_done();
    check_rb_round(4);

    $display("round 7 fails on a flush in segment 0");
    send_round_signs(7);
    wait_cycles(40);
    expect_event(5, round_tag[7], 0);
    send_round_words(7, -1);
    wait_word_sent(7, 100);
    @(posedge clk_core);
    sq_flush <= 1'b1;
    sign_stream.delete();
    @(posedge clk_core);
    sq_flush <= 1'b0;
    wait_cycles(10);
    checks++;
    if (sq_level != 6'd0) fail("queue not empty after the flush");
    wait_words_sent();
    wait_reports_done();

    $display("round 8 runs out of signs in segment 1, then round 9 (L=2)");
    send_round_signs(8, 100);
    wait_cycles(40);
    expect_round(8, 1);
    expect_event(5, round_tag[8], 1);
    send_round_words(8, -1);
    wait_words_sent();
    wait_reports_done();
    check_rb_round(4);
    send_round_signs(9);
    wait_cycles(100);
    expect_round(9, 4);
    expect_segment_reports(9);
    send_round_words(9, -1);
    wait_words_sent();
    wait_reports_done();
    check_rb_round(5);
    read_back(9);

    $display("round 10 has no path: code NONE in every segment");
    send_round_signs(10);
    wait_cycles(40);
    expect_round(10, 4);
    expect_segment_reports(10);
    for (int n = expected_reports.size() - 4; n < expected_reports.size(); n++) begin
      checks++;
      if (expected_reports[n].beat[0][2:0] != 3'd3) fail("round 10 is not a NONE case");
    end
    send_round_words(10, -1);
    wait_words_sent();
    wait_reports_done();
    check_rb_round(6);

    wait_cycles(50);
    if (expected_dumps.size() != 0) fail($sformatf("%0d dumps never came", expected_dumps.size()));
    $display("phases ready %0d cycles after the dump start, report at %0d", latest_phase, REPORT_DELAY);
    if (errors == 0 && checks > 0) begin
      $display("PASS tb_fpv_chain TAPS=%0d, %0d checks", TAPS, checks);
    end else begin
      $display("FAILED tb_fpv_chain TAPS=%0d, %0d errors in %0d checks", TAPS, errors, checks);
      $fatal(1, "tb_fpv_chain failed");
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #(400_000_000);
    $fatal(1, "tb_fpv_chain timed out");
  end

endmodule
