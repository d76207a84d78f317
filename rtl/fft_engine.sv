module fft_engine
  import ede_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  start,
  input  logic                  inverse,
  output logic                  busy,
  output logic                  done,
  output logic [1:0][3:0]       rd_en,
  output logic [1:0][3:0][7:0]  rd_addr,
  output logic [1:0][3:0]       wr_en,
  output logic [1:0][3:0][7:0]  wr_addr,
  output logic [1:0][3:0][31:0] wr_sample,
  input  logic [1:0][3:0][31:0] rd_sample
);

  localparam int LAST_STAGE = 8;
  localparam int LAST_PASS = 4;

  // A write request follows its read request by 8 cycles, which is 9 from
  // the address register. Beyond 11 the passes would stall.
  localparam int WRITE_DELAY = 8;

  logic                             agu_active;
  logic                             inverse_mode;
  logic                             issue_valid;
  logic                             issue_frame;
  logic [2:0]                       issue_pass;
  logic [7:0]                       issue_butterfly;
  logic [1:0]                       issue_rotation;
  logic [LAST_STAGE:1]              tag_valid;
  logic [LAST_STAGE:1]              tag_frame;
  logic [LAST_STAGE:1][2:0]         tag_pass;
  logic [LAST_STAGE:1][7:0]         tag_butterfly;
  logic [LAST_STAGE:1][1:0]         tag_rotation;

  logic [1:0]                       read_select;
  logic [3:0][7:0]                  read_address;
  logic [3:0][7:0]                  write_address;
  logic [7:0]                       twiddle_base;
  logic [3:1][9:0]                  twiddle_index;
  logic [3:1][15:0]                 w_re;
  logic [3:1][15:0]                 w_im;
  logic [3:0][31:0]                 a;
  logic [3:0][31:0]                 u;
  logic [2:0][31:0]                 u_delay;
  logic [3:0][31:0]                 y;

  // butterfly issue
  fft_agu agu (
    .clk          (clk),
    .rst          (rst),
    .start        (start),
    .inverse      (inverse),
    .running      (busy),
    .active       (agu_active),
    .inverse_mode (inverse_mode),
    .issue        (issue_valid),
    .frame        (issue_frame),
    .pass         (issue_pass),
    .butterfly    (issue_butterfly)
  );

  assign issue_rotation = bank_of({2'd0, issue_butterfly});

  // Stage n holds the butterfly issued n cycles earlier.
  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[LAST_STAGE-1:1], issue_valid};
    end
  end

  always_ff @(posedge clk) begin
    tag_frame <= {tag_frame[LAST_STAGE-1:1], issue_frame};
    tag_pass <= {tag_pass[LAST_STAGE-1:1], issue_pass};
    tag_butterfly <= {tag_butterfly[LAST_STAGE-1:1], issue_butterfly};
    tag_rotation <= {tag_rotation[LAST_STAGE-1:1], issue_rotation};
  end

  // read requests
  fft_bank_address read_bank_address (
    .pass      (issue_pass),
    .butterfly (issue_butterfly),
    .rotation  (issue_rotation),
    .address   (read_address)
  );

  always_comb begin
    for (int f = 0; f < 2; f++) begin
      read_select[f] = !rst && issue_valid && issue_frame == 1'(f);
    end
  end

  always_ff @(posedge clk) begin
    for (int f = 0; f < 2; f++) begin
      for (int bank = 0; bank < 4; bank++) begin
        rd_en[f][bank] <= read_select[f];
        rd_addr[f][bank] <= read_select[f] ? read_address[bank] : 8'd0;
      end
    end
  end

  // twiddle indexes k * j * 4^pass
  always_comb begin
    case (tag_pass[1])
      3'd0: twiddle_base = tag_butterfly[1];
      3'd1: twiddle_base = {tag_butterfly[1][5:0], 2'd0};
      3'd2: twiddle_base = {tag_butterfly[1][3:0], 4'd0};
      3'd3: twiddle_base = {tag_butterfly[1][1:0], 6'd0};
      default: twiddle_base = 8'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    twiddle_index[1] <= {2'd0, twiddle_base};
    twiddle_index[2] <= {1'd0, twiddle_base, 1'd0};
    twiddle_index[3] <= {2'd0, twiddle_base} + {1'd0, twiddle_base, 1'd0};
  end

  for (genvar k = 1; k < 4; k++) begin : twiddle
    fft_twiddle_rom rom (
      .clk   (clk),
      .index (twiddle_index[k]),
      .w_re  (w_re[k]),
      .w_im  (w_im[k])
    );
  end

  // read crossbar, the inverse swaps I and Q on its first read
  fft_read_crossbar read_crossbar (
    .clk       (clk),
    .frame     (tag_frame[3]),
    .rotation  (tag_rotation[3]),
    .swap      (inverse_mode && tag_pass[3] == 3'd0),
    .rd_sample (rd_sample),
    .a         (a)
  );

  fft_butterfly butterfly (
    .clk (clk),
    .a   (a),
    .u   (u)
  );

  // twiddle multiplication, leg 0 only waits
  always_ff @(posedge clk) begin
    u_delay[0] <= u[0];
    u_delay[1] <= u_delay[0];
    u_delay[2] <= u_delay[1];
  end

  assign y[0] = u_delay[2];

  for (genvar k = 1; k < 4; k++) begin : rotate
    fft_cmul cmul (
      .clk  (clk),
      .x    (u[k]),
      .w_re (w_re[k]),
      .w_im (w_im[k]),
      .y    (y[k])
    );
  end

  // write crossbar, the inverse swaps I and Q on its last write
  fft_bank_address write_bank_address (
    .pass      (tag_pass[LAST_STAGE]),
    .butterfly (tag_butterfly[LAST_STAGE]),
    .rotation  (tag_rotation[LAST_STAGE]),
    .address   (write_address)
  );

  fft_write_crossbar write_crossbar (
    .clk       (clk),
    .rst       (rst),
    .valid     (tag_valid[LAST_STAGE]),
    .frame     (tag_frame[LAST_STAGE]),
    .rotation  (tag_rotation[LAST_STAGE]),
    .swap      (inverse_mode && tag_pass[LAST_STAGE] == 3'(LAST_PASS)),
    .address   (write_address),
    .y         (y),
    .wr_en     (wr_en),
    .wr_addr   (wr_addr),
    .wr_sample (wr_sample)
  );

  // Done follows the cycle that makes the last write visible, and busy stays
  // up through it so that the gated clock still clears done.
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= busy && !done && !agu_active && tag_valid == '0;
      if (start && !busy) begin
        busy <= 1'b1;
      end else if (done) begin
        busy <= 1'b0;
      end
    end
  end

  // read to write latency
  for (genvar f = 0; f < 2; f++) begin : latency_check
    for (genvar bank = 0; bank < 4; bank++) begin : bank_check
      always_ff @(posedge clk) begin
        if (!rst && wr_en[f][bank]) begin
          assert ($past(rd_en[f][bank], WRITE_DELAY) && wr_addr[f][bank] == $past(rd_addr[f][bank], WRITE_DELAY));
        end
      end
    end
  end

  // no read of a frame while a write of its previous pass is in flight
  always_ff @(posedge clk) begin
    for (int n = 1; n <= LAST_STAGE; n++) begin
      if (!rst && issue_valid && tag_valid[n] && tag_frame[n] == issue_frame) begin
        assert (tag_pass[n] == issue_pass);
      end
    end
  end

endmodule
