// ============================================================================
// dsc_front_end.sv
// Rate buffer prefetch window and mux word read port
// ============================================================================

// Byte positions are absolute and free running, so a jump to the next slice
// start is only a new read position. Words that land entirely before the read
// position are fetched at full rate and never read, which discards the slice
// padding without a separate skip counter.
module dsc_front_end (
  input  logic         clk,
  input  logic         rst_n,

  // Rate buffer
  input  logic         rb_valid,
  input  logic [63:0]  rb_data,
  input  logic         rb_picture_start,
  output logic         rb_ready,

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
  logic [22:0]  read_position;
  logic [22:0]  position;
  logic [22:0]  fill;
  logic [22:0]  lead [4];
  logic [3:0]   room;
  logic         space_next;
  logic [22:0]  start_position;
  logic [22:0]  step_6;
  logic [22:0]  step_12;
  logic [22:0]  step_18;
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

  // Flow control, from flops so that the rate buffer sees a short path. The
  // room for the next word is worked out for each possible read step and
  // picked once the step is known.
  assign write_next = write_position + (stored ? 23'd8 : 23'd0);
  assign rb_ready   = active ? (space && !held) : (drained && !held);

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

  // Word store
  assign stored = take && (active || (rb_picture_start && begin_allowed));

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

  // Read position
  assign position   = jump ? jump_position : read_position;
  assign step_6     = position + 23'd6;
  assign step_12    = position + 23'd12;
  assign step_18    = position + 23'd18;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_position <= '0;
    end else if (picture_begin) begin
      read_position <= start_position;
    end else if (load) begin
      case (load_count)
        2'd0:    read_position <= position;
        2'd1:    read_position <= step_6;
        2'd2:    read_position <= step_12;
        default: read_position <= step_18;
      endcase
    end else if (jump) begin
      read_position <= jump_position;
    end
  end

  // Three mux words from the read position
  assign fill       = write_position - position;
  assign available  = fill[22] ? 6'd0 : ((fill[21:6] != '0) ? 6'd32 : fill[5:0]);
  assign enough_for = {available >= 6'd18, available >= 6'd12, available >= 6'd6, 1'b1};
  assign doubled   = {buffer, buffer};
  assign words     = doubled[511 - 8*position[4:0] -: 144];

endmodule
