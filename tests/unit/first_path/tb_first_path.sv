// First-path unit test

module tb_first_path;

  timeunit 1ns;
  timeprecision 1ps;

  parameter int TAPS = 128;
  localparam int WORDS = TAPS / 2;
  localparam int LATENCY = WORDS + 20;
  localparam int RANDOM_SEGMENTS = 3000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        start = 1'b0;
  logic [2:0]  nf_log2 = 3'd0;
  logic [7:0]  nf_factor = 8'd0;
  logic [7:0]  peak_fraction = 8'd0;
  logic        dump_valid = 1'b0;
  logic [5:0]  dump_index = 6'd0;
  logic [63:0] dump_data = 64'd0;
  wire         rd_req;
  wire  [5:0]  rd_addr;
  logic [63:0] rd_data = 64'd0;
  wire         done;
  wire  [1:0]  code;
  wire  [6:0]  fp;
  wire  [16:0] fp_mag;
  wire  [31:0] tap_m2;
  wire  [31:0] tap_m1;
  wire  [31:0] tap_0;
  wire  [31:0] tap_p1;

  fpv_first_path #(.TAPS(TAPS)) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (start),
    .nf_log2       (nf_log2),
    .nf_factor     (nf_factor),
    .peak_fraction (peak_fraction),
    .dump_valid    (dump_valid),
    .dump_index    (dump_index),
    .dump_data     (dump_data),
    .rd_req        (rd_req),
    .rd_addr       (rd_addr),
    .rd_data       (rd_data),
    .done          (done),
    .code          (code),
    .fp            (fp),
    .fp_mag        (fp_mag),
    .tap_m2        (tap_m2),
    .tap_m1        (tap_m1),
    .tap_0         (tap_0),
    .tap_p1        (tap_p1)
  );

  always #4 clk = ~clk;

  logic [31:0] taps [TAPS];
  logic [63:0] bank [WORDS];
  int          read_count;
  int          read_order_errors;
  int          failures = 0;
  int          segments = 0;
  int          code_seen [4] = '{0, 0, 0, 0};
  int          odd_fp_seen = 0;
  int          even_fp_seen = 0;
  int          floor_side_seen = 0;
  int          peak_side_seen = 0;

  // Bank read with two cycles of latency, junk in between
  logic        read_stage1 = 1'b0;
  logic [5:0]  read_addr1 = 6'd0;
  always @(posedge clk) begin
    read_stage1 <= rd_req;
    read_addr1 <= rd_addr;
    if (read_stage1)
      rd_data <= bank[read_addr1];
    else
      rd_data <= {$urandom(), $urandom()};
    if (rd_req) begin
      if (int'(rd_addr) != read_count)
        read_order_errors++;
      read_count++;
    end
  end

  function automatic int magnitude(logic [31:0] tap);
    int i = int'($signed(tap[31:16]));
    int q = int'($signed(tap[15:0]));
    return (i < 0 ? -i : i) + (q < 0 ? -q : q);
  endfunction

  function automatic logic [31:0] tap_at(int d);
    return (d >= 0 && d < TAPS) ? taps[d] : 32'd0;
  endfunction

  // Run one segment through the unit and compare with a direct computation
  task automatic run_segment(string name, int log2_taps, int factor, int fraction);
    longint noise_sum = 0;
    int     floor_taps;
    int     clamped = log2_taps;
    int     noise;
    int     peak = 0;
    longint floor_threshold;
    longint peak_threshold;
    longint threshold;
    int     first = -1;
    int     exp_code;
    int     exp_fp;
    int     exp_mag;
    logic [31:0] exp_taps [4];
    int     cycles;
    int     bad = 0;

    // Reference
    while ((1 << clamped) > TAPS)
      clamped--;
    floor_taps = 1 << clamped;
    for (int d = 0; d < floor_taps; d++)
      noise_sum += magnitude(taps[d]);
    noise = int'(noise_sum >> clamped);
    for (int d = 0; d < TAPS; d++)
      if (magnitude(taps[d]) > peak)
        peak = magnitude(taps[d]);
    floor_threshold = (longint'(noise) * factor) >> 4;
    peak_threshold = (longint'(peak) * fraction) >> 8;
    threshold = floor_threshold > peak_threshold ? floor_threshold : peak_threshold;
    for (int d = TAPS - 1; d >= 0; d--)
      if (magnitude(taps[d]) >= threshold)
        first = d;
    if (first < 0) begin
      exp_code = 3;
      exp_fp = 0;
      exp_mag = 0;
      exp_taps = '{32'd0, 32'd0, 32'd0, 32'd0};
    end else begin
      exp_code = (first == 0) ? 1 : (first == TAPS - 1) ? 2 : 0;
      exp_fp = first;
      exp_mag = magnitude(taps[first]);
      for (int k = 0; k < 4; k++)
        exp_taps[k] = tap_at(first - 2 + k);
    end

    // Stimulus: start, the dump, then wait for done
    for (int w = 0; w < WORDS; w++)
      bank[w] = {taps[2 * w + 1], taps[2 * w]};
    read_count = 0;
    read_order_errors = 0;
    @(negedge clk);
    start = 1'b1;
    nf_log2 = 3'(log2_taps);
    nf_factor = 8'(factor);
    peak_fraction = 8'(fraction);
    for (int w = 0; w < WORDS; w++) begin
      @(negedge clk);
      start = 1'b0;
      nf_log2 = 3'($urandom());
      nf_factor = 8'($urandom());
      peak_fraction = 8'($urandom());
      dump_valid = 1'b1;
      dump_index = 6'(w);
      dump_data = bank[w];
    end
    @(negedge clk);
    dump_valid = 1'b0;
    dump_index = 6'($urandom());
    dump_data = {$urandom(), $urandom()};
    cycles = 1;
    while (!done && cycles < 4 * LATENCY) begin
      @(negedge clk);
      dump_data = {$urandom(), $urandom()};
      cycles++;
    end

    // Check
    if (cycles != LATENCY) begin
      bad++;
      $display("FAIL %s: done %0d cycles after the last dump word, expected %0d", name, cycles, LATENCY);
    end
    if (read_count != WORDS || read_order_errors != 0) begin
      bad++;
      $display("FAIL %s: %0d reads, %0d out of order", name, read_count, read_order_errors);
    end
    if (int'(code) != exp_code || int'(fp) != exp_fp || int'(fp_mag) != exp_mag) begin
      bad++;
      $display("FAIL %s: code %0d fp %0d mag %0d, expected code %0d fp %0d mag %0d (threshold %0d)",
               name, code, fp, fp_mag, exp_code, exp_fp, exp_mag, threshold);
    end
    if (tap_m2 !== exp_taps[0] || tap_m1 !== exp_taps[1] || tap_0 !== exp_taps[2] || tap_p1 !== exp_taps[3]) begin
      bad++;
      $display("FAIL %s: taps %h %h %h %h, expected %h %h %h %h", name, tap_m2, tap_m1, tap_0, tap_p1,
               exp_taps[0], exp_taps[1], exp_taps[2], exp_taps[3]);
    end

    // Outputs must hold until the next start
    repeat ($urandom_range(1, 4)) begin
      @(negedge clk);
      if (done || int'(code) != exp_code || int'(fp) != exp_fp || tap_0 !== exp_taps[2] || tap_p1 !== exp_taps[3]) begin
        bad++;
        $display("FAIL %s: outputs changed after done", name);
      end
    end

    segments++;
    if (bad != 0)
      failures++;
    code_seen[exp_code]++;
    if (first >= 0 && first % 2 == 1)
      odd_fp_seen++;
    if (first >= 0 && first % 2 == 0)
      even_fp_seen++;
    if (floor_threshold > peak_threshold)
      floor_side_seen++;
    if (peak_threshold > floor_threshold)
      peak_side_seen++;
  endtask

  function automatic logic [31:0] random_tap(int limit);
    int i = $urandom_range(0, 2 * limit) - limit;
    int q = $urandom_range(0, 2 * limit) - limit;
    return {16'(i), 16'(q)};
  endfunction

  // Noise with a pulse rising at tap rise
  task automatic fill_pulse(int noise_limit, int rise, int height);
    for (int d = 0; d < TAPS; d++) begin
      taps[d] = random_tap(noise_limit);
      if (d >= rise && d < rise + 6)
        taps[d] = random_tap(height);
    end
  endtask

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // FP at 0
    $display("first_path TAPS=%0d: crafted segments", TAPS);
    fill_pulse(50, 0, 8000);
    taps[0] = {16'sd9000, -16'sd9000};
    run_segment("fp at 0", 4, 64, 128);

    // FP at TAPS-1
    fill_pulse(50, TAPS, 0);
    taps[TAPS - 1] = {-16'sd20000, 16'sd100};
    run_segment("fp at last tap", 4, 64, 200);

    // FP at 1 and TAPS-2
    fill_pulse(50, TAPS, 0);
    taps[1] = {16'sd3000, 16'sd0};
    run_segment("fp at 1", 3, 32, 250);
    fill_pulse(50, TAPS, 0);
    taps[TAPS - 2] = {16'sd0, -16'sd3000};
    run_segment("fp at last-1", 3, 32, 250);

    // No tap reaches a noise threshold of 15.9 times the floor
    for (int d = 0; d < TAPS; d++)
      taps[d] = {16'sd1000, 16'sd0};
    taps[TAPS / 2] = {16'sd1000, 16'sd5000};
    run_segment("none", 6, 255, 255);

    // Equal magnitudes everywhere
    for (int d = 0; d < TAPS; d++)
      taps[d] = {16'(d % 7 * 100), 16'(-(1200 - d % 7 * 100))};
    run_segment("equal magnitudes", 5, 16, 255);

    // Equal magnitudes behind a quiet head
    for (int d = 0; d < TAPS; d++)
      taps[d] = (d < 13) ? {16'sd3, 16'sd0} : {16'sd500, -16'sd500};
    run_segment("equal magnitudes behind a quiet head", 2, 16, 255);

    // Threshold from the noise side and from the peak side
    fill_pulse(400, 21, 2000);
    run_segment("noise side", 4, 200, 8);
    fill_pulse(400, 21, 2000);
    run_segment("peak side", 4, 8, 200);

    // Full-scale values, all noise-floor sizes
    for (int k = 0; k < 8; k++) begin
      for (int d = 0; d < TAPS; d++)
        taps[d] = {16'h8000, 16'h8000};
      run_segment("full scale", k, 255, 255);
      for (int d = 0; d < TAPS; d++)
        taps[d] = random_tap(32767);
      run_segment("full-range random", k, $urandom_range(0, 255), $urandom_range(0, 255));
    end

    // Zero segment and zero factors
    for (int d = 0; d < TAPS; d++)
      taps[d] = 32'd0;
    run_segment("zero segment", 4, 64, 128);
    fill_pulse(300, 40, 900);
    run_segment("zero factors", 4, 0, 0);

    // Random segments
    $display("first_path TAPS=%0d: %0d random segments", TAPS, RANDOM_SEGMENTS);
    for (int n = 0; n < RANDOM_SEGMENTS; n++) begin
      case (n % 4)
        0: fill_pulse($urandom_range(0, 3000), $urandom_range(0, TAPS), $urandom_range(0, 32767));
        1: for (int d = 0; d < TAPS; d++) taps[d] = random_tap(32767);
        2: for (int d = 0; d < TAPS; d++) taps[d] = random_tap($urandom_range(0, 40));
        default: begin
          fill_pulse($urandom_range(0, 200), $urandom_range(0, TAPS), $urandom_range(0, 5000));
          taps[$urandom_range(0, TAPS - 1)] = {16'h8000, 16'h7FFF};
        end
      endcase
      run_segment("random", $urandom_range(0, 7), $urandom_range(0, 255), $urandom_range(0, 255));
    end

    $display("first_path TAPS=%0d: codes OK %0d EDGE_LOW %0d EDGE_HIGH %0d NONE %0d, even FP %0d, odd FP %0d, noise side %0d, peak side %0d",
             TAPS, code_seen[0], code_seen[1], code_seen[2], code_seen[3], even_fp_seen, odd_fp_seen, floor_side_seen, peak_side_seen);
    if (code_seen[0] == 0 || code_seen[1] == 0 || code_seen[2] == 0 || code_seen[3] == 0 ||
        odd_fp_seen == 0 || even_fp_seen == 0 || floor_side_seen == 0 || peak_side_seen == 0) begin
      failures++;
      $display("FAIL first_path: a case class was never exercised");
    end
    if (failures == 0)
      $display("PASS first_path TAPS=%0d: %0d segments, done %0d cycles after the last dump word", TAPS, segments, LATENCY);
    else
      $error("FAIL first_path TAPS=%0d: %0d of %0d segments", TAPS, failures, segments);
    $finish;
  end

endmodule
