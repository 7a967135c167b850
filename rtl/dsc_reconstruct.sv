// ============================================================================
// dsc_reconstruct.sv
// Prediction, residual add and clamp of one component
// ============================================================================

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

  localparam logic [BITS-1:0] MAX_VALUE = {BITS{1'b1}};
  localparam logic [BITS-1:0] MID_VALUE = {1'b1, {(BITS-1){1'b0}}};

  logic [BITS-1:0]        level_mask;
  logic [BITS-1:0]        center;
  logic signed [BITS+3:0] base;
  logic signed [BITS+3:0] sum;
  logic [BITS-1:0]        bound_low;
  logic [BITS-1:0]        bound_high;
  logic [BITS-1:0]        predicted;
  logic signed [BITS+1:0] value;

  function automatic logic [BITS-1:0] clamp_pixel(input logic signed [BITS+1:0] pixel);
    if (pixel < 0) begin
      clamp_pixel = '0;
    end else if (pixel > $signed({2'b00, MAX_VALUE})) begin
      clamp_pixel = MAX_VALUE;
    end else begin
      clamp_pixel = pixel[BITS-1:0];
    end
  endfunction

  // Midpoint keeps the low bits of the last reconstructed pixel
  assign level_mask = BITS'((1 << qlevel) - 1);
  assign center     = MID_VALUE | (left_recon & level_mask);

  always_comb begin
    for (int index = 0; index < 3; index++) begin
      base       = use_left ? $signed({4'b0000, left}) : '0;
      sum        = base + (BITS+4)'(term[index]);
      bound_low  = (left < low[index]) ? left : low[index];
      bound_high = (left > high[index]) ? left : high[index];
      if (sum < $signed({4'b0000, bound_low})) begin
        predicted = bound_low;
      end else if (sum > $signed({4'b0000, bound_high})) begin
        predicted = bound_high;
      end else begin
        predicted = sum[BITS-1:0];
      end
      if (midpoint) begin
        value = $signed({2'b00, center}) + (BITS+2)'(residual[index]);
      end else begin
        value = $signed({2'b00, predicted}) + (BITS+2)'(residual[index]);
      end
      recon[index] = clamp_pixel(value);
    end
  end

endmodule
