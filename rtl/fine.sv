module fine
  import ede_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             start,
  input  logic [9:0]       lag,
  input  logic [15:0]      peak_re,
  input  logic [15:0]      peak_im,
  input  logic [31:0]      peak_mag,
  output logic             busy,
  output logic             done,
  output logic [8:0]       fraction,
  output logic [15:0]      phase,
  output logic [3:0]       rd_en,
  output logic [3:0][7:0]  rd_addr,
  input  logic [3:0][31:0] rd_sample
);

  logic        begin_run;
  logic [9:0]  center;
  logic [31:0] center_magnitude;

  assign begin_run = start & ~busy;

  always_ff @(posedge clk) begin
    if (begin_run) begin
      center <= lag;
      center_magnitude <= peak_mag;
    end
  end

  // d-1 and d+1 are read in separate cycles, since they can share a bank
  logic       right_pending;
  logic       issue;
  logic [9:0] issue_position;
  logic [1:0] issue_bank;

  assign issue = begin_run | right_pending;
  assign issue_position = begin_run ? digit_reverse(lag - 10'd1) : digit_reverse(center + 10'd1);
  assign issue_bank = bank_of(issue_position);

  always_ff @(posedge clk) begin
    if (rst) begin
      right_pending <= 1'b0;
    end else begin
      right_pending <= begin_run;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (rst || !issue || issue_bank != 2'(bank)) begin
        rd_en[bank] <= 1'b0;
        rd_addr[bank] <= 8'd0;
      end else begin
        rd_en[bank] <= 1'b1;
        rd_addr[bank] <= address_of(issue_position);
      end
    end
  end

  logic       request_valid;
  logic       request_right;
  logic [1:0] request_bank;
  logic [5:1] stage_valid;
  logic [5:1] stage_right;
  logic [1:0] stage_bank [1:2];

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
    request_right <= right_pending;
    request_bank <= issue_bank;
    stage_right <= {stage_right[4:1], request_right};
    stage_bank[1] <= request_bank;
    stage_bank[2] <= stage_bank[1];
  end

  // squared magnitudes of the neighbors
  logic [31:0] sample;
  logic [31:0] magnitude;
  logic [31:0] left_magnitude;

  always_ff @(posedge clk) begin
    sample <= rd_sample[stage_bank[2]];
  end

  peak_magnitude u_magnitude (
    .clk       (clk),
    .sample    (sample),
    .magnitude (magnitude)
  );

  always_ff @(posedge clk) begin
    if (stage_valid[5] && !stage_right[5]) begin
      left_magnitude <= magnitude;
    end
  end

  // parabola terms
  logic               divide_start;
  logic signed [32:0] numerator;
  logic signed [33:0] denominator;

  always_ff @(posedge clk) begin
    if (rst) begin
      divide_start <= 1'b0;
    end else begin
      divide_start <= stage_valid[5] & stage_right[5];
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[5] && stage_right[5]) begin
      numerator <= 33'(left_magnitude) - 33'(magnitude);
      denominator <= 34'(left_magnitude) + 34'(magnitude) - (34'(center_magnitude) << 1);
    end
  end

  logic divide_done;
  logic cordic_done;

  fine_div u_div (
    .clk         (clk),
    .rst         (rst),
    .start       (divide_start),
    .numerator   (numerator),
    .denominator (denominator),
    .done        (divide_done),
    .quotient    (fraction)
  );

  fine_cordic u_cordic (
    .clk   (clk),
    .rst   (rst),
    .start (begin_run),
    .x     (peak_re),
    .y     (peak_im),
    .done  (cordic_done),
    .phase (phase)
  );

  // done once both results are in
  logic have_fraction;
  logic have_phase;

  always_ff @(posedge clk) begin
    if (rst || begin_run) begin
      have_fraction <= 1'b0;
      have_phase <= 1'b0;
    end else begin
      have_fraction <= have_fraction | divide_done;
      have_phase <= have_phase | cordic_done;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      busy <= begin_run | (busy & ~done);
      done <= busy & ~done & (have_fraction | divide_done) & (have_phase | cordic_done);
    end
  end

endmodule
