// Sign intake and streamer unit test

module tb_sign_path;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int QUEUE_DEPTH = 32;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;

  logic [31:0] sts_data = 32'd0;
  logic        sts_valid = 1'b0;
  wire         sts_ready;

  logic        acc_valid = 1'b0;
  logic        acc_write = 1'b0;
  logic [15:0] acc_addr = 16'd0;
  logic [31:0] acc_wdata = 32'd0;
  wire         acc_busy;
  wire         acc_done;
  wire  [31:0] acc_rdata;
  wire         acc_err;

  wire         ctrl_enable;
  wire         flush;
  wire  [6:0]  seg_len;
  wire         open_round;
  wire  [15:0] round_next;
  wire  [1:0]  buf_ready;
  wire  [1:0]  buf_tag0;
  wire  [1:0]  buf_tag1;
  wire  [1:0]  full_count;
  wire  [1:0]  buf_free;
  wire  [1:0]  rd_en;
  wire  [8:0]  rd_addr;
  wire  [31:0] rd_data0;
  wire  [31:0] rd_data1;
  wire  [1:0]  str_tag;
  wire  [6:0]  str_len;
  wire  [2:0]  str_nf_log2;
  wire  [7:0]  str_nf_factor;
  wire  [7:0]  str_peak_fraction;

  wire         sq_push;
  wire         sq_sign;
  wire         sq_mark;
  wire  [1:0]  sq_tag;
  wire  [5:0]  sq_len;
  wire  [2:0]  sq_nf;
  wire  [7:0]  sq_nff;
  wire  [7:0]  sq_pkf;
  wire         sq_flush;
  logic [5:0]  sq_level [4];

  int failures = 0;
  int checks = 0;

  always #3.90625 clk = ~clk;

  fpv_sign_intake u_intake (
    .clk        (clk),
    .rst_n      (rst_n),
    .sts_data   (sts_data),
    .sts_valid  (sts_valid),
    .sts_ready  (sts_ready),
    .enable     (ctrl_enable),
    .flush      (flush),
    .seg_len    (seg_len),
    .open_round (open_round),
    .round_next (round_next),
    .buf_ready  (buf_ready),
    .buf_tag0   (buf_tag0),
    .buf_tag1   (buf_tag1),
    .full_count (full_count),
    .buf_free   (buf_free),
    .rd_en      (rd_en),
    .rd_addr    (rd_addr),
    .rd_data0   (rd_data0),
    .rd_data1   (rd_data1)
  );

  fpv_sign_streamer u_streamer (
    .clk               (clk),
    .rst_n             (rst_n),
    .flush             (flush),
    .buf_ready         (buf_ready),
    .buf_tag0          (buf_tag0),
    .buf_tag1          (buf_tag1),
    .buf_free          (buf_free),
    .str_tag           (str_tag),
    .str_len           (str_len),
    .str_nf_log2       (str_nf_log2),
    .str_nf_factor     (str_nf_factor),
    .str_peak_fraction (str_peak_fraction),
    .rd_en             (rd_en),
    .rd_addr           (rd_addr),
    .rd_data0          (rd_data0),
    .rd_data1          (rd_data1),
    .sq_level0         (sq_level[0]),
    .sq_level1         (sq_level[1]),
    .sq_level2         (sq_level[2]),
    .sq_level3         (sq_level[3]),
    .sq_push           (sq_push),
    .sq_sign           (sq_sign),
    .sq_mark           (sq_mark),
    .sq_tag            (sq_tag),
    .sq_len            (sq_len),
    .sq_nf             (sq_nf),
    .sq_nff            (sq_nff),
    .sq_pkf            (sq_pkf),
    .sq_flush          (sq_flush)
  );

  fpv_regs u_regs (
    .clk               (clk),
    .rst_n             (rst_n),
    .acc_valid         (acc_valid),
    .acc_write         (acc_write),
    .acc_addr          (acc_addr),
    .acc_wdata         (acc_wdata),
    .acc_busy          (acc_busy),
    .acc_done          (acc_done),
    .acc_rdata         (acc_rdata),
    .acc_err           (acc_err),
    .ctrl_enable       (ctrl_enable),
    .flush             (flush),
    .seg_len           (seg_len),
    .open_round        (open_round),
    .open_number       (round_next),
    .str_tag           (str_tag),
    .str_len           (str_len),
    .str_nf_log2       (str_nf_log2),
    .str_nf_factor     (str_nf_factor),
    .str_peak_fraction (str_peak_fraction),
    .par_tag           (2'd0),
    .par_round         (),
    .par_cal_sel       (),
    .par_tol_pair      (),
    .par_tol_seg       (),
    .par_tol_early     (),
    .tab_req           (),
    .tab_sel           (),
    .tab_write         (),
    .tab_addr          (),
    .tab_wdata         (),
    .tab_ack           (1'b0),
    .tab_rdata         (32'd0),
    .log_req           (),
    .log_addr          (),
    .log_ack           (1'b0),
    .log_rdata         (64'd0),
    .rb_req            (),
    .rb_addr           (),
    .rb_valid          (4'd0),
    .rb_data0          (32'd0),
    .rb_data1          (32'd0),
    .rb_data2          (32'd0),
    .rb_data3          (32'd0),
    .rb_round0         (3'd0),
    .rb_round1         (3'd0),
    .rb_round2         (3'd0),
    .rb_round3         (3'd0),
    .stat_sts_ready    (sts_ready),
    .stat_full_count   (full_count),
    .stat_round_open   (1'b0),
    .stat_log_ptr      (8'd0),
    .stat_log_count    (9'd0),
    .stat_round_next   (round_next),
    .last_result       (64'd0),
    .ev_missed         (4'd0),
    .ev_abort          (4'd0),
    .ev_discard        (1'b0),
    .ev_res_drop       (1'b0)
  );

  // Chain model: input register, 32-entry queue, registered level
  typedef struct packed {
    logic       sign;
    logic       mark;
    logic [1:0] tag;
    logic [5:0] len;
    logic [2:0] nf;
    logic [7:0] nff;
    logic [7:0] pkf;
  } entry_t;

  entry_t received [4][$];
  int     held [4];
  int     max_level [4];
  logic   drain [4];
  int     overflows = 0;
  int     flushes = 0;
  logic   in_push;
  logic   in_flush;
  entry_t in_entry;
  int     push_cycle [$];
  int     cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    in_push  <= sq_push;
    in_flush <= sq_flush;
    in_entry <= '{sq_sign, sq_mark, sq_tag, sq_len, sq_nf, sq_nff, sq_pkf};
    if (sq_push)
      push_cycle.push_back(cycle);
    for (int c = 0; c < 4; c++) begin
      int next_held;
      next_held = held[c];
      // Empty the queue and its log, so that later rounds compare from the start
      if (in_flush) begin
        next_held = 0;
        received[c].delete();
      end else begin
        if (drain[c] && next_held > 0)
          next_held--;
        if (in_push) begin
          if (next_held == QUEUE_DEPTH)
            overflows++;
          else
            next_held++;
          received[c].push_back(in_entry);
        end
      end
      held[c] <= next_held;
      sq_level[c] <= 6'(next_held);
      if (next_held > max_level[c])
        max_level[c] <= next_held;
    end
    if (in_flush)
      flushes++;
  end

  task automatic register_access(input logic [15:0] addr, input logic write, input logic [31:0] wdata,
                                 output logic [31:0] rdata);
    @(posedge clk);
    #1;
    acc_valid = 1'b1;
    acc_write = write;
    acc_addr = addr;
    acc_wdata = wdata;
    @(posedge clk);
    #1;
    acc_valid = 1'b0;
    while (!acc_done)
      @(posedge clk);
    rdata = acc_rdata;
    checks++;
    if (acc_err) begin
      $display("FAIL register access 0x%04h answered with an error", addr);
      failures++;
    end
    #1;
  endtask

  // Send words with random idle cycles between them
  task automatic send_words(input logic [31:0] words [$]);
    foreach (words[i]) begin
      @(posedge clk);
      #1;
      if ($urandom_range(0, 3) == 0) begin
        sts_valid = 1'b0;
        @(posedge clk);
        #1;
      end
      sts_data = words[i];
      sts_valid = 1'b1;
      do
        @(posedge clk);
      while (!sts_ready);
      #1;
      sts_valid = 1'b0;
    end
  endtask

  // Compare one chain's entries of a round with the words sent
  task automatic check_round(input string name, input int chain, input int first, input logic [31:0] words [$],
                             input logic [1:0] tag, input logic [5:0] len, input logic [2:0] nf,
                             input logic [7:0] nff, input logic [7:0] pkf);
    int errors;
    errors = 0;
    checks++;
    if (received[chain].size() < first + words.size() * 32) begin
      $display("FAIL %s: chain %0d holds %0d entries, expected at least %0d", name, chain,
               received[chain].size(), first + words.size() * 32);
      failures++;
      return;
    end
    for (int n = 0; n < words.size() * 32; n++) begin
      entry_t e;
      e = received[chain][first + n];
      if (e.sign !== words[n / 32][n % 32] || e.mark !== (n == 0))
        errors++;
      if (n == 0 && (e.tag !== tag || e.len !== len || e.nf !== nf || e.nff !== nff || e.pkf !== pkf)) begin
        $display("FAIL %s: mark carries tag %0d len %0d nf %0d nff 0x%02h pkf 0x%02h", name, e.tag, e.len,
                 e.nf, e.nff, e.pkf);
        errors++;
      end
    end
    if (errors != 0) begin
      $display("FAIL %s: %0d of %0d entries wrong on chain %0d", name, errors, words.size() * 32, chain);
      failures++;
    end
  endtask

  initial begin
    logic [31:0] rdata;
    logic [31:0] round0 [$];
    logic [31:0] round1 [$];
    logic [31:0] round2 [$];
    logic [31:0] round3 [$];
    int first_push;
    int start;

    for (int c = 0; c < 4; c++) begin
      held[c] = 0;
      max_level[c] = 0;
      sq_level[c] = 6'd0;
      drain[c] = 1'b1;
    end
    for (int w = 0; w < 8; w++)
      round0.push_back($urandom());
    for (int w = 0; w < 16; w++)
      round1.push_back($urandom());
    for (int w = 0; w < 3; w++)
      round2.push_back($urandom());
    for (int w = 0; w < 16; w++)
      round3.push_back($urandom());

    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;

    $display("signs: ready stays low until ENABLE");
    register_access(16'h0008, 1'b1, 32'd1, rdata);
    register_access(16'h000C, 1'b1, 32'h0055_3302, rdata);
    repeat (10) @(posedge clk);
    checks++;
    if (sts_ready !== 1'b0) begin
      $display("FAIL sts_ready is high before ENABLE");
      failures++;
    end
    register_access(16'h0004, 1'b1, 32'd1, rdata);
    repeat (2) @(posedge clk);
    checks++;
    if (sts_ready !== 1'b1) begin
      $display("FAIL sts_ready is low after ENABLE");
      failures++;
    end

    // Chain 2 takes nothing, so the streamer must stop at its level
    $display("signs: round 0 at L = 1 with chain 2 stalled, round 1 at L = 2");
    drain[2] = 1'b0;
    fork
      send_words(round0);
      begin
        // Change the length once round 0 has begun, it applies to round 1
        wait (round_next == 16'd1);
        register_access(16'h0008, 1'b1, 32'd2, rdata);
      end
    join
    send_words(round1);
    repeat (200) @(posedge clk);
    checks++;
    if (max_level[2] < 24 || max_level[2] > 30 || overflows != 0) begin
      $display("FAIL flow control: chain 2 reached level %0d, %0d overflows", max_level[2], overflows);
      failures++;
    end
    checks++;
    if (received[0].size() != received[2].size() || received[0].size() > 31) begin
      $display("FAIL flow control: %0d signs pushed while chain 2 was stalled", received[0].size());
      failures++;
    end
    checks++;
    if (sts_ready !== 1'b0 || full_count !== 2'd2) begin
      $display("FAIL both buffers held: sts_ready %b full count %0d", sts_ready, full_count);
      failures++;
    end
    $display("signs: chain 2 held at level %0d with %0d signs sent", max_level[2], received[2].size());

    // Release chain 2, the rest of round 0 and round 1 follow
    first_push = push_cycle.size();
    drain[2] = 1'b1;
    wait (received[0].size() == 256 + 512);
    repeat (20) @(posedge clk);
    for (int c = 0; c < 4; c++) begin
      check_round("round 0", c, 0, round0, 2'd0, 6'd0, 3'd2, 8'h33, 8'h55);
      check_round("round 1", c, 256, round1, 2'd1, 6'd1, 3'd2, 8'h33, 8'h55);
    end

    // Round 1 was buffered whole and every queue drained, so it streams at one sign per cycle
    start = push_cycle[256];
    checks++;
    if (push_cycle[256 + 511] - start != 511) begin
      $display("FAIL round 1 took %0d cycles for 512 signs", push_cycle[256 + 511] - start + 1);
      failures++;
    end

    $display("signs: flush of a partial round");
    send_words(round2);
    register_access(16'h0004, 1'b1, 32'd3, rdata);
    repeat (4) @(posedge clk);
    checks++;
    if (flushes != 1) begin
      $display("FAIL flush reached the chains %0d times", flushes);
      failures++;
    end
    register_access(16'h0028, 1'b0, 32'd0, rdata);
    checks++;
    if (rdata !== 32'd3) begin
      $display("FAIL ROUND_NEXT after the flush is %0d, expected 3", rdata);
      failures++;
    end
    send_words(round3);
    wait (received[0].size() == 512);
    repeat (20) @(posedge clk);
    for (int c = 0; c < 4; c++)
      check_round("round 3", c, 0, round3, 2'd3, 6'd1, 3'd2, 8'h33, 8'h55);
    register_access(16'h0028, 1'b0, 32'd0, rdata);
    checks++;
    if (rdata !== 32'd4) begin
      $display("FAIL ROUND_NEXT is %0d, expected 4", rdata);
      failures++;
    end

    if (failures == 0)
      $display("PASS signs: %0d checks", checks);
    else
      $error("FAIL signs: %0d of %0d checks", failures, checks);
    $finish;
  end

  initial begin
    #2ms;
    $error("FAIL signs: time-out");
    $finish;
  end

endmodule
