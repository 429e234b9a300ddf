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

  // One timeline drives the correlator of the design and that of the mutant. The timeline reads
  // only dump_busy from the correlator, and every register of it is reset by rst_n, so a second
  // copy would track this one exactly while dump_busy agrees, which is asserted in every cycle
  // below. Two copies left the solver with no answer on the timeline's counters.
  wire        feed;
  wire        odd;
  wire        sign_enter;
  wire        sign_valid;
  wire        sign_value;
  wire        window_clear;
  wire        dump_start;
  wire        dump_store;
  wire        dump_busy_design;

  fpv_round_timeline #(
    .TAPS (TAPS)
  ) u_timeline (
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
    .pop            (),
    .feed           (feed),
    .odd            (odd),
    .sign_enter     (sign_enter),
    .sign_valid     (sign_valid),
    .sign_value     (sign_value),
    .window_clear   (window_clear),
    .dump_start     (dump_start),
    .dump_store     (dump_store),
    .round_nf       (),
    .round_nff      (),
    .round_pkf      (),
    .segment_tag    (),
    .segment        (),
    .missed         (),
    .abort          (),
    .abort_tag      (),
    .abort_segment  (),
    .cancel_now     (),
    .cancel         ()
  );

  // Correlators of the design and of the mutant. The tap pairs are cut and their sums left free,
  // so the head word is covered by comparing the tap pairs' inputs.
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
    .feed         (feed),
    .odd          (odd),
    .sign_enter   (sign_enter),
    .sign_valid   (sign_valid),
    .sign_value   (sign_value),
    .window_clear (window_clear),
    .dump_start   (dump_start),
    .dump_store   (dump_store),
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
    .feed         (feed),
    .odd          (odd),
    .sign_enter   (sign_enter),
    .sign_valid   (sign_valid),
    .sign_value   (sign_value),
    .window_clear (window_clear),
    .dump_start   (dump_start),
    .dump_store   (dump_store),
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

  // Compare the tap pairs' inputs from the first clock edge on
  wire same_taps_in = u_correlator_mutant.plus == u_correlator_design.plus &&
                      u_correlator_mutant.minus == u_correlator_design.minus &&
                      u_correlator_mutant.feed_even == u_correlator_design.feed_even &&
                      u_correlator_mutant.feed_odd == u_correlator_design.feed_odd &&
                      u_correlator_mutant.dumping == u_correlator_design.dumping &&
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
                      u_correlator_mutant.negated_q[3] == u_correlator_design.negated_q[3];

  genvar column;
  generate
    for (column = 0; column < TAPS / 8; column = column + 1) begin : g_column
      always @(*) begin
        if (!first_cycle) begin
          assert (u_correlator_mutant.g_column[column].odd_word == u_correlator_design.g_column[column].odd_word);
        end
      end
    end
  endgenerate

  always @(*) begin
    if (!first_cycle) begin
      assert (same_taps_in);
    end
  end

  // Compare dump_busy from the first cycle on, in reset too, since the shared timeline reads it.
  // The dump outputs are compared outside reset only, because every register that reads them is
  // reset by the same rst_n.
  always @(*) begin
    assert (dump_busy_mutant == dump_busy_design);
    if (!first_cycle && rst_n) begin
      assert (dump_valid_mutant == dump_valid_design && dump_first_mutant == dump_first_design &&
              dump_index_mutant == dump_index_design);
    end
  end

endmodule
