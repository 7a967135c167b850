// ============================================================================
// dsc_pkg.sv
// Decoder sizes, quantization tables and parameter record
// ============================================================================

package dsc_pkg;

  // Coding profile
  localparam int MUX_WORD_BITS = 48;
  localparam int MAX_SE_BITS   = 36;
  localparam int SHIFTER_BITS  = MAX_SE_BITS + MUX_WORD_BITS;
  localparam int FIELD_BITS    = 27;
  localparam int ICH_ENTRIES   = 32;
  localparam int ICH_ABOVE     = 25;
  localparam int PIXEL_BITS    = 26;
  localparam int GROUP_BITS    = 3 * PIXEL_BITS;
  localparam int MAX_WIDTH     = 1920;
  localparam int MIN_WIDTH     = 48;

  // Flatness overrides fixed by the standard for 8-bit components
  localparam logic [3:0] SOMEWHAT_FLAT_QP = 4'd7;
  localparam logic [3:0] VERY_FLAT_QP     = 4'd1;
  localparam logic [3:0] FLAT_QP_DELTA    = 4'd4;

  // Buffer model constants
  localparam int OVERFLOW_AVOID = -172;
  localparam int RC_LOW_FULL    = 192;
  localparam int RC_EDGE_FULL   = 64;

  // The standard lets the scale rise without limit. At 8 x rc_model_size - 7
  // and above every negative model is below the lowest threshold, so the
  // scale is held at the top of this width with no change to any result.
  localparam int RC_SCALE_BITS  = 19;

  typedef logic [RC_SCALE_BITS-1:0] rc_scale_t;

  // Rate control offsets and their schedule
  typedef struct packed {
    logic [9:0]  initial_xmit_delay;
    logic [5:0]  initial_scale_value;
    logic [15:0] scale_increment_interval;
    logic [11:0] scale_decrement_interval;
    logic [4:0]  first_line_bpg_offset;
    logic [15:0] nfl_bpg_offset;
    logic [15:0] slice_bpg_offset;
    logic [15:0] initial_offset;
    logic [15:0] final_offset;
    logic [4:0]  second_line_bpg_offset;
    logic [15:0] nsl_bpg_offset;
    logic [15:0] second_line_offset_adj;
  } dsc_offset_params_t;

  // Rate control model and ranges
  typedef struct packed {
    logic [15:0]      rc_model_size;
    logic [3:0]       rc_edge_factor;
    logic [4:0]       rc_quant_incr_limit0;
    logic [4:0]       rc_quant_incr_limit1;
    logic [3:0]       rc_tgt_offset_hi;
    logic [3:0]       rc_tgt_offset_lo;
    logic [13:0][7:0] rc_buf_thresh;
    logic [14:0][3:0] range_min_qp;
    logic [14:0][3:0] range_max_qp;
    logic [14:0][5:0] range_bpg_offset;
    logic [19:0]      rc_buffer_bits;
  } dsc_rc_params_t;

  // Picture parameters held for one picture
  typedef struct packed {
    logic [15:0]        pic_height;
    logic [10:0]        pic_width;
    logic [9:0]         groups_per_line;
    logic [15:0]        slice_height;
    logic               linebuf_round;
    logic [3:0]         flatness_min_qp;
    logic [3:0]         flatness_max_qp;
    dsc_offset_params_t offset;
    dsc_rc_params_t     rc;
  } dsc_params_t;

  // QP to quantization level, 8-bit components
  function automatic logic [3:0] luma_qlevel(input logic [3:0] qp);
    case (qp)
      4'd0, 4'd1, 4'd2:   luma_qlevel = 4'd0;
      4'd3, 4'd4:         luma_qlevel = 4'd1;
      4'd5, 4'd6:         luma_qlevel = 4'd2;
      4'd7, 4'd8:         luma_qlevel = 4'd3;
      4'd9, 4'd10:        luma_qlevel = 4'd4;
      4'd11, 4'd12, 4'd13: luma_qlevel = 4'd5;
      4'd14:              luma_qlevel = 4'd6;
      default:            luma_qlevel = 4'd7;
    endcase
  endfunction

  function automatic logic [3:0] chroma_qlevel(input logic [3:0] qp);
    case (qp)
      4'd0:               chroma_qlevel = 4'd0;
      4'd1:               chroma_qlevel = 4'd1;
      4'd2, 4'd3:         chroma_qlevel = 4'd2;
      4'd4, 4'd5:         chroma_qlevel = 4'd3;
      4'd6, 4'd7:         chroma_qlevel = 4'd4;
      4'd8, 4'd9:         chroma_qlevel = 4'd5;
      4'd10, 4'd11:       chroma_qlevel = 4'd6;
      4'd12:              chroma_qlevel = 4'd7;
      default:            chroma_qlevel = 4'd8;
    endcase
  endfunction

  // Bits needed for a signed residual: one more than the highest bit that
  // differs from the sign, and none for zero
  function automatic logic [3:0] residual_size(input logic signed [9:0] value);
    logic [8:0] magnitude;
    logic [8:0] highest;
    magnitude = value[9] ? ~value[8:0] : value[8:0];
    highest   = magnitude;
    for (int shift = 1; shift < 9; shift++) begin
      highest = highest & ~(magnitude >> shift);
    end
    residual_size = '0;
    for (int position = 0; position < 9; position++) begin
      residual_size = residual_size | ({4{highest[position]}} & 4'(position + 2));
    end
    if (value == '1) begin
      residual_size = 4'd1;
    end
  endfunction

endpackage
