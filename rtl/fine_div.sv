module fine_div (
  input  logic               clk,
  input  logic               rst,
  input  logic               start,
  input  logic signed [32:0] numerator,
  input  logic signed [33:0] denominator,
  output logic               done,
  output logic signed [8:0]  quotient
);

  // operand magnitudes
  logic [31:0] numerator_magnitude;
  logic [32:0] denominator_magnitude;

  assign numerator_magnitude = 32'(numerator[32] ? -numerator : numerator);
  assign denominator_magnitude = 33'(denominator[33] ? -denominator : denominator);

  // restoring division of 256 |numerator| by |denominator|, nine quotient bits
  logic        running;
  logic        finishing;
  logic [3:0]  remaining;
  logic [40:0] remainder;
  logic [40:0] divisor;
  logic [8:0]  doubled;
  logic        negative;
  logic        zero;

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      finishing <= 1'b0;
    end else begin
      running <= start | (running & (remaining != 4'd0));
      finishing <= running & (remaining == 4'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      remainder <= 41'({numerator_magnitude, 8'd0});
      divisor <= {denominator_magnitude, 8'd0};
      remaining <= 4'd8;
      doubled <= 9'd0;
      negative <= numerator[32] ^ denominator[33];
      zero <= denominator == 34'sd0;
    end else if (running) begin
      if (remainder >= divisor) begin
        remainder <= remainder - divisor;
        doubled <= {doubled[7:0], 1'b1};
      end else begin
        doubled <= {doubled[7:0], 1'b0};
      end
      divisor <= divisor >> 1;
      remaining <= remaining - 4'd1;
    end
  end

  // halving the nine-bit quotient plus one rounds to nearest, ties away from zero
  logic [8:0] rounded;

  assign rounded = 9'((10'(doubled) + 10'd1) >> 1);

  always_ff @(posedge clk) begin
    if (finishing) begin
      if (zero) begin
        quotient <= 9'sd0;
      end else if (negative) begin
        quotient <= -$signed(rounded);
      end else begin
        quotient <= $signed(rounded);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      done <= 1'b0;
    end else begin
      done <= finishing;
    end
  end

endmodule
