// Sample FIFO

module fpv_sample_fifo (
  input  wire        clk_rx,
  input  wire        clk_core,
  input  wire        rst_rx_n,
  input  wire        rst_core_n,
  input  wire        core_reset_n,
  input  wire        test_mode,
  input  wire [47:0] rx_data,
  input  wire        rx_valid,
  input  wire        rx_sts_start,
  output wire        word_valid,
  output reg  [47:0] word_data,
  output reg         word_sts_start,
  output reg         word_gap,
  output reg         word_ovf,
  output wire        read_side_up
);

  // Either reset clears the write side at once
  wire combined_reset_n = rst_rx_n & rst_core_n;
  wire write_reset_n;

  fpv_reset_sync u_write_reset (
    .clk       (clk_rx),
    .rst_in_n  (combined_reset_n),
    .test_mode (test_mode),
    .rst_out_n (write_reset_n)
  );

  // Clear the read side on a sample reset at a core edge, so that no core register that the
  // sample reset keeps sees its assertion between edges. The core reset still clears it at once.
  fpv_sync_bit u_read_reset (
    .clk   (clk_core),
    .rst_n (core_reset_n),
    .d     (rst_rx_n),
    .q     (read_side_up)
  );

  // Entries, written in the receive domain
  reg  [47:0] entry_data [0:7];
  reg  [7:0]  entry_sts_start;
  reg  [7:0]  entry_gap;
  reg  [7:0]  entry_ovf;

  reg  [3:0]  write_binary;
  reg  [3:0]  write_gray;
  reg  [3:0]  read_binary;
  reg  [3:0]  read_gray;
  wire [3:0]  read_gray_synced;
  wire [3:0]  write_gray_synced;
  reg         word_held;

  reg         written_once;
  reg         gap_pending;
  reg         ovf_pending;

  // Carry the pointers across in Gray code
  genvar bit_index;
  generate
    for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) begin : g_pointer_sync
      fpv_sync_bit u_read_to_write (
        .clk   (clk_rx),
        .rst_n (write_reset_n),
        .d     (read_gray[bit_index]),
        .q     (read_gray_synced[bit_index])
      );

      fpv_sync_bit u_write_to_read (
        .clk   (clk_core),
        .rst_n (core_reset_n),
        .d     (write_gray[bit_index]),
        .q     (write_gray_synced[bit_index])
      );
    end
  endgenerate

  // Write no entry in reset, because the read side may take slot 0 until its own clear
  wire        full = write_gray == {~read_gray_synced[3:2], read_gray_synced[1:0]};
  wire        write_enable = rx_valid & ~full & write_reset_n;
  wire [3:0]  write_binary_next = write_binary + 4'd1;
  wire [2:0]  write_slot = write_binary[2:0];

  always @(posedge clk_rx or negedge write_reset_n) begin
    if (!write_reset_n) begin
      write_binary <= 4'd0;
      write_gray <= 4'd0;
    end else if (write_enable) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ {1'b0, write_binary_next[3:1]};
    end
  end

  // Flag the next written word after an idle cycle or a dropped word
  always @(posedge clk_rx or negedge write_reset_n) begin
    if (!write_reset_n) begin
      written_once <= 1'b0;
      gap_pending <= 1'b0;
      ovf_pending <= 1'b0;
    end else begin
      if (write_enable) begin
        written_once <= 1'b1;
        gap_pending <= 1'b0;
        ovf_pending <= 1'b0;
      end else begin
        if (!rx_valid & written_once) begin
          gap_pending <= 1'b1;
        end
        if (rx_valid & full) begin
          ovf_pending <= 1'b1;
        end
      end
    end
  end

  // Store the entry. Its flags have no reset, like its word, so that a sample reset does not change
  // an entry that the read side may still take.
  always @(posedge clk_rx) begin
    if (write_enable) begin
      entry_data[write_slot] <= rx_data;
      entry_sts_start[write_slot] <= rx_sts_start;
      entry_gap[write_slot] <= gap_pending;
      entry_ovf[write_slot] <= ovf_pending;
    end
  end

  // Read side pops whenever a word is held
  wire        empty = read_gray == write_gray_synced;
  wire [3:0]  read_binary_next = read_binary + 4'd1;
  wire [2:0]  read_slot = read_binary[2:0];

  always @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      read_binary <= 4'd0;
      read_gray <= 4'd0;
      word_held <= 1'b0;
      word_sts_start <= 1'b0;
      word_gap <= 1'b0;
      word_ovf <= 1'b0;
    end else if (!read_side_up) begin
      read_binary <= 4'd0;
      read_gray <= 4'd0;
      word_held <= 1'b0;
      word_sts_start <= 1'b0;
      word_gap <= 1'b0;
      word_ovf <= 1'b0;
    end else begin
      word_held <= ~empty;
      if (!empty) begin
        read_binary <= read_binary_next;
        read_gray <= read_binary_next ^ {1'b0, read_binary_next[3:1]};
        word_sts_start <= entry_sts_start[read_slot];
        word_gap <= entry_gap[read_slot];
        word_ovf <= entry_ovf[read_slot];
      end
    end
  end

  always @(posedge clk_core) begin
    if (!empty) begin
      word_data <= entry_data[read_slot];
    end
  end

  // Hide the word taken in the cycle before the clear. A sample reset clears the write pointer at
  // once, and its synchronizer may show the fall one edge before read_side_up falls.
  assign word_valid = word_held & read_side_up;

endmodule
