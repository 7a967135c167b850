Flow changes after pass9 (flow trial and run pass11)
====================================================

Three changes of the flow answer misses of pass9's sign-off run and own checks (runs/full_pass_7.rst,
section 7). They leave the RTL and the placement alone, so they were tried on pass9's placement and then
run in pass11, a clean clone with the frozen RTL.

1. The changes
--------------

.. table:: Flow changes and the pass9 figures that they answer.

   ===================  ==================================================  ===============================
   Stage                Change                                              pass9 figure
   ===================  ==================================================  ===============================
   tree (cts.tcl)       a copy for loads behind a macro hangs on its        fanout 9 on
                        driver's input net only within the fanout limit     clkbuf_1_0_0_tx_word_clk
   global route         rx_word_clk and pix_clk branches whose registers    skew 0.713 and 0.808 ns
   (route.tcl)          all arrive early get a delay chain at their input,
                        up to 0.45 ns under the latest register
   global route         no rebuffer-chain removal after the setup repair    (crash, section 2)
   ECO (eco.tcl)        each clock's worst path is sized up a step at a     tx_word_clk -0.545 ns
                        time while its slack improves
   ECO (eco.tcl)        nets over a slew or capacitance limit on the        617.8 fF on a line-buffer
                        extracted wires get a buffer at their driver        enable net
   ===================  ==================================================  ===============================

The branch padding works on the global router's wires, after the trunk and leaf repairs and before the
balance of core_clk against axi_clk. It walks the tree from the port, takes the earliest and latest
register under each input pin, and pads a branch whose registers all arrive early with
``sg13g2_dlygate4sd1_1``, ``sg13g2_buf_2`` and ``sg13g2_buf_1`` cells at 0.30, 0.12 and 0.08 ns. A branch
that also holds late registers is opened further down. core_clk and axi_clk are left to the schedule and
to their balance against each other.

2. Trial on pass9's placement
-----------------------------

A scratch clone of 5ae5233 with the changes applied ran the tree and global-route stages from pass9's
detail-placed database on seven threads. Its tree differs from pass9's through the tree-stage change.
Its tree-stage and global-route databases later came out byte-identical to those of pass11 (section 3),
built on eight threads, so its figures are pass11's.
Its first global-route stage stopped in the chain removal that follows the setup repair::

   global route: 91 rebuffer chain cells removed, setup before -2.754 ns (TNS -496.763)
   Signal 11 received
    2# grt::GlobalRouter::removeNet(odb::dbNet*) in /usr/local/bin/openroad.bin
    ...
    5# rsz::UnbufferMove::removeBuffer(sta::Instance*) in /usr/local/bin/openroad.bin

although 67c6456 legalizes and reroutes the chain cells' nets before that removal. Commit f089e0b drops
the removal from this stage (the placement and tree stages keep theirs), and the stage then ran through.
The branch padding printed::

   clock balance rx_word_clk: clkbuf_1_0_0_rx_word_clk/A 0.489 ns early, 3 delay cells
   clock balance rx_word_clk: registers 1.737 to 2.676 ns, 3 branches padded
   clock balance pix_clk: clkbuf_1_0_0_pix_clk_regs/A 0.324 ns early, 1 delay cells
   clock balance pix_clk: registers 1.344 to 2.119 ns, 7 branches padded

A scratch script read both global-route databases with the router's parasitics, with the skew taken as
the own clock report takes it (registers outside the scheduled groups, macros left out).

.. table:: Global route of pass9's placement, slow corner, func mode (scratch script).

   =======================================  ==================  ==================
   Figure                                   pass9               trial
   =======================================  ==================  ==================
   core_clk WNS / TNS (ns)                  -2.748 / -395.8     -2.859 / -498.8
   tx_word_clk WNS (ns)                     met                 -0.053
   core_clk skew / insertion (ns)           1.007 / 2.912       0.964 / 2.898
   rx_word_clk skew (ns)                    0.867               0.462
   pix_clk skew (ns)                        0.727               0.436
   tx_word_clk skew (ns)                    0.378               0.586
   axi_clk skew (ns)                        0.211               0.212
   clock pins over the fanout limit         1                   0
   =======================================  ==================  ==================

The padding takes rx_word_clk and pix_clk under the 0.6 ns bar on the router's wires, and the tx clock
buffer keeps to its limit. The new tree gives tx_word_clk a skew of 0.586 ns, close to the bar, and
core_clk 0.1 ns less setup slack and 100 ns more TNS, part of which is the chain removal that this stage
no longer makes. None of these is a sign-off figure yet: the router's parasitics read pass9's routed
skews of rx_word_clk and pix_clk 0.15 ns high and 0.08 ns low.

The ECO stage's new steps were run on pass9's filled database by a copy of eco.tcl cut after the hold
repair (two threads, no reroute): 37 nets buffered at their drivers (31 in pass9's own ECO stage),
tx_word_clk's worst path from -0.539 to +0.026 ns on the stage's estimate, core_clk's from -2.717 to
-2.678 ns, and no pin over a slew or capacitance limit after it. The one fanout miss left was the tx clock
buffer of pass9's tree, which the tree-stage change removes.

3. pass11
---------

pass11 is a clean clone of d1c979d (frozen RTL a83347c, flow with the changes above). Its stamps match
pass9's synthesis and placement, which were copied in, so ``make signoff`` (eight threads, fourteen for
detailed routing and after) started at the tree stage.

Its tree stage printed the same lines as the trial's::

   tree stage: 155 rebuffer chain cells removed, setup before -2.057 ns (TNS -205.565)
   tree stage, second round: after removal and sizing, setup -1.989 ns (TNS -103.154)

and global routing (no overflow, 12.57 m of wire against pass9's 12.53 m) ended::

   == global route, after repair
   worst slack max -2.83
   worst slack min 0.05
   tns max -497.28

Both databases are byte-identical to the trial's, so the table of section 2 holds for pass11. Detailed
routing started on fourteen threads; the session that started it ended during its pin access, and
``make signoff`` in the same clone (pulled to 3aefe70, which changed records only) took it up again at
that stage.

4. pass11 from detailed routing to sign-off
-------------------------------------------

Detailed routing took 53:58 on fourteen threads and ended with no violation. Antenna repair found 79
nets, inserted 132 diodes and 10 jumpers in its first round and 2 diodes in its second, and left none;
the fill step placed 158,756 filler cells. The ECO stage printed::

   eco: before func  slow  setup   -2.729  -1020.450  hold   -0.029     -0.029  slew   12  cap   40
   eco: before func  fast  setup    2.294      0.000  hold   -0.072     -0.295  slew    3  cap    6
   eco: 46 nets buffered at their drivers
   eco: tx_word_clk worst path sized, -0.406 to 0.011 ns
   eco: core_clk worst path sized, -2.711 to -2.552 ns
   eco: 192 cells new, resized or moved, 379 nets to route again
   eco: after  func  slow  setup   -2.648  -1013.820  hold    0.099      0.000  slew    1  cap    1
   eco: after  func  fast  setup    2.294      0.000  hold    0.042      0.000  slew    1  cap    0

The own checks (``make checks``) on the final database:

.. table:: Own checks, pass11 against pass9 (slow corner unless stated).

   ==========================================  ====================  ====================  =======
   Figure                                      pass9                 pass11                limit
   ==========================================  ====================  ====================  =======
   core_clk insertion (slow / fast)            3.011 / 1.444 ns      3.085 / 1.493 ns      2.7 ns
   core_clk skew (slow / fast)                 0.929 / 0.470 ns      1.091 / 0.521 ns      0.6 ns
   axi_clk, rx_word_clk skew                   0.233, 0.713 ns       0.241, 0.309 ns       0.6 ns
   tx_word_clk, pix_clk skew                   0.368, 0.808 ns       0.576, 0.553 ns       0.6 ns
   axi_clk mean less core_clk (slow / fast)    -0.023 / -0.093 ns    -0.128 / -0.142 ns    0.15 ns
   scheduled groups, worst error at slow       +0.118 ns             +0.191 ns             0.15 ns
                                               (line_buffer_cg)      (line_buffer_cg)
   hold buffers                                1.09%                 1.20% (25,768 um2)    8%
   density, worst 100 um window                101.6%                101.8%                65%
   scan flush, reset simulation, TopMetal2     pass                  pass                  
   ==========================================  ====================  ====================  =======

The padding took rx_word_clk and pix_clk under the bar on the extracted wires, as it did on the router's.
core_clk's insertion and skew grew, and line_buffer_cg, 1.432 ns after its trim cells at global route
(target 1.350 ns), ended 0.191 ns late: two trim cells chosen for 0.35 ns gave 0.43 ns on the router's
wires and 0.54 ns once extracted.

The sign-off run (``signoff run``, version 1.6d) was killed by the kernel's out-of-memory killer after
1,536 s: its python process held 12.2 GB while its own design-rule and LVS jobs ran beside a separate
DRC run of the same GDS (started early to save time) and the global-route trial of section 5. Two
sign-off runs at once, or one beside an eight-thread flow stage, do not fit this machine's 47 GB. Its
results up to then, as printed:

.. table:: pass11 sign-off checks, first run (killed after 1,536 s).

   ============  =======  ========================================================================
   check         result   figure
   ============  =======  ========================================================================
   size          OPEN     106,298 logic cells (pending row)
   slack         OPEN     setup -2.6484 ns at slow, u_entropy/u_results to u_rate_control/u_state;
                          1,590 of 25,530 endpoints, TNS -1,014 ns; tx_word_clk -0.0199 ns
                          (setup.rpt); hold +0.0424 ns worst (fast)
   electrical    OPEN     8 of 19 items fail on two macro pins: slew at u_lb1's A_ADDR[6] 0.7735 ns
                          at slow (limit 0.5952; 0.6198 typical, 0.5084 fast), capacitance at
                          u_lb2's A_DOUT[7] 65.39 fF at slow (limit 64), in both modes
   clocks        PASS     34 of 34
   bench         PASS     19 of 19
   others        PASS     design, placement, structure, antenna, crossings, equiv, coverage,
                          mutants, grid, macros, parasitics, corners, gatesim, exceptions,
                          constrained, sdc, power
   ============  =======  ========================================================================

The checks it had not reached ran as two runs with their own output folders: ``--only drc`` (started on
the GDS before the own checks) and ``--only ir,lvs,rtl,routing``.

The second part passed all four: routing (6 of 6 items; 9.905 m of wire), ir (2 of 2; 0.798% on VSS,
9.57 mV at clkbuf_4_8_0_core_clk_regs, 0.066% on VDD), lvs (12 of 12; the SRAMs are the kit's black
boxes) and rtl (7 of 7; its note says that 2 of 39,002 compare points rest on 20,000 random cycles, so
that part is not a full proof).

The DRC part was started at 20:32 pinned to one core, so that it would not slow the own checks. The
command then read one CPU and ran the kit's maximal deck as one single-thread job on the whole GDS,
where pass9's run split it into six decks side by side (the longest took 7,500 s). It had not ended
when this record was written, after 2 h 10 min, so pass11 has no DRC result yet; pass9's DRC, on the
same flow up to the changes of this run, found no violation.

The checks behind the recorded figures then ran once more with ``--record`` (run pass11-record:
``--only bench,size,placement,routing,power,slack,constrained,exceptions,clocks,record``). Every check
gave the verdict of the first run (size and slack open, the rest pass), and runs/signoff.csv now holds
pass11's 14 figures: 345.03 Mpixel/s (27.05 s of simulation), 119,061 synthesized cells, 2.159 mm2 of
cells, 9.905 m of wire, 67.32 mW, setup -2.6484 ns, hold +0.0424 ns, 61,247 timed and 19,048 excepted
endpoints.

tx_word_clk's worst path, sized by the ECO stage to +0.011 ns on its estimate, reads -0.0199 ns in
sign-off: the same frame-buffer pointer synchronizer to t1_class, now through chains of
``sg13g2_buf_1`` placement buffers at fanout 8 (0.43 to 0.49 ns each). The two electrical pins are new.
u_lb1's A_ADDR[6] was over its slew limit in the ECO stage's own reading before its repair (0.659 ns),
and the stage put a ``sg13g2_buf_8`` beside the net's driver (eco_buffer89775): that answers a driver's
capacitance limit, but the long wire to the macro pin stayed on the new buffer and the slew at the pin
came out 0.7735 ns. A slew miss at a load pin wants a buffer beside the load. u_lb2's A_DOUT[7], whose
net reaches one capture register, was not over in the stage's extraction and is 65.39 fF in
sign-off's, against the SRAM pin's 64 fF; the stage has no margin on these limits.

The ECO stage now puts the buffer beside a load pin that is over its slew limit and stands 200 um or
more from its driver (commit after d9c0ff9). A copy of the stage cut after that step ran on pass11's
filled database (four threads): 40 nets buffered at their drivers (46 in pass11's own stage) and 10
load pins buffered beside them, without error. The rest of the stage with those buffers (legalization,
routing, extraction) has not run, and the capacitance margin is not in the flow.

5. Channel feeds and core_clk branch padding (trials on pass11's placement)
---------------------------------------------------------------------------

pass11's late core_clk registers, read on its global-route database with the router's parasitics
(scratch script), sit in the channel between u_lb0 and u_lb1 (x 2,200 to 2,660 um, y 260 to 355 um):
eleven level-7 buffers of the register tree had a copy at the channel's west mouth (1,876, ~300 um),
each fed from its own level-4 net through buf_16 repeaters round u_lb2 and u_lb1. The latest register's
clock path::

   clkbuf_4_9_0_core_clk_regs/X (2,569, 851)                            6.130
   clkbuf_7_77__f_core_clk_regs/X                                       6.332
   clkbuf_7_77__f_core_clk_regs_mouth_repeat_0 .. _3 (2,282 .. 1,857)   6.865
   clkbuf_7_77__f_core_clk_regs_mouth/X (1,880, 310)                    7.030
   clkbuf_leaf_489_core_clk_regs/X (2,661, 348)                         7.300

0.87 ns from the level-7 output to the mouth buffer's output, for a level that takes about 0.17 ns
elsewhere, and 0.3 ns later than the rest of the tree. The tree stage (cts.tcl) now gives such
copies one feed: copies whose mouths lie within 100 um and whose drivers' input arrivals lie within
0.15 ns form a cluster; one repeated line runs from the tree net whose estimated arrival at the mouth
(0.44 ps per um of repeated line, 0.14 ns for the mouth buffer, and the mean run on to the copies)
comes nearest the drivers' input arrival; buffers at the mouth take up to eight copies each; the
copies stand among their loads. A lone copy takes such a feed only where it comes 0.1 ns nearer its
target than its own feed. The global-route stage (route.tcl) pads core_clk's early branches as it does
rx_word_clk's and pix_clk's, and leaves out, and does not pad above, the scheduled groups.

A cut of the tree stage after its loads-behind-macros step (placement parasitics, one thread) gave:

.. table:: core_clk register arrivals after the tree's macro step, placement parasitics (ns).

   ================================  ========  ======  ======  ======
   Tree stage                        earliest  median  99%     latest
   ================================  ========  ======  ======  ======
   as in pass11                      2.185     2.495   3.151   3.326
   channel feeds                     2.005     2.525   2.759   2.803
   ================================  ========  ======  ======  ======

The first cut mixed a level-3 copy into a cluster of level-7 copies (its target 0.5 ns earlier), which
made those registers later; the arrival window of 0.15 ns came from that. A second cut showed that a
feed net reused by two clusters needs names of its own (the second cluster's nets came back NULL).

Trial A ran the tree stage and global route from pass11's placement on eight threads. Its tree stage
ended at -1.995 ns (TNS -105.7 ns; pass11 -1.989 ns, -103.2 ns). At global route the schedule group
rate_model, which the tree stage had hung on a channel line, arrived at 1.849 ns against 1.400 ns: the
new core_clk padding had delayed that line, since the groups were left out of the branch spans but
not out of the branches that the padding delays. Trial A was stopped before its repair, and the
padding now descends past any branch that feeds a scheduled group. Trial B ran global route again from
trial A's tree with that fix (rate_model 1.374 ns after trim, target 1.400 ns). A second change of
the global-route stage, after the trim, gives back trim cells of a group still late by more than
0.05 ns (pass11's line_buffer_cg, section 4); no group of trial B was that late, so trial B did not
exercise it.

.. table:: Global route of pass11's placement, slow corner, func mode, router's parasitics (scratch script).

   =======================================  ==================  ==================
   Figure                                   pass11              trial B
   =======================================  ==================  ==================
   core_clk WNS / TNS (ns)                  -2.859 / -498.8     -2.656 / -817.6
   core_clk insertion / skew (ns)           2.898 / 0.964       2.629 / 0.618
   core_clk earliest register (ns)          1.935               2.011
   axi_clk insertion / skew (ns)            2.401 / 0.212       2.631 / 0.214
   rx_word_clk, pix_clk skew (ns)           0.462, 0.436        0.450, 0.458
   tx_word_clk skew (ns)                    0.586               0.336
   tx_word_clk WNS (ns)                     -0.053              -0.349
   stage's own figure after repair          -2.83 / -497.28     -2.66 / -777.58
   =======================================  ==================  ==================

core_clk's insertion comes under 2.7 ns on the router's wires and its skew to 0.618 ns; axi_clk follows
it through the balance. tx_word_clk's clock arrivals at its worst path are those of pass11 within
0.05 ns; its data path reads 0.3 ns slower after the stage's repair, which the ECO stage's sizing of
the worst path answers in pass11 (-0.406 to +0.011 ns on its estimate). core_clk's TNS grows by about
320 ns; trial C below places that growth with the channel feeds, not the padding.

Trial C ran the new global-route stage alone on pass11's own tree, to separate the two changes:

.. table:: Global route, pass11's tree with and without the core_clk padding (scratch script, router's parasitics).

   =======================================  ==================  ==================
   Figure                                   pass11              trial C
   =======================================  ==================  ==================
   core_clk WNS / TNS (ns)                  -2.859 / -498.8     -2.650 / -507.4
   core_clk insertion / skew (ns)           2.898 / 0.964       2.939 / 0.738
   core_clk earliest register (ns)          1.935               2.201
   stage's own figure after repair          -2.83 / -497.28     -2.65 / -504.95
   =======================================  ==================  ==================

The padding (35 core_clk branches) cuts the skew by 0.23 ns at no cost in TNS; the channel feeds cut
the insertion by 0.27 ns and bring the TNS growth of trial B. That growth lies in u_history (520 failing
endpoints, -121.5 ns, against 80 and -8.1 ns in trial C) and u_entropy (412 and -205.9 ns against 333
and -156.8 ns), not in the channel's line-buffer registers. At the worst u_history endpoint
(g_slot[26].u_slot.q[18]) the clock moved both ends alike: trial B's worst path to it launches at
2.519 ns and captures at 2.625 ns (late arrivals), trial C's at 2.772 and 2.937 ns, the whole tree
about 0.3 ns earlier with the channel feeds. The data paths differ (8.72 ns from g_lookup[2] in trial
B, 8.30 ns from g_lookup[1] in trial C), so the growth reads as a difference of the stage's repair and
routing on the history loop rather than of skew; it was read on this one endpoint only, and it is the
first thing to read on a routed run with the channel feeds. Trial C's
line_buffer_cg ended its trim 0.053 ns late (1.403 ns), with no trim cell that fits 0.053 ns, so the
trim return ran and gave none back.

Routed, pass9's and pass11's core_clk insertion read 0.10 and 0.19 ns above their global-route
figures, so trial B's 2.629 ns does not yet show the target met; a routed run with these changes has not
been made.
