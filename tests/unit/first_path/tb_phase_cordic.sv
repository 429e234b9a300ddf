// Phase CORDIC unit test

module tb_phase_cordic;

  localparam int LATENCY = 15;
  localparam int RANDOM_VECTORS = 20000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        start = 1'b0;
  logic [31:0] iq = 32'd0;
  wire         done;
  wire  [11:0] phase;

  int checked = 0;
  int failures = 0;

  fpv_phase_cordic dut (
    .clk   (clk),
    .rst_n (rst_n),
    .start (start),
    .iq    (iq),
    .done  (done),
    .phase (phase)
  );

  always #4 clk = ~clk;

  // Reference: the definition taken literally, 20-bit vectors
  function automatic logic [11:0] reference_phase(logic signed [15:0] in_i, logic signed [15:0] in_q);
    int atan [14] = '{8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1};
    logic signed [19:0] x;
    logic signed [19:0] y;
    logic signed [19:0] x_next;
    logic [15:0] z;
    x = 20'(in_i);
    y = 20'(in_q);
    z = 16'd0;
    if (x < 0) begin
      x = -x;
      y = -y;
      z = 16'd32768;
    end
    for (int i = 0; i < 14; i++) begin
      if (y >= 0) begin
        x_next = x + (y >>> i);
        y = y - (x >>> i);
        z = z + 16'(atan[i]);
      end else begin
        x_next = x - (y >>> i);
        y = y + (x >>> i);
        z = z - 16'(atan[i]);
      end
      x = x_next;
    end
    z = z + 16'd8;
    return z[15:4];
  endfunction

  // Run one vector and check phase and latency
  task automatic run_vector(logic [15:0] in_i, logic [15:0] in_q);
    logic [11:0] expected;
    int cycles;
    expected = reference_phase(in_i, in_q);
    @(negedge clk);
    start = 1'b1;
    iq = {in_i, in_q};
    @(negedge clk);
    start = 1'b0;
    iq = $urandom();
    cycles = 1;
    while (!done && cycles < 40) begin
      @(negedge clk);
      cycles++;
    end
    checked++;
    if (cycles != LATENCY || phase !== expected) begin
      failures++;
      if (failures <= 10)
        $display("FAIL i=%0d q=%0d phase=%0d expected=%0d latency=%0d", $signed(in_i), $signed(in_q), phase, expected, cycles);
    end
    repeat ($urandom_range(0, 2)) begin
      @(negedge clk);
      if (phase !== expected) begin
        failures++;
        $display("FAIL phase not held after done");
      end
    end
  endtask

  initial begin
    logic [15:0] corners [9] = '{16'h0000, 16'h0001, 16'hFFFF, 16'h7FFF, 16'h8000, 16'h8001, 16'h7FFE, 16'h4000, 16'hC000};
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // Corners and axes, every pair
    $display("cordic: corner pairs");
    foreach (corners[a])
      foreach (corners[b])
        run_vector(corners[a], corners[b]);

    // Diagonals and small values
    $display("cordic: small values");
    for (int i = -8; i <= 8; i++)
      for (int q = -8; q <= 8; q++)
        run_vector(16'(i), 16'(q));
    for (int k = 0; k < 16; k++) begin
      run_vector(16'(1 << k), 16'(1 << k));
      run_vector(16'(-(1 << k)), 16'(1 << k));
      run_vector(16'(-(1 << k)), 16'(-(1 << k)));
      run_vector(16'(1 << k), 16'(-(1 << k)));
    end

    // Random vectors, full range and small magnitudes
    $display("cordic: %0d random vectors", RANDOM_VECTORS);
    for (int n = 0; n < RANDOM_VECTORS; n++) begin
      if (n % 4 == 3)
        run_vector(16'($signed($urandom_range(0, 255)) - 128), 16'($signed($urandom_range(0, 255)) - 128));
      else
        run_vector(16'($urandom()), 16'($urandom()));
    end

    if (failures == 0)
      $display("PASS cordic: %0d vectors, latency %0d cycles", checked, LATENCY);
    else
      $error("FAIL cordic: %0d of %0d vectors", failures, checked);
    $finish;
  end

endmodule
