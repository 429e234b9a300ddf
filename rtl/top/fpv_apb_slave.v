// APB3 slave

module fpv_apb_slave (
  input  wire        clk,
  input  wire        rst_n,

  input  wire [15:0] apb_paddr,
  input  wire        apb_psel,
  input  wire        apb_penable,
  input  wire        apb_pwrite,
  input  wire [31:0] apb_pwdata,
  output wire [31:0] apb_prdata,
  output wire        apb_pready,
  output wire        apb_pslverr,

  output reg         req_start,
  output reg         req_write,
  output reg  [15:0] req_addr,
  output reg  [31:0] req_wdata,
  input  wire        link_up,
  input  wire        rsp_done,
  input  wire [31:0] rsp_rdata,
  input  wire        rsp_err
);

  localparam IDLE = 2'd0;
  localparam WAIT = 2'd1;
  localparam RESP = 2'd2;

  reg [1:0]  state;
  reg [31:0] answer_rdata;
  reg        answer_err;

  // Answer a forwarded access in the cycle that its acknowledge leaves the synchronizer, and an
  // access refused on the link from the RESP state
  wire answer_now = (state == WAIT) & rsp_done;

  assign apb_pready  = answer_now | (state == RESP);
  assign apb_pslverr = apb_pready & answer_err;
  assign apb_prdata  = answer_rdata;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      req_start    <= 1'b0;
      req_write    <= 1'b0;
      req_addr     <= 16'd0;
      req_wdata    <= 32'd0;
      answer_rdata <= 32'd0;
      answer_err   <= 1'b0;
    end else begin
      req_start <= 1'b0;
      case (state)
        // Start on psel alone, so that an access whose setup phase fell in the last cycles of
        // the reset is taken in its access phase and answered after wait states
        IDLE: begin
          if (apb_psel) begin
            req_write <= apb_pwrite;
            req_addr  <= apb_paddr;
            req_wdata <= apb_pwdata;

            // Answer at once with an error while the core side is down
            if (link_up) begin
              req_start <= 1'b1;
              state     <= WAIT;
            end else begin
              answer_rdata <= 32'd0;
              answer_err   <= 1'b1;
              state        <= RESP;
            end
          end
        end

        WAIT: begin
          if (rsp_done) begin
            state <= IDLE;
          end else if (!link_up) begin
            answer_rdata <= 32'd0;
            answer_err   <= 1'b1;
            state        <= RESP;
          end else begin
            // Sample the held answer at every edge of the wait. Only the sample taken at the edge
            // that brings the acknowledge out of its synchronizer is shown with apb_pready, and the
            // answer words were launched with the acknowledge, so they had settled by then.
            if (rsp_err | req_write) begin
              answer_rdata <= 32'd0;
            end else begin
              answer_rdata <= rsp_rdata;
            end
            answer_err <= rsp_err;
          end
        end

        // End with the access phase, or when the master leaves the bus
        default: begin
          if (apb_penable || !apb_psel) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

endmodule
