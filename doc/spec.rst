===============================
repeater_core specification
===============================

1. Design
=========

repeater_core is the compressed-stream repeater of an automotive display
deserializer on IHP SG13G2. Each display in a daisy chain holds one. The
core takes its own panel's stream off a 100 MHz slot link, decodes it as
VESA DSC 1.2 at one 3-pixel group per core_clk cycle, rasterizes it onto
the panel bus, and forwards the other streams to the next display after
repacking them into the outgoing slot table. A rate-model engine tracks
the decoder rate buffer of every downstream display and flags slot
allocations that would underflow or overflow one.

The block runs at a 115 MHz core clock with nine SRAM macros. It was
planned at about 32,000 standard cells, and the first full synthesis gives
about 91,000, two thirds of them in the slice decoder. It is implemented
flat, as one level named repeater_core. A partition would split the 3%
IR-drop budget, add abstract views whose hold figures differ from flat
timing and add antenna hazards at its edge, with no gain in run time at
this size. Synthesis runs in OpenROAD-flow-scripts, and floorplan, power
grid, placement, scan stitching, clock tree, routing, ECO and GDS are the
project's own Tcl stages.

The RTL parameter NUM_STREAMS (4 to 8) sets the number of forwarded
streams, and so the chain length of NUM_STREAMS + 1 displays. It was set
to 4 after the first full synthesis, the setting nearest the planned cell
count, so a chain holds up to five displays. The ports, link format,
registers and reset behaviour are specified in *repeater_core ports and
registers*, which this document does not repeat.

2. Units
========

The block contains six units. Each runs in one clock domain except where
a two-port SRAM or a FIFO joins two. The cell counts are the plan's and
those of the first full synthesis at NUM_STREAMS 4, after buffer removal.

==============  ==============  ==========================  =============================================  =======  ===========
Unit            Module          Clock                       Function                                       Planned  Synthesized
==============  ==============  ==========================  =============================================  =======  ===========
Link receiver   link_rx         rx_word_clk                 input register, framing, CRC check, sorting    3,000    2,001
Forwarding      forward_tx      rx_word_clk, tx_word_clk    frame and rate buffers, repacking, events      3,000    5,742
Rate models     rate_model      core_clk                    event arbiter, read-modify-write pipeline      3,500    5,644
Slice decoder   slice_decoder   core_clk                    DSC 1.2 decoding, line buffer, colour          16,000   61,500
Pixel output    pixel_out       core_clk, pix_clk           pixel FIFO, raster timing, panel bus           2,500    6,387
Register file   axi_regs        axi_clk                     AXI4-Lite slave, tables, settings, status      4,000    8,557
==============  ==============  ==========================  =============================================  =======  ===========

The forwarding row counts forward_tx, the frame buffer and the rate buffer
logic. Synchronizers, FIFOs for events and status, and tie cells make up
the rest of the total.

Shared wrappers hold every SRAM macro (BIST pins tied off, A_DLY and B_DLY
tied high), the clock gate (sg13g2_slgcp_1 with its test enable on
scan_en), the two-flop synchronizer, the reset synchronizer, the crossing
reset and the Gray-pointer FIFO.

3. Data flow
============

3.1 Receive
-----------

link_rx registers the 68 link inputs at the west edge with no logic ahead
of the first flop, because the inputs leave 3.2 ns inside the block. It
counts slots from the frame start, computes the CRC-16 over the 68 bits of
one slot word a cycle, and sorts each slot with the incoming table bank
that the TV flag of the frame's slot 0 selects. The TV flag travels on
every frame, so one corrupted flag affects one frame only, and the table
version in STATUS is taken only from frames with a good CRC.

Own-stream words go into the rate buffer (section 3.2). Every slot word
of a frame is written into the frame buffer, and its DV and PS flags go
into 512 flops beside it (2 bits for each of 64 slots in 4 frames),
together with each frame's TV and CRC result.

3.2 Rate buffer
---------------

The rate buffer holds 512 own-stream words of 64 bits in RB0 and RB1,
written on rx_word_clk and read on core_clk. Words are written at a write
pointer. The committed pointer advances to the write pointer at the CRC
word of a good frame, and a failed frame rewinds the write pointer to it.
Four picture-start marks in flops hold the address of each buffered
picture-start word and its resync flag.

Committed words are published to core_clk one word per rx_word_clk
cycle, so the published pointer, which crosses in Gray code, never changes
by more than one step between samples. An assertion checks that every
change is a single-bit change. When the publication reaches a marked word,
the mark is published first and the word three rx_word_clk cycles later,
so the mark is through its synchronizer before the word can be read.

The core side reads the macros at a read pointer and holds at most two
words between the read and the decoder, in an output register (rb_valid,
rb_data, rb_picture_start) and a skid register. The decoder takes a word
with rb_ready, one word a cycle sustained. The freed pointer crosses back
to rx_word_clk in Gray code, and a word is written only after its place
has been freed.

After a failed frame, an overflow of a word that does not start a picture
or an rx_word_clk reset the receive side drops own words up to the next
picture start and writes that start with the resync flag set. While the
next mark to be read carries the flag, the core side discards every word
ahead of it, which is the unread rest of the damaged picture. A
picture-start word that finds no room is dropped with the rest of its
picture. The picture before it is complete, so that overflow alone does
not set the flag on the next start that is kept. After a core_clk reset
the core side discards words up to the first mark.

At every slice start the decoder moves its read position to the first
byte of the next slice, past the zero bytes that pad the finished slice to
chunk_size x slice_height bytes. Read at one word a cycle, that padding
would stop the decoder for one cycle per word. The pixel FIFO stops the
decoder at 12 groups (36 pixels), which a 100 MHz panel empties in 360 ns,
about 41 core cycles. The padding of a narrow picture can last longer, and
the panel would then run out of pixels at the slice boundary. The decoder
therefore asks the rate buffer to drop the whole words of padding in one
request, on the two core_clk signals below. Both come straight from
decoder flops, because they feed the next state of the read pointer.

=============  =====  ==========================================================
Signal         Width  Meaning
=============  =====  ==========================================================
rb_skip        1      skip request, high for one cycle
rb_skip_words  9      number of words to drop, valid with rb_skip
=============  =====  ==========================================================

The rules of a skip are listed below, for a request in cycle T with a
count N.

#. A word taken in cycle T (rb_valid and rb_ready) is delivered and not
   counted. N counts the own-stream words that follow it, in order,
   starting with those held in the output and skid registers or read from
   the macros.
#. Skipped words are never shown. rb_valid is low for them from T + 1 on,
   and rb_ready may stay high throughout.
#. A picture-start word ends the skip. It is delivered with
   rb_picture_start, and the rest of the count is dropped. A picture-start
   word already in the output register in cycle T ends the skip at once.
#. Words not yet published in cycle T are dropped as they are published,
   one a core cycle, until the count is used up or a picture-start word
   arrives.
#. A count of 0 skips nothing. A request while a skip still runs adds its
   count to the rest and makes no jump.
#. When no skip runs and the first word after the skipped ones was
   published by cycle T - 1, rb_valid is high with that word in cycle
   T + 3 at the latest, and in T + 1 when it was in the output or skid
   register.
#. A core_clk or rx_word_clk reset ends a skip. The discard up to a resync
   mark does not depend on the skip.

No word is read from the macros in cycle T, so the words in flight are
known. The words in the output and skid registers are dropped in that
cycle, and the read pointer jumps over the published words that remain to
be skipped, up to the published pointer or the next mark, whichever comes
first. That limit is registered, so it trails the pointers by a cycle. A
marked word read in that cycle is still in flight in cycle T, and it ends
the skip before any jump. Whatever the jump leaves of the count is dropped
as later words are published. After a jump the freed pointer follows the
read pointer one word a cycle, so the Gray code still steps once per cycle
and the receive side sees the room come back at the usual rate. Assertions
check that the freed pointer never passes the read pointer, that a jump
stops at the published pointer and at the next mark, that no word waits
for delivery while words remain to be skipped, that an issued marked word
ends the skip, and that a published word is offered in the third cycle
after the request.

3.3 Forward
-----------

forward_tx reads the frame buffer on tx_word_clk. It starts an outgoing
frame only when a whole frame has been received and checked, and sends
idle words otherwise. For outgoing slot k it sends the next unread word of
the stream that the outgoing table gives k, so each stream keeps its word
order. It regenerates the CRC, and inverts it for a frame that failed its
CRC so that the next display drops that frame too. A frame is read with
the table banks of its own TV, so every display in the chain changes
tables on the same frame.

Each outgoing slot passes two stages before its word is read. In T0 the
outgoing table entry of the slot gives the stream, and both incoming banks
are compared with that stream into 128 class flops, one for each slot of
each bank. In T1 the stream's read pointer selects a buffered frame, and
the next word is in the lowest slot at or after the pointer whose stored
DV flag and class flag for that frame's bank are both set. The search thus
starts from flops and never reaches back to the table registers. Taking
the compare a cycle early changes nothing at the port, because a bank in
use never changes (section 3.7).

A frame that failed its CRC or ended in a framing error is sent with no
words and an inverted CRC, and the words still waiting from earlier frames
are dropped with it. The same is done for the first frame buffered after a
frame that found the buffer full, after a reset of either side and after
forwarding is enabled again, so that a gap is never passed on under a
good CRC. A frame that would start while a word three frames older is
still unsent also goes out failed, so that a stream with fewer outgoing
than incoming slots cannot hold the buffer for good.

The slot-arrival events for the rate models come from the words that
forward_tx sends, one event {stream, PS} for each downstream word in a
frame built from a good frame. The models therefore follow the outgoing
slot table, and a reallocation in that table reaches them directly. Events
cross to core_clk through an 8-entry Gray-pointer FIFO.

3.4 Rate-model engine
---------------------

Each of the 256 entries (256 x 64 bits across RM0 and RM1, addressed by
{stream[2:0], column[4:0]}) holds the modeled fullness of one downstream
decoder rate buffer and its watermarks. Arrivals, drains and software
reads share one read-modify-write pipeline that accepts one operation a
cycle, with the stages below.

=====  =========================================================================
Cycle  Stage
=====  =========================================================================
C1     arbitration (arrival, then read, then drain), entry address
C2     RM read, address sampled at the end of C2
C3     RM data out, bypass from C4 and C5, captured at the end of C3
C4     add or subtract, bound compare, watermarks, RM write at the end of C4
C5     last-written register (address and entry)
=====  =========================================================================

The read and the write of one entry are two edges apart, and the bypass
takes the newer of C4 and C5 on an address match. Updates of one entry one,
two or three cycles apart therefore all see the previous result, and a
read sampled on the edge of a write to the same entry is never used. An
arrival taken from the event FIFO in C1 reaches written fullness at the
end of C4, inside the five-cycle bound.

Arrivals reach the engine at no more than 100 MHz x 64 / 65 = 98.5 million
a second, 0.86 of the 115 million core cycles, so at least one cycle in
seven is free. A drain that cannot be served waits in its stream's
pending count, and one drain update applies all of a stream's pending
drains in one column. Drains thus need one free cycle per stream now and
then, not one per word. In any 128 cycles at most 118 carry arrivals,
counting the eight that the event FIFO can hold, so without software reads
each stream, served in turn, is served at least once. In
that time a stream gathers at most 128 drains, below the 255 that its
pending count holds. The full rules
are in *repeater_core ports and registers*, section 7.

3.5 Slice decoder
-----------------

The decoder handles one slice column (slice width equal to picture width,
at most 1920) and any slice height. It advances one group a cycle on
registered stage enables, which drop when a substream has too few bits or
the pixel FIFO is almost full. A parse cycle takes the word load of the
next group for granted, and a failed load turns the next cycle into a
stall of every stage, so the enables never wait for the word requests. The
stage registers sit in register banks that put one clock gate in front of
at most 32 flops, so the clock tree gates at its leaves and builds no
second tree below a wide gate. F1 and F2 run on their own enable and keep
a window of 32 bytes, more than the 208 bits (three 48-bit mux words and
one 64-bit rate buffer word) that E1 can take in one cycle, so the front
end never waits for the stage that it feeds.

The stages are listed below.

======  ===================================================================================
Stage   Work
======  ===================================================================================
F1, F2  rate buffer read (64-bit words) into the prefetch window
E1      mux word routing to the Y, Co and Cg substreams, funnel shifters, prefix and suffix
        decode, flatness fields, bit-pointer advance (single-cycle loop)
E2      rate control (buffer model, range, QP update), dequantization, line-above terms
R1      reconstruction (single-cycle loop): MMAP from the line buffer read register and
        the left neighbour, residual add, clamp
R1      colour history lookup and update (single-cycle loop), group pixels registered in
        the history
W1      line buffer write, output register
Output  YCoCg-R to RGB from the output register, pixel FIFO write
======  ===================================================================================

The parse of a group depends on QP. Rate control takes the range one
group late, so the QP that it decides after group n is first used by group
n + 2, and the parse of group n + 1 applies its own flatness override on
top of QPs that are already registered. E1 therefore never waits for the
QP update in E2, and the bit-pointer advance, the reconstruction and the
colour history update remain the only single-cycle loops that set the
core clock.

Rate control works one group ahead wherever the standard allows it. The
offsets that rc_model_size's position gives (the scale and the throttle)
are formed for the group that the parse stage loads next, so the offsets
of the group in E1 stand in flops. From them, E2 forms the next group's
buffer model (fullness plus throttle) and its scaled form in registers as
each term loads, and the group in E2 then adds only its own coded bits:
each range threshold, the overflow test and the model-error test compare
the coded bits, or their product with the scale, against registered
values. The range's QP limits and offset are selected in E2 and
registered, so the QP update starts from flops. The parse results carry
the three units' rate-control sizes and both chroma predictions, and E2
sums and compares them. The first group of a picture takes the slice
start state in the init cycle.

The indexed colour history holds 32 entries, each a pixel of 26 bits with
a valid flag and a repeated flag. The three pixels of a group enter it at
the start of the next group of the same line, most recent first. After a
group coded from the history, a pixel equal to a valid entry moves that
entry to the front instead of adding one, and otherwise the oldest entry
is dropped. The three insertions are resolved in one cycle. Every entry
ends up at most three places further back, so each slot selects one of
four old entries or a new pixel. The repeated flag of an entry is set
while an equal valid entry lies ahead of it, and every insertion and move
keeps it exact. The first equal entry of a pixel is then the one equal
entry without the flag, so the search needs no priority chain over 32
entries, and the hit is encoded to a position that each slot compares
with its own.

An ICH group is looked up while the group before it is inserted. For each
index the four old entries at and below it are read from flops in parallel
with the update, and the source of that slot, formed again from the index,
picks one of them or a new pixel at the end. Outside the first line of a
slice, entries 25 to 31 name the seven pixels above the group, and the
lookup takes those straight from the line-above window. The history
registers the pixels of every group, from the reconstruction for a P-mode
group and from the lookup for an ICH group. The left neighbour, the next
insertion, the line buffer write and the colour conversion therefore all
start from flops. The 32:1 read of the entries no longer comes ahead of
the history update or the left neighbour, and only the late source select
follows the update. The history's flops form register banks on core_clk
under the R1 enable, one of 28 flops for each entry, three of 26 for the
group's pixels and one for the mode of the group before.

The line buffer holds the previous reconstructed line in YCoCg (Y 8 bits,
Co and Cg 9 bits), two groups per 192-bit word across LB0 (Y), LB1 (Co) and
LB2 (Cg). Reads and writes alternate cycles, which gives one group a cycle
on single-port macros. Reads run at least one word ahead of R1, so that the
above-right pixels (x - 2 to x + 4) are ready, and the read data is
registered before R1. 512 words of two groups hold 3,072 pixels, enough
for 1,920.

The rate buffer delivers 64 bits a cycle, so a run of groups coded with
more than 64 bits each stalls the decoder. At a slice start the front end
moves its read position to the next slice's first byte and, in the next
cycle, sends one skip request (section 3.2). Its count is the number of
whole words between the last word taken and the word that holds that
byte, saturated at 511. The front end takes no word in the request cycle,
sends no request once it holds the next picture's start word, because the
words after it belong to that picture, and never sends a second request
while one runs. Words past a saturated count, and the bytes of a word
ahead of the slice start, land in the window before the read position and
are never read.

A picture whose height is not a multiple of the slice height is decoded
in full, and the lines past pic_height are not written. PPS is copied
into a core_clk shadow register when the decoder begins a picture, which
is after it has finished the picture before and not when the start word
arrives, and it is used only from there. CONTROL.decoder_enable is
sampled at the same point, so neither an AXI write nor axi_rst_n changes
a picture in progress. The shadow has no reset, because every picture
loads it before its first use. Peak
throughput is 3 x 115 = 345 Mpixel/s, against about 83 Mpixel/s of active
pixels for the 1920 x 720 60 Hz panel.

3.6 Pixel output
----------------

pixel_out writes one group a cycle into a 16-entry Gray-pointer FIFO of 73
bits (group and first-group flag) and reads one pixel per pix_clk. The
decoder stops writing while the FIFO holds 12 or more groups. pix_clk runs
between 25 and 100 MHz.

The timing generator runs the horizontal timing, the vertical front porch,
vertical sync and vertical back porch freely. At the end of the vertical
back porch it holds, extending the back porch by whole lines, until the
first group of the next picture is at the head of the FIFO and the FIFO
holds 12 groups or the whole picture. From then on the decoder stalls on
the full FIFO while the rate buffer fills. A hold in the front porch would
leave vertical sync and back porch to run after the release, long enough
to overflow the rate buffer. Holding at the end of the back porch starts
the active lines at the release, and vertical blanking grows only as much
as the stream needs.

3.7 Register file
-----------------

axi_regs holds the picture parameters, the slot tables, the stream
parameters, the staged panel timing, status and interrupts. axi_clk is
core_clk divided by two from the same PLL with rising edges aligned, so
paths between axi_regs and the core_clk units are timed as synchronous 2:1
paths. The core_clk units read PPS and the stream parameters directly and
copy them at picture starts. The panel timing is staged and sent to
pix_clk by a toggle request and acknowledge.

link_rx and forward_tx read both slot tables straight from the axi_regs
flops, which saves a copy of 1,024 bits in each domain. The tables are
static while they are read, because a write to a bank that either side is
using is refused (SLVERR) while decoding or forwarding is enabled, and the
source changes TV only after software has written the other bank. With
both enables clear the block discards what it receives, so every table
write is taken, which is how the tables are set up after a reset. Each
side reports the banks in use as levels, synchronized into axi_clk, and a
bank counts as in use for four axi_clk cycles more, which covers the
two-flop synchronizer and the write pipeline.

4. Memories
===========

All nine macros are instantiated through wrappers, as listed below.

================  ================================  ==========================  =================  =================
Instance          Macro                             Use                         Port A             Port B
================  ================================  ==========================  =================  =================
u_lb0 to u_lb2    RM_IHPSG13_1P_512x64_c2_bm_bist   line buffer Y, Co, Cg       core_clk, R or W
u_rb0, u_rb1      RM_IHPSG13_2P_512x32_c2_bm_bist   rate buffer, low and high   rx_word_clk, W     core_clk, R
u_rm0, u_rm1      RM_IHPSG13_2P_256x32_c2_bm_bist   rate models, low and high   core_clk, R        core_clk, W
u_fb0, u_fb1      RM_IHPSG13_2P_256x32_c2_bm_bist   frame buffer, low and high  rx_word_clk, W     tx_word_clk, R
================  ================================  ==========================  =================  =================

The read access times at the slow corner, with the 5% late derate, are
given below. They come from the lightest-load entries of the kit's
tables, which read about 0.15 ns short of the real loads, so they and every
figure derived from them are estimates.

================  ====================  ======================  ======================
Macro             Access, slow, +5%     A_DIN hold, slow        A_DIN hold, fast
================  ====================  ======================  ======================
1P 512x64         6.74 ns               1.05 ns                 0.41 ns
2P 512x32         6.88 ns               1.03 ns                 0.40 ns
2P 256x32         5.52 ns               1.03 ns                 0.40 ns
================  ====================  ======================  ======================

Every read is captured by a register close to the macro. Input hold at
the macros is largest at the slow corner, so every macro clock pin, in
every domain, is scheduled early (section 8) and hold is repaired at both
corners. The kit's fast SRAM view is characterized at -55 C, the nearest
that it ships to the -40 C fast corner, and the fast figures above are
taken from it.

The rate buffer and the frame buffer carry the rx_word_clk to core_clk and
rx_word_clk to tx_word_clk crossings. Their Gray-coded pointers cross
beside them through two-flop synchronizers, and no word is read before its
pointer has crossed.

5. Clocks, modes, crossings and resets
======================================

5.1 Clocks and modes
--------------------

The five clocks enter as ports, with the periods below.

============  ====================  ===================  ================================
Clock         Period                Source               Relation
============  ====================  ===================  ================================
core_clk      8.695 ns (115 MHz)    chip PLL             main clock
axi_clk       17.39 ns (57.5 MHz)   chip PLL, divided    synchronous 2:1 with core_clk
rx_word_clk   10.0 ns               link PHY, recovered  asynchronous
tx_word_clk   10.0 ns               PHY transmit PLL     asynchronous
pix_clk       10.0 to 40.0 ns       panel PLL            asynchronous
============  ====================  ===================  ================================

The modes are func (scan_en 0, test_mode 0) and shift (scan_en 1,
test_mode 1, every clock at 25 MHz). Setup uncertainty is 3% of each
period and hold uncertainty 50 ps, with 5% OCV early and late. Scan chains
stay within one clock domain, so no lockup latch is needed. There are eight
chains on core_clk and one each on the other four clocks, and no chain
ends on the first stage of a synchronizer.

5.2 Crossings
-------------

Every crossing has one of the schemes below.

===================  ==============================  =========================================================
Crossing             Carries                         Scheme
===================  ==============================  =========================================================
rx to core           own-stream words                rate buffer, committed pointer in Gray code stepping one
                                                     word a cycle, freed pointer back the same way
tx to core           slot-arrival events             8-entry Gray-pointer FIFO
rx to tx             frames for forwarding           frame buffer, frame pointers in Gray code both ways
core to pix          pixel groups                    16-entry Gray-pointer FIFO
axi to rx, tx        slot tables                     static, a bank in use refuses writes
rx, tx to axi        banks in use                    two-flop synchronizers on levels
axi to pix           panel timing                    held registers, toggle request and acknowledge
rx, tx, pix to axi   status, counts, interrupts      toggle handshakes, counts sent by handshake
axi and core         parameters, status, RM reads    synchronous 2:1 paths, core pulses held two cycles,
                                                     decoder events by toggle or by counts sent by handshake
===================  ==============================  =========================================================

5.3 Resets
----------

Each domain has its own active-low reset port, asserted asynchronously and
released through a reset synchronizer in its domain. test_mode bypasses
the synchronizers. The handshake state of every crossing (pointers,
toggles and their synchronizers) is cleared on both sides while either
domain is in reset. Each side is cleared by a crossing_reset cell in its
own domain. The cell clears at once on the local reset and takes the far
reset through two flops, assertion and release alike, so a running domain
sees its side of a crossing clear on its own clock edge and never
asynchronously. Registers, counts, interrupt sources and the AXI port
stay on axi_rst_n alone, and the panel timing is sent again when the
pix_clk domain leaves reset.

Because a far side clears up to three of its own clock edges after the
assertion, each reset must last four periods of the slowest clock that it
reaches, with pix_clk at 25 MHz. That gives 160 ns for core_rst_n,
axi_rst_n and pix_rst_n and 70 ns for rx_rst_n and tx_rst_n. What each
reset alone does is given in *repeater_core ports and registers*,
section 8.

6. Ports and budgets
====================

The port groups, their edges and their budgets are listed below.

===============  =====  ============================================  ============  ==================================
Interface        Edge   Ports                                         Clock         Budget
===============  =====  ============================================  ============  ==================================
Link RX          west   link_rx_data[63:0], link_rx_flags[3:0]        rx_word_clk   input 6.5 ns max, 0.6 ns min
Link TX          west   link_tx_data[63:0], link_tx_flags[3:0]        tx_word_clk   output 6.5 ns max, hold 0.5 ns
Panel            east   panel_rgb[23:0], panel_hs, panel_vs,          pix_clk       output 4.5 ns max
                        panel_de
Registers        south  s_axi_* (12-bit address, 32-bit data), irq    axi_clk       input and output 7.0 ns
Core clocks      south  core_clk, axi_clk, core_rst_n, axi_rst_n                    asynchronous resets
Link clocks      west   rx_word_clk, tx_word_clk, rx_rst_n, tx_rst_n                asynchronous resets
Panel clock      east   pix_clk, pix_rst_n                                          asynchronous reset
Test             north  scan_en, test_mode, scan_in[11:0],            all, shift
                        scan_out[11:0]
===============  =====  ============================================  ============  ==================================

The constraints drive every input, clocks included, from a
sg13g2_buf_4 and load the outputs as listed below.

=================================  ==========
Outputs                            Load
=================================  ==========
link_tx_data, link_tx_flags        20 fF
panel_rgb, panel_hs, panel_vs,     20 fF
panel_de
s_axi outputs, irq                 10 fF
scan_out                           10 fF
=================================  ==========

7. Timing budgets
=================

The budgets below hold at the slow corner (1.08 V, 125 C). Each subtracts
the external delay and the setup uncertainty (3% of the period) from the
period.

===============================  =============================================  =========
Path                             Derivation                                     Budget
===============================  =============================================  =========
link input pin to first flop     10.0 - 6.5 - 0.30                              3.2 ns
last flop to link output pin     10.0 - 6.5 - 0.30                              3.2 ns
last flop to panel pin           10.0 - 4.5 - 0.30                              5.2 ns
AXI pin to flop, flop to pin     17.39 - 7.0 - 0.52                             9.87 ns
core_clk register to register    (8.695 - 0.261 - 0.37 - 0.03) / 1.05           7.65 ns
===============================  =============================================  =========

The link input flops sit within 150 um of their pins, and after the link
output flops only the port buffer and hold delay cells are allowed. The
0.5 ns output hold needs about one sg13g2_dlygate4sd3_1 (0.66 ns at slow),
inside the 3.2 ns. The register budget takes the scan flop's setup (about
0.37 ns) and 0.03 ns of OCV on the unshared part of the clock tree from the
period, and divides by the 5% late derate. It is the underated logic
between two scan flops, clock-to-output included, and sizes E1, R1 and
the rate-model C3 stage.

The SRAM read paths get their margin from the early macro clocks of
section 8. With the macro clock 1.0 ns ahead of the capture register, the
rate-model C3 stage has 8.695 + 1.0 - 5.52 - 0.37 - 0.261 = 3.54 ns after
the RM access, and the line buffer and rate buffer reads have 2.32 ns and
2.18 ns of routing to their capture registers. These three figures rest on
the SRAM access estimates.

8. Skew schedule
================

Clock arrivals are scheduled to close the SRAM and loop paths. The
schedule file lists each offset group, its target arrival at the slow
corner (late, with the constraints' derates, from the clock port) and the
path that it serves. Each group is driven by its own buffer beside its
pins and taken off the register tree. The groups are listed below.

=============================  ===========  ======  ==================================================
Group                          Clock        Target  Path served
=============================  ===========  ======  ==================================================
u_lb0, u_lb1 A_CLK             core_clk     1.10    LB read into the R1 capture register, input hold
u_lb2 A_CLK                    core_clk     1.35    LB read into the R1 capture register, input hold
u_rb0, u_rb1 B_CLK             core_clk     1.05    RB read into the F1 prefetch window
u_rm0, u_rm1 A_CLK and B_CLK   core_clk     1.40    RM read through the C3 update into C4
u_rb0, u_rb1 A_CLK             rx_word_clk  0.70    input hold of the RB write port
u_fb0, u_fb1 A_CLK             rx_word_clk  0.80    input hold of the FB write port
u_fb0, u_fb1 B_CLK             tx_word_clk  0.60    input hold of the FB read port
=============================  ===========  ======  ==================================================

Each target is no earlier than the earliest tap of its clock tree can
give the group on the placed design, so every group is met by adding delay
alone. On that design the mean core_clk register arrival is 2.49 ns at the
slow corner (placement parasitics), so the core_clk macro pins lead the
registers by 1.1 to 1.4 ns, at least the 1.0 ns that the read paths of
section 7 assume. axi_clk's mean register arrival is held within 0.15 ns
of core_clk's, so that the synchronous 2:1 paths need no hold buffers.
Register groups at the ends of the E1 and R1 loops may be scheduled late,
within the insertion limit, where the path into the loop is longer than
the path out. The present schedule has none.

The core_clk insertion delay stays within 2.7 ns, scheduled offsets
included, and skew within 0.6 ns per domain outside the scheduled groups.
The register trees are built first, without the scheduled sinks. A clock
gate whose registers span more than 500 um (width plus height), or lie on
both sides of a macro, first gets a copy for each further part of them,
placed among that part, so that every part has a short tree of its own.
Clusters hold at most eight sinks, because the kit's fanout limit of 8
binds clock nets too, the gates are clustered eight within 300 um, and
trunk repeaters stand 400 um apart. A sg13g2_buf_16 drives
400 um of clock wire in about 0.13 ns, the delay that every repeater costs
at a 100 um spacing, and the wider spacing took the core_clk insertion
delay on the placed design from 3.93 to 2.77 ns. Each clock port then
drives one sg13g2_buf_16 at its pin. Each group hangs on the tree net that
reaches its buffer earliest, and the design is legalized. The line buffer
and rate model groups are fed from their taps through sg13g2_buf_16
repeaters at most 300 um apart, because a repeated wire times the same on
the router's layers as on the tree estimate, where one long wire differed
by up to 0.3 ns once routed.

Registers that a macro separates from their tree buffer move to a copy of
that buffer among them, fed through the mouth of their channel by
sg13g2_buf_16 repeaters at most 300 um apart along a path that crosses no
macro, since Metal5 crosses the macros only east to west and Metal4 is
blocked over them. Each copy hangs on its buffer's input net or one of
the two nets above it, whichever brings the copy's output nearest the
buffer's own, so that the repeaters do not make its registers late.
Copies whose loads share one channel share one feed,
tapped from the tree net whose estimated arrival at the mouth matches the
copied buffers' own input arrival, so that the channel's registers keep
their place in the tree's arrival spread. After global routing, branches
of core_clk, rx_word_clk and pix_clk whose registers all arrive more than
0.45 ns before the clock's latest register get delay cells at their
input; branches that feed a scheduled group are left to the schedule.

axi_clk is balanced against core_clk only after the groups hang and are
legalized, because those steps move the mean register arrivals by about
0.3 ns. Buffers are added at the root of the earlier tree while they
narrow the larger of the slow and fast gaps. The groups' delay cells come
after the balance, since a buffer at a root delays every group below it.
They are placed at each group's tap until the next one would pass the
target, and timing repair follows. Hold is repaired at the slow and fast
corners after the schedule is met, within 8% of standard-cell area, and
reported by clock domain. Routed arrivals are held to the schedule within
150 ps at the slow corner and reported at the fast corner.

9. Floorplan
============

9.1 Outline
-----------

Utilization is (standard-cell area + macro area) / core area, as
OpenROAD's floorplan counts it, on the synthesized netlist before scan and
repair. The macro areas from their LEF sizes are the following.

===========  ===================  =====  =============
Macro        Size (um)            Count  Area (mm2)
===========  ===================  =====  =============
1P 512x64    784.48 x 191.34      3      0.450
2P 512x32    685.49 x 219.77      2      0.301
2P 256x32    702.83 x 136.97      4      0.385
Total                             9      1.137
===========  ===================  =====  =============

The plan counted 0.60 mm2 of cells, which gave a core of (0.60 + 1.137) /
0.54 = 3.22 mm2, 2,197 x 1,464 um at 3:2. The first full synthesis at
NUM_STREAMS 4 gives 1.283 mm2 of cells after buffer removal, so the core
is (1.283 + 1.137) / 0.54 = 4.48 mm2. At 3:2, rounded up to whole sites
(0.48 um) and rows (3.78 um), that is 2,592.96 x 1,731.24 um at 53.9%.
The die adds 21 sites (10.08 um) east and west and three rows (11.34 um)
north and south. The floorplan script derives the outline from each synthesis
in this way.

The RTL was first frozen at commit 2e63289, the RTL of the routed runs
pass3 and pass6 (104,443 logic cells at NUM_STREAMS 4; core 2,665.44 x
1,780.38 um, die 2,685.60 x 1,803.06 um). Their setup reports put the
core_clk miss in the decoder's QP loop (-3.788 ns routed in pass3), and the
rate control above, which runs one group ahead, was made for it. The RTL
of commit a83347c, which made that change, gave 106,298 logic cells and a
core of 2,675.52 x 1,784.16 um (routed runs pass9 and pass11). A later
change of the rate control (commit a57c6a8, range select and QP raise
without serial carry chains) moved the routed miss from the range update
to the buffer model register in run pass10 and was returned.

The repaired RTL (merge b87032b: rate-control scale in 19 bits, cut
pictures, counters and event crossings) synthesizes to 114,921 logic
cells, and at 54% and 3:2 its outline is as follows (run pass13, 53.89%
starting and 69.76% final utilization).

=====  ========================  ==========
Area   Width x height (um)       Area (mm2)
=====  ========================  ==========
Core   2,716.80 x 1,814.40       4.929
Die    2,736.96 x 1,837.08       5.028
=====  ========================  ==========

A later RTL change needs a reason from a timing or sign-off report, a
review finding or a failing test, and the commit that makes it names that
reason.

The macros stand in two columns. From the south, the west column holds
the FB pair (2 x 136.97 + 60 = 334 um), the RB pair (2 x 219.77 + 60 = 500
um) and the RM pair (2 x 136.97 + 80 = 354 um). On the plan's 1,464 um
core the gaps were 20 um at the south edge and 50 um between pairs, and
the column ended at y = 1,308 um. The floorplan script keeps the channels
and scales the gaps with the core height, and the core is never less than
1,332 um high, which leaves 24 um above the RM pair for its 10 um halo and
a band of three rows. The width holds the 150 um west strip, the widest
west macro (702.83 um), the east column (784.48 um) and three 10 um halos,
1,667 um in all, and the centre takes the rest, 926 um at the present
width.

9.2 Regions
-----------

Macros are never rotated, because their supply pins run upright on Metal4
and their signal pins sit on the bottom edge in Metal2. They stand in
facing pairs (lower one MX, upper one R0) around a shared channel that
holds only their interface registers (address, write data, read capture,
bypass). The floorplan script places them from their LEF sizes by query,
with 10 um halos and the east column at the core width less 794.5 um. The
regions of the present 2,592.96 x 1,731.24 um core are listed below, in
core coordinates with x east and y north.

=============  ================  ================  ==========================================================
Region         x (um)            y (um)            Contents
=============  ================  ================  ==========================================================
West strip     0 to 150          full height       link I/O flops, framing, CRC, TX output
FB pair        150 to 853        24 to 357         FB0 (MX), 60 um channel, FB1 (R0)
RB pair        150 to 835        416 to 915        RB0 (MX), 60 um channel, RB1 (R0)
RM pair        150 to 853        974 to 1328       RM0 (MX), 80 um channel, RM1 (R0)
North-west     150 to 863        1328 to 1731      rate-model arbiter, stream timers and flags
Centre         863 to 1789       full height       decoder front end, entropy decoding, rate control, ICH,
                                                   axi_regs at the south
LB0 and LB1    1799 to 2583      24 to 576         LB0 (MX), 170 um channel with Y and Co reconstruction,
                                                   LB1 (R0)
LB2            1799 to 2583      635 to 976        LB2 (MX), 150 um band above it with Cg reconstruction
North-east     1789 to 2593      976 to 1731       colour conversion, pixel FIFO, timing generator
=============  ================  ================  ==========================================================

Placed standard-cell density stays under 65% in every region after scan
and the clock tree. The RM channel (80 x 703 um, 56,000 um2) holds about
180 interface flops, some 11,000 um2 of scan flops, which leaves room for
their muxes and the clock tree. The north-west region (713 x 403 um,
0.29 mm2) holds the rest of the rate-model engine (about 0.09 mm2).

9.3 Pins and routing
--------------------

The link pins sit on the west edge, TX at y = 60 to 400 um beside the FB
channel and RX at y = 420 to 760 um beside the RB channel, 68 pins in 340
um each. The panel pins sit on the east edge at y = 1,050 to 1,400 um. The
AXI pins, core_clk and axi_clk sit on the south edge at x = 900 to 1,400
um, below axi_regs, and the test pins on the north edge at x = 900 to
1,400 um. Each clock and its reset sit with their interface (tx_word_clk
and tx_rst_n with link TX, rx_word_clk and rx_rst_n with link RX, pix_clk
and pix_rst_n with the panel, the rest on the south edge). Pins are on
Metal3 on the east and west edges and on Metal2 on the north and south
edges, and the edge positions scale with the final core. Signals route on
Metal2 to Metal5, and Metal1 holds only the cells and the rails. Metal5
runs horizontally, so signals cross the macros
only east to west, and the 50 um gaps between pairs carry east-west
routes. North-south routes pass through the centre and the west strip.

10. Power grid
==============

The grid has Metal1 rails (0.44 um) along the standard-cell rows and
vertical TopMetal1 straps 5.0 um wide, one of each net every 75.6 um (20
rows), which carry the block's VDD and VSS pins. The rails reach the
straps through via stacks. Metal5 runs parallel to the rails and could not
join them, so it carries straps only over the SRAMs, 1.6 um wide at a
12.6 um pitch, from the macros' VDD!, VDDARRAY! and VSS! pins on Metal4
up to TopMetal1. Elsewhere Metal5 is left to signals. TopMetal2 is left to
the chip.

A rail segment is fed from both ends, and its worst point lies 37.8 um
from a strap of its net. At 0.135 ohm per square the 0.44 um rail has
0.31 ohm/um, so a uniform load of j per um drops j x 0.31 x 75.6^2 / 8 =
220 j ohm um there. A 10 mV drop would take 45 uA per um of rail, which
with one rail every 3.78 um is 12 A/mm2 of cells, far above any current
this block draws (100 mW at 1.2 V over 0.6 mm2 is 0.14 A/mm2). The rails
are therefore not the limit, and the measured drop comes from the straps
and the chip's connection to them. The static drop
allowed on each rail is 3% of the supply from the pads to the cells. The
drops of the chip grid and the block add, so the block is held to 1.5%,
measured from its TopMetal1 pins at the workload's power, and the chip grid
has the other 1.5%.

11. Protocol models
===================

The forwarding rules and the rate-model pipeline were checked with two
Murphi models before their RTL was written, and the models were brought in
line with the RTL as built. make model builds them with rumur, compiles
them with -O2 -mcx16 and runs each for at most 300 s. Three runs must end
without an error, and four fault switches, each restoring a rule that was
rejected, must each fail with a stated error. The runs are listed below
(four threads for the clean runs, one for the faults).

============================  ======================================================  ==========  ===========
Run                           Size                                                    States      Time
============================  ======================================================  ==========  ===========
forwarding                    2 downstream streams and the own stream, 3 slots a      5,094,780   98 to 120 s
                              frame, 2 buffered frames, 3 rate buffer words, 2
                              words a stream in flight, 2 table generations a bank
forwarding, 3 frames          as above with 3 buffered frames and no own words        3,982,755   78 to 90 s
rate_model_pipeline           2 entries, BUFFER_WORDS 2, pending up to 3, at most     1,616,640   167 to 177 s
                              2 events in a cycle and 1 a cycle on average, a
                              software read of entry 0
fault runs                    SERVE_FAILED_FRAMES, REWRITE_ON_RX_VERSION,             10,447 to   0 to 40 s
                              SERVE_AT_FULL_BUFFER, WRITE_AT_C5                       3,269,460
============================  ======================================================  ==========  ===========

11.1 Findings
-------------

Each finding below is repeated on the RTL by a bench run.

- Writing the rate models at the end of C5 (WRITE_AT_C5) fails with
  "undefined RM read data used". In the shortest trace entry 0 gets
  arrivals in cycles 1 and 4 and entry 1 in cycles 2 and 3, and the read of
  entry 0 meets its own write on one edge with no bypass behind it. With
  the write at the end of C4, events on one entry one cycle apart take the
  C4 result, two cycles apart the C5 register, and three or more read the
  macro.
- A failed frame must go out with no words and produce no events
  (SERVE_FAILED_FRAMES). Forwarding its words under an inverted CRC, with
  events, makes the rate model count words that the next display drops.
- A bank stays in use while forward_tx holds any frame sorted with it,
  including a frame already sent that still holds leftover words
  (REWRITE_ON_RX_VERSION). Software that waits only for the table version in
  STATUS can otherwise rewrite a bank under a held word, which is then
  sorted with the new table.
- Without the backlog rule the frame buffer can stall for good
  (SERVE_AT_FULL_BUFFER fails with a deadlock). A stream with fewer
  outgoing than incoming slots, followed by a bank that gives it none,
  leaves a word in the oldest frame, and the buffer can then neither free
  nor store a frame. The frame that fills the buffer goes out failed and
  drops the held words, which are always the oldest of their stream.
- A corrupted frame can mark more own words than the source sent, because
  a flipped TV or DV bit changes the sorting. Its own words never reach the
  decoder, but they can fill the rate buffer, so rate_buffer_overflow can
  rise for a frame that then fails its CRC.

11.2 Rules settled by the models
--------------------------------

A frame is sorted throughout with the bank of its received TV, own words
and buffered slots alike. A single flipped bit always fails the CRC, so
such a frame is rewound, forwarded with no words and the received TV, and
produces no events, while STATUS keeps the TV of the last good frame. A
frame cut by an FS is a bad frame whose later slots are empty. Words of a
good frame that find no outgoing slot are carried into later outgoing
frames, and they leave only in a good frame, in order and once, or are
dropped at a failed frame. A loss is therefore always followed at once by
a failed frame at the next display.

In a chain, software writes the new bank in every display, starting from
the one nearest the source, and switches the source's TV only after the
writes are applied, because each display's interlock covers only the
frames that it holds. In the rate models, fullness floors at 0 in the order
in which events leave the arbiter, so a drain tick that loses to an
arrival is applied after it.

11.3 What the models leave out
------------------------------

The forwarding model leaves out a frame that finds the buffer full (its
source waits instead), overflow of good frames, picture starts and the
resynchronization that follows them, resets and clears, forward_enable,
idle words, the CRC arithmetic, loss of an FS and the depth of the event
FIFO. It models Gray pointers as counts that the far side sees after any
lag, the buffers as queues without ring addressing, and the bank interlock
without its synchronizer delay, which only lengthens it. The run with
three buffered frames also leaves out own words to stay within its time
limit. The pipeline model leaves out columns and the split of a drain at a
chunk end, watermarks, raster timing, restarts at picture starts, the
clear after reset and the 8-bit saturation of the pending count. It
updates the entry in C3 and registers it in C4, where the RTL captures in
C3 and updates in C4, with the same read, write and bypass edges.

12. Figures
===========

The decoder throughput is printed by the testbench's workload run as
FIGURE decoder_mpixel_per_s. Over at least eight consecutive lines of one
slice, it counts the pixels that the decoder writes to the pixel FIFO and
the core_clk cycles in which the decoder was neither starved (rate buffer
below one word when the front end needed one) nor back-pressured (pixel
FIFO almost full). It divides the pixels by those cycles times the bench
period in microseconds. Line and slice starts and coding stalls count
against it, and one group a cycle gives 345.0. PERF_PIXELS and
PERF_CYCLES give the same figure over a whole picture.

The project's own scripts measure utilization, insertion delay, skew
outside the scheduled groups, the routed schedule against the written one,
hold-buffer area per domain, clock slew where the constraints limit it,
TopMetal2 spacing, scan shift through every chain and the four-state reset
simulation.
