`timescale 1ns/1ps

module valongo_ede_tb;

  // register map
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] IRQ_STATUS = 12'h008;
  localparam logic [11:0] START_TIME = 12'h00C;
  localparam logic [11:0] INTERVAL = 12'h010;
  localparam logic [11:0] CAPTURES = 12'h014;
  localparam logic [11:0] TIMEOUT = 12'h018;
  localparam logic [11:0] RESULT_LO = 12'h020;
  localparam logic [11:0] RESULT_HI = 12'h024;
  localparam logic [11:0] WIN_ADDR = 12'h030;
  localparam logic [11:0] WIN_DATA = 12'h034;

  localparam logic [31:0] START = 32'h1;
  localparam logic [31:0] ABORT = 32'h2;
  localparam logic [31:0] IRQ_EN = 32'h4;
  localparam logic [31:0] BUSY = 32'h1;
  localparam logic [31:0] CORE_RESET = 32'h2;
  localparam logic [31:0] DONE = 32'h1;
  localparam logic [31:0] LOST = 32'h2;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [63:0] FLAG_TIMEOUT = 64'h0400_0000_0000_0000;
  localparam logic [63:0] FLAG_ABORT = 64'h0800_0000_0000_0000;

  localparam int FRAME = 1024;
  localparam int MAX_BEATS = 1 << 17;
  localparam int EXPECT_WORDS = 2 + 4 * FRAME;
  localparam int RESET_CYCLES = 16;
  localparam int AXI_LIMIT = 400;
  localparam int RESULT_LIMIT = 150000;
  localparam int WATCHDOG_CYCLES = 1200000;
  localparam int PRINT_LIMIT = 40;

  // spare case for the reset and abort runs
  localparam string SPARE_CASE = "loopback37";
  localparam int QUICK_TIMEOUT = 8;

  logic clk;
  logic rst_n;
  logic cfg_clk;
  logic cfg_rst_n;
  logic [31:0] tx_tdata;
  logic tx_tvalid;
  logic tx_tready;
  logic [31:0] rx_tdata;
  logic rx_tvalid;
  logic rx_tready;
  logic est_valid;
  logic [63:0] est_data;
  logic [31:0] timestamp;
  logic [11:0] s_axil_awaddr;
  logic s_axil_awvalid;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0] s_axil_wstrb;
  logic s_axil_wvalid;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready;
  logic [11:0] s_axil_araddr;
  logic s_axil_arvalid;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready;
  logic irq;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  valongo_ede dut (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .tx_tdata(tx_tdata),
    .tx_tvalid(tx_tvalid),
    .tx_tready(tx_tready),
    .rx_tdata(rx_tdata),
    .rx_tvalid(rx_tvalid),
    .rx_tready(rx_tready),
    .est_valid(est_valid),
    .est_data(est_data),
    .timestamp(timestamp),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .irq(irq),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // timing grid: monitors at 1/8 of the period after each rising edge,
  // the test thread drives at 2/8 and samples handshakes at 3/8
  real period_ns;
  int period_ps;
  realtime high_time;
  realtime low_time;
  realtime eighth;
  realtime quarter;

  int unsigned cycle;
  int errors;
  int printed;
  string test_name;
  string case_name;

  // case data
  logic [31:0] config_words [0:7];
  logic [31:0] tx_beats [0:MAX_BEATS-1];
  logic [31:0] rx_beats [0:MAX_BEATS-1];
  logic [3:0] valid_bits [0:MAX_BEATS-1];
  logic [31:0] expect_words [0:EXPECT_WORDS-1];
  logic [31:0] case_start_time;
  logic [31:0] case_interval;
  logic [31:0] case_captures;
  logic [31:0] case_timeout;
  logic [31:0] case_ts0;
  logic [31:0] case_cycles;
  logic [31:0] case_valid_mode;
  logic [31:0] case_expect_kind;
  bit case_loaded;

  // stream driver
  bit stream_armed;
  bit stream_on;
  bit bvalid_before;
  bit random_drive;
  int unsigned cycle_zero;
  int unsigned tx_count;
  int unsigned rx_count;
  logic [31:0] drive_ts0;
  int unsigned drive_cycles;
  bit drive_valid_mode;

  // monitors
  int core_low_edges;
  int core_high_edges;
  int cfg_low_edges;
  int cfg_high_edges;
  bit core_was_reset;
  bit cfg_was_reset;
  bit cfg_settled;
  bit core_in_reset;
  bit core_running;
  bit cfg_quiet;
  bit cfg_in_reset;
  int cfg_reset_count;
  int results_seen;
  int unsigned result_cycle;
  logic [63:0] result_data;
  logic [63:0] held_data;
  int irq_falls;
  logic irq_before;

  // AXI4-Lite master
  logic [3:0] write_strobe;
  int unsigned write_present_cycle;
  int unsigned write_accept_cycle;
  int unsigned write_response_cycle;
  int unsigned read_present_cycle;
  int unsigned read_accept_cycle;
  int unsigned read_response_cycle;
  int unsigned reset_cycle;
  bit read_taken;
  bit read_busy;

  function automatic void fail(input string text);
    errors++;
    if (printed < PRINT_LIMIT)
      $display("ERROR %s cycle %0d: %s", test_name, cycle, text);
    printed++;
  endfunction

  function automatic void mismatch(input string what, input int index, input logic [31:0] got, input logic [31:0] expected);
    errors++;
    if (printed < PRINT_LIMIT)
      $display("MISMATCH %s %s [%0d] got %08h expected %08h", case_name, what, index, got, expected);
    printed++;
  endfunction

  // clocks
  initial begin
    clk = 1'b0;
    cfg_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.889;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_time = (period_ps / 2) / 1000.0;
    low_time = (period_ps - period_ps / 2) / 1000.0;
    eighth = (period_ps / 8) / 1000.0;
    quarter = 2 * eighth;
    forever begin
      #(low_time);
      clk = 1'b1;
      cfg_clk = !cfg_clk;
      #(high_time);
      clk = 1'b0;
    end
  end

  // watchdog
  initial begin
    @(posedge clk);
    #(WATCHDOG_CYCLES * (period_ps / 1000.0));
    fail("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  function automatic logic [31:0] filler(input int unsigned offset);
    return {offset[15:0] ^ 16'h5a3c, ~offset[15:0]};
  endfunction

  function automatic void observe();
    bit config_edge;
    config_edge = cfg_clk === 1'b1;

    // reset episodes, counted in edges of each domain
    if (rst_n !== 1'b1) begin
      if (core_high_edges != 0)
        core_low_edges = 0;
      core_low_edges++;
      core_high_edges = 0;
      if (core_low_edges == 3)
        core_was_reset = 1;
    end else begin
      core_high_edges++;
    end
    if (cfg_rst_n !== 1'b1 && cfg_high_edges != 0) begin
      cfg_low_edges = 0;
      cfg_high_edges = 0;
    end
    if (config_edge) begin
      if (cfg_rst_n !== 1'b1) begin
        cfg_low_edges++;
        if (cfg_low_edges == 2) begin
          cfg_was_reset = 1;
          cfg_reset_count++;
        end
        if (cfg_low_edges == 3)
          cfg_settled = 1;
      end else begin
        cfg_high_edges++;
      end
    end
    core_in_reset = core_was_reset && core_low_edges >= 3 && (rst_n !== 1'b1 || core_high_edges <= 3);
    core_running = core_was_reset && rst_n === 1'b1 && core_high_edges >= 5;

    // the register file resets at the third cfg_clk edge, so no transfer may
    // be taken there: its ready and valid outputs must be low from the second
    cfg_quiet = cfg_was_reset && cfg_low_edges >= 2 && (cfg_rst_n !== 1'b1 || cfg_high_edges <= 3);
    cfg_in_reset = cfg_was_reset && cfg_low_edges >= 3 && (cfg_rst_n !== 1'b1 || cfg_high_edges <= 3);

    // stream ports
    if (core_in_reset && (tx_tready !== 1'b0 || rx_tready !== 1'b0))
      fail("tready high while the core is in reset");
    if (core_running && (tx_tready !== 1'b1 || rx_tready !== 1'b1))
      fail("tready not high while the core is out of reset");

    // result bus
    if (core_was_reset) begin
      if (est_valid === 1'b1) begin
        results_seen++;
        result_cycle = cycle;
        result_data = est_data;
        if (core_in_reset)
          fail("est_valid while the core is in reset");
        if ($isunknown(est_data))
          fail("est_data unknown with est_valid");
      end else if (est_valid !== 1'b0) begin
        fail("est_valid unknown");
      end else if (core_running && core_high_edges > 8 && est_data !== held_data) begin
        fail("est_data changed without est_valid");
      end
      held_data = est_data;
    end

    // configuration side
    if (cfg_quiet && (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0 || s_axil_bvalid !== 1'b0 || s_axil_rvalid !== 1'b0))
      fail("AXI4-Lite ready or valid high while the register file is in reset");
    if (cfg_in_reset && irq !== 1'b0)
      fail("irq high while the register file is in reset");
    if (cfg_settled && irq !== 1'b0 && irq !== 1'b1)
      fail("irq unknown");
    if (irq_before === 1'b1 && irq === 1'b0)
      irq_falls++;
    irq_before = irq;
  endfunction

  function automatic void drive_streams();
    int unsigned offset;
    bit tx_valid;
    bit rx_valid;
    if (random_drive) begin
      timestamp = $urandom;
      tx_tvalid = $urandom;
      tx_tdata = $urandom;
      rx_tvalid = $urandom;
      rx_tdata = $urandom;
      if (cfg_clk === 1'b1) begin
        s_axil_awaddr = $urandom;
        s_axil_awvalid = $urandom;
        s_axil_wdata = $urandom;
        s_axil_wstrb = $urandom;
        s_axil_wvalid = $urandom;
        s_axil_bready = $urandom;
        s_axil_araddr = $urandom;
        s_axil_arvalid = $urandom;
        s_axil_rready = $urandom;
      end
      return;
    end

    // cycle 0 begins at the rising edge of bvalid for the START write
    if (stream_armed && s_axil_bvalid === 1'b1 && !bvalid_before) begin
      stream_armed = 0;
      stream_on = 1;
      cycle_zero = cycle;
      tx_count = 0;
      rx_count = 0;
    end
    bvalid_before = s_axil_bvalid === 1'b1;

    if (!stream_on) begin
      timestamp = drive_ts0 - 1;
      tx_tvalid = 1'b0;
      rx_tvalid = 1'b0;
      tx_tdata = filler(cycle);
      rx_tdata = ~filler(cycle);
      return;
    end
    offset = cycle - cycle_zero;
    timestamp = drive_ts0 + offset;
    tx_valid = 0;
    rx_valid = 0;
    if (offset < drive_cycles) begin
      tx_valid = drive_valid_mode ? offset < MAX_BEATS && valid_bits[offset][0] : 1'b1;
      rx_valid = drive_valid_mode ? offset < MAX_BEATS && valid_bits[offset][1] : 1'b1;
    end
    tx_tvalid = tx_valid;
    rx_tvalid = rx_valid;
    tx_tdata = !tx_valid ? filler(offset) : tx_count < MAX_BEATS ? tx_beats[tx_count] : 32'h0;
    rx_tdata = !rx_valid ? ~filler(offset) : rx_count < MAX_BEATS ? rx_beats[rx_count] : 32'h0;
    if (tx_valid && tx_tready === 1'b1)
      tx_count++;
    if (rx_valid && rx_tready === 1'b1)
      rx_count++;
  endfunction

  always @(posedge clk) begin
    #(eighth);
    cycle = cycle + 1;
    observe();
    drive_streams();
  end

  // test thread timing
  task automatic tick();
    @(posedge clk);
    #(quarter);
  endtask

  task automatic ticks(input int count);
    repeat (count) tick();
  endtask

  task automatic wait_until(input int unsigned target);
    while (cycle < target)
      tick();
  endtask

  task automatic align_config();
    if (cfg_clk !== 1'b1)
      tick();
  endtask

  // AXI4-Lite master: one process per channel, so that a write and a read
  // can be outstanding together and every call site stays small
  logic [11:0] write_address;
  logic [31:0] write_value;
  logic [1:0] write_response;
  bit write_completed;
  bit write_request;
  bit write_check;
  logic [11:0] read_address;
  logic [31:0] read_value;
  logic [1:0] read_response;
  bit read_completed;
  bit read_request;
  bit read_check;
  logic [31:0] read_expected;
  logic [31:0] read_mask;
  string read_text;

  initial begin
    int waited;
    int resets_at_accept;
    bit address_done;
    bit data_done;
    forever begin
      wait (write_request === 1'b1);
      align_config();
      s_axil_awaddr = write_address;
      s_axil_awvalid = 1'b1;
      s_axil_wdata = write_value;
      s_axil_wstrb = write_strobe;
      s_axil_wvalid = 1'b1;
      s_axil_bready = 1'b1;
      write_present_cycle = cycle;
      address_done = 0;
      data_done = 0;
      write_completed = 0;
      write_response = 2'bxx;
      resets_at_accept = 0;
      waited = 0;
      while (!write_completed) begin
        #(eighth);
        if (s_axil_awvalid && s_axil_awready === 1'b1) begin
          address_done = 1;
          write_accept_cycle = cycle + 2;
          resets_at_accept = cfg_reset_count;
        end
        if (s_axil_wvalid && s_axil_wready === 1'b1)
          data_done = 1;
        if (!s_axil_awvalid && !s_axil_wvalid && s_axil_bvalid === 1'b1) begin
          write_completed = 1;
          write_response = s_axil_bresp;
          write_response_cycle = cycle;
        end
        tick();
        tick();
        if (address_done)
          s_axil_awvalid = 1'b0;
        if (data_done)
          s_axil_wvalid = 1'b0;
        if (address_done != data_done)
          fail("awready and wready in different cycles");

        // a configuration reset loses the response
        if (!write_completed && address_done && data_done && cfg_reset_count != resets_at_accept)
          break;
        waited++;
        if (waited > AXI_LIMIT) begin
          fail($sformatf("write to %03h not completed", write_address));
          break;
        end
      end
      s_axil_awvalid = 1'b0;
      s_axil_wvalid = 1'b0;
      if (write_check && write_completed && write_response !== OKAY)
        fail($sformatf("write to %03h: response %b", write_address, write_response));
      write_request = 0;
    end
  end

  initial begin
    int waited;
    int resets_at_accept;
    bit address_done;
    forever begin
      wait (read_request === 1'b1);
      read_busy = 1;
      read_taken = 0;
      align_config();
      s_axil_araddr = read_address;
      s_axil_arvalid = 1'b1;
      s_axil_rready = 1'b1;
      read_present_cycle = cycle;
      address_done = 0;
      read_completed = 0;
      read_value = 'x;
      read_response = 2'bxx;
      resets_at_accept = 0;
      waited = 0;
      while (!read_completed) begin
        #(eighth);
        if (s_axil_arvalid && s_axil_arready === 1'b1) begin
          address_done = 1;
          read_taken = 1;
          read_accept_cycle = cycle + 2;
          resets_at_accept = cfg_reset_count;
        end else if (!s_axil_arvalid && s_axil_rvalid === 1'b1) begin
          read_completed = 1;
          read_value = s_axil_rdata;
          read_response = s_axil_rresp;
          read_response_cycle = cycle;
        end
        tick();
        tick();
        if (address_done)
          s_axil_arvalid = 1'b0;
        if (!read_completed && address_done && cfg_reset_count != resets_at_accept)
          break;
        waited++;
        if (waited > AXI_LIMIT) begin
          fail($sformatf("read of %03h not completed", read_address));
          break;
        end
      end
      s_axil_arvalid = 1'b0;
      read_busy = 0;
      if (read_check && read_completed && read_response !== OKAY)
        fail($sformatf("read of %03h: response %b", read_address, read_response));
      else if (read_check && read_completed && (read_value & read_mask) !== (read_expected & read_mask))
        fail($sformatf("%s reads %08h, expected %08h (mask %08h)", read_text, read_value, read_expected, read_mask));
      read_request = 0;
    end
  end

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response, output bit completed);
    write_address = address;
    write_value = data;
    write_check = 0;
    write_request = 1;
    wait (write_request == 0);
    response = write_response;
    completed = write_completed;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response, output bit completed);
    read_address = address;
    read_check = 0;
    read_request = 1;
    wait (read_request == 0);
    data = read_value;
    response = read_response;
    completed = read_completed;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    write_address = address;
    write_value = data;
    write_check = 1;
    write_request = 1;
    wait (write_request == 0);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    read_address = address;
    read_check = 1;
    read_mask = 32'h0;
    read_request = 1;
    wait (read_request == 0);
    data = read_value;
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask, input string what);
    read_address = address;
    read_check = 1;
    read_expected = expected;
    read_mask = mask;
    read_text = what;
    read_request = 1;
    wait (read_request == 0);
  endtask

  task automatic wait_irq(input logic level, input int limit, input string what);
    int waited;
    waited = 0;
    while (irq !== level && waited < limit) begin
      tick();
      waited++;
    end
    if (irq !== level)
      fail($sformatf("irq not %b %s", level, what));
  endtask

  // resets
  task automatic reset_pulse(input bit core, input bit config_side);
    reset_cycle = cycle;
    if (core)
      rst_n = 1'b0;
    if (config_side)
      cfg_rst_n = 1'b0;
    ticks(RESET_CYCLES);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
  endtask

  task automatic wait_out_of_reset();
    int waited;
    waited = 0;
    tick();
    while (!(core_running && cfg_high_edges >= 5 && cfg_rst_n === 1'b1) && waited < 200) begin
      tick();
      waited++;
    end
    if (!core_running)
      fail("core not out of reset");
  endtask

  task automatic reset_both();
    stream_armed = 0;
    stream_on = 0;
    reset_pulse(1, 1);
    wait_out_of_reset();
  endtask

  // case files
  task automatic load_case(input string name);
    string folder;
    case_name = name;
    folder = {"tests/cases/", name, "/"};
    for (int i = 0; i < 8; i++)
      config_words[i] = 'x;
    for (int i = 0; i < MAX_BEATS; i++) begin
      tx_beats[i] = 32'h0;
      rx_beats[i] = 32'h0;
      valid_bits[i] = 4'h0;
    end
    for (int i = 0; i < EXPECT_WORDS; i++)
      expect_words[i] = 'x;
    $readmemh({folder, "config.hex"}, config_words);
    case_start_time = config_words[0];
    case_interval = config_words[1];
    case_captures = config_words[2];
    case_timeout = config_words[3];
    case_ts0 = config_words[4];
    case_cycles = config_words[5];
    case_valid_mode = config_words[6];
    case_expect_kind = config_words[7];
    case_loaded = !$isunknown({config_words[0], config_words[1], config_words[2], config_words[3], config_words[4], config_words[5], config_words[6], config_words[7]});
    if (!case_loaded) begin
      fail($sformatf("case %s: config.hex incomplete", name));
      return;
    end
    $readmemh({folder, "tx.hex"}, tx_beats);
    $readmemh({folder, "rx.hex"}, rx_beats);
    if (case_valid_mode == 1)
      $readmemh({folder, "valid.hex"}, valid_bits);
    $readmemh({folder, "expect.hex"}, expect_words);
    if (case_valid_mode == 1 && case_cycles > MAX_BEATS)
      fail($sformatf("case %s: %0d cycles of valid.hex exceed the bench's %0d", name, case_cycles, MAX_BEATS));
    if ($isunknown({expect_words[0], expect_words[1]}) || (case_expect_kind == 0 && $isunknown(expect_words[EXPECT_WORDS-1])))
      fail($sformatf("case %s: expect.hex incomplete", name));
    drive_ts0 = case_ts0;
    drive_cycles = case_cycles;
    drive_valid_mode = case_valid_mode == 1;
  endtask

  task automatic program_body(input logic [31:0] start_time, input logic [31:0] interval, input logic [31:0] captures,
                              input logic [31:0] timeout, input logic [31:0] control);
    write_register(START_TIME, start_time);
    write_register(INTERVAL, interval);
    write_register(CAPTURES, captures);
    write_register(TIMEOUT, timeout);
    write_register(CTRL, control);
  endtask

  task automatic start_estimate(input logic [31:0] control);
    int resets;
    resets = cfg_reset_count;
    stream_on = 0;
    stream_armed = 1;
    write_register(CTRL, START | control);
    if (!stream_on) begin
      stream_armed = 0;
      if (cfg_reset_count == resets)
        fail("no rising edge of bvalid for the START write");
    end
  endtask

  task automatic wait_result(input int results_before, input int limit, output bit arrived);
    int waited;
    waited = 0;
    while (results_seen == results_before && waited < limit) begin
      tick();
      waited++;
    end
    arrived = results_seen != results_before;
  endtask

  // result word through the register file
  task automatic check_result_registers(input logic [63:0] expected);
    logic [31:0] low;
    logic [31:0] high;
    read_register(RESULT_LO, low);
    read_register(RESULT_HI, high);
    if (low !== expected[31:0])
      mismatch("RESULT_LO", 0, low, expected[31:0]);
    if (high !== expected[63:32])
      mismatch("RESULT_HI", 0, high, expected[63:32]);
  endtask

  task automatic acknowledge_body(input logic [63:0] expected);
    wait_irq(1'b1, 64, "after est_valid");
    expect_register(IRQ_STATUS, DONE, 32'h3, "IRQ_STATUS after the result");
    expect_register(STATUS, 32'h0, 32'h3, "STATUS after the result");
    check_result_registers(expected);
    write_register(IRQ_STATUS, DONE);
    expect_register(IRQ_STATUS, 32'h0, 32'h3, "IRQ_STATUS after the clear");
    wait_irq(1'b0, 8, "after the clear");
  endtask

  task automatic read_images(input int words);
    logic [31:0] data;
    logic [31:0] expected;
    logic [1:0] response;
    bit completed;
    int index;
    for (int select = 0; select < 4; select++) begin
      write_register(WIN_ADDR, select << 12);
      for (int position = 0; position < words; position++) begin
        axi_read(WIN_DATA, data, response, completed);
        index = 2 + select * FRAME + position;
        expected = expect_words[index];
        if (response !== OKAY)
          fail($sformatf("window read %0d/%0d: response %b", select, position, response));
        else if (data !== expected)
          mismatch(select == 0 ? "tx frame" : select == 1 ? "rx frame" : select == 2 ? "accumulator I" : "accumulator Q", position, data, expected);
      end
      if (words == FRAME)
        expect_register(WIN_ADDR, select << 12, 32'h33ff, "WIN_ADDR after 1024 reads");
    end
  endtask

  // one estimate of a case: program, start, compare
  task automatic run_case_body(input string name, input bit with_reset, input int image_words, output int unsigned estimate_cycles);
    int results_before;
    int errors_before;
    bit arrived;
    logic [63:0] expected;
    estimate_cycles = 0;
    errors_before = errors;
    load_case(name);
    if (!case_loaded)
      return;
    if (with_reset)
      reset_both();
    program_body(case_start_time, case_interval, case_captures, case_timeout, IRQ_EN);
    if (irq !== 1'b0)
      fail("irq high before START");
    results_before = results_seen;
    start_estimate(IRQ_EN);
    if (results_seen == results_before)
      expect_register(STATUS, BUSY, 32'h3, "STATUS while the estimate runs");
    wait_result(results_before, RESULT_LIMIT, arrived);
    if (!arrived) begin
      fail($sformatf("case %s: no est_valid within %0d cycles", name, RESULT_LIMIT));
      return;
    end
    expected = {expect_words[0], expect_words[1]};
    estimate_cycles = result_cycle - cycle_zero - FRAME * (case_captures + 1);
    if (result_data[63:32] !== expected[63:32])
      mismatch("est_data[63:32]", 0, result_data[63:32], expected[63:32]);
    if (result_data[31:0] !== expected[31:0])
      mismatch("est_data[31:0]", 0, result_data[31:0], expected[31:0]);
    acknowledge_body(expected);
    if (case_expect_kind == 0 && image_words > 0)
      read_images(image_words);
    if (results_seen != results_before + 1)
      fail($sformatf("case %s: %0d est_valid pulses", name, results_seen - results_before));
    $display("case %s: est_valid in cycle %0d, %0d errors", name, result_cycle - cycle_zero, errors - errors_before);
  endtask

  task automatic run_full(input string name);
    int unsigned estimate_cycles;
    run_case(name, 1, FRAME, estimate_cycles);
  endtask

  // short estimate that ends by the stream timeout; a start time of
  // seven ticks moves its result by one cycle
  task automatic quick_program(input logic [31:0] control, input int delay);
    drive_ts0 = 32'h6000_0000 + cycle;
    drive_cycles = 0;
    drive_valid_mode = 0;
    program_registers(drive_ts0 + delay, 32'h0, 32'h0, QUICK_TIMEOUT, control);
  endtask

  task automatic quick_finish_body(input int results_before, input logic [31:0] control, input bit acknowledge);
    bit arrived;
    wait_result(results_before, 3000, arrived);
    if (!arrived)
      fail("timeout estimate: no est_valid");
    else if (result_data !== FLAG_TIMEOUT)
      fail($sformatf("timeout estimate: est_data %016h", result_data));
    if (acknowledge && arrived && control == IRQ_EN)
      acknowledge_body(FLAG_TIMEOUT);
  endtask

  // composite steps, each in a process of its own to keep the code small
  logic [31:0] program_values [0:4];
  bit program_request;
  logic [63:0] acknowledge_expected;
  bit acknowledge_request;
  string case_request_name;
  bit case_request_reset;
  int case_request_words;
  int unsigned case_estimate_cycles;
  bit case_request;
  int quick_results_before;
  logic [31:0] quick_control;
  bit quick_acknowledge;
  bit quick_request;

  initial forever begin
    wait (program_request === 1'b1);
    program_body(program_values[0], program_values[1], program_values[2], program_values[3], program_values[4]);
    program_request = 0;
  end

  initial forever begin
    wait (acknowledge_request === 1'b1);
    acknowledge_body(acknowledge_expected);
    acknowledge_request = 0;
  end

  initial forever begin
    wait (case_request === 1'b1);
    run_case_body(case_request_name, case_request_reset, case_request_words, case_estimate_cycles);
    case_request = 0;
  end

  initial forever begin
    wait (quick_request === 1'b1);
    quick_finish_body(quick_results_before, quick_control, quick_acknowledge);
    quick_request = 0;
  end

  task automatic program_registers(input logic [31:0] start_time, input logic [31:0] interval, input logic [31:0] captures,
                                   input logic [31:0] timeout, input logic [31:0] control);
    program_values[0] = start_time;
    program_values[1] = interval;
    program_values[2] = captures;
    program_values[3] = timeout;
    program_values[4] = control;
    program_request = 1;
    wait (program_request == 0);
  endtask

  task automatic acknowledge_result(input logic [63:0] expected);
    acknowledge_expected = expected;
    acknowledge_request = 1;
    wait (acknowledge_request == 0);
  endtask

  task automatic run_case(input string name, input bit with_reset, input int image_words, output int unsigned estimate_cycles);
    case_request_name = name;
    case_request_reset = with_reset;
    case_request_words = image_words;
    case_request = 1;
    wait (case_request == 0);
    estimate_cycles = case_estimate_cycles;
  endtask

  task automatic quick_finish(input int results_before, input logic [31:0] control, input bit acknowledge);
    quick_results_before = results_before;
    quick_control = control;
    quick_acknowledge = acknowledge;
    quick_request = 1;
    wait (quick_request == 0);
  endtask

  task automatic quick_estimate(input logic [31:0] control, input bit acknowledge, output int unsigned latency);
    int results_before;
    quick_program(control, 0);
    results_before = results_seen;
    start_estimate(control);
    quick_finish(results_before, control, acknowledge);
    latency = result_cycle - cycle_zero;
  endtask

  // estimate that waits for a start time far ahead
  task automatic waiting_program();
    drive_ts0 = 32'h2000_0000;
    drive_cycles = 0;
    drive_valid_mode = 0;
    program_registers(32'h9000_0000, 32'h0, 32'h0, 32'h0, IRQ_EN);
  endtask

  task automatic workload_test();
    int unsigned estimate_cycles;
    run_case("workload", 1, FRAME, estimate_cycles);
    if (estimate_cycles == 0)
      return;
    $display("FIGURE estimate_cycles %0d", estimate_cycles);
    if (estimate_cycles > 16000)
      fail($sformatf("estimate_cycles %0d over 16000", estimate_cycles));
  endtask

  task automatic abort_once(input int unsigned abort_offset, input string what);
    int results_before;
    bit arrived;
    results_before = results_seen;
    start_estimate(IRQ_EN);
    wait_until(cycle_zero + abort_offset);
    if (results_seen != results_before)
      fail($sformatf("abort %s: est_valid before the abort", what));
    write_register(CTRL, ABORT | IRQ_EN);
    wait_result(results_before, 2000, arrived);
    if (!arrived) begin
      fail($sformatf("abort %s: no est_valid", what));
      return;
    end
    if (result_data !== FLAG_ABORT)
      fail($sformatf("abort %s: est_data %016h", what, result_data));
    acknowledge_result(FLAG_ABORT);
    ticks(200);
    if (results_seen != results_before + 1)
      fail($sformatf("abort %s: %0d est_valid pulses", what, results_seen - results_before));
  endtask

  task automatic abort_test();
    int unsigned estimate_cycles;
    int results_before;
    load_case(SPARE_CASE);
    if (!case_loaded)
      return;
    reset_both();

    // waiting for the start time
    waiting_program();
    abort_once(300, "while waiting");

    // mid-capture and mid-transform
    drive_ts0 = case_ts0;
    drive_cycles = 32'h7fff_ffff;
    drive_valid_mode = 0;
    program_registers(case_ts0, 32'h0, 32'h0, 32'h0, IRQ_EN);
    abort_once(500, "mid-capture");

    // a second START while busy is dropped and flagged
    results_before = results_seen;
    start_estimate(IRQ_EN);
    wait_until(cycle_zero + 300);
    write_register(CTRL, START | IRQ_EN);
    wait_irq(1'b1, 16, "after a START while busy");
    expect_register(IRQ_STATUS, LOST, 32'h3, "IRQ_STATUS after a START while busy");
    expect_register(STATUS, BUSY, 32'h3, "STATUS after a START while busy");
    write_register(IRQ_STATUS, LOST);
    wait_irq(1'b0, 8, "after clearing LOST");
    abort_running();
    acknowledge_result(FLAG_ABORT);
    if (results_seen != results_before + 1)
      fail($sformatf("START while busy: %0d est_valid pulses", results_seen - results_before));
    abort_once(2500, "mid-transform");

    // a following estimate
    run_case(SPARE_CASE, 0, 64, estimate_cycles);
  endtask

  task automatic expect_in_reset_window(input int unsigned accept, input string what);
    if (accept < reset_cycle + 3 || accept > reset_cycle + RESET_CYCLES + 3)
      fail($sformatf("%s accepted in cycle %0d, outside the reset from cycle %0d", what, accept, reset_cycle));
  endtask

  // first cycle after a core reset: a stream beat and an AXI access
  task automatic after_core_reset(input logic [31:0] window_address);
    logic [31:0] data;
    logic [1:0] response;
    bit completed;
    while (!(rst_n === 1'b1 && core_high_edges >= 4))
      tick();
    if (tx_tvalid !== 1'b1 || rx_tvalid !== 1'b1)
      fail("no stream beat offered in the first cycle after the reset");
    axi_read(WIN_DATA, data, response, completed);
    if (response !== OKAY)
      fail($sformatf("window read in the first cycle after the core reset: response %b", response));
    expect_register(WIN_ADDR, window_address + 1, 32'h33ff, "WIN_ADDR after one window read");
    write_register(WIN_ADDR, window_address);
  endtask

  task automatic core_reset_test();
    logic [31:0] data;
    logic [31:0] window_address;
    logic [1:0] response;
    bit completed;
    int results_before;
    int unsigned latency;
    int unsigned estimate_cycles;
    load_case(SPARE_CASE);
    if (!case_loaded)
      return;
    reset_both();
    window_address = 32'h1000 | 32'd77;

    // a result to keep, then the case's registers
    quick_estimate(IRQ_EN, 1, latency);
    write_register(WIN_ADDR, window_address);
    drive_ts0 = case_ts0;
    drive_cycles = 32'h7fff_ffff;
    drive_valid_mode = 0;
    program_registers(case_start_time, case_interval, case_captures, case_timeout, IRQ_EN);

    // rst_n alone in mid-capture, a window read during it
    results_before = results_seen;
    start_estimate(IRQ_EN);
    wait_until(cycle_zero + 400);
    fork
      reset_pulse(1, 0);
      begin
        ticks(4);
        axi_read(WIN_DATA, data, response, completed);
        if (response !== SLVERR || data !== 32'h0)
          fail($sformatf("window read during the core reset: response %b data %08h", response, data));
        expect_in_reset_window(read_accept_cycle, "window read");
        axi_read(STATUS, data, response, completed);
        if (read_accept_cycle <= reset_cycle + RESET_CYCLES && (data & CORE_RESET) == 0)
          fail($sformatf("STATUS reads %08h during the core reset", data));
      end
    join
    after_core_reset(window_address);
    ticks(40);
    if (results_seen != results_before)
      fail("est_valid after a core reset cut the estimate");
    if (irq !== 1'b1)
      fail("irq not set by the lost estimate");
    expect_register(IRQ_STATUS, LOST, 32'h3, "IRQ_STATUS after the lost estimate");
    expect_register(STATUS, 32'h0, 32'h3, "STATUS after the core reset");
    expect_register(CTRL, IRQ_EN, 32'h7, "CTRL kept");
    expect_register(START_TIME, case_start_time, 32'hffff_ffff, "START_TIME kept");
    expect_register(INTERVAL, case_interval, 32'hffff_ffff, "INTERVAL kept");
    expect_register(CAPTURES, case_captures, 32'h7, "CAPTURES kept");
    expect_register(TIMEOUT, case_timeout, 32'hffff, "TIMEOUT kept");
    expect_register(WIN_ADDR, window_address, 32'h33ff, "WIN_ADDR kept");
    check_result_registers(FLAG_TIMEOUT);
    write_register(IRQ_STATUS, LOST);
    wait_irq(1'b0, 8, "after clearing LOST");

    // rst_n just after a window read is taken, then a START during the reset
    fork
      axi_read(WIN_DATA, data, response, completed);
      begin
        tick();
        while (!read_taken)
          tick();
        wait_until(read_accept_cycle);
        reset_pulse(1, 0);
      end
      begin
        tick();
        while (!read_taken || read_busy)
          tick();
        results_before = results_seen;
        write_register(CTRL, START | IRQ_EN);
        expect_in_reset_window(write_accept_cycle, "START");
      end
    join
    if (read_response_cycle <= read_accept_cycle + 2)
      fail("window read answered before the core entered reset");
    else if (response !== SLVERR || data !== 32'h0)
      fail($sformatf("window read outstanding at the core reset: response %b data %08h", response, data));
    after_core_reset(window_address);
    ticks(40);
    if (results_seen != results_before)
      fail("est_valid after a START during the core reset");
    expect_register(IRQ_STATUS, LOST, 32'h3, "IRQ_STATUS after a START during the core reset");
    expect_register(STATUS, 32'h0, 32'h3, "STATUS after a START during the core reset");
    write_register(IRQ_STATUS, LOST);

    // a following estimate
    run_case(SPARE_CASE, 0, 64, estimate_cycles);
  endtask

  // register widths and reset values
  task automatic register_test();
    expect_register(CTRL, 32'h0, 32'h7, "CTRL reset value");
    expect_register(STATUS, 32'h0, 32'h3, "STATUS reset value");
    expect_register(IRQ_STATUS, 32'h0, 32'h3, "IRQ_STATUS reset value");
    expect_register(START_TIME, 32'h0, 32'hffff_ffff, "START_TIME reset value");
    expect_register(INTERVAL, 32'h0, 32'hffff_ffff, "INTERVAL reset value");
    expect_register(CAPTURES, 32'h0, 32'h7, "CAPTURES reset value");
    expect_register(TIMEOUT, 32'h0, 32'hffff, "TIMEOUT reset value");
    expect_register(RESULT_LO, 32'h0, 32'hffff_ffff, "RESULT_LO reset value");
    expect_register(RESULT_HI, 32'h0, 32'hffff_ffff, "RESULT_HI reset value");
    expect_register(WIN_ADDR, 32'h0, 32'h33ff, "WIN_ADDR reset value");
    if (irq !== 1'b0)
      fail("irq high after the configuration reset");

    // fields, byte strobes and ignored address bits
    write_register(START_TIME, 32'hffff_ffff);
    write_register(INTERVAL, 32'hffff_ffff);
    write_register(CAPTURES, 32'hffff_ffff);
    write_register(TIMEOUT, 32'hffff_ffff);
    write_register(WIN_ADDR, 32'hffff_ffff);
    expect_register(START_TIME, 32'hffff_ffff, 32'hffff_ffff, "START_TIME all ones");
    expect_register(INTERVAL, 32'hffff_ffff, 32'hffff_ffff, "INTERVAL all ones");
    expect_register(CAPTURES, 32'h7, 32'h7, "CAPTURES all ones");
    expect_register(TIMEOUT, 32'hffff, 32'hffff, "TIMEOUT all ones");
    expect_register(WIN_ADDR, 32'h33ff, 32'h33ff, "WIN_ADDR all ones");
    write_strobe = 4'b0101;
    write_register(START_TIME, 32'h1234_5678);
    write_strobe = 4'b1111;
    expect_register(START_TIME, 32'hff34_ff78, 32'hffff_ffff, "START_TIME after a strobed write");
    write_register(INTERVAL | 12'h003, 32'h0bad_cafe);
    expect_register(INTERVAL | 12'h002, 32'h0bad_cafe, 32'hffff_ffff, "INTERVAL with awaddr[1:0] set");
    write_register(12'h01c, 32'hffff_ffff);
    expect_register(12'h01c, 32'h0, 32'hffff_ffff, "unmapped 01c");
    expect_register(12'hffc, 32'h0, 32'hffff_ffff, "unmapped ffc");
    write_register(WIN_ADDR, 32'h0);
    write_register(CAPTURES, 32'h0);
    write_register(TIMEOUT, 32'h0);
    write_register(INTERVAL, 32'h0);
  endtask

  task automatic cfg_reset_test();
    int results_before;
    int unsigned latency;
    int unsigned estimate_cycles;
    int unsigned release_cycle;
    load_case(SPARE_CASE);
    if (!case_loaded)
      return;
    reset_both();
    register_test();

    // leave a result and DONE set
    quick_estimate(IRQ_EN, 0, latency);
    write_register(WIN_ADDR, 32'h2000 | 32'd5);

    // cfg_rst_n alone in mid-capture
    drive_ts0 = case_ts0;
    drive_cycles = 32'h7fff_ffff;
    drive_valid_mode = 0;
    program_registers(case_start_time, case_interval, case_captures, case_timeout, IRQ_EN);
    results_before = results_seen;
    start_estimate(IRQ_EN);
    wait_until(cycle_zero + 500);
    fork
      reset_pulse(0, 1);
      begin
        ticks(6);
        write_register(START_TIME, 32'h1234_5678);
        if (write_accept_cycle <= reset_cycle + RESET_CYCLES + 6)
          fail($sformatf("write accepted in cycle %0d, during the configuration reset from cycle %0d", write_accept_cycle, reset_cycle));
      end
    join
    release_cycle = reset_cycle + RESET_CYCLES + 8;
    ticks(40);
    if (results_seen != results_before + 1)
      fail($sformatf("configuration reset: %0d est_valid pulses", results_seen - results_before));
    else if (result_data !== FLAG_ABORT)
      fail($sformatf("configuration reset: est_data %016h", result_data));
    else if (result_cycle >= release_cycle)
      fail("configuration reset: the abort result came after the register file left reset");
    expect_register(START_TIME, 32'h1234_5678, 32'hffff_ffff, "START_TIME written in the first cycle after the reset");
    expect_register(CTRL, 32'h0, 32'h7, "CTRL after the configuration reset");
    expect_register(STATUS, 32'h0, 32'h3, "STATUS after the configuration reset");
    expect_register(IRQ_STATUS, 32'h0, 32'h3, "IRQ_STATUS after the configuration reset");
    expect_register(INTERVAL, 32'h0, 32'hffff_ffff, "INTERVAL after the configuration reset");
    expect_register(CAPTURES, 32'h0, 32'h7, "CAPTURES after the configuration reset");
    expect_register(TIMEOUT, 32'h0, 32'hffff, "TIMEOUT after the configuration reset");
    expect_register(RESULT_LO, 32'h0, 32'hffff_ffff, "RESULT_LO after the configuration reset");
    expect_register(RESULT_HI, 32'h0, 32'hffff_ffff, "RESULT_HI after the configuration reset");
    expect_register(WIN_ADDR, 32'h0, 32'h33ff, "WIN_ADDR after the configuration reset");

    // interrupt enable gates irq
    quick_estimate(32'h0, 0, latency);
    ticks(20);
    if (irq !== 1'b0)
      fail("irq high with IRQ_EN clear");
    expect_register(IRQ_STATUS, DONE, 32'h3, "IRQ_STATUS with IRQ_EN clear");
    write_register(CTRL, IRQ_EN);
    wait_irq(1'b1, 8, "after setting IRQ_EN");
    write_register(IRQ_STATUS, DONE);
    wait_irq(1'b0, 8, "after the clear");

    // a following estimate
    run_case(SPARE_CASE, 0, 64, estimate_cycles);
  endtask

  // reset sweeps
  int unsigned write_latency;
  int unsigned read_latency;
  int unsigned result_latency;

  task automatic recover();
    wait_out_of_reset();
    ticks(40);
  endtask

  task automatic normal_access(input string what, input bit check_data, input logic [31:0] expected);
    logic [31:0] data;
    logic [1:0] response;
    bit completed;
    expect_register(STATUS, 32'h0, 32'h3, {"STATUS after ", what});
    axi_read(WIN_DATA, data, response, completed);
    if (!completed || response !== OKAY)
      fail($sformatf("%s: window read afterwards, response %b", what, response));
    else if (check_data && data !== expected)
      fail($sformatf("%s: window read afterwards gives %08h, expected %08h", what, data, expected));
  endtask

  function automatic string kind_name(input int kind);
    return kind == 0 ? "rst_n" : kind == 1 ? "cfg_rst_n" : "both resets";
  endfunction

  task automatic sweep_start(input int kind, input int offset);
    int results_before;
    int unsigned base;
    int unsigned predicted;
    string what;
    int unsigned latency;
    what = $sformatf("%s %0d cycles from a START", kind_name(kind), offset);
    waiting_program();
    write_register(IRQ_STATUS, DONE | LOST);
    results_before = results_seen;
    align_config();
    base = cycle + 8;
    predicted = base + write_latency;
    fork
      begin
        wait_until(base);
        start_estimate(IRQ_EN);
      end
      begin
        wait_until(predicted + offset);
        reset_pulse(kind != 1, kind != 0);
      end
    join
    recover();
    if (write_accept_cycle != predicted)
      fail($sformatf("%s: START taken in cycle %0d, not %0d", what, write_accept_cycle, predicted));
    if (kind == 0) begin
      if (results_seen != results_before)
        fail($sformatf("%s: est_valid", what));
      expect_register(IRQ_STATUS, LOST, 32'h3, {"IRQ_STATUS after ", what});
      if (irq !== 1'b1)
        fail($sformatf("%s: irq not set", what));
    end else begin
      if (kind == 1 && results_seen > results_before + 1)
        fail($sformatf("%s: %0d est_valid pulses", what, results_seen - results_before));
      if (kind == 1 && results_seen == results_before + 1 && result_data !== FLAG_ABORT)
        fail($sformatf("%s: est_data %016h", what, result_data));
      if (kind == 2 && results_seen != results_before)
        fail($sformatf("%s: est_valid", what));
      expect_register(IRQ_STATUS, 32'h0, 32'h3, {"IRQ_STATUS after ", what});
      expect_register(CTRL, 32'h0, 32'h7, {"CTRL after ", what});
    end
    normal_access(what, 0, 32'h0);
    write_register(IRQ_STATUS, DONE | LOST);
    quick_estimate(IRQ_EN, 1, latency);
  endtask

  task automatic sweep_result(input int kind, input int offset);
    int results_before;
    int unsigned reset_at;
    string what;
    int unsigned latency;
    logic [31:0] status;
    bit seen;
    bit acceptable;
    what = $sformatf("%s %0d cycles from a result", kind_name(kind), offset);
    quick_program(IRQ_EN, 0);
    results_before = results_seen;
    start_estimate(IRQ_EN);
    reset_at = cycle_zero + result_latency + offset;
    wait_until(reset_at);
    reset_pulse(kind != 1, kind != 0);
    recover();
    seen = results_seen != results_before;
    if (results_seen > results_before + 1)
      fail($sformatf("%s: %0d est_valid pulses", what, results_seen - results_before));
    // a configuration reset before the result may abort the estimate first
    acceptable = result_data === FLAG_TIMEOUT;
    if (kind == 1 && offset < 0)
      acceptable |= result_data === FLAG_ABORT || result_data === (FLAG_ABORT | FLAG_TIMEOUT);
    if (seen && !acceptable)
      fail($sformatf("%s: est_data %016h", what, result_data));
    if (kind != 1 && seen && result_cycle > reset_cycle + 2)
      fail($sformatf("%s: est_valid in cycle %0d after the core reset", what, result_cycle));
    if (kind == 1 && !seen)
      fail($sformatf("%s: no est_valid", what));
    if (offset >= 0 && !seen)
      fail($sformatf("%s: the result before the reset was lost", what));
    if (kind == 0 && offset <= -3 && seen)
      fail($sformatf("%s: est_valid although the reset came first", what));
    if (kind == 0) begin
      read_register(IRQ_STATUS, status);
      if (seen && (status & 32'h3) != DONE)
        fail($sformatf("%s: est_valid seen but IRQ_STATUS reads %08h", what, status));
      if (!seen && (status & 32'h3) != LOST)
        fail($sformatf("%s: no est_valid but IRQ_STATUS reads %08h", what, status));
      if (seen)
        check_result_registers(FLAG_TIMEOUT);
    end else begin
      expect_register(IRQ_STATUS, 32'h0, 32'h3, {"IRQ_STATUS after ", what});
      expect_register(RESULT_LO, 32'h0, 32'hffff_ffff, {"RESULT_LO after ", what});
      expect_register(RESULT_HI, 32'h0, 32'hffff_ffff, {"RESULT_HI after ", what});
    end
    normal_access(what, 0, 32'h0);
    write_register(IRQ_STATUS, DONE | LOST);
    quick_estimate(IRQ_EN, 1, latency);
  endtask

  task automatic sweep_window(input int kind, input int offset, input int trial);
    int results_before;
    int unsigned base;
    int unsigned predicted;
    int index;
    string what;
    logic [31:0] data;
    logic [31:0] expected;
    logic [1:0] response;
    bit completed;
    bit okay;
    what = $sformatf("%s %0d cycles from a window read", kind_name(kind), offset);
    index = 100 + 7 * trial;
    expected = expect_words[2 + FRAME + index];
    write_register(WIN_ADDR, 32'h1000 | index);
    results_before = results_seen;
    align_config();
    base = cycle + 8;
    predicted = base + read_latency;
    fork
      begin
        wait_until(base);
        axi_read(WIN_DATA, data, response, completed);
      end
      begin
        wait_until(predicted + offset);
        reset_pulse(kind != 1, kind != 0);
      end
    join
    recover();
    if (read_accept_cycle != predicted)
      fail($sformatf("%s: read taken in cycle %0d, not %0d", what, read_accept_cycle, predicted));
    if (results_seen != results_before)
      fail($sformatf("%s: est_valid with the core idle", what));
    okay = completed && response === OKAY;
    if (completed) begin
      if (response === OKAY && data !== expected)
        fail($sformatf("%s: read gives %08h, expected %08h", what, data, expected));
      else if (response === SLVERR && data !== 32'h0)
        fail($sformatf("%s: SLVERR with data %08h", what, data));
      else if (response !== OKAY && response !== SLVERR)
        fail($sformatf("%s: response %b", what, response));
      if (kind != 1) begin
        // the core enters reset at the second edge after rst_n falls
        if (response === OKAY && read_response_cycle > reset_cycle + 2)
          fail($sformatf("%s: OKAY in cycle %0d, after the core entered reset", what, read_response_cycle));
        if (response === SLVERR && read_response_cycle < reset_cycle + 2)
          fail($sformatf("%s: SLVERR in cycle %0d, before the core reset", what, read_response_cycle));
      end
    end else if (kind == 0) begin
      fail($sformatf("%s: read not completed", what));
    end
    if (kind == 0) begin
      expect_register(WIN_ADDR, 32'h1000 | (index + okay), 32'h33ff, {"WIN_ADDR after ", what});
      expect_register(IRQ_STATUS, 32'h0, 32'h3, {"IRQ_STATUS after ", what});
      write_register(WIN_ADDR, 32'h1000 | index);
      normal_access(what, 1, expected);
    end else begin
      expect_register(WIN_ADDR, 32'h0, 32'h33ff, {"WIN_ADDR after ", what});
      normal_access(what, 1, expect_words[2]);
    end
  endtask

  // DONE clear in the cycle of a new result: irq must never drop then
  task automatic sweep_clear();
    int results_before;
    int falls;
    int outcome;
    int last_outcome;
    int same_cycle;
    int unsigned latency;
    logic [31:0] status;
    last_outcome = 0;
    same_cycle = 0;
    for (int step = -6; step <= 8; step++) begin
      quick_estimate(IRQ_EN, 0, latency);
      quick_program(IRQ_EN, 0);
      results_before = results_seen;
      start_estimate(IRQ_EN);
      falls = irq_falls;
      if (cycle_zero + result_latency + 2 * step < cycle + write_latency + 1) begin
        quick_finish(results_before, IRQ_EN, 0);
        write_register(IRQ_STATUS, DONE | LOST);
        continue;
      end
      wait_until(cycle_zero + result_latency + 2 * step - write_latency);
      write_register(IRQ_STATUS, DONE);
      ticks(40);
      if (results_seen != results_before + 1)
        fail("clear sweep: no est_valid");
      read_register(IRQ_STATUS, status);
      if (status[0] == 1'b0)
        outcome = 2;
      else if (irq_falls != falls)
        outcome = 0;
      else
        outcome = 1;
      if (outcome == 1)
        same_cycle++;
      if (outcome < last_outcome)
        fail($sformatf("clear sweep: step %0d gives outcome %0d after %0d", step, outcome, last_outcome));
      last_outcome = outcome;
      write_register(IRQ_STATUS, DONE | LOST);
    end
    if (last_outcome != 2)
      fail("clear sweep: never cleared after the result");
    if (same_cycle != 1)
      fail($sformatf("clear sweep: %0d steps kept irq high, expected exactly one", same_cycle));
  endtask

  // RESULT_HI as latched by the RESULT_LO read, across an update
  int latch_step;

  task automatic abort_running();
    int results_before;
    bit arrived;
    results_before = results_seen;
    write_register(CTRL, ABORT | IRQ_EN);
    wait_result(results_before, 2000, arrived);
    if (!arrived || result_data !== FLAG_ABORT)
      fail("abort: no abort result");
  endtask

  // the probe uses a timeout estimate whose result lies at the same clock
  // parity as the case's, so that the step carries over
  task automatic torn_probe(input int unsigned real_latency);
    int results_before;
    int delay;
    int unsigned latency;
    int unsigned target;
    int unsigned low_accept;
    logic [31:0] word;
    bit found;
    delay = 0;
    quick_program(IRQ_EN, delay);
    results_before = results_seen;
    start_estimate(IRQ_EN);
    quick_finish(results_before, IRQ_EN, 1);
    latency = result_cycle - cycle_zero;
    if ((latency ^ real_latency) & 1) begin
      delay = 7;
      quick_program(IRQ_EN, delay);
      results_before = results_seen;
      start_estimate(IRQ_EN);
      quick_finish(results_before, IRQ_EN, 1);
      latency = result_cycle - cycle_zero;
      if ((latency ^ real_latency) & 1)
        fail("torn read probe: cannot match the clock parity of the result");
    end
    found = 0;
    for (int step = -4; step <= 6 && !found; step++) begin
      waiting_program();
      start_estimate(IRQ_EN);
      abort_running();
      write_register(IRQ_STATUS, DONE | LOST);
      quick_program(IRQ_EN, delay);
      results_before = results_seen;
      start_estimate(IRQ_EN);
      target = cycle_zero + latency + 2 * step;
      if (target < cycle + read_latency + 1) begin
        quick_finish(results_before, IRQ_EN, 0);
        write_register(IRQ_STATUS, DONE | LOST);
        continue;
      end
      wait_until(target - read_latency);
      read_register(RESULT_LO, word);
      low_accept = read_accept_cycle;
      quick_finish(results_before, IRQ_EN, 0);
      ticks(30);
      read_register(RESULT_HI, word);
      if (word === FLAG_TIMEOUT[63:32]) begin
        found = 1;
        latch_step = low_accept - (cycle_zero + latency);
      end else if (word !== FLAG_ABORT[63:32]) begin
        fail($sformatf("torn read probe: RESULT_HI %08h", word));
      end
      write_register(IRQ_STATUS, DONE | LOST);
    end
    if (!found)
      fail("torn read probe: RESULT_LO never saw the new result");
  endtask

  // a start time seven ticks after TS0 moves the case's result by one cycle
  task automatic torn_read(input int shift, input int unsigned real_latency, input bit late);
    int results_before;
    bit arrived;
    logic [31:0] low;
    logic [31:0] high;
    int unsigned latency;
    int unsigned target;
    quick_estimate(IRQ_EN, 1, latency);
    drive_ts0 = case_ts0;
    drive_cycles = case_cycles;
    drive_valid_mode = case_valid_mode == 1;
    program_registers(late ? case_ts0 + 7 : case_start_time, case_interval, case_captures, case_timeout, IRQ_EN);
    results_before = results_seen;
    start_estimate(IRQ_EN);
    target = cycle_zero + real_latency + latch_step + shift;
    wait_until(target - read_latency);
    read_register(RESULT_LO, low);
    if (read_accept_cycle != target)
      fail($sformatf("torn read: RESULT_LO taken in cycle %0d, not %0d", read_accept_cycle, target));
    wait_result(results_before, RESULT_LIMIT, arrived);
    ticks(30);
    read_register(RESULT_HI, high);
    if (!arrived || result_cycle - cycle_zero != real_latency || result_data[31:0] == FLAG_TIMEOUT[31:0])
      fail("torn read: the estimate did not give the expected result cycle");
    if (!((low === FLAG_TIMEOUT[31:0] && high === FLAG_TIMEOUT[63:32]) || (low === result_data[31:0] && high === result_data[63:32])))
      fail($sformatf("torn read: RESULT_LO %08h with RESULT_HI %08h, read %0d cycles from the update", low, high, shift));
    write_register(IRQ_STATUS, DONE | LOST);
  endtask

  // START and a window read in one cycle
  task automatic start_meets_window();
    int results_before;
    logic [31:0] data;
    logic [1:0] response;
    bit completed;
    int unsigned base;
    quick_program(IRQ_EN, 0);
    write_register(WIN_ADDR, 32'h0);
    results_before = results_seen;
    align_config();
    base = cycle + 8;
    fork
      begin
        wait_until(base + (read_latency > write_latency ? read_latency - write_latency : 0));
        start_estimate(IRQ_EN);
      end
      begin
        wait_until(base + (write_latency > read_latency ? write_latency - read_latency : 0));
        axi_read(WIN_DATA, data, response, completed);
      end
    join
    if (write_accept_cycle != read_accept_cycle)
      fail($sformatf("START in cycle %0d and window read in cycle %0d did not meet", write_accept_cycle, read_accept_cycle));
    else if (response !== SLVERR || data !== 32'h0)
      fail($sformatf("window read with a START in the same cycle: response %b data %08h", response, data));
    quick_finish(results_before, IRQ_EN, 1);
    expect_register(WIN_ADDR, 32'h0, 32'h33ff, "WIN_ADDR after a refused window read");
  endtask

  task automatic reset_sweep_test();
    int unsigned real_latency;
    int unsigned estimate_cycles;
    int trial;
    int results_before;
    logic [31:0] data;
    logic [1:0] response;
    bit completed;
    load_case(SPARE_CASE);
    if (!case_loaded)
      return;
    reset_both();

    // handshake and result latencies with the block idle
    quick_program(IRQ_EN, 0);
    align_config();
    results_before = results_seen;
    start_estimate(IRQ_EN);
    write_latency = write_accept_cycle - write_present_cycle;
    quick_finish(results_before, IRQ_EN, 1);
    result_latency = result_cycle - cycle_zero;
    align_config();
    axi_read(WIN_DATA, data, response, completed);
    read_latency = read_accept_cycle - read_present_cycle;

    for (int kind = 0; kind < 3; kind++)
      for (int offset = -4; offset <= 4; offset++)
        sweep_start(kind, offset);
    for (int kind = 0; kind < 3; kind++)
      for (int offset = -4; offset <= 4; offset++)
        sweep_result(kind, offset);
    sweep_clear();
    start_meets_window();

    // known memory contents for the window sweep
    run_case(SPARE_CASE, 0, 0, estimate_cycles);
    real_latency = result_cycle - cycle_zero;
    trial = 0;
    for (int kind = 0; kind < 3; kind++)
      for (int offset = -4; offset <= 4; offset++) begin
        sweep_window(kind, offset, trial);
        trial++;
        write_register(CTRL, IRQ_EN);
      end
    for (int late = 0; late < 2; late++) begin
      torn_probe(real_latency + late);
      torn_read(-2, real_latency + late, late);
      torn_read(0, real_latency + late, late);
    end
  endtask

  // the domains leave the first reset in a random order
  task automatic random_start_test();
    int unsigned estimate_cycles;
    int unsigned latency;
    bit core_first;
    core_first = $urandom % 2;
    if (core_first)
      rst_n = 1'b1;
    else
      cfg_rst_n = 1'b1;
    random_drive = 0;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_bready = 1'b1;
    s_axil_rready = 1'b1;
    ticks(3);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    wait_out_of_reset();
    expect_register(STATUS, 32'h0, 32'h3, "STATUS after reset from a random state");
    expect_register(IRQ_STATUS, 32'h0, 32'h3, "IRQ_STATUS after reset from a random state");
    write_register(CTRL, IRQ_EN);
    quick_estimate(IRQ_EN, 1, latency);
    run_case(SPARE_CASE, 0, 64, estimate_cycles);
  endtask

  initial begin
    // a random start fills the bench's variables too, so each is set here
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    tx_tdata = 32'h0;
    tx_tvalid = 1'b0;
    rx_tdata = 32'h0;
    rx_tvalid = 1'b0;
    timestamp = 32'h0;
    s_axil_awaddr = 12'h0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata = 32'h0;
    s_axil_wstrb = 4'hf;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b1;
    s_axil_araddr = 12'h0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b1;
    scan_en = 1'b0;
    scan_in = 16'h0;
    cycle = 0;
    errors = 0;
    printed = 0;
    case_name = "";
    case_loaded = 0;
    stream_armed = 0;
    stream_on = 0;
    bvalid_before = 0;
    random_drive = 0;
    cycle_zero = 0;
    tx_count = 0;
    rx_count = 0;
    drive_ts0 = 32'h0;
    drive_cycles = 0;
    drive_valid_mode = 0;
    core_low_edges = 0;
    core_high_edges = 0;
    cfg_low_edges = 0;
    cfg_high_edges = 0;
    core_was_reset = 0;
    cfg_was_reset = 0;
    cfg_settled = 0;
    core_in_reset = 0;
    core_running = 0;
    cfg_quiet = 0;
    cfg_in_reset = 0;
    cfg_reset_count = 0;
    results_seen = 0;
    result_cycle = 0;
    result_data = 64'h0;
    held_data = 64'h0;
    irq_falls = 0;
    irq_before = 1'b0;
    write_strobe = 4'hf;
    write_present_cycle = 0;
    write_accept_cycle = 0;
    write_response_cycle = 0;
    read_present_cycle = 0;
    read_accept_cycle = 0;
    read_response_cycle = 0;
    reset_cycle = 0;
    write_latency = 0;
    read_latency = 0;
    result_latency = 0;
    latch_step = 0;
    read_taken = 0;
    read_busy = 0;
    write_request = 0;
    read_request = 0;
    write_check = 0;
    read_check = 0;
    read_expected = 32'h0;
    read_mask = 32'h0;
    read_text = "";
    program_request = 0;
    acknowledge_request = 0;
    case_request = 0;
    quick_request = 0;
    write_completed = 0;
    read_completed = 0;

    // both resets fall before the first clock edge, so that the asynchronous
    // clear sees an edge whatever value the simulator started rst_n with;
    // the random start offers random traffic during the reset
    #0.001;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    random_drive = test_name == "random_start";
    tick();
    ticks(RESET_CYCLES - 1);
    if (test_name != "random_start") begin
      rst_n = 1'b1;
      cfg_rst_n = 1'b1;
      wait_out_of_reset();
    end

    case (test_name)
      "workload": workload_test();
      "captures": begin
        run_full("capture1");
        run_full("capture8");
      end
      "loopback": begin
        run_full("loopback0");
        run_full("loopback37");
      end
      "wrap": run_full("wrap");
      "streams": begin
        run_full("gaps");
        run_full("stuck");
        run_full("evenodd");
      end
      "edges": begin
        run_full("zero");
        run_full("plateau");
        run_full("peak15");
        run_full("peak16");
        run_full("peak96");
      end
      "abort": abort_test();
      "core_reset": core_reset_test();
      "cfg_reset": cfg_reset_test();
      "reset_sweep": reset_sweep_test();
      "random_start": random_start_test();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    ticks(20);
    if (printed > PRINT_LIMIT)
      $display("%0d more errors not printed", printed - PRINT_LIMIT);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
