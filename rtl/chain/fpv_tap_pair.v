// Correlator tap pair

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

  // An inverted pair holds the complement of its sums and subtracts each
  // term, which keeps the dump multiplexer a single inverting gate.
  reg  [17:0] even_i;
  reg  [17:0] even_q;
  reg  [17:0] odd_i;
  reg  [17:0] odd_q;

  // Weight the sample by the window entry: +x, -x or nothing
  wire        add_sample = (INVERTED != 0) ? minus : plus;
  wire        add_negated = (INVERTED != 0) ? plus : minus;
  wire [5:0]  term_i = ({6{add_sample}} & sample_i) | ({6{add_negated}} & negated_i);
  wire [5:0]  term_q = ({6{add_sample}} & sample_q) | ({6{add_negated}} & negated_q);

  // Share one adder per component between the two taps
  wire [17:0] base_i = odd ? odd_i : even_i;
  wire [17:0] base_q = odd ? odd_q : even_q;
  wire [17:0] sum_i = base_i + {{12{term_i[5]}}, term_i};
  wire [17:0] sum_q = base_q + {{12{term_q[5]}}, term_q};

  // Each tap is clocked only on its own phase and while dumping. The dump
  // source always has the other polarity, so the shift inverts.
  always @(posedge clk_even or negedge rst_n) begin
    if (!rst_n) begin
      even_i <= 18'd0;
      even_q <= 18'd0;
    end else begin
      even_i <= dump ? ~next_even[35:18] : sum_i;
      even_q <= dump ? ~next_even[17:0] : sum_q;
    end
  end

  always @(posedge clk_odd or negedge rst_n) begin
    if (!rst_n) begin
      odd_i <= 18'd0;
      odd_q <= 18'd0;
    end else begin
      odd_i <= dump ? ~next_odd[35:18] : sum_i;
      odd_q <= dump ? ~next_odd[17:0] : sum_q;
    end
  end

  assign tap_even = {even_i, even_q};
  assign tap_odd = {odd_i, odd_q};

endmodule
