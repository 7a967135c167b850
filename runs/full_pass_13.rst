Run pass18: the frozen RTL rebuilt from synthesis
=================================================

pass18 is `make route`, then `make eco_repair`, `make eco`, `make finish`, `make checks` and the
whole sign-off run with --record, in the main checkout from an empty build area, started at
8351b7a (RTL frozen at 78f9cd9; 8 threads, 14 for the detailed router and the stages after it).
pass17's databases did not survive their build area, so its layout is built again here. The ECO
stages of e7339c9 replace pass17's single ECO stage; every earlier stage's script is pass17's.

1. Synthesis to global route
----------------------------

The stages repeat pass16 and run g4 exactly at their thread counts:

.. table:: pass18 against the runs that it repeats (core_clk setup at slow, after repair).

   =================  ==============  =================  ============
   Stage              pass18          repeats            minutes
   =================  ==============  =================  ============
   synthesis          133,698 cells   pass16             5
   global placement   -              pass16             20
   detail placement   -1.674 ns       pass16 -1.674 ns   8
   tree stage         -2.200 ns       pass16 -2.200 ns   53
   global route       -2.38 ns        g4 -2.38 ns        120
   =================  ==============  =================  ============

Detail placement's TNS (-140.5 ns), the tree stage's (-137.3 ns) and the global route's final
usage (Metal2 62.74%, Metal3 57.66%, Metal4 28.12%, Metal5 18.12% after 46 extra iterations)
equal pass16's and g4's, as do the global route's figures after repair (TNS -729.03 ns, hold
+0.02 ns, no overflow). g4 ran the route stage on 2 threads and pass18 on 8; the result is the
same.

2. ECO stages
-------------

pass17's ECO routed its 2,377 changed nets with 170,660 violations after the first detailed-route
iteration, and 163,631 with Metal5's capacity matched to the detailed-route stage's guides
(record "Run pass17", section 4). The stage now differs from pass17's in three ways (8351b7a,
e7339c9):

- the incremental global route ends with -allow_congestion, so that the overflow that the
  detailed-route stage's guides keep in the colour history's block (336 gcell edges in pass17)
  is kept rather than removed by routing other nets again;
- the antenna diodes leave their nets before the router starts watching the database and come
  back after it stops, except on the nets that are routed again, so that their reconnection
  marks no other net for routing;
- the repair (eco_repair.tcl) and the routing (eco.tcl) are two stages: the first saves the
  changed nets with guides and without wires, counts the signal nets without wires, and stops if
  they exceed the changed nets by more than 100; the second routes them, repairs antennas, fills
  and reports the figures after repair.

A probe on the flow's own example design (gcd on ihp-sg13g2, routed by OpenROAD-flow-scripts)
ran the stage's routing steps with 20 buf_8 inserted at their nets' drivers: 40 nets lost their
wires, and 40 were without wires after the incremental global route, with and without
-allow_congestion and with 0.1 or 0.97 of every layer held back. Its detailed routing (without
the flag, 0.5 held back) had 55 violations after the first iteration, against 119 for the whole
design's first detailed route, 27 after the second and third, and none after the fourth. By its
source, the detailed router keeps the other nets' wires through its first three iterations (its
incremental rip-up mode) and takes them up only from the fourth, so the first three iterations'
counts say little about convergence. What made pass17's stage so much worse than pass13's is not
settled by the probe; the count of nets without wires before routing shows it in pass18.

The probe's database, saved with the repair stage's block properties after an incremental
global route with -allow_congestion, was then routed by this commit's eco.tcl in a session of
its own (one thread, the example's constraints in place of the project's): it read the
properties, routed the 40 nets from the stored guides (55, 27, 27 and 0 violations), filled,
and reported the figures after repair. The repair stage itself has run only on pass17's flow
before these changes.

3. Detailed routing
-------------------

The detailed-route stage's guides overflowed by 336 gcell edges (52, 43, 80 and 161 on Metal2 to
Metal5), and its first eight iterations left 77,523, 35,782, 33,322, 4,811, 2,471, 1,457, 1,083
and 793 violations: pass17's figures exactly. Pin access took 10.5 minutes, and the first two
iterations 30 and 23 minutes on 14 threads; the eighth ended about 3 hours 10 minutes after the
stage started.

4. Not run at this record's commit
----------------------------------

The rest of detailed routing, antenna repair and fill, the ECO stages, GDS, the own checks and
the sign-off run of pass18 had not finished when this record was committed.
