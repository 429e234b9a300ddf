// Bank control and search beside a mutant

module fpv_chain_pair_proof (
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
  input  wire        overflow,
  input  wire        rb_req,
  input  wire [8:0]  rb_addr
);

  localparam TAPS = @TAPS@;

  // Timeline and correlator once, as the partition connects them. The FIFO's and the queue's
  // outputs are free in every cycle, and so are the sums of the tap pairs, which are cut.
  wire        pop;
  wire        feed;
  wire        odd;
  wire        sign_enter;
  wire        sign_valid;
  wire        sign_value;
  wire        window_clear;
  wire        dump_start;
  wire        dump_store;
  wire        dump_busy;
  wire [2:0]  round_nf;
  wire [7:0]  round_nff;
  wire [7:0]  round_pkf;
  wire [1:0]  segment_tag;
  wire [1:0]  segment;
  wire        missed;
  wire        abort;
  wire [1:0]  abort_tag;
  wire [1:0]  abort_segment;
  wire        cancel_now;
  wire        cancel;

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
    .dump_busy      (dump_busy),
    .pop            (pop),
    .feed           (feed),
    .odd            (odd),
    .sign_enter     (sign_enter),
    .sign_valid     (sign_valid),
    .sign_value     (sign_value),
    .window_clear   (window_clear),
    .dump_start     (dump_start),
    .dump_store     (dump_store),
    .round_nf       (round_nf),
    .round_nff      (round_nff),
    .round_pkf      (round_pkf),
    .segment_tag    (segment_tag),
    .segment        (segment),
    .missed         (missed),
    .abort          (abort),
    .abort_tag      (abort_tag),
    .abort_segment  (abort_segment),
    .cancel_now     (cancel_now),
    .cancel         (cancel)
  );

  wire        dump_valid;
  wire        dump_first;
  wire [5:0]  dump_index;
  wire [63:0] head_word;

  fpv_correlator #(
    .TAPS (TAPS)
  ) u_correlator (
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
    .dump_busy    (dump_busy),
    .dump_valid   (dump_valid),
    .dump_first   (dump_first),
    .dump_index   (dump_index),
    .head_word    (head_word)
  );

  // Banks, search, phase and reports of the design, then of the mutant
  wire        rb_valid_design;
  wire [31:0] rb_data_design;
  wire [2:0]  rb_round_design;
  wire        rpt_valid_design;
  wire [31:0] rpt_data_design;

  fpv_back_end_design #(
    .TAPS (TAPS)
  ) u_design (
    .clk           (clk),
    .rst_n         (rst_n),
    .dump_valid    (dump_valid),
    .dump_first    (dump_first),
    .dump_index    (dump_index),
    .head_word     (head_word),
    .segment       (segment),
    .segment_tag   (segment_tag),
    .round_nf      (round_nf),
    .round_nff     (round_nff),
    .round_pkf     (round_pkf),
    .cancel_now    (cancel_now),
    .cancel        (cancel),
    .missed        (missed),
    .abort         (abort),
    .abort_tag     (abort_tag),
    .abort_segment (abort_segment),
    .rb_req        (rb_req),
    .rb_addr       (rb_addr),
    .rb_valid      (rb_valid_design),
    .rb_data       (rb_data_design),
    .rb_round      (rb_round_design),
    .rpt_valid     (rpt_valid_design),
    .rpt_data      (rpt_data_design)
  );

  wire        rb_valid_mutant;
  wire [31:0] rb_data_mutant;
  wire [2:0]  rb_round_mutant;
  wire        rpt_valid_mutant;
  wire [31:0] rpt_data_mutant;

  fpv_back_end_mutant #(
    .TAPS (TAPS)
  ) u_mutant (
    .clk           (clk),
    .rst_n         (rst_n),
    .dump_valid    (dump_valid),
    .dump_first    (dump_first),
    .dump_index    (dump_index),
    .head_word     (head_word),
    .segment       (segment),
    .segment_tag   (segment_tag),
    .round_nf      (round_nf),
    .round_nff     (round_nff),
    .round_pkf     (round_pkf),
    .cancel_now    (cancel_now),
    .cancel        (cancel),
    .missed        (missed),
    .abort         (abort),
    .abort_tag     (abort_tag),
    .abort_segment (abort_segment),
    .rb_req        (rb_req),
    .rb_addr       (rb_addr),
    .rb_valid      (rb_valid_mutant),
    .rb_data       (rb_data_mutant),
    .rb_round      (rb_round_mutant),
    .rpt_valid     (rpt_valid_mutant),
    .rpt_data      (rpt_data_mutant)
  );

  // Start from a core reset, which may come again in any later cycle
  reg first_cycle = 1'b1;

  always @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  // Both chips hold the same bank contents, because they take the same writes (asserted below).
  // A bank therefore returns the same word to both when both access one address in one cycle.
  wire        access0_design = u_design.u_banks.u_bank0.u_macro.access;
  wire        access0_mutant = u_mutant.u_banks.u_bank0.u_macro.access;
  wire        access1_design = u_design.u_banks.u_bank1.u_macro.access;
  wire        access1_mutant = u_mutant.u_banks.u_bank1.u_macro.access;
  wire [9:0]  pins0_design = {u_design.u_banks.u_bank0.u_macro.A_WEN, u_design.u_banks.u_bank0.u_macro.A_REN,
                              u_design.u_banks.u_bank0.u_macro.A_ADDR};
  wire [9:0]  pins0_mutant = {u_mutant.u_banks.u_bank0.u_macro.A_WEN, u_mutant.u_banks.u_bank0.u_macro.A_REN,
                              u_mutant.u_banks.u_bank0.u_macro.A_ADDR};
  wire [9:0]  pins1_design = {u_design.u_banks.u_bank1.u_macro.A_WEN, u_design.u_banks.u_bank1.u_macro.A_REN,
                              u_design.u_banks.u_bank1.u_macro.A_ADDR};
  wire [9:0]  pins1_mutant = {u_mutant.u_banks.u_bank1.u_macro.A_WEN, u_mutant.u_banks.u_bank1.u_macro.A_REN,
                              u_mutant.u_banks.u_bank1.u_macro.A_ADDR};
  wire        write0_design = u_design.u_banks.u_bank0.u_macro.write;
  wire        write0_mutant = u_mutant.u_banks.u_bank0.u_macro.write;
  wire        write1_design = u_design.u_banks.u_bank1.u_macro.write;
  wire        write1_mutant = u_mutant.u_banks.u_bank1.u_macro.write;

  always @(*) begin
    if (first_cycle) begin
      assume (!rst_n);
    end
    if (access0_design && access0_mutant && pins0_design == pins0_mutant) begin
      assume (u_mutant.u_banks.u_bank0.u_macro.fresh == u_design.u_banks.u_bank0.u_macro.fresh);
    end
    if (access1_design && access1_mutant && pins1_design == pins1_mutant) begin
      assume (u_mutant.u_banks.u_bank1.u_macro.fresh == u_design.u_banks.u_bank1.u_macro.fresh);
    end
  end

  // Every output of the partition that the pair drives, and every write into the banks. One
  // property, so that the model checker works on a single output.
  wire        same_outputs = rb_valid_mutant == rb_valid_design && rb_data_mutant == rb_data_design &&
                             rb_round_mutant == rb_round_design && rpt_valid_mutant == rpt_valid_design &&
                             rpt_data_mutant == rpt_data_design;
  wire        same_write0 = write0_mutant == write0_design &&
                            (!write0_design || (u_mutant.u_banks.u_bank0.u_macro.A_ADDR == u_design.u_banks.u_bank0.u_macro.A_ADDR &&
                                                u_mutant.u_banks.u_bank0.u_macro.A_DIN == u_design.u_banks.u_bank0.u_macro.A_DIN));
  wire        same_write1 = write1_mutant == write1_design &&
                            (!write1_design || (u_mutant.u_banks.u_bank1.u_macro.A_ADDR == u_design.u_banks.u_bank1.u_macro.A_ADDR &&
                                                u_mutant.u_banks.u_bank1.u_macro.A_DIN == u_design.u_banks.u_bank1.u_macro.A_DIN));

`ifdef SAME_STATE
  // Every register of the back end agrees too, which lets induction start from any state that meets
  // the property. The list is written from the design by the proof script. Registers without a
  // reset start with the same value in both copies, as they would in one chip.
`include "same_state.svh"

  always @(*) begin
    if (first_cycle) begin
      assume (same_state);
    end
  end
`else
  wire        same_state = 1'b1;
`endif

  always @(*) begin
    if (!first_cycle) begin
      assert (same_outputs && same_write0 && same_write1 && same_state);
    end
  end

endmodule
