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
  reg        drop;
  reg        dirty;
  reg        clear_pending;
  reg        segment_live;
  reg [15:0] words_since;
  reg        window_open;
  reg        window_exact;
  reg [15:0] timer;
  reg        strobe_recent;
  reg        bound;
  reg        claim;
  reg        marked;
  reg  [2:0] idle_cycles;
  reg        armed;
  reg        read_side_was_up;

  // Place the word in the segment: body rows, then the tail and gap row
  wire in_body = position_high != round_length;
  wire feed_word = in_body | (position_low < DUMP_WORD);
  wire dump_word = ~in_body & (position_low == DUMP_WORD);
  wire last_word = ~in_body & (position_low == 7'd127);
  wire need_sign = in_body & ~position_low[0];
  wire late = need_sign & (~head_valid | head_mark);

  // Sort the popped word
  wire word_flagged = word_gap | word_ovf;
  wire strobe_word = word_valid & word_sts_start;
  wire lost_before = word_valid & word_flagged & ~word_sts_start;
  wire head_is_mark = head_valid & head_mark;
  wire side_fall = read_side_was_up & ~read_side_up;

  // Fail the round on a flagged word, late signs, a lost sign, a FIFO reset or a flush
  wire word_error = word_valid & (word_flagged | late);
  wire abort_now = in_round & (flush | overflow | ~read_side_up | word_error);

  // Count a strobe word while idle, and in a round only when the round aborts at it, as after a
  // lost word. Any other strobe word in a round is an ordinary word.
  wire strobe_event = strobe_word & (~in_round | abort_now);

  // A strobe's round lasts 512(L + 1) words, which take at least as many core cycles. A strobe
  // that comes within that time of the strobe that bound a round, counted in cycles, or in words
  // while none was lost, cannot start a round of its own. It takes over the earlier strobe's round
  // or claim, and one of the two was a stray strobe. A strobe word's own gap or overflow flag
  // shows a lost word too. A flush ends the takeover, so a strobe in its cycle or after it is a new
  // strobe.
  wire [6:0] window_size = round_length + 7'd1;
  wire inherit = (bound | claim) & ~flush & (strobe_recent | (window_open & window_exact & ~word_flagged));
  wire new_strobe = strobe_event & ~inherit;

  // Start a round on a new strobe that finds a mark at the head
  wire start_ok = head_is_mark & ~clear_pending & ~dump_busy & ~flush;
  wire begin_round = new_strobe & ~in_round & start_ok;
  wire miss = strobe_event & ~begin_round;

  // Advance through the round
  wire advance = in_round & word_valid & ~abort_now;
  wire end_of_round = advance & last_word & (current_segment == 2'd3);
  wire store_start = advance & dump_word;

  // Consume a head mark that waits 256(L + 1) words once the last strobe's round time has passed,
  // when a sample reset or a lost word may have cost its strobe
  wire [6:0] head_size = {1'b0, pending_len} + 7'd2;
  wire expiry_run = armed & ~strobe_recent & ~in_round & ~window_open & ~drop & ~claim & head_is_mark & ~flush & ~strobe_event;
  wire expire = expiry_run & (timer[15:8] == {1'b0, head_size}) & (timer[7:0] == 8'd0);

  // Consume the round at the head for a new strobe that cannot start it, for a claim whose mark
  // comes within that round's time after the strobe, and when it expires
  wire claim_due = claim & ~in_round & ~drop & head_is_mark & ~flush & ~new_strobe;
  wire claim_fresh = words_since[15:9] < head_size;
  wire consume_missed = new_strobe & ~begin_round & head_is_mark & ~flush;
  wire consume_claim = claim_due & claim_fresh;
  wire consume = consume_missed | consume_claim | expire;

  // Drop the rest of a failed or consumed round
  wire drop_pop = ~in_round & drop & head_valid & ~head_mark;

  assign feed = begin_round | (advance & feed_word);
  assign odd = in_round & position_low[0];
  assign sign_enter = begin_round | (advance & feed_word & ~position_low[0]);
  assign sign_valid = begin_round | in_body;
  assign sign_value = head_sign;
  assign pop = begin_round | (advance & need_sign) | drop_pop | consume;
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

  // Copy the mark's parameters into the round registers. The length is also taken from a round
  // that is consumed, since it times that round's words.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      round_length <= 7'd1;
    end else if (begin_round | consume) begin
      round_length <= {1'b0, pending_len} + 7'd1;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      round_tag <= 2'd0;
      round_nf <= 3'd0;
      round_nff <= 8'd0;
      round_pkf <= 8'd0;
    end else if (begin_round) begin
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

  // Drop entries after a failed or consumed round until the next mark
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop <= 1'b0;
    end else if (flush) begin
      drop <= 1'b0;
    end else if (abort_now | consume) begin
      drop <= 1'b1;
    end else if (~in_round & drop & head_is_mark) begin
      drop <= 1'b0;
    end else if (begin_round) begin
      drop <= 1'b0;
    end
  end

  // Count the words popped since the last new strobe, itself included, close its window after
  // 512(L + 1) of them, and note a lost word among them. An expired round's words are taken to end
  // 256(L + 1) words later.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      words_since <= 16'hFFFF;
      window_open <= 1'b0;
      window_exact <= 1'b0;
    end else if (new_strobe) begin
      words_since <= 16'd1;
      window_open <= 1'b1;
      window_exact <= 1'b1;
    end else if (expire) begin
      words_since <= {1'b0, head_size, 8'd0};
      window_open <= 1'b1;
      window_exact <= 1'b0;
    end else begin
      if (word_valid & (words_since != 16'hFFFF)) begin
        words_since <= words_since + 16'd1;
      end
      if (word_valid & ((words_since[15:9] >= window_size) | ((words_since[15:9] == window_size - 7'd1) & (&words_since[8:0])))) begin
        window_open <= 1'b0;
      end
      if (lost_before | side_fall) begin
        window_exact <= 1'b0;
      end
    end
  end

  // One timer counts the core cycles since that strobe while it is recent, and then the words that
  // the head mark waits for the expiry. A sample reset ends the recent time, since the stream
  // starts afresh after it.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timer <= 16'd0;
      strobe_recent <= 1'b0;
    end else if (new_strobe) begin
      timer <= 16'd1;
      strobe_recent <= 1'b1;
    end else if (side_fall) begin
      timer <= 16'd0;
      strobe_recent <= 1'b0;
    end else if (strobe_recent) begin
      if ((timer[15:9] == window_size - 7'd1) & (&timer[8:0])) begin
        timer <= 16'd0;
        strobe_recent <= 1'b0;
      end else begin
        timer <= timer + 16'd1;
      end
    end else if (expiry_run & ~expire) begin
      if (word_valid) begin
        timer <= timer + 16'd1;
      end
    end else begin
      timer <= 16'd0;
    end
  end

  // Note whether the last new strobe bound a round that no flush has discarded since
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bound <= 1'b0;
    end else if (flush) begin
      bound <= 1'b0;
    end else if (begin_round | consume_missed | consume_claim) begin
      bound <= 1'b1;
    end else if (new_strobe) begin
      bound <= 1'b0;
    end
  end

  // Claim the round of a missed strobe whose mark has not come yet. No round can be missed before
  // the first mark after a core reset, and the claim lapses when the words stop for seven cycles.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marked <= 1'b0;
      idle_cycles <= 3'd0;
    end else begin
      if (head_is_mark) begin
        marked <= 1'b1;
      end
      if (word_valid) begin
        idle_cycles <= 3'd0;
      end else if (idle_cycles != 3'd7) begin
        idle_cycles <= idle_cycles + 3'd1;
      end
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      claim <= 1'b0;
    end else if (flush) begin
      claim <= new_strobe & marked;
    end else if (new_strobe) begin
      claim <= ~begin_round & ~head_is_mark & marked;
    end else if (claim_due | (idle_cycles == 3'd7)) begin
      claim <= 1'b0;
    end
  end

  // Arm the expiry where a strobe may have been lost: in a sample reset or before a flagged word.
  // Only a fall of the read side counts, since the read side also starts low after a core reset.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_side_was_up <= 1'b0;
      armed <= 1'b0;
    end else begin
      read_side_was_up <= read_side_up;
      if (flush | strobe_event) begin
        armed <= 1'b0;
      end else if (lost_before | side_fall) begin
        armed <= 1'b1;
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
