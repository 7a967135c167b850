// ============================================================================
// rate_buffer.sv
// Own-stream word buffer from rx_word_clk to core_clk
// ============================================================================

module rate_buffer
  import repeater_pkg::*;
(
  // Receive side
  input  logic                 rx_word_clk,
  input  logic                 rx_clear_n,
  input  logic                 status_clear_n,
  input  logic                 own_valid,
  input  logic [WORD_BITS-1:0] own_data,
  input  logic                 own_picture_start,
  input  logic                 frame_done,
  input  logic                 frame_good,
  output logic                 rb_overflow_toggle,

  // Core side
  input  logic                 core_clk,
  input  logic                 core_clear_n,
  output logic                 rb_valid,
  output logic [WORD_BITS-1:0] rb_data,
  output logic                 rb_picture_start,
  input  logic                 rb_ready
);

  localparam int ADDR_BITS = 9;
  localparam int PTR_BITS  = ADDR_BITS + 1;
  localparam int MARKS     = 4;
  localparam int MARK_BITS = 3;

  // Picture-start marks, written on rx_word_clk and read on core_clk
  logic [ADDR_BITS-1:0] mark_addr [MARKS];
  logic                 mark_resync [MARKS];

  // Pointers crossing between the clocks, Gray coded
  logic [PTR_BITS-1:0]  publish_gray;
  logic [MARK_BITS-1:0] mark_publish_gray;
  logic [PTR_BITS-1:0]  read_gray;
  logic [MARK_BITS-1:0] mark_read_gray;
  logic [PTR_BITS-1:0]  read_gray_rx;
  logic [MARK_BITS-1:0] mark_read_gray_rx;
  logic [PTR_BITS-1:0]  publish_gray_core;
  logic [MARK_BITS-1:0] mark_publish_gray_core;

  // SRAM ports
  logic                 write_enable;
  logic [ADDR_BITS-1:0] write_addr;
  logic                 read_enable;
  logic [ADDR_BITS-1:0] read_addr;
  logic [WORD_BITS-1:0] read_word;

  // ==========================================================================
  // Receive side
  // ==========================================================================

  logic [PTR_BITS-1:0]  write_ptr;
  logic [PTR_BITS-1:0]  commit_ptr;
  logic [PTR_BITS-1:0]  publish_ptr;
  logic [MARK_BITS-1:0] mark_write;
  logic [MARK_BITS-1:0] mark_commit;
  logic [MARK_BITS-1:0] mark_publish;
  logic                 resync;
  logic [1:0]           hold;

  logic                 rewind;
  logic                 commit;
  logic [PTR_BITS-1:0]  base_ptr;
  logic [MARK_BITS-1:0] base_mark;
  logic [PTR_BITS-1:0]  base_gray;
  logic [MARK_BITS-1:0] base_mark_gray;
  logic                 resync_now;
  logic [PTR_BITS-1:0]  publish_ptr_next;
  logic [MARK_BITS-1:0] mark_publish_next;
  logic                 wanted;
  logic                 word_room;
  logic                 mark_room;
  logic                 write_word;
  logic                 write_mark;
  logic                 overflow;
  logic                 mark_due;

  // A bad frame ends on the cycle that may carry slot 0 of the next one, so
  // that word is placed at the rewound pointer.
  assign rewind     = frame_done & ~frame_good;
  assign commit     = frame_done & frame_good;
  assign base_ptr   = rewind ? commit_ptr : write_ptr;
  assign base_mark  = rewind ? mark_commit : mark_write;
  assign resync_now = rewind | resync;

  // Room, compared in Gray code against the core pointers
  assign base_gray      = base_ptr ^ (base_ptr >> 1);
  assign base_mark_gray = base_mark ^ (base_mark >> 1);
  assign word_room      = (base_gray != {~read_gray_rx[PTR_BITS-1:PTR_BITS-2], read_gray_rx[PTR_BITS-3:0]});
  assign mark_room      = (base_mark_gray != {~mark_read_gray_rx[MARK_BITS-1:MARK_BITS-2], mark_read_gray_rx[0]});

  // Words after a gap are dropped up to the next picture start
  assign wanted     = own_valid & (~resync_now | own_picture_start);
  assign write_word = wanted & word_room & (mark_room | ~own_picture_start);
  assign write_mark = write_word & own_picture_start;
  assign overflow   = wanted & ~write_word;

  always_ff @(posedge rx_word_clk or negedge rx_clear_n) begin
    if (!rx_clear_n) begin
      write_ptr   <= '0;
      commit_ptr  <= '0;
      mark_write  <= '0;
      mark_commit <= '0;
      resync      <= 1'b1;
    end else begin
      write_ptr   <= base_ptr + PTR_BITS'(write_word);
      mark_write  <= base_mark + MARK_BITS'(write_mark);
      resync      <= ~write_mark & (resync_now | overflow);
      if (commit) begin
        commit_ptr  <= write_ptr;
        mark_commit <= mark_write;
      end
    end
  end

  always_ff @(posedge rx_word_clk) begin
    if (write_mark) begin
      mark_addr[base_mark[MARK_BITS-2:0]]   <= base_ptr[ADDR_BITS-1:0];
      mark_resync[base_mark[MARK_BITS-2:0]] <= resync_now;
    end
  end

  assign write_enable = write_word;
  assign write_addr   = base_ptr[ADDR_BITS-1:0];

  // Overflow toggle
  always_ff @(posedge rx_word_clk or negedge status_clear_n) begin
    if (!status_clear_n) begin
      rb_overflow_toggle <= 1'b0;
    end else begin
      rb_overflow_toggle <= rb_overflow_toggle ^ overflow;
    end
  end

  // --------------------------------------------------------------------------
  // Publication to core_clk
  // --------------------------------------------------------------------------

  // Committed words are published one a cycle. On reaching a marked word the
  // mark is published first and the word three cycles later, so the mark is
  // through its synchronizer before the word can be read.
  assign mark_due          = (mark_publish != mark_commit) & (mark_addr[mark_publish[MARK_BITS-2:0]] == publish_ptr[ADDR_BITS-1:0]);
  assign publish_ptr_next  = publish_ptr + 1'b1;
  assign mark_publish_next = mark_publish + 1'b1;

  always_ff @(posedge rx_word_clk or negedge rx_clear_n) begin
    if (!rx_clear_n) begin
      publish_ptr       <= '0;
      publish_gray      <= '0;
      mark_publish      <= '0;
      mark_publish_gray <= '0;
      hold              <= '0;
    end else if (hold != 2'd0) begin
      hold              <= hold - 2'd1;
    end else if (mark_due) begin
      mark_publish      <= mark_publish_next;
      mark_publish_gray <= mark_publish_next ^ (mark_publish_next >> 1);
      hold              <= 2'd2;
    end else if (publish_ptr != commit_ptr) begin
      publish_ptr       <= publish_ptr_next;
      publish_gray      <= publish_ptr_next ^ (publish_ptr_next >> 1);
    end
  end

  // Core pointers into rx_word_clk
  for (genvar bit_index = 0; bit_index < PTR_BITS; bit_index++) begin : g_read_sync
    sync_2ff u_sync (
      .clk   (rx_word_clk),
      .rst_n (rx_clear_n),
      .d     (read_gray[bit_index]),
      .q     (read_gray_rx[bit_index])
    );
  end

  for (genvar bit_index = 0; bit_index < MARK_BITS; bit_index++) begin : g_mark_read_sync
    sync_2ff u_sync (
      .clk   (rx_word_clk),
      .rst_n (rx_clear_n),
      .d     (mark_read_gray[bit_index]),
      .q     (mark_read_gray_rx[bit_index])
    );
  end

  // ==========================================================================
  // Storage
  // ==========================================================================

  sram_2p_512x32 u_rb0 (
    .a_clk    (rx_word_clk),
    .a_enable (write_enable),
    .a_write  (1'b1),
    .a_addr   (write_addr),
    .a_wdata  (own_data[31:0]),
    .a_rdata  (),
    .b_clk    (core_clk),
    .b_enable (read_enable),
    .b_write  (1'b0),
    .b_addr   (read_addr),
    .b_wdata  ('0),
    .b_rdata  (read_word[31:0])
  );

  sram_2p_512x32 u_rb1 (
    .a_clk    (rx_word_clk),
    .a_enable (write_enable),
    .a_write  (1'b1),
    .a_addr   (write_addr),
    .a_wdata  (own_data[63:32]),
    .a_rdata  (),
    .b_clk    (core_clk),
    .b_enable (read_enable),
    .b_write  (1'b0),
    .b_addr   (read_addr),
    .b_wdata  ('0),
    .b_rdata  (read_word[63:32])
  );

  // ==========================================================================
  // Core side
  // ==========================================================================

  // Published pointers into core_clk
  for (genvar bit_index = 0; bit_index < PTR_BITS; bit_index++) begin : g_publish_sync
    sync_2ff u_sync (
      .clk   (core_clk),
      .rst_n (core_clear_n),
      .d     (publish_gray[bit_index]),
      .q     (publish_gray_core[bit_index])
    );
  end

  for (genvar bit_index = 0; bit_index < MARK_BITS; bit_index++) begin : g_mark_publish_sync
    sync_2ff u_sync (
      .clk   (core_clk),
      .rst_n (core_clear_n),
      .d     (mark_publish_gray[bit_index]),
      .q     (mark_publish_gray_core[bit_index])
    );
  end

  // --------------------------------------------------------------------------
  // Read issue
  // --------------------------------------------------------------------------

  logic [PTR_BITS-1:0]  read_ptr;
  logic [MARK_BITS-1:0] mark_read;
  logic                 skipping;
  logic                 read_pending;
  logic                 read_pending_mark;
  logic                 capture_valid;
  logic                 capture_mark;
  logic                 skid_valid;
  logic                 skid_mark;
  logic [WORD_BITS-1:0] skid_data;

  logic                 available;
  logic                 head_valid;
  logic                 at_mark;
  logic                 discard;
  logic                 pop;
  logic [1:0]           held;
  logic                 credit;
  logic                 issue;
  logic                 advance;
  logic [PTR_BITS-1:0]  read_ptr_next;
  logic [MARK_BITS-1:0] mark_read_next;

  assign available  = (read_gray != publish_gray_core);
  assign head_valid = (mark_read_gray != mark_publish_gray_core);
  assign at_mark    = head_valid & (mark_addr[mark_read[MARK_BITS-2:0]] == read_ptr[ADDR_BITS-1:0]);

  // Words ahead of a resync mark belong to a picture with a gap
  assign discard = available & ~at_mark & (skipping | (head_valid & mark_resync[mark_read[MARK_BITS-2:0]]));

  // At most two words are held between the issue and the output
  assign pop     = capture_valid & rb_ready;
  assign held    = 2'(capture_valid) + 2'(skid_valid) + 2'(read_pending);
  assign credit  = pop | (held < 2'd2);
  assign issue   = available & ~discard & credit;
  assign advance = issue | discard;

  assign read_ptr_next  = read_ptr + 1'b1;
  assign mark_read_next = mark_read + 1'b1;

  always_ff @(posedge core_clk or negedge core_clear_n) begin
    if (!core_clear_n) begin
      read_ptr          <= '0;
      read_gray         <= '0;
      mark_read         <= '0;
      mark_read_gray    <= '0;
      skipping          <= 1'b1;
      read_pending      <= 1'b0;
      read_pending_mark <= 1'b0;
    end else begin
      if (advance) begin
        read_ptr  <= read_ptr_next;
        read_gray <= read_ptr_next ^ (read_ptr_next >> 1);
      end
      if (issue & at_mark) begin
        mark_read      <= mark_read_next;
        mark_read_gray <= mark_read_next ^ (mark_read_next >> 1);
        skipping       <= 1'b0;
      end
      read_pending      <= issue;
      read_pending_mark <= issue & at_mark;
    end
  end

  assign read_enable = issue;
  assign read_addr   = read_ptr[ADDR_BITS-1:0];

  // --------------------------------------------------------------------------
  // Read capture and output
  // --------------------------------------------------------------------------

  // Read data is captured at the macro. The skid register takes a word that
  // arrives while the output is held.
  logic take;

  assign take = ~capture_valid | pop;

  always_ff @(posedge core_clk or negedge core_clear_n) begin
    if (!core_clear_n) begin
      capture_valid <= 1'b0;
      capture_mark  <= 1'b0;
      skid_valid    <= 1'b0;
      skid_mark     <= 1'b0;
    end else if (take) begin
      capture_valid <= skid_valid | read_pending;
      capture_mark  <= skid_valid ? skid_mark : read_pending_mark;
      skid_valid    <= 1'b0;
    end else if (read_pending) begin
      skid_valid    <= 1'b1;
      skid_mark     <= read_pending_mark;
    end
  end

  always_ff @(posedge core_clk) begin
    if (take) begin
      rb_data <= skid_valid ? skid_data : read_word;
    end
    if (~take & read_pending) begin
      skid_data <= read_word;
    end
  end

  assign rb_valid         = capture_valid;
  assign rb_picture_start = capture_mark;

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // True when two Gray codes differ in at most one bit
  function automatic logic gray_step(input logic [PTR_BITS-1:0] current, input logic [PTR_BITS-1:0] previous);
    gray_step = (((current ^ previous) & ((current ^ previous) - 1'b1)) == '0);
  endfunction

  // Each Gray pointer moves by at most one code per clock
  assert property (@(posedge rx_word_clk) disable iff (!rx_clear_n) gray_step(publish_gray, $past(publish_gray)));
  assert property (@(posedge rx_word_clk) disable iff (!rx_clear_n) gray_step(PTR_BITS'(mark_publish_gray), PTR_BITS'($past(mark_publish_gray))));
  assert property (@(posedge core_clk) disable iff (!core_clear_n) gray_step(read_gray, $past(read_gray)));
  assert property (@(posedge core_clk) disable iff (!core_clear_n) gray_step(PTR_BITS'(mark_read_gray), PTR_BITS'($past(mark_read_gray))));

  // The output never takes more than it can hold
  assert property (@(posedge core_clk) disable iff (!core_clear_n) !(skid_valid & read_pending & ~take));

endmodule
