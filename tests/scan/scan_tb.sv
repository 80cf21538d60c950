// Scan shift testbench for the stitched iqme netlist
`timescale 1ns / 1ps

module scan_tb;

  `include "chains.svh"

  localparam int CHAINS = 16;
  localparam int RING_CHAIN = 15;
  localparam int PERIOD = 10;
  localparam int RING_PHASE = 3;

  // Every chain shifts long enough that each of its flops holds both values
  // and more than a whole chain's worth of the pattern comes out.
  function automatic int longest();
    int result = 0;
    for (int i = 0; i < CHAINS; i++)
      if (CHAIN_LENGTH[i] > result)
        result = CHAIN_LENGTH[i];
    return result;
  endfunction
  localparam int SHIFTS = 2 * longest() + 32;

  logic clk = 0;
  logic ring_clk = 0;
  logic [15:0] scan_in;
  wire  [15:0] scan_out;

  // Functional ports held quiet, both resets released
  wire        tap_valid;
  wire [27:0] tap_data;
  wire [5:0]  tap_addr;
  wire        irq;
  wire [7:0]  ring_out_data;
  wire        ring_out_valid;

  iqme dut (
    .clk(clk),
    .rst_n(1'b1),
    .fft_valid(1'b0),
    .fft_data(128'd0),
    .fft_chain(3'd0),
    .fft_bin(9'd0),
    .tap_valid(tap_valid),
    .tap_ready(1'b0),
    .tap_data(tap_data),
    .tap_addr(tap_addr),
    .frame_strobe(1'b0),
    .irq(irq),
    .ring_clk(ring_clk),
    .ring_rst_n(1'b1),
    .ring_in_data(8'd0),
    .ring_in_valid(1'b0),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Pattern per chain from a xorshift generator with its own seed
  bit pattern [CHAINS][SHIFTS + 1];
  int checked [CHAINS];
  int misses [CHAINS];
  int shifts_done [2];

  initial begin
    logic [31:0] state;
    for (int i = 0; i < CHAINS; i++) begin
      state = 32'h9e3779b9 ^ (32'h01000193 * (i + 1));
      for (int n = 0; n <= SHIFTS; n++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[i][n] = state[7];
      end
      scan_in[i] = pattern[i][0];
      checked[i] = 0;
      misses[i] = 0;
    end
    shifts_done = '{0, 0};
  end

  // After the n-th rising edge the last flop of a chain of length L holds
  // the bit that went in at edge n - L, inverted where the chain inverts.
  task automatic shift_step(input int chain, input int n);
    logic expected;
    if (n >= CHAIN_LENGTH[chain]) begin
      expected = pattern[chain][n - CHAIN_LENGTH[chain]] ^ CHAIN_INVERTS[chain];
      checked[chain]++;
      if (scan_out[chain] !== expected) begin
        if (misses[chain] < 5)
          $display("chain %0d shift %0d: scan_out %b, expected %b", chain, n, scan_out[chain], expected);
        misses[chain]++;
      end
    end
    scan_in[chain] = pattern[chain][n];
  endtask

  // Sample and drive on the falling edge, half a period from the active edge
  always begin
    #(PERIOD / 2) clk = ~clk;
  end

  initial begin
    #RING_PHASE;
    forever #(PERIOD / 2) ring_clk = ~ring_clk;
  end

  always @(negedge clk) begin
    if (shifts_done[0] < SHIFTS) begin
      shifts_done[0]++;
      for (int i = 0; i < RING_CHAIN; i++)
        shift_step(i, shifts_done[0]);
    end
  end

  always @(negedge ring_clk) begin
    if (shifts_done[1] < SHIFTS) begin
      shifts_done[1]++;
      shift_step(RING_CHAIN, shifts_done[1]);
    end
  end

  // Verdict once both clocks have shifted
  initial begin
    int failed;
    string clock;
    string verdict;
    failed = 0;
    wait (shifts_done[0] == SHIFTS && shifts_done[1] == SHIFTS);
    #1;
    for (int i = 0; i < CHAINS; i++) begin
      clock = (i == RING_CHAIN) ? "ring_clk" : "clk";
      verdict = (misses[i] == 0 && checked[i] == SHIFTS - CHAIN_LENGTH[i] + 1) ? "PASS" : "FAIL";
      if (verdict == "FAIL")
        failed++;
      $display("chain %2d  %-8s  %4d flops  %-8s  %4d bits checked  %4d wrong  %s", i, clock,
               CHAIN_LENGTH[i], CHAIN_INVERTS[i] ? "inverted" : "true", checked[i], misses[i], verdict);
    end
    if (failed == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    $finish;
  end

endmodule
