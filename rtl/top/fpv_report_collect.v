// Report grouping for the angle checker

module fpv_report_collect (
  input  wire         clk,
  input  wire         rst_n,

  input  wire [3:0]   rpt_valid,
  input  wire [31:0]  rpt_data0,
  input  wire [31:0]  rpt_data1,
  input  wire [31:0]  rpt_data2,
  input  wire [31:0]  rpt_data3,

  output reg          group_open,
  output wire         group_start,
  output reg  [1:0]   group_tag,
  output reg  [1:0]   group_segment,

  output reg          closed,
  output reg  [1:0]   closed_tag,
  output reg  [1:0]   closed_segment,
  output reg  [3:0]   closed_present,
  output reg  [3:0]   closed_edge,
  output reg  [27:0]  closed_fp,
  output reg  [35:0]  closed_phase_m2,
  output reg  [47:0]  closed_phase_m1,
  output reg  [47:0]  closed_phase_0,

  output reg  [3:0]   ev_missed,
  output reg  [3:0]   ev_abort,
  output reg          ev_discard
);

  localparam [2:0] CODE_NONE   = 3'd3;
  localparam [2:0] CODE_MISSED = 3'd4;
  localparam [2:0] CODE_ABORT  = 3'd5;

  wire [95:0] data_all = {rpt_data3[23:0], rpt_data2[23:0], rpt_data1[23:0], rpt_data0[23:0]};

  // Reserved beat bits, left unconnected
  wire [31:0] unused_reserved = {rpt_data3[31:24], rpt_data2[31:24], rpt_data1[31:24], rpt_data0[31:24]};

  wire [3:0]  complete;
  wire [3:0]  missed_seen;
  wire [3:0]  abort_seen;
  wire [7:0]  held_tag;
  wire [7:0]  held_segment;
  wire [3:0]  held_edge;
  wire [27:0] held_fp;
  wire [35:0] held_phase_m2;
  wire [47:0] held_phase_m1;

  genvar c;
  generate
    for (c = 0; c < 4; c = c + 1) begin : g_chain
      wire [23:0] data = data_all[24*c+23:24*c];

      reg [1:0]  position;
      reg [2:0]  code;
      reg [1:0]  tag;
      reg [1:0]  segment;
      reg [6:0]  fp;
      reg [11:0] phase_m1;

      wire first_beat = rpt_valid[c] & (position == 2'd0);
      wire second_beat = rpt_valid[c] & (position == 2'd1);

      assign complete[c] = rpt_valid[c] & (position == 2'd2) & (code <= CODE_NONE);
      assign missed_seen[c] = first_beat & (data[2:0] == CODE_MISSED);
      assign abort_seen[c] = first_beat & (data[2:0] == CODE_ABORT);
      assign held_tag[2*c+1:2*c] = tag;
      assign held_segment[2*c+1:2*c] = segment;
      assign held_edge[c] = (code != 3'd0);
      assign held_fp[7*c+6:7*c] = fp;
      assign held_phase_m1[12*c+11:12*c] = phase_m1;

      // Count beats, back-to-back reports included
      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          position <= 2'd0;
        end else if (rpt_valid[c] && position != 2'd2) begin
          position <= position + 2'd1;
        end else begin
          position <= 2'd0;
        end
      end

      // Hold beats 0 and 1 until the report is complete
      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          code <= 3'd0;
          tag <= 2'd0;
          segment <= 2'd0;
        end else if (first_beat) begin
          code <= data[2:0];
          segment <= data[4:3];
          tag <= data[6:5];
        end
      end

      always @(posedge clk) begin
        if (first_beat) begin
          fp <= data[13:7];
        end
        if (second_beat) begin
          phase_m1 <= data[23:12];
        end
      end

      // Chain 3 takes part in no check at tap e-1, so its FP-2 phase is not kept
      if (c < 3) begin : g_before
        reg [11:0] phase_m2;

        assign held_phase_m2[12*c+11:12*c] = phase_m2;

        always @(posedge clk) begin
          if (second_beat) begin
            phase_m2 <= data[11:0];
          end
        end
      end
    end
  endgenerate

  // Flag missed and aborted rounds
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_missed <= 4'd0;
      ev_abort <= 4'd0;
    end else begin
      ev_missed <= missed_seen;
      ev_abort <= abort_seen;
    end
  end

  // Open group slots
  reg [5:0]   group_timer;
  reg [3:0]   present;
  reg [3:0]   spoiled;
  reg [3:0]   slot_edge;
  reg [27:0]  slot_fp;
  reg [35:0]  slot_phase_m2;
  reg [47:0]  slot_phase_m1;
  reg [47:0]  slot_phase_0;

  // Pick the opener, lowest chain first
  wire closing = group_open & (group_timer == 6'd32);
  wire joining = group_open & ~closing;
  wire opening = ~joining & (|complete);

  reg [1:0] opener_tag;
  reg [1:0] opener_segment;

  always @(*) begin
    if (complete[0]) begin
      opener_tag = held_tag[1:0];
      opener_segment = held_segment[1:0];
    end else if (complete[1]) begin
      opener_tag = held_tag[3:2];
      opener_segment = held_segment[3:2];
    end else if (complete[2]) begin
      opener_tag = held_tag[5:4];
      opener_segment = held_segment[5:4];
    end else begin
      opener_tag = held_tag[7:6];
      opener_segment = held_segment[7:6];
    end
  end

  // Sort completed reports into the group or out of it
  wire [1:0] key_tag = joining ? group_tag : opener_tag;
  wire [1:0] key_segment = joining ? group_segment : opener_segment;

  wire [3:0]   match;
  wire [3:0]   mismatch;
  wire [3:0]   next_edge;
  wire [27:0]  next_fp;
  wire [35:0]  next_phase_m2;
  wire [47:0]  next_phase_m1;
  wire [47:0]  next_phase_0;

  // Take a matching report into its chain's slot, the last beat straight from the port
  generate
    for (c = 0; c < 4; c = c + 1) begin : g_slot
      assign match[c] = complete[c] & (held_tag[2*c+1:2*c] == key_tag) & (held_segment[2*c+1:2*c] == key_segment);
      assign mismatch[c] = complete[c] & ~match[c];
      assign next_edge[c] = match[c] ? held_edge[c] : slot_edge[c];
      assign next_fp[7*c+6:7*c] = match[c] ? held_fp[7*c+6:7*c] : slot_fp[7*c+6:7*c];
      assign next_phase_m1[12*c+11:12*c] = match[c] ? held_phase_m1[12*c+11:12*c] : slot_phase_m1[12*c+11:12*c];
      assign next_phase_0[12*c+11:12*c] = match[c] ? data_all[24*c+11:24*c] : slot_phase_0[12*c+11:12*c];

      if (c < 3) begin : g_before
        assign next_phase_m2[12*c+11:12*c] = match[c] ? held_phase_m2[12*c+11:12*c] : slot_phase_m2[12*c+11:12*c];
      end
    end
  endgenerate

  always @(posedge clk) begin
    slot_edge <= next_edge;
    slot_fp <= next_fp;
    slot_phase_m2 <= next_phase_m2;
    slot_phase_m1 <= next_phase_m1;
    slot_phase_0 <= next_phase_0;
  end

  assign group_start = group_open & (group_timer == 6'd1);

  // Run the group window
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_open <= 1'b0;
      group_timer <= 6'd0;
      group_tag <= 2'd0;
      group_segment <= 2'd0;
      present <= 4'd0;
      spoiled <= 4'd0;
      ev_discard <= 1'b0;
    end else begin
      ev_discard <= |mismatch;
      if (opening) begin
        group_open <= 1'b1;
        group_timer <= 6'd1;
        group_tag <= opener_tag;
        group_segment <= opener_segment;
        present <= match;
        spoiled <= mismatch;
      end else if (closing) begin
        group_open <= 1'b0;
        group_timer <= 6'd0;
      end else if (group_open) begin
        group_timer <= group_timer + 6'd1;
        present <= present | match;
        spoiled <= spoiled | mismatch;
      end
    end
  end

  // Copy the closing group for evaluation
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      closed <= 1'b0;
      closed_tag <= 2'd0;
      closed_segment <= 2'd0;
      closed_present <= 4'd0;
    end else begin
      closed <= closing;
      if (closing) begin
        closed_tag <= group_tag;
        closed_segment <= group_segment;
        closed_present <= present & ~spoiled;
      end
    end
  end

  always @(posedge clk) begin
    if (closing) begin
      closed_edge <= slot_edge;
      closed_fp <= slot_fp;
      closed_phase_m2 <= slot_phase_m2;
      closed_phase_m1 <= slot_phase_m1;
      closed_phase_0 <= slot_phase_0;
    end
  end

endmodule
