// ============================================================================
// slice_decoder.sv
// DSC 1.2 slice decoder, one 3-pixel group a cycle
// ============================================================================

module slice_decoder
  import dsc_pkg::*;
(
  input  logic          core_clk,
  input  logic          rst_n,
  input  logic          perf_rst_n,
  input  logic          scan_en,

  // Control and picture parameters
  input  logic          decoder_enable,
  input  logic [1023:0] pps,

  // Rate buffer
  input  logic          rb_valid,
  input  logic [63:0]   rb_data,
  input  logic          rb_picture_start,
  output logic          rb_ready,
  output logic          rb_skip,
  output logic [8:0]    rb_skip_words,

  // Pixel FIFO
  output logic          group_valid,
  output logic [71:0]   group_rgb,
  output logic          group_first,
  input  logic          fifo_almost_full,

  // Status
  output logic [31:0]   picture_count,
  output logic [31:0]   perf_pixels,
  output logic [31:0]   perf_cycles,
  output logic          picture_done_toggle,
  output logic          decoder_error_toggle
);

  // ==========================================================================
  // Declarations
  // ==========================================================================

  dsc_params_t params;
  logic        supported;

  // Stage control
  logic        advance;
  logic        advance_try;
  logic        parse;
  logic        parse_try;
  logic        words_ok;
  logic        load_failed;
  logic        stall_held;
  logic        stall_failed;
  logic        start_q;
  logic        init_q;
  logic        e1_step;
  logic        e1_step_try;
  logic        e2_step;
  logic        e2_step_try;
  logic        r1_step;
  logic        r1_step_try;
  logic        stall_idle;
  logic        e1_busy;
  logic        e2_valid;
  logic        r1_valid;
  logic        w1_valid;

  logic        advance_next;
  logic        parse_next;
  logic        e1_busy_next;
  logic        e2_valid_next;
  logic        r1_valid_next;
  logic        w1_valid_next;
  logic        abort;
  logic        stream_underrun;
  logic        model_error;
  logic        model_error_q;
  logic        underrun_q;
  logic        stream_error;
  logic        error_reported;
  logic        drained;

  // Front end
  logic        picture_begin;
  logic        start_dropped;
  logic        start_held;
  logic [22:0] picture_base;
  logic        fe_jump;
  logic        fe_load;
  logic [1:0]  fe_load_count;
  logic [3:0]  fe_enough;
  logic [143:0] fe_words;
  logic        words_ready;

  // Parse stage position
  typedef struct packed {
    logic        line_start;
    logic [10:0] remaining;
    logic        line_end;
    logic [15:0] line_in_slice;
    logic [15:0] line;
    logic        first_line;
    logic        second_line;
    logic        slice_last_line;
    logic        picture_last_line;
    logic        output_line;
    logic        output_last_line;
    logic [1:0]  phase;
    logic        slice_first;
    logic [22:0] chunk_end;
  } position_t;

  position_t   position_start;
  position_t   position_q;
  logic        e1_line_start;
  logic [10:0] e1_remaining;
  logic [15:0] e1_line_in_slice;
  logic [15:0] e1_line;
  logic [1:0]  e1_phase;
  logic        e1_slice_first;
  logic [22:0] e1_chunk_end;
  logic        e1_first_line;
  logic        e1_line_end;
  logic        e1_slice_last_line;
  logic        e1_picture_last_line;
  logic        e1_output_line;
  logic        e1_output_last_line;
  logic [1:0]  e1_group_size;
  logic        e1_last_of_slice;
  logic        e1_last_of_picture;
  logic        e1_restart;

  // Parse stage results
  logic [3:0]  qp_next;
  logic [3:0]  e1_qp;
  logic        flat_apply;
  logic        flat_very;
  logic [2:0]  e2_mpp;
  logic [2:0][3:0] e2_size;
  logic [2:0][FIELD_BITS-1:0] e2_field;
  logic        e2_ich;
  logic [6:0]  e2_coded_bits;
  logic [2:0][4:0] e2_rc_size;
  logic [1:0]  e2_mpp_count;
  logic [3:0]  e2_luma_pred_size;
  logic [1:0][3:0] e2_chroma_pred_size;
  logic        e2_first_flat_none;
  logic [3:0]  e2_qp;
  rc_scale_t   e2_scale;
  logic signed [9:0]  e2_target_base;
  logic signed [19:0] e2_throttle;
  logic [4:0]  e2_drain_bits;
  rc_scale_t   e1_scale;
  logic signed [19:0] e1_throttle;
  logic [1:0]  next_group_size;
  logic        next_slice_last;

  // Prediction stage
  logic        e2_slice_first;
  logic        e2_slice_last;
  logic        e2_first_line;
  logic        e2_line_start;
  logic [2:0]  e2_remaining;
  logic        e2_co_first_line;
  logic        e2_co_line_start;
  logic [2:0]  e2_co_remaining;
  logic        e2_cg_first_line;
  logic        e2_cg_line_start;
  logic [2:0]  e2_cg_remaining;
  logic [2:0]  e1_remaining_short;
  logic [1:0]  e2_group_size;
  logic        e2_output;
  logic        e2_picture_first;
  logic        e2_last_output;
  logic [3:0]  e2_qlevel [3];
  logic [2:0][4:0] e2_index;
  logic [14:0][PIXEL_BITS-1:0] window;
  logic [14:0][7:0] window_luma;
  logic [14:0][8:0] window_co;
  logic [14:0][8:0] window_cg;
  logic        lb_ready;
  logic [PIXEL_BITS-1:0] above_pixel [7];

  logic signed [8:0]  luma_residual [3];
  logic signed [10:0] luma_term [3];
  logic [7:0]         luma_low [3];
  logic [7:0]         luma_high [3];
  logic               luma_use_left;
  logic signed [9:0]  co_residual [3];
  logic signed [11:0] co_term [3];
  logic [8:0]         co_low [3];
  logic [8:0]         co_high [3];
  logic               co_use_left;
  logic signed [9:0]  cg_residual [3];
  logic signed [11:0] cg_term [3];
  logic [8:0]         cg_low [3];
  logic [8:0]         cg_high [3];
  logic               cg_use_left;

  // Reconstruction stage
  logic        r1_slice_first;
  logic        r1_first_line;
  logic        r1_line_start;
  logic [2:0]  r1_remaining;
  logic [1:0]  r1_group_size;
  logic        r1_output;
  logic        r1_picture_first;
  logic        r1_last_output;
  logic        r1_ich;
  logic [2:0]  r1_mpp;
  logic [3:0]  r1_qlevel [3];
  logic [4:0]  r1_index [3];
  logic signed [8:0]  r1_luma_residual [3];
  logic signed [10:0] r1_luma_term [3];
  logic [7:0]         r1_luma_low [3];
  logic [7:0]         r1_luma_high [3];
  logic               r1_luma_use_left;
  logic signed [9:0]  r1_co_residual [3];
  logic signed [11:0] r1_co_term [3];
  logic [8:0]         r1_co_low [3];
  logic [8:0]         r1_co_high [3];
  logic               r1_co_use_left;
  logic signed [9:0]  r1_cg_residual [3];
  logic signed [11:0] r1_cg_term [3];
  logic [8:0]         r1_cg_low [3];
  logic [8:0]         r1_cg_high [3];
  logic               r1_cg_use_left;

  logic [7:0]  left_luma;
  logic [8:0]  left_co;
  logic [8:0]  left_cg;
  logic [PIXEL_BITS-1:0] left_recon;
  logic [PIXEL_BITS-1:0] r1_above [7];
  logic [7:0]  luma_recon [3];
  logic [8:0]  co_recon [3];
  logic [8:0]  cg_recon [3];
  logic [PIXEL_BITS-1:0] r1_pixel [3];

  // Output stage
  logic [PIXEL_BITS-1:0] w1_pixel [3];
  logic [2:0]  w1_remaining;
  logic [1:0]  w1_group_size;
  logic        w1_output;
  logic        w1_picture_first;
  logic        w1_last_output;
  logic [PIXEL_BITS-1:0] middle_pixel;
  logic [PIXEL_BITS-1:0] out_pixel [3];
  logic        out_last;
  logic [1:0]  out_pixels;

  // Performance
  logic        measuring;
  logic        stall_written;
  logic [31:0] cycle_count;
  logic [31:0] pixel_count;
  logic [31:0] cycle_count_now;
  logic [31:0] pixel_count_now;

  // ==========================================================================
  // Picture parameters
  // ==========================================================================

  dsc_parameters u_parameters (
    .clk       (core_clk),
    .scan_en   (scan_en),
    .load      (start_q),
    .pps       (pps),
    .supported (supported),
    .params    (params)
  );

  // ==========================================================================
  // Stage enables and clock gates
  // ==========================================================================

  assign e2_valid_next = advance ? parse : e2_valid;
  assign r1_valid_next = advance ? e2_valid : r1_valid;
  assign w1_valid_next = advance ? r1_valid : w1_valid;
  assign e1_busy_next  = init_q || (e1_busy && !(parse && e1_last_of_picture));

  // A start word held behind an unfinished picture means its data was cut
  // short. Only the parse stage is stopped, and the groups already parsed
  // still drain into the FIFO before the next picture begins.
  assign abort = e1_busy && !init_q && !parse && !words_ready && start_held;

  // A parse cycle takes the words of the next group for granted, so that the
  // stage enables do not wait for the word requests. A failed load clears
  // words_ok, which turns the next cycle into a stall of every stage.
  assign advance      = advance_try && words_ok;
  assign parse        = parse_try && words_ok;
  assign e1_step      = e1_step_try && words_ok;
  assign e2_step      = e2_step_try && words_ok;
  assign r1_step      = r1_step_try && words_ok;
  assign load_failed  = parse && e1_busy_next && !fe_load;
  assign stall_idle   = words_ok ? stall_held : stall_failed;

  assign parse_next   = e1_busy_next && lb_ready && (parse || words_ready);
  assign advance_next = !abort && !fifo_almost_full
                      && (parse_next || (!e1_busy_next && (e2_valid_next || r1_valid_next || w1_valid_next)));

  assign drained = !e1_busy && !start_q && !init_q && !e2_valid && !r1_valid && !w1_valid;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      advance_try  <= 1'b0;
      parse_try    <= 1'b0;
      words_ok     <= 1'b1;
      start_q      <= 1'b0;
      init_q       <= 1'b0;
      e1_step_try  <= 1'b0;
      e2_step_try  <= 1'b0;
      r1_step_try  <= 1'b0;
      stall_held   <= 1'b0;
      stall_failed <= 1'b0;
      e1_busy      <= 1'b0;
      e2_valid     <= 1'b0;
      r1_valid     <= 1'b0;
      w1_valid     <= 1'b0;
    end else begin
      start_q      <= picture_begin;
      init_q       <= start_q;
      advance_try  <= advance_next;
      parse_try    <= advance_next && parse_next;
      words_ok     <= !load_failed;
      e1_step_try  <= (advance_next && parse_next) || start_q;
      e2_step_try  <= (advance_next && e2_valid_next) || start_q;
      r1_step_try  <= advance_next && r1_valid_next;
      stall_held   <= !advance_next && (fifo_almost_full || (e1_busy_next && !parse && !words_ready && !rb_valid));
      stall_failed <= fifo_almost_full || (e1_busy_next && !rb_valid);
      e1_busy      <= abort ? 1'b0 : e1_busy_next;
      e2_valid     <= e2_valid_next;
      r1_valid     <= r1_valid_next;
      w1_valid     <= w1_valid_next;
    end
  end

  // ==========================================================================
  // Front end
  // ==========================================================================

  assign fe_jump = parse && e1_last_of_slice && !e1_last_of_picture;

  dsc_front_end u_front_end (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .rb_valid         (rb_valid),
    .rb_data          (rb_data),
    .rb_picture_start (rb_picture_start),
    .rb_ready         (rb_ready),
    .rb_skip          (rb_skip),
    .rb_skip_words    (rb_skip_words),
    .drained          (drained),
    .begin_allowed    (decoder_enable && supported),
    .finish           (parse && e1_last_of_picture),
    .abort            (abort),
    .picture_begin    (picture_begin),
    .start_dropped    (start_dropped),
    .start_held       (start_held),
    .picture_base     (picture_base),
    .jump             (fe_jump),
    .jump_position    (e1_chunk_end),
    .load             (fe_load),
    .load_count       (fe_load_count),
    .enough_for       (fe_enough),
    .words            (fe_words)
  );

  // ==========================================================================
  // E1: parse position
  // ==========================================================================

  // Line flags are kept in flops, so that the slice restart reaches the parse
  // units straight from a register
  assign e1_group_size      = e1_line_end ? e1_remaining[1:0] : 2'd3;
  assign e1_last_of_slice   = e1_line_end && e1_slice_last_line;
  assign e1_last_of_picture = e1_last_of_slice && e1_picture_last_line;
  assign e1_restart         = init_q || e1_last_of_slice;

  always_comb begin
    position_start = position_q;
    if (init_q) begin
      position_start.line_start        = 1'b1;
      position_start.remaining         = params.pic_width;
      position_start.line_end          = (params.pic_width <= 11'd3);
      position_start.line_in_slice     = '0;
      position_start.line              = '0;
      position_start.first_line        = 1'b1;
      position_start.second_line       = 1'b0;
      position_start.slice_last_line   = (params.slice_height == 16'd1);
      position_start.picture_last_line = (params.pic_height <= 16'd1);
      position_start.output_line       = (params.pic_height != 16'd0);
      position_start.output_last_line  = (params.pic_height == 16'd1);
      position_start.phase             = '0;
      position_start.slice_first       = 1'b1;
      position_start.chunk_end         = picture_base + {12'd0, params.pic_width};
    end else begin
      position_start.phase       = e1_last_of_slice ? 2'd0 : (e1_phase + 2'd1);
      position_start.slice_first = e1_last_of_slice;
      if (e1_line_end) begin
        position_start.line_start        = 1'b1;
        position_start.remaining         = params.pic_width;
        position_start.line_end          = (params.pic_width <= 11'd3);
        position_start.line_in_slice     = e1_last_of_slice ? 16'd0 : (e1_line_in_slice + 16'd1);
        position_start.line              = e1_line + 16'd1;
        position_start.first_line        = e1_last_of_slice;
        position_start.second_line       = e1_first_line && !e1_last_of_slice;
        position_start.slice_last_line   = e1_last_of_slice ? (params.slice_height == 16'd1)
                                                            : ((e1_line_in_slice + 16'd2) == params.slice_height);
        position_start.picture_last_line = ((e1_line + 16'd2) >= params.pic_height);
        position_start.output_line       = ((e1_line + 16'd1) < params.pic_height);
        position_start.output_last_line  = ((e1_line + 16'd2) == params.pic_height);
        position_start.chunk_end         = e1_chunk_end + {12'd0, params.pic_width};
      end else begin
        position_start.line_start = 1'b0;
        position_start.remaining  = e1_remaining - 11'd3;
        position_start.line_end   = (e1_remaining <= 11'd6);
      end
    end
  end

  dsc_register_bank #(
    .WIDTH ($bits(position_t))
  ) u_position (
    .clk     (core_clk),
    .enable  (e1_step),
    .scan_en (scan_en),
    .d       (position_start),
    .q       (position_q)
  );

  assign e1_line_start        = position_q.line_start;
  assign e1_remaining         = position_q.remaining;
  assign e1_line_end          = position_q.line_end;
  assign e1_line_in_slice     = position_q.line_in_slice;
  assign e1_line              = position_q.line;
  assign e1_first_line        = position_q.first_line;
  assign e1_slice_last_line   = position_q.slice_last_line;
  assign e1_picture_last_line = position_q.picture_last_line;
  assign e1_output_line       = position_q.output_line;
  assign e1_output_last_line  = position_q.output_last_line;
  assign e1_phase             = position_q.phase;
  assign e1_slice_first       = position_q.slice_first;
  assign e1_chunk_end         = position_q.chunk_end;

  // ==========================================================================
  // E1: entropy decoding and rate control offsets
  // ==========================================================================

  dsc_entropy u_entropy (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .step             (e1_step),
    .init             (init_q),
    .advance          (advance),
    .parsing          (parse),
    .busy             (e1_busy),
    .restart          (e1_restart),
    .last_of_picture  (e1_last_of_picture),
    .group_phase      (e1_phase),
    .line_end         (e1_line_end),
    .qp_next          (qp_next),
    .flatness_min_qp  (params.flatness_min_qp),
    .flatness_max_qp  (params.flatness_max_qp),
    .top_max_qp       (params.rc.range_max_qp[14]),
    .words            (fe_words),
    .enough_for       (fe_enough),
    .load             (fe_load),
    .load_count       (fe_load_count),
    .words_ready      (words_ready),
    .flat_apply       (flat_apply),
    .flat_very        (flat_very),
    .unit_mpp         (e2_mpp),
    .unit_size        (e2_size),
    .unit_field       (e2_field),
    .unit_index       (e2_index),
    .group_ich        (e2_ich),
    .coded_bits       (e2_coded_bits),
    .rc_size_unit     (e2_rc_size),
    .mpp_count        (e2_mpp_count),
    .luma_pred_size   (e2_luma_pred_size),
    .chroma_pred_size (e2_chroma_pred_size),
    .first_flat_none  (e2_first_flat_none),
    .group_qp         (e2_qp),
    .qp               (e1_qp),
    .stream_underrun  (stream_underrun)
  );

  // The offsets run one group ahead, on the position that the parse stage
  // loads next
  assign next_group_size = position_start.line_end ? position_start.remaining[1:0] : 2'd3;
  assign next_slice_last = position_start.line_end && position_start.slice_last_line;

  dsc_rc_offset u_rc_offset (
    .clk              (core_clk),
    .scan_en          (scan_en),
    .step             (e1_step),
    .advance          (advance),
    .init             (init_q),
    .restart          (next_slice_last),
    .params           (params.offset),
    .model_size       (params.rc.rc_model_size),
    .first_group      (position_start.slice_first),
    .first_line       (position_start.first_line),
    .second_line      (position_start.second_line),
    .line_end         (position_start.line_end),
    .group_size       (next_group_size),
    .scale            (e2_scale),
    .target_base      (e2_target_base),
    .throttle         (e2_throttle),
    .drain_bits       (e2_drain_bits),
    .scale_ahead      (e1_scale),
    .throttle_ahead   (e1_throttle)
  );

  assign e1_remaining_short = (e1_remaining > 11'd7) ? 3'd7 : e1_remaining[2:0];

  dsc_register_bank #(
    .WIDTH (12)
  ) u_e2_position (
    .clk     (core_clk),
    .enable  (advance),
    .scan_en (scan_en),
    .d       ({e1_last_of_slice, e1_slice_first, e1_first_line, e1_line_start,
               e1_remaining_short, e1_group_size, e1_output_line,
               e1_slice_first && (e1_line == 16'd0), e1_line_end && e1_output_last_line}),
    .q       ({e2_slice_last, e2_slice_first, e2_first_line, e2_line_start, e2_remaining,
               e2_group_size, e2_output, e2_picture_first, e2_last_output})
  );

  // The line edge flags select the above pixels in all three prediction
  // units, so the chroma units have copies of their own to cut the fanout
  dsc_register_bank #(
    .WIDTH (10)
  ) u_e2_edges (
    .clk     (core_clk),
    .enable  (advance),
    .scan_en (scan_en),
    .d       ({e1_first_line, e1_line_start, e1_remaining_short, e1_first_line, e1_line_start, e1_remaining_short}),
    .q       ({e2_co_first_line, e2_co_line_start, e2_co_remaining, e2_cg_first_line, e2_cg_line_start,
               e2_cg_remaining})
  );

  // ==========================================================================
  // E2: rate control
  // ==========================================================================

  dsc_rate_control u_rate_control (
    .clk               (core_clk),
    .scan_en           (scan_en),
    .step              (e2_step),
    .parse_step        (e1_step),
    .offset_load       (advance),
    .params            (params.rc),
    .init              (init_q),
    .slice_last        (e2_slice_last),
    .first_line        (e2_first_line),
    .coded_bits        (e2_coded_bits),
    .rc_size_unit      (e2_rc_size),
    .mpp_count         (e2_mpp_count),
    .group_ich         (e2_ich),
    .luma_pred_size    (e2_luma_pred_size),
    .chroma_pred_size  (e2_chroma_pred_size),
    .first_flat_none   (e2_first_flat_none),
    .scale             (e2_scale),
    .target_base       (e2_target_base),
    .throttle          (e2_throttle),
    .drain_bits        (e2_drain_bits),
    .scale_ahead       (e1_scale),
    .throttle_ahead    (e1_throttle),
    .parse_slice_first (e1_slice_first),
    .qp                (e1_qp),
    .flat_apply        (flat_apply),
    .flat_very         (flat_very),
    .qp_next           (qp_next),
    .model_error       (model_error)
  );

  // ==========================================================================
  // E2: line above and prediction terms
  // ==========================================================================

  line_buffer u_line_buffer (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .restart         (init_q),
    .groups_per_line (params.groups_per_line),
    .round_chroma    (params.linebuf_round),
    .shift           (parse),
    .ready           (lb_ready),
    .window          (window),
    .store           (advance && w1_valid),
    .store_group     ({w1_pixel[0], w1_pixel[1], w1_pixel[2]})
  );

  always_comb begin
    for (int index = 0; index < 15; index++) begin
      window_luma[index] = window[index][25:18];
      window_co[index]   = window[index][17:9];
      window_cg[index]   = window[index][8:0];
    end
  end

  assign e2_qlevel[0] = luma_qlevel(e2_qp);
  assign e2_qlevel[1] = chroma_qlevel(e2_qp);
  assign e2_qlevel[2] = chroma_qlevel(e2_qp);

  dsc_predict #(.BITS(8)) u_predict_luma (
    .field      (e2_field[0]),
    .size       (e2_size[0]),
    .qlevel     (e2_qlevel[0]),
    .above      (window_luma),
    .first_line (e2_first_line),
    .line_start (e2_line_start),
    .remaining  (e2_remaining),
    .residual   (luma_residual),
    .term       (luma_term),
    .low        (luma_low),
    .high       (luma_high),
    .use_left   (luma_use_left)
  );

  dsc_predict #(.BITS(9)) u_predict_co (
    .field      (e2_field[1]),
    .size       (e2_size[1]),
    .qlevel     (e2_qlevel[1]),
    .above      (window_co),
    .first_line (e2_co_first_line),
    .line_start (e2_co_line_start),
    .remaining  (e2_co_remaining),
    .residual   (co_residual),
    .term       (co_term),
    .low        (co_low),
    .high       (co_high),
    .use_left   (co_use_left)
  );

  dsc_predict #(.BITS(9)) u_predict_cg (
    .field      (e2_field[2]),
    .size       (e2_size[2]),
    .qlevel     (e2_qlevel[2]),
    .above      (window_cg),
    .first_line (e2_cg_first_line),
    .line_start (e2_cg_line_start),
    .remaining  (e2_cg_remaining),
    .residual   (cg_residual),
    .term       (cg_term),
    .low        (cg_low),
    .high       (cg_high),
    .use_left   (cg_use_left)
  );

  dsc_ich_above u_ich_above (
    .above      (window),
    .line_start (e2_line_start),
    .remaining  (e2_remaining),
    .pixel      (above_pixel)
  );

  dsc_register_bank #(
    .WIDTH (42)
  ) u_r1_control (
    .clk     (core_clk),
    .enable  (advance),
    .scan_en (scan_en),
    .d       ({e2_slice_first, e2_first_line, e2_line_start, e2_remaining, e2_group_size, e2_output,
               e2_picture_first, e2_last_output, e2_ich, e2_mpp, e2_qlevel[0], e2_qlevel[1], e2_qlevel[2],
               e2_index[0], e2_index[1], e2_index[2]}),
    .q       ({r1_slice_first, r1_first_line, r1_line_start, r1_remaining, r1_group_size, r1_output,
               r1_picture_first, r1_last_output, r1_ich, r1_mpp, r1_qlevel[0], r1_qlevel[1], r1_qlevel[2],
               r1_index[0], r1_index[1], r1_index[2]})
  );

  dsc_register_bank #(
    .WIDTH (7 * PIXEL_BITS)
  ) u_r1_above (
    .clk     (core_clk),
    .enable  (advance),
    .scan_en (scan_en),
    .d       ({above_pixel[0], above_pixel[1], above_pixel[2], above_pixel[3], above_pixel[4], above_pixel[5],
               above_pixel[6]}),
    .q       ({r1_above[0], r1_above[1], r1_above[2], r1_above[3], r1_above[4], r1_above[5], r1_above[6]})
  );

  dsc_register_bank #(
    .WIDTH (109)
  ) u_r1_luma (
    .clk     (core_clk),
    .enable  (advance),
    .scan_en (scan_en),
    .d       ({luma_residual[0], luma_residual[1], luma_residual[2], luma_term[0], luma_term[1], luma_term[2],
               luma_low[0], luma_low[1], luma_low[2], luma_high[0], luma_high[1], luma_high[2], luma_use_left}),
    .q       ({r1_luma_residual[0], r1_luma_residual[1], r1_luma_residual[2], r1_luma_term[0], r1_luma_term[1],
               r1_luma_term[2], r1_luma_low[0], r1_luma_low[1], r1_luma_low[2], r1_luma_high[0], r1_luma_high[1],
               r1_luma_high[2], r1_luma_use_left})
  );

  dsc_register_bank #(
    .WIDTH (121)
  ) u_r1_co (
    .clk     (core_clk),
    .enable  (advance),
    .scan_en (scan_en),
    .d       ({co_residual[0], co_residual[1], co_residual[2], co_term[0], co_term[1], co_term[2],
               co_low[0], co_low[1], co_low[2], co_high[0], co_high[1], co_high[2], co_use_left}),
    .q       ({r1_co_residual[0], r1_co_residual[1], r1_co_residual[2], r1_co_term[0], r1_co_term[1],
               r1_co_term[2], r1_co_low[0], r1_co_low[1], r1_co_low[2], r1_co_high[0], r1_co_high[1],
               r1_co_high[2], r1_co_use_left})
  );

  dsc_register_bank #(
    .WIDTH (121)
  ) u_r1_cg (
    .clk     (core_clk),
    .enable  (advance),
    .scan_en (scan_en),
    .d       ({cg_residual[0], cg_residual[1], cg_residual[2], cg_term[0], cg_term[1], cg_term[2],
               cg_low[0], cg_low[1], cg_low[2], cg_high[0], cg_high[1], cg_high[2], cg_use_left}),
    .q       ({r1_cg_residual[0], r1_cg_residual[1], r1_cg_residual[2], r1_cg_term[0], r1_cg_term[1],
               r1_cg_term[2], r1_cg_low[0], r1_cg_low[1], r1_cg_low[2], r1_cg_high[0], r1_cg_high[1],
               r1_cg_high[2], r1_cg_use_left})
  );

  // ==========================================================================
  // R1: reconstruction and history
  // ==========================================================================

  // The left neighbour is the midpoint at every line start, and the midpoint
  // predictor takes the last pixel inside the line of the group before
  assign left_luma  = r1_line_start ? 8'h80  : w1_pixel[2][25:18];
  assign left_co    = r1_line_start ? 9'h100 : w1_pixel[2][17:9];
  assign left_cg    = r1_line_start ? 9'h100 : w1_pixel[2][8:0];

  always_comb begin
    if (r1_slice_first) begin
      left_recon = '0;
    end else if (w1_remaining == 3'd1) begin
      left_recon = w1_pixel[0];
    end else if (w1_remaining == 3'd2) begin
      left_recon = w1_pixel[1];
    end else begin
      left_recon = w1_pixel[2];
    end
  end

  dsc_reconstruct #(.BITS(8)) u_reconstruct_luma (
    .left       (left_luma),
    .left_recon (left_recon[25:18]),
    .use_left   (r1_luma_use_left),
    .midpoint   (r1_mpp[0]),
    .qlevel     (r1_qlevel[0]),
    .residual   (r1_luma_residual),
    .term       (r1_luma_term),
    .low        (r1_luma_low),
    .high       (r1_luma_high),
    .recon      (luma_recon)
  );

  dsc_reconstruct #(.BITS(9)) u_reconstruct_co (
    .left       (left_co),
    .left_recon (left_recon[17:9]),
    .use_left   (r1_co_use_left),
    .midpoint   (r1_mpp[1]),
    .qlevel     (r1_qlevel[1]),
    .residual   (r1_co_residual),
    .term       (r1_co_term),
    .low        (r1_co_low),
    .high       (r1_co_high),
    .recon      (co_recon)
  );

  dsc_reconstruct #(.BITS(9)) u_reconstruct_cg (
    .left       (left_cg),
    .left_recon (left_recon[8:0]),
    .use_left   (r1_cg_use_left),
    .midpoint   (r1_mpp[2]),
    .qlevel     (r1_qlevel[2]),
    .residual   (r1_cg_residual),
    .term       (r1_cg_term),
    .low        (r1_cg_low),
    .high       (r1_cg_high),
    .recon      (cg_recon)
  );

  always_comb begin
    for (int index = 0; index < 3; index++) begin
      r1_pixel[index] = {luma_recon[index], co_recon[index], cg_recon[index]};
    end
  end

  // The history registers the pixels of the group, from the reconstruction
  // or from its own entries, so w1_pixel leaves flops.
  dsc_history u_history (
    .clk         (core_clk),
    .scan_en     (scan_en),
    .step        (r1_step),
    .slice_first (r1_slice_first),
    .insert      (!r1_line_start),
    .first_line  (r1_first_line),
    .above_used  (!r1_first_line),
    .above       (r1_above),
    .ich         (r1_ich),
    .recon       (r1_pixel),
    .index       (r1_index),
    .pixel       (w1_pixel)
  );

  dsc_register_bank #(
    .WIDTH (8)
  ) u_w1 (
    .clk     (core_clk),
    .enable  (advance),
    .scan_en (scan_en),
    .d       ({r1_remaining, r1_group_size, r1_output, r1_picture_first, r1_last_output}),
    .q       ({w1_remaining, w1_group_size, w1_output, w1_picture_first, w1_last_output})
  );

  // ==========================================================================
  // W1: pixel FIFO write and colour conversion
  // ==========================================================================

  assign middle_pixel = (w1_group_size == 2'd1) ? w1_pixel[0] : w1_pixel[1];

  // Pixels past the end of a partial last group repeat the last pixel
  dsc_register_bank #(
    .WIDTH (3 * PIXEL_BITS + 4)
  ) u_output (
    .clk     (core_clk),
    .enable  (advance),
    .scan_en (scan_en),
    .d       ({w1_pixel[0], middle_pixel, (w1_group_size == 2'd3) ? w1_pixel[2] : middle_pixel, w1_picture_first,
               w1_last_output, w1_group_size}),
    .q       ({out_pixel[0], out_pixel[1], out_pixel[2], group_first, out_last, out_pixels})
  );

  for (genvar index = 0; index < 3; index++) begin : g_color
    dsc_color u_color (
      .pixel (out_pixel[index]),
      .rgb   (group_rgb[71 - 24*index -: 24])
    );
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
    end else begin
      group_valid <= advance && w1_valid && w1_output;
    end
  end

  // ==========================================================================
  // Status and performance
  // ==========================================================================

  // One decoder_error for the first damage seen in a picture. The buffer model
  // check and the parse underrun end long paths, so both are reported a cycle
  // late.
  assign stream_error = underrun_q || model_error_q;

  // A stall holds back the group written in the next cycle, so the count
  // takes the stall flag a cycle late to line up with the FIFO writes.
  assign cycle_count_now = (group_valid && group_first) ? 32'd1 : (cycle_count + 32'(!stall_written));
  assign pixel_count_now = (group_valid && group_first) ? {30'd0, out_pixels}
                                                        : (pixel_count + (group_valid ? {30'd0, out_pixels} : 32'd0));

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      measuring            <= 1'b0;
      stall_written        <= 1'b0;
      cycle_count          <= '0;
      pixel_count          <= '0;
      picture_count        <= '0;
      picture_done_toggle  <= 1'b0;
      decoder_error_toggle <= 1'b0;
      error_reported       <= 1'b0;
      model_error_q        <= 1'b0;
      underrun_q           <= 1'b0;
    end else begin
      model_error_q <= advance && e2_valid && model_error;
      underrun_q    <= parse && stream_underrun;
      stall_written <= stall_idle;
      if (group_valid && group_first) begin
        measuring <= !out_last;
      end else if (group_valid && out_last) begin
        measuring <= 1'b0;
      end
      if (measuring || (group_valid && group_first)) begin
        cycle_count <= cycle_count_now;
        pixel_count <= pixel_count_now;
      end
      if (group_valid && out_last) begin
        picture_count       <= picture_count + 32'd1;
        picture_done_toggle <= !picture_done_toggle;
      end
      if (abort || (start_dropped && decoder_enable) || (stream_error && !error_reported)) begin
        decoder_error_toggle <= !decoder_error_toggle;
      end
      if (start_q) begin
        error_reported <= 1'b0;
      end else if (stream_error) begin
        error_reported <= 1'b1;
      end
    end
  end

  // The results are registers of the register map, so only axi_rst_n clears
  // them and they keep their values through core_rst_n.
  always_ff @(posedge core_clk or negedge perf_rst_n) begin
    if (!perf_rst_n) begin
      perf_cycles <= '0;
      perf_pixels <= '0;
    end else if (group_valid && out_last) begin
      perf_cycles <= cycle_count_now;
      perf_pixels <= pixel_count_now;
    end
  end

endmodule
