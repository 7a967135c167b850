Full pass 7: the frozen RTL routed (build pass9)
================================================

This record takes build pass9 from global route to the end of its ``make signoff``: detailed
routing, antenna repair and fill, the ECO stage, GDS, the own checks and the whole sign-off run.
pass9 is the first routed build of the RTL as it is now frozen (commit a83347c: the decoder's rate
control one group ahead) and of the flow that removes rebuffer chains after each setup repair
(48e8737, 67c6456). Its placement, tree stage and global route are in
runs/placement_buffer_chains.rst, sections 3 and 4.

.. table:: What pass9 is.

   ==================  =========================================================================
   Item                pass9
   ==================  =========================================================================
   Folder              a clean clone of the repository in the build cache, with its own build
                       folder
   RTL                 a83347c (frozen)
   Flow                67c6456; the clone was brought to 4fbec0f before detailed routing, which
                       changed only records, so no stage's inputs changed
   Test cases          those of 4fbec0f (the pictures case changed after it, 6621015)
   Threads             ``make signoff`` on cores 1 to 14, the flow's own thread counts
   Run of record       pass9 is the README's run of record since its sign-off run ended
   ==================  =========================================================================

1. Global route, read again
---------------------------

The global-route database was read back with its guides (``estimate_parasitics -global_routing``,
func mode, slow corner, one thread; scratch script) before detailed routing was resumed:

- core_clk setup -2.748 ns, TNS -395.8 ns over 703 endpoints, all in the decoder's rate control and
  parse (the worst ``u_entropy/u_results.g_group[4]`` to ``u_rate_control/u_state.g_group[0]``);
  axi_clk, rx_word_clk, tx_word_clk and pix_clk have no failing endpoint.
- The tx_word_clk path that failed in pass6 (``u_frame_buffer/g_written_sync[2]`` to
  ``u_forward_tx/t1_class``) meets by +0.071 ns. It still runs through an ``sg13g2_inv_1`` with eight
  loads (0.579 ns edge), two strings of placement buffers (four and five ``buf_1``/``buf_2``) and a
  ``nor4_1`` with a 0.481 ns edge at the register, so extraction can still take it below zero.
- Every register at a scan port (chain heads and tails, the registers that the sign-off clock check
  holds to the mean) arrives within 0.15 ns of its clock's mean register arrival: core_clk 2.165 to
  2.428 ns against a mean of 2.286 ns, axi_clk 2.396 and 2.495 ns against 2.393 ns. In pass6 two
  core_clk chain registers arrived 1.5 ns after the mean.
- Mean and latest register arrival (ns): core_clk 2.286 / 2.912, axi_clk 2.393 / 2.501, rx_word_clk
  2.092 / 2.613, tx_word_clk 1.304 / 1.552, pix_clk 1.467 / 2.054.

2. Detailed routing, antenna repair and fill
--------------------------------------------

Detailed routing (14 threads) took 52 minutes 41 seconds (pass6: 59 minutes) in eight iterations and
ended with no violation::

   violations per iteration   59,282  22,718  22,186  622  13  6  6  0
   [INFO DRT-0198] Complete detail routing.
   Total wire length = 9882136 um.      Total number of vias = 1091918.
   [INFO ANT-0002] Found 71 net violations.

Against pass6 the wire is 3.8% shorter (10,270,212 um) with 1.5% fewer vias (1,108,655).

The antenna stage (32 minutes) cleared 69 of the 71 nets in its first round and the last two in a
second (the router's own count back to 0), then placed 158,380 fill cells (pass6: 156,250).

3. ECO stage
------------

The ECO stage (one hour) renamed 42 nets that shared a name with an instance and extracted the
filled database. Its figures before repair, on extracted wires (ns, pins; the fanout count holds
the antenna diodes, which the sign-off command leaves out):

.. table:: Before the ECO stage, extracted parasitics, func mode.

   ======  ======  ===========  ===========  ===========  =====  =====
   Build   Corner  Setup WNS    Setup TNS    Hold WNS     Slew   Cap
   ======  ======  ===========  ===========  ===========  =====  =====
   pass6   slow    -4.342       -4,018.5     +0.004       177    55
   pass6   fast    +2.269       0            -0.264       25     19
   pass9   slow    -2.942       -830.5       +0.117       12     32
   pass9   fast    +2.287       0            -0.002       0      5
   ======  ======  ===========  ===========  ===========  =====  =====

Setup lost 0.19 ns from the global-route estimate to extraction (pass6: 0.77 ns), and 1,500
endpoints fail (pass6: 2,232). The stage then repaired 47 nets for slew and capacitance (3 resized,
3 buffers), put 31 nets that still broke a limit on a buf_8 beside their driver, sized 12 cells on
the worst setup path (-2.942 to -2.717 ns on the estimate), and added 65 hold buffers (from -0.092
ns, a line-buffer queue register's scan data input). It rerouted 223 nets (112 cells new, resized or
moved): the router's count fell 6,985, 446, 301, 0, the antenna check then found six nets, and one
round of diodes and rerouting cleared them. After the stage, on extracted wires:

.. table:: After the ECO stage, extracted parasitics (ns, pins).

   ======  ======  ===========  ===========  ===========  =====  =====
   Build   Corner  Setup WNS    Setup TNS    Hold WNS     Slew   Cap
   ======  ======  ===========  ===========  ===========  =====  =====
   pass6   slow    -3.649       -3,569.8     +0.195       33     8
   pass6   fast    +2.266       0            -0.095       4      5
   pass9   slow    -2.809       -824.4       +0.135       0      1
   pass9   fast    +2.288       0            +0.048       0      0
   ======  ======  ===========  ===========  ===========  =====  =====

The shift mode ends with setup +22.854 ns at slow and hold +0.048 ns at fast, no slew or capacitance
miss.

4. Own checks
-------------

GDS followed (1 minute), then ``make checks`` on the final database and its extracted parasitics, in
the same ``make signoff``. Slow corner unless stated:

.. table:: Own checks on pass9's routed design, against pass6.

   ===========================================  ======================  ======================  ======
   Check                                        pass9                   pass6                   Result
   ===========================================  ======================  ======================  ======
   core_clk insertion, slow / fast (ns)         3.011 / 1.444           4.246 / 2.531           fail
   core_clk skew, slow / fast (ns)              0.929 / 0.470           2.008 / 1.447           fail
   rx_word_clk skew, slow / fast (ns)           0.713 / 0.267           0.637 / 0.271           fail
   pix_clk skew, slow / fast (ns)               0.808 / 0.369           0.393                   fail
   axi_clk, tx_word_clk skew (ns)               0.233, 0.368            0.317, 0.339            pass
   axi_clk mean less core_clk's, slow / fast    -0.023 / -0.093         -0.029 / -0.119         pass
   worst scheduled group error at slow (ns)     +0.118, line_buffer_cg  +0.113                  pass
   clock slew, worst tree pin, slow (ns)        0.576                   1.642                   (no limit)
   hold buffers (% of cell area)                1.09 (1,447 cells)      2.01 (2,658 cells)      pass
   utilization, start / final (%)               53.98 / 69.04           53.89 / 69.52           pass
   100 um window density (%)                    101.6 at (1700, 300)    103.5 at (1200, 500)    fail
   scan flush (12 chains, 12,005 flops)         0 mismatches            0 mismatches            pass
   reset four-state simulation (12 outputs)     0 unknown               0 unknown               pass
   TopMetal2 spacing                            0 polygons              0 polygons              pass
   ===========================================  ======================  ======================  ======

The shift mode reads the same insertion and skew. Causes, read on the final database with its
extracted parasitics (slow corner, one thread; scratch script):

- core_clk: its 7,499 registers (none of them in a scheduled group) spread from 2.08 to 3.01 ns; 6,685 of them lie between 2.2 and 2.6 ns. The 252 later than 2.7 ns are
  line-buffer queue, slot and even-group registers on about a dozen leaves (``clknet_leaf_494`` to
  ``_507``) in the channels beside the line buffers; the earliest are line-buffer write-data
  registers behind their clock gate at 2.08 ns. The 218 history-slot registers that set pass6's
  4.25 ns are back in the bulk.
- rx_word_clk: two populations. 214 frame-buffer start registers behind their clock gates
  (``u_frame_buffer/g_frame[*].g_group[*].start_clk``) arrive at 1.71 ns, the free tree's registers
  at 2.0 to 2.43 ns (the latest ``u_link_rx/own_data`` and the rate buffer's read-pointer
  synchronizers). The gated branches are built as trees of their own and are not balanced against
  the free tree.
- pix_clk: 309 of 319 registers arrive between 1.49 and 1.7 ns; ten raster registers
  (``u_pixel_out/h_count``, ``pixel_index`` and one pixel-FIFO synchronizer) sit on three leaf
  copies that the tree stage made for loads behind a macro (``clock_leaf_2``, ``_3`` and ``_11``)
  and arrive at 1.81 to 2.30 ns.

5. Sign-off run
---------------

The sign-off run (command version 1.6d) followed the own checks in the same ``make signoff``. Its
checks as they ended (seconds from the start of the run):

.. code-block:: text

   PASS  design       14 of 14 items passed, 4 s
   OPEN  size         1 of 2 items passed, 68 s
   PASS  placement    3 of 3 items passed, 169 s
   PASS  bench        18 of 18 items passed, 188 s
   PASS  structure    7 of 7 items passed, 220 s
   PASS  antenna      1 of 1 items passed, 372 s
   PASS  grid         7 of 7 items passed, 511 s
   PASS  coverage     3 of 3 items passed, 532 s
   PASS  crossings    8 of 8 items passed, 624 s
   PASS  equiv        6 of 6 items passed, 668 s
   PASS  macros       15 of 15 items passed, 1530 s
   PASS  parasitics   3 of 3 items passed, 1766 s
   OPEN  electrical   11 of 19 items passed, 1767 s
   PASS  gatesim      22 of 22 items passed, 1812 s
   PASS  mutants      2 of 2 items passed, 1843 s
   OPEN  slack        38 of 39 items passed, 1846 s
   PASS  corners      12 of 12 items passed, 1852 s
   PASS  power        7 of 7 items passed, 2134 s
   PASS  exceptions   3 of 3 items passed, 2338 s
   PASS  constrained  19 of 19 items passed, 2340 s
   FAIL  clocks       34 of 35 items passed, 2340 s
           fail pending/*: nothing fails under the pending row repeater_core:clocks: remove the row
   PASS  sdc          24 of 24 items passed, 2342 s
   PASS  ir           2 of 2 items passed, 2733 s
   PASS  routing      6 of 6 items passed, 2750 s
   PASS  lvs          12 of 12 items passed, 3278 s
   PASS  rtl          7 of 7 items passed, 3496 s
   PASS  drc          3 of 3 items passed, 9609 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   FAIL  record       13 of 16 items passed, 0 s
           fail excepted_endpoints: 19034, recorded as 19040 (within 0.02)
           fail setup_slack_ns: -2.8092, recorded as -3.7883 (within 0.174)
           fail wire_length_um: 9.8871e+06, recorded as 1.011e+07 (within 2.02e+05)
   SIGNOFF FAIL repeater_core (not signed off): 24 passed; failed: clocks, record; open: size, slack,
   electrical; not applicable: lock, frozen, rebuilt, levels, faults

The run took 2 hours 40 minutes, most of it in DRC. Its figures: bench 345.026 Mpixel/s and 27.985 s
of RTL simulation; coverage 99.34% of lines and 98.03% of branches; mutants 93.3% (control 95%), with
three survivors: the two that tests/proofs proves equivalent and pixel_out's underrun count;
106,298 logic cells and 12,005 registers (119,061 cells from synthesis); die 4,870,662 um2, core
4,773,556 um2, cell area 2,162,311 um2; 9,887,060 um of wire and 1,093,972 vias; power 66.75 mW
(clock 30.70 mW; pass6 67.30 mW); IR drop 0.504% (6.05 mV); 61,240 timed endpoints, 19,034 of them
under the eight exceptions; no DRC violation.

The record check compared against runs/signoff.csv, which held pass3's and pass6's figures. The
checks that give the recorded figures were then run again on pass9's database, with clocks, from
the clone brought to 675d8ab (records only, and signoff/pending without the clocks row), as run
pass9-record::

   signoff run signoff/repeater_core.toml --only bench,size,placement,routing,power,slack,\
       constrained,exceptions,clocks --record

   OPEN  size         1 of 2 items passed, 30 s
   PASS  placement    3 of 3 items passed, 50 s
   PASS  bench        18 of 18 items passed, 66 s
   OPEN  slack        38 of 39 items passed, 620 s
   PASS  power        7 of 7 items passed, 686 s
   PASS  exceptions   3 of 3 items passed, 1191 s
   PASS  clocks       34 of 34 items passed, 1192 s
   PASS  constrained  19 of 19 items passed, 1192 s
   PASS  routing      6 of 6 items passed, 1233 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared

Slack, power and the rest read as in the whole run (setup -2.8092 ns, 1,503 endpoints); the bench ran
the changed pictures case and passed. runs/signoff.csv now holds pass9's figures: setup slack
-2.8092 ns, hold slack +0.0476 ns, power 66.7511 mW, wire length 9.88706e+06 um, 119,061 synthesized
cells, 61,240 timed and 19,034 excepted endpoints, core 4.77356e+06 um2.

The clocks check found every clock item met, the port-register skew among them (pass6: 1.503 ns
on two core_clk chain registers), and failed only on the pending row that still named it; the row
is gone from signoff/pending since. The open items:

- slack: setup at slow in func mode, -2.8092 ns, 1,503 of 25,527 endpoints, 824.4 ns in all. Every
  other slack item passes: hold at every corner in both modes, recovery, removal and pulse width.
- electrical: one pin over the capacitance limit at slow in both modes
  (``u_slice_decoder/u_line_buffer/place69585/X``, 617.8 fF against 600) and one over the fanout
  limit at every corner (``clkbuf_1_0_0_tx_word_clk/X``, 9 against 8); no slew miss.
- size: 1.063e+05 cells against 64,050.

Worst setup and hold per clock, func mode, from its timing reports:

.. table:: pass9 sign-off slack by clock (ns), against pass6.

   ===========  ===========  ===========  ===========  ===========  ==============================================
   Clock        Setup slow   pass6        Hold fast    pass6        Worst setup path
   ===========  ===========  ===========  ===========  ===========  ==============================================
   core_clk     -2.809       -3.649       +0.048       -0.095       u_entropy/u_results to u_rate_control/u_state
   tx_word_clk  -0.545       -1.233       +0.068       +0.058       u_frame_buffer/g_written_sync[2] to
                                                                    u_forward_tx/t1_class[105]
   axi_clk      +0.922       +0.279       +0.084       +0.076
   rx_word_clk  +0.893       +1.032       +0.081       +0.064
   pix_clk      +1.355       +0.920       +0.055       +0.098
   ===========  ===========  ===========  ===========  ===========  ==============================================

The tx_word_clk path takes 9.9 ns from clock to data through 25 levels: an ``sg13g2_inv_1`` on 118
fF (0.54 ns), a ``nor2_2`` and an ``inv_1`` on about 75 fF each (0.70 and 0.65 ns), three ``buf_1``
placement buffers on 51 to 74 fF (1.57 ns) and a ``nor4_1`` on 34 fF (0.86 ns). The ECO stage sizes
only the worst endpoint's path, which is core_clk's, so this path was not sized.

6. Trial: ECO setup sizing over every failing endpoint
------------------------------------------------------

While pass9's sign-off run ran, its filled database was copied to a scratch folder and put through
the ECO stage with one change: ``repair_timing -setup -sequence sizeup`` with ``-repair_tns 100``
(every failing endpoint) in place of ``-repair_tns 0`` (the worst endpoint's path). It ran on seven
threads at the lowest priority beside the sign-off run, so its times are not comparable.

.. table:: ECO stage on pass9's filled database, func mode, slow corner (ns, pins).

   ==============================================  =================  =================
   Figure                                          Stage (pass9)      Trial
   ==============================================  =================  =================
   setup before repair, WNS / TNS (extracted)      -2.942 / -830.5    -2.942 / -830.5
   cells sized up                                  12                 1,609
   setup after sizing, on the estimate             -2.717 / -820.9    -2.714 / -244.5
   failing endpoints after sizing                  1,500              605
   nets routed again                               223                3,276
   antenna rounds after the reroute                1                  2
   setup after the stage, WNS / TNS (extracted)    -2.809 / -824.4    -3.193 / -390.8
   hold after the stage, fast                      +0.048             +0.047
   slew / capacitance pins, slow                   0 / 1              1 / 3
   ==============================================  =================  =================

Sizing every endpoint halves the total negative slack but leaves the worst path where it was on the
estimate, and after the reroute of 3,276 nets the worst path reads 0.48 ns worse than on the
estimate, against 0.09 ns after the stage's 223 nets; which rerouted nets came back longer was not
traced. It is not in the flow.
Sizing on the worst path of each clock (which would reach tx_word_clk's) with a small reroute is the
form that this reading supports; it has not been tried.

7. Next
-------

In order of what they would remove from the open items:

- core_clk setup (-2.809 ns, 1,503 endpoints with tx_word_clk's): the worst paths run from the
  entropy decoder's result registers through the rate control's range update into its state, 30 to
  50 levels of logic. Only an RTL change reaches them; this report is the reason that a change after
  the freeze would name.
- tx_word_clk setup (-0.545 ns): size the worst path of each clock in the ECO stage, not only the
  worst path of the design, so that this path's inv_1, buf_1 and nor4_1 drivers are sized; section
  6 says why sizing every endpoint is not the way.
- rx_word_clk skew (0.713 ns): delay the frame buffer's gated branches to the free tree's arrival in
  the tree stage, as the schedule step does for macro pins, or hang their clock gates lower.
- pix_clk skew (0.808 ns): hang the leaf copies for loads behind a macro at the tree level whose
  arrival matches (the balanced attach level of pass7, runs/full_pass_6.rst section 5).
- core_clk insertion and skew (3.011 and 0.929 ns): the same for the line-buffer leaves in the
  channels beside the line buffers, which arrive 0.5 ns after the bulk.
- Electrical: the tx_word_clk buffer with nine loads (the tree stage's fanout bound on that level)
  and one line-buffer data net at 617.8 fF.
- Density (101.6% in a 100 um window): not addressed by any of the above.
