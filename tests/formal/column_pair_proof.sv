// Correlator column beside a mutant

module fpv_column_pair_proof (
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

  // One timeline drives the correlator of the design and that of the mutant, whose controls are
  // compared below. Column 6 holds the mutant. Columns 7 to 12 feed it in the dump and are cut,
  // with the same free sums in both copies, because they read nothing of column 6. Columns 0 to 5
  // read column 6 and the controls only, so they are cut and left free, and are equal whenever
  // column 6 and the controls are.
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

  wire        dump_busy_mutant;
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
    .feed         (feed_design),
    .odd          (odd_design),
    .sign_enter   (sign_enter_design),
    .sign_valid   (sign_valid_design),
    .sign_value   (sign_value_design),
    .window_clear (window_clear_design),
    .dump_start   (dump_start_design),
    .dump_store   (dump_store_design),
    .dump_busy    (dump_busy_mutant),
    .dump_valid   (dump_valid_mutant),
    .dump_first   (dump_first_mutant),
    .dump_index   (dump_index_mutant),
    .head_word    (head_word_mutant)
  );

  // Start from a core reset, which may come again at any later time. The clock is free, so the
  // proof also covers stretched phases.
  reg first_cycle = 1'b1;

  always @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  always @(*) begin
    if (first_cycle) begin
      assume (!rst_n);
    end
    assume (u_correlator_mutant.g_column[7].g_row[0].u_pair.even_i == u_correlator_design.g_column[7].g_row[0].u_pair.even_i);
    assume (u_correlator_mutant.g_column[7].g_row[0].u_pair.even_q == u_correlator_design.g_column[7].g_row[0].u_pair.even_q);
    assume (u_correlator_mutant.g_column[7].g_row[0].u_pair.odd_i == u_correlator_design.g_column[7].g_row[0].u_pair.odd_i);
    assume (u_correlator_mutant.g_column[7].g_row[0].u_pair.odd_q == u_correlator_design.g_column[7].g_row[0].u_pair.odd_q);
    assume (u_correlator_mutant.g_column[7].g_row[1].u_pair.even_i == u_correlator_design.g_column[7].g_row[1].u_pair.even_i);
    assume (u_correlator_mutant.g_column[7].g_row[1].u_pair.even_q == u_correlator_design.g_column[7].g_row[1].u_pair.even_q);
    assume (u_correlator_mutant.g_column[7].g_row[1].u_pair.odd_i == u_correlator_design.g_column[7].g_row[1].u_pair.odd_i);
    assume (u_correlator_mutant.g_column[7].g_row[1].u_pair.odd_q == u_correlator_design.g_column[7].g_row[1].u_pair.odd_q);
    assume (u_correlator_mutant.g_column[7].g_row[2].u_pair.even_i == u_correlator_design.g_column[7].g_row[2].u_pair.even_i);
    assume (u_correlator_mutant.g_column[7].g_row[2].u_pair.even_q == u_correlator_design.g_column[7].g_row[2].u_pair.even_q);
    assume (u_correlator_mutant.g_column[7].g_row[2].u_pair.odd_i == u_correlator_design.g_column[7].g_row[2].u_pair.odd_i);
    assume (u_correlator_mutant.g_column[7].g_row[2].u_pair.odd_q == u_correlator_design.g_column[7].g_row[2].u_pair.odd_q);
    assume (u_correlator_mutant.g_column[7].g_row[3].u_pair.even_i == u_correlator_design.g_column[7].g_row[3].u_pair.even_i);
    assume (u_correlator_mutant.g_column[7].g_row[3].u_pair.even_q == u_correlator_design.g_column[7].g_row[3].u_pair.even_q);
    assume (u_correlator_mutant.g_column[7].g_row[3].u_pair.odd_i == u_correlator_design.g_column[7].g_row[3].u_pair.odd_i);
    assume (u_correlator_mutant.g_column[7].g_row[3].u_pair.odd_q == u_correlator_design.g_column[7].g_row[3].u_pair.odd_q);
    assume (u_correlator_mutant.g_column[8].g_row[0].u_pair.even_i == u_correlator_design.g_column[8].g_row[0].u_pair.even_i);
    assume (u_correlator_mutant.g_column[8].g_row[0].u_pair.even_q == u_correlator_design.g_column[8].g_row[0].u_pair.even_q);
    assume (u_correlator_mutant.g_column[8].g_row[0].u_pair.odd_i == u_correlator_design.g_column[8].g_row[0].u_pair.odd_i);
    assume (u_correlator_mutant.g_column[8].g_row[0].u_pair.odd_q == u_correlator_design.g_column[8].g_row[0].u_pair.odd_q);
    assume (u_correlator_mutant.g_column[8].g_row[1].u_pair.even_i == u_correlator_design.g_column[8].g_row[1].u_pair.even_i);
    assume (u_correlator_mutant.g_column[8].g_row[1].u_pair.even_q == u_correlator_design.g_column[8].g_row[1].u_pair.even_q);
    assume (u_correlator_mutant.g_column[8].g_row[1].u_pair.odd_i == u_correlator_design.g_column[8].g_row[1].u_pair.odd_i);
    assume (u_correlator_mutant.g_column[8].g_row[1].u_pair.odd_q == u_correlator_design.g_column[8].g_row[1].u_pair.odd_q);
    assume (u_correlator_mutant.g_column[8].g_row[2].u_pair.even_i == u_correlator_design.g_column[8].g_row[2].u_pair.even_i);
    assume (u_correlator_mutant.g_column[8].g_row[2].u_pair.even_q == u_correlator_design.g_column[8].g_row[2].u_pair.even_q);
    assume (u_correlator_mutant.g_column[8].g_row[2].u_pair.odd_i == u_correlator_design.g_column[8].g_row[2].u_pair.odd_i);
    assume (u_correlator_mutant.g_column[8].g_row[2].u_pair.odd_q == u_correlator_design.g_column[8].g_row[2].u_pair.odd_q);
    assume (u_correlator_mutant.g_column[8].g_row[3].u_pair.even_i == u_correlator_design.g_column[8].g_row[3].u_pair.even_i);
    assume (u_correlator_mutant.g_column[8].g_row[3].u_pair.even_q == u_correlator_design.g_column[8].g_row[3].u_pair.even_q);
    assume (u_correlator_mutant.g_column[8].g_row[3].u_pair.odd_i == u_correlator_design.g_column[8].g_row[3].u_pair.odd_i);
    assume (u_correlator_mutant.g_column[8].g_row[3].u_pair.odd_q == u_correlator_design.g_column[8].g_row[3].u_pair.odd_q);
    assume (u_correlator_mutant.g_column[9].g_row[0].u_pair.even_i == u_correlator_design.g_column[9].g_row[0].u_pair.even_i);
    assume (u_correlator_mutant.g_column[9].g_row[0].u_pair.even_q == u_correlator_design.g_column[9].g_row[0].u_pair.even_q);
    assume (u_correlator_mutant.g_column[9].g_row[0].u_pair.odd_i == u_correlator_design.g_column[9].g_row[0].u_pair.odd_i);
    assume (u_correlator_mutant.g_column[9].g_row[0].u_pair.odd_q == u_correlator_design.g_column[9].g_row[0].u_pair.odd_q);
    assume (u_correlator_mutant.g_column[9].g_row[1].u_pair.even_i == u_correlator_design.g_column[9].g_row[1].u_pair.even_i);
    assume (u_correlator_mutant.g_column[9].g_row[1].u_pair.even_q == u_correlator_design.g_column[9].g_row[1].u_pair.even_q);
    assume (u_correlator_mutant.g_column[9].g_row[1].u_pair.odd_i == u_correlator_design.g_column[9].g_row[1].u_pair.odd_i);
    assume (u_correlator_mutant.g_column[9].g_row[1].u_pair.odd_q == u_correlator_design.g_column[9].g_row[1].u_pair.odd_q);
    assume (u_correlator_mutant.g_column[9].g_row[2].u_pair.even_i == u_correlator_design.g_column[9].g_row[2].u_pair.even_i);
    assume (u_correlator_mutant.g_column[9].g_row[2].u_pair.even_q == u_correlator_design.g_column[9].g_row[2].u_pair.even_q);
    assume (u_correlator_mutant.g_column[9].g_row[2].u_pair.odd_i == u_correlator_design.g_column[9].g_row[2].u_pair.odd_i);
    assume (u_correlator_mutant.g_column[9].g_row[2].u_pair.odd_q == u_correlator_design.g_column[9].g_row[2].u_pair.odd_q);
    assume (u_correlator_mutant.g_column[9].g_row[3].u_pair.even_i == u_correlator_design.g_column[9].g_row[3].u_pair.even_i);
    assume (u_correlator_mutant.g_column[9].g_row[3].u_pair.even_q == u_correlator_design.g_column[9].g_row[3].u_pair.even_q);
    assume (u_correlator_mutant.g_column[9].g_row[3].u_pair.odd_i == u_correlator_design.g_column[9].g_row[3].u_pair.odd_i);
    assume (u_correlator_mutant.g_column[9].g_row[3].u_pair.odd_q == u_correlator_design.g_column[9].g_row[3].u_pair.odd_q);
    assume (u_correlator_mutant.g_column[10].g_row[0].u_pair.even_i == u_correlator_design.g_column[10].g_row[0].u_pair.even_i);
    assume (u_correlator_mutant.g_column[10].g_row[0].u_pair.even_q == u_correlator_design.g_column[10].g_row[0].u_pair.even_q);
    assume (u_correlator_mutant.g_column[10].g_row[0].u_pair.odd_i == u_correlator_design.g_column[10].g_row[0].u_pair.odd_i);
    assume (u_correlator_mutant.g_column[10].g_row[0].u_pair.odd_q == u_correlator_design.g_column[10].g_row[0].u_pair.odd_q);
    assume (u_correlator_mutant.g_column[10].g_row[1].u_pair.even_i == u_correlator_design.g_column[10].g_row[1].u_pair.even_i);
    assume (u_correlator_mutant.g_column[10].g_row[1].u_pair.even_q == u_correlator_design.g_column[10].g_row[1].u_pair.even_q);
    assume (u_correlator_mutant.g_column[10].g_row[1].u_pair.odd_i == u_correlator_design.g_column[10].g_row[1].u_pair.odd_i);
    assume (u_correlator_mutant.g_column[10].g_row[1].u_pair.odd_q == u_correlator_design.g_column[10].g_row[1].u_pair.odd_q);
    assume (u_correlator_mutant.g_column[10].g_row[2].u_pair.even_i == u_correlator_design.g_column[10].g_row[2].u_pair.even_i);
    assume (u_correlator_mutant.g_column[10].g_row[2].u_pair.even_q == u_correlator_design.g_column[10].g_row[2].u_pair.even_q);
    assume (u_correlator_mutant.g_column[10].g_row[2].u_pair.odd_i == u_correlator_design.g_column[10].g_row[2].u_pair.odd_i);
    assume (u_correlator_mutant.g_column[10].g_row[2].u_pair.odd_q == u_correlator_design.g_column[10].g_row[2].u_pair.odd_q);
    assume (u_correlator_mutant.g_column[10].g_row[3].u_pair.even_i == u_correlator_design.g_column[10].g_row[3].u_pair.even_i);
    assume (u_correlator_mutant.g_column[10].g_row[3].u_pair.even_q == u_correlator_design.g_column[10].g_row[3].u_pair.even_q);
    assume (u_correlator_mutant.g_column[10].g_row[3].u_pair.odd_i == u_correlator_design.g_column[10].g_row[3].u_pair.odd_i);
    assume (u_correlator_mutant.g_column[10].g_row[3].u_pair.odd_q == u_correlator_design.g_column[10].g_row[3].u_pair.odd_q);
    assume (u_correlator_mutant.g_column[11].g_row[0].u_pair.even_i == u_correlator_design.g_column[11].g_row[0].u_pair.even_i);
    assume (u_correlator_mutant.g_column[11].g_row[0].u_pair.even_q == u_correlator_design.g_column[11].g_row[0].u_pair.even_q);
    assume (u_correlator_mutant.g_column[11].g_row[0].u_pair.odd_i == u_correlator_design.g_column[11].g_row[0].u_pair.odd_i);
    assume (u_correlator_mutant.g_column[11].g_row[0].u_pair.odd_q == u_correlator_design.g_column[11].g_row[0].u_pair.odd_q);
    assume (u_correlator_mutant.g_column[11].g_row[1].u_pair.even_i == u_correlator_design.g_column[11].g_row[1].u_pair.even_i);
    assume (u_correlator_mutant.g_column[11].g_row[1].u_pair.even_q == u_correlator_design.g_column[11].g_row[1].u_pair.even_q);
    assume (u_correlator_mutant.g_column[11].g_row[1].u_pair.odd_i == u_correlator_design.g_column[11].g_row[1].u_pair.odd_i);
    assume (u_correlator_mutant.g_column[11].g_row[1].u_pair.odd_q == u_correlator_design.g_column[11].g_row[1].u_pair.odd_q);
    assume (u_correlator_mutant.g_column[11].g_row[2].u_pair.even_i == u_correlator_design.g_column[11].g_row[2].u_pair.even_i);
    assume (u_correlator_mutant.g_column[11].g_row[2].u_pair.even_q == u_correlator_design.g_column[11].g_row[2].u_pair.even_q);
    assume (u_correlator_mutant.g_column[11].g_row[2].u_pair.odd_i == u_correlator_design.g_column[11].g_row[2].u_pair.odd_i);
    assume (u_correlator_mutant.g_column[11].g_row[2].u_pair.odd_q == u_correlator_design.g_column[11].g_row[2].u_pair.odd_q);
    assume (u_correlator_mutant.g_column[11].g_row[3].u_pair.even_i == u_correlator_design.g_column[11].g_row[3].u_pair.even_i);
    assume (u_correlator_mutant.g_column[11].g_row[3].u_pair.even_q == u_correlator_design.g_column[11].g_row[3].u_pair.even_q);
    assume (u_correlator_mutant.g_column[11].g_row[3].u_pair.odd_i == u_correlator_design.g_column[11].g_row[3].u_pair.odd_i);
    assume (u_correlator_mutant.g_column[11].g_row[3].u_pair.odd_q == u_correlator_design.g_column[11].g_row[3].u_pair.odd_q);
    assume (u_correlator_mutant.g_column[12].g_row[0].u_pair.even_i == u_correlator_design.g_column[12].g_row[0].u_pair.even_i);
    assume (u_correlator_mutant.g_column[12].g_row[0].u_pair.even_q == u_correlator_design.g_column[12].g_row[0].u_pair.even_q);
    assume (u_correlator_mutant.g_column[12].g_row[0].u_pair.odd_i == u_correlator_design.g_column[12].g_row[0].u_pair.odd_i);
    assume (u_correlator_mutant.g_column[12].g_row[0].u_pair.odd_q == u_correlator_design.g_column[12].g_row[0].u_pair.odd_q);
    assume (u_correlator_mutant.g_column[12].g_row[1].u_pair.even_i == u_correlator_design.g_column[12].g_row[1].u_pair.even_i);
    assume (u_correlator_mutant.g_column[12].g_row[1].u_pair.even_q == u_correlator_design.g_column[12].g_row[1].u_pair.even_q);
    assume (u_correlator_mutant.g_column[12].g_row[1].u_pair.odd_i == u_correlator_design.g_column[12].g_row[1].u_pair.odd_i);
    assume (u_correlator_mutant.g_column[12].g_row[1].u_pair.odd_q == u_correlator_design.g_column[12].g_row[1].u_pair.odd_q);
    assume (u_correlator_mutant.g_column[12].g_row[2].u_pair.even_i == u_correlator_design.g_column[12].g_row[2].u_pair.even_i);
    assume (u_correlator_mutant.g_column[12].g_row[2].u_pair.even_q == u_correlator_design.g_column[12].g_row[2].u_pair.even_q);
    assume (u_correlator_mutant.g_column[12].g_row[2].u_pair.odd_i == u_correlator_design.g_column[12].g_row[2].u_pair.odd_i);
    assume (u_correlator_mutant.g_column[12].g_row[2].u_pair.odd_q == u_correlator_design.g_column[12].g_row[2].u_pair.odd_q);
    assume (u_correlator_mutant.g_column[12].g_row[3].u_pair.even_i == u_correlator_design.g_column[12].g_row[3].u_pair.even_i);
    assume (u_correlator_mutant.g_column[12].g_row[3].u_pair.even_q == u_correlator_design.g_column[12].g_row[3].u_pair.even_q);
    assume (u_correlator_mutant.g_column[12].g_row[3].u_pair.odd_i == u_correlator_design.g_column[12].g_row[3].u_pair.odd_i);
    assume (u_correlator_mutant.g_column[12].g_row[3].u_pair.odd_q == u_correlator_design.g_column[12].g_row[3].u_pair.odd_q);
  end

  // Every register of column 6 and of the correlator's controls, as one property. The last term
  // holds from the first clock edge, because both registers load from the same odd, and lets
  // induction start from any state.
  wire        same = !(u_correlator_design.feed_even && u_correlator_design.g_column[6].odd_word) &&
                     u_correlator_mutant.plus == u_correlator_design.plus &&
                     u_correlator_mutant.minus == u_correlator_design.minus &&
                     u_correlator_mutant.feed_even == u_correlator_design.feed_even &&
                     u_correlator_mutant.feed_odd == u_correlator_design.feed_odd &&
                     u_correlator_mutant.dumping == u_correlator_design.dumping &&
                     u_correlator_mutant.storing == u_correlator_design.storing &&
                     u_correlator_mutant.dump_count == u_correlator_design.dump_count &&
                     u_correlator_mutant.g_column[6].odd_word == u_correlator_design.g_column[6].odd_word &&
                     u_correlator_mutant.sample_i[0] == u_correlator_design.sample_i[0] &&
                     u_correlator_mutant.sample_i[1] == u_correlator_design.sample_i[1] &&
                     u_correlator_mutant.sample_i[2] == u_correlator_design.sample_i[2] &&
                     u_correlator_mutant.sample_i[3] == u_correlator_design.sample_i[3] &&
                     u_correlator_mutant.sample_q[0] == u_correlator_design.sample_q[0] &&
                     u_correlator_mutant.sample_q[1] == u_correlator_design.sample_q[1] &&
                     u_correlator_mutant.sample_q[2] == u_correlator_design.sample_q[2] &&
                     u_correlator_mutant.sample_q[3] == u_correlator_design.sample_q[3] &&
                     u_correlator_mutant.negated_i[0] == u_correlator_design.negated_i[0] &&
                     u_correlator_mutant.negated_i[1] == u_correlator_design.negated_i[1] &&
                     u_correlator_mutant.negated_i[2] == u_correlator_design.negated_i[2] &&
                     u_correlator_mutant.negated_i[3] == u_correlator_design.negated_i[3] &&
                     u_correlator_mutant.negated_q[0] == u_correlator_design.negated_q[0] &&
                     u_correlator_mutant.negated_q[1] == u_correlator_design.negated_q[1] &&
                     u_correlator_mutant.negated_q[2] == u_correlator_design.negated_q[2] &&
                     u_correlator_mutant.negated_q[3] == u_correlator_design.negated_q[3] &&
                     u_correlator_mutant.g_column[6].g_row[0].u_pair.even_i == u_correlator_design.g_column[6].g_row[0].u_pair.even_i &&
                     u_correlator_mutant.g_column[6].g_row[0].u_pair.even_q == u_correlator_design.g_column[6].g_row[0].u_pair.even_q &&
                     u_correlator_mutant.g_column[6].g_row[0].u_pair.odd_i == u_correlator_design.g_column[6].g_row[0].u_pair.odd_i &&
                     u_correlator_mutant.g_column[6].g_row[0].u_pair.odd_q == u_correlator_design.g_column[6].g_row[0].u_pair.odd_q &&
                     u_correlator_mutant.g_column[6].g_row[1].u_pair.even_i == u_correlator_design.g_column[6].g_row[1].u_pair.even_i &&
                     u_correlator_mutant.g_column[6].g_row[1].u_pair.even_q == u_correlator_design.g_column[6].g_row[1].u_pair.even_q &&
                     u_correlator_mutant.g_column[6].g_row[1].u_pair.odd_i == u_correlator_design.g_column[6].g_row[1].u_pair.odd_i &&
                     u_correlator_mutant.g_column[6].g_row[1].u_pair.odd_q == u_correlator_design.g_column[6].g_row[1].u_pair.odd_q &&
                     u_correlator_mutant.g_column[6].g_row[2].u_pair.even_i == u_correlator_design.g_column[6].g_row[2].u_pair.even_i &&
                     u_correlator_mutant.g_column[6].g_row[2].u_pair.even_q == u_correlator_design.g_column[6].g_row[2].u_pair.even_q &&
                     u_correlator_mutant.g_column[6].g_row[2].u_pair.odd_i == u_correlator_design.g_column[6].g_row[2].u_pair.odd_i &&
                     u_correlator_mutant.g_column[6].g_row[2].u_pair.odd_q == u_correlator_design.g_column[6].g_row[2].u_pair.odd_q &&
                     u_correlator_mutant.g_column[6].g_row[3].u_pair.even_i == u_correlator_design.g_column[6].g_row[3].u_pair.even_i &&
                     u_correlator_mutant.g_column[6].g_row[3].u_pair.even_q == u_correlator_design.g_column[6].g_row[3].u_pair.even_q &&
                     u_correlator_mutant.g_column[6].g_row[3].u_pair.odd_i == u_correlator_design.g_column[6].g_row[3].u_pair.odd_i &&
                     u_correlator_mutant.g_column[6].g_row[3].u_pair.odd_q == u_correlator_design.g_column[6].g_row[3].u_pair.odd_q &&
                     dump_busy_mutant == dump_busy_design &&
                     dump_valid_mutant == dump_valid_design &&
                     dump_first_mutant == dump_first_design &&
                     dump_index_mutant == dump_index_design;

  always @(*) begin
    if (!first_cycle) begin
      assert (same);
    end
  end

endmodule
