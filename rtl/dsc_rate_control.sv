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
  input  logic               step_clk,
  input  logic               parse_clk,
  input  dsc_rc_params_t     params,

  // Group in this stage
  input  logic               slice_first,
  input  logic               first_line,
  input  logic [6:0]         coded_bits,
  input  logic [6:0]         rc_size_group,
  input  logic [1:0]         mpp_count,
  input  logic               group_ich,
  input  logic [3:0]         luma_pred_size,
  input  logic [3:0]         chroma_pred_size,
  input  logic               first_flat_none,
  input  logic [5:0]         scale,
  input  logic signed [7:0]  bpg_offset,
  input  logic signed [17:0] xform_offset,
  input  logic [4:0]         drain_bits,
  input  logic [1:0]         group_size,

  // Group in the parse stage
  input  logic               parse_slice_first,
  input  logic [3:0]         qp,
  input  logic               flat_apply,
  input  logic               flat_very,
  output logic [3:0]         qp_next,
  output logic               model_error
);

  logic signed [17:0] fullness_q;
  logic [3:0]         range_q;
  logic [6:0]         size_prev_q;
  logic [1:0]         bit_save_q;
  logic [1:0]         mpp_state_q;
  logic [3:0]         stage_qp_q;
  logic [3:0]         prev2_qp_q;

  logic signed [17:0] fullness_prev;
  logic [3:0]         range_prev;
  logic [6:0]         size_prev;
  logic [1:0]         bit_save_prev;
  logic [1:0]         mpp_state_prev;

  logic signed [17:0] fullness;
  logic signed [17:0] filled;
  logic signed [18:0] model_in;
  logic signed [25:0] model_scaled;
  logic signed [25:0] model_fullness;
  logic signed [19:0] model_level;
  logic [3:0]         range_next;
  logic               overflow_avoid;
  logic signed [8:0]  target_raw;
  logic [7:0]         target;
  logic [7:0]         target_minus;
  logic [7:0]         target_plus;
  logic signed [8:0]  increase;
  logic [5:0]         activity;
  logic [1:0]         bit_save;
  logic [1:0]         mpp_state;
  logic signed [6:0]  qp_low;
  logic signed [6:0]  qp_high;
  logic signed [6:0]  current_qp;
  logic signed [9:0]  new_qp;
  logic               edge_growth;
  logic [3:0]         stage_qp;
  logic [3:0]         flat_source;
  logic [3:0]         flat_qp;
  logic [3:0]         flat_prev_qp;

  // The buffer model over or under its limits, or the range model above the
  // top threshold, means a damaged stream
  assign filled      = fullness_prev + $signed({11'd0, coded_bits});
  assign model_error = fullness[17] || (model_fullness > 0)
                     || (!filled[17] && ({3'd0, filled[16:0]} > params.rc_buffer_bits));

  // Previous state, or its start value at the first group of a slice
  assign fullness_prev  = slice_first ? '0 : fullness_q;
  assign range_prev     = slice_first ? '0 : range_q;
  assign size_prev      = slice_first ? '0 : size_prev_q;
  assign bit_save_prev  = slice_first ? '0 : bit_save_q;
  assign mpp_state_prev = slice_first ? '0 : mpp_state_q;

  // Buffer model
  assign fullness = filled - $signed({13'd0, drain_bits});
  assign model_in = fullness + xform_offset - $signed({3'b000, params.rc_model_size});

  assign model_scaled   = $signed({20'd0, scale}) * 26'(model_in);
  assign model_fullness = model_scaled >>> 3;

  // Range for the next group: model > threshold x 64 - model size, compared
  // as (model + model size - 1) / 64 >= threshold
  assign model_level = 20'((model_fullness + $signed({10'd0, params.rc_model_size}) - 26'sd1) >>> 6);

  always_comb begin
    logic [14:1] above_threshold;
    logic [14:1] highest;
    for (int index = 1; index < 15; index++) begin
      above_threshold[index] = !model_level[19]
                             && ((model_level[18:8] != '0) || (model_level[7:0] >= params.rc_buf_thresh[index-1]));
    end
    highest    = above_threshold & ~(above_threshold >> 1) & ~(above_threshold >> 2) & ~(above_threshold >> 3)
               & ~(above_threshold >> 4) & ~(above_threshold >> 5) & ~(above_threshold >> 6)
               & ~(above_threshold >> 7) & ~(above_threshold >> 8) & ~(above_threshold >> 9)
               & ~(above_threshold >> 10) & ~(above_threshold >> 11) & ~(above_threshold >> 12)
               & ~(above_threshold >> 13);
    range_next = 4'd0;
    for (int index = 1; index < 15; index++) begin
      range_next = range_next | ({4{highest[index]}} & 4'(index));
    end
  end

  assign overflow_avoid = (model_in > 19'(OVERFLOW_AVOID));

  // Bits per group target for the range chosen one group earlier
  assign target_raw   = $signed({4'd0, group_size, 3'd0}) + $signed({{3{params.range_bpg_offset[range_prev][5]}}, params.range_bpg_offset[range_prev]})
                      + $signed({bpg_offset[7], bpg_offset});
  assign target       = target_raw[8] ? 8'd0 : target_raw[7:0];
  assign target_minus = (target > {4'd0, params.rc_tgt_offset_lo}) ? (target - {4'd0, params.rc_tgt_offset_lo}) : 8'd0;
  assign target_plus  = target + {4'd0, params.rc_tgt_offset_hi};
  assign increase     = ($signed({2'b00, coded_bits}) - $signed({1'b0, target})) >>> 1;

  // Bit saving mode after runs of midpoint coded groups
  assign activity = {2'b00, prev2_qp_q} + {2'b00, luma_pred_size} + {2'b00, chroma_pred_size};

  always_comb begin
    bit_save  = bit_save_prev;
    mpp_state = mpp_state_prev;
    if (!first_line && first_flat_none) begin
      if (!group_ich && (mpp_count == 2'd3)) begin
        mpp_state = (mpp_state_prev == 2'd0) ? 2'd1 : 2'd2;
        if (mpp_state == 2'd2) begin
          bit_save = 2'd2;
        end
      end else if (!group_ich && (activity >= 6'd15)) begin
        bit_save = bit_save_prev;
      end else if (group_ich) begin
        bit_save = (bit_save_prev == 2'd0) ? 2'd1 : bit_save_prev;
      end else begin
        mpp_state = 2'd0;
        bit_save  = 2'd0;
      end
    end else begin
      mpp_state = 2'd0;
      bit_save  = 2'd0;
    end
  end

  // Short term QP adjustment
  assign current_qp  = ($signed({3'b000, stage_qp_q}) > $signed({3'b000, params.range_min_qp[range_prev]}))
                     ? $signed({3'b000, stage_qp_q}) : $signed({3'b000, params.range_min_qp[range_prev]});
  assign edge_growth = ({3'd0, rc_size_group, 1'b0} < ({4'd0, size_prev} * {7'd0, params.rc_edge_factor}));

  always_comb begin
    qp_low  = $signed({3'b000, params.range_min_qp[range_prev]});
    qp_high = $signed({3'b000, params.range_max_qp[range_prev]});
    if (fullness < 18'(RC_LOW_FULL)) begin
      new_qp = 10'(qp_low);
    end else if (bit_save != 2'd0) begin
      qp_high = (qp_high == 7'sd15) ? 7'sd15 : (qp_high + 7'sd1);
      new_qp  = (bit_save == 2'd1) ? $signed({6'd0, stage_qp_q}) : ($signed({6'd0, stage_qp_q}) + 10'sd2);
    end else if (rc_size_group == 7'd3) begin
      qp_low = (qp_low > 7'sd4) ? (qp_low - 7'sd4) : 7'sd0;
      new_qp = $signed({6'd0, stage_qp_q}) - 10'sd1;
    end else if ({1'b0, rc_size_group} < target_minus) begin
      new_qp = $signed({6'd0, stage_qp_q}) - 10'sd1;
    end else if ((fullness >= 18'(RC_EDGE_FULL)) && ({1'b0, coded_bits} > target_plus)) begin
      if ($signed({3'b000, prev2_qp_q}) == current_qp) begin
        new_qp = edge_growth ? (10'(current_qp) + 10'(increase)) : 10'(current_qp);
      end else if ($signed({3'b000, prev2_qp_q}) < current_qp) begin
        new_qp = (edge_growth && (current_qp < $signed({2'b00, params.rc_quant_incr_limit0})))
               ? (10'(current_qp) + 10'(increase)) : 10'(current_qp);
      end else if (current_qp < $signed({2'b00, params.rc_quant_incr_limit1})) begin
        new_qp = 10'(current_qp) + 10'(increase);
      end else begin
        new_qp = 10'(current_qp);
      end
    end else begin
      new_qp = $signed({6'd0, stage_qp_q});
    end

    if (overflow_avoid) begin
      stage_qp = params.range_max_qp[14];
    end else if (new_qp < 10'(qp_low)) begin
      stage_qp = qp_low[3:0];
    end else if (new_qp > 10'(qp_high)) begin
      stage_qp = qp_high[3:0];
    end else begin
      stage_qp = new_qp[3:0];
    end
  end

  always_ff @(posedge step_clk) begin
    fullness_q  <= fullness;
    range_q     <= range_next;
    size_prev_q <= rc_size_group;
    bit_save_q  <= bit_save;
    mpp_state_q <= mpp_state;
  end

  // Flatness override of the group being parsed, applied to the new QP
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

  always_ff @(posedge parse_clk) begin
    stage_qp_q <= flat_qp;
    prev2_qp_q <= flat_prev_qp;
  end

endmodule
