module fft_cmul (
  input  logic        clk,
  input  logic [31:0] x,
  input  logic [15:0] w_re,
  input  logic [15:0] w_im,
  output logic [31:0] y
);

  logic signed [23:0] x_re;
  logic signed [23:0] x_im;
  logic signed [23:0] w_re_high;
  logic signed [23:0] w_re_low;
  logic signed [23:0] w_im_high;
  logic signed [23:0] w_im_low;

  logic signed [23:0] re_re_high;
  logic signed [23:0] re_re_low;
  logic signed [23:0] im_im_high;
  logic signed [23:0] im_im_low;
  logic signed [23:0] re_im_high;
  logic signed [23:0] re_im_low;
  logic signed [23:0] im_re_high;
  logic signed [23:0] im_re_low;

  logic signed [32:0] product_re;
  logic signed [32:0] product_im;

  // same rounding as the butterfly, 15 bits
  function automatic logic [15:0] round_product(input logic signed [32:0] v);
    logic               increment;
    logic signed [17:0] rounded;
    increment = v[14] && (v[13:0] != 14'd0 || !v[32]);
    rounded = v[32:15] + 18'(increment);
    if (rounded > 18'sd32767) begin
      return 16'h7fff;
    end
    if (rounded < -18'sd32768) begin
      return 16'h8000;
    end
    return rounded[15:0];
  endfunction

  // Each twiddle is split into a signed high byte and an unsigned low byte,
  // so the products of one stage are 16 by 8 bits.
  assign x_re = 24'(signed'(x[15:0]));
  assign x_im = 24'(signed'(x[31:16]));
  assign w_re_high = 24'(signed'(w_re[15:8]));
  assign w_re_low = {16'd0, w_re[7:0]};
  assign w_im_high = 24'(signed'(w_im[15:8]));
  assign w_im_low = {16'd0, w_im[7:0]};

  // partial products
  always_ff @(posedge clk) begin
    re_re_high <= x_re * w_re_high;
    re_re_low <= x_re * w_re_low;
    im_im_high <= x_im * w_im_high;
    im_im_low <= x_im * w_im_low;
    re_im_high <= x_re * w_im_high;
    re_im_low <= x_re * w_im_low;
    im_re_high <= x_im * w_re_high;
    im_re_low <= x_im * w_re_low;
  end

  // final addition
  always_ff @(posedge clk) begin
    product_re <= (33'(re_re_high) <<< 8) - (33'(im_im_high) <<< 8) + 33'(re_re_low) - 33'(im_im_low);
    product_im <= (33'(re_im_high) <<< 8) + (33'(im_re_high) <<< 8) + 33'(re_im_low) + 33'(im_re_low);
  end

  // round and saturate
  always_ff @(posedge clk) begin
    y <= {round_product(product_im), round_product(product_re)};
  end

endmodule
