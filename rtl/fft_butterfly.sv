module fft_butterfly (
  input  logic             clk,
  input  logic [3:0][31:0] a,
  output logic [3:0][31:0] u
);

  logic signed [17:0] a_re [4];
  logic signed [17:0] a_im [4];
  logic signed [17:0] y_re [4];
  logic signed [17:0] y_im [4];

  // Rounding half away from zero adds the half bit, except that a negative
  // value exactly on the half keeps its floor.
  function automatic logic [15:0] round_quarter(input logic signed [17:0] y);
    logic increment;
    increment = y[1] && (y[0] || !y[17]);
    if (y[17:2] == 16'h7fff) begin
      return 16'h7fff;
    end
    return y[17:2] + {15'd0, increment};
  endfunction

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      a_re[k] = 18'(signed'(a[k][15:0]));
      a_im[k] = 18'(signed'(a[k][31:16]));
    end
  end

  // radix-4 sums
  always_comb begin
    y_re[0] = a_re[0] + a_re[1] + a_re[2] + a_re[3];
    y_im[0] = a_im[0] + a_im[1] + a_im[2] + a_im[3];
    y_re[1] = a_re[0] + a_im[1] - a_re[2] - a_im[3];
    y_im[1] = a_im[0] - a_re[1] - a_im[2] + a_re[3];
    y_re[2] = a_re[0] - a_re[1] + a_re[2] - a_re[3];
    y_im[2] = a_im[0] - a_im[1] + a_im[2] - a_im[3];
    y_re[3] = a_re[0] - a_im[1] - a_re[2] + a_im[3];
    y_im[3] = a_im[0] + a_re[1] - a_im[2] - a_re[3];
  end

  // divide by four
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      u[k] <= {round_quarter(y_im[k]), round_quarter(y_re[k])};
    end
  end

endmodule
