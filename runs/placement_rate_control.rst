Rate control paths and the synthesis script (place-16 to place-18)
==================================================================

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

   ==============================  ==================  ==================
   Figure                          place-15 (area)     place-16 (speed)
   ==============================  ==================  ==================
   logic cells                     106,298             92,105
   cell area (um2)                 1,430,309           1,518,841
   core at 54% (um)                2,675.52 x 1,784.16 2,717.28 x 1,814.40
   core_clk WNS / TNS (ns)         -1.846 / -89.7      -2.380 / -328.4
   core_clk failing endpoints      245                 499
   tx_word_clk WNS (ns)            +0.087              +0.430
   ==============================  ==================  ==================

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
range 10), which no bench picture reaches. It is listed in section 5.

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
   rx_word_clk / axi_clk (ns)      +1.465/+2.107 +2.170/+1.171 +1.058/+0.367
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

5. Open
-------

- Placed core_clk -2.432 ns against the target -0.43 ns (pending row
  placed_slack_core_clk). Best placed figure so far: place-17, -1.736 ns.
- Mutant 17 survives: the bench reaches no group with level step 7 that selects range 10 or higher.
- The speed script was tried at one setting of the synthesis alone; a per-module script was not tried.
