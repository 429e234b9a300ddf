// Sign buffer read timing proof

module fpv_sign_read_proof (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [31:0] sts_data,
  input  wire        sts_valid,
  input  wire        enable,
  input  wire        flush,
  input  wire [6:0]  seg_len,
  input  wire [6:0]  str_len,
  input  wire [2:0]  str_nf_log2,
  input  wire [7:0]  str_nf_factor,
  input  wire [7:0]  str_peak_fraction,
  input  wire [5:0]  sq_level0,
  input  wire [5:0]  sq_level1,
  input  wire [5:0]  sq_level2,
  input  wire [5:0]  sq_level3
);

  wire        sts_ready;
  wire        open_round;
  wire [15:0] round_next;
  wire [1:0]  buf_ready;
  wire [1:0]  buf_tag0;
  wire [1:0]  buf_tag1;
  wire [1:0]  full_count;
  wire [1:0]  buf_free;
  wire [1:0]  str_tag;
  wire [1:0]  rd_en;
  wire [8:0]  rd_addr;
  wire [31:0] rd_data0;
  wire [31:0] rd_data1;
  wire        sq_push;
  wire        sq_sign;
  wire        sq_mark;
  wire [1:0]  sq_tag;
  wire [5:0]  sq_len;
  wire [2:0]  sq_nf;
  wire [7:0]  sq_nff;
  wire [7:0]  sq_pkf;
  wire        sq_flush;

  // Sign path as the top connects it, every other input free in every cycle
  fpv_sign_intake u_intake (
    .clk        (clk),
    .rst_n      (rst_n),
    .sts_data   (sts_data),
    .sts_valid  (sts_valid),
    .sts_ready  (sts_ready),
    .enable     (enable),
    .flush      (flush),
    .seg_len    (seg_len),
    .open_round (open_round),
    .round_next (round_next),
    .buf_ready  (buf_ready),
    .buf_tag0   (buf_tag0),
    .buf_tag1   (buf_tag1),
    .full_count (full_count),
    .buf_free   (buf_free),
    .rd_en      (rd_en),
    .rd_addr    (rd_addr),
    .rd_data0   (rd_data0),
    .rd_data1   (rd_data1)
  );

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

  // Accesses at the macro pins, the word each read returns, and the capture registers
  wire [1:0] access = {u_intake.u_sign_buf1.u_macro.access, u_intake.u_sign_buf0.u_macro.access};
  wire [1:0] read = {u_intake.u_sign_buf1.u_macro.read, u_intake.u_sign_buf0.u_macro.read};
  wire [31:0] returned0 = u_intake.u_sign_buf0.u_macro.fresh;
  wire [31:0] returned1 = u_intake.u_sign_buf1.u_macro.fresh;
  wire [1:0] capture = u_streamer.read_capture;
  wire [31:0] captured0 = u_streamer.capture0;
  wire [31:0] captured1 = u_streamer.capture1;

  // Record the last two cycles of each buffer and the word of its last read
  reg [1:0]  read_before = 2'b00;
  reg [1:0]  read_twice_before = 2'b00;
  reg [1:0]  access_before = 2'b00;
  reg [1:0]  capture_before = 2'b00;
  reg [31:0] read_word0;
  reg [31:0] read_word1;
  reg [31:0] expected0;
  reg [31:0] expected1;

  always @(posedge clk) begin
    read_before       <= read;
    read_twice_before <= read_before;
    access_before     <= access;
    capture_before    <= capture;
    if (read[0]) begin
      read_word0 <= returned0;
    end
    if (read[1]) begin
      read_word1 <= returned1;
    end
    if (capture[0]) begin
      expected0 <= read_word0;
    end
    if (capture[1]) begin
      expected1 <= read_word1;
    end
  end

  always @(*) begin
    if (!first_cycle) begin
      // Every read that the streamer asks for reaches its macro as a read
      assert (!rd_en[0] || read[0]);
      assert (!rd_en[1] || read[1]);

      // No access to a buffer on the edge after its read
      assert (!read_before[0] || !access[0]);
      assert (!read_before[1] || !access[1]);

      // A capture only on the second edge after a read, with no access on the edge between
      assert (!capture[0] || (read_twice_before[0] && !access_before[0]));
      assert (!capture[1] || (read_twice_before[1] && !access_before[1]));

      // The captured word is the one the read returned
      assert (!capture_before[0] || captured0 == expected0);
      assert (!capture_before[1] || captured1 == expected1);
    end
  end

endmodule
