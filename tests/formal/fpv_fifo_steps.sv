// Formal steps of the sample FIFO's proof

module fpv_fifo_steps (
  input  wire       clk_rx,
  input  wire       clk_core,
  output reg        first,
  output wire [1:0] rx_edges
);

  reg core_seen = 1'b0;
  reg rx_seen = 1'b0;

  reg [1:0] rx_before = 2'd0;

  initial begin
    first = 1'b1;
  end

  wire core_edge = clk_core & ~core_seen;
  wire rx_edge = clk_rx & ~rx_seen;

  // Count the receive edges since the last core edge, this step's included, and one that comes
  // with a core edge in the new count
  wire [2:0] count = core_edge ? {2'd0, rx_edge} : {1'b0, rx_before} + {2'd0, rx_edge};

  assign rx_edges = count[1:0];

  always @($global_clock) begin
    first <= 1'b0;
    core_seen <= clk_core;
    rx_seen <= clk_rx;
    rx_before <= count[1:0];
  end

  always @* begin
    assume (count <= 3'd2);
  end

endmodule
