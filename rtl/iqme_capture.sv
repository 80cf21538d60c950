// Capture writer. Every beat is registered at the port and checked against
// the burst order (chain 0 to 7, bins ascending). A beat in order goes to the
// write register of the bank being filled, and a beat out of order drops the
// chirp in progress. The chirp is complete, and the banks swap, only on the
// beat of chain 7, bin 508.
module iqme_capture (
  input  logic                 clk,
  input  logic                 rst,

  // range FFT port
  input  logic                 fft_valid,
  input  logic [127:0]         fft_data,
  input  logic [2:0]           fft_chain,
  input  logic [8:0]           fft_bin,

  // profile writes, macros a0 a1 b0 b1 c0 c1 d0 d1
  output logic [7:0]           write_ce,
  output logic [1:0][7:0]      write_addr,
  output logic [1:0][127:0]    write_data,
  output logic                 read_bank,

  // chirp events
  output logic                 chirp_complete,
  output logic                 chirp_dropped,
  output logic                 chirp_active,
  output logic                 beat_error
);

  // port register
  logic         beat_valid;
  logic [127:0] beat_data;
  logic [2:0]   beat_chain;
  logic [8:0]   beat_bin;

  always_ff @(posedge clk) begin
    if (rst)
      beat_valid <= 1'b0;
    else
      beat_valid <= fft_valid;
    beat_data  <= fft_data;
    beat_chain <= fft_chain;
    beat_bin   <= fft_bin;
  end

  // burst order
  logic [9:0] expected;     // {chain, word} of the next beat, 0 between chirps
  logic       write_bank;
  logic       in_order;
  logic       restart;
  logic       accept;
  logic       last_beat;

  assign in_order     = beat_valid && beat_bin[1:0] == 2'b00 && {beat_chain, beat_bin[8:2]} == expected;
  assign restart      = beat_valid && !in_order && beat_chain == 3'd0 && beat_bin == 9'd0;
  assign accept       = in_order || restart;
  assign last_beat    = in_order && expected == 10'd1023;
  assign chirp_active = expected != 10'd0;
  assign read_bank    = !write_bank;

  always_ff @(posedge clk) begin
    if (rst) begin
      expected       <= '0;
      write_bank     <= 1'b0;
      chirp_complete <= 1'b0;
      chirp_dropped  <= 1'b0;
      beat_error     <= 1'b0;
    end else begin
      if (accept)
        expected <= {beat_chain, beat_bin[8:2]} + 10'd1;
      else if (beat_valid)
        expected <= '0;
      if (last_beat)
        write_bank <= !write_bank;
      chirp_complete <= last_beat;
      chirp_dropped  <= beat_valid && !in_order && chirp_active;
      beat_error     <= beat_valid && !in_order;
    end
  end

  // write registers, one in each spine
  always_ff @(posedge clk) begin
    if (rst)
      write_ce <= '0;
    else if (accept)
      write_ce <= 8'd1 << {write_bank, beat_bin[8], beat_chain[2]};
    else
      write_ce <= '0;
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      write_addr[write_bank] <= {beat_chain[1:0], beat_bin[7:2]};
      write_data[write_bank] <= beat_data;
    end
  end

endmodule
