// Correlator

module fpv_correlator #(
  parameter TAPS = 128
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire [47:0] word_data,
  input  wire        feed,
  input  wire        odd,
  input  wire        sign_enter,
  input  wire        sign_valid,
  input  wire        sign_value,
  input  wire        window_clear,
  input  wire        dump_start,
  input  wire        dump_store,
  output wire        dump_busy,
  output wire        dump_valid,
  output wire        dump_first,
  output wire [5:0]  dump_index,
  output wire [63:0] head_word
);

  localparam COLUMNS = TAPS / 8;
  localparam integer LAST_WORD_NUMBER = TAPS / 2 - 1;
  localparam [5:0] LAST_WORD = LAST_WORD_NUMBER[5:0];

  // Clip -32 to -31 and form the negated samples once for all columns
  reg  [5:0]  sample_i [0:3];
  reg  [5:0]  sample_q [0:3];
  reg  [5:0]  negated_i [0:3];
  reg  [5:0]  negated_q [0:3];

  genvar lane;
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_sample
      wire [5:0] raw_i = word_data[12 * lane + 11:12 * lane + 6];
      wire [5:0] raw_q = word_data[12 * lane + 5:12 * lane];
      wire [5:0] clipped_i = (raw_i == 6'b100000) ? 6'b100001 : raw_i;
      wire [5:0] clipped_q = (raw_q == 6'b100000) ? 6'b100001 : raw_q;

      always @(posedge clk) begin
        sample_i[lane] <= clipped_i;
        sample_q[lane] <= clipped_q;
        negated_i[lane] <= 6'd0 - clipped_i;
        negated_q[lane] <= 6'd0 - clipped_q;
      end
    end
  endgenerate

  // Register the phase of the word
  reg         feed_even;
  reg         feed_odd;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      feed_even <= 1'b0;
      feed_odd <= 1'b0;
    end else begin
      feed_even <= feed & ~odd;
      feed_odd <= feed & odd;
    end
  end

  // Shift the sign window, one entry per even word
  reg  [COLUMNS-1:0] plus;
  reg  [COLUMNS-1:0] minus;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      plus <= {COLUMNS{1'b0}};
      minus <= {COLUMNS{1'b0}};
    end else if (window_clear) begin
      plus <= {COLUMNS{1'b0}};
      minus <= {COLUMNS{1'b0}};
    end else if (sign_enter) begin
      plus <= {plus[COLUMNS-2:0], sign_valid & ~sign_value};
      minus <= {minus[COLUMNS-2:0], sign_valid & sign_value};
    end
  end

  // Count the dump, two taps a cycle
  reg         dumping;
  reg         storing;
  reg  [5:0]  dump_count;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dumping <= 1'b0;
      storing <= 1'b0;
      dump_count <= 6'd0;
    end else if (dump_start) begin
      dumping <= 1'b1;
      storing <= dump_store;
      dump_count <= 6'd0;
    end else if (dumping) begin
      dump_count <= dump_count + 6'd1;
      if (dump_count == LAST_WORD) begin
        dumping <= 1'b0;
        storing <= 1'b0;
      end
    end
  end

  // Tap d sits at taps[36 * d +: 36] as {I, Q}. Rows 2 and 3 hold the
  // complement, so the polarity alternates along the dump path. Zeros enter
  // behind the tail and land as an inverted zero in taps TAPS-2 and TAPS-1.
  wire [36 * TAPS + 71:0] taps;

  assign taps[36 * TAPS + 71:36 * TAPS] = 72'd0;

  // Gate each column per phase; idle columns keep their clock off
  genvar column;
  genvar row;
  generate
    for (column = 0; column < COLUMNS; column = column + 1) begin : g_column
      wire active = plus[column] | minus[column];
      wire clock_even;
      wire clock_odd;

      // Register the phase once per column, for that column's tap pairs only.
      // The copies are equal, and keep stops synthesis from joining them into
      // one register whose fan-out spans the whole array.
      (* keep *) reg odd_word;

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          odd_word <= 1'b0;
        end else begin
          odd_word <= odd;
        end
      end

      fpv_clock_gate u_gate_even (
        .clk         (clk),
        .enable      ((feed_even & active) | dumping),
        .test_enable (scan_en),
        .gated_clk   (clock_even)
      );

      fpv_clock_gate u_gate_odd (
        .clk         (clk),
        .enable      ((feed_odd & active) | dumping),
        .test_enable (scan_en),
        .gated_clk   (clock_odd)
      );

      for (row = 0; row < 4; row = row + 1) begin : g_row
        fpv_tap_pair #(
          .INVERTED (row / 2 == 1)
        ) u_pair (
          .clk_even  (clock_even),
          .clk_odd   (clock_odd),
          .rst_n     (rst_n),
          .odd       (odd_word),
          .dump      (dumping),
          .plus      (plus[column]),
          .minus     (minus[column]),
          .sample_i  (sample_i[row]),
          .negated_i (negated_i[row]),
          .sample_q  (sample_q[row]),
          .negated_q (negated_q[row]),
          .next_even (taps[36 * (8 * column + row + 2) +: 36]),
          .next_odd  (taps[36 * (8 * column + row + 6) +: 36]),
          .tap_even  (taps[36 * (8 * column + row) +: 36]),
          .tap_odd   (taps[36 * (8 * column + row + 4) +: 36])
        );
      end
    end
  endgenerate

  // Head word: taps 0 and 1, bits [17:2] of I and Q
  assign head_word = {taps[71:56], taps[53:38], taps[35:20], taps[17:2]};

  assign dump_busy = dumping;
  assign dump_valid = storing;
  assign dump_first = storing & (dump_count == 6'd0);
  assign dump_index = dump_count;

endmodule
