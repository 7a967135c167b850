// ============================================================================
// frame_buffer.sv
// Four link frames from rx_word_clk to tx_word_clk
// ============================================================================

module frame_buffer
  import repeater_pkg::*;
#(
  parameter int FRAMES     = 4,
  parameter int FRAME_BITS = 2
) (
  // Receive side
  input  logic                            rx_word_clk,
  input  logic                            rx_clear_n,
  input  logic                            scan_en,
  input  logic                            slot_valid,
  input  logic [SLOT_BITS-1:0]            slot_index,
  input  logic [WORD_BITS-1:0]            slot_data,
  input  logic                            slot_data_valid,
  input  logic                            slot_picture_start,
  input  logic                            slot_table_version,
  input  logic                            slot_forward,
  input  logic [STREAM_BITS-1:0]          slot_stream,
  input  logic                            frame_done,
  input  logic                            frame_good,

  // Transmit side
  input  logic                            tx_word_clk,
  input  logic                            tx_clear_n,
  output logic [FRAME_BITS:0]             frames_written,
  output logic [FRAME_BITS:0]             frames_freed,
  input  logic                            free_frame,
  input  logic                            read_enable,
  input  logic [FRAME_BITS+SLOT_BITS-1:0] read_addr,
  output logic [WORD_BITS-1:0]            read_data,

  // Per-slot and per-frame flags, valid for written frames only
  output logic [FRAMES*SLOTS-1:0]         stored_data_valid,
  output logic [FRAMES*SLOTS-1:0]         stored_picture_start,
  output logic [FRAMES*NUM_STREAMS-1:0]   stored_streams,
  output logic [FRAMES-1:0]               stored_version,
  output logic [FRAMES-1:0]               stored_good
);

  localparam int PTR_BITS = FRAME_BITS + 1;

  logic [PTR_BITS-1:0] written_gray;
  logic [PTR_BITS-1:0] freed_gray;
  logic [PTR_BITS-1:0] written_gray_tx;
  logic [PTR_BITS-1:0] freed_gray_rx;

  // ==========================================================================
  // Receive side
  // ==========================================================================

  logic [PTR_BITS-1:0]   write_frame;
  logic                  storing;
  logic                  lost;

  logic                  commit;
  logic                  first_slot;
  logic [PTR_BITS-1:0]   frame_now;
  logic [PTR_BITS-1:0]   frame_now_gray;
  logic                  room;
  logic                  store;
  logic [FRAME_BITS-1:0] store_frame;

  // A framing error closes one frame on the cycle that opens the next, so
  // slot 0 goes to the frame after the one being closed.
  assign commit         = frame_done & storing;
  assign first_slot     = slot_valid & (slot_index == '0);
  assign frame_now      = write_frame + PTR_BITS'(commit);
  assign frame_now_gray = frame_now ^ (frame_now >> 1);
  assign room           = (frame_now_gray != {~freed_gray_rx[PTR_BITS-1:PTR_BITS-2], freed_gray_rx[PTR_BITS-3:0]});
  assign store          = slot_valid & (first_slot ? room : storing);
  assign store_frame    = frame_now[FRAME_BITS-1:0];

  // A frame that finds no room is dropped, and the next stored frame is sent
  // as failed so that the displays downstream resynchronize.
  always_ff @(posedge rx_word_clk or negedge rx_clear_n) begin
    if (!rx_clear_n) begin
      write_frame  <= '0;
      written_gray <= '0;
      storing      <= 1'b0;
      lost         <= 1'b1;
    end else begin
      write_frame  <= frame_now;
      written_gray <= frame_now_gray;
      storing      <= first_slot ? room : (storing & ~frame_done);
      lost         <= (first_slot & ~room) | (lost & ~commit);
    end
  end

  // --------------------------------------------------------------------------
  // Per-slot and per-frame flags
  // --------------------------------------------------------------------------

  // Slots arrive in order, so each frame's flags shift in from the top and
  // slot k lands in bit k after the 64th slot. The shift registers are
  // clock gated, eight flops to a gate.
  localparam int GATE_FLOPS = 8;

  for (genvar frame = 0; frame < FRAMES; frame++) begin : g_frame
    logic                   shift;
    logic [SLOTS-1:0]       valid_shifted;
    logic [SLOTS-1:0]       start_shifted;
    logic [NUM_STREAMS-1:0] slot_streams;

    assign shift         = store & (store_frame == FRAME_BITS'(frame));
    assign valid_shifted = {slot_data_valid, stored_data_valid[frame*SLOTS+1 +: SLOTS-1]};
    assign start_shifted = {slot_picture_start, stored_picture_start[frame*SLOTS+1 +: SLOTS-1]};
    assign slot_streams  = slot_forward ? (NUM_STREAMS'(1) << slot_stream) : '0;

    for (genvar group = 0; group < SLOTS / GATE_FLOPS; group++) begin : g_group
      logic                  valid_clk;
      logic                  start_clk;
      logic [GATE_FLOPS-1:0] valid_bits;
      logic [GATE_FLOPS-1:0] start_bits;

      clock_gate u_valid_gate (
        .clk       (rx_word_clk),
        .enable    (shift),
        .scan_en   (scan_en),
        .gated_clk (valid_clk)
      );

      clock_gate u_start_gate (
        .clk       (rx_word_clk),
        .enable    (shift),
        .scan_en   (scan_en),
        .gated_clk (start_clk)
      );

      always_ff @(posedge valid_clk) begin
        valid_bits <= valid_shifted[group*GATE_FLOPS +: GATE_FLOPS];
      end

      always_ff @(posedge start_clk) begin
        start_bits <= start_shifted[group*GATE_FLOPS +: GATE_FLOPS];
      end

      assign stored_data_valid[frame*SLOTS + group*GATE_FLOPS +: GATE_FLOPS]    = valid_bits;
      assign stored_picture_start[frame*SLOTS + group*GATE_FLOPS +: GATE_FLOPS] = start_bits;
    end

    always_ff @(posedge rx_word_clk) begin
      if (shift & first_slot) begin
        stored_streams[frame*NUM_STREAMS +: NUM_STREAMS] <= slot_streams;
        stored_version[frame]                            <= slot_table_version;
      end else if (shift) begin
        stored_streams[frame*NUM_STREAMS +: NUM_STREAMS] <= stored_streams[frame*NUM_STREAMS +: NUM_STREAMS] | slot_streams;
      end
      if (commit & (write_frame[FRAME_BITS-1:0] == FRAME_BITS'(frame))) begin
        stored_good[frame] <= frame_good & ~lost;
      end
    end
  end

  // Freed pointer into rx_word_clk
  for (genvar bit_index = 0; bit_index < PTR_BITS; bit_index++) begin : g_freed_sync
    sync_2ff u_sync (
      .clk   (rx_word_clk),
      .rst_n (rx_clear_n),
      .d     (freed_gray[bit_index]),
      .q     (freed_gray_rx[bit_index])
    );
  end

  // ==========================================================================
  // Storage
  // ==========================================================================

  logic [WORD_BITS-1:0] read_word;

  sram_2p_256x32 u_fb0 (
    .a_clk    (rx_word_clk),
    .a_enable (store),
    .a_write  (1'b1),
    .a_addr   ({store_frame, slot_index}),
    .a_wdata  (slot_data[31:0]),
    .a_rdata  (),
    .b_clk    (tx_word_clk),
    .b_enable (read_enable),
    .b_write  (1'b0),
    .b_addr   (read_addr),
    .b_wdata  ('0),
    .b_rdata  (read_word[31:0])
  );

  sram_2p_256x32 u_fb1 (
    .a_clk    (rx_word_clk),
    .a_enable (store),
    .a_write  (1'b1),
    .a_addr   ({store_frame, slot_index}),
    .a_wdata  (slot_data[63:32]),
    .a_rdata  (),
    .b_clk    (tx_word_clk),
    .b_enable (read_enable),
    .b_write  (1'b0),
    .b_addr   (read_addr),
    .b_wdata  ('0),
    .b_rdata  (read_word[63:32])
  );

  // ==========================================================================
  // Transmit side
  // ==========================================================================

  // Written pointer into tx_word_clk
  for (genvar bit_index = 0; bit_index < PTR_BITS; bit_index++) begin : g_written_sync
    sync_2ff u_sync (
      .clk   (tx_word_clk),
      .rst_n (tx_clear_n),
      .d     (written_gray[bit_index]),
      .q     (written_gray_tx[bit_index])
    );
  end

  for (genvar bit_index = 0; bit_index < PTR_BITS; bit_index++) begin : g_written_binary
    assign frames_written[bit_index] = ^written_gray_tx[PTR_BITS-1:bit_index];
  end

  logic [PTR_BITS-1:0] freed_next;

  assign freed_next = frames_freed + 1'b1;

  always_ff @(posedge tx_word_clk or negedge tx_clear_n) begin
    if (!tx_clear_n) begin
      frames_freed <= '0;
      freed_gray   <= '0;
    end else if (free_frame) begin
      frames_freed <= freed_next;
      freed_gray   <= freed_next ^ (freed_next >> 1);
    end
  end

  // Read capture at the macro
  always_ff @(posedge tx_word_clk) begin
    read_data <= read_word;
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // True when two Gray codes differ in at most one bit
  function automatic logic gray_step(input logic [PTR_BITS-1:0] current, input logic [PTR_BITS-1:0] previous);
    gray_step = (((current ^ previous) & ((current ^ previous) - 1'b1)) == '0);
  endfunction

  assert property (@(posedge rx_word_clk) disable iff (!rx_clear_n) gray_step(written_gray, $past(written_gray)));
  assert property (@(posedge tx_word_clk) disable iff (!tx_clear_n) gray_step(freed_gray, $past(freed_gray)));

endmodule
