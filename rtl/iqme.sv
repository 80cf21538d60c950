// iqme top level: units, SRAM macros and reset synchronizers
module iqme #(
  parameter int LANES = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         fft_valid,
  input  logic [127:0] fft_data,
  input  logic [2:0]   fft_chain,
  input  logic [8:0]   fft_bin,
  output logic         tap_valid,
  input  logic         tap_ready,
  output logic [27:0]  tap_data,
  output logic [5:0]   tap_addr,
  input  logic         frame_strobe,
  output logic         irq,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_valid,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_valid,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // The scan chains are stitched to these ports by the flow.
  assign scan_out = '0;

  // resets
  logic rst;
  logic ring_rst;

  iqme_reset_sync u_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .rst         (rst)
  );

  iqme_reset_sync u_ring_reset_sync (
    .clk         (ring_clk),
    .async_rst_n (ring_rst_n),
    .rst         (ring_rst)
  );

  // capture writer
  logic [7:0]        write_ce;
  logic [1:0][7:0]   write_addr;
  logic [1:0][127:0] write_data;
  logic              read_bank;
  logic              chirp_complete;
  logic              chirp_dropped;
  logic              chirp_active;
  logic              beat_error_event;

  iqme_capture u_capture (
    .clk            (clk),
    .rst            (rst),
    .fft_valid      (fft_valid),
    .fft_data       (fft_data),
    .fft_chain      (fft_chain),
    .fft_bin        (fft_bin),
    .write_ce       (write_ce),
    .write_addr     (write_addr),
    .write_data     (write_data),
    .read_bank      (read_bank),
    .chirp_complete (chirp_complete),
    .chirp_dropped  (chirp_dropped),
    .chirp_active   (chirp_active),
    .beat_error     (beat_error_event)
  );

  // read sequencer
  logic                   correlation_start;
  logic                   correlation_first;
  logic [7:0]             read_ce;
  logic [7:0]             low_addr;
  logic [7:0]             mirror_addr;
  logic [7:0][127:0]      profile_rdata;
  logic [LANES-1:0][31:0] lane_low;
  logic [LANES-1:0][31:0] lane_mirror;
  logic [LANES-1:0]       lane_zero;
  logic                   pair_valid;
  logic [10:0]            pair_index;
  logic                   pair_first;

  iqme_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk         (clk),
    .rst         (rst),
    .start       (correlation_start),
    .bank        (read_bank),
    .first       (correlation_first),
    .read_ce     (read_ce),
    .low_addr    (low_addr),
    .mirror_addr (mirror_addr),
    .rdata       (profile_rdata),
    .lane_low    (lane_low),
    .lane_mirror (lane_mirror),
    .lane_zero   (lane_zero),
    .pair_valid  (pair_valid),
    .pair_index  (pair_index),
    .pair_first  (pair_first)
  );

  // Profile macros, indexed a0 a1 b0 b1 c0 c1 d0 d1 (bank, half, chain group).
  // Capture writes one bank and correlation reads the other, so a macro is
  // never written and read in one cycle.
  logic [7:0]        profile_ce;
  logic [7:0]        profile_we;
  logic [7:0][7:0]   profile_addr;
  logic [7:0][127:0] profile_wdata;

  always_comb begin
    for (int m = 0; m < 8; m++) begin
      profile_ce[m]    = write_ce[m] || read_ce[m];
      profile_we[m]    = write_ce[m];
      profile_addr[m]  = write_ce[m] ? write_addr[m/4] : (m % 4 >= 2 ? mirror_addr : low_addr);
      profile_wdata[m] = write_data[m/4];
    end
  end

  iqme_sram_256x128 u_profile_a0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (profile_ce[0]),
    .we      (profile_we[0]),
    .addr    (profile_addr[0]),
    .wdata   (profile_wdata[0]),
    .rdata   (profile_rdata[0])
  );

  iqme_sram_256x128 u_profile_a1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (profile_ce[1]),
    .we      (profile_we[1]),
    .addr    (profile_addr[1]),
    .wdata   (profile_wdata[1]),
    .rdata   (profile_rdata[1])
  );

  iqme_sram_256x128 u_profile_b0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (profile_ce[2]),
    .we      (profile_we[2]),
    .addr    (profile_addr[2]),
    .wdata   (profile_wdata[2]),
    .rdata   (profile_rdata[2])
  );

  iqme_sram_256x128 u_profile_b1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (profile_ce[3]),
    .we      (profile_we[3]),
    .addr    (profile_addr[3]),
    .wdata   (profile_wdata[3]),
    .rdata   (profile_rdata[3])
  );

  iqme_sram_256x128 u_profile_c0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (profile_ce[4]),
    .we      (profile_we[4]),
    .addr    (profile_addr[4]),
    .wdata   (profile_wdata[4]),
    .rdata   (profile_rdata[4])
  );

  iqme_sram_256x128 u_profile_c1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (profile_ce[5]),
    .we      (profile_we[5]),
    .addr    (profile_addr[5]),
    .wdata   (profile_wdata[5]),
    .rdata   (profile_rdata[5])
  );

  iqme_sram_256x128 u_profile_d0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (profile_ce[6]),
    .we      (profile_we[6]),
    .addr    (profile_addr[6]),
    .wdata   (profile_wdata[6]),
    .rdata   (profile_rdata[6])
  );

  iqme_sram_256x128 u_profile_d1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (profile_ce[7]),
    .we      (profile_we[7]),
    .addr    (profile_addr[7]),
    .wdata   (profile_wdata[7]),
    .rdata   (profile_rdata[7])
  );

  // correlator lanes
  logic [LANES-1:0][23:0] cross_re;
  logic [LANES-1:0][23:0] cross_im;
  logic [LANES-1:0][24:0] power;

  iqme_lane u_lane [LANES-1:0] (
    .clk        (clk),
    .low_bin    (lane_low),
    .mirror_bin (lane_mirror),
    .zero       (lane_zero),
    .cross_re   (cross_re),
    .cross_im   (cross_im),
    .power      (power)
  );

  // accumulator and sums macros
  logic         correlation_done;
  logic         sweep_start;
  logic         sweep_done;
  logic         snap_req;
  logic [7:0]   snap_entry;
  logic         snap_grant;
  logic         snap_valid;
  logic [71:0]  snap_data;
  logic         sums_ce;
  logic         sums_we;
  logic [7:0]   sums_addr;
  logic [127:0] cross_wdata;
  logic [127:0] cross_rdata;
  logic [63:0]  power_wdata;
  logic [63:0]  power_rdata;

  iqme_accumulator #(
    .LANES (LANES)
  ) u_accumulator (
    .clk              (clk),
    .rst              (rst),
    .cross_re         (cross_re),
    .cross_im         (cross_im),
    .power            (power),
    .pair_valid       (pair_valid),
    .pair_index       (pair_index),
    .first            (pair_first),
    .correlation_done (correlation_done),
    .sweep_start      (sweep_start),
    .sweep_done       (sweep_done),
    .snap_req         (snap_req),
    .snap_entry       (snap_entry),
    .snap_grant       (snap_grant),
    .snap_valid       (snap_valid),
    .snap_data        (snap_data),
    .sums_ce          (sums_ce),
    .sums_we          (sums_we),
    .sums_addr        (sums_addr),
    .cross_wdata      (cross_wdata),
    .cross_rdata      (cross_rdata),
    .power_wdata      (power_wdata),
    .power_rdata      (power_rdata)
  );

  iqme_sram_256x128 u_cross_sums (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (sums_ce),
    .we      (sums_we),
    .addr    (sums_addr),
    .wdata   (cross_wdata),
    .rdata   (cross_rdata)
  );

  iqme_sram_256x64 u_power_sums (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (sums_ce),
    .we      (sums_we),
    .addr    (sums_addr),
    .wdata   (power_wdata),
    .rdata   (power_rdata)
  );

  // frame control
  logic        config_valid;
  logic        matrix_load;
  logic [8:0]  step;
  logic        solve_start;
  logic [8:0]  solve_step;
  logic        solve_done;
  logic        busy;
  logic        overrun_event;
  logic        empty_frame_event;
  logic        no_matrix_event;
  logic [15:0] frame_chirps;
  logic [15:0] chirp_cycles;

  iqme_frame u_frame (
    .clk               (clk),
    .rst               (rst),
    .frame_strobe      (frame_strobe),
    .chirp_complete    (chirp_complete),
    .chirp_dropped     (chirp_dropped),
    .chirp_active      (chirp_active),
    .correlation_start (correlation_start),
    .correlation_first (correlation_first),
    .correlation_done  (correlation_done),
    .sweep_start       (sweep_start),
    .sweep_done        (sweep_done),
    .config_valid      (config_valid),
    .matrix_load       (matrix_load),
    .step              (step),
    .solve_start       (solve_start),
    .solve_step        (solve_step),
    .solve_done        (solve_done),
    .busy              (busy),
    .overrun_event     (overrun_event),
    .empty_frame_event (empty_frame_event),
    .no_matrix_event   (no_matrix_event),
    .frame_chirps      (frame_chirps),
    .chirp_cycles      (chirp_cycles)
  );

  // solver with the matrix and taps macros
  logic [7:0]  zero_chains;
  logic        zero_chain_event;
  logic        matrix_write;
  logic [7:0]  matrix_write_addr;
  logic [31:0] matrix_write_data;
  logic        matrix_ce;
  logic        matrix_we;
  logic [7:0]  matrix_addr;
  logic [31:0] matrix_wdata;
  logic [31:0] matrix_rdata;
  logic        taps_ce;
  logic        taps_we;
  logic [5:0]  taps_addr;
  logic [27:0] taps_wdata;
  logic [27:0] taps_rdata;

  iqme_solver u_solver (
    .clk               (clk),
    .rst               (rst),
    .solve_start       (solve_start),
    .step              (solve_step),
    .solve_done        (solve_done),
    .zero_chains       (zero_chains),
    .zero_chain_event  (zero_chain_event),
    .snap_req          (snap_req),
    .snap_entry        (snap_entry),
    .snap_grant        (snap_grant),
    .snap_valid        (snap_valid),
    .snap_data         (snap_data),
    .matrix_write      (matrix_write),
    .matrix_write_addr (matrix_write_addr),
    .matrix_write_data (matrix_write_data),
    .matrix_ce         (matrix_ce),
    .matrix_we         (matrix_we),
    .matrix_addr       (matrix_addr),
    .matrix_wdata      (matrix_wdata),
    .matrix_rdata      (matrix_rdata),
    .taps_ce           (taps_ce),
    .taps_we           (taps_we),
    .taps_addr         (taps_addr),
    .taps_wdata        (taps_wdata),
    .taps_rdata        (taps_rdata),
    .tap_valid         (tap_valid),
    .tap_data          (tap_data),
    .tap_addr          (tap_addr),
    .tap_ready         (tap_ready)
  );

  iqme_sram_256x32 u_matrix (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (matrix_ce),
    .we      (matrix_we),
    .addr    (matrix_addr),
    .wdata   (matrix_wdata),
    .rdata   (matrix_rdata)
  );

  iqme_sram_64x28 u_taps (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (taps_ce),
    .we      (taps_we),
    .addr    (taps_addr),
    .wdata   (taps_wdata),
    .rdata   (taps_rdata)
  );

  // register ring
  logic [7:0]  reg_addr;
  logic        reg_read;
  logic        reg_write;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;

  iqme_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .reg_addr       (reg_addr),
    .reg_read       (reg_read),
    .reg_write      (reg_write),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata)
  );

  iqme_registers #(
    .LANES (LANES)
  ) u_registers (
    .ring_clk          (ring_clk),
    .ring_rst          (ring_rst),
    .clk               (clk),
    .rst               (rst),
    .reg_addr          (reg_addr),
    .reg_read          (reg_read),
    .reg_write         (reg_write),
    .reg_wdata         (reg_wdata),
    .reg_rdata         (reg_rdata),
    .busy              (busy),
    .done_event        (solve_done),
    .overrun_event     (overrun_event),
    .empty_frame_event (empty_frame_event),
    .beat_error_event  (beat_error_event),
    .no_matrix_event   (no_matrix_event),
    .zero_chain_event  (zero_chain_event),
    .frame_chirps      (frame_chirps),
    .chirp_cycles      (chirp_cycles),
    .zero_chains       (zero_chains),
    .config_valid      (config_valid),
    .matrix_load       (matrix_load),
    .step              (step),
    .matrix_write      (matrix_write),
    .matrix_write_addr (matrix_write_addr),
    .matrix_write_data (matrix_write_data),
    .irq               (irq)
  );

  // capture and correlation never share a profile macro
  assert property (@(posedge clk) disable iff (rst) (write_ce & read_ce) == 8'd0);

  // The matrix is written only while the block is not busy. A write accepted
  // in the cycle before busy rises may reach the solver one cycle later.
  assert property (@(posedge clk) disable iff (rst) !(matrix_write && busy && $past(busy)));

endmodule
