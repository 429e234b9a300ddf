// Report unit beside its mutant

module fpv_report #(
  parameter TAPS = 128
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        dump_first,
  input  wire [1:0]  segment_tag,
  input  wire [1:0]  segment,
  input  wire        cancel_now,
  input  wire        cancel,
  input  wire        missed,
  input  wire        abort,
  input  wire [1:0]  abort_tag,
  input  wire [1:0]  abort_segment,
  input  wire        fp_done,
  input  wire [1:0]  fp_code,
  input  wire [6:0]  fp,
  input  wire [16:0] fp_mag,
  input  wire [31:0] tap_m2,
  input  wire [31:0] tap_m1,
  input  wire [31:0] tap_0,
  input  wire [31:0] tap_p1,
  output wire        cordic_start,
  output wire [31:0] cordic_iq,
  input  wire        cordic_done,
  input  wire [11:0] cordic_phase,
  output wire        rpt_valid,
  output wire [31:0] rpt_data,
  output wire        round_done,
  output wire [1:0]  round_tag
);

  wire [1:0]  mutant_round_tag;

  // Drive the partition from the design's unit
  fpv_report_design #(.TAPS(TAPS)) u_design (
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
    .round_done    (round_done),
    .round_tag     (round_tag)
  );

  // Feed the mutant the same inputs
  fpv_report_mutant #(.TAPS(TAPS)) u_mutant (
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
    .cordic_start  (),
    .cordic_iq     (),
    .cordic_done   (cordic_done),
    .cordic_phase  (cordic_phase),
    .rpt_valid     (),
    .rpt_data      (),
    .round_done    (),
    .round_tag     (mutant_round_tag)
  );

  // Compare the tag where the bank control takes it, in a cycle of round_done. The other outputs
  // and registers of the two units are proved equal on their own.
  always @* begin
    if (round_done) begin
      assert (mutant_round_tag == round_tag);
    end
  end

endmodule
