// Sign queue lemmas

module fpv_queue_lemma_proof (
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
  input  wire        pop
);

  // Streamer and one queue as the top and a partition connect them. The queue pops in any cycle,
  // and the other chains' levels are free.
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

  wire        head_valid;
  wire        head_mark;
  wire [5:0]  pending_len;
  wire [2:0]  pending_nf;
  wire [7:0]  pending_nff;
  wire [7:0]  pending_pkf;
  wire        queue_flush;

  fpv_sign_queue u_queue (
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
    .pop         (pop),
    .head_valid  (head_valid),
    .head_sign   (),
    .head_mark   (head_mark),
    .head_tag    (),
    .pending_len (pending_len),
    .pending_nf  (pending_nf),
    .pending_nff (pending_nff),
    .pending_pkf (pending_pkf),
    .flush       (queue_flush),
    .overflow    ()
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

  // Keep the last cycle's push and parameters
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

  // A round can start only on a mark at the head, outside a flush
  wire        mark_taken = head_valid & head_mark & ~queue_flush;

  // The queue never fills, so no push meets a full queue. While a mark can be taken, no mark was
  // pushed in the cycle before, and the pending registers hold the parameters that the ports
  // carried in that cycle. One property, so that the model checker works on a single output.
  wire        never_full = sq_level0 <= 6'd30;
  wire        pending_kept = !mark_taken || (!mark_before && pending_len == len_before && pending_nf == nf_before &&
                                             pending_nff == nff_before && pending_pkf == pkf_before);

  always @(*) begin
    if (!first_cycle) begin
`ifdef PENDING_LEMMA
      assert (never_full && pending_kept);
`else
      assert (never_full);
`endif
    end
  end

`ifdef PENDING_LEMMA
  // Invariants that make the pending lemma inductive, proved with it. A round has at least 256
  // signs and the queue never holds more than 30, so a mark is in flight or queued only while its
  // own round streams, and the streamer's count of issued signs is one more than the signs behind
  // the mark. A flush is excused for the two cycles in which it empties the pipeline and the queue.
  wire        mark_s1 = u_streamer.s1_valid & u_streamer.s1_mark;
  wire        mark_s2 = u_streamer.s2_valid & u_streamer.s2_mark;
  wire        mark_s3 = u_streamer.s3_valid & u_streamer.s3_mark;
  wire        mark_spine = sq_push & sq_mark;
  wire        mark_push = u_queue.push & u_queue.push_mark;

  // Count the marks among the queue's entries and the entries behind a queued mark
  reg  [5:0]  marks_queued;
  reg  [5:0]  behind_queued;
  reg  [4:0]  offset;

  always @(*) begin
    marks_queued = 6'd0;
    behind_queued = 6'd0;
    for (int j = 0; j < 32; j++) begin
      offset = j[4:0] - u_queue.read_pointer;
      if ({1'b0, offset} < sq_level0 && u_queue.entries[j][2]) begin
        marks_queued = marks_queued + 6'd1;
        behind_queued = sq_level0 - 6'd1 - {1'b0, offset};
      end
    end
  end

  wire [2:0]  marks_in_flight = mark_s1 + mark_s2 + mark_s3 + mark_spine + mark_push;
  wire [6:0]  marks = marks_in_flight + marks_queued;

  // Signs issued after the mark, wherever it is
  wire [13:0] issued = {u_streamer.word, u_streamer.bit_index};
  wire [13:0] after_s1 = 14'd0;
  wire [13:0] after_s2 = u_streamer.s1_valid;
  wire [13:0] after_s3 = after_s2 + u_streamer.s2_valid;
  wire [13:0] after_spine = after_s3 + u_streamer.s3_valid;
  wire [13:0] after_push = after_spine + sq_push;
  wire [13:0] after_queued = after_push + u_queue.push + behind_queued;
  wire [13:0] after_mark = mark_s1 ? after_s1 : mark_s2 ? after_s2 : mark_s3 ? after_s3 :
                           mark_spine ? after_spine : mark_push ? after_push : after_queued;
  wire        flushing = sq_flush | queue_flush;
  wire        held = mark_push || marks_queued != 6'd0;

  always @(*) begin
    if (!first_cycle && rst_n) begin
      assert (u_queue.write_pointer == u_queue.read_pointer + sq_level0[4:0]);
      assert (!u_streamer.first || (u_streamer.active && issued == 14'd0));
      assert (!sq_flush || (!u_streamer.active && !u_streamer.first && !u_streamer.s1_valid && !u_streamer.s2_valid &&
                            !u_streamer.s3_valid && !sq_push));
      assert (!queue_flush || (!u_streamer.s1_valid && !u_streamer.s2_valid && !u_streamer.s3_valid && !sq_push &&
                               !u_queue.push));
      assert (marks <= 7'd1);
      assert (marks == 7'd0 || flushing || (u_streamer.active && !u_streamer.first && issued == after_mark + 14'd1));
      assert (!held || (pending_len == sq_len && pending_nf == sq_nf && pending_nff == sq_nff && pending_pkf == sq_pkf));
      assert (!held || (len_before == sq_len && nf_before == sq_nf && nff_before == sq_nff && pkf_before == sq_pkf));
      assert (mark_before == mark_push);
    end
  end
`endif

endmodule
