module frame_mem (
  input  logic             clk,
  input  logic             rst,
  input  logic             test_enable,
  input  logic [3:0]       rd_en,
  input  logic [3:0][7:0]  rd_addr,
  input  logic [3:0]       wr_en,
  input  logic [3:0][7:0]  wr_addr,
  input  logic [3:0][31:0] wr_sample,
  output logic [3:0][31:0] rd_sample
);

  logic             memory_clk;
  logic             read_clk;
  logic [3:0]       read_pending;
  logic [3:0]       read_half;
  logic [3:0][63:0] read_data;

  // bank clock, open only in cycles with a request
  clock_gate memory_gate (
    .clk         (clk),
    .enable      ((|rd_en) | (|wr_en) | rst),
    .test_enable (test_enable),
    .gated_clk   (memory_clk)
  );

  // read data register clock, open in the cycle after a read
  clock_gate read_gate (
    .clk         (clk),
    .enable      ((|read_pending) | rst),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= '0;
    end else begin
      read_pending <= rd_en;
    end
  end

  for (genvar b = 0; b < 4; b++) begin : bank
    frame_bank store (
      .clk          (memory_clk),
      .read_enable  (rd_en[b]),
      .read_word    (rd_addr[b][7:1]),
      .read_data    (read_data[b]),
      .write_enable (wr_en[b]),
      .write_word   (wr_addr[b][7:1]),
      .write_data   ({wr_sample[b], wr_sample[b]}),
      .write_mask   (wr_addr[b][0] ? {{32{1'b1}}, 32'h0} : {32'h0, {32{1'b1}}})
    );
  end

  // half select, registered beside the banks
  always_ff @(posedge memory_clk) begin
    for (int b = 0; b < 4; b++) begin
      if (rd_en[b]) begin
        read_half[b] <= rd_addr[b][0];
      end
    end
  end

  always_ff @(posedge read_clk) begin
    for (int b = 0; b < 4; b++) begin
      if (read_pending[b]) begin
        rd_sample[b] <= read_half[b] ? read_data[b][63:32] : read_data[b][31:0];
      end
    end
  end

endmodule
