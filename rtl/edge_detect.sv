module edge_detect (
  input  logic clk,
  input  logic rst,
  input  logic level,
  output logic pulse
);

  logic sampled;
  logic previous;

  always_ff @(posedge clk) begin
    if (rst) begin
      sampled  <= 1'b0;
      previous <= 1'b0;
    end else begin
      sampled  <= level;
      previous <= sampled;
    end
  end

  assign pulse = sampled & ~previous;

endmodule
