// Back end of the partition from the CIR banks to the reports

module @NAME@ #(
  parameter TAPS = 128
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        dump_valid,
  input  wire        dump_first,
  input  wire [5:0]  dump_index,
  input  wire [63:0] head_word,
  input  wire [1:0]  segment,
  input  wire [1:0]  segment_tag,
  input  wire [2:0]  round_nf,
  input  wire [7:0]  round_nff,
  input  wire [7:0]  round_pkf,
  input  wire        cancel_now,
  input  wire        cancel,
  input  wire        missed,
  input  wire        abort,
  input  wire [1:0]  abort_tag,
  input  wire [1:0]  abort_segment,
  input  wire        rb_req,
  input  wire [8:0]  rb_addr,
  output wire        rb_valid,
  output wire [31:0] rb_data,
  output wire [2:0]  rb_round,
  output wire        rpt_valid,
  output wire [31:0] rpt_data
);

  wire        write_valid;
  wire [5:0]  write_index;
  wire [63:0] write_data;
  wire        search_req;
  wire [5:0]  search_addr;
  wire [63:0] search_data;
  wire        round_done;

  @BANKS@ #(
    .TAPS (TAPS)
  ) u_banks (
    .clk         (clk),
    .rst_n       (rst_n),
    .dump_valid  (dump_valid),
    .dump_first  (dump_first),
    .dump_index  (dump_index),
    .head_word   (head_word),
    .segment     (segment),
    .write_valid (write_valid),
    .write_index (write_index),
    .write_data  (write_data),
    .search_req  (search_req),
    .search_addr (search_addr),
    .search_data (search_data),
    .round_done  (round_done),
    .rb_req      (rb_req),
    .rb_addr     (rb_addr),
    .rb_valid    (rb_valid),
    .rb_data     (rb_data),
    .rb_round    (rb_round)
  );

  wire        fp_done;
  wire [1:0]  fp_code;
  wire [6:0]  fp;
  wire [16:0] fp_mag;
  wire [31:0] tap_m2;
  wire [31:0] tap_m1;
  wire [31:0] tap_0;
  wire [31:0] tap_p1;

  @FIRST_PATH@ #(
    .TAPS (TAPS)
  ) u_first_path (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (dump_first),
    .nf_log2       (round_nf),
    .nf_factor     (round_nff),
    .peak_fraction (round_pkf),
    .dump_valid    (write_valid),
    .dump_index    (write_index),
    .dump_data     (write_data),
    .rd_req        (search_req),
    .rd_addr       (search_addr),
    .rd_data       (search_data),
    .done          (fp_done),
    .code          (fp_code),
    .fp            (fp),
    .fp_mag        (fp_mag),
    .tap_m2        (tap_m2),
    .tap_m1        (tap_m1),
    .tap_0         (tap_0),
    .tap_p1        (tap_p1)
  );

  wire        cordic_start;
  wire [31:0] cordic_iq;
  wire        cordic_done;
  wire [11:0] cordic_phase;

  fpv_phase_cordic u_cordic (
    .clk   (clk),
    .rst_n (rst_n),
    .start (cordic_start),
    .iq    (cordic_iq),
    .done  (cordic_done),
    .phase (cordic_phase)
  );

  fpv_report #(
    .TAPS (TAPS)
  ) u_report (
    .clk           (clk),
    .rst_n         (rst_n),
    .dump_first    (dump_first),
    .segment_tag   (segment_tag),
    .segment       (segment),
    .cancel_now    (cancel_now),
    .cancel        (cancel),
    .missed        (missed),
    .abort         (abort),
    .abort_tag     (abort_tag),
    .abort_segment (abort_segment),
    .fp_done       (fp_done),
    .fp_code       (fp_code),
    .fp            (fp),
    .fp_mag        (fp_mag),
    .tap_m2        (tap_m2),
    .tap_m1        (tap_m1),
    .tap_0         (tap_0),
    .tap_p1        (tap_p1),
    .cordic_start  (cordic_start),
    .cordic_iq     (cordic_iq),
    .cordic_done   (cordic_done),
    .cordic_phase  (cordic_phase),
    .rpt_valid     (rpt_valid),
    .rpt_data      (rpt_data),
    .round_done    (round_done)
  );

endmodule
