// ============================================================================
// dsc_parameters.sv
// Picture parameter shadow and profile check
// ============================================================================

module dsc_parameters
  import dsc_pkg::*;
(
  input  logic          clk,
  input  logic          scan_en,
  input  logic          load,
  input  logic [1023:0] pps,
  output logic          supported,
  output dsc_params_t   params
);

  logic [7:0]  pps_byte [128];
  dsc_params_t next_params;
  logic [15:0] pic_width;
  logic [15:0] slice_width;
  logic [15:0] chunk_size;
  logic [9:0]  bits_per_pixel;
  logic [21:0] width_by_three;
  logic        qp_fields_valid;
  logic [13:0][7:0] buf_thresh;
  logic [14:0][3:0] min_qp;
  logic [14:0][3:0] max_qp;
  logic [14:0][5:0] bpg_offset;

  for (genvar index = 0; index < 128; index++) begin : g_byte
    assign pps_byte[index] = pps[8*index +: 8];
  end

  // Field extraction
  assign pic_width      = {pps_byte[8], pps_byte[9]};
  assign slice_width    = {pps_byte[12], pps_byte[13]};
  assign chunk_size     = {pps_byte[14], pps_byte[15]};
  assign bits_per_pixel = {pps_byte[4][1:0], pps_byte[5]};

  // Groups per line is (width + 2) / 3, exact up to 1922 with this reciprocal
  assign width_by_three = ({11'd0, pic_width[10:0]} + 22'd2) * 22'd683;

  for (genvar index = 0; index < 14; index++) begin : g_threshold
    assign buf_thresh[index] = pps_byte[44 + index];
  end

  for (genvar index = 0; index < 15; index++) begin : g_range
    assign min_qp[index]     = pps_byte[58 + 2*index][6:3];
    assign max_qp[index]     = {pps_byte[58 + 2*index][1:0], pps_byte[59 + 2*index][7:6]};
    assign bpg_offset[index] = pps_byte[59 + 2*index][5:0];
  end

  // The record is written whole, because a simulator was seen to corrupt a
  // field written on its own into this wide packed structure
  assign next_params = '{
    pic_height:      {pps_byte[6], pps_byte[7]},
    pic_width:       pic_width[10:0],
    groups_per_line: 10'(width_by_three >> 11),
    slice_height:    {pps_byte[10], pps_byte[11]},
    linebuf_round:   (pps_byte[3][3:0] == 4'd8),
    flatness_min_qp: pps_byte[36][3:0],
    flatness_max_qp: pps_byte[37][3:0],
    offset: '{
      initial_xmit_delay:       {pps_byte[16][1:0], pps_byte[17]},
      initial_scale_value:      pps_byte[21][5:0],
      scale_increment_interval: {pps_byte[22], pps_byte[23]},
      scale_decrement_interval: {pps_byte[24][3:0], pps_byte[25]},
      first_line_bpg_offset:    pps_byte[27][4:0],
      nfl_bpg_offset:           {pps_byte[28], pps_byte[29]},
      slice_bpg_offset:         {pps_byte[30], pps_byte[31]},
      initial_offset:           {pps_byte[32], pps_byte[33]},
      final_offset:             {pps_byte[34], pps_byte[35]},
      second_line_bpg_offset:   pps_byte[89][4:0],
      nsl_bpg_offset:           {pps_byte[90], pps_byte[91]},
      second_line_offset_adj:   {pps_byte[92], pps_byte[93]}
    },
    rc: '{
      rc_model_size:        {pps_byte[38], pps_byte[39]},
      rc_edge_factor:       pps_byte[40][3:0],
      rc_quant_incr_limit0: pps_byte[41][4:0],
      rc_quant_incr_limit1: pps_byte[42][4:0],
      rc_tgt_offset_hi:     pps_byte[43][7:4],
      rc_tgt_offset_lo:     pps_byte[43][3:0],
      rc_buf_thresh:        buf_thresh,
      range_min_qp:         min_qp,
      range_max_qp:         max_qp,
      range_bpg_offset:     bpg_offset,
      rc_buffer_bits:       20'(({10'd0, pps_byte[16][1:0], pps_byte[17]} + {4'd0, pps_byte[18], pps_byte[19]}) << 3)
    }
  };

  // QP fields above 15 are outside the 8-bit component range
  always_comb begin
    qp_fields_valid = !pps_byte[36][4] && !pps_byte[37][4];
    for (int index = 0; index < 15; index++) begin
      if (pps_byte[58 + 2*index][7] || pps_byte[58 + 2*index][2]) begin
        qp_fields_valid = 1'b0;
      end
    end
  end

  // Profile check
  assign supported = (pps_byte[0] == 8'h12)
                   && (pps_byte[3][7:4] == 4'd8)
                   && (pps_byte[3][3:0] >= 4'd8)
                   && (pps_byte[4][5:2] == 4'b0100)
                   && (bits_per_pixel == 10'd128)
                   && (pps_byte[88][1:0] == 2'b00)
                   && (slice_width == pic_width)
                   && (chunk_size == pic_width)
                   && (pic_width >= 16'(MIN_WIDTH))
                   && (pic_width <= 16'(MAX_WIDTH))
                   && (next_params.pic_height != 16'd0)
                   && (next_params.slice_height != 16'd0)
                   && qp_fields_valid;

  // Shadow registers
  dsc_register_bank #(
    .WIDTH ($bits(dsc_params_t))
  ) u_shadow (
    .clk     (clk),
    .enable  (load),
    .scan_en (scan_en),
    .d       (next_params),
    .q       (params)
  );

endmodule
