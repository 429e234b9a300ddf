// Sign queue

module fpv_sign_queue (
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
  output reg  [5:0] sq_level,
  input  wire       pop,
  output wire       head_valid,
  output wire       head_sign,
  output wire       head_mark,
  output wire [1:0] head_tag,
  output reg  [5:0] pending_len,
  output reg  [2:0] pending_nf,
  output reg  [7:0] pending_nff,
  output reg  [7:0] pending_pkf,
  output reg        flush,
  output reg        overflow
);

  // Input registers at the partition edge
  reg        push;
  reg        push_sign;
  reg        push_mark;
  reg  [1:0] push_tag;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push <= 1'b0;
      push_sign <= 1'b0;
      push_mark <= 1'b0;
      push_tag <= 2'd0;
      flush <= 1'b0;
    end else begin
      push <= sq_push;
      push_sign <= sq_sign;
      push_mark <= sq_mark;
      push_tag <= sq_tag;
      flush <= sq_flush;
    end
  end

  // Keep the parameters of the last mark; a queue never holds two marks
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_len <= 6'd0;
      pending_nf <= 3'd0;
      pending_nff <= 8'd0;
      pending_pkf <= 8'd0;
    end else if (sq_push & sq_mark) begin
      pending_len <= sq_len;
      pending_nf <= sq_nf;
      pending_nff <= sq_nff;
      pending_pkf <= sq_pkf;
    end
  end

  // Entries {sign, mark, tag}
  reg  [3:0] entries [0:31];
  reg  [4:0] write_pointer;
  reg  [4:0] read_pointer;

  wire       full = sq_level[5];
  wire       accept = push & (~full | pop);
  wire       take = pop & head_valid;
  wire [3:0] head = entries[read_pointer];

  always @(posedge clk) begin
    if (accept) begin
      entries[write_pointer] <= {push_sign, push_mark, push_tag};
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 5'd0;
      read_pointer <= 5'd0;
      sq_level <= 6'd0;
      overflow <= 1'b0;
    end else begin
      overflow <= push & ~accept & ~flush;
      if (flush) begin
        write_pointer <= 5'd0;
        read_pointer <= 5'd0;
        sq_level <= 6'd0;
      end else begin
        if (accept) begin
          write_pointer <= write_pointer + 5'd1;
        end
        if (take) begin
          read_pointer <= read_pointer + 5'd1;
        end
        if (accept & ~take) begin
          sq_level <= sq_level + 6'd1;
        end else if (take & ~accept) begin
          sq_level <= sq_level - 6'd1;
        end
      end
    end
  end

  assign head_valid = sq_level != 6'd0;
  assign head_sign = head[3];
  assign head_mark = head[2];
  assign head_tag = head[1:0];

endmodule
