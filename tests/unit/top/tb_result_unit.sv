// Result unit test

module tb_result_unit;

  timeunit 1ns;
  timeprecision 1ps;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        verdict_valid = 1'b0;
  logic [63:0] verdict = 64'd0;
  wire  [63:0] res_data;
  wire         res_valid;
  logic        res_ready = 1'b0;
  logic        log_req = 1'b0;
  logic [7:0]  log_addr = 8'd0;
  wire         log_ack;
  wire  [63:0] log_rdata;
  wire  [7:0]  log_ptr;
  wire  [8:0]  log_count;
  wire  [63:0] last_result;
  wire         res_drop;

  int failures = 0;
  int checks = 0;
  int drops = 0;
  int meetings = 0;
  logic [63:0] sent [$];
  logic [63:0] taken [$];

  always #3.90625 clk = ~clk;

  fpv_result_unit dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .verdict_valid (verdict_valid),
    .verdict       (verdict),
    .res_data      (res_data),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .log_req       (log_req),
    .log_addr      (log_addr),
    .log_ack       (log_ack),
    .log_rdata     (log_rdata),
    .log_ptr       (log_ptr),
    .log_count     (log_count),
    .last_result   (last_result),
    .res_drop      (res_drop)
  );

  // Record what leaves the queue, and check that a waiting word holds still
  logic [63:0] waiting_data;
  logic        waiting = 1'b0;

  always @(posedge clk) begin
    if (res_drop)
      drops++;
    if (res_valid && res_ready)
      taken.push_back(res_data);
    if (res_valid && res_ready && dut.new_valid)
      meetings++;
    if (waiting && res_valid && res_data !== waiting_data) begin
      $display("FAIL res_data changed while waiting: 0x%016h to 0x%016h", waiting_data, res_data);
      failures++;
    end
    waiting <= res_valid & ~res_ready;
    waiting_data <= res_data;
  end

  task automatic send_verdict(input logic [63:0] value);
    @(posedge clk);
    #1;
    verdict_valid = 1'b1;
    verdict = value;
    sent.push_back(value);
    @(posedge clk);
    #1;
    verdict_valid = 1'b0;
  endtask

  task automatic read_log(input logic [7:0] index, output logic [63:0] value);
    @(posedge clk);
    #1;
    log_req = 1'b1;
    log_addr = index;
    do
      @(posedge clk);
    while (!log_ack);
    value = log_rdata;
    #1;
    log_req = 1'b0;
  endtask

  initial begin
    logic [63:0] value;
    logic [63:0] expected [$];

    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;

    $display("result: queue of four, the fifth is dropped and still logged");
    for (int n = 0; n < 5; n++)
      send_verdict({32'hA000_0000 + n, 32'h5000_0000 + n});
    repeat (4) @(posedge clk);
    checks++;
    if (drops != 1 || log_count !== 9'd5 || log_ptr !== 8'd5 || last_result !== sent[4]) begin
      $display("FAIL after five verdicts: %0d drops, LOG_COUNT %0d, LOG_PTR %0d, LAST_RESULT 0x%016h",
               drops, log_count, log_ptr, last_result);
      failures++;
    end
    #1;
    res_ready = 1'b1;
    repeat (8) @(posedge clk);
    #1;
    res_ready = 1'b0;
    checks++;
    if (taken.size() != 4 || taken[0] !== sent[0] || taken[3] !== sent[3]) begin
      $display("FAIL %0d results left the queue, expected the first four", taken.size());
      failures++;
    end

    $display("result: verdicts meeting pops");
    taken.delete();
    sent.delete();
    fork
      begin
        for (int n = 0; n < 40; n++) begin
          send_verdict({$urandom(), $urandom()});
          repeat ($urandom_range(0, 3)) @(posedge clk);
        end
      end
      begin
        repeat (200) begin
          @(posedge clk);
          #1;
          res_ready = ($urandom_range(0, 2) != 0);
        end
        res_ready = 1'b1;
      end
    join
    repeat (10) @(posedge clk);
    $display("result: %0d verdicts met a pop", meetings);
    checks++;
    if (meetings == 0) begin
      $display("FAIL no verdict met a pop");
      failures++;
    end
    checks++;
    if (taken.size() + (drops - 1) != 40) begin
      $display("FAIL %0d taken and %0d dropped of 40", taken.size(), drops - 1);
      failures++;
    end
    if (drops == 1) begin
      for (int n = 0; n < 40; n++) begin
        checks++;
        if (taken[n] !== sent[n]) begin
          $display("FAIL result %0d out of order", n);
          failures++;
          break;
        end
      end
    end

    $display("result: log contents and a read meeting a write");
    read_log(8'd2, value);
    checks++;
    if (value !== {32'hA000_0002, 32'h5000_0002}) begin
      $display("FAIL LOG[2] is 0x%016h", value);
      failures++;
    end
    fork
      send_verdict(64'h1234_5678_9ABC_DEF0);
      read_log(8'd45, value);
    join
    checks++;
    if (value !== 64'h1234_5678_9ABC_DEF0 || log_ptr !== 8'd46) begin
      $display("FAIL read of the entry being written gave 0x%016h, LOG_PTR %0d", value, log_ptr);
      failures++;
    end

    $display("result: LOG_COUNT stops at 256 and LOG_PTR wraps");
    res_ready = 1'b1;
    for (int n = 0; n < 220; n++)
      send_verdict(64'(n));
    repeat (4) @(posedge clk);
    checks++;
    if (log_count !== 9'd256 || log_ptr !== 8'd10) begin
      $display("FAIL LOG_COUNT %0d LOG_PTR %0d after 266 verdicts", log_count, log_ptr);
      failures++;
    end
    read_log(8'd9, value);
    checks++;
    if (value !== 64'd219) begin
      $display("FAIL LOG[9] after the wrap is 0x%016h", value);
      failures++;
    end

    if (failures == 0)
      $display("PASS result: %0d checks", checks);
    else
      $error("FAIL result: %0d of %0d checks", failures, checks);
    $finish;
  end

endmodule
