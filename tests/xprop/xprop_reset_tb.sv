// Four-state reset testbench of fpv_top

`timescale 1ns / 1ps

module xprop_reset_tb;

  localparam real CORE_HALF = 7.8125 / 2.0;
  localparam real RX_HALF = 8.012 / 2.0;
  localparam real APB_HALF = 31.25 / 2.0;
  localparam real RESET_NS = 125.0;
  localparam int SETTLE_CYCLES = 40;

  reg clk_core = 1'b0;
  reg clk_rx = 1'b0;
  reg clk_apb = 1'b0;
  reg rst_core_n = 1'b0;
  reg rst_rx_n = 1'b0;
  reg rst_apb_n = 1'b0;

  // Data inputs stay unknown, so that no control output may depend on them
  reg [47:0] rx_data [4];
  reg [3:0] rx_valid = 4'd0;
  reg [3:0] rx_sts_start = 4'd0;
  reg [31:0] sts_data = 'x;
  reg sts_valid = 1'b0;
  reg res_ready = 1'b0;
  reg [15:0] apb_paddr = 'x;
  reg apb_psel = 1'b0;
  reg apb_penable = 1'b0;
  reg apb_pwrite = 1'bx;
  reg [31:0] apb_pwdata = 'x;

  wire sts_ready;
  wire [63:0] res_data;
  wire res_valid;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire [26:0] scan_out;

  always #(CORE_HALF) clk_core = ~clk_core;
  always #(RX_HALF) clk_rx = ~clk_rx;
  always #(APB_HALF) clk_apb = ~clk_apb;

  initial begin
    for (int c = 0; c < 4; c++) begin
      rx_data[c] = 'x;
    end
  end

  fpv_top dut (
    .clk_core      (clk_core),
    .clk_rx        (clk_rx),
    .clk_apb       (clk_apb),
    .rst_core_n    (rst_core_n),
    .rst_rx_n      (rst_rx_n),
    .rst_apb_n     (rst_apb_n),
    .rx0_data      (rx_data[0]),
    .rx1_data      (rx_data[1]),
    .rx2_data      (rx_data[2]),
    .rx3_data      (rx_data[3]),
    .rx0_valid     (rx_valid[0]),
    .rx1_valid     (rx_valid[1]),
    .rx2_valid     (rx_valid[2]),
    .rx3_valid     (rx_valid[3]),
    .rx0_sts_start (rx_sts_start[0]),
    .rx1_sts_start (rx_sts_start[1]),
    .rx2_sts_start (rx_sts_start[2]),
    .rx3_sts_start (rx_sts_start[3]),
    .sts_data      (sts_data),
    .sts_valid     (sts_valid),
    .sts_ready     (sts_ready),
    .res_data      (res_data),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .apb_paddr     (apb_paddr),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (27'd0),
    .scan_out      (scan_out)
  );

  // Sample the control outputs at each edge of their clock once the first reset has acted
  bit armed = 0;
  int samples [4];
  int unknown [4];
  string names [4] = '{"sts_ready", "res_valid", "apb_pready", "apb_pslverr"};

  task automatic sample(int index, logic value);
    samples[index]++;
    if (value !== 1'b0 && value !== 1'b1) begin
      if (unknown[index] < 3) begin
        $display("xprop: %s is %b at %0.3f ns", names[index], value, $realtime);
      end
      unknown[index]++;
    end
  endtask

  always @(posedge clk_core) begin
    if (armed) begin
      sample(0, sts_ready);
      sample(1, res_valid);
    end
  end

  always @(posedge clk_apb) begin
    if (armed) begin
      sample(2, apb_pready);
      sample(3, apb_pslverr);
    end
  end

  // One APB read of the ID register, ended by apb_pready or a watchdog
  task automatic apb_read_id();
    int waited;
    @(posedge clk_apb);
    apb_paddr <= 16'h0000;
    apb_pwrite <= 1'b0;
    apb_psel <= 1'b1;
    @(posedge clk_apb);
    apb_penable <= 1'b1;
    for (waited = 0; waited < 32; waited++) begin
      @(posedge clk_apb);
      if (apb_pready === 1'b1) break;
    end
    $display("xprop: ID read ended after %0d waits: pready %b, pslverr %b, prdata %h, sts_ready %b, res_valid %b, res_data %h",
             waited, apb_pready, apb_pslverr, apb_prdata, sts_ready, res_valid, res_data);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_paddr <= 'x;
    apb_pwrite <= 1'bx;
  endtask

  // Hold one reset or all for the minimum length, release it, and let every clock run
  task automatic pulse_reset(string which);
    $display("xprop: %0.3f ns, %s reset for %0.1f ns", $realtime, which, RESET_NS);
    if (which == "core" || which == "all") rst_core_n = 1'b0;
    if (which == "rx" || which == "all") rst_rx_n = 1'b0;
    if (which == "apb" || which == "all") rst_apb_n = 1'b0;
    #(RESET_NS);
    armed = 1;
    rst_core_n = 1'b1;
    rst_rx_n = 1'b1;
    rst_apb_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge clk_apb);
    apb_read_id();
    repeat (SETTLE_CYCLES) @(posedge clk_core);
  endtask

  initial begin
    int failures;
    for (int i = 0; i < 4; i++) begin
      samples[i] = 0;
      unknown[i] = 0;
    end

    // Start from X with every reset low, then reset each domain alone
    $display("xprop: every register and memory starts unknown");
    pulse_reset("all");
    pulse_reset("core");
    pulse_reset("rx");
    pulse_reset("apb");
    pulse_reset("all");

    failures = 0;
    for (int i = 0; i < 4; i++) begin
      $display("xprop: %s: %0d samples, %0d unknown", names[i], samples[i], unknown[i]);
      if (unknown[i] != 0 || samples[i] == 0) failures++;
    end
    if (failures) begin
      $display("XPROP FAIL: %0d control outputs unknown after reset", failures);
      $error("control output unknown after reset");
    end else begin
      $display("XPROP PASS: no control output unknown after reset");
    end
    $finish;
  end

endmodule
