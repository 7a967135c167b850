=====================================
repeater_core ports and registers
=====================================

1. Design
=========

repeater_core sits in one display of a daisy chain. It
receives 64-slot link frames on the west edge, decodes its own stream
(VESA DSC 1.2) onto the panel bus on the east edge, and sends the other
streams on to the next display on the west edge after repacking them into
the outgoing slot table. A rate model of every downstream decoder buffer
flags slot allocations that would underflow or overflow it. Software sets
the block up through an AXI4-Lite port on the south edge.

This document gives what is seen at the ports and in the registers, in
enough detail to verify the block from. The block forwards NUM_STREAMS
streams, which is 4 in this build, so a chain holds up to five displays.
Stream numbers are 3 bits wide throughout, and streams from NUM_STREAMS to
7 do not exist.

2. Ports
========

Every port is listed below. Resets are active low and asserted
asynchronously. Ports marked "any" are asynchronous or static.

===================  ====  =====  ===========  =========================================================
Port                 Dir   Width  Clock        Description
===================  ====  =====  ===========  =========================================================
core_clk             in    1                   core clock, 115 MHz
axi_clk              in    1                   register clock, core_clk divided by 2
rx_word_clk          in    1                   link receive word clock, 100 MHz
tx_word_clk          in    1                   link transmit word clock, 100 MHz
pix_clk              in    1                   panel pixel clock, 25 to 100 MHz
core_rst_n           in    1      any          reset of the core_clk domain
axi_rst_n            in    1      any          reset of the axi_clk domain
rx_rst_n             in    1      any          reset of the rx_word_clk domain
tx_rst_n             in    1      any          reset of the tx_word_clk domain
pix_rst_n            in    1      any          reset of the pix_clk domain
link_rx_data         in    64     rx_word_clk  received link word, data
link_rx_flags        in    4      rx_word_clk  received link word, flags
link_tx_data         out   64     tx_word_clk  transmitted link word, data
link_tx_flags        out   4      tx_word_clk  transmitted link word, flags
panel_rgb            out   24     pix_clk      pixel, R in [23:16], G in [15:8], B in [7:0]
panel_hs             out   1      pix_clk      horizontal sync, polarity from PANEL_POLARITY
panel_vs             out   1      pix_clk      vertical sync, polarity from PANEL_POLARITY
panel_de             out   1      pix_clk      data enable, active high
s_axi_awaddr         in    12     axi_clk      write address, byte address
s_axi_awvalid        in    1      axi_clk      write address valid
s_axi_awready        out   1      axi_clk      write address ready
s_axi_wdata          in    32     axi_clk      write data
s_axi_wstrb          in    4      axi_clk      write byte strobes
s_axi_wvalid         in    1      axi_clk      write data valid
s_axi_wready         out   1      axi_clk      write data ready
s_axi_bresp          out   2      axi_clk      write response, OKAY, or SLVERR for a refused table write
s_axi_bvalid         out   1      axi_clk      write response valid
s_axi_bready         in    1      axi_clk      write response ready
s_axi_araddr         in    12     axi_clk      read address, byte address
s_axi_arvalid        in    1      axi_clk      read address valid
s_axi_arready        out   1      axi_clk      read address ready
s_axi_rdata          out   32     axi_clk      read data
s_axi_rresp          out   2      axi_clk      read response, always OKAY
s_axi_rvalid         out   1      axi_clk      read data valid
s_axi_rready         in    1      axi_clk      read data ready
irq                  out   1      axi_clk      interrupt, active high
scan_en              in    1      any          scan shift enable, 0 in functional mode
test_mode            in    1      any          test mode, 0 in functional mode
scan_in              in    12     per chain    scan chain inputs
scan_out             out   12     per chain    scan chain outputs
===================  ====  =====  ===========  =========================================================

In functional mode scan_en and test_mode are held at 0. Section 10
describes the scan ports.

3. Link
=======

3.1 Words and frames
--------------------

A link word has 68 bits, four flags and 64 data bits, and one word is
carried in each word clock cycle. A frame is 65 consecutive words, slots 0
to 63 followed by the CRC word. The CRC word carries the CRC in
data[15:0], with data[63:16] and the flags at 0. Words between frames are
idle words, which are all zero. Idle words absorb the frequency offset
between the receive and transmit word clocks, and a source may send any
number of them, none included.

The four flags are listed below.

=====  ====  ==================  ==============================================================
Bit    Name  Meaning             Rule
=====  ====  ==================  ==============================================================
0      FS    frame start         set on slot 0 and on no other word
1      DV    data valid          the slot carries a word of the stream that the table gives it
2      PS    picture start       the word is the first of a picture, only together with DV
3      TV    table version       on slot 0, selects the table bank for the whole frame
=====  ====  ==================  ==============================================================

The receiver ignores PS on a slot without DV and TV on any slot but slot
0. A slot without DV is forwarded with data 0 but is covered by the CRC
with the data it was received with.

3.2 CRC-16
----------

Each frame is closed by a CCITT CRC-16 (CRC-16/CCITT-FALSE), with the
parameters below.

=================  ==================================
Parameter          Value
=================  ==================================
Polynomial         x^16 + x^12 + x^5 + 1 (0x1021)
Initial value      0xFFFF
Reflection         none, in or out
Final XOR          none
Check value        0x29B1 over ASCII "123456789"
=================  ==================================

The CRC runs over the 64 slot words of the frame, slot 0 first. Each word
is taken as 68 bits, most significant first, in the order flags[3] to
flags[0] and then data[63] to data[0]. The CRC word itself is not covered.
A frame whose slot 0 carries only FS and whose other 63 slots are all zero
has the CRC 0x16E1, and the same frame with TV also set on slot 0 has the
CRC 0x08BC.

3.3 Slot tables
---------------

Two slot tables of 64 entries map slots to streams. The incoming table
sorts received slots and the outgoing table fills transmitted slots. Each
table has two banks, and a frame is sorted or filled with the bank that
the TV flag on its slot 0 selects. The entry codes are the following.

============  ========================================================
Code          Meaning
============  ========================================================
0 to 3        downstream stream 0 to 3
4 to 7        unused in this build (codes of NUM_STREAMS and up)
4'b1000       own stream, in the incoming table only
4'b1111       unused, the reset value
other         unused
============  ========================================================

The receiver and the transmitter read both tables straight from the
register file. A table switch needs no control word. Software writes the
bank that is not in use, and the source then changes TV. Every display in
the chain changes tables on the same frame, because TV travels with the
frame. The active version in STATUS is the TV of the last frame received
with a good CRC.

Bank b is in use while the receiver is taking in a frame sorted with bank
b, or while the transmitter holds or sends such a frame. Each side reports
this through a two-flop synchronizer. A write to the bank of an arriving
frame is refused from the 4th axi_clk edge after the frame's slot 0 was
sampled at the port at the earliest, and from the 6th at the latest. A
write taken before then can change the sorting of the rest of that frame,
which the TV bank scheme avoids, because software writes only the bank
that the source does not select. The bank stays in use for 4 axi_clk
cycles after the report falls, about 5 cycles after the far side is done
with it. While CONTROL.decoder_enable or CONTROL.forward_enable is set, a
write to a table word of a bank in use is refused with SLVERR and changes
nothing, and software repeats it until it is accepted.

With both enables clear every table write is taken. The picture that the
decoder has begun and the outgoing frame that has started still run on
with the tables as they stand, because decoder_enable is sampled when the
decoder begins a picture (section 4) and forward_enable when an outgoing
frame starts (section 3.5). After clearing the enables, software waits
1 us for that frame, and until the source has sent the rest of that
picture (at most one picture period), before it writes a bank that they
use. An earlier write can change how the rest of the frame is filled,
which is then sent under a good CRC, or how the rest of the picture is
sorted. Later pictures and frames are discarded. Software therefore sets
up the tables with both enables clear, then sets them, and changes tables
in service only through the TV bank scheme. Between frames, and on an idle
link, no bank is in use. In a chain, software writes the new bank in every
display, starting from the one nearest the source, and changes the
source's TV only after every write has been accepted, because each
display's interlock covers only the frames that it holds.

3.4 Reception
-------------

A frame starts at a word with FS. The receiver counts 64 slots and takes
the 65th word as the CRC word. Words outside a frame that do not carry FS
are ignored. An FS on any later word of a frame, the CRC word included, is
a framing error. The partial frame then ends as failed, and a new frame
starts at that word.

Each received frame leads to one of three outcomes, listed below.

==============  =========================================================================
Outcome         Effect
==============  =========================================================================
good CRC        own words kept for the decoder, frame buffered for forwarding,
                FRAME_COUNT incremented, STATUS version and lock updated
CRC failure     own words dropped, frame forwarded as failed (section 3.5), crc_error
                set, CRC_ERROR_COUNT incremented, lock cleared
framing error   own words of the partial frame dropped, partial frame forwarded as
                failed, framing_error set, CRC_ERROR_COUNT incremented, lock cleared
==============  =========================================================================

Own-stream words enter the rate buffer (512 words) in slot order, and the
decoder sees them only after their frame has been checked good. A word
finds no room when the buffer holds 512 words, or when it starts a picture
and four picture starts are already buffered. The starts counted are those
whose word the decoder has not yet read, so the start of the picture being
decoded is not among them. Such a word is dropped and sets
rate_buffer_overflow at once. A corrupted frame can mark more own slots
than the source sent, so rate_buffer_overflow can also be set by a frame
that then fails its CRC. After a failed frame, an overflow or a reset of
the rx_word_clk or core_clk domain, own words are dropped up to the next
picture start. A frame that starts while the frame buffer already holds
four frames is not forwarded, and the next frame that is buffered is
forwarded as failed, so that the displays downstream resynchronize.

The span of a picture runs from the frame that carries its start word to
the frame that carries the next picture's start word, both included. A
picture whose span holds only good frames, and which loses no word to an
overflow or a reset, is decoded whole and counted in PICTURE_COUNT, even
when a later frame fails while the picture is still being decoded. A failed frame that carries none of the own words of the
picture in progress, because it follows the next picture's start word,
therefore leaves that picture whole. A picture with a failed frame in its
span is damaged. Once the next picture start that is kept has been
received, the words of the damaged picture that the decoder has not yet
read are dropped. The decoder writes every group of the picture before the
first group whose mux words, fetched by the substreams ahead of its parse,
do not lie wholly in the words that reached the decoder. Up to three of
these groups can wait in the decoder's stages until the next kept picture
start reaches the decoder, so the raster can run out of groups before
them (section 5.2). The rest of the picture is sent as black, and the picture
is abandoned with decoder_error (section 4) unless the decoder had already
read every word that it needs. A damaged or cut picture of which no group
is decoded is not shown, and the next picture takes its frame on the
panel.

3.5 Forwarding
--------------

The transmitter builds exactly one outgoing frame from each buffered frame,
in the order received, and starts it only when that whole frame has been
received and its CRC checked. Until then it sends idle words, and when
more frames are ready it sends them back to back. The outgoing frame
carries FS on slot 0, the TV of the frame that it is built from, and a
regenerated CRC.

A frame is forwarded as failed when it failed its CRC or ended in a
framing error, and also when it is the first frame buffered after a
dropped frame, after rx_rst_n or tx_rst_n, or after forwarding was
enabled again. A failed frame is sent with FS and TV on slot 0, DV at 0
and data 0 on every slot, and an inverted CRC, so that the next display
drops it. Words of its streams, and words still waiting from earlier
frames, are dropped.

Outgoing slot k carries the next unread word of stream s, where s is entry
k of the outgoing table bank that TV selects. Each stream's words are sent
in the order they were received, with DV set and PS copied. Words are
classified with the incoming table bank of the frame that they arrived in.
A word is never sent before the frame that it arrived in is checked.
Software must give every stream at least as many outgoing slots per frame
as incoming ones. Where a stream has fewer, its words wait for later
outgoing frames, and an outgoing frame that would start while a word of
the frame three frames older is still unsent is sent as failed, which
drops the waiting words. This is decided 5 tx_word_clk cycles before the
frame's slot 0 is sent, so a word that leaves in slot 63 of the frame just
before it, sent back to back, still counts as unsent. A slot that is
unused, or whose stream has no word ready, is sent with DV at 0 and
data 0. Own-stream words are never forwarded.

Each downstream word sent produces one slot-arrival event {stream, PS}
for the rate models. A failed frame carries no words and so produces no
events.

CONTROL.forward_enable is sampled at the start of each outgoing frame.
When it is 0 that frame is not sent, and the link carries idle words for
its length, so buffered frames are discarded at the rate that they
arrive. The first frame after forwarding is enabled again is sent as
failed.

4. Own stream and decoder
=========================

Each picture of the own stream is the DSC 1.2 bitstream of that picture,
packed most significant bit first from the word flagged PS. The first byte
of the picture is data[63:56] of that word. A picture holds pic_height /
slice_height slices in order, and each slice takes exactly chunk_size x
slice_height bytes, its multiplexed words (48 bits each) followed by zero
bytes up to that size. The substreams restart at every slice. The
decoder never parses the padding. At each slice start it has up to 511
whole words of it dropped with one request, and any further padding costs
one core_clk cycle a word. After the picture's last byte the decoder
discards words up to the next picture start, so the last word may be
padded with any value.

The decoder supports the PPS values below. A picture start with any other
value sets decoder_error, and that picture is skipped.

========================  ===============================================
PPS field                 Supported value
========================  ===============================================
dsc_version               1.2
bits_per_component        8
bits_per_pixel            8.0 (128 in sixteenths)
convert_rgb               1
block_pred_enable         0
native_420, native_422    0
simple_422, vbr_enable    0
line_buf_depth            8 or more
pic_width                 48 to 1920
slice_width, chunk_size   equal to pic_width
pic_height, slice_height  not 0
QP fields                 flatness and range QP limits at most 15
========================  ===============================================

The decoder begins a picture once every group of the picture before has
been written to the pixel FIFO and it has read the new picture's start
word. It copies PPS and samples CONTROL.decoder_enable at that point and
not when the start word arrives, which can be several pictures earlier
when pictures are buffered. A write to PPS or decoder_enable therefore
applies from the first picture that the decoder begins after the write.
The decoder produces one group of three pixels per core_clk cycle
(345 Mpixel/s). The rate buffer delivers 64 bits a cycle, so a run of
groups coded with more than 64 bits each stalls the decoder. The decoder
sets picture_done and increments PICTURE_COUNT when it has written the
last group of a picture. The last group of each line carries the pixels
left in the line, one to three, and its spare pixel places are ignored.

A picture start that arrives while a picture is being decoded waits. If
the decoder then needs a word of the current picture and only that picture
start is left, the current picture is abandoned, decoder_error is set, and
the new picture is decoded.

When decoder_enable is 0 as the decoder begins a picture, the picture
start is dropped without an error and the decoder discards that picture's
words.

5. Panel output
===============

5.1 Raster
----------

The timing generator sends lines of H_ACTIVE + H_FRONT + H_SYNC + H_BACK
pixel clocks. Each line begins with its active window (DE high on active
lines), followed by the front porch, the sync pulse (HS asserted) and the
back porch. A frame has V_ACTIVE active lines, then V_FRONT, V_SYNC and
V_BACK blank lines. VS is asserted from the HS leading edge of the first
sync line to the HS leading edge of the first back porch line. A field of
0 acts as 1.

The raster is locked to the stream. At the end of the last back porch
line the generator checks that the head of the pixel FIFO holds the first
group of a picture and that the FIFO holds at least 12 groups, or every
group of a picture that has fewer. While it does not, another back porch
line is sent, so vertical blanking grows in whole lines. HS runs on
throughout.

Each active line takes H_ACTIVE pixels from the FIFO, three per group,
pixel 0 first. A picture width that is not a multiple of three leaves the
last group of each line with unused pixels, which are discarded. H_ACTIVE
and V_ACTIVE must equal the picture width and height.

5.2 Underrun and damaged pictures
---------------------------------

A pixel clock with DE high and the FIFO empty sends black (panel_rgb 0),
increments UNDERRUN_COUNT and sets pixel_underrun. The raster does not
wait, so the rest of the picture is shown shifted by the black pixels. The
group at the head of the FIFO is still taken at the end of each active
line, so the shifted picture can show the spare places of its line ends
(copies of the line's last pixel), and the rest of a group that a line end
cuts is dropped. A group that starts a picture is never read inside the
active lines of another picture. When one reaches the head of the FIFO
early, the rest of the current picture is sent as black and counted as
underrun. A picture cut short by a CRC failure, an overflow or a reset
therefore never takes groups from the next picture, and the first picture
whose picture start arrives after the damage is shown whole. In vertical
blanking, groups at the head of the FIFO that do not start a picture are
discarded.

5.3 Enable and timing changes
-----------------------------

The generator starts at the first line of the vertical front porch once
CONTROL.panel_enable is set and panel timing has been received since the
last pix_rst_n. When panel_enable is cleared, the generator stops at the
next start of the vertical front porch. A stopped generator drives DE low,
panel_rgb 0 and HS and VS at their inactive levels, and it discards every
group that reaches the FIFO.

New panel timing reaches the pix_clk domain by an apply (section 6.4). It
is loaded into the running raster at the next start of the vertical front
porch, or at once when the generator is stopped.

6. Registers
============

6.1 Register port
-----------------

The register port is an AXI4-Lite slave with a 12-bit byte address and
32-bit data. It handles one write and one read at a time, and the two run
independently. The rules below are those that a testbench needs.

- AWREADY and WREADY are raised together for one cycle, the cycle after
  AWVALID and WVALID are both seen high with no write response
  outstanding. The write takes effect at the edge that completes the
  handshake, and BVALID rises in the next cycle.
- ARREADY is raised for one cycle, the cycle after ARVALID is seen high
  with no read response outstanding. The register is sampled at the edge
  that completes the handshake, and RVALID rises in the next cycle.
- WSTRB is honoured. Byte lanes without a strobe keep their value, and a
  write-one-to-clear or write-one-to-set bit acts only in a strobed lane.
- Every response is OKAY except a refused table write (section 3.3),
  which gets SLVERR. A read of an unmapped or reserved address returns 0,
  and a write to it, or to a read-only register, is ignored.
- A write to a panel timing register is held off, with AWREADY and WREADY
  low, while its apply is outstanding (section 6.4). No other access is
  ever held off.

Counts and status that come from the rx_word_clk, tx_word_clk and pix_clk
domains cross by handshake. A read returns every event that occurred at
least 1 us before its address handshake, except one that a reset of its
own domain has lost (section 8.1).

6.2 Register map
----------------

The registers are listed below. Fields not listed read 0.

=============  ================  =======  ===========  ===============================================
Address        Name              Access   Reset        Fields
=============  ================  =======  ===========  ===============================================
0x000          ID                RO       0x52430140   [31:16] 0x5243, [15:8] version 0x01, [7:4] NUM_STREAMS
0x004          CONTROL           RW       0x0          [0] decoder_enable, [1] panel_enable, [2] forward_enable, [3] rate_model_enable
0x008          STATUS            RO       0x0          [0] active table version, [1] rx frame locked, [4] pix apply pending, [5] rate model clear busy
0x00C          IRQ_STATUS        W1C      0x0          interrupt sources, table below
0x010          IRQ_ENABLE        RW       0x0          one enable per IRQ_STATUS bit
0x014          APPLY             W1S/RO   0x0          [2] panel timing, reads as pending
0x020          FRAME_COUNT       RO       0x0          frames received with a good CRC, wraps
0x024          CRC_ERROR_COUNT   RO       0x0          frames with a CRC failure or framing error, saturates
0x028          UNDERRUN_COUNT    RO       0x0          pixel clocks with DE high and the pixel FIFO empty, saturates
0x02C          PICTURE_COUNT     RO       0x0          pictures completely decoded, wraps
0x030          PERF_PIXELS       RO       0x0          pixels written to the pixel FIFO in the last completed picture
0x034          PERF_CYCLES       RO       0x0          working cycles of that picture (section 6.3)
0x038          RM_FLAGS          W1C      0x0          [3:0] underflow per stream, [11:8] overflow per stream
0x040          RM_READ_ADDR      RW       0x0          [7:0] entry address {stream[2:0], column[4:0]}
0x044          RM_READ_LOW       RO       0x0          entry bits [31:0]
0x048          RM_READ_HIGH      RO       0x0          entry bits [63:32]
0x04C          RM_READ_STATUS    RO       0x0          [0] read done
0x080          PANEL_H_ACTIVE    RW       0x0          [11:0] pixels per line
0x084          PANEL_H_FRONT     RW       0x0          [11:0] pixel clocks
0x088          PANEL_H_SYNC      RW       0x0          [11:0] pixel clocks
0x08C          PANEL_H_BACK      RW       0x0          [11:0] pixel clocks
0x090          PANEL_V_ACTIVE    RW       0x0          [11:0] lines
0x094          PANEL_V_FRONT     RW       0x0          [11:0] lines
0x098          PANEL_V_SYNC      RW       0x0          [11:0] lines
0x09C          PANEL_V_BACK      RW       0x0          [11:0] lines
0x0A0          PANEL_POLARITY    RW       0x0          [0] HS active high, [1] VS active high
0x100-0x17C    PPS               RW       0x0          word n holds PPS bytes 4n to 4n+3, byte 4n in [31:24]
0x200-0x27C    RM_STREAM         RW       0x0          eight words per stream at 0x200 + 0x20 x s, table below
0x400-0x43C    IN_TABLE          RW       0xFFFFFFFF   bank b word w at 0x400 + 0x20 x b + 4 x w
0x440-0x47C    OUT_TABLE         RW       0xFFFFFFFF   bank b word w at 0x440 + 0x20 x b + 4 x w
=============  ================  =======  ===========  ===============================================

Table word w of a bank holds entries 8w to 8w+7, entry 8w+j in bits
[4j+3:4j]. The tables take their reset value only when axi_rst_n is
asserted together with rx_rst_n or tx_rst_n, so that axi_rst_n alone
does not stop reception and forwarding.

The interrupt sources in IRQ_STATUS are given below. Each bit is set by its
event and cleared by writing 1. An event in the same cycle as the clear
leaves the bit set. irq is the OR of IRQ_STATUS and IRQ_ENABLE bit by bit,
registered, so it follows a change of either register by one axi_clk
cycle.

===  =====================  ===========  ==================================================
Bit  Name                   Domain       Set by
===  =====================  ===========  ==================================================
0    crc_error              rx_word_clk  a frame that failed its CRC
1    framing_error          rx_word_clk  an FS inside a frame
2    rate_buffer_overflow   rx_word_clk  an own word with no room in the rate buffer
3    pixel_underrun         pix_clk      a pixel clock with DE high and the FIFO empty
4    rm_underflow           core_clk     a drain that found its entry short
5    rm_overflow            core_clk     an arrival that found its entry full
6    picture_done           core_clk     the last group of a picture written
7    decoder_error          core_clk     an unsupported PPS or an abandoned picture
===  =====================  ===========  ==================================================

Each stream's rate-model registers are given below, at offsets from
0x200 + 0x20 x s. Section 7 gives their use.

=======  ===============  =======  ============================================
Offset   Name             Bits     Meaning
=======  ===============  =======  ============================================
0x00     CHUNK_WORDS      [11:0]   words per chunk, one slice line of one column
0x04     COLUMNS          [5:0]    slice columns, 1 to 32
0x08     DRAIN_INTERVAL   [15:0]   core cycles per drained word, 0 for no drain
0x0C     LINE_CYCLES      [19:0]   core cycles per line
0x10     LINES            [11:0]   ACTIVE_LINES, active lines per picture
                          [27:16]  BLANK_LINES, blank lines per picture
0x14     START_DELAY      [19:0]   core cycles from picture start to the first line
0x18     BUFFER_WORDS     [15:0]   size of the downstream decoder rate buffer
0x1C     reserved
=======  ===============  =======  ============================================

6.3 Register details
--------------------

Each CONTROL bit takes effect at its unit's next boundary, so that a write
or axi_rst_n never cuts a picture or frame. The decoder samples
decoder_enable when it begins a picture (section 4), and the raster and
the transmitter act on panel_enable and forward_enable at their next
frame. The exception is rate_model_enable. Clearing it stops every stream
model at once and discards events. Setting it again starts each model at
its stream's next picture start.

STATUS bit 1 is set by a frame with a good CRC and cleared by a CRC
failure, a framing error or rx_rst_n. STATUS bit 4 reads the same as
APPLY bit 2.

PERF_PIXELS and PERF_CYCLES are written together when a picture is
complete. PERF_PIXELS is the number of pixels that the picture wrote to
the pixel FIFO, which is the picture's width times its height. PERF_CYCLES
counts the core cycles from the picture's first group written to its last,
both included, less the cycles in which the decoder was starved (no rate
buffer word when the front end needed one) or back-pressured (pixel FIFO
almost full). The decoder throughput is PERF_PIXELS x 115 / PERF_CYCLES in
Mpixel/s, and one group a cycle gives 345.0.

Every write to RM_READ_ADDR, whatever its strobes, clears
RM_READ_STATUS.done and starts a read of the entry that the register then
holds. A later write replaces a read that is still in progress, and done
is set only for the read of the last address written. When done is set,
RM_READ_LOW and RM_READ_HIGH hold one snapshot of the entry, and they keep
it until the next read completes. A read completes within 64 axi_clk
cycles, or after the clear when the core_clk domain is in reset or
clearing the rate models. After axi_rst_n, done reads 0 until a read has
been started and has completed, and RM_READ_LOW and RM_READ_HIGH read 0
until a read completes (a read in progress at the reset may still
complete). After core_rst_n the engine reads the entry that RM_READ_ADDR holds once the clear has
finished, so RM_READ_LOW and RM_READ_HIGH read 0 until then and that entry
as cleared afterwards (0xFFFF0000 and 0).

6.4 Applying panel timing
-------------------------

The panel timing registers (PANEL_H_ACTIVE to PANEL_POLARITY) are staged
in the register file. Writing 1 to APPLY bit 2 sends them to the pix_clk
domain by a toggle request and acknowledge. The pix_clk domain copies them
at once and loads them into the raster at the next start of the vertical
front porch (section 5.3). Writing 1 while the bit is already set has no
effect.

APPLY bit 2 reads 1 from the write until the pix_clk domain acknowledges.
While it is set, writes to the panel timing registers are held off, and
once accepted they take effect at the following apply.

pix_rst_n withdraws an outstanding request. While the pix_clk domain is in
reset, writes to the panel timing are not held off, and a write to APPLY
waits. When the pix_clk domain leaves reset the timing is sent again
without a write to APPLY, and bit 2 reads 1 from then until it is
acknowledged. The parameters used in the core_clk domain (PPS, RM_STREAM
and CONTROL) are not staged. They are copied at picture starts.

7. Rate models
==============

7.1 Entries
-----------

The rate models hold 256 entries of 64 bits, addressed by {stream[2:0],
column[4:0]}, of which the 128 of streams 0 to 3 are used. Each entry
models the rate buffer of one slice column of one downstream display. The
entry fields are listed below.

=======  ===================  ====================================================
Bits     Field                Meaning
=======  ===================  ====================================================
[15:0]   fullness             modeled buffer content in words
[31:16]  low watermark        least fullness left by a drain, 0xFFFF before the first
[47:32]  high watermark       greatest fullness reached by an arrival
[48]     underflow seen       a drain found the entry short
[49]     overflow seen        an arrival found the entry full
[63:50]  reserved             0
=======  ===================  ====================================================

After core_rst_n the engine writes every entry with fullness 0, low
watermark 0xFFFF, high watermark 0 and both flags clear, one entry a cycle
for 256 cycles, while STATUS bit 5 reads 1. Events that reach the engine
during the clear are discarded. Picture starts do not clear entries.

7.2 Arrivals
------------

Every slot-arrival event from the transmitter updates one entry. An event
with PS copies the stream's RM_STREAM registers into the engine, restarts
the stream's word count and drain timing, and starts the stream's model.
Events of a stream whose model has not started are discarded. When the
model was already running, drains that were pending from the previous
picture are still applied in that picture's columns, up to its line's
count of drains, and those still pending when the new picture's first line
starts are applied from column 0 of that line.

Word n of a picture (n = 0 for the PS word) falls in column
(n / CHUNK_WORDS) mod COLUMNS. An arrival that finds the fullness below
BUFFER_WORDS adds one word and raises the high watermark when the new
fullness exceeds it. An arrival that finds the fullness at or above
BUFFER_WORDS leaves it unchanged and sets overflow seen. A CHUNK_WORDS
value of 0 acts as 4096, and a COLUMNS value of 0 or above 32 acts as 32.

7.3 Drains
----------

Drains model the downstream display's raster, restarted at each picture
start. START_DELAY cycles after the picture start the model runs
ACTIVE_LINES lines of LINE_CYCLES cycles and then BLANK_LINES lines with no
drain, and it repeats this pattern until the next picture start. A value
of 0 in START_DELAY, LINE_CYCLES, ACTIVE_LINES or BLANK_LINES acts as 1. In
an active line the n-th drain (n from 1) falls due in the line's
n x DRAIN_INTERVAL-th cycle, for at most COLUMNS x CHUNK_WORDS drains. The
first CHUNK_WORDS drains of a line are taken from column 0, the next from
column 1, and so on. Drains that fall due after that count in the line are
ignored, and drains still pending when a line starts are applied from
column 0 of the new line.

The model is exact when every drain is applied in the line in which it
falls due. The engine serves a stream within about 70 cycles at full link
load, so LINE_CYCLES must exceed COLUMNS x CHUNK_WORDS x DRAIN_INTERVAL
by at least 128.

A drain that finds the fullness short leaves it at 0 and sets underflow
seen. A drain lowers the low watermark when the new fullness is below it.
Every drain that finds its entry short and every arrival that finds it
full also sets the stream's bit in RM_FLAGS and the matching IRQ_STATUS
bit.

7.4 Arbitration
---------------

The engine accepts one update a cycle and writes it to the entry at the
end of the fourth cycle, counting the cycle of acceptance. Arrivals have
priority, then software reads, then drains. A drain that is not served
waits in a pending count of its stream, which holds up to 255 drains. A
drain update applies all of one stream's pending drains that fall in the
same column, so drains need no more than the cycles that arrivals leave
free. Streams with pending drains are served in turn. Arrivals reach the
engine at no more than 100 x 64 / 65 = 98.5 million a second against 115
million cycles, so at least one cycle in seven is free for reads and
drains.

The fullness after any mix of events is that of the events applied one at
a time in the order that they enter the engine. Only the clamps at 0 and
BUFFER_WORDS, the watermarks and the flags depend on that order. Since
arrivals cross from tx_word_clk, their place in it relative to a drain of
the same entry is known only to within a few core cycles.

8. Resets
=========

8.1 Each reset alone
--------------------

Each domain has its own reset, which clears its domain at once and is
released through a synchronizer in that domain. The handshake state of
every crossing (pointers, toggles and their synchronizers) is cleared on
both sides while either side is in reset, and the far side clears on its
own clock edge. An event that occurs less than 0.35 us before a reset of
its own domain may therefore be lost before it reaches the register file.
Such events are good frames, CRC errors, framing errors and overflows
before rx_rst_n, underruns before pix_rst_n, and picture_done,
decoder_error and the rate-model flags before core_rst_n. Registers,
counts and interrupt sources are cleared only by axi_rst_n. The effect of
each reset alone is given below.

==========  ===============================================================================
Reset       Effect
==========  ===============================================================================
core_rst_n  The decoder, its parameter copies and the rate-model engine are cleared. Rate
            buffer words, pixel FIFO groups and events are lost, and own words and events
            that arrive during the reset are dropped. The raster runs on and sends black
            (counted as underrun) for the rest of the picture. After release the rate
            models are cleared (section 7.1) and the decoder waits for a picture start.
axi_rst_n   Every register but the slot tables takes its reset value, and irq falls. The
            tables keep their contents, so the picture in progress is received and
            decoded whole. CONTROL returns to 0, so the decoder takes no further picture,
            the transmitter stops at its next outgoing frame and the rate models stop at
            once, until software sets CONTROL again. A timing apply that was outstanding
            is withdrawn and may or may not have reached the raster, which keeps the
            timing it holds and runs to the end of the frame.
rx_rst_n    Frame alignment and the rate buffer are cleared, and the frame buffer's
            pointers are cleared on both sides. The transmitter completes
            an outgoing frame in progress with DV at 0 and an inverted CRC, then sends idle
            words, and the first frame buffered after the reset is forwarded as failed.
            The decoder discards words up to the next picture start. It still writes the
            groups of the picture in progress that the words which reached it before the
            reset allow (section 3.4), at most 183 groups after the reset. These are up to
            20 held in its stages and the pixel FIFO, and up to 163 coded in the at most
            489 usable bits of its prefetch window and substream registers, because every
            group takes at least one bit of each substream. The rest of the picture is
            sent as black. A frame cut by the reset is not counted as an error, and no
            event counted before the reset is counted again.
tx_rst_n    The transmitter is cleared and the frame buffer's pointers are cleared on
            both sides, so buffered frames are lost. Frames that arrive during
            the reset are not buffered, but own words are still decoded, and the first
            frame buffered after the reset is forwarded as failed. Pending events are
            lost.
pix_rst_n   The timing generator and its timing are cleared and the pixel FIFO is cleared
            on both sides. The decoder runs on, and groups written during the reset are
            lost. After release the panel timing is sent again, and the raster starts at the
            vertical front porch when panel_enable is set.
==========  ===============================================================================

No port accepts a transfer while the logic behind it is in reset. The
output levels during each reset are the following.

==========  ======================================================================
Reset       Outputs
==========  ======================================================================
core_rst_n  none of its own, the panel sends black during DE
axi_rst_n   AWREADY, WREADY, ARREADY, BVALID, RVALID and irq low
rx_rst_n    none, received words are ignored
tx_rst_n    link_tx_data and link_tx_flags all zero
pix_rst_n   panel_rgb 0, panel_de 0, panel_hs and panel_vs 1
==========  ======================================================================

During pix_rst_n the timing copy has its reset value, in which both syncs
are active low, so HS and VS are held at 1, their inactive level.

8.2 Minimum lengths
-------------------

A reset must stay asserted until every domain that shares a crossing with
it has cleared its side. That side is cleared through two flops clocked in
its own domain. The first flop samples the asserted reset at the first or,
after a metastable sample, the second rising edge, so the side is cleared
at the latest at the third rising edge after assertion. One more period
covers the setup of that edge and the skew between the two domains, so a
reset must be held for four periods of the slowest clock that it reaches.
pix_clk is taken at its lowest rate, 25 MHz.

The minimum lengths are listed below.

==========  ===================================  ==============  ===========
Reset       Domains reached                      Slowest clock   Minimum
==========  ===================================  ==============  ===========
core_rst_n  core, rx, tx, pix                    pix, 40 ns      160 ns
axi_rst_n   axi, rx, tx, pix                     pix, 40 ns      160 ns
rx_rst_n    rx, core, tx, axi                    axi, 17.39 ns   70 ns
tx_rst_n    tx, core, rx, axi                    axi, 17.39 ns   70 ns
pix_rst_n   pix, core, axi                       pix, 40 ns      160 ns
==========  ===================================  ==============  ===========

Resets asserted together need the longest of their lengths, 160 ns for all
five. Every clock must run during a reset.

8.3 After release
-----------------

Each domain leaves reset at its second or third rising edge after the
release, and the far sides of its crossings at their own second or third
edge. The two sides may leave in either order, because both start empty.
The first transfers after release behave as follows.

- An AXI access presented in the first axi_clk cycle after axi_rst_n rises
  completes its address handshake at the third to fifth axi_clk edge
  after the release. With test_mode high the resets bypass the
  synchronizers, and it completes at the second edge.
- A frame start received from the fourth rx_word_clk cycle after rx_rst_n
  rises starts a frame, and own words are dropped up to the next picture
  start.
- After tx_rst_n the transmitter sends idle words until a whole frame has
  been buffered, and sends that frame as failed.
- The rate models are usable 256 core_clk cycles after core_rst_n rises.

9. Concurrent requests
======================

The outcome wherever two requests can meet on one address or resource is
given below.

=================================================  ===============================================================
Requests                                           Outcome
=================================================  ===============================================================
AXI read and write of one register, same cycle     the read returns the value before the write
Event set and W1C of one bit, same cycle           the bit stays set
Panel timing write, its apply pending              held off until the acknowledge, then stored, and sent at the
                                                   following apply
APPLY write while bit 2 is set                     no effect, the values in flight cannot change
Arrival and drain of one entry, same cycle         the arrival is applied first, the drain waits in its pending
                                                   count
Arrival and drain of one entry, next cycle         both applied in that order, the second sees the first through
                                                   the bypass
Updates of one entry 1, 2 or 3 cycles apart        each sees the result of the one before, and none is lost
AXI read of an entry during updates                sees every update that entered the engine before it and none
                                                   after, LOW and HIGH come from one snapshot
RM_READ_ADDR write during a read                   the new read replaces it, done is set for the new address only
Line buffer read and write                         never in one cycle (they alternate), and a word is written only
                                                   after its last read for the line, so reads return the line above
Rate buffer and frame buffer ports                 a word is read only after its write pointer has crossed, and
                                                   written only after the reader has freed it
Rate-model read and write of one entry, one edge   never used, the bypass supplies the entry
Table write to a bank in use                       refused with SLVERR while decoder_enable or forward_enable is set,
                                                   taken otherwise
=================================================  ===============================================================

10. Scan
========

In scan shift mode (scan_en 1, test_mode 1) every clock runs at 25 MHz.
test_mode routes every reset straight from its port, past the
synchronizers. Each chain stays within one clock domain, as listed below.
scan_out is tied low in the RTL and the chains are stitched after
synthesis.

==============  ============
Chains          Clock
==============  ============
0 to 7          core_clk
8               axi_clk
9               rx_word_clk
10              tx_word_clk
11              pix_clk
==============  ============
