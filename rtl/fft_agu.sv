module fft_agu (
  input  logic       clk,
  input  logic       rst,
  input  logic       start,
  input  logic       inverse,
  input  logic       running,
  output logic       active,
  output logic       inverse_mode,
  output logic       issue,
  output logic       frame,
  output logic [2:0] pass,
  output logic [7:0] butterfly
);

  localparam logic [2:0] LAST_PASS = 3'd4;

  // The inverse transform works on one frame, so every pass must wait until
  // the previous pass has written back. Eight idle cycles cover the distance
  // from the read request to the write request.
  localparam logic [2:0] DRAIN_CYCLES = 3'd7;

  logic [2:0] drain_count;
  logic       pass_end;
  logic       final_pass;

  assign pass_end = issue && butterfly == 8'd255;
  assign final_pass = pass == LAST_PASS && (inverse_mode || frame);

  // pass sequencing
  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      issue <= 1'b0;
    end else if (!running) begin
      active <= start;
      issue <= start;
    end else if (pass_end) begin
      if (final_pass) begin
        active <= 1'b0;
        issue <= 1'b0;
      end else if (inverse_mode) begin
        issue <= 1'b0;
      end
    end else if (active && !issue && drain_count == 3'd0) begin
      issue <= 1'b1;
    end
  end

  // counters, loaded while the engine is idle
  always_ff @(posedge clk) begin
    if (!running) begin
      inverse_mode <= inverse;
      frame <= inverse;
      pass <= 3'd0;
      butterfly <= 8'd0;
      drain_count <= DRAIN_CYCLES;
    end else if (issue) begin
      butterfly <= butterfly + 8'd1;
      if (pass_end && !inverse_mode) begin
        frame <= !frame;
        if (frame) begin
          pass <= pass + 3'd1;
        end
      end
    end else if (active) begin
      drain_count <= drain_count - 3'd1;
      if (drain_count == 3'd0) begin
        pass <= pass + 3'd1;
        drain_count <= DRAIN_CYCLES;
      end
    end
  end

endmodule
