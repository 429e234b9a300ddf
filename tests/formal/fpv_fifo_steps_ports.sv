// Ports of the formal steps, for the frontend that reads the pair

module fpv_fifo_steps (
  input  wire       clk_rx,
  input  wire       clk_core,
  output wire       first,
  output wire [1:0] rx_edges
);
endmodule
