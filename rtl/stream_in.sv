module stream_in #(
  parameter int STAGES = ede_pkg::STREAM_STAGES
) (
  input  logic        clk,
  input  logic        rst,
  input  logic [31:0] tdata,
  input  logic        tvalid,
  output logic        tready,
  output logic [31:0] sample,
  output logic        valid
);

  logic [31:0]             port_data;
  logic                    port_valid;
  logic [STAGES-1:0][31:0] data_stage;
  logic [STAGES-1:0]       valid_stage;

  always_ff @(posedge clk) begin
    tready <= ~rst;
  end

  // port register
  always_ff @(posedge clk) begin
    port_data <= tdata;
    port_valid <= tvalid & tready;
  end

  // transport
  always_ff @(posedge clk) begin
    data_stage[0] <= port_data;
    for (int i = 1; i < STAGES; i++) begin
      data_stage[i] <= data_stage[i - 1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_stage <= '0;
    end else begin
      valid_stage[0] <= port_valid;
      for (int i = 1; i < STAGES; i++) begin
        valid_stage[i] <= valid_stage[i - 1];
      end
    end
  end

  assign sample = data_stage[STAGES-1];
  assign valid = valid_stage[STAGES-1];

endmodule
