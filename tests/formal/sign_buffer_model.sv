// Sign buffer macro for the multicycle proof

// Stands in for the 512x32 macro in the proof only. A read returns any word, so the proof holds
// for every content. The output is unsettled, any value in every bit, from the access's edge to
// the next edge, since the read takes longer than one core period, and then holds the word until
// the next access. A write leaves any word behind.
module RM_IHPSG13_1P_512x32_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [8:0]  A_ADDR,
  input  wire [31:0] A_DIN,
  input  wire        A_DLY,
  output wire [31:0] A_DOUT,
  input  wire [31:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [8:0]  A_BIST_ADDR,
  input  wire [31:0] A_BIST_DIN,
  input  wire [31:0] A_BIST_BM
);

  (* anyseq *) wire [31:0] fresh;
  (* anyseq *) wire [31:0] unsettled;

  wire access = A_MEN & (A_WEN | A_REN);
  wire read   = A_MEN & A_REN & ~A_WEN;

  reg [31:0] word;
  reg        settled;

  always @(posedge A_CLK) begin
    if (access) begin
      word    <= fresh;
      settled <= 1'b0;
    end else begin
      settled <= 1'b1;
    end
  end

  assign A_DOUT = settled ? word : unsettled;

endmodule
