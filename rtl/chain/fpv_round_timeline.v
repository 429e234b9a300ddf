// Round timeline

module fpv_round_timeline #(
  parameter TAPS = 128
) (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       word_valid,
  input  wire       word_sts_start,
  input  wire       word_gap,
  input  wire       word_ovf,
  input  wire       read_side_up,
  input  wire       head_valid,
  input  wire       head_sign,
  input  wire       head_mark,
  input  wire [1:0] head_tag,
  input  wire [5:0] pending_len,
  input  wire [2:0] pending_nf,
  input  wire [7:0] pending_nff,
  input  wire [7:0] pending_pkf,
  input  wire       flush,
  input  wire       overflow,
  input  wire       dump_busy,
  output wire       pop,
  output wire       feed,
  output wire       odd,
  output wire       sign_enter,
  output wire       sign_valid,
  output wire       sign_value,
  output wire       window_clear,
  output wire       dump_start,
  output wire       dump_store,
  output reg  [2:0] round_nf,
  output reg  [7:0] round_nff,
  output reg  [7:0] round_pkf,
  output reg  [1:0] segment_tag,
  output reg  [1:0] segment,
  output reg        missed,
  output reg        abort,
  output reg  [1:0] abort_tag,
  output reg  [1:0] abort_segment,
  output wire       cancel_now,
  output reg        cancel
);

  // Word of the tail row at which the dump starts
  localparam integer DUMP_WORD_NUMBER = TAPS / 4 - 2;
  localparam [6:0] DUMP_WORD = DUMP_WORD_NUMBER[6:0];

  reg        in_round;
  reg  [6:0] position_high;
  reg  [6:0] position_low;
  reg  [1:0] current_segment;
  reg  [6:0] round_length;
  reg  [1:0] round_tag;
  reg        skip;
  reg        drop;
  reg  [13:0] skip_left;
  reg        skip_exempt;
  reg        dirty;
  reg        clear_pending;
  reg        segment_live;

  // Place the word in the segment: body rows, then the tail and gap row
  wire in_body = position_high != round_length;
  wire feed_word = in_body | (position_low < DUMP_WORD);
  wire dump_word = ~in_body & (position_low == DUMP_WORD);
  wire last_word = ~in_body & (position_low == 7'd127);
  wire need_sign = in_body & ~position_low[0];
  wire late = need_sign & (~head_valid | head_mark);

  // Start a round on a strobe that finds a mark at the head
  wire strobe = ~in_round & word_valid & word_sts_start;
  wire start_ok = head_valid & head_mark & ~skip & ~clear_pending & ~dump_busy & ~flush;
  wire begin_round = strobe & start_ok;
  wire miss = strobe & ~start_ok;

  // Fail the round on a flagged word, late signs, a lost sign, a FIFO reset or a flush
  wire word_error = word_valid & (word_gap | word_ovf | late);
  wire abort_now = in_round & (flush | overflow | ~read_side_up | word_error);
  wire advance = in_round & word_valid & ~abort_now;
  wire end_of_round = advance & last_word & (current_segment == 2'd3);
  wire store_start = advance & dump_word;

  // Drop the rest of a failed round, and the whole round of a missed strobe
  wire drop_pop = ~in_round & drop & head_valid & ~head_mark;
  wire skip_pop = ~in_round & ~drop & skip & head_valid & head_mark;

  assign feed = begin_round | (advance & feed_word);
  assign odd = in_round & position_low[0];
  assign sign_enter = begin_round | (advance & feed_word & ~position_low[0]);
  assign sign_valid = begin_round | in_body;
  assign sign_value = head_sign;
  assign pop = begin_round | (advance & need_sign) | drop_pop | skip_pop;
  assign window_clear = abort_now | store_start;
  assign dump_start = store_start | (clear_pending & ~in_round & ~dump_busy);
  assign dump_store = store_start;
  assign cancel_now = abort_now & segment_live;

  // Count words, rows and segments
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_round <= 1'b0;
      position_high <= 7'd0;
      position_low <= 7'd0;
      current_segment <= 2'd0;
    end else if (abort_now) begin
      in_round <= 1'b0;
      position_high <= 7'd0;
      position_low <= 7'd0;
      current_segment <= 2'd0;
    end else if (begin_round) begin
      in_round <= 1'b1;
      position_high <= 7'd0;
      position_low <= 7'd1;
      current_segment <= 2'd0;
    end else if (advance) begin
      if (last_word) begin
        position_high <= 7'd0;
        position_low <= 7'd0;
        current_segment <= current_segment + 2'd1;
        if (current_segment == 2'd3) begin
          in_round <= 1'b0;
        end
      end else begin
        position_low <= position_low + 7'd1;
        if (position_low == 7'd127) begin
          position_high <= position_high + 7'd1;
        end
      end
    end
  end

  // Copy the mark's parameters into the round registers
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      round_length <= 7'd64;
      round_tag <= 2'd0;
      round_nf <= 3'd0;
      round_nff <= 8'd0;
      round_pkf <= 8'd0;
    end else if (begin_round) begin
      round_length <= {1'b0, pending_len} + 7'd1;
      round_tag <= head_tag;
      round_nf <= pending_nf;
      round_nff <= pending_nff;
      round_pkf <= pending_pkf;
    end
  end

  // Copy the round into the working set of the segment at its dump start
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      segment_tag <= 2'd0;
      segment <= 2'd0;
      segment_live <= 1'b0;
    end else begin
      if (store_start) begin
        segment_tag <= round_tag;
        segment <= current_segment;
      end
      if (store_start) begin
        segment_live <= 1'b1;
      end else if (abort_now | end_of_round) begin
        segment_live <= 1'b0;
      end
    end
  end

  // Track whether the array holds sums that a dump has not cleared
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dirty <= 1'b0;
    end else if (dump_start) begin
      dirty <= 1'b0;
    end else if (feed) begin
      dirty <= 1'b1;
    end
  end

  // Clear the array after reset and after a failed round. Reset leaves the
  // inverted taps at -1, so the first clear runs without a round.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_pending <= 1'b1;
    end else if (abort_now & dirty) begin
      clear_pending <= 1'b1;
    end else if (dump_start & ~store_start) begin
      clear_pending <= 1'b0;
    end
  end

  // Queue clean-up after a failed or missed round
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skip <= 1'b0;
      drop <= 1'b0;
      skip_left <= 14'd0;
      skip_exempt <= 1'b0;
    end else if (flush) begin
      // A strobe missed in the flush cycle sets the flag like any other missed strobe, because
      // the signs of its round can still arrive after the flush.
      skip <= miss;
      drop <= 1'b0;
      skip_left <= 14'd0;
      skip_exempt <= 1'b0;
    end else begin
      if (abort_now) begin
        drop <= 1'b1;
      end else if (skip_pop) begin
        drop <= 1'b1;
      end else if (~in_round & drop & head_valid & head_mark) begin
        drop <= 1'b0;
      end else if (begin_round) begin
        drop <= 1'b0;
      end

      // Count the entries left of the round that the flag took, 256L less its mark
      if (abort_now) begin
        skip_left <= 14'd0;
      end else if (skip_pop) begin
        skip_left <= {pending_len, 8'hFF};
      end else if (~in_round & drop & head_valid & head_mark) begin
        skip_left <= 14'd0;
      end else if (drop_pop & (skip_left != 14'd0)) begin
        skip_left <= skip_left - 14'd1;
      end

      // Exempt a strobe missed while at most 32 entries after the mark that the flag took have
      // been dropped: it is that round's own strobe, since a queue that takes no signs stops at
      // 30 entries. Bit 5 of the count clears in the cycle after the 32nd entry is dropped, and
      // the exemption one cycle later. A flush clears it in its own cycle, so that a strobe in
      // the cycle after a flush sets the flag.
      skip_exempt <= skip_pop | (skip_exempt & skip_left[5]);

      // Set the flag for any other missed strobe, but not for one missed in the cycle in which
      // the flag takes its mark, which is that round's strobe too
      if (miss & ~skip_exempt & ~skip_pop) begin
        skip <= 1'b1;
      end else if (skip_pop) begin
        skip <= 1'b0;
      end
    end
  end

  // Report events
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      missed <= 1'b0;
      abort <= 1'b0;
      abort_tag <= 2'd0;
      abort_segment <= 2'd0;
      cancel <= 1'b0;
    end else begin
      missed <= miss;
      abort <= abort_now;
      cancel <= cancel_now;
      if (abort_now) begin
        abort_tag <= round_tag;
        abort_segment <= current_segment;
      end
    end
  end

endmodule
