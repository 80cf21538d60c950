// FRAME_CHIRPS saturation and SOLVES wrap, reached through the ports
`timescale 1ns/1ps

module iqme_counters_tb;

  localparam realtime CLK_PERIOD = 0.98;
  localparam realtime RING_PERIOD = 10.0;

  localparam logic [7:0] ADDR_CONTROL      = 8'h02;
  localparam logic [7:0] ADDR_MATRIX_ADDR  = 8'h05;
  localparam logic [7:0] ADDR_MATRIX_DATA  = 8'h06;
  localparam logic [7:0] ADDR_STATUS       = 8'h08;
  localparam logic [7:0] ADDR_FRAME_CHIRPS = 8'h09;
  localparam logic [7:0] ADDR_SOLVES       = 8'h0B;
  localparam logic [7:0] ADDR_STATE        = 8'h0D;

  localparam logic [31:0] DONE       = 32'h01;
  localparam logic [31:0] NO_MATRIX  = 32'h10;
  localparam logic [31:0] ZERO_CHAIN = 32'h40;

  localparam int STREAM_LIMIT_CYCLES = 20000;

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
    #3.3;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  int     errors = 0;
  longint cycle = 0;
  string  test_name = "";

  function automatic void fail(string message);
    errors++;
    $display("ERROR at clk cycle %0d: %s", cycle, message);
  endfunction

  // Tap streams

  int     next_address = 0;
  int     streams = 0;
  longint last_transfer = 0;

  always @(posedge clk) begin
    cycle++;
    if (rst_n && tap_valid === 1'b1 && tap_ready) begin
      if (int'(tap_addr) != next_address)
        fail($sformatf("tap address %0d, expected %0d", tap_addr, next_address));
      next_address = (next_address + 1) % 64;
      if (next_address == 0) begin
        streams++;
        last_transfer = cycle;
      end
    end
  end

  // Ring master

  task automatic ring_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                             output logic [31:0] value);
    logic [7:0] bytes [6];
    bytes = '{write ? 8'h40 : 8'h00, address, data[7:0], data[15:8], data[23:16], data[31:24]};
    value = '0;
    // each byte comes back on ring_out one ring_clk cycle after it goes in
    for (int i = 0; i <= 6; i++) begin
      @(negedge ring_clk);
      if (i >= 3)
        value[8 * (i - 3) +: 8] = ring_out_data;
      ring_in_valid = i < 6;
      ring_in_data = i < 6 ? bytes[i] : 8'h00;
    end
    @(negedge ring_clk);
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    ring_access(1'b1, address, data, unused);
  endtask

  task automatic check_register(input string name, input logic [7:0] address, input logic [31:0] expected);
    logic [31:0] value;
    ring_access(1'b0, address, 32'h0, value);
    if (value !== expected)
      fail($sformatf("%s reads %0d (%08h), expected %0d (%08h)", name, value, value, expected, expected));
    else
      $display("%s reads %0d at clk cycle %0d", name, value, cycle);
  endtask

  // Range FFT input

  // count back-to-back bursts of zero data, with a strobe at the last beat of the last one
  task automatic bursts(input int count, input bit strobe);
    for (int chirp = 0; chirp < count; chirp++) begin
      for (int beat = 0; beat < 1024; beat++) begin
        @(negedge clk);
        fft_valid = 1'b1;
        fft_chain = 3'(beat / 128);
        fft_bin = 9'(4 * (beat % 128));
        frame_strobe = strobe && chirp == count - 1 && beat == 1023;
      end
    end
    @(negedge clk);
    fft_valid = 1'b0;
    frame_strobe = 1'b0;
  endtask

  task automatic pulse_strobe();
    @(negedge clk);
    frame_strobe = 1'b1;
    @(negedge clk);
    frame_strobe = 1'b0;
  endtask

  task automatic wait_for_stream(input int count);
    longint deadline = cycle + STREAM_LIMIT_CYCLES;
    wait (streams >= count || cycle > deadline);
    if (streams < count)
      fail($sformatf("tap stream %0d never ended", count));
  endtask

  task automatic wait_ring(input int count);
    repeat (count) @(negedge ring_clk);
  endtask

  // Tests

  // Frames of 3, 65,535 and 65,537 chirps. MATRIX_LOAD stays set, so no frame
  // is solved and each one ends with its sweep, long before the next strobe.
  task automatic frame_chirps_test();
    int lengths [3] = '{3, 65535, 65537};
    int expected [3] = '{3, 65535, 65535};
    for (int frame = 0; frame < 3; frame++) begin
      bursts(lengths[frame], 1'b1);
      $display("frame of %0d chirps closed at clk cycle %0d", lengths[frame], cycle);
      wait_ring(300);
      check_register("FRAME_CHIRPS", ADDR_FRAME_CHIRPS, expected[frame]);
      check_register("STATE", ADDR_STATE, 32'h2);
    end
    check_register("STATUS", ADDR_STATUS, NO_MATRIX);
  endtask

  // One-chirp frames, each captured during the previous solve and closed by a
  // strobe in the cycle after the last tap transfer. Zero input keeps every
  // chain's taps, so the solves only count.
  //
  // A solve takes about 10,700 cycles, so 65,536 of them run for about half an
  // hour. After two solves from reset we therefore preload SOLVES to 65,530
  // inside the block, unless +from_reset is given, and count through the wrap
  // from there.
  task automatic solves_test();
    bit preload = !$test$plusargs("from_reset");
    int last = 65537;
    int expected = 0;

    ring_write(ADDR_CONTROL, 32'h1);
    ring_write(ADDR_MATRIX_ADDR, 32'h0);
    repeat (256)
      ring_write(ADDR_MATRIX_DATA, 32'h0);
    ring_write(ADDR_CONTROL, 32'h0);
    wait_ring(20);

    bursts(1, 1'b0);
    for (int number = 1; number <= last; number++) begin
      pulse_strobe();
      bursts(1, 1'b0);
      wait_for_stream(streams + 1);
      expected = (expected + 1) % 65536;
      if (number <= 2 || number >= last - 8 || number % 8192 == 0) begin
        wait_ring(16);
        check_register("SOLVES", ADDR_SOLVES, 32'(expected));
      end

      if (preload && number == 2) begin
        number = 65530;
        expected = 65530;
        dut.u_registers.solves = 16'(expected);
        $display("SOLVES preloaded to %0d at clk cycle %0d", expected, cycle);
        wait_ring(16);
        check_register("SOLVES", ADDR_SOLVES, 32'(expected));
      end
    end
    check_register("STATUS", ADDR_STATUS, DONE | ZERO_CHAIN);
  endtask

  // Main

  initial begin
    void'($value$plusargs("test=%s", test_name));

    repeat (6) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    // the ring sees the clk side out of reset after a status transfer
    wait_ring(30);

    case (test_name)
      "frame_chirps": frame_chirps_test();
      "solves":       solves_test();
      default:        fail({"unknown test ", test_name});
    endcase

    $display("%0d clk cycles, %0d tap streams", cycle, streams);
    if (errors == 0)
      $display("COUNTERS PASS: %s", test_name);
    else
      $display("COUNTERS FAIL: %s, %0d errors", test_name, errors);
    $finish;
  end

endmodule
