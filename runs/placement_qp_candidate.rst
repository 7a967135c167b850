Placement of a QP-loop lookahead candidate (place-10)
=====================================================

The frozen RTL misses the placed core_clk target (-0.43 ns) by about 2 ns in the slice decoder's QP and
parse loops (run place-9, -2.435 ns). A candidate change to those loops was placed at full size to learn
how much of the gap it closes. It is not in rtl/: the RTL is frozen at commit 2e63289 for run pass3, and
the candidate stays out until a run shows it meets the target or a later run calls for it.

1. Change
---------

The candidate touches dsc_rc_offset, dsc_rate_control, dsc_entropy, dsc_substream and slice_decoder, with
the decoder's ports unchanged:

- rate-control offsets are formed one group ahead, for the position that the parse loads next, so the
  scale and throttle of the group in E1 come from flops;
- E2 prepares the next group's buffer model and its scaled form in registers, so the group in E2 only
  adds scale x coded bits, and the range, overflow and model-error tests become compares against
  registered values;
- the range's QP limits and offset are selected and registered in E2, off the QP loop;
- rc_size_sum and the chroma prediction maximum move from E1 to E2 in exact form, and the chroma ICH
  index has its own flops.

It passed the decoder's unit harness (28 runs bit-exact against the reference model), a comparison of
the new rate control against the frozen one over 9 million random cycles, lint, and the team bench (17 of
17 items, FIGURE decoder_mpixel_per_s 345.03). On the decoder alone in ORFS it placed at -0.76 ns and
reached 0.00 ns after repair_timing (frozen RTL: -1.39 and -0.69).

2. Result
---------

``make place`` on 6 threads, in a clone of commit b952c55 with the candidate applied, same flow and
constraints as place-9. Placed timing, slow corner, func mode:

.. table:: Placed timing of the frozen RTL and of the candidate, ns.

   ==================  =================  =================
   Figure              place-9 (frozen)   place-10 (candidate)
   ==================  =================  =================
   core_clk WNS        -2.435             -1.482
   core_clk TNS        -1,049             -441.2
   Failing endpoints   1,555              1,377
   tx_word_clk WNS     -0.283             -0.100
   axi_clk WNS         +1.464             +1.756
   Utilization         53.9%              54.0%
   ==================  =================  =================

The cell table of the floorplan stage grew by 1.8%. The worst path is now the buffer-model update gated
by the decoder's advance flag::

   Startpoint: u_slice_decoder/advance_try$_DFF_PN0_
   Endpoint: u_slice_decoder/u_rate_control/u_model.g_group[0].bits[9]$_DFF_P_
                                    -1.48   slack (VIOLATED)

followed by the parse results into the rate-control state (u_entropy/u_results to u_rate_control/u_state,
-1.44 ns). The candidate closes about 0.95 ns of the 2 ns gap and does not reach the target. The next
cut is the advance flag's fan-out into the buffer model's adder and compare chain.
Placements of one RTL differ by about 0.5 ns on these loops, so a second placement is needed before the
candidate's figure is taken as its own.

3. Second round: parameter shadow and rate-control cuts
-------------------------------------------------------

The paths of place-10 showed the rate control and its offsets 1.2 to 1.5 mm from the parse stage. They
share 546 static nets with the parameter shadow, against 56 with the parse stage, and the shadow shares
679 with the register file, so the placer drew the group towards the register file. The worst paths
crossed that gap once or twice (2.9 to 3.6 mm, 3.0 to 4.6 ns of buffers, 0.3 to 0.4 ns of wire RC),
and their logic alone was 23 to 57 levels (4.5 to 8.2 ns). Four more placements (place-11a to place-11d,
``make place`` on one thread in the clone) tried two fixes: the shadow's cells held in a box beside the
parse stage through global placement, and three rate-control cuts on top of the candidate (the coded
bits less the drain scaled apart from the held sum, the range thresholds split on one carry, and the
slice start folded into the one-hot range select). Every RTL change passed the unit harness (28 runs
bit-exact), lint and the team bench (17 of 17 items, FIGURE 345.03).

.. table:: Placed timing of the second round, slow corner, func mode, ns.

   =========  ==================================  ======  ======  =======  ========
   Run        Change against place-10             WNS     TNS     Failing  Other
   =========  ==================================  ======  ======  =======  ========
   place-10   (candidate)                         -1.482  -441.2  1,377    tx -0.100
   place-11a  shadow held                         -1.420  -412.9  1,303    tx -0.294
   place-11b  shadow held, first cuts             -1.689  -172.4  474      all met
   place-11c  as 11b, local enable copies         -2.523  -321.6  764      all met
   place-11d  shadow held, final cuts             -1.639  -456.8  1,291    axi -0.075
   =========  ==================================  ======  ======  =======  ========

None reaches -0.43 ns. Placements of nearly equal RTL differ as much as the changes gain (place-11b and
place-11d differ only in how one sum is written), and holding the shadow moves the rest of the floorplan,
which costs the rate model, the rate buffer capture and axi_clk elsewhere. With the wire gone, the loop
paths keep 30 to 50 levels of logic, and the parse loop (-0.6 to -1.1 ns) and the history loop (-0.4 to
-0.9 ns) stay, so the target needs the parse-loop lookahead and the decoder's schedule groups, not
placement alone. Repair at detailed placement also leaves chains of 20 to 23 buf_1 cells on one worst path
in every run; taking them out of place-11a's database made WNS worse (-1.47 ns) and TNS better (-330 ns).
None of the second round is applied.

4. Applied
----------

The candidate of section 1 (not the second round) is in rtl/ since the commit that follows run
place-15 (runs/placement_buffer_chains.rst): routed runs pass3 and pass6 call for it, with their worst
core_clk paths in the QP loop, and with the flow's rebuffer-chain removal it places at -1.846 ns
(place-15) against -2.568 ns for the earlier RTL given the same removal on place-13's database. The
placed target of -0.43 ns is still missed.
