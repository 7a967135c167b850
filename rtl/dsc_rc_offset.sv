// ============================================================================
// dsc_rc_offset.sv
// Rate control scale, offsets and buffer drain per group
// ============================================================================

// Everything here depends on the group position alone, so it runs beside the
// parse and hands registered values to the rate control stage.
module dsc_rc_offset
  import dsc_pkg::*;
(
  input  logic               step_clk,
  input  logic               pipe_clk,
  input  logic               restart,
  input  dsc_offset_params_t params,

  // Position of the group being parsed
  input  logic               first_group,
  input  logic               first_line,
  input  logic               second_line,
  input  logic [1:0]         group_size,

  // Values for the rate control of this group
  output logic [5:0]         scale,
  output logic signed [7:0]  bpg_offset,
  output logic signed [17:0] xform_offset,
  output logic [4:0]         drain_bits,
  output logic [1:0]         drain_group_size
);

  logic [5:0]         scale_q;
  logic [15:0]        counter_q;
  logic               increment_started_q;
  logic               second_applied_q;
  logic               clamp_enabled_q;
  logic signed [17:0] offset_q;
  logic [10:0]        fraction_q;
  logic [10:0]        pixel_count_q;
  logic [1:0]         prev_size_q;

  logic [5:0]         scale_next;
  logic [15:0]        counter_next;
  logic               increment_started_next;
  logic [15:0]        counter_plus;
  logic signed [7:0]  target;
  logic signed [18:0] increment;
  logic signed [17:0] offset_base;
  logic signed [18:0] fraction_sum;
  logic signed [17:0] offset_sum;
  logic signed [17:0] final_offset;
  logic               clamp_enabled_next;
  logic signed [17:0] offset_next;
  logic               in_delay;
  logic [10:0]        delay_left;
  logic [1:0]         delay_pixels;
  logic [10:0]        count_after;
  logic [10:0]        delay;
  logic [1:0]         drained_pixels;

  assign delay        = {1'b0, params.initial_xmit_delay};
  assign counter_plus = counter_q + 16'd1;
  assign in_delay     = (pixel_count_q < delay);
  assign delay_left   = delay - pixel_count_q;
  assign final_offset = $signed({2'b00, params.final_offset});

  // Pixels of the previous group still inside the initial transmit delay
  always_comb begin
    logic [1:0] previous;
    previous = first_group ? 2'd3 : prev_size_q;
    if (delay_left < {9'd0, previous}) begin
      delay_pixels = delay_left[1:0];
    end else begin
      delay_pixels = previous;
    end
  end

  // Scale adjustment
  always_comb begin
    scale_next             = scale_q;
    counter_next           = counter_q;
    increment_started_next = increment_started_q;
    if (first_group) begin
      scale_next   = params.initial_scale_value;
      counter_next = 16'd1;
    end else if (first_line && (scale_q > 6'd8)) begin
      if (counter_plus >= {4'd0, params.scale_decrement_interval}) begin
        counter_next = 16'd0;
        scale_next   = scale_q - 6'd1;
      end else begin
        counter_next = counter_plus;
      end
    end else if (increment_started_q) begin
      if (counter_plus >= params.scale_increment_interval) begin
        counter_next = 16'd0;
        scale_next   = scale_q + 6'd1;
      end else begin
        counter_next = counter_plus;
      end
    end
    if (!in_delay && (params.scale_increment_interval != 16'd0) && !increment_started_q
        && !first_line && (offset_base > 0)) begin
      scale_next             = 6'd9;
      counter_next           = 16'd0;
      increment_started_next = 1'b1;
    end
  end

  // Target offset and offset increment, 11 fractional bits
  always_comb begin
    target    = first_line ? $signed({3'b000, params.first_line_bpg_offset})
                           : -$signed({3'b000, params.nfl_bpg_offset[15:11]});
    increment = first_line ? -$signed({3'b000, params.first_line_bpg_offset, 11'd0})
                           : $signed({3'b000, params.nfl_bpg_offset});
    if (second_line) begin
      target    = target + $signed({3'b000, params.second_line_bpg_offset});
      increment = increment - $signed({3'b000, params.second_line_bpg_offset, 11'd0});
    end else begin
      target    = target - $signed({3'b000, params.nsl_bpg_offset[15:11]});
      increment = increment + $signed({3'b000, params.nsl_bpg_offset});
    end
    if (in_delay) begin
      increment = increment - $signed({3'b000, delay_pixels, 14'd0});
    end
    target    = target - $signed({3'b000, params.slice_bpg_offset[15:11]});
    increment = increment + $signed({3'b000, params.slice_bpg_offset});
  end

  assign offset_base  = (second_line && !second_applied_q)
                      ? (offset_q - $signed({2'b00, params.second_line_offset_adj})) : offset_q;
  assign fraction_sum = $signed({8'd0, fraction_q}) + increment;
  assign offset_sum   = offset_base + 18'(fraction_sum >>> 11);

  assign clamp_enabled_next = clamp_enabled_q || (offset_sum < final_offset);
  assign offset_next        = (clamp_enabled_next && (offset_sum > final_offset)) ? final_offset : offset_sum;

  // Buffer drain of this group, one pixel's bits per pixel past the delay
  assign count_after = pixel_count_q + {9'd0, group_size};

  always_comb begin
    if (pixel_count_q + 11'd1 >= delay) begin
      drained_pixels = group_size;
    end else if (count_after >= delay) begin
      drained_pixels = 2'(count_after - delay + 11'd1);
    end else begin
      drained_pixels = 2'd0;
    end
  end

  always_ff @(posedge step_clk) begin
    if (restart) begin
      increment_started_q <= 1'b0;
      second_applied_q    <= 1'b0;
      clamp_enabled_q     <= 1'b0;
      offset_q            <= $signed({2'b00, params.initial_offset}) + $signed({2'b00, params.second_line_offset_adj});
      fraction_q          <= '0;
      pixel_count_q       <= '0;
    end else begin
      scale_q             <= scale_next;
      counter_q           <= counter_next;
      increment_started_q <= increment_started_next;
      second_applied_q    <= second_applied_q || second_line;
      clamp_enabled_q     <= clamp_enabled_next;
      offset_q            <= offset_next;
      fraction_q          <= fraction_sum[10:0];
      pixel_count_q       <= count_after[10] ? 11'd1024 : count_after;
      prev_size_q         <= group_size;
    end
  end

  always_ff @(posedge pipe_clk) begin
    scale            <= scale_next;
    bpg_offset       <= target;
    xform_offset     <= offset_next;
    drain_bits       <= {drained_pixels, 3'b000};
    drain_group_size <= group_size;
  end

endmodule
