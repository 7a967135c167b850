// ============================================================================
// dsc_history.sv
// Indexed color history, update and lookup
// ============================================================================

// The three pixels of the previous group enter the history at the start of
// the next group of the same line, most recent first. After a group coded
// from the history, a pixel equal to a valid entry moves that entry to the
// front instead of adding one; otherwise the least recent entry is dropped.
// The three insertions are resolved at once: every entry ends up at most
// three places further back, so each slot selects one of four old entries.
// Outside the first line of a slice entries 25 to 31 are never searched, so
// those slots hold the seven pixels above the group instead, loaded with the
// group, and one lookup serves both kinds of entry. The lookup reads the
// flops, for the group that was updated last.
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

  // Pixels above this group
  input  logic                    above_used,
  input  logic [PIXEL_BITS-1:0]   above [7],

  // Lookup for the group of the last update
  input  logic [4:0]              index [3],
  output logic [PIXEL_BITS-1:0]   pixel [3]
);

  logic [PIXEL_BITS-1:0]  entry_q [ICH_ENTRIES];
  logic [ICH_ENTRIES-1:0] valid_q;

  logic [ICH_ENTRIES-1:0] reserved;
  logic [ICH_ENTRIES-1:0] in_list;
  logic [ICH_ENTRIES-1:0] equal [3];
  logic                   same_10;
  logic                   same_20;
  logic                   same_21;
  logic                   merged_1;
  logic                   merged_2;
  logic [1:0]             front_2;
  logic [1:0]             front_3;
  logic [PIXEL_BITS-1:0]  front [3];
  logic [2:0]             searching;
  logic [ICH_ENTRIES-1:0] search [3];
  logic [ICH_ENTRIES-1:0] found_ahead [3];
  logic [ICH_ENTRIES-1:0] found_below [3];
  logic [ICH_ENTRIES-1:0] removed [3];
  logic [ICH_ENTRIES-1:0] removed_any;
  logic [1:0]             removed_before [ICH_ENTRIES];
  logic [1:0]             shift [ICH_ENTRIES];
  logic [ICH_ENTRIES-1:0] use_front;
  logic [PIXEL_BITS-1:0]  entry [ICH_ENTRIES];
  logic [ICH_ENTRIES-1:0] valid;

  // Bit i set when any bit below i is set, in five OR levels
  function automatic logic [ICH_ENTRIES-1:0] any_below(input logic [ICH_ENTRIES-1:0] vector);
    logic [ICH_ENTRIES-1:0] span;
    span = vector << 1;
    for (int level = 0; level < 5; level++) begin
      span = span | (span << (1 << level));
    end
    any_below = span;
  endfunction

  // Valid entries inside the reserved part. Each entry carries its own valid
  // flag, which moves with it, so the search list needs no count compare.
  assign reserved = first_line ? '1 : ICH_ENTRIES'((1 << ICH_ABOVE) - 1);
  assign in_list  = slice_first ? '0 : (valid_q & reserved);

  always_comb begin
    for (int slot = 0; slot < ICH_ENTRIES; slot++) begin
      for (int step = 0; step < 3; step++) begin
        equal[step][slot] = (entry_q[slot] == prev_pixel[step]);
      end
    end
  end

  // Pixels of the group equal to each other replace one another at the front
  assign same_10  = (prev_pixel[1] == prev_pixel[0]);
  assign same_20  = (prev_pixel[2] == prev_pixel[0]);
  assign same_21  = (prev_pixel[2] == prev_pixel[1]);
  assign merged_1 = prev_ich && same_10;
  assign merged_2 = prev_ich && (same_21 || (same_20 && !same_10));
  assign front_2  = merged_1 ? 2'd1 : 2'd2;
  assign front_3  = front_2 + 2'(!merged_2);

  assign front[0] = prev_pixel[2];
  assign front[1] = (!merged_1 && prev_ich && same_21) ? prev_pixel[0] : prev_pixel[1];
  assign front[2] = prev_pixel[0];

  // Merge enables. They gate the prefix results rather than its inputs, so
  // the compares among the group's own pixels stay off the prefix path.
  assign searching[0] = prev_ich;
  assign searching[1] = prev_ich && !merged_1;
  assign searching[2] = prev_ich && !merged_2;

  // Entry taken out by each insertion: the first equal valid one. A pixel
  // that is not merged at the front differs from the earlier pixels, so the
  // three searches are independent. An entry that an earlier insertion has
  // already pushed past the reserved part may still be found, which gives the
  // same list because that entry is dropped either way.
  for (genvar step = 0; step < 3; step++) begin : g_step
    assign search[step]      = equal[step] & in_list;
    assign found_ahead[step] = any_below(search[step]);
    assign found_below[step] = searching[step] ? found_ahead[step] : '0;
    assign removed[step]     = searching[step] ? (search[step] & ~found_ahead[step]) : '0;
  end

  assign removed_any = removed[0] | removed[1] | removed[2];

  always_comb begin
    for (int slot = 0; slot < ICH_ENTRIES; slot++) begin
      removed_before[slot] = 2'(found_below[0][slot]) + 2'(found_below[1][slot]) + 2'(found_below[2][slot]);
    end
  end

  // New order: the front pixels, then the kept entries, each moved back by
  // the front size less the entries removed ahead of it
  always_comb begin
    for (int slot = 0; slot < ICH_ENTRIES; slot++) begin
      logic [3:1] take_old;
      logic       moving;
      moving = insert && reserved[slot];
      for (int back = 1; back <= 3; back++) begin
        take_old[back] = moving && (slot >= back) && !removed_any[(slot >= back) ? slot-back : 0]
                         && ({1'b0, removed_before[(slot >= back) ? slot-back : 0]} + 3'(back) == {1'b0, front_3});
      end
      shift[slot]     = {take_old[3] | take_old[2], take_old[3] | take_old[1]};
      use_front[slot] = moving && (slot < 3) && (2'(slot) < front_3);
    end
  end

  always_comb begin
    for (int slot = 0; slot < ICH_ENTRIES; slot++) begin
      case (shift[slot])
        2'd0: begin
          entry[slot] = entry_q[slot];
          valid[slot] = in_list[slot];
        end
        2'd1: begin
          entry[slot] = entry_q[(slot >= 1) ? slot-1 : 0];
          valid[slot] = in_list[(slot >= 1) ? slot-1 : 0];
        end
        2'd2: begin
          entry[slot] = entry_q[(slot >= 2) ? slot-2 : 0];
          valid[slot] = in_list[(slot >= 2) ? slot-2 : 0];
        end
        default: begin
          entry[slot] = entry_q[(slot >= 3) ? slot-3 : 0];
          valid[slot] = in_list[(slot >= 3) ? slot-3 : 0];
        end
      endcase
      if (use_front[slot]) begin
        entry[slot] = front[(slot < 3) ? slot : 0];
        valid[slot] = 1'b1;
      end
    end
  end

  // Lookup
  always_comb begin
    for (int slot = 0; slot < 3; slot++) begin
      pixel[slot] = entry_q[index[slot]];
    end
  end

  always_ff @(posedge step_clk) begin
    for (int slot = 0; slot < ICH_ENTRIES; slot++) begin
      if (above_used && slot >= ICH_ABOVE) begin
        entry_q[slot] <= above[slot - ICH_ABOVE];
      end else begin
        entry_q[slot] <= entry[slot];
      end
    end
    valid_q <= valid;
  end

endmodule
