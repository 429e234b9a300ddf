// APB3 slave

module fpv_apb_slave (
  input  wire        clk,
  input  wire        rst_n,

  input  wire [15:0] apb_paddr,
  input  wire        apb_psel,
  input  wire        apb_penable,
  input  wire        apb_pwrite,
  input  wire [31:0] apb_pwdata,
  output reg  [31:0] apb_prdata,
  output reg         apb_pready,
  output reg         apb_pslverr,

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

  reg [1:0] state;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      req_start   <= 1'b0;
      req_write   <= 1'b0;
      req_addr    <= 16'd0;
      req_wdata   <= 32'd0;
      apb_prdata  <= 32'd0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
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
              apb_prdata  <= 32'd0;
              apb_pready  <= 1'b1;
              apb_pslverr <= 1'b1;
              state       <= RESP;
            end
          end
        end

        WAIT: begin
          if (rsp_done) begin
            if (rsp_err | req_write) begin
              apb_prdata <= 32'd0;
            end else begin
              apb_prdata <= rsp_rdata;
            end
            apb_pready  <= 1'b1;
            apb_pslverr <= rsp_err;
            state       <= RESP;
          end else if (!link_up) begin
            apb_prdata  <= 32'd0;
            apb_pready  <= 1'b1;
            apb_pslverr <= 1'b1;
            state       <= RESP;
          end
        end

        // End with the access phase, or when the master leaves the bus
        default: begin
          if (apb_penable || !apb_psel) begin
            apb_pready  <= 1'b0;
            apb_pslverr <= 1'b0;
            state       <= IDLE;
          end
        end
      endcase
    end
  end

endmodule
