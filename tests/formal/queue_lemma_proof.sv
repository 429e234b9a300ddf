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

endmodule
