// ============================================================================
// repeater_core_tb.sv
// Self-checking top-level testbench of repeater_core
// ============================================================================

module repeater_core_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Sizes and constants
  // ==========================================================================

  localparam int      MAX_STREAMS    = 8;
  localparam int      LINK_DEPTH     = 1 << 18;
  localparam int      PIXEL_DEPTH    = 1 << 18;
  localparam int      FORWARD_DEPTH  = 1 << 17;
  localparam int      FRAME_DEPTH    = 1 << 13;
  localparam int      PICTURE_DEPTH  = 1024;
  localparam int      SETUP_DEPTH    = 4096;
  localparam int      RM_DEPTH       = 256;
  localparam int      META_DEPTH     = 16;
  localparam int      SCHEDULE_DEPTH = 1024;

  localparam realtime RX_PERIOD      = 10.0;
  localparam realtime TX_PERIOD      = 10.0;
  localparam realtime PIX_PERIOD     = 10.0;
  localparam realtime PIX_SLOWEST    = 40.0;
  localparam realtime FRAME_TIME     = 65.0 * RX_PERIOD;
  localparam realtime NEVER          = 1.0e15;

  // Reset lengths of the interface specification, four periods of the
  // slowest clock that each reset reaches, with pix_clk at 25 MHz
  localparam realtime CORE_RESET_LENGTH  = 160.0;
  localparam realtime AXI_RESET_LENGTH   = 160.0;
  localparam realtime RX_RESET_LENGTH    = 70.0;
  localparam realtime TX_RESET_LENGTH    = 70.0;
  localparam realtime PIX_RESET_LENGTH   = 160.0;
  localparam realtime ALL_RESET_LENGTH   = 160.0;

  // The rate models are cleared in this many core_clk cycles after core_rst_n
  localparam int      RM_CLEAR_CYCLES = 300;

  // Frames that may still sit in the frame buffer or on the link when a
  // forwarding reset starts
  localparam int      FRAMES_IN_FLIGHT = 6;

  // Reset numbering
  localparam int      CORE = 0;
  localparam int      AXI  = 1;
  localparam int      RX   = 2;
  localparam int      TX   = 3;
  localparam int      PIX  = 4;

  // Register map
  localparam logic [11:0] ID              = 12'h000;
  localparam logic [11:0] CONTROL         = 12'h004;
  localparam logic [11:0] STATUS          = 12'h008;
  localparam logic [11:0] IRQ_STATUS      = 12'h00C;
  localparam logic [11:0] IRQ_ENABLE      = 12'h010;
  localparam logic [11:0] APPLY           = 12'h014;
  localparam logic [11:0] FRAME_COUNT     = 12'h020;
  localparam logic [11:0] CRC_ERROR_COUNT = 12'h024;
  localparam logic [11:0] UNDERRUN_COUNT  = 12'h028;
  localparam logic [11:0] PICTURE_COUNT   = 12'h02C;
  localparam logic [11:0] PERF_PIXELS     = 12'h030;
  localparam logic [11:0] PERF_CYCLES     = 12'h034;
  localparam logic [11:0] RM_FLAGS        = 12'h038;
  localparam logic [11:0] RM_READ_ADDR    = 12'h040;
  localparam logic [11:0] RM_READ_LOW     = 12'h044;
  localparam logic [11:0] RM_READ_HIGH    = 12'h048;
  localparam logic [11:0] RM_READ_STATUS  = 12'h04C;
  localparam logic [11:0] PANEL_H_ACTIVE  = 12'h080;
  localparam logic [11:0] PANEL_H_FRONT   = 12'h084;
  localparam logic [11:0] PANEL_H_SYNC    = 12'h088;
  localparam logic [11:0] PANEL_H_BACK    = 12'h08C;
  localparam logic [11:0] PANEL_V_ACTIVE  = 12'h090;
  localparam logic [11:0] PANEL_V_FRONT   = 12'h094;
  localparam logic [11:0] PANEL_V_SYNC    = 12'h098;
  localparam logic [11:0] PANEL_V_BACK    = 12'h09C;
  localparam logic [11:0] PANEL_POLARITY  = 12'h0A0;
  localparam logic [11:0] PPS             = 12'h100;
  localparam logic [11:0] RM_STREAM       = 12'h200;
  localparam logic [11:0] IN_TABLE        = 12'h400;
  localparam logic [11:0] OUT_TABLE       = 12'h440;

  // Interrupt bits
  localparam int IRQ_CRC_ERROR       = 0;
  localparam int IRQ_FRAMING_ERROR   = 1;
  localparam int IRQ_BUFFER_OVERFLOW = 2;
  localparam int IRQ_PIXEL_UNDERRUN  = 3;
  localparam int IRQ_RM_UNDERFLOW    = 4;
  localparam int IRQ_RM_OVERFLOW     = 5;
  localparam int IRQ_PICTURE_DONE    = 6;
  localparam int IRQ_DECODER_ERROR   = 7;

  // Register kinds
  localparam int KIND_UNMAPPED = 0;
  localparam int KIND_RW       = 1;
  localparam int KIND_RO       = 2;
  localparam int KIND_W1C      = 3;
  localparam int KIND_APPLY    = 4;

  // ==========================================================================
  // Run settings
  // ==========================================================================

  string       test_name;
  string       case_name;
  realtime     core_period;
  realtime     pix_period;
  realtime     traffic_pix_period;
  bit          pix_running;
  bit          settings_done;
  realtime     watchdog_us;
  int unsigned seed;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic core_clk;
  logic axi_clk;
  logic rx_word_clk;
  logic tx_word_clk;
  logic pix_clk;

  // axi_clk rises with every second core_clk edge, so both are set in one
  // process and the 2:1 paths see both edges in the same time step.
  initial begin : core_and_axi_clock
    int      period_ps;
    realtime high_time;
    realtime low_time;
    core_clk = 1'b0;
    axi_clk  = 1'b0;
    wait (settings_done);
    period_ps = int'(core_period * 1000.0);
    high_time = real'(period_ps / 2) / 1000.0;
    low_time  = real'(period_ps - period_ps / 2) / 1000.0;
    forever begin
      core_clk = 1'b1;
      axi_clk  = 1'b1;
      #(high_time);
      core_clk = 1'b0;
      #(low_time);
      core_clk = 1'b1;
      #(high_time);
      core_clk = 1'b0;
      axi_clk  = 1'b0;
      #(low_time);
    end
  end

  initial begin : rx_clock
    rx_word_clk = 1'b0;
    #3.0;
    forever begin
      rx_word_clk = 1'b1;
      #(RX_PERIOD / 2.0);
      rx_word_clk = 1'b0;
      #(RX_PERIOD / 2.0);
    end
  end

  initial begin : tx_clock
    tx_word_clk = 1'b0;
    #5.5;
    forever begin
      tx_word_clk = 1'b1;
      #(TX_PERIOD / 2.0);
      tx_word_clk = 1'b0;
      #(TX_PERIOD / 2.0);
    end
  end

  // pix_clk can be slowed or stopped low by a run
  initial begin : pix_clock
    pix_clk = 1'b0;
    wait (settings_done);
    #7.7;
    forever begin
      if (!pix_running) begin
        wait (pix_running);
      end
      pix_clk = 1'b1;
      #(pix_period / 2.0);
      pix_clk = 1'b0;
      #(pix_period / 2.0);
    end
  end

  longint core_cycle = 0;

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic        core_rst_n;
  logic        axi_rst_n;
  logic        rx_rst_n;
  logic        tx_rst_n;
  logic        pix_rst_n;
  logic [63:0] link_rx_data;
  logic [3:0]  link_rx_flags;
  logic [63:0] link_tx_data;
  logic [3:0]  link_tx_flags;
  logic [23:0] panel_rgb;
  logic        panel_hs;
  logic        panel_vs;
  logic        panel_de;
  logic [11:0] s_axi_awaddr;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [11:0] s_axi_araddr;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic        irq;
  logic        scan_en;
  logic        test_mode;
  logic [11:0] scan_in;
  logic [11:0] scan_out;

  repeater_core dut (
    .core_clk      (core_clk),
    .axi_clk       (axi_clk),
    .rx_word_clk   (rx_word_clk),
    .tx_word_clk   (tx_word_clk),
    .pix_clk       (pix_clk),
    .core_rst_n    (core_rst_n),
    .axi_rst_n     (axi_rst_n),
    .rx_rst_n      (rx_rst_n),
    .tx_rst_n      (tx_rst_n),
    .pix_rst_n     (pix_rst_n),
    .link_rx_data  (link_rx_data),
    .link_rx_flags (link_rx_flags),
    .link_tx_data  (link_tx_data),
    .link_tx_flags (link_tx_flags),
    .panel_rgb     (panel_rgb),
    .panel_hs      (panel_hs),
    .panel_vs      (panel_vs),
    .panel_de      (panel_de),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .irq           (irq),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Verdict
  // ==========================================================================

  int  error_count;
  bit  run_over;

  function automatic void report_error(input string message);
    if (run_over) begin
      return;
    end
    error_count++;
    if (error_count <= 20) begin
      $display("ERROR at %0.3f ns: %s", $realtime, message);
    end
  endfunction

  task automatic finish_run();
    run_over = 1'b1;
    #1;
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin : watchdog
    wait (settings_done);
    #(watchdog_us * 1000.0);
    report_error($sformatf("watchdog: run %s still going after %0.0f us", test_name, watchdog_us));
    finish_run();
  end

  // ==========================================================================
  // Case data
  // ==========================================================================

  logic [31:0] meta_words    [META_DEPTH];
  logic [43:0] setup_writes  [SETUP_DEPTH];
  logic [67:0] link_words    [LINK_DEPTH];
  logic [23:0] pixel_words   [PIXEL_DEPTH];
  logic [71:0] forward_words [FORWARD_DEPTH];
  logic [71:0] rm_words      [RM_DEPTH];
  logic [71:0] timed_writes  [SCHEDULE_DEPTH];

  int link_count;
  int pixel_count;
  int forward_count;
  int setup_count;
  int picture_width;
  int picture_height;
  int picture_total;
  int rm_count;
  int schedule_count;
  int entry_fields;

  // Register image after the setup writes
  logic [31:0] image [1024];

  int         stream_count;
  logic [3:0] in_table  [2][64];
  logic [3:0] out_table [2][64];
  int         chunk_words   [MAX_STREAMS];
  int         column_count  [MAX_STREAMS];
  int         most_columns  [MAX_STREAMS];
  int         drain_span    [MAX_STREAMS];   // start delay and active lines

  // Incoming frames, as the receiver sorts them
  int  frame_total;
  int  frame_first    [FRAME_DEPTH];
  int  frame_last     [FRAME_DEPTH];
  bit  frame_complete [FRAME_DEPTH];
  bit  frame_aborted  [FRAME_DEPTH];
  bit  frame_good     [FRAME_DEPTH];
  bit  frame_version  [FRAME_DEPTH];
  // Buffered frames, as the transmitter sends them, and the word that each
  // outgoing slot carries (an entry, or -1 for a slot without DV)
  int  buffered_total;
  int  buffered_frame  [FRAME_DEPTH];
  bit  buffered_failed [FRAME_DEPTH];
  int  sent_entry      [FRAME_DEPTH][64];
  int  sent_total;

  // Own-stream pictures, and own words ahead of each link word
  int  picture_word    [PICTURE_DEPTH];
  int  own_before      [LINK_DEPTH];
  bit  picture_damaged [PICTURE_DEPTH];

  // Forwarded words, per stream in order
  int          entry_total;
  logic [63:0] entry_data  [FORWARD_DEPTH];
  bit          entry_start [FORWARD_DEPTH];
  int          entry_frame [FORWARD_DEPTH];
  int          entry_sent_in [FORWARD_DEPTH];
  int          stream_entries [MAX_STREAMS][$];

  function automatic bit file_readable(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  function automatic logic [15:0] crc_update(input logic [15:0] crc, input logic [67:0] word);
    logic [15:0] value;
    logic        feedback;
    value = crc;
    for (int bit_index = 67; bit_index >= 0; bit_index--) begin
      feedback = value[15] ^ word[bit_index];
      value    = {value[14:0], 1'b0};
      if (feedback) begin
        value = value ^ 16'h1021;
      end
    end
    return value;
  endfunction

  task automatic read_case_file(input string file, output bit found);
    string path;
    path  = {"tests/cases/", case_name, "/", file};
    found = file_readable(path);
    if (!found) begin
      report_error($sformatf("case file %s is missing", path));
      return;
    end
    case (file)
      "meta.hex":    $readmemh(path, meta_words);
      "regs.hex":    $readmemh(path, setup_writes);
      "link_in.hex": $readmemh(path, link_words);
      "pixels.hex":  $readmemh(path, pixel_words);
      "forward.hex": $readmemh(path, forward_words);
      "rm.hex":      $readmemh(path, rm_words);
      "writes.hex":  $readmemh(path, timed_writes);
      default:       report_error($sformatf("no reader for %s", file));
    endcase
  endtask

  // Entries past the stated count keep an all-ones mark, which shows a file
  // shorter or longer than its count in meta.hex.
  function automatic void check_length(input string file, input int count, input int depth, input bit last_marked, input bit next_marked);
    if (count < 0 || count > depth) begin
      report_error($sformatf("case %s: %s count %0d outside 0..%0d", case_name, file, count, depth));
    end else if (count > 0 && last_marked) begin
      report_error($sformatf("case %s: %s holds fewer than %0d lines", case_name, file, count));
    end else if (count < depth && !next_marked) begin
      report_error($sformatf("case %s: %s holds more than %0d lines", case_name, file, count));
    end
  endfunction

  task automatic load_case();
    bit found;
    bit complete;

    // Marks
    for (int i = 0; i < META_DEPTH; i++) meta_words[i] = '1;
    for (int i = 0; i < SETUP_DEPTH; i++) setup_writes[i] = '1;
    for (int i = 0; i < LINK_DEPTH; i++) link_words[i] = '1;
    for (int i = 0; i < PIXEL_DEPTH; i++) pixel_words[i] = '1;
    for (int i = 0; i < FORWARD_DEPTH; i++) forward_words[i] = '1;
    for (int i = 0; i < RM_DEPTH; i++) rm_words[i] = '1;
    for (int i = 0; i < SCHEDULE_DEPTH; i++) timed_writes[i] = '1;

    // Files
    complete = 1'b1;
    read_case_file("meta.hex", found);
    complete &= found;
    read_case_file("regs.hex", found);
    complete &= found;
    read_case_file("link_in.hex", found);
    complete &= found;
    read_case_file("pixels.hex", found);
    complete &= found;
    read_case_file("forward.hex", found);
    complete &= found;
    read_case_file("rm.hex", found);
    complete &= found;
    if (!complete) begin
      finish_run();
    end

    link_count     = meta_words[0];
    pixel_count    = meta_words[1];
    forward_count  = meta_words[2];
    setup_count    = meta_words[3];
    picture_width  = meta_words[4];
    picture_height = meta_words[5];
    picture_total  = meta_words[6];
    rm_count       = meta_words[7];

    // Words 13 and 14 are optional: writes scheduled during traffic, and the
    // rate-model entry fields compared, all of them when the word is absent
    schedule_count = (meta_words[13] == '1) ? 0 : meta_words[13];
    entry_fields   = meta_words[14];
    if (schedule_count > 0) begin
      read_case_file("writes.hex", found);
      if (!found) begin
        finish_run();
      end
    end

    check_length("regs.hex", setup_count, SETUP_DEPTH, &setup_writes[setup_count - 1], &setup_writes[setup_count]);
    check_length("link_in.hex", link_count, LINK_DEPTH, &link_words[link_count - 1], &link_words[link_count]);
    check_length("pixels.hex", pixel_count, PIXEL_DEPTH, &pixel_words[pixel_count - 1], &pixel_words[pixel_count]);
    check_length("forward.hex", forward_count, FORWARD_DEPTH, &forward_words[forward_count - 1], &forward_words[forward_count]);
    check_length("rm.hex", rm_count, RM_DEPTH, &rm_words[rm_count - 1], &rm_words[rm_count]);
    check_length("writes.hex", schedule_count, SCHEDULE_DEPTH, &timed_writes[schedule_count - 1],
                 &timed_writes[schedule_count]);
    if (picture_total < 1 || picture_total > PICTURE_DEPTH || pixel_count != picture_width * picture_height * picture_total) begin
      report_error($sformatf("case %s: %0d pixels for %0d pictures of %0dx%0d", case_name, pixel_count, picture_total, picture_width, picture_height));
    end
    if (error_count != 0) begin
      finish_run();
    end

    build_image();
    parse_link();
    compare_forward_file();
    $display("case %s: %0d link words, %0d frames (%0d buffered), %0d pictures of %0dx%0d, %0d forwarded words",
             case_name, link_count, frame_total, buffered_total, picture_total, picture_width, picture_height, sent_total);
    if (error_count != 0) begin
      finish_run();
    end
  endtask

  // ==========================================================================
  // Register image of the setup writes
  // ==========================================================================

  function automatic void reset_image();
    for (int i = 0; i < 1024; i++) begin
      image[i] = '0;
    end
    for (int i = 0; i < 32; i++) begin
      image[(IN_TABLE >> 2) + i] = '1;
    end
  endfunction

  function automatic logic [31:0] image_value(input logic [11:0] address);
    return image[address >> 2];
  endfunction

  // Panel timing that the raster checker expects
  int timing_h_active;
  int timing_h_front;
  int timing_h_sync;
  int timing_h_back;
  int timing_v_active;
  int timing_v_front;
  int timing_v_sync;
  int timing_v_back;
  bit timing_hs_high;
  bit timing_vs_high;

  function automatic void timing_from_image();
    timing_h_active = image_value(PANEL_H_ACTIVE) & 32'hFFF;
    timing_h_front  = image_value(PANEL_H_FRONT) & 32'hFFF;
    timing_h_sync   = image_value(PANEL_H_SYNC) & 32'hFFF;
    timing_h_back   = image_value(PANEL_H_BACK) & 32'hFFF;
    timing_v_active = image_value(PANEL_V_ACTIVE) & 32'hFFF;
    timing_v_front  = image_value(PANEL_V_FRONT) & 32'hFFF;
    timing_v_sync   = image_value(PANEL_V_SYNC) & 32'hFFF;
    timing_v_back   = image_value(PANEL_V_BACK) & 32'hFFF;
    timing_hs_high  = image_value(PANEL_POLARITY)[0];
    timing_vs_high  = image_value(PANEL_POLARITY)[1];
  endfunction

  // COLUMNS of 0 or above 32 acts as 32
  function automatic void stream_from_image(input int stream);
    logic [11:0] stream_base;
    int          columns;
    stream_base          = RM_STREAM + 12'(32 * stream);
    chunk_words[stream]  = image_value(stream_base) & 32'hFFF;
    column_count[stream] = image_value(stream_base + 12'h004) & 32'h3F;
    drain_span[stream]   = (image_value(stream_base + 12'h014) & 32'hFFFFF)
                         + (image_value(stream_base + 12'h010) & 32'hFFF) * (image_value(stream_base + 12'h00C) & 32'hFFFFF);
    columns = (column_count[stream] == 0 || column_count[stream] > 32) ? 32 : column_count[stream];
    if (columns > most_columns[stream]) begin
      most_columns[stream] = columns;
    end
  endfunction

  function automatic void build_image();
    logic [11:0] address;
    logic [31:0] word;

    reset_image();
    for (int i = 0; i < setup_count; i++) begin
      address = setup_writes[i][43:32];
      if (address[1:0] != 2'b00) begin
        report_error($sformatf("case %s: regs.hex line %0d writes an unaligned address", case_name, i));
      end
      if (address != APPLY && address != IRQ_STATUS && address != RM_FLAGS) begin
        image[address >> 2] = setup_writes[i][31:0];
      end
    end

    // Slot tables
    for (int bank = 0; bank < 2; bank++) begin
      for (int slot = 0; slot < 64; slot++) begin
        word = image_value(IN_TABLE + 12'(32 * bank + 4 * (slot / 8)));
        in_table[bank][slot] = word[4 * (slot % 8) +: 4];
        word = image_value(OUT_TABLE + 12'(32 * bank + 4 * (slot / 8)));
        out_table[bank][slot] = word[4 * (slot % 8) +: 4];
      end
    end

    // Stream parameters
    for (int stream = 0; stream < MAX_STREAMS; stream++) begin
      most_columns[stream] = 0;
      stream_from_image(stream);
    end

    timing_from_image();
    if (timing_h_active != picture_width || timing_v_active != picture_height) begin
      report_error($sformatf("case %s: panel %0dx%0d against pictures of %0dx%0d", case_name,
                             timing_h_active, timing_v_active, picture_width, picture_height));
    end
  endfunction

  // ==========================================================================
  // Link parse
  // ==========================================================================

  function automatic bit is_downstream(input logic [3:0] code);
    return code < 4'(stream_count);
  endfunction

  int forward_waiting [MAX_STREAMS][$];

  // One buffered frame through the transmitter. A failed frame, and the
  // first frame after reset, carry no words and drop every waiting word.
  function automatic void forward_frame(input int frame, input int slot_word [64]);
    int          buffered;
    bit          failed;
    logic [67:0] word;
    logic [3:0]  code;
    int          entry;

    buffered = buffered_total;
    failed   = !frame_good[frame] || buffered == 0;
    buffered_frame[buffered]  = frame;
    buffered_failed[buffered] = failed;
    buffered_total++;
    for (int k = 0; k < 64; k++) begin
      sent_entry[buffered][k] = -1;
    end
    if (failed) begin
      for (int stream = 0; stream < MAX_STREAMS; stream++) begin
        forward_waiting[stream].delete();
      end
      return;
    end

    // Words of the frame, in slot order
    for (int k = 0; k < 64; k++) begin
      word = link_words[slot_word[k]];
      code = in_table[frame_version[frame]][k];
      if (word[65] && is_downstream(code)) begin
        if (entry_total >= FORWARD_DEPTH) begin
          report_error($sformatf("case %s: more than %0d downstream words", case_name, FORWARD_DEPTH));
          return;
        end
        entry_data[entry_total]  = word[63:0];
        entry_start[entry_total] = word[66];
        entry_frame[entry_total]   = frame;
        entry_sent_in[entry_total] = -1;
        forward_waiting[code].push_back(entry_total);
        entry_total++;
      end
    end

    // Outgoing slots take the oldest waiting word of their stream
    for (int k = 0; k < 64; k++) begin
      code = out_table[frame_version[frame]][k];
      if (is_downstream(code) && forward_waiting[code].size() > 0) begin
        entry = forward_waiting[code].pop_front();
        sent_entry[buffered][k] = entry;
        entry_sent_in[entry]    = buffered;
        stream_entries[code].push_back(entry);
        sent_total++;
      end
    end
  endfunction

  function automatic void parse_link();
    bit          in_frame;
    int          slot;
    int          frame;
    logic [15:0] crc;
    logic [67:0] word;
    logic [3:0]  flags;
    logic [3:0]  code;
    int          own_starts;
    int          frame_slot_word [64];

    frame_total    = 0;
    buffered_total = 0;
    entry_total    = 0;
    sent_total     = 0;
    own_starts     = 0;
    in_frame       = 1'b0;
    slot           = 0;
    frame          = 0;
    crc            = '1;
    own_before[0]  = 0;
    for (int stream = 0; stream < MAX_STREAMS; stream++) begin
      stream_entries[stream].delete();
      forward_waiting[stream].delete();
    end

    for (int index = 0; index < link_count && index + 1 < LINK_DEPTH; index++) begin
      word  = link_words[index];
      flags = word[67:64];

      // A frame start inside a frame ends it as failed
      if (flags[0]) begin
        if (in_frame) begin
          frame_last[frame]    = index - 1;
          frame_aborted[frame] = 1'b1;
          frame_total++;
          forward_frame(frame, frame_slot_word);
        end
        if (frame_total >= FRAME_DEPTH) begin
          report_error($sformatf("case %s: more than %0d frames", case_name, FRAME_DEPTH));
          return;
        end
        in_frame              = 1'b1;
        slot                  = 0;
        frame                 = frame_total;
        crc                   = '1;
        frame_first[frame]    = index;
        frame_complete[frame] = 1'b0;
        frame_aborted[frame]  = 1'b0;
        frame_good[frame]     = 1'b0;
        frame_version[frame]  = flags[3];
      end

      own_before[index + 1] = own_before[index];
      if (in_frame && slot < 64) begin
        if (flags[1] && in_table[frame_version[frame]][slot] == 4'b1000) begin
          own_before[index + 1]++;
        end
        crc                   = crc_update(crc, word);
        frame_slot_word[slot] = index;
        code                  = in_table[frame_version[frame]][slot];
        if (code == 4'b1000 && flags[1] && flags[2]) begin
          if (own_starts >= PICTURE_DEPTH) begin
            report_error($sformatf("case %s: more than %0d own picture starts", case_name, PICTURE_DEPTH));
            return;
          end
          picture_word[own_starts] = index;
          own_starts++;
        end
        slot++;
      end else if (in_frame) begin
        frame_last[frame]     = index;
        frame_complete[frame] = 1'b1;
        frame_good[frame]     = (word[15:0] == crc);
        frame_total++;
        in_frame = 1'b0;
        forward_frame(frame, frame_slot_word);
      end
    end
    if (in_frame) begin
      frame_last[frame] = link_count - 1;
      frame_total++;
    end

    if (own_starts != picture_total) begin
      report_error($sformatf("case %s: %0d own picture starts in link_in.hex against %0d pictures", case_name, own_starts, picture_total));
    end

    // A picture is damaged when a failed or cut frame lies between its start
    // and the next picture start, since the decoder drops it.
    for (int picture = 0; picture < picture_total; picture++) begin
      picture_damaged[picture] = 1'b0;
      for (int f = 0; f < frame_total; f++) begin
        if ((!frame_complete[f] || !frame_good[f]) && frame_last[f] >= picture_word[picture]
            && (picture + 1 >= picture_total || frame_first[f] <= picture_word[picture + 1])) begin
          picture_damaged[picture] = 1'b1;
        end
      end
    end
  endfunction

  function automatic void compare_forward_file();
    int          position [MAX_STREAMS];
    int          stream;
    int          entry;
    logic [71:0] word;

    foreach (position[i]) position[i] = 0;
    if (forward_count != sent_total) begin
      report_error($sformatf("case %s: forward.hex holds %0d words, the link parse gives %0d", case_name, forward_count, sent_total));
      return;
    end
    for (int i = 0; i < forward_count; i++) begin
      word   = forward_words[i];
      stream = word[71:68];
      if (stream >= stream_count || position[stream] >= stream_entries[stream].size()) begin
        report_error($sformatf("case %s: forward.hex line %0d names stream %0d beyond the link parse", case_name, i, stream));
        return;
      end
      entry = stream_entries[stream][position[stream]];
      if (word[63:0] != entry_data[entry] || word[67:64] != 4'(entry_start[entry])) begin
        report_error($sformatf("case %s: forward.hex line %0d (stream %0d word %0d) differs from the link parse",
                               case_name, i, stream, position[stream]));
        return;
      end
      position[stream]++;
    end
  endfunction

  // ==========================================================================
  // Link receive driver
  // ==========================================================================

  bit      link_enable;
  bit      link_finished;
  int      link_next;
  int      link_end;
  int      picture_limit;
  int      buffered_limit;
  realtime link_start;

  always @(posedge rx_word_clk) begin
    if (link_enable && link_next < link_end) begin
      if (link_next == 0) begin
        link_start = $realtime + RX_PERIOD;
      end
      link_rx_flags <= link_words[link_next][67:64];
      link_rx_data  <= link_words[link_next][63:0];
      link_next     <= link_next + 1;
    end else begin
      link_rx_flags <= '0;
      link_rx_data  <= '0;
      if (link_enable) begin
        link_finished <= 1'b1;
      end
    end
  end

  // A run may end its traffic once a picture has gone out, at the start of
  // the frame that carries the next picture start. Only what was sent
  // before that is then expected.
  function automatic void end_traffic_after(input int picture);
    int frame;
    if (picture + 1 >= picture_total) begin
      return;
    end
    frame = 0;
    while (frame + 1 < frame_total && frame_first[frame + 1] <= picture_word[picture + 1]) begin
      frame++;
    end
    if (frame_first[frame] <= link_next) begin
      return;
    end
    link_end       = frame_first[frame];
    picture_limit  = picture + 1;
    buffered_limit = 0;
    while (buffered_limit < buffered_total && frame_last[buffered_frame[buffered_limit]] < link_end) begin
      buffered_limit++;
    end
  endfunction

  // Time of the rx_word_clk edge that samples word index of link_in.hex
  function automatic realtime word_time(input int index);
    return link_start + RX_PERIOD * index + link_delay[index];
  endfunction

  // The link can hold back the frame that carries a picture start, and
  // then sends idle words once it reaches that frame, until it is resumed.
  // Word times from that frame on move by the pause.
  realtime link_delay [LINK_DEPTH];
  int      link_held_end;

  task automatic link_pause(input int picture);
    int frame;
    link_held_end = link_end;
    frame = frame_of_word(picture_word[picture]);
    if (frame < 0 || frame_first[frame] < link_next) begin
      report_error($sformatf("case %s: the frame of picture %0d has gone out already", case_name, picture));
      return;
    end
    link_end = frame_first[frame];
  endtask

  task automatic link_resume();
    realtime planned;
    @(posedge rx_word_clk);
    #(0.1);
    if (link_next == link_end) begin
      planned = word_time(link_end);
      for (int index = link_end; index < LINK_DEPTH; index++) begin
        link_delay[index] += $realtime - 0.1 + 2.0 * RX_PERIOD - planned;
      end
    end
    link_end = link_held_end;
  endtask

  function automatic realtime picture_time(input int picture);
    return word_time(picture_word[picture]);
  endfunction

  function automatic int first_frame_after(input realtime moment);
    for (int f = 0; f < frame_total; f++) begin
      if (word_time(frame_first[f]) >= moment) begin
        return f;
      end
    end
    return frame_total;
  endfunction

  // ==========================================================================
  // AXI master
  // ==========================================================================

  // Inputs change this long after an axi_clk edge. Verilator runs a
  // non-blocking assignment of a task as a blocking one, so a change on the
  // edge would race the port's flops.
  localparam realtime AXI_DRIVE = 1.0;

  bit          axi_busy;
  bit          axi_refused;
  realtime     axi_step_time;
  realtime     axi_address_taken;
  realtime     axi_data_taken;

  // Handshakes of the last axi_clk edge
  bit          aw_taken;
  bit          w_taken;
  bit          b_taken;
  bit          ar_taken;
  bit          r_taken;
  logic [1:0]  b_resp_taken;
  logic [31:0] r_data_taken;
  logic [1:0]  r_resp_taken;

  always @(posedge axi_clk) begin
    aw_taken     <= s_axi_awvalid && s_axi_awready;
    w_taken      <= s_axi_wvalid && s_axi_wready;
    b_taken      <= s_axi_bvalid && s_axi_bready;
    ar_taken     <= s_axi_arvalid && s_axi_arready;
    r_taken      <= s_axi_rvalid && s_axi_rready;
    b_resp_taken <= s_axi_bresp;
    r_data_taken <= s_axi_rdata;
    r_resp_taken <= s_axi_rresp;
  end

  task automatic axi_step();
    @(posedge axi_clk);
    #(AXI_DRIVE);
    axi_step_time = $realtime;
  endtask

  // Unless at_once is set, the access starts AXI_DRIVE after an edge, so
  // one that follows another at once needs no further step.
  task automatic axi_lock(input bit at_once);
    while (axi_busy) begin
      axi_step();
    end
    axi_busy = 1'b1;
    if (!at_once && $realtime != axi_step_time) begin
      axi_step();
    end
  endtask

  // A positive data_lag raises WVALID that many cycles after AWVALID, a
  // negative one raises AWVALID first by as many.
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF,
                           input int limit = 2000, input int data_lag = 0, input bit at_once = 1'b0,
                           input bit refusal_allowed = 1'b0);
    bit address_done;
    bit data_done;
    bit response_done;
    int cycles;
    int address_start;
    int data_start;

    axi_lock(at_once);
    axi_refused   = 1'b0;
    address_done  = 1'b0;
    data_done     = 1'b0;
    response_done = 1'b0;
    cycles        = 0;
    address_start = (data_lag < 0) ? -data_lag : 0;
    data_start    = (data_lag > 0) ? data_lag : 0;
    s_axi_awaddr  = address;
    s_axi_wdata   = data;
    s_axi_wstrb   = strobe;
    s_axi_bready  = 1'b1;

    // Address and data, then the response
    while (!response_done && cycles <= limit) begin
      s_axi_awvalid = !address_done && cycles >= address_start;
      s_axi_wvalid  = !data_done && cycles >= data_start;
      axi_step();
      cycles++;
      if (b_taken && address_done && data_done) begin
        response_done = 1'b1;
        axi_refused   = (b_resp_taken == 2'b10);
        if (b_resp_taken != 2'b00 && !(refusal_allowed && axi_refused)) begin
          report_error($sformatf("AXI write to 0x%03h answered %0d, not OKAY", address, b_resp_taken));
        end
      end
      if (aw_taken && !address_done) begin
        address_done      = 1'b1;
        axi_address_taken = $realtime;
      end
      if (w_taken && !data_done) begin
        data_done      = 1'b1;
        axi_data_taken = $realtime;
      end
    end
    if (!response_done) begin
      report_error($sformatf("AXI write to 0x%03h not complete within %0d cycles (address %0d, data %0d)", address, limit,
                             address_done, data_done));
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_bready  = 1'b0;
    axi_busy      = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, input int limit = 2000,
                          input bit at_once = 1'b0);
    bit address_done;
    bit data_done;
    int cycles;

    axi_lock(at_once);
    address_done  = 1'b0;
    data_done     = 1'b0;
    cycles        = 0;
    data          = '0;
    s_axi_araddr  = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready  = 1'b1;
    while (!data_done && cycles <= limit) begin
      axi_step();
      cycles++;
      if (r_taken && address_done) begin
        data_done = 1'b1;
        data      = r_data_taken;
        if (r_resp_taken != 2'b00) begin
          report_error($sformatf("AXI read of 0x%03h answered %0d, not OKAY", address, r_resp_taken));
        end
      end
      if (ar_taken && !address_done) begin
        address_done      = 1'b1;
        axi_address_taken = $realtime;
        s_axi_arvalid     = 1'b0;
      end
    end
    if (!data_done) begin
      report_error($sformatf("AXI read of 0x%03h not complete within %0d cycles (address %0d)", address, limit, address_done));
    end
    s_axi_arvalid = 1'b0;
    s_axi_rready  = 1'b0;
    axi_busy      = 1'b0;
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask = '1,
                                 input string what = "");
    logic [31:0] value;
    axi_read(address, value);
    if ((value & mask) != (expected & mask)) begin
      report_error($sformatf("register 0x%03h %s reads 0x%08h, expected 0x%08h (mask 0x%08h)", address, what, value, expected, mask));
    end
  endtask

  task automatic wait_apply_idle(input int limit = 400);
    logic [31:0] value;
    int          polls;
    polls = 0;
    do begin
      axi_read(APPLY, value);
      polls++;
    end while (value[2:0] != 3'b000 && polls < limit);
    if (value[2:0] != 3'b000) begin
      report_error($sformatf("APPLY still pending (0x%0h) after %0d reads", value[2:0], polls));
    end
  endtask

  // A table write to the bank that the link is using is refused with
  // SLVERR. It is repeated until the link leaves that bank, unless the
  // table already holds the value.
  task automatic configure();
    logic [11:0] address;
    logic [31:0] value;
    int          tries;
    for (int i = 0; i < setup_count; i++) begin
      address = setup_writes[i][43:32];
      tries   = 0;
      do begin
        axi_write(address, setup_writes[i][31:0], 4'hF, 2000, 0, 1'b0, address >= IN_TABLE && address < OUT_TABLE + 12'h040);
        tries++;
        if (axi_refused) begin
          axi_read(address, value);
          axi_refused = (value != setup_writes[i][31:0]);
        end
      end while (axi_refused && tries < 1000);
      if (axi_refused) begin
        report_error($sformatf("table write to 0x%03h refused %0d times", address, tries));
        finish_run();
      end
    end
    wait_apply_idle();
  endtask

  task automatic axi_cycles(input int count);
    repeat (count) axi_step();
  endtask

  // ==========================================================================
  // AXI protocol checks
  // ==========================================================================

  bit          axi_armed;
  int          axi_addresses_open;
  int          axi_data_open;
  int          axi_reads_open;
  logic        bvalid_last;
  logic        bready_last;
  logic [1:0]  bresp_last;
  logic        rvalid_last;
  logic        rready_last;
  logic [31:0] rdata_last;
  logic [1:0]  rresp_last;

  always @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      axi_addresses_open <= 0;
      axi_data_open      <= 0;
      axi_reads_open     <= 0;
      bvalid_last        <= 1'b0;
      rvalid_last        <= 1'b0;
    end else begin
      if (axi_armed) begin
        if (bvalid_last && !bready_last && (!s_axi_bvalid || s_axi_bresp != bresp_last)) begin
          report_error("AXI BVALID or BRESP changed before BREADY");
        end
        if (rvalid_last && !rready_last && (!s_axi_rvalid || s_axi_rdata != rdata_last || s_axi_rresp != rresp_last)) begin
          report_error("AXI RVALID, RDATA or RRESP changed before RREADY");
        end
        if (s_axi_bvalid && !bvalid_last && (axi_addresses_open == 0 || axi_data_open == 0)) begin
          report_error("AXI BVALID without an accepted write");
        end
        if (s_axi_rvalid && !rvalid_last && axi_reads_open == 0) begin
          report_error("AXI RVALID without an accepted read");
        end
      end
      axi_addresses_open <= axi_addresses_open + int'(s_axi_awvalid && s_axi_awready) - int'(s_axi_bvalid && s_axi_bready);
      axi_data_open      <= axi_data_open + int'(s_axi_wvalid && s_axi_wready) - int'(s_axi_bvalid && s_axi_bready);
      axi_reads_open     <= axi_reads_open + int'(s_axi_arvalid && s_axi_arready) - int'(s_axi_rvalid && s_axi_rready);
      bvalid_last        <= s_axi_bvalid;
      bready_last        <= s_axi_bready;
      bresp_last         <= s_axi_bresp;
      rvalid_last        <= s_axi_rvalid;
      rready_last        <= s_axi_rready;
      rdata_last         <= s_axi_rdata;
      rresp_last         <= s_axi_rresp;
    end
  end

  // The port accepts and answers nothing while it is in reset
  always @(posedge axi_clk) begin
    if (axi_armed && !axi_rst_n && (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid || irq)) begin
      report_error($sformatf("AXI outputs during axi_rst_n: AWREADY %0d WREADY %0d ARREADY %0d BVALID %0d RVALID %0d irq %0d",
                             s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid, irq));
    end
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  function automatic void set_resets(input logic [4:0] asserted);
    core_rst_n      = !asserted[CORE];
    axi_rst_n       = !asserted[AXI];
    rx_rst_n        = !asserted[RX];
    tx_rst_n        = !asserted[TX];
    pix_rst_n       = !asserted[PIX];
  endfunction

  function automatic realtime reset_length(input logic [4:0] which);
    realtime length;
    length = 0.0;
    if (which[CORE]) length = (CORE_RESET_LENGTH > length) ? CORE_RESET_LENGTH : length;
    if (which[AXI])  length = (AXI_RESET_LENGTH > length) ? AXI_RESET_LENGTH : length;
    if (which[RX])   length = (RX_RESET_LENGTH > length) ? RX_RESET_LENGTH : length;
    if (which[TX])   length = (TX_RESET_LENGTH > length) ? TX_RESET_LENGTH : length;
    if (which[PIX])  length = (PIX_RESET_LENGTH > length) ? PIX_RESET_LENGTH : length;
    if (which == 5'b11111) length = ALL_RESET_LENGTH;
    return length;
  endfunction

  function automatic string reset_names(input logic [4:0] which);
    string names;
    names = "";
    if (which[CORE]) names = {names, " core_rst_n"};
    if (which[AXI])  names = {names, " axi_rst_n"};
    if (which[RX])   names = {names, " rx_rst_n"};
    if (which[TX])   names = {names, " tx_rst_n"};
    if (which[PIX])  names = {names, " pix_rst_n"};
    return names;
  endfunction

  // The lengths hold with pix_clk at 25 MHz, so pix_clk runs at that rate
  // through every reset that reaches its domain.
  function automatic bit reaches_pix(input logic [4:0] which);
    return which[CORE] || which[AXI] || which[PIX];
  endfunction

  task automatic restore_pix_period();
    #(4.0 * PIX_SLOWEST);
    pix_period = traffic_pix_period;
  endtask

  // AXI access in the first axi_clk cycle after a release
  task automatic first_access(input logic [4:0] which, input realtime release_time);
    logic [31:0] value;
    realtime     delay;
    if (which[AXI]) begin
      axi_read(CONTROL, value, 2000, 1'b1);
      if (value != '0) begin
        report_error($sformatf("CONTROL reads 0x%08h in the first access after axi_rst_n", value));
      end
    end else begin
      axi_read(STATUS, value, 2000, 1'b1);
    end
    delay = axi_address_taken - AXI_DRIVE - release_time;
    if (delay > 5.0 * 2.0 * core_period) begin
      report_error($sformatf("first access after%s took its address %0.1f ns after the release", reset_names(which), delay));
    end
  endtask

  // Staged settings keep their values through a reset of the far domain
  task automatic check_staged_register();
    logic [31:0] value;
    axi_read(PANEL_H_ACTIVE, value, 2000, 1'b1);
    if (value != image_value(PANEL_H_ACTIVE)) begin
      report_error($sformatf("PANEL_H_ACTIVE reads 0x%08h during a far reset, written 0x%08h", value, image_value(PANEL_H_ACTIVE)));
    end
  endtask

  task automatic power_on_reset();
    realtime release_time;
    pix_period = PIX_SLOWEST;
    set_resets(5'b11111);
    #(ALL_RESET_LENGTH);
    set_resets(5'b00000);
    release_time = $realtime;
    axi_armed = 1'b1;
    tx_armed  = 1'b1;
    first_access(5'b11111, release_time);
    restore_pix_period();
    read_id();
  endtask

  task automatic read_id();
    logic [31:0] value;
    axi_read(ID, value);
    stream_count = value[7:4];
    if (value[31:8] != 24'h5243_01 || value[3:0] != 4'h0 || stream_count < 4 || stream_count > MAX_STREAMS) begin
      report_error($sformatf("ID reads 0x%08h", value));
      stream_count = MAX_STREAMS;
    end
  endtask

  // Damage that a reset may do, booked before its assertion
  function automatic void damage_begin(input logic [4:0] which);
    if (which[CORE] || which[RX] || which[PIX]) begin
      display_hold(1'b0);
    end else if (which[AXI]) begin
      display_hold(1'b1);
    end
    if (which[RX] || which[TX] || which[AXI]) begin
      loss_from.push_back($realtime);
      loss_until.push_back(NEVER);
      tx_frames_mapped = 1'b0;
    end
  endfunction

  // Damage booked after the release, and after the setup is written again
  // when axi_rst_n took part. Returns the picture that must be shown next.
  function automatic int damage_end(input logic [4:0] which, input realtime release_time);
    realtime loss_end;
    realtime moment;
    int      frame;
    loss_end = release_time;
    moment   = release_time + 5.0 * core_period;

    // The first frame buffered after rx_rst_n or tx_rst_n goes out failed
    if (which[RX] || which[TX]) begin
      frame    = first_frame_after(release_time + (which[TX] ? 4.0 : 3.0) * RX_PERIOD);
      loss_end = (frame < frame_total) ? word_time(frame_first[frame]) + 1.0 : NEVER;
    end
    if (which[RX]) begin
      moment = release_time + 3.0 * RX_PERIOD;
    end

    // forward_enable comes back with the setup, and the first frame after it goes out failed
    if (which[AXI]) begin
      loss_end = $realtime + 2.0 * FRAME_TIME;
      moment   = $realtime;
    end
    if (which[RX] || which[TX] || which[AXI]) begin
      loss_until[loss_until.size() - 1] = loss_end;
    end
    if (which[CORE] || which[RX] || which[PIX] || which[AXI]) begin
      return display_resync(moment);
    end
    return -1;
  endfunction

  // One reset pulse at the minimum length, released at release_time, with its
  // damage booked. Returns the picture that must be shown next, or -1.
  task automatic reset_pulse(input logic [4:0] which, input realtime release_time, input bit with_access, output int target);
    realtime length;
    length = reset_length(which);
    target = -1;
    if (release_time - length <= $realtime) begin
      report_error($sformatf("reset of%s placed in the past", reset_names(which)));
      return;
    end
    #(release_time - length - $realtime);

    damage_begin(which);
    if (reaches_pix(which)) begin
      pix_period = PIX_SLOWEST;
    end
    set_resets(which);
    $display("reset%s at %0.3f ns for %0.0f ns", reset_names(which), $realtime, length);
    if (which[RX]) begin
      rx_reset_from.push_back($realtime);
      rx_reset_until.push_back(release_time + 3.0 * RX_PERIOD);
    end
    if (!which[AXI] && with_access) begin
      check_staged_register();
    end
    #(release_time - $realtime);
    set_resets(5'b00000);

    if (with_access) begin
      first_access(which, release_time);
    end
    if (reaches_pix(which)) begin
      fork
        restore_pix_period();
      join_none
    end
    if (which[AXI]) begin
      configure();
      timing_from_image();
      raster_relearn(1);
    end else begin
      wait_apply_idle();
    end

    // Until the timing is back after pix_rst_n, the syncs keep their reset polarity
    if (which[PIX]) begin
      raster_paused = 1'b0;
    end
    target = damage_end(which, release_time);
  endtask

  // ==========================================================================
  // Forwarded words
  // ==========================================================================

  int      stream_position [MAX_STREAMS];
  realtime rx_reset_from [$];
  realtime rx_reset_until [$];
  realtime loss_from [$];
  realtime loss_until [$];
  int      words_forwarded;

  function automatic bit entry_lossable(input int entry);
    int frame;
    frame = entry_frame[entry];
    foreach (loss_from[i]) begin
      if (word_time(frame_last[frame]) >= loss_from[i] - FRAMES_IN_FLIGHT * FRAME_TIME && word_time(frame_first[frame]) <= loss_until[i]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void forward_word(input int stream, input int slot, input logic [63:0] data, input bit picture_start);
    int position;
    int entry;
    int found;

    position = stream_position[stream];
    found    = -1;
    for (int i = position; i < stream_entries[stream].size(); i++) begin
      entry = stream_entries[stream][i];
      if (entry_data[entry] == data && entry_start[entry] == picture_start) begin
        found = i;
        break;
      end
      if (!entry_lossable(entry)) begin
        break;
      end
    end
    if (found < 0) begin
      if (position < stream_entries[stream].size()) begin
        entry = stream_entries[stream][position];
        report_error($sformatf("stream %0d word %0d in slot %0d is %016h ps %0d, expected %016h ps %0d", stream, position, slot,
                               data, picture_start, entry_data[entry], entry_start[entry]));
      end else begin
        report_error($sformatf("stream %0d: word %016h in slot %0d after the last expected one", stream, data, slot));
      end

      // Carry on from the word seen, so one loss is reported once
      for (int i = position; i < stream_entries[stream].size(); i++) begin
        if (entry_data[stream_entries[stream][i]] == data) begin
          stream_position[stream] = i + 1;
          break;
        end
      end
      return;
    end
    stream_position[stream] = found + 1;
    words_forwarded++;
  endfunction

  function automatic void check_forward_complete();
    int missing;
    int entry;
    for (int stream = 0; stream < stream_count; stream++) begin
      missing = 0;
      for (int i = stream_position[stream]; i < stream_entries[stream].size(); i++) begin
        entry = stream_entries[stream][i];
        if (!entry_lossable(entry) && entry_sent_in[entry] < buffered_limit) begin
          missing++;
        end
      end
      if (missing != 0) begin
        report_error($sformatf("stream %0d: %0d of %0d words never forwarded, from word %0d", stream, missing,
                               stream_entries[stream].size(), stream_position[stream]));
      end
    end
  endfunction

  // ==========================================================================
  // Link transmit checks
  // ==========================================================================

  bit          tx_armed;
  bit          tx_in_frame;
  int          tx_slot;
  logic [15:0] tx_crc;
  bit          tx_version;
  int          tx_frames;
  bit          tx_frames_mapped;
  int          tx_inverted;
  bit          tx_last_inverted;
  logic [67:0] tx_frame_words [64];
  int          tx_stream_count [MAX_STREAMS];
  longint      entry_last_cycle [256];
  int          spacing_seen [5];

  // Arrivals per stream from its first picture start, for models that
  // never drain
  bit          model_started [MAX_STREAMS];
  int          model_arrivals [MAX_STREAMS];
  longint      model_starts [MAX_STREAMS][$];

  function automatic void outgoing_frame_done(input bit inverted);
    int          frame;
    int          slot_errors;
    logic [3:0]  code;
    logic [67:0] word;

    // Against the buffered frame behind it, while the sequence is known
    if (tx_frames_mapped) begin
      if (tx_frames >= buffered_total) begin
        report_error($sformatf("outgoing frame %0d has no received frame behind it", tx_frames));
      end else begin
        frame = buffered_frame[tx_frames];
        if (tx_version != frame_version[frame]) begin
          report_error($sformatf("outgoing frame %0d carries TV %0d, received frame %0d had %0d", tx_frames, tx_version,
                                 frame, frame_version[frame]));
        end
        if (inverted != buffered_failed[tx_frames]) begin
          report_error($sformatf("outgoing frame %0d CRC %s, expected %s (received frame %0d %s)", tx_frames,
                                 inverted ? "inverted" : "plain", buffered_failed[tx_frames] ? "inverted" : "plain", frame,
                                 frame_aborted[frame] ? "cut" : frame_good[frame] ? "good" : "failed"));
        end
        slot_errors = 0;
        for (int k = 0; k < 64; k++) begin
          if (tx_frame_words[k][65] != (sent_entry[tx_frames][k] >= 0)) begin
            if (slot_errors == 0) begin
              report_error($sformatf("outgoing frame %0d slot %0d DV %0d, expected %0d", tx_frames, k, tx_frame_words[k][65],
                                     sent_entry[tx_frames][k] >= 0));
            end
            slot_errors++;
          end
        end
      end
    end
    if (inverted) begin
      tx_inverted++;
    end
    tx_last_inverted = inverted;

    // Per-stream order
    for (int k = 0; k < 64; k++) begin
      word = tx_frame_words[k];
      if (word[65]) begin
        code = out_table[tx_version][k];
        if (!is_downstream(code)) begin
          report_error($sformatf("outgoing frame %0d slot %0d is valid but table %0d gives it code %0h", tx_frames, k, tx_version, code));
        end else begin
          forward_word(code, k, word[63:0], word[66]);
        end
      end
    end
    tx_frames++;
  endfunction

  // Same-entry event spacing, counted in core cycles at the link output
  function automatic void count_event(input int stream, input bit picture_start);
    int     column;
    int     entry;
    longint spacing;
    if (picture_start) begin
      tx_stream_count[stream] = 0;
      model_started[stream]   = 1'b1;
      model_starts[stream].push_back(core_cycle);
    end
    if (model_started[stream]) begin
      model_arrivals[stream]++;
    end
    column = (chunk_words[stream] == 0) ? 0
           : (tx_stream_count[stream] / chunk_words[stream]) % ((column_count[stream] == 0 || column_count[stream] > 32) ? 32 : column_count[stream]);
    entry   = stream * 32 + column;
    spacing = core_cycle - entry_last_cycle[entry];
    if (spacing >= 1 && spacing <= 4) begin
      spacing_seen[spacing]++;
    end
    entry_last_cycle[entry] = core_cycle;
    tx_stream_count[stream]++;
  endfunction

  always @(posedge tx_word_clk) begin
    logic [67:0] word;
    bit          inverted;
    word = {link_tx_flags, link_tx_data};
    if (!tx_rst_n) begin
      if (tx_armed && word != '0) begin
        report_error("link_tx not idle during tx_rst_n");
      end
      tx_in_frame = 1'b0;
    end else if (tx_armed && !run_over) begin
      if (!tx_in_frame) begin
        if (word[64]) begin
          tx_in_frame = 1'b1;
          tx_slot     = 0;
          tx_crc      = '1;
          tx_version  = word[67];
        end else if (word != '0) begin
          report_error($sformatf("link_tx word %017h outside a frame is not idle", word));
        end
      end
      if (tx_in_frame) begin
        if (tx_slot < 64) begin
          if (tx_slot != 0 && word[64]) begin
            report_error($sformatf("link_tx frame start in slot %0d", tx_slot));
          end
          if (tx_slot != 0 && word[67]) begin
            report_error($sformatf("link_tx TV set in slot %0d", tx_slot));
          end
          if (!word[65] && (word[66] || word[63:0] != '0)) begin
            report_error($sformatf("link_tx slot %0d not valid but carries %017h", tx_slot, word));
          end
          if (word[65] && is_downstream(out_table[tx_version][tx_slot])) begin
            count_event(out_table[tx_version][tx_slot], word[66]);
          end
          tx_frame_words[tx_slot] = word;
          tx_crc = crc_update(tx_crc, word);
          tx_slot++;
        end else begin
          inverted = (word[15:0] == ~tx_crc);
          if (word[67:16] != '0 || (word[15:0] != tx_crc && !inverted)) begin
            report_error($sformatf("link_tx CRC word %017h, CRC of the frame 0x%04h", word, tx_crc));
          end else begin
            outgoing_frame_done(inverted);
          end
          tx_in_frame = 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Panel checks
  // ==========================================================================

  // Lines are counted from one HS leading edge to the next, so each holds
  // the sync pulse, the back porch, then the active window and front porch
  // of the following line of the raster. Counted that way, a frame has
  // V_SYNC lines with VS, at least V_BACK - 1 blank lines, V_ACTIVE lines
  // with DE and V_FRONT + 1 blank lines.
  localparam int RASTER_UNSYNCED = 0;
  localparam int RASTER_SYNC     = 1;
  localparam int RASTER_BACK     = 2;
  localparam int RASTER_ACTIVE   = 3;
  localparam int RASTER_FRONT    = 4;

  bit      raster_armed;
  bit      raster_paused;
  int      raster_skip;
  int      raster_state;
  int      raster_lines;
  int      raster_blank;
  bit      raster_line_open;
  int      raster_h;
  int      raster_line_de;
  bit      hs_last;
  bit      vs_last;
  int      blank_min;
  int      blank_max;
  int      blank_gaps;

  // Picture judging
  bit          picture_open;
  int          picture_target;
  int          picture_pixel;
  int          picture_errors;
  string       picture_first_error;
  int          display_next;
  bit          resync_hold;
  int          resync_target;
  int          pictures_exact;
  int          pictures_skipped;
  int          last_judged;
  logic [23:0] shown_pixels [PIXEL_DEPTH];

  // A picture cut short by lost own words is shown exactly up to the loss
  // and black from there
  bit          picture_cut [PICTURE_DEPTH];
  int          cut_target;
  bit          cut_black;
  int          cut_errors;

  // A damaged picture judged as shown exactly up to a given pixel and black
  // from there, even when the next picture start came first
  int          exact_cut_picture;
  int          exact_cut_pixel;

  // A picture that opens on the panel between these times shows the given
  // picture, cut short by a reset
  realtime     reset_cut_from;
  realtime     reset_cut_until;
  int          reset_cut_picture;

  // Timing checks restart at a VS leading edge, after skip more of them
  function automatic void raster_relearn(input int skip);
    raster_state     = RASTER_UNSYNCED;
    raster_skip      = skip;
    raster_line_open = 1'b0;
  endfunction

  function automatic int choose_target(input realtime start);
    int candidate;
    int next;
    if (resync_hold) begin
      return -1;
    end
    if (resync_target >= 0) begin
      if (resync_target >= picture_total || start < picture_time(resync_target)) begin
        return -1;
      end
      pictures_skipped += resync_target - display_next;
      display_next  = resync_target;
      resync_target = -1;
    end
    candidate = display_next;
    if (candidate == exact_cut_picture) begin
      display_next = candidate + 1;
      return candidate;
    end
    if (candidate < picture_total && picture_damaged[candidate]) begin
      next = candidate + 1;
      while (next < picture_total && picture_damaged[next]) begin
        next++;
      end
      if (next >= picture_total || start < picture_time(next)) begin
        if (picture_cut[candidate] && start >= picture_time(candidate)) begin
          cut_target = candidate;
        end
        return -1;
      end
      pictures_skipped += next - candidate;
      candidate = next;
    end
    if (candidate >= picture_total) begin
      report_error("a picture is shown after the last one sent");
      return -1;
    end
    display_next = candidate + 1;
    return candidate;
  endfunction

  // Which source picture a wrong one shows instead, for the report
  function automatic string picture_match_note();
    int base;
    int same;
    for (int candidate = 0; candidate < picture_total; candidate++) begin
      base = candidate * picture_width * picture_height;
      same = 0;
      for (int pixel = 0; pixel < picture_width * picture_height; pixel++) begin
        same += int'(shown_pixels[pixel] == pixel_words[base + pixel]);
      end
      if (candidate != picture_target && same > picture_width * picture_height / 2) begin
        return $sformatf(" (%0d pixels equal picture %0d)", same, candidate);
      end
    end
    return "";
  endfunction

  function automatic void picture_done();
    if (picture_target == -1 && cut_target >= 0 && !cut_black) begin
      report_error($sformatf("picture %0d shown whole although own words of it were lost", cut_target));
    end
    if (picture_target >= 0) begin
      if (picture_errors == 0) begin
        pictures_exact++;
      end else begin
        report_error($sformatf("picture %0d: %0d pixels differ, first %s%s", picture_target, picture_errors, picture_first_error,
                               picture_match_note()));
      end
      last_judged = picture_target;
    end
    picture_open = 1'b0;
  endfunction

  function automatic void picture_pixel_in(input logic [23:0] rgb);
    int          base;
    logic [23:0] expected;
    if (!picture_open) begin
      picture_open   = 1'b1;
      cut_target     = -1;
      cut_black      = 1'b0;
      cut_errors     = 0;
      picture_target = choose_target($realtime);
      picture_pixel  = 0;
      picture_errors = 0;
      if (picture_target == -1 && $realtime >= reset_cut_from && $realtime < reset_cut_until) begin
        cut_target = reset_cut_picture;
      end
    end
    shown_pixels[picture_pixel] = rgb;
    if (picture_target == -1 && cut_target >= 0) begin
      expected = pixel_words[cut_target * picture_width * picture_height + picture_pixel];
      if (cut_black ? rgb != '0 : (rgb != expected && rgb != '0)) begin
        if (cut_errors == 0) begin
          report_error($sformatf("picture %0d, cut short, shows 0x%06h at x %0d y %0d after %s", cut_target, rgb,
                                 picture_pixel % picture_width, picture_pixel / picture_width,
                                 cut_black ? "black" : $sformatf("exact pixels, expected 0x%06h or black", expected)));
        end
        cut_errors++;
      end
      cut_black |= (rgb != expected);
    end
    if (picture_target >= 0) begin
      base     = picture_target * picture_width * picture_height;
      expected = pixel_words[base + picture_pixel];
      if (picture_target == exact_cut_picture && picture_pixel >= exact_cut_pixel) begin
        expected = '0;
      end
      if (rgb != expected) begin
        if (picture_errors == 0) begin
          picture_first_error = $sformatf("at x %0d y %0d: 0x%06h, expected 0x%06h", picture_pixel % picture_width,
                                          picture_pixel / picture_width, rgb, expected);
        end
        picture_errors++;
      end
    end
    picture_pixel++;
    if (picture_pixel == picture_width * picture_height) begin
      picture_done();
    end
  endfunction

  // No picture that starts from now on is judged until display_resync. The
  // picture on the panel is judged only if keep_current is set.
  function automatic void display_hold(input bit keep_current);
    resync_hold = 1'b1;
    if (picture_open && !keep_current) begin
      picture_target = -1;
    end
  endfunction

  // The first picture whose frames all arrive after the moment must be shown
  // exactly, and every one after it.
  function automatic int display_resync(input realtime moment);
    int frame;
    int picture;
    frame   = first_frame_after(moment);
    picture = 0;
    while (picture < picture_total && picture_word[picture] < (frame < frame_total ? frame_first[frame] : link_count)) begin
      picture++;
    end
    resync_hold   = 1'b0;
    resync_target = picture;
    return picture;
  endfunction

  function automatic void raster_line_end();
    bit has_de;
    int h_total;
    h_total = timing_h_active + timing_h_front + timing_h_sync + timing_h_back;
    has_de  = (raster_line_de != 0);
    if (raster_state == RASTER_UNSYNCED) begin
      return;
    end
    if (raster_h != h_total) begin
      report_error($sformatf("panel line of %0d pixel clocks, expected %0d", raster_h, h_total));
    end
    if (has_de && raster_line_de != timing_h_active) begin
      report_error($sformatf("panel line with %0d DE pixels, expected %0d", raster_line_de, timing_h_active));
    end
    case (raster_state)
      RASTER_SYNC: begin
        if (has_de) begin
          report_error("panel DE during VS");
        end
        raster_lines++;
        if (raster_blank >= 0) begin
          raster_blank++;
        end
      end
      RASTER_BACK: begin
        if (has_de) begin
          if (raster_lines < timing_v_back - 1) begin
            report_error($sformatf("panel back porch of %0d lines, expected at least %0d", raster_lines + 1, timing_v_back));
          end
          if (raster_blank >= 0) begin
            blank_min = (blank_gaps == 0 || raster_blank < blank_min) ? raster_blank : blank_min;
            blank_max = (blank_gaps == 0 || raster_blank > blank_max) ? raster_blank : blank_max;
            blank_gaps++;
          end
          raster_state = RASTER_ACTIVE;
          raster_lines = 1;
        end else begin
          raster_lines++;
          if (raster_blank >= 0) begin
            raster_blank++;
          end
        end
      end
      RASTER_ACTIVE: begin
        if (has_de) begin
          raster_lines++;
          if (raster_lines > timing_v_active) begin
            report_error($sformatf("panel picture of more than %0d lines", timing_v_active));
          end
        end else begin
          if (raster_lines != timing_v_active) begin
            report_error($sformatf("panel picture of %0d lines, expected %0d", raster_lines, timing_v_active));
          end
          raster_state = RASTER_FRONT;
          raster_lines = 1;
          raster_blank = 1;
        end
      end
      RASTER_FRONT: begin
        if (has_de) begin
          report_error("panel DE in the front porch");
        end
        raster_lines++;
        raster_blank++;
      end
      default: ;
    endcase
  endfunction

  function automatic void raster_vs_edge(input bit rising);
    if (rising) begin
      if (picture_open) begin
        if (picture_target != -1) begin
          report_error($sformatf("picture %0d cut short by VS after %0d pixels", picture_target, picture_pixel));
        end
        picture_open = 1'b0;
      end
      if (raster_state == RASTER_UNSYNCED) begin
        if (raster_skip > 0) begin
          raster_skip--;
        end else begin
          raster_state = RASTER_SYNC;
          raster_lines = 0;
          raster_blank = -1;
        end
        return;
      end
      if (!(raster_state == RASTER_FRONT && raster_lines == timing_v_front + 1)) begin
        report_error($sformatf("panel VS after %0d lines in state %0d, front porch %0d", raster_lines, raster_state, timing_v_front));
      end
      raster_state = RASTER_SYNC;
      raster_lines = 0;
      if (raster_blank < 0) begin
        raster_blank = 0;
      end
    end else if (raster_state == RASTER_SYNC) begin
      if (raster_lines != timing_v_sync) begin
        report_error($sformatf("panel VS of %0d lines, expected %0d", raster_lines, timing_v_sync));
      end
      raster_state = RASTER_BACK;
      raster_lines = 0;
    end else if (raster_state != RASTER_UNSYNCED) begin
      report_error($sformatf("panel VS fell in state %0d", raster_state));
    end
  endfunction

  always @(posedge pix_clk) begin
    bit hs_on;
    bit vs_on;
    if (!pix_rst_n) begin
      if (raster_armed && (panel_rgb != '0 || panel_de || !panel_hs || !panel_vs)) begin
        report_error($sformatf("panel outputs during pix_rst_n: rgb %06h DE %0d HS %0d VS %0d", panel_rgb, panel_de, panel_hs, panel_vs));
      end
      raster_relearn(0);
      raster_paused = raster_armed;
      if (picture_open) begin
        if (picture_target >= 0) begin
          report_error($sformatf("picture %0d cut by pix_rst_n", picture_target));
        end
        picture_open = 1'b0;
      end
      hs_last = 1'b0;
      vs_last = 1'b0;
    end else if (raster_armed && !raster_paused && !run_over) begin
      hs_on = timing_hs_high ? panel_hs : !panel_hs;
      vs_on = timing_vs_high ? panel_vs : !panel_vs;

      // Line start
      if (hs_on && !hs_last) begin
        if (raster_line_open) begin
          raster_line_end();
        end
        if (vs_on != vs_last) begin
          raster_vs_edge(vs_on);
        end
        raster_line_open = 1'b1;
        raster_h         = 0;
        raster_line_de   = 0;
      end else if (vs_on != vs_last && raster_state != RASTER_UNSYNCED) begin
        report_error("panel VS edge away from the HS leading edge");
      end

      // Within the line
      if (raster_line_open && raster_state != RASTER_UNSYNCED) begin
        if (hs_on != (raster_h < timing_h_sync)) begin
          report_error($sformatf("panel HS %0d at pixel %0d of the line, sync width %0d", hs_on, raster_h, timing_h_sync));
        end
        if (panel_de && (raster_h < timing_h_sync + timing_h_back || raster_h >= timing_h_sync + timing_h_back + timing_h_active)) begin
          report_error($sformatf("panel DE at pixel %0d of the line", raster_h));
        end
      end
      if (panel_de) begin
        raster_line_de++;
        picture_pixel_in(panel_rgb);
      end
      raster_h++;
      hs_last = hs_on;
      vs_last = vs_on;
    end
  end

  function automatic void display_start();
    display_next     = 0;
    resync_hold      = 1'b0;
    resync_target    = -1;
    pictures_exact   = 0;
    pictures_skipped = 0;
    last_judged      = -1;
    picture_open     = 1'b0;
    blank_gaps       = 0;
    raster_relearn(0);

    // Syncs already asserted are no edge, as the raster may have run before
    hs_last          = timing_hs_high ? panel_hs : !panel_hs;
    vs_last          = timing_vs_high ? panel_vs : !panel_vs;
    raster_armed     = 1'b1;
    if (timing_v_back < 1 || timing_v_sync < 1 || timing_h_sync < 1) begin
      report_error("the panel checks need H_SYNC, V_SYNC and V_BACK of at least 1");
    end
  endfunction

  task automatic wait_picture_judged(input int picture, input realtime limit_us = 400.0);
    realtime give_up;
    if (picture >= picture_total) begin
      report_error($sformatf("case %s has no picture %0d left to show", case_name, picture));
      return;
    end
    give_up = $realtime + limit_us * 1000.0;
    while (!(last_judged >= picture || (display_next > picture && !picture_open)) && $realtime < give_up) begin
      #(100.0);
    end
    if ($realtime >= give_up) begin
      report_error($sformatf("picture %0d not shown within %0.0f us", picture, limit_us));
      finish_run();
    end
  endtask

  // A point within the picture on the panel
  task automatic wait_display_fraction(input int numerator, input int denominator, input realtime limit_us = 400.0);
    int      pixel;
    realtime give_up;
    pixel   = picture_width * picture_height * numerator / denominator;
    give_up = $realtime + limit_us * 1000.0;
    while (!(picture_open && picture_pixel >= pixel) && $realtime < give_up) begin
      @(posedge pix_clk or posedge axi_clk);
    end
    if (!(picture_open && picture_pixel >= pixel)) begin
      report_error($sformatf("no picture on the panel within %0.0f us", limit_us));
      finish_run();
    end
  endtask

  // ==========================================================================
  // Common run steps
  // ==========================================================================

  task automatic start_traffic();
    display_start();
    foreach (stream_position[i]) stream_position[i] = 0;
    tx_frames        = 0;
    tx_frames_mapped = 1'b1;
    link_next        = 0;
    link_end         = link_count;
    picture_limit    = picture_total;
    buffered_limit   = buffered_total;
    link_finished    = 1'b0;
    link_enable      = 1'b1;
    wait (link_next > 0);
  endtask

  // End of traffic: every picture shown and every frame forwarded
  task automatic wait_traffic_done(input realtime limit_us = 300.0);
    realtime give_up;
    bit      waiting;
    wait (link_finished);
    give_up = $realtime + limit_us * 1000.0;
    do begin
      waiting = display_next < picture_limit || picture_open || resync_target >= 0 || resync_hold;
      if (waiting) begin
        #(200.0);
      end
    end while (waiting && $realtime < give_up);
    if (waiting) begin
      report_error($sformatf("%0d of %0d pictures shown within %0.0f us of the last link word", display_next, picture_limit, limit_us));
    end
    #(FRAMES_IN_FLIGHT * FRAME_TIME);
    if (tx_frames_mapped && tx_frames != buffered_limit) begin
      report_error($sformatf("%0d frames forwarded, %0d frames buffered", tx_frames, buffered_limit));
    end
    check_forward_complete();
    if (last_judged != picture_limit - 1 && !picture_damaged[picture_limit - 1]) begin
      report_error($sformatf("the last picture judged is %0d of %0d", last_judged, picture_limit));
    end
  endtask

  task automatic report_traffic();
    int expected_words;
    expected_words = 0;
    for (int entry = 0; entry < entry_total; entry++) begin
      expected_words += int'(entry_sent_in[entry] >= 0 && entry_sent_in[entry] < buffered_limit);
    end
    $display("pictures: %0d exact, %0d skipped, of %0d sent; frames forwarded %0d, %0d of them with inverted CRC; words forwarded %0d of %0d",
             pictures_exact, pictures_skipped, picture_limit, tx_frames, tx_inverted, words_forwarded, expected_words);
    if (blank_gaps > 0) begin
      $display("vertical blanking %0d to %0d lines, programmed %0d", blank_min, blank_max, timing_v_front + timing_v_sync + timing_v_back);
    end
  endtask

  // Interrupt line against IRQ_STATUS and IRQ_ENABLE
  task automatic check_irq_line();
    logic [31:0] status;
    logic [31:0] enable;
    axi_read(IRQ_ENABLE, enable);
    axi_read(IRQ_STATUS, status);
    axi_cycles(2);
    if (irq != |(status[7:0] & enable[7:0])) begin
      report_error($sformatf("irq %0d with IRQ_STATUS 0x%02h and IRQ_ENABLE 0x%02h", irq, status[7:0], enable[7:0]));
    end
  endtask

  task automatic expect_interrupts(input logic [7:0] expected, input logic [7:0] ignored = 8'h00);
    logic [31:0] value;
    axi_read(IRQ_STATUS, value);
    if ((value[7:0] & ~ignored) != (expected & ~ignored)) begin
      report_error($sformatf("IRQ_STATUS 0x%02h, expected 0x%02h", value[7:0] & ~ignored, expected & ~ignored));
    end
  endtask

  function automatic bit cut_by_rx_reset(input int frame);
    foreach (rx_reset_from[i]) begin
      if (word_time(frame_last[frame]) >= rx_reset_from[i] && word_time(frame_first[frame]) < rx_reset_until[i]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic int count_good_frames();
    int count;
    count = 0;
    for (int f = 0; f < frame_total && frame_first[f] < link_end; f++) begin
      count += int'(frame_complete[f] && frame_good[f] && !cut_by_rx_reset(f));
    end
    return count;
  endfunction

  // Receiver status after the last frame
  task automatic check_receiver_status();
    int          last_good;
    int          last_sent;
    int          failed;
    int          cut;
    logic [7:0]  expected;
    logic [7:0]  ignored;
    last_good = -1;
    failed    = 0;
    cut       = 0;
    last_sent = -1;
    for (int f = 0; f < frame_total && frame_first[f] < link_end; f++) begin
      if (frame_complete[f] && frame_good[f]) last_good = f;
      if (frame_complete[f] && !frame_good[f]) failed++;
      if (frame_aborted[f]) cut++;
      last_sent = f;
    end
    expect_register(FRAME_COUNT, count_good_frames(), '1, "FRAME_COUNT");
    expect_register(CRC_ERROR_COUNT, failed + cut, '1, "CRC_ERROR_COUNT");
    if (last_good >= 0) begin
      expect_register(STATUS, {30'h0, frame_complete[last_sent] && frame_good[last_sent], frame_version[last_good]},
                      32'h3, "STATUS lock and version");
    end
    // A damaged picture is finished in black, which counts as underrun
    expected = 8'(1 << IRQ_PICTURE_DONE);
    expected[IRQ_CRC_ERROR]     = (failed != 0);
    expected[IRQ_FRAMING_ERROR] = (cut != 0);
    ignored  = 8'(1 << IRQ_DECODER_ERROR);
    for (int picture = 0; picture < picture_limit; picture++) begin
      ignored[IRQ_PIXEL_UNDERRUN] |= picture_damaged[picture];
    end
    expect_interrupts(expected, ignored);
  endtask

  // ==========================================================================
  // Run: workload
  // ==========================================================================

  // The last stream drains one word a picture: one active line of 5120
  // cycles, in which the drain falls due in cycle 4097, then blank lines
  localparam int LONG_INTERVAL = 4097;

  task automatic set_long_interval(input int stream);
    logic [11:0] base;
    base = RM_STREAM + 12'(32 * stream);
    axi_write(base + 12'h000, 32'h0000_0100);
    axi_write(base + 12'h004, 32'h0000_0001);
    axi_write(base + 12'h008, 32'(LONG_INTERVAL));
    axi_write(base + 12'h00C, 32'd5120);
    axi_write(base + 12'h010, 32'h0FFF_0001);
    axi_write(base + 12'h014, 32'h0000_0001);
    axi_write(base + 12'h018, 32'h0000_FFFF);
  endtask

  // A picture start cancels the drain of the one before when it comes
  // within the interval
  task automatic check_long_interval(input int stream);
    int          drains;
    longint      span;
    logic [63:0] value;
    if (model_starts[stream].size() == 0) begin
      report_error($sformatf("no picture start of stream %0d forwarded", stream));
      return;
    end
    span = model_starts[stream][model_starts[stream].size() - 1] + LONG_INTERVAL + 200 - core_cycle;
    if (span > 0) begin
      #(span * core_period);
    end
    drains = 0;
    foreach (model_starts[stream][i]) begin
      span = ((i + 1 < model_starts[stream].size()) ? model_starts[stream][i + 1] : core_cycle) - model_starts[stream][i];
      if (span > LONG_INTERVAL - 200 && span < LONG_INTERVAL + 200) begin
        report_error($sformatf("case %s: picture starts of stream %0d %0d core cycles apart, too near the drain", case_name,
                               stream, span));
      end
      drains += int'(span > LONG_INTERVAL);
    end
    read_rate_model(8'(32 * stream), value);
    if (value[15:0] != 16'(model_arrivals[stream] - drains) || value[49:48] != 2'b00) begin
      report_error($sformatf("rate-model entry 0x%02h reads %016h after %0d arrivals and %0d drains", 8'(32 * stream), value,
                             model_arrivals[stream], drains));
    end
  endtask

  // The decoder writes at most one group a cycle, so PERF_CYCLES is never
  // below the group count. It equals the count when the decoder writes a
  // group in every cycle of the span in which it is neither starved nor
  // back-pressured.
  function automatic void check_cycle_count(input logic [31:0] cycles, input bit exact, input string what);
    int groups;
    groups = (picture_width + 2) / 3 * picture_height;
    if (cycles < groups || (exact && cycles != groups)) begin
      report_error($sformatf("PERF_CYCLES %0d for the %0d groups of %s", cycles, groups, what));
    end
  endfunction

  // Smooth pictures in one slice, in which no two groups in a row take more
  // bits than the rate buffer delivers in a cycle, so the decoder is never
  // held up by its own parse. PERF_PIXELS and PERF_CYCLES are read as each
  // picture has been shown, well before the next one is complete.
  task automatic check_each_cycle_count();
    logic [31:0] pixels;
    logic [31:0] cycles;
    wait (link_enable);
    for (int picture = 0; picture < picture_total; picture++) begin
      wait (last_judged >= picture);
      axi_read(PERF_PIXELS, pixels);
      axi_read(PERF_CYCLES, cycles);
      $display("picture %0d: PERF_PIXELS %0d PERF_CYCLES %0d", picture, pixels, cycles);
      if (pixels != picture_width * picture_height) begin
        report_error($sformatf("PERF_PIXELS %0d for picture %0d of %0dx%0d", pixels, picture, picture_width, picture_height));
      end
      check_cycle_count(cycles, 1'b1, $sformatf("picture %0d", picture));
    end
  endtask

  task automatic run_workload();
    logic [31:0] pixels;
    logic [31:0] cycles;
    real         rate;

    power_on_reset();
    configure();
    set_long_interval(stream_count - 1);
    start_traffic();
    wait_traffic_done();
    check_long_interval(stream_count - 1);

    // Throughput of the last picture
    expect_register(PICTURE_COUNT, picture_total, '1, "PICTURE_COUNT");
    axi_read(PERF_PIXELS, pixels);
    axi_read(PERF_CYCLES, cycles);
    if (pixels != picture_width * picture_height) begin
      report_error($sformatf("PERF_PIXELS %0d for a picture of %0dx%0d", pixels, picture_width, picture_height));
    end
    rate = 0.0;
    if (cycles == 0) begin
      report_error("PERF_CYCLES is 0");
    end else begin
      rate = real'(pixels) / (real'(cycles) * core_period * 1.0e-3);
    end
    $display("PERF_PIXELS %0d PERF_CYCLES %0d", pixels, cycles);
    $display("FIGURE decoder_mpixel_per_s %0.3f", rate);
    check_cycle_count(cycles, 1'b0, "the last picture");
    if (rate > 3.0 / (core_period * 1.0e-3) + 0.001) begin
      report_error($sformatf("decoder throughput %0.3f Mpixel/s above one group a cycle", rate));
    end

    // No overflow, underrun, error or rate-model flag
    check_receiver_status();
    expect_interrupts(8'(1 << IRQ_PICTURE_DONE));
    expect_register(UNDERRUN_COUNT, 0, '1, "UNDERRUN_COUNT");
    expect_register(RM_FLAGS, 0, 32'hFFFF, "RM_FLAGS");
    check_irq_line();
    report_traffic();
  endtask

  // ==========================================================================
  // Run: forward
  // ==========================================================================

  task automatic run_forward();
    int failed;
    failed = 0;
    for (int n = 0; n < buffered_total; n++) begin
      failed += int'(buffered_failed[n]);
    end

    power_on_reset();
    configure();
    start_traffic();
    wait_traffic_done();

    if (tx_inverted != failed) begin
      report_error($sformatf("%0d outgoing frames with inverted CRC, %0d expected", tx_inverted, failed));
    end
    check_receiver_status();
    check_irq_line();
    report_traffic();
  endtask

  // ==========================================================================
  // Run: ratemodel
  // ==========================================================================

  task automatic read_rate_model(input logic [7:0] entry, output logic [63:0] value, input bit at_once = 1'b0);
    logic [31:0] status;
    logic [31:0] low;
    logic [31:0] high;
    int          polls;
    axi_write(RM_READ_ADDR, {24'h0, entry}, 4'hF, 2000, 0, at_once);
    polls = 0;
    do begin
      axi_read(RM_READ_STATUS, status);
      polls++;
    end while (!status[0] && polls < 100);
    if (!status[0]) begin
      report_error($sformatf("rate-model read of entry 0x%02h not done after %0d polls", entry, polls));
    end
    axi_read(RM_READ_LOW, low);
    axi_read(RM_READ_HIGH, high);
    value = {high, low};
  endtask

  // Every model drained to its end, counted from its last picture start
  task automatic wait_drains_done();
    longint drain_end;
    drain_end = core_cycle;
    for (int stream = 0; stream < stream_count; stream++) begin
      if (drain_span[stream] > 400000) begin
        report_error($sformatf("case %s: stream %0d drains for %0d core cycles after its picture start", case_name, stream,
                               drain_span[stream]));
      end else if (model_starts[stream].size() > 0
                   && model_starts[stream][model_starts[stream].size() - 1] + drain_span[stream] + 1000 > drain_end) begin
        drain_end = model_starts[stream][model_starts[stream].size() - 1] + drain_span[stream] + 1000;
      end
    end
    #((drain_end - core_cycle) * core_period);
  endtask

  task automatic check_rate_model_flags();
    logic [31:0] flags;
    logic [31:0] status;
    axi_read(RM_FLAGS, flags);
    if (flags[15:0] != meta_words[8][15:0]) begin
      report_error($sformatf("RM_FLAGS 0x%04h, expected 0x%04h", flags[15:0], meta_words[8][15:0]));
    end
    axi_read(IRQ_STATUS, status);
    if (status[IRQ_RM_UNDERFLOW] != |meta_words[8][7:0] || status[IRQ_RM_OVERFLOW] != |meta_words[8][15:8]) begin
      report_error($sformatf("IRQ_STATUS 0x%02h against RM_FLAGS 0x%04h", status[7:0], meta_words[8][15:0]));
    end
  endtask

  task automatic run_ratemodel();
    logic [63:0] value;
    logic [7:0]  entry;

    power_on_reset();
    configure();
    start_traffic();
    wait_traffic_done();
    wait_drains_done();

    $display("same-entry event spacing in core cycles: 1: %0d, 2: %0d, 3: %0d, 4: %0d",
             spacing_seen[1], spacing_seen[2], spacing_seen[3], spacing_seen[4]);
    for (int spacing = 1; spacing <= 4; spacing++) begin
      if (spacing_seen[spacing] == 0) begin
        report_error($sformatf("case %s never gives same-entry events %0d core cycles apart", case_name, spacing));
      end
    end

    // Entries
    for (int i = 0; i < rm_count; i++) begin
      entry = rm_words[i][71:64];
      read_rate_model(entry, value);
      if (value != rm_words[i][63:0]) begin
        report_error($sformatf("rate-model entry 0x%02h (stream %0d column %0d) reads %016h, expected %016h",
                               entry, entry[7:5], entry[4:0], value, rm_words[i][63:0]));
      end
    end

    check_rate_model_flags();
    check_irq_line();
    axi_write(RM_FLAGS, 32'h0000_FFFF);
    expect_register(RM_FLAGS, 0, 32'hFFFF, "RM_FLAGS after clearing");
    report_traffic();
  endtask

  // ==========================================================================
  // Rate models across picture starts
  // ==========================================================================

  localparam logic [63:0] RM_CLEAR_ENTRY = 64'h0000_0000_FFFF_0000;

  int schedule_next;

  // Entry bits of the fields that meta.hex word 14 lists
  function automatic logic [63:0] entry_mask(input int fields);
    logic [63:0] mask;
    mask = '0;
    if (fields[0]) mask[15:0]  = '1;
    if (fields[1]) mask[31:16] = '1;
    if (fields[2]) mask[47:32] = '1;
    if (fields[3]) mask[48]    = 1'b1;
    if (fields[4]) mask[49]    = 1'b1;
    return mask;
  endfunction

  // Each line of writes.hex holds {picture, link word, address, data}. The
  // write goes out once the link has sent that word. It must land between
  // the picture start ahead of the picture that it sets up and that
  // picture's own start, because RM_STREAM is copied at picture starts and
  // is not staged.
  task automatic apply_schedule();
    logic [71:0] line;
    int          stream;
    int          seen;

    schedule_next = 0;
    wait (link_enable);
    while (schedule_next < schedule_count) begin
      line = timed_writes[schedule_next];
      wait (link_next >= int'(line[63:44]));
      axi_write(line[43:32], line[31:0]);
      image[line[43:34]] = line[31:0];
      stream = int'(line[43:32] - RM_STREAM) / 32;
      if (line[43:32] >= RM_STREAM && stream < MAX_STREAMS) begin
        stream_from_image(stream);
        seen = model_starts[stream].size();
        if (seen != int'(line[71:64])) begin
          report_error($sformatf("write of 0x%08h to 0x%03h for picture %0d of stream %0d landed after %0d of its picture starts",
                                 line[31:0], line[43:32], line[71:64], stream, seen));
        end
      end
      schedule_next++;
    end
  endtask

  // Every entry of the used streams is read. Entries that an event reached
  // in the model match rm.hex in the fields compared, and all others, among
  // them every column that no picture of the stream has, keep the clear value.
  task automatic check_restart_models();
    logic [63:0] value;
    logic [63:0] expected;
    logic [63:0] mask;
    bit          listed;
    int          stream;
    int          column;

    wait (schedule_next == schedule_count);
    wait_drains_done();
    mask = entry_mask(entry_fields);
    for (int entry = 0; entry < 32 * stream_count; entry++) begin
      stream   = entry / 32;
      column   = entry % 32;
      listed   = 1'b0;
      expected = RM_CLEAR_ENTRY;
      for (int i = 0; i < rm_count; i++) begin
        if (int'(rm_words[i][71:64]) == entry) begin
          listed   = 1'b1;
          expected = rm_words[i][63:0];
        end
      end
      read_rate_model(8'(entry), value);
      if (listed && (value & mask) != (expected & mask)) begin
        report_error($sformatf("rate-model entry 0x%02h (stream %0d column %0d) reads %016h, expected %016h under mask %016h",
                               entry, stream, column, value, expected, mask));
      end else if (!listed && value != RM_CLEAR_ENTRY) begin
        report_error($sformatf("rate-model entry 0x%02h (stream %0d column %0d%s) reads %016h, expected the clear value %016h",
                               entry, stream, column,
                               (column >= most_columns[stream]) ? ", a column that no picture of the stream has" : "",
                               value, RM_CLEAR_ENTRY));
      end
    end
    check_rate_model_flags();
    $display("rate models: %0d scheduled writes, %0d entries read, %0d of them reached by events",
             schedule_count, 32 * stream_count, rm_count);
  endtask

  // ==========================================================================
  // Run: resets
  // ==========================================================================

  // Release of a reset alone in mid-traffic. rx_rst_n is released three
  // and a half cycles ahead of a frame start, so that the frame start falls
  // in the fourth rx_word_clk cycle, the first that must take it.
  function automatic realtime release_for(input int which);
    int frame;
    if (which == RX) begin
      frame = first_frame_after($realtime + RX_RESET_LENGTH + 4.0 * RX_PERIOD);
      return word_time(frame_first[frame]) - 3.5 * RX_PERIOD;
    end
    return $realtime + reset_length(5'(1 << which)) + 5.0 + real'($urandom_range(0, 1700)) / 100.0;
  endfunction

  // core_rst_n at its minimum length, asserted the given number of pix_clk
  // cycles before the edge that drives DE for the first active line. It
  // starts as a picture has been shown. pix_clk then runs at its slowest
  // through vertical blanking, so that the next picture waits at the head
  // of the pixel FIFO and is released at the end of the last programmed
  // back porch line, and the link holds back the picture after it until the
  // reset has ended. The frame that follows the release may show the
  // waiting picture only up to the reset and black from there, and the
  // picture sent after the reset must come out whole in the frame after.
  task automatic check_core_reset_at_release(input int cycles_before);
    int      picture;
    int      target;
    int      edges;
    bit      vs_on;
    bit      vs_before;
    realtime release_time;

    picture = display_next;
    if (picture + 1 >= picture_total) begin
      report_error($sformatf("case %s has no picture %0d left to show", case_name, picture + 1));
      return;
    end
    link_pause(picture + 1);
    pix_period = PIX_SLOWEST;

    // Back porch from the VS trailing edge
    vs_on = 1'b0;
    do begin
      vs_before = vs_on;
      @(posedge pix_clk);
      vs_on = timing_vs_high ? panel_vs : !panel_vs;
    end while (!(vs_before && !vs_on));
    edges = (timing_v_back - 1) * (timing_h_active + timing_h_front + timing_h_sync + timing_h_back)
          + timing_h_sync + timing_h_back - 1 - cycles_before;
    repeat (edges) @(posedge pix_clk);
    if (picture_time(picture) + 2000.0 > $realtime) begin
      report_error($sformatf("case %s: picture %0d is not waiting at the raster release", case_name, picture));
    end

    // Pulse written out, since reset_pulse would be inlined here once more
    reset_cut_picture = picture;
    reset_cut_from    = $realtime;
    reset_cut_until   = NEVER;
    #(0.5);
    damage_begin(5'(1 << CORE));
    set_resets(5'(1 << CORE));
    $display("reset core_rst_n at %0.3f ns for %0.0f ns, %0d pix_clk cycles before the release", $realtime,
             CORE_RESET_LENGTH, cycles_before);
    #(CORE_RESET_LENGTH);
    set_resets(5'b00000);
    release_time = $realtime;
    fork
      restore_pix_period();
    join_none
    #(5.0 * core_period);
    link_resume();
    target          = damage_end(5'(1 << CORE), release_time);
    reset_cut_until = picture_time(target);
    wait_picture_judged(target);
    reset_cut_from = NEVER;
  endtask

  task automatic run_resets();
    int          target;
    int          order [5];
    realtime     release_time;

    power_on_reset();
    configure();
    start_traffic();
    wait_picture_judged(0);

    // Each reset alone, half-way through a picture
    order = '{RX, TX, CORE, PIX, AXI};
    foreach (order[i]) begin
      wait_display_fraction(1, 2);
      reset_pulse(5'(1 << order[i]), release_for(order[i]), 1'b1, target);
      if (target >= 0) begin
        wait_picture_judged(target);
      end
    end

    // core_rst_n just before the raster releases a waiting picture
    for (int cycles = 1; cycles <= 3; cycles++) begin
      check_core_reset_at_release(cycles);
    end

    // All together, from a random point of a picture
    wait_display_fraction($urandom_range(1, 7), 8);
    #(real'($urandom_range(0, 2000)) / 100.0);
    release_time = $realtime + ALL_RESET_LENGTH + 1.0;
    reset_pulse(5'b11111, release_time, 1'b1, target);
    end_traffic_after(target + 1);
    wait_picture_judged(target);

    wait_traffic_done();
    report_traffic();
  endtask

  // ==========================================================================
  // Run: sweep
  // ==========================================================================

  // Releases step through the cycles of the transfers that follow the CRC
  // word of a frame: the rate buffer pointer to core_clk, the frame pointer
  // to tx_word_clk, and the pixel groups that follow to pix_clk.
  localparam int      SWEEP_STEPS = 4;
  localparam realtime SWEEP_STEP  = 7.9;

  // tx_rst_n leaves the panel alone, so its steps follow each other with
  // checked frames between them
  localparam int      SWEEP_TX_FRAMES = 10;

  task automatic run_sweep();
    int          target;
    int          order [4];
    int          frame;
    realtime     release_time;

    power_on_reset();
    configure();
    start_traffic();
    wait_picture_judged(0);

    order = '{RX, TX, CORE, PIX};
    foreach (order[i]) begin
      for (int step = 0; step < SWEEP_STEPS; step++) begin
        if (order[i] != TX) begin
          wait_display_fraction(1, 2);
        end
        frame   = first_frame_after($realtime + 200.0);
        release_time = word_time(frame_last[frame]) + step * SWEEP_STEP;
        reset_pulse(5'(1 << order[i]), release_time, 1'b0, target);
        if (target >= 0) begin
          wait_picture_judged(target);
        end else begin
          #(SWEEP_TX_FRAMES * FRAME_TIME);
        end
      end
    end
    end_traffic_after(display_next + 1);

    wait_traffic_done();
    report_traffic();
  endtask

  // ==========================================================================
  // Run: axi
  // ==========================================================================

  function automatic void register_info(input logic [11:0] address, output int kind, output logic [31:0] mask,
                                        output logic [31:0] reset_value);
    int stream;
    int offset;
    kind        = KIND_UNMAPPED;
    mask        = '0;
    reset_value = '0;
    stream      = (address - RM_STREAM) / 32;
    offset      = (address - RM_STREAM) % 32;
    if (address == ID) begin
      kind        = KIND_RO;
      mask        = '1;
      reset_value = {16'h5243, 8'h01, 4'(stream_count), 4'h0};
    end else if (address == CONTROL) begin
      kind = KIND_RW;
      mask = 32'hF;
    end else if (address == STATUS || (address >= FRAME_COUNT && address <= PERF_CYCLES)) begin
      kind = KIND_RO;
      mask = '1;
    end else if (address == IRQ_STATUS) begin
      kind = KIND_W1C;
      mask = 32'hFF;
    end else if (address == IRQ_ENABLE) begin
      kind = KIND_RW;
      mask = 32'hFF;
    end else if (address == APPLY) begin
      kind = KIND_APPLY;
      mask = 32'h4;
    end else if (address == RM_FLAGS) begin
      kind = KIND_W1C;
      mask = 32'hFFFF;
    end else if (address == RM_READ_ADDR) begin
      kind = KIND_RW;
      mask = 32'hFF;
    end else if (address == RM_READ_LOW || address == RM_READ_HIGH || address == RM_READ_STATUS) begin
      kind = KIND_RO;
      mask = '1;

      // Entry 0 as the clear after core_rst_n leaves it, low watermark 0xFFFF
      if (address == RM_READ_LOW) begin
        reset_value = 32'hFFFF_0000;
      end
    end else if (address >= PANEL_H_ACTIVE && address <= PANEL_V_BACK) begin
      kind = KIND_RW;
      mask = 32'hFFF;
    end else if (address == PANEL_POLARITY) begin
      kind = KIND_RW;
      mask = 32'h3;
    end else if (address >= PPS && address < PPS + 12'h080) begin
      kind = KIND_RW;
      mask = '1;
    end else if (address >= RM_STREAM && stream < stream_count && address < 12'h300) begin
      kind = KIND_RW;
      case (offset)
        'h00:    mask = 32'hFFF;
        'h04:    mask = 32'h3F;
        'h08:    mask = 32'hFFFF;
        'h0C:    mask = 32'hFFFFF;
        'h10:    mask = 32'h0FFF_0FFF;
        'h14:    mask = 32'hFFFFF;
        'h18:    mask = 32'hFFFF;
        default: kind = KIND_UNMAPPED;
      endcase
    end else if (address >= IN_TABLE && address < OUT_TABLE + 12'h040) begin
      kind        = KIND_RW;
      mask        = '1;
      reset_value = '1;
    end
  endfunction

  // Every address up to the end of the slot tables, and one in sixteen of
  // the unmapped space above them
  function automatic bit address_sampled(input logic [11:0] address, input int kind);
    return kind != KIND_UNMAPPED || address < OUT_TABLE + 12'h040 || address[5:2] == 4'hF;
  endfunction

  // Reset values, read and write behaviour and byte strobes of every register
  task automatic check_register_map();
    logic [11:0] address;
    logic [31:0] value;
    logic [31:0] mask;
    logic [31:0] reset_value;
    logic [31:0] expected;
    int          kind;
    int          mapped;

    mapped = 0;
    for (int word = 0; word < 1024; word++) begin
      address = 12'(4 * word);
      register_info(address, kind, mask, reset_value);
      if (kind != KIND_UNMAPPED) mapped++;
      if (address_sampled(address, kind)) begin
        expect_register(address, reset_value, '1, "reset value");
      end
    end

    for (int word = 0; word < 1024; word++) begin
      address = 12'(4 * word);
      register_info(address, kind, mask, reset_value);
      if (!address_sampled(address, kind)) begin
        continue;
      end
      case (kind)
        KIND_RW: begin
          axi_write(address, 32'hFFFF_FFFF);
          expect_register(address, mask, '1, "after writing ones");
          axi_write(address, 32'h0000_0000);
          expect_register(address, 32'h0, '1, "after writing zeros");
          axi_write(address, 32'hA5C3_5A3C);
          expect_register(address, 32'hA5C3_5A3C & mask, '1, "after writing a pattern");

          // Each byte lane alone, then no lane
          axi_write(address, 32'h0000_0000);
          expected = '0;
          for (int lane = 0; lane < 4; lane++) begin
            value = 32'h1E2D_3C4B ^ {4{8'(lane * 17)}};
            axi_write(address, value, 4'(1 << lane));
            expected[8 * lane +: 8] = value[8 * lane +: 8];
            expect_register(address, expected & mask, '1, $sformatf("after a write with strobe %0b", 4'(1 << lane)));
          end
          axi_write(address, ~expected, 4'h0);
          expect_register(address, expected & mask, '1, "after a write with no strobe");

          // Each byte lane alone over ones, upwards and then downwards: a
          // lane's write must leave the bits on either side of it as they
          // were, which the pass over zeros above cannot show for a bit
          // that the write clears.
          for (int order = 0; order < 2; order++) begin
            axi_write(address, 32'hFFFF_FFFF);
            expected = '1;
            for (int step = 0; step < 4; step++) begin
              int    lane;
              string way;
              lane = (order == 0) ? step : 3 - step;
              way  = (order == 0) ? "upwards" : "downwards";
              value = 32'h1E2D_3C4B ^ {4{8'(step * 34)}};
              axi_write(address, value, 4'(1 << lane));
              expected[8 * lane +: 8] = value[8 * lane +: 8];
              expect_register(address, expected & mask, '1,
                $sformatf("after a write over ones with strobe %0b, lanes %s", 4'(1 << lane), way));
            end
          end
          axi_write(address, reset_value);
        end
        KIND_RO, KIND_UNMAPPED: begin
          axi_read(address, value);
          axi_write(address, 32'hFFFF_FFFF);
          expect_register(address, value, '1, "after a write to a read-only or unmapped address");
        end
        KIND_W1C: begin
          axi_write(address, 32'hFFFF_FFFF);
          expect_register(address, 32'h0, '1, "after clearing");
        end
        default: ;
      endcase
    end

    // APPLY sets only in strobed lanes. The panel timing of the case is
    // staged first, since the raster runs with whatever timing it was sent.
    for (logic [11:0] panel = PANEL_H_ACTIVE; panel <= PANEL_POLARITY; panel += 12'h4) begin
      axi_write(panel, image_value(panel));
    end
    axi_write(APPLY, 32'h7, 4'h0);
    expect_register(APPLY, 32'h0, '1, "after a write with no strobe");
    axi_write(APPLY, 32'h7, 4'h1);
    expect_register(APPLY, 32'h0, 32'h3, "rx and tx bits after a write of ones");
    wait_apply_idle();
    $display("register map: %0d registers checked, with the unmapped addresses around them", mapped);
  endtask

  // Picture done, its interrupt and the interrupt line
  task automatic check_interrupts();
    axi_write(IRQ_STATUS, 32'hFF);
    wait_picture_judged(display_next);
    expect_interrupts(8'(1 << IRQ_PICTURE_DONE));
    axi_write(IRQ_ENABLE, 32'(1 << IRQ_PICTURE_DONE));
    axi_cycles(2);
    if (!irq) begin
      report_error("irq low with picture_done set and enabled");
    end
    axi_write(IRQ_STATUS, 32'hFF, 4'hE);
    expect_interrupts(8'(1 << IRQ_PICTURE_DONE));
    axi_write(IRQ_STATUS, 32'(1 << IRQ_PICTURE_DONE), 4'h1);
    axi_cycles(2);
    if (irq) begin
      report_error("irq high after picture_done was cleared");
    end
    axi_write(IRQ_ENABLE, 32'h0);
    check_irq_line();
  endtask

  // A write of the picture width in mid-picture acts from the next picture
  // on, so it is written back before the decoder reaches that picture.
  task automatic check_width_write();
    logic [31:0] original;
    logic [31:0] value;
    int          picture;
    wait_display_fraction(1, 4);
    picture = picture_target;
    axi_read(PPS + 12'h008, original);
    axi_write(PPS + 12'h008, {original[31:16] + 16'd24, 16'hFFFF}, 4'b1100);
    axi_read(PPS + 12'h008, value);
    if (value != {original[31:16] + 16'd24, original[15:0]}) begin
      report_error($sformatf("PPS word 2 reads 0x%08h after a width write with strobe 1100, from 0x%08h", value, original));
    end
    if (!picture_open || picture_target != picture || picture_pixel >= picture_width * picture_height * 5 / 8) begin
      report_error("width write did not fit in one picture");
    end
    axi_write(PPS + 12'h008, original, 4'b1100);
    if (picture < 0) begin
      report_error("width write in a picture that is not judged");
    end else begin
      wait_picture_judged(picture + 1);
    end
  endtask

  // The next whole picture after a timing change made in mid-picture, with
  // the raster checks running again
  task automatic wait_raster_checked();
    raster_relearn(0);
    wait_picture_judged(display_next);
    if (raster_state == RASTER_UNSYNCED) begin
      report_error("panel timing checks did not restart after a timing change");
    end
  endtask

  // A write to a staged register while its apply is pending is held off,
  // stored at the acknowledge, and sent at the following apply. pix_clk is
  // stopped to keep the apply pending.
  bit held_write_done;

  task automatic held_write(input logic [11:0] address, input logic [31:0] data);
    axi_write(address, data, 4'hF, 20000);
    held_write_done = 1'b1;
  endtask

  task automatic check_pending_apply();
    int      front;
    int      back;
    realtime restart;

    front = timing_h_front;
    back  = timing_h_back;
    wait_display_fraction(1, 2);
    axi_write(PANEL_H_FRONT, front + 1);
    pix_running = 1'b0;
    axi_write(APPLY, 32'h4);
    expect_register(APPLY, 32'h4, 32'h4, "with the pix apply pending");
    expect_register(STATUS, 32'h10, 32'h10, "with the pix apply pending");

    held_write_done   = 1'b0;
    axi_address_taken = 0.0;
    axi_data_taken    = 0.0;
    fork
      held_write(PANEL_H_BACK, back + 1);
    join_none
    axi_cycles(100);
    if (held_write_done || axi_address_taken != 0.0 || axi_data_taken != 0.0) begin
      report_error("write to PANEL_H_BACK taken while the pix apply was pending");
    end
    restart     = $realtime;
    pix_running = 1'b1;
    wait (held_write_done);
    if (axi_address_taken < restart) begin
      report_error("held write taken before pix_clk ran again");
    end
    wait_apply_idle();

    // First apply: new front porch, old back porch
    timing_h_front = front + 1;
    wait_raster_checked();
    expect_register(PANEL_H_BACK, back + 1, '1, "after the held write");

    // Following apply: new back porch
    wait_display_fraction(1, 2);
    axi_write(APPLY, 32'h4);
    wait_apply_idle();
    timing_h_back = back + 1;
    wait_raster_checked();
  endtask

  // axi_rst_n alone in mid-picture: the picture on the panel comes out whole,
  // the registers take their reset values, the other domains keep theirs.
  task automatic check_axi_reset();
    int picture;
    int target;
    wait_display_fraction(1, 3);
    picture = picture_target;
    reset_pulse(5'(1 << AXI), $realtime + AXI_RESET_LENGTH + 3.1, 1'b1, target);
    wait_picture_judged(picture);
    wait_picture_judged(target);
  endtask

  // All resets released just after an axi_clk edge, first with test_mode
  // high, which takes every synchronizer out of the reset path, then low. A
  // read presented at once takes its address at the second edge in test
  // mode, and not before the third in functional mode.
  task automatic check_reset_bypass();
    logic [31:0] value;
    realtime     release_time;
    int          edges;
    for (int mode = 1; mode >= 0; mode--) begin
      test_mode  = 1'(mode);
      pix_period = PIX_SLOWEST;
      set_resets(5'b11111);
      #(ALL_RESET_LENGTH);
      axi_step();
      set_resets(5'b00000);
      release_time = $realtime;
      axi_read(ID, value, 2000, 1'b1);
      edges = int'((axi_address_taken - release_time) / (2.0 * core_period));
      if (mode == 1 && edges != 2) begin
        report_error($sformatf("read address taken %0d axi_clk edges after a release in test mode, expected 2", edges));
      end
      if (mode == 0 && (edges < 3 || edges > 5)) begin
        report_error($sformatf("read address taken %0d axi_clk edges after a release, expected 3 to 5", edges));
      end
      test_mode = 1'b0;
      restore_pix_period();
    end
  endtask

  // On an idle link after two pictures, core_rst_n leaves every register as
  // it was, and axi_rst_n alone then gives every register but the slot
  // tables its reset value. core_rst_n refreshes the rate-model snapshot
  // with the cleared entry, and the done bit that goes with it is left out.
  // The rx_word_clk status bits in STATUS are left out after axi_rst_n.
  task automatic check_registers_through_resets();
    logic [31:0] kept [1024];
    logic [31:0] value;
    logic [31:0] mask;
    logic [31:0] reset_value;
    logic [31:0] expected;
    logic [11:0] address;
    int          kind;
    realtime     length;
    string       what;

    axi_read(PERF_PIXELS, value);
    if (value != picture_width * picture_height) begin
      report_error($sformatf("PERF_PIXELS %0d ahead of the resets, for pictures of %0dx%0d", value, picture_width, picture_height));
    end
    for (int word = 0; word < 1024; word++) begin
      address = 12'(4 * word);
      register_info(address, kind, mask, reset_value);
      if (kind != KIND_UNMAPPED) begin
        axi_read(address, kept[word]);
      end
    end

    length     = CORE_RESET_LENGTH + real'($urandom_range(0, 100));
    what       = $sformatf("after core_rst_n alone for %0.0f ns", length);
    pix_period = PIX_SLOWEST;
    set_resets(5'(1 << CORE));
    #(length);
    set_resets(5'b00000);
    first_access(5'(1 << CORE), $realtime);
    restore_pix_period();
    #(RM_CLEAR_CYCLES * core_period);
    for (int word = 0; word < 1024; word++) begin
      address = 12'(4 * word);
      register_info(address, kind, mask, reset_value);
      expected = kept[word];
      mask     = '1;
      if (address == RM_READ_LOW) expected = 32'hFFFF_0000;
      if (address == RM_READ_HIGH) expected = 32'h0;
      if (address == RM_READ_STATUS) mask = '0;
      if (kind != KIND_UNMAPPED && mask != '0) begin
        expect_register(address, expected, mask, what);
      end
    end

    pix_period = PIX_SLOWEST;
    set_resets(5'(1 << AXI));
    #(AXI_RESET_LENGTH);
    set_resets(5'b00000);
    first_access(5'(1 << AXI), $realtime);
    restore_pix_period();
    for (int word = 0; word < 1024; word++) begin
      address = 12'(4 * word);
      register_info(address, kind, mask, reset_value);
      expected = reset_value;
      mask     = '1;
      if (address >= IN_TABLE && address < OUT_TABLE + 12'h040) expected = kept[word];
      if (address == RM_READ_LOW) expected = 32'h0;
      if (address == STATUS) mask = ~32'h3;
      if (kind != KIND_UNMAPPED && mask != '0) begin
        expect_register(address, expected, mask, "after axi_rst_n alone");
      end
    end
  endtask

  task automatic run_axi();
    power_on_reset();
    check_reset_bypass();
    wait_apply_idle();
    #(RM_CLEAR_CYCLES * core_period);
    check_register_map();

    // Reset values are back after axi_rst_n, with an access at once, but
    // the slot tables keep their contents
    axi_write(CONTROL, 32'hF);
    axi_write(PANEL_V_SYNC, 32'h123);
    axi_write(OUT_TABLE + 12'h03C, 32'h7654_3210);
    pix_period = PIX_SLOWEST;
    set_resets(5'(1 << AXI));
    #(AXI_RESET_LENGTH);
    set_resets(5'b00000);
    first_access(5'(1 << AXI), $realtime);
    restore_pix_period();
    expect_register(PANEL_V_SYNC, 32'h0, '1, "after axi_rst_n");
    expect_register(OUT_TABLE + 12'h03C, 32'h7654_3210, '1, "after axi_rst_n alone");
    axi_write(OUT_TABLE + 12'h03C, 32'hFFFF_FFFF);

    configure();
    start_traffic();
    wait_picture_judged(0);
    check_interrupts();
    check_width_write();
    check_pending_apply();
    check_axi_reset();
    end_traffic_after(display_next + 1);

    wait_traffic_done();
    check_registers_through_resets();
    report_traffic();
  endtask

  // ==========================================================================
  // Run: pixslow, hold
  // ==========================================================================

  // A case that holds back its slice padding (meta.hex word 9) times it
  // from link word 0 sampled on a raster line boundary. A line ends H_SYNC +
  // H_BACK pixel clocks after the leading edge of HS, and link word 0 is
  // sampled 1 to 2 rx_word_clk periods after the traffic starts.
  task automatic align_to_line();
    bit hs_on;
    bit hs_before;
    hs_on     = 1'b1;
    hs_before = 1'b1;
    while (!(hs_on && !hs_before)) begin
      hs_before = hs_on;
      @(posedge pix_clk);
      hs_on = timing_hs_high ? panel_hs : !panel_hs;
    end
    #((timing_h_sync + timing_h_back) * pix_period - 1.5 * RX_PERIOD);
  endtask

  // The raster runs slower than the source or far faster, and vertical
  // blanking takes up the difference in whole lines.
  task automatic run_blanking(input realtime period, input int least_growth, input int pictures);
    int programmed;
    power_on_reset();
    configure();
    pix_period = period;
    if (meta_words[9] == 1) begin
      align_to_line();
    end
    start_traffic();
    end_traffic_after(pictures - 1);
    wait_traffic_done();

    programmed = timing_v_front + timing_v_sync + timing_v_back;
    if (blank_gaps < 1) begin
      report_error("no vertical blanking between two pictures seen");
    end else if (blank_min < programmed || blank_max < programmed + least_growth) begin
      report_error($sformatf("vertical blanking %0d to %0d lines, programmed %0d, growth of %0d lines expected",
                             blank_min, blank_max, programmed, least_growth));
    end
    expect_interrupts(8'(1 << IRQ_PICTURE_DONE));
    expect_register(UNDERRUN_COUNT, 0, '1, "UNDERRUN_COUNT");
    report_traffic();
  endtask

  // ==========================================================================
  // Run: overflow
  // ==========================================================================

  // pix_clk stops half-way through a picture, so the decoder holds it while
  // the next four picture starts fill the start marks. The three starts
  // after them find no room and are dropped with their words. pix_clk runs
  // again before the start after those arrives, and by then the raster shows
  // the first kept picture, so that start is kept. A frame that carries only
  // words of the dropped pictures fails its CRC after the first dropped
  // start has come in a good frame. That start ends the span of the last
  // kept picture, so every picture but the three dropped ones must come out
  // whole, the last kept one before the drop included.
  localparam int      KEPT_STARTS      = 4;
  localparam int      DROPPED_STARTS   = 3;

  // While the marks are full, runs of two to four own words with PS, each
  // word dropped for want of room, go out in frames that carry no other own
  // word. They follow the first dropped start, which is then the one that
  // ends the span of the last kept picture. rate_buffer_overflow is cleared
  // ahead of each run and must be set when read EVENT_READ_DELAY after it.
  // The first slot of each run is chosen to spread the runs over the phases
  // of axi_clk.
  localparam int      OVERFLOW_RUNS    = 9;
  localparam realtime EVENT_READ_DELAY = 1200.0;

  // Time since the last axi_clk rising edge
  function automatic realtime axi_phase(input realtime moment);
    realtime period;
    period = 2.0 * core_period;
    return moment - period * $floor(moment / period);
  endfunction

  function automatic realtime phase_distance(input realtime first, input realtime second);
    realtime distance;
    distance = (first > second) ? first - second : second - first;
    return (distance > core_period) ? 2.0 * core_period - distance : distance;
  endfunction

  function automatic bit frames_own_free(input int first, input int last);
    if (first < 0 || last >= frame_total) begin
      return 1'b0;
    end
    return own_before[frame_last[last] + 1] == own_before[frame_first[first]];
  endfunction

  task automatic wait_until(input realtime moment);
    if (moment > $realtime) begin
      #(moment - $realtime);
    end
  endtask

  task automatic check_overflow_runs(input int after_picture, input int before_picture);
    int          run_frame [$];
    int          run_first [$];
    int          run_length [$];
    int          frame;
    int          last;
    int          first;
    int          length;
    int          clear_index;
    bit          fits;
    realtime     target;
    realtime     distance;
    realtime     best;
    logic [31:0] status;

    // Frames with three own-free frames ahead of them and three after
    frame = frame_of_word(picture_word[after_picture]) + 4;
    last  = frame_of_word(picture_word[before_picture]) - 4;
    while (frame <= last && run_frame.size() < OVERFLOW_RUNS) begin
      if (frames_own_free(frame - 3, frame + 3) && frame_first[frame - 1] > link_next) begin
        run_frame.push_back(frame);
        frame += 4;
      end else begin
        frame++;
      end
    end
    if (run_frame.size() < 3) begin
      report_error($sformatf("case %s: room for %0d overflow runs between pictures %0d and %0d", case_name,
                             run_frame.size(), after_picture, before_picture));
    end

    // Run words with PS and DV, and the CRC of each frame again
    foreach (run_frame[r]) begin
      frame  = run_frame[r];
      length = 2 + r % 3;
      target = (real'(r) + 0.5) * 2.0 * core_period / real'(run_frame.size());
      best   = NEVER;
      first  = -1;
      for (int slot = 1; slot + length <= 64; slot++) begin
        fits = 1'b1;
        for (int j = 0; j < length; j++) begin
          fits &= (in_table[frame_version[frame]][slot + j] == 4'b1000);
        end
        distance = phase_distance(axi_phase(word_time(frame_first[frame] + slot)), target);
        if (fits && distance < best) begin
          best  = distance;
          first = slot;
        end
      end
      if (first < 0) begin
        report_error($sformatf("case %s: no %0d own slots in a row", case_name, length));
        return;
      end
      for (int j = 0; j < length; j++) begin
        link_words[frame_first[frame] + first + j] = {4'b0110, 32'h0BAD_0000 | 32'(r), 32'(j)};
      end
      seal_frame(frame);
      run_first.push_back(frame_first[frame] + first);
      run_length.push_back(length);
    end

    foreach (run_frame[r]) begin
      clear_index = frame_first[run_frame[r] - 1];
      wait (link_next >= clear_index);
      axi_write(IRQ_STATUS, 32'(1 << IRQ_BUFFER_OVERFLOW));
      if (link_next >= run_first[r]) begin
        report_error($sformatf("overflow run %0d sent before rate_buffer_overflow was cleared", r));
      end
      wait_until(word_time(run_first[r] + run_length[r] - 1) + EVENT_READ_DELAY);
      axi_read(IRQ_STATUS, status);
      if (!status[IRQ_BUFFER_OVERFLOW]) begin
        report_error($sformatf("rate_buffer_overflow clear %0.0f ns after a run of %0d overflow words, the first %0.2f ns after an axi_clk edge",
                               EVENT_READ_DELAY, run_length[r], axi_phase(word_time(run_first[r]))));
      end
    end
    $display("%0d runs of overflow words checked", run_frame.size());
  endtask

  // One frame fails its CRC by a flipped data bit in its first own slot.
  // The link is parsed again, before the overflow runs add their start
  // words, so that forwarding expects the failed frame.
  function automatic void fail_frame(input int frame);
    int index;
    if (frame < 1 || frame >= frame_total || frame_first[frame - 1] <= link_next) begin
      report_error($sformatf("case %s: frame %0d cannot be failed before it is sent", case_name, frame));
      return;
    end
    for (int slot = 0; slot < 64; slot++) begin
      index = frame_first[frame] + slot;
      if (link_words[index][65] && in_table[frame_version[frame]][slot] == 4'b1000) begin
        link_words[index][17] ^= 1'b1;
        break;
      end
    end
    parse_link();
    if (frame_good[frame]) begin
      report_error($sformatf("case %s: frame %0d still has a good CRC", case_name, frame));
    end
  endfunction

  // The first frame after that of the first dropped start that carries own
  // words of the dropped pictures and no start word
  function automatic int dropped_words_frame(input int first_dropped, input int next_kept);
    bit start_inside;
    for (int frame = frame_of_word(picture_word[first_dropped]) + 1;
         frame < frame_total && frame_last[frame] < picture_word[next_kept]; frame++) begin
      start_inside = 1'b0;
      for (int picture = first_dropped + 1; picture < next_kept; picture++) begin
        start_inside |= (picture_word[picture] >= frame_first[frame] && picture_word[picture] <= frame_last[frame]);
      end
      if (!frames_own_free(frame, frame) && !start_inside) begin
        return frame;
      end
    end
    report_error($sformatf("case %s: no frame with own words of pictures %0d to %0d alone", case_name,
                           first_dropped, next_kept - 1));
    return -1;
  endfunction

  // The run is made twice. In the second pass the frame that carries the
  // first dropped start fails instead. It lies in the span of the last kept
  // picture, which is then damaged and loses its unread words once the next
  // kept start arrives. No group of it is decoded, so it is not shown.
  task automatic run_overflow();
    int    held;
    int    next_kept;
    int    last_kept;
    int    failed_frame;
    string place;
    int    restart_index;
    for (int pass = 0; pass < 2; pass++) begin
      if (pass > 0) begin
        next_case();
        load_case();
      end
      power_on_reset();
      configure();
      start_traffic();
      wait_picture_judged(1);
      wait_display_fraction(1, 2);
      pix_running = 1'b0;

      held      = picture_target;
      next_kept = held + KEPT_STARTS + DROPPED_STARTS + 1;
      last_kept = next_kept - DROPPED_STARTS - 1;
      if (held < 0 || next_kept + 2 >= picture_total || link_next >= picture_word[held + KEPT_STARTS]) begin
        report_error($sformatf("case %s: no room for the overflow after picture %0d", case_name, held));
        finish_run();
      end
      if (pass == 0) begin
        failed_frame = dropped_words_frame(last_kept + 1, next_kept);
      end else begin
        failed_frame = frame_of_word(picture_word[last_kept + 1]);
      end
      fail_frame(failed_frame);
      place = (pass > 0) ? "inside" : "after";
      if (picture_damaged[last_kept] != (pass > 0)) begin
        report_error($sformatf("case %s: failed frame %0d is not %s the span of picture %0d", case_name, failed_frame,
                               place, last_kept));
      end
      $display("frame %0d fails its CRC, %s the span of picture %0d", failed_frame, place, last_kept);
      for (int picture = last_kept + 1; picture < next_kept; picture++) begin
        picture_damaged[picture] = 1'b1;
      end
      check_overflow_runs(last_kept + 1, next_kept - 1);

      restart_index = frame_last[frame_of_word(picture_word[next_kept - 1])];
      wait (link_next > restart_index);
      axi_cycles(100);
      expect_interrupts(8'(1 << IRQ_BUFFER_OVERFLOW), ~8'(1 << IRQ_BUFFER_OVERFLOW));
      pix_running = 1'b1;

      restart_index = picture_word[next_kept] + 1;
      wait (link_next > restart_index);
      if (display_next <= held + 1) begin
        report_error($sformatf("picture %0d start sent before picture %0d reached the panel", next_kept, held + 1));
      end
      end_traffic_after(next_kept + 1);
      wait_traffic_done();
      expect_register(PICTURE_COUNT, picture_limit - DROPPED_STARTS - pass, '1, "PICTURE_COUNT");
      if (pass == 0) begin
        expect_decoder_error(1'b0, "after picture starts dropped for want of room");
      end else begin
        expect_decoder_error(1'b1, "after a damaged picture of which no word but its start was read");
      end
      report_traffic();
    end
  endtask

  // ==========================================================================
  // Run: errors
  // ==========================================================================

  // Link damage: a flipped data bit, an FS inside a frame, and a picture
  // whose last own words are missing from frames with a valid CRC
  localparam int CRC_PICTURE       = 1;
  localparam int FRAMING_PICTURE   = 3;
  localparam int TRUNCATED_PICTURE = 5;
  localparam int TRUNCATED_WORDS   = 48;

  function automatic int frame_of_word(input int index);
    for (int f = 0; f < frame_total; f++) begin
      if (frame_first[f] <= index && index <= frame_last[f]) begin
        return f;
      end
    end
    return -1;
  endfunction

  // The frame that carries the middle own word of a picture
  function automatic int inner_frame(input int picture);
    int index;
    index = picture_word[picture];
    while (index < link_count && own_before[index] - own_before[picture_word[picture]] <= TRUNCATED_WORDS) begin
      index++;
    end
    if (index >= link_count || (picture + 1 < picture_total && index >= picture_word[picture + 1])) begin
      report_error($sformatf("case %s: picture %0d has fewer than %0d own words", case_name, picture, TRUNCATED_WORDS));
      return -1;
    end
    return frame_of_word(index - 1);
  endfunction

  function automatic void seal_frame(input int frame);
    logic [15:0] crc;
    crc = '1;
    for (int index = frame_first[frame]; index < frame_first[frame] + 64; index++) begin
      crc = crc_update(crc, link_words[index]);
    end
    link_words[frame_first[frame] + 64] = {52'h0, crc};
  endfunction

  function automatic void damage_link();
    int frame;
    int index;
    int slot;
    int removed;

    frame = inner_frame(CRC_PICTURE);
    if (frame >= 0) begin
      link_words[frame_first[frame] + 10][0] ^= 1'b1;
    end

    frame = inner_frame(FRAMING_PICTURE);
    if (frame >= 0) begin
      link_words[frame_first[frame] + 30][64] = 1'b1;
    end

    // Own words are taken from the end of the picture, and each frame that
    // loses one gets its CRC again
    removed = 0;
    index   = picture_word[TRUNCATED_PICTURE + 1] - 1;
    while (removed < TRUNCATED_WORDS && index > picture_word[TRUNCATED_PICTURE]) begin
      frame = frame_of_word(index);
      slot  = (frame >= 0) ? index - frame_first[frame] : 64;
      if (slot < 64 && link_words[index][65] && in_table[frame_version[frame]][slot] == 4'b1000) begin
        link_words[index] = '0;
        seal_frame(frame);
        removed++;
      end
      index--;
    end
    if (removed != TRUNCATED_WORDS) begin
      report_error($sformatf("case %s: picture %0d has fewer than %0d own words", case_name, TRUNCATED_PICTURE, TRUNCATED_WORDS));
    end

    parse_link();
    picture_damaged[TRUNCATED_PICTURE] = 1'b1;
    picture_cut[CRC_PICTURE]           = 1'b1;
    picture_cut[FRAMING_PICTURE]       = 1'b1;
    picture_cut[TRUNCATED_PICTURE]     = 1'b1;
    if (!picture_damaged[CRC_PICTURE] || !picture_damaged[FRAMING_PICTURE] || count_good_frames() != frame_total - 3) begin
      report_error($sformatf("case %s: link damage not where it was placed", case_name));
    end
  endfunction

  task automatic clear_decoder_error();
    axi_write(IRQ_STATUS, 32'(1 << IRQ_DECODER_ERROR));
  endtask

  task automatic expect_decoder_error(input bit expected, input string what);
    logic [31:0] value;
    axi_read(IRQ_STATUS, value);
    if (value[IRQ_DECODER_ERROR] != expected) begin
      report_error($sformatf("decoder_error %0d %s", value[IRQ_DECODER_ERROR], what));
    end
  endtask

  // The link sits between slot first and slot last of a frame
  task automatic wait_frame_slot(input int first, input int last);
    int frame;
    int slot;
    do begin
      @(posedge rx_word_clk);
      frame = frame_of_word(link_next);
      slot  = (frame >= 0) ? link_next - frame_first[frame] : -1;
    end while (!(slot >= first && slot <= last) && !link_finished);
  endtask

  // Until the decoder has had time to take the picture start of picture,
  // which must come before the next picture start arrives
  task automatic wait_start_taken(input int picture);
    int frame;
    frame = frame_of_word(picture_word[picture]);
    wait (link_next > frame_last[frame] + 100 || link_finished);
    if (picture + 1 < picture_total && link_next >= frame_first[frame_of_word(picture_word[picture + 1])]) begin
      report_error($sformatf("picture %0d started before the check of picture %0d ended", picture + 1, picture));
    end
  endtask

  // A picture that the decoder is to drop must follow an undamaged one
  function automatic bit drop_possible(input int picture);
    if (picture < 0 || picture + 3 >= picture_limit || picture_damaged[picture + 1] || picture_damaged[picture + 2]) begin
      report_error($sformatf("no picture to drop after picture %0d", picture));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // Table writes to the bank that the link is using are refused while the
  // decoder or forwarding is enabled. Code 14 is unused like the value
  // written, so a wrongly taken write changes no slot.
  task automatic check_table_refusal();
    logic [11:0] address;
    for (int table_index = 0; table_index < 2; table_index++) begin
      address = ((table_index == 0) ? IN_TABLE : OUT_TABLE) + 12'h014;
      wait_frame_slot(8, 30);
      axi_write(address, 32'hEEEE_EEEE, 4'hF, 2000, 0, 1'b0, 1'b1);
      if (!axi_refused) begin
        report_error($sformatf("table write to 0x%03h taken while bank 0 is in use", address));
      end
      expect_register(address, image_value(address), '1, "after a refused write");

      // Bank 1 is not in use
      axi_write(address + 12'h020, 32'hEEEE_EEEE);
      expect_register(address + 12'h020, 32'hEEEE_EEEE, '1, "after a write to the bank not in use");
      axi_write(address + 12'h020, image_value(address + 12'h020));
    end
  endtask

  // The picture cut short is abandoned with decoder_error when the next
  // picture start is all that is left
  task automatic check_truncated_picture();
    wait_picture_judged(TRUNCATED_PICTURE - 1);
    clear_decoder_error();
    wait_picture_judged(TRUNCATED_PICTURE + 1);
    expect_decoder_error(1'b1, "after a picture cut short");
  endtask

  // decoder_enable and forward_enable clear across a picture start: that
  // picture is dropped without an error, no frame goes out, table writes are
  // taken, and the first frame afterwards goes out failed.
  task automatic check_enables_off();
    int      picture;
    int      frames_before;
    realtime give_up;

    wait_display_fraction(1, 4);
    picture = picture_target;
    if (!drop_possible(picture)) begin
      return;
    end
    clear_decoder_error();
    axi_write(CONTROL, 32'hA);
    picture_damaged[picture + 1] = 1'b1;
    loss_from.push_back($realtime);
    loss_until.push_back(NEVER);
    tx_frames_mapped = 1'b0;

    #(1.5 * FRAME_TIME);
    frames_before = tx_frames;
    wait_frame_slot(8, 30);
    axi_write(IN_TABLE + 12'h014, image_value(IN_TABLE + 12'h014));
    wait_picture_judged(picture);
    wait_start_taken(picture + 1);
    if (tx_frames != frames_before || tx_in_frame) begin
      report_error($sformatf("%0d frames forwarded with forward_enable clear", tx_frames - frames_before));
    end

    axi_write(CONTROL, 32'hF);
    loss_until[loss_until.size() - 1] = $realtime + 2.0 * FRAME_TIME;
    expect_decoder_error(1'b0, "after a picture start with decoder_enable clear");
    frames_before = tx_frames;
    give_up       = $realtime + 4.0 * FRAME_TIME;
    while (tx_frames == frames_before && $realtime < give_up) begin
      @(posedge tx_word_clk);
    end
    if (tx_frames == frames_before) begin
      report_error("no frame forwarded after forward_enable was set again");
    end else if (!tx_last_inverted) begin
      report_error("first frame after forward_enable was set again has a plain CRC");
    end
    wait_picture_judged(picture + 2);
  endtask

  // A picture start under an unsupported PPS (bits_per_component 10) is
  // dropped with decoder_error
  task automatic check_unsupported_pps();
    int picture;
    wait_display_fraction(1, 4);
    picture = picture_target;
    if (!drop_possible(picture)) begin
      return;
    end
    clear_decoder_error();
    axi_write(PPS, 32'h0000_00A9, 4'b0001);
    picture_damaged[picture + 1] = 1'b1;
    wait_picture_judged(picture);
    wait_start_taken(picture + 1);
    axi_write(PPS, image_value(PPS), 4'b0001);
    expect_decoder_error(1'b1, "after a picture start with bits_per_component 10");
    wait_picture_judged(picture + 2);
  endtask

  // panel_enable clear stops the raster after the picture on the panel, with
  // every output at rest. Set again, it shows the first picture that starts
  // after it.
  task automatic check_panel_stop();
    int      picture;
    int      target;
    realtime line_time;
    realtime quiet_end;

    wait_display_fraction(1, 2);
    picture = picture_target;
    axi_write(CONTROL, 32'hD);
    display_hold(1'b1);
    wait_picture_judged(picture);
    raster_paused = 1'b1;

    line_time = (timing_h_active + timing_h_front + timing_h_sync + timing_h_back) * pix_period;
    #(line_time);
    quiet_end = $realtime + 3.0 * line_time;
    while ($realtime < quiet_end) begin
      @(posedge pix_clk);
      if (panel_de || panel_rgb != '0 || panel_hs != !timing_hs_high || panel_vs != !timing_vs_high) begin
        report_error($sformatf("panel outputs with panel_enable clear: rgb %06h DE %0d HS %0d VS %0d", panel_rgb, panel_de,
                               panel_hs, panel_vs));
        break;
      end
    end

    axi_write(CONTROL, 32'hF);
    raster_relearn(0);
    raster_paused = 1'b0;
    target = display_resync($realtime + 200.0);
    wait_picture_judged(target);
  endtask

  // RM_READ_LOW and RM_READ_HIGH keep their snapshot while the entry moves
  // on, and a new read shows the arrivals since
  task automatic check_model_snapshot();
    logic [63:0] first;
    logic [63:0] later;
    logic [31:0] low;
    logic [31:0] high;
    read_rate_model(8'h20, first);
    #(10000.0);
    axi_read(RM_READ_LOW, low);
    axi_read(RM_READ_HIGH, high);
    if ({high, low} != first) begin
      report_error($sformatf("rate-model snapshot of entry 0x20 moved from %016h to %016h without a read", first, {high, low}));
    end
    read_rate_model(8'h20, later);
    if (later[15:0] <= first[15:0]) begin
      report_error($sformatf("entry 0x20 fullness %0d after 10 us of arrivals, %0d before", later[15:0], first[15:0]));
    end
  endtask

  // Pictures that started before the last rx_rst_n ended and lose own
  // words to it are not decoded whole
  function automatic void book_rx_reset_damage();
    int frame;
    int first_index;
    int release_index;
    int end_index;
    int from_index;
    frame = 0;
    while (frame < frame_total && word_time(frame_last[frame]) < rx_reset_from[rx_reset_from.size() - 1]) begin
      frame++;
    end
    first_index = (frame < frame_total) ? frame_first[frame] : link_count;
    frame = first_frame_after(rx_reset_until[rx_reset_until.size() - 1]);
    release_index = (frame < frame_total) ? frame_first[frame] : link_count;
    for (int picture = 0; picture < picture_total && picture_word[picture] < release_index; picture++) begin
      end_index  = (picture + 1 < picture_total) ? picture_word[picture + 1] : link_count;
      from_index = (picture_word[picture] > first_index) ? picture_word[picture] : first_index;
      if (end_index > from_index && own_before[end_index] != own_before[from_index]) begin
        picture_damaged[picture] = 1'b1;
      end
    end
  endfunction

  // With no drain, each entry holds the arrivals since its model started
  task automatic check_models_undrained();
    logic [63:0] value;
    logic [15:0] fullness;
    for (int stream = 0; stream < stream_count; stream++) begin
      read_rate_model(8'(32 * stream), value);
      fullness = 16'(model_arrivals[stream]);
      if (value != {16'h0, fullness, 16'hFFFF, fullness}) begin
        report_error($sformatf("rate-model entry 0x%02h reads %016h after %0d arrivals and no drain", 8'(32 * stream), value,
                               model_arrivals[stream]));
      end
    end
  endtask

  // Framing errors on consecutive words of an idle link: FS on each of two
  // to four words in a row, then a good frame, and in every other trial a
  // frame with a failed CRC just ahead of them. Every error must be counted
  // in CRC_ERROR_COUNT and set its interrupt source when read
  // EVENT_READ_DELAY after the good frame. Each trial puts the first error
  // at another phase of axi_clk.
  localparam int FRAMING_TRIALS = 8;

  // A frame with FS alone on slot 0, its CRC inverted unless good
  function automatic void push_empty_frame(ref logic [67:0] words [$], input bit good);
    logic [15:0] crc;
    logic [67:0] word;
    crc = '1;
    for (int slot = 0; slot < 64; slot++) begin
      word = (slot == 0) ? {4'b0001, 64'h0} : '0;
      crc  = crc_update(crc, word);
      words.push_back(word);
    end
    words.push_back({52'h0, good ? crc : ~crc});
  endfunction

  // Words sent from past the end of link_in.hex once the traffic has ended.
  // Word aligned is sampled at the given phase of axi_clk, to within 0.5 ns.
  task automatic send_link_words(input logic [67:0] words [$], input int aligned, input realtime phase,
                                 output realtime first_sample);
    int base;
    int edges;
    base = link_count + 1;
    foreach (words[i]) begin
      link_words[base + i] = words[i];
    end
    wait (link_next >= link_end);
    edges = 0;
    do begin
      @(posedge rx_word_clk);
      first_sample = $realtime + 2.0 * RX_PERIOD;
      edges++;
    end while (phase_distance(axi_phase(first_sample + aligned * RX_PERIOD), phase) > 0.5 && edges < 100);
    #(1.0);
    link_next = base;
    link_end  = base + words.size();
    wait (link_next >= link_end);
  endtask

  task automatic check_framing_bursts();
    logic [67:0] words [$];
    logic [31:0] errors_before;
    logic [31:0] frames_before;
    int          cuts;
    bit          failed_first;
    int          first_error;
    logic [31:0] status;
    realtime     first_sample;
    string       what;

    tx_frames_mapped = 1'b0;
    for (int trial = 0; trial < FRAMING_TRIALS; trial++) begin
      cuts         = 2 + trial % 3;
      failed_first = trial[0];
      words.delete();
      if (failed_first) begin
        push_empty_frame(words, 1'b0);
      end
      repeat (cuts) begin
        words.push_back({4'b0001, 64'h0});
      end
      push_empty_frame(words, 1'b1);
      first_error = failed_first ? 64 : 1;

      axi_write(IRQ_STATUS, 32'(1 << IRQ_CRC_ERROR | 1 << IRQ_FRAMING_ERROR));
      axi_read(CRC_ERROR_COUNT, errors_before);
      axi_read(FRAME_COUNT, frames_before);
      send_link_words(words, first_error, (real'(trial) + 0.5) * 2.0 * core_period / real'(FRAMING_TRIALS), first_sample);
      wait_until(first_sample + RX_PERIOD * (words.size() - 1) + EVENT_READ_DELAY);

      what = $sformatf("after %0d framing errors 10 ns apart, the first error %0.2f ns after an axi_clk edge", cuts,
                       axi_phase(first_sample + first_error * RX_PERIOD));
      if (failed_first) begin
        what = {what, ", behind a CRC failure"};
      end
      expect_register(CRC_ERROR_COUNT, errors_before + cuts + 32'(failed_first), '1, {"CRC_ERROR_COUNT ", what});
      expect_register(FRAME_COUNT, frames_before + 1, '1, {"FRAME_COUNT ", what});
      expect_register(STATUS, 32'h2, 32'h2, {"lock ", what});
      axi_read(IRQ_STATUS, status);
      if (status[1:0] != {1'b1, failed_first}) begin
        report_error($sformatf("IRQ_STATUS 0x%02h %s", status[7:0], what));
      end
    end
    $display("%0d bursts of framing errors checked", FRAMING_TRIALS);
  endtask

  task automatic run_errors();
    int target;
    int decoded;

    damage_link();
    power_on_reset();
    configure();

    // Stream 0 drains nothing, because its drain interval is longer than its
    // line, and its raster repeats every two lines
    axi_write(RM_STREAM + 12'h008, 32'h0000_1001);
    axi_write(RM_STREAM + 12'h010, 32'h0001_0001);

    start_traffic();
    wait_picture_judged(0);
    check_table_refusal();
    check_model_snapshot();
    check_truncated_picture();

    // rx_rst_n after a CRC failure must not repeat it in CRC_ERROR_COUNT
    reset_pulse(5'(1 << RX), release_for(RX), 1'b1, target);
    book_rx_reset_damage();
    wait_picture_judged(target);

    check_enables_off();
    check_unsupported_pps();
    check_panel_stop();
    end_traffic_after(display_next + 1);
    wait_traffic_done();

    decoded = 0;
    for (int picture = 0; picture < picture_limit; picture++) begin
      decoded += int'(!picture_damaged[picture]);
    end
    expect_register(PICTURE_COUNT, decoded, '1, "PICTURE_COUNT");
    check_receiver_status();
    check_models_undrained();
    check_irq_line();
    check_framing_bursts();
    report_traffic();
  endtask

  // ==========================================================================
  // Run: truncated
  // ==========================================================================

  // Pictures cut short after their first slice (meta.hex word 10) are shown
  // exactly up to the loss and black from there, and are abandoned with
  // decoder_error. The start word of the picture after each reaches the
  // decoder as it leaves the cut slice, and that picture must come out whole.
  task automatic run_truncated();
    int decoded;
    for (int picture = 0; picture < picture_total && picture < 32; picture++) begin
      if (meta_words[10][picture]) begin
        picture_damaged[picture] = 1'b1;
        picture_cut[picture]     = 1'b1;
      end
    end

    power_on_reset();
    configure();
    align_to_line();
    start_traffic();
    wait_traffic_done();

    decoded = 0;
    for (int picture = 0; picture < picture_limit; picture++) begin
      decoded += int'(!picture_damaged[picture]);
    end
    expect_register(PICTURE_COUNT, decoded, '1, "PICTURE_COUNT");
    check_receiver_status();
    expect_decoder_error(1'b1, "after pictures cut short");
    report_traffic();
  endtask

  // A picture loses its last words to a failed frame while it waits behind
  // the picture on the panel, and the next picture start arrives before it
  // is shown. meta.hex gives that picture plus one (word 11) and the first
  // pixel of its first group that needs a word past those kept (word 12).
  // It is shown exactly up to that pixel and black from there, and the
  // next picture whole. Every black pixel is one underrun, and no other
  // picture has one.
  localparam realtime DAMAGED_PIX_PERIOD = 34.0;

  function automatic void expect_exact_cut();
    if (meta_words[11] == 0 || meta_words[11] > picture_total) begin
      report_error($sformatf("case %s: no picture cut at an exact pixel in meta.hex", case_name));
      return;
    end
    exact_cut_picture  = meta_words[11] - 1;
    exact_cut_pixel    = meta_words[12];
    traffic_pix_period = DAMAGED_PIX_PERIOD;
  endfunction

  task automatic check_exact_cut();
    logic [31:0] status;
    expect_register(PICTURE_COUNT, picture_total - 1, '1, "PICTURE_COUNT");
    expect_decoder_error(1'b1, "after a picture whose words ran out");
    expect_register(UNDERRUN_COUNT, picture_width * picture_height - exact_cut_pixel, '1, "UNDERRUN_COUNT");
    axi_read(IRQ_STATUS, status);
    if (!status[IRQ_PIXEL_UNDERRUN]) begin
      report_error("pixel_underrun not set after a picture finished in black");
    end
  endtask

  // ==========================================================================
  // Further cases
  // ==========================================================================

  // Cases that a run goes on with after its own, in order
  function automatic void further_cases(input string test, ref string names [$]);
    names.delete();
    case (test)
      "workload":    names = '{"smooth"};
      "forward":     names = '{"longslice"};
      "ratemodel":   names = '{"rmrestart"};
      "truncated":   names = '{"damaged"};
      "ratecontrol": names = '{"ratescale", "ratescale_71x4", "ratescale_85x10", "ratescale_101x6", "ratescale_77x12"};
      default: ;
    endcase
  endfunction

  // What the bench holds of the case before is cleared. The further case
  // then runs as the forward run does, from power_on_reset.
  function automatic void next_case();
    link_enable     = 1'b0;
    raster_armed    = 1'b0;
    raster_paused   = 1'b0;
    tx_inverted     = 0;
    words_forwarded = 0;
    loss_from.delete();
    loss_until.delete();
    rx_reset_from.delete();
    rx_reset_until.delete();
    foreach (picture_cut[i]) picture_cut[i] = 1'b0;
    exact_cut_picture = -1;
    foreach (link_delay[i]) link_delay[i] = 0.0;
    foreach (model_started[i]) model_started[i] = 1'b0;
    foreach (model_arrivals[i]) model_arrivals[i] = 0;
    foreach (model_starts[i]) model_starts[i].delete();
    traffic_pix_period = PIX_PERIOD;
    $display("run %s, case %s", test_name, case_name);
  endfunction

  // ==========================================================================
  // Run selection
  // ==========================================================================

  function automatic string case_of(input string test);
    case (test)
      "workload":    return "workload";
      "forward":     return "forward";
      "ratemodel":   return "ratemodel";
      "hold":        return "hold";
      "truncated":   return "truncated";
      "ratecontrol": return "ratecontrol";
      default:       return "pictures";
    endcase
  endfunction

  initial begin : main
    string further [$];

    // Inputs at rest
    link_rx_data  = '0;
    link_rx_flags = '0;
    s_axi_awaddr  = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata   = '0;
    s_axi_wstrb   = '0;
    s_axi_wvalid  = 1'b0;
    s_axi_bready  = 1'b0;
    s_axi_araddr  = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready  = 1'b0;
    scan_en       = 1'b0;
    test_mode     = 1'b0;
    scan_in       = '0;
    set_resets(5'b11111);

    // Bench state
    error_count      = 0;
    run_over         = 1'b0;
    axi_busy         = 1'b0;
    axi_refused      = 1'b0;
    axi_armed        = 1'b0;
    tx_armed         = 1'b0;
    tx_in_frame      = 1'b0;
    tx_inverted      = 0;
    tx_frames        = 0;
    tx_frames_mapped = 1'b1;
    raster_armed     = 1'b0;
    raster_paused    = 1'b0;
    raster_state     = RASTER_UNSYNCED;
    raster_skip      = 0;
    raster_line_open = 1'b0;
    link_enable      = 1'b0;
    link_finished    = 1'b0;
    link_next        = 0;
    link_end         = LINK_DEPTH;
    link_start       = 0.0;
    words_forwarded  = 0;
    stream_count     = MAX_STREAMS;
    picture_open     = 1'b0;
    cut_target       = -1;
    exact_cut_picture = -1;
    reset_cut_from   = NEVER;
    reset_cut_until  = 0.0;
    resync_hold      = 1'b0;
    resync_target    = -1;
    hs_last          = 1'b0;
    vs_last          = 1'b0;
    loss_from.delete();
    loss_until.delete();
    foreach (link_delay[i]) link_delay[i] = 0.0;
    foreach (entry_last_cycle[i]) entry_last_cycle[i] = -100;
    foreach (spacing_seen[i]) spacing_seen[i] = 0;
    foreach (tx_stream_count[i]) tx_stream_count[i] = 0;
    foreach (model_started[i]) model_started[i] = 1'b0;
    foreach (model_arrivals[i]) model_arrivals[i] = 0;
    foreach (model_starts[i]) model_starts[i].delete();
    rx_reset_from.delete();
    rx_reset_until.delete();

    // Settings
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 8.695;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    if (!$value$plusargs("watchdog_us=%f", watchdog_us)) begin
      watchdog_us = 5000.0;
    end
    case_name     = case_of(test_name);
    pix_period    = PIX_PERIOD;
    traffic_pix_period = PIX_PERIOD;
    pix_running   = 1'b1;
    settings_done = 1'b1;
    $display("run %s, case %s, core_clk %0.3f ns", test_name, case_name, core_period);

    load_case();
    case (test_name)
      "workload":    run_workload();
      "forward", "ratecontrol": run_forward();
      "ratemodel":   run_ratemodel();
      "resets":      run_resets();
      "sweep":       run_sweep();
      "axi":         run_axi();
      "pixslow":     run_blanking(1.01 * PIX_PERIOD, 1, 5);
      "hold":        run_blanking(PIX_SLOWEST, timing_v_active + timing_v_front + timing_v_sync + timing_v_back, 2);
      "overflow":    run_overflow();
      "errors":      run_errors();
      "truncated":   run_truncated();
      default:       report_error($sformatf("unknown run %s", test_name));
    endcase

    // Further cases of the run. Tasks are compiled inline at every call, so
    // the further cases share one call of each.
    further_cases(test_name, further);
    while (further.size() > 0) begin
      case_name = further.pop_front();
      next_case();
      load_case();
      case (case_name)
        "smooth":    fork check_each_cycle_count(); join_none
        "damaged":   expect_exact_cut();
        "rmrestart": fork apply_schedule(); join_none
        default: ;
      endcase
      run_forward();
      if (case_name == "damaged") begin
        check_exact_cut();
      end
      if (case_name == "rmrestart") begin
        check_restart_models();
      end
    end
    finish_run();
  end

endmodule
