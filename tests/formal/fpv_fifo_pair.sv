// Sample FIFO beside its mutant

module fpv_fifo_pair (
  input  wire        clk_rx,
  input  wire        clk_core,
  input  wire        rst_rx_n,
  input  wire        rst_core_n,
  input  wire [47:0] rx_data,
  input  wire        rx_valid,
  input  wire        rx_sts_start
);

  wire        word_valid [2];
  wire [47:0] word_data [2];
  wire        word_sts_start [2];
  wire        word_gap [2];
  wire        word_ovf [2];
  wire        read_side_up [2];

  // Start with both domains in reset, and let either reset come again at any time. Allow at
  // most two receive edges between two core edges. The specification's clocks (124.8 and
  // 128 MHz) give at most one.
  wire       first;
  wire [1:0] rx_edges;

  fpv_fifo_steps u_steps (
    .clk_rx   (clk_rx),
    .clk_core (clk_core),
    .first    (first),
    .rx_edges (rx_edges)
  );

  always @* begin
    if (first) begin
      assume (!rst_rx_n);
      assume (!rst_core_n);
    end
  end

  // Take the core reset through the partition's own synchronizer, since the read side's pointer
  // synchronizers clear on it alone
  wire core_reset_n;

  fpv_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (1'b0),
    .rst_out_n (core_reset_n)
  );

  fpv_sample_fifo u_design (
    .clk_rx         (clk_rx),
    .clk_core       (clk_core),
    .rst_rx_n       (rst_rx_n),
    .rst_core_n     (rst_core_n),
    .core_reset_n   (core_reset_n),
    .test_mode      (1'b0),
    .rx_data        (rx_data),
    .rx_valid       (rx_valid),
    .rx_sts_start   (rx_sts_start),
    .word_valid     (word_valid[0]),
    .word_data      (word_data[0]),
    .word_sts_start (word_sts_start[0]),
    .word_gap       (word_gap[0]),
    .word_ovf       (word_ovf[0]),
    .read_side_up   (read_side_up[0])
  );

  fpv_sample_fifo_mutant u_mutant (
    .clk_rx         (clk_rx),
    .clk_core       (clk_core),
    .rst_rx_n       (rst_rx_n),
    .rst_core_n     (rst_core_n),
    .core_reset_n   (core_reset_n),
    .test_mode      (1'b0),
    .rx_data        (rx_data),
    .rx_valid       (rx_valid),
    .rx_sts_start   (rx_sts_start),
    .word_valid     (word_valid[1]),
    .word_data      (word_data[1]),
    .word_sts_start (word_sts_start[1]),
    .word_gap       (word_gap[1]),
    .word_ovf       (word_ovf[1]),
    .read_side_up   (read_side_up[1])
  );

  // Power up the entries and the word register, which have no reset, alike in both copies
  always @* begin
    if (first) begin
      assume (u_mutant.entry_sts_start == u_design.entry_sts_start);
      assume (u_mutant.entry_gap == u_design.entry_gap);
      assume (u_mutant.entry_ovf == u_design.entry_ovf);
      assume (u_mutant.entry_data[0] == u_design.entry_data[0]);
      assume (u_mutant.entry_data[1] == u_design.entry_data[1]);
      assume (u_mutant.entry_data[2] == u_design.entry_data[2]);
      assume (u_mutant.entry_data[3] == u_design.entry_data[3]);
      assume (u_mutant.entry_data[4] == u_design.entry_data[4]);
      assume (u_mutant.entry_data[5] == u_design.entry_data[5]);
      assume (u_mutant.entry_data[6] == u_design.entry_data[6]);
      assume (u_mutant.entry_data[7] == u_design.entry_data[7]);
      assume (u_mutant.word_data == u_design.word_data);
    end
  end

  // Help the induction. The write side's progress since the last core reset, in receive edges,
  // is bounded by the edges that the core reset's synchronizer allows, so Gray bit 2 stays 0 while
  // the read side's pointer synchronizers are in reset.
  wire       core_stage1 = u_core_reset.stage1;
  wire       core_stage2 = u_core_reset.stage2;
  wire       write_stage1 = u_design.u_write_reset.stage1;
  wire       write_stage2 = u_design.u_write_reset.stage2;
  wire [3:0] write_count = u_design.write_binary;
  wire [4:0] progress = {4'd0, write_stage1} + {4'd0, write_stage2} + {1'b0, write_count};
  wire       mutant_stage1 = u_mutant.g_pointer_sync[2].g_bit2.stage1;
  wire       design_stage1 = u_design.g_pointer_sync[2].u_write_to_read.stage1;

  always @* begin
    if (!first) begin
      assert (u_mutant.u_write_reset.stage1 == u_design.u_write_reset.stage1);
      assert (u_mutant.u_write_reset.stage2 == u_design.u_write_reset.stage2);
      assert (u_mutant.u_read_reset.stage1 == u_design.u_read_reset.stage1);
      assert (u_mutant.u_read_reset.stage2 == u_design.u_read_reset.stage2);
      assert (u_mutant.entry_sts_start == u_design.entry_sts_start);
      assert (u_mutant.entry_gap == u_design.entry_gap);
      assert (u_mutant.entry_ovf == u_design.entry_ovf);
      assert (u_mutant.write_binary == u_design.write_binary);
      assert (u_mutant.write_gray == u_design.write_gray);
      assert (u_mutant.read_binary == u_design.read_binary);
      assert (u_mutant.read_gray == u_design.read_gray);
      assert (u_mutant.written_once == u_design.written_once);
      assert (u_mutant.gap_pending == u_design.gap_pending);
      assert (u_mutant.ovf_pending == u_design.ovf_pending);
      assert (u_mutant.word_valid == u_design.word_valid);
      assert (u_mutant.word_sts_start == u_design.word_sts_start);
      assert (u_mutant.word_gap == u_design.word_gap);
      assert (u_mutant.word_ovf == u_design.word_ovf);
      assert (u_mutant.word_data == u_design.word_data);
      assert (u_mutant.word_held == u_design.word_held);
      assert (u_mutant.entry_data[0] == u_design.entry_data[0]);
      assert (u_mutant.entry_data[1] == u_design.entry_data[1]);
      assert (u_mutant.entry_data[2] == u_design.entry_data[2]);
      assert (u_mutant.entry_data[3] == u_design.entry_data[3]);
      assert (u_mutant.entry_data[4] == u_design.entry_data[4]);
      assert (u_mutant.entry_data[5] == u_design.entry_data[5]);
      assert (u_mutant.entry_data[6] == u_design.entry_data[6]);
      assert (u_mutant.entry_data[7] == u_design.entry_data[7]);
      assert (u_mutant.g_pointer_sync[0].u_read_to_write.stage1 == u_design.g_pointer_sync[0].u_read_to_write.stage1);
      assert (u_mutant.g_pointer_sync[0].u_read_to_write.stage2 == u_design.g_pointer_sync[0].u_read_to_write.stage2);
      assert (u_mutant.g_pointer_sync[0].g_synced.u_write_to_read.stage1 == u_design.g_pointer_sync[0].u_write_to_read.stage1);
      assert (u_mutant.g_pointer_sync[0].g_synced.u_write_to_read.stage2 == u_design.g_pointer_sync[0].u_write_to_read.stage2);
      assert (u_mutant.g_pointer_sync[1].u_read_to_write.stage1 == u_design.g_pointer_sync[1].u_read_to_write.stage1);
      assert (u_mutant.g_pointer_sync[1].u_read_to_write.stage2 == u_design.g_pointer_sync[1].u_read_to_write.stage2);
      assert (u_mutant.g_pointer_sync[1].g_synced.u_write_to_read.stage1 == u_design.g_pointer_sync[1].u_write_to_read.stage1);
      assert (u_mutant.g_pointer_sync[1].g_synced.u_write_to_read.stage2 == u_design.g_pointer_sync[1].u_write_to_read.stage2);
      assert (u_mutant.g_pointer_sync[2].u_read_to_write.stage1 == u_design.g_pointer_sync[2].u_read_to_write.stage1);
      assert (u_mutant.g_pointer_sync[2].u_read_to_write.stage2 == u_design.g_pointer_sync[2].u_read_to_write.stage2);
      assert (u_mutant.g_pointer_sync[3].u_read_to_write.stage1 == u_design.g_pointer_sync[3].u_read_to_write.stage1);
      assert (u_mutant.g_pointer_sync[3].u_read_to_write.stage2 == u_design.g_pointer_sync[3].u_read_to_write.stage2);
      assert (u_mutant.g_pointer_sync[3].g_synced.u_write_to_read.stage1 == u_design.g_pointer_sync[3].u_write_to_read.stage1);
      assert (u_mutant.g_pointer_sync[3].g_synced.u_write_to_read.stage2 == u_design.g_pointer_sync[3].u_write_to_read.stage2);
      assert (u_mutant.g_pointer_sync[2].g_bit2.stage2 == u_design.g_pointer_sync[2].u_write_to_read.stage2);
      assert (rx_edges <= 2'd2);
      assert (!core_stage2 || core_stage1);
      assert (!write_stage2 || write_stage1);
      assert (u_design.write_gray == (write_count ^ {1'b0, write_count[3:1]}));
      if (!write_stage2) begin
        assert (write_count == 4'd0);
        assert (u_design.write_gray == 4'd0);
      end
      if (!core_stage1) begin
        assert (progress <= {3'd0, rx_edges});
      end
      if (core_stage1 && !core_stage2) begin
        assert (progress <= {3'd0, rx_edges} + 5'd2);
        assert (!mutant_stage1);
      end
      if (core_stage2) begin
        assert (mutant_stage1 == design_stage1);
      end
    end
  end

  // Compare every output in every step
  always @* begin
    if (!first) begin
      assert (word_valid[1] == word_valid[0]);
      assert (word_data[1] == word_data[0]);
      assert (word_sts_start[1] == word_sts_start[0]);
      assert (word_gap[1] == word_gap[0]);
      assert (word_ovf[1] == word_ovf[0]);
      assert (read_side_up[1] == read_side_up[0]);
    end
  end

endmodule
