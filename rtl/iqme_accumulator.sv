// Subband accumulator. The lanes' results are summed per subband, and each
// closed subband updates its entry in the two sums macros by a read in one
// cycle and a write-back in the next, with the 40-bit adders between read data
// and write data. After a frame's last correlation the sweep normalizes every
// entry into its snapshot bits, and the solver reads snapshots in the cycles
// that updates and sweep leave idle.
module iqme_accumulator #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst,

  // lane results; the pair tag comes with the lane inputs
  input  logic [LANES-1:0][23:0] cross_re,
  input  logic [LANES-1:0][23:0] cross_im,
  input  logic [LANES-1:0][24:0] power,
  input  logic                   pair_valid,
  input  logic [10:0]            pair_index,
  input  logic                   first,
  output logic                   correlation_done,

  // frame-end sweep
  input  logic                   sweep_start,
  output logic                   sweep_done,

  // snapshot reads
  input  logic                   snap_req,
  input  logic [7:0]             snap_entry,
  output logic                   snap_grant,
  output logic                   snap_valid,
  output logic [71:0]            snap_data,

  // sums macros, one shared address
  output logic                   sums_ce,
  output logic                   sums_we,
  output logic [7:0]             sums_addr,
  output logic [127:0]           cross_wdata,
  input  logic [127:0]           cross_rdata,
  output logic [63:0]            power_wdata,
  input  logic [63:0]            power_rdata
);

  // A subband of eight pairs reaches at most 2^26 in magnitude on each cross
  // part and 2^27 in power.
  localparam int CROSS_BITS = 27;
  localparam int POWER_BITS = 28;
  localparam int LANE_LATENCY = 3;

  // pair tags, delayed to the lane results
  logic [LANE_LATENCY-1:0]       tag_valid;
  logic [LANE_LATENCY-1:0][10:0] tag_index;
  logic                         result_valid;
  logic [10:0]                  result_index;

  always_ff @(posedge clk) begin
    if (rst)
      tag_valid <= '0;
    else
      tag_valid <= {tag_valid[LANE_LATENCY-2:0], pair_valid};
    tag_index <= {tag_index[LANE_LATENCY-2:0], pair_index};
  end

  assign result_valid = tag_valid[LANE_LATENCY-1];
  assign result_index = tag_index[LANE_LATENCY-1];

  // Adder tree. Lanes whose pair lies past the subband boundary of this cycle
  // go to the second sum, which only three lanes can produce.
  logic [3:0]                  offset;
  logic signed [CROSS_BITS-1:0] sum_a_re;
  logic signed [CROSS_BITS-1:0] sum_a_im;
  logic        [POWER_BITS-1:0] sum_a_power;
  logic signed [CROSS_BITS-1:0] sum_b_re;
  logic signed [CROSS_BITS-1:0] sum_b_im;
  logic        [POWER_BITS-1:0] sum_b_power;

  assign offset = {1'b0, result_index[2:0]};

  always_comb begin
    sum_a_re    = '0;
    sum_a_im    = '0;
    sum_a_power = '0;
    sum_b_re    = '0;
    sum_b_im    = '0;
    sum_b_power = '0;
    for (int n = 0; n < LANES; n++) begin
      if (offset + 4'(n) < 4'd8) begin
        sum_a_re    = sum_a_re + CROSS_BITS'(signed'(cross_re[n]));
        sum_a_im    = sum_a_im + CROSS_BITS'(signed'(cross_im[n]));
        sum_a_power = sum_a_power + POWER_BITS'(power[n]);
      end else begin
        sum_b_re    = sum_b_re + CROSS_BITS'(signed'(cross_re[n]));
        sum_b_im    = sum_b_im + CROSS_BITS'(signed'(cross_im[n]));
        sum_b_power = sum_b_power + POWER_BITS'(power[n]);
      end
    end
  end

  logic                        tree_valid;
  logic                        tree_close;
  logic                        tree_split;
  logic                        tree_start;
  logic [7:0]                  tree_entry;
  logic signed [CROSS_BITS-1:0] tree_a_re;
  logic signed [CROSS_BITS-1:0] tree_a_im;
  logic        [POWER_BITS-1:0] tree_a_power;
  logic signed [CROSS_BITS-1:0] tree_b_re;
  logic signed [CROSS_BITS-1:0] tree_b_im;
  logic        [POWER_BITS-1:0] tree_b_power;

  always_ff @(posedge clk) begin
    if (rst) begin
      tree_valid <= 1'b0;
      tree_close <= 1'b0;
    end else begin
      tree_valid <= result_valid;
      tree_close <= result_valid && offset + 4'(LANES) > 4'd7;
    end
    tree_split   <= offset + 4'(LANES) > 4'd8;
    tree_start   <= result_index == 11'd0;
    tree_entry   <= result_index[10:3];
    tree_a_re    <= sum_a_re;
    tree_a_im    <= sum_a_im;
    tree_a_power <= sum_a_power;
    tree_b_re    <= sum_b_re;
    tree_b_im    <= sum_b_im;
    tree_b_power <= sum_b_power;
  end

  // subband combine
  logic signed [CROSS_BITS-1:0] open_re;
  logic signed [CROSS_BITS-1:0] open_im;
  logic        [POWER_BITS-1:0] open_power;
  logic signed [CROSS_BITS-1:0] total_re;
  logic signed [CROSS_BITS-1:0] total_im;
  logic        [POWER_BITS-1:0] total_power;

  assign total_re    = (tree_start ? '0 : open_re) + tree_a_re;
  assign total_im    = (tree_start ? '0 : open_im) + tree_a_im;
  assign total_power = (tree_start ? '0 : open_power) + tree_a_power;

  always_ff @(posedge clk) begin
    if (tree_valid) begin
      if (!tree_close) begin
        open_re    <= total_re;
        open_im    <= total_im;
        open_power <= total_power;
      end else if (tree_split) begin
        open_re    <= tree_b_re;
        open_im    <= tree_b_im;
        open_power <= tree_b_power;
      end else begin
        open_re    <= '0;
        open_im    <= '0;
        open_power <= '0;
      end
    end
  end

  // sweep sequence
  logic       sweep_active;
  logic       sweep_phase;
  logic [8:0] sweep_read_entry;
  logic [7:0] sweep_write_entry;
  logic       sweep_read;
  logic       sweep_rdata;
  logic       sweep_convert;

  assign sweep_read = sweep_active && !sweep_phase && !sweep_read_entry[8];

  // port arbitration
  logic update;
  logic port_update_read;
  logic port_update_write;
  logic port_sweep_read;
  logic port_sweep_write;
  logic port_snap_read;

  assign update           = tree_valid && tree_close;
  assign snap_grant       = snap_req && !update && !port_update_read && !sweep_active && !sweep_convert;
  assign correlation_done = port_update_write && sums_addr == 8'd255;
  assign sweep_done       = port_sweep_write && sums_addr == 8'd255;

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_active <= 1'b0;
    end else if (sweep_start) begin
      sweep_active <= 1'b1;
    end else if (sweep_convert && sweep_write_entry == 8'd255) begin
      sweep_active <= 1'b0;
    end
    sweep_phase <= sweep_start ? 1'b0 : !sweep_phase;
    if (sweep_start)
      sweep_read_entry <= '0;
    else if (sweep_read)
      sweep_read_entry <= sweep_read_entry + 9'd1;
    if (sweep_start)
      sweep_write_entry <= '0;
    else if (sweep_convert)
      sweep_write_entry <= sweep_write_entry + 8'd1;
  end

  // port registers
  logic                 overwrite;
  logic [39:0]          delta_re;
  logic [39:0]          delta_im;
  logic [39:0]          delta_power;
  logic [23:0]          mantissa_re;
  logic [23:0]          mantissa_im;
  logic [23:0]          mantissa_power;

  always_ff @(posedge clk) begin
    if (rst) begin
      sums_ce           <= 1'b0;
      sums_we           <= 1'b0;
      port_update_read  <= 1'b0;
      port_update_write <= 1'b0;
      port_sweep_read   <= 1'b0;
      port_sweep_write  <= 1'b0;
      port_snap_read    <= 1'b0;
      sweep_rdata       <= 1'b0;
      sweep_convert     <= 1'b0;
      snap_valid        <= 1'b0;
    end else begin
      sums_ce           <= update || port_update_read || sweep_convert || sweep_read || snap_grant;
      sums_we           <= !update && (port_update_read || sweep_convert);
      port_update_read  <= update;
      port_update_write <= !update && port_update_read;
      port_sweep_write  <= !update && !port_update_read && sweep_convert;
      port_sweep_read   <= !update && !port_update_read && !sweep_convert && sweep_read;
      port_snap_read    <= snap_grant;
      sweep_rdata       <= port_sweep_read;
      sweep_convert     <= sweep_rdata;
      snap_valid        <= port_snap_read;
    end
  end

  always_ff @(posedge clk) begin
    if (update) begin
      sums_addr <= tree_entry;
      overwrite <= first;
    end else if (port_update_read) begin
      sums_addr <= sums_addr;
    end else if (sweep_convert) begin
      sums_addr <= sweep_write_entry;
      overwrite <= 1'b1;
    end else if (sweep_read) begin
      sums_addr <= sweep_read_entry[7:0];
    end else if (snap_grant) begin
      sums_addr <= snap_entry;
    end
  end

  // Update deltas are loaded with the read; for the sweep the same registers
  // hold the sums as read until their write-back, so the sweep write goes
  // through the overwrite select and not through another mux on the adders.
  always_ff @(posedge clk) begin
    if (update) begin
      delta_re    <= 40'(total_re);
      delta_im    <= 40'(total_im);
      delta_power <= 40'(total_power);
    end else if (sweep_rdata) begin
      delta_re    <= cross_rdata[39:0];
      delta_im    <= cross_rdata[79:40];
      delta_power <= power_rdata[39:0];
    end
  end

  // Normalization. With z leading zeros in the power sum, every sum is
  // shifted left by z - 1 and bits 39:16 are kept; working on 41 bits turns
  // the shift into z, so z = 0 becomes a right shift by one.
  logic [5:0]  leading_zeros;
  logic [40:0] shifted_re;
  logic [40:0] shifted_im;
  logic [40:0] shifted_power;

  always_comb begin
    leading_zeros = 6'd40;
    for (int bit_index = 0; bit_index < 40; bit_index++) begin
      if (delta_power[bit_index])
        leading_zeros = 6'(39 - bit_index);
    end
  end

  assign shifted_re    = {delta_re[39], delta_re} << leading_zeros;
  assign shifted_im    = {delta_im[39], delta_im} << leading_zeros;
  assign shifted_power = {1'b0, delta_power} << leading_zeros;

  always_ff @(posedge clk) begin
    if (sweep_convert) begin
      if (leading_zeros == 6'd40) begin
        mantissa_re    <= '0;
        mantissa_im    <= '0;
        mantissa_power <= '0;
      end else begin
        mantissa_re    <= shifted_re[40:17];
        mantissa_im    <= shifted_im[40:17];
        mantissa_power <= shifted_power[40:17];
      end
    end
  end

  // Write data. The adders are the only logic between read data and write
  // data; the first chirp of a frame and the sweep bypass them.
  logic [39:0] added_re;
  logic [39:0] added_im;
  logic [39:0] added_power;

  iqme_prefix_adder #(
    .WIDTH (40)
  ) u_add_re (
    .a   (cross_rdata[39:0]),
    .b   (delta_re),
    .sum (added_re)
  );

  iqme_prefix_adder #(
    .WIDTH (40)
  ) u_add_im (
    .a   (cross_rdata[79:40]),
    .b   (delta_im),
    .sum (added_im)
  );

  iqme_prefix_adder #(
    .WIDTH (40)
  ) u_add_power (
    .a   (power_rdata[39:0]),
    .b   (delta_power),
    .sum (added_power)
  );

  assign cross_wdata[39:0]    = overwrite ? delta_re : added_re;
  assign cross_wdata[79:40]   = overwrite ? delta_im : added_im;
  assign cross_wdata[127:80]  = port_sweep_write ? {mantissa_im, mantissa_re} : cross_rdata[127:80];
  assign power_wdata[39:0]    = overwrite ? delta_power : added_power;
  assign power_wdata[63:40]   = port_sweep_write ? mantissa_power : power_rdata[63:40];

  // snapshot read data, {cross real, cross imaginary, power}
  assign snap_data = {cross_rdata[103:80], cross_rdata[127:104], power_rdata[63:40]};

  // every update read is followed by its write-back
  assert property (@(posedge clk) disable iff (rst) !$past(port_update_read) || port_update_write);

  // updates never meet the sweep
  assert property (@(posedge clk) disable iff (rst) !(update && (sweep_active || sweep_convert)));

  // sweep reads and writes alternate
  assert property (@(posedge clk) disable iff (rst) !(sweep_read && sweep_convert));

endmodule
