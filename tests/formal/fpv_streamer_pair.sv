// Sign streamer beside its mutant

module fpv_streamer_pair (
  input  wire        clk,
  input  wire        rst_core_n,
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
  input  wire [5:0]  sq_level0,
  input  wire [5:0]  sq_level1,
  input  wire [5:0]  sq_level2,
  input  wire [5:0]  sq_level3
);

  wire [1:0] buf_free [2];
  wire [1:0] str_tag [2];
  wire [1:0] rd_en [2];
  wire [8:0] rd_addr [2];
  wire       sq_push [2];
  wire       sq_sign [2];
  wire       sq_mark [2];
  wire [1:0] sq_tag [2];
  wire [5:0] sq_len [2];
  wire [2:0] sq_nf [2];
  wire [7:0] sq_nff [2];
  wire [7:0] sq_pkf [2];
  wire       sq_flush [2];

  // Start in reset, and let the reset come again at any time
  reg first = 1'b1;

  always @(posedge clk) begin
    first <= 1'b0;
  end

  always @* begin
    if (first) begin
      assume (!rst_core_n);
    end
  end

  // Release the reset as the top does, with test mode off
  wire rst_n;

  fpv_reset_sync u_rst_core (
    .clk       (clk),
    .rst_in_n  (rst_core_n),
    .test_mode (1'b0),
    .rst_out_n (rst_n)
  );

  fpv_sign_streamer u_design (
    .clk               (clk),
    .rst_n             (rst_n),
    .flush             (flush),
    .buf_ready         (buf_ready),
    .buf_tag0          (buf_tag0),
    .buf_tag1          (buf_tag1),
    .buf_free          (buf_free[0]),
    .str_tag           (str_tag[0]),
    .str_len           (str_len),
    .str_nf_log2       (str_nf_log2),
    .str_nf_factor     (str_nf_factor),
    .str_peak_fraction (str_peak_fraction),
    .rd_en             (rd_en[0]),
    .rd_addr           (rd_addr[0]),
    .rd_data0          (rd_data0),
    .rd_data1          (rd_data1),
    .sq_level0         (sq_level0),
    .sq_level1         (sq_level1),
    .sq_level2         (sq_level2),
    .sq_level3         (sq_level3),
    .sq_push           (sq_push[0]),
    .sq_sign           (sq_sign[0]),
    .sq_mark           (sq_mark[0]),
    .sq_tag            (sq_tag[0]),
    .sq_len            (sq_len[0]),
    .sq_nf             (sq_nf[0]),
    .sq_nff            (sq_nff[0]),
    .sq_pkf            (sq_pkf[0]),
    .sq_flush          (sq_flush[0])
  );

  fpv_sign_streamer_mutant u_mutant (
    .clk               (clk),
    .rst_n             (rst_n),
    .flush             (flush),
    .buf_ready         (buf_ready),
    .buf_tag0          (buf_tag0),
    .buf_tag1          (buf_tag1),
    .buf_free          (buf_free[1]),
    .str_tag           (str_tag[1]),
    .str_len           (str_len),
    .str_nf_log2       (str_nf_log2),
    .str_nf_factor     (str_nf_factor),
    .str_peak_fraction (str_peak_fraction),
    .rd_en             (rd_en[1]),
    .rd_addr           (rd_addr[1]),
    .rd_data0          (rd_data0),
    .rd_data1          (rd_data1),
    .sq_level0         (sq_level0),
    .sq_level1         (sq_level1),
    .sq_level2         (sq_level2),
    .sq_level3         (sq_level3),
    .sq_push           (sq_push[1]),
    .sq_sign           (sq_sign[1]),
    .sq_mark           (sq_mark[1]),
    .sq_tag            (sq_tag[1]),
    .sq_len            (sq_len[1]),
    .sq_nf             (sq_nf[1]),
    .sq_nff            (sq_nff[1]),
    .sq_pkf            (sq_pkf[1]),
    .sq_flush          (sq_flush[1])
  );

  // Power up the capture registers, which have no reset, alike in both copies
  always @* begin
    if (first) begin
      assume (u_mutant.capture0 == u_design.capture0);
      assume (u_mutant.capture1 == u_design.capture1);
    end
  end

  // Help the induction: every register of the two copies agrees, and s2_valid does so outside
  // the reset
  always @* begin
    if (!first) begin
      assert (u_mutant.active == u_design.active);
      assert (u_mutant.stream_buf == u_design.stream_buf);
      assert (u_mutant.first == u_design.first);
      assert (u_mutant.word == u_design.word);
      assert (u_mutant.read_word == u_design.read_word);
      assert (u_mutant.bit_index == u_design.bit_index);
      assert (u_mutant.last_word == u_design.last_word);
      assert (u_mutant.round_tag == u_design.round_tag);
      assert (u_mutant.round_len == u_design.round_len);
      assert (u_mutant.round_nf == u_design.round_nf);
      assert (u_mutant.round_nff == u_design.round_nff);
      assert (u_mutant.round_pkf == u_design.round_pkf);
      assert (u_mutant.level0 == u_design.level0);
      assert (u_mutant.level1 == u_design.level1);
      assert (u_mutant.level2 == u_design.level2);
      assert (u_mutant.level3 == u_design.level3);
      assert (u_mutant.s1_valid == u_design.s1_valid);
      assert (u_mutant.s1_buf == u_design.s1_buf);
      assert (u_mutant.s1_mark == u_design.s1_mark);
      assert (u_mutant.s1_bit == u_design.s1_bit);
      assert (u_mutant.s2_buf == u_design.s2_buf);
      assert (u_mutant.s2_mark == u_design.s2_mark);
      assert (u_mutant.s2_bit == u_design.s2_bit);
      assert (u_mutant.read_settle == u_design.read_settle);
      assert (u_mutant.read_capture == u_design.read_capture);
      assert (u_mutant.capture0 == u_design.capture0);
      assert (u_mutant.capture1 == u_design.capture1);
      assert (u_mutant.s3_valid == u_design.s3_valid);
      assert (u_mutant.s3_sign == u_design.s3_sign);
      assert (u_mutant.s3_mark == u_design.s3_mark);
      if (rst_n) begin
        assert (u_mutant.s2_valid == u_design.s2_valid);
      end
    end
  end

  // Compare every output in every cycle
  always @* begin
    if (!first) begin
      assert (buf_free[1] == buf_free[0]);
      assert (str_tag[1] == str_tag[0]);
      assert (rd_en[1] == rd_en[0]);
      assert (rd_addr[1] == rd_addr[0]);
      assert (sq_push[1] == sq_push[0]);
      assert (sq_sign[1] == sq_sign[0]);
      assert (sq_mark[1] == sq_mark[0]);
      assert (sq_tag[1] == sq_tag[0]);
      assert (sq_len[1] == sq_len[0]);
      assert (sq_nf[1] == sq_nf[0]);
      assert (sq_nff[1] == sq_nff[0]);
      assert (sq_pkf[1] == sq_pkf[0]);
      assert (sq_flush[1] == sq_flush[0]);
    end
  end

endmodule
