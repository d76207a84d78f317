module regs (
  input  logic        cfg_clk,
  input  logic        rst,

  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic        irq,

  output logic        cmd_start,
  output logic        cmd_abort,
  output logic [31:0] cfg_start_time,
  output logic [31:0] cfg_interval,
  output logic [2:0]  cfg_captures,
  output logic [15:0] cfg_timeout,
  output logic        win_req,
  output logic [1:0]  win_sel,
  output logic [9:0]  win_index,
  input  logic        win_ack,
  input  logic        win_err,
  input  logic [31:0] win_data,
  input  logic        result_event,
  input  logic [63:0] result_data,
  input  logic        core_busy,
  input  logic        core_in_reset
);

  localparam logic [9:0] WORD_CTRL       = 10'h000;
  localparam logic [9:0] WORD_STATUS     = 10'h001;
  localparam logic [9:0] WORD_IRQ_STATUS = 10'h002;
  localparam logic [9:0] WORD_START_TIME = 10'h003;
  localparam logic [9:0] WORD_INTERVAL   = 10'h004;
  localparam logic [9:0] WORD_CAPTURES   = 10'h005;
  localparam logic [9:0] WORD_TIMEOUT    = 10'h006;
  localparam logic [9:0] WORD_RESULT_LO  = 10'h008;
  localparam logic [9:0] WORD_RESULT_HI  = 10'h009;
  localparam logic [9:0] WORD_WIN_ADDR   = 10'h00C;
  localparam logic [9:0] WORD_WIN_DATA   = 10'h00D;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  typedef enum logic [2:0] {
    READ_IDLE,
    READ_ADDRESS,
    READ_DECODE,
    READ_WINDOW,
    READ_RESPOND
  } read_state_t;

  logic        write_ready;
  logic        write_response;
  logic        read_ready;
  logic        read_response;
  logic        irq_level;
  logic        write_fire;
  logic [9:0]  write_word;
  logic        write_ctrl;
  logic        start_write;
  logic        start_accept;
  logic        start_drop;
  logic        abort_write;
  logic        done_event;
  logic        reset_loss;
  logic        lost_event;
  logic [1:0]  status_clear;

  logic        irq_enable;
  logic        pending;
  logic [1:0]  irq_status;
  logic [31:0] result_low;
  logic [31:0] result_high;
  logic [31:0] result_high_latched;

  read_state_t read_state;
  logic [9:0]  read_word;
  logic        window_allowed;
  logic        window_okay;
  logic [31:0] read_value;

  // the handshake outputs fall with the synchronized reset, one edge before their flops clear
  assign s_axil_awready = write_ready & ~rst;
  assign s_axil_wready  = write_ready & ~rst;
  assign s_axil_bvalid  = write_response & ~rst;
  assign s_axil_arready = read_ready & ~rst;
  assign s_axil_rvalid  = read_response & ~rst;
  assign irq            = irq_level & ~rst;
  assign s_axil_bresp   = RESP_OKAY;

  // write channel
  assign write_fire = s_axil_awready & s_axil_awvalid & s_axil_wvalid;
  assign write_word = s_axil_awaddr[11:2];
  assign write_ctrl = write_fire & (write_word == WORD_CTRL);

  always_ff @(posedge cfg_clk) begin
    if (rst) begin
      write_ready    <= 1'b0;
      write_response <= 1'b0;
    end else begin
      write_ready <= ~write_ready & ~write_response & s_axil_awvalid & s_axil_wvalid;
      if (write_fire) begin
        write_response <= 1'b1;
      end else if (s_axil_bready) begin
        write_response <= 1'b0;
      end
    end
  end

  // start, abort and their losses
  assign start_write  = write_ctrl & s_axil_wdata[0];
  assign start_accept = start_write & ~pending & ~core_in_reset;
  assign start_drop   = start_write & (pending | core_in_reset);
  assign abort_write  = write_ctrl & s_axil_wdata[1];

  assign done_event = pending & result_event;
  assign reset_loss = pending & core_in_reset & ~result_event;
  assign lost_event = start_drop | reset_loss;

  always_ff @(posedge cfg_clk) begin
    if (rst) begin
      cmd_start <= 1'b0;
      pending   <= 1'b0;
    end else begin
      cmd_start <= start_accept;
      if (start_accept) begin
        pending <= 1'b1;
      end else if (done_event | reset_loss) begin
        pending <= 1'b0;
      end
    end
  end

  // the core takes a cfg reset as an abort, so the level is held high through it
  always_ff @(posedge cfg_clk) begin
    if (rst) begin
      cmd_abort <= 1'b1;
    end else begin
      cmd_abort <= abort_write;
    end
  end

  // interrupt status, a new event wins over a clear
  assign status_clear = (write_fire & (write_word == WORD_IRQ_STATUS)) ? s_axil_wdata[1:0] : 2'b00;

  always_ff @(posedge cfg_clk) begin
    if (rst) begin
      irq_status <= 2'b00;
      irq_level  <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~status_clear) | {lost_event, done_event};
      irq_level  <= irq_enable & (irq_status != 2'b00);
    end
  end

  // settings
  always_ff @(posedge cfg_clk) begin
    if (rst) begin
      irq_enable     <= 1'b0;
      cfg_start_time <= '0;
      cfg_interval   <= '0;
      cfg_captures   <= '0;
      cfg_timeout    <= '0;
      win_sel        <= '0;
      win_index      <= '0;
    end else begin
      if (write_ctrl & s_axil_wstrb[0]) begin
        irq_enable <= s_axil_wdata[2];
      end

      if (write_fire & (write_word == WORD_START_TIME)) begin
        for (int lane = 0; lane < 4; lane++) begin
          if (s_axil_wstrb[lane]) begin
            cfg_start_time[8*lane +: 8] <= s_axil_wdata[8*lane +: 8];
          end
        end
      end

      if (write_fire & (write_word == WORD_INTERVAL)) begin
        for (int lane = 0; lane < 4; lane++) begin
          if (s_axil_wstrb[lane]) begin
            cfg_interval[8*lane +: 8] <= s_axil_wdata[8*lane +: 8];
          end
        end
      end

      if (write_fire & (write_word == WORD_CAPTURES) & s_axil_wstrb[0]) begin
        cfg_captures <= s_axil_wdata[2:0];
      end

      if (write_fire & (write_word == WORD_TIMEOUT)) begin
        if (s_axil_wstrb[0]) begin
          cfg_timeout[7:0] <= s_axil_wdata[7:0];
        end
        if (s_axil_wstrb[1]) begin
          cfg_timeout[15:8] <= s_axil_wdata[15:8];
        end
      end

      // a write to the index wins over the increment of a window read
      if (window_okay) begin
        win_index <= win_index + 10'd1;
      end
      if (write_fire & (write_word == WORD_WIN_ADDR)) begin
        if (s_axil_wstrb[0]) begin
          win_index[7:0] <= s_axil_wdata[7:0];
        end
        if (s_axil_wstrb[1]) begin
          win_index[9:8] <= s_axil_wdata[9:8];
          win_sel        <= s_axil_wdata[13:12];
        end
      end
    end
  end

  // result, reading the low word latches the high word
  always_ff @(posedge cfg_clk) begin
    if (rst) begin
      result_low          <= '0;
      result_high         <= '0;
      result_high_latched <= '0;
    end else begin
      if (result_event) begin
        result_low  <= result_data[31:0];
        result_high <= result_data[63:32];
      end
      if ((read_state == READ_DECODE) & (read_word == WORD_RESULT_LO)) begin
        result_high_latched <= result_high;
      end
    end
  end

  // read channel
  assign window_allowed = ~pending & ~core_busy & ~core_in_reset & ~start_write;
  assign window_okay    = (read_state == READ_WINDOW) & win_ack & ~win_err & ~core_in_reset;

  always_comb begin
    case (read_word)
      WORD_CTRL:       read_value = {29'd0, irq_enable, 2'b00};
      WORD_STATUS:     read_value = {30'd0, core_in_reset, pending};
      WORD_IRQ_STATUS: read_value = {30'd0, irq_status};
      WORD_START_TIME: read_value = cfg_start_time;
      WORD_INTERVAL:   read_value = cfg_interval;
      WORD_CAPTURES:   read_value = {29'd0, cfg_captures};
      WORD_TIMEOUT:    read_value = {16'd0, cfg_timeout};
      WORD_RESULT_LO:  read_value = result_low;
      WORD_RESULT_HI:  read_value = result_high_latched;
      WORD_WIN_ADDR:   read_value = {18'd0, win_sel, 2'b00, win_index};
      default:         read_value = 32'd0;
    endcase
  end

  always_ff @(posedge cfg_clk) begin
    if (rst) begin
      read_state    <= READ_IDLE;
      read_word     <= '0;
      read_ready    <= 1'b0;
      read_response <= 1'b0;
      s_axil_rdata  <= '0;
      s_axil_rresp  <= RESP_OKAY;
      win_req       <= 1'b0;
    end else begin
      win_req <= 1'b0;

      case (read_state)
        READ_IDLE: begin
          if (s_axil_arvalid) begin
            read_ready <= 1'b1;
            read_state <= READ_ADDRESS;
          end
        end

        READ_ADDRESS: begin
          read_ready <= 1'b0;
          read_word  <= s_axil_araddr[11:2];
          read_state <= s_axil_arvalid ? READ_DECODE : READ_IDLE;
        end

        READ_DECODE: begin
          if (read_word != WORD_WIN_DATA) begin
            s_axil_rdata  <= read_value;
            s_axil_rresp  <= RESP_OKAY;
            read_response <= 1'b1;
            read_state    <= READ_RESPOND;
          end else if (window_allowed) begin
            win_req    <= 1'b1;
            read_state <= READ_WINDOW;
          end else begin
            s_axil_rdata  <= '0;
            s_axil_rresp  <= RESP_SLVERR;
            read_response <= 1'b1;
            read_state    <= READ_RESPOND;
          end
        end

        // a core reset ends the wait, because the window is cleared and never answers
        READ_WINDOW: begin
          if (core_in_reset | (win_ack & win_err)) begin
            s_axil_rdata  <= '0;
            s_axil_rresp  <= RESP_SLVERR;
            read_response <= 1'b1;
            read_state    <= READ_RESPOND;
          end else if (win_ack) begin
            s_axil_rdata  <= win_data;
            s_axil_rresp  <= RESP_OKAY;
            read_response <= 1'b1;
            read_state    <= READ_RESPOND;
          end
        end

        READ_RESPOND: begin
          if (s_axil_rready) begin
            read_response <= 1'b0;
            read_state    <= READ_IDLE;
          end
        end

        default: begin
          read_state <= READ_IDLE;
        end
      endcase
    end
  end

endmodule
