// ============================================================================
// link_rx.sv
// Link receiver with framing, CRC check and slot sorting
// ============================================================================

module link_rx
  import repeater_pkg::*;
(
  input  logic                   rx_word_clk,
  input  logic                   rx_rst_n,
  input  logic                   status_clear_n,

  // Link receive port
  input  logic [WORD_BITS-1:0]   link_rx_data,
  input  logic [FLAG_BITS-1:0]   link_rx_flags,

  // Incoming slot table, bank b slot k at [256*b + 4*k +: 4]
  input  logic [2*SLOTS*4-1:0]   in_table,

  // Own stream, to the rate buffer
  output logic                   own_valid,
  output logic [WORD_BITS-1:0]   own_data,
  output logic                   own_picture_start,
  output logic                   frame_done,
  output logic                   frame_good,

  // Slot words, to the frame buffer
  output logic                   slot_valid,
  output logic [SLOT_BITS-1:0]   slot_index,
  output logic [WORD_BITS-1:0]   slot_data,
  output logic                   slot_data_valid,
  output logic                   slot_picture_start,
  output logic                   slot_table_version,
  output logic                   slot_forward,
  output logic [STREAM_BITS-1:0] slot_stream,

  // Status
  output logic [1:0]             rx_table_banks,
  output logic                   frame_good_toggle,
  output logic                   crc_error_toggle,
  output logic                   framing_error_toggle,
  output logic                   active_version,
  output logic                   frame_locked
);

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------

  // Nothing may sit ahead of these flops, because the port leaves 3.2 ns.
  logic [WORD_BITS-1:0] word_data;
  logic [FLAG_BITS-1:0] word_flags;

  always_ff @(posedge rx_word_clk) begin
    word_data <= link_rx_data;
  end

  always_ff @(posedge rx_word_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      word_flags <= '0;
    end else begin
      word_flags <= link_rx_flags;
    end
  end

  // --------------------------------------------------------------------------
  // Frame alignment
  // --------------------------------------------------------------------------

  logic                 in_frame;
  logic [6:0]           position;
  logic                 frame_version;
  logic                 frame_start;
  logic                 framing_error;
  logic                 slot_word;
  logic                 crc_word;
  logic [SLOT_BITS-1:0] current_slot;
  logic                 current_bank;

  assign frame_start   = word_flags[FLAG_FRAME_START];
  assign framing_error = frame_start & in_frame;
  assign slot_word     = frame_start | (in_frame & ~position[6]);
  assign crc_word      = in_frame & position[6] & ~frame_start;
  assign current_slot  = frame_start ? '0 : position[SLOT_BITS-1:0];
  assign current_bank  = frame_start ? word_flags[FLAG_TABLE_VERSION] : frame_version;

  // Position of the word in word_data, 1 to 64 inside a frame
  always_ff @(posedge rx_word_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      in_frame      <= 1'b0;
      position      <= '0;
      frame_version <= 1'b0;
    end else if (frame_start) begin
      in_frame      <= 1'b1;
      position      <= 7'd1;
      frame_version <= word_flags[FLAG_TABLE_VERSION];
    end else if (in_frame) begin
      in_frame      <= ~position[6];
      position      <= position + 7'd1;
    end
  end

  // --------------------------------------------------------------------------
  // CRC check
  // --------------------------------------------------------------------------

  logic [15:0] crc;
  logic [15:0] crc_next;
  logic        crc_match;

  crc16_word u_crc (
    .crc_in  (frame_start ? CRC_INIT : crc),
    .data    ({word_flags, word_data}),
    .crc_out (crc_next)
  );

  always_ff @(posedge rx_word_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      crc <= CRC_INIT;
    end else if (slot_word) begin
      crc <= crc_next;
    end
  end

  assign crc_match = (crc == word_data[15:0]);

  // --------------------------------------------------------------------------
  // Slot table lookup
  // --------------------------------------------------------------------------

  // The entry of the following slot is looked up one word ahead. Slot 0
  // takes its entry straight from the table, since its bank arrives with it.
  logic [3:0]           next_entry;
  logic [3:0]           first_entry;
  logic [3:0]           entry;
  logic [SLOT_BITS-1:0] next_slot;
  logic                 own_slot;
  logic                 forward_slot;

  logic [3:0] in_entry [2*SLOTS];

  for (genvar index = 0; index < 2*SLOTS; index++) begin : g_entry
    assign in_entry[index] = in_table[index*4 +: 4];
  end

  assign next_slot   = current_slot + 1'b1;
  assign first_entry = word_flags[FLAG_TABLE_VERSION] ? in_entry[SLOTS] : in_entry[0];
  assign entry       = frame_start ? first_entry : next_entry;

  always_ff @(posedge rx_word_clk) begin
    next_entry <= in_entry[{current_bank, next_slot}];
  end

  assign own_slot     = slot_word & word_flags[FLAG_DATA_VALID] & (entry == SLOT_OWN);
  assign forward_slot = slot_word & word_flags[FLAG_DATA_VALID] & (entry < 4'(NUM_STREAMS));

  // --------------------------------------------------------------------------
  // Outputs to the rate buffer and frame buffer
  // --------------------------------------------------------------------------

  logic [WORD_BITS-1:0] stage_data;

  always_ff @(posedge rx_word_clk) begin
    stage_data <= word_data;
  end

  always_ff @(posedge rx_word_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      own_valid          <= 1'b0;
      own_picture_start  <= 1'b0;
      frame_done         <= 1'b0;
      frame_good         <= 1'b0;
      slot_valid         <= 1'b0;
      slot_index         <= '0;
      slot_data_valid    <= 1'b0;
      slot_picture_start <= 1'b0;
      slot_table_version <= 1'b0;
      slot_forward       <= 1'b0;
      slot_stream        <= '0;
    end else begin
      own_valid          <= own_slot;
      own_picture_start  <= own_slot & word_flags[FLAG_PICTURE_START];
      frame_done         <= crc_word | framing_error;
      frame_good         <= crc_word & crc_match;
      slot_valid         <= slot_word;
      slot_index         <= current_slot;
      slot_data_valid    <= word_flags[FLAG_DATA_VALID];
      slot_picture_start <= word_flags[FLAG_DATA_VALID] & word_flags[FLAG_PICTURE_START];
      slot_table_version <= word_flags[FLAG_TABLE_VERSION];
      slot_forward       <= forward_slot;
      slot_stream        <= entry[STREAM_BITS-1:0];
    end
  end

  assign own_data  = stage_data;
  assign slot_data = stage_data;

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------

  always_ff @(posedge rx_word_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      active_version <= 1'b0;
      frame_locked   <= 1'b0;
    end else if (crc_word) begin
      active_version <= crc_match ? frame_version : active_version;
      frame_locked   <= crc_match;
    end else if (framing_error) begin
      frame_locked   <= 1'b0;
    end
  end

  // Bank of the frame being sorted, registered since it crosses to axi_clk
  always_ff @(posedge rx_word_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      rx_table_banks <= '0;
    end else begin
      rx_table_banks <= {in_frame & frame_version, in_frame & ~frame_version};
    end
  end

  // Status toggles flip once per event
  always_ff @(posedge rx_word_clk or negedge status_clear_n) begin
    if (!status_clear_n) begin
      frame_good_toggle    <= 1'b0;
      crc_error_toggle     <= 1'b0;
      framing_error_toggle <= 1'b0;
    end else begin
      frame_good_toggle    <= frame_good_toggle ^ (crc_word & crc_match);
      crc_error_toggle     <= crc_error_toggle ^ (crc_word & ~crc_match);
      framing_error_toggle <= framing_error_toggle ^ framing_error;
    end
  end

endmodule
