// APB register file
module orx_apb_regs #(
  parameter int GRAM_COLUMNS = 4,
  parameter int LAG_BITS = 12
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_asserted,
  input  logic         core_in_reset,
  input  logic         core_rst_asserted,

  input  logic [11:0]  paddr,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,
  output logic         irq,

  output logic         command_send,
  input  logic         command_ready,
  output logic [4:0]   command_actions,
  output logic [136:0] commit_settings,

  output logic         debug_send,
  input  logic         debug_ready,
  output logic [1:0]   debug_command,
  output logic [11:0]  debug_address,
  output logic [127:0] debug_write_data,

  input  logic         response_valid,
  input  logic         response_error,
  input  logic [127:0] response_data,

  input  logic         status_valid,
  input  logic [2*LAG_BITS+41:0] status_message,
  input  logic [15:0]  capture_count_gray
);

  localparam logic [9:0] ADDR_ID            = 10'h000;
  localparam logic [9:0] ADDR_CTRL          = 10'h001;
  localparam logic [9:0] ADDR_STATUS        = 10'h002;
  localparam logic [9:0] ADDR_IRQ_ENABLE    = 10'h003;
  localparam logic [9:0] ADDR_NCO_A         = 10'h004;
  localparam logic [9:0] ADDR_NCO_B         = 10'h005;
  localparam logic [9:0] ADDR_BAND          = 10'h006;
  localparam logic [9:0] ADDR_ALIGN         = 10'h007;
  localparam logic [9:0] ADDR_CAPTURE_DELAY = 10'h008;
  localparam logic [9:0] ADDR_TRACK         = 10'h009;
  localparam logic [9:0] ADDR_GRAM_SHIFT    = 10'h00A;
  localparam logic [9:0] ADDR_DIAG_LOAD     = 10'h00B;
  localparam logic [9:0] ADDR_RESULT_LAG    = 10'h00C;
  localparam logic [9:0] ADDR_RESULT_PHASE  = 10'h00D;
  localparam logic [9:0] ADDR_CAPTURE_COUNT = 10'h00E;
  localparam logic [9:0] ADDR_DBG_ADDR      = 10'h010;
  localparam logic [9:0] ADDR_DBG_CMD       = 10'h011;
  localparam logic [9:0] ADDR_DBG_DATA0     = 10'h014;
  localparam logic [9:0] ADDR_DBG_DATA1     = 10'h015;
  localparam logic [9:0] ADDR_DBG_DATA2     = 10'h016;
  localparam logic [9:0] ADDR_DBG_DATA3     = 10'h017;

  localparam logic [7:0] COLUMNS = 8'(GRAM_COLUMNS);

  // status message fields
  localparam int LAG_A = 32;
  localparam int LAG_B = LAG_A + LAG_BITS;
  localparam int LEVELS = LAG_B + LAG_BITS;
  localparam int EVENTS = LEVELS + 5;
  localparam int LAG_PAD = 16 - LAG_BITS;

  typedef enum logic [2:0] {
    BUS_IDLE,
    BUS_DONE,
    BUS_COMMAND,
    BUS_DEBUG_SEND,
    BUS_DEBUG_WAIT
  } bus_state_t;

  bus_state_t  bus_state;
  logic [9:0]  word;
  logic        setup;
  logic        register_write;
  logic [31:0] read_value;
  logic        ready_reg;
  logic        error_reg;
  logic        core_write;
  logic        command_done;
  logic        debug_request;
  logic        irq_reg;

  // shadow settings
  logic [31:0] nco_a;
  logic [31:0] nco_b;
  logic        invert_a;
  logic        invert_b;
  logic        target;
  logic [9:0]  nominal;
  logic [15:0] capture_delay;
  logic [3:0]  kp_shift;
  logic [3:0]  ki_shift;
  logic        track_enable;
  logic [3:0]  gram_shift;
  logic [30:0] diag_load;

  // status and results
  logic [3:0]  irq_enable;
  logic [3:0]  sticky;
  logic        busy;
  logic [2:0]  phase;
  logic        cont_active;
  logic        commit_pending;
  logic [LAG_BITS-1:0] result_lag_a;
  logic [LAG_BITS-1:0] result_lag_b;
  logic [15:0] result_phase_a;
  logic [15:0] result_phase_b;
  logic [15:0] capture_count;
  logic [3:0]  status_events;
  logic [3:0]  sticky_clear;

  // debug window
  logic [31:0] debug_data [4];

  assign word = paddr[11:2];
  // A transfer whose setup phase fell in reset is taken up from its access phase.
  assign setup = psel;
  assign register_write = (bus_state == BUS_IDLE) & setup & pwrite;

  // bus sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      bus_state <= BUS_IDLE;
      ready_reg <= 1'b0;
      error_reg <= 1'b0;
      core_write <= 1'b0;
      prdata <= 32'd0;
    end else begin
      case (bus_state)
        BUS_IDLE: begin
          core_write <= setup & pwrite & (word == ADDR_CTRL || word == ADDR_DBG_CMD);
          if (setup) begin
            if (!pwrite) begin
              prdata <= read_value;
              ready_reg <= 1'b1;
              bus_state <= BUS_DONE;
            end else if ((word == ADDR_CTRL || word == ADDR_DBG_CMD) && core_in_reset) begin
              ready_reg <= 1'b1;
              error_reg <= 1'b1;
              bus_state <= BUS_DONE;
            end else if (word == ADDR_CTRL && command_ready) begin
              ready_reg <= 1'b1;
              bus_state <= BUS_DONE;
            end else if (word == ADDR_CTRL) begin
              bus_state <= BUS_COMMAND;
            end else if (word == ADDR_DBG_CMD && debug_ready) begin
              bus_state <= BUS_DEBUG_WAIT;
            end else if (word == ADDR_DBG_CMD) begin
              bus_state <= BUS_DEBUG_SEND;
            end else begin
              ready_reg <= 1'b1;
              bus_state <= BUS_DONE;
            end
          end
        end
        BUS_DONE: begin
          ready_reg <= 1'b0;
          error_reg <= 1'b0;
          prdata <= 32'd0;
          bus_state <= BUS_IDLE;
        end
        BUS_COMMAND: begin
          if (core_in_reset) begin
            ready_reg <= 1'b1;
            error_reg <= 1'b1;
            bus_state <= BUS_DONE;
          end else if (command_ready) begin
            ready_reg <= 1'b1;
            bus_state <= BUS_DONE;
          end
        end
        BUS_DEBUG_SEND: begin
          if (core_in_reset) begin
            ready_reg <= 1'b1;
            error_reg <= 1'b1;
            bus_state <= BUS_DONE;
          end else if (debug_ready) begin
            bus_state <= BUS_DEBUG_WAIT;
          end
        end
        BUS_DEBUG_WAIT: begin
          if (core_in_reset) begin
            ready_reg <= 1'b1;
            error_reg <= 1'b1;
            bus_state <= BUS_DONE;
          end else if (response_valid) begin
            ready_reg <= 1'b1;
            error_reg <= response_error;
            bus_state <= BUS_DONE;
          end
        end
        default: begin
          bus_state <= BUS_IDLE;
        end
      endcase
    end
  end

  // launch core-side requests
  // Send CTRL on the edge that completes the transfer. Sent from the setup
  // phase, a START can reach an idle ingest early enough for the streams to
  // sample words before the write has completed.
  assign command_done = (bus_state == BUS_DONE) & psel & penable & pwrite & (word == ADDR_CTRL) & ~error_reg & ~core_in_reset;
  assign debug_request = (register_write & (word == ADDR_DBG_CMD) | (bus_state == BUS_DEBUG_SEND)) & ~core_in_reset & debug_ready;

  // Hold requests and responses from the assertion of either reset
  // The synchronized resets arrive two pclk edges after their pins. In between, no transfer may
  // complete and no request may leave, so the flags gate the APB outputs and the request pulses
  // without a clock edge. A CTRL or DBG_CMD write that is completing when core_rst_n is asserted
  // ends with PSLVERR. What those edges load is cleared by the synchronized presetn, or is read
  // only with a request, which does not leave.
  assign command_send = command_done & ~rst_asserted & ~core_rst_asserted;
  assign debug_send = debug_request & ~rst_asserted & ~core_rst_asserted;
  assign pready = ready_reg & ~rst_asserted;
  assign pslverr = (error_reg | ready_reg & core_write & core_rst_asserted) & ~rst_asserted;
  assign irq = irq_reg & ~rst_asserted;

  always_ff @(posedge clk) begin
    if (rst) begin
      command_actions <= 5'd0;
      debug_command <= 2'd0;
    end else begin
      if (command_done) begin
        command_actions <= pwdata[4:0];
      end
      if (register_write && word == ADDR_DBG_CMD) begin
        debug_command <= pwdata[1:0];
      end
    end
  end

  // hold the committed set while it crosses
  always_ff @(posedge clk) begin
    if (rst) begin
      commit_settings <= {32'd0, 32'd0, 3'd0, 10'd16, 16'd0, 9'h184, 4'd4, 31'd0};
    end else if (command_done && pwdata[4]) begin
      commit_settings <= {nco_a, nco_b, target, invert_b, invert_a, nominal, capture_delay,
                          track_enable, ki_shift, kp_shift, gram_shift, diag_load};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      commit_pending <= 1'b0;
    end else if (command_send) begin
      commit_pending <= pwdata[4];
    end else if (command_ready) begin
      commit_pending <= 1'b0;
    end
  end

  // shadow register writes
  always_ff @(posedge clk) begin
    if (rst) begin
      nco_a <= 32'd0;
      nco_b <= 32'd0;
      invert_a <= 1'b0;
      invert_b <= 1'b0;
      target <= 1'b0;
      nominal <= 10'd16;
      capture_delay <= 16'd0;
      kp_shift <= 4'd4;
      ki_shift <= 4'd8;
      track_enable <= 1'b1;
      gram_shift <= 4'd4;
      diag_load <= 31'd0;
      irq_enable <= 4'd0;
    end else if (register_write) begin
      case (word)
        ADDR_IRQ_ENABLE: begin
          irq_enable <= pwdata[7:4];
        end
        ADDR_NCO_A: begin
          nco_a <= pwdata;
        end
        ADDR_NCO_B: begin
          nco_b <= pwdata;
        end
        ADDR_BAND: begin
          invert_a <= pwdata[0];
          invert_b <= pwdata[1];
          target <= pwdata[4];
        end
        ADDR_ALIGN: begin
          nominal <= pwdata[9:0];
        end
        ADDR_CAPTURE_DELAY: begin
          capture_delay <= pwdata[15:0];
        end
        ADDR_TRACK: begin
          kp_shift <= pwdata[3:0];
          ki_shift <= pwdata[7:4];
          track_enable <= pwdata[8];
        end
        ADDR_GRAM_SHIFT: begin
          gram_shift <= pwdata[3:0];
        end
        ADDR_DIAG_LOAD: begin
          diag_load <= pwdata[30:0];
        end
        default: begin
        end
      endcase
    end
  end

  // debug address and data
  always_ff @(posedge clk) begin
    if (rst) begin
      debug_address <= 12'd0;
      debug_data[0] <= 32'd0;
      debug_data[1] <= 32'd0;
      debug_data[2] <= 32'd0;
      debug_data[3] <= 32'd0;
    end else if (bus_state == BUS_DEBUG_WAIT && response_valid && !core_in_reset) begin
      if (debug_command == 2'b01 && !response_error) begin
        debug_data[0] <= response_data[31:0];
        debug_data[1] <= response_data[63:32];
        debug_data[2] <= response_data[95:64];
        debug_data[3] <= response_data[127:96];
      end
    end else if (register_write) begin
      case (word)
        ADDR_DBG_ADDR: begin
          debug_address <= pwdata[11:0];
        end
        ADDR_DBG_DATA0: begin
          debug_data[0] <= pwdata;
        end
        ADDR_DBG_DATA1: begin
          debug_data[1] <= pwdata;
        end
        ADDR_DBG_DATA2: begin
          debug_data[2] <= pwdata;
        end
        ADDR_DBG_DATA3: begin
          debug_data[3] <= pwdata;
        end
        default: begin
        end
      endcase
    end
  end

  assign debug_write_data = {debug_data[3], debug_data[2], debug_data[1], debug_data[0]};

  // level status from the core
  always_ff @(posedge clk) begin
    if (rst || core_in_reset) begin
      busy <= 1'b0;
      phase <= 3'd0;
      cont_active <= 1'b0;
    end else if (status_valid) begin
      busy <= status_message[LEVELS];
      phase <= status_message[LEVELS+3:LEVELS+1];
      cont_active <= status_message[LEVELS+4];
    end
  end

  // sticky events, set wins over clear
  assign status_events = status_valid ? status_message[EVENTS+3:EVENTS] : 4'd0;
  assign sticky_clear = (register_write && word == ADDR_STATUS) ? pwdata[7:4] : 4'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      sticky <= 4'd0;
    end else begin
      sticky <= (sticky & ~sticky_clear) | status_events;
    end
  end

  // peak results
  always_ff @(posedge clk) begin
    if (rst) begin
      result_lag_a <= '0;
      result_lag_b <= '0;
      result_phase_a <= 16'd0;
      result_phase_b <= 16'd0;
    end else if (status_valid && status_message[EVENTS+4]) begin
      result_phase_a <= status_message[15:0];
      result_phase_b <= status_message[31:16];
      result_lag_a <= status_message[LAG_B-1:LAG_A];
      result_lag_b <= status_message[LEVELS-1:LAG_B];
    end
  end

  // Decode the synchronized set count
  always_ff @(posedge clk) begin
    if (rst) begin
      capture_count <= 16'd0;
    end else begin
      for (int i = 0; i < 16; i++) begin
        capture_count[i] <= ^(capture_count_gray >> i);
      end
    end
  end

  // interrupt
  always_ff @(posedge clk) begin
    if (rst) begin
      irq_reg <= 1'b0;
    end else begin
      irq_reg <= |(sticky & irq_enable);
    end
  end

  // read data
  always_comb begin
    case (word)
      ADDR_ID: begin
        read_value = {16'h0A7C, 8'h01, COLUMNS};
      end
      ADDR_STATUS: begin
        read_value = {21'd0, core_in_reset, commit_pending, cont_active, sticky, phase, busy};
      end
      ADDR_IRQ_ENABLE: begin
        read_value = {24'd0, irq_enable, 4'd0};
      end
      ADDR_NCO_A: begin
        read_value = nco_a;
      end
      ADDR_NCO_B: begin
        read_value = nco_b;
      end
      ADDR_BAND: begin
        read_value = {27'd0, target, 2'd0, invert_b, invert_a};
      end
      ADDR_ALIGN: begin
        read_value = {22'd0, nominal};
      end
      ADDR_CAPTURE_DELAY: begin
        read_value = {16'd0, capture_delay};
      end
      ADDR_TRACK: begin
        read_value = {23'd0, track_enable, ki_shift, kp_shift};
      end
      ADDR_GRAM_SHIFT: begin
        read_value = {28'd0, gram_shift};
      end
      ADDR_DIAG_LOAD: begin
        read_value = {1'b0, diag_load};
      end
      ADDR_RESULT_LAG: begin
        read_value = {{LAG_PAD{1'b0}}, result_lag_b, {LAG_PAD{1'b0}}, result_lag_a};
      end
      ADDR_RESULT_PHASE: begin
        read_value = {result_phase_b, result_phase_a};
      end
      ADDR_CAPTURE_COUNT: begin
        read_value = {16'd0, capture_count};
      end
      ADDR_DBG_ADDR: begin
        read_value = {20'd0, debug_address};
      end
      ADDR_DBG_DATA0: begin
        read_value = debug_data[0];
      end
      ADDR_DBG_DATA1: begin
        read_value = debug_data[1];
      end
      ADDR_DBG_DATA2: begin
        read_value = debug_data[2];
      end
      ADDR_DBG_DATA3: begin
        read_value = debug_data[3];
      end
      default: begin
        read_value = 32'd0;
      end
    endcase
  end

endmodule
