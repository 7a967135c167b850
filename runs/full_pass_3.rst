Full pass 3: the frozen RTL from placement to sign-off
======================================================

Run pass3 took the place-9 database (RTL of commit 2e63289, 104,443 logic cells, NUM_STREAMS 4) through
the committed stages from the clock tree on, with ``make finish`` on 8 threads in build/flow: flow/cts.tcl,
flow/route.tcl as of commit b952c55 and flow/finish.tcl. It is the first routing of the RTL that stands in
rtl/, and the run behind the RTL freeze. A second ``make signoff`` in a fresh clone of the repository
(section 7) ran beside it as a check that the committed files rebuild the same result.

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

The second round was still running when this record was written (16:11 UTC: 21 violations after its
first iteration, 9 at 80% of the second), so the stage had not written its database, and finishing,
GDS, the own checks and the whole sign-off run of pass3 did not start within the session.

5. Finish and sign-off
----------------------

Not reached when this record was written: finishing, GDS, the own checks and the whole sign-off run
wait for the detailed route stage.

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

- Close the core_clk gap in the decoder: the lookahead candidate (place-10) closes about 0.95 ns of 2 ns
  placed; the advance flag's fan-out into the buffer model is the next cut, then the skew schedule's
  decoder groups (late u_entropy/u_results, early u_e2_position and u_rc_offset/u_results).
- Move the clock-leaf repair into the clock tree stage and split a leaf by pin location rather than behind
  one buffer at the centroid of its late pins: a gated line-buffer leaf (u_capture.g_group[5], pins 550 um
  apart from y = 302 to 861 um) read 3.57 ns of clock slew on global-route wires after the repair.
- Put repeaters on the long wires from the core_clk port buffer to the scheduled groups (up to 1,798 um to
  the rate model's group), which set the groups' slews.
- Find what keeps the router at two violations past its fifteenth iteration, and save the database before
  the antenna rounds, so that a long tail does not hold the whole stage.
- Land an ECO stage (section 6).
