// Angle checker unit testbench

`timescale 1ns / 1ps

module tb_angle_checker;

  // Clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.90625 clk = ~clk;

  // Device under test
  logic [3:0]  rpt_valid = 4'd0;
  logic [31:0] rpt_data [4];
  logic [1:0]  par_tag;
  logic [15:0] par_round;
  logic [5:0]  par_cal_sel;
  logic [15:0] par_tol_pair;
  logic [15:0] par_tol_seg;
  logic [15:0] par_tol_early;
  logic        tab_req = 1'b0;
  logic        tab_sel = 1'b0;
  logic        tab_write = 1'b0;
  logic [7:0]  tab_addr = 8'd0;
  logic [31:0] tab_wdata = 32'd0;
  logic        tab_ack;
  logic [31:0] tab_rdata;
  logic        verdict_valid;
  logic [63:0] verdict;
  logic [3:0]  ev_missed;
  logic [3:0]  ev_abort;
  logic        ev_discard;
  logic        round_open;

  fpv_angle_checker dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .rpt_valid     (rpt_valid),
    .rpt_data0     (rpt_data[0]),
    .rpt_data1     (rpt_data[1]),
    .rpt_data2     (rpt_data[2]),
    .rpt_data3     (rpt_data[3]),
    .par_tag       (par_tag),
    .par_round     (par_round),
    .par_cal_sel   (par_cal_sel),
    .par_tol_pair  (par_tol_pair),
    .par_tol_seg   (par_tol_seg),
    .par_tol_early (par_tol_early),
    .tab_req       (tab_req),
    .tab_sel       (tab_sel),
    .tab_write     (tab_write),
    .tab_addr      (tab_addr),
    .tab_wdata     (tab_wdata),
    .tab_ack       (tab_ack),
    .tab_rdata     (tab_rdata),
    .verdict_valid (verdict_valid),
    .verdict       (verdict),
    .ev_missed     (ev_missed),
    .ev_abort      (ev_abort),
    .ev_discard    (ev_discard),
    .round_open    (round_open)
  );

  // Per-tag round parameters, looked up as the top does
  logic [15:0] tag_round [4];
  logic [5:0]  tag_cal_sel [4];
  logic [15:0] tag_tol_pair [4];
  logic [15:0] tag_tol_seg [4];
  logic [15:0] tag_tol_early [4];

  assign par_round = tag_round[par_tag];
  assign par_cal_sel = tag_cal_sel[par_tag];
  assign par_tol_pair = tag_tol_pair[par_tag];
  assign par_tol_seg = tag_tol_seg[par_tag];
  assign par_tol_early = tag_tol_early[par_tag];

  // Table copies
  logic [31:0] cal_model [256];
  logic [31:0] geo_model [256];

  int cycle = 0;
  int errors = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail_check(input string message);
    errors++;
    $display("[%0d] ERROR %s", cycle, message);
  endtask

  // ------------------------------------------------------------------
  // Report stimulus
  // ------------------------------------------------------------------
  typedef struct {
    int        start;
    bit [31:0] beat0;
    bit [31:0] beat1;
    bit [31:0] beat2;
  } report_t;

  report_t schedule [4][$];
  int      busy_until [4];

  function automatic bit [31:0] beat0_word(int code, int segment, int tag, int fp, int magnitude);
    return {1'b0, 17'(magnitude), 7'(fp), 2'(tag), 2'(segment), 3'(code)};
  endfunction

  // Queue one report, keeping each chain's reports in start order and apart
  task automatic send_report(int chain, int start, bit [31:0] b0, bit [31:0] b1, bit [31:0] b2);
    report_t r;
    int position;
    r.start = start;
    r.beat0 = b0;
    r.beat1 = b1;
    r.beat2 = b2;
    position = schedule[chain].size();
    for (int i = 0; i < schedule[chain].size(); i++) begin
      if (schedule[chain][i].start > start) begin
        position = i;
        break;
      end
    end
    schedule[chain].insert(position, r);
  endtask

  // Drive beats away from the sampling edge
  int      beat_index [4] = '{default: -1};
  report_t active [4];

  initial begin
    for (int c = 0; c < 4; c++) rpt_data[c] = 32'd0;
    forever begin
      @(negedge clk);
      for (int c = 0; c < 4; c++) begin
        if (beat_index[c] < 0 && schedule[c].size() > 0 && schedule[c][0].start <= cycle) begin
          if (schedule[c][0].start < cycle) fail_check($sformatf("testbench: chain %0d report at %0d slipped", c, schedule[c][0].start));
          active[c] = schedule[c].pop_front();
          beat_index[c] = 0;
        end
        case (beat_index[c])
          0: rpt_data[c] = active[c].beat0;
          1: rpt_data[c] = active[c].beat1;
          2: rpt_data[c] = active[c].beat2;
          default: rpt_data[c] = $urandom();
        endcase
        rpt_valid[c] = (beat_index[c] >= 0);
        if (beat_index[c] >= 0) begin
          beat_index[c] = (beat_index[c] == 2) ? -1 : beat_index[c] + 1;
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Reference of the grouping, round and check rules
  // ------------------------------------------------------------------
  typedef struct {
    bit        valid;
    bit [2:0]  code;
    bit [6:0]  fp;
    bit [11:0] phase [4];
  } slot_t;

  typedef struct {
    bit [63:0] word;
    int        close_cycle;
  } expected_t;

  bit       group_open_m = 0;
  int       group_opened = 0;
  bit [1:0] group_tag_m;
  bit [1:0] group_segment_m;
  slot_t    group_slot [4];
  bit       group_spoiled [4];
  bit       group_table_write_m = 0;
  int       group_closed = -1000;
  bit [15:0] group_number_m;
  bit [5:0]  group_cal_sel_m;
  bit [15:0] group_tol_pair_m;
  bit [15:0] group_tol_seg_m;
  bit [15:0] group_tol_early_m;

  bit        round_active_m = 0;
  bit [1:0]  round_tag_m;
  int        round_expected_m;
  int        round_reason_m;
  int        round_chain_m;
  int        round_segment_m;
  bit [6:0]  round_fp0_m;
  bit [15:0] round_az0_m;
  bit [15:0] round_el0_m;
  bit        round_table_write_m;
  bit [15:0] round_number_m;
  bit [5:0]  round_cal_sel_m;
  bit [15:0] round_tol_pair_m;
  bit [15:0] round_tol_seg_m;
  bit [15:0] round_tol_early_m;

  expected_t expected_q [$];
  int        discards_m = 0;
  int        missed_m [4] = '{default: 0};
  int        aborts_m [4] = '{default: 0};
  int        reason_seen [8] = '{default: 0};
  int        reuse_ends_m = 0;

  function automatic bit [11:0] phase_at_tap(slot_t s, int tap);
    int k = tap - (int'(s.fp) - 2);
    return s.phase[k];
  endfunction

  function automatic int angle_of(slot_t s [4], int pair, int tap, bit [5:0] cal_sel);
    int a;
    int b;
    bit [11:0] d;
    bit [31:0] g;
    case (pair)
      0: begin a = 0; b = 1; end
      1: begin a = 2; b = 3; end
      2: begin a = 0; b = 2; end
      default: begin a = 1; b = 3; end
    endcase
    d = phase_at_tap(s[a], tap) - phase_at_tap(s[b], tap) - cal_model[{cal_sel, 2'(pair)}][11:0];
    g = geo_model[d[11:4]];
    return (pair < 2) ? int'($signed(g[15:0])) : int'($signed(g[31:16]));
  endfunction

  function automatic bit beyond(int x, int y, bit [15:0] tol);
    int diff = x - y;
    if (diff < 0) diff = -diff;
    return diff > int'(tol);
  endfunction

  function automatic bit [63:0] verdict_word(int reason, int chain, int segment);
    bit [3:0] r = 4'(reason);
    bit [1:0] ch = 2'(chain);
    bit [1:0] sg = 2'(segment);
    if (round_table_write_m) begin
      r = 4'd7;
      ch = 2'd0;
      sg = 2'd0;
    end
    return {round_el0_m, round_az0_m, 1'b0, round_fp0_m, round_number_m, sg, ch, r};
  endfunction

  task automatic issue_expected(bit [63:0] word);
    expected_t e;
    e.word = word;
    e.close_cycle = cycle;
    expected_q.push_back(e);
    reason_seen[word[3:0]]++;
    round_active_m = 0;
  endtask

  // Evaluate one group of the open round (the first failure fixes the reason)
  task automatic evaluate_group(int segment);
    int reason = 0;
    int chain = 0;
    int fp_min = 999;
    int fp_max = -1;
    int ang [4][2];
    bit [5:0] cal_sel = round_cal_sel_m;
    for (int c = 3; c >= 0; c--) begin
      if (!group_slot[c].valid || group_spoiled[c]) begin
        reason = 6;
        chain = c;
      end
    end
    if (reason == 0) begin
      for (int c = 3; c >= 0; c--) begin
        if (group_slot[c].code != 3'd0) begin
          reason = 5;
          chain = c;
        end
      end
    end
    if (reason == 0) begin
      for (int c = 0; c < 4; c++) begin
        if (int'(group_slot[c].fp) < fp_min) fp_min = int'(group_slot[c].fp);
        if (int'(group_slot[c].fp) > fp_max) fp_max = int'(group_slot[c].fp);
      end
      if (fp_max - fp_min > 1) reason = 1;
    end
    if (reason == 0) begin
      for (int p = 0; p < 4; p++) begin
        ang[p][0] = angle_of(group_slot, p, fp_min - 1, cal_sel);
        ang[p][1] = angle_of(group_slot, p, fp_min, cal_sel);
      end
      if (beyond(ang[0][1], ang[1][1], round_tol_pair_m) || beyond(ang[2][1], ang[3][1], round_tol_pair_m)) begin
        reason = 2;
      end else if (beyond(ang[0][0], ang[0][1], round_tol_early_m) || beyond(ang[2][0], ang[2][1], round_tol_early_m)) begin
        reason = 4;
      end else if (segment >= 1 && (beyond(ang[0][1], int'($signed(round_az0_m)), round_tol_seg_m) ||
                                    beyond(ang[2][1], int'($signed(round_el0_m)), round_tol_seg_m))) begin
        reason = 3;
      end
    end
    if (round_reason_m == 0) begin
      if (reason != 0) begin
        round_reason_m = reason;
        round_chain_m = chain;
        round_segment_m = segment;
      end else if (segment == 0) begin
        round_fp0_m = 7'(fp_min);
        round_az0_m = 16'(ang[0][1]);
        round_el0_m = 16'(ang[2][1]);
      end
    end
    round_expected_m = segment + 1;
    if (segment == 3) begin
      issue_expected(verdict_word(round_reason_m, round_chain_m, round_segment_m));
    end
  endtask

  // End the open round as MISSING at the segment expected next, unless a check already failed it
  task automatic end_missing();
    if (round_reason_m == 0) begin
      issue_expected(verdict_word(6, 0, round_expected_m));
    end else begin
      issue_expected(verdict_word(round_reason_m, round_chain_m, round_segment_m));
    end
  endtask

  task automatic close_group();
    group_open_m = 0;
    group_closed = cycle;
    if (group_segment_m == 2'd0) begin
      if (round_active_m && group_tag_m == round_tag_m) begin
        discards_m++;
        return;
      end
      if (round_active_m) end_missing();
      round_active_m = 1;
      round_tag_m = group_tag_m;
      round_expected_m = 0;
      round_reason_m = 0;
      round_chain_m = 0;
      round_segment_m = 0;
      round_fp0_m = 0;
      round_az0_m = 0;
      round_el0_m = 0;
      round_table_write_m = group_table_write_m;
      round_number_m = group_number_m;
      round_cal_sel_m = group_cal_sel_m;
      round_tol_pair_m = group_tol_pair_m;
      round_tol_seg_m = group_tol_seg_m;
      round_tol_early_m = group_tol_early_m;
      evaluate_group(0);
    end else if (round_active_m && group_tag_m == round_tag_m && int'(group_segment_m) == round_expected_m) begin
      evaluate_group(int'(group_segment_m));
    end else begin
      discards_m++;
    end
  endtask

  // Beat 0 of each report, counted as the device counts
  int beat_index_sampled [4] = '{default: 0};

  always @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (rpt_valid[c]) beat_index_sampled[c] <= (beat_index_sampled[c] + 1) % 3;
      else beat_index_sampled[c] <= 0;
    end
  end

  // Step the reference once per cycle on the beats the device samples
  always @(posedge clk) begin
    if (rst_n) begin
      if (group_open_m && cycle - group_opened >= 32) close_group();
      for (int c = 0; c < 4; c++) begin
        if (rpt_valid[c] && beat_index_sampled[c] == 0) begin
          start_report(c);
        end
      end
    end
  end

  task automatic start_report(int c);
    report_t r = active[c];
    bit [2:0] code = r.beat0[2:0];
    bit [1:0] segment = r.beat0[4:3];
    bit [1:0] tag = r.beat0[6:5];
    if (code == 3'd4) begin
      missed_m[c]++;
      return;
    end
    if (code > 3'd3) begin
      if (code == 3'd5) aborts_m[c]++;
      return;
    end
    if (!group_open_m) begin
      group_open_m = 1;
      group_opened = cycle;
      group_tag_m = tag;
      group_segment_m = segment;
      group_table_write_m = 0;
      group_number_m = tag_round[tag];
      group_cal_sel_m = tag_cal_sel[tag];
      group_tol_pair_m = tag_tol_pair[tag];
      group_tol_seg_m = tag_tol_seg[tag];
      group_tol_early_m = tag_tol_early[tag];
      for (int k = 0; k < 4; k++) begin
        group_slot[k].valid = 0;
        group_spoiled[k] = 0;
      end
    end
    if (tag == group_tag_m && segment == group_segment_m) begin
      group_slot[c].valid = 1;
      group_slot[c].code = code;
      group_slot[c].fp = r.beat0[13:7];
      group_slot[c].phase[0] = r.beat1[11:0];
      group_slot[c].phase[1] = r.beat1[23:12];
      group_slot[c].phase[2] = r.beat2[11:0];
      group_slot[c].phase[3] = r.beat2[23:12];
    end else begin
      group_spoiled[c] = 1;
      discards_m++;
    end
  endtask

  // Give a tag to a new round, which ends an open round of that tag. The model evaluates a group at
  // once, so a tag given while a group is open or under evaluation would be placed wrongly and is
  // flagged instead.
  task automatic give_tag(int tag, int number);
    if (group_open_m || cycle - group_closed < 30) fail_check($sformatf("testbench: tag %0d given within a group's window or evaluation", tag));
    tag_round[tag] = 16'(number);
    if (round_active_m && round_tag_m == 2'(tag) && round_number_m != 16'(number)) begin
      $display("[%0d] tag %0d given to round %0d ends round %0d", cycle, tag, number, round_number_m);
      reuse_ends_m++;
      end_missing();
    end
  endtask

  // A table write marks the open round and a segment-0 group that will open one
  task automatic note_table_write();
    if (round_active_m) round_table_write_m = 1;
    if (group_open_m && group_segment_m == 2'd0 && !(round_active_m && group_tag_m == round_tag_m)) group_table_write_m = 1;
  endtask

  // ------------------------------------------------------------------
  // Table access
  // ------------------------------------------------------------------
  bit apb_lock = 0;
  int apb_waited = 0;
  int apb_reads = 0;

  task automatic table_access(bit sel, bit write, bit [7:0] addr, bit [31:0] wdata, output bit [31:0] rdata);
    int issued;
    while (apb_lock) @(posedge clk);
    apb_lock = 1;
    @(negedge clk);
    tab_req = 1'b1;
    tab_sel = sel;
    tab_write = write;
    tab_addr = addr;
    tab_wdata = wdata;
    issued = cycle;
    do @(posedge clk); while (!tab_ack);
    rdata = tab_rdata;
    if (cycle - issued > (write ? 1 : 3)) apb_waited++;
    if (write) begin
      if (sel) geo_model[addr] = wdata;
      else cal_model[addr] = wdata;
      note_table_write();
    end else begin
      apb_reads++;
      if (rdata !== (sel ? geo_model[addr] : cal_model[addr])) begin
        fail_check($sformatf("table %0d entry %0d read %h, expected %h", sel, addr, rdata, sel ? geo_model[addr] : cal_model[addr]));
      end
    end
    @(negedge clk);
    tab_req = 1'b0;
    tab_write = 1'b0;
    if (tab_ack) fail_check("tab_ack longer than one cycle");
    apb_lock = 0;
  endtask

  task automatic table_write_entry(bit sel, bit [7:0] addr, bit [31:0] wdata);
    bit [31:0] unused;
    table_access(sel, 1'b1, addr, wdata, unused);
  endtask

  task automatic table_read_entry(bit sel, bit [7:0] addr);
    bit [31:0] data;
    table_access(sel, 1'b0, addr, 32'd0, data);
  endtask

  // Background reads that meet the checker's own reads
  bit background_reads = 0;

  initial begin
    forever begin
      @(posedge clk);
      if (background_reads && ($urandom_range(0, 7) == 0)) begin
        table_read_entry(1'($urandom()), 8'($urandom()));
      end
    end
  end

  // ------------------------------------------------------------------
  // Verdict and event checks
  // ------------------------------------------------------------------
  int verdicts = 0;
  int worst_latency = 0;
  int dut_discards = 0;
  int dut_missed [4] = '{default: 0};
  int dut_aborts [4] = '{default: 0};

  always @(posedge clk) begin
    expected_t e;
    if (rst_n) begin
      if (verdict_valid) begin
        verdicts++;
        if (expected_q.size() == 0) begin
          fail_check($sformatf("unexpected verdict %h", verdict));
        end else begin
          e = expected_q.pop_front();
          if (verdict !== e.word) begin
            fail_check($sformatf("verdict %h, expected %h (reason %0d chain %0d segment %0d round %0d)", verdict, e.word,
                                 e.word[3:0], e.word[5:4], e.word[7:6], e.word[23:8]));
          end
          if (cycle - e.close_cycle > worst_latency) worst_latency = cycle - e.close_cycle;
        end
      end
      if (ev_discard) dut_discards++;
      for (int c = 0; c < 4; c++) begin
        if (ev_missed[c]) dut_missed[c]++;
        if (ev_abort[c]) dut_aborts[c]++;
      end
    end
  end

  // ------------------------------------------------------------------
  // Scenarios
  // ------------------------------------------------------------------
  typedef struct {
    int        code [4];
    int        fp [4];
    bit [11:0] tap_phase [4][128];
    bit        skip [4];
    int        skew [4];
    int        wrong_tag [4];
  } segment_plan_t;

  int round_number = 0;

  task automatic set_params(int tag, bit [5:0] cal_sel, bit [15:0] pair, bit [15:0] seg, bit [15:0] early);
    tag_cal_sel[tag] = cal_sel;
    tag_tol_pair[tag] = pair;
    tag_tol_seg[tag] = seg;
    tag_tol_early[tag] = early;
  endtask

  // Plain plan: every chain OK at the same tap, phases chosen by style
  function automatic segment_plan_t plain_segment(int fp, int style);
    segment_plan_t s;
    bit [11:0] base [128];
    for (int t = 0; t < 128; t++) base[t] = 12'($urandom());
    for (int c = 0; c < 4; c++) begin
      s.code[c] = 0;
      s.fp[c] = fp;
      s.skip[c] = 0;
      s.skew[c] = $urandom_range(0, 6);
      s.wrong_tag[c] = -1;
      for (int t = 0; t < 128; t++) begin
        case (style)
          0: s.tap_phase[c][t] = 12'hA5C;
          1: s.tap_phase[c][t] = base[t];
          2: s.tap_phase[c][t] = base[t] + 12'($urandom_range(0, 48)) - 12'd24;
          default: s.tap_phase[c][t] = 12'($urandom());
        endcase
      end
    end
    return s;
  endfunction

  function automatic bit [11:0] phase_or_zero(segment_plan_t s, int c, int tap);
    if (tap < 0 || tap > 127) return 12'd0;
    return s.tap_phase[c][tap];
  endfunction

  task automatic schedule_segment(int tag, int segment, segment_plan_t s, int start);
    for (int c = 0; c < 4; c++) begin
      int t;
      int f;
      int this_tag;
      if (s.skip[c]) continue;
      f = s.fp[c];
      t = start + s.skew[c];
      this_tag = (s.wrong_tag[c] >= 0) ? s.wrong_tag[c] : tag;
      send_report(c, t, beat0_word(s.code[c], segment, this_tag, f, $urandom_range(0, 131071)),
                  {8'd0, phase_or_zero(s, c, f - 1), phase_or_zero(s, c, f - 2)},
                  {8'd0, phase_or_zero(s, c, f + 1), phase_or_zero(s, c, f)});
    end
  endtask

  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_drained();
    bit pending = 1;
    while (pending) begin
      @(posedge clk);
      pending = 0;
      for (int c = 0; c < 4; c++) if (schedule[c].size() > 0 || beat_index[c] >= 0) pending = 1;
    end
  endtask

  // Run one round: four segments spaced by gap cycles, first report at start
  task automatic run_round(segment_plan_t plan [4], int gap, int first_segment = 0, int last_segment = 3);
    int tag = round_number % 4;
    int start = cycle + 4;
    give_tag(tag, round_number);
    for (int k = first_segment; k <= last_segment; k++) begin
      schedule_segment(tag, k, plan[k], start + (k - first_segment) * gap);
    end
    round_number++;
  endtask

  function automatic int next_tag();
    return round_number % 4;
  endfunction

  // Close a round so the next one starts clean
  task automatic settle();
    wait_drained();
    wait_cycles(80);
  endtask

  task automatic expect_reason(int reason, string name);
    int count_before = reason_seen[reason];
    settle();
    if (reason_seen[reason] == count_before) fail_check($sformatf("scenario %s did not give reason %0d", name, reason));
    else $display("[%0d] scenario %s: reason %0d as planned", cycle, name, reason);
  endtask

  segment_plan_t plan [4];

  // Directed cases
  task automatic directed();
    int tag;
    int diff;
    int ang_a;
    int ang_b;
    bit [5:0] sel;

    // Accept with zero tolerance: equal phases and a zero calibration row
    sel = 6'd17;
    for (int p = 0; p < 4; p++) table_write_entry(1'b0, {sel, 2'(p)}, 32'hFFFF_F000);
    tag = next_tag();
    set_params(tag, sel, 16'd0, 16'd0, 16'd0);
    for (int k = 0; k < 4; k++) plan[k] = plain_segment(40 + k, 0);
    run_round(plan, 300);
    expect_reason(0, "accept at zero tolerance");

    // FP spread of exactly 1 accepts, 2 rejects
    tag = next_tag();
    set_params(tag, 6'($urandom()), 16'hFFFF, 16'hFFFF, 16'hFFFF);
    for (int k = 0; k < 4; k++) begin
      plan[k] = plain_segment(60, 1);
      plan[k].fp[1] = 61;
      plan[k].fp[3] = 61;
    end
    run_round(plan, 260);
    expect_reason(0, "spread 1");

    tag = next_tag();
    set_params(tag, 6'($urandom()), 16'hFFFF, 16'hFFFF, 16'hFFFF);
    for (int k = 0; k < 4; k++) plan[k] = plain_segment(60, 1);
    plan[1].fp[2] = 62;
    run_round(plan, 260);
    expect_reason(1, "spread 2");

    // Edge code in segment 2 on chain 1, and a later one on chain 0 that must not win
    tag = next_tag();
    set_params(tag, 6'($urandom()), 16'hFFFF, 16'hFFFF, 16'hFFFF);
    for (int k = 0; k < 4; k++) plan[k] = plain_segment(20, 1);
    plan[2].code[1] = 1;
    plan[2].fp[1] = 0;
    plan[3].code[0] = 3;
    plan[3].fp[0] = 0;
    run_round(plan, 260);
    expect_reason(5, "edge");

    // Missing chain 3 in segment 1
    tag = next_tag();
    set_params(tag, 6'($urandom()), 16'hFFFF, 16'hFFFF, 16'hFFFF);
    for (int k = 0; k < 4; k++) plan[k] = plain_segment(90, 1);
    plan[1].skip[3] = 1;
    run_round(plan, 260);
    expect_reason(6, "missing chain");

    // Chain 2 reports another tag inside the segment-0 window
    tag = next_tag();
    set_params(tag, 6'($urandom()), 16'hFFFF, 16'hFFFF, 16'hFFFF);
    for (int k = 0; k < 4; k++) plan[k] = plain_segment(30, 1);
    plan[0].wrong_tag[2] = (tag + 1) % 4;
    plan[0].skew[2] = 10;
    run_round(plan, 260);
    expect_reason(6, "report of another tag");

    // A chain that also sends another tag inside the window counts as missing, in either order
    for (int order = 0; order < 2; order++) begin
      tag = next_tag();
      set_params(tag, 6'($urandom()), 16'hFFFF, 16'hFFFF, 16'hFFFF);
      for (int k = 0; k < 4; k++) plan[k] = plain_segment(30, 1);
      plan[1].skew[0] = 0;
      plan[1].skew[1] = 0;
      plan[1].skew[2] = (order == 0) ? 0 : 12;
      plan[1].skew[3] = 0;
      run_round(plan, 260);
      send_report(2, cycle + 4 + 260 + ((order == 0) ? 8 : 2), beat0_word(0, 1, (tag + 2) % 4, 30, 0), 32'd0, 32'd0);
      expect_reason(6, order == 0 ? "extra report of another tag after the chain's own" : "extra report of another tag before the chain's own");
    end

    // Each angle check alone, at zero tolerance on equal phases and a zero calibration row
    table_write_entry(1'b1, 8'd0, {16'd100, 16'd200});
    table_write_entry(1'b1, 8'd128, {16'hFED4, 16'd400});
    for (int which = 0; which < 6; which++) begin
      sel = 6'd40 + 6'(which);
      for (int p = 0; p < 4; p++) table_write_entry(1'b0, {sel, 2'(p)}, 32'd0);
      if (which == 0) table_write_entry(1'b0, {sel, 2'd1}, 32'd2048);
      if (which == 1) table_write_entry(1'b0, {sel, 2'd3}, 32'd2048);
      tag = next_tag();
      set_params(tag, sel, 16'd0, 16'd0, 16'd0);
      for (int k = 0; k < 4; k++) plan[k] = plain_segment(64, 0);
      if (which == 2) plan[1].tap_phase[1][63] = plan[1].tap_phase[1][63] + 12'd2048;
      if (which == 3) plan[1].tap_phase[2][63] = plan[1].tap_phase[2][63] + 12'd2048;
      for (int t = 0; t < 128; t++) begin
        if (which == 4) begin
          plan[2].tap_phase[0][t] = plan[2].tap_phase[0][t] + 12'd2048;
          plan[2].tap_phase[2][t] = plan[2].tap_phase[2][t] + 12'd2048;
        end
        if (which == 5) begin
          plan[3].tap_phase[0][t] = plan[3].tap_phase[0][t] + 12'd2048;
          plan[3].tap_phase[1][t] = plan[3].tap_phase[1][t] + 12'd2048;
        end
      end
      run_round(plan, 220);
      case (which)
        0: expect_reason(2, "azimuth pairs disagree");
        1: expect_reason(2, "elevation pairs disagree");
        2: expect_reason(4, "early tap of pair 0");
        3: expect_reason(4, "early tap of pair 2");
        4: expect_reason(3, "segment 2 azimuth");
        default: expect_reason(3, "segment 3 elevation");
      endcase
    end

    // Pair mismatch at the exact tolerance passes, one below fails
    for (int attempt = 0; attempt < 2; attempt++) begin
      segment_plan_t p0;
      slot_t probe [4];
      tag = next_tag();
      sel = 6'($urandom());
      p0 = plain_segment(50, 3);
      for (int c = 0; c < 4; c++) begin
        probe[c].fp = 7'd50;
        for (int k = 0; k < 4; k++) probe[c].phase[k] = phase_or_zero(p0, c, 48 + k);
      end
      ang_a = angle_of(probe, 0, 50, sel);
      ang_b = angle_of(probe, 1, 50, sel);
      diff = (ang_a > ang_b) ? ang_a - ang_b : ang_b - ang_a;
      ang_a = angle_of(probe, 2, 50, sel);
      ang_b = angle_of(probe, 3, 50, sel);
      if (((ang_a > ang_b) ? ang_a - ang_b : ang_b - ang_a) > diff) diff = (ang_a > ang_b) ? ang_a - ang_b : ang_b - ang_a;
      if (diff == 0) begin
        attempt--;
        continue;
      end
      set_params(tag, sel, 16'(diff - attempt), 16'hFFFF, 16'hFFFF);
      plan[0] = p0;
      for (int k = 1; k < 4; k++) plan[k] = p0;
      run_round(plan, 200);
      expect_reason(attempt == 0 ? 0 : 2, attempt == 0 ? "pair at tolerance" : "pair one over tolerance");
    end

    // Early mismatch: pairs agree, tap e-1 disagrees
    tag = next_tag();
    set_params(tag, 6'($urandom()), 16'hFFFF, 16'hFFFF, 16'd0);
    for (int k = 0; k < 4; k++) plan[k] = plain_segment(70, 3);
    run_round(plan, 200);
    expect_reason(4, "early");

    // Segment mismatch: segment 2 arrives at another angle
    tag = next_tag();
    set_params(tag, 6'($urandom()), 16'hFFFF, 16'd0, 16'hFFFF);
    plan[0] = plain_segment(70, 1);
    plan[1] = plan[0];
    plan[2] = plain_segment(70, 3);
    plan[3] = plan[0];
    run_round(plan, 200);
    expect_reason(3, "segment");

    // Table write while the round is open
    tag = next_tag();
    set_params(tag, 6'($urandom()), 16'hFFFF, 16'hFFFF, 16'hFFFF);
    for (int k = 0; k < 4; k++) plan[k] = plain_segment(33, 1);
    run_round(plan, 300);
    wait_cycles(450);
    if (!round_open) fail_check("round_open low inside a round");
    table_write_entry(1'b1, 8'($urandom()), $urandom());
    expect_reason(7, "table write in a round");

    // Table write during the segment-0 window, before the group closes
    tag = next_tag();
    set_params(tag, 6'($urandom()), 16'hFFFF, 16'hFFFF, 16'hFFFF);
    for (int k = 0; k < 4; k++) plan[k] = plain_segment(33, 1);
    run_round(plan, 300);
    wait_cycles(15);
    if (!round_open) fail_check("round_open low in the segment-0 window");
    table_write_entry(1'b0, 8'($urandom()), $urandom());
    expect_reason(7, "table write in the segment-0 window");

    // Table write between rounds leaves the next round alone
    if (round_open) fail_check("round_open high between rounds");
    table_write_entry(1'b0, 8'($urandom()), $urandom());
    tag = next_tag();
    set_params(tag, 6'($urandom()), 16'hFFFF, 16'hFFFF, 16'hFFFF);
    for (int k = 0; k < 4; k++) plan[k] = plain_segment(33, 1);
    run_round(plan, 300);
    expect_reason(0, "table write between rounds");

    // New segment-0 group while a round is open: that round ends MISSING at segment 2
    tag = next_tag();
    set_params(tag, 6'($urandom()), 16'hFFFF, 16'hFFFF, 16'hFFFF);
    for (int k = 0; k < 4; k++) plan[k] = plain_segment(44, 1);
    run_round(plan, 250, 0, 1);
    wait_drained();
    wait_cycles(150);
    tag = next_tag();
    set_params(tag, 6'($urandom()), 16'hFFFF, 16'hFFFF, 16'hFFFF);
    for (int k = 0; k < 4; k++) plan[k] = plain_segment(45, 1);
    run_round(plan, 250);
    expect_reason(6, "new round while one is open");
    if (reason_seen[0] == 0) fail_check("no accept seen");

    // Missed and abort reports only count events
    tag = next_tag();
    set_params(tag, 6'($urandom()), 16'hFFFF, 16'hFFFF, 16'hFFFF);
    for (int k = 0; k < 4; k++) plan[k] = plain_segment(44, 1);
    plan[3].skip[2] = 1;
    run_round(plan, 250);
    send_report(0, cycle + 100, beat0_word(4, 0, 0, 0, 0), 32'd0, 32'd0);
    send_report(2, cycle + 4 + 750 + 2, beat0_word(5, 3, tag, 0, 0), 32'd0, 32'd0);
    expect_reason(6, "abort leaves chain 2 missing");

    // Groups out of order are discarded: segment 2 after segment 0, and a segment-1 group with no round
    tag = next_tag();
    set_params(tag, 6'($urandom()), 16'hFFFF, 16'hFFFF, 16'hFFFF);
    for (int k = 0; k < 4; k++) plan[k] = plain_segment(44, 1);
    schedule_segment(tag, 1, plan[1], cycle + 10);
    wait_drained();
    wait_cycles(100);
    give_tag(tag, round_number);
    schedule_segment(tag, 0, plan[0], cycle + 10);
    schedule_segment(tag, 2, plan[2], cycle + 260);
    round_number++;
    wait_drained();
    wait_cycles(100);
    tag = next_tag();
    for (int k = 0; k < 4; k++) plan[k] = plain_segment(44, 1);
    set_params(tag, 6'($urandom()), 16'hFFFF, 16'hFFFF, 16'hFFFF);
    run_round(plan, 250);
    expect_reason(0, "discarded groups");

    // Window edge: a report 31 cycles after the opener joins, one 32 cycles after does not
    tag = next_tag();
    set_params(tag, 6'($urandom()), 16'hFFFF, 16'hFFFF, 16'hFFFF);
    for (int k = 0; k < 4; k++) begin
      plan[k] = plain_segment(44, 1);
      for (int c = 0; c < 4; c++) plan[k].skew[c] = 0;
      plan[k].skew[3] = 31;
    end
    run_round(plan, 250);
    expect_reason(0, "report 31 cycles after the opener");
    tag = next_tag();
    set_params(tag, 6'($urandom()), 16'hFFFF, 16'hFFFF, 16'hFFFF);
    for (int k = 0; k < 4; k++) begin
      plan[k] = plain_segment(44, 1);
      for (int c = 0; c < 4; c++) plan[k].skew[c] = 0;
    end
    plan[2].skew[3] = 32;
    run_round(plan, 250);
    expect_reason(6, "report 32 cycles after the opener");

    // Same-tag segment-0 group inside a round is discarded, the round goes on
    tag = next_tag();
    set_params(tag, 6'($urandom()), 16'hFFFF, 16'hFFFF, 16'hFFFF);
    for (int k = 0; k < 4; k++) plan[k] = plain_segment(44, 1);
    run_round(plan, 300);
    schedule_segment(tag, 0, plan[0], cycle + 4 + 150);
    expect_reason(0, "same-tag segment-0 group");
  endtask

  // Stray reports of an old tag open a round, which ends when the intake gives that tag again
  task automatic stray_round();
    int tag;
    int reuse_before;

    // Send every segment-0 report with the next round's tag, and let the stray round pass segment 0
    tag = next_tag();
    set_params(tag, 6'($urandom()), 16'hFFFF, 16'hFFFF, 16'hFFFF);
    set_params((tag + 1) % 4, 6'($urandom()), 16'hFFFF, 16'hFFFF, 16'hFFFF);
    for (int k = 0; k < 4; k++) plan[k] = plain_segment(44, 1);
    for (int c = 0; c < 4; c++) plan[0].wrong_tag[c] = (tag + 1) % 4;
    run_round(plan, 250);
    settle();

    // Give that tag to the next round
    reuse_before = reuse_ends_m;
    tag = next_tag();
    set_params(tag, 6'($urandom()), 16'hFFFF, 16'hFFFF, 16'hFFFF);
    for (int k = 0; k < 4; k++) plan[k] = plain_segment(44, 1);
    run_round(plan, 250);
    if (reuse_ends_m == reuse_before) fail_check("scenario stray round: giving its tag again did not end it");
    expect_reason(0, "round on a tag taken back from a stray round");
  endtask

  // Random rounds
  task automatic random_round(int index);
    int tag = next_tag();
    int gap = $urandom_range(0, 3) == 0 ? $urandom_range(40, 70) : $urandom_range(120, 400);
    int style = $urandom_range(0, 3);
    int fp = $urandom_range(1, 126);
    int choice = $urandom_range(0, 9);
    bit [15:0] tols [3];
    for (int i = 0; i < 3; i++) begin
      case ($urandom_range(0, 3))
        0: tols[i] = 16'hFFFF;
        1: tols[i] = 16'($urandom_range(0, 4000));
        2: tols[i] = 16'($urandom());
        default: tols[i] = 16'($urandom_range(0, 65535) >> $urandom_range(0, 15));
      endcase
    end
    set_params(tag, 6'($urandom()), tols[0], tols[1], tols[2]);
    for (int k = 0; k < 4; k++) begin
      plan[k] = plain_segment(fp, style);
      for (int c = 0; c < 4; c++) begin
        if ($urandom_range(0, 1) == 0) plan[k].fp[c] = fp + $urandom_range(0, 1);
        if ($urandom_range(0, 40) == 0) plan[k].fp[c] = fp + $urandom_range(0, 3);
        if (plan[k].fp[c] > 126) plan[k].fp[c] = 126;
        if ($urandom_range(0, 60) == 0) plan[k].code[c] = $urandom_range(1, 3);
        if ($urandom_range(0, 80) == 0) plan[k].skip[c] = 1;
        if ($urandom_range(0, 120) == 0) plan[k].wrong_tag[c] = $urandom_range(0, 3);
        plan[k].skew[c] = ($urandom_range(0, 30) == 0) ? $urandom_range(25, 40) : $urandom_range(0, 12);
      end
    end
    if (choice == 0) begin
      run_round(plan, gap, 0, $urandom_range(0, 2));
      wait_drained();
      wait_cycles($urandom_range(80, 200));
    end else begin
      run_round(plan, gap);
      // Table writes at quiet points, off the group windows and evaluations
      if (choice == 1) begin
        wait_cycles(gap + 60);
        if (gap >= 120) table_write_entry(1'($urandom()), 8'($urandom()), $urandom());
      end
      wait_drained();
      wait_cycles($urandom_range(80, 160));
    end
  endtask

  initial begin
    int rounds;
    rounds = 300;
    void'($value$plusargs("rounds=%d", rounds));
    for (int t = 0; t < 4; t++) begin
      tag_round[t] = 16'd0;
      set_params(t, 6'd0, 16'd0, 16'd0, 16'd0);
    end

    // Reset
    repeat (5) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(posedge clk);
    if (verdict_valid || tab_ack || round_open) fail_check("outputs active after reset");

    // Load both tables and read them back
    $display("[%0d] loading tables", cycle);
    for (int i = 0; i < 256; i++) begin
      table_write_entry(1'b0, 8'(i), $urandom());
      table_write_entry(1'b1, 8'(i), $urandom());
    end
    for (int i = 0; i < 256; i++) begin
      table_read_entry(1'b0, 8'(i));
      table_read_entry(1'b1, 8'(i));
    end
    $display("[%0d] tables loaded and read back, %0d errors", cycle, errors);

    // Directed cases with reads meeting the checker's reads
    background_reads = 1;
    directed();
    $display("[%0d] directed cases done, %0d errors", cycle, errors);

    // Random rounds
    for (int r = 0; r < rounds; r++) begin
      random_round(r);
      if (r % 50 == 49) $display("[%0d] %0d random rounds, %0d verdicts, %0d errors", cycle, r + 1, verdicts, errors);
    end
    stray_round();
    background_reads = 0;

    // Close the last open round with a fresh segment-0 group
    give_tag(next_tag(), round_number);
    set_params(next_tag(), 6'd0, 16'hFFFF, 16'hFFFF, 16'hFFFF);
    plan[0] = plain_segment(10, 1);
    schedule_segment(next_tag(), 0, plan[0], cycle + 4);
    settle();

    // Summary
    if (expected_q.size() != 0) fail_check($sformatf("%0d verdicts never came", expected_q.size()));
    for (int c = 0; c < 4; c++) begin
      if (dut_missed[c] != missed_m[c]) fail_check($sformatf("chain %0d missed events %0d, expected %0d", c, dut_missed[c], missed_m[c]));
      if (dut_aborts[c] != aborts_m[c]) fail_check($sformatf("chain %0d abort events %0d, expected %0d", c, dut_aborts[c], aborts_m[c]));
    end
    if (dut_discards == 0 || dut_discards > discards_m) fail_check($sformatf("discard pulses %0d against %0d discards", dut_discards, discards_m));
    for (int r = 0; r < 8; r++) begin
      $display("reason %0d: %0d verdicts", r, reason_seen[r]);
      if (reason_seen[r] == 0) fail_check($sformatf("reason %0d never produced", r));
    end
    if (apb_waited == 0) fail_check("no table access ever waited for the checker");
    if (reuse_ends_m == 0) fail_check("no round ended by the reuse of its tag");
    if (worst_latency > 60) fail_check($sformatf("verdict latency %0d cycles after the window closed", worst_latency));
    $display("verdicts %0d, table reads %0d (%0d waited), discards %0d of %0d, rounds ended by tag reuse %0d", verdicts, apb_reads, apb_waited,
             dut_discards, discards_m, reuse_ends_m);
    $display("FIGURE checker_verdict_latency_cycles %0d", worst_latency);
    if (errors == 0) $display("PASS tb_angle_checker");
    else $error("FAIL tb_angle_checker: %0d errors", errors);
    $finish;
  end

endmodule
