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
  input  logic                 rb_ready,
  input  logic                 rb_skip,
  input  logic [8:0]           rb_skip_words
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
  logic                 damaged;
  logic                 damaged_commit;
  logic                 span_closed;
  logic                 span_closed_commit;
  logic [1:0]           hold;

  logic                 rewind;
  logic                 commit;
  logic [PTR_BITS-1:0]  base_ptr;
  logic [MARK_BITS-1:0] base_mark;
  logic [PTR_BITS-1:0]  base_gray;
  logic [MARK_BITS-1:0] base_mark_gray;
  logic                 resync_now;
  logic                 damaged_now;
  logic                 span_closed_now;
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
  assign rewind      = frame_done & ~frame_good;
  assign commit      = frame_done & frame_good;
  assign base_ptr    = rewind ? commit_ptr : write_ptr;
  assign base_mark   = rewind ? mark_commit : mark_write;
  assign resync_now  = rewind | resync;

  // A bad frame damages the last kept picture unless a start word dropped
  // in a good frame has already ended that picture's span. The flags then
  // return to their values at the last commit, since a kept start in the
  // bad frame may have cleared them.
  assign span_closed_now = rewind ? span_closed_commit : span_closed;
  assign damaged_now     = rewind ? damaged_commit | ~span_closed_commit : damaged;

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

  // Only a picture that lost words is flagged for the core side to discard.
  // A dropped start word takes its own picture with it, but the picture
  // before it is complete.
  always_ff @(posedge rx_word_clk or negedge rx_clear_n) begin
    if (!rx_clear_n) begin
      write_ptr          <= '0;
      commit_ptr         <= '0;
      mark_write         <= '0;
      mark_commit        <= '0;
      resync             <= 1'b1;
      damaged            <= 1'b1;
      damaged_commit     <= 1'b1;
      span_closed        <= 1'b0;
      span_closed_commit <= 1'b0;
    end else begin
      write_ptr   <= base_ptr + PTR_BITS'(write_word);
      mark_write  <= base_mark + MARK_BITS'(write_mark);
      resync      <= ~write_mark & (resync_now | overflow);
      damaged     <= ~write_mark & (damaged_now | (overflow & ~own_picture_start));
      span_closed <= ~write_mark & (span_closed_now | (overflow & own_picture_start));
      if (commit) begin
        commit_ptr         <= write_ptr;
        mark_commit        <= mark_write;
        damaged_commit     <= damaged;
        span_closed_commit <= span_closed;
      end
    end
  end

  always_ff @(posedge rx_word_clk) begin
    if (write_mark) begin
      mark_addr[base_mark[MARK_BITS-2:0]]   <= base_ptr[ADDR_BITS-1:0];
      mark_resync[base_mark[MARK_BITS-2:0]] <= damaged_now;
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
  // Skip limit
  // --------------------------------------------------------------------------

  logic [PTR_BITS-1:0]  read_ptr;
  logic [PTR_BITS-1:0]  read_ptr_gray;
  logic [MARK_BITS-1:0] mark_read;
  logic                 head_valid;
  logic [ADDR_BITS-1:0] head_addr;

  logic [PTR_BITS-1:0]  published_ptr;
  logic [ADDR_BITS-1:0] mark_offset;
  logic [PTR_BITS-1:0]  publish_offset;
  logic [PTR_BITS-1:0]  limit_ptr;

  assign head_valid = (mark_read_gray != mark_publish_gray_core);
  assign head_addr  = mark_addr[mark_read[MARK_BITS-2:0]];

  always_comb begin
    published_ptr[PTR_BITS-1] = publish_gray_core[PTR_BITS-1];
    for (int bit_index = PTR_BITS - 2; bit_index >= 0; bit_index--) begin
      published_ptr[bit_index] = published_ptr[bit_index + 1] ^ publish_gray_core[bit_index];
    end
  end

  assign mark_offset    = head_addr - read_ptr[ADDR_BITS-1:0];
  assign publish_offset = published_ptr - read_ptr;

  // A skip jumps at most to the published pointer or to the next marked
  // word, whichever comes first. The limit is registered, so it trails the
  // crossing by a cycle. A mark issued in that cycle is still in flight when
  // the limit is used and stops the jump.
  always_ff @(posedge core_clk or negedge core_clear_n) begin
    if (!core_clear_n) begin
      limit_ptr <= '0;
    end else if (head_valid & (PTR_BITS'(mark_offset) < publish_offset)) begin
      limit_ptr <= read_ptr + PTR_BITS'(mark_offset);
    end else begin
      limit_ptr <= published_ptr;
    end
  end

  // --------------------------------------------------------------------------
  // Skip request
  // --------------------------------------------------------------------------

  // The count runs over the word in the output register unless it is taken
  // in the same cycle, then the skid or read word, then the buffer from the
  // read pointer. A marked word ends it at any of these places.
  logic                 capture_valid;
  logic                 capture_mark;
  logic                 skid_valid;
  logic                 skid_mark;
  logic                 read_pending;
  logic                 read_pending_mark;

  logic                 next_mark;
  logic                 skip_start;
  logic                 drop_capture;
  logic                 end_capture;
  logic                 skip_after_capture;
  logic                 drop_next;
  logic                 end_next;
  logic [PTR_BITS-1:0]  skip_drops;
  logic                 jump;
  logic [PTR_BITS-1:0]  jump_room;
  logic [PTR_BITS:0]    jump_excess;
  logic                 jump_short;
  logic [PTR_BITS-1:0]  jump_target;

  // Words still to skip once the jump has stopped at the limit. They are
  // dropped one a cycle as they are published, and a further request adds
  // to them without a jump.
  logic [PTR_BITS-1:0]  skip_left;
  logic                 skip_busy;

  assign next_mark          = skid_valid ? skid_mark : read_pending_mark;
  assign skip_start         = rb_skip & (rb_skip_words != '0) & ~skip_busy;
  assign drop_capture       = skip_start & capture_valid & ~rb_ready & ~capture_mark;
  assign end_capture        = skip_start & capture_valid & ~rb_ready & capture_mark;
  assign skip_after_capture = skip_start & ~end_capture & ~(drop_capture & (rb_skip_words == 9'd1));
  assign drop_next          = skip_after_capture & (skid_valid | read_pending) & ~next_mark;
  assign end_next           = skip_after_capture & (skid_valid | read_pending) & next_mark;

  // A jump with nothing left to skip lands on the read pointer
  assign skip_drops  = PTR_BITS'(drop_capture) + PTR_BITS'(drop_next);
  assign jump        = skip_after_capture & ~end_next;
  assign jump_room   = limit_ptr - read_ptr;
  assign jump_excess = {1'b0, PTR_BITS'(rb_skip_words)} - {1'b0, jump_room} - {1'b0, skip_drops};
  assign jump_short  = jump_excess[PTR_BITS];
  assign jump_target = jump_short ? read_ptr + PTR_BITS'(rb_skip_words) - skip_drops : limit_ptr;

  // --------------------------------------------------------------------------
  // Read issue
  // --------------------------------------------------------------------------

  logic [PTR_BITS-1:0]  free_ptr;
  logic                 skipping;
  logic [WORD_BITS-1:0] skid_data;

  logic                 available;
  logic                 at_mark;
  logic                 head_resync;
  logic                 discard;
  logic                 pop;
  logic [1:0]           held;
  logic                 credit;
  logic                 issue;
  logic                 advance;
  logic [PTR_BITS-1:0]  read_ptr_next;
  logic [PTR_BITS-1:0]  free_ptr_next;
  logic [MARK_BITS-1:0] mark_read_next;

  assign available   = (read_ptr_gray != publish_gray_core);
  assign at_mark     = head_valid & (head_addr == read_ptr[ADDR_BITS-1:0]);
  assign head_resync = head_valid & mark_resync[mark_read[MARK_BITS-2:0]];

  // Words ahead of a resync mark belong to a picture with a gap
  assign discard = available & ~at_mark
                 & (skipping | head_resync | (skip_busy & ~rb_skip));

  // At most two words are held between the issue and the output. Nothing is
  // issued in a skip request cycle, so the words in flight are known.
  assign pop     = capture_valid & rb_ready;
  assign held    = 2'(capture_valid) + 2'(skid_valid) + 2'(read_pending);
  assign credit  = pop | (held < 2'd2);
  assign issue   = available & ~discard & credit & ~rb_skip;
  assign advance = issue | discard;

  assign read_ptr_next  = jump ? jump_target : read_ptr + PTR_BITS'(advance);
  assign free_ptr_next  = free_ptr + 1'b1;
  assign mark_read_next = mark_read + 1'b1;

  always_ff @(posedge core_clk or negedge core_clear_n) begin
    if (!core_clear_n) begin
      read_ptr          <= '0;
      read_ptr_gray     <= '0;
      mark_read         <= '0;
      mark_read_gray    <= '0;
      skipping          <= 1'b1;
      read_pending      <= 1'b0;
      read_pending_mark <= 1'b0;
    end else begin
      read_ptr          <= read_ptr_next;
      read_ptr_gray     <= read_ptr_next ^ (read_ptr_next >> 1);
      if (issue & at_mark) begin
        mark_read      <= mark_read_next;
        mark_read_gray <= mark_read_next ^ (mark_read_next >> 1);
        skipping       <= 1'b0;
      end
      read_pending      <= issue;
      read_pending_mark <= issue & at_mark;
    end
  end

  // The freed pointer crosses to rx_word_clk and must step one word at a
  // time, so after a jump it follows the read pointer one word a cycle.
  always_ff @(posedge core_clk or negedge core_clear_n) begin
    if (!core_clear_n) begin
      free_ptr  <= '0;
      read_gray <= '0;
    end else if ((advance & ~rb_skip) | (free_ptr != read_ptr)) begin
      free_ptr  <= free_ptr_next;
      read_gray <= free_ptr_next ^ (free_ptr_next >> 1);
    end
  end

  // Skip count
  always_ff @(posedge core_clk or negedge core_clear_n) begin
    if (!core_clear_n) begin
      skip_left <= '0;
      skip_busy <= 1'b0;
    end else if (rb_skip & skip_busy) begin
      skip_left <= skip_left + PTR_BITS'(rb_skip_words);
    end else if (rb_skip) begin
      skip_left <= (jump & ~jump_short) ? jump_excess[PTR_BITS-1:0] : '0;
      skip_busy <= jump & ~jump_short & (jump_excess != '0);
    end else if (issue & at_mark) begin
      skip_left <= '0;
      skip_busy <= 1'b0;
    end else if (discard & skip_busy) begin
      skip_left <= skip_left - 1'b1;
      skip_busy <= (skip_left != PTR_BITS'(1));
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

  assign take = ~capture_valid | pop | drop_capture;

  always_ff @(posedge core_clk or negedge core_clear_n) begin
    if (!core_clear_n) begin
      capture_valid <= 1'b0;
      capture_mark  <= 1'b0;
      skid_valid    <= 1'b0;
      skid_mark     <= 1'b0;
    end else if (take) begin
      capture_valid <= (skid_valid | read_pending) & ~drop_next;
      capture_mark  <= next_mark;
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

  // Skip: the freed pointer never passes the read pointer
  assert property (@(posedge core_clk) disable iff (!core_clear_n) PTR_BITS'(read_ptr - free_ptr) <= PTR_BITS'(1 << ADDR_BITS));

  // Skip: a jump stops at the published pointer and at the next marked word
  assert property (@(posedge core_clk) disable iff (!core_clear_n)
                   !jump | (PTR_BITS'(jump_target - read_ptr) <= publish_offset));
  assert property (@(posedge core_clk) disable iff (!core_clear_n)
                   !(jump & head_valid) | (PTR_BITS'(jump_target - read_ptr) <= PTR_BITS'(mark_offset)));

  // Skip: no word waits for delivery while words remain to be skipped
  assert property (@(posedge core_clk) disable iff (!core_clear_n) !(skip_busy & (capture_valid | skid_valid | read_pending)));

  // Skip: an issued marked word ends the skip
  assert property (@(posedge core_clk) disable iff (!core_clear_n) !$past(issue & at_mark) | !skip_busy);

  // Skip: a word published before the request is offered in the third cycle
  // after it, unless a resync discards it or a later request drops it
  assert property (@(posedge core_clk) disable iff (!core_clear_n)
                   !($past(jump & jump_short & ~skipping & ~head_resync, 3)
                     & !$past(rb_skip, 2) & !$past(rb_skip, 1)) | rb_valid);

endmodule
