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
