// ============================================================================
// repeater_core.sv
// Compressed-stream repeater core, top level
// ============================================================================

module repeater_core
  import repeater_pkg::*;
(
  // Clocks and resets
  input  logic        core_clk,
  input  logic        axi_clk,
  input  logic        rx_word_clk,
  input  logic        tx_word_clk,
  input  logic        pix_clk,
  input  logic        core_rst_n,
  input  logic        axi_rst_n,
  input  logic        rx_rst_n,
  input  logic        tx_rst_n,
  input  logic        pix_rst_n,

  // Link receive, west
  input  logic [63:0] link_rx_data,
  input  logic [3:0]  link_rx_flags,

  // Link transmit, west
  output logic [63:0] link_tx_data,
  output logic [3:0]  link_tx_flags,

  // Panel bus, east
  output logic [23:0] panel_rgb,
  output logic        panel_hs,
  output logic        panel_vs,
  output logic        panel_de,

  // AXI4-Lite register port, south
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic        irq,

  // Test, north
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [11:0] scan_in,
  output logic [11:0] scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_reset_n;
  logic axi_reset_n;
  logic rx_reset_n;
  logic tx_reset_n;
  logic pix_reset_n;
  logic table_arst_n;
  logic table_reset_n;
  logic perf_reset_n;

  reset_sync u_core_reset (.clk(core_clk),    .arst_n(core_rst_n), .test_mode(test_mode), .rst_n(core_reset_n));
  reset_sync u_axi_reset  (.clk(axi_clk),     .arst_n(axi_rst_n),  .test_mode(test_mode), .rst_n(axi_reset_n));
  reset_sync u_rx_reset   (.clk(rx_word_clk), .arst_n(rx_rst_n),   .test_mode(test_mode), .rst_n(rx_reset_n));
  reset_sync u_tx_reset   (.clk(tx_word_clk), .arst_n(tx_rst_n),   .test_mode(test_mode), .rst_n(tx_reset_n));
  reset_sync u_pix_reset  (.clk(pix_clk),     .arst_n(pix_rst_n),  .test_mode(test_mode), .rst_n(pix_reset_n));

  // The slot tables survive axi_rst_n alone, because the link units keep
  // reading them. They return to unused only when a link reset comes with it.
  assign table_arst_n = axi_rst_n | (rx_rst_n & tx_rst_n);

  reset_sync u_table_reset (.clk(axi_clk), .arst_n(table_arst_n), .test_mode(test_mode), .rst_n(table_reset_n));

  // The performance registers and the rate-model read snapshot are held in
  // core_clk, but they belong to the register file and take its reset.
  reset_sync u_perf_reset (.clk(core_clk), .arst_n(axi_rst_n), .test_mode(test_mode), .rst_n(perf_reset_n));

  // Crossing clears, one on each side of each crossing
  logic rx_core_clear_n;
  logic core_rx_clear_n;
  logic rx_tx_clear_n;
  logic tx_rx_clear_n;
  logic tx_core_clear_n;
  logic core_tx_clear_n;
  logic core_pix_clear_n;
  logic pix_core_clear_n;
  logic axi_rx_clear_n;
  logic rx_axi_clear_n;
  logic axi_pix_clear_n;
  logic pix_axi_clear_n;
  logic axi_core_clear_n;
  logic core_axi_clear_n;

  crossing_reset u_rx_core_clear  (.clk(rx_word_clk), .local_arst_n(rx_rst_n),   .far_arst_n(core_rst_n), .test_mode(test_mode), .clear_n(rx_core_clear_n));
  crossing_reset u_core_rx_clear  (.clk(core_clk),    .local_arst_n(core_rst_n), .far_arst_n(rx_rst_n),   .test_mode(test_mode), .clear_n(core_rx_clear_n));
  crossing_reset u_rx_tx_clear    (.clk(rx_word_clk), .local_arst_n(rx_rst_n),   .far_arst_n(tx_rst_n),   .test_mode(test_mode), .clear_n(rx_tx_clear_n));
  crossing_reset u_tx_rx_clear    (.clk(tx_word_clk), .local_arst_n(tx_rst_n),   .far_arst_n(rx_rst_n),   .test_mode(test_mode), .clear_n(tx_rx_clear_n));
  crossing_reset u_tx_core_clear  (.clk(tx_word_clk), .local_arst_n(tx_rst_n),   .far_arst_n(core_rst_n), .test_mode(test_mode), .clear_n(tx_core_clear_n));
  crossing_reset u_core_tx_clear  (.clk(core_clk),    .local_arst_n(core_rst_n), .far_arst_n(tx_rst_n),   .test_mode(test_mode), .clear_n(core_tx_clear_n));
  crossing_reset u_core_pix_clear (.clk(core_clk),    .local_arst_n(core_rst_n), .far_arst_n(pix_rst_n),  .test_mode(test_mode), .clear_n(core_pix_clear_n));
  crossing_reset u_pix_core_clear (.clk(pix_clk),     .local_arst_n(pix_rst_n),  .far_arst_n(core_rst_n), .test_mode(test_mode), .clear_n(pix_core_clear_n));
  crossing_reset u_axi_rx_clear   (.clk(axi_clk),     .local_arst_n(axi_rst_n),  .far_arst_n(rx_rst_n),   .test_mode(test_mode), .clear_n(axi_rx_clear_n));
  crossing_reset u_rx_axi_clear   (.clk(rx_word_clk), .local_arst_n(rx_rst_n),   .far_arst_n(axi_rst_n),  .test_mode(test_mode), .clear_n(rx_axi_clear_n));
  crossing_reset u_axi_pix_clear  (.clk(axi_clk),     .local_arst_n(axi_rst_n),  .far_arst_n(pix_rst_n),  .test_mode(test_mode), .clear_n(axi_pix_clear_n));
  crossing_reset u_pix_axi_clear  (.clk(pix_clk),     .local_arst_n(pix_rst_n),  .far_arst_n(axi_rst_n),  .test_mode(test_mode), .clear_n(pix_axi_clear_n));
  crossing_reset u_axi_core_clear (.clk(axi_clk),     .local_arst_n(axi_rst_n),  .far_arst_n(core_rst_n), .test_mode(test_mode), .clear_n(axi_core_clear_n));
  crossing_reset u_core_axi_clear (.clk(core_clk),    .local_arst_n(core_rst_n), .far_arst_n(axi_rst_n),  .test_mode(test_mode), .clear_n(core_axi_clear_n));

  // ==========================================================================
  // Register file, axi_clk
  // ==========================================================================

  logic                         decoder_enable;
  logic                         panel_enable;
  logic                         forward_enable;
  logic                         rate_model_enable;
  logic [127:0][7:0]            pps;
  logic [NUM_STREAMS-1:0][11:0] stream_chunk_words;
  logic [NUM_STREAMS-1:0][5:0]  stream_columns;
  logic [NUM_STREAMS-1:0][15:0] stream_drain_interval;
  logic [NUM_STREAMS-1:0][19:0] stream_line_cycles;
  logic [NUM_STREAMS-1:0][11:0] stream_active_lines;
  logic [NUM_STREAMS-1:0][11:0] stream_blank_lines;
  logic [NUM_STREAMS-1:0][19:0] stream_start_delay;
  logic [NUM_STREAMS-1:0][15:0] stream_buffer_words;
  logic [511:0]                 in_table;
  logic [511:0]                 out_table;
  logic [1:0]                   rx_table_banks;
  logic [1:0]                   tx_table_banks;
  logic [97:0]                  staged_panel_timing;
  logic                         apply_send;
  logic                         apply_busy;
  logic                         frame_good_event;
  logic                         rx_events_load;
  logic [2:0][3:0]              rx_events_delta;
  logic                         active_version_axi;
  logic                         frame_locked_axi;
  logic                         underrun_load;
  logic [15:0]                  underrun_delta_axi;
  logic                         picture_done_event;
  logic                         decoder_error_load;
  logic [0:0][0:0]              decoder_error_delta;
  logic [31:0]                  perf_pixels;
  logic [31:0]                  perf_cycles;
  logic                         rm_clear_busy;
  logic [NUM_STREAMS-1:0]       rm_underflow;
  logic [NUM_STREAMS-1:0]       rm_overflow;
  logic [7:0]                   rm_read_addr;
  logic [3:0]                   rm_read_request;
  logic [3:0]                   rm_read_result;
  logic                         rm_read_result_valid;
  logic [63:0]                  rm_read_data;

  axi_regs u_axi_regs (
    .clk                   (axi_clk),
    .rst_n                 (axi_reset_n),
    .table_rst_n           (table_reset_n),
    .scan_en               (scan_en),
    .s_axi_awaddr          (s_axi_awaddr),
    .s_axi_awvalid         (s_axi_awvalid),
    .s_axi_awready         (s_axi_awready),
    .s_axi_wdata           (s_axi_wdata),
    .s_axi_wstrb           (s_axi_wstrb),
    .s_axi_wvalid          (s_axi_wvalid),
    .s_axi_wready          (s_axi_wready),
    .s_axi_bresp           (s_axi_bresp),
    .s_axi_bvalid          (s_axi_bvalid),
    .s_axi_bready          (s_axi_bready),
    .s_axi_araddr          (s_axi_araddr),
    .s_axi_arvalid         (s_axi_arvalid),
    .s_axi_arready         (s_axi_arready),
    .s_axi_rdata           (s_axi_rdata),
    .s_axi_rresp           (s_axi_rresp),
    .s_axi_rvalid          (s_axi_rvalid),
    .s_axi_rready          (s_axi_rready),
    .irq                   (irq),
    .decoder_enable        (decoder_enable),
    .panel_enable          (panel_enable),
    .forward_enable        (forward_enable),
    .rate_model_enable     (rate_model_enable),
    .pps                   (pps),
    .stream_chunk_words    (stream_chunk_words),
    .stream_columns        (stream_columns),
    .stream_drain_interval (stream_drain_interval),
    .stream_line_cycles    (stream_line_cycles),
    .stream_active_lines   (stream_active_lines),
    .stream_blank_lines    (stream_blank_lines),
    .stream_start_delay    (stream_start_delay),
    .stream_buffer_words   (stream_buffer_words),
    .in_table              (in_table),
    .out_table             (out_table),
    .rx_table_banks        (rx_table_banks),
    .tx_table_banks        (tx_table_banks),
    .panel_timing          (staged_panel_timing),
    .apply_send            (apply_send),
    .apply_busy            (apply_busy),
    .pix_ready             (axi_pix_clear_n),
    .frame_good            (frame_good_event),
    .rx_events_load        (rx_events_load),
    .crc_error_delta       (rx_events_delta[0]),
    .framing_error_delta   (rx_events_delta[1]),
    .overflow_delta        (rx_events_delta[2]),
    .table_version         (active_version_axi),
    .frame_locked          (frame_locked_axi),
    .underrun_load         (underrun_load),
    .underrun_delta        (underrun_delta_axi),
    .picture_done          (picture_done_event),
    .decoder_error         (decoder_error_load & decoder_error_delta[0][0]),
    .perf_pixels           (perf_pixels),
    .perf_cycles           (perf_cycles),
    .rm_clear_busy         (rm_clear_busy),
    .rm_underflow          (rm_underflow),
    .rm_overflow           (rm_overflow),
    .rm_read_addr          (rm_read_addr),
    .rm_read_request       (rm_read_request),
    .rm_read_result        (rm_read_result),
    .rm_read_result_valid  (rm_read_result_valid),
    .rm_read_data          (rm_read_data)
  );

  // ==========================================================================
  // Settings and status crossings
  // ==========================================================================

  logic [97:0] pix_panel_timing;
  logic        pix_timing_load;
  logic        forward_enable_tx;
  logic [15:0] underrun_delta;
  logic        underrun_send;
  logic        underrun_busy;
  logic        frame_good_toggle;
  logic        crc_error_toggle;
  logic        framing_error_toggle;
  logic        rb_overflow_toggle;
  logic        active_version;
  logic        frame_locked;
  logic        picture_done_toggle;
  logic        decoder_error_toggle;

  settings_cdc #(.WIDTH(98)) u_pix_settings (
    .src_clk     (axi_clk),
    .src_clear_n (axi_pix_clear_n),
    .src_send    (apply_send),
    .src_data    (staged_panel_timing),
    .src_busy    (apply_busy),
    .dst_clk     (pix_clk),
    .dst_rst_n   (pix_reset_n),
    .scan_en     (scan_en),
    .dst_clear_n (pix_axi_clear_n),
    .dst_data    (pix_panel_timing),
    .dst_load    (pix_timing_load)
  );

  settings_cdc #(.WIDTH(16)) u_underrun_count (
    .src_clk     (pix_clk),
    .src_clear_n (pix_axi_clear_n),
    .src_send    (underrun_send),
    .src_data    (underrun_delta),
    .src_busy    (underrun_busy),
    .dst_clk     (axi_clk),
    .dst_rst_n   (axi_reset_n),
    .scan_en     (scan_en),
    .dst_clear_n (axi_pix_clear_n),
    .dst_data    (underrun_delta_axi),
    .dst_load    (underrun_load)
  );

  // Good frames are at least 65 words apart, so their toggle is slow enough
  // for toggle_sync. Framing errors and overflows can come on consecutive
  // words, so those events are counted in rx_word_clk. A transfer takes at
  // most eleven rx_word_clk cycles, so four bits never saturate.
  toggle_sync #(.EVENTS(1)) u_rx_status (
    .clk         (axi_clk),
    .clear_n     (axi_rx_clear_n),
    .src_toggle  (frame_good_toggle),
    .event_pulse (frame_good_event)
  );

  event_cdc #(
    .EVENTS     (3),
    .COUNT_BITS (4)
  ) u_rx_events (
    .src_clk     (rx_word_clk),
    .src_rst_n   (rx_axi_clear_n),
    .src_clear_n (rx_axi_clear_n),
    .src_toggle  ({rb_overflow_toggle, framing_error_toggle, crc_error_toggle}),
    .dst_clk     (axi_clk),
    .dst_rst_n   (axi_reset_n),
    .scan_en     (scan_en),
    .dst_clear_n (axi_rx_clear_n),
    .dst_count   (rx_events_delta),
    .dst_load    (rx_events_load)
  );

  sync_2ff u_active_version_sync (
    .clk   (axi_clk),
    .rst_n (axi_rx_clear_n),
    .d     (active_version),
    .q     (active_version_axi)
  );

  sync_2ff u_frame_locked_sync (
    .clk   (axi_clk),
    .rst_n (axi_rx_clear_n),
    .d     (frame_locked),
    .q     (frame_locked_axi)
  );

  // The decoder's toggles are cleared by core reset, so they are taken like
  // toggles from an unrelated clock and cleared with the core side. A picture
  // takes at least seven core cycles from its start to its last group, which
  // is slow enough for toggle_sync. Decoder errors can come on consecutive
  // cycles and are held until the axi_clk side has taken them.
  toggle_sync #(.EVENTS(1)) u_core_status (
    .clk         (axi_clk),
    .clear_n     (axi_core_clear_n),
    .src_toggle  (picture_done_toggle),
    .event_pulse (picture_done_event)
  );

  event_cdc u_decoder_errors (
    .src_clk     (core_clk),
    .src_rst_n   (core_reset_n),
    .src_clear_n (core_axi_clear_n),
    .src_toggle  (decoder_error_toggle),
    .dst_clk     (axi_clk),
    .dst_rst_n   (axi_reset_n),
    .scan_en     (scan_en),
    .dst_clear_n (axi_core_clear_n),
    .dst_count   (decoder_error_delta),
    .dst_load    (decoder_error_load)
  );

  sync_2ff u_forward_enable_sync (
    .clk   (tx_word_clk),
    .rst_n (tx_reset_n),
    .d     (forward_enable),
    .q     (forward_enable_tx)
  );

  // ==========================================================================
  // Link receive and forwarding
  // ==========================================================================

  logic                     own_valid;
  logic [WORD_BITS-1:0]     own_data;
  logic                     own_picture_start;
  logic                     frame_done;
  logic                     frame_good;
  logic                     slot_valid;
  logic [SLOT_BITS-1:0]     slot_index;
  logic [WORD_BITS-1:0]     slot_data;
  logic                     slot_data_valid;
  logic                     slot_picture_start;
  logic                     slot_table_version;
  logic                     slot_forward;
  logic [STREAM_BITS-1:0]   slot_stream;
  logic                     rb_valid;
  logic [WORD_BITS-1:0]     rb_data;
  logic                     rb_picture_start;
  logic                     rb_ready;
  logic                     rb_skip;
  logic [8:0]               rb_skip_words;
  logic [2:0]               frames_written;
  logic [2:0]               frames_freed;
  logic                     free_frame;
  logic                     frame_read_enable;
  logic [7:0]               frame_read_addr;
  logic [WORD_BITS-1:0]     frame_read_data;
  logic [4*SLOTS-1:0]       stored_data_valid;
  logic [4*SLOTS-1:0]       stored_picture_start;
  logic [4*NUM_STREAMS-1:0] stored_streams;
  logic [3:0]               stored_version;
  logic [3:0]               stored_good;
  logic                     tx_evt_valid;
  logic [STREAM_BITS-1:0]   tx_evt_stream;
  logic                     tx_evt_picture_start;

  link_rx u_link_rx (
    .rx_word_clk          (rx_word_clk),
    .rx_rst_n             (rx_reset_n),
    .status_clear_n       (rx_axi_clear_n),
    .link_rx_data         (link_rx_data),
    .link_rx_flags        (link_rx_flags),
    .in_table             (in_table),
    .own_valid            (own_valid),
    .own_data             (own_data),
    .own_picture_start    (own_picture_start),
    .frame_done           (frame_done),
    .frame_good           (frame_good),
    .slot_valid           (slot_valid),
    .slot_index           (slot_index),
    .slot_data            (slot_data),
    .slot_data_valid      (slot_data_valid),
    .slot_picture_start   (slot_picture_start),
    .slot_table_version   (slot_table_version),
    .slot_forward         (slot_forward),
    .slot_stream          (slot_stream),
    .rx_table_banks       (rx_table_banks),
    .frame_good_toggle    (frame_good_toggle),
    .crc_error_toggle     (crc_error_toggle),
    .framing_error_toggle (framing_error_toggle),
    .active_version       (active_version),
    .frame_locked         (frame_locked)
  );

  rate_buffer u_rate_buffer (
    .rx_word_clk        (rx_word_clk),
    .rx_clear_n         (rx_core_clear_n),
    .status_clear_n     (rx_axi_clear_n),
    .own_valid          (own_valid),
    .own_data           (own_data),
    .own_picture_start  (own_picture_start),
    .frame_done         (frame_done),
    .frame_good         (frame_good),
    .rb_overflow_toggle (rb_overflow_toggle),
    .core_clk           (core_clk),
    .core_clear_n       (core_rx_clear_n),
    .rb_valid           (rb_valid),
    .rb_data            (rb_data),
    .rb_picture_start   (rb_picture_start),
    .rb_ready           (rb_ready),
    .rb_skip            (rb_skip),
    .rb_skip_words      (rb_skip_words)
  );

  frame_buffer u_frame_buffer (
    .rx_word_clk          (rx_word_clk),
    .rx_clear_n           (rx_tx_clear_n),
    .scan_en              (scan_en),
    .slot_valid           (slot_valid),
    .slot_index           (slot_index),
    .slot_data            (slot_data),
    .slot_data_valid      (slot_data_valid),
    .slot_picture_start   (slot_picture_start),
    .slot_table_version   (slot_table_version),
    .slot_forward         (slot_forward),
    .slot_stream          (slot_stream),
    .frame_done           (frame_done),
    .frame_good           (frame_good),
    .tx_word_clk          (tx_word_clk),
    .tx_clear_n           (tx_rx_clear_n),
    .frames_written       (frames_written),
    .frames_freed         (frames_freed),
    .free_frame           (free_frame),
    .read_enable          (frame_read_enable),
    .read_addr            (frame_read_addr),
    .read_data            (frame_read_data),
    .stored_data_valid    (stored_data_valid),
    .stored_picture_start (stored_picture_start),
    .stored_streams       (stored_streams),
    .stored_version       (stored_version),
    .stored_good          (stored_good)
  );

  forward_tx u_forward_tx (
    .tx_word_clk          (tx_word_clk),
    .tx_rst_n             (tx_reset_n),
    .tx_clear_n           (tx_rx_clear_n),
    .in_table             (in_table),
    .out_table            (out_table),
    .forward_enable       (forward_enable_tx),
    .tx_table_banks       (tx_table_banks),
    .frames_written       (frames_written),
    .frames_freed         (frames_freed),
    .free_frame           (free_frame),
    .read_enable          (frame_read_enable),
    .read_addr            (frame_read_addr),
    .read_data            (frame_read_data),
    .stored_data_valid    (stored_data_valid),
    .stored_picture_start (stored_picture_start),
    .stored_streams       (stored_streams),
    .stored_version       (stored_version),
    .stored_good          (stored_good),
    .link_tx_data         (link_tx_data),
    .link_tx_flags        (link_tx_flags),
    .evt_valid            (tx_evt_valid),
    .evt_stream           (tx_evt_stream),
    .evt_picture_start    (tx_evt_picture_start)
  );

  // ==========================================================================
  // Slot-arrival events and rate model, core_clk
  // ==========================================================================

  logic                   evt_valid;
  logic [STREAM_BITS-1:0] evt_stream;
  logic                   evt_picture_start;
  logic                   evt_ready;
  logic                   event_fifo_ready_unused;
  logic [3:0]             event_fifo_write_level_unused;
  logic [3:0]             event_fifo_read_level_unused;

  // The rate model takes an event every core cycle, so the FIFO never fills
  gray_fifo #(
    .WIDTH      (STREAM_BITS + 1),
    .DEPTH_BITS (3)
  ) u_event_fifo (
    .wr_clk     (tx_word_clk),
    .wr_clear_n (tx_core_clear_n),
    .wr_valid   (tx_evt_valid),
    .wr_data    ({tx_evt_stream, tx_evt_picture_start}),
    .wr_ready   (event_fifo_ready_unused),
    .wr_level   (event_fifo_write_level_unused),
    .rd_clk     (core_clk),
    .rd_clear_n (core_tx_clear_n),
    .rd_valid   (evt_valid),
    .rd_data    ({evt_stream, evt_picture_start}),
    .rd_ready   (evt_ready),
    .rd_level   (event_fifo_read_level_unused)
  );

  rate_model u_rate_model (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .register_rst_n    (perf_reset_n),
    .scan_en           (scan_en),
    .enable            (rate_model_enable),
    .evt_valid         (evt_valid),
    .evt_stream        (evt_stream),
    .evt_picture_start (evt_picture_start),
    .evt_ready         (evt_ready),
    .chunk_words       (stream_chunk_words),
    .columns           (stream_columns),
    .drain_interval    (stream_drain_interval),
    .line_cycles       (stream_line_cycles),
    .active_lines      (stream_active_lines),
    .blank_lines       (stream_blank_lines),
    .start_delay       (stream_start_delay),
    .buffer_words      (stream_buffer_words),
    .read_addr         (rm_read_addr),
    .read_request      (rm_read_request),
    .read_result       (rm_read_result),
    .read_result_valid (rm_read_result_valid),
    .read_data         (rm_read_data),
    .clear_busy        (rm_clear_busy),
    .underflow         (rm_underflow),
    .overflow          (rm_overflow)
  );

  // ==========================================================================
  // Decoder and pixel output
  // ==========================================================================

  logic        group_valid;
  logic [71:0] group_rgb;
  logic        group_first;
  logic        fifo_almost_full;
  logic [31:0] decoder_picture_count_unused;

  slice_decoder u_slice_decoder (
    .core_clk             (core_clk),
    .rst_n                (core_reset_n),
    .perf_rst_n           (perf_reset_n),
    .scan_en              (scan_en),
    .decoder_enable       (decoder_enable),
    .pps                  (pps),
    .rb_valid             (rb_valid),
    .rb_data              (rb_data),
    .rb_picture_start     (rb_picture_start),
    .rb_ready             (rb_ready),
    .rb_skip              (rb_skip),
    .rb_skip_words        (rb_skip_words),
    .group_valid          (group_valid),
    .group_rgb            (group_rgb),
    .group_first          (group_first),
    .fifo_almost_full     (fifo_almost_full),
    .picture_count        (decoder_picture_count_unused),
    .perf_pixels          (perf_pixels),
    .perf_cycles          (perf_cycles),
    .picture_done_toggle  (picture_done_toggle),
    .decoder_error_toggle (decoder_error_toggle)
  );

  pixel_out u_pixel_out (
    .core_clk         (core_clk),
    .core_clear_n     (core_pix_clear_n),
    .group_valid      (group_valid),
    .group_rgb        (group_rgb),
    .group_first      (group_first),
    .fifo_almost_full (fifo_almost_full),
    .pix_clk          (pix_clk),
    .pix_rst_n        (pix_reset_n),
    .scan_en          (scan_en),
    .pix_clear_n      (pix_core_clear_n),
    .panel_enable     (panel_enable),
    .timing_shadow    (pix_panel_timing),
    .timing_load      (pix_timing_load),
    .underrun_delta   (underrun_delta),
    .underrun_send    (underrun_send),
    .underrun_busy    (underrun_busy),
    .panel_rgb        (panel_rgb),
    .panel_hs         (panel_hs),
    .panel_vs         (panel_vs),
    .panel_de         (panel_de)
  );

  // ==========================================================================
  // Test
  // ==========================================================================

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule
