// Cells cut from the pair proof

// The tap pairs' sums reach the banks only as the dump data that both copies share, so they are
// cut and their outputs left free. The clock gates drive nothing else.
(* blackbox *)
module fpv_tap_pair #(
  parameter INVERTED = 0
) (
  input  wire        clk_even,
  input  wire        clk_odd,
  input  wire        rst_n,
  input  wire        odd,
  input  wire        dump,
  input  wire        plus,
  input  wire        minus,
  input  wire [5:0]  sample_i,
  input  wire [5:0]  negated_i,
  input  wire [5:0]  sample_q,
  input  wire [5:0]  negated_q,
  input  wire [35:0] next_even,
  input  wire [35:0] next_odd,
  output wire [35:0] tap_even,
  output wire [35:0] tap_odd
);
endmodule

(* blackbox *)
module sg13g2_slgcp_1 (
  input  wire CLK,
  input  wire GATE,
  input  wire SCE,
  output wire GCLK
);
endmodule

// CIR bank macro. An access returns any word, and a write leaves any word at the output, so the
// proof holds for every content. The output holds until the next access.
module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [7:0]  A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [7:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);

  (* anyseq *) wire [63:0] fresh;

  wire access = A_MEN & (A_WEN | A_REN);
  wire write  = A_MEN & A_WEN;

  reg [63:0] word;

  always @(posedge A_CLK) begin
    if (access) begin
      word <= fresh;
    end
  end

  assign A_DOUT = word;

endmodule
