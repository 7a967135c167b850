Full pass 4: the line-buffer clock fixes, to global route
=========================================================

Run pass4 set out to remove the clock misses of pass3 (core_clk insertion 4.005 ns, skew 2.118 ns, clock
pin slew 2.98 ns, one pulse-width miss) with the frozen RTL. It did not reach detailed routing in this
round. Three builds share its placement, each in a fresh clone of the repository under the build cache:

.. table:: Builds of pass4.

   ======  ========  =====================================================  ===========================
   Build   Commit    Change over the one before                             Reached
   ======  ========  =====================================================  ===========================
   pass4   674b26b   rows cut in the east column's dead-end gaps; clock     global route, stopped by
                     pads and schedule trim after global routing            GRT-0232 in its last reroute
   pass4b  0647b80   hard blockages kept for the tree stage                 global route (stopped before
                                                                            detailed routing)
   pass4c  c11c76c   clock gates split across macros                        global route (stopped before
                                                                            detailed routing)
   ======  ========  =====================================================  ===========================

pass4 was a clean checkout built with ``make finish`` from synthesis. pass4b and pass4c took the earlier
stages' results from pass4 (and pass4b) with their stamps, so that make reran only the stages whose inputs
changed; for pass4c the tree stage ran in a scratch folder with the committed flow/cts.tcl on pass4b's
placement and was copied in with a stamp computed by make.

1. Synthesis and placement
--------------------------

The clean checkout's synthesized netlist differs from pass3's only in the source-path attributes
(104,443 logic cells, 53.9% starting utilization, the same 2,665.44 x 1,780.38 um core). The new
floorplan rule ends the rows of every gap in the east column that no macro's pins face at the column's
west halo and blocks the gap: 3 rows below u_lb0 and 9 between u_lb1 and u_lb2. After the tree stage
these gaps held no cell (pass3: 195 and 167 cells, 21 and 33 of them clock buffers). Placed timing at slow
(place-13, the same in pass4 and pass4b, ns):

.. table:: place-13 against place-9, worst slack at slow in func mode.

   ===========  =======  ========
   Clock        place-9  place-13
   ===========  =======  ========
   core_clk     -2.435   -2.642 (1,532 endpoints, TNS -646.6)
   axi_clk      +1.464   +1.642
   rx_word_clk  +2.364   +1.754
   tx_word_clk  -0.283   -0.076
   pix_clk      +1.558   +1.843
   ===========  =======  ========

The core_clk difference is within the placement noise seen in the QP candidate runs.

2. Tree stage
-------------

The clock report (scripts/clock_report.tcl with placement parasitics in place of the routed SPEF, a
scratch copy) on each tree database, at slow in func mode:

.. table:: Clock figures at the tree stage (placement parasitics), ns.

   =============================  ======  ======  ======  ======
   Figure                         pass3   pass4   pass4b  pass4c
   =============================  ======  ======  ======  ======
   core_clk insertion             2.746   3.061   2.845   3.077
   core_clk skew outside groups   0.679   0.993   0.711   0.693
   core_clk mean                  2.409   2.378   2.519   2.719
   axi_clk less core_clk          +0.312  +0.225  +0.294  +0.462
   worst scheduled group error    +0.152  -0.041  +0.048  +0.172
   clock nets across a macro      46              44      31
   =============================  ======  ======  ======  ======

In pass4 a gated-clock buffer of the line buffer's write-data register u_write_data.g_group[3] was placed
in the new rowless gap between u_lb1 and u_lb2 and legalized 600 um away at its west end, driving five
registers below u_lb1 (3.06 ns). The tree builder saw only the nine macros as obstructions
(``[INFO CTS-0201] 9 blockages from hard placement blockages and placed macros will be used``), because
the detailed placement stage removed every blockage. pass4b keeps the hard ones, and that buffer moved.

The remaining spans are clock gates whose registers lie on both sides of the east column: the capture
gate u_capture.g_group[2] drives 15 registers below u_lb1 and 17 above u_lb2, and four of its leaves have
pins on both sides (bounding boxes 500 um tall). In pass4c such registers move to a copy of their gate
placed among them (four gates: 17, 6, 29 and 5 of 32 registers), which cut the clock nets with pins on
both sides of a macro from 44 to 31. The rest are rx_word_clk and tx_word_clk leaves round the west
column and core_clk leaves under u_fb0. The whole core_clk tree of pass4c came out 0.2 ns later than
pass4b's, with the latest registers in the parameter shadow, far from the split gates.

The clock path to those registers shows how the tree builder sets the insertion delay. It balances every
branch against the slowest gated tree, so the path to u_shadow.g_group[11] carries six buf_16 delay
buffers (0.75 ns) ahead of its gate::

   0.543    9.395 ^ clkbuf_0_core_clk/X (sg13g2_buf_16)
   ...
   0.191   10.118 ^ delaybuf_33_core_clk/X (sg13g2_buf_16)
   ... five more delay buffers ...
   0.195   11.131 ^ u_slice_decoder/u_parameters/u_shadow.g_group[11].u_gate.u_gate/GCLK (sg13g2_slgcp_1)
   0.175   11.306 ^ clkbuf_0_u_slice_decoder/u_parameters/u_shadow.g_group[11].gated_clk/X (sg13g2_buf_16)
   0.170   11.476 ^ clkbuf_3_3__f_u_slice_decoder/u_parameters/u_shadow.g_group[11].gated_clk/X (sg13g2_buf_16)

The gated trees of 28 to 33 registers are 0.75 to 1.0 ns deep from their gate's clock pin to the
registers (u_output.g_group[0] 1.004 ns in both builds), and the gates' clock pins sit 1.7 to 2.2 ns from
the port, 0.54 ns of it in the root buffer's wire. The insertion delay is therefore the root path plus
the deepest gated tree, whatever the gates' own placement, and the split gates moved the deepest branch
(u_history/g_lookup[2] gate at 2.061 ns in pass4c against 1.817 ns in pass4b). Shallower gated trees
(one buffer level under each gate for 32 registers) and a shorter root wire are the levers.

3. Global route
---------------

Global routing took 32 minutes in pass4 and 58 minutes in pass4b, against 14 minutes in pass3, and
ended without overflow both times, with 5% and 3% more wire (13.49 and 13.26 m against 12.83 m). The
cells that the gaps held moved into the channel between u_lb0 and u_lb1 and west of the column, where the
decoder is densest.

The new clock step after routing (flow/route.tcl) took root pads off axi_clk and added or gave back
schedule delay cells on the router's wires:

.. table:: Clock step after global routing, slow corner.

   =========================  ==================  ==================
   Figure                     pass4               pass4b
   =========================  ==================  ==================
   core_clk less axi_clk      -0.237 to -0.030    -0.412 to -0.094
   pads taken off axi_clk     2                   4
   delay cells added          0                   3 (two groups)
   groups off by over 150 ps  frame buffer write  frame buffer write
                              (+0.277, no cell    (+0.108); line
                              to give back)       buffer Cg -0.249
                                                  after the reroute
   =========================  ==================  ==================

In pass4b the line buffer Cg group moved 0.22 ns earlier in the reroute that followed the trim, without a
cell of its own changing, so a second measurement after the reroute is needed.

pass4c's global route took 22 minutes (13.16 m of wire). Its clock step took five pads off axi_clk
(-0.534 to +0.044 ns at slow, but -0.049 to +0.171 ns at fast, past the 0.15 ns limit; four pads would
have left -0.086 and +0.123 ns) and gave back two of the rate-model group's delay cells, which moved it
0.41 ns instead of the 0.20 ns that their nominal delays promise (1.696 to 1.282 ns against 1.40). The
line buffer Cg and frame buffer write groups read 0.17 and 0.28 ns late on the router's wires with no
delay cell to give back. In pass3 the same groups came out early after detailed routing, so the global
router's wires are not yet a good guide for these groups either. Before repair pass4c read -4.97 ns setup
and -2.35 ns hold, with data slews up to 6.2 ns on line-buffer nets. After repair it read -3.88 ns setup
(TNS -2,146), -0.09 ns hold and no antenna violation on the guides, and it was stopped before detailed
routing. Two new slew misses remain after repair::

   u_slice_decoder/u_line_buffer/u_capture.g_group[2].u_gate.u_gate_far/SCE    2.507    6.304   -3.797 (VIOLATED)
   clkbuf_0_pix_clk/A                      2.507    4.602   -2.094 (VIOLATED)

The copies of the split clock gates took their scan enable from the original gate's net, across the
column, and the stage's data repair runs under the functional constraints, whose case analysis holds
scan_en constant, so it leaves the scan-enable nets alone (the placement stage lifts the case analysis for
its repair, the route stage does not). The pix_clk root wire is a clock net, which the data repair skips.

In pass4 the leaves of u_capture.g_group[2] reached 12.6 ns of input slew on global-route wires, and its
registers' scan inputs failed hold by 8.75 ns::

   clkbuf_3_7__f_u_slice_decoder/u_line_buffer/u_capture.g_group[2].gated_clk/A    2.507   12.661  -10.154 (VIOLATED)
   0 |  0 |  0 |  0 |  +0.0% |  -8.751 | -933.599 | u_slice_decoder/u_line_buffer/u_capture.g_group[2].bits[26]$_DFF_P_/SCD

Its repair brought setup from -5.106 to -3.924 ns, and the last incremental reroute then stopped::

   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

(one gcell over by one track at (1987, 1087) um, among the colour history's nets). In pass4b the
leaf repair before routing had split those leaves, and global routing before repair read -4.83 ns setup
and -1.95 ns hold, with data slews up to 6.6 ns on line-buffer nets. pass4b was stopped after global
routing, as pass4c replaces it.

4. ECO stage
------------

Attempt eco-3 ran flow/eco.tcl (commit 70fedb6, which saves the routed database before the antenna rounds) on pass3's filled database, on 6 threads, to the end: 184 cells changed, 347 nets rerouted, the
router at 0 violations, 18 antenna nets after routing, 1 after the first antenna round and 0 after the
second, 159,059 fill cells.

.. table:: eco-3 on pass3, extracted parasitics (ns, pins).

   ======  ======  ======  =========  =========  ========  ========  ====  ===  ======
   Stage   Mode    Corner  Setup WNS  Setup TNS  Hold WNS  Hold TNS  Slew  Cap  Fanout
   ======  ======  ======  =========  =========  ========  ========  ====  ===  ======
   before  func    slow    -3.788     -1,839.1   +0.151    0         54    50   59
   before  func    fast    +2.271     0          -0.018    -0.052    1     15   59
   after   func    slow    -4.254     -3,981.4   +0.195    0         26    13   4
   after   func    fast    +2.271     0          +0.045    0         0     4    4
   ======  ======  ======  =========  =========  ========  ========  ====  ===  ======

Hold and most of the electrical misses went, but setup lost 0.47 ns. The worst path moved to the colour
history, through two fanout buffers that the repair had added::

   0.249    1.570    1.168    4.488 ^ fanout89559/X (sg13g2_buf_1)
   0.286    1.808    1.570    6.069 ^ fanout89558/X (sg13g2_buf_1)

All 59 fanout violations that the stage saw were antenna diodes counted as loads (u_axi_regs/place80389
drives 8 cells and 8 diodes); the sign-off command leaves diodes out and finds none. The stage now takes
the diodes off their nets for the repair and puts them back before legalization (commit ddc8451).
Attempt eco-4 with that change (6 threads, 2 hours 55 minutes in all) buffered 40 nets at their drivers,
changed 96 cells and rerouted 196 nets. The router reached 0 violations in its sixth iteration (9,664,
2,089, 1,918, 50, 4, 4, 0), and the two antenna rounds left no violation (851, 90, 70, 0 in the first).

.. table:: eco-4 on pass3, extracted parasitics (ns, pins).

   ======  ======  ======  =========  =========  ========  ========  ====  ===
   Stage   Mode    Corner  Setup WNS  Setup TNS  Hold WNS  Hold TNS  Slew  Cap
   ======  ======  ======  =========  =========  ========  ========  ====  ===
   before  func    slow    -3.788     -1,839.1   +0.151    0         54    50
   before  func    fast    +2.271     0          -0.018    -0.052    1     15
   after   func    slow    -3.729     -1,842.5   +0.200    0         32    9
   after   func    fast    +2.272     0          +0.049    0         6     2
   after   shift   slow    +21.996    0          +0.200    0         32    9
   after   shift   fast    +25.968    0          +0.049    0         6     2
   ======  ======  ======  =========  =========  ========  ========  ====  ===

Hold passes at both corners in both modes, capacitance misses fall from 50 to 9 and slew misses at slow
from 54 to 32, and setup holds (-3.729 ns). Slew misses at fast rose from 1 to 6. The stage's fanout
count stays at 59 because it counts the diodes again once they are back. With this result the stage
joins the chain: finishing reads its database. The sign-off command has not run on
eco-4's database.

5. Next
-------

- pass4c: detailed routing, antenna rounds, the ECO stage, finishing, ``make checks`` and a whole
  sign-off run with --record.
- Route stage: lift the case analysis on scan_en and test_mode for its data repair, as the placement
  stage does, so that the split gates' scan-enable nets are buffered; repair the pix_clk root wire; choose
  the axi_clk pad count for both corners.
- Routability west of the line buffers: global routing time went up two to four times with the gaps
  closed. The congestion map of pass4c's global route is to be read before detailed routing.
- The tree stage: the 0.2 ns later core_clk tree of pass4c, and a second clock measurement after the
  reroute that follows the trim.
