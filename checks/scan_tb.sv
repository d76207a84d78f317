`timescale 1ps/1ps

module scan_tb;

  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 600;
  localparam int FLUSH = MAX_LENGTH;
  localparam int PATTERN = 2 * MAX_LENGTH;
  localparam int MARKER = FLUSH;
  localparam int RANDOM = FLUSH + MAX_LENGTH;
  localparam int TOTAL = RANDOM + PATTERN;
  localparam int HALF_PERIOD = 2500;

  logic              clk = 1'b0;
  logic              cfg_clk = 1'b0;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  valongo_ede dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (1'b1),
    .tx_tdata       (32'd0),
    .tx_tvalid      (1'b0),
    .tx_tready      (),
    .rx_tdata       (32'd0),
    .rx_tvalid      (1'b0),
    .rx_tready      (),
    .est_valid      (),
    .est_data       (),
    .timestamp      (32'd0),
    .s_axil_awaddr  (12'd0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (),
    .s_axil_bresp   (),
    .s_axil_bvalid  (),
    .s_axil_bready  (1'b0),
    .s_axil_araddr  (12'd0),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (),
    .s_axil_rdata   (),
    .s_axil_rresp   (),
    .s_axil_rvalid  (),
    .s_axil_rready  (1'b0),
    .irq            (),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // both clocks at the shift period, in phase
  initial begin
    forever begin
      #HALF_PERIOD;
      clk = 1'b1;
      cfg_clk = 1'b1;
      #HALF_PERIOD;
      clk = 1'b0;
      cfg_clk = 1'b0;
    end
  end

  // chain lengths from the stitching report
  int expected [CHAINS];

  task automatic read_lengths();
    string path;
    int file;
    int chain;
    int length;
    foreach (expected[chain_index]) begin
      expected[chain_index] = 0;
    end
    if (!$value$plusargs("lengths=%s", path)) begin
      return;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot read %s", path);
    end
    while ($fscanf(file, "%d %d", chain, length) == 2) begin
      if (chain < 0 || chain >= CHAINS) begin
        $fatal(1, "%s names chain %0d", path, chain);
      end
      expected[chain] = length;
    end
    $fclose(file);
  endtask

  // shift: zeros, a one-cycle marker, zeros, then a random pattern
  logic [CHAINS-1:0] sent [TOTAL];
  logic [CHAINS-1:0] seen [TOTAL];

  initial begin
    int measured [CHAINS];
    int compared;
    int mismatches;
    int failed_chains;
    bit parity;

    failed_chains = 0;
    read_lengths();
    scan_en = 1'b1;
    for (int cycle = 0; cycle < TOTAL; cycle++) begin
      if (cycle == MARKER) begin
        sent[cycle] = '1;
      end else if (cycle >= RANDOM) begin
        sent[cycle] = CHAINS'($urandom);
      end else begin
        sent[cycle] = '0;
      end
    end

    for (int cycle = 0; cycle < TOTAL; cycle++) begin
      @(negedge clk);
      seen[cycle] = scan_out;
      scan_in = sent[cycle];
    end

    // length from the marker, then the pattern
    // Every flop inverts, since the scan flops have QN only, so a chain of odd
    // length returns the pattern inverted.
    for (int chain = 0; chain < CHAINS; chain++) begin
      measured[chain] = 0;
      for (int cycle = MARKER + 1; cycle < RANDOM; cycle++) begin
        if (seen[cycle][chain] !== seen[MARKER][chain]) begin
          measured[chain] = cycle - MARKER;
          break;
        end
      end

      compared = 0;
      mismatches = 0;
      if (measured[chain] > 0 && !$isunknown(seen[MARKER][chain])) begin
        parity = measured[chain] % 2;
        for (int cycle = RANDOM + measured[chain]; cycle < TOTAL; cycle++) begin
          compared++;
          if (seen[cycle][chain] !== (sent[cycle - measured[chain]][chain] ^ parity)) begin
            mismatches++;
          end
        end
      end

      if (measured[chain] == 0 || mismatches > 0 || compared == 0
          || (expected[chain] != 0 && expected[chain] != measured[chain])) begin
        failed_chains++;
        $error("chain %2d: length %0d, report %0d, %0d of %0d bits wrong, output %b after the flush",
               chain, measured[chain], expected[chain], mismatches, compared, seen[MARKER][chain]);
      end else begin
        $display("chain %2d: length %0d, report %0d, %0d bits compared", chain, measured[chain], expected[chain], compared);
      end
    end

    if (failed_chains == 0) begin
      $display("scan check passed: %0d chains", CHAINS);
    end else begin
      $error("scan check failed: %0d of %0d chains", failed_chains, CHAINS);
    end
    $finish;
  end

endmodule
