// Sign intake and buffers

module fpv_sign_intake (
  input  wire        clk,
  input  wire        rst_n,

  input  wire [31:0] sts_data,
  input  wire        sts_valid,
  output reg         sts_ready,

  input  wire        enable,
  input  wire        flush,
  input  wire [6:0]  seg_len,

  output wire        open_round,
  output reg  [15:0] round_next,

  output reg  [1:0]  buf_ready,
  output reg  [1:0]  buf_tag0,
  output reg  [1:0]  buf_tag1,
  output wire [1:0]  full_count,
  input  wire [1:0]  buf_free,

  input  wire [1:0]  rd_en,
  input  wire [8:0]  rd_addr,
  output wire [31:0] rd_data0,
  output wire [31:0] rd_data1
);

  reg        filling;
  reg        fill_buf;
  reg [8:0]  word_count;
  reg [8:0]  last_word;
  reg [1:0]  held;
  reg        opened;

  reg        write_valid;
  reg        write_buf;
  reg        write_last;
  reg [8:0]  write_addr;
  reg [31:0] write_data;

  wire transfer = sts_valid & sts_ready;
  wire [5:0] len_minus_one = seg_len[6] ? 6'd63 : seg_len[5:0] - 6'd1;

  // The first word of a round never ends it, and a stale limit is never 1, so the second
  // word may arrive before the limit of the round is loaded
  wire [1:0] held_kept = held & ~buf_free;
  wire at_limit   = filling & (word_count == last_word);
  wire round_full = transfer & at_limit;

  // Next state of the buffer slots
  reg [1:0] held_next;
  reg       filling_next;
  reg       fill_buf_next;

  always @(*) begin
    held_next     = held_kept;
    filling_next  = filling;
    fill_buf_next = fill_buf;
    if (transfer) begin
      filling_next = 1'b1;
    end
    if (round_full) begin
      held_next[fill_buf] = 1'b1;
      filling_next        = 1'b0;
      fill_buf_next       = ~fill_buf;
    end
  end

  // Work out sts_ready for both outcomes of this cycle, so that sts_valid only picks one
  wire open_idle  = filling | ~held_kept[fill_buf];
  wire open_taken = ~at_limit | ~held_kept[~fill_buf];
  wire slot_open  = transfer ? open_taken : open_idle;

  // Open the round in the cycle after its first word, taking every round parameter from the
  // registers at that edge; a word taken in the cycle of a flush is dropped
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      opened <= 1'b0;
    end else begin
      opened <= transfer & ~filling & ~flush;
    end
  end

  assign open_round = opened;

  // Intake state
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sts_ready  <= 1'b0;
      filling    <= 1'b0;
      fill_buf   <= 1'b0;
      word_count <= 9'd0;
      last_word  <= 9'd0;
      held       <= 2'd0;
      round_next <= 16'd0;
      buf_tag0   <= 2'd0;
      buf_tag1   <= 2'd0;
    end else if (flush) begin
      sts_ready  <= 1'b0;
      filling    <= 1'b0;
      fill_buf   <= 1'b0;
      word_count <= 9'd0;
      held       <= 2'd0;
      if (opened) begin
        round_next <= round_next + 16'd1;
      end
    end else begin
      sts_ready <= enable & slot_open;
      filling   <= filling_next;
      fill_buf  <= fill_buf_next;
      held      <= held_next;

      if (opened) begin
        last_word  <= {len_minus_one, 3'b111};
        round_next <= round_next + 16'd1;
        if (fill_buf) begin
          buf_tag1 <= round_next[1:0];
        end else begin
          buf_tag0 <= round_next[1:0];
        end
      end

      if (round_full) begin
        word_count <= 9'd0;
      end else if (transfer) begin
        word_count <= word_count + 9'd1;
      end
    end
  end

  // Write stage in front of the macros
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_buf   <= 1'b0;
      write_last  <= 1'b0;
      write_addr  <= 9'd0;
    end else begin
      write_valid <= transfer & ~flush;
      write_buf   <= fill_buf;
      write_last  <= round_full;
      write_addr  <= word_count;
    end
  end

  // Load on sts_valid alone, a word not taken is offered again and a pending write has
  // already reached the macro
  always @(posedge clk) begin
    if (sts_valid) begin
      write_data <= sts_data;
    end
  end

  // A buffer becomes readable once its last word is in the macro
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buf_ready <= 2'd0;
    end else if (flush) begin
      buf_ready <= 2'd0;
    end else begin
      buf_ready <= buf_ready & ~buf_free;
      if (write_valid && write_last) begin
        buf_ready[write_buf] <= 1'b1;
      end
    end
  end

  assign full_count = {1'b0, held[0]} + {1'b0, held[1]};

  // Buffer ports, intake writes and streamer reads never meet on one buffer
  wire write0 = write_valid & ~write_buf;
  wire write1 = write_valid & write_buf;

  fpv_sram_512x32 u_sign_buf0 (
    .clk   (clk),
    .en    (write0 | rd_en[0]),
    .write (write0),
    .addr  (write0 ? write_addr : rd_addr),
    .wdata (write_data),
    .rdata (rd_data0)
  );

  fpv_sram_512x32 u_sign_buf1 (
    .clk   (clk),
    .en    (write1 | rd_en[1]),
    .write (write1),
    .addr  (write1 ? write_addr : rd_addr),
    .wdata (write_data),
    .rdata (rd_data1)
  );

endmodule
