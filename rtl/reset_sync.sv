module reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic reset
);

  logic [1:0] sync_stage;
  logic [1:0] release_stage;

  // asynchronous clear, kept off the scan chains
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      sync_stage <= 2'b00;
    end else begin
      sync_stage <= {sync_stage[0], 1'b1};
    end
  end

  // sync_stage falls at an untimed moment, so only this stage reads it
  always_ff @(posedge clk) begin
    release_stage <= {release_stage[0], sync_stage[1]};
  end

  assign reset = ~release_stage[1];

endmodule
