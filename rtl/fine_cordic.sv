module fine_cordic (
  input  logic               clk,
  input  logic               rst,
  input  logic               start,
  input  logic signed [15:0] x,
  input  logic signed [15:0] y,
  output logic               done,
  output logic signed [15:0] phase
);

  // round(atan(2^-i) * 32768 / pi)
  function automatic logic [15:0] arctangent(input logic [3:0] step);
    case (step)
      4'd0: return 16'd8192;
      4'd1: return 16'd4836;
      4'd2: return 16'd2555;
      4'd3: return 16'd1297;
      4'd4: return 16'd651;
      4'd5: return 16'd326;
      4'd6: return 16'd163;
      4'd7: return 16'd81;
      4'd8: return 16'd41;
      4'd9: return 16'd20;
      4'd10: return 16'd10;
      4'd11: return 16'd5;
      4'd12: return 16'd3;
      4'd13: return 16'd1;
      4'd14: return 16'd1;
      default: return 16'd0;
    endcase
  endfunction

  // rotate into the right half plane, two guard bits
  logic signed [20:0] x_wide;
  logic signed [20:0] y_wide;

  assign x_wide = 21'(x);
  assign y_wide = 21'(y);

  logic               running;
  logic [3:0]         step;
  logic signed [20:0] vector_x;
  logic signed [20:0] vector_y;
  logic [15:0]        angle;
  logic               zero;

  // one iteration a cycle
  logic signed [20:0] shifted_x;
  logic signed [20:0] shifted_y;
  logic signed [20:0] next_x;
  logic signed [20:0] next_y;
  logic [15:0]        next_angle;

  assign shifted_x = vector_x >>> step;
  assign shifted_y = vector_y >>> step;

  always_comb begin
    if (!vector_y[20]) begin
      next_x = vector_x + shifted_y;
      next_y = vector_y - shifted_x;
      next_angle = angle + arctangent(step);
    end else begin
      next_x = vector_x - shifted_y;
      next_y = vector_y + shifted_x;
      next_angle = angle - arctangent(step);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
    end else begin
      running <= start | (running & (step != 4'd15));
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      vector_x <= (x[15] ? -x_wide : x_wide) <<< 2;
      vector_y <= (x[15] ? -y_wide : y_wide) <<< 2;
      angle <= x[15] ? 16'h8000 : 16'h0000;
      step <= 4'd0;
      zero <= x == 16'sd0 && y == 16'sd0;
    end else if (running) begin
      vector_x <= next_x;
      vector_y <= next_y;
      angle <= next_angle;
      step <= step + 4'd1;
    end
  end

  // the angle wraps to 16 bits, and (0, 0) has phase 0
  always_ff @(posedge clk) begin
    if (running && step == 4'd15) begin
      phase <= zero ? 16'sd0 : $signed(next_angle);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      done <= 1'b0;
    end else begin
      done <= running && step == 4'd15;
    end
  end

endmodule
