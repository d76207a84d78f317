module fft_read_crossbar (
  input  logic                  clk,
  input  logic                  frame,
  input  logic [1:0]            rotation,
  input  logic                  swap,
  input  logic [1:0][3:0][31:0] rd_sample,
  output logic [3:0][31:0]      a
);

  logic [3:0][31:0] leg;

  // leg k of the butterfly sits in bank (rotation + k) mod 4
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      leg[k] = rd_sample[frame][2'(k) + rotation];
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      a[k] <= swap ? {leg[k][15:0], leg[k][31:16]} : leg[k];
    end
  end

endmodule
