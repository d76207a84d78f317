module xspec
  import ede_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  start,
  input  logic                  first,
  input  logic                  last,
  output logic                  busy,
  output logic                  done,
  output logic [30:0]           max_component,
  output logic [1:0][3:0]       rd_en,
  output logic [1:0][3:0][7:0]  rd_addr,
  input  logic [1:0][3:0][31:0] rd_sample,
  output logic                  accum_en,
  output logic                  accum_we,
  output logic [7:0]            accum_addr,
  output logic [255:0]          accum_wdata,
  input  logic [255:0]          accum_rdata
);

  localparam logic [9:0] LAST_POSITION = 10'(1024 - LANES);
  localparam logic [1:0] FINAL_SLOT = 2'(4 - LANES);

  // run control
  logic       begin_run;
  logic       issuing;
  logic       issue;
  logic [9:0] issue_position;
  logic [9:0] next_position;
  logic       first_run;
  logic       last_run;

  assign begin_run = start & ~busy;
  assign issue = begin_run | issuing;
  assign issue_position = begin_run ? 10'd0 : next_position;

  always_ff @(posedge clk) begin
    if (rst) begin
      issuing <= 1'b0;
    end else if (begin_run) begin
      issuing <= 1'b1;
    end else if (issuing && next_position == LAST_POSITION) begin
      issuing <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (begin_run) begin
      next_position <= 10'(LANES);
      first_run <= first;
      last_run <= last;
    end else if (issuing) begin
      next_position <= next_position + 10'(LANES);
    end
  end

  // frame read requests
  logic [3:0] issue_banks;

  always_comb begin
    issue_banks = 4'b0000;
    for (int lane = 0; lane < LANES; lane++) begin
      issue_banks[bank_of(issue_position + 10'(lane))] = issue;
    end
  end

  always_ff @(posedge clk) begin
    for (int frame = 0; frame < 2; frame++) begin
      for (int bank = 0; bank < 4; bank++) begin
        if (rst || !issue_banks[bank]) begin
          rd_en[frame][bank] <= 1'b0;
          rd_addr[frame][bank] <= 8'd0;
        end else begin
          rd_en[frame][bank] <= 1'b1;
          rd_addr[frame][bank] <= address_of(issue_position);
        end
      end
    end
  end

  // position of lane 0 at each stage
  logic       request_valid;
  logic [9:0] request_position;
  logic [5:1] stage_valid;
  logic [9:0] stage_position [1:5];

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
    request_position <= issue_position;
    stage_position[1] <= request_position;
    for (int stage = 2; stage <= 5; stage++) begin
      stage_position[stage] <= stage_position[stage - 1];
    end
  end

  // lane inputs from the banks
  logic [31:0] lane_receive [LANES];
  logic [31:0] lane_transmit [LANES];

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_receive[lane] <= rd_sample[1][bank_of(stage_position[2] + 10'(lane))];
      lane_transmit[lane] <= rd_sample[0][bank_of(stage_position[2] + 10'(lane))];
    end
  end

  // products
  logic signed [28:0] cross_re [LANES];
  logic signed [28:0] cross_im [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    xspec_lane u_lane (
      .clk      (clk),
      .receive  (lane_receive[lane]),
      .transmit (lane_transmit[lane]),
      .cross_re (cross_re[lane]),
      .cross_im (cross_im[lane])
    );
  end

  // gather four bins into one accumulator word
  logic signed [28:0] bin_re [4];
  logic signed [28:0] bin_im [4];
  logic               word_ready;
  logic [7:0]         word_address;

  always_ff @(posedge clk) begin
    if (stage_valid[5]) begin
      for (int lane = 0; lane < LANES; lane++) begin
        bin_re[stage_position[5][1:0] + 2'(lane)] <= cross_re[lane];
        bin_im[stage_position[5][1:0] + 2'(lane)] <= cross_im[lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      word_ready <= 1'b0;
    end else begin
      word_ready <= stage_valid[5] && stage_position[5][1:0] == FINAL_SLOT;
    end
  end

  always_ff @(posedge clk) begin
    word_address <= stage_position[5][9:2];
  end

  // accumulator read, then write three cycles later
  // every word is read once a pass, three cycles before its write, and no later read sees a stale word
  logic         read_now;
  logic [7:0]   read_address;
  logic [255:0] updated_word;

  assign read_now = stage_valid[3] && stage_position[3][1:0] == FINAL_SLOT && !first_run;
  assign read_address = stage_position[3][9:2];

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      updated_word[64 * slot +: 32] = 32'(bin_re[slot]) + (first_run ? 32'd0 : accum_rdata[64 * slot +: 32]);
      updated_word[64 * slot + 32 +: 32] = 32'(bin_im[slot]) + (first_run ? 32'd0 : accum_rdata[64 * slot + 32 +: 32]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      accum_en <= 1'b0;
      accum_we <= 1'b0;
      accum_addr <= 8'd0;
      accum_wdata <= '0;
    end else if (word_ready) begin
      accum_en <= 1'b1;
      accum_we <= 1'b1;
      accum_addr <= word_address;
      accum_wdata <= updated_word;
    end else if (read_now) begin
      accum_en <= 1'b1;
      accum_we <= 1'b0;
      accum_addr <= read_address;
      accum_wdata <= '0;
    end else begin
      accum_en <= 1'b0;
      accum_we <= 1'b0;
      accum_addr <= 8'd0;
      accum_wdata <= '0;
    end
  end

  // reads and writes fall on alternate cycles
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(word_ready && read_now));
    end
  end

  // largest component of the written words
  logic [30:0] magnitude [8];
  logic [30:0] pair_max [4];
  logic [30:0] quad_max [2];
  logic        pair_valid;
  logic        quad_valid;
  logic        pair_final;
  logic        quad_final;

  function automatic logic [30:0] larger(input logic [30:0] left, input logic [30:0] right);
    return left > right ? left : right;
  endfunction

  always_comb begin
    logic [31:0] value;
    for (int index = 0; index < 8; index++) begin
      value = accum_wdata[32 * index +: 32];
      magnitude[index] = 31'(value[31] ? -value : value);
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < 4; index++) begin
      pair_max[index] <= larger(magnitude[2 * index], magnitude[2 * index + 1]);
    end
    for (int index = 0; index < 2; index++) begin
      quad_max[index] <= larger(pair_max[2 * index], pair_max[2 * index + 1]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_valid <= 1'b0;
      quad_valid <= 1'b0;
      pair_final <= 1'b0;
      quad_final <= 1'b0;
    end else begin
      pair_valid <= accum_we & last_run;
      quad_valid <= pair_valid;
      pair_final <= accum_we && accum_addr == 8'd255;
      quad_final <= pair_final;
    end
  end

  always_ff @(posedge clk) begin
    if (begin_run) begin
      max_component <= 31'd0;
    end else if (quad_valid) begin
      if (quad_max[0] >= quad_max[1] && quad_max[0] >= max_component) begin
        max_component <= quad_max[0];
      end else if (quad_max[1] >= max_component) begin
        max_component <= quad_max[1];
      end
    end
  end

  // status
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      busy <= begin_run | (busy & ~done);
      done <= quad_final;
    end
  end

endmodule
