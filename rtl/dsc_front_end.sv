// ============================================================================
// dsc_front_end.sv
// Rate buffer prefetch window and mux word read port
// ============================================================================

// Byte positions are absolute and free running, so a jump to the next slice
// start is only a new read position. The whole words of slice padding ahead of
// it are skipped in the rate buffer with one request, and any that still
// arrive land before the read position and are never read.
module dsc_front_end (
  input  logic         clk,
  input  logic         rst_n,

  // Rate buffer
  input  logic         rb_valid,
  input  logic [63:0]  rb_data,
  input  logic         rb_picture_start,
  output logic         rb_ready,
  output logic         rb_skip,
  output logic [8:0]   rb_skip_words,

  // Picture control
  input  logic         drained,
  input  logic         begin_allowed,
  input  logic         finish,
  input  logic         abort,
  output logic         picture_begin,
  output logic         start_dropped,
  output logic         start_held,
  output logic [22:0]  picture_base,

  // Mux word read port
  input  logic         jump,
  input  logic [22:0]  jump_position,
  input  logic         load,
  input  logic [1:0]   load_count,
  output logic [3:0]   enough_for,
  output logic [143:0] words
);

  logic [255:0] buffer;
  logic [511:0] doubled;
  logic [22:0]  write_position;
  logic [22:0]  read_base;
  logic [1:0]   read_step;
  logic [22:0]  read_position;
  logic [22:0]  position;
  logic [22:0]  fill;
  logic [22:0]  lead [4];
  logic [3:0]   room;
  logic         space_next;
  logic [22:0]  start_position;
  logic [5:0]   available;
  logic         active;
  logic         held;
  logic         take;
  logic         space;
  logic         stored;
  logic [22:0]  write_next;
  logic         idle_take;
  logic         held_begin;
  logic         held_drop;
  logic [19:0]  skip_gap;
  logic         skip_next;

  // Flow control, from flops so that the rate buffer sees a short path. The
  // room for the next word is worked out for each possible read step and
  // picked once the step is known.
  assign write_next = rb_skip ? (write_position + {11'd0, rb_skip_words, 3'd0})
                              : (write_position + (stored ? 23'd8 : 23'd0));
  assign rb_ready   = active ? (space && !held && !rb_skip) : (drained && !held);

  always_comb begin
    for (int step = 0; step < 4; step++) begin
      lead[step] = write_next - position - 23'(6 * step);
      room[step] = lead[step][22] || (lead[step] <= 23'd24);
    end
  end

  assign space_next = load ? room[load_count] : room[0];
  assign take      = rb_valid && rb_ready;
  assign idle_take = take && !active;

  // Picture start from the idle stream or from a word held in mid-picture
  assign held_begin    = !active && held && drained && begin_allowed;
  assign held_drop     = !active && held && drained && !begin_allowed;
  assign picture_begin = (idle_take && rb_picture_start && begin_allowed) || held_begin;
  assign start_dropped = (idle_take && rb_picture_start && !begin_allowed) || held_drop;
  assign start_held    = held;
  assign start_position = held ? (write_position - 23'd8) : write_position;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active       <= 1'b0;
      held         <= 1'b0;
      picture_base <= '0;
    end else begin
      if (picture_begin) begin
        active       <= 1'b1;
        picture_base <= start_position;
      end else if (finish || abort) begin
        active <= 1'b0;
      end

      if (take && active && rb_picture_start) begin
        held <= 1'b1;
      end else if (held_begin || held_drop) begin
        held <= 1'b0;
      end
    end
  end

  // Word store. A start word is stored even when its picture is dropped, so
  // that the profile check of the raw parameters stays off the flow control.
  assign stored = take && (active || rb_picture_start);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_position <= '0;
      space          <= 1'b0;
    end else begin
      write_position <= write_next;
      space          <= space_next;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      case (write_position[4:3])
        2'd0:    buffer[255:192] <= rb_data;
        2'd1:    buffer[191:128] <= rb_data;
        2'd2:    buffer[127:64]  <= rb_data;
        default: buffer[63:0]    <= rb_data;
      endcase
    end
  end

  // Padding skip at a slice start. No word is taken in the skip cycle, and
  // none is skipped once a picture start has been seen, since the words after
  // it belong to the next picture.
  assign skip_gap  = jump_position[22:3] - write_next[22:3];
  assign skip_next = jump && !held && !(take && rb_picture_start) && !skip_gap[19] && (skip_gap != '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rb_skip       <= 1'b0;
      rb_skip_words <= '0;
    end else begin
      rb_skip       <= skip_next;
      rb_skip_words <= (skip_gap[19:9] != '0) ? 9'd511 : skip_gap[8:0];
    end
  end

  // Read position. The word count of a load arrives late, so it is kept in a
  // register and added to the base at the start of the next cycle. The base
  // takes the position in every cycle, so that the load is not its enable.
  assign read_position = read_base + {19'd0, read_step, 2'b00} + {20'd0, read_step, 1'b0};
  assign position      = jump ? jump_position : read_position;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_base <= '0;
      read_step <= '0;
    end else if (picture_begin) begin
      read_base <= start_position;
      read_step <= '0;
    end else begin
      read_base <= position;
      read_step <= load ? load_count : 2'd0;
    end
  end

  // Three mux words from the read position. A start word held behind the
  // current picture sits in the window but is left out of the fill, so the
  // current picture runs out of bytes where its words end.
  assign fill       = start_position - position;
  assign available  = fill[22] ? 6'd0 : ((fill[21:6] != '0) ? 6'd32 : fill[5:0]);
  assign enough_for = {available >= 6'd18, available >= 6'd12, available >= 6'd6, 1'b1};
  assign doubled   = {buffer, buffer};
  assign words     = doubled[511 - 8*position[4:0] -: 144];

endmodule
