// ============================================================================
// dsc_reconstruct.sv
// Prediction, residual add and clamp of one component
// ============================================================================

// The left neighbour is the only input on the group-to-group loop, so every
// value that does not depend on it is formed first. The left pixel then
// meets two compares, two clamped adds and the final select.
module dsc_reconstruct #(
  parameter int BITS = 8
) (
  input  logic [BITS-1:0]        left,
  input  logic [BITS-1:0]        left_recon,
  input  logic                   use_left,
  input  logic                   midpoint,
  input  logic [3:0]             qlevel,
  input  logic signed [BITS:0]   residual [3],
  input  logic signed [BITS+2:0] term [3],
  input  logic [BITS-1:0]        low [3],
  input  logic [BITS-1:0]        high [3],
  output logic [BITS-1:0]        recon [3]
);

  localparam int              WIDE      = BITS + 5;
  localparam logic [BITS-1:0] MAX_VALUE = {BITS{1'b1}};
  localparam logic [BITS-1:0] MID_VALUE = {1'b1, {(BITS-1){1'b0}}};

  logic [BITS-1:0]        level_mask;
  logic [BITS-1:0]        center;
  logic signed [WIDE-1:0] left_wide;
  logic signed [WIDE-1:0] offset [3];
  logic                   rising [3];
  logic [BITS-1:0]        bound [3];
  logic signed [WIDE-1:0] limit [3];
  logic signed [WIDE-1:0] offset_residual [3];
  logic [BITS-1:0]        bound_value [3];
  logic [BITS-1:0]        mid_value [3];
  logic                   passed [3];
  logic                   outside [3];
  logic [BITS-1:0]        free_value [3];
  logic [BITS-1:0]        left_value [3];

  function automatic logic [BITS-1:0] clamp_pixel(input logic signed [WIDE-1:0] pixel);
    if (pixel < 0) begin
      clamp_pixel = '0;
    end else if (pixel > $signed(WIDE'(MAX_VALUE))) begin
      clamp_pixel = MAX_VALUE;
    end else begin
      clamp_pixel = pixel[BITS-1:0];
    end
  endfunction

  // Midpoint keeps the low bits of the last reconstructed pixel
  assign level_mask = BITS'((1 << qlevel) - 1);
  assign center     = MID_VALUE | (left_recon & level_mask);

  // Terms that do not depend on the left neighbour. use_left is low only at
  // a line start, where left is the midpoint, so the term is taken relative
  // to the midpoint and the same left-based select serves every group.
  always_comb begin
    for (int index = 0; index < 3; index++) begin
      if (use_left) begin
        offset[index] = WIDE'(term[index]);
      end else begin
        offset[index] = WIDE'(term[index]) - $signed(WIDE'(MID_VALUE));
      end
      rising[index]          = (offset[index] >= 0);
      bound[index]           = rising[index] ? high[index] : low[index];
      limit[index]           = $signed(WIDE'(bound[index])) - offset[index];
      offset_residual[index] = offset[index] + WIDE'(residual[index]);
      bound_value[index]     = clamp_pixel($signed(WIDE'(bound[index])) + WIDE'(residual[index]));
      mid_value[index]       = clamp_pixel($signed(WIDE'(center)) + WIDE'(residual[index]));
    end
  end

  // Compares and adds on the left neighbour
  assign left_wide = $signed(WIDE'(left));

  always_comb begin
    for (int index = 0; index < 3; index++) begin
      if (rising[index]) begin
        passed[index]  = (left_wide > limit[index]);
        outside[index] = (left >= bound[index]);
      end else begin
        passed[index]  = (left_wide < limit[index]);
        outside[index] = (left <= bound[index]);
      end
      free_value[index] = clamp_pixel(left_wide + offset_residual[index]);
      left_value[index] = clamp_pixel(left_wide + WIDE'(residual[index]));
    end
  end

  // Final select
  always_comb begin
    for (int index = 0; index < 3; index++) begin
      if (midpoint) begin
        recon[index] = mid_value[index];
      end else if (!passed[index]) begin
        recon[index] = free_value[index];
      end else if (outside[index]) begin
        recon[index] = left_value[index];
      end else begin
        recon[index] = bound_value[index];
      end
    end
  end

endmodule
