// Four-state check that no control output of iqme is unknown once reset has acted
`timescale 1ns/1ps

module iqme_xcheck_tb;

  localparam real CLK_PERIOD = 0.98;
  localparam real RING_PERIOD = 10.0;
  localparam int  STREAM_LIMIT = 40000;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         fft_valid = 1'b0;
  logic [127:0] fft_data = '0;
  logic [2:0]   fft_chain = '0;
  logic [8:0]   fft_bin = '0;
  logic         tap_valid;
  logic [27:0]  tap_data;
  logic [5:0]   tap_addr;
  logic         tap_ready = 1'b1;
  logic         frame_strobe = 1'b0;
  logic         irq;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [7:0]   ring_in_data = '0;
  logic         ring_in_valid = 1'b0;
  logic [7:0]   ring_out_data;
  logic         ring_out_valid;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  iqme dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .fft_valid      (fft_valid),
    .fft_data       (fft_data),
    .fft_chain      (fft_chain),
    .fft_bin        (fft_bin),
    .tap_valid      (tap_valid),
    .tap_data       (tap_data),
    .tap_addr       (tap_addr),
    .tap_ready      (tap_ready),
    .frame_strobe   (frame_strobe),
    .irq            (irq),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #3.7;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // Checks

  integer unknowns = 0;
  integer clk_edges = 0;
  integer ring_edges = 0;
  integer taps = 0;
  integer forwarded = 0;
  reg     irq_seen = 1'b0;

  task report(input [8*40-1:0] what);
    begin
      unknowns = unknowns + 1;
      if (unknowns <= 10)
        $display("unknown %0s at %0.3f ns", what, $realtime);
    end
  endtask

  // Each reset reaches its logic two edges after it is first sampled low, so checking starts at edge 4.
  always @(posedge clk) begin
    clk_edges = clk_edges + 1;
    if (clk_edges >= 4) begin
      if ($isunknown(tap_valid))
        report("tap_valid");
      if ($isunknown(irq))
        report("irq");
      if (tap_valid === 1'b1 && $isunknown(tap_addr))
        report("tap_addr");
      if (tap_valid === 1'b1 && tap_ready)
        taps = taps + 1;
      if (irq === 1'b1)
        irq_seen = 1'b1;
    end
  end

  always @(posedge ring_clk) begin
    ring_edges = ring_edges + 1;
    if (ring_edges >= 4) begin
      if ($isunknown(ring_out_valid))
        report("ring_out_valid");
      if (ring_out_valid === 1'b1 && $isunknown(ring_out_data))
        report("ring_out_data");
      if (ring_out_valid === 1'b1)
        forwarded = forwarded + 1;
    end
  end

  // Stimulus

  task ring_packet(input [7:0] header, input [7:0] address, input [31:0] data);
    integer i;
    begin
      for (i = 0; i < 6; i = i + 1) begin
        @(negedge ring_clk);
        ring_in_valid = 1'b1;
        case (i)
          0: ring_in_data = header;
          1: ring_in_data = address;
          default: ring_in_data = data[8 * (i - 2) +: 8];
        endcase
      end
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      repeat (2) @(negedge ring_clk);
    end
  endtask

  // One chirp of a fixed pattern; the strobe rides on its last beat.
  task burst_with_strobe;
    integer beat;
    integer j;
    begin
      for (beat = 0; beat < 1024; beat = beat + 1) begin
        @(negedge clk);
        fft_valid = 1'b1;
        fft_chain = beat / 128;
        fft_bin = 4 * (beat % 128);
        for (j = 0; j < 4; j = j + 1)
          fft_data[32 * j +: 32] = {16'(beat * 37 + j * 1001), 16'(beat * 91 - j * 313)};
        frame_strobe = beat == 1023;
      end
      @(negedge clk);
      fft_valid = 1'b0;
      frame_strobe = 1'b0;
    end
  endtask

  integer waited;

  initial begin
    repeat (10) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (20) @(negedge ring_clk);

    // The matrix is left unwritten, so tap_data may be unknown; the stream's control may not.
    ring_packet(8'h00, 8'h00, 32'h0);
    ring_packet(8'h40, 8'h02, 32'h0);
    ring_packet(8'h00, 8'h08, 32'h0);
    repeat (20) @(negedge ring_clk);
    burst_with_strobe();

    waited = 0;
    while (taps < 64 && waited < STREAM_LIMIT) begin
      @(negedge clk);
      waited = waited + 1;
    end
    repeat (50) @(negedge clk);

    // each reset alone, then an access after it
    rst_n = 1'b0;
    repeat (6) @(negedge clk);
    rst_n = 1'b1;
    repeat (10) @(negedge clk);
    ring_packet(8'h00, 8'h08, 32'h0);
    ring_rst_n = 1'b0;
    repeat (5) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (3) @(negedge ring_clk);
    ring_packet(8'h00, 8'h0D, 32'h0);
    repeat (20) @(negedge ring_clk);

    if (taps < 64)
      $display("the tap stream did not complete (%0d taps)", taps);
    if (!irq_seen)
      $display("irq never rose");
    if (forwarded < 24)
      $display("the ring forwarded only %0d bytes", forwarded);
    if (unknowns == 0 && taps >= 64 && irq_seen && forwarded >= 24)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL: %0d unknown samples", unknowns);
    $finish;
  end

endmodule
