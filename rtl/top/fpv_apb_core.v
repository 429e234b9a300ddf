// Core side of the APB bridge

module fpv_apb_core (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        core_rst_n,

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
  wire core_live;

  reg req_seen;
  reg awaiting;

  fpv_sync_bit u_sync_req (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req_toggle),
    .q     (req_sync)
  );

  // See the core reset at a clock edge, so that its assertion reaches no register of this side
  // between edges. The toggle pairs and answer words keep their values through a core reset.
  fpv_sync_bit u_sync_core (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_rst_n),
    .q     (core_live)
  );

  // The register block may still finish an access from before a link reset, so a new one
  // waits for it
  wire issue = (req_sync ^ req_seen) & ~awaiting & ~acc_busy;

  // Take the request fields, held steady by the APB side. They are not reset, so that an
  // access already handed to the registers completes as issued when the link resets.
  always @(posedge clk) begin
    if (issue) begin
      acc_write <= req_write;
      acc_addr  <= req_addr;
      acc_wdata <= req_wdata;
    end
  end

  // A core reset drops the access in hand but leaves the toggle pairs and the answer words
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      awaiting  <= 1'b0;
      acc_valid <= 1'b0;
    end else if (!core_live) begin
      awaiting  <= 1'b0;
      acc_valid <= 1'b0;
    end else begin
      acc_valid <= issue;

      if (issue) begin
        awaiting <= 1'b1;
      end

      if (acc_done && awaiting) begin
        awaiting <= 1'b0;
      end
    end
  end

  // Follow the request synchronizer while the core is in reset, so that a request that arrives
  // then is dropped and none is replayed when the reset ends
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_seen <= 1'b0;
    end else if (issue || !core_live) begin
      req_seen <= req_sync;
    end
  end

  // Hold the answer and acknowledge
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_toggle <= 1'b0;
      rsp_rdata  <= 32'd0;
      rsp_err    <= 1'b0;
    end else if (acc_done && awaiting) begin
      rsp_rdata  <= acc_rdata;
      rsp_err    <= acc_err;
      ack_toggle <= ~ack_toggle;
    end
  end

endmodule
