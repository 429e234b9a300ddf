// APB to core request bridge

module fpv_apb_bridge (
  input  wire        clk_apb,
  input  wire        clk_core,
  input  wire        rst_apb_n,
  input  wire        rst_core_n,
  input  wire        rst_apb_sync_n,
  input  wire        rst_core_sync_n,
  input  wire        test_mode,

  input  wire        req_start,
  input  wire        req_write,
  input  wire [15:0] req_addr,
  input  wire [31:0] req_wdata,
  output wire        link_up,
  output wire        rsp_done,
  output wire [31:0] rsp_rdata,
  output wire        rsp_err,

  output wire        acc_valid,
  output wire        acc_write,
  output wire [15:0] acc_addr,
  output wire [31:0] acc_wdata,
  input  wire        acc_busy,
  input  wire        acc_done,
  input  wire [31:0] acc_rdata,
  input  wire        acc_err
);

  wire link_rst_n;
  wire link_apb_rst_n;
  wire pair_core_rst_n;
  wire ack_toggle;
  wire ack_sync;

  reg link_alive;
  reg req_toggle;
  reg ack_seen;

  // Either domain's reset takes the link down
  assign link_rst_n = rst_apb_n & rst_core_n;

  fpv_reset_sync u_rst_link_apb (
    .clk       (clk_apb),
    .rst_in_n  (link_rst_n),
    .test_mode (test_mode),
    .rst_out_n (link_apb_rst_n)
  );

  // The toggle pairs and the words that they qualify are cleared at both ends by the APB reset
  // alone. A core reset must not clear them, or one end could take the other's clear for a toggle
  // and answer an access that the core never carried out.
  fpv_reset_sync u_rst_link_core (
    .clk       (clk_core),
    .rst_in_n  (rst_apb_n),
    .test_mode (test_mode),
    .rst_out_n (pair_core_rst_n)
  );

  // Report the link state to the slave through a synchronizer, because the link reset asserts
  // asynchronously and must not reach the slave's state directly
  always @(posedge clk_apb or negedge link_apb_rst_n) begin
    if (!link_apb_rst_n) begin
      link_alive <= 1'b0;
    end else begin
      link_alive <= 1'b1;
    end
  end

  fpv_sync_bit u_sync_link_up (
    .clk   (clk_apb),
    .rst_n (rst_apb_sync_n),
    .d     (link_alive),
    .q     (link_up)
  );

  // Toggle one request per access
  always @(posedge clk_apb or negedge rst_apb_sync_n) begin
    if (!rst_apb_sync_n) begin
      req_toggle <= 1'b0;
    end else if (req_start) begin
      req_toggle <= ~req_toggle;
    end
  end

  // Detect the returning acknowledge
  fpv_sync_bit u_sync_ack (
    .clk   (clk_apb),
    .rst_n (rst_apb_sync_n),
    .d     (ack_toggle),
    .q     (ack_sync)
  );

  always @(posedge clk_apb or negedge rst_apb_sync_n) begin
    if (!rst_apb_sync_n) begin
      ack_seen <= 1'b0;
    end else begin
      ack_seen <= ack_sync;
    end
  end

  assign rsp_done = ack_sync ^ ack_seen;

  fpv_apb_core u_core (
    .clk        (clk_core),
    .rst_n      (pair_core_rst_n),
    .core_rst_n (rst_core_sync_n),
    .req_toggle (req_toggle),
    .req_write  (req_write),
    .req_addr   (req_addr),
    .req_wdata  (req_wdata),
    .ack_toggle (ack_toggle),
    .rsp_rdata  (rsp_rdata),
    .rsp_err    (rsp_err),
    .acc_valid  (acc_valid),
    .acc_write  (acc_write),
    .acc_addr   (acc_addr),
    .acc_wdata  (acc_wdata),
    .acc_busy   (acc_busy),
    .acc_done   (acc_done),
    .acc_rdata  (acc_rdata),
    .acc_err    (acc_err)
  );

endmodule
