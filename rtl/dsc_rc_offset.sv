// ============================================================================
// dsc_rc_offset.sv
// Rate control scale, offsets and buffer drain per group
// ============================================================================

// Everything here depends on the group position alone, so it runs one group
// ahead of the parse. The values of the group after the one being parsed are
// registered, and move to the rate control stage with the group.
module dsc_rc_offset
  import dsc_pkg::*;
(
  input  logic               clk,
  input  logic               scan_en,
  input  logic               step,
  input  logic               advance,
  input  logic               init,
  input  dsc_offset_params_t params,
  input  logic [15:0]        model_size,

  // Position of the group after the one being parsed, and whether that
  // group ends its slice
  input  logic               restart,
  input  logic               first_group,
  input  logic               first_line,
  input  logic               second_line,
  input  logic               line_end,
  input  logic [1:0]         group_size,

  // Values for the rate control of this group
  output rc_scale_t          scale,
  output logic signed [9:0]  target_base,
  output logic signed [19:0] throttle,
  output logic [4:0]         drain_bits,

  // Values of the group being parsed, for the buffer model lookahead
  output rc_scale_t          scale_ahead,
  output logic signed [19:0] throttle_ahead
);

  typedef struct packed {
    rc_scale_t          scale;
    logic [15:0]        counter;
    logic               increment_started;
    logic               second_applied;
    logic               clamp_enabled;
    logic signed [19:0] offset;
    logic [10:0]        fraction;
    logic [10:0]        pixel_count;
    logic               in_delay;
    logic [10:0]        delay_left;
    logic [1:0]         prev_size;
    logic signed [7:0]  target;
    logic signed [18:0] increment;
  } offset_state_t;

  offset_state_t      state_start;
  offset_state_t      state_initial;
  offset_state_t      state_held;
  offset_state_t      state_q;
  logic signed [9:0]  target_ahead;
  logic [4:0]         drain_ahead;
  rc_scale_t          scale_q;
  logic [15:0]        counter_q;
  logic               increment_started_q;
  logic               second_applied_q;
  logic               clamp_enabled_q;
  logic signed [19:0] offset_q;
  logic [10:0]        fraction_q;
  logic [10:0]        pixel_count_q;
  logic               in_delay_q;
  logic [10:0]        delay_left_q;
  logic [1:0]         prev_size_q;
  logic signed [7:0]  target_q;
  logic signed [18:0] increment_q;

  rc_scale_t          scale_next;
  logic [15:0]        counter_next;
  logic               increment_started_next;
  logic [15:0]        counter_plus;
  logic               first_line_next;
  logic               second_line_next;
  logic signed [7:0]  target_next;
  logic signed [18:0] increment_next;
  logic signed [7:0]  target_first;
  logic signed [18:0] increment_first;
  logic [11:0]        fraction_sum;
  logic signed [19:0] second_adjust;
  logic signed [19:0] delay_adjust;
  logic signed [19:0] offset_base;
  logic signed [19:0] offset_sum;
  logic signed [19:0] final_offset;
  logic               clamp_enabled_next;
  logic signed [19:0] offset_next;
  logic               offset_clamped;
  logic               offset_held;
  logic [4:0]         drain;
  logic signed [19:0] sum_throttle;
  logic signed [19:0] final_throttle;
  logic signed [19:0] held_throttle;
  logic signed [19:0] throttle_next;
  logic [1:0]         previous;
  logic [1:0]         delay_pixels;
  logic [10:0]        count_after;
  logic [10:0]        pixel_count_next;
  logic [10:0]        delay;
  logic [1:0]         drained_pixels;

  assign delay        = {1'b0, params.initial_xmit_delay};
  assign counter_plus = counter_q + 16'd1;
  assign final_offset = $signed({4'b0000, params.final_offset});

  // ==========================================================================
  // Line class of the next group and its offset step
  // ==========================================================================

  assign first_line_next  = restart || (first_line && !line_end);
  assign second_line_next = !restart && (line_end ? first_line : second_line);

  function automatic logic [26:0] line_step(input logic first, input logic second);
    logic signed [7:0]  target;
    logic signed [18:0] increment;
    target    = first ? $signed({3'b000, params.first_line_bpg_offset})
                      : -$signed({3'b000, params.nfl_bpg_offset[15:11]});
    increment = first ? -$signed({3'b000, params.first_line_bpg_offset, 11'd0})
                      : $signed({3'b000, params.nfl_bpg_offset});
    if (second) begin
      target    = target + $signed({3'b000, params.second_line_bpg_offset});
      increment = increment - $signed({3'b000, params.second_line_bpg_offset, 11'd0});
    end else begin
      target    = target - $signed({3'b000, params.nsl_bpg_offset[15:11]});
      increment = increment + $signed({3'b000, params.nsl_bpg_offset});
    end
    target    = target - $signed({3'b000, params.slice_bpg_offset[15:11]});
    increment = increment + $signed({3'b000, params.slice_bpg_offset});
    line_step = {target, increment};
  endfunction

  assign {target_next, increment_next}   = line_step(first_line_next, second_line_next);
  assign {target_first, increment_first} = line_step(1'b1, 1'b0);

  // ==========================================================================
  // Initial transmit delay
  // ==========================================================================

  // Pixels of the previous group still inside the delay
  assign previous     = first_group ? 2'd3 : prev_size_q;
  assign delay_pixels = ((delay_left_q[10:2] == '0) && (delay_left_q[1:0] < previous)) ? delay_left_q[1:0] : previous;

  assign count_after      = pixel_count_q + {9'd0, group_size};
  assign pixel_count_next = count_after[10] ? 11'd1024 : count_after;

  // Buffer drain of this group, one pixel's bits per pixel past the delay
  always_comb begin
    if (pixel_count_q + 11'd1 >= delay) begin
      drained_pixels = group_size;
    end else if (count_after >= delay) begin
      drained_pixels = 2'(count_after - delay + 11'd1);
    end else begin
      drained_pixels = 2'd0;
    end
  end

  // ==========================================================================
  // Scale adjustment
  // ==========================================================================

  always_comb begin
    scale_next             = scale_q;
    counter_next           = counter_q;
    increment_started_next = increment_started_q;
    if (first_group) begin
      scale_next   = RC_SCALE_BITS'(params.initial_scale_value);
      counter_next = 16'd1;
    end else if (first_line && (scale_q > RC_SCALE_BITS'(8))) begin
      if (counter_plus >= {4'd0, params.scale_decrement_interval}) begin
        counter_next = 16'd0;
        scale_next   = scale_q - RC_SCALE_BITS'(1);
      end else begin
        counter_next = counter_plus;
      end
    end else if (increment_started_q) begin
      if (counter_plus >= params.scale_increment_interval) begin
        counter_next = 16'd0;
        scale_next   = scale_q + {{(RC_SCALE_BITS-1){1'b0}}, ~&scale_q};
      end else begin
        counter_next = counter_plus;
      end
    end
    if (!in_delay_q && (params.scale_increment_interval != 16'd0) && !increment_started_q
        && !first_line && (offset_base > 0)) begin
      scale_next             = RC_SCALE_BITS'(9);
      counter_next           = 16'd0;
      increment_started_next = 1'b1;
    end
  end

  // ==========================================================================
  // Transform offset
  // ==========================================================================

  // The step has 11 fractional bits. Only the fraction is added to the carried
  // fraction, and its carry joins the integer terms in one sum.
  assign second_adjust = (second_line && !second_applied_q) ? $signed({4'b0000, params.second_line_offset_adj}) : 20'sd0;
  assign delay_adjust  = in_delay_q ? $signed({15'd0, delay_pixels, 3'b000}) : 20'sd0;
  assign offset_base   = offset_q - second_adjust;
  assign fraction_sum  = {1'b0, fraction_q} + {1'b0, increment_q[10:0]};
  assign offset_sum    = offset_q + 20'(increment_q >>> 11) + {19'd0, fraction_sum[11]} - second_adjust - delay_adjust;

  // The offset is held once it reaches 2^19 - 128. It rises by at most 96 a
  // group and falls by at most 113,399 in the rest of a slice, so from there
  // every model stays above the top threshold and the clamp never engages,
  // the same results as the unbounded offset of the standard.
  assign offset_held = (offset_q >= 20'sd524160);

  assign clamp_enabled_next = clamp_enabled_q || (offset_sum < final_offset);
  assign offset_clamped     = clamp_enabled_next && (offset_sum > final_offset);
  assign offset_next        = offset_held ? offset_q : offset_clamped ? final_offset : offset_sum;

  // The rate control takes the offset less the drain and the model size, and
  // that sum is formed beside the offset rather than after it
  assign drain          = {drained_pixels, 3'b000};
  assign sum_throttle   = offset_q + 20'(increment_q >>> 11) + {19'd0, fraction_sum[11]} - second_adjust
                        - delay_adjust - $signed({15'd0, drain}) - $signed({4'd0, model_size});
  assign final_throttle = final_offset - $signed({15'd0, drain}) - $signed({4'd0, model_size});
  assign held_throttle  = offset_q - $signed({15'd0, drain}) - $signed({4'd0, model_size});
  assign throttle_next  = offset_held ? held_throttle : offset_clamped ? final_throttle : sum_throttle;

  // ==========================================================================
  // State
  // ==========================================================================

  always_comb begin
    state_start.scale             = scale_next;
    state_start.counter           = counter_next;
    state_start.increment_started = increment_started_next;
    state_start.second_applied    = second_applied_q || second_line;
    state_start.clamp_enabled     = clamp_enabled_next;
    state_start.offset            = offset_next;
    state_start.fraction          = fraction_sum[10:0];
    state_start.pixel_count       = pixel_count_next;
    state_start.in_delay          = (pixel_count_next < delay);
    state_start.delay_left        = delay - pixel_count_next;
    state_start.prev_size         = group_size;
    state_start.target            = target_next;
    state_start.increment         = increment_next;
    if (restart) begin
      state_start.increment_started = 1'b0;
      state_start.second_applied    = 1'b0;
      state_start.clamp_enabled     = 1'b0;
      state_start.offset            = $signed({4'b0000, params.initial_offset}) + $signed({4'b0000, params.second_line_offset_adj});
      state_start.fraction          = '0;
      state_start.pixel_count       = '0;
      state_start.in_delay          = (delay != 11'd0);
      state_start.delay_left        = delay;
    end
  end

  dsc_register_bank #(
    .WIDTH ($bits(offset_state_t))
  ) u_state (
    .clk     (clk),
    .enable  (step),
    .scan_en (scan_en),
    .d       (state_start),
    .q       (state_held)
  );

  // The first group of a picture starts from the slice start state, since
  // its values are formed in the init cycle itself. The scale, counter and
  // previous size of a slice start are never read.
  always_comb begin
    state_initial            = '0;
    state_initial.offset     = $signed({4'b0000, params.initial_offset})
                             + $signed({4'b0000, params.second_line_offset_adj});
    state_initial.in_delay   = (delay != 11'd0);
    state_initial.delay_left = delay;
    state_initial.target     = target_first;
    state_initial.increment  = increment_first;
  end

  assign state_q = init ? state_initial : state_held;

  assign scale_q             = state_q.scale;
  assign counter_q           = state_q.counter;
  assign increment_started_q = state_q.increment_started;
  assign second_applied_q    = state_q.second_applied;
  assign clamp_enabled_q     = state_q.clamp_enabled;
  assign offset_q            = state_q.offset;
  assign fraction_q          = state_q.fraction;
  assign pixel_count_q       = state_q.pixel_count;
  assign in_delay_q          = state_q.in_delay;
  assign delay_left_q        = state_q.delay_left;
  assign prev_size_q         = state_q.prev_size;
  assign target_q            = state_q.target;
  assign increment_q         = state_q.increment;

  dsc_register_bank #(
    .WIDTH (RC_SCALE_BITS + 35)
  ) u_ahead (
    .clk     (clk),
    .enable  (step),
    .scan_en (scan_en),
    .d       ({scale_next, 10'(target_q) + $signed({5'd0, group_size, 3'b000}), throttle_next, drain}),
    .q       ({scale_ahead, target_ahead, throttle_ahead, drain_ahead})
  );

  dsc_register_bank #(
    .WIDTH (RC_SCALE_BITS + 35)
  ) u_results (
    .clk     (clk),
    .enable  (advance),
    .scan_en (scan_en),
    .d       ({scale_ahead, target_ahead, throttle_ahead, drain_ahead}),
    .q       ({scale, target_base, throttle, drain_bits})
  );

endmodule
