// Round timeline and correlator beside a mutant

module fpv_front_pair_proof (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        word_valid,
  input  wire [47:0] word_data,
  input  wire        word_sts_start,
  input  wire        word_gap,
  input  wire        word_ovf,
  input  wire        read_side_up,
  input  wire        head_valid,
  input  wire        head_sign,
  input  wire        head_mark,
  input  wire [1:0]  head_tag,
  input  wire [5:0]  pending_len,
  input  wire [2:0]  pending_nf,
  input  wire [7:0]  pending_nff,
  input  wire [7:0]  pending_pkf,
  input  wire        flush,
  input  wire        overflow
);

  localparam TAPS = @TAPS@;

  // Timeline and correlator of the design, then of the mutant, on the same words and queue heads.
  // The sums of the tap pairs are cut and left free: they reach no control signal, and every input
  // of the tap pairs is compared below.
  wire        pop_design;
  wire        feed_design;
  wire        odd_design;
  wire        sign_enter_design;
  wire        sign_valid_design;
  wire        sign_value_design;
  wire        window_clear_design;
  wire        dump_start_design;
  wire        dump_store_design;
  wire        dump_busy_design;
  wire [2:0]  round_nf_design;
  wire [7:0]  round_nff_design;
  wire [7:0]  round_pkf_design;
  wire [1:0]  segment_tag_design;
  wire [1:0]  segment_design;
  wire        missed_design;
  wire        abort_design;
  wire [1:0]  abort_tag_design;
  wire [1:0]  abort_segment_design;
  wire        cancel_now_design;
  wire        cancel_design;

  fpv_round_timeline #(
    .TAPS (TAPS)
  ) u_timeline_design (
    .clk            (clk),
    .rst_n          (rst_n),
    .word_valid     (word_valid),
    .word_sts_start (word_sts_start),
    .word_gap       (word_gap),
    .word_ovf       (word_ovf),
    .read_side_up   (read_side_up),
    .head_valid     (head_valid),
    .head_sign      (head_sign),
    .head_mark      (head_mark),
    .head_tag       (head_tag),
    .pending_len    (pending_len),
    .pending_nf     (pending_nf),
    .pending_nff    (pending_nff),
    .pending_pkf    (pending_pkf),
    .flush          (flush),
    .overflow       (overflow),
    .dump_busy      (dump_busy_design),
    .pop            (pop_design),
    .feed           (feed_design),
    .odd            (odd_design),
    .sign_enter     (sign_enter_design),
    .sign_valid     (sign_valid_design),
    .sign_value     (sign_value_design),
    .window_clear   (window_clear_design),
    .dump_start     (dump_start_design),
    .dump_store     (dump_store_design),
    .round_nf       (round_nf_design),
    .round_nff      (round_nff_design),
    .round_pkf      (round_pkf_design),
    .segment_tag    (segment_tag_design),
    .segment        (segment_design),
    .missed         (missed_design),
    .abort          (abort_design),
    .abort_tag      (abort_tag_design),
    .abort_segment  (abort_segment_design),
    .cancel_now     (cancel_now_design),
    .cancel         (cancel_design)
  );

  wire        dump_valid_design;
  wire        dump_first_design;
  wire [5:0]  dump_index_design;
  wire [63:0] head_word_design;

  fpv_correlator #(
    .TAPS (TAPS)
  ) u_correlator_design (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .word_data    (word_data),
    .feed         (feed_design),
    .odd          (odd_design),
    .sign_enter   (sign_enter_design),
    .sign_valid   (sign_valid_design),
    .sign_value   (sign_value_design),
    .window_clear (window_clear_design),
    .dump_start   (dump_start_design),
    .dump_store   (dump_store_design),
    .dump_busy    (dump_busy_design),
    .dump_valid   (dump_valid_design),
    .dump_first   (dump_first_design),
    .dump_index   (dump_index_design),
    .head_word    (head_word_design)
  );

  wire        pop_mutant;
  wire        feed_mutant;
  wire        odd_mutant;
  wire        sign_enter_mutant;
  wire        sign_valid_mutant;
  wire        sign_value_mutant;
  wire        window_clear_mutant;
  wire        dump_start_mutant;
  wire        dump_store_mutant;
  wire        dump_busy_mutant;
  wire [2:0]  round_nf_mutant;
  wire [7:0]  round_nff_mutant;
  wire [7:0]  round_pkf_mutant;
  wire [1:0]  segment_tag_mutant;
  wire [1:0]  segment_mutant;
  wire        missed_mutant;
  wire        abort_mutant;
  wire [1:0]  abort_tag_mutant;
  wire [1:0]  abort_segment_mutant;
  wire        cancel_now_mutant;
  wire        cancel_mutant;

  fpv_round_timeline #(
    .TAPS (TAPS)
  ) u_timeline_mutant (
    .clk            (clk),
    .rst_n          (rst_n),
    .word_valid     (word_valid),
    .word_sts_start (word_sts_start),
    .word_gap       (word_gap),
    .word_ovf       (word_ovf),
    .read_side_up   (read_side_up),
    .head_valid     (head_valid),
    .head_sign      (head_sign),
    .head_mark      (head_mark),
    .head_tag       (head_tag),
    .pending_len    (pending_len),
    .pending_nf     (pending_nf),
    .pending_nff    (pending_nff),
    .pending_pkf    (pending_pkf),
    .flush          (flush),
    .overflow       (overflow),
    .dump_busy      (dump_busy_mutant),
    .pop            (pop_mutant),
    .feed           (feed_mutant),
    .odd            (odd_mutant),
    .sign_enter     (sign_enter_mutant),
    .sign_valid     (sign_valid_mutant),
    .sign_value     (sign_value_mutant),
    .window_clear   (window_clear_mutant),
    .dump_start     (dump_start_mutant),
    .dump_store     (dump_store_mutant),
    .round_nf       (round_nf_mutant),
    .round_nff      (round_nff_mutant),
    .round_pkf      (round_pkf_mutant),
    .segment_tag    (segment_tag_mutant),
    .segment        (segment_mutant),
    .missed         (missed_mutant),
    .abort          (abort_mutant),
    .abort_tag      (abort_tag_mutant),
    .abort_segment  (abort_segment_mutant),
    .cancel_now     (cancel_now_mutant),
    .cancel         (cancel_mutant)
  );

  wire        dump_valid_mutant;
  wire        dump_first_mutant;
  wire [5:0]  dump_index_mutant;
  wire [63:0] head_word_mutant;

  fpv_correlator_mutant #(
    .TAPS (TAPS)
  ) u_correlator_mutant (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .word_data    (word_data),
    .feed         (feed_mutant),
    .odd          (odd_mutant),
    .sign_enter   (sign_enter_mutant),
    .sign_valid   (sign_valid_mutant),
    .sign_value   (sign_value_mutant),
    .window_clear (window_clear_mutant),
    .dump_start   (dump_start_mutant),
    .dump_store   (dump_store_mutant),
    .dump_busy    (dump_busy_mutant),
    .dump_valid   (dump_valid_mutant),
    .dump_first   (dump_first_mutant),
    .dump_index   (dump_index_mutant),
    .head_word    (head_word_mutant)
  );

  // Start from a core reset, which may come again in any later cycle
  reg first_cycle = 1'b1;

  always @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  always @(*) begin
    if (first_cycle) begin
      assume (!rst_n);
    end
  end

  // Every output but the tap data, which follows from the compared controls. Outputs are compared
  // outside reset only, because every register that reads them is reset by the same rst_n.
  wire [40:0] controls_design = {pop_design, feed_design, odd_design, sign_enter_design, sign_valid_design,
                                 sign_value_design, window_clear_design, dump_start_design, dump_store_design,
                                 dump_busy_design, round_nf_design, round_nff_design, round_pkf_design,
                                 segment_tag_design, segment_design, missed_design, abort_design, abort_tag_design,
                                 abort_segment_design, cancel_now_design, cancel_design};
  wire [40:0] controls_mutant = {pop_mutant, feed_mutant, odd_mutant, sign_enter_mutant, sign_valid_mutant,
                                 sign_value_mutant, window_clear_mutant, dump_start_mutant, dump_store_mutant,
                                 dump_busy_mutant, round_nf_mutant, round_nff_mutant, round_pkf_mutant,
                                 segment_tag_mutant, segment_mutant, missed_mutant, abort_mutant, abort_tag_mutant,
                                 abort_segment_mutant, cancel_now_mutant, cancel_mutant};

  always @(*) begin
    if (!first_cycle && rst_n) begin
      assert (controls_mutant == controls_design && dump_valid_mutant == dump_valid_design &&
              dump_first_mutant == dump_first_design && dump_index_mutant == dump_index_design);
    end
  end

endmodule
