// Receive chain partition

module fpv_chain #(
  parameter TAPS = 104
) (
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
  output wire [5:0]  sq_level,
  output wire        rpt_valid,
  output wire [31:0] rpt_data,
  input  wire        rb_req,
  input  wire [8:0]  rb_addr,
  output wire        rb_valid,
  output wire [31:0] rb_data,
  output wire [2:0]  rb_round,
  input  wire        scan_en,
  input  wire        test_mode,
  input  wire [5:0]  scan_in,
  output wire [5:0]  scan_out
);

  // Core reset
  wire        core_reset_n;

  fpv_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_n)
  );

  // Sample FIFO
  wire        word_valid;
  wire [47:0] word_data;
  wire        word_sts_start;
  wire        word_gap;
  wire        word_ovf;
  wire        read_side_up;

  fpv_sample_fifo u_fifo (
    .clk_rx         (clk_rx),
    .clk_core       (clk_core),
    .rst_rx_n       (rst_rx_n),
    .rst_core_n     (rst_core_n),
    .core_reset_n   (core_reset_n),
    .test_mode      (test_mode),
    .rx_data        (rx_data),
    .rx_valid       (rx_valid),
    .rx_sts_start   (rx_sts_start),
    .word_valid     (word_valid),
    .word_data      (word_data),
    .word_sts_start (word_sts_start),
    .word_gap       (word_gap),
    .word_ovf       (word_ovf),
    .read_side_up   (read_side_up)
  );

  // Sign queue
  wire        pop;
  wire        head_valid;
  wire        head_sign;
  wire        head_mark;
  wire [1:0]  head_tag;
  wire [5:0]  pending_len;
  wire [2:0]  pending_nf;
  wire [7:0]  pending_nff;
  wire [7:0]  pending_pkf;
  wire        flush;
  wire        overflow;

  fpv_sign_queue u_queue (
    .clk         (clk_core),
    .rst_n       (core_reset_n),
    .sq_push     (sq_push),
    .sq_sign     (sq_sign),
    .sq_mark     (sq_mark),
    .sq_tag      (sq_tag),
    .sq_len      (sq_len),
    .sq_nf       (sq_nf),
    .sq_nff      (sq_nff),
    .sq_pkf      (sq_pkf),
    .sq_flush    (sq_flush),
    .sq_level    (sq_level),
    .pop         (pop),
    .head_valid  (head_valid),
    .head_sign   (head_sign),
    .head_mark   (head_mark),
    .head_tag    (head_tag),
    .pending_len (pending_len),
    .pending_nf  (pending_nf),
    .pending_nff (pending_nff),
    .pending_pkf (pending_pkf),
    .flush       (flush),
    .overflow    (overflow)
  );

  // Round timeline
  wire        feed;
  wire        odd;
  wire        sign_enter;
  wire        sign_valid;
  wire        sign_value;
  wire        window_clear;
  wire        dump_start;
  wire        dump_store;
  wire        dump_busy;
  wire [2:0]  round_nf;
  wire [7:0]  round_nff;
  wire [7:0]  round_pkf;
  wire [1:0]  segment_tag;
  wire [1:0]  segment;
  wire        missed;
  wire        abort;
  wire [1:0]  abort_tag;
  wire [1:0]  abort_segment;
  wire        cancel_now;
  wire        cancel;

  fpv_round_timeline #(
    .TAPS (TAPS)
  ) u_timeline (
    .clk            (clk_core),
    .rst_n          (core_reset_n),
    .word_valid     (word_valid),
    .word_sts_start (word_sts_start),
    .word_gap       (word_gap),
    .word_ovf       (word_ovf),
    .read_side_up   (read_side_up),
    .head_valid     (head_valid),
    .head_sign      (head_sign),
    .head_mark      (head_mark),
    .head_tag       (head_tag),
    .pending_len    (pending_len),
    .pending_nf     (pending_nf),
    .pending_nff    (pending_nff),
    .pending_pkf    (pending_pkf),
    .flush          (flush),
    .overflow       (overflow),
    .dump_busy      (dump_busy),
    .pop            (pop),
    .feed           (feed),
    .odd            (odd),
    .sign_enter     (sign_enter),
    .sign_valid     (sign_valid),
    .sign_value     (sign_value),
    .window_clear   (window_clear),
    .dump_start     (dump_start),
    .dump_store     (dump_store),
    .round_nf       (round_nf),
    .round_nff      (round_nff),
    .round_pkf      (round_pkf),
    .segment_tag    (segment_tag),
    .segment        (segment),
    .missed         (missed),
    .abort          (abort),
    .abort_tag      (abort_tag),
    .abort_segment  (abort_segment),
    .cancel_now     (cancel_now),
    .cancel         (cancel)
  );

  // Correlator
  wire        dump_valid;
  wire        dump_first;
  wire [5:0]  dump_index;
  wire [63:0] head_word;

  fpv_correlator #(
    .TAPS (TAPS)
  ) u_correlator (
    .clk          (clk_core),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .word_data    (word_data),
    .feed         (feed),
    .odd          (odd),
    .sign_enter   (sign_enter),
    .sign_valid   (sign_valid),
    .sign_value   (sign_value),
    .window_clear (window_clear),
    .dump_start   (dump_start),
    .dump_store   (dump_store),
    .dump_busy    (dump_busy),
    .dump_valid   (dump_valid),
    .dump_first   (dump_first),
    .dump_index   (dump_index),
    .head_word    (head_word)
  );

  // CIR banks
  wire        write_valid;
  wire [5:0]  write_index;
  wire [63:0] write_data;
  wire        search_req;
  wire [5:0]  search_addr;
  wire [63:0] search_data;
  wire        round_done;

  fpv_cir_bank_ctrl #(
    .TAPS (TAPS)
  ) u_banks (
    .clk         (clk_core),
    .rst_n       (core_reset_n),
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

  // First path
  wire        fp_done;
  wire [1:0]  fp_code;
  wire [6:0]  fp;
  wire [16:0] fp_mag;
  wire [31:0] tap_m2;
  wire [31:0] tap_m1;
  wire [31:0] tap_0;
  wire [31:0] tap_p1;

  fpv_first_path #(
    .TAPS (TAPS)
  ) u_first_path (
    .clk           (clk_core),
    .rst_n         (core_reset_n),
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

  // Phase of the taps around FP
  wire        cordic_start;
  wire [31:0] cordic_iq;
  wire        cordic_done;
  wire [11:0] cordic_phase;

  fpv_phase_cordic u_cordic (
    .clk   (clk_core),
    .rst_n (core_reset_n),
    .start (cordic_start),
    .iq    (cordic_iq),
    .done  (cordic_done),
    .phase (cordic_phase)
  );

  // Reports
  fpv_report #(
    .TAPS (TAPS)
  ) u_report (
    .clk           (clk_core),
    .rst_n         (core_reset_n),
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

  // Scan chains are stitched after placement
  assign scan_out = 6'd0;

endmodule
