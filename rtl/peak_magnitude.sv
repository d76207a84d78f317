module peak_magnitude (
  input  logic        clk,
  input  logic [31:0] sample,
  output logic [31:0] magnitude
);

  logic signed [15:0] re;
  logic signed [15:0] im;
  logic signed [7:0]  re_high;
  logic signed [8:0]  re_low;
  logic signed [7:0]  im_high;
  logic signed [8:0]  im_low;

  assign re = sample[15:0];
  assign im = sample[31:16];
  assign re_high = sample[15:8];
  assign re_low = {1'b0, sample[7:0]};
  assign im_high = sample[31:24];
  assign im_low = {1'b0, sample[23:16]};

  // partial products
  logic signed [23:0] square_high [2];
  logic signed [23:0] square_low [2];

  always_ff @(posedge clk) begin
    square_high[0] <= 24'(re) * 24'(re_high);
    square_low[0] <= 24'(re) * 24'(re_low);
    square_high[1] <= 24'(im) * 24'(im_high);
    square_low[1] <= 24'(im) * 24'(im_low);
  end

  // final addition
  always_ff @(posedge clk) begin
    magnitude <= 32'(((34'(square_high[0]) + 34'(square_high[1])) <<< 8) + 34'(square_low[0]) + 34'(square_low[1]));
  end

endmodule
