// Group evaluation beside its mutant

module fpv_eval_pair (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         start,
  input  wire         skip,
  input  wire [1:0]   segment,
  input  wire [3:0]   present,
  input  wire [3:0]   chain_edge,
  input  wire [27:0]  fp,
  input  wire [35:0]  phase_m2,
  input  wire [47:0]  phase_m1,
  input  wire [47:0]  phase_0,
  input  wire [5:0]   cal_sel,
  input  wire [15:0]  tol_pair,
  input  wire [15:0]  tol_seg,
  input  wire [15:0]  tol_early,
  input  wire [15:0]  azimuth0,
  input  wire [15:0]  elevation0,
  input  wire [11:0]  cal_data,
  input  wire [31:0]  geo_data
);

  wire       done;
  wire [6:0] first_path;
  wire [6:0] mutant_first_path;

  // Start in reset, and let the reset come again at any time
  reg first = 1'b1;

  always @(posedge clk) begin
    first <= 1'b0;
  end

  always @* begin
    if (first) begin
      assume (!rst_n);
    end
  end

  fpv_angle_eval u_design (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (start),
    .skip          (skip),
    .segment       (segment),
    .present       (present),
    .chain_edge    (chain_edge),
    .fp            (fp),
    .phase_m2      (phase_m2),
    .phase_m1      (phase_m1),
    .phase_0       (phase_0),
    .cal_sel       (cal_sel),
    .tol_pair      (tol_pair),
    .tol_seg       (tol_seg),
    .tol_early     (tol_early),
    .azimuth0      (azimuth0),
    .elevation0    (elevation0),
    .cal_next_read (),
    .cal_next_addr (),
    .cal_data      (cal_data),
    .geo_next_read (),
    .geo_next_addr (),
    .geo_data      (geo_data),
    .done          (done),
    .fail          (),
    .reason        (),
    .chain         (),
    .fail_segment  (),
    .first_path    (first_path),
    .azimuth       (),
    .elevation     ()
  );

  fpv_angle_eval_mutant u_mutant (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (start),
    .skip          (skip),
    .segment       (segment),
    .present       (present),
    .chain_edge    (chain_edge),
    .fp            (fp),
    .phase_m2      (phase_m2),
    .phase_m1      (phase_m1),
    .phase_0       (phase_0),
    .cal_sel       (cal_sel),
    .tol_pair      (tol_pair),
    .tol_seg       (tol_seg),
    .tol_early     (tol_early),
    .azimuth0      (azimuth0),
    .elevation0    (elevation0),
    .cal_next_read (),
    .cal_next_addr (),
    .cal_data      (cal_data),
    .geo_next_read (),
    .geo_next_addr (),
    .geo_data      (geo_data),
    .done          (),
    .fail          (),
    .reason        (),
    .chain         (),
    .fail_segment  (),
    .first_path    (mutant_first_path),
    .azimuth       (),
    .elevation     ()
  );

  // Compare first_path where the angle checker takes it, in the cycle of done. The other outputs
  // are proved equal on their own.
  always @* begin
    if (!first && done) begin
      assert (mutant_first_path == first_path);
    end
  end

endmodule
