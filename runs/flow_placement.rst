Placement of the full design
============================

These runs took the integrated RTL from synthesis through detailed placement with ``make place``, at
NUM_STREAMS 4, on 8 threads. Timing is the slow corner (1.08 V, 125 C) in func mode with scan flops, the
RTL's clock gates, 5% OCV, setup uncertainty and ideal clocks. Overflow is a global route of each placed
database with a 0.3 layer adjustment on Metal2 to Metal5, run outside the flow as an estimate. The RTL
changed between most runs, so the logic cell count is given with each one.

1. First runs
-------------

The first full placement stopped in setup repair. Placed timing at global placement read::

   core_clk     setup     -9.642  -6496.997      1598

and repair_timing at that slack ran without converging, so it was stopped. The next attempt stalled for
over 15 minutes in its first move (a stack trace showed ``rsz::UnbufferMove::doMove`` estimating slews after
buffer removal). The unbuffer move was dropped, since the floorplan already removes the synthesis
buffers, and repair is capped at 3,000 moves because the decoder paths miss by whole periods and need RTL
changes (listed for the decoder owner). Run place-1 then completed.

2. Scan enable and long nets
----------------------------

place-1 left the scan enable net unbuffered::

   u_slice_decoder/u_line_buffer/capture[0][112]$_DFF_P_/SCE    2.51  279.36 -276.85 (VIOLATED)

Case analysis holds scan_en and test_mode constant, so repair_design passed over their 11,400 loads. The
global placement stage now lifts the case analysis for its repair, which built the enable tree (2,245
buffers in 126 nets). The tx_word_clk miss of place-1 came from weak drivers on long nets across the FB
column (a nor3_1 on 0.09 pF with a 1.79 ns slew). place-2 set a 1 ns data slew limit in the constraints
and a target density of 0.55 in place of 0.60.

3. Gaps between pairs
---------------------

place-2 overflowed in global route at the gaps between macro pairs, above all between LB1 and LB2 and at
the west edge of the LB column::

   Metal3          744969        485091           65.12%             9 /  1 / 291
   Total  ...                                                       16 /  7 / 747

Placement had filled the 40 um gaps, which carry every east-west route past the columns. place-3 holds
the gaps to 30% density by partial blockages, and global route then closed with no overflow.

4. Slew target
--------------

The 1 ns slew limit in the constraints did not reach repair_design, which reads the Liberty limit (2.5 ns),
and left 1,706 data pins over 1 ns in place-3 (``u_axi_regs/_06718_/B 1.00 2.65 -1.65``). The limit was
taken out of the constraints, and place-4 repairs with ``-slew_margin 60`` instead, which left no slew,
capacitance or fanout violation and took the tx_word_clk miss from -1.50 to -0.38 ns.

5. Channel density
------------------

The floorplan check failed place-4 on the RB channel::

   FAIL  region RB pair is 66.2% dense, limit 65%

The FB and LB0/LB1 channels stood at 64.7% and 64.5%. Placement pulls logic into the channels beside the
macro pins, beyond the interface registers that the floorplan gives them. place-5 holds each pair's
channel to 55% by partial blockages.

6. Results
----------

The following table gives each run. WNS is core_clk's and TNS the sum over all clocks, both setup; hold is
the worst hold slack before the clock tree.

=======  ===========  =======  ===========  ======  ========  ===========  ===================================
Run      Logic cells  WNS ns   TNS ns       Hold    Overflow  Area um2     Change
=======  ===========  =======  ===========  ======  ========  ===========  ===================================
place-1  92,278       -5.630   -3,025.2     -0.694  265       1,739,384    first complete run
place-2  95,078       -4.457   -4,936.7     -0.693  747       1,802,015    enable tree, 1 ns slew, density 0.55
place-3  97,399       -5.494   -4,884.8     -0.685  0         1,839,513    gaps between pairs at 30%
place-4  96,756       -4.932   -4,880.1     -0.691  0         1,835,625    repair at 1 ns slew
=======  ===========  =======  ===========  ======  ========  ===========  ===================================

7. Open
-------

core_clk misses by about 5 ns on the decoder's bit-pointer, QP and reconstruction loops, 60 to 100 cell
levels deep, and no flow setting closes that. tx_word_clk misses on the forward_tx table lookup across the
FB column. Hold is not repaired before the clock tree. No run was routed in detail, so no DRC count exists.
