// Core side of the APB bridge

module fpv_apb_core (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        req_toggle,
  input  wire        req_write,
  input  wire [15:0] req_addr,
  input  wire [31:0] req_wdata,
  output reg         ack_toggle,
  output reg  [31:0] rsp_rdata,
  output reg         rsp_err,

  output reg         acc_valid,
  output reg         acc_write,
  output reg  [15:0] acc_addr,
  output reg  [31:0] acc_wdata,
  input  wire        acc_busy,
  input  wire        acc_done,
  input  wire [31:0] acc_rdata,
  input  wire        acc_err
);

  wire req_sync;

  reg req_seen;
  reg awaiting;

  fpv_sync_bit u_sync_req (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req_toggle),
    .q     (req_sync)
  );

  // The register block may still finish an access from before a link reset, so a new one waits for it
  wire issue = (req_sync ^ req_seen) & ~awaiting & ~acc_busy;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_seen   <= 1'b0;
      awaiting   <= 1'b0;
      ack_toggle <= 1'b0;
      acc_valid  <= 1'b0;
      acc_write  <= 1'b0;
      acc_addr   <= 16'd0;
      acc_wdata  <= 32'd0;
      rsp_rdata  <= 32'd0;
      rsp_err    <= 1'b0;
    end else begin
      acc_valid <= issue;

      // Take the request fields, held steady by the APB side
      if (issue) begin
        req_seen  <= req_sync;
        awaiting  <= 1'b1;
        acc_write <= req_write;
        acc_addr  <= req_addr;
        acc_wdata <= req_wdata;
      end

      // Hold the answer and acknowledge
      if (acc_done && awaiting) begin
        awaiting   <= 1'b0;
        rsp_rdata  <= acc_rdata;
        rsp_err    <= acc_err;
        ack_toggle <= ~ack_toggle;
      end
    end
  end

endmodule
