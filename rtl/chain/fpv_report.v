// Report unit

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
  output reg         rpt_valid,
  output reg  [31:0] rpt_data,
  output wire        round_done
);

  // Cycles from the first dump cycle to beat 0 of the segment report
  localparam [7:0] REPORT_DELAY = 8'd224;
  localparam integer LAST_TAP_NUMBER = TAPS - 1;
  localparam [6:0] LAST_TAP = LAST_TAP_NUMBER[6:0];
  localparam [2:0] CODE_MISSED = 3'd4;
  localparam [2:0] CODE_ABORT = 3'd5;

  // Phase the four taps around FP, one CORDIC run after another
  reg         phase_active;
  reg  [1:0]  phase_index;
  reg  [11:0] phase_m2;
  reg  [11:0] phase_m1;
  reg  [11:0] phase_0;
  reg  [11:0] phase_p1;

  reg  [31:0] next_tap;

  always @(*) begin
    case (phase_index)
      2'd0: next_tap = tap_m1;
      2'd1: next_tap = tap_0;
      default: next_tap = tap_p1;
    endcase
  end

  wire        run_done = phase_active & cordic_done;
  wire        run_next = run_done & (phase_index != 2'd3);

  assign cordic_start = fp_done | run_next;
  assign cordic_iq = fp_done ? tap_m2 : next_tap;

  // Taps outside the window, and every tap of a segment with no path, report phase 0
  wire        fp_found = fp_code != 2'd3;
  wire        m2_inside = fp_found & (fp >= 7'd2);
  wire        m1_inside = fp_found & (fp != 7'd0);
  wire        p1_inside = fp_found & (fp != LAST_TAP);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_active <= 1'b0;
      phase_index <= 2'd0;
      phase_m2 <= 12'd0;
      phase_m1 <= 12'd0;
      phase_0 <= 12'd0;
      phase_p1 <= 12'd0;
    end else begin
      if (fp_done) begin
        phase_active <= 1'b1;
        phase_index <= 2'd0;
      end else if (run_done) begin
        phase_index <= phase_index + 2'd1;
        if (phase_index == 2'd3) begin
          phase_active <= 1'b0;
        end
      end
      if (run_done & (phase_index == 2'd0)) begin
        phase_m2 <= m2_inside ? cordic_phase : 12'd0;
      end
      if (run_done & (phase_index == 2'd1)) begin
        phase_m1 <= m1_inside ? cordic_phase : 12'd0;
      end
      if (run_done & (phase_index == 2'd2)) begin
        phase_0 <= fp_found ? cordic_phase : 12'd0;
      end
      if (run_done & (phase_index == 2'd3)) begin
        phase_p1 <= p1_inside ? cordic_phase : 12'd0;
      end
    end
  end

  // Time the segment report from the dump start
  reg         scheduled;
  reg  [7:0]  timer;

  // Hold beat 0 back when the round aborts in this cycle or the one before. The registered
  // cancel comes a cycle after the abort, too late for a report that is due now.
  wire        start_segment = scheduled & (timer == REPORT_DELAY - 8'd1) & ~cancel_now & ~cancel;
  wire        near_segment = scheduled & (timer >= REPORT_DELAY - 8'd4);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scheduled <= 1'b0;
      timer <= 8'd0;
    end else begin
      if (dump_first) begin
        scheduled <= 1'b1;
        timer <= 8'd1;
      end else if (cancel | start_segment) begin
        scheduled <= 1'b0;
      end else if (scheduled) begin
        timer <= timer + 8'd1;
      end
    end
  end

  // Hold MISSED and ABORT until the port is free
  reg         abort_pending;
  reg  [1:0]  pending_tag;
  reg  [1:0]  pending_segment;
  reg         missed_pending;
  reg  [1:0]  beat;
  reg         event_report;
  reg  [1:0]  sent_segment;

  wire        port_free = (beat == 2'd0) & ~start_segment & ~near_segment;
  wire        start_abort = abort_pending & port_free;
  wire        start_missed = missed_pending & ~abort_pending & port_free;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abort_pending <= 1'b0;
      pending_tag <= 2'd0;
      pending_segment <= 2'd0;
      missed_pending <= 1'b0;
    end else begin
      if (abort) begin
        abort_pending <= 1'b1;
        pending_tag <= abort_tag;
        pending_segment <= abort_segment;
      end else if (start_abort) begin
        abort_pending <= 1'b0;
      end
      if (missed) begin
        missed_pending <= 1'b1;
      end else if (start_missed) begin
        missed_pending <= 1'b0;
      end
    end
  end

  // Beat 0 of each report
  wire        none = fp_code == 2'd3;
  wire [16:0] reported_mag = none ? 17'd0 : fp_mag;
  wire [31:0] segment_beat = {1'b0, reported_mag, fp, segment_tag, segment, 1'b0, fp_code};
  wire [31:0] abort_beat = {25'd0, pending_tag, pending_segment, CODE_ABORT};
  wire [31:0] missed_beat = {29'd0, CODE_MISSED};

  // Send three beats, then leave the port idle for at least one cycle
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat <= 2'd0;
      event_report <= 1'b0;
      sent_segment <= 2'd0;
      rpt_valid <= 1'b0;
      rpt_data <= 32'd0;
    end else begin
      if (start_segment) begin
        beat <= 2'd1;
        event_report <= 1'b0;
        sent_segment <= segment;
        rpt_valid <= 1'b1;
        rpt_data <= segment_beat;
      end else if (start_abort) begin
        beat <= 2'd1;
        event_report <= 1'b1;
        rpt_valid <= 1'b1;
        rpt_data <= abort_beat;
      end else if (start_missed) begin
        beat <= 2'd1;
        event_report <= 1'b1;
        rpt_valid <= 1'b1;
        rpt_data <= missed_beat;
      end else if (beat == 2'd1) begin
        beat <= 2'd2;
        rpt_data <= event_report ? 32'd0 : {8'd0, phase_m1, phase_m2};
      end else if (beat == 2'd2) begin
        beat <= 2'd3;
        rpt_data <= event_report ? 32'd0 : {8'd0, phase_p1, phase_0};
      end else begin
        beat <= 2'd0;
        rpt_valid <= 1'b0;
        rpt_data <= 32'd0;
      end
    end
  end

  // A round is complete once its segment-3 report has gone out
  assign round_done = (beat == 2'd3) & ~event_report & (sent_segment == 2'd3);

endmodule
