// ============================================================================
// dsc_ich_above.sv
// History entries taken from the line above
// ============================================================================

// Entries 25 to 31 name the seven pixels above the group centre. The centre
// is held three pixels inside the line ends, so the window moves right at
// the first group and left at the last one or two.
module dsc_ich_above
  import dsc_pkg::*;
(
  input  logic [14:0][PIXEL_BITS-1:0] above,
  input  logic [4:0]                  index [3],
  input  logic                        line_start,
  input  logic [2:0]                  remaining,
  output logic [PIXEL_BITS-1:0]       pixel [3]
);

  logic signed [3:0] shift;
  logic [3:0]        position [3];

  always_comb begin
    if (line_start) begin
      shift = 4'sd2;
    end else if (remaining <= 3'd4) begin
      shift = $signed({1'b0, remaining}) - 4'sd5;
    end else begin
      shift = 4'sd0;
    end
  end

  always_comb begin
    for (int slot = 0; slot < 3; slot++) begin
      position[slot] = 4'(shift + $signed({1'b0, index[slot][2:0]}) + 4'sd4 - 4'sd1);
      pixel[slot]    = above[position[slot]];
    end
  end

endmodule
