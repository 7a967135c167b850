// ============================================================================
// dsc_ich_above.sv
// Seven pixels above the group for the color history
// ============================================================================

// History entries 25 to 31 name the seven pixels above the group centre. The
// centre is held three pixels inside the line ends, so the window moves right
// at the first group and left at the last one or two.
module dsc_ich_above
  import dsc_pkg::*;
(
  input  logic [14:0][PIXEL_BITS-1:0] above,
  input  logic                        line_start,
  input  logic [2:0]                  remaining,
  output logic [PIXEL_BITS-1:0]       pixel [7]
);

  logic [2:0] first;

  // Window start in the 15 pixels from -6 to +8 around the group
  always_comb begin
    if (line_start) begin
      first = 3'd6;
    end else if (remaining <= 3'd4) begin
      first = remaining - 3'd1;
    end else begin
      first = 3'd4;
    end
  end

  always_comb begin
    for (int entry = 0; entry < 7; entry++) begin
      pixel[entry] = above[4'(first) + 4'(entry)];
    end
  end

endmodule
