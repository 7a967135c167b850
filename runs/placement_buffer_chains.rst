Rebuffer chains and the QP lookahead placed again (place-14, place-15)
=====================================================================

Two placements of the QP-loop lookahead candidate (runs/placement_qp_candidate.rst, section 1) with the
flow of this round, and the cause of about a third of its placed core_clk miss: chains of rebuffer
cells that the resizer's setup repair strings on paths that it cannot mend.

1. place-14: the candidate with the flow of 79576ba
---------------------------------------------------

Clone of commit 79576ba with the candidate's RTL applied (five decoder files, ports unchanged), ``make
place global_route`` on eight threads. Before it, ``signoff run --only lock,design,bench`` on the clone:
design 14 of 14, bench 18 of 18 items (FIGURE decoder_mpixel_per_s 345.03; 89 s on a loaded machine).

Placed, slow corner, func mode: core_clk -2.076 ns (TNS -341.2 ns, 658 endpoints), tx_word_clk
-0.319 ns, the other clocks met (place-9, the frozen RTL with the flow of its day: -2.435 ns, TNS
-1,049 ns, 1,555 endpoints; place-13, pass6's placement of the frozen RTL: -2.642 ns, TNS -646.7 ns).
The worst path, parse state to parse results (``u_entropy/u_state.g_group[1].bits[2]`` to
``u_entropy/u_results.g_group[4].bits[14]``), holds 25 ``sg13g2_buf_1`` cells named ``rebuffer*`` in a
row, each driving the next, from 4.94 to 7.92 ns of the path::

     1    0.01    0.06    0.19    4.94 ^ .../g_unit[0].u_substream/rebuffer84972/X (sg13g2_buf_1)
     1    0.01    0.07    0.14    5.08 ^ .../g_unit[0].u_substream/rebuffer84436/X (sg13g2_buf_1)
     ...
     1    0.01    0.06    0.13    7.79 ^ .../g_unit[0].u_substream/rebuffer84413/X (sg13g2_buf_1)
     1    0.01    0.06    0.13    7.92 ^ .../g_unit[0].u_substream/place59326/X (sg13g2_buf_1)
                                 -2.08   slack (VIOLATED)

Their placed locations lie within 60 um of each other (x 75 to 102 um, y 1,580 to 1,596 um), so the
chain is no repeater line: it is about 2.8 ns of delay that the buffer move of ``repair_timing`` left
behind. 248 of the design's 509 rebuffer cells stood in such chains (one load, next to another
rebuffer cell).

The same build went on through the tree stage and global route (run pass8-groute, no overflow). Before
the route stage's repair it read -3.87 ns (TNS -1,685.4 ns), against -4.67 ns (TNS -3,512.9 ns) for
pass6 at the same point; its repair reached -3.52 ns, and after the repaired cells were legalized and
rerouted it read -4.21 ns (TNS -1,730.2 ns; pass6 -3.57 ns, TNS -2,619.1 ns). The worst path came back
longer after that reroute, so the global-route WNS of one build moves by 0.7 ns between two readings.

2. Trial: chains removed, repair by sizing
------------------------------------------

Scratch script on the detail-placed databases, placement parasitics, one thread: remove the chain
cells with ``remove_buffers``, then ``repair_timing -setup`` with the moves given.

.. table:: Placed core_clk setup, slow corner, func mode (ns).

   ===============================================  ==================  ==================
   Step                                             place-14 (candidate) place-13 (frozen)
   ===============================================  ==================  ==================
   as placed                                        -2.076 / -342.3     -2.642 / -646.7
   chain cells removed (248; 91)                    -1.949 / -175.8     -2.612 / -636.0
   then repair, sizeup and swap                     -1.842 / -84.8      -2.568 / -152.7
   then repair, sizeup, swap and buffer (instead)   -1.812 / -149.9     (not run)
   ===============================================  ==================  ==================

With the buffer move in the second repair, 131 new rebuffer cells came back and TNS stayed near the
first figure, so the flow's repair after the removal sizes and swaps only. Hold is not touched at this
stage (-0.665 ns before and after; the tree stage repairs hold).

3. In the flow (48e8737), place-15
----------------------------------

flow/buffer_chains.tcl removes the chain cells and repairs by sizing and swapping after each setup repair
that may have made them: at detailed placement, in both setup rounds of the tree stage and in the
global-route stage's setup repair. Its guard stops the stage if a name matches no cell or several,
since ``remove_buffers`` with an empty or unmatched argument strips every buffer.

place-15 is a clean clone of 48e8737 with the candidate's RTL, ``make signoff`` on eight threads
(build pass9). Its detailed placement stage printed::

   detail place: 248 rebuffer chain cells removed, setup before -1.907 ns (TNS -229.714)
   detail place: after removal and sizing, setup -1.811 ns (TNS -77.093)

and its placed report (``make build/flow/reports/3_3_timing_func.txt``) reads core_clk -1.846 ns (TNS
-89.7 ns, 245 endpoints), tx_word_clk +0.087 ns and every other clock met. Against place-9, the frozen
RTL with the flow of its day, that is 0.59 ns of WNS and 92% of TNS; the placed target of -0.43 ns is
still missed by 1.42 ns. The three worst paths of its report all run from the parse results into the
rate control's state (``u_entropy/u_results`` to ``u_rate_control/u_state``, -1.85 to -1.45 ns), the
range update; in the trial's copy of that path (section 2) it is about 50 levels of logic, with 2.8 ns
in buffers that placement's electrical repair put on fanout and wire.

4. pass9 through global route
-----------------------------

pass9's tree stage removed 130 and 210 chain cells in its two setup rounds and ended at -1.989 ns (TNS
-98.2 ns; pass6's tree stage: -2.695 ns, TNS -831.9 ns). Its first global-route stage stopped with
signal 11 in ``GlobalRouter::removeNet``, called from ``remove_buffers`` straight after the stage's
setup repair, on nets that the repair had just made. With the changed cells legalized and rerouted
before the removal (67c6456) the stage ran through (run pass9-groute, no overflow):

.. table:: Global route of pass9 against pass6, slow corner, func mode.

   ==========================================  ===================  ===================
   Figure                                      pass6                pass9
   ==========================================  ===================  ===================
   core_clk latest / mean register (ns)        3.693 / 2.575        2.895 / 2.274
   clock inputs over 0.8 ns (route stage)      3                    0
   setup before repair, WNS / TNS (ns)         -4.67 / -3,512.9     -2.64 / -722.7
   chain cells removed, after sizing (ns)      (none)               114, -2.673 / -382.8
   setup after repair, WNS / TNS (ns)          -3.57 / -2,619.1     -2.75 / -390.3
   hold after repair (ns)                      +0.05                +0.05
   slew / capacitance / fanout misses          44 / 8 / 2           0 / 0 / 1
   ==========================================  ===================  ===================

Detailed routing of pass9 started after it. Nothing past global route has a figure yet.
