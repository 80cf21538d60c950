// Register file of the ring and the clk-side status. Ring registers live on
// ring_clk and reach clk through a continuous configuration handshake, while
// MATRIX_DATA and STATUS writes cross as one-shot commands. The clk-side
// values come back as one continuous status handshake, so a ring read never
// waits on clk.
module iqme_registers #(
  parameter int LANES = 4
) (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        clk,
  input  logic        rst,

  input  logic [7:0]  reg_addr,
  input  logic        reg_read,
  input  logic        reg_write,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  input  logic        busy,
  input  logic        done_event,
  input  logic        overrun_event,
  input  logic        empty_frame_event,
  input  logic        beat_error_event,
  input  logic        no_matrix_event,
  input  logic        zero_chain_event,
  input  logic [15:0] frame_chirps,
  input  logic [15:0] chirp_cycles,
  input  logic [7:0]  zero_chains,

  output logic        config_valid,
  output logic        matrix_load,
  output logic [8:0]  step,
  output logic        matrix_write,
  output logic [7:0]  matrix_write_addr,
  output logic [31:0] matrix_write_data,
  output logic        irq
);

  localparam logic [7:0] ADDR_ID           = 8'h00;
  localparam logic [7:0] ADDR_PARAMS       = 8'h01;
  localparam logic [7:0] ADDR_CONTROL      = 8'h02;
  localparam logic [7:0] ADDR_STEP         = 8'h03;
  localparam logic [7:0] ADDR_IRQ_ENABLE   = 8'h04;
  localparam logic [7:0] ADDR_MATRIX_ADDR  = 8'h05;
  localparam logic [7:0] ADDR_MATRIX_DATA  = 8'h06;
  localparam logic [7:0] ADDR_STATUS       = 8'h08;
  localparam logic [7:0] ADDR_FRAME_CHIRPS = 8'h09;
  localparam logic [7:0] ADDR_CHIRP_CYCLES = 8'h0A;
  localparam logic [7:0] ADDR_SOLVES       = 8'h0B;
  localparam logic [7:0] ADDR_ZERO_CHAINS  = 8'h0C;
  localparam logic [7:0] ADDR_STATE        = 8'h0D;
  localparam logic [7:0] ADDR_RING_ERRORS  = 8'h10;

  localparam logic [31:0] BLOCK_ID = 32'h49514D45;

  localparam int STATUS_DONE           = 0;
  localparam int STATUS_OVERRUN        = 1;
  localparam int STATUS_EMPTY_FRAME    = 2;
  localparam int STATUS_BEAT_ERROR     = 3;
  localparam int STATUS_NO_MATRIX      = 4;
  localparam int STATUS_MATRIX_REFUSED = 5;
  localparam int STATUS_ZERO_CHAIN     = 6;

  localparam int ERROR_UNMAPPED     = 0;
  localparam int ERROR_CLK_RESET    = 1;
  localparam int ERROR_COMMAND_BUSY = 2;

  // Ring-side registers
  logic        control_matrix_load;
  logic [8:0]  step_value;
  logic [6:0]  irq_enable;
  logic [7:0]  matrix_address;
  logic [2:0]  ring_errors;

  // Ring-side copies of the clk-side values
  logic [6:0]  status_copy;
  logic [15:0] frame_chirps_copy;
  logic [15:0] chirp_cycles_copy;
  logic [15:0] solves_copy;
  logic [7:0]  zero_chains_copy;
  logic        busy_copy;
  logic        config_valid_copy;
  logic        clk_down_seen;

  // clk-side state
  logic [6:0]  status;
  logic [15:0] solves;
  logic        clk_down;
  logic        first_loaded;
  logic        config_received;
  logic        command_received;
  logic        status_ready;
  logic        matrix_refused_event;
  logic [6:0]  status_clear;
  logic [6:0]  status_events;
  logic [6:0]  irq_enable_clk;
  logic        matrix_load_copy;

  // Address decode
  logic clk_side_address;
  logic mapped_read;
  logic mapped_write;
  logic command_write;
  logic command_ready;
  logic [2:0] new_errors;

  assign clk_side_address = reg_addr >= ADDR_STATUS && reg_addr <= ADDR_STATE;

  always_comb begin
    case (reg_addr)
      ADDR_ID, ADDR_PARAMS, ADDR_CONTROL, ADDR_STEP, ADDR_IRQ_ENABLE,
      ADDR_MATRIX_ADDR, ADDR_MATRIX_DATA, ADDR_STATUS, ADDR_FRAME_CHIRPS,
      ADDR_CHIRP_CYCLES, ADDR_SOLVES, ADDR_ZERO_CHAINS, ADDR_STATE,
      ADDR_RING_ERRORS:
        mapped_read = 1'b1;
      default:
        mapped_read = 1'b0;
    endcase
  end

  always_comb begin
    case (reg_addr)
      ADDR_CONTROL, ADDR_STEP, ADDR_IRQ_ENABLE, ADDR_MATRIX_ADDR,
      ADDR_MATRIX_DATA, ADDR_STATUS, ADDR_RING_ERRORS:
        mapped_write = 1'b1;
      default:
        mapped_write = 1'b0;
    endcase
  end

  // Read data
  always_comb begin
    reg_rdata = 32'd0;
    case (reg_addr)
      ADDR_ID:          reg_rdata = BLOCK_ID;
      ADDR_PARAMS:      reg_rdata[3:0] = 4'(LANES);
      ADDR_CONTROL:     reg_rdata[0] = control_matrix_load;
      ADDR_STEP:        reg_rdata[8:0] = step_value;
      ADDR_IRQ_ENABLE:  reg_rdata[6:0] = irq_enable;
      ADDR_MATRIX_ADDR: reg_rdata[7:0] = matrix_address;
      ADDR_RING_ERRORS: reg_rdata[2:0] = ring_errors;
      default:          ;
    endcase
    if (!clk_down_seen) begin
      case (reg_addr)
        ADDR_STATUS:       reg_rdata[6:0] = status_copy;
        ADDR_FRAME_CHIRPS: reg_rdata[15:0] = frame_chirps_copy;
        ADDR_CHIRP_CYCLES: reg_rdata[15:0] = chirp_cycles_copy;
        ADDR_SOLVES:       reg_rdata[15:0] = solves_copy;
        ADDR_ZERO_CHAINS:  reg_rdata[7:0] = zero_chains_copy;
        ADDR_STATE:        reg_rdata[1:0] = {config_valid_copy, busy_copy};
        default:           ;
      endcase
    end
  end

  // Ring-side writes
  assign command_write = reg_write && (reg_addr == ADDR_MATRIX_DATA || reg_addr == ADDR_STATUS);

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      control_matrix_load <= 1'b1;
      step_value          <= 9'h020;
      irq_enable          <= 7'h7F;
      matrix_address      <= 8'h00;
    end else if (reg_write) begin
      case (reg_addr)
        ADDR_CONTROL:     control_matrix_load <= reg_wdata[0];
        ADDR_STEP:        step_value <= reg_wdata[8:0];
        ADDR_IRQ_ENABLE:  irq_enable <= reg_wdata[6:0];
        ADDR_MATRIX_ADDR: matrix_address <= reg_wdata[7:0];
        // The address advances on every MATRIX_DATA write, also one that is
        // dropped, so the elements after a lost write keep their places.
        ADDR_MATRIX_DATA: matrix_address <= matrix_address + 8'd1;
        default:          ;
      endcase
    end
  end

  // Ring errors
  always_comb begin
    new_errors = 3'b000;
    if ((reg_read && !mapped_read) || (reg_write && !mapped_write))
      new_errors[ERROR_UNMAPPED] = 1'b1;
    if ((reg_read || reg_write) && clk_down_seen && (clk_side_address || command_write))
      new_errors[ERROR_CLK_RESET] = 1'b1;
    if (command_write && !clk_down_seen && !command_ready)
      new_errors[ERROR_COMMAND_BUSY] = 1'b1;
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst)
      ring_errors <= 3'b000;
    else if (reg_write && reg_addr == ADDR_RING_ERRORS)
      ring_errors <= (ring_errors & ~reg_wdata[2:0]) | new_errors;
    else
      ring_errors <= ring_errors | new_errors;
  end

  // Configuration to clk
  // The ring sender drops its request in a ring reset. The reset lasts at
  // least four ring_clk cycles, so a request already seen by the faster clk
  // side is taken before held_data can change.
  logic [16:0] config_ring;
  logic [16:0] config_clk;

  assign config_ring = {control_matrix_load, step_value, irq_enable};

  iqme_handshake #(
    .WIDTH (17)
  ) u_config_crossing (
    .source_clk       (ring_clk),
    .source_rst       (ring_rst),
    .send             (1'b1),
    .source_data      (config_ring),
    .ready            (),
    .destination_clk  (clk),
    .destination_rst  (rst),
    .received         (config_received),
    .destination_data (config_clk)
  );

  assign {matrix_load_copy, step, irq_enable_clk} = config_clk;

  always_ff @(posedge clk) begin
    if (rst)
      config_valid <= 1'b0;
    else if (config_received)
      config_valid <= 1'b1;
  end

  // The configuration register holds no reset value, so clk sees the
  // matrix as loading and every interrupt enabled until the first transfer
  assign matrix_load = !config_valid || matrix_load_copy;

  // Commands to clk
  logic [40:0] command_ring;
  logic [40:0] command_clk;
  logic        command_is_status;
  logic [7:0]  command_address;
  logic [31:0] command_data;

  assign command_ring = {reg_addr == ADDR_STATUS, matrix_address, reg_wdata};

  iqme_handshake #(
    .WIDTH (41)
  ) u_command_crossing (
    .source_clk       (ring_clk),
    .source_rst       (ring_rst),
    .send             (command_write && !clk_down_seen),
    .source_data      (command_ring),
    .ready            (command_ready),
    .destination_clk  (clk),
    .destination_rst  (rst),
    .received         (command_received),
    .destination_data (command_clk)
  );

  assign {command_is_status, command_address, command_data} = command_clk;

  // A matrix write is carried out only while the block is idle, so a solve
  // never mixes two matrices
  always_ff @(posedge clk) begin
    if (rst)
      matrix_write <= 1'b0;
    else
      matrix_write <= command_received && !command_is_status && !busy;
  end

  always_ff @(posedge clk) begin
    if (command_received) begin
      matrix_write_addr <= command_address;
      matrix_write_data <= command_data;
    end
  end

  assign matrix_refused_event = command_received && !command_is_status && busy;

  // Status flags
  assign status_clear = command_received && command_is_status ? command_data[6:0] : 7'd0;

  always_comb begin
    status_events = 7'd0;
    status_events[STATUS_DONE]           = done_event;
    status_events[STATUS_OVERRUN]        = overrun_event;
    status_events[STATUS_EMPTY_FRAME]    = empty_frame_event;
    status_events[STATUS_BEAT_ERROR]     = beat_error_event;
    status_events[STATUS_NO_MATRIX]      = no_matrix_event;
    status_events[STATUS_MATRIX_REFUSED] = matrix_refused_event;
    status_events[STATUS_ZERO_CHAIN]     = zero_chain_event;
  end

  always_ff @(posedge clk) begin
    if (rst)
      status <= 7'd0;
    else
      status <= (status & ~status_clear) | status_events;
  end

  always_ff @(posedge clk) begin
    if (rst)
      irq <= 1'b0;
    else
      irq <= |(status & (config_valid ? irq_enable_clk : 7'h7F));
  end

  always_ff @(posedge clk) begin
    if (rst)
      solves <= 16'd0;
    else if (done_event)
      solves <= solves + 16'd1;
  end

  // Status copies to the ring
  logic [64:0] status_clk;
  logic [64:0] status_ring;

  assign status_clk = {status, frame_chirps, chirp_cycles, solves, zero_chains, busy, config_valid};

  // A clk reset may last only four clk cycles. The sender then waits 48 clk
  // cycles, four ring_clk cycles at the fastest clk, before it loads again.
  iqme_handshake #(
    .WIDTH        (65),
    .SOURCE_DRAIN (48)
  ) u_status_crossing (
    .source_clk       (clk),
    .source_rst       (rst),
    .send             (1'b1),
    .source_data      (status_clk),
    .ready            (status_ready),
    .destination_clk  (ring_clk),
    .destination_rst  (ring_rst),
    .received         (),
    .destination_data (status_ring)
  );

  assign {status_copy, frame_chirps_copy, chirp_cycles_copy, solves_copy,
          zero_chains_copy, busy_copy, config_valid_copy} = status_ring;

  // clk reset state for the ring
  // The state stays down until the first status transfer after the reset
  // has been acknowledged, which is when the sender loads the second one.
  // The ring side then never reads a copy from before the reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      clk_down    <= 1'b1;
      first_loaded <= 1'b0;
    end else if (status_ready) begin
      first_loaded <= 1'b1;
      if (first_loaded)
        clk_down <= 1'b0;
    end
  end

  iqme_sync u_clk_down_sync (
    .clk      (ring_clk),
    .async_in (clk_down),
    .sync_out (clk_down_seen)
  );

endmodule
