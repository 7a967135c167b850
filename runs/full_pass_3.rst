Full pass 3: the frozen RTL from placement to sign-off
======================================================

Run pass3 took the place-9 database (RTL of commit 2e63289, 104,443 logic cells, NUM_STREAMS 4) through
the committed stages from the clock tree on, with ``make finish`` in build/flow: flow/cts.tcl and
flow/route.tcl as of commit b952c55 on 8 threads, then flow/detail_route.tcl, flow/antenna.tcl (both on 14
threads) and flow/finish.tcl as of commit 51a0eda. It is the first routing of the RTL that stands in rtl/,
and the run behind the RTL freeze. A second ``make signoff`` in a fresh clone of the repository (section
7) ran beside it up to global routing, as a check that the committed files rebuild the same result.

1. Clock tree and repair
------------------------

The tree stage is unchanged since run pass2 and gave the same figures, move for move, in 44 minutes.
The scheduled groups hung on their taps, the axi_clk root took ten pads against core_clk, and timing
repair at placement parasitics ended as follows::

   schedule rate_model           target 1.400  arrival 1.469 ns  2 delay cells
   core_clk less axi_clk  slow -0.133  fast 0.099 ns
   final |  1 |  199 |  223 |  0 |  250 |  +0.1% |  -2.534 |  -647.0 | ... | u_slice_decoder/model_error_q/D
   [INFO RSZ-0032] Inserted 1183 hold buffers.
   [INFO RSZ-0033] No hold violations found.

2. Clock leaves
---------------

Run pass1 missed the sign-off bar on clock-pin slew (150 ps at typical) on 40 registers, on leaf nets
whose wire, more than their driver, sets the edge (0.70 ns at slow against 0.64 ns at typical on the
worst pin). The global route stage now repairs those leaves first, on placement parasitics: a leaf
driver below buf_16 is sized up, and the far pins of a buf_16 leaf get a buf_16 of their own. Three
rounds at most; this run took two, sizing 18 drivers and adding 20 leaf buffers (27 nets in all, most
of them pix_clk leaves and the line buffer's gated capture and write-data groups). On the same tree the
worst register clock-pin slew at slow fell from 0.486 ns to 0.150 ns.

The first attempt made these edits inside global routing's incremental mode, after the route, and
stopped in its third round::

   [ERROR EST-0104] inconsistent parasitics state

Moving the rounds ahead of global routing, on placement wires, cleared it (commit b952c55).

3. Global route and repair
--------------------------

Global routing needed 30 extra congestion iterations (14 minutes) and ended with no overflow::

   Metal2          434816        275194           63.29%             0 /  0 /  0
   Metal3          788976        534334           67.73%             0 /  0 /  0
   Total          2964690       1391888           46.95%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 12830270 um

Pass1 ran no repair after global routing, which left 6 ns slews on line-buffer nets. This stage now
repairs design rules, then setup in func, then hold in func, shift and func again, on the router's
wires, with incremental legalization and rerouting after each step. The repair on this run:

.. table:: Timing on global-route parasitics, slow corner for setup, both corners for hold, ns.

   ============================  =========  ===========  ==========  ==========================
   Step                          Setup WNS  Setup TNS    Hold WNS    Repairs
   ============================  =========  ===========  ==========  ==========================
   Before repair                 -4.50      -1,910.9     -2.07
   Slew and capacitance          -4.166     -1,453.0                 93 buffers, 87 nets
   Setup (func, 1,500 moves)     -3.859     -1,161.7                 1,073 sized, 436 buffers
   Hold (func, shift, func)                              +0.051      244 buffers
   After repair                  -4.02      -1,084.5     +0.05
   ============================  =========  ===========  ==========  ==========================

Antenna repair then cleared 412 violations in five rounds (158 jumpers in 133 nets among the fixes)::

   [INFO GRT-0012] Found 412 antenna violations.
   [INFO GRT-0012] Found 0 antenna violations.
   [INFO ANT-0002] Found 0 net violations.

The remaining setup miss is the decoder's QP and parse loop, the same paths as at placement, made
about 1.5 ns longer by routed wires.

4. Detailed route
-----------------

Detailed routing started at 11:21 UTC on 8 threads. Pin access took 9 minutes, and the violation count
per iteration ran as follows::

   iterations 0-3      65,287   24,930   23,897    1,301
   iterations 4-12        242       61       35       31    27    27    21    20    20
   iterations 13-24         5        5        5        5     7     3     3     3     3    3    3    3
   iterations 25-32         2        2        2        2     2     2     2     2

The first three iterations took 38, 28 and 28 minutes, as in pass1. Unlike pass1, which reached zero at
its fifteenth iteration, two violations stayed through the stubborn-tile iterations, each of one to
five minutes. The count reached zero in the 41st iteration, at about 15:05 UTC, 3 hours 45 minutes after
the start, with 10.11 m of signal wire and 1,095,036 vias. The check that follows found 85 nets over the
antenna ratio, twice pass1's 40::

   [INFO DRT-0198] Complete detail routing.
   [INFO ANT-0002] Found 85 net violations.
   [INFO ANT-0001] Found 91 pin violations.

The first antenna round (diodes beside the failing pins, then the router again) ran pin access over the
whole design again and took about 35 minutes; its first iteration left 3,288 violations around the new
diodes, which the router cleared, and it brought the antenna check down to one net::

   [INFO ANT-0002] Found 1 net violations.
   antenna repair after detailed routing, round 2

The second round was still running at the end of that session (21 violations after its first
iteration), and the stage, which wrote its database only after the antenna rounds and fill, lost all of
it. The stage was then split in two: detailed routing writes 5_2_route.odb as soon as the router ends,
and the antenna rounds (two at most) and the fill cells form a stage of their own (5_3_fill.odb). Both
run on 14 threads. Global routing's script lost only its detailed-route branch in the split, so its
database was kept.

Detailed routing ran again from the same global-route database at 14 threads. Its violation counts were
the same at every iteration, and it ended with the same 10.11 m of signal wire and 1,095,036 vias and the
same 85 antenna nets, in 2 hours 35 minutes (pin access 7 minutes, iterations 2 hours 28 minutes) against
3 hours 45 minutes at 8 threads. The first three iterations gained most (23 minutes each against 28 to
38); the stubborn-tile iterations of the tail gained less. Wire per layer::

   Metal2  2,059,085 um    Metal3  3,785,577 um    Metal4  1,956,200 um    Metal5  2,311,092 um

5. Antenna repair, finish and sign-off
--------------------------------------

The antenna stage read the routed database, put 141 diodes and 4 jumpers beside the 85 failing nets and
ran the router again (pin access 6 minutes, then 5,177, 2,681, 2,640, 45, 6, 4, 4 and 0 violations in 23
minutes). One net was still over the ratio, and the second round (one diode, 42, 6, 7 and 0 violations in
23 minutes) left none::

   [INFO ANT-0002] Found 0 net violations.
   [INFO DPL-0001] Placed 159210 filler instances.

Finishing wrote the final database, netlist, parasitics and GDS at 20:28 UTC. The sign-off command
(``signoff run signoff/repeater_core.toml --record -j 12``, version 1.6d) and ``make checks`` then ran
on the result. The picture is runs/routed_pass3.png.

5.1 Timing at sign-off
~~~~~~~~~~~~~~~~~~~~~~

The worst path of each clock, read from the command's setup and hold reports (ns):

.. table:: pass3, worst slack per clock, func mode.

   ===========  ==========  ==========  =========  =========
   Clock        Setup slow  Setup fast  Hold slow  Hold fast
   ===========  ==========  ==========  =========  =========
   core_clk     -3.788      +3.554      +0.151     -0.006
   axi_clk      +0.047      +6.432      +0.152     +0.031
   rx_word_clk  +1.886      +2.890      +0.205     +0.052
   tx_word_clk  -0.598      +2.271      +0.374     -0.018
   pix_clk      -0.943      +4.029      +0.215     +0.049
   ===========  ==========  ==========  =========  =========

Shift mode meets setup by more than 21 ns on every clock, and its hold figures are within 1 ps of func
mode's. The
setup misses at slow:

- core_clk, 1,804 of 25,292 endpoints, 1,839 ns in all: the decoder's QP loop
  (u_rate_control/u_state to u_entropy/u_state), as at placement (-2.435 ns) and global route (-4.02 ns).
- pix_clk, -0.943 ns: pixel FIFO read pointer to the panel_rgb output flops
  (u_pixel_out/u_pixel_fifo/rd_binary[1] to u_pixel_out/panel_rgb[15]).
- tx_word_clk, -0.598 ns: slot table entry to the stream slot register
  (u_forward_tx/t1_entry[0] to u_forward_tx/stream_slot[23]).

Hold misses by 6 ps on one endpoint (pixel FIFO to a scan data input of the decoder's output group) and
by 18 ps on three link_tx_data outputs at fast; both are small enough for an ECO. The one pulse-width
miss (-1.197 ns at slow) is the clock pin of u_capture.g_group[5].bits[13], the register with the 2.98 ns
clock slew below.

5.2 Clock tree and electrical figures
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The own clock report, on the finish stage's extracted parasitics:

.. table:: pass3, own clock checks (ns).

   ======================================  ======  ======  ======
   Figure                                  Slow    Fast    Target
   ======================================  ======  ======  ======
   core_clk insertion delay                4.005   2.749   2.7
   core_clk skew outside scheduled groups  2.118   1.867   0.6
   axi_clk skew                            0.254   0.142   0.6
   rx_word_clk skew                        0.451   0.227   0.6
   tx_word_clk skew                        0.183   0.118   0.6
   pix_clk skew                            0.438   0.249   0.6
   axi_clk mean less core_clk mean         +0.404  +0.093  0.15
   worst clock pin slew, core_clk          2.984   2.860
   ======================================  ======  ======  ======

Five of the seven scheduled groups land early at slow, by 0.17 to 0.36 ns (line buffer Y/Co and Cg,
rate buffer read and write, rate model); the two frame buffer groups are within 0.09 ns.

One register sets the core_clk figures. Its clock leaf, driven from a buf_16 in the 60 um channel between
the line buffers u_lb1 and u_lb2, also serves registers on the far side of u_lb2, and the channel is
closed at its east end by the core edge. The router had to leave the channel westward and come back
round the macro: the leaf net carries 6,234 um of wire for five pins::

   clknet_2_2__leaf_..._u_capture.g_group[5].gated_clk   wire 6,234 um
     clkbuf_2_2__f_... (buf_16)  at (2437, 614)
     u_capture.g_group[5].bits[13]  at (2473, 864)     slew 2.98 ns at slow
     bits[4], [10], [12]         at y = 305 to 330      slew 0.84 ns

Six more leaves of the same two gated clocks (u_capture.g_group[4] and [5], u_write_data.g_group[1])
have their buffers in that channel and their registers above u_lb2, with 1.0 to 1.6 mm of wire for four
or five pins and slews of 0.32 to 0.85 ns. These leaves hold 30 of the 31 clock pins over 0.3 ns at
slow; the command counts 40 pins over its 150 ps limit at typical. The electrical check counts 54 pins over the slew limit and 50 over the capacitance limit at
slow, the worst on line-buffer data nets from the same registers (place79149/X 757.5 fF,
u_capture.g_group[5].bits[4]/Q 475.6 fF): the same dead-end channels hold registers whose loads lie
round a macro. The clock-leaf repair before global routing could not see this, since placement wires
run straight through the macros.

The cause is the floorplan: the three line buffers reach the east core edge, so the channels between
them are open only to the west, and the placer and the tree builder both put cells there. The fix
is a placement blockage over each closed channel beyond the macros' pin side, or line buffers set off
the core edge so that every channel has two ends.

5.3 Other own checks
~~~~~~~~~~~~~~~~~~~~

.. table:: pass3, own checks other than the clock report.

   ============  ============================================================  ======
   Check         Figure                                                        Result
   ============  ============================================================  ======
   hold_buffers  1,563 buffers, 25,523 um2, 1.19% of 2,153,484 um2             pass
   utilization   53.89% at start, 69.33% final, densest 100 um window 102.3%   fail
                 at (900, 500) um, beside the rate buffer u_rb0
   scan_flush    11,891 scan flops in twelve chains, 0 mismatches              pass
   reset_sim     12 control outputs, 200 samples, 0 unknown                    pass
   tm2_spacing   no TopMetal2 polygon                                          pass
   ============  ============================================================  ======

The utilization check counts each cell in the window that holds its centre, so a full window can read a
little over 100%. The window lies just east of u_rb0's halo; which cells fill it was not read.

5.4 Sign-off run
~~~~~~~~~~~~~~~~

The whole run started at 20:28 UTC and ended at 23:15 UTC; the design rule check took most of it (2 hours
38 minutes). Its main figures went to runs/signoff.csv. Every check ran:

.. table:: pass3, sign-off run, by check.

   ===========  ======  ========  =======
   Check        Result  Items     Seconds
   ===========  ======  ========  =======
   lock         pass    2 of 2    0      
   design       pass    14 of 14  5      
   bench        pass    17 of 17  116    
   coverage     pass    3 of 3    358    
   mutants      pass    2 of 2    1769   
   gatesim      fail    20 of 21  1628   
   size         open    1 of 2    58     
   equiv        pass    6 of 6    485    
   rtl          fail    7 of 8    3463   
   structure    pass    7 of 7    187    
   crossings    pass    8 of 8    487    
   frozen       n/a               0      
   placement    pass    3 of 3    105    
   macros       pass    15 of 15  1249   
   grid         pass    7 of 7    767    
   routing      pass    6 of 6    2837   
   antenna      fail    1 of 2    338    
   power        pass    7 of 7    1848   
   ir           fail    2 of 3    2489   
   drc          fail    3 of 4    9459   
   lvs          fail    12 of 13  3002   
   corners      pass    12 of 12  1521   
   parasitics   pass    3 of 3    1249   
   slack        open    32 of 39  1513   
   clocks       open    32 of 34  1981   
   electrical   open    7 of 19   1250   
   sdc          pass    24 of 24  1982   
   constrained  pass    19 of 19  1981   
   exceptions   pass    3 of 3    1979   
   rebuilt      n/a               0      
   levels       n/a               0      
   goals        pass    1 of 1    0      
   faults       n/a               0      
   record       n/a               0      
   ===========  ======  ========  =======

The verdict was SIGNOFF FAIL, and it came only from pending rows. Six checks (gatesim, rtl, antenna, ir,
drc, lvs) passed on every item of their own and failed on the item that flags a pending row under which
nothing fails any more: those rows were written for the older pass1 design. They have been removed. Every
other miss of the run (size, slack, clocks and electrical) stands on the pending list; the run has not
been repeated with the shorter list. Figures of the
checks that passed:

- drc: 862 rules of the kit's deck, no marker; the GDS holds every shape and cell of the database. The
  command notes that density was not checked, and that the SRAMs are black boxes.
- lvs: 312,136 instances, 153,015 nets and 308 ports compared, no open, short or port fault.
- rtl: 137 of 137 outputs, 12,012 of 12,030 register next states, every clock, reset and macro input
  proved equal to the RTL (scan_en and test_mode at 0); the other 18 compare points rest on 64 random
  runs of 20,000 cycles without a difference.
- gatesim: all ten bench runs pass on the synthesized and the final netlists, from four start states.
- ir: static drop 0.065% on VSS and 0.064% on VDD, at 58.6 mW; power 58.6 mW.
- antenna: no net breaks a rule.

The bench's runs took 42 s in all in this run, and 42 s again in a later run of the bench alone,
against the 40 s that they must stay under.

6. ECO on the routed database (attempt eco-1)
---------------------------------------------

A scripted ECO stage between detailed routing and finishing was tried on a copy of pass1's routed
database, which fails setup, hold, slew and capacitance. It extracted the wiring in a separate session,
timed both modes at both corners on the extracted parasitics, repaired on them and sent only the changed
nets back to the routers. Before any repair, pass1's routed database read as follows (ns, pins):

.. table:: pass1 routed database on extracted parasitics, 5% OCV.

   =====  ======  =========  =========  ========  ========  =====  ===
   Mode   Corner  Setup WNS  Setup TNS  Hold WNS  Hold TNS  Slew   Cap
   =====  ======  =========  =========  ========  ========  =====  ===
   func   slow    -7.775     -6,630.6   -0.211    -2.38     141    74
   func   fast    +1.966     0          -0.376    -30.92    11     74
   shift  slow    +22.446    0          -0.211    -2.38     141    74
   shift  fast    +25.792    0          -0.376    -30.92    11     74
   =====  ======  =========  =========  ========  ========  =====  ===

The repair itself was quick (5 minutes: 53 buffers from repair_design, 194 hold buffers, 1,175 cells
changed, 2,022 nets to reroute). Two things stopped the stage:

- repair_timing turns a routed design's parasitics into estimates from the stored guides, which failed on
  that database (``[ERROR RSZ-0074] ... found route to 5 pins, expected 6``), so the stage had to call
  the resizer's setup and hold repair on placement estimates;
- the detailed router keeps the wires of untouched nets (8.830 m of wire against 8.820 m before) but
  still runs pin access over the whole design (18 minutes on 4 threads) and every iteration over the
  whole die; its first iteration took 18.5 minutes and left 10,951 violations, mostly Metal2 to Metal5
  shorts around the 2,022 rerouted nets. The test was stopped after 56 minutes.

The stage did not land in the flow. The next attempt keeps the ECO to sizing and hold buffers in free
sites, reuses the stored pin access (``detailed_route -no_pin_access``, untried), and is judged on pass3's
routed database.

Attempt eco-2 ran on pass3's filled database (5_3_fill.odb) with a new script, flow/eco.tcl. It extracts
the wires in a session of its own with the via resistance of the technology LEF and the kit's maximum and
minimum capacitance factors. Its worst slacks before repair were within 2 ps of the sign-off command's on
pass1 and equal to them on pass3 (func slow setup -3.788 ns, TNS -1,839.1; fast hold -0.018 ns; 54 slew and 50 capacitance pins at
slow). It then follows the recipe of the command's closing notes: fill cells out, incremental global
routing, repair_design on Steiner estimates (RSZ-0074 no longer stops it), a buf_8 beside the driver of
each net still over its limit, setup by sizing on the worst path only, hold in both modes, legalization
with every unchanged cell locked, the wires of every touched net destroyed, and the router on the rest. On
pass3 it changed 184 cells (8 resized and 92 buffers from repair_design, 42 driver buffers, 8 setup
resizes, 36 hold buffers) and sent 347 nets back to the router. The router's pin access again covered
the whole design (15.5 minutes on 6 threads), and its first iteration left 7,256 violations after 17
minutes. The router then reached 0 violations in its seventh iteration (7,256, 2,285, 2,230, 43, 4, 4, 0),
about 1 hour 20 minutes after the stage started. The rerouted nets broke the antenna rule on 18 nets,
where the input had none; the stage's first antenna round (diodes, pin access and routing again) left one
net and the router again at 0 violations (1,814, 106, 50, 0), and the second round was running when this
record was written. The after-repair figures are therefore not known, and the stage stays outside the
chain to ``make finish``. Each antenna round costs another pass of pin access over the whole design,
so the next attempt should add the diodes of the touched nets before the router runs.

7. Rebuild from a clean checkout
--------------------------------

``make signoff`` ran in a fresh clone of the repository, in a build folder of its own, from commit
3e91f68, updated to b952c55 before its global route stage (only flow/route.tcl and flow/backend.mk
changed between the two, and neither is an input of an earlier stage). Its synthesized netlist differs
from pass3's only in the source-path attributes, and its databases are byte for byte equal to pass3's::

   86413a4a9b369b3e  3_2_detail_place.odb   (both)
   6a2f8848097e74b7  4_1_cts.odb            (both)
   cf76cc8fdbe84e4f  5_1_global_route.odb   (both)

(first 16 hex digits of each SHA-256). The clone was stopped at the start of detailed routing, so that
pass3's router had the machine, and has not run detailed routing, finishing, the own checks or the
sign-off command.

8. Next
-------

The next fixes, in order of the misses that they remove:

- Floorplan of the line buffers: keep every cell out of the 60 um channel between u_lb1 and u_lb2, which
  has no pins on either side, and give the channel between u_lb0 and u_lb1 a way out at its east end
  (line buffers set off the core edge). This removes the detoured clock leaves and data nets behind the
  core_clk insertion, skew, clock slew and pulse-width misses and most of the electrical ones. A trial
  placement (place-12, a clone of commit 0be3709 with a hard placement blockage over the channel, on 4
  threads, through the clock tree) shows that a blockage is not enough: global placement kept out, but
  the detailed placer legalizes repair and clock buffers into the rows that the blockage covers, so the
  clock tree still had 48 drivers in the channel (29 in pass3) and 46 clock nets with pins on both sides
  of a line buffer (27 in pass3). The rows themselves must be cut over the channel. place-12 placed at
  core_clk -2.836 ns (TNS -403.1), tx_word_clk +0.298, pix_clk +0.360 ns.
- Close the core_clk gap in the decoder: the parse-loop lookahead and the decoder's schedule groups, since
  the QP-loop candidate and its second round (runs/placement_qp_candidate.rst) stop at -1.4 to -1.7 ns
  placed.
- pix_clk (-0.943 ns, pixel FIFO read pointer to panel_rgb) and tx_word_clk (-0.598 ns, slot table entry
  to stream slot): one register stage or a local cut each, after reading the paths at placement.
- Balance axi_clk against core_clk (+0.404 ns at slow) and land the scheduled groups on their targets
  (0.17 to 0.36 ns early), with repeaters on the long wires from the core_clk port buffer to the groups.
- The remaining hold misses (6 ps and 18 ps at fast) by an ECO stage on the routed database (section 6).
