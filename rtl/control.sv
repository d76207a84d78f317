module control
  import ede_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        cmd_start,
  input  logic        cmd_abort,
  input  logic [31:0] cfg_start_time,
  input  logic [31:0] cfg_interval,
  input  logic [2:0]  cfg_captures,
  input  logic [15:0] cfg_timeout,
  output logic        core_busy,

  output logic        capture_arm,
  output logic [31:0] capture_target,
  output logic [15:0] capture_timeout,
  input  logic        capture_last_sample,
  input  logic        capture_done,
  input  logic        capture_misalign,
  input  logic        capture_timed_out,

  output logic        fft_start,
  output logic        fft_inverse,
  input  logic        fft_done,
  output logic        xspec_start,
  output logic        xspec_first,
  output logic        xspec_last,
  input  logic        xspec_done,
  input  logic [30:0] max_component,
  output logic        normalize_start,
  input  logic        normalize_done,
  input  logic [5:0]  exponent,
  output logic        peak_start,
  input  logic        peak_done,
  input  logic [9:0]  lag,
  output logic        fine_start,
  input  logic        fine_done,
  input  logic [8:0]  fraction,
  input  logic [15:0] phase,
  output logic        unit_clear,

  output logic        result_valid,
  output logic [63:0] result_data
);

  // capture 0 is armed in cycle ARM after the START write, capture k in cycle
  // L(k-1) + REARM with L the pin cycle of the last sample. a counter loaded in
  // cycle x arms in cycle x + 2 + count. the start pulse comes in cycle 1, and
  // last_sample comes STREAM_STAGES + 2 cycles after the pin cycle.
  localparam int ARM = 6;
  localparam int REARM = (LANES == 2) ? 3136 : 3648;
  localparam int START_CYCLE = 1;
  localparam int LAST_SAMPLE_LATENCY = STREAM_STAGES + 2;
  localparam logic [11:0] ARM_COUNT = 12'(ARM - START_CYCLE - 2);
  localparam logic [11:0] REARM_COUNT = 12'(REARM - LAST_SAMPLE_LATENCY - 2);

  // an abort or a capture error holds the units in reset for eight cycles before
  // the result, so that every request pipeline has drained to zero
  localparam logic [2:0] CLEAR_LAST = 3'd7;

  typedef enum logic [3:0] {
    IDLE,
    ARM_WAIT,
    CAPTURE,
    FORWARD,
    CROSS,
    NORMALIZE,
    INVERSE,
    PEAK,
    FINE,
    CLEAR
  } state_t;

  state_t      state;
  logic        start_pulse;
  logic        abort_pulse;
  logic [11:0] arm_count;
  logic [2:0]  capture_index;
  logic [2:0]  last_capture;
  logic [31:0] interval;
  logic        arm_now;
  logic        more_captures;
  logic        capture_error;
  logic        abort_now;
  logic        stop;
  logic [2:0]  clear_count;
  logic [2:0]  error_flags;
  logic        no_signal;
  logic        finish;
  logic [63:0] finish_data;

  // commands from the cfg_clk side
  edge_detect start_detect (
    .clk   (clk),
    .rst   (rst),
    .level (cmd_start),
    .pulse (start_pulse)
  );

  edge_detect abort_detect (
    .clk   (clk),
    .rst   (rst),
    .level (cmd_abort),
    .pulse (abort_pulse)
  );

  // arm counter, loaded at the start and at each last sample
  always_ff @(posedge clk) begin
    if (rst) begin
      arm_count <= '0;
    end else if ((state == IDLE) & start_pulse) begin
      arm_count <= ARM_COUNT;
    end else if ((state != IDLE) & capture_last_sample) begin
      arm_count <= REARM_COUNT;
    end else if (arm_count != 12'd0) begin
      arm_count <= arm_count - 12'd1;
    end
  end

  assign arm_now = (state == ARM_WAIT) & (arm_count == 12'd0);
  assign more_captures = capture_index != last_capture;

  // end of an estimate
  assign capture_error = (state == CAPTURE) & (capture_misalign | capture_timed_out);
  assign abort_now = (state != IDLE) & (state != CLEAR) & abort_pulse;
  assign stop = abort_now | capture_error;
  assign no_signal = (state == CROSS) & xspec_done & ~more_captures & (max_component == 31'd0);
  assign finish = ((state == CLEAR) & (clear_count == 3'd0)) | no_signal | ((state == FINE) & fine_done);

  always_comb begin
    finish_data = 64'd0;
    if (state == CLEAR) begin
      finish_data[59:57] = error_flags;
    end else if (no_signal) begin
      finish_data[56] = 1'b1;
    end else begin
      finish_data[9:0]   = lag;
      finish_data[24:16] = fraction;
      finish_data[47:32] = phase;
      finish_data[53:48] = exponent;
    end
  end

  // sequencer
  always_ff @(posedge clk) begin
    if (rst) begin
      state           <= IDLE;
      core_busy       <= 1'b0;
      capture_arm     <= 1'b0;
      fft_start       <= 1'b0;
      xspec_start     <= 1'b0;
      normalize_start <= 1'b0;
      peak_start      <= 1'b0;
      fine_start      <= 1'b0;
      unit_clear      <= 1'b0;
      clear_count     <= '0;
      error_flags     <= '0;
      capture_index   <= '0;
      last_capture   <= '0;
      capture_target  <= '0;
      capture_timeout <= '0;
      interval        <= '0;
      fft_inverse     <= 1'b0;
      xspec_first     <= 1'b0;
      xspec_last      <= 1'b0;
    end else begin
      capture_arm     <= 1'b0;
      fft_start       <= 1'b0;
      xspec_start     <= 1'b0;
      normalize_start <= 1'b0;
      peak_start      <= 1'b0;
      fine_start      <= 1'b0;
      unit_clear      <= stop | ((state == CLEAR) & (clear_count != 3'd0));

      if (finish) begin
        state     <= IDLE;
        core_busy <= 1'b0;
      end else if (stop) begin
        state       <= CLEAR;
        clear_count <= CLEAR_LAST;
        error_flags <= {abort_now, capture_error & capture_timed_out, capture_error & capture_misalign};
      end else begin
        case (state)
          IDLE: begin
            if (start_pulse) begin
              state           <= ARM_WAIT;
              core_busy       <= 1'b1;
              capture_index   <= '0;
              last_capture   <= cfg_captures;
              capture_target  <= cfg_start_time;
              capture_timeout <= cfg_timeout;
              interval        <= cfg_interval;
            end
          end

          ARM_WAIT: begin
            if (arm_now) begin
              capture_arm <= 1'b1;
              state       <= CAPTURE;
            end
          end

          CAPTURE: begin
            if (capture_done) begin
              fft_start   <= 1'b1;
              fft_inverse <= 1'b0;
              state       <= FORWARD;
            end
          end

          FORWARD: begin
            if (fft_done) begin
              xspec_start <= 1'b1;
              xspec_first <= capture_index == 3'd0;
              xspec_last  <= ~more_captures;
              state       <= CROSS;
            end
          end

          CROSS: begin
            if (xspec_done & more_captures) begin
              capture_index <= capture_index + 3'd1;
              state         <= ARM_WAIT;
            end else if (xspec_done) begin
              normalize_start <= 1'b1;
              state           <= NORMALIZE;
            end
          end

          NORMALIZE: begin
            if (normalize_done) begin
              fft_start   <= 1'b1;
              fft_inverse <= 1'b1;
              state       <= INVERSE;
            end
          end

          INVERSE: begin
            if (fft_done) begin
              peak_start <= 1'b1;
              state      <= PEAK;
            end
          end

          PEAK: begin
            if (peak_done) begin
              fine_start <= 1'b1;
              state      <= FINE;
            end
          end

          // fine_done ends the estimate through finish
          FINE: begin
          end

          CLEAR: begin
            clear_count <= clear_count - 3'd1;
          end

          default: begin
            state <= IDLE;
          end
        endcase
      end

      // capture takes the target with the arm, then it moves on to the next one
      if (capture_arm) begin
        capture_target <= capture_target + interval;
      end
    end
  end

  // result
  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
      result_data  <= '0;
    end else begin
      result_valid <= finish;
      if (finish) begin
        result_data <= finish_data;
      end
    end
  end

  // the next capture must not be armed before the cross-spectrum has left the frames
  always_ff @(posedge clk) begin
    if (!rst && (arm_count == 12'd1) && (state != IDLE) && more_captures) begin
      assert ((state == ARM_WAIT) || ((state == CROSS) && xspec_done));
    end
  end

endmodule
