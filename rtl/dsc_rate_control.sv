// ============================================================================
// dsc_rate_control.sv
// Buffer model, range selection and QP update
// ============================================================================

// The QP decided after group n is first used by group n+2, because the range
// is taken one group late and the flatness override of group n+1 is applied
// on top. The parse of group n+1 therefore sees only registered QPs.
module dsc_rate_control
  import dsc_pkg::*;
(
  input  logic               clk,
  input  logic               scan_en,
  input  logic               step,
  input  logic               parse_step,
  input  logic               offset_load,
  input  dsc_rc_params_t     params,

  // Group in this stage
  input  logic               init,
  input  logic               slice_last,
  input  logic               first_line,
  input  logic [6:0]         coded_bits,
  input  logic [2:0][4:0]    rc_size_unit,
  input  logic [1:0]         mpp_count,
  input  logic               group_ich,
  input  logic [3:0]         luma_pred_size,
  input  logic [1:0][3:0]    chroma_pred_size,
  input  logic               first_flat_none,
  input  rc_scale_t          scale,
  input  logic signed [9:0]  target_base,
  input  logic signed [19:0] throttle,
  input  logic [4:0]         drain_bits,

  // Offsets of the group in the parse stage
  input  rc_scale_t          scale_ahead,
  input  logic signed [19:0] throttle_ahead,

  // Group in the parse stage
  input  logic               parse_slice_first,
  input  logic [3:0]         qp,
  input  logic               flat_apply,
  input  logic               flat_very,
  output logic [3:0]         qp_next,
  output logic               model_error
);

  localparam int RANGES      = 15;
  localparam int SCALED_ROWS = 2 * RC_SCALE_BITS + 8;
  localparam int LEVEL_ROWS  = 6;

  logic signed [20:0] fullness_q;
  logic [10:0]        edge_limit_q;
  logic [1:0]         bit_save_q;
  logic [1:0]         mpp_state_q;
  logic [3:0]         stage_qp_q;
  logic [3:0]         prev2_qp_q;

  logic [10:0]        edge_limit;
  logic [6:0]         rc_size_group;
  logic               size_three;

  logic signed [20:0] fullness;
  logic signed [20:0] filled;
  logic               fullness_clear;
  logic [4:0]         drain_take;
  logic signed [22:0] base_sum;
  logic [21:0]        base_majority;
  logic signed [22:0] base_carry;
  logic [6:0]         coded_ahead;
  rc_scale_t          scale_pick;
  logic signed [19:0] throttle_pick;
  logic signed [21:0] model_ahead;
  logic [SCALED_ROWS-1:0][41:0] scaled_rows;
  logic [41:0]        scaled_ahead_sum;
  logic [41:0]        scaled_ahead_carry;
  logic signed [21:0] model_q;
  logic [41:0]        scaled_sum_q;
  logic [41:0]        scaled_carry_q;
  logic [RC_SCALE_BITS+1:0] scale_triple;
  logic [LEVEL_ROWS-1:0][41:0] level_rows;
  logic [41:0]        level_sum;
  logic [41:0]        level_carry;
  logic               high_sign;
  logic               high_zero;
  logic               high_minus;
  logic               high_plus;
  logic signed [22:0] avoid_room;
  logic [14:1]        above;
  logic               overflow_avoid;
  logic               low_fullness;
  logic               edge_fullness;
  logic               model_full;

  logic [RANGES-1:0][21:0] range_entry;
  logic [21:0]        range_start;
  logic signed [5:0]  range_offset;
  logic [3:0]         min_qp;
  logic [3:0]         max_qp;
  logic signed [10:0] under_bound;
  logic signed [10:0] over_bound;
  logic signed [10:0] excess_base;
  logic signed [10:0] excess;
  logic               target_positive;
  logic               under_target;
  logic               over_target;
  logic signed [9:0]  increase;

  logic [5:0]         co_activity;
  logic [5:0]         cg_activity;
  logic               high_activity;
  logic [1:0]         bit_save;
  logic [1:0]         mpp_state;
  logic [3:0]         current_qp;
  logic               edge_growth;
  logic               edge_raise;
  logic signed [10:0] raised_qp;
  logic [3:0]         save_high;
  logic [3:0]         save_qp;
  logic [3:0]         size_low;
  logic [3:0]         lower_qp;
  logic [3:0]         size_qp;
  logic [3:0]         edge_qp;
  logic [3:0]         hold_qp;
  logic [3:0]         stage_qp;
  logic [3:0]         flat_source;
  logic [3:0]         flat_qp;
  logic [3:0]         flat_prev_qp;

  // ==========================================================================
  // Parallel prefix carries
  // ==========================================================================

  // The carries of the range tests are written as prefix trees, because the
  // mapping turns adders written with + into ripple chains. Each carry is
  // the carry out of its bit.
  function automatic logic [21:0] prefix_carries(input logic [21:0] generate_bits,
                                                 input logic [21:0] propagate_bits);
    logic [21:0] carry;
    logic [21:0] propagate;
    carry     = generate_bits;
    propagate = propagate_bits;
    for (int span = 1; span < 22; span = 2 * span) begin
      for (int bit_index = 21; bit_index >= span; bit_index--) begin
        carry[bit_index]     = carry[bit_index] | (propagate[bit_index] & carry[bit_index-span]);
        propagate[bit_index] = propagate[bit_index] & propagate[bit_index-span];
      end
    end
    return carry;
  endfunction

  // ==========================================================================
  // Buffer model and range of the next group
  // ==========================================================================

  assign filled         = fullness_q + $signed({14'd0, coded_bits});
  assign fullness       = fullness_q + $signed({14'd0, coded_bits}) - $signed({16'd0, drain_bits});

  // The model of the next group (fullness plus throttle) and its scaled form
  // are formed here from the offsets of the group in the parse stage, and
  // follow each of their terms as it loads, so that the group in this stage
  // adds only its own coded bits to registered sums. The scaled model is
  // kept as a carry-save pair, one row for each scale bit and coded bit,
  // so that no carry runs through the product in this loop.
  assign fullness_clear = step && (init || slice_last);
  assign drain_take     = step ? drain_bits : 5'd0;
  assign coded_ahead    = (step && !(init || slice_last)) ? coded_bits : 7'd0;
  assign scale_pick     = offset_load ? scale_ahead : scale;
  assign throttle_pick  = offset_load ? throttle_ahead : throttle;

  // Fullness less drain plus throttle stays a carry-save pair into the
  // scaled rows, because a carry chain ahead of the product was the longest
  // path of the stage. The drain is added as its complement, with the one
  // that completes it in the free carry bit. Both halves are sign extended
  // from 22 bits, so their scaled rows add to the scaled model exactly.
  // The clear at a slice end selects the throttle alone after the pair.
  assign base_majority  = (22'(fullness_q) & 22'(throttle_pick))
                        | ((22'(fullness_q) | 22'(throttle_pick)) & ~{17'd0, drain_take});
  assign base_sum       = fullness_clear ? 23'(throttle_pick)
                                         : (23'(fullness_q) ^ 23'(throttle_pick) ^ ~{18'd0, drain_take});
  assign base_carry     = fullness_clear ? 23'sd0 : {base_majority, 1'b1};
  assign model_ahead    = 22'(base_sum + base_carry + $signed({16'd0, coded_ahead}));

  always_comb begin
    for (int index = 0; index < RC_SCALE_BITS; index++) begin
      scaled_rows[2*index]   = scale_pick[index] ? (42'(base_sum) << index) : 42'd0;
      scaled_rows[2*index+1] = scale_pick[index] ? (42'(base_carry) << index) : 42'd0;
    end
    for (int index = 0; index < 7; index++) begin
      scaled_rows[2*RC_SCALE_BITS+index] = coded_ahead[index] ? (42'(scale_pick) << index) : 42'd0;
    end
    scaled_rows[SCALED_ROWS-1] = {23'd0, params.rc_model_size, 3'b000} - 42'd8;
  end

  dsc_carry_save #(
    .ROWS  (SCALED_ROWS),
    .WIDTH (42)
  ) u_scaled_ahead (
    .rows  (scaled_rows),
    .sum   (scaled_ahead_sum),
    .carry (scaled_ahead_carry)
  );

  dsc_register_bank #(
    .WIDTH (106)
  ) u_model (
    .clk     (clk),
    .enable  (step || offset_load),
    .scan_en (scan_en),
    .d       ({model_ahead, scaled_ahead_sum, scaled_ahead_carry}),
    .q       ({model_q, scaled_sum_q, scaled_carry_q})
  );

  assign low_fullness  = (fullness < 21'(RC_LOW_FULL));
  assign edge_fullness = (fullness >= 21'(RC_EDGE_FULL));

  // The model with this group's bits is model_q + coded bits, so the test
  // against the overflow limit is a test of the coded bits alone
  assign avoid_room     = 23'(OVERFLOW_AVOID) - 23'(model_q);
  assign overflow_avoid = (avoid_room < 0) || ((avoid_room < 23'sd127) && (coded_bits > avoid_room[6:0]));

  // The range test model / 8 > threshold x 64 - model size is taken as
  // scale x model + 8 x model size - 8 >= 512 x threshold. The coded bits
  // of this group join the registered pair as one row for each pair of
  // bits, a multiple 0 to 3 of the scale. Three times the scale is
  // registered with the scale, whose register loads on the same enable.
  dsc_register_bank #(
    .WIDTH (RC_SCALE_BITS + 2)
  ) u_triple (
    .clk     (clk),
    .enable  (offset_load),
    .scan_en (scan_en),
    .d       ((RC_SCALE_BITS + 2)'(scale_ahead) + {(RC_SCALE_BITS + 2)'(scale_ahead), 1'b0}),
    .q       (scale_triple)
  );

  always_comb begin
    level_rows[0] = scaled_sum_q;
    level_rows[1] = scaled_carry_q;
    for (int index = 0; index < 3; index++) begin
      case (coded_bits[2*index+:2])
        2'd1:    level_rows[2+index] = 42'(scale) << (2 * index);
        2'd2:    level_rows[2+index] = 42'(scale) << (2 * index + 1);
        2'd3:    level_rows[2+index] = 42'(scale_triple) << (2 * index);
        default: level_rows[2+index] = 42'd0;
      endcase
    end
    level_rows[5] = coded_bits[6] ? (42'(scale) << 6) : 42'd0;
  end

  dsc_carry_save #(
    .ROWS  (LEVEL_ROWS),
    .WIDTH (42)
  ) u_level (
    .rows  (level_rows),
    .sum   (level_sum),
    .carry (level_carry)
  );

  // Every threshold and the model size limit is below 2^20, so the level
  // is split at bit 20. The high part is only classed (1 or more, 0, -1,
  // -2 or less), and each bound is taken from the low pair as the carry
  // out of low sum + low carry - bound, with no sum formed first. A carry
  // count k of 0, 1 or 2 passes the bound when the high part is at least
  // 1 - k.
  assign high_sign  = level_sum[41] ^ level_carry[41]
                    ^ prefix_carries({level_sum[40:20] & level_carry[40:20], 1'b0},
                                     {level_sum[40:20] | level_carry[40:20], 1'b0})[21];
  assign high_zero  = ((level_sum[41:20] ^ level_carry[41:20])
                       == {level_sum[40:20] | level_carry[40:20], 1'b0});
  assign high_minus = (~(level_sum[41:20] ^ level_carry[41:20])
                       == {level_sum[40:20] & level_carry[40:20], 1'b0});
  assign high_plus  = !high_sign && !high_zero;

  function automatic logic level_above(input logic [19:0] bound);
    logic [19:0] low_sum;
    logic [19:0] low_carry;
    logic [21:0] generate_bits;
    logic [21:0] propagate_bits;
    logic        low_out;
    logic        carry_one;
    logic        carry_two;
    low_sum        = level_sum[19:0] ^ level_carry[19:0] ^ ~bound;
    low_carry      = (level_sum[19:0] & level_carry[19:0]) | ((level_sum[19:0] | level_carry[19:0]) & ~bound);
    generate_bits  = {2'd0, low_sum & {low_carry[18:0], 1'b0}};
    propagate_bits = {2'd0, low_sum | {low_carry[18:0], 1'b0}};
    generate_bits[0] = propagate_bits[0];
    low_out        = prefix_carries(generate_bits, propagate_bits)[19];
    carry_one      = low_carry[19] | low_out;
    carry_two      = low_carry[19] & low_out;
    return high_plus || (high_zero && carry_one) || (high_minus && carry_two);
  endfunction

  always_comb begin
    for (int index = 1; index < RANGES; index++) begin
      above[index] = level_above({3'd0, params.rc_buf_thresh[index-1], 9'd0});
    end
  end

  // The buffer model over or under its limits, or the range model above the
  // top threshold, means a damaged stream
  assign model_full  = level_above({1'b0, params.rc_model_size, 3'b000});
  assign model_error = fullness[20] || model_full || (!filled[20] && (filled[19:0] > params.rc_buffer_bits));

  // ==========================================================================
  // Range chosen one group earlier
  // ==========================================================================

  // The highest threshold passed selects the range. Its QP limits and
  // offset, with the QP limits of the bit saving and size cases, are
  // picked by a tree of selects in which each node takes its upper half
  // when any threshold of that half is passed, and registered, so that the
  // QP update starts from flops.
  always_comb begin
    for (int index = 0; index < RANGES; index++) begin
      range_entry[index] = {params.range_bpg_offset[index], params.range_min_qp[index], params.range_max_qp[index],
                            (params.range_max_qp[index] == 4'd15) ? 4'd15 : (params.range_max_qp[index] + 4'd1),
                            (params.range_min_qp[index] > 4'd4) ? (params.range_min_qp[index] - 4'd4) : 4'd0};
    end
  end

  always_comb begin
    logic [15:0]       node_passed;
    logic [15:0][21:0] node_entry;
    node_passed = {1'b0, above, 1'b1};
    node_entry  = {22'd0, range_entry};
    for (int width = 16; width > 1; width = width / 2) begin
      for (int node = 0; node < width / 2; node++) begin
        node_entry[node]  = node_passed[2*node+1] ? node_entry[2*node+1] : node_entry[2*node];
        node_passed[node] = node_passed[2*node+1] | node_passed[2*node];
      end
    end
    range_start = (init || slice_last) ? range_entry[0] : node_entry[0];
  end

  // ==========================================================================
  // Bits per group target
  // ==========================================================================

  // The target is max(0, base + range offset). Each test against it is made
  // on this group's sizes alone, with the bounds taken from registers.
  assign rc_size_group = 7'(rc_size_unit[0]) + 7'(rc_size_unit[1]) + 7'(rc_size_unit[2]);

  assign under_bound  = 11'(range_offset) + 11'(target_base) - $signed({7'd0, params.rc_tgt_offset_lo});
  assign over_bound   = 11'(range_offset) + 11'(target_base) + $signed({7'd0, params.rc_tgt_offset_hi});
  assign excess_base  = target_positive ? (11'(range_offset) + 11'(target_base)) : 11'sd0;

  assign target_positive = (11'(range_offset) > -11'(target_base));
  assign under_target    = ($signed({4'd0, rc_size_group}) < under_bound);
  assign over_target     = (coded_bits > {3'd0, params.rc_tgt_offset_hi}) && ($signed({4'd0, coded_bits}) > over_bound);
  assign excess          = $signed({4'd0, coded_bits}) - excess_base;
  assign increase        = 10'(excess >>> 1);

  // ==========================================================================
  // Bit saving mode after runs of midpoint coded groups
  // ==========================================================================

  // The larger chroma prediction counts, so the test is made on each
  assign co_activity   = {2'b00, prev2_qp_q} + {2'b00, luma_pred_size} + {2'b00, chroma_pred_size[0]};
  assign cg_activity   = {2'b00, prev2_qp_q} + {2'b00, luma_pred_size} + {2'b00, chroma_pred_size[1]};
  assign high_activity = (co_activity >= 6'd15) || (cg_activity >= 6'd15);

  always_comb begin
    bit_save  = bit_save_q;
    mpp_state = mpp_state_q;
    if (!first_line && first_flat_none) begin
      if (!group_ich && (mpp_count == 2'd3)) begin
        mpp_state = (mpp_state_q == 2'd0) ? 2'd1 : 2'd2;
        if (mpp_state == 2'd2) begin
          bit_save = 2'd2;
        end
      end else if (!group_ich && high_activity) begin
        bit_save = bit_save_q;
      end else if (group_ich) begin
        bit_save = (bit_save_q == 2'd0) ? 2'd1 : bit_save_q;
      end else begin
        mpp_state = 2'd0;
        bit_save  = 2'd0;
      end
    end else begin
      mpp_state = 2'd0;
      bit_save  = 2'd0;
    end
  end

  // ==========================================================================
  // Short term QP adjustment
  // ==========================================================================

  // Every case is clamped on its own and the case is picked last
  function automatic logic [3:0] clamp_qp(input logic signed [10:0] value, input logic [3:0] low,
                                          input logic [3:0] high);
    if (value < $signed({7'd0, low})) begin
      clamp_qp = low;
    end else if (value > $signed({7'd0, high})) begin
      clamp_qp = high;
    end else begin
      clamp_qp = value[3:0];
    end
  endfunction

  assign current_qp  = (stage_qp_q > min_qp) ? stage_qp_q : min_qp;
  assign edge_growth = ({3'd0, rc_size_group, 1'b0} < edge_limit_q);

  always_comb begin
    if (prev2_qp_q == current_qp) begin
      edge_raise = edge_growth;
    end else if (prev2_qp_q < current_qp) begin
      edge_raise = edge_growth && ({1'b0, current_qp} < params.rc_quant_incr_limit0);
    end else begin
      edge_raise = ({1'b0, current_qp} < params.rc_quant_incr_limit1);
    end
  end

  assign raised_qp = $signed({7'd0, current_qp}) + 11'(increase);

  assign save_qp  = clamp_qp($signed({7'd0, stage_qp_q}) + ((bit_save == 2'd2) ? 11'sd2 : 11'sd0), min_qp, save_high);
  assign lower_qp = clamp_qp($signed({7'd0, stage_qp_q}) - 11'sd1, min_qp, max_qp);
  assign size_qp  = clamp_qp($signed({7'd0, stage_qp_q}) - 11'sd1, size_low, max_qp);
  assign edge_qp  = clamp_qp(edge_raise ? raised_qp : $signed({7'd0, current_qp}), min_qp, max_qp);
  assign hold_qp  = clamp_qp($signed({7'd0, stage_qp_q}), min_qp, max_qp);

  always_comb begin
    if (overflow_avoid) begin
      stage_qp = params.range_max_qp[RANGES-1];
    end else if (low_fullness) begin
      stage_qp = clamp_qp($signed({7'd0, min_qp}), min_qp, max_qp);
    end else if (bit_save != 2'd0) begin
      stage_qp = save_qp;
    end else if (size_three) begin
      stage_qp = size_qp;
    end else if (under_target) begin
      stage_qp = lower_qp;
    end else if (edge_fullness && over_target) begin
      stage_qp = edge_qp;
    end else begin
      stage_qp = hold_qp;
    end
  end

  // A group of three bits has every unit at one bit, since a unit is never
  // below one bit outside an ICH group and the luma unit of an ICH group is
  // sixteen
  assign size_three = (rc_size_unit[0] == 5'd1) && (rc_size_unit[1] == 5'd1) && (rc_size_unit[2] == 5'd1);

  assign edge_limit = {4'd0, rc_size_group} * {7'd0, params.rc_edge_factor};

  // The state is cleared after the last group of a slice and at the picture
  // start, so the first group of a slice finds its start values in flops
  dsc_register_bank #(
    .WIDTH (58)
  ) u_state (
    .clk     (clk),
    .enable  (step),
    .scan_en (scan_en),
    .d       ((init || slice_last) ? {21'd0, range_start, 15'd0}
                                   : {fullness, range_start, edge_limit, bit_save, mpp_state}),
    .q       ({fullness_q, range_offset, min_qp, max_qp, save_high, size_low, edge_limit_q, bit_save_q, mpp_state_q})
  );

  // ==========================================================================
  // Flatness override of the group being parsed
  // ==========================================================================

  assign flat_source = parse_slice_first ? 4'd0 : stage_qp;

  always_comb begin
    flat_qp      = flat_source;
    flat_prev_qp = qp;
    if (flat_apply) begin
      if (flat_very) begin
        flat_qp      = VERY_FLAT_QP;
        flat_prev_qp = VERY_FLAT_QP;
      end else begin
        flat_qp      = (flat_source > FLAT_QP_DELTA) ? (flat_source - FLAT_QP_DELTA) : 4'd0;
        flat_prev_qp = (qp > FLAT_QP_DELTA) ? (qp - FLAT_QP_DELTA) : 4'd0;
      end
    end
  end

  assign qp_next = flat_qp;

  dsc_register_bank #(
    .WIDTH (8)
  ) u_qp (
    .clk     (clk),
    .enable  (parse_step),
    .scan_en (scan_en),
    .d       ({flat_qp, flat_prev_qp}),
    .q       ({stage_qp_q, prev2_qp_q})
  );

endmodule
