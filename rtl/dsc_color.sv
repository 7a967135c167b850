// ============================================================================
// dsc_color.sv
// YCoCg-R to RGB conversion of one pixel
// ============================================================================

module dsc_color
  import dsc_pkg::*;
(
  input  logic [PIXEL_BITS-1:0] pixel,
  output logic [23:0]           rgb
);

  logic signed [10:0] luma;
  logic signed [10:0] orange;
  logic signed [10:0] green;
  logic signed [10:0] temp;
  logic signed [10:0] red;
  logic signed [10:0] green_out;
  logic signed [10:0] blue;

  function automatic logic [7:0] clamp_component(input logic signed [10:0] value);
    if (value < 0) begin
      clamp_component = 8'd0;
    end else if (value > 11'sd255) begin
      clamp_component = 8'd255;
    end else begin
      clamp_component = value[7:0];
    end
  endfunction

  // Chroma is held with an offset of 256
  assign luma      = $signed({3'b000, pixel[25:18]});
  assign orange    = $signed({2'b00, pixel[17:9]}) - 11'sd256;
  assign green     = $signed({2'b00, pixel[8:0]}) - 11'sd256;
  assign temp      = luma - (green >>> 1);
  assign green_out = green + temp;
  assign blue      = temp - (orange >>> 1);
  assign red       = orange + blue;

  assign rgb = {clamp_component(red), clamp_component(green_out), clamp_component(blue)};

endmodule
