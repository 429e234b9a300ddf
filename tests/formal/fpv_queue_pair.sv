// Sign queue beside its mutant

module fpv_queue_pair (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       sq_push,
  input  wire       sq_sign,
  input  wire       sq_mark,
  input  wire [1:0] sq_tag,
  input  wire [5:0] sq_len,
  input  wire [2:0] sq_nf,
  input  wire [7:0] sq_nff,
  input  wire [7:0] sq_pkf,
  input  wire       sq_flush,
  input  wire       pop
);

  wire [5:0] level [2];
  wire       head_valid [2];
  wire       head_sign [2];
  wire       head_mark [2];
  wire [1:0] head_tag [2];
  wire [5:0] pending_len [2];
  wire [2:0] pending_nf [2];
  wire [7:0] pending_nff [2];
  wire [7:0] pending_pkf [2];
  wire       flush [2];
  wire       overflow [2];

  // Start in reset, and let the reset come again at any time
  reg first = 1'b1;

  always @(posedge clk) begin
    first <= 1'b0;
  end

  always @* begin
    if (first) begin
      assume (!rst_n);
    end
  end

  fpv_sign_queue u_design (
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
    .sq_level    (level[0]),
    .pop         (pop),
    .head_valid  (head_valid[0]),
    .head_sign   (head_sign[0]),
    .head_mark   (head_mark[0]),
    .head_tag    (head_tag[0]),
    .pending_len (pending_len[0]),
    .pending_nf  (pending_nf[0]),
    .pending_nff (pending_nff[0]),
    .pending_pkf (pending_pkf[0]),
    .flush       (flush[0]),
    .overflow    (overflow[0])
  );

  fpv_sign_queue_mutant u_mutant (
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
    .sq_level    (level[1]),
    .pop         (pop),
    .head_valid  (head_valid[1]),
    .head_sign   (head_sign[1]),
    .head_mark   (head_mark[1]),
    .head_tag    (head_tag[1]),
    .pending_len (pending_len[1]),
    .pending_nf  (pending_nf[1]),
    .pending_nff (pending_nff[1]),
    .pending_pkf (pending_pkf[1]),
    .flush       (flush[1]),
    .overflow    (overflow[1])
  );

  // Note whether a mark has been pushed since the reset, after which both copies load alike
  reg marked = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      marked <= 1'b0;
    end else if (sq_push && sq_mark) begin
      marked <= 1'b1;
    end
  end

  wire marked_now = rst_n & marked;

  // Help the induction with the queue's own bookkeeping: the level counts the entries from the
  // read pointer to the write pointer, and no entry in that window holds a mark until a mark has
  // been pushed since the reset
  wire [5:0] level_now = u_design.sq_level;
  wire [4:0] read_now = u_design.read_pointer;
  wire [4:0] write_now = u_design.write_pointer;

  always @* begin
    if (!first) begin
      assert (level_now <= 6'd32);
      assert (write_now == read_now + level_now[4:0]);
      if (!marked_now) begin
        assert (!(u_design.push && u_design.push_mark));
      end
    end
  end

  genvar index;
  generate
    for (index = 0; index < 32; index = index + 1) begin : g_window
      wire [4:0] offset = index[4:0] - read_now;

      always @* begin
        if (!first && !marked_now && ({1'b0, offset} < level_now)) begin
          assert (!u_design.entries[index][2]);
        end
      end
    end
  endgenerate

  // Compare pending_nf where the round timeline takes it, at the start of a round with a mark at
  // the head of the queue. The other outputs are proved equal on their own.
  always @* begin
    if (!first) begin
      if (marked_now) begin
        assert (pending_nf[1] == pending_nf[0]);
      end
      if (head_valid[0] && head_mark[0]) begin
        assert (marked_now);
        assert (pending_nf[1] == pending_nf[0]);
      end
    end
  end

endmodule
