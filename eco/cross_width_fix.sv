// Netlist patch of functional ECO 1, mapped to cells by make fix-netlist.
// The synthesized adder tree sign-extends each lane's imaginary part from
// bit 23, so a lane at +2^23 (code 0x800000) adds 2^24 too little: bits 26
// to 24 of each subband sum take that correction. The 40-bit load of the
// delta register sign-extends the subband sum from bit 26, so at +2^26 its
// upper bits are cleared. That test works on the registered addends without
// carry propagation, so it is ready long before the sum. The flops have only
// an inverted output, so register values come in inverted.
module iqme_cross_width_patch (
  input  logic [23:0] lane0_n,     // QN of u_lane[0].cross_im
  input  logic [23:0] lane1_n,
  input  logic [23:0] lane2_n,
  input  logic [2:0]  offset_n,    // QN of u_accumulator.result_index[2:0]
  input  logic [2:0]  sum_a,       // D of u_accumulator.tree_a_im[26:24] as synthesized
  input  logic [2:0]  sum_b,       // D of u_accumulator.tree_b_im[26:24] as synthesized
  input  logic [26:0] open_n,      // QN of u_accumulator.open_im
  input  logic [26:0] tree_n,      // QN of u_accumulator.tree_a_im
  input  logic        start_n,     // QN of u_accumulator.tree_start
  input  logic        valid_n,     // QN of u_accumulator.tree_valid
  input  logic        close_n,     // QN of u_accumulator.tree_close
  input  logic [12:0] delta_next,  // D of u_accumulator.delta_im[39:27] as synthesized
  output logic [2:0]  fixed_a,     // new D of u_accumulator.tree_a_im[26:24]
  output logic [2:0]  fixed_b,     // new D of u_accumulator.tree_b_im[26:24]
  output logic [12:0] delta_fixed  // new D of u_accumulator.delta_im[39:27]
);

  logic [2:0] lane_limit;
  logic [1:0] step_a;
  logic [1:0] step_b;
  logic       clear;

  iqme_fix_lane_limit u_lane_limit_0 (.value_n (lane0_n), .limit (lane_limit[0]));
  iqme_fix_lane_limit u_lane_limit_1 (.value_n (lane1_n), .limit (lane_limit[1]));
  iqme_fix_lane_limit u_lane_limit_2 (.value_n (lane2_n), .limit (lane_limit[2]));

  iqme_fix_step u_step (
    .lane_limit (lane_limit),
    .offset_n   (offset_n),
    .step_a     (step_a),
    .step_b     (step_b)
  );

  // The sums arrive late and the steps early, so the final adds are mapped apart
  iqme_fix_add u_add_a (.sum (sum_a), .step (step_a), .fixed (fixed_a));
  iqme_fix_add u_add_b (.sum (sum_b), .step (step_b), .fixed (fixed_b));

  iqme_fix_total_limit u_total_limit (
    .open_n  (open_n),
    .tree_n  (tree_n),
    .start_n (start_n),
    .valid_n (valid_n),
    .close_n (close_n),
    .clear   (clear)
  );

  iqme_fix_clear u_clear (.next (delta_next), .clear (clear), .fixed (delta_fixed));

endmodule

module iqme_fix_lane_limit (
  input  logic [23:0] value_n,
  output logic        limit
);

  assign limit = ~value_n[23] && value_n[22:0] == '1;

endmodule

module iqme_fix_step (
  input  logic [2:0] lane_limit,
  input  logic [2:0] offset_n,
  output logic [1:0] step_a,
  output logic [1:0] step_b
);

  logic [2:0] offset;

  assign offset = ~offset_n;

  // Lane n joins the first sum while offset + n < 8
  assign step_a = 2'(lane_limit[0]) + (offset != 3'd7 ? 2'(lane_limit[1]) : 2'd0) + (offset < 3'd6 ? 2'(lane_limit[2]) : 2'd0);
  assign step_b = (offset == 3'd7 ? 2'(lane_limit[1]) : 2'd0) + (offset >= 3'd6 ? 2'(lane_limit[2]) : 2'd0);

endmodule

module iqme_fix_add (
  input  logic [2:0] sum,
  input  logic [1:0] step,
  output logic [2:0] fixed
);

  // At most three lanes are at the limit, so the step fits in two bits
  assign fixed = sum + {1'b0, step};

endmodule

module iqme_fix_total_limit (
  input  logic [26:0] open_n,
  input  logic [26:0] tree_n,
  input  logic        start_n,
  input  logic        valid_n,
  input  logic        close_n,
  output logic        clear
);

  logic [26:0] open;
  logic [26:0] tree;
  logic [26:0] carry;
  logic [26:0] match;

  assign open = start_n ? ~open_n : '0;
  assign tree = ~tree_n;

  // open + tree == 2^26 exactly when every bit's sum agrees with the carry
  // that the constant needs from the bit below
  assign carry = {open[25:0] | tree[25:0], 1'b0};
  assign match = (open ^ tree ^ 27'h4000000) ~^ carry;
  assign clear = ~valid_n && ~close_n && &match;

endmodule

module iqme_fix_clear (
  input  logic [12:0] next,
  input  logic        clear,
  output logic [12:0] fixed
);

  assign fixed = clear ? '0 : next;

endmodule
