// Angle checker

module fpv_angle_checker (
  input  wire        clk,
  input  wire        rst_n,

  input  wire [3:0]  rpt_valid,
  input  wire [31:0] rpt_data0,
  input  wire [31:0] rpt_data1,
  input  wire [31:0] rpt_data2,
  input  wire [31:0] rpt_data3,

  output wire [1:0]  par_tag,
  input  wire [15:0] par_round,
  input  wire [5:0]  par_cal_sel,
  input  wire [15:0] par_tol_pair,
  input  wire [15:0] par_tol_seg,
  input  wire [15:0] par_tol_early,

  input  wire        tab_req,
  input  wire        tab_sel,
  input  wire        tab_write,
  input  wire [7:0]  tab_addr,
  input  wire [31:0] tab_wdata,
  output reg         tab_ack,
  output wire [31:0] tab_rdata,

  output reg         verdict_valid,
  output reg  [63:0] verdict,
  output wire [3:0]  ev_missed,
  output wire [3:0]  ev_abort,
  output reg         ev_discard,
  output wire        round_open
);

  localparam [2:0] REASON_MISSING     = 3'd6;
  localparam [2:0] REASON_TABLE_WRITE = 3'd7;

  // Report grouping
  wire         group_open;
  wire         group_start;
  wire [1:0]   group_tag;
  wire [1:0]   group_segment;
  wire         closed;
  wire [1:0]   closed_tag;
  wire [1:0]   closed_segment;
  wire [3:0]   closed_present;
  wire [3:0]   closed_edge;
  wire [27:0]  closed_fp;
  wire [35:0]  closed_phase_m2;
  wire [47:0]  closed_phase_m1;
  wire [47:0]  closed_phase_0;
  wire         report_discard;

  fpv_report_collect u_collect (
    .clk            (clk),
    .rst_n          (rst_n),
    .rpt_valid      (rpt_valid),
    .rpt_data0      (rpt_data0),
    .rpt_data1      (rpt_data1),
    .rpt_data2      (rpt_data2),
    .rpt_data3      (rpt_data3),
    .group_open     (group_open),
    .group_start    (group_start),
    .group_tag      (group_tag),
    .group_segment  (group_segment),
    .closed         (closed),
    .closed_tag     (closed_tag),
    .closed_segment (closed_segment),
    .closed_present (closed_present),
    .closed_edge    (closed_edge),
    .closed_fp      (closed_fp),
    .closed_phase_m2 (closed_phase_m2),
    .closed_phase_m1 (closed_phase_m1),
    .closed_phase_0  (closed_phase_0),
    .ev_missed      (ev_missed),
    .ev_abort       (ev_abort),
    .ev_discard     (report_discard)
  );

  // Round state
  reg        round_active;
  reg [1:0]  round_tag;
  reg [1:0]  round_expected;
  reg        round_failed;
  reg [2:0]  round_reason;
  reg [1:0]  round_chain;
  reg [1:0]  round_segment;
  reg [6:0]  round_fp0;
  reg [15:0] round_azimuth0;
  reg [15:0] round_elevation0;
  reg        round_table_write;
  reg        group_table_write;
  reg [15:0] round_number;
  reg [5:0]  round_cal_sel;
  reg [15:0] round_tol_pair;
  reg [15:0] round_tol_seg;
  reg [15:0] round_tol_early;
  reg        eval_busy;

  // Look up a group's round when the group opens, and the open round's tag otherwise. A FLUSH
  // lets the intake give a tag again within a few cycles, so a round's number and parameters
  // are kept from that first lookup on.
  reg [15:0] group_number;
  reg [5:0]  group_cal_sel;
  reg [15:0] group_tol_pair;
  reg [15:0] group_tol_seg;
  reg [15:0] group_tol_early;

  assign par_tag = group_start ? group_tag : round_tag;

  always @(posedge clk) begin
    if (group_start) begin
      group_number <= par_round;
      group_cal_sel <= par_cal_sel;
      group_tol_pair <= par_tol_pair;
      group_tol_seg <= par_tol_seg;
      group_tol_early <= par_tol_early;
    end
  end

  // Decide what the closed group does to the round
  wire same_round = round_active & (closed_tag == round_tag);
  wire new_round = closed & (closed_segment == 2'd0) & ~same_round;
  wire next_group = closed & (closed_segment != 2'd0) & same_round & (closed_segment == round_expected);
  wire end_missing = new_round & round_active;
  wire evaluate = new_round | next_group;
  wire group_discard = closed & ~evaluate;

  // Evaluation, which reads the round's parameters from its second step on, after a new round
  // has loaded them
  wire        eval_cal_read;
  wire [7:0]  eval_cal_addr;
  wire        eval_geo_read;
  wire [7:0]  eval_geo_addr;
  wire        eval_done;
  wire        eval_fail;
  wire [2:0]  eval_reason;
  wire [1:0]  eval_chain;
  wire [1:0]  eval_segment;
  wire [6:0]  eval_first_path;
  wire [15:0] eval_azimuth;
  wire [15:0] eval_elevation;
  reg  [31:0] cal_captured;
  reg  [31:0] geo_captured;

  fpv_angle_eval u_eval (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (evaluate),
    .skip         (next_group & round_failed),
    .segment      (closed_segment),
    .present      (closed_present),
    .chain_edge   (closed_edge),
    .fp           (closed_fp),
    .phase_m2     (closed_phase_m2),
    .phase_m1     (closed_phase_m1),
    .phase_0      (closed_phase_0),
    .cal_sel      (round_cal_sel),
    .tol_pair     (round_tol_pair),
    .tol_seg      (round_tol_seg),
    .tol_early    (round_tol_early),
    .azimuth0     (round_azimuth0),
    .elevation0   (round_elevation0),
    .cal_next_read (eval_cal_read),
    .cal_next_addr (eval_cal_addr),
    .cal_data     (cal_captured[11:0]),
    .geo_next_read (eval_geo_read),
    .geo_next_addr (eval_geo_addr),
    .geo_data     (geo_captured),
    .done         (eval_done),
    .fail         (eval_fail),
    .reason       (eval_reason),
    .chain        (eval_chain),
    .fail_segment (eval_segment),
    .first_path   (eval_first_path),
    .azimuth      (eval_azimuth),
    .elevation    (eval_elevation)
  );

  // Table port: evaluation reads first, then one APB access at a time. The evaluation names its
  // reads a cycle ahead, and an access is issued only into a cycle that the evaluation leaves free.
  reg issued;
  reg issued_write;
  reg read_pending;
  reg read_geo;

  wire table_busy = tab_sel ? eval_geo_read : eval_cal_read;
  wire access = tab_req & ~issued & ~read_pending & ~tab_ack & ~table_busy;
  wire table_write = access & tab_write;

  // Drive every enable, write and address pin of the tables straight from a register, which
  // removes the step decode and the port select from the macros' input paths. The write data
  // comes from the register block's own register.
  reg         cal_enable;
  reg         cal_write;
  reg  [7:0]  cal_addr;
  reg         geo_enable;
  reg         geo_write;
  reg  [7:0]  geo_addr;
  wire [31:0] cal_rdata;
  wire [31:0] geo_rdata;

  always @(posedge clk) begin
    if (!rst_n) begin
      cal_enable <= 1'b0;
      cal_write <= 1'b0;
      geo_enable <= 1'b0;
      geo_write <= 1'b0;
    end else begin
      cal_enable <= eval_cal_read | (access & ~tab_sel);
      cal_write <= table_write & ~tab_sel;
      geo_enable <= eval_geo_read | (access & tab_sel);
      geo_write <= table_write & tab_sel;
    end
  end

  always @(posedge clk) begin
    cal_addr <= eval_cal_read ? eval_cal_addr : tab_addr;
    geo_addr <= eval_geo_read ? eval_geo_addr : tab_addr;
  end

  fpv_sram_256x32 u_cal_table (
    .clk   (clk),
    .en    (cal_enable),
    .write (cal_write),
    .addr  (cal_addr),
    .wdata (tab_wdata),
    .rdata (cal_rdata)
  );

  fpv_sram_256x32 u_geo_table (
    .clk   (clk),
    .en    (geo_enable),
    .write (geo_write),
    .addr  (geo_addr),
    .wdata (tab_wdata),
    .rdata (geo_rdata)
  );

  // Capture both macro outputs at their pins
  always @(posedge clk) begin
    cal_captured <= cal_rdata;
    geo_captured <= geo_rdata;
  end

  // Acknowledge a write once it is in the pin registers, from which the macro takes it at the
  // next edge even if a core reset starts in between, and a read when its word is captured.
  // These registers decide the table enables, so they reset at a clock edge like the enables.
  always @(posedge clk) begin
    if (!rst_n) begin
      issued <= 1'b0;
      issued_write <= 1'b0;
      read_pending <= 1'b0;
      read_geo <= 1'b0;
      tab_ack <= 1'b0;
    end else begin
      issued <= access;
      issued_write <= table_write;
      read_pending <= issued & ~issued_write;
      tab_ack <= table_write | read_pending;
      if (access) begin
        read_geo <= tab_sel;
      end
    end
  end

  assign tab_rdata = read_geo ? geo_captured : cal_captured;

  // Reset the calibration set at a clock edge, since it forms the calibration table's next address
  always @(posedge clk) begin
    if (!rst_n) begin
      round_cal_sel <= 6'd0;
    end else if (new_round) begin
      round_cal_sel <= group_cal_sel;
    end
  end

  // Track table writes from a segment-0 group's opening to its round's verdict
  wire group_candidate = group_open & (group_segment == 2'd0) & ~(round_active & (group_tag == round_tag));

  assign round_open = round_active | group_candidate | new_round;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_table_write <= 1'b0;
    end else begin
      group_table_write <= (group_table_write & ~group_start) | (table_write & group_open);
    end
  end

  // Track the evaluation in progress
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eval_busy <= 1'b0;
    end else if (evaluate) begin
      eval_busy <= 1'b1;
    end else if (eval_done) begin
      eval_busy <= 1'b0;
    end
  end

  // Close the open round as MISSING once the intake has given its tag to a newer round, which only
  // a FLUSH allows. Its later groups could not be told from the newer round's.
  wire       tag_reused = round_active & ~group_start & (par_round != round_number);
  wire       reuse_close = tag_reused & ~evaluate & ~eval_busy;

  // Fold the evaluated group into the round
  wire       eval_first_fail = eval_done & ~round_failed & eval_fail;
  wire       eval_final = eval_done & (eval_segment == 2'd3);
  wire       issue = end_missing | eval_final | reuse_close;
  wire       table_written = round_table_write | table_write;

  reg  [2:0] final_reason;
  reg  [1:0] final_chain;
  reg  [1:0] final_segment;

  always @(*) begin
    if (round_failed) begin
      final_reason = round_reason;
      final_chain = round_chain;
      final_segment = round_segment;
    end else if (end_missing | reuse_close) begin
      final_reason = REASON_MISSING;
      final_chain = 2'd0;
      final_segment = round_expected;
    end else if (eval_fail) begin
      final_reason = eval_reason;
      final_chain = eval_chain;
      final_segment = eval_segment;
    end else begin
      final_reason = 3'd0;
      final_chain = 2'd0;
      final_segment = 2'd0;
    end
    if (table_written) begin
      final_reason = REASON_TABLE_WRITE;
      final_chain = 2'd0;
      final_segment = 2'd0;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      round_active <= 1'b0;
      round_tag <= 2'd0;
      round_expected <= 2'd0;
      round_failed <= 1'b0;
      round_reason <= 3'd0;
      round_chain <= 2'd0;
      round_segment <= 2'd0;
      round_fp0 <= 7'd0;
      round_azimuth0 <= 16'd0;
      round_elevation0 <= 16'd0;
      round_table_write <= 1'b0;
      round_number <= 16'd0;
      round_tol_pair <= 16'd0;
      round_tol_seg <= 16'd0;
      round_tol_early <= 16'd0;
    end else if (new_round) begin
      round_active <= 1'b1;
      round_tag <= closed_tag;
      round_expected <= 2'd0;
      round_failed <= 1'b0;
      round_reason <= 3'd0;
      round_chain <= 2'd0;
      round_segment <= 2'd0;
      round_fp0 <= 7'd0;
      round_azimuth0 <= 16'd0;
      round_elevation0 <= 16'd0;
      round_table_write <= group_table_write | table_write;
      round_number <= group_number;
      round_tol_pair <= group_tol_pair;
      round_tol_seg <= group_tol_seg;
      round_tol_early <= group_tol_early;
    end else begin
      if (round_active) begin
        round_table_write <= table_written;
      end
      if (eval_done) begin
        round_expected <= eval_segment + 2'd1;
      end
      if (eval_first_fail) begin
        round_failed <= 1'b1;
        round_reason <= eval_reason;
        round_chain <= eval_chain;
        round_segment <= eval_segment;
      end
      if (eval_done && !round_failed && !eval_fail && eval_segment == 2'd0) begin
        round_fp0 <= eval_first_path;
        round_azimuth0 <= eval_azimuth;
        round_elevation0 <= eval_elevation;
      end
      if (eval_final | reuse_close) begin
        round_active <= 1'b0;
      end
    end
  end

  // Issue the verdict
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      verdict_valid <= 1'b0;
      verdict <= 64'd0;
      ev_discard <= 1'b0;
    end else begin
      verdict_valid <= issue;
      ev_discard <= report_discard | group_discard;
      if (issue) begin
        verdict <= {round_elevation0, round_azimuth0, 1'b0, round_fp0, round_number, final_segment, final_chain, 1'b0, final_reason};
      end
    end
  end

endmodule
