Sign-off of pass13, the failed global route of pass14 and flow trials
====================================================================

pass13, the first routed layout of the repaired RTL, has now been through the whole sign-off
command. pass14 applies the current placement flow, with the routability density cap, to the same
RTL. It stopped in global routing. The bench gained five cases. Three flow trials were judged at
the tree stage and at global route, and one analysis of the core_clk tree was run. No new layout
reached detailed routing in this round.

1. Bench on this commit
-----------------------

The rate-control run goes on after its first scale case with four more PPS (slice heights 4 to 6,
line_buf_depth 9 to 12, widths 71 to 101). In these the scale rises to 80, 124, 178 and 138. The
forward run goes on with a 48 x 232 picture in one slice (rc_model_size 65535) whose scale passes
3584. That picture catches the mutant in bit 40 of the scaled model's carry-save sum. The
truncated run now also expects UNDERRUN_COUNT to be exactly the number of black pixels of the cut
picture (61) and pixel_underrun to be set. Each new check fails on a scratch copy with the fault
that it targets (a scale that wraps at 64 or at 128, an underrun count that drops a send, the
carry-save bit stuck). runs/bench_mutants.rst, sections 7 to 9, gives the commands and lines.

The first-line increment proof gains a second control: the same stuck bit in the next-group call
of line_step must differ, and it does. The model's profile check accepts any line buffer depth from
8, as the ports and registers document says (section 4).

``signoff run signoff/repeater_core.toml --only lock,design,bench`` on 2b86189: lock, design and
bench pass, 19 of 19 items, 28.2 s simulated in all (limit 40 s). ``make model-test`` passes 23 of
23 and ``make proofs`` passes both proofs. The mutants check on the bench of ccbc596 (its own
run, 2,580 s) caught 28 of 30 mutants over all modules and 19 of 20 in control logic. The survivors
were the first-line increment bit and the predictor's min_bde term, each proved equivalent by
``make proofs``, and the known pixel_out underrun-send term (control mutant 101).

2. Run pass14: the current placement flow on the repaired RTL
-------------------------------------------------------------

pass14 is ``make signoff`` in a clean clone of f56c272, with the routability target density capped
at 0.60. It placed at -3.002 ns on core_clk (endpoint TNS -316.6 ns) and read -3.289 ns after the
tree stage (TNS -318.7 ns). Global routing ran its 100 extra iterations and stopped with GRT-0116:

.. table:: Final congestion of pass14's global route.

   ========  =========  =========  ========  ================
   Layer     Resource   Demand     Usage     Overflow (H/V/T)
   ========  =========  =========  ========  ================
   Metal2      457,742    281,878    61.6%    0 / 1 / 4
   Metal3      828,567    550,472    66.4%    1 / 0 / 18
   Metal4      786,972    266,273    33.8%    1 / 2 / 5
   Metal5    1,041,833    326,958    31.4%    1 / 0 / 30
   ========  =========  =========  ========  ================

The 56 congested gcells lie in one block, x 1,880 to 1,995 um and y 810 to 1,140 um from the core
origin, each one track over (capacity 23 or 24, horizontal). Their nets belong to the colour
history (u_slice_decoder/u_history). In a 140 x 350 um window over them, cells take 51.9% of
the area on pass14's detailed placement and 44.9% on pass13's, which was placed without the cap and
routed with no overflow after 35 extra iterations. The cap limits how far the routability mode can
inflate the history's cells. pass14 has no routed database and no sign-off.

3. Sign-off of pass13
---------------------

pass13 (RTL of eaf3f3f, flow of 10302b3, placed before the density cap) was routed with no
violation, filled, taken through the ECO stage and GDS in the previous round
(runs/full_pass_9.rst, section 4). This round ran the whole sign-off command on it once
(signoff 1.6d, run pass13-signoff, on 87d37c3, 5,041 s, no check skipped). Its verdict was
SIGNOFF FAIL, with 23 checks passed:

.. table:: Checks of run pass13-signoff that did not pass.

   ===========  ========  ================================================================
   Check        Verdict   Finding
   ===========  ========  ================================================================
   size         open      114,921 logic cells against a ceiling of 64,050 (127,843
                          synthesized, 12,158 registers)
   slack        open      setup -3.816 ns at slow, worst path u_rc_offset/u_results to
                          u_rate_control/u_state on core_clk, 1,709 of 25,837 endpoints,
                          TNS -1,831 ns; 38 of 39 items pass, hold +0.047 ns worst at fast
   electrical   open      slew at u_fb1's A_DIN[29] 0.635 ns (limit 0.595) and capacitance at
                          u_rm0's A_DOUT[10] 64.78 fF (limit 64) at slow, in both modes
   clocks       fail      clock-pin slew at typical 206.6 ps (limit 150 ps) at two pixel FIFO
                          synchronizer flops (u_pixel_fifo/g_sync[2]), 6 of 12,158 pins over
   crossings    fail      two crossings unlisted: u_rate_buffer.free_ptr[9] and
                          u_rate_buffer.mark_read[2] into their rx_word_clk synchronizers
   record       fail      the figures moved from pass11's record (setup, cells, areas, wire)
   ===========  ========  ================================================================

design, bench, placement, structure, antenna, equiv, coverage (99.74% of lines, 98.34% of
branches), mutants (90% and 95%), grid, parasitics, gatesim (24 of 24), corners, macros, power
(66.10 mW), exceptions, constrained, sdc, ir (0.245%, 2.94 mV), routing (10.51 m, no violation),
lvs, rtl, drc (no violation) and goals passed. The lock check read N/A in that run, because the
clone had no locked limits beside it. It passes in the record run of section 4.

Crossings. Synthesis of the repaired RTL merges the top bit of read_gray into free_ptr[9] and that
of mark_read_gray into mark_read[2]. A binary count's top bit equals its Gray code's, and both
registers load together (rate_buffer.sv, the free pointer and mark read updates). The two merged
names join the Gray pointers' [[crossing]] entry (fca4162). The design is unchanged.

Clock slew. The two flops of u_pixel_fifo/g_sync[2].u_wr_to_rd sit at (2,265, 1,480) um. Their leaf
net clock_leaf_25_net is driven by a sg13g2_buf_16 at (1,867, 1,108) that the route stage's leaf
repair put at the centroid of its pins, and it also drives a buffer at (1,455, 726). Its wire
holds 0.368 pF, and the edge at the flops is 258 ps at slow and 206.6 ps at typical. A leaf
buffer at the centroid of pins 800 um apart leaves the wire on both sides. It should stand beside
the far cluster. That fix is not in the flow, and pass13 has no ECO for it.

Electrical. Both pins are SRAM pins: the ECO stage leaves no margin on the macros' slew and
capacitance limits.

The own checks of pass13 on each corner's parasitics are those of runs/full_pass_9.rst, section 4.
The scan flush (twelve chains, 0 mismatches), the four-state reset simulation (0 unknown) and the
TopMetal2 check (no polygon) have now run on pass13's final netlist and GDS and pass.

4. Record run of pass13
-----------------------

The checks behind the recorded figures then ran again on pass13 with ``--record`` (run
pass13-record, on fca4162: ``--only lock,crossings,bench,size,placement,routing,power,slack,
constrained,exceptions,clocks,record``, 937 s). lock (2 of 2), crossings (8 of 8, with the two
merged names listed), bench, placement, power, exceptions, constrained and routing passed; size
and slack stayed open and clocks failed with the same figures as in pass13-signoff, since that
clone's pending list had no clocks row. runs/signoff.csv now holds pass13's 14 figures: 345.03
Mpixel/s, 127,843 synthesized cells, 2.305 mm2 of cells, a 4.929 mm2 core, 10.51 m of wire,
66.10 mW, setup -3.8162 ns, hold +0.0468 ns, 61,959 timed and 19,578 excepted endpoints.

5. Flow trials on the repaired RTL
----------------------------------

Placement padding (branch place-pad). set_placement_padding on the colour history's cells,
one site on the right during the routability pass, was meant to spread the block that overflowed.
The placer ignored it: the global-placement database came out byte for byte equal to pass14's, and
the tree and global route repeated pass14's figures (57 overflows). The branch was not merged.

Tree-stage gate copies (branch tree-split, on place-pad's placement). An analysis of the core_clk
trees of pass12, pass13 and pass14 (section 6) led to three changes in flow/cts.tcl: a copy of a
clock gate for each part of its registers that spans more than 500 um or crosses a macro, buf_16
first in the tree builder's buffer list, and gate clustering (8 within 300 um). The launch wire of
line_buffer_y_co gets buf_16 repeaters at most 300 um apart.

.. table:: Tree stage of the same placement, without and with the tree-split changes (slow,
   placement estimate after the stage's repair).

   ================================  ===============  ===============
   Figure                            current flow     tree-split
   ================================  ===============  ===============
   core_clk latest / earliest        3.355 / 2.078    2.845 / 2.019
   core_clk skew                     1.277 ns         0.826 ns
   registers over 2.7 ns             659              44
   gate copies                       6                159
   rate_model against 1.40 ns        1.602 ns         1.432 ns
   line_buffer_y_co against 1.10 ns  1.091 ns         1.054 ns
   setup after the stage             -3.289 ns        -3.351 ns
                                     (TNS -318.7)     (TNS -388.4)
   hold buffers                      1,476            1,268
   ================================  ===============  ===============

Its global route stopped with the same 57 overflows, since the placement was pass14's. The latest
register is now an ungated one behind the loads-behind-macro copies, after four delay buffers that
the tree builder put ahead of the register tree's root. The branch is kept outside main until a
routable placement shows it through global and detailed routing.

Global-route capacity. Two runs took pass14's tree database (4_1_cts.odb) through
global routing alone at this commit's flow, with less capacity held back on the two layers that
overflowed (route.tcl's layer adjustments; 6 threads, run directories g1 and g2):

   ================================  ===============  ===============  ===============
   Figure                            pass14           g1               g2
   ================================  ===============  ===============  ===============
   Metal3 / Metal5 adjustment        0.30 / 0.15      0.25 / 0.10      0.20 / 0.05
   overflow after extra iterations   57 (GRT-0116)    0                0
   Metal3 usage                      -                62.34%           59.44%
   Metal5 usage                      -                25.61%           21.90%
   wirelength                        -                13.03 m          12.79 m
   setup after repair (slow)         -                -3.80 ns         -3.74 ns
                                                      (TNS -1,278)     (TNS -993)
   hold after repair                 -                +0.04 ns         +0.02 ns
   ================================  ===============  ===============  ===============

Both routed with no overflow; g2's setting took the shorter wires and the better slack, and
the flow takes it. Neither run went on to detailed routing, so its DRC outcome is not known
from these runs.

6. core_clk tree of the repaired RTL
------------------------------------

The analysis replayed the tree stage and measured every register arrival on the tree estimate and
on the routed parasitics. Ungated registers arrive alike in pass12 and pass13 on the tree estimate
(2.478 and 2.480 ns on average). The repaired RTL adds a tail of clock gates whose registers
lie across or beyond the macros (u_line_buffer u_write_data.g_group[3], 760 x 995 um, up to
3.194 ns; u_position.g_group[0], 1,227 x 1,051 um, up to 2.999 ns). The tree stage's gate split
fires only when a gate and its registers lie within one macro's x or y extent, so it split 3
gates in pass13 against 5 in pass12. The loads-behind-macro step then extends these trees after
the builder has balanced them: seven buf_16 and 1.12 ns after the gated root for
u_write_data.g_group[3]. The route stage pads every branch to within 0.45 ns of the latest, and in
pass13 padded 55 branches with 96 delay cells (pass12: 15 and 18), which moved the ungated
registers from 2.480 ns on the tree to 2.904 ns routed. The latest routed register, at 3.391 ns, is
in u_output.g_group[0] behind a 1,182 um leaf wire.

The two schedule misses of pass13 have causes of their own. rate_model's tap already arrives at
1.25 to 1.39 ns, and its launch and group buffers add 0.27 ns, so the group is late before any
delay cell; in pass13 the tap lay across u_rm0 from the group buffer, with 1,320 um of guides.
line_buffer_y_co is driven by one buf_16 over 1,425 um, which the tree estimate reads 0.2 ns slower
than extraction, so the route stage added no trim where pass12's added two.

7. Views
--------

The hand-off timing models are now written without the constraints' input drivers (5bf8e8b). On
pass12's routed database the fast model's arcs moved by 7 to 20 ps.

8. Not run
----------

No routed run of the current flow exists: pass14 stopped in global routing, and the flow's
placement cap has no routed proof. pass13's clock-slew miss and its two electrical pins have no
ECO. Coverage, mutants and gate-level simulation of pass13-signoff ran with the bench of 87d37c3,
which lacks the long-slice case; the mutants figure of section 1 comes from its own run on the
bench of ccbc596.
