module xspec_lane (
  input  logic               clk,
  input  logic [31:0]        receive,
  input  logic [31:0]        transmit,
  output logic signed [28:0] cross_re,
  output logic signed [28:0] cross_im
);

  logic signed [15:0] receive_re;
  logic signed [15:0] receive_im;
  logic signed [7:0]  transmit_re_high;
  logic signed [8:0]  transmit_re_low;
  logic signed [7:0]  transmit_im_high;
  logic signed [8:0]  transmit_im_low;

  assign receive_re = receive[15:0];
  assign receive_im = receive[31:16];

  // split the transmit operands into a signed high and an unsigned low byte
  assign transmit_re_high = transmit[15:8];
  assign transmit_re_low = {1'b0, transmit[7:0]};
  assign transmit_im_high = transmit[31:24];
  assign transmit_im_low = {1'b0, transmit[23:16]};

  // partial products
  logic signed [23:0] real_high [2];
  logic signed [23:0] real_low [2];
  logic signed [23:0] imag_high [2];
  logic signed [23:0] imag_low [2];

  always_ff @(posedge clk) begin
    real_high[0] <= 24'(receive_re) * 24'(transmit_re_high);
    real_high[1] <= 24'(receive_im) * 24'(transmit_im_high);
    real_low[0] <= 24'(receive_re) * 24'(transmit_re_low);
    real_low[1] <= 24'(receive_im) * 24'(transmit_im_low);
    imag_high[0] <= 24'(receive_im) * 24'(transmit_re_high);
    imag_high[1] <= 24'(receive_re) * 24'(transmit_im_high);
    imag_low[0] <= 24'(receive_im) * 24'(transmit_re_low);
    imag_low[1] <= 24'(receive_re) * 24'(transmit_im_low);
  end

  // final addition
  logic signed [32:0] sum_re;
  logic signed [32:0] sum_im;

  always_ff @(posedge clk) begin
    sum_re <= ((33'(real_high[0]) + 33'(real_high[1])) <<< 8) + 33'(real_low[0]) + 33'(real_low[1]);
    sum_im <= ((33'(imag_high[0]) - 33'(imag_high[1])) <<< 8) + 33'(imag_low[0]) - 33'(imag_low[1]);
  end

  // round half away from zero, drop four bits
  assign cross_re = 29'((sum_re + (sum_re[32] ? 33'sd7 : 33'sd8)) >>> 4);
  assign cross_im = 29'((sum_im + (sum_im[32] ? 33'sd7 : 33'sd8)) >>> 4);

endmodule
