module capture
  import ede_pkg::*;
#(
  parameter int STAGES = STREAM_STAGES
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  abort,
  input  logic                  arm,
  input  logic [31:0]           target,
  input  logic [15:0]           timeout,
  input  logic [31:0]           timestamp,
  input  logic [31:0]           tx_sample,
  input  logic                  tx_valid,
  input  logic [31:0]           rx_sample,
  input  logic                  rx_valid,
  output logic                  busy,
  output logic                  last_sample,
  output logic                  done,
  output logic                  err_misalign,
  output logic                  err_timeout,
  output logic [1:0][3:0]       wr_en,
  output logic [1:0][3:0][7:0]  wr_addr,
  output logic [1:0][3:0][31:0] wr_sample
);

  logic [31:0]       timestamp_port;
  logic [31:0]       target_held;
  logic [31:0]       elapsed;
  logic [STAGES-1:0] reached;
  logic [STAGES-1:0] arm_delay;

  logic              armed;
  logic              active;
  logic              rx_open;
  logic              tx_ahead;
  logic [10:0]       tx_count;
  logic [10:0]       rx_count;
  logic [15:0]       tx_quiet_left;
  logic [15:0]       rx_quiet_left;

  logic [1:0][3:0]   write_bank;
  logic [1:0][7:0]   write_address;
  logic [1:0][31:0]  write_sample;

  logic              start;
  logic              taking;
  logic              tx_take;
  logic              rx_take;
  logic              tx_full_next;
  logic              rx_full_next;
  logic              complete;
  logic              misalign;
  logic              timeout_on;
  logic              tx_waiting;
  logic              rx_waiting;
  logic              tx_expired;
  logic              rx_expired;
  logic              failed;

  // timestamp port register
  always_ff @(posedge clk) begin
    timestamp_port <= timestamp;
  end

  // the compare result is delayed to meet the transported samples of the same pin cycle
  assign elapsed = timestamp_port - target_held;

  always_ff @(posedge clk) begin
    reached[0] <= ~elapsed[31];
    for (int i = 1; i < STAGES; i++) begin
      reached[i] <= reached[i - 1];
    end
  end

  // arming waits until the compare pipeline holds the new target
  always_ff @(posedge clk) begin
    if (arm) begin
      target_held <= target;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || abort) begin
      arm_delay <= '0;
    end else begin
      arm_delay[0] <= arm;
      for (int i = 1; i < STAGES; i++) begin
        arm_delay[i] <= arm_delay[i - 1];
      end
    end
  end

  // sample acceptance
  assign start = armed & reached[STAGES-1];
  assign taking = active | start;
  assign tx_take = taking & tx_valid & ~tx_count[10];
  assign rx_take = (rx_open | tx_take) & rx_valid & ~rx_count[10];

  assign tx_full_next = tx_count[10] | (tx_take & (tx_count[9:0] == 10'h3ff));
  assign rx_full_next = rx_count[10] | (rx_take & (rx_count[9:0] == 10'h3ff));
  assign complete = taking & tx_full_next & rx_full_next;

  // tx may lead rx by one sample at most
  assign misalign = (tx_ahead & tx_take & ~rx_take) | (~tx_ahead & rx_take & ~tx_take);

  // stream timeouts
  assign timeout_on = |timeout;
  assign tx_waiting = taking & ~tx_count[10] & ~tx_take;
  assign rx_waiting = taking & ~rx_count[10] & ~rx_take;
  assign tx_expired = timeout_on & tx_waiting & (tx_quiet_left == 16'd1);
  assign rx_expired = timeout_on & rx_waiting & (rx_quiet_left == 16'd1);

  assign failed = misalign | tx_expired | rx_expired;

  // capture state
  always_ff @(posedge clk) begin
    if (rst || abort || arm) begin
      armed <= 1'b0;
      active <= 1'b0;
      rx_open <= 1'b0;
      err_misalign <= 1'b0;
      err_timeout <= 1'b0;
    end else begin
      armed <= (armed | arm_delay[STAGES-1]) & ~start;
      active <= (active | start) & ~(failed | complete);
      rx_open <= (rx_open | tx_take) & ~(failed | complete);
      err_misalign <= err_misalign | misalign;
      err_timeout <= err_timeout | tx_expired | rx_expired;
    end
  end

  // sample counts
  always_ff @(posedge clk) begin
    if (arm) begin
      tx_count <= '0;
      rx_count <= '0;
      tx_ahead <= 1'b0;
    end else begin
      tx_count <= tx_count + 11'(tx_take);
      rx_count <= rx_count + 11'(rx_take);
      tx_ahead <= tx_ahead ^ tx_take ^ rx_take;
    end
  end

  // quiet cycles left before a timeout
  always_ff @(posedge clk) begin
    if (arm || tx_take) begin
      tx_quiet_left <= timeout;
    end else if (tx_waiting && timeout_on) begin
      tx_quiet_left <= tx_quiet_left - 16'd1;
    end
    if (arm || rx_take) begin
      rx_quiet_left <= timeout;
    end else if (rx_waiting && timeout_on) begin
      rx_quiet_left <= rx_quiet_left - 16'd1;
    end
  end

  // frame write requests, one bank a frame
  always_ff @(posedge clk) begin
    if (rst || abort) begin
      write_bank <= '0;
    end else begin
      write_bank[0] <= tx_take ? 4'(1) << bank_of(tx_count[9:0]) : 4'b0000;
      write_bank[1] <= rx_take ? 4'(1) << bank_of(rx_count[9:0]) : 4'b0000;
    end
  end

  always_ff @(posedge clk) begin
    if (tx_take) begin
      write_address[0] <= address_of(tx_count[9:0]);
      write_sample[0] <= tx_sample;
    end
    if (rx_take) begin
      write_address[1] <= address_of(rx_count[9:0]);
      write_sample[1] <= rx_sample;
    end
  end

  always_comb begin
    for (int f = 0; f < 2; f++) begin
      for (int b = 0; b < 4; b++) begin
        wr_en[f][b] = write_bank[f][b];
        wr_addr[f][b] = write_bank[f][b] ? write_address[f] : 8'h00;
        wr_sample[f][b] = write_bank[f][b] ? write_sample[f] : 32'h0;
      end
    end
  end

  // end of capture
  always_ff @(posedge clk) begin
    if (rst || abort || arm) begin
      last_sample <= 1'b0;
      done <= 1'b0;
    end else begin
      last_sample <= complete;
      done <= last_sample;
    end
  end

  assign busy = (|arm_delay) | armed | active | (|write_bank);

endmodule
