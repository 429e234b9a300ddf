// Sign streamer

module fpv_sign_streamer (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        flush,

  input  wire [1:0]  buf_ready,
  input  wire [1:0]  buf_tag0,
  input  wire [1:0]  buf_tag1,
  output reg  [1:0]  buf_free,

  output wire [1:0]  str_tag,
  input  wire [6:0]  str_len,
  input  wire [2:0]  str_nf_log2,
  input  wire [7:0]  str_nf_factor,
  input  wire [7:0]  str_peak_fraction,

  output wire [1:0]  rd_en,
  output wire [8:0]  rd_addr,
  input  wire [31:0] rd_data0,
  input  wire [31:0] rd_data1,

  input  wire [5:0]  sq_level0,
  input  wire [5:0]  sq_level1,
  input  wire [5:0]  sq_level2,
  input  wire [5:0]  sq_level3,

  output reg         sq_push,
  output reg         sq_sign,
  output reg         sq_mark,
  output reg  [1:0]  sq_tag,
  output reg  [5:0]  sq_len,
  output reg  [2:0]  sq_nf,
  output reg  [7:0]  sq_nff,
  output reg  [7:0]  sq_pkf,
  output reg         sq_flush
);

  reg        active;
  reg        stream_buf;
  reg        first;
  reg [8:0]  word;
  reg [8:0]  read_word;
  reg [4:0]  bit_index;
  reg [8:0]  last_word;
  reg [1:0]  round_tag;
  reg [5:0]  round_len;
  reg [2:0]  round_nf;
  reg [7:0]  round_nff;
  reg [7:0]  round_pkf;

  reg [5:0]  level0;
  reg [5:0]  level1;
  reg [5:0]  level2;
  reg [5:0]  level3;

  // Stage 1: read of the buffer
  reg        s1_valid;
  reg        s1_buf;
  reg        s1_mark;
  reg [4:0]  s1_bit;

  // Stage 2
  reg        s2_valid;
  reg        s2_buf;
  reg        s2_mark;
  reg [4:0]  s2_bit;

  // Word at the macro pins, two edges after its read
  reg [1:0]  read_settle;
  reg [1:0]  read_capture;
  reg [31:0] capture0;
  reg [31:0] capture1;

  // Stage 3: selected sign
  reg        s3_valid;
  reg        s3_sign;
  reg        s3_mark;

  // Register the chains' queue levels at the top
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level0 <= 6'd0;
      level1 <= 6'd0;
      level2 <= 6'd0;
      level3 <= 6'd0;
    end else begin
      level0 <= sq_level0;
      level1 <= sq_level1;
      level2 <= sq_level2;
      level3 <= sq_level3;
    end
  end

  // Push only while every queue has room for the signs in flight
  wire room = (level0 < 6'd24) && (level1 < 6'd24) && (level2 < 6'd24) && (level3 < 6'd24);
  wire issue = active & room & ~flush;
  wire last_sign = (bit_index == 5'd31) && (word == last_word);

  // Read each word a cycle or more ahead of its first sign, word 0 when the round is taken and
  // every later one with the last sign of the word before, so that the push round trip stays at
  // seven cycles
  wire start = ~active & buf_ready[stream_buf] & ~flush;
  wire ahead = issue & (bit_index == 5'd31) & (word != last_word);
  wire fetch = start | ahead;

  assign rd_en   = {fetch & stream_buf, fetch & ~stream_buf};
  assign rd_addr = read_word;
  assign str_tag = stream_buf ? buf_tag1 : buf_tag0;

  wire [5:0] len_minus_one = str_len[6] ? 6'd63 : str_len[5:0] - 6'd1;

  // Walk the buffers in round order
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active     <= 1'b0;
      stream_buf <= 1'b0;
      first      <= 1'b0;
      word       <= 9'd0;
      read_word  <= 9'd0;
      bit_index  <= 5'd0;
      last_word  <= 9'd0;
      round_tag  <= 2'd0;
      round_len  <= 6'd0;
      round_nf   <= 3'd0;
      round_nff  <= 8'd0;
      round_pkf  <= 8'd0;
      buf_free   <= 2'd0;
    end else if (flush) begin
      active     <= 1'b0;
      stream_buf <= 1'b0;
      first      <= 1'b0;
      word       <= 9'd0;
      read_word  <= 9'd0;
      bit_index  <= 5'd0;
      buf_free   <= 2'd0;
    end else begin
      buf_free <= 2'd0;

      // Take the next full buffer with its round parameters
      if (start) begin
        active    <= 1'b1;
        first     <= 1'b1;
        word      <= 9'd0;
        read_word <= 9'd1;
        bit_index <= 5'd0;
        last_word <= {len_minus_one, 3'b111};
        round_tag <= str_tag;
        round_len <= len_minus_one;
        round_nf  <= str_nf_log2;
        round_nff <= str_nf_factor;
        round_pkf <= str_peak_fraction;
      end

      // Advance one sign
      if (issue) begin
        first     <= 1'b0;
        bit_index <= bit_index + 5'd1;
        if (bit_index == 5'd31) begin
          word <= word + 9'd1;
        end
        if (ahead) begin
          read_word <= read_word + 9'd1;
        end
        if (last_sign) begin
          active     <= 1'b0;
          stream_buf <= ~stream_buf;
          read_word  <= 9'd0;
          if (stream_buf) begin
            buf_free <= 2'b10;
          end else begin
            buf_free <= 2'b01;
          end
        end
      end
    end
  end

  // Stage 1
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_buf   <= 1'b0;
      s1_mark  <= 1'b0;
      s1_bit   <= 5'd0;
    end else begin
      s1_valid <= issue;
      s1_buf   <= stream_buf;
      s1_mark  <= first;
      s1_bit   <= bit_index;
    end
  end

  // Stage 2
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_buf   <= 1'b0;
      s2_mark  <= 1'b0;
      s2_bit   <= 5'd0;
    end else begin
      s2_valid <= s1_valid & ~flush;
      s2_buf   <= s1_buf;
      s2_mark  <= s1_mark;
      s2_bit   <= s1_bit;
    end
  end

  // Time the capture of each read
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_settle  <= 2'd0;
      read_capture <= 2'd0;
    end else begin
      read_settle  <= rd_en;
      read_capture <= read_settle;
    end
  end

  // Load two edges after the read, because the macro's clock to output at the slow corner is
  // longer than the core period. The buffer is not accessed on the edge between, and the
  // constraints give this path a multicycle of two.
  always @(posedge clk) begin
    if (read_capture[0]) begin
      capture0 <= rd_data0;
    end
    if (read_capture[1]) begin
      capture1 <= rd_data1;
    end
  end

  // Stage 3, bit select
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s3_sign  <= 1'b0;
      s3_mark  <= 1'b0;
    end else begin
      s3_valid <= s2_valid & ~flush;
      s3_mark  <= s2_mark;
      if (s2_valid && s2_buf) begin
        s3_sign <= capture1[s2_bit];
      end else if (s2_valid) begin
        s3_sign <= capture0[s2_bit];
      end
    end
  end

  // Spine register, one copy for all four chains
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sq_push  <= 1'b0;
      sq_sign  <= 1'b0;
      sq_mark  <= 1'b0;
      sq_tag   <= 2'd0;
      sq_len   <= 6'd0;
      sq_nf    <= 3'd0;
      sq_nff   <= 8'd0;
      sq_pkf   <= 8'd0;
      sq_flush <= 1'b0;
    end else begin
      sq_push  <= s3_valid & ~flush;
      if (s3_valid) begin
        sq_sign <= s3_sign;
      end
      sq_mark  <= s3_valid & s3_mark & ~flush;
      sq_flush <= flush;
      if (s3_valid && s3_mark) begin
        sq_tag <= round_tag;
        sq_len <= round_len;
        sq_nf  <= round_nf;
        sq_nff <= round_nff;
        sq_pkf <= round_pkf;
      end
    end
  end

endmodule
