// Sign queue beside its mutant

module fpv_sign_queue_pair_proof (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        flush,
  input  wire [1:0]  buf_ready,
  input  wire [1:0]  buf_tag0,
  input  wire [1:0]  buf_tag1,
  input  wire [6:0]  str_len,
  input  wire [2:0]  str_nf_log2,
  input  wire [7:0]  str_nf_factor,
  input  wire [7:0]  str_peak_fraction,
  input  wire [31:0] rd_data0,
  input  wire [31:0] rd_data1,
  input  wire [5:0]  sq_level1,
  input  wire [5:0]  sq_level2,
  input  wire [5:0]  sq_level3,
  input  wire        word_valid,
  input  wire        word_sts_start,
  input  wire        word_gap,
  input  wire        word_ovf,
  input  wire        read_side_up,
  input  wire        dump_busy
);

  // Streamer as the top connects it. The other chains' levels and the buffers are free, which
  // covers every intake and every pop of the other chains.
  wire [1:0]  buf_free;
  wire [1:0]  str_tag;
  wire [1:0]  rd_en;
  wire [8:0]  rd_addr;
  wire        sq_push;
  wire        sq_sign;
  wire        sq_mark;
  wire [1:0]  sq_tag;
  wire [5:0]  sq_len;
  wire [2:0]  sq_nf;
  wire [7:0]  sq_nff;
  wire [7:0]  sq_pkf;
  wire        sq_flush;
  wire [5:0]  sq_level0;

  fpv_sign_streamer u_streamer (
    .clk               (clk),
    .rst_n             (rst_n),
    .flush             (flush),
    .buf_ready         (buf_ready),
    .buf_tag0          (buf_tag0),
    .buf_tag1          (buf_tag1),
    .buf_free          (buf_free),
    .str_tag           (str_tag),
    .str_len           (str_len),
    .str_nf_log2       (str_nf_log2),
    .str_nf_factor     (str_nf_factor),
    .str_peak_fraction (str_peak_fraction),
    .rd_en             (rd_en),
    .rd_addr           (rd_addr),
    .rd_data0          (rd_data0),
    .rd_data1          (rd_data1),
    .sq_level0         (sq_level0),
    .sq_level1         (sq_level1),
    .sq_level2         (sq_level2),
    .sq_level3         (sq_level3),
    .sq_push           (sq_push),
    .sq_sign           (sq_sign),
    .sq_mark           (sq_mark),
    .sq_tag            (sq_tag),
    .sq_len            (sq_len),
    .sq_nf             (sq_nf),
    .sq_nff            (sq_nff),
    .sq_pkf            (sq_pkf),
    .sq_flush          (sq_flush)
  );

  // Queue and round timeline of the design
  wire        pop_design;
  wire        head_valid_design;
  wire        head_sign_design;
  wire        head_mark_design;
  wire [1:0]  head_tag_design;
  wire [5:0]  pending_len_design;
  wire [2:0]  pending_nf_design;
  wire [7:0]  pending_nff_design;
  wire [7:0]  pending_pkf_design;
  wire        flush_design;
  wire        overflow_design;

  fpv_sign_queue u_queue_design (
    .clk         (clk),
    .rst_n       (rst_n),
    .sq_push     (sq_push),
    .sq_sign     (sq_sign),
    .sq_mark     (sq_mark),
    .sq_tag      (sq_tag),
    .sq_len      (sq_len),
    .sq_nf       (sq_nf),
    .sq_nff      (sq_nff),
    .sq_pkf      (sq_pkf),
    .sq_flush    (sq_flush),
    .sq_level    (sq_level0),
    .pop         (pop_design),
    .head_valid  (head_valid_design),
    .head_sign   (head_sign_design),
    .head_mark   (head_mark_design),
    .head_tag    (head_tag_design),
    .pending_len (pending_len_design),
    .pending_nf  (pending_nf_design),
    .pending_nff (pending_nff_design),
    .pending_pkf (pending_pkf_design),
    .flush       (flush_design),
    .overflow    (overflow_design)
  );

  wire [38:0] timeline_design;

  fpv_round_timeline #(
    .TAPS (@TAPS@)
  ) u_timeline_design (
    .clk            (clk),
    .rst_n          (rst_n),
    .word_valid     (word_valid),
    .word_sts_start (word_sts_start),
    .word_gap       (word_gap),
    .word_ovf       (word_ovf),
    .read_side_up   (read_side_up),
    .head_valid     (head_valid_design),
    .head_sign      (head_sign_design),
    .head_mark      (head_mark_design),
    .head_tag       (head_tag_design),
    .pending_len    (pending_len_design),
    .pending_nf     (pending_nf_design),
    .pending_nff    (pending_nff_design),
    .pending_pkf    (pending_pkf_design),
    .flush          (flush_design),
    .overflow       (overflow_design),
    .dump_busy      (dump_busy),
    .pop            (pop_design),
    .feed           (timeline_design[0]),
    .odd            (timeline_design[1]),
    .sign_enter     (timeline_design[2]),
    .sign_valid     (timeline_design[3]),
    .sign_value     (timeline_design[4]),
    .window_clear   (timeline_design[5]),
    .dump_start     (timeline_design[6]),
    .dump_store     (timeline_design[7]),
    .round_nf       (timeline_design[10:8]),
    .round_nff      (timeline_design[18:11]),
    .round_pkf      (timeline_design[26:19]),
    .segment_tag    (timeline_design[28:27]),
    .segment        (timeline_design[30:29]),
    .missed         (timeline_design[31]),
    .abort          (timeline_design[32]),
    .abort_tag      (timeline_design[34:33]),
    .abort_segment  (timeline_design[36:35]),
    .cancel_now     (timeline_design[37]),
    .cancel         (timeline_design[38])
  );

  // The same for the mutant, on the same signs
  wire        pop_mutant;
  wire        head_valid_mutant;
  wire        head_sign_mutant;
  wire        head_mark_mutant;
  wire [1:0]  head_tag_mutant;
  wire [5:0]  pending_len_mutant;
  wire [2:0]  pending_nf_mutant;
  wire [7:0]  pending_nff_mutant;
  wire [7:0]  pending_pkf_mutant;
  wire        flush_mutant;
  wire        overflow_mutant;
  wire [5:0]  sq_level_mutant;

  fpv_sign_queue_mutant u_queue_mutant (
    .clk         (clk),
    .rst_n       (rst_n),
    .sq_push     (sq_push),
    .sq_sign     (sq_sign),
    .sq_mark     (sq_mark),
    .sq_tag      (sq_tag),
    .sq_len      (sq_len),
    .sq_nf       (sq_nf),
    .sq_nff      (sq_nff),
    .sq_pkf      (sq_pkf),
    .sq_flush    (sq_flush),
    .sq_level    (sq_level_mutant),
    .pop         (pop_mutant),
    .head_valid  (head_valid_mutant),
    .head_sign   (head_sign_mutant),
    .head_mark   (head_mark_mutant),
    .head_tag    (head_tag_mutant),
    .pending_len (pending_len_mutant),
    .pending_nf  (pending_nf_mutant),
    .pending_nff (pending_nff_mutant),
    .pending_pkf (pending_pkf_mutant),
    .flush       (flush_mutant),
    .overflow    (overflow_mutant)
  );

  wire [38:0] timeline_mutant;

  fpv_round_timeline #(
    .TAPS (@TAPS@)
  ) u_timeline_mutant (
    .clk            (clk),
    .rst_n          (rst_n),
    .word_valid     (word_valid),
    .word_sts_start (word_sts_start),
    .word_gap       (word_gap),
    .word_ovf       (word_ovf),
    .read_side_up   (read_side_up),
    .head_valid     (head_valid_mutant),
    .head_sign      (head_sign_mutant),
    .head_mark      (head_mark_mutant),
    .head_tag       (head_tag_mutant),
    .pending_len    (pending_len_mutant),
    .pending_nf     (pending_nf_mutant),
    .pending_nff    (pending_nff_mutant),
    .pending_pkf    (pending_pkf_mutant),
    .flush          (flush_mutant),
    .overflow       (overflow_mutant),
    .dump_busy      (dump_busy),
    .pop            (pop_mutant),
    .feed           (timeline_mutant[0]),
    .odd            (timeline_mutant[1]),
    .sign_enter     (timeline_mutant[2]),
    .sign_valid     (timeline_mutant[3]),
    .sign_value     (timeline_mutant[4]),
    .window_clear   (timeline_mutant[5]),
    .dump_start     (timeline_mutant[6]),
    .dump_store     (timeline_mutant[7]),
    .round_nf       (timeline_mutant[10:8]),
    .round_nff      (timeline_mutant[18:11]),
    .round_pkf      (timeline_mutant[26:19]),
    .segment_tag    (timeline_mutant[28:27]),
    .segment        (timeline_mutant[30:29]),
    .missed         (timeline_mutant[31]),
    .abort          (timeline_mutant[32]),
    .abort_tag      (timeline_mutant[34:33]),
    .abort_segment  (timeline_mutant[36:35]),
    .cancel_now     (timeline_mutant[37]),
    .cancel         (timeline_mutant[38])
  );

  // Start from a core reset, which may come again in any later cycle
  reg first_cycle = 1'b1;

  always @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  // The queue's entries have no reset. Both copies start with the same words, as one chip would.
  always @(*) begin
    if (first_cycle) begin
      assume (!rst_n);
      for (int i = 0; i < 32; i++) begin
        assume (u_queue_mutant.entries[i] == u_queue_design.entries[i]);
      end
    end
  end

  // Lemmas of the design's queue, proved in queue_lemma_proof.sv for a queue that pops in any
  // cycle, and so for this one too
  reg         mark_before;
  reg  [5:0]  len_before;
  reg  [2:0]  nf_before;
  reg  [7:0]  nff_before;
  reg  [7:0]  pkf_before;

  always @(posedge clk) begin
    mark_before <= sq_push & sq_mark;
    len_before  <= sq_len;
    nf_before   <= sq_nf;
    nff_before  <= sq_nff;
    pkf_before  <= sq_pkf;
  end

  wire        mark_taken = head_valid_design & head_mark_design & ~flush_design;

  always @(*) begin
    if (!first_cycle) begin
      assume (sq_level0 <= 6'd30);
`ifdef PENDING_LEMMA
      assume (!mark_taken || (!mark_before && pending_len_design == len_before && pending_nf_design == nf_before &&
                              pending_nff_design == nff_before && pending_pkf_design == pkf_before));
`endif
    end
  end

  // Compare what leaves the queue pair for the rest of the partition. The pending registers
  // reach nothing but the timeline, whose every output is compared instead. One property, so that
  // the model checker works on a single output.
  wire        same = sq_level_mutant == sq_level0 && pop_mutant == pop_design && timeline_mutant == timeline_design &&
                     head_valid_mutant == head_valid_design && head_sign_mutant == head_sign_design &&
                     head_mark_mutant == head_mark_design && head_tag_mutant == head_tag_design &&
                     flush_mutant == flush_design && overflow_mutant == overflow_design;

  // Every register of both copies agrees too, which lets induction start from any state that meets
  // the property. A mutant of the pending registers is proved with the lemma on them instead.
`ifdef PENDING_LEMMA
  wire        same_pending = 1'b1;
`else
  wire        same_pending = u_queue_mutant.pending_len == u_queue_design.pending_len &&
                             u_queue_mutant.pending_nf == u_queue_design.pending_nf &&
                             u_queue_mutant.pending_nff == u_queue_design.pending_nff &&
                             u_queue_mutant.pending_pkf == u_queue_design.pending_pkf;
`endif
  wire        same_state = u_queue_mutant.push == u_queue_design.push &&
                      u_queue_mutant.push_sign == u_queue_design.push_sign &&
                      u_queue_mutant.push_mark == u_queue_design.push_mark &&
                      u_queue_mutant.push_tag == u_queue_design.push_tag &&
                      u_queue_mutant.flush == u_queue_design.flush &&
                      u_queue_mutant.write_pointer == u_queue_design.write_pointer &&
                      u_queue_mutant.read_pointer == u_queue_design.read_pointer &&
                      u_queue_mutant.sq_level == u_queue_design.sq_level &&
                      u_queue_mutant.overflow == u_queue_design.overflow &&
                      u_timeline_mutant.in_round == u_timeline_design.in_round &&
                      u_timeline_mutant.position_high == u_timeline_design.position_high &&
                      u_timeline_mutant.position_low == u_timeline_design.position_low &&
                      u_timeline_mutant.current_segment == u_timeline_design.current_segment &&
                      u_timeline_mutant.round_length == u_timeline_design.round_length &&
                      u_timeline_mutant.round_tag == u_timeline_design.round_tag &&
                      u_timeline_mutant.round_nf == u_timeline_design.round_nf &&
                      u_timeline_mutant.round_nff == u_timeline_design.round_nff &&
                      u_timeline_mutant.round_pkf == u_timeline_design.round_pkf &&
                      u_timeline_mutant.segment_tag == u_timeline_design.segment_tag &&
                      u_timeline_mutant.segment == u_timeline_design.segment &&
                      u_timeline_mutant.segment_live == u_timeline_design.segment_live &&
                      u_timeline_mutant.dirty == u_timeline_design.dirty &&
                      u_timeline_mutant.clear_pending == u_timeline_design.clear_pending &&
                      u_timeline_mutant.drop == u_timeline_design.drop &&
                      u_timeline_mutant.words_since == u_timeline_design.words_since &&
                      u_timeline_mutant.window_open == u_timeline_design.window_open &&
                      u_timeline_mutant.window_exact == u_timeline_design.window_exact &&
                      u_timeline_mutant.timer == u_timeline_design.timer &&
                      u_timeline_mutant.strobe_recent == u_timeline_design.strobe_recent &&
                      u_timeline_mutant.bound == u_timeline_design.bound &&
                      u_timeline_mutant.claim == u_timeline_design.claim &&
                      u_timeline_mutant.marked == u_timeline_design.marked &&
                      u_timeline_mutant.idle_cycles == u_timeline_design.idle_cycles &&
                      u_timeline_mutant.armed == u_timeline_design.armed &&
                      u_timeline_mutant.read_side_was_up == u_timeline_design.read_side_was_up &&
                      u_timeline_mutant.missed == u_timeline_design.missed &&
                      u_timeline_mutant.abort == u_timeline_design.abort &&
                      u_timeline_mutant.abort_tag == u_timeline_design.abort_tag &&
                      u_timeline_mutant.abort_segment == u_timeline_design.abort_segment &&
                      u_timeline_mutant.cancel == u_timeline_design.cancel;
  reg         same_entries;

  always @(*) begin
    same_entries = 1'b1;
    for (int i = 0; i < 32; i++) begin
      same_entries = same_entries && u_queue_mutant.entries[i] == u_queue_design.entries[i];
    end
  end

  always @(*) begin
    if (!first_cycle) begin
      assert (same && same_state && same_entries && same_pending);
    end
  end

endmodule
