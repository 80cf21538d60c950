// Frame control. A strobe sets a close point at the end of the chirp in
// progress, or at once when none is in progress, and an accepted strobe keeps
// the block busy through the frame's last correlation, the sweep, the solve
// and the tap stream. Completed chirps are queued for correlation, which
// waits only for a running sweep, and the first chirp of every frame is
// marked so that its sums overwrite the previous frame's.
module iqme_frame (
  input  logic        clk,
  input  logic        rst,
  input  logic        frame_strobe,

  // chirps from the capture writer
  input  logic        chirp_complete,
  input  logic        chirp_dropped,
  input  logic        chirp_active,

  // correlation
  output logic        correlation_start,
  output logic        correlation_first,
  input  logic        correlation_done,

  // sweep and solve
  output logic        sweep_start,
  input  logic        sweep_done,
  input  logic        config_valid,
  input  logic        matrix_load,
  input  logic [8:0]  step,
  output logic        solve_start,
  output logic [8:0]  solve_step,
  input  logic        solve_done,

  // status
  output logic        busy,
  output logic        overrun_event,
  output logic        empty_frame_event,
  output logic        no_matrix_event,
  output logic [15:0] frame_chirps,
  output logic [15:0] chirp_cycles
);

  typedef enum logic [2:0] {
    IDLE,      // accumulating, not busy
    CLOSING,   // strobe accepted, waiting for the chirp in progress
    DRAIN,     // frame ended, waiting for its last correlation
    SWEEP,
    SOLVE
  } state_t;

  state_t state;

  // Strobe detection. The port register holds 1 during reset, so a level
  // that is already high when the reset ends is not a strobe.
  logic strobe_sample;
  logic strobe_previous;
  logic strobe;

  always_ff @(posedge clk) begin
    if (rst)
      strobe_sample <= 1'b1;
    else
      strobe_sample <= frame_strobe;
    strobe_previous <= strobe_sample;
    if (rst)
      strobe <= 1'b0;
    else
      strobe <= strobe_sample && !strobe_previous;
  end

  // Close points. The capture events of this cycle come from the beat sampled
  // with the strobe, so that beat counts first: a strobe with a chirp's last
  // beat closes after that chirp. When an overrun's close point falls on the
  // same chirp end as an accepted strobe's, the earlier strobe closes first.
  logic [15:0] chirps;            // complete chirps of the open frame
  logic [15:0] chirps_counted;
  logic        chirp_ended;
  logic        discard_pending;
  logic        discard_fires;
  logic        closing_empty;
  logic        overrun;
  logic        empty_strobe;
  logic        accepted;
  logic        close_now;
  logic        close_fires;
  logic [15:0] closed_chirps;

  assign busy           = state != IDLE;
  assign chirps_counted = chirp_complete && chirps != 16'hFFFF ? chirps + 16'd1 : chirps;
  assign chirp_ended    = chirp_complete || chirp_dropped;
  assign discard_fires  = discard_pending && chirp_ended;
  assign overrun        = strobe && busy;
  assign empty_strobe   = strobe && !busy && !chirp_active && (discard_fires || chirps_counted == 16'd0);
  assign accepted       = strobe && !busy && !empty_strobe;
  assign close_now      = accepted && !chirp_active;
  assign close_fires    = state == CLOSING && chirp_ended;
  assign closed_chirps  = closing_empty && !close_now ? '0 : chirps_counted;

  always_ff @(posedge clk) begin
    if (rst) begin
      chirps          <= '0;
      discard_pending <= 1'b0;
      closing_empty   <= 1'b0;
    end else begin
      if (close_now || close_fires || discard_fires || (overrun && !chirp_active))
        chirps <= '0;
      else
        chirps <= chirps_counted;
      discard_pending <= (overrun && chirp_active) || (discard_pending && !chirp_ended);
      if (accepted)
        closing_empty <= discard_pending && !discard_fires;
    end
  end

  // correlation queue; a chirp completes at most every 1,024 cycles
  logic       pending;
  logic       pending_first;
  logic       correlating;
  logic       start_now;
  logic [9:0] correlation_cycles;

  assign start_now = pending && !correlating && state != SWEEP;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending           <= 1'b0;
      correlating       <= 1'b0;
      correlation_start <= 1'b0;
      chirp_cycles      <= '0;
    end else begin
      if (chirp_complete)
        pending <= 1'b1;
      else if (start_now)
        pending <= 1'b0;
      if (start_now)
        correlating <= 1'b1;
      else if (correlation_done)
        correlating <= 1'b0;
      correlation_start <= start_now;
      if (correlation_done)
        chirp_cycles <= 16'(correlation_cycles);
    end
    if (chirp_complete)
      pending_first <= chirps == 16'd0;
    if (start_now)
      correlation_first <= pending_first;
    correlation_cycles <= correlation_start ? 10'd1 : correlation_cycles + 10'd1;
  end

  // frame sequence
  logic matrix_missing;
  logic frame_end;

  assign frame_end = (close_now || close_fires) && closed_chirps != 16'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      state             <= IDLE;
      frame_chirps      <= '0;
      sweep_start       <= 1'b0;
      solve_start       <= 1'b0;
      overrun_event     <= 1'b0;
      empty_frame_event <= 1'b0;
      no_matrix_event   <= 1'b0;
    end else begin
      sweep_start       <= 1'b0;
      solve_start       <= 1'b0;
      overrun_event     <= overrun;
      empty_frame_event <= empty_strobe;
      no_matrix_event   <= 1'b0;
      case (state)
        IDLE: begin
          if (accepted && chirp_active)
            state <= CLOSING;
          else if (close_now)
            state <= DRAIN;
        end
        CLOSING: begin
          if (close_fires && closed_chirps == 16'd0) begin
            empty_frame_event <= 1'b1;
            state             <= IDLE;
          end else if (close_fires) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (!pending && !correlating) begin
            sweep_start <= 1'b1;
            state       <= SWEEP;
          end
        end
        SWEEP: begin
          if (sweep_done && matrix_missing) begin
            state <= IDLE;
          end else if (sweep_done) begin
            solve_start <= 1'b1;
            state       <= SOLVE;
          end
        end
        SOLVE: begin
          if (solve_done)
            state <= IDLE;
        end
        default: state <= IDLE;
      endcase
      if (frame_end) begin
        frame_chirps    <= closed_chirps;
        no_matrix_event <= matrix_load || !config_valid;
      end
    end
  end

  // Configuration sampled at frame end. NO_MATRIX is raised here, when the
  // outcome is known, and not after the sweep, so that it follows the port
  // event within a few cycles; the sweep still runs and the block stays busy.
  always_ff @(posedge clk) begin
    if (frame_end) begin
      matrix_missing <= matrix_load || !config_valid;
      solve_step     <= step;
    end
  end

  // a completed chirp never waits behind another one
  assert property (@(posedge clk) disable iff (rst) !(chirp_complete && pending));

endmodule
