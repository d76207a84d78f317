`timescale 1ps/1ps

module four_state_tb;

  localparam int CORE_RESET_CYCLES = 16;
  localparam int CFG_RESET_CYCLES = 8;
  localparam int RELEASE_EDGES = 5;
  localparam int WAIT_LIMIT = 400;
  localparam int REPORTED_CYCLES = 10;

  localparam logic [11:0] ADDRESS_CTRL = 12'h000;
  localparam logic [11:0] ADDRESS_STATUS = 12'h004;
  localparam logic [11:0] ADDRESS_IRQ_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_START_TIME = 12'h00C;
  localparam logic [11:0] ADDRESS_CAPTURES = 12'h014;
  localparam logic [11:0] ADDRESS_TIMEOUT = 12'h018;
  localparam int TIMEOUT_FLAG = 58;

  logic        clk = 1'b0;
  logic        cfg_clk = 1'b0;
  logic        rst_n;
  logic        cfg_rst_n;
  logic [31:0] tx_tdata;
  logic        tx_tvalid;
  logic        tx_tready;
  logic [31:0] rx_tdata;
  logic        rx_tvalid;
  logic        rx_tready;
  logic        est_valid;
  logic [63:0] est_data;
  logic [31:0] timestamp;
  logic [11:0] s_axil_awaddr;
  logic        s_axil_awvalid;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0]  s_axil_wstrb;
  logic        s_axil_wvalid;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready;
  logic [11:0] s_axil_araddr;
  logic        s_axil_arvalid;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready;
  logic        irq;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  valongo_ede dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_rst_n),
    .tx_tdata       (tx_tdata),
    .tx_tvalid      (tx_tvalid),
    .tx_tready      (tx_tready),
    .rx_tdata       (rx_tdata),
    .rx_tvalid      (rx_tvalid),
    .rx_tready      (rx_tready),
    .est_valid      (est_valid),
    .est_data       (est_data),
    .timestamp      (timestamp),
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
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // cfg_clk rises with every second rise of clk
  initial begin
    forever begin
      #445;
      clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #444;
      clk = 1'b0;
    end
  end

  int cycle = 0;
  int cfg_cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge cfg_clk) begin
    cfg_cycle <= cfg_cycle + 1;
  end

  // resets at their minimum lengths
  initial begin
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    fork
      begin
        wait (cycle == CORE_RESET_CYCLES);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        wait (cfg_cycle == CFG_RESET_CYCLES);
        @(negedge clk);
        cfg_rst_n = 1'b1;
      end
    join
  end

  bit inputs_known = 0;

  always @(negedge clk) begin
    timestamp <= inputs_known ? 32'(cycle) : 'x;
  end

  // control outputs
  logic [8:0] controls;
  bit checking = 0;
  int checked_from = 0;
  int unknown_cycles = 0;
  int failures = 0;
  string names [9] = '{"tx_tready", "rx_tready", "s_axil_awready", "s_axil_wready", "s_axil_bvalid",
                       "s_axil_arready", "s_axil_rvalid", "est_valid", "irq"};

  assign controls = {tx_tready, rx_tready, s_axil_awready, s_axil_wready, s_axil_bvalid,
                     s_axil_arready, s_axil_rvalid, est_valid, irq};

  always @(negedge clk) begin
    if (checking && $isunknown(controls)) begin
      unknown_cycles++;
      for (int index = 0; index < 9; index++) begin
        if ($isunknown(controls[8 - index]) && unknown_cycles <= REPORTED_CYCLES) begin
          $error("cycle %0d: %s is %b", cycle, names[index], controls[8 - index]);
        end
      end
    end
  end

  task automatic fail(input string message);
    failures++;
    $error("cycle %0d: %s", cycle, message);
  endtask

  // the negative clk edge before a rising cfg_clk edge
  task automatic cfg_step();
    @(negedge clk);
    while (cfg_clk !== 1'b0) begin
      @(negedge clk);
    end
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] value);
    int waited = 0;
    cfg_step();
    s_axil_awaddr = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = value;
    s_axil_wstrb = 4'hF;
    s_axil_wvalid = 1'b1;
    s_axil_bready = 1'b1;
    do begin
      cfg_step();
      waited++;
    end while (!(s_axil_awready === 1'b1 && s_axil_wready === 1'b1) && waited < WAIT_LIMIT);
    cfg_step();
    s_axil_awaddr = 'x;
    s_axil_awvalid = 1'b0;
    s_axil_wdata = 'x;
    s_axil_wstrb = 'x;
    s_axil_wvalid = 1'b0;
    while (s_axil_bvalid !== 1'b1 && waited < WAIT_LIMIT) begin
      cfg_step();
      waited++;
    end
    cfg_step();
    s_axil_bready = 1'b0;
    if (waited >= WAIT_LIMIT) begin
      fail($sformatf("write to %03h not completed", address));
    end
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] value);
    int waited = 0;
    cfg_step();
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    do begin
      cfg_step();
      waited++;
    end while (s_axil_arready !== 1'b1 && waited < WAIT_LIMIT);
    cfg_step();
    s_axil_araddr = 'x;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b1;
    while (s_axil_rvalid !== 1'b1 && waited < WAIT_LIMIT) begin
      cfg_step();
      waited++;
    end
    value = s_axil_rdata;
    if (waited >= WAIT_LIMIT) begin
      fail($sformatf("read of %03h not completed", address));
    end else if (s_axil_rresp !== 2'b00) begin
      fail($sformatf("read of %03h: response %b", address, s_axil_rresp));
    end
    cfg_step();
    s_axil_rready = 1'b0;
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected);
    logic [31:0] value;
    read_register(address, value);
    if ((value & mask) !== expected) begin
      fail($sformatf("read of %03h gave %h, expected %h under mask %h", address, value, expected, mask));
    end
  endtask

  task automatic wait_high(ref logic signal, input string name);
    int waited = 0;
    while (signal !== 1'b1 && waited < WAIT_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (signal !== 1'b1) begin
      fail($sformatf("%s did not rise", name));
    end
  endtask

  initial begin
    // unknown state and inputs while in reset
    // Stream data and bus fields stay unknown whenever their valid is low, so
    // that a control output that depends on them shows up.
    {scan_en, scan_in} = 'x;
    {tx_tdata, tx_tvalid, rx_tdata, rx_tvalid} = 'x;
    {s_axil_awaddr, s_axil_awvalid, s_axil_wdata, s_axil_wstrb, s_axil_wvalid, s_axil_bready} = 'x;
    {s_axil_araddr, s_axil_arvalid, s_axil_rready} = 'x;
    repeat (4) @(negedge clk);

    inputs_known = 1;
    scan_en = 1'b0;
    scan_in = '0;
    tx_tvalid = 1'b0;
    rx_tvalid = 1'b0;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
    wait (rst_n === 1'b1 && cfg_rst_n === 1'b1);
    repeat (RELEASE_EDGES) @(posedge cfg_clk);
    checking = 1;
    checked_from = cycle;
    repeat (8) @(negedge clk);

    // register write and read
    write_register(ADDRESS_TIMEOUT, 32'd20);
    write_register(ADDRESS_CAPTURES, 32'd0);
    write_register(ADDRESS_START_TIME, 32'd0);
    expect_read(ADDRESS_TIMEOUT, 32'hFFFF_FFFF, 32'd20);

    // start with no streams, ended by the stream timeout
    write_register(ADDRESS_CTRL, 32'h5);
    wait_high(est_valid, "est_valid");
    if ($isunknown(est_data) || !est_data[TIMEOUT_FLAG]) begin
      fail($sformatf("result %h without the TIMEOUT flag", est_data));
    end
    wait_high(irq, "irq");
    expect_read(ADDRESS_IRQ_STATUS, 32'h3, 32'h1);
    expect_read(ADDRESS_STATUS, 32'h1, 32'h0);
    write_register(ADDRESS_IRQ_STATUS, 32'h1);
    repeat (8) @(negedge clk);

    if (unknown_cycles == 0 && failures == 0) begin
      $display("four-state check passed: control outputs known in cycles %0d to %0d", checked_from, cycle);
    end else begin
      $error("four-state check failed: %0d cycles with an unknown control output, %0d other failures",
             unknown_cycles, failures);
    end
    $finish;
  end

  initial begin
    #50_000_000;
    $fatal(1, "four-state check timed out");
  end

endmodule
