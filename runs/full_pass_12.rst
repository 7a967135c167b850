Run pass17: the frozen RTL routed on its own detailed-route guides
==================================================================

pass17 continues pass16 (runs/full_pass_11.rst): the frozen RTL of 78f9cd9, placed and given
its clock trees by pass16, and globally routed with repair by run g4 (Metal2 to Metal5 held back
0.50, 0.15, 0.10 and 0; -2.38 ns on core_clk after repair, no overflow). Its stages from detailed
routing on run in a clean clone of a521451 and later commits (14 threads for the detailed router,
8 elsewhere). g4's route.tcl differs from this commit's in comments only; the stage stamp was
rewritten for it.

1. Guides for the detailed router
---------------------------------

Detailed routing on g4's guides went from 90,701 violations after the first iteration to 1,248
after the eleventh, 170 minutes in, with two or three threads busy in the last iterations. Its
first iteration had twice pass13's shorts on Metal3 to Metal5 (16,209, 3,244 and 8,186 against
7,138, 932 and 1,848): the guides that the route stage's repair needs leave those layers almost no
room. The stage now routes the guides again before detailed routing. Trials on g4's database,
global route only (30 extra iterations, 4 threads, the congestion report read by region):

.. table:: Guides made again from g4's database, final overflow (gcell edges).

   ==============================  ========  ===========================================
   Held back, Metal2 to Metal5     Overflow  Where
   ==============================  ========  ===========================================
   0.50, 0.15, 0.10, 0 (g4)        0         -
   0.50, 0.30, 0.15, 0.15 (pass13) 2,686     every layer, mostly Metal4
   0.50, 0.30, 0.15, 0             401       x 1,780 to 2,760 um, y 640 to 1,360 um
   ==============================  ========  ===========================================

The overflow of the third row lies in the block above the east column's top line buffer, which
holds 23,021 of the colour history's cells (243,164 um2) in about 0.56 mm2, and some of
u_line_buffer, u_rc_offset and u_parameters; its wires leave it westwards on Metal3 and Metal5. 83
of the 394 entries are at gcell edges of no capacity beside lb2's pin edge.

Region adjustments were tried first, so as to keep g4's capacities inside that block and hold back
pass13's share outside it (79d1935). They remove capacity along each region's edges: the guides
overflowed by 8,073 gcell edges, 2,477 of them on the line x = 1,778 um and most others on
y = 640 and 1,360 um, and the run was stopped at its first detailed-route iteration. The stage
keeps the uniform 0.50, 0.30, 0.15 and 0 (a521451); in the run, with 8 threads and the Liberty
views loaded, the guides overflowed by 336 (52, 43, 80 and 161 on Metal2 to Metal5, at most 5 on
one edge), in 22.5 minutes.

2. Detailed routing
-------------------

Detailed routing on pass17's guides ended with no violation after 43 iterations, in 2 hours 38
minutes with the guides (14 threads; 14 hours of CPU): 10.62 m of wire (Metal2 2.26, Metal3 3.93,
Metal4 1.98, Metal5 2.45 m) and 1,253,506 vias. Its check found 244 nets over the antenna ratio,
which the next stage repairs.

.. table:: Violations after each iteration of detailed routing, g4's guides and pass17's.

   =========  ===========  ===========
   Iteration  g4 guides    pass17
   =========  ===========  ===========
   0          90,701       77,523
   1          48,295       35,782
   2          45,213       33,322
   3          11,892       4,811
   4          7,567        2,471
   5          5,528        1,457
   6          4,387        1,083
   7          3,802        793
   8          3,033        629
   9          2,581        546
   10         1,248        271
   11         (stopped)    226
   15         -            59
   20         -            31
   30         -            13
   40         -            2
   42         -            0
   =========  ===========  ===========

From the eighth iteration on, most of what was left lay on Metal2 (221 spacing errors and 318
shorts of 629), and two or three of the 14 threads were busy.

3. SRAM pin margins in the ECO stage
------------------------------------

Sign-off holds an SRAM pin to the range of its tables: 0.5952 ns of input slew and 64 fF of output
load, a limit that Liberty does not state and the flow's own reports do not check. pass13 met
both on the ECO stage's extraction and failed sign-off at u_fb1's A_DIN[29] (0.635 ns) and
u_rm0's A_DOUT[10] (64.78 fF). The ECO stage now treats an SRAM pin within a tenth of either limit
as over it (a004d62): an input pin gets a buf_8 beside it when its driver is 200 um away or more
and at its driver otherwise, an output net a buf_8 at the macro. On pass13's final parasitics the
rule picks 22 pins, both misses among them.

4. ECO stage of pass17
----------------------

Antenna repair took the 244 nets to none in one round (895 diodes in all), and fill followed.
The ECO stage's extraction of the filled database (157 nets renamed apart from instances of the
same name) read, before repair:

.. code-block:: text

   mode   corner  setup_wns  setup_tns  hold_wns  hold_tns  slew  cap  fanout
   shift  slow       23.305      0.000    -0.138    -1.816   303  162      79
   shift  fast       25.848      0.000    -0.235   -44.948    12   79      79
   func   slow       -5.690  -4591.148    -0.138    -1.822   303  162      79
   func   fast        1.560      0.000    -0.235   -44.944    12   79      79

pass13's stage read -4.105 ns with 95 slew and 63 capacitance pins over at slow. The fanout
counts include the antenna diodes, which the repair takes off their nets. The repair picked 51
SRAM pins within a tenth of a limit, buffered 184 nets at their drivers and 178 load pins beside
them, sized rx_word_clk's worst path from -0.460 to +0.225 ns, tx_word_clk's from -0.065 to
+0.223 ns and core_clk's from -2.537 to -2.330 ns on its estimate, and left 1,295 cells new,
resized or moved and 2,377 nets to route again. Its detailed routing had 170,660 violations
after the first iteration (36 minutes; 59,268 shorts on Metal2 and 64,452 on Metal3) and 152,995
half way through the second, against 8,866 after the first for pass13's stage, which routed 525
nets again. It had not finished at this record's commit: no final database, GDS, own check or
sign-off run of pass17 exists yet. The stage's incremental guides hold back 0.15 of Metal5,
where the detailed-route stage's guides now hold back none, and its new cells are legalized
under the kept wires of the cells beside them; either may be the cause. The first was tested by
stopping the stage and running it again with Metal5 held back as in the detailed-route stage
(4c60932): 163,631 violations after the first iteration, so it is not the cause. That run was
stopped in its second iteration, and pass17's databases did not survive the build area, so the
layout continues as run pass18, the same flow from synthesis on (record "Run pass18").

5. Trial: a density cap on the history's block
----------------------------------------------

The overflow that the guides keep lies in the colour history's block. A partial placement
blockage of 45% over x 1,780 to 2,752 um, y 852 to 1,360 um was tried in a clone of 28fc2fb
(floorplan to detail placement, 4 threads) and judged by a global route of the placed database
alone (no tree; 0.50, 0.30, 0.15 and 0 held back, 30 extra iterations, 4 threads), against the
same route of pass16's placed database:

.. table:: Global route of the placed database, final overflow (gcell edges).

   ==================  ========  ==========
   Placement           Overflow  Wire
   ==================  ========  ==========
   pass16              153       13.00 m
   45% cap on block    63        13.50 m
   ==================  ========  ==========

The cap takes about three fifths of the overflow away for 3.9% more wire. It is not part of the
flow: pass17 routes with no violation without it, and a new placement would need a new layout.
