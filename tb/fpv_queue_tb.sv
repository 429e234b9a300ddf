// Sign queue bound testbench

module fpv_queue_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // Highest level a queue may reach under the streamer's threshold of 24
  localparam int BOUND = 30;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic enable = 1'b0;
  logic flush = 1'b0;
  logic [31:0] sts_data = 32'd0;
  logic sts_valid = 1'b0;
  wire sts_ready;

  wire open_round;
  wire [15:0] round_next;
  wire [1:0] buf_ready;
  wire [1:0] buf_tag0;
  wire [1:0] buf_tag1;
  wire [1:0] full_count;
  wire [1:0] buf_free;
  wire [1:0] rd_en;
  wire [8:0] rd_addr;
  wire [31:0] rd_data0;
  wire [31:0] rd_data1;
  wire [1:0] str_tag;

  wire sq_push;
  wire sq_sign;
  wire sq_mark;
  wire [1:0] sq_tag;
  wire [5:0] sq_len;
  wire [2:0] sq_nf;
  wire [7:0] sq_nff;
  wire [7:0] sq_pkf;
  wire sq_flush;
  wire [5:0] level [4];
  logic [3:0] pop = 4'd0;
  wire [3:0] head_valid;
  wire [3:0] head_mark;
  wire [3:0] overflow;

  always #3.90625 clk = ~clk;

  fpv_sign_intake u_intake (
    .clk        (clk),
    .rst_n      (rst_n),
    .sts_data   (sts_data),
    .sts_valid  (sts_valid),
    .sts_ready  (sts_ready),
    .enable     (enable),
    .flush      (flush),
    .seg_len    (7'd1),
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
    .str_len           (7'd1),
    .str_nf_log2       (3'd4),
    .str_nf_factor     (8'h40),
    .str_peak_fraction (8'h80),
    .rd_en             (rd_en),
    .rd_addr           (rd_addr),
    .rd_data0          (rd_data0),
    .rd_data1          (rd_data1),
    .sq_level0         (level[0]),
    .sq_level1         (level[1]),
    .sq_level2         (level[2]),
    .sq_level3         (level[3]),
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

  // The partitions' queues, each as it stands in its partition
  for (genvar c = 0; c < 4; c++) begin : g_queue
    wire head_sign;
    wire [1:0] head_tag;
    wire [5:0] pending_len;
    wire [2:0] pending_nf;
    wire [7:0] pending_nff;
    wire [7:0] pending_pkf;
    wire queue_flush;

    fpv_sign_queue u_queue (
      .clk         (clk),
      .rst_n       (rst_n),
      .sq_push     (sq_push),
      .sq_sign     (sq_sign),
      .sq_mark     (sq_mark),
      .sq_tag      (sq_tag),
      .sq_len      (sq_len),
      .sq_nf       (sq_nf),
      .sq_nff      (sq_nff),
      .sq_pkf      (sq_pkf),
      .sq_flush    (sq_flush),
      .sq_level    (level[c]),
      .pop         (pop[c]),
      .head_valid  (head_valid[c]),
      .head_sign   (head_sign),
      .head_mark   (head_mark[c]),
      .head_tag    (head_tag),
      .pending_len (pending_len),
      .pending_nf  (pending_nf),
      .pending_nff (pending_nff),
      .pending_pkf (pending_pkf),
      .flush       (queue_flush),
      .overflow    (overflow[c])
    );
  end

  int errors = 0;
  int highest [4];
  longint cycle = 0;
  longint taken [4];
  int unsigned random_state = 32'h1F3A_55C1;

  function automatic int unsigned next_random();
    random_state = random_state * 32'd1664525 + 32'd1013904223;
    return random_state >> 8;
  endfunction

  function automatic void fail(string text);
    $display("BENCH FAIL %0.1f ns: %s", $realtime, text);
    errors++;
  endfunction

  // Hold every queue to the bound in every cycle, and count what each one takes
  always @(negedge clk) begin
    if (rst_n) begin
      cycle++;
      for (int c = 0; c < 4; c++) begin
        if (level[c] > highest[c]) begin
          highest[c] = int'(level[c]);
        end
        if (level[c] > 6'(BOUND)) begin
          fail($sformatf("queue %0d holds %0d entries, the bound is %0d", c, level[c], BOUND));
        end
        if (overflow[c] !== 1'b0) begin
          fail($sformatf("queue %0d lost a pushed entry", c));
        end
        if (pop[c] && head_valid[c]) begin
          taken[c]++;
        end
      end
    end
  end

  // Offer sign words whenever the intake takes them
  initial begin
    forever begin
      @(posedge clk);
      #0.6;
      sts_valid = enable && (next_random() % 8 != 0);
      sts_data = next_random();
    end
  end

  // Pop each queue in the pattern of the phase under way
  typedef enum int {HOLD, ROUND, RANDOM, DROP} pace_t;
  pace_t pace [4];

  initial begin
    forever begin
      @(posedge clk);
      #0.6;
      for (int c = 0; c < 4; c++) begin
        case (pace[c])
          ROUND: pop[c] = cycle[0];
          RANDOM: pop[c] = (next_random() % 3 == 0);
          DROP: pop[c] = 1'b1;
          default: pop[c] = 1'b0;
        endcase
      end
    end
  end

  task automatic phase(input string what, input pace_t p0, input pace_t p1, input pace_t p2, input pace_t p3,
                       input int cycles);
    $display("[%0.1f ns] %s", $realtime, what);
    pace[0] = p0;
    pace[1] = p1;
    pace[2] = p2;
    pace[3] = p3;
    repeat (cycles) @(posedge clk);
    $display("[%0.1f ns] highest levels %0d %0d %0d %0d", $realtime, highest[0], highest[1], highest[2], highest[3]);
  endtask

  initial begin
    for (int c = 0; c < 4; c++) begin
      pace[c] = HOLD;
      highest[c] = 0;
      taken[c] = 0;
    end
    repeat (4) @(posedge clk);
    #0.6;
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    #0.6;
    enable = 1'b1;

    // Idle chains fill up behind the threshold, then take signs at the round's pace or in bursts
    phase("every queue held", HOLD, HOLD, HOLD, HOLD, 200);
    if (highest[0] != BOUND) begin
      fail($sformatf("held queues stopped at %0d entries, the count gives exactly %0d", highest[0], BOUND));
    end
    phase("every chain at one sign per two cycles", ROUND, ROUND, ROUND, ROUND, 2000);
    phase("one chain dropping a round while the others hold", HOLD, HOLD, DROP, HOLD, 300);
    phase("random pops on two chains, the others at the round's pace", RANDOM, ROUND, RANDOM, ROUND, 3000);
    phase("two chains dropping, two held", DROP, HOLD, DROP, HOLD, 300);
    phase("every chain dropping", DROP, DROP, DROP, DROP, 1500);

    // A flush empties the queues with pushes still on their way
    @(posedge clk);
    #0.6;
    flush = 1'b1;
    @(posedge clk);
    #0.6;
    flush = 1'b0;
    phase("every queue held after a flush", HOLD, HOLD, HOLD, HOLD, 200);
    phase("every chain at one sign per two cycles after the flush", ROUND, ROUND, ROUND, ROUND, 2000);

    $display("signs taken %0d %0d %0d %0d", taken[0], taken[1], taken[2], taken[3]);
    if (taken[0] < 1000) begin
      fail("the streamer moved too few signs for the bound to mean anything");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish(0);
  end

endmodule
