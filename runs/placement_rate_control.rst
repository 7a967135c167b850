Rate control paths and the synthesis script (place-16 to place-18, pass10)
==========================================================================

Three placements against place-15, the placement of pass9. All were made with ``make place`` on eight
threads in scratch clones, slow corner, func mode, placement parasitics, from the stage's own report
(``3_3_timing_func.txt``). Endpoint groups come from a scratch script that lists every core_clk endpoint
within 0.3 ns of failing on the detail-placed database.

1. place-16: the speed script of the synthesis (not adopted)
-------------------------------------------------------------

The flow maps with ``ABC_AREA = 1``, the area script, at ``ABC_CLOCK_PERIOD_IN_PS`` 8695. The rate
control's worst path in pass9 shows ripple structures (a chain of ``xnor2_1`` and ``o21ai_1`` cells for
the coded bits' product and the level sum), so a clone of 5ae5233 was synthesized with ``ABC_AREA = 0``.
The same clone with a period of 6,500 ps gave a byte-identical cell count and area, so only one was
placed.

.. table:: Synthesis script against place-15.

   ==============================  =====================  =====================
   Figure                          place-15 (area)        place-16 (speed)
   ==============================  =====================  =====================
   logic cells                     106,298                92,105
   cell area (um2)                 1,430,309              1,518,841
   core at 54% (um)                2,675.52 x 1,784.16    2,717.28 x 1,814.40
   core_clk WNS / TNS (ns)         -1.846 / -89.7         -2.380 / -328.4
   core_clk failing endpoints      245                    499
   tx_word_clk WNS (ns)            +0.087                 +0.430
   ==============================  =====================  =====================

The other clocks gained 0.3 to 1.1 ns, but core_clk lost 0.53 ns on the same path (parse results to the
rate control's state) and TNS grew by a factor of 3.7 in a core 3.3% larger. The area script stays.

2. The RTL change
-----------------

pass9's sign-off setup report and place-15's endpoints give the reason (table in section 4): the range
update (``u_entropy/u_results`` to ``u_rate_control/u_state``, -1.846 ns placed, -2.809 ns routed) and
the QP update from the range registers to the parse state (-1.438 ns placed). In pass9's routed path the
compare, priority and select after the coded bits' product took 3.2 ns::

     2    9.1125    0.0487    0.2080    8.0292 v u_slice_decoder/u_rate_control/place59913/X (sg13g2_buf_2)
     ...
     1   53.5396    0.0695    0.3050   13.1671 v u_slice_decoder/u_rate_control/place54728/X (sg13g2_buf_8)
                                      -2.8092   slack (VIOLATED)

Commit a57c6a8 changes ``rtl/dsc_rate_control.sv`` alone, with the same registers:

- The range is decided for each of the 17 possible level steps from registered terms, beside the
  product, and the level step picks one of the 17 one-hot range vectors. The bit-saving and size QP
  limits are selected per range instead of being derived after the select.
- The target, the excess and the raised QP, three carry chains in a row, become single sums of
  registered terms, and the clamp of the raised QP is tested as the sign of two more sums, formed for a
  positive target and for a target of zero.

The module was proved equivalent to that of a83347c with Yosys (``equiv_make``, ``equiv_simple``,
``equiv_induct``, ``equiv_status -assert``; the register bank modelled as enabled registers on the free
clock, the same in both): 1,009 of 1,009 equivalence cells proven. A planted fault (the raised QP taken
from the wrong bits) leaves 4 unproven, and the proof fails. The bench passes 18 of 18 items (FIGURE
decoder_mpixel_per_s 345.03). Coverage is 99.35% of lines and 98.06% of branches; the mutant check passes
at 90% (27 of 30) and 95% (19 of 20), with one new survivor, number 17, on the new select (level step 7,
range 10), which no bench picture reached. The ratecontrol bench run
was added for it (runs/bench_mutants.rst section 6) and catches it.

3. place-17 and place-18
------------------------

place-17 has the range select alone; place-18 has both changes and is the placement of pass10.

.. table:: Placed timing, slow corner, func mode.

   ==============================  ============  ============  ============
   Figure                          place-15      place-17      place-18
   ==============================  ============  ============  ============
   logic cells                     106,298       107,755       107,844
   core_clk WNS (ns)               -1.846        -1.736        -2.432
   core_clk TNS (ns)               -89.7         -238.2        -102.8
   core_clk failing endpoints      245           734           305
   core_clk hold WNS (ns)          -0.665        -0.696        -0.679
   tx_word_clk WNS (ns)            +0.087        -0.348        +0.320
   rx_word_clk WNS (ns)            +1.465        +2.170        +1.058
   axi_clk WNS (ns)                +2.107        +1.171        +0.367
   ==============================  ============  ============  ============

4. Endpoint groups
------------------

The worst endpoint of each group of startpoint and endpoint registers is listed below (ns).

.. table:: core_clk endpoint groups, detail-placed databases.

   ==========================================================  ========  ========  ========
   Startpoints to endpoints                                    place-15  place-17  place-18
   ==========================================================  ========  ========  ========
   ``u_entropy/u_results`` to ``u_rate_control/u_state``       -1.846    -1.642    -1.495
   ``u_rate_control/u_state`` to ``u_entropy/u_state``         -1.438    (none)    (none)
   ``u_rc_offset/u_results`` to ``u_entropy/u_state``          (none)    -1.368    (none)
   ``u_rate_control/u_qp`` to ``u_entropy/u_state``            (none)    (none)    -1.075
   ``u_entropy/u_results`` to ``u_rate_control/u_model``       -1.202    -1.736    -1.370
   ``u_entropy/u_state`` to ``u_front_end``                    -1.184    -0.777    -0.361
   ``u_parameters/u_shadow`` to ``u_rc_offset/u_ahead``        (none)    -1.390    -2.432
   ``init_q`` to ``u_rc_offset/u_ahead``                       -0.728    (none)    (none)
   ==========================================================  ========  ========  ========

The range update gained 0.35 ns and the QP update left the list. place-18's worst path is now the
rate-control offsets of the next group (``u_rc_offset``), from a parameter shadow register through the
slice-end test of the next position (7.6 ns of logic in ``u_rc_offset`` alone). The RTL there did not
change: the path moved with the placement, from -0.728 ns in place-15, and it is the next RTL target.
The placed target of -0.43 ns is missed by 2.0 ns.

5. pass10 through global route, and the revert
----------------------------------------------

pass10 is a clean clone of f089e0b (the RTL of a57c6a8 and the flow changes of runs/full_pass_8.rst),
with place-18's synthesis and placement, which its stamps match, then ``make signoff`` on eight threads
for the tree and global-route stages. The tree stage ended at -2.419 ns (TNS -97.6 ns; pass9 -1.989
ns, -98.2 ns). Global routing had no overflow and 12.89 m of wire. After the stage's repair it read::

   == global route, after repair
   worst slack max -3.08
   worst slack min -0.00
   tns max -443.30

The same scratch script that reads pass9's global-route database gives the figures below.

.. table:: Global route, slow corner, func mode (scratch script, router parasitics).

   ==========================================  ==================  ==================
   Figure                                      pass9               pass10
   ==========================================  ==================  ==================
   core_clk WNS / TNS (ns)                     -2.748 / -395.8     -3.083 / -441.8
   core_clk failing endpoints                  703                 758
   tx_word_clk / axi_clk WNS (ns)              met / met           -0.212 / -0.065
   ==========================================  ==================  ==================

Its worst path starts at the buffer model register (``u_rate_control/u_model``), which feeds the
17 speculative range decodes: the level subtraction, the pass levels, their priority chains (area
mapping builds each as a ripple of ``nor2_1`` and ``inv_1`` cells) and the select, 10.4 ns of logic
into ``u_rate_control/u_state``. Placement had this path above +0.3 ns; at global route it is 3.4 ns
worse, so the change moved the miss rather than cutting it. The QP-raise part did shorten its own
group (range registers to the parse state), but the range update alone keeps the old worst path.
Commit d1c979d returns the module to a83347c, and pass10 was stopped in detailed routing. The flow
changes are carried on with the frozen RTL in run pass11 (runs/full_pass_8.rst).

6. place-19: the QP raise alone (trial)
---------------------------------------

A scratch clone of d1c979d took the QP-raise part of a57c6a8 alone (proved equivalent to a83347c's
module in the same way, 1,023 of 1,023 cells) through ``make place`` on six threads: 106,372 logic
cells, core_clk -1.750 ns (TNS -117.1 ns, 416 endpoints), tx_word_clk +0.148 ns, the other clocks met.
Its worst groups are the range update (-1.750 ns) and the parse results through the QP update to the
parse state (-1.639 ns), so the QP raise moved that group's start from the range registers to the parse
results without shortening it much. Against place-15 (-1.846 ns, TNS -89.7 ns) the gain is within the
spread of placements, and the change was not taken.

7. Open
-------

- The placed target of -0.43 ns stays missed after four rounds of RTL work; the best placed figure is
  -1.736 ns (place-17, range select alone), and the frozen RTL's is -1.846 ns (place-15). Pending row
  placed_slack_core_clk.
- The rate control's range update (results to state, 30 to 50 levels) and the offsets of the next
  group (``u_rc_offset``, 7.6 ns of logic from the next position's line end) are the next RTL targets.
  A retimed range update, registered one group earlier, would change the rate control's schedule and
  needs the model to follow.
- The ratecontrol bench run stays: it drives the rate control into ranges 10 to 14 near a full model,
  which no other case reaches.
- The speed script was tried at one setting of the synthesis alone; a per-module script was not tried.
