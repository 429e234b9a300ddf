// APB path unit test

module tb_apb_path;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int TABLE_DELAY = 6;
  localparam int SLOW_TABLE_DELAY = 200;

  logic        clk_core = 1'b0;
  logic        clk_apb = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_apb_n = 1'b0;

  logic [15:0] apb_paddr = 16'd0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = 32'd0;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;

  wire         rst_core_sync_n;
  wire         rst_apb_sync_n;
  wire         req_start;
  wire         req_write;
  wire  [15:0] req_addr;
  wire  [31:0] req_wdata;
  wire         link_up;
  wire         rsp_done;
  wire  [31:0] rsp_rdata;
  wire         rsp_err;
  wire         acc_valid;
  wire         acc_write;
  wire  [15:0] acc_addr;
  wire  [31:0] acc_wdata;
  wire         acc_busy;
  wire         acc_done;
  wire  [31:0] acc_rdata;
  wire         acc_err;

  wire         ctrl_enable;
  wire         flush;
  wire  [6:0]  seg_len;
  logic        open_round = 1'b0;
  logic [15:0] open_number = 16'd0;
  logic [1:0]  str_tag = 2'd0;
  wire  [6:0]  str_len;
  wire  [2:0]  str_nf_log2;
  wire  [7:0]  str_nf_factor;
  wire  [7:0]  str_peak_fraction;
  logic [1:0]  par_tag = 2'd0;
  wire  [15:0] par_round;
  wire  [5:0]  par_cal_sel;
  wire  [15:0] par_tol_pair;
  wire  [15:0] par_tol_seg;
  wire  [15:0] par_tol_early;

  wire         tab_req;
  wire         tab_sel;
  wire         tab_write;
  wire  [7:0]  tab_addr;
  wire  [31:0] tab_wdata;
  logic        tab_ack = 1'b0;
  logic [31:0] tab_rdata = 32'd0;
  wire         log_req;
  wire  [7:0]  log_addr;
  logic        log_ack = 1'b0;
  logic [63:0] log_rdata = 64'd0;
  wire  [3:0]  rb_req;
  wire  [8:0]  rb_addr;
  logic [3:0]  rb_valid = 4'd0;
  logic [31:0] rb_data [4];

  logic [3:0]  ev_missed = 4'd0;
  logic [3:0]  ev_abort = 4'd0;
  logic        ev_discard = 1'b0;
  logic        ev_res_drop = 1'b0;

  int failures = 0;
  int checks = 0;
  int table_delay = TABLE_DELAY;
  logic [31:0] table_memory [2][256];

  always #3.90625 clk_core = ~clk_core;
  always #15.625 clk_apb = ~clk_apb;

  fpv_reset_sync u_rst_core (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (1'b0),
    .rst_out_n (rst_core_sync_n)
  );

  fpv_reset_sync u_rst_apb (
    .clk       (clk_apb),
    .rst_in_n  (rst_apb_n),
    .test_mode (1'b0),
    .rst_out_n (rst_apb_sync_n)
  );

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
    .test_mode      (1'b0),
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
    .open_number       (open_number),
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
    .rb_data0          (rb_data[0]),
    .rb_data1          (rb_data[1]),
    .rb_data2          (rb_data[2]),
    .rb_data3          (rb_data[3]),
    .rb_round0         (3'd4),
    .rb_round1         (3'd5),
    .rb_round2         (3'd6),
    .rb_round3         (3'd7),
    .stat_sts_ready    (1'b1),
    .stat_full_count   (2'd2),
    .stat_round_open   (1'b0),
    .stat_log_ptr      (8'h5A),
    .stat_log_count    (9'h100),
    .stat_round_next   (16'h1234),
    .last_result       (64'hFEDC_BA98_7654_3210),
    .ev_missed         (ev_missed),
    .ev_abort          (ev_abort),
    .ev_discard        (ev_discard),
    .ev_res_drop       (ev_res_drop)
  );

  // Checker table port model, answers after a delay
  always @(posedge clk_core) begin : table_model
    int waited;
    tab_ack <= 1'b0;
    if (tab_req && !tab_ack) begin
      waited = waited + 1;
      if (waited >= table_delay) begin
        waited = 0;
        tab_ack <= 1'b1;
        if (tab_write)
          table_memory[tab_sel][tab_addr] <= tab_wdata;
        else
          tab_rdata <= table_memory[tab_sel][tab_addr];
      end
    end else begin
      waited = 0;
    end
  end

  // Result log port model
  always @(posedge clk_core) begin : log_model
    int waited;
    log_ack <= 1'b0;
    if (log_req && !log_ack) begin
      waited = waited + 1;
      if (waited >= 3) begin
        waited = 0;
        log_ack <= 1'b1;
        log_rdata <= {24'hC0FFEE, log_addr, 24'h5EED00, ~log_addr};
      end
    end else begin
      waited = 0;
    end
  end

  // Chain readback model, two cycles of latency
  logic [3:0] rb_pending = 4'd0;
  always @(posedge clk_core) begin
    rb_pending <= rb_req;
    rb_valid <= rb_pending;
    for (int c = 0; c < 4; c++)
      if (rb_pending[c])
        rb_data[c] <= {4'(c), 3'd0, rb_addr, 16'hA5A5};
  end

  // Count the wait cycles of the last access
  int wait_cycles;

  task automatic apb_access(input logic [15:0] addr, input logic write, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error);
    @(posedge clk_apb);
    #1;
    apb_paddr = addr;
    apb_pwrite = write;
    apb_pwdata = wdata;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    @(posedge clk_apb);
    #1;
    apb_penable = 1'b1;
    wait_cycles = 0;
    while (1) begin
      @(posedge clk_apb);
      if (apb_pready)
        break;
      // The master leaves the bus when its own reset comes
      if (!rst_apb_n) begin
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        rdata = 32'hxxxx_xxxx;
        error = 1'bx;
        return;
      end
      wait_cycles++;
      if (wait_cycles > 1000) begin
        $error("FAIL access 0x%04h: no pready after 1000 cycles", addr);
        failures++;
        break;
      end
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic expect_read(input string name, input logic [15:0] addr, input logic [31:0] expected);
    logic [31:0] rdata;
    logic error;
    apb_access(addr, 1'b0, 32'd0, rdata, error);
    checks++;
    if (error || rdata !== expected) begin
      $display("FAIL %s: read 0x%04h gave 0x%08h err %0d, expected 0x%08h err 0", name, addr, rdata, error, expected);
      failures++;
    end
  endtask

  task automatic expect_write(input string name, input logic [15:0] addr, input logic [31:0] wdata,
                              input logic expect_error);
    logic [31:0] rdata;
    logic error;
    apb_access(addr, 1'b1, wdata, rdata, error);
    checks++;
    if (error !== expect_error) begin
      $display("FAIL %s: write 0x%04h = 0x%08h gave err %0d, expected %0d", name, addr, wdata, error, expect_error);
      failures++;
    end
  endtask

  task automatic expect_read_error(input string name, input logic [15:0] addr);
    logic [31:0] rdata;
    logic error;
    apb_access(addr, 1'b0, 32'd0, rdata, error);
    checks++;
    if (!error || rdata !== 32'd0) begin
      $display("FAIL %s: read 0x%04h gave 0x%08h err %0d, expected an error", name, addr, rdata, error);
      failures++;
    end
  endtask

  task automatic expect_wait_free_error(input string name, input logic [15:0] addr, input logic write);
    logic [31:0] rdata;
    logic error;
    apb_access(addr, write, 32'h0000_0BAD, rdata, error);
    checks++;
    if (!error || wait_cycles != 0) begin
      $display("FAIL %s: access 0x%04h gave err %0d after %0d wait cycles, expected err 1 and none",
               name, addr, error, wait_cycles);
      failures++;
    end
  endtask

  // Check the quiet bus while the APB side is in reset
  task automatic expect_silent_bus(input string name, input int cycles);
    apb_paddr = 16'h0000;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    @(posedge clk_apb);
    #1;
    apb_penable = 1'b1;
    for (int n = 0; n < cycles; n++) begin
      @(posedge clk_apb);
      checks++;
      if (apb_pready !== 1'b0 || apb_pslverr !== 1'b0) begin
        $display("FAIL %s: pready %b pslverr %b during the APB reset", name, apb_pready, apb_pslverr);
        failures++;
      end
    end
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  initial begin
    logic [31:0] rdata;
    logic error;

    for (int s = 0; s < 2; s++)
      for (int i = 0; i < 256; i++)
        table_memory[s][i] = {s[7:0], 8'h77, 8'(i), 8'h11};
    for (int c = 0; c < 4; c++)
      rb_data[c] = 32'd0;

    repeat (5) @(posedge clk_apb);
    rst_core_n = 1'b1;
    rst_apb_n = 1'b1;
    repeat (8) @(posedge clk_apb);

    $display("apb: reset values");
    expect_read("ID", 16'h0000, 32'h4650_5631);
    expect_read("CTRL", 16'h0004, 32'h0000_0000);
    expect_read("SEG_LEN", 16'h0008, 32'h0000_0040);
    expect_read("NF_CFG", 16'h000C, 32'h0080_4004);
    expect_read("CAL_SEL", 16'h0010, 32'h0000_0000);
    expect_read("TOL_PAIR", 16'h0014, 32'h0000_0100);
    expect_read("TOL_SEG", 16'h0018, 32'h0000_0100);
    expect_read("TOL_EARLY", 16'h001C, 32'h0000_0100);
    expect_read("STATUS", 16'h0020, {11'd0, 9'h100, 8'h5A, 1'b0, 2'd2, 1'b1});
    expect_read("EVENT", 16'h0024, 32'h0000_0000);
    expect_read("ROUND_NEXT", 16'h0028, 32'h0000_1234);
    expect_read("LAST_RESULT_LO", 16'h002C, 32'h7654_3210);
    expect_read("LAST_RESULT_HI", 16'h0030, 32'hFEDC_BA98);
    expect_read("CIR_ROUND", 16'h0034, {20'd0, 3'd7, 3'd6, 3'd5, 3'd4});

    $display("apb: writes and reads");
    expect_write("TOL_PAIR", 16'h0014, 32'hFFFF_1234, 1'b0);
    expect_read("TOL_PAIR", 16'h0014, 32'h0000_1234);
    expect_write("SEG_LEN", 16'h0008, 32'd5, 1'b0);
    expect_read("SEG_LEN", 16'h0008, 32'd5);
    expect_write("SEG_LEN 0", 16'h0008, 32'd0, 1'b1);
    expect_write("SEG_LEN 65", 16'h0008, 32'd65, 1'b1);
    expect_read("SEG_LEN kept", 16'h0008, 32'd5);
    expect_write("NF_CFG", 16'h000C, 32'h0012_3406, 1'b0);
    expect_read("NF_CFG", 16'h000C, 32'h0012_3406);
    expect_write("NF_CFG 7", 16'h000C, 32'h0000_0007, 1'b1);
    expect_read("NF_CFG kept", 16'h000C, 32'h0012_3406);
    expect_write("CTRL", 16'h0004, 32'h0000_0003, 1'b0);
    expect_read("CTRL", 16'h0004, 32'h0000_0001);
    checks++;
    if (ctrl_enable !== 1'b1 || seg_len !== 7'd5) begin
      $display("FAIL configuration outputs: enable %b seg_len %0d", ctrl_enable, seg_len);
      failures++;
    end

    $display("apb: errors");
    expect_read_error("unmapped 0x0038", 16'h0038);
    expect_read_error("unmapped 0x0C00", 16'h0C00);
    expect_read_error("unmapped 0x1800", 16'h1800);
    expect_read_error("unmapped 0x2000", 16'h2000);
    expect_read_error("unmapped 0x6000", 16'h6000);
    expect_read_error("misaligned", 16'h0016);
    expect_write("ID read-only", 16'h0000, 32'h1, 1'b1);
    expect_write("STATUS read-only", 16'h0020, 32'h1, 1'b1);
    expect_write("LAST_RESULT read-only", 16'h002C, 32'h1, 1'b1);
    expect_write("LOG read-only", 16'h1008, 32'h1, 1'b1);
    expect_write("CIR read-only", 16'h4804, 32'h1, 1'b1);
    expect_write("misaligned write", 16'h0015, 32'h1, 1'b1);
    expect_read("TOL_PAIR after errors", 16'h0014, 32'h0000_1234);

    $display("apb: tables, log and readback");
    expect_write("CAL[3]", 16'h040C, 32'hDEAD_BEEF, 1'b0);
    checks++;
    if (table_memory[0][3] !== 32'hDEAD_BEEF) begin
      $display("FAIL CAL[3] not written: 0x%08h", table_memory[0][3]);
      failures++;
    end
    expect_read("CAL[3]", 16'h040C, 32'hDEAD_BEEF);
    expect_read("GEO[255]", 16'h0BFC, {8'd1, 8'h77, 8'd255, 8'h11});
    expect_read("LOG[9] low", 16'h1048, {24'h5EED00, 8'hF6});
    expect_read("LOG[9] high", 16'h104C, {24'hC0FFEE, 8'h09});
    expect_read("CIR chain 2", 16'h5000 + 16'h0200 * 3 + 16'd4 * 77, {4'd2, 3'd0, 2'd3, 7'd77, 16'hA5A5});
    expect_read("CIR chain 1", 16'h4800, {4'd1, 3'd0, 9'd0, 16'hA5A5});

    $display("apb: events");
    @(posedge clk_core);
    #1;
    ev_missed = 4'b0010;
    ev_res_drop = 1'b1;
    @(posedge clk_core);
    #1;
    ev_missed = 4'b0000;
    ev_res_drop = 1'b0;
    expect_read("EVENT set", 16'h0024, 32'h0000_0102);
    expect_write("EVENT clear", 16'h0024, 32'h0000_0002, 1'b0);
    expect_read("EVENT cleared", 16'h0024, 32'h0000_0100);

    $display("apb: core reset");
    rst_core_n = 1'b0;
    repeat (2) @(posedge clk_apb);
    expect_wait_free_error("read in core reset", 16'h0000, 1'b0);
    expect_wait_free_error("write in core reset", 16'h0014, 1'b1);
    expect_wait_free_error("table in core reset", 16'h0400, 1'b0);
    @(posedge clk_apb);
    #2;
    rst_core_n = 1'b1;

    // An access in the first cycle after the reset ends must complete, as an error while
    // the crossing is still in its reset handshake
    apb_access(16'h0014, 1'b0, 32'd0, rdata, error);
    checks++;
    if (!error && rdata !== 32'h0000_0100) begin
      $display("FAIL first access after core reset: 0x%08h err %0d", rdata, error);
      failures++;
    end
    repeat (4) @(posedge clk_apb);
    expect_read("TOL_PAIR reset by core reset", 16'h0014, 32'h0000_0100);
    expect_read("SEG_LEN reset by core reset", 16'h0008, 32'h0000_0040);

    $display("apb: core reset during a waiting access");
    table_delay = SLOW_TABLE_DELAY;
    fork
      begin
        repeat (10) @(posedge clk_apb);
        rst_core_n = 1'b0;
        repeat (5) @(posedge clk_apb);
        rst_core_n = 1'b1;
      end
      begin
        apb_access(16'h0800, 1'b0, 32'd0, rdata, error);
        checks++;
        if (!error || wait_cycles > 16) begin
          $display("FAIL access cut by core reset: err %0d after %0d wait cycles", error, wait_cycles);
          failures++;
        end
      end
    join
    table_delay = TABLE_DELAY;
    repeat (8) @(posedge clk_apb);
    expect_read("GEO[0] after the cut access", 16'h0800, {8'd1, 8'h77, 8'd0, 8'h11});

    $display("apb: APB reset");
    expect_write("TOL_SEG", 16'h0018, 32'h0000_4321, 1'b0);
    @(posedge clk_apb);
    #2;
    rst_apb_n = 1'b0;
    expect_silent_bus("APB reset", 4);
    #2;
    rst_apb_n = 1'b1;
    apb_access(16'h0018, 1'b0, 32'd0, rdata, error);
    checks++;
    if (!error && rdata !== 32'h0000_4321) begin
      $display("FAIL first access after APB reset: 0x%08h err %0d", rdata, error);
      failures++;
    end
    repeat (6) @(posedge clk_apb);
    expect_read("TOL_SEG kept over the APB reset", 16'h0018, 32'h0000_4321);

    $display("apb: APB reset during a waiting access");
    table_delay = SLOW_TABLE_DELAY;
    fork
      begin
        repeat (6) @(posedge clk_apb);
        #2;
        rst_apb_n = 1'b0;
        repeat (5) @(posedge clk_apb);
        #2;
        rst_apb_n = 1'b1;
      end
      begin
        apb_access(16'h0804, 1'b1, 32'h0600_D1CE, rdata, error);
      end
    join
    table_delay = TABLE_DELAY;
    repeat (40) @(posedge clk_apb);
    // The cut write still completes inside the core
    expect_read("GEO[1] after the discarded answer", 16'h0804, 32'h0600_D1CE);
    expect_read("TOL_SEG after the discarded access", 16'h0018, 32'h0000_4321);

    if (failures == 0)
      $display("PASS apb: %0d checks", checks);
    else
      $error("FAIL apb: %0d of %0d checks", failures, checks);
    $finish;
  end

endmodule
