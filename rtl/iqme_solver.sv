// The solver turns each subband's snapshot into a coefficient w = C / P,
// projects a chain's 32 coefficients through the matrix onto eight taps, and
// blends them into the previous taps, which it finally streams out. All
// products share one pipelined multiplier. A 38-cycle period issues the six
// products of one subband's coefficient between the 32 projection products
// of the subband before, so the multiplier works in every cycle as long as
// snapshots arrive in time.
module iqme_solver (
  input  logic        clk,
  input  logic        rst,

  input  logic        solve_start,
  input  logic [8:0]  step,
  output logic        solve_done,
  output logic [7:0]  zero_chains,
  output logic        zero_chain_event,

  output logic        snap_req,
  output logic [7:0]  snap_entry,
  input  logic        snap_grant,
  input  logic        snap_valid,
  input  logic [71:0] snap_data,

  input  logic        matrix_write,
  input  logic [7:0]  matrix_write_addr,
  input  logic [31:0] matrix_write_data,

  output logic        matrix_ce,
  output logic        matrix_we,
  output logic [7:0]  matrix_addr,
  output logic [31:0] matrix_wdata,
  input  logic [31:0] matrix_rdata,

  output logic        taps_ce,
  output logic        taps_we,
  output logic [5:0]  taps_addr,
  output logic [27:0] taps_wdata,
  input  logic [27:0] taps_rdata,

  output logic        tap_valid,
  output logic [27:0] tap_data,
  output logic [5:0]  tap_addr,
  input  logic        tap_ready
);

  localparam int PREFETCH_DEPTH = 8;
  localparam int LAST_PERIOD = 256;
  localparam logic [5:0] PERIOD_END = 6'd37;
  localparam logic [5:0] BLEND_END = 6'd19;
  localparam logic [5:0] LAST_BLEND_END = 6'd24;

  // Reciprocal seeds
  // Each entry is a constant of the loop, so the function folds into a
  // 128-entry table of 17 bits.
  function automatic logic [16:0] seed(input logic [6:0] index);
    seed = 17'd0;
    for (int i = 0; i < 128; i++)
      if (index == 7'(i))
        seed = 17'((2 ** 26 + 257 + 2 * i) / (514 + 4 * i));
  endfunction

  function automatic logic signed [13:0] sat14(input logic signed [21:0] value);
    if (value > 22'sd8191)
      return 14'sd8191;
    else if (value < -22'sd8192)
      return -14'sd8192;
    else
      return value[13:0];
  endfunction

  typedef enum logic [1:0] {
    CLEARING,
    IDLE,
    SOLVING,
    STREAMING
  } state_t;

  state_t state;

  // Sequencing
  logic [8:0]  period;
  logic [5:0]  offset;
  logic        blending;
  logic [4:0]  projection_index;
  logic [8:0]  step_value;
  logic        has_coefficient;
  logic        has_projection;
  logic        coefficient_slot;
  logic        coefficient_period;
  logic        stall;
  logic        advance;
  logic        period_end;
  logic        projection_issue;
  logic        blend_issue;
  logic        blend_read;
  logic [7:0]  projection_global;
  logic [4:0]  projection_subband;
  logic [2:0]  blend_chain;
  logic        last_blend;

  // Snapshot prefetch
  // The shift registers of this module are packed. As unpacked arrays,
  // synthesis merged two entries into one register name, and the netlist no
  // longer matched the RTL register by register.
  logic [PREFETCH_DEPTH-1:0][71:0] prefetch;
  logic [3:0]  prefetch_count;
  logic [1:0]  in_flight;
  logic [8:0]  request_count;
  logic        pop;
  logic [23:0] power;
  logic [23:0] cross_real;
  logic [23:0] cross_imaginary;
  logic        power_zero;

  // Multiplier
  logic signed [24:0] multiplicand;
  logic signed [18:0] multiplier;
  logic signed [43:0] product;

  // Coefficient
  logic signed [18:0] reciprocal;
  logic signed [18:0] reciprocal_from_product;
  logic signed [18:0] newton_error;
  logic signed [18:0] weight_real;
  logic signed [18:0] weight_imaginary;
  logic signed [18:0] next_weight_real;
  logic signed [18:0] next_weight_imaginary;

  // Matrix elements
  logic        prefetch_read;
  logic [7:0]  prefetch_address;
  logic        matrix_read_done;
  logic [31:0] element_next;
  logic signed [15:0] element_real;
  logic signed [15:0] element_imaginary;
  logic signed [16:0] element_negated;

  // Accumulators, a ring of Ar0, Ai0, Ar1, ... with the one in use at the head
  logic [15:0][39:0]  accumulator;
  logic signed [39:0] head_sum;
  logic        rotate;

  // Tags travel beside the multiplier and describe the product at its output
  logic [2:0]  tag_project;
  logic [2:0]  tag_first;
  logic [2:0]  tag_rotate;
  logic [2:0]  tag_blend;
  logic [2:0]  tag_imaginary;
  logic [2:0]  tag_write;
  logic [2:0][13:0] tag_old;
  logic [2:0][5:0]  tag_address;
  logic        issue_project;
  logic        issue_first;
  logic        issue_rotate;
  logic [13:0] issue_old;

  // Blend
  logic [27:0] old_tap;
  logic signed [13:0] blend_projected;
  logic signed [13:0] blend_old;
  logic signed [13:0] blend_new;
  logic signed [13:0] new_real;
  logic        blend_write;

  // Taps memory and stream
  logic [5:0]  clear_address;
  logic        taps_read_done;
  logic [6:0]  stream_count;
  logic        stream_read;
  logic        tap_transfer;

  // Period control
  assign has_coefficient    = period != 9'(LAST_PERIOD);
  assign has_projection     = period != 9'd0;
  assign projection_global  = 8'(period - 9'd1);
  assign projection_subband = projection_global[4:0];
  assign blend_chain        = projection_global[7:5];
  assign last_blend         = !has_coefficient;

  always_comb begin
    case (offset)
      6'd0, 6'd3, 6'd6, 6'd9, 6'd12, 6'd13: coefficient_slot = 1'b1;
      default:                                coefficient_slot = 1'b0;
    endcase
  end

  assign coefficient_period = state == SOLVING && !blending && has_coefficient;
  assign stall      = coefficient_period && offset == 6'd0 && prefetch_count == 4'd0;
  assign advance    = state == SOLVING && !blending && !stall;
  assign period_end = advance && offset == PERIOD_END;

  assign projection_issue = advance && !coefficient_slot && has_projection;
  assign blend_issue      = state == SOLVING && blending && offset >= 6'd4 && offset <= BLEND_END;

  always_ff @(posedge clk) begin
    if (rst) begin
      state    <= CLEARING;
      blending <= 1'b0;
    end else begin
      case (state)
        CLEARING:
          if (clear_address == 6'd63)
            state <= IDLE;
        IDLE:
          if (solve_start)
            state <= SOLVING;
        SOLVING:
          if (period_end && has_projection && projection_subband == 5'd31)
            blending <= 1'b1;
          else if (blending && offset == BLEND_END && !last_blend)
            blending <= 1'b0;
          else if (blending && offset == LAST_BLEND_END) begin
            state    <= STREAMING;
            blending <= 1'b0;
          end
        STREAMING:
          if (tap_transfer && tap_addr == 6'd63)
            state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      period           <= 9'd0;
      offset           <= 6'd0;
      projection_index <= 5'd0;
    end else if (period_end) begin
      offset           <= 6'd0;
      projection_index <= 5'd0;
      if (!(has_projection && projection_subband == 5'd31))
        period <= period + 9'd1;
    end else if (blending && offset == BLEND_END && !last_blend) begin
      offset <= 6'd0;
      period <= period + 9'd1;
    end else if (advance || (state == SOLVING && blending)) begin
      offset <= offset + 6'd1;
      if (advance && !coefficient_slot)
        projection_index <= projection_index + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE && solve_start)
      step_value <= step;
  end

  // Snapshot requests
  // Entries are requested in order while the prefetch has room for them,
  // counting the ones granted but not yet returned.
  assign snap_req   = state == SOLVING && !request_count[8] && 4'(prefetch_count + 4'(in_flight)) < 4'(PREFETCH_DEPTH);
  assign snap_entry = request_count[7:0];

  always_ff @(posedge clk) begin
    if (rst || state == IDLE)
      request_count <= 9'd0;
    else if (snap_req && snap_grant)
      request_count <= request_count + 9'd1;
  end

  always_ff @(posedge clk) begin
    if (rst)
      in_flight <= 2'd0;
    else
      in_flight <= in_flight + 2'(snap_req && snap_grant) - 2'(snap_valid);
  end

  // Snapshot prefetch, head at entry 0
  assign pop = coefficient_period && offset == 6'd16;

  always_ff @(posedge clk) begin
    if (rst)
      prefetch_count <= 4'd0;
    else
      prefetch_count <= prefetch_count + 4'(snap_valid) - 4'(pop);
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < PREFETCH_DEPTH; i++) begin
      if (pop) begin
        if (snap_valid && 4'(i) == prefetch_count - 4'd1)
          prefetch[i] <= snap_data;
        else if (i < PREFETCH_DEPTH - 1)
          prefetch[i] <= prefetch[i + 1];
      end else if (snap_valid && 4'(i) == prefetch_count) begin
        prefetch[i] <= snap_data;
      end
    end
  end

  assign cross_real      = prefetch[0][71:48];
  assign cross_imaginary = prefetch[0][47:24];
  assign power           = prefetch[0][23:0];
  assign power_zero      = power == 24'd0;

  // Zero chains
  always_ff @(posedge clk) begin
    if (rst) begin
      zero_chains <= 8'd0;
    end else if (pop) begin
      if (period[4:0] == 5'd0)
        zero_chains[period[7:5]] <= power_zero;
      else if (!power_zero)
        zero_chains[period[7:5]] <= 1'b0;
    end
  end

  // Coefficient, Newton steps
  // q = (P * Y) >> 23 and e = 2^17 - q, then Y = (Y * e) >> 16. Both steps
  // take their operand straight from the product, so each waits exactly the
  // multiplier latency of three cycles.
  assign newton_error            = 19'sd131072 - product[41:23];
  assign reciprocal_from_product = product[34:16];

  always_ff @(posedge clk) begin
    if (coefficient_period) begin
      case (offset)
        6'd0:         reciprocal <= 19'(seed(power[21:15]));
        6'd6, 6'd12:  reciprocal <= reciprocal_from_product;
        default:      ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (coefficient_period && offset == 6'd15)
      next_weight_real <= power_zero ? 19'sd0 : product[40:22];
    if (coefficient_period && offset == 6'd16)
      next_weight_imaginary <= power_zero ? 19'sd0 : product[40:22];
  end

  always_ff @(posedge clk) begin
    if (period_end) begin
      weight_real      <= next_weight_real;
      weight_imaginary <= next_weight_imaginary;
    end
  end

  // Matrix prefetch
  // Element t + 1 is read while element t is in use. The last element of a
  // subband reads the first of the next, which period 0 uses to load M(0, 0).
  assign prefetch_read    = advance && !coefficient_slot && projection_index[1:0] == 2'd0
                            && (projection_index == 5'd28 ? has_coefficient : has_projection);
  assign prefetch_address = {projection_subband, projection_index[4:2]} + 8'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      matrix_ce <= 1'b0;
      matrix_we <= 1'b0;
    end else begin
      matrix_ce <= matrix_write || prefetch_read;
      matrix_we <= matrix_write;
    end
  end

  always_ff @(posedge clk) begin
    matrix_addr  <= matrix_write ? matrix_write_addr : prefetch_address;
    matrix_wdata <= matrix_write_data;
  end

  always_ff @(posedge clk) begin
    if (rst)
      matrix_read_done <= 1'b0;
    else
      matrix_read_done <= matrix_ce && !matrix_we;
  end

  always_ff @(posedge clk) begin
    if (matrix_read_done)
      element_next <= matrix_rdata;
  end

  always_ff @(posedge clk) begin
    if (advance && !coefficient_slot && projection_index[1:0] == 2'd3) begin
      element_real      <= element_next[31:16];
      element_imaginary <= element_next[15:0];
      element_negated   <= -17'(signed'(element_next[15:0]));
    end
  end

  // Multiplier operands
  // Projection order per tap: Mr*wr and -Mi*wi into Ar, then Mr*wi and
  // Mi*wr into Ai, so every accumulator takes two products in a row.
  assign blend_projected = sat14(accumulator[0][39:18]);
  assign blend_old       = offset[0] ? old_tap[13:0] : old_tap[27:14];

  always_comb begin
    multiplicand = 25'sd0;
    multiplier   = 19'sd0;
    if (coefficient_period && coefficient_slot) begin
      case (offset)
        6'd0: begin
          multiplicand = 25'({1'b0, power});
          multiplier   = 19'(seed(power[21:15]));
        end
        6'd3, 6'd9: begin
          multiplicand = 25'(reciprocal);
          multiplier   = newton_error;
        end
        6'd6: begin
          multiplicand = 25'({1'b0, power});
          multiplier   = reciprocal_from_product;
        end
        6'd12: begin
          multiplicand = 25'(signed'(cross_real));
          multiplier   = reciprocal_from_product;
        end
        default: begin
          multiplicand = 25'(signed'(cross_imaginary));
          multiplier   = reciprocal;
        end
      endcase
    end else if (projection_issue) begin
      case (projection_index[1:0])
        2'd0: begin
          multiplicand = 25'(element_real);
          multiplier   = weight_real;
        end
        2'd1: begin
          multiplicand = 25'(element_negated);
          multiplier   = weight_imaginary;
        end
        2'd2: begin
          multiplicand = 25'(element_real);
          multiplier   = weight_imaginary;
        end
        default: begin
          multiplicand = 25'(element_imaginary);
          multiplier   = weight_real;
        end
      endcase
    end else if (blend_issue) begin
      multiplicand = 25'(15'(blend_projected) - 15'(blend_old));
      multiplier   = 19'({1'b0, step_value});
    end
  end

  iqme_multiplier u_multiplier (
    .clk          (clk),
    .multiplicand (multiplicand),
    .multiplier   (multiplier),
    .product      (product)
  );

  // Tags
  assign issue_project = projection_issue;
  assign issue_first   = projection_subband == 5'd0 && !projection_index[0];
  assign issue_rotate  = projection_index[0];
  assign issue_old     = blend_old;

  always_ff @(posedge clk) begin
    tag_project   <= {tag_project[1:0], issue_project};
    tag_first     <= {tag_first[1:0], issue_first};
    tag_rotate    <= {tag_rotate[1:0], issue_rotate};
    tag_blend     <= {tag_blend[1:0], blend_issue};
    tag_imaginary <= {tag_imaginary[1:0], offset[0]};
    tag_write     <= {tag_write[1:0], !zero_chains[blend_chain]};
    tag_old[0]     <= issue_old;
    tag_address[0] <= {blend_chain, offset[3:1] - 3'd2};
    for (int i = 1; i < 3; i++) begin
      tag_old[i]     <= tag_old[i - 1];
      tag_address[i] <= tag_address[i - 1];
    end
  end

  // Accumulator ring
  // A projection product is added at the head, and the ring turns after the
  // second product of each accumulator. A blend reads the head and turns the
  // ring at issue. The two never meet, because a blend starts only after
  // the last projection product has landed.
  assign head_sum = (tag_first[2] ? 40'sd0 : accumulator[0]) + product[39:0];
  assign rotate   = (tag_project[2] && tag_rotate[2]) || blend_issue;

  always_ff @(posedge clk) begin
    if (rotate) begin
      for (int i = 0; i < 15; i++)
        accumulator[i] <= accumulator[i + 1];
      accumulator[15] <= tag_project[2] ? head_sum : accumulator[0];
    end else if (tag_project[2]) begin
      accumulator[0] <= head_sum;
    end
  end

  // Blend results
  assign blend_new   = sat14(22'(signed'(product[23:8])) + 22'(signed'(tag_old[2])));
  assign blend_write = tag_blend[2] && tag_imaginary[2] && tag_write[2];

  always_ff @(posedge clk) begin
    if (tag_blend[2] && !tag_imaginary[2])
      new_real <= blend_new;
  end

  // Old taps are read two cycles ahead of their blend products
  assign blend_read = state == SOLVING && blending && offset[0] && offset <= 6'd15
                      && !zero_chains[blend_chain];

  // Taps memory port
  assign stream_read  = state == STREAMING && !stream_count[6] && !taps_ce && !taps_read_done
                        && (!tap_valid || tap_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      taps_ce <= 1'b0;
      taps_we <= 1'b0;
    end else begin
      taps_ce <= state == CLEARING || blend_read || blend_write || stream_read;
      taps_we <= state == CLEARING || blend_write;
    end
  end

  always_ff @(posedge clk) begin
    if (state == CLEARING) begin
      taps_addr  <= clear_address;
      taps_wdata <= 28'd0;
    end else if (blend_write) begin
      taps_addr  <= tag_address[2];
      taps_wdata <= {new_real, blend_new};
    end else if (blend_read) begin
      taps_addr  <= {blend_chain, offset[3:1]};
    end else begin
      taps_addr  <= stream_count[5:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      clear_address <= 6'd0;
    else if (state == CLEARING)
      clear_address <= clear_address + 6'd1;
  end

  always_ff @(posedge clk) begin
    if (rst)
      taps_read_done <= 1'b0;
    else
      taps_read_done <= taps_ce && !taps_we;
  end

  always_ff @(posedge clk) begin
    if (taps_read_done && state == SOLVING)
      old_tap <= taps_rdata;
  end

  // Tap stream
  assign tap_transfer = tap_valid && tap_ready;

  always_ff @(posedge clk) begin
    if (state != STREAMING)
      stream_count <= 7'd0;
    else if (stream_read)
      stream_count <= stream_count + 7'd1;
  end

  always_ff @(posedge clk) begin
    if (rst)
      tap_valid <= 1'b0;
    else if (taps_read_done && state == STREAMING)
      tap_valid <= 1'b1;
    else if (tap_transfer)
      tap_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (taps_read_done && state == STREAMING) begin
      tap_data <= taps_rdata;
      tap_addr <= 6'(stream_count - 7'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      solve_done       <= 1'b0;
      zero_chain_event <= 1'b0;
    end else begin
      solve_done       <= state == STREAMING && tap_transfer && tap_addr == 6'd63;
      zero_chain_event <= state == STREAMING && tap_transfer && tap_addr == 6'd63 && zero_chains != 8'd0;
    end
  end

  // Hazards
  matrix_port_one_user: assert property (@(posedge clk) disable iff (rst)
    !(matrix_write && prefetch_read));
  start_when_idle: assert property (@(posedge clk) disable iff (rst)
    !solve_start || state == IDLE);
  ring_one_user: assert property (@(posedge clk) disable iff (rst)
    !(tag_project[2] && blend_issue));
  taps_port_one_user: assert property (@(posedge clk) disable iff (rst)
    !(blend_read && blend_write));

endmodule
