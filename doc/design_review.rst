==============================
repeater_core design review
==============================

1. Findings
===========

The plan was reviewed against the requirements by working concrete cases
through it and recomputing its budgets. Every fault found is listed below
with its failing case, its severity, the fix now in the specification and
the test or run that covers it. Rows R1 to R14 come from the review of the
first plan. Rows S1 to S6 come from a second review of the changes made
while the interfaces were fixed. A test that has not yet passed in the
repository follows the word "open".

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The rate models were read at the end of C2 and written at the end of
       C5, bypassed from C4 and C5 only. A second event on one entry three
       cycles later read the macro on the edge of the first one's write and
       got undefined data, and interleaved slot tables make that routine.
     - high
     - Write at the end of C4, bypass from C4 and from a last-written
       register in C5.
     - bench run ratemodel (same-entry events 1 to 4 cycles apart), the
       read-during-write assertion in rate_model, protocol model
       rate_model_pipeline and its fault switch WRITE_AT_C5
   * - R2
     - All four flags were regenerated from frame position and each domain
       switched tables on its own AXI request, so displays changed tables on
       different frames and sorted slots wrongly under a valid CRC.
     - high
     - Table banks selected per frame by TV and carried with each buffered
       frame (see S5).
     - protocol model forwarding, bench run forward (table switch in mid
       traffic with unequal incoming and outgoing slots, every forwarded
       word checked in order for its stream)
   * - R3
     - After rx_rst_n in mid-picture, a CRC failure or a rate buffer
       overflow, nothing marked the next picture start, so every later
       picture decoded from the wrong bit.
     - high
     - PS flag on the link, picture-start marks beside the rate buffer, a
       write pointer committed at the CRC word and rewound on failure, and
       a decoder that skips to the next picture start.
     - bench runs resets and sweep (rx_rst_n and core_rst_n in
       mid-picture), forward (a flipped data bit, a flipped TV flag and a
       frame cut by an FS) and errors (a CRC failure, two framing errors
       and own words missing from good frames), each with the following
       pictures checked exact
   * - R4
     - Own-stream words arrived at a constant rate while the decoder drained
       only in active lines, so the rate buffer overflowed about two lines
       into vertical blanking, and a 100 ppm clock offset drifted it
       further.
     - high
     - DV flag (no stream data in blanking), a raster locked to the stream,
       and rate-model drains from a modeled raster restarted at each
       picture start.
     - bench runs workload (two pictures with blanking) and pixslow
       (pix_clk 1% slow)
   * - R5
     - F1 and F2 sat under the enable that drops when a substream lacks
       bits, so nothing refilled the substreams at the first group of a
       slice and the decoder deadlocked.
     - high
     - F1 and F2 on their own enable with a window of at least 208 bits,
       mux-word routing moved into E1.
     - bench run workload, which starts every slice from empty
       substreams
   * - R6
     - With no logic after the link output flops, data reached the pins
       about 0.21 ns after the clock at the fast corner, against 0.5 ns of
       hold plus 50 ps, on all 68 outputs.
     - high
     - Hold delay cells allowed between the output flop and the port
       buffer, about one sg13g2_dlygate4sd3_1 inside the 3.2 ns budget.
     - sign-off run of routed run pass6, with the ECO stage in the chain:
       output hold met at every corner in both modes (worst +0.058 ns on
       link_tx_data[3] at fast; pass3 had missed by 18 ps)
   * - R7
     - SRAM input hold is about 1.0 ns at the slow corner and 0.4 ns at the
       fast one, so repair at the fast corner alone left the 128 FB and RB
       data inputs failing at slow.
     - high
     - Every macro clock pin scheduled early, hold repaired at both
       corners.
     - sign-off runs of routed runs pass3, pass6 and pass9: hold met on
       every SRAM input at both corners in both modes, and in pass9 on
       every endpoint (worst +0.048 ns at fast; pass6's two fast-corner
       misses, up to 95 ps, were clock-gate enables of the parameter
       shadow); own hold-buffer report per domain (1.09% of cell area in
       pass9, 2.01% in pass6)
   * - R8
     - The rate-model engine (about 88,000 um2 with scan and clock tree)
       did not fit the 70,300 um2 RM channel, and the RM pair blocked
       north-south routes out of it.
     - high
     - Only the RM interface registers in the channel, the rest north-west
       of the pair, density under 65% in every region.
     - CI floorplan check (region density under 65%, keep-outs) on the
       placed database: place-4 failed it in the RB channel at 66.2%, and
       place-9, with the channel blockage, passes with every region under
       65% (run record of the second placement session); global route of
       place-9 with no overflow (run pass3)
   * - R9
     - The decoder and rate models read the registers directly, so an AXI
       write or axi_rst_n alone changed picture width or drain timers in
       mid-picture, and a width of 0 ran the line buffer address past 511.
     - medium
     - core_clk shadow registers loaded at picture starts, cleared only by
       core_rst_n.
     - bench run axi (width written and axi_rst_n in mid-picture)
   * - R10
     - Holding both sides of every crossing in reset cleared registers,
       counts and interrupt sources on an rx or pix reset, and stalled AXI
       for the length of that reset.
     - medium
     - A far reset clears only handshake state, registers stay on
       axi_rst_n, settings are sent again after the far reset.
     - bench run resets (rx_rst_n and pix_rst_n alone during AXI
       traffic)
   * - R11
     - axi_clk's tree (about 1.0 ns) against core_clk's (1.9 ns) left about
       1,000 synchronous 2:1 paths needing 0.48 ns of hold delay each, a
       quarter of the hold budget.
     - medium
     - axi_clk's mean register arrival within 0.15 ns of core_clk's, and a
       stated phase error allowed between the two ports.
     - own clock report on the routed trees of runs pass6 and pass9:
       axi_clk's mean register arrival 0.029 and 0.023 ns before
       core_clk's at the slow corner and 0.119 and 0.093 ns before at the
       fast one (pass3, before the global-route stage set the root pads:
       +0.404 and +0.093 ns)
   * - R12
     - At x = 1,415 um the 784.48 um line buffer macros ended 2.5 um outside
       a 2,197 um core.
     - medium
     - Macros placed from their LEF sizes with halos, east column at the
       core width less 794.5 um, minimum core stated, FB and RB channels
       cut to 60 um.
     - CI placement of the floorplan and CI floorplan check (macros legal,
       in facing pairs, inside the core)
   * - R13
     - The 8.43 ns register budget left out the scan flop's setup and the 5%
       late derate.
     - medium
     - 7.65 ns of underated logic between scan flops, used to size E1, R1
       and the C3 stage.
     - open: placed timing at the slow corner with scan flops, OCV and
       uncertainty reads core_clk -1.846 ns on place-15 of the current RTL
       (-2.435 ns on place-9 of the first frozen RTL), and -2.809 ns routed
       in run pass9 (pass6, first frozen RTL: -3.649 ns), all in the
       decoder
   * - R14
     - The pixel FIFO fills within about 23 groups at a 100 MHz pix_clk,
       so a figure that required the FIFO never to be full could read at
       most 100 Mpixel/s.
     - medium
     - The figure counts pixels over the cycles in which the decoder was
       neither starved nor back-pressured, line and slice starts included.
     - bench run workload, FIGURE decoder_mpixel_per_s 345.03 against the
       goal of 345.0
   * - S1
     - The rate buffer's committed pointer was published once per frame and
       jumped up to 64 words, several Gray steps at once, so core_clk could
       sample a pointer that was never written.
     - high
     - The published pointer steps by one word per rx_word_clk cycle, with
       an assertion that every change is a one-bit Gray change.
     - assertions in rate_buffer, bench run workload
   * - S2
     - The parse of group n+1 needs the QP that rate control derives from
       group n, in the same cycle, which a separate E2 stage cannot give.
     - high
     - QP timing taken as the standard defines it: the QP decided after
       group n is first used by group n+2, so the parse of group n+1 reads
       only registered QPs plus its own flatness override, and E1 and E2
       stay separate stages.
     - bench runs workload and axi (exact pictures); open: sign-off setup
       timing of E1 and E2, -3.788 ns at slow in routed run pass3 and
       -3.649 ns after the ECO stage of pass6; with the rate control one
       group ahead, -1.846 ns placed (place-15, against -2.642 ns for
       the earlier RTL in place-13) and -2.809 ns in the sign-off run of
       routed run pass9
   * - S3
     - With the raster held in the vertical front porch, vertical sync and
       back porch still ran after the release while the decoder stalled on
       a full pixel FIFO, and the rate buffer overflowed.
     - high
     - Sync and back porch run freely, and the raster holds at the end of
       the back porch.
     - bench runs hold (pix_clk at 25 MHz) and pixslow
   * - S4
     - Rate models counted incoming arrivals, so a reallocation in the
       outgoing slot table, the very case they exist to flag, never reached
       them.
     - high
     - Slot-arrival events generated from the words that forward_tx sends.
     - bench run ratemodel (outgoing reallocation that underflows),
       protocol model forwarding (events equal accepted words)
   * - S5
     - A single bit error on the one-time table-switch flag left one
       display, and every display after it, on the wrong tables for good.
     - high
     - TV bank bit on slot 0 of every frame, table version status taken
       from good-CRC frames only.
     - protocol model forwarding, bench run forward (frame with TV
       flipped on slot 0)
   * - S6
     - A far-domain reset cleared crossing state asynchronously in a domain
       that was still running, so its flops could change between its own
       clock edges.
     - medium
     - crossing_reset synchronizes the assertion of the far reset as well as
       its release.
     - bench runs resets and sweep; sign-off crossings check on routed
       run pass3 (8 of 8 items)
