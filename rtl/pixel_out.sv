// ============================================================================
// pixel_out.sv
// Pixel FIFO and panel raster timing generator
// ============================================================================

module pixel_out (
  // Decoder side, core_clk
  input  logic        core_clk,
  input  logic        core_clear_n,
  input  logic        group_valid,
  input  logic [71:0] group_rgb,
  input  logic        group_first,
  output logic        fifo_almost_full,

  // Panel side, pix_clk
  input  logic        pix_clk,
  input  logic        pix_rst_n,
  input  logic        scan_en,
  input  logic        pix_clear_n,
  input  logic        panel_enable,
  input  logic [97:0] timing_shadow,
  input  logic        timing_load,
  output logic [15:0] underrun_delta,
  output logic        underrun_send,
  input  logic        underrun_busy,
  output logic [23:0] panel_rgb,
  output logic        panel_hs,
  output logic        panel_vs,
  output logic        panel_de
);

  // ==========================================================================
  // Sizes and codes
  // ==========================================================================

  localparam int         FIFO_DEPTH_BITS  = 4;
  localparam int         ALMOST_FULL      = 12;

  localparam logic [1:0] SEGMENT_SYNC   = 2'd0;
  localparam logic [1:0] SEGMENT_BACK   = 2'd1;
  localparam logic [1:0] SEGMENT_ACTIVE = 2'd2;
  localparam logic [1:0] SEGMENT_FRONT  = 2'd3;

  // ==========================================================================
  // Pixel FIFO
  // ==========================================================================

  logic                     fifo_write_ready;
  logic [FIFO_DEPTH_BITS:0] fifo_write_level;
  logic                     head_valid;
  logic [72:0]              head;
  logic                     head_pop;
  logic [FIFO_DEPTH_BITS:0] fifo_read_level;

  gray_fifo #(
    .WIDTH      (73),
    .DEPTH_BITS (FIFO_DEPTH_BITS)
  ) u_pixel_fifo (
    .wr_clk     (core_clk),
    .wr_clear_n (core_clear_n),
    .wr_valid   (group_valid),
    .wr_data    ({group_first, group_rgb}),
    .wr_ready   (fifo_write_ready),
    .wr_level   (fifo_write_level),
    .rd_clk     (pix_clk),
    .rd_clear_n (pix_clear_n),
    .rd_valid   (head_valid),
    .rd_data    (head),
    .rd_ready   (head_pop),
    .rd_level   (fifo_read_level)
  );

  // The decoder may write three more groups after it first sees this high
  always_ff @(posedge core_clk or negedge core_clear_n) begin
    if (!core_clear_n) begin
      fifo_almost_full <= 1'b0;
    end else begin
      fifo_almost_full <= (int'(fifo_write_level) >= ALMOST_FULL);
    end
  end

  always_ff @(posedge core_clk) begin
    if (group_valid) begin
      pixel_fifo_not_overrun: assert (fifo_write_ready);
    end
  end

  // ==========================================================================
  // Settings
  // ==========================================================================

  logic        enable_sync;
  logic        timing_received;
  logic        raster_on;

  logic [11:0] h_active;
  logic [11:0] h_front;
  logic [11:0] h_sync;
  logic [11:0] h_back;
  logic [11:0] v_active;
  logic [11:0] v_sync;
  logic [11:0] v_back;
  logic        hs_polarity;
  logic        vs_polarity;
  logic [3:0]  start_level;

  sync_2ff u_enable_sync (
    .clk   (pix_clk),
    .rst_n (pix_rst_n),
    .d     (panel_enable),
    .q     (enable_sync)
  );

  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      timing_received <= 1'b0;
    end else if (timing_load) begin
      timing_received <= 1'b1;
    end
  end

  // ==========================================================================
  // Raster counters
  // ==========================================================================

  // A line is the active window, front porch, sync and back porch. The frame
  // starts with the first line of the vertical front porch.
  logic [1:0]  h_segment;
  logic [11:0] h_count;
  logic [1:0]  v_segment;
  logic [11:0] v_count;
  logic        h_last;
  logic        v_last;
  logic        line_end;
  logic        frame_start;
  logic        frame_idle;
  logic        picture_ready;
  logic        vs_line;
  logic        pixel_active;

  assign h_last       = (h_count[11:1] == '0);
  assign v_last       = (v_count[11:1] == '0);
  assign line_end     = raster_on & (h_segment == SEGMENT_BACK) & h_last;
  assign frame_start  = line_end & (v_segment == SEGMENT_ACTIVE) & v_last;
  assign frame_idle   = ~raster_on | frame_start;
  assign pixel_active = raster_on & (h_segment == SEGMENT_ACTIVE) & (v_segment == SEGMENT_ACTIVE);

  // The next picture may start once its first group heads the FIFO and the
  // FIFO has filled to the decoder's stop level, or holds the whole picture.
  assign picture_ready = head_valid & head[72] & (int'(fifo_read_level) >= int'(start_level));

  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      raster_on <= 1'b0;
    end else if (!raster_on) begin
      raster_on <= enable_sync & timing_received;
    end else if (frame_start && !enable_sync) begin
      raster_on <= 1'b0;
    end
  end

  // New timing applies from the start of a frame. The copy is loaded
  // through clock gates of at most eight flops each.
  localparam int TIMING_BITS = 86;

  logic [TIMING_BITS-1:0] timing_next;
  logic [TIMING_BITS-1:0] timing;
  logic                   gate_open;

  // The gates also open during reset, so that a reset low from time zero
  // reaches the gated flops in simulation.
  assign gate_open = scan_en | ~pix_rst_n;

  assign timing_next = {timing_shadow[97:96], timing_shadow[95:72], timing_shadow[59:0]};
  assign {vs_polarity, hs_polarity, v_back, v_sync, v_active, h_back, h_sync, h_front, h_active} = timing;

  for (genvar slice = 0; slice < TIMING_BITS; slice += 8) begin : g_timing
    localparam int SLICE_BITS = (TIMING_BITS - slice < 8) ? TIMING_BITS - slice : 8;

    logic slice_clk;

    clock_gate u_gate (
      .clk       (pix_clk),
      .enable    (frame_idle),
      .scan_en   (gate_open),
      .gated_clk (slice_clk)
    );

    always_ff @(posedge slice_clk or negedge pix_rst_n) begin
      if (!pix_rst_n) begin
        timing[slice +: SLICE_BITS] <= '0;
      end else begin
        timing[slice +: SLICE_BITS] <= timing_next[slice +: SLICE_BITS];
      end
    end
  end

  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      h_segment <= SEGMENT_ACTIVE;
      h_count   <= '0;
      v_segment <= SEGMENT_FRONT;
      v_count   <= '0;
      vs_line   <= 1'b0;
    end else if (frame_idle) begin
      h_segment <= SEGMENT_ACTIVE;
      h_count   <= timing_shadow[11:0];
      v_segment <= SEGMENT_FRONT;
      v_count   <= timing_shadow[71:60];
      vs_line   <= vs_line & raster_on;
    end else if (!h_last) begin
      h_count <= h_count - 1'b1;
    end else begin
      case (h_segment)
        SEGMENT_ACTIVE: begin
          h_segment <= SEGMENT_FRONT;
          h_count   <= h_front;
        end

        // VS changes on the HS leading edge
        SEGMENT_FRONT: begin
          h_segment <= SEGMENT_SYNC;
          h_count   <= h_sync;
          vs_line   <= (v_segment == SEGMENT_SYNC);
        end
        SEGMENT_SYNC: begin
          h_segment <= SEGMENT_BACK;
          h_count   <= h_back;
        end
        default: begin
          h_segment <= SEGMENT_ACTIVE;
          h_count   <= h_active;

          // Line end
          if (!v_last) begin
            v_count <= v_count - 1'b1;
          end else begin
            case (v_segment)
              SEGMENT_FRONT: begin
                v_segment <= SEGMENT_SYNC;
                v_count   <= v_sync;
              end
              SEGMENT_SYNC: begin
                v_segment <= SEGMENT_BACK;
                v_count   <= v_back;
              end
              SEGMENT_BACK: begin
                if (picture_ready) begin
                  v_segment <= SEGMENT_ACTIVE;
                  v_count   <= v_active;
                end
              end
              default: ;
            endcase
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Pixel selection
  // ==========================================================================

  logic [1:0]  pixel_index;
  logic        expect_first;
  logic        head_usable;
  logic        underrun;
  logic [23:0] pixel_value;
  logic        start_picture;

  assign start_picture = line_end & (v_segment == SEGMENT_BACK) & v_last & picture_ready;

  // A group marked first is taken only as the first group of a picture, so
  // a short picture never runs into the next one.
  assign head_usable = head_valid & (expect_first | ~head[72]);
  assign underrun    = pixel_active & ~head_usable;

  // Groups left over from an earlier picture are dropped in blanking
  always_comb begin
    head_pop = 1'b0;
    if (!raster_on) begin
      head_pop = head_valid;
    end else if (pixel_active) begin
      head_pop = head_usable & ((pixel_index == 2'd2) | h_last);
    end else if (v_segment != SEGMENT_ACTIVE) begin
      head_pop = head_valid & ~head[72];
    end
  end

  always_comb begin
    case (pixel_index)
      2'd0:    pixel_value = head[71:48];
      2'd1:    pixel_value = head[47:24];
      default: pixel_value = head[23:0];
    endcase
  end

  // The flag is cleared with the read side of the FIFO. A core_rst_n clear
  // between the release and the first active pixel pops nothing, and would
  // otherwise leave the flag set for the next picture's first group.
  always_ff @(posedge pix_clk or negedge pix_clear_n) begin
    if (!pix_clear_n) begin
      expect_first <= 1'b0;
    end else if (start_picture) begin
      expect_first <= 1'b1;
    end else if (pixel_active && head_pop) begin
      expect_first <= 1'b0;
    end
  end

  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      pixel_index <= '0;
    end else if (!pixel_active || (head_usable && (pixel_index == 2'd2 || h_last))) begin
      pixel_index <= '0;
    end else if (head_usable) begin
      pixel_index <= pixel_index + 1'b1;
    end
  end

  // Start level, the smaller of the stop level and the picture in groups
  logic [11:0] small_width;
  logic [3:0]  groups_per_line;
  logic [3:0]  small_height;
  logic [7:0]  small_picture;

  assign small_width     = (h_active == '0) ? 12'd1 : h_active;
  assign groups_per_line = 4'((small_width[5:0] + 6'd2) / 6'd3);
  assign small_height    = (v_active == '0) ? 4'd1 : v_active[3:0];
  assign small_picture   = {4'd0, groups_per_line} * {4'd0, small_height};

  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      start_level <= 4'(ALMOST_FULL);
    end else if (small_width > 12'd33 || v_active > 12'd11 || small_picture >= 8'(ALMOST_FULL)) begin
      start_level <= 4'(ALMOST_FULL);
    end else begin
      start_level <= small_picture[3:0];
    end
  end

  // ==========================================================================
  // Panel outputs
  // ==========================================================================

  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      panel_rgb <= '0;
      panel_hs  <= 1'b1;
      panel_vs  <= 1'b1;
      panel_de  <= 1'b0;
    end else begin
      panel_rgb <= (pixel_active && head_usable) ? pixel_value : '0;
      panel_hs  <= (raster_on && h_segment == SEGMENT_SYNC) ? hs_polarity : ~hs_polarity;
      panel_vs  <= vs_line ? vs_polarity : ~vs_polarity;
      panel_de  <= pixel_active;
    end
  end

  // ==========================================================================
  // Underrun count towards axi_clk
  // ==========================================================================

  logic [15:0] underrun_count;

  assign underrun_send = ~underrun_busy & (underrun_count != '0);

  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      underrun_count <= '0;
      underrun_delta <= '0;
    end else if (underrun_send) begin
      underrun_delta <= underrun_count;
      underrun_count <= {15'd0, underrun};
    end else if (underrun && underrun_count != '1) begin
      underrun_count <= underrun_count + 1'b1;
    end
  end

endmodule
