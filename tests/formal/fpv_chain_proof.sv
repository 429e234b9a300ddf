// Partition under proof

module fpv_chain_proof (
  input  wire        clk_rx,
  input  wire        rst_rx_n,
  input  wire [47:0] rx_data,
  input  wire        rx_valid,
  input  wire        rx_sts_start,
  input  wire        clk_core,
  input  wire        rst_core_n,
  input  wire        sq_push,
  input  wire        sq_sign,
  input  wire        sq_mark,
  input  wire [1:0]  sq_tag,
  input  wire [5:0]  sq_len,
  input  wire [2:0]  sq_nf,
  input  wire [7:0]  sq_nff,
  input  wire [7:0]  sq_pkf,
  input  wire        sq_flush,
  input  wire        rb_req,
  input  wire [8:0]  rb_addr,
  input  wire        scan_en,
  input  wire        test_mode,
  input  wire [5:0]  scan_in
);

  // Start both domains in reset and keep scan off
  reg first = 1'b1;

  always @($global_clock) begin
    first <= 1'b0;
  end

  always @* begin
    assume (!scan_en);
    assume (!test_mode);
    if (first) begin
      assume (!rst_core_n);
      assume (!rst_rx_n);
    end
  end

  fpv_chain u_chain (
    .clk_rx       (clk_rx),
    .rst_rx_n     (rst_rx_n),
    .rx_data      (rx_data),
    .rx_valid     (rx_valid),
    .rx_sts_start (rx_sts_start),
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .sq_push      (sq_push),
    .sq_sign      (sq_sign),
    .sq_mark      (sq_mark),
    .sq_tag       (sq_tag),
    .sq_len       (sq_len),
    .sq_nf        (sq_nf),
    .sq_nff       (sq_nff),
    .sq_pkf       (sq_pkf),
    .sq_flush     (sq_flush),
    .sq_level     (),
    .rpt_valid    (),
    .rpt_data     (),
    .rb_req       (rb_req),
    .rb_addr      (rb_addr),
    .rb_valid     (),
    .rb_data      (),
    .rb_round     (),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     ()
  );

endmodule
