module window
  import ede_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  input  logic                  win_req,
  input  logic [1:0]            win_sel,
  input  logic [9:0]            win_index,
  input  logic                  core_idle,
  output logic                  win_ack,
  output logic                  win_err,
  output logic [31:0]           win_data,

  output logic [1:0][3:0]       rd_en,
  output logic [1:0][3:0][7:0]  rd_addr,
  input  logic [1:0][3:0][31:0] rd_sample,
  output logic                  accum_en,
  output logic [7:0]            accum_addr,
  input  logic [255:0]          accum_rdata
);

  logic        request_edge;
  logic [1:0]  source;
  logic [9:0]  index;
  logic [1:0]  request_bank;
  logic [2:0]  read_stage;
  logic [2:0]  error_stage;
  logic        answer_stage;
  logic [31:0] selected;
  logic [63:0] accum_position;

  // win_sel and win_index hold through the request level, so the request cycle uses them directly
  edge_detect request_detect (
    .clk   (clk),
    .rst   (rst),
    .level (win_req),
    .pulse (request_edge)
  );

  assign request_bank = bank_of(win_index);

  always_ff @(posedge clk) begin
    if (rst) begin
      source <= '0;
      index  <= '0;
    end else if (request_edge) begin
      source <= win_sel;
      index  <= win_index;
    end
  end

  // memory read, data arrives two cycles after the request
  always_ff @(posedge clk) begin
    if (rst) begin
      read_stage  <= '0;
      error_stage <= '0;
      rd_en       <= '0;
      rd_addr     <= '0;
      accum_en    <= 1'b0;
      accum_addr  <= '0;
    end else begin
      read_stage  <= {read_stage[1:0], request_edge & core_idle};
      error_stage <= {error_stage[1:0], request_edge & ~core_idle};
      rd_en       <= '0;
      rd_addr     <= '0;
      accum_en    <= 1'b0;
      accum_addr  <= '0;
      if (request_edge & core_idle) begin
        if (win_sel[1]) begin
          accum_en   <= 1'b1;
          accum_addr <= win_index[9:2];
        end else begin
          rd_en[win_sel[0]][request_bank]   <= 1'b1;
          rd_addr[win_sel[0]][request_bank] <= address_of(win_index);
        end
      end
    end
  end

  // data select
  assign accum_position = accum_rdata[64*index[1:0] +: 64];

  always_comb begin
    case (source)
      2'd0:    selected = rd_sample[0][bank_of(index)];
      2'd1:    selected = rd_sample[1][bank_of(index)];
      2'd2:    selected = accum_position[31:0];
      default: selected = accum_position[63:32];
    endcase
  end

  // acknowledge held two cycles for the cfg_clk side
  always_ff @(posedge clk) begin
    if (rst) begin
      answer_stage <= 1'b0;
      win_ack      <= 1'b0;
      win_err      <= 1'b0;
      win_data     <= '0;
    end else begin
      answer_stage <= read_stage[2] | error_stage[2];
      win_ack      <= read_stage[2] | error_stage[2] | answer_stage;
      if (read_stage[2] | error_stage[2]) begin
        win_err  <= error_stage[2];
        win_data <= read_stage[2] ? selected : 32'd0;
      end
    end
  end

endmodule
