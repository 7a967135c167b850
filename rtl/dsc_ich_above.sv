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

  // Window start in the 15 pixels from -6 to +8 around the group
  always_comb begin
    for (int entry = 0; entry < 7; entry++) begin
      if (line_start) begin
        pixel[entry] = above[entry + 6];
      end else begin
        case (remaining)
          3'd1:    pixel[entry] = above[entry];
          3'd2:    pixel[entry] = above[entry + 1];
          3'd3:    pixel[entry] = above[entry + 2];
          3'd4:    pixel[entry] = above[entry + 3];
          default: pixel[entry] = above[entry + 4];
        endcase
      end
    end
  end

endmodule
