module normalize
  import ede_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               start,
  input  logic [30:0]        max_component,
  output logic               busy,
  output logic               done,
  output logic signed [5:0]  exponent,
  output logic               accum_en,
  output logic [7:0]         accum_addr,
  input  logic [255:0]       accum_rdata,
  output logic [3:0]         wr_en,
  output logic [3:0][7:0]    wr_addr,
  output logic [3:0][31:0]   wr_sample
);

  function automatic logic [4:0] bit_length(input logic [30:0] value);
    logic [4:0] length;
    length = 5'd0;
    for (int index = 0; index < 31; index++) begin
      if (value[index]) begin
        length = 5'(index + 1);
      end
    end
    return length;
  endfunction

  function automatic logic [15:0] saturate(input logic [31:0] value);
    if (value[31:15] == '0 || value[31:15] == '1) begin
      return value[15:0];
    end else if (value[31]) begin
      return 16'h8000;
    end else begin
      return 16'h7fff;
    end
  endfunction

  // run control
  logic       begin_run;
  logic       reading;
  logic       issue;
  logic [7:0] issue_word;
  logic [7:0] next_word;

  assign begin_run = start & ~busy;
  assign issue = begin_run | reading;
  assign issue_word = begin_run ? 8'd0 : next_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      reading <= 1'b0;
    end else if (begin_run) begin
      reading <= 1'b1;
    end else if (reading && next_word == 8'd255) begin
      reading <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (begin_run) begin
      next_word <= 8'd1;
      exponent <= 6'(bit_length(max_component)) - 6'sd15;
    end else if (reading) begin
      next_word <= next_word + 8'd1;
    end
  end

  // scaling set up from the exponent
  logic        scale_down;
  logic [4:0]  right_shift;
  logic [3:0]  left_shift;
  logic [31:0] round_positive;
  logic [31:0] round_negative;

  always_ff @(posedge clk) begin
    if (exponent > 6'sd0) begin
      scale_down <= 1'b1;
      right_shift <= 5'(exponent);
      left_shift <= 4'd0;
      round_positive <= 32'd1 << (exponent - 6'sd1);
      round_negative <= (32'd1 << (exponent - 6'sd1)) - 32'd1;
    end else begin
      scale_down <= 1'b0;
      right_shift <= 5'd0;
      left_shift <= 4'(-exponent);
      round_positive <= 32'd0;
      round_negative <= 32'd0;
    end
  end

  // accumulator read requests
  always_ff @(posedge clk) begin
    if (rst || !issue) begin
      accum_en <= 1'b0;
      accum_addr <= 8'd0;
    end else begin
      accum_en <= 1'b1;
      accum_addr <= issue_word;
    end
  end

  logic [4:1] stage_valid;
  logic [7:0] stage_word [1:4];

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[3:1], accum_en};
    end
  end

  always_ff @(posedge clk) begin
    stage_word[1] <= accum_addr;
    for (int stage = 2; stage <= 4; stage++) begin
      stage_word[stage] <= stage_word[stage - 1];
    end
  end

  // round, shift and saturate every component
  logic [31:0] biased [8];
  logic [31:0] scaled [8];
  logic [15:0] component [8];

  always_ff @(posedge clk) begin
    for (int index = 0; index < 8; index++) begin
      biased[index] <= accum_rdata[32 * index +: 32] + (accum_rdata[32 * index + 31] ? round_negative : round_positive);
    end
  end

  // a left shift is exact, so only the low half of the word takes part
  logic [15:0] raised [8];

  always_comb begin
    for (int index = 0; index < 8; index++) begin
      raised[index] = biased[index][15:0] << left_shift;
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < 8; index++) begin
      if (scale_down) begin
        scaled[index] <= $signed(biased[index]) >>> right_shift;
      end else begin
        scaled[index] <= {{16{raised[index][15]}}, raised[index]};
      end
    end
  end

  always_comb begin
    for (int index = 0; index < 8; index++) begin
      component[index] = saturate(scaled[index]);
    end
  end

  // natural bin order, one bin per bank
  logic [3:0]       next_en;
  logic [3:0][7:0]  next_addr;
  logic [3:0][31:0] next_sample;

  always_comb begin
    logic [9:0] position;
    next_en = 4'b0000;
    next_addr = '0;
    next_sample = '0;
    for (int slot = 0; slot < 4; slot++) begin
      position = digit_reverse({stage_word[4], 2'(slot)});
      if (stage_valid[4]) begin
        next_en[bank_of(position)] = 1'b1;
        next_addr[bank_of(position)] = address_of(position);
        next_sample[bank_of(position)] = {component[2 * slot + 1], component[2 * slot]};
      end
    end
  end

  logic write_final;

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_en <= 4'b0000;
      wr_addr <= '0;
      wr_sample <= '0;
      write_final <= 1'b0;
    end else begin
      wr_en <= next_en;
      wr_addr <= next_addr;
      wr_sample <= next_sample;
      write_final <= stage_valid[4] && stage_word[4] == 8'd255;
    end
  end

  // status
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      busy <= begin_run | (busy & ~done);
      done <= write_final;
    end
  end

endmodule
