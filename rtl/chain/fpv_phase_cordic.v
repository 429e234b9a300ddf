// Phase CORDIC

module fpv_phase_cordic (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        start,
  input  wire [31:0] iq,
  output reg         done,
  output wire [11:0] phase
);

  // Both vectors stay below 2^17 in magnitude (gain 1.65 on at most 46,341),
  // so 18 bits hold every value the 20-bit definition can take.
  reg signed [17:0] x;
  reg signed [17:0] y;
  reg        [15:0] z;
  reg        [3:0]  iteration;
  reg               busy;

  wire signed [15:0] in_i = iq[31:16];
  wire signed [15:0] in_q = iq[15:0];
  wire signed [17:0] wide_i = {{2{in_i[15]}}, in_i};
  wire signed [17:0] wide_q = {{2{in_q[15]}}, in_q};

  // Shift both vectors by the iteration number
  wire signed [17:0] x_shifted = x >>> iteration;
  wire signed [17:0] y_shifted = y >>> iteration;
  wire               y_negative = y[17];

  // Arctangent step, with the +8 rounding of the output folded into the last one
  reg [15:0] z_step;

  always @(*) begin
    case ({iteration, y_negative})
      5'b0000_0: z_step = 16'd8192;
      5'b0000_1: z_step = 16'd57344;
      5'b0001_0: z_step = 16'd4836;
      5'b0001_1: z_step = 16'd60700;
      5'b0010_0: z_step = 16'd2555;
      5'b0010_1: z_step = 16'd62981;
      5'b0011_0: z_step = 16'd1297;
      5'b0011_1: z_step = 16'd64239;
      5'b0100_0: z_step = 16'd651;
      5'b0100_1: z_step = 16'd64885;
      5'b0101_0: z_step = 16'd326;
      5'b0101_1: z_step = 16'd65210;
      5'b0110_0: z_step = 16'd163;
      5'b0110_1: z_step = 16'd65373;
      5'b0111_0: z_step = 16'd81;
      5'b0111_1: z_step = 16'd65455;
      5'b1000_0: z_step = 16'd41;
      5'b1000_1: z_step = 16'd65495;
      5'b1001_0: z_step = 16'd20;
      5'b1001_1: z_step = 16'd65516;
      5'b1010_0: z_step = 16'd10;
      5'b1010_1: z_step = 16'd65526;
      5'b1011_0: z_step = 16'd5;
      5'b1011_1: z_step = 16'd65531;
      5'b1100_0: z_step = 16'd3;
      5'b1100_1: z_step = 16'd65533;
      5'b1101_0: z_step = 16'd9;
      5'b1101_1: z_step = 16'd7;
      default:   z_step = 16'd0;
    endcase
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x <= 18'sd0;
      y <= 18'sd0;
      z <= 16'd0;
      iteration <= 4'd0;
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;

      // Load, rotating the left half-plane by pi
      if (start) begin
        busy <= 1'b1;
        iteration <= 4'd0;
        if (in_i[15]) begin
          x <= -wide_i;
          y <= -wide_q;
          z <= 16'd32768;
        end else begin
          x <= wide_i;
          y <= wide_q;
          z <= 16'd0;
        end

      // Rotate toward the positive x axis
      end else if (busy) begin
        if (y_negative) begin
          x <= x - y_shifted;
          y <= y + x_shifted;
        end else begin
          x <= x + y_shifted;
          y <= y - x_shifted;
        end
        z <= z + z_step;
        iteration <= iteration + 4'd1;
        if (iteration == 4'd13) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  assign phase = z[15:4];

endmodule
