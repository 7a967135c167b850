// ============================================================================
// axi_regs.sv
// AXI4-Lite register file and interrupt
// ============================================================================

module axi_regs
  import repeater_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          table_rst_n,
  input  logic                          scan_en,

  // AXI4-Lite slave
  input  logic [11:0]                   s_axi_awaddr,
  input  logic                          s_axi_awvalid,
  output logic                          s_axi_awready,
  input  logic [31:0]                   s_axi_wdata,
  input  logic [3:0]                    s_axi_wstrb,
  input  logic                          s_axi_wvalid,
  output logic                          s_axi_wready,
  output logic [1:0]                    s_axi_bresp,
  output logic                          s_axi_bvalid,
  input  logic                          s_axi_bready,
  input  logic [11:0]                   s_axi_araddr,
  input  logic                          s_axi_arvalid,
  output logic                          s_axi_arready,
  output logic [31:0]                   s_axi_rdata,
  output logic [1:0]                    s_axi_rresp,
  output logic                          s_axi_rvalid,
  input  logic                          s_axi_rready,
  output logic                          irq,

  // Control
  output logic                          decoder_enable,
  output logic                          panel_enable,
  output logic                          forward_enable,
  output logic                          rate_model_enable,

  // Core parameters, read by core_clk logic as 2:1 paths
  output logic [127:0][7:0]             pps,
  output logic [NUM_STREAMS-1:0][11:0]  stream_chunk_words,
  output logic [NUM_STREAMS-1:0][5:0]   stream_columns,
  output logic [NUM_STREAMS-1:0][15:0]  stream_drain_interval,
  output logic [NUM_STREAMS-1:0][19:0]  stream_line_cycles,
  output logic [NUM_STREAMS-1:0][11:0]  stream_active_lines,
  output logic [NUM_STREAMS-1:0][11:0]  stream_blank_lines,
  output logic [NUM_STREAMS-1:0][19:0]  stream_start_delay,
  output logic [NUM_STREAMS-1:0][15:0]  stream_buffer_words,

  // Slot tables, read by the link units; banks in use there
  output logic [511:0]                  in_table,
  output logic [511:0]                  out_table,
  input  logic [1:0]                    rx_table_banks,
  input  logic [1:0]                    tx_table_banks,

  // Panel timing, staged for pix_clk
  output logic [97:0]                   panel_timing,
  output logic                          apply_send,
  input  logic                          apply_busy,
  input  logic                          pix_ready,

  // Link status, already in axi_clk
  input  logic                          frame_good,
  input  logic                          rx_events_load,
  input  logic [3:0]                    crc_error_delta,
  input  logic [3:0]                    framing_error_delta,
  input  logic [3:0]                    overflow_delta,
  input  logic                          table_version,
  input  logic                          frame_locked,

  // Pixel underruns, already in axi_clk
  input  logic                          underrun_load,
  input  logic [15:0]                   underrun_delta,

  // Decoder events, already in axi_clk, and results in core_clk flops
  input  logic                          picture_done,
  input  logic                          decoder_error,
  input  logic [31:0]                   perf_pixels,
  input  logic [31:0]                   perf_cycles,

  // Rate model, core_clk flops
  input  logic                          rm_clear_busy,
  input  logic [NUM_STREAMS-1:0]        rm_underflow,
  input  logic [NUM_STREAMS-1:0]        rm_overflow,
  output logic [7:0]                    rm_read_addr,
  output logic [3:0]                    rm_read_request,
  input  logic [3:0]                    rm_read_result,
  input  logic                          rm_read_result_valid,
  input  logic [63:0]                   rm_read_data
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [9:0] WORD_ID              = 10'h000;
  localparam logic [9:0] WORD_CONTROL         = 10'h001;
  localparam logic [9:0] WORD_STATUS          = 10'h002;
  localparam logic [9:0] WORD_IRQ_STATUS      = 10'h003;
  localparam logic [9:0] WORD_IRQ_ENABLE      = 10'h004;
  localparam logic [9:0] WORD_APPLY           = 10'h005;
  localparam logic [9:0] WORD_FRAME_COUNT     = 10'h008;
  localparam logic [9:0] WORD_CRC_ERROR_COUNT = 10'h009;
  localparam logic [9:0] WORD_UNDERRUN_COUNT  = 10'h00A;
  localparam logic [9:0] WORD_PICTURE_COUNT   = 10'h00B;
  localparam logic [9:0] WORD_PERF_PIXELS     = 10'h00C;
  localparam logic [9:0] WORD_PERF_CYCLES     = 10'h00D;
  localparam logic [9:0] WORD_RM_FLAGS        = 10'h00E;
  localparam logic [9:0] WORD_RM_READ_ADDR    = 10'h010;
  localparam logic [9:0] WORD_RM_READ_LOW     = 10'h011;
  localparam logic [9:0] WORD_RM_READ_HIGH    = 10'h012;
  localparam logic [9:0] WORD_RM_READ_STATUS  = 10'h013;
  localparam logic [9:0] WORD_PANEL_POLARITY  = 10'h028;

  localparam int INDEX_BITS = $clog2(NUM_STREAMS);

  localparam logic [31:0] ID_VALUE = {16'h5243, 8'h01, 4'(NUM_STREAMS), 4'h0};

  // Implemented bits of the eight words of one RM_STREAM block
  localparam logic [7:0][31:0] STREAM_MASK = {
    32'h0000_0000,
    32'h0000_FFFF,
    32'h000F_FFFF,
    32'h0FFF_0FFF,
    32'h000F_FFFF,
    32'h0000_FFFF,
    32'h0000_003F,
    32'h0000_0FFF
  };

  localparam int IRQ_CRC_ERROR       = 0;
  localparam int IRQ_FRAMING_ERROR   = 1;
  localparam int IRQ_RB_OVERFLOW     = 2;
  localparam int IRQ_PIXEL_UNDERRUN  = 3;
  localparam int IRQ_RM_UNDERFLOW    = 4;
  localparam int IRQ_RM_OVERFLOW     = 5;
  localparam int IRQ_PICTURE_DONE    = 6;
  localparam int IRQ_DECODER_ERROR   = 7;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // ==========================================================================
  // Write channel
  // ==========================================================================

  logic        write_ready;
  logic        write_fire;
  logic        write_accept;
  logic [9:0]  write_word;
  logic [1:0]  write_byte_unused;
  logic [7:0]  write_mask;
  logic [31:0] write_data;
  logic        write_panel;
  logic        write_pps;
  logic        write_stream;
  logic        write_in_table;
  logic        write_out_table;
  logic        write_held;
  logic        write_refused;
  logic [3:0]  control;
  logic [1:0]  bank_in_use;
  logic        pix_pending;

  assign s_axi_awready     = write_ready;
  assign s_axi_wready      = write_ready;
  assign write_fire        = write_ready & s_axi_awvalid & s_axi_wvalid;
  assign write_accept      = write_fire & ~write_refused;
  assign write_word        = s_axi_awaddr[11:2];
  assign write_byte_unused = s_axi_awaddr[1:0];
  assign write_data        = s_axi_wdata;
  assign write_mask        = {8{s_axi_wstrb[0]}};

  // Regions
  assign write_panel     = (write_word >= 10'h020) && (write_word <= WORD_PANEL_POLARITY);
  assign write_pps       = (write_word[9:5] == 5'b00010);
  assign write_stream    = (write_word[9:6] == 4'b0010);
  assign write_in_table  = (write_word[9:4] == 6'b010000);
  assign write_out_table = (write_word[9:4] == 6'b010001);

  // Panel writes wait while the panel timing is being copied. A table write
  // to a bank that a link unit is using is refused, since those units read
  // the table flops directly. With the decoder and forwarding both disabled
  // every slot is discarded anyway, so set-up writes are always taken.
  assign write_held    = write_panel & pix_pending & pix_ready;
  assign write_refused = (write_in_table | write_out_table) & bank_in_use[write_word[3]] & (control[0] | control[2]);

  // Both ready flags rise together for one cycle, once address and data are
  // both valid and the target is not held.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ready  <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp  <= RESP_OKAY;
    end else begin
      write_ready <= !write_ready && !s_axi_bvalid && s_axi_awvalid && s_axi_wvalid && !write_held;
      if (write_fire) begin
        s_axi_bvalid <= 1'b1;
        s_axi_bresp  <= write_refused ? RESP_SLVERR : RESP_OKAY;
      end else if (s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Slot tables in use by the link units
  // ==========================================================================

  logic [1:0] rx_banks_sync;
  logic [1:0] tx_banks_sync;
  logic [3:0] bank_recent [2];

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    sync_2ff u_rx_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (rx_table_banks[bank]),
      .q     (rx_banks_sync[bank])
    );

    sync_2ff u_tx_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (tx_table_banks[bank]),
      .q     (tx_banks_sync[bank])
    );

    // A bank stays in use four cycles after both sides let it go
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_recent[bank] <= '0;
      end else begin
        bank_recent[bank] <= {bank_recent[bank][2:0], rx_banks_sync[bank] | tx_banks_sync[bank]};
      end
    end

    assign bank_in_use[bank] = rx_banks_sync[bank] | tx_banks_sync[bank] | (bank_recent[bank] != '0);
  end

  // ==========================================================================
  // Gated storage, one clock gate per byte lane
  // ==========================================================================

  logic        gate_open;
  logic        table_gate_open;
  logic [31:0] pps_word    [32];
  logic [31:0] in_word     [16];
  logic [31:0] out_word    [16];
  logic [31:0] panel_word  [9];
  logic [31:0] stream_word [NUM_STREAMS][8];

  // The gates also open during reset. A reset that is low from time zero
  // has no falling edge, so in simulation the gated flops take it only on a
  // clock edge.
  assign gate_open       = scan_en | ~rst_n;
  assign table_gate_open = scan_en | ~table_rst_n;

  // Picture parameter set
  for (genvar index = 0; index < 32; index++) begin : g_pps
    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      logic lane_clk;

      clock_gate u_gate (
        .clk       (clk),
        .enable    (write_accept & write_pps & (write_word[4:0] == 5'(index)) & s_axi_wstrb[lane]),
        .scan_en   (gate_open),
        .gated_clk (lane_clk)
      );

      always_ff @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
          pps_word[index][8*lane +: 8] <= '0;
        end else begin
          pps_word[index][8*lane +: 8] <= write_data[8*lane +: 8];
        end
      end
    end
  end

  // Slot tables, reset to unused only with a link reset as well
  for (genvar index = 0; index < 16; index++) begin : g_tables
    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      logic in_clk;
      logic out_clk;

      clock_gate u_in_gate (
        .clk       (clk),
        .enable    (write_accept & write_in_table & (write_word[3:0] == 4'(index)) & s_axi_wstrb[lane]),
        .scan_en   (table_gate_open),
        .gated_clk (in_clk)
      );

      clock_gate u_out_gate (
        .clk       (clk),
        .enable    (write_accept & write_out_table & (write_word[3:0] == 4'(index)) & s_axi_wstrb[lane]),
        .scan_en   (table_gate_open),
        .gated_clk (out_clk)
      );

      always_ff @(posedge in_clk or negedge table_rst_n) begin
        if (!table_rst_n) begin
          in_word[index][8*lane +: 8] <= '1;
        end else begin
          in_word[index][8*lane +: 8] <= write_data[8*lane +: 8];
        end
      end

      always_ff @(posedge out_clk or negedge table_rst_n) begin
        if (!table_rst_n) begin
          out_word[index][8*lane +: 8] <= '1;
        end else begin
          out_word[index][8*lane +: 8] <= write_data[8*lane +: 8];
        end
      end
    end
  end

  // Panel timing, twelve bits a word, then the polarity bits
  for (genvar index = 0; index < 9; index++) begin : g_panel
    localparam logic [31:0] MASK = (index == 8) ? 32'h0000_0003 : 32'h0000_0FFF;

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      if (MASK[8*lane +: 8] != '0) begin : g_used
        logic lane_clk;

        clock_gate u_gate (
          .clk       (clk),
          .enable    (write_accept & (write_word == 10'h020 + 10'(index)) & s_axi_wstrb[lane]),
          .scan_en   (gate_open),
          .gated_clk (lane_clk)
        );

        always_ff @(posedge lane_clk or negedge rst_n) begin
          if (!rst_n) begin
            panel_word[index][8*lane +: 8] <= '0;
          end else begin
            panel_word[index][8*lane +: 8] <= write_data[8*lane +: 8] & MASK[8*lane +: 8];
          end
        end
      end else begin : g_unused
        assign panel_word[index][8*lane +: 8] = '0;
      end
    end
  end

  // Stream parameters
  for (genvar s = 0; s < NUM_STREAMS; s++) begin : g_stream
    for (genvar field = 0; field < 8; field++) begin : g_field
      for (genvar lane = 0; lane < 4; lane++) begin : g_lane
        if (STREAM_MASK[field][8*lane +: 8] != '0) begin : g_used
          logic lane_clk;

          clock_gate u_gate (
            .clk       (clk),
            .enable    (write_accept & write_stream & (write_word[5:0] == 6'(8*s + field)) & s_axi_wstrb[lane]),
            .scan_en   (gate_open),
            .gated_clk (lane_clk)
          );

          always_ff @(posedge lane_clk or negedge rst_n) begin
            if (!rst_n) begin
              stream_word[s][field][8*lane +: 8] <= '0;
            end else begin
              stream_word[s][field][8*lane +: 8] <= write_data[8*lane +: 8] & STREAM_MASK[field][8*lane +: 8];
            end
          end
        end else begin : g_unused
          assign stream_word[s][field][8*lane +: 8] = '0;
        end
      end
    end

    assign stream_chunk_words[s]    = stream_word[s][0][11:0];
    assign stream_columns[s]        = stream_word[s][1][5:0];
    assign stream_drain_interval[s] = stream_word[s][2][15:0];
    assign stream_line_cycles[s]    = stream_word[s][3][19:0];
    assign stream_active_lines[s]   = stream_word[s][4][11:0];
    assign stream_blank_lines[s]    = stream_word[s][4][27:16];
    assign stream_start_delay[s]    = stream_word[s][5][19:0];
    assign stream_buffer_words[s]   = stream_word[s][6][15:0];
  end

  for (genvar index = 0; index < 32; index++) begin : g_pps_bytes
    assign pps[4*index]     = pps_word[index][31:24];
    assign pps[4*index + 1] = pps_word[index][23:16];
    assign pps[4*index + 2] = pps_word[index][15:8];
    assign pps[4*index + 3] = pps_word[index][7:0];
  end

  for (genvar index = 0; index < 16; index++) begin : g_table_bits
    assign in_table[32*index +: 32]  = in_word[index];
    assign out_table[32*index +: 32] = out_word[index];
  end

  for (genvar index = 0; index < 8; index++) begin : g_panel_bits
    assign panel_timing[12*index +: 12] = panel_word[index][11:0];
  end
  assign panel_timing[97:96] = panel_word[8][1:0];

  // ==========================================================================
  // Control and register read request
  // ==========================================================================

  logic [7:0] irq_enable;
  logic       rm_read_requested;

  assign decoder_enable    = control[0];
  assign panel_enable      = control[1];
  assign forward_enable    = control[2];
  assign rate_model_enable = control[3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control           <= '0;
      irq_enable        <= '0;
      rm_read_addr      <= '0;
      rm_read_request   <= '0;
      rm_read_requested <= 1'b0;
    end else if (write_fire) begin
      case (write_word)
        WORD_CONTROL:      control    <= (control & ~write_mask[3:0]) | (write_data[3:0] & write_mask[3:0]);
        WORD_IRQ_ENABLE:   irq_enable <= (irq_enable & ~write_mask[7:0]) | (write_data[7:0] & write_mask[7:0]);
        WORD_RM_READ_ADDR: begin
          rm_read_addr      <= (rm_read_addr & ~write_mask[7:0]) | (write_data[7:0] & write_mask[7:0]);
          rm_read_request   <= rm_read_request + 1'b1;
          rm_read_requested <= 1'b1;
        end
        default: ;
      endcase
    end
  end

  // ==========================================================================
  // Panel timing apply
  // ==========================================================================

  logic send_request;
  logic pix_ready_last;
  logic apply_write;

  assign apply_write = write_fire && (write_word == WORD_APPLY) && s_axi_wstrb[0] && s_axi_wdata[2];
  assign pix_pending = send_request | apply_busy | ~pix_ready | ~pix_ready_last;
  assign apply_send  = send_request & pix_ready & ~apply_busy & ~write_ready;

  // pix_clk leaving reset gets the timing again. pix_ready_last resets high
  // so that the axi_clk reset itself does not count as such an exit. An
  // APPLY while the copy is pending has no effect.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      send_request   <= 1'b0;
      pix_ready_last <= 1'b1;
    end else begin
      pix_ready_last <= pix_ready;
      if ((pix_ready && !pix_ready_last) || (apply_write && !pix_pending)) begin
        send_request <= 1'b1;
      end else if (apply_send) begin
        send_request <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Status, counters and interrupt
  // ==========================================================================

  logic [7:0]             irq_status;
  logic [7:0]             irq_event;
  logic [7:0]             irq_clear;
  logic [31:0]            frame_count;
  logic [31:0]            crc_error_count;
  logic [31:0]            underrun_count;
  logic [31:0]            picture_count;
  logic [31:0]            underrun_sum;
  logic                   underrun_carry;
  logic [31:0]            crc_error_sum;
  logic                   crc_error_carry;
  logic [NUM_STREAMS-1:0] rm_underflow_seen;
  logic [NUM_STREAMS-1:0] rm_overflow_seen;
  logic                   rm_flags_write;
  logic [NUM_STREAMS-1:0] rm_underflow_clear;
  logic [NUM_STREAMS-1:0] rm_overflow_clear;
  logic                   rm_read_done;

  assign irq_event[IRQ_CRC_ERROR]      = rx_events_load & (crc_error_delta != '0);
  assign irq_event[IRQ_FRAMING_ERROR]  = rx_events_load & (framing_error_delta != '0);
  assign irq_event[IRQ_RB_OVERFLOW]    = rx_events_load & (overflow_delta != '0);
  assign irq_event[IRQ_PIXEL_UNDERRUN] = underrun_load & (underrun_delta != '0);
  assign irq_event[IRQ_RM_UNDERFLOW]   = |rm_underflow;
  assign irq_event[IRQ_RM_OVERFLOW]    = |rm_overflow;
  assign irq_event[IRQ_PICTURE_DONE]   = picture_done;
  assign irq_event[IRQ_DECODER_ERROR]  = decoder_error;

  assign irq_clear      = (write_fire && write_word == WORD_IRQ_STATUS) ? (write_data[7:0] & write_mask[7:0]) : '0;
  assign rm_flags_write     = write_fire && (write_word == WORD_RM_FLAGS);
  assign rm_underflow_clear = (rm_flags_write && s_axi_wstrb[0]) ? write_data[NUM_STREAMS-1:0] : '0;
  assign rm_overflow_clear  = (rm_flags_write && s_axi_wstrb[1]) ? write_data[8 +: NUM_STREAMS] : '0;

  assign {underrun_carry, underrun_sum}   = {1'b0, underrun_count} + {17'd0, underrun_delta};
  assign {crc_error_carry, crc_error_sum} = {1'b0, crc_error_count} + {29'd0, crc_error_delta} + {29'd0, framing_error_delta};

  // Sticky bits, a new event wins over a clear in the same cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status        <= '0;
      rm_underflow_seen <= '0;
      rm_overflow_seen  <= '0;
      irq               <= 1'b0;
    end else begin
      irq_status        <= (irq_status & ~irq_clear) | irq_event;
      rm_underflow_seen <= (rm_underflow_seen & ~rm_underflow_clear) | rm_underflow;
      rm_overflow_seen  <= (rm_overflow_seen & ~rm_overflow_clear) | rm_overflow;
      irq               <= |(irq_status & irq_enable);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count     <= '0;
      crc_error_count <= '0;
      underrun_count  <= '0;
      picture_count   <= '0;
    end else begin
      if (frame_good) begin
        frame_count <= frame_count + 1'b1;
      end
      if (rx_events_load) begin
        crc_error_count <= crc_error_carry ? '1 : crc_error_sum;
      end
      if (underrun_load) begin
        underrun_count <= underrun_carry ? '1 : underrun_sum;
      end
      if (picture_done) begin
        picture_count <= picture_count + 1'b1;
      end
    end
  end

  // Done only for a read asked for since the axi_clk reset
  assign rm_read_done = rm_read_requested & rm_read_result_valid & (rm_read_result == rm_read_request);

  // ==========================================================================
  // Read channel
  // ==========================================================================

  logic        read_ready;
  logic        read_fire;
  logic [9:0]  read_word;
  logic [1:0]  read_byte_unused;
  logic [31:0] read_value;

  assign s_axi_arready    = read_ready;
  assign s_axi_rresp      = RESP_OKAY;
  assign read_fire        = read_ready & s_axi_arvalid;
  assign read_word        = s_axi_araddr[11:2];
  assign read_byte_unused = s_axi_araddr[1:0];

  always_comb begin
    read_value = '0;
    if (read_word[9:5] == 5'b00010) begin
      read_value = pps_word[read_word[4:0]];
    end else if (read_word[9:4] == 6'b010000) begin
      read_value = in_word[read_word[3:0]];
    end else if (read_word[9:4] == 6'b010001) begin
      read_value = out_word[read_word[3:0]];
    end else if (read_word >= 10'h020 && read_word <= WORD_PANEL_POLARITY) begin
      read_value = panel_word[4'(read_word - 10'h020)];
    end else if (read_word[9:6] == 4'b0010 && int'(read_word[5:3]) < NUM_STREAMS) begin
      read_value = stream_word[INDEX_BITS'(read_word[5:3])][read_word[2:0]];
    end else begin
      case (read_word)
        WORD_ID:              read_value = ID_VALUE;
        WORD_CONTROL:         read_value = {28'd0, control};
        WORD_STATUS:          read_value = {26'd0, rm_clear_busy, pix_pending, 2'b00, frame_locked, table_version};
        WORD_IRQ_STATUS:      read_value = {24'd0, irq_status};
        WORD_IRQ_ENABLE:      read_value = {24'd0, irq_enable};
        WORD_APPLY:           read_value = {29'd0, pix_pending, 2'b00};
        WORD_FRAME_COUNT:     read_value = frame_count;
        WORD_CRC_ERROR_COUNT: read_value = crc_error_count;
        WORD_UNDERRUN_COUNT:  read_value = underrun_count;
        WORD_PICTURE_COUNT:   read_value = picture_count;
        WORD_PERF_PIXELS:     read_value = perf_pixels;
        WORD_PERF_CYCLES:     read_value = perf_cycles;
        WORD_RM_FLAGS:        read_value = {16'd0, 8'(rm_overflow_seen), 8'(rm_underflow_seen)};
        WORD_RM_READ_ADDR:    read_value = {24'd0, rm_read_addr};
        WORD_RM_READ_LOW:     read_value = rm_read_data[31:0];
        WORD_RM_READ_HIGH:    read_value = rm_read_data[63:32];
        WORD_RM_READ_STATUS:  read_value = {31'd0, rm_read_done};
        default:              read_value = '0;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_ready   <= 1'b0;
      s_axi_rvalid <= 1'b0;
      s_axi_rdata  <= '0;
    end else begin
      read_ready <= !read_ready && !s_axi_rvalid && s_axi_arvalid;
      if (read_fire) begin
        s_axi_rvalid <= 1'b1;
        s_axi_rdata  <= read_value;
      end else if (s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
      end
    end
  end

endmodule
