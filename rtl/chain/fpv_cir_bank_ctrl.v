// CIR bank control

module fpv_cir_bank_ctrl #(
  parameter TAPS = 128
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        dump_valid,
  input  wire        dump_first,
  input  wire [5:0]  dump_index,
  input  wire [63:0] head_word,
  input  wire [1:0]  segment,
  output reg         write_valid,
  output reg  [5:0]  write_index,
  output reg  [63:0] write_data,
  input  wire        search_req,
  input  wire [5:0]  search_addr,
  output wire [63:0] search_data,
  input  wire        round_done,
  input  wire        rb_req,
  input  wire [8:0]  rb_addr,
  output reg         rb_valid,
  output reg  [31:0] rb_data,
  output reg  [2:0]  rb_round
);

  reg         current_bank;
  reg         readback_bank;

  // Write register between the array head and both banks
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_index <= 6'd0;
    end else begin
      write_valid <= dump_valid;
      write_index <= dump_index;
    end
  end

  always @(posedge clk) begin
    write_data <= head_word;
  end

  // Pick the bank of the round at each segment dump, never the readback bank, and count the
  // rounds completed
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_bank <= 1'b1;
      readback_bank <= 1'b0;
      rb_round <= 3'd0;
    end else begin
      if (dump_first) begin
        current_bank <= ~readback_bank;
      end
      if (round_done) begin
        readback_bank <= current_bank;
        rb_round[2] <= 1'b1;
        rb_round[1:0] <= rb_round[1:0] + 2'd1;
      end
    end
  end

  // Hold a readback request until its bank is free
  reg         rb_pending;
  reg  [8:0]  rb_address;
  reg         rb_read_bank;
  reg         rb_reading;
  reg         rb_captured;

  wire        round_access = write_valid | search_req;
  wire [7:0]  round_word = write_valid ? {segment, write_index} : {segment, search_addr};
  wire        rb_blocked = round_access & (current_bank == readback_bank);
  wire        rb_issue = rb_pending & ~rb_blocked;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rb_pending <= 1'b0;
      rb_address <= 9'd0;
      rb_read_bank <= 1'b0;
      rb_reading <= 1'b0;
      rb_captured <= 1'b0;
    end else begin
      if (rb_req) begin
        rb_pending <= 1'b1;
        rb_address <= rb_addr;
      end else if (rb_issue) begin
        rb_pending <= 1'b0;
      end
      if (rb_issue) begin
        rb_read_bank <= readback_bank;
      end
      rb_reading <= rb_issue;
      rb_captured <= rb_reading;
    end
  end

  // Bank ports: the round's writes and search reads first
  wire        bank0_round = round_access & ~current_bank;
  wire        bank1_round = round_access & current_bank;
  wire        bank0_rb = rb_issue & ~readback_bank;
  wire        bank1_rb = rb_issue & readback_bank;
  wire [7:0]  rb_word = {rb_address[8:7], rb_address[6:1]};
  wire [63:0] bank0_rdata;
  wire [63:0] bank1_rdata;

  fpv_sram_256x64 u_bank0 (
    .clk   (clk),
    .en    (bank0_round | bank0_rb),
    .write (bank0_round & write_valid),
    .addr  (bank0_round ? round_word : rb_word),
    .wdata (write_data),
    .rdata (bank0_rdata)
  );

  fpv_sram_256x64 u_bank1 (
    .clk   (clk),
    .en    (bank1_round | bank1_rb),
    .write (bank1_round & write_valid),
    .addr  (bank1_round ? round_word : rb_word),
    .wdata (write_data),
    .rdata (bank1_rdata)
  );

  // Capture every read at the macro outputs
  reg  [63:0] bank0_capture;
  reg  [63:0] bank1_capture;

  always @(posedge clk) begin
    bank0_capture <= bank0_rdata;
    bank1_capture <= bank1_rdata;
  end

  assign search_data = current_bank ? bank1_capture : bank0_capture;

  // Answer the readback with one tap, zero beyond the window
  wire [63:0] rb_word_data = rb_read_bank ? bank1_capture : bank0_capture;
  wire [31:0] rb_tap_data = rb_address[0] ? rb_word_data[63:32] : rb_word_data[31:0];
  wire        rb_in_window = {25'd0, rb_address[6:0]} < TAPS;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rb_valid <= 1'b0;
      rb_data <= 32'd0;
    end else begin
      rb_valid <= rb_captured;
      if (rb_captured) begin
        rb_data <= rb_in_window ? rb_tap_data : 32'd0;
      end
    end
  end

endmodule
