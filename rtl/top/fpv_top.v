// Suita-FPV top level

module fpv_top (
  input  wire        clk_core,
  input  wire        clk_rx,
  input  wire        clk_apb,
  input  wire        rst_core_n,
  input  wire        rst_rx_n,
  input  wire        rst_apb_n,

  input  wire [47:0] rx0_data,
  input  wire [47:0] rx1_data,
  input  wire [47:0] rx2_data,
  input  wire [47:0] rx3_data,
  input  wire        rx0_valid,
  input  wire        rx1_valid,
  input  wire        rx2_valid,
  input  wire        rx3_valid,
  input  wire        rx0_sts_start,
  input  wire        rx1_sts_start,
  input  wire        rx2_sts_start,
  input  wire        rx3_sts_start,

  input  wire [31:0] sts_data,
  input  wire        sts_valid,
  output wire        sts_ready,

  output wire [63:0] res_data,
  output wire        res_valid,
  input  wire        res_ready,

  input  wire [15:0] apb_paddr,
  input  wire        apb_psel,
  input  wire        apb_penable,
  input  wire        apb_pwrite,
  input  wire [31:0] apb_pwdata,
  output wire [31:0] apb_prdata,
  output wire        apb_pready,
  output wire        apb_pslverr,

  input  wire        scan_en,
  input  wire        test_mode,
  input  wire [26:0] scan_in,
  output wire [26:0] scan_out
);

  wire        rst_core_sync_n;
  wire        rst_apb_sync_n;

  // Configuration
  wire        ctrl_enable;
  wire        flush;
  wire [6:0]  seg_len;

  // Intake to streamer
  wire        open_round;
  wire [15:0] round_next;
  wire [1:0]  buf_ready;
  wire [1:0]  buf_tag0;
  wire [1:0]  buf_tag1;
  wire [1:0]  full_count;
  wire [1:0]  buf_free;
  wire [1:0]  rd_en;
  wire [8:0]  rd_addr;
  wire [31:0] rd_data0;
  wire [31:0] rd_data1;

  // Streamer round lookup
  wire [1:0]  str_tag;
  wire [6:0]  str_len;
  wire [2:0]  str_nf_log2;
  wire [7:0]  str_nf_factor;
  wire [7:0]  str_peak_fraction;

  // Sign spine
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
  wire [5:0]  sq_level1;
  wire [5:0]  sq_level2;
  wire [5:0]  sq_level3;

  // Chain reports and readback
  wire [3:0]  rpt_valid;
  wire [31:0] rpt_data0;
  wire [31:0] rpt_data1;
  wire [31:0] rpt_data2;
  wire [31:0] rpt_data3;
  wire [3:0]  rb_req;
  wire [8:0]  rb_addr;
  wire [3:0]  rb_valid;
  wire [31:0] rb_data0;
  wire [31:0] rb_data1;
  wire [31:0] rb_data2;
  wire [31:0] rb_data3;
  wire [2:0]  rb_round0;
  wire [2:0]  rb_round1;
  wire [2:0]  rb_round2;
  wire [2:0]  rb_round3;
  reg  [3:0]  rpt_valid_r;
  reg  [31:0] rpt_data_r0;
  reg  [31:0] rpt_data_r1;
  reg  [31:0] rpt_data_r2;
  reg  [31:0] rpt_data_r3;

  // Checker
  wire [1:0]  par_tag;
  wire [15:0] par_round;
  wire [5:0]  par_cal_sel;
  wire [15:0] par_tol_pair;
  wire [15:0] par_tol_seg;
  wire [15:0] par_tol_early;
  wire        tab_req;
  wire        tab_sel;
  wire        tab_write;
  wire [7:0]  tab_addr;
  wire [31:0] tab_wdata;
  wire        tab_ack;
  wire [31:0] tab_rdata;
  wire        verdict_valid;
  wire [63:0] verdict;
  wire [3:0]  ev_missed;
  wire [3:0]  ev_abort;
  wire        ev_discard;
  wire        round_open;

  // Result unit
  wire        log_req;
  wire [7:0]  log_addr;
  wire        log_ack;
  wire [63:0] log_rdata;
  wire [7:0]  log_ptr;
  wire [8:0]  log_count;
  wire [63:0] last_result;
  wire        res_drop;

  // APB path
  wire        req_start;
  wire        req_write;
  wire [15:0] req_addr;
  wire [31:0] req_wdata;
  wire        link_up;
  wire        rsp_done;
  wire [31:0] rsp_rdata;
  wire        rsp_err;
  wire        acc_valid;
  wire        acc_write;
  wire [15:0] acc_addr;
  wire [31:0] acc_wdata;
  wire        acc_busy;
  wire        acc_done;
  wire [31:0] acc_rdata;
  wire        acc_err;

  // Synchronize the top's resets
  fpv_reset_sync u_rst_core (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (rst_core_sync_n)
  );

  fpv_reset_sync u_rst_apb (
    .clk       (clk_apb),
    .rst_in_n  (rst_apb_n),
    .test_mode (test_mode),
    .rst_out_n (rst_apb_sync_n)
  );

  // Sign path
  fpv_sign_intake u_intake (
    .clk        (clk_core),
    .rst_n      (rst_core_sync_n),
    .sts_data   (sts_data),
    .sts_valid  (sts_valid),
    .sts_ready  (sts_ready),
    .enable     (ctrl_enable),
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
    .clk               (clk_core),
    .rst_n             (rst_core_sync_n),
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

  // Receive chains
  fpv_chain u_chain0 (
    .clk_rx       (clk_rx),
    .rst_rx_n     (rst_rx_n),
    .rx_data      (rx0_data),
    .rx_valid     (rx0_valid),
    .rx_sts_start (rx0_sts_start),
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .sq_push      (sq_push),
    .sq_sign      (sq_sign),
    .sq_mark      (sq_mark),
    .sq_tag       (sq_tag),
    .sq_len       (sq_len),
    .sq_nf        (sq_nf),
    .sq_nff       (sq_nff),
    .sq_pkf       (sq_pkf),
    .sq_flush     (sq_flush),
    .sq_level     (sq_level0),
    .rpt_valid    (rpt_valid[0]),
    .rpt_data     (rpt_data0),
    .rb_req       (rb_req[0]),
    .rb_addr      (rb_addr),
    .rb_valid     (rb_valid[0]),
    .rb_data      (rb_data0),
    .rb_round     (rb_round0),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[5:0]),
    .scan_out     (scan_out[5:0])
  );

  fpv_chain u_chain1 (
    .clk_rx       (clk_rx),
    .rst_rx_n     (rst_rx_n),
    .rx_data      (rx1_data),
    .rx_valid     (rx1_valid),
    .rx_sts_start (rx1_sts_start),
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .sq_push      (sq_push),
    .sq_sign      (sq_sign),
    .sq_mark      (sq_mark),
    .sq_tag       (sq_tag),
    .sq_len       (sq_len),
    .sq_nf        (sq_nf),
    .sq_nff       (sq_nff),
    .sq_pkf       (sq_pkf),
    .sq_flush     (sq_flush),
    .sq_level     (sq_level1),
    .rpt_valid    (rpt_valid[1]),
    .rpt_data     (rpt_data1),
    .rb_req       (rb_req[1]),
    .rb_addr      (rb_addr),
    .rb_valid     (rb_valid[1]),
    .rb_data      (rb_data1),
    .rb_round     (rb_round1),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[11:6]),
    .scan_out     (scan_out[11:6])
  );

  fpv_chain u_chain2 (
    .clk_rx       (clk_rx),
    .rst_rx_n     (rst_rx_n),
    .rx_data      (rx2_data),
    .rx_valid     (rx2_valid),
    .rx_sts_start (rx2_sts_start),
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .sq_push      (sq_push),
    .sq_sign      (sq_sign),
    .sq_mark      (sq_mark),
    .sq_tag       (sq_tag),
    .sq_len       (sq_len),
    .sq_nf        (sq_nf),
    .sq_nff       (sq_nff),
    .sq_pkf       (sq_pkf),
    .sq_flush     (sq_flush),
    .sq_level     (sq_level2),
    .rpt_valid    (rpt_valid[2]),
    .rpt_data     (rpt_data2),
    .rb_req       (rb_req[2]),
    .rb_addr      (rb_addr),
    .rb_valid     (rb_valid[2]),
    .rb_data      (rb_data2),
    .rb_round     (rb_round2),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[17:12]),
    .scan_out     (scan_out[17:12])
  );

  fpv_chain u_chain3 (
    .clk_rx       (clk_rx),
    .rst_rx_n     (rst_rx_n),
    .rx_data      (rx3_data),
    .rx_valid     (rx3_valid),
    .rx_sts_start (rx3_sts_start),
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .sq_push      (sq_push),
    .sq_sign      (sq_sign),
    .sq_mark      (sq_mark),
    .sq_tag       (sq_tag),
    .sq_len       (sq_len),
    .sq_nf        (sq_nf),
    .sq_nff       (sq_nff),
    .sq_pkf       (sq_pkf),
    .sq_flush     (sq_flush),
    .sq_level     (sq_level3),
    .rpt_valid    (rpt_valid[3]),
    .rpt_data     (rpt_data3),
    .rb_req       (rb_req[3]),
    .rb_addr      (rb_addr),
    .rb_valid     (rb_valid[3]),
    .rb_data      (rb_data3),
    .rb_round     (rb_round3),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[23:18]),
    .scan_out     (scan_out[23:18])
  );

  // The top's own chains are stitched after placement
  assign scan_out[26:24] = 3'b000;

  // Register the report beats once in the top band
  always @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      rpt_valid_r <= 4'd0;
      rpt_data_r0 <= 32'd0;
      rpt_data_r1 <= 32'd0;
      rpt_data_r2 <= 32'd0;
      rpt_data_r3 <= 32'd0;
    end else begin
      rpt_valid_r <= rpt_valid;
      rpt_data_r0 <= rpt_data0;
      rpt_data_r1 <= rpt_data1;
      rpt_data_r2 <= rpt_data2;
      rpt_data_r3 <= rpt_data3;
    end
  end

  fpv_angle_checker u_angle_checker (
    .clk           (clk_core),
    .rst_n         (rst_core_sync_n),
    .rpt_valid     (rpt_valid_r),
    .rpt_data0     (rpt_data_r0),
    .rpt_data1     (rpt_data_r1),
    .rpt_data2     (rpt_data_r2),
    .rpt_data3     (rpt_data_r3),
    .par_tag       (par_tag),
    .par_round     (par_round),
    .par_cal_sel   (par_cal_sel),
    .par_tol_pair  (par_tol_pair),
    .par_tol_seg   (par_tol_seg),
    .par_tol_early (par_tol_early),
    .tab_req       (tab_req),
    .tab_sel       (tab_sel),
    .tab_write     (tab_write),
    .tab_addr      (tab_addr),
    .tab_wdata     (tab_wdata),
    .tab_ack       (tab_ack),
    .tab_rdata     (tab_rdata),
    .verdict_valid (verdict_valid),
    .verdict       (verdict),
    .ev_missed     (ev_missed),
    .ev_abort      (ev_abort),
    .ev_discard    (ev_discard),
    .round_open    (round_open)
  );

  fpv_result_unit u_result (
    .clk           (clk_core),
    .rst_n         (rst_core_sync_n),
    .verdict_valid (verdict_valid),
    .verdict       (verdict),
    .res_data      (res_data),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .log_req       (log_req),
    .log_addr      (log_addr),
    .log_ack       (log_ack),
    .log_rdata     (log_rdata),
    .log_ptr       (log_ptr),
    .log_count     (log_count),
    .last_result   (last_result),
    .res_drop      (res_drop)
  );

  // Register access from APB
  fpv_apb_slave u_apb_slave (
    .clk         (clk_apb),
    .rst_n       (rst_apb_sync_n),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .req_start   (req_start),
    .req_write   (req_write),
    .req_addr    (req_addr),
    .req_wdata   (req_wdata),
    .link_up     (link_up),
    .rsp_done    (rsp_done),
    .rsp_rdata   (rsp_rdata),
    .rsp_err     (rsp_err)
  );

  fpv_apb_bridge u_apb_bridge (
    .clk_apb        (clk_apb),
    .clk_core       (clk_core),
    .rst_apb_n      (rst_apb_n),
    .rst_core_n     (rst_core_n),
    .rst_apb_sync_n (rst_apb_sync_n),
    .rst_core_sync_n(rst_core_sync_n),
    .test_mode      (test_mode),
    .req_start      (req_start),
    .req_write      (req_write),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .link_up        (link_up),
    .rsp_done       (rsp_done),
    .rsp_rdata      (rsp_rdata),
    .rsp_err        (rsp_err),
    .acc_valid      (acc_valid),
    .acc_write      (acc_write),
    .acc_addr       (acc_addr),
    .acc_wdata      (acc_wdata),
    .acc_busy       (acc_busy),
    .acc_done       (acc_done),
    .acc_rdata      (acc_rdata),
    .acc_err        (acc_err)
  );

  fpv_regs u_regs (
    .clk               (clk_core),
    .rst_n             (rst_core_sync_n),
    .acc_valid         (acc_valid),
    .acc_write         (acc_write),
    .acc_addr          (acc_addr),
    .acc_wdata         (acc_wdata),
    .acc_busy          (acc_busy),
    .acc_done          (acc_done),
    .acc_rdata         (acc_rdata),
    .acc_err           (acc_err),
    .ctrl_enable       (ctrl_enable),
    .flush             (flush),
    .seg_len           (seg_len),
    .open_round        (open_round),
    .open_number       (round_next),
    .str_tag           (str_tag),
    .str_len           (str_len),
    .str_nf_log2       (str_nf_log2),
    .str_nf_factor     (str_nf_factor),
    .str_peak_fraction (str_peak_fraction),
    .par_tag           (par_tag),
    .par_round         (par_round),
    .par_cal_sel       (par_cal_sel),
    .par_tol_pair      (par_tol_pair),
    .par_tol_seg       (par_tol_seg),
    .par_tol_early     (par_tol_early),
    .tab_req           (tab_req),
    .tab_sel           (tab_sel),
    .tab_write         (tab_write),
    .tab_addr          (tab_addr),
    .tab_wdata         (tab_wdata),
    .tab_ack           (tab_ack),
    .tab_rdata         (tab_rdata),
    .log_req           (log_req),
    .log_addr          (log_addr),
    .log_ack           (log_ack),
    .log_rdata         (log_rdata),
    .rb_req            (rb_req),
    .rb_addr           (rb_addr),
    .rb_valid          (rb_valid),
    .rb_data0          (rb_data0),
    .rb_data1          (rb_data1),
    .rb_data2          (rb_data2),
    .rb_data3          (rb_data3),
    .rb_round0         (rb_round0),
    .rb_round1         (rb_round1),
    .rb_round2         (rb_round2),
    .rb_round3         (rb_round3),
    .stat_sts_ready    (sts_ready),
    .stat_full_count   (full_count),
    .stat_round_open   (round_open),
    .stat_log_ptr      (log_ptr),
    .stat_log_count    (log_count),
    .stat_round_next   (round_next),
    .last_result       (last_result),
    .ev_missed         (ev_missed),
    .ev_abort          (ev_abort),
    .ev_discard        (ev_discard),
    .ev_res_drop       (res_drop)
  );

endmodule
