// First-path search

module fpv_first_path #(
  parameter TAPS = 128
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        start,
  input  wire [2:0]  nf_log2,
  input  wire [7:0]  nf_factor,
  input  wire [7:0]  peak_fraction,
  input  wire        dump_valid,
  input  wire [5:0]  dump_index,
  input  wire [63:0] dump_data,
  output wire        rd_req,
  output wire [5:0]  rd_addr,
  input  wire [63:0] rd_data,
  output reg         done,
  output reg  [1:0]  code,
  output reg  [6:0]  fp,
  output wire [16:0] fp_mag,
  output wire [31:0] tap_m2,
  output wire [31:0] tap_m1,
  output wire [31:0] tap_0,
  output wire [31:0] tap_p1
);

  function integer floor_log2;
    input integer value;
    integer remaining;
    begin
      floor_log2 = 0;
      for (remaining = value; remaining > 1; remaining = remaining / 2)
        floor_log2 = floor_log2 + 1;
    end
  endfunction

  localparam integer WORDS = TAPS / 2;
  localparam integer LOG2_TAPS = floor_log2(TAPS);
  localparam integer READ_LAST = 16 + WORDS - 1;
  localparam integer COMPARE_LAST = 19 + WORDS - 1;
  localparam integer TAP_LAST = TAPS - 1;
  localparam integer WORD_LAST = WORDS - 1;

  localparam [2:0] NF_LOG2_MAX = LOG2_TAPS[2:0];
  localparam [6:0] LAST_TAP = TAP_LAST[6:0];
  localparam [5:0] LAST_WORD = WORD_LAST[5:0];

  // Schedule in cycles after the last dump word
  localparam [6:0] STEP_PEAK_MULTIPLY  = 7'd2;
  localparam [6:0] STEP_SHIFT_FIRST    = 7'd3;
  localparam [6:0] STEP_SHIFT_LAST     = 7'd9;
  localparam [6:0] STEP_FLOOR_MULTIPLY = 7'd10;
  localparam [6:0] STEP_MULTIPLY_LAST  = 7'd17;
  localparam [6:0] STEP_READ_FIRST     = 7'd16;
  localparam [6:0] STEP_READ_LAST      = READ_LAST[6:0];
  localparam [6:0] STEP_CLEAR_HEAD     = 7'd17;
  localparam [6:0] STEP_THRESHOLD      = 7'd18;
  localparam [6:0] STEP_COMPARE_FIRST  = 7'd19;
  localparam [6:0] STEP_COMPARE_LAST   = COMPARE_LAST[6:0];
  localparam [6:0] STEP_FINISH         = STEP_COMPARE_LAST + 7'd1;

  reg  [6:0]  step;
  reg         running;
  reg         read_window;

  reg  [2:0]  floor_log2_taps;
  reg  [7:0]  floor_factor;
  reg  [7:0]  fraction;

  reg  [16:0] mag_even;
  reg  [16:0] mag_odd;
  reg         floor_even;
  reg         floor_odd;
  reg         dump_mag;
  reg         dump_mag_first;

  reg  [17:0] pair_sum;
  reg         dump_pair;
  reg         dump_pair_first;

  // Holds the peak, then the peak-side threshold, then mag(FP)
  reg  [16:0] peak;

  // Holds the noise sum, then the noise floor, then the threshold
  reg  [23:0] level;

  reg  [16:0] product;
  reg  [3:0]  product_low;

  reg  [31:0] window0;
  reg  [31:0] window1;
  reg  [31:0] window2;
  reg  [31:0] window3;
  reg         found;

  wire last_dump = dump_valid & (dump_index == LAST_WORD);
  wire at_step_clear = running & (step == STEP_CLEAR_HEAD);
  wire at_step_threshold = running & (step == STEP_THRESHOLD);
  wire at_step_finish = running & (step == STEP_FINISH);

  // Select the word to measure, zero between the dump and the readback
  wire [63:0] word_in = ({64{dump_valid}} & dump_data) | ({64{read_window}} & rd_data);

  // Form |I| + |Q| of both taps as one sum of ones' complements and sign bits
  wire [15:0] even_i = word_in[31:16];
  wire [15:0] even_q = word_in[15:0];
  wire [15:0] odd_i = word_in[63:48];
  wire [15:0] odd_q = word_in[47:32];
  wire [16:0] even_i_ones = {1'b0, even_i ^ {16{even_i[15]}}};
  wire [16:0] even_q_ones = {1'b0, even_q ^ {16{even_q[15]}}};
  wire [16:0] odd_i_ones = {1'b0, odd_i ^ {16{odd_i[15]}}};
  wire [16:0] odd_q_ones = {1'b0, odd_q ^ {16{odd_q[15]}}};
  wire [16:0] even_signs = {15'd0, even_i[15]} + {15'd0, even_q[15]};
  wire [16:0] odd_signs = {15'd0, odd_i[15]} + {15'd0, odd_q[15]};
  wire [16:0] even_mag_next = even_i_ones + even_q_ones + even_signs;
  wire [16:0] odd_mag_next = odd_i_ones + odd_q_ones + odd_signs;

  // Mark the words inside the noise-floor taps
  wire [2:0]  floor_word_shift = (floor_log2_taps == 3'd0) ? 3'd0 : floor_log2_taps - 3'd1;
  wire        floor_word = (dump_index >> floor_word_shift) == 6'd0;

  // Take the larger magnitude of the word and the running peak
  wire        odd_over_even = mag_odd > mag_even;
  wire        even_over_peak = dump_mag_first | (mag_even > peak);
  wire        odd_over_peak = dump_mag_first | (mag_odd > peak);

  // Multiply serially, least significant multiplier bit first
  wire        multiply_active = running & (step >= STEP_PEAK_MULTIPLY) & (step <= STEP_MULTIPLY_LAST);
  wire        multiply_floor = step >= STEP_FLOOR_MULTIPLY;
  wire        multiply_first = (step == STEP_PEAK_MULTIPLY) | (step == STEP_FLOOR_MULTIPLY);
  wire [2:0]  multiplier_bit = step[2:0] - 3'd2;
  wire [7:0]  multiplier = multiply_floor ? floor_factor : fraction;
  wire [16:0] multiplicand = multiply_floor ? level[16:0] : peak;
  wire [16:0] partial = multiply_first ? 17'd0 : product;
  wire [16:0] addend = multiplier[multiplier_bit] ? multiplicand : 17'd0;
  wire [17:0] product_sum = {1'b0, partial} + {1'b0, addend};

  // Pick the threshold from the noise side or the peak side
  wire [20:0] floor_threshold = {product, product_low};
  wire [20:0] peak_threshold = {4'd0, peak};
  wire [20:0] threshold = (floor_threshold >= peak_threshold) ? floor_threshold : peak_threshold;

  // Compare both taps of the read word with the threshold
  wire        compare = running & (step >= STEP_COMPARE_FIRST) & (step <= STEP_COMPARE_LAST) & ~found;
  wire        hit_even = {4'd0, mag_even} >= level[20:0];
  wire        hit_odd = {4'd0, mag_odd} >= level[20:0];
  wire        take_even = compare & hit_even;
  wire        take_odd = compare & ~hit_even & hit_odd;
  wire        advance = compare & ~hit_even & ~hit_odd;
  wire        shift_two = at_step_clear | at_step_threshold | advance | (at_step_finish & ~found);

  // Sequence the search from the last dump word
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= 7'd0;
      running <= 1'b0;
      read_window <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= at_step_finish;
      read_window <= running & (step >= STEP_READ_FIRST + 7'd1) & (step <= STEP_READ_LAST + 7'd1);
      if (start) begin
        running <= 1'b0;
      end else if (last_dump) begin
        running <= 1'b1;
        step <= 7'd1;
      end else if (running) begin
        step <= step + 7'd1;
        if (step == STEP_FINISH) begin
          running <= 1'b0;
        end
      end
    end
  end

  // Sample the parameters of the segment
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      floor_log2_taps <= 3'd0;
      floor_factor <= 8'd0;
      fraction <= 8'd0;
    end else begin
      if (start) begin
        floor_log2_taps <= (nf_log2 >= NF_LOG2_MAX) ? NF_LOG2_MAX : nf_log2;
        floor_factor <= nf_factor;
        fraction <= peak_fraction;
      end else if (running & (step >= STEP_SHIFT_FIRST) & (step <= STEP_SHIFT_LAST) & (floor_log2_taps != 3'd0)) begin
        floor_log2_taps <= floor_log2_taps - 3'd1;
      end
    end
  end

  // Register magnitudes and noise-floor flags
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mag_even <= 17'd0;
      mag_odd <= 17'd0;
      floor_even <= 1'b0;
      floor_odd <= 1'b0;
      dump_mag <= 1'b0;
      dump_mag_first <= 1'b0;
    end else begin
      mag_even <= even_mag_next;
      mag_odd <= odd_mag_next;
      floor_even <= dump_valid & floor_word;
      floor_odd <= dump_valid & floor_word & (floor_log2_taps != 3'd0);
      dump_mag <= dump_valid;
      dump_mag_first <= dump_valid & (dump_index == 6'd0);
    end
  end

  // Add the noise-floor taps of each word
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_sum <= 18'd0;
      dump_pair <= 1'b0;
      dump_pair_first <= 1'b0;
    end else begin
      pair_sum <= {1'b0, mag_even & {17{floor_even}}} + {1'b0, mag_odd & {17{floor_odd}}};
      dump_pair <= dump_mag;
      dump_pair_first <= dump_mag_first;
    end
  end

  // Track the peak, keep the peak-side threshold, then capture mag(FP)
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak <= 17'd0;
    end else begin
      if (dump_mag) begin
        if (odd_over_even) begin
          if (odd_over_peak) begin
            peak <= mag_odd;
          end
        end else if (even_over_peak) begin
          peak <= mag_even;
        end
      end else if (running & (step == STEP_FLOOR_MULTIPLY)) begin
        peak <= product;
      end else if (at_step_threshold) begin
        peak <= 17'd0;
      end else if (take_even) begin
        peak <= mag_even;
      end else if (take_odd) begin
        peak <= mag_odd;
      end
    end
  end

  // Accumulate the noise sum, scale it to the floor, then keep the threshold
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level <= 24'd0;
    end else begin
      if (dump_pair) begin
        level <= (dump_pair_first ? 24'd0 : level) + {6'd0, pair_sum};
      end else if (running & (step >= STEP_SHIFT_FIRST) & (step <= STEP_SHIFT_LAST) & (floor_log2_taps != 3'd0)) begin
        level <= level >> 1;
      end else if (at_step_threshold) begin
        level <= {3'd0, threshold};
      end
    end
  end

  // Shift the product right, keeping bits 7..4 for the noise side
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= 17'd0;
      product_low <= 4'd0;
    end else begin
      if (multiply_active) begin
        product <= product_sum[17:1];
        product_low <= {product_sum[0], product_low[3:1]};
      end
    end
  end

  // Slide four taps along the readback and stop at the first path
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window0 <= 32'd0;
      window1 <= 32'd0;
      window2 <= 32'd0;
      window3 <= 32'd0;
    end else begin
      if (shift_two) begin
        window0 <= window2;
        window1 <= window3;
        window2 <= word_in[31:0];
        window3 <= word_in[63:32];
      end else if (take_odd) begin
        window0 <= window1;
        window1 <= window2;
        window2 <= window3;
        window3 <= word_in[31:0];
      end
    end
  end

  // Count FP along the search and grade the result
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      found <= 1'b0;
      fp <= 7'd0;
      code <= 2'd0;
    end else begin
      if (at_step_threshold) begin
        found <= 1'b0;
        fp <= 7'd0;
      end else if (take_even) begin
        found <= 1'b1;
      end else if (take_odd) begin
        found <= 1'b1;
        fp[0] <= 1'b1;
      end else if (advance) begin
        fp[6:1] <= fp[6:1] + 6'd1;
      end else if (at_step_finish) begin
        if (!found) begin
          fp <= 7'd0;
          code <= 2'd3;
        end else if (fp == 7'd0) begin
          code <= 2'd1;
        end else if (fp == LAST_TAP) begin
          code <= 2'd2;
        end else begin
          code <= 2'd0;
        end
      end
    end
  end

  assign rd_req = running & (step >= STEP_READ_FIRST) & (step <= STEP_READ_LAST);
  assign rd_addr = step[5:0] - STEP_READ_FIRST[5:0];
  assign fp_mag = peak;
  assign tap_m2 = window0;
  assign tap_m1 = window1;
  assign tap_0 = window2;
  assign tap_p1 = window3;

endmodule
