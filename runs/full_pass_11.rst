Rate control without carry chains, the rate buffer's span rule and run pass16
=============================================================================

The repaired RTL missed core_clk setup by more than the frozen RTL (pass13: -3.816 ns routed,
-2.673 ns placed, against -2.648 and -1.811 ns). Two changes of the rate control take the added
depth out of the group loop, a failed frame after a dropped picture start no longer discards the
complete picture before it, and the RTL is frozen with its outline. pass16 lays out the frozen
RTL with the current flow.

1. Rate control
---------------

pass13's worst path ran from the scale register (u_rc_offset/u_results) through the level sum,
a 22-bit prefix sum of its low and high halves, a comparison with each threshold, a one-hot range
priority and an AND-OR of fifteen entries into u_rate_control/u_state, about 60 cells. The first
change (1b08a97) tests each threshold as the carry out of low sum + low carry - bound and only
classes the high half as 1 or more, 0 or -1, so that no sum is formed; picks the range entry
(offset, QP limits, bit-saving and size limits) with a select tree on the threshold flags; and
enters the coded bits as three rows of 0 to 3 times the scale and one row for bit 6, with three
times the scale registered beside the scale.

Placed in the flow (trial pass15-place, clean clone of 1b08a97), the loop into u_state fell to
-0.612 ns, and the worst path moved to the stage enables (advance_try), through the select of the
throttle and the 22-bit sum fullness - drain + throttle, into the scaled rows of u_model. The area
mapping (ABC_AREA) gives that sum as a ripple chain of about 4.7 ns:

.. code-block:: text

   -2.062    58 u_slice_decoder/advance_try$_DFF_PN0_/Q -> u_slice_decoder/u_rate_control/u_model.g_group[*].bits
   -1.859     1 u_slice_decoder/u_entropy/g_unit[*].u_substream/u_state.g_group[*].bits[*]$_SDFF_PP0_/Q -> u_slice_decoder/u_front_end/space$_DFF_PN0_
   -0.612    22 u_slice_decoder/u_entropy/u_results.g_group[*].bits[*]$_DFF_P_/Q -> u_slice_decoder/u_rate_control/u_state.g_group[*].bits

The second change (78f9cd9) keeps fullness - drain + throttle as its 3:2 pair, sign extended from
22 bits so that the scaled halves add to the scaled model exactly, and enters both halves into the
carry-save sum, two rows for each scale bit (46 rows instead of 27). Each step was judged on the
module alone before the flow, placed and repaired at the slow corner with the inputs 0.5 ns after
the clock:

.. table:: dsc_rate_control alone, placed and repaired at 8.695 ns, slow corner.

   ==================================  =============  =============  ==========
   RTL                                 before repair  after repair   area (um2)
   ==================================  =============  =============  ==========
   pass13 (carry-save level sum)       -2.62 ns       -1.63 ns       83,882
   range tests and select tree only    -2.26 ns       -0.27 ns       86,912
   with scale pairs (1b08a97)          -1.99 ns       -0.02 ns       86,311
   with the base pair (78f9cd9)        -2.17 ns       0.00 ns        106,679
   ==================================  =============  =============  ==========

Each version was compared with the plain widened arithmetic and with pass13's module in a random
test of 4 x 10^6 groups (scales up to 2^19 - 1, thresholds in and out of order, stalls, loads and
slice ends), with no difference in QP or model_error. A copy with one carry term changed failed it
in the first 40 groups. The bench passes (19 of 19), and coverage and mutants pass on 78f9cd9
(99.74% of lines, 98.71% of branches; 28 of 30 and 19 of 20 mutants caught, with the same
survivors as before: the first-line increment bit and the predictor's min_bde term, both proved
equivalent, and control mutant 101).

2. Rate buffer
--------------

A failed frame set the discard flag for the next kept picture start in every case, also after a
dropped start word in a good frame had ended the last kept picture's span. That picture's unread
words were then discarded. The receive side now records a dropped start since the last kept one,
keeps it and the damaged state at each commit, and a rewind restores both, setting damaged only
where the span was still open (244e112). The overflow run fails, in a first pass, a frame that
carries only words of dropped pictures and expects the last kept picture whole, and in a second
pass the frame of the first dropped start, where that picture must be dropped. On the previous
rate buffer the first pass failed:

.. code-block:: text

   ERROR at 181073.480 ns: picture 6: 768 pixels differ, first at x 0 y 0: 0x123736,
   expected 0x00002a (768 pixels equal picture 10)

3. RTL freeze and outline
-------------------------

The floorplan derived the outline from each synthesis. The RTL is now frozen at 78f9cd9, and its
synthesis (1.569 mm2 of cells, 1.137 mm2 of macros) gives a core of 2,741.76 x 1,829.52 um at
53.95%, which flow/floorplan.tcl holds as constants (specification, section 9.1).

4. Run pass16
-------------

pass16 is ``make signoff`` (8 threads, detailed routing on 14) in a clean clone of the frozen RTL
with the current flow. Its tree stage carries the gate copies, leaf clusters and repeated group
launches of runs/clock_tree_pass14.rst. Placement took the fixed outline at 53.95%, and the
floorplan and flow checks of CI pass on its placed database (every region under 65%, the LB2
channel at 63.5%).

.. table:: core_clk setup at slow, after repair (endpoint TNS of the repair log).

   ==========================  =============  =============  =============
   Stage                       pass12         pass13         pass16
   ==========================  =============  =============  =============
   detail placement            -1.811 ns      -2.673 ns      -1.674 ns
   tree stage                  -1.995 ns      -3.055 ns      -2.200 ns
   global route                -               -             -2.51 ns
   ==========================  =============  =============  =============

The placed report puts the worst paths in the parse loop now (u_entropy substream state into
u_front_end read_step and space, -1.772 ns on the report's parasitics), and the rate control's
loop into u_state at about -0.6 ns.

Global routing with 0.50, 0.20, 0.15 and 0.05 of Metal2 to Metal5 held back was still removing
overflow at the 61st of its 100 extra iterations, 45 minutes in, and was stopped. The same tree
database, routed alone with 0.45, 0.15, 0.10 and 0 (run g3, 4 threads), ended with no overflow
after 20 iterations, and the flow takes these values (66b2355). Its database continued pass16,
since the two route.tcl files differ in comments only.

.. table:: Global route of pass16 (run g3), final congestion.

   ========  ========  =======
   Layer     Usage     Overflow
   ========  ========  =======
   Metal2    60.30%    0
   Metal3    57.23%    0
   Metal4    25.49%    0
   Metal5    17.22%    0
   ========  ========  =======

At global route the estimates give core_clk's latest register 2.481 ns, and the scheduled groups
within 0.09 ns of their targets (rate_model 1.454 against 1.40, line_buffer_y_co 1.014 against
1.10).


5. Detailed routing of pass16
-----------------------------

Detailed routing on the database of run g3 (14 threads) converged slowly and was stopped after its
ninth iteration, 110 minutes in. Most violations stayed on Metal2:

.. table:: Violations after each iteration of pass16's detailed routing.

   =========  ==========
   Iteration  Violations
   =========  ==========
   0          94,434
   1          54,279
   2          50,911
   3          13,333
   4          8,321
   5          6,441
   6          5,370
   7          4,751
   8          3,830
   =========  ==========

.. code-block:: text

   Viol/Layer      Metal2 Metal3 Metal4 Metal5
   Metal Spacing      984    152    135     10
   Short             1781    368    260    140

pass13, routed with half of Metal2 held back, had 61,991 violations after the first iteration and
24 after the fifth. Holding back 0.45 of Metal2 let global routing put more wire on Metal2 than
the detailed router can place beside the cells' pin access. Run g4 routed pass16's tree database
again with Metal2 at 0.50 and Metal3 to Metal5 at 0.15, 0.10 and 0 (2 threads): no overflow after
46 extra iterations, Metal2 62.74%, Metal3 57.66%, Metal4 28.12% and Metal5 18.12% used, 13.12 m of
wire, and -2.58 ns before repair. The flow takes these values.

After repair, g4 reads -2.38 ns (TNS -729.0 ns) and hold +0.02 ns. Its detailed routing (14
threads) went from 90,701 violations after the first iteration to 1,248 after the eleventh
(48,295, 45,213, 11,892, 7,567, 5,528, 4,387, 3,802, 3,033 and 2,581 between), faster than with
Metal2 at 0.45 but far slower than pass13, and had not finished at this record's commit.

6. Not run
----------

No detailed-routed, extracted or signed-off database of the frozen RTL exists yet: the ECO stage,
the GDS, the own checks and the sign-off run of pass16 were not reached. The routed figures that
the README and signoff/pending give are therefore pass13's, of the RTL before these changes.
