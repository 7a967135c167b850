// ============================================================================
// rate_model.sv
// Rate-model engine for the downstream decoder buffers
// ============================================================================

module rate_model
  import repeater_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          register_rst_n,
  input  logic                          scan_en,
  input  logic                          enable,

  // Slot-arrival events
  input  logic                          evt_valid,
  input  logic [STREAM_BITS-1:0]        evt_stream,
  input  logic                          evt_picture_start,
  output logic                          evt_ready,

  // Stream parameters
  input  logic [NUM_STREAMS-1:0][11:0]  chunk_words,
  input  logic [NUM_STREAMS-1:0][5:0]   columns,
  input  logic [NUM_STREAMS-1:0][15:0]  drain_interval,
  input  logic [NUM_STREAMS-1:0][19:0]  line_cycles,
  input  logic [NUM_STREAMS-1:0][11:0]  active_lines,
  input  logic [NUM_STREAMS-1:0][11:0]  blank_lines,
  input  logic [NUM_STREAMS-1:0][19:0]  start_delay,
  input  logic [NUM_STREAMS-1:0][15:0]  buffer_words,

  // Entry read for the register port
  input  logic [7:0]                    read_addr,
  input  logic [3:0]                    read_request,
  output logic [3:0]                    read_result,
  output logic                          read_result_valid,
  output logic [63:0]                   read_data,

  // Status
  output logic                          clear_busy,
  output logic [NUM_STREAMS-1:0]        underflow,
  output logic [NUM_STREAMS-1:0]        overflow
);

  // ==========================================================================
  // Entry format
  // ==========================================================================

  localparam int INDEX_BITS  = $clog2(NUM_STREAMS);
  localparam int ENTRY_BITS  = 50;
  localparam int SHADOW_BITS = 94;

  localparam int FULL_LSB   = 0;
  localparam int LOW_LSB    = 16;
  localparam int HIGH_LSB   = 32;
  localparam int UNDER_BIT  = 48;
  localparam int OVER_BIT   = 49;

  localparam logic [ENTRY_BITS-1:0] CLEAR_ENTRY = {2'b00, 16'h0000, 16'hFFFF, 16'h0000};

  localparam logic [1:0] OP_ARRIVAL = 2'd0;
  localparam logic [1:0] OP_DRAIN   = 2'd1;
  localparam logic [1:0] OP_READ    = 2'd2;

  localparam logic [1:0] PHASE_DELAY  = 2'd0;
  localparam logic [1:0] PHASE_ACTIVE = 2'd1;
  localparam logic [1:0] PHASE_BLANK  = 2'd2;

  // ==========================================================================
  // Per-stream state
  // ==========================================================================

  logic                   running        [NUM_STREAMS];
  logic [1:0]             phase          [NUM_STREAMS];
  logic [19:0]            timer          [NUM_STREAMS];
  logic [11:0]            lines_left     [NUM_STREAMS];
  logic [15:0]            interval_left  [NUM_STREAMS];

  logic [11:0]            shadow_chunk    [NUM_STREAMS];
  logic [5:0]             shadow_columns  [NUM_STREAMS];
  logic [15:0]            shadow_interval [NUM_STREAMS];
  logic [19:0]            shadow_line     [NUM_STREAMS];
  logic [11:0]            shadow_active   [NUM_STREAMS];
  logic [11:0]            shadow_blank    [NUM_STREAMS];
  logic [15:0]            shadow_buffer   [NUM_STREAMS];

  logic [11:0]            arrival_word   [NUM_STREAMS];
  logic [4:0]             arrival_column [NUM_STREAMS];

  logic [7:0]             pending        [NUM_STREAMS];
  logic [11:0]            drain_word     [NUM_STREAMS];
  logic [4:0]             drain_column   [NUM_STREAMS];
  logic                   line_done      [NUM_STREAMS];
  logic [11:0]            drain_chunk    [NUM_STREAMS];
  logic [5:0]             drain_columns  [NUM_STREAMS];

  logic [NUM_STREAMS-1:0] restart;
  logic [NUM_STREAMS-1:0] line_start;
  logic [NUM_STREAMS-1:0] tick;
  logic [NUM_STREAMS-1:0] drain_request;
  logic [NUM_STREAMS-1:0] drain_issue;

  // ==========================================================================
  // Pipeline registers
  // ==========================================================================

  logic                   c2_valid;
  logic [1:0]             c2_op;
  logic [7:0]             c2_addr;
  logic [15:0]            c2_operand;

  logic                   c3_valid;
  logic [1:0]             c3_op;
  logic [7:0]             c3_addr;
  logic [15:0]            c3_operand;

  logic                   c4_valid;
  logic [1:0]             c4_op;
  logic [7:0]             c4_addr;
  logic [15:0]            c4_operand;
  logic [ENTRY_BITS-1:0]  c4_entry;
  logic [ENTRY_BITS-1:0]  c4_result;
  logic                   c4_write;

  logic                   c5_valid;
  logic [7:0]             c5_addr;
  logic [ENTRY_BITS-1:0]  c5_entry;

  logic [ENTRY_BITS-1:0]  rm_read_entry;
  logic [63:ENTRY_BITS]   rm_read_spare_unused;
  logic [31:0]            rm0_port_b_unused;
  logic [31:0]            rm1_port_b_unused;

  logic                   port_b_write;
  logic [7:0]             port_b_addr;
  logic [ENTRY_BITS-1:0]  port_b_data;

  // ==========================================================================
  // C1: arbitration
  // ==========================================================================

  logic                   ready_q;
  logic                   clear_active;
  logic [7:0]             clear_addr;

  logic                   arrival_take;
  logic                   arrival_update;
  logic                   stream_ok;

  logic [11:0]            arrival_word_now;
  logic [4:0]             arrival_column_now;
  logic [11:0]            arrival_word_next;
  logic [4:0]             arrival_column_next;
  logic                   arrival_chunk_end;

  logic                   read_busy;
  logic                   served_valid;
  logic [3:0]             served_request;
  logic                   read_go;

  logic [INDEX_BITS-1:0]  evt_index;
  logic [INDEX_BITS-1:0]  drain_pointer;
  logic [INDEX_BITS-1:0]  drain_select;
  logic                   drain_any;
  logic                   drain_go;
  logic [7:0]             drain_pending_now;
  logic [11:0]            drain_word_now;
  logic [4:0]             drain_column_now;
  logic [11:0]            drain_remaining;
  logic                   drain_chunk_end;
  logic                   drain_column_wrap;
  logic                   drain_line_end;
  logic [7:0]             drain_amount;
  logic [11:0]            drain_word_next;
  logic [4:0]             drain_column_next;

  assign evt_ready  = ready_q;
  assign clear_busy = clear_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= 1'b1;
    end
  end

  // Clear of every entry after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_active <= 1'b1;
      clear_addr   <= '0;
    end else if (clear_active) begin
      clear_addr   <= clear_addr + 1'b1;
      clear_active <= (clear_addr != 8'hFF);
    end
  end

  // Arrival
  assign stream_ok      = (int'(evt_stream) < NUM_STREAMS);
  assign evt_index      = INDEX_BITS'(evt_stream);
  assign arrival_take   = evt_valid & ready_q;
  assign arrival_update = arrival_take & ~clear_active & enable & stream_ok
                        & (evt_picture_start | running[evt_index]);

  assign arrival_word_now    = arrival_word[evt_index];
  assign arrival_column_now  = arrival_column[evt_index];
  assign arrival_chunk_end   = ((arrival_word_now + 1'b1) == shadow_chunk[evt_index]);
  assign arrival_word_next   = arrival_chunk_end ? '0 : arrival_word_now + 1'b1;

  always_comb begin
    arrival_column_next = arrival_column_now;
    if (arrival_chunk_end) begin
      if (({1'b0, arrival_column_now} + 1'b1) == shadow_columns[evt_index]) begin
        arrival_column_next = '0;
      end else begin
        arrival_column_next = arrival_column_now + 1'b1;
      end
    end
  end

  // Register read, one in flight. After reset the entry at read_addr is
  // read once the clear is done. The snapshot belongs to the register file,
  // so an axi_clk reset clears it and marks request 0 as served, and no
  // read starts until that reset has ended.
  assign read_go = ~clear_active & ~arrival_update & ~read_busy & register_rst_n
                 & (~served_valid | (served_request != read_request));

  // Drain request, round robin
  always_comb begin
    drain_any    = 1'b0;
    drain_select = '0;
    for (int step = 0; step < NUM_STREAMS; step++) begin
      if (!drain_any && drain_request[(int'(drain_pointer) + step) % NUM_STREAMS]) begin
        drain_any    = 1'b1;
        drain_select = INDEX_BITS'((int'(drain_pointer) + step) % NUM_STREAMS);
      end
    end
  end

  assign drain_go = drain_any & ~clear_active & ~arrival_update & ~read_go;

  // Drain amount, split at the chunk end. The drain position is tested
  // against the sizes taken at its line start, so that drains pending at a
  // picture start finish the old picture's line in its own columns.
  assign drain_pending_now = pending[drain_select];
  assign drain_word_now    = drain_word[drain_select];
  assign drain_column_now  = drain_column[drain_select];
  assign drain_remaining   = drain_chunk[drain_select] - drain_word_now;
  assign drain_chunk_end   = (drain_remaining != '0) && (drain_remaining[11:8] == '0)
                           && (drain_remaining[7:0] <= drain_pending_now);
  assign drain_amount      = drain_chunk_end ? drain_remaining[7:0] : drain_pending_now;
  assign drain_word_next   = drain_chunk_end ? '0 : drain_word_now + 12'(drain_pending_now);
  assign drain_column_wrap = (({1'b0, drain_column_now} + 1'b1) == drain_columns[drain_select]);
  assign drain_line_end    = drain_chunk_end & drain_column_wrap;

  always_comb begin
    drain_column_next = drain_column_now;
    if (drain_chunk_end) begin
      drain_column_next = drain_column_wrap ? '0 : drain_column_now + 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_pointer <= '0;
    end else if (drain_go) begin
      drain_pointer <= INDEX_BITS'((int'(drain_select) + 1) % NUM_STREAMS);
    end
  end

  // ==========================================================================
  // Stream models
  // ==========================================================================

  // The shadow gates also open during reset, so that a reset low from time
  // zero reaches the gated flops in simulation.
  logic gate_open;

  assign gate_open = scan_en | ~rst_n;

  for (genvar s = 0; s < NUM_STREAMS; s++) begin : g_stream
    logic timer_last;
    logic lines_last;
    logic tick_counted;
    logic arrival_here;
    logic [7:0] pending_base;

    assign arrival_here = arrival_update & (int'(evt_stream) == s);
    assign restart[s]   = arrival_here & evt_picture_start;
    assign timer_last   = (timer[s][19:1] == '0);
    assign lines_last   = (lines_left[s][11:1] == '0);

    assign tick[s] = running[s] & (phase[s] == PHASE_ACTIVE)
                   & (interval_left[s] == 16'd1) & (shadow_interval[s] != '0);

    assign line_start[s] = running[s] & enable & ~restart[s] & timer_last
                         & ((phase[s] == PHASE_DELAY)
                          | ((phase[s] == PHASE_ACTIVE) & ~lines_last)
                          | ((phase[s] == PHASE_BLANK) & lines_last));

    assign drain_request[s] = running[s] & (pending[s] != '0);
    assign drain_issue[s]   = drain_go & (int'(drain_select) == s);

    // Raster timing
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        running[s]       <= 1'b0;
        phase[s]         <= PHASE_DELAY;
        timer[s]         <= '0;
        lines_left[s]    <= '0;
        interval_left[s] <= '0;
      end else if (!enable) begin
        running[s] <= 1'b0;
      end else if (restart[s]) begin
        running[s] <= 1'b1;
        phase[s]   <= PHASE_DELAY;
        timer[s]   <= start_delay[s];
      end else if (running[s]) begin
        if (timer_last) begin
          timer[s]         <= shadow_line[s];
          interval_left[s] <= shadow_interval[s];
          case (phase[s])
            PHASE_DELAY: begin
              phase[s]      <= PHASE_ACTIVE;
              lines_left[s] <= shadow_active[s];
            end
            PHASE_ACTIVE: begin
              if (lines_last) begin
                phase[s]      <= PHASE_BLANK;
                lines_left[s] <= shadow_blank[s];
              end else begin
                lines_left[s] <= lines_left[s] - 1'b1;
              end
            end
            default: begin
              if (lines_last) begin
                phase[s]      <= PHASE_ACTIVE;
                lines_left[s] <= shadow_active[s];
              end else begin
                lines_left[s] <= lines_left[s] - 1'b1;
              end
            end
          endcase
        end else begin
          timer[s]         <= timer[s] - 1'b1;
          interval_left[s] <= tick[s] ? shadow_interval[s] : interval_left[s] - 1'b1;
        end
      end
    end

    // Parameter shadows, loaded at the picture start through clock gates of
    // at most eight flops each
    logic [SHADOW_BITS-1:0] shadow_next;
    logic [SHADOW_BITS-1:0] shadow;

    assign shadow_next = {buffer_words[s], blank_lines[s], active_lines[s], line_cycles[s],
                          drain_interval[s], columns[s], chunk_words[s]};

    assign {shadow_buffer[s], shadow_blank[s], shadow_active[s], shadow_line[s],
            shadow_interval[s], shadow_columns[s], shadow_chunk[s]} = shadow;

    for (genvar slice = 0; slice < SHADOW_BITS; slice += 8) begin : g_shadow
      localparam int WIDTH = (SHADOW_BITS - slice < 8) ? SHADOW_BITS - slice : 8;

      logic slice_clk;

      clock_gate u_gate (
        .clk       (clk),
        .enable    (restart[s]),
        .scan_en   (gate_open),
        .gated_clk (slice_clk)
      );

      always_ff @(posedge slice_clk or negedge rst_n) begin
        if (!rst_n) begin
          shadow[slice +: WIDTH] <= '0;
        end else begin
          shadow[slice +: WIDTH] <= shadow_next[slice +: WIDTH];
        end
      end
    end

    // Arrival position
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        arrival_word[s]   <= '0;
        arrival_column[s] <= '0;
      end else if (restart[s]) begin
        arrival_word[s]   <= '0;
        arrival_column[s] <= '0;
      end else if (arrival_here) begin
        arrival_word[s]   <= arrival_word_next;
        arrival_column[s] <= arrival_column_next;
      end
    end

    // Drain position and pending ticks
    assign tick_counted = tick[s] & ~line_done[s] & ~(drain_issue[s] & drain_line_end);

    always_comb begin
      pending_base = pending[s];
      if (drain_issue[s]) begin
        pending_base = drain_line_end ? '0 : pending[s] - drain_amount;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pending[s]      <= '0;
        drain_word[s]   <= '0;
        drain_column[s] <= '0;
        line_done[s]    <= 1'b0;
      end else if (restart[s] && !running[s]) begin
        pending[s]      <= '0;
        drain_word[s]   <= '0;
        drain_column[s] <= '0;
        line_done[s]    <= 1'b0;
      end else begin
        if (tick_counted && pending_base != 8'hFF) begin
          pending[s] <= pending_base + 1'b1;
        end else begin
          pending[s] <= pending_base;
        end

        if (line_start[s]) begin
          drain_word[s]   <= '0;
          drain_column[s] <= '0;
          line_done[s]    <= 1'b0;
        end else if (drain_issue[s]) begin
          drain_word[s]   <= drain_word_next;
          drain_column[s] <= drain_column_next;
          line_done[s]    <= drain_line_end;
        end
      end
    end

    // Sizes of the line being drained, taken from the shadows at each line
    // start. A picture start leaves them, and the position, to the old line.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        drain_chunk[s]   <= '0;
        drain_columns[s] <= '0;
      end else if (line_start[s]) begin
        drain_chunk[s]   <= shadow_chunk[s];
        drain_columns[s] <= shadow_columns[s];
      end
    end
  end

  // ==========================================================================
  // C1 to C2: operation register
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c2_valid   <= 1'b0;
      c2_op      <= OP_ARRIVAL;
      c2_addr    <= '0;
      c2_operand <= '0;
    end else begin
      c2_valid <= arrival_update | read_go | drain_go;
      if (arrival_update) begin
        c2_op      <= OP_ARRIVAL;
        c2_addr    <= {evt_stream, evt_picture_start ? 5'd0 : arrival_column_next};
        c2_operand <= evt_picture_start ? buffer_words[evt_index] : shadow_buffer[evt_index];
      end else if (read_go) begin
        c2_op      <= OP_READ;
        c2_addr    <= read_addr;
      end else if (drain_go) begin
        c2_op      <= OP_DRAIN;
        c2_addr    <= {STREAM_BITS'(drain_select), drain_column_now};
        c2_operand <= {8'd0, drain_amount};
      end
    end
  end

  // Register read bookkeeping
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_busy      <= 1'b0;
      served_valid   <= 1'b0;
      served_request <= '0;
    end else if (read_go) begin
      read_busy      <= 1'b1;
      served_valid   <= 1'b1;
      served_request <= read_request;
    end else begin
      if (c4_valid && c4_op == OP_READ) begin
        read_busy <= 1'b0;
      end
      if (!register_rst_n) begin
        served_request <= '0;
      end
    end
  end

  // ==========================================================================
  // C2: RM read, C3: read capture with bypass
  // ==========================================================================

  logic                   bypass_c4;
  logic                   bypass_c5;
  logic [ENTRY_BITS-1:0]  capture_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c3_valid   <= 1'b0;
      c3_op      <= OP_ARRIVAL;
      c3_addr    <= '0;
      c3_operand <= '0;
    end else begin
      c3_valid   <= c2_valid;
      c3_op      <= c2_op;
      c3_addr    <= c2_addr;
      c3_operand <= c2_operand;
    end
  end

  // RM0 holds entry bits 31:0, RM1 bits 63:32
  sram_2p_256x32 u_rm0 (
    .a_clk    (clk),
    .a_enable (c2_valid),
    .a_write  (1'b0),
    .a_addr   (c2_addr),
    .a_wdata  (32'd0),
    .a_rdata  (rm_read_entry[31:0]),
    .b_clk    (clk),
    .b_enable (port_b_write),
    .b_write  (1'b1),
    .b_addr   (port_b_addr),
    .b_wdata  (port_b_data[31:0]),
    .b_rdata  (rm0_port_b_unused)
  );

  sram_2p_256x32 u_rm1 (
    .a_clk    (clk),
    .a_enable (c2_valid),
    .a_write  (1'b0),
    .a_addr   (c2_addr),
    .a_wdata  (32'd0),
    .a_rdata  ({rm_read_spare_unused, rm_read_entry[ENTRY_BITS-1:32]}),
    .b_clk    (clk),
    .b_enable (port_b_write),
    .b_write  (1'b1),
    .b_addr   (port_b_addr),
    .b_wdata  ({{(64-ENTRY_BITS){1'b0}}, port_b_data[ENTRY_BITS-1:32]}),
    .b_rdata  (rm1_port_b_unused)
  );

  // The read sampled on the edge that writes the same entry returns undefined
  // data, so the capture takes the entry from C4 or C5 instead. C4 is newer.
  assign bypass_c4    = c4_write & (c4_addr == c3_addr);
  assign bypass_c5    = c5_valid & (c5_addr == c3_addr);
  assign capture_next = bypass_c4 ? c4_result
                      : bypass_c5 ? c5_entry
                      : rm_read_entry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c4_valid   <= 1'b0;
      c4_op      <= OP_ARRIVAL;
      c4_addr    <= '0;
      c4_operand <= '0;
      c4_entry   <= '0;
    end else begin
      c4_valid   <= c3_valid;
      c4_op      <= c3_op;
      c4_addr    <= c3_addr;
      c4_operand <= c3_operand;
      if (c3_valid) begin
        c4_entry <= capture_next;
      end
    end
  end

  // ==========================================================================
  // C4: update and RM write
  // ==========================================================================

  logic [15:0]            entry_full;
  logic [15:0]            entry_low;
  logic [15:0]            entry_high;
  logic [16:0]            drain_difference;
  logic                   arrival_overflow;
  logic                   drain_underflow;
  logic [15:0]            full_next;

  assign entry_full = c4_entry[FULL_LSB +: 16];
  assign entry_low  = c4_entry[LOW_LSB +: 16];
  assign entry_high = c4_entry[HIGH_LSB +: 16];

  assign drain_difference = {1'b0, entry_full} - {9'd0, c4_operand[7:0]};
  assign arrival_overflow = (c4_op == OP_ARRIVAL) & (entry_full >= c4_operand);
  assign drain_underflow  = (c4_op == OP_DRAIN) & drain_difference[16];

  always_comb begin
    full_next = entry_full;
    if (c4_op == OP_ARRIVAL && !arrival_overflow) begin
      full_next = entry_full + 1'b1;
    end else if (c4_op == OP_DRAIN) begin
      full_next = drain_underflow ? '0 : drain_difference[15:0];
    end
  end

  always_comb begin
    c4_result                        = c4_entry;
    c4_result[FULL_LSB +: 16]        = full_next;
    c4_result[UNDER_BIT]             = c4_entry[UNDER_BIT] | drain_underflow;
    c4_result[OVER_BIT]              = c4_entry[OVER_BIT] | arrival_overflow;
    if (c4_op == OP_DRAIN && full_next < entry_low) begin
      c4_result[LOW_LSB +: 16]       = full_next;
    end
    if (c4_op == OP_ARRIVAL && full_next > entry_high) begin
      c4_result[HIGH_LSB +: 16]      = full_next;
    end
  end

  assign c4_write     = c4_valid & (c4_op != OP_READ);
  assign port_b_write = clear_active | c4_write;
  assign port_b_addr  = clear_active ? clear_addr : c4_addr;
  assign port_b_data  = clear_active ? CLEAR_ENTRY : c4_result;

  // C5: last-written entry
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c5_valid <= 1'b0;
      c5_addr  <= '0;
      c5_entry <= '0;
    end else begin
      c5_valid <= c4_write;
      if (c4_write) begin
        c5_addr  <= c4_addr;
        c5_entry <= c4_result;
      end
    end
  end

  // ==========================================================================
  // Register read result and status
  // ==========================================================================

  logic [ENTRY_BITS-1:0]  read_entry;
  logic [NUM_STREAMS-1:0] underflow_now;
  logic [NUM_STREAMS-1:0] underflow_last;
  logic [NUM_STREAMS-1:0] overflow_now;
  logic [NUM_STREAMS-1:0] overflow_last;

  assign read_data = {{(64-ENTRY_BITS){1'b0}}, read_entry};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_entry        <= '0;
      read_result       <= '0;
      read_result_valid <= 1'b0;
    end else if (c4_valid && c4_op == OP_READ) begin
      read_entry        <= c4_entry;
      read_result       <= served_request;
      read_result_valid <= 1'b1;
    end else if (!register_rst_n) begin
      read_entry <= '0;
    end
  end

  // Each flag event is held two core cycles, so one axi_clk edge sees it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      underflow_now  <= '0;
      underflow_last <= '0;
      overflow_now   <= '0;
      overflow_last  <= '0;
    end else begin
      for (int s = 0; s < NUM_STREAMS; s++) begin
        underflow_now[s] <= c4_valid & drain_underflow & (int'(c4_addr[7:5]) == s);
        overflow_now[s]  <= c4_valid & arrival_overflow & (int'(c4_addr[7:5]) == s);
      end
      underflow_last <= underflow_now;
      overflow_last  <= overflow_now;
    end
  end

  assign underflow = underflow_now | underflow_last;
  assign overflow  = overflow_now | overflow_last;

  // ==========================================================================
  // Checks
  // ==========================================================================

  logic c3_collision;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c3_collision <= 1'b0;
    end else begin
      c3_collision <= c2_valid & port_b_write & (port_b_addr == c2_addr);
    end
  end

  always_ff @(posedge clk) begin
    if (c3_valid && c3_collision) begin
      read_during_write_bypassed: assert (bypass_c4 || bypass_c5);
    end
  end

endmodule
