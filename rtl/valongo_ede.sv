module valongo_ede #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,

  input  logic [31:0] tx_tdata,
  input  logic        tx_tvalid,
  output logic        tx_tready,
  input  logic [31:0] rx_tdata,
  input  logic        rx_tvalid,
  output logic        rx_tready,

  output logic        est_valid,
  output logic [63:0] est_data,
  input  logic [31:0] timestamp,

  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic        irq,

  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // the chains are stitched in layout
  assign scan_out = '0;

  // resets
  logic rst;
  logic cfg_rst;

  reset_sync core_reset (
    .clk     (clk),
    .reset_n (rst_n),
    .reset   (rst)
  );

  reset_sync cfg_reset (
    .clk     (cfg_clk),
    .reset_n (cfg_rst_n),
    .reset   (cfg_rst)
  );

  // register file on cfg_clk
  logic        cmd_start;
  logic        cmd_abort;
  logic [31:0] cfg_start_time;
  logic [31:0] cfg_interval;
  logic [2:0]  cfg_captures;
  logic [15:0] cfg_timeout;
  logic        win_req;
  logic [1:0]  win_sel;
  logic [9:0]  win_index;
  logic        win_ack;
  logic        win_err;
  logic [31:0] win_data;
  logic        result_event;
  logic        core_busy;

  regs registers (
    .cfg_clk        (cfg_clk),
    .rst            (cfg_rst),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .irq            (irq),
    .cmd_start      (cmd_start),
    .cmd_abort      (cmd_abort),
    .cfg_start_time (cfg_start_time),
    .cfg_interval   (cfg_interval),
    .cfg_captures   (cfg_captures),
    .cfg_timeout    (cfg_timeout),
    .win_req        (win_req),
    .win_sel        (win_sel),
    .win_index      (win_index),
    .win_ack        (win_ack),
    .win_err        (win_err),
    .win_data       (win_data),
    .result_event   (result_event),
    .result_data    (est_data),
    .core_busy      (core_busy),
    .core_in_reset  (rst)
  );

  // sequencer
  logic        unit_clear;
  logic        unit_rst;
  logic        result_valid;
  logic [63:0] result_data;
  logic        capture_arm;
  logic [31:0] capture_target;
  logic [15:0] capture_timeout;
  logic        capture_last_sample;
  logic        capture_done;
  logic        capture_misalign;
  logic        capture_timed_out;
  logic        fft_start;
  logic        fft_inverse;
  logic        fft_busy;
  logic        fft_done;
  logic        xspec_start;
  logic        xspec_first;
  logic        xspec_last;
  logic        xspec_busy;
  logic        xspec_done;
  logic [30:0] max_component;
  logic        normalize_start;
  logic        normalize_busy;
  logic        normalize_done;
  logic [5:0]  exponent;
  logic        peak_start;
  logic        peak_busy;
  logic        peak_done;
  logic [9:0]  lag;
  logic [15:0] peak_re;
  logic [15:0] peak_im;
  logic [31:0] peak_mag;
  logic        fine_start;
  logic        fine_busy;
  logic        fine_done;
  logic [8:0]  fraction;
  logic [15:0] phase;

  control #(
    .LANES (LANES)
  ) sequencer (
    .clk                 (clk),
    .rst                 (rst),
    .cmd_start           (cmd_start),
    .cmd_abort           (cmd_abort),
    .cfg_start_time      (cfg_start_time),
    .cfg_interval        (cfg_interval),
    .cfg_captures        (cfg_captures),
    .cfg_timeout         (cfg_timeout),
    .core_busy           (core_busy),
    .capture_arm         (capture_arm),
    .capture_target      (capture_target),
    .capture_timeout     (capture_timeout),
    .capture_last_sample (capture_last_sample),
    .capture_done        (capture_done),
    .capture_misalign    (capture_misalign),
    .capture_timed_out   (capture_timed_out),
    .fft_start           (fft_start),
    .fft_inverse         (fft_inverse),
    .fft_done            (fft_done),
    .xspec_start         (xspec_start),
    .xspec_first         (xspec_first),
    .xspec_last          (xspec_last),
    .xspec_done          (xspec_done),
    .max_component       (max_component),
    .normalize_start     (normalize_start),
    .normalize_done      (normalize_done),
    .exponent            (exponent),
    .peak_start          (peak_start),
    .peak_done           (peak_done),
    .lag                 (lag),
    .fine_start          (fine_start),
    .fine_done           (fine_done),
    .fraction            (fraction),
    .phase               (phase),
    .unit_clear          (unit_clear),
    .result_valid        (result_valid),
    .result_data         (result_data)
  );

  // an abort or a capture error returns the gated units to idle through their reset
  assign unit_rst = rst | unit_clear;

  // result port registers
  always_ff @(posedge clk) begin
    if (rst) begin
      est_valid <= 1'b0;
    end else begin
      est_valid <= result_valid;
    end
  end

  // the result data and the second cycle of the event have no reset, so regs
  // records a result exactly when est_valid has pulsed, even if a core reset
  // follows at once
  logic est_valid_previous;

  always_ff @(posedge clk) begin
    est_valid_previous <= est_valid;
    if (result_valid) begin
      est_data <= result_data;
    end
  end

  assign result_event = est_valid | est_valid_previous;

  // streams and capture
  logic [31:0] tx_sample;
  logic        tx_valid;
  logic [31:0] rx_sample;
  logic        rx_valid;
  logic        capture_busy;

  stream_in tx_stream (
    .clk    (clk),
    .rst    (rst),
    .tdata  (tx_tdata),
    .tvalid (tx_tvalid),
    .tready (tx_tready),
    .sample (tx_sample),
    .valid  (tx_valid)
  );

  stream_in rx_stream (
    .clk    (clk),
    .rst    (rst),
    .tdata  (rx_tdata),
    .tvalid (rx_tvalid),
    .tready (rx_tready),
    .sample (rx_sample),
    .valid  (rx_valid)
  );

  logic [1:0][3:0]       capture_wr_en;
  logic [1:0][3:0][7:0]  capture_wr_addr;
  logic [1:0][3:0][31:0] capture_wr_sample;

  capture frame_capture (
    .clk          (clk),
    .rst          (rst),
    .abort        (unit_clear),
    .arm          (capture_arm),
    .target       (capture_target),
    .timeout      (capture_timeout),
    .timestamp    (timestamp),
    .tx_sample    (tx_sample),
    .tx_valid     (tx_valid),
    .rx_sample    (rx_sample),
    .rx_valid     (rx_valid),
    .busy         (capture_busy),
    .last_sample  (capture_last_sample),
    .done         (capture_done),
    .err_misalign (capture_misalign),
    .err_timeout  (capture_timed_out),
    .wr_en        (capture_wr_en),
    .wr_addr      (capture_wr_addr),
    .wr_sample    (capture_wr_sample)
  );

  // unit clocks
  logic fft_clk;
  logic xspec_clk;
  logic normalize_clk;
  logic peak_clk;
  logic fine_clk;

  clock_gate fft_gate (
    .clk         (clk),
    .enable      (fft_start | fft_busy | unit_rst),
    .test_enable (scan_en),
    .gated_clk   (fft_clk)
  );

  clock_gate xspec_gate (
    .clk         (clk),
    .enable      (xspec_start | xspec_busy | unit_rst),
    .test_enable (scan_en),
    .gated_clk   (xspec_clk)
  );

  clock_gate normalize_gate (
    .clk         (clk),
    .enable      (normalize_start | normalize_busy | unit_rst),
    .test_enable (scan_en),
    .gated_clk   (normalize_clk)
  );

  clock_gate peak_gate (
    .clk         (clk),
    .enable      (peak_start | peak_busy | unit_rst),
    .test_enable (scan_en),
    .gated_clk   (peak_clk)
  );

  clock_gate fine_gate (
    .clk         (clk),
    .enable      (fine_start | fine_busy | unit_rst),
    .test_enable (scan_en),
    .gated_clk   (fine_clk)
  );

  // memory users
  logic [1:0][3:0][31:0] frame_rd_sample;
  logic [255:0]          accum_rdata;

  logic [1:0][3:0]       fft_rd_en;
  logic [1:0][3:0][7:0]  fft_rd_addr;
  logic [1:0][3:0]       fft_wr_en;
  logic [1:0][3:0][7:0]  fft_wr_addr;
  logic [1:0][3:0][31:0] fft_wr_sample;

  fft_engine fft (
    .clk       (fft_clk),
    .rst       (unit_rst),
    .start     (fft_start),
    .inverse   (fft_inverse),
    .busy      (fft_busy),
    .done      (fft_done),
    .rd_en     (fft_rd_en),
    .rd_addr   (fft_rd_addr),
    .wr_en     (fft_wr_en),
    .wr_addr   (fft_wr_addr),
    .wr_sample (fft_wr_sample),
    .rd_sample (frame_rd_sample)
  );

  logic [1:0][3:0]       xspec_rd_en;
  logic [1:0][3:0][7:0]  xspec_rd_addr;
  logic                  xspec_accum_en;
  logic                  xspec_accum_we;
  logic [7:0]            xspec_accum_addr;
  logic [255:0]          xspec_accum_wdata;

  xspec #(
    .LANES (LANES)
  ) cross_spectrum (
    .clk           (xspec_clk),
    .rst           (unit_rst),
    .start         (xspec_start),
    .first         (xspec_first),
    .last          (xspec_last),
    .busy          (xspec_busy),
    .done          (xspec_done),
    .max_component (max_component),
    .rd_en         (xspec_rd_en),
    .rd_addr       (xspec_rd_addr),
    .rd_sample     (frame_rd_sample),
    .accum_en      (xspec_accum_en),
    .accum_we      (xspec_accum_we),
    .accum_addr    (xspec_accum_addr),
    .accum_wdata   (xspec_accum_wdata),
    .accum_rdata   (accum_rdata)
  );

  logic                  normalize_accum_en;
  logic [7:0]            normalize_accum_addr;
  logic [3:0]            normalize_wr_en;
  logic [3:0][7:0]       normalize_wr_addr;
  logic [3:0][31:0]      normalize_wr_sample;

  normalize normalizer (
    .clk           (normalize_clk),
    .rst           (unit_rst),
    .start         (normalize_start),
    .max_component (max_component),
    .busy          (normalize_busy),
    .done          (normalize_done),
    .exponent      (exponent),
    .accum_en      (normalize_accum_en),
    .accum_addr    (normalize_accum_addr),
    .accum_rdata   (accum_rdata),
    .wr_en         (normalize_wr_en),
    .wr_addr       (normalize_wr_addr),
    .wr_sample     (normalize_wr_sample)
  );

  logic [3:0]            peak_rd_en;
  logic [3:0][7:0]       peak_rd_addr;

  peak peak_search (
    .clk       (peak_clk),
    .rst       (unit_rst),
    .start     (peak_start),
    .busy      (peak_busy),
    .done      (peak_done),
    .lag       (lag),
    .peak_re   (peak_re),
    .peak_im   (peak_im),
    .peak_mag  (peak_mag),
    .rd_en     (peak_rd_en),
    .rd_addr   (peak_rd_addr),
    .rd_sample (frame_rd_sample[1])
  );

  logic [3:0]            fine_rd_en;
  logic [3:0][7:0]       fine_rd_addr;

  fine fine_estimate (
    .clk       (fine_clk),
    .rst       (unit_rst),
    .start     (fine_start),
    .lag       (lag),
    .peak_re   (peak_re),
    .peak_im   (peak_im),
    .peak_mag  (peak_mag),
    .busy      (fine_busy),
    .done      (fine_done),
    .fraction  (fraction),
    .phase     (phase),
    .rd_en     (fine_rd_en),
    .rd_addr   (fine_rd_addr),
    .rd_sample (frame_rd_sample[1])
  );

  logic [1:0][3:0]       window_rd_en;
  logic [1:0][3:0][7:0]  window_rd_addr;
  logic                  window_accum_en;
  logic [7:0]            window_accum_addr;

  window read_window (
    .clk         (clk),
    .rst         (rst),
    .win_req     (win_req),
    .win_sel     (win_sel),
    .win_index   (win_index),
    .core_idle   (~core_busy),
    .win_ack     (win_ack),
    .win_err     (win_err),
    .win_data    (win_data),
    .rd_en       (window_rd_en),
    .rd_addr     (window_rd_addr),
    .rd_sample   (frame_rd_sample),
    .accum_en    (window_accum_en),
    .accum_addr  (window_accum_addr),
    .accum_rdata (accum_rdata)
  );

  // bank requests, control keeps two users off one bank port in a cycle
  logic [1:0][3:0]       frame_rd_en;
  logic [1:0][3:0][7:0]  frame_rd_addr;
  logic [1:0][3:0]       frame_wr_en;
  logic [1:0][3:0][7:0]  frame_wr_addr;
  logic [1:0][3:0][31:0] frame_wr_sample;

  always_comb begin
    frame_rd_en     = fft_rd_en | xspec_rd_en | window_rd_en;
    frame_rd_addr   = fft_rd_addr | xspec_rd_addr | window_rd_addr;
    frame_wr_en     = capture_wr_en | fft_wr_en;
    frame_wr_addr   = capture_wr_addr | fft_wr_addr;
    frame_wr_sample = capture_wr_sample | fft_wr_sample;

    frame_rd_en[1]     = frame_rd_en[1] | peak_rd_en | fine_rd_en;
    frame_rd_addr[1]   = frame_rd_addr[1] | peak_rd_addr | fine_rd_addr;
    frame_wr_en[1]     = frame_wr_en[1] | normalize_wr_en;
    frame_wr_addr[1]   = frame_wr_addr[1] | normalize_wr_addr;
    frame_wr_sample[1] = frame_wr_sample[1] | normalize_wr_sample;
  end

  for (genvar f = 0; f < 2; f++) begin : frame
    frame_mem store (
      .clk         (clk),
      .rst         (rst),
      .test_enable (scan_en),
      .rd_en       (frame_rd_en[f]),
      .rd_addr     (frame_rd_addr[f]),
      .wr_en       (frame_wr_en[f]),
      .wr_addr     (frame_wr_addr[f]),
      .wr_sample   (frame_wr_sample[f]),
      .rd_sample   (frame_rd_sample[f])
    );
  end

  // accumulator requests
  accum_mem accumulator (
    .clk         (clk),
    .rst         (rst),
    .test_enable (scan_en),
    .en          (xspec_accum_en | normalize_accum_en | window_accum_en),
    .we          (xspec_accum_we),
    .addr        (xspec_accum_addr | normalize_accum_addr | window_accum_addr),
    .wdata       (xspec_accum_wdata),
    .rdata       (accum_rdata)
  );

endmodule
