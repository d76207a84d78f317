module accum_mem (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,
  input  logic         en,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  logic         memory_clk;
  logic         read_clk;
  logic         read_pending;
  logic [255:0] read_data;

  clock_gate memory_gate (
    .clk         (clk),
    .enable      (en | rst),
    .test_enable (test_enable),
    .gated_clk   (memory_clk)
  );

  clock_gate read_gate (
    .clk         (clk),
    .enable      (read_pending | rst),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= en & ~we;
    end
  end

  accum_ram store (
    .clk          (memory_clk),
    .enable       (en),
    .write_enable (we),
    .address      (addr),
    .write_data   (wdata),
    .read_data    (read_data)
  );

  always_ff @(posedge read_clk) begin
    if (read_pending) begin
      rdata <= read_data;
    end
  end

endmodule
