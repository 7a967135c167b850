Run pass19: the RTL with the rate model's line sizes, from synthesis
===================================================================

pass19 is `make route`, then `make eco_repair`, `make eco` and `make finish`, in the main
checkout from an empty build area, started at d326192 (8 threads, 14 for the detailed router and
the stages after it). The rate model drains each line against the CHUNK_WORDS and COLUMNS taken at
that line's start (d326192), 18 flops a stream more than the frozen RTL of 78f9cd9. Every flow
script up to the tree stage is pass18's.

1. Synthesis to the tree stage
------------------------------

The small RTL change gave another netlist and placement, whose timing is better than pass18's at
each stage:

.. table:: pass19 against pass18 (core_clk setup at slow after each stage's repair; endpoint TNS of the repair log).

   =================  ====================  ====================  ============
   Stage              pass19                pass18                minutes
   =================  ====================  ====================  ============
   floorplan          120,824 cells, 54.1%  53.95%                4
   detail placement   -1.066 ns (-34.9)     -1.674 ns (-140.5)    23
   tree stage         -1.323 ns (-49.3)     -2.200 ns (-137.3)    37
   =================  ====================  ====================  ============

The tree stage inserted 1,069 hold buffers and left every scheduled group within 0.08 ns of its
target on the tree estimate (rate_model 1.319 ns against 1.40, line_buffer_cg 1.288 against 1.35).
The CI floorplan and flow checks and the early sign-off (lock, sdc, constrained, exceptions) pass
on the placed database.

2. Route stage
--------------

The first global route of the route stage ran all 100 extra iterations and stopped on one
overflowed edge:

.. code-block:: text

   Metal5         1295983        263049           20.30%             1 /  0 /  1
   Total          3692703       1413636           38.28%             1 /  0 /  1
   [WARNING GRT-0704] Try reduce the layer adjustment from 10% to 6%
   [ERROR GRT-0116] Global routing finished with congestion.

pass18's route converged after 46 extra iterations on the frozen RTL's placement. The stage's
guides give only its own parasitics and the nets that its repairs route again, because the
detailed-route stage makes its own guides with congestion allowed. The stage now allows
congestion in the first route and in the incremental reroutes after each legalization (189ac57).
On the example design with an overflowed route, the incremental router stopped on GRT-0116
without the flag and passed with it. repair_design, repair_timing and estimate_parasitics
-global_routing ran on the overflowed routes. The stage ran again with the same script and inputs
that make gives it (8 threads), and its database was taken into the build area. Its global route
repeated the first exactly (72 minutes, the same overflowed edge), and the stage ended as follows:

.. code-block:: text

   == global route, after repair
   worst slack max -1.46
   worst slack min 0.05
   tns max -407.49

pass18's stage read -2.38 ns (TNS -729.03 ns). Its report lists slew over the limit on a scan
enable net of the line buffer's write-data gates (4.48 ns at fanout88716, against 2.507) and on
wire94290 (5.30 ns), where pass18 had one gate input at 3.09 ns. The ECO stage repairs slew on the
extracted wires. The root buffer of axi_clk's register tree drives 16 pins against a fanout
limit of 8, as in pass18. Antenna repair inserted 432 diodes and left none over the ratio.

3. Detailed routing
-------------------

Detailed routing is now two stages. The first makes the guides and runs iterations 0 and 1 (the
longest, 30 and 23 minutes in pass18), then saves 5_2_route_start.odb. The second reads those wires
and guides and runs the router's whole schedule to the end. On the example design (gcd, 2
threads), the router read the saved wires, its first iteration took 4 s against 17 s from the
guides, and it ended with no violation, as the run without a stop did.

The detailed-route stage's guides (30 extra iterations, 8 threads) overflowed by 293 gcell edges
(19, 48, 52 and 174 on Metal2 to Metal5), where pass17's overflowed by 336. The first stage's two
iterations left 80,059 and 37,975 violations (pass17: 77,523 and 35,782), 10.77 m of wire and
1,236,797 vias. The stage ran from 00:57 to 02:25, 88 minutes with the guides, and saved
5_2_route_start.odb.

The second stage read the saved wires and their guides. Pin access took about a minute. Its
iterations 0 to 2 left the count unchanged (37,979 to 37,981), in about 3.5 minutes each, as on
the example design. Its iteration 3 repaired violations as the uninterrupted run's did, leaving
8,521 after 20 minutes.

4. Not run at this record's commit
----------------------------------

The second detailed-route stage was still running. Antenna repair and fill, the
ECO stages, GDS, the own checks and the sign-off run of pass19 had not run. So the routed
core_clk setup, the extracted clock-pin slew at typical and the routed schedule match have not
been measured.
