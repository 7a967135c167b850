Clock tree on pass14's placement: gate copies, copy feeds, leaf clusters and group launches
==========================================================================================

pass13, the last routed layout, missed three clock targets: 206.6 ps of clock-pin slew at typical
on six flops of the pixel FIFO's synchronizers, the schedule groups rate_model (+0.379 ns) and
line_buffer_y_co (-0.296 ns), and core_clk insertion and skew. Branch clock-tree changes the tree
and global-route stages for all three. Its runs start from pass14's placed database
(3_2_detail_place.odb, the RTL of pass13) and stop after global routing, on 4 threads.

1. Changes
----------

The tree stage takes the gate copies of the tree-split trial (a copy of a clock gate for each part
of its registers that spans more than 500 um or crosses a macro, buf_16 first, gates clustered
eight within 300 um). A copy of a tree buffer whose loads a macro separates now hangs on the
buffer's input net or one of the two nets above it, whichever brings the copy's output nearest
the buffer's own. It used to take the output net whenever the input net was full, which put
the registers beside the rate models one or two levels late after the tree was balanced.

The line buffer and rate model groups are fed from their taps through buf_16 repeaters at most
300 um apart, and a repeated launch is timed at 0.6 ps per um when the tap is chosen. rate_model
now hangs on the port net, 1,863 um away, where it used to hang on a net near the rate models that
the tree already reached at 1.25 to 1.39 ns. A delay cell that takes a group more than 0.05 ns
past its target comes out again.

The route stage's leaf repair put one buf_16 at the centroid of all late pins of a net, and again
at the same point in the next round. pix_clk's leaves reach registers up to 1,100 um apart, so in
pass13 clock_leaf_0, clock_leaf_16 and clock_leaf_25 stood in turn at (1871, 1105), between the
synchronizers at (2278, 1481) and a register at (1466, 727). Late pins are now split at their
widest gap into clusters of at most 100 um, and each cluster gets its own buffer.

2. Method
---------

Clock figures are those of scripts/clock_report.tcl (slow corner, func), with its SPEF read
replaced by the flow's wire model and ``estimate_parasitics -placement`` on 4_1_cts.odb or
``-global_routing`` on 5_1_global_route.odb. Clock-pin slew at typical is read the same way with
the typical Liberty of the cells and macros, at every register clock pin. Setup, hold buffers and
overflow come from the stage logs.

3. Tree stage
-------------

The table below compares pass14's tree stage, the tree-split trial and this branch on the same
placement, after the stage's repair.

.. table:: Tree stage on pass14's placement (slow, placement estimate).

   ===============================  ================  ================  ================
   Figure                           pass14            tree-split        clock-tree
   ===============================  ================  ================  ================
   core_clk latest / earliest       3.355 / 2.078     2.845 / 2.019     2.646 / 1.851
   core_clk skew                    1.277 ns          0.826 ns          0.795 ns
   rate_model (1.40)                1.602 ns          1.433 ns          1.337 ns
   line_buffer_y_co (1.10)          1.091 ns          1.046 ns          1.063 ns
   line_buffer_cg (1.35)            -                 1.310 ns          1.411 ns
   rx_word_clk skew                 -                 0.851 ns          0.583 ns
   setup after the stage            -3.289 ns         -3.351 ns         -3.348 ns
                                    (TNS -318.7)      (TNS -388.4)      (TNS -380.0)
   hold buffers                     1,476             1,268             1,277
   ===============================  ================  ================  ================

Before the route stage's leaf repair, both trees have 386.8 ps of clock-pin slew at typical
(u_entropy/word[61] on clknet_7_44_0_core_clk_regs, 16 and 17 pins over 150 ps). The leaf repair
before global routing, replayed on the tree-split database, left the following.

.. table:: Leaf repair before global routing on the tree-split database (typical, placement estimate).

   ==========================  ======================  ======================
   Figure                      centroid of all pins    clusters of 100 um
   ==========================  ======================  ======================
   worst clock-pin slew        455.9 ps                130.7 ps
   pin                         g_sync[2] stage1        underrun_count[10]
   pins over 150 ps            3                       0
   ==========================  ======================  ======================

4. Global route
---------------

The table gives this branch's global route with its own tree, beside the same route stage
on the tree-split database.

.. table:: Global route (slow, global-route estimate; slew at typical).

   ===============================  ================  ================
   Figure                           tree-split tree   clock-tree
   ===============================  ================  ================
   core_clk insertion               2.693 ns          2.515 ns
   core_clk skew                    0.617 ns          0.641 ns
   branches padded                  123               44
   rate_model (1.40)                1.447 ns          1.326 ns
   line_buffer_y_co (1.10)          1.026 ns          1.087 ns
   line_buffer_cg (1.35)            1.369 ns          1.366 ns
   rate_buffer_read (1.05)          0.977 ns          0.994 ns
   worst clock-pin slew, typical    104.6 ps          96.2 ps
   setup after repair               -4.07 ns          -3.92 ns
                                    (TNS -1,400)      (TNS -776.3)
   hold buffers                     223               83
   overflow                         0                 0
   ===============================  ================  ================

5. Not fixed
------------

core_clk skew stays 0.041 ns over the 0.6 ns limit at global route. Four registers set it, the
rate model's shadow bits g_stream[2].shadow[72], [73], [75] and [76] behind a copy of the gate
g_stream[2].g_shadow[72] (1.874 ns, against 2.515 ns for u_front_end/buffer[171] in the
strip west of the rate models). The route stage pads each early branch once, to 0.45 ns under the
latest register of that moment (2.473 ns), and the reroute and trims after it moved the latest
to 2.515 ns.

rate_model ends 0.074 ns early at global route. The trim cell that the route stage added
(sg13g2_buf_1, 0.08 ns by its table) gave more than 0.13 ns ahead of the launch buf_16, and was
returned. The trim table holds light-load steps, and a weak cell that drives a buf_16 input gives
two to three times its step (tree-split database: sg13g2_buf_1 0.228 ns on line_buffer_y_co).

The tree stage's setup (-3.348 ns) is the decoder's rate-control paths, which timing repair does
not close, as in pass14.

6. Not run
----------

Neither run went on to detailed routing or extraction, so the routed schedule match and the
extracted clock-pin slew at typical, the figures that pass13 missed, are not measured here. The
global-route estimate read pass13's synchronizer flops at 105 ps where sign-off read 206.6 ps on
the final layout.
