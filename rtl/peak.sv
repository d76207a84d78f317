module peak
  import ede_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             start,
  output logic             busy,
  output logic             done,
  output logic [9:0]       lag,
  output logic [15:0]      peak_re,
  output logic [15:0]      peak_im,
  output logic [31:0]      peak_mag,
  output logic [3:0]       rd_en,
  output logic [3:0][7:0]  rd_addr,
  input  logic [3:0][31:0] rd_sample
);

  // run control, one pair of positions (2m, 2m+1) a cycle
  logic       begin_run;
  logic       reading;
  logic       issue;
  logic [8:0] issue_pair;
  logic [8:0] next_pair;

  assign begin_run = start & ~busy;
  assign issue = begin_run | reading;
  assign issue_pair = begin_run ? 9'd0 : next_pair;

  always_ff @(posedge clk) begin
    if (rst) begin
      reading <= 1'b0;
    end else if (begin_run) begin
      reading <= 1'b1;
    end else if (reading && next_pair == 9'd511) begin
      reading <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (begin_run) begin
      next_pair <= 9'd1;
    end else if (reading) begin
      next_pair <= next_pair + 9'd1;
    end
  end

  // rx frame read requests
  logic [3:0] issue_banks;

  always_comb begin
    issue_banks = 4'b0000;
    issue_banks[bank_of({issue_pair, 1'b0})] = issue;
    issue_banks[bank_of({issue_pair, 1'b1})] = issue;
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (rst || !issue_banks[bank]) begin
        rd_en[bank] <= 1'b0;
        rd_addr[bank] <= 8'd0;
      end else begin
        rd_en[bank] <= 1'b1;
        rd_addr[bank] <= address_of({issue_pair, 1'b0});
      end
    end
  end

  logic       request_valid;
  logic [8:0] request_pair;
  logic [5:1] stage_valid;
  logic [8:0] stage_pair [1:5];

  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
      stage_valid <= '0;
    end else begin
      request_valid <= issue;
      stage_valid <= {stage_valid[4:1], request_valid};
    end
  end

  always_ff @(posedge clk) begin
    request_pair <= issue_pair;
    stage_pair[1] <= request_pair;
    for (int stage = 2; stage <= 5; stage++) begin
      stage_pair[stage] <= stage_pair[stage - 1];
    end
  end

  // squared magnitude of both lanes
  logic [31:0] sample [2];
  logic [31:0] sample_delayed [2];
  logic [31:0] sample_aligned [2];
  logic [31:0] magnitude [2];

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      sample[lane] <= rd_sample[bank_of({stage_pair[2], 1'(lane)})];
      sample_delayed[lane] <= sample[lane];
      sample_aligned[lane] <= sample_delayed[lane];
    end
  end

  for (genvar lane = 0; lane < 2; lane++) begin : lanes
    peak_magnitude u_magnitude (
      .clk       (clk),
      .sample    (sample[lane]),
      .magnitude (magnitude[lane])
    );
  end

  // the key orders by magnitude, then by lowest lag
  logic [9:0]  lane_lag [2];
  logic [41:0] lane_key [2];
  logic        pair_valid;
  logic        pair_final;
  logic [31:0] pair_magnitude;
  logic [9:0]  pair_lag;
  logic [31:0] pair_sample;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      lane_lag[lane] = digit_reverse({stage_pair[5], 1'(lane)});
      lane_key[lane] = {magnitude[lane], ~lane_lag[lane]};
    end
  end

  always_ff @(posedge clk) begin
    if (lane_key[1] > lane_key[0]) begin
      pair_magnitude <= magnitude[1];
      pair_lag <= lane_lag[1];
      pair_sample <= sample_aligned[1];
    end else begin
      pair_magnitude <= magnitude[0];
      pair_lag <= lane_lag[0];
      pair_sample <= sample_aligned[0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_valid <= 1'b0;
      pair_final <= 1'b0;
    end else begin
      pair_valid <= stage_valid[5];
      pair_final <= stage_valid[5] && stage_pair[5] == 9'd511;
    end
  end

  // running best, started as the candidate at lag 1023 with zero magnitude
  always_ff @(posedge clk) begin
    if (begin_run) begin
      peak_mag <= 32'd0;
      lag <= 10'd1023;
      peak_re <= 16'd0;
      peak_im <= 16'd0;
    end else if (pair_valid && {pair_magnitude, ~pair_lag} > {peak_mag, ~lag}) begin
      peak_mag <= pair_magnitude;
      lag <= pair_lag;
      peak_re <= pair_sample[15:0];
      peak_im <= pair_sample[31:16];
    end
  end

  // status
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      busy <= begin_run | (busy & ~done);
      done <= pair_final;
    end
  end

endmodule
