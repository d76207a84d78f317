module fft_write_crossbar (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  valid,
  input  logic                  frame,
  input  logic [1:0]            rotation,
  input  logic                  swap,
  input  logic [3:0][7:0]       address,
  input  logic [3:0][31:0]      y,
  output logic [1:0][3:0]       wr_en,
  output logic [1:0][3:0][7:0]  wr_addr,
  output logic [1:0][3:0][31:0] wr_sample
);

  logic [1:0]       selected;
  logic [3:0][31:0] leg;
  logic [3:0][31:0] sample;

  always_comb begin
    for (int f = 0; f < 2; f++) begin
      selected[f] = !rst && valid && frame == 1'(f);
    end
  end

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      leg[bank] = y[2'(bank) - rotation];
      sample[bank] = swap ? {leg[bank][15:0], leg[bank][31:16]} : leg[bank];
    end
  end

  // Unused request outputs must be zero, because the requests of all units
  // are ORed per bank.
  always_ff @(posedge clk) begin
    for (int f = 0; f < 2; f++) begin
      for (int bank = 0; bank < 4; bank++) begin
        wr_en[f][bank] <= selected[f];
        wr_addr[f][bank] <= selected[f] ? address[bank] : 8'd0;
        wr_sample[f][bank] <= selected[f] ? sample[bank] : 32'd0;
      end
    end
  end

endmodule
