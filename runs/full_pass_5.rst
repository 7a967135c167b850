Full pass 5: pass4c routed, and the clock nets that the router takes round macros
==================================================================================

This round carried pass4c (the flow of commit c11c76c, with the ECO stage of 02c0ddf in the chain) from
global route through detailed routing, the antenna rounds and the ECO stage, and read the global router's
clock wires closely. It found why the core_clk tree's figures get worse after routing, changed the route
and tree stages, and tried those changes at global route. RTL, floorplan and placement are those of
pass4c. No figure of the README's targets table comes from this round unless the table says so.

.. table:: Builds of this round, each in its own folder under the build cache.

   ======  ==========  ========================================================  ==============================
   Build   Commit      What it is                                                Reached
   ======  ==========  ========================================================  ==============================
   pass4c  02c0ddf     pass4c's global route, resumed with ``make finish``       see section 1
   pass4d  ec75926     route stage of ec75926 on pass4c's tree database, trunk   clock step after global route,
                       bar 0.15 ns                                               stopped by hand
   pass4e  ec75926     as pass4d, clocks routed on Metal4 and Metal5 only        stopped with signal 11
   pass5   f8807d8 to  clean clone, ``make place`` then ``make cts`` and         global route, stopped with
           a26f3e1     ``make global_route`` (route stage of d399c30)            signal 11 (see section 3)
   pass4f  6ffe1aa     tree stage and route stage of 6ffe1aa on pass4c's         see section 4
                       placement
   ======  ==========  ========================================================  ==============================

The pass5 clone was afterwards reset to commit 07578e9 and ``make global_route`` started in it again
(section 3 gives its clock step; the stage had not ended when this record was written).

pass5's detail-placed and tree databases came out byte for byte equal to pass4c's (``cmp``), so the
flow from a clean clone repeats at a fixed thread count, and pass4d, pass4e and pass4f, which start from
pass4c's databases, stand for what the clean clone builds with the same scripts.

1. pass4c: detailed routing, antennas and the ECO stage
-------------------------------------------------------

Detailed routing (14 threads) took 2 hours 44 minutes and 32 iterations to reach no violation (72,027,
27,908, 26,141, 1,362, 216 ... 1, 0): 10.35 m of wire and 1.12 million vias. The antenna stage took an
hour: 73 nets in the first round, 0 after three repair passes and a reroute of 5,280 router violations
down to 0; 2 nets in the second round, then 0; 156,049 fill cells.

The ECO stage read the filled database with extracted parasitics:

.. table:: pass4c before the ECO stage, extracted parasitics (ns, pins), against pass3 at the same point.

   ======  ======  ======  ===============  ===============  ===============  ============  ============
   Build   Mode    Corner  Setup WNS        Setup TNS        Hold WNS         Slew          Cap
   ======  ======  ======  ===============  ===============  ===============  ============  ============
   pass3   func    slow    -3.788           -1,839.1         +0.151           54            50
   pass3   func    fast    +2.271           0                -0.018           1             15
   pass4c  func    slow    -4.760           -3,639.5         +0.073           201           73
   pass4c  func    fast    +1.707           0                -0.156           35            23
   ======  ======  ======  ===============  ===============  ===============  ============  ============

pass4c routed worse than pass3 on every count. Section 2 gives the cause found in its global route.

The ECO stage (14 threads, about an hour and a half) took 490 antenna diodes off their nets for the repair,
buffered 76 nets at their drivers, resized 26 cells for setup and added 81 hold buffers: 199 cells new,
resized or moved and 405 nets routed again. The router reached no violation, and one antenna round
(22 nets, then 1, then 0; the router's 215 violations down to 0) left none.

.. table:: pass4c after the ECO stage, extracted parasitics (ns, pins).

   ======  ======  ===============  ===============  ===============  ============  ============
   Mode    Corner  Setup WNS        Setup TNS        Hold WNS         Slew          Cap
   ======  ======  ===============  ===============  ===============  ============  ============
   func    slow    -4.028           -2,757.3         +0.240           63            16
   func    fast    +2.274           0                -0.002           20            8
   shift   slow    +22.268          0                +0.240           63            16
   shift   fast    +25.459          0                -0.002           20            8
   ======  ======  ===============  ===============  ===============  ============  ============

The stage took 0.73 ns off the worst setup path and most of the electrical misses, and left one hold
endpoint 2 ps short at fast. It still ends worse than pass3 after its own ECO (attempt eco-4: -3.729 ns,
32 slew and 9 capacitance misses). These are the stage's figures.

Finishing wrote pass4c's GDS, and ``make checks`` ran on its final database (build/flow/checks of the
pass4c folder; the target fails, as in pass3):

.. table:: Own checks on pass4c's final database against pass3's.

   ====================================  ===================  ===================
   Figure                                pass3                pass4c
   ====================================  ===================  ===================
   core_clk insertion, slow / fast (ns)  4.005 / 2.749        4.809 / 3.181
   core_clk skew outside groups, slow    2.118                2.582
   core_clk mean arrival, slow           2.217                2.594
   pix_clk skew, slow                    0.438                1.841
   worst clock-pin slew core / pix       2.98 / -             3.411 / 2.391
   axi_clk less core_clk, slow / fast    +0.404 / +0.093      -0.066 / -0.144
   scheduled groups off by over 150 ps   5 of 7 (early)       4 of 7 (0.19 to 0.64 early)
   hold-buffer area                      1.19%                2.18% (2,892 buffers)
   densest 100 um window                 102.3%               103.7% at (1200, 500) um
   scan flush, reset simulation, TM2     pass                 pass (11,891 flops, 0 mismatches)
   ====================================  ===================  ===================

The axi_clk balance is met at both corners for the first time, from the root pads set on the router's
wires. Every core_clk and pix_clk figure is worse, from the clock nets of section 2.

The sign-off command (version 1.6d) ran on pass4c's final database with ``--only slack,clocks,electrical,
routing,antenna,parasitics,placement,structure,equiv -j 12`` (folder build/signoff/pass4c_part of the
pass4c build; not a sign-off run, since the other checks were left out, and not recorded in
runs/signoff.csv). It ended SIGNOFF PARTIAL: placement, structure, equiv, antenna, parasitics and routing
pass; slack, clocks and electrical stay open under their pending rows:

.. table:: Sign-off command on pass4c's final database against the pass3 sign-off run.

   ======================================  ===================================  ===================================
   Item                                    pass3                                pass4c
   ======================================  ===================================  ===================================
   setup, func, slow                       -3.788 ns, 1,804 endpoints           -4.028 ns, 1,966 endpoints
   hold, fast (func and shift)             -0.006 ns; outputs -0.018 ns         -0.002 ns, one endpoint; outputs
                                                                                pass
   recovery, func, slow                    pass                                 -1.674 ns, 48 endpoints (pix_clk
                                                                                reset of u_pixel_out)
   pulse width, slow                       -1.197 ns, one pin                   -1.616 ns, three pins
   clock-pin slew, typical                 2,908 ps, 40 of 11,891 pins over     3,141 ps, 19 of 11,891 pins over
   pix_clk port skew (slow, typ, fast)     pass                                 1.136, 0.883, 0.715 ns (limit 0.5),
                                                                                all 28 port registers
   slew / capacitance pins over, slow      54 / 50                              63 / 16
   fanout                                  pass                                 clkbuf_0_axi_clk_regs drives 16
   routing, antenna                        pass                                 pass
   ======================================  ===================================  ===================================

The setup figure equals the ECO stage's own (-4.028 ns). The pix_clk misses (recovery, port skew) follow
from its tree's 1.84 ns skew, which the 4.6 ns trunk of section 2 sets.

2. What the global router does to the clock nets
------------------------------------------------

pass4c's global-route database holds the router's guides, and reading them per net (a scratch script on
the database) showed three kinds of clock net that the tree stage, which times Steiner trees on placement,
cannot see:

- The pix_clk trunk from its repeater at (2266, 1094) um to the tree's root buffer at (1354, 572) um took
  5,926 um of guides, all on Metal2 and Metal3, round the busy middle of the die, for 1,400 um between its
  ends: a 4.6 ns edge at clkbuf_0_pix_clk/A on the router's wires.
- Level-7 buffers of core_clk stand in the channel above u_lb1 (y 852 to 890 um) and drive leaf buffers in
  the channel below it (y 274 to 338 um). The router takes each such net round the column: 5,746 to 7,409
  um of guides for nets whose pins lie 600 to 900 um apart. clknet_7_81__leaf_core_clk_regs, one buf_16
  driving five leaf buffers, reads 3.3 ns at each of them; clknet_7_87 2.9 ns, clknet_7_82 1.9 ns. The
  tree builder placed and balanced these as if the wires crossed u_lb1.
- The copies of the split clock gates take their enable and scan enable from the original gate's nets
  across the column: 0.7 to 3.6 ns on the enables and 1.6 to 6.3 ns on the scan enables (buf_1 and buf_2
  drivers 900 um away), the latter left alone by the route stage's repair under the func case analysis.

These are the outliers that set the routed insertion delay. On pass3's routed database core_clk's mean
register arrival at slow was 2.217 ns, below the tree stage's 2.409 ns estimate, while its latest register
was at 4.005 ns: the routed wires are faster on average than the tree stage's wire model, and the misses
come from nets that the router takes round a macro.

3. Route stage changes and their trials
---------------------------------------

Commits ec75926 to 6ffe1aa change the route stage (flow/route.tcl):

- After global routing, a clock buffer or gate input whose edge is over 0.8 ns, 200 um or more from its
  driver, gets a buf_16 halfway along the straight path, and register clock pins over 0.15 ns get the leaf
  repair of the placement step, on the router's wires; two rounds, each legalized and rerouted.
- The axi_clk root pads come off the later tree, or go on the earlier one, one at a time while the larger
  of the slow and fast gaps narrows. On pass4c's routed database with placement wires (a scratch copy of
  the loop) the gaps went from +0.097 and +0.194 ns to -0.092 and +0.121 ns with two pads on axi_clk;
  pass4c's own step, chosen on the slow gap alone, had left +0.044 and +0.171 ns.
- The data repair runs with the scan_en and test_mode case analysis lifted, and a net still over a limit
  afterwards gets a buf_8 at its driver, as in the ECO stage.
- The clock report at each step gives each clock's latest, mean and earliest register arrival.

Trials at global route, each on pass4c's tree database:

- pass4d (trunk bar 0.15 ns): global routing 33 minutes; the first round split 14 trunks of 300 to 720 um
  whose edges read 0.15 to 0.58 ns, and one of 3.3 ns. A trunk that the router takes straight reads 0.4 to
  0.6 ns on its buf_16, and splitting it adds a buffer's delay to its branch, so the bar went to 0.8 ns.
  Stopped by hand.
- pass4e (clocks on Metal4 and Metal5 only): global routing took 19 minutes instead of 33, but 15 clock
  buffer and gate inputs read over 0.8 ns (0.84 to 2.03 ns) against one, because Metal4 is closed over
  the macros. It then stopped with signal 11 in the router's dirty-net callback
  (``grt::GlobalRouter::addDirtyNet`` from ``dpl::Opendp::detailedPlacement``): the leaf repair had made
  its buffers straight in the database after global routing, where the router does not learn of them.
  Leaf buffers after global routing now go in by insert_buffer (d399c30); the clocks keep Metal2 to
  Metal5.
- pass5 (the clean clone, route stage of d399c30): global routing 28 minutes. The first clock round split
  20 trunk pins, among them the pix_clk trunk (4.602 ns at clkbuf_0_pix_clk/A) and the leaf buffers of
  clknet_7_81, 7_82, 7_83, 7_87 and 7_23 (0.94 to 3.30 ns), and added 11 leaf buffers; the second still
  found clknet_7_87 at 1.57 ns at each of its four new buffers and the pix_clk trunk's first half at
  1.306 ns: a buffer halfway along the straight path of a net that the router takes round u_lb1 lands
  beside the macro, and the net still goes round it. After the clock rounds: core_clk less axi_clk
  -0.548 ns slow, -0.061 ns fast;
  core_clk latest register 3.473 ns, mean 2.826 ns; pix_clk latest 3.487 ns. The pad loop then took four
  pads off axi_clk, judged on placement parasitics, and the next estimate on the router's wires stopped
  with signal 11 in ``odb::dbNet::getNonDefaultRule`` from ``est::EstimateParasitics::estimateGlobalRouteRC``:
  a pad removed while the parasitics came from placement left the router holding a deleted net. The loop
  now stays on the router's parasitics and routes each step before reading the gaps (6ffe1aa).
- pass5 again, at 07578e9 (its tree database once more equal to pass4c's): global routing 29 minutes,
  the same two clock rounds, then the pad loop on the router's wires took four pads off axi_clk, one at a
  time (core_clk less axi_clk, slow and fast: -0.548 and -0.061, then -0.441 and -0.020, -0.335 and
  +0.021, -0.212 and +0.067, -0.090 and +0.114 ns); a pad on axi_clk would have made it -0.156 and
  +0.088 ns and was taken off again. After the reroute of that undo: -0.043 ns slow, +0.130 ns fast,
  within 0.15 ns at both corners. The schedule trim gave back one delay cell of the rate-model group;
  the frame-buffer write and line-buffer Cg groups read 0.28 and 0.16 ns late with nothing to give back.

4. Tree stage trial: nets across macros
---------------------------------------

The trunk split cannot mend a net whose driver and loads a macro separates, so commit 6ffe1aa gave the
tree stage (flow/cts.tcl) a step that moves such loads behind a buf_16 placed among them, right after the
tree is built: the wire round the macro then carries one load, and the loads' own wires stay on their side. On
pass4c's placement it finds 30 nets (the core_clk level-7 nets round u_lb1, rx_word_clk and tx_word_clk
leaves round the west column, two delay nets). At the tree stage, whose wire model crosses macros, the
figures barely move: core_clk insertion 3.079 ns (pass4c 3.077), skew 0.707 ns (0.693), axi_clk less
core_clk +0.455 ns (+0.462); every net that still spans a macro now has one load across it.

Attempt pass4f ran that tree stage and the route stage of 6ffe1aa on pass4c's placement. Global routing
took 36 minutes without overflow (13.27 m of wire against 13.16 m). The first clock round found 9 clock
buffer inputs over 0.8 ns against pass5's 20: the level-7 nets round u_lb1 had gone from the list, but
the wire round the macro to each new buffer still read 1.06 ns (clknet_7_86), 2.9 ns (delaynet_33_core_clk)
and 4.2 ns (clknet_7_82), with clknet_7_23 at 1.79 ns and the pix_clk trunk at 3.32 ns. The reroute after
that round, whose legalization moved a cell 234 um, stopped::

   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

pass5, without the step, passed the same reroutes. Whether the step's new nets round the column or a
trunk buffer whose halfway point fell on a macro caused the congestion is not separated. The step came
out again (commit 07578e9): the far loads need a driver on their own side of the macro, not one long wire
to a buffer there.

5. Next
-------

- The tree stage's topology: the tree builder clusters sinks across the east column's macros. Moving the
  far loads behind a buffer of their own (pass4f) leaves one long wire round the macro, which the router
  can still take far (4.2 ns at one such buffer). The far loads need a driver on their own side: build the
  tree per channel, or hang the far loads on the nearest tree net on their side, as the scheduled groups
  are hung on their taps.
- The pix_clk trunk: its repeater stands 1,400 um from the root buffer across the busy middle of the die;
  repeaters at a fixed spacing on the trunk, or the root buffer nearer the port.
- pass5: reset the clean clone to the branch's head and run ``make signoff`` to its end; the tree stage
  reruns, since its script changed after the clone's tree stage.
- pass4c: the sign-off command on its final database (section 1 gives what ran).
