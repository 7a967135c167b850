// ============================================================================
// dsc_history.sv
// Indexed color history, update and lookup
// ============================================================================

// The three pixels of the previous group enter the history at the start of
// the next group of the same line, most recent first. A pixel moves an equal
// entry to the front only when the previous group was itself coded from the
// history; otherwise the least recent entry is dropped.
module dsc_history
  import dsc_pkg::*;
(
  input  logic                    step_clk,

  // Update from the previous group
  input  logic                    slice_first,
  input  logic                    insert,
  input  logic                    first_line,
  input  logic                    prev_ich,
  input  logic [PIXEL_BITS-1:0]   prev_pixel [3],

  // Lookup for this group
  input  logic [4:0]              index [3],
  input  logic [PIXEL_BITS-1:0]   above [3],
  output logic [PIXEL_BITS-1:0]   pixel [3]
);

  logic [PIXEL_BITS-1:0] entry_q [ICH_ENTRIES];
  logic [5:0]            count_q;

  logic [PIXEL_BITS-1:0] entry [4][ICH_ENTRIES];
  logic [5:0]            count [4];
  logic [5:0]            reserved;

  assign reserved = first_line ? 6'd32 : 6'(ICH_ABOVE);

  always_comb begin
    entry[0] = entry_q;
    count[0] = slice_first ? 6'd0 : count_q;
    for (int step = 0; step < 3; step++) begin
      logic [5:0] location;
      logic       found;
      location = reserved - 6'd1;
      found    = 1'b0;
      for (int slot = 0; slot < ICH_ENTRIES; slot++) begin
        if (!found && (6'(slot) < reserved)) begin
          if (6'(slot) >= count[step]) begin
            location = 6'(slot);
            found    = 1'b1;
          end else if (prev_ich && (entry[step][slot] == prev_pixel[step])) begin
            location = 6'(slot);
            found    = 1'b1;
          end
        end
      end
      for (int slot = 0; slot < ICH_ENTRIES; slot++) begin
        if (!insert) begin
          entry[step+1][slot] = entry[step][slot];
        end else if (slot == 0) begin
          entry[step+1][slot] = prev_pixel[step];
        end else if (6'(slot) <= location) begin
          entry[step+1][slot] = entry[step][slot-1];
        end else begin
          entry[step+1][slot] = entry[step][slot];
        end
      end
      if (insert && (location >= count[step])) begin
        count[step+1] = location + 6'd1;
      end else begin
        count[step+1] = count[step];
      end
    end
  end

  always_comb begin
    for (int slot = 0; slot < 3; slot++) begin
      if (first_line || (index[slot] < 5'(ICH_ABOVE))) begin
        pixel[slot] = entry[3][index[slot]];
      end else begin
        pixel[slot] = above[slot];
      end
    end
  end

  always_ff @(posedge step_clk) begin
    entry_q <= entry[3];
    count_q <= count[3];
  end

endmodule
