// Mirror-order read sequencer (corner turn). For each chirp it reads one low
// word and one mirror word of the read bank per read cycle, each chain's low
// half ascending and its mirror half descending. The mirror word is realigned
// so that every bin meets the low bin that it images, and with three lanes a
// gearbox spreads the four pairs of each read over the lanes.
module iqme_sequencer #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   start,
  input  logic                   bank,
  input  logic                   first,

  // profile reads, macros a0 a1 b0 b1 c0 c1 d0 d1
  output logic [7:0]             read_ce,
  output logic [7:0]             low_addr,
  output logic [7:0]             mirror_addr,
  input  logic [7:0][127:0]      rdata,

  // lane inputs
  output logic [LANES-1:0][31:0] lane_low,
  output logic [LANES-1:0][31:0] lane_mirror,
  output logic [LANES-1:0]       lane_zero,
  output logic                   pair_valid,
  output logic [10:0]            pair_index,   // pair q of lane 0
  output logic                   pair_first
);

  // read issue
  logic       reading;
  logic [8:0] read_word;     // {chain, low word} of the next read
  logic [1:0] read_phase;
  logic       read_bank;
  logic       issue;
  logic [8:0] issue_word;
  logic       issue_bank;

  // With three lanes every fourth cycle issues no read, so the gearbox never
  // holds more than three pairs and never runs dry.
  assign issue      = start || (reading && (LANES == 4 || read_phase != 2'd3));
  assign issue_word = start ? 9'd0 : read_word;
  assign issue_bank = start ? bank : read_bank;

  always_ff @(posedge clk) begin
    if (rst)
      reading <= 1'b0;
    else if (issue)
      reading <= issue_word != 9'd511;
  end

  always_ff @(posedge clk) begin
    if (start) begin
      read_bank  <= bank;
      pair_first <= first;
    end
    read_phase <= start ? 2'd1 : read_phase + 2'd1;
    if (issue)
      read_word <= issue_word + 9'd1;
  end

  // read command, low and mirror macro of one chain group
  always_ff @(posedge clk) begin
    if (rst)
      read_ce <= '0;
    else if (issue)
      read_ce <= (8'b0000_0101) << {issue_bank, 1'b0, issue_word[8]};
    else
      read_ce <= '0;
    low_addr    <= {issue_word[7:6], issue_word[5:0]};
    mirror_addr <= {issue_word[7:6], ~issue_word[5:0]};
  end

  // read pipeline tags
  logic       command_valid;
  logic       command_group;
  logic       fetch_valid;
  logic       fetch_group;
  logic       word_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      command_valid <= 1'b0;
      fetch_valid   <= 1'b0;
      word_valid    <= 1'b0;
    end else begin
      command_valid <= issue;
      fetch_valid   <= command_valid;
      word_valid    <= fetch_valid;
    end
    command_group <= issue_word[8];
    fetch_group   <= command_group;
  end

  // spine read registers, bottom or top macro of each bank
  logic [1:0][127:0] spine_low;
  logic [1:0][127:0] spine_mirror;

  always_ff @(posedge clk) begin
    spine_low[0]    <= fetch_group ? rdata[1] : rdata[0];
    spine_mirror[0] <= fetch_group ? rdata[3] : rdata[2];
    spine_low[1]    <= fetch_group ? rdata[5] : rdata[4];
    spine_mirror[1] <= fetch_group ? rdata[7] : rdata[6];
  end

  // Mirror realignment. Low word w holds bins 4w to 4w + 3, whose mirrors are
  // bin 0 of the mirror word read in the previous cycle and bins 3, 2 and 1 of
  // the current one. For w = 0 the previous word belongs to another chain, but
  // that pair is pair 0, which the lane forces to zero.
  logic [127:0]     low_word;
  logic [127:0]     mirror_word;
  logic [31:0]      previous_bin;
  logic [3:0][31:0] pair_low;
  logic [3:0][31:0] pair_mirror;

  assign low_word    = spine_low[read_bank];
  assign mirror_word = spine_mirror[read_bank];

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      pair_low[j]    = low_word[32*j +: 32];
      pair_mirror[j] = j == 0 ? previous_bin : mirror_word[32*(4-j) +: 32];
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid)
      previous_bin <= mirror_word[31:0];
  end

  // gearbox
  logic                   out_valid;
  logic [10:0]            out_index;
  logic [LANES-1:0][31:0] out_low;
  logic [LANES-1:0][31:0] out_mirror;

  if (LANES == 4) begin : g_direct

    logic [8:0] word_count;

    always_ff @(posedge clk) begin
      if (rst)
        word_count <= '0;
      else if (word_valid)
        word_count <= word_count + 9'd1;
    end

    assign out_valid  = word_valid;
    assign out_index  = {word_count, 2'b00};
    assign out_low    = pair_low;
    assign out_mirror = pair_mirror;

  end else begin : g_gearbox

    // The pairs left over from earlier words come first. Reads arrive in
    // three cycles out of four, so after the first word the lanes are fed
    // in every cycle until the chirp's last pair.
    logic [1:0]             held;
    logic [LANES-1:0][31:0] held_low;
    logic [LANES-1:0][31:0] held_mirror;
    logic                   streaming;
    logic [10:0]            stream_index;
    logic                   last_cycle;

    assign out_valid  = word_valid || streaming;
    assign out_index  = stream_index;
    assign last_cycle = out_valid && 12'(stream_index) + 12'(LANES) >= 12'd2048;

    always_comb begin
      for (int n = 0; n < LANES; n++) begin
        out_low[n]    = held_low[n];
        out_mirror[n] = held_mirror[n];
        for (int h = 0; h < LANES; h++) begin
          if (h <= n && held == 2'(h)) begin
            out_low[n]    = pair_low[n-h];
            out_mirror[n] = pair_mirror[n-h];
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        held         <= '0;
        streaming    <= 1'b0;
        stream_index <= '0;
      end else if (last_cycle) begin
        held         <= '0;
        streaming    <= 1'b0;
        stream_index <= '0;
      end else if (out_valid) begin
        held         <= held + (word_valid ? 2'(4 - LANES) : 2'(-LANES));
        streaming    <= 1'b1;
        stream_index <= stream_index + 11'(LANES);
      end
    end

    // leftover pairs of the arriving word
    always_ff @(posedge clk) begin
      if (word_valid) begin
        for (int k = 0; k < LANES; k++) begin
          for (int h = 0; h < LANES; h++) begin
            if (held == 2'(h) && k <= h && LANES + k - h < 4) begin
              held_low[k]    <= pair_low[LANES+k-h];
              held_mirror[k] <= pair_mirror[LANES+k-h];
            end
          end
        end
      end
    end

  end

  // lane input registers; pair 0 of every chain and pairs past the chirp are zeroed
  logic [11:0]      lane_pair;
  logic [LANES-1:0] out_zero;

  always_comb begin
    for (int n = 0; n < LANES; n++) begin
      lane_pair   = {1'b0, out_index} + 12'(n);
      out_zero[n] = lane_pair[7:0] == 8'd0 || lane_pair[11];
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      pair_valid <= 1'b0;
    else
      pair_valid <= out_valid;
    pair_index  <= out_index;
    lane_low    <= out_low;
    lane_mirror <= out_mirror;
    lane_zero   <= out_zero;
  end

endmodule
