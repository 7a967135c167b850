RTL repairs, corner parasitics and runs pass12 and pass13
=========================================================

The RTL was repaired in seven places (decoder rate control, cut pictures, the raster release under
core_rst_n, a dropped start word, the performance counters, the rate-model snapshot and the status
event crossings), and the own clock checks and hand-off views now read each corner's own parasitics.
Run pass12 takes the frozen RTL of pass11 through the current flow, to measure the tree-stage and
global-route changes of section 5 of the pass11 record and the checks on corner parasitics. Run pass13
is the first layout of the repaired RTL. Neither has a sign-off run.

1. RTL repairs
--------------

Each repair has a bench check that fails on the frozen RTL and passes after it (section 2).

.. table:: RTL repairs.

   ==========================  ===================================================================
   Unit                        Repair
   ==========================  ===================================================================
   rate control, rc offset     scale held in 19 bits (it rose past 63 and wrapped to 0), offset
                               20 bits, fullness 21 bits; the scaled model kept as a carry-save
                               pair and the range tests as prefix compares (dsc_carry_save)
   front end, slice decoder    a held start word is left out of the fill; an abort stops only
                               the parse stage, so parsed groups drain
   pixel output                expect_first cleared with the pixel FIFO's read-side clear
   rate buffer                 only a picture that lost words is flagged for discard
   slice decoder               PERF_CYCLES takes the stall flag a cycle late; PERF registers on
                               axi_rst_n (synchronized to core_clk) instead of core_rst_n
   rate model                  the read snapshot is cleared by axi_rst_n, and no read starts
                               until that reset ends
   link receiver, register     CRC, framing and overflow events counted on rx_word_clk and sent
   file (event_cdc)            as counts by handshake; decoder_error held until taken
   ==========================  ===================================================================

The scale repair costs setup time on the decoder loop. Stand-alone synthesis of dsc_rate_control at the
slow corner gave -0.20 ns from the coded bits to u_state before, -2.98 ns with the plain widening and
-0.81 ns with the carry-save form that was kept; its area grew from 46,299 to 74,212 um2. In the full
flow the worst placed path of core_clk now starts at u_rc_offset/u_results and runs through the
carry-save level sum (u_level) and the range select into u_state, about 60 cells deep.

.. table:: core_clk setup at slow, frozen RTL (pass12) against the repaired RTL (pass13), same flow.

   ============================  =============  =============
   Stage                         pass12         pass13
   ============================  =============  =============
   synthesized cells             119,070        127,852
   cell area at synthesis        2.752 mm2      2.826 mm2
   detail placement, repaired    -1.811 ns      -2.673 ns
   tree stage, repaired          -1.995 ns      -3.055 ns
   ============================  =============  =============

The repaired RTL therefore moves the placed core_clk miss from -1.81 to -2.67 ns against the target of
-0.43 ns.

2. Bench
--------

The twelve runs pass on the repaired RTL (signoff 1.6d, --only lock,design,bench: 19 of 19 items).
New checks, each first run on the frozen RTL, where it failed:

- ratecontrol: a picture whose scale rises by one every group past 63, judged pixel by pixel
  against the model;
- truncated: a damaged 50 x 2 picture judged exact up to the first pixel of the first group that needs
  a byte past its kept words (pixel 39) and black from there;
- errors: framing-error bursts 10 ns apart at several axi_clk phases, one CRC_ERROR_COUNT step each;
- resets: core_rst_n one to three pix_clk cycles before the raster releases a picture;
- overflow: three starts dropped for want of room while the last kept picture is judged whole, and
  runs of overflow words that must set rate_buffer_overflow;
- axi: every register through core_rst_n alone and axi_rst_n alone, the PERF registers and the
  rate-model snapshot included;
- workload: PERF_CYCLES never below the groups written, and equal to the 80 groups of two smooth
  60 x 4 pictures (79 on the frozen RTL).

The checks have known limits: the scale case covers one PPS (94 x 3, slice height 3, line buffer
depth 8), not taller slices or deeper line buffers; of the three core_rst_n phases before the release,
the 2-cycle one also passes on the frozen RTL; the exact PERF_CYCLES figure rests on the model's group
sizes.

The twelve runs took 25.3 s together, each run once by hand from the bench's command files on the
loaded machine (sweep the longest at 4.3 s). The workload prints 345.03 Mpixel/s: 2,304 pixels in 768 counted cycles at the bench period of
8.695 ns, one group in every counted cycle (345.00 at 115 MHz exactly).

Coverage and mutants ran on the repaired RTL (signoff 1.6d, --only coverage,mutants, on 963cc29):
coverage 99.74% of lines and 98.34% of branches; mutants 27 of 30 caught over all modules (one more
proved equivalent) and 19 of 20 in control logic. Four survivors::

   survivor 1 (all): rtl/dsc_rc_offset.sv:131: bit 0 of '-$signed({3'b000, params.first_line_bpg_offset, 11'd0})' stuck at 0
   survivor 9 (all): rtl/dsc_predict.sv:139: '!b_below_d' stuck at 1 in '!b_below_d && d_below_e'
   survivor 26 (all): rtl/dsc_carry_save.sv:60: u_scaled_ahead.g_level[1].g_adder[2].a[40] stuck at 0 in 'a ^ b'
   survivor 101 (control): rtl/pixel_out.sv:367: 'underrun_count != '0' stuck at 1

Survivor 9 is proved equivalent by tests/proofs/predict_min_bde.sh, and 101 is the known underrun-count
handshake (runs/bench_mutants.rst). Survivors 1 and 26 are new and have no test yet: 26 sits in bit 40
of the 42-bit carry-save sum, which the scaled model reaches only near its bound. Gate-level
simulation has not run on the repaired RTL.

3. Run pass12: frozen RTL, current flow
---------------------------------------

pass12 is `make checks` in a clean clone of 52dcf2c, pulled to 278c796 before its tree stage (the RTL
of a83347c, the tree-stage channel feeds, the global-route padding and trim return, the ECO stage's
load-side buffers and the per-corner parasitics). Synthesis to GDS took 3 h 15 min on eight threads
(fourteen for routing), beside other work. Detailed routing ended with no violation after 50 min.

The ECO stage's own timing on extracted wires, after its repairs::

   stage   mode   corner setup_wns   setup_tns  hold_wns    hold_tns   slew    cap fanout
   after   func   slow      -2.606   -1351.681     0.110       0.000      2      0     60
   after   func   fast       2.281       0.000     0.043       0.000      2      0     60

The own clock checks ran twice on pass12's final database: by the make target on the nominal
extraction (its make had been read before the change), and by hand on final_slow.spef and
final_fast.spef.

.. table:: Own clock checks of pass12 (func mode) against pass11.

   ==================================  ==========  ==============  ==============  =========
   Figure                              pass11      pass12 nominal  pass12 corner   Limit
   ==================================  ==========  ==============  ==============  =========
   core_clk insertion, slow            3.085 ns    2.740 ns        2.856 ns        2.7 ns
   core_clk skew, slow                 1.091 ns    0.651 ns        0.681 ns        0.6 ns
   axi_clk skew, slow                  0.241 ns    0.232 ns        0.244 ns        0.6 ns
   rx_word_clk skew, slow              0.309 ns    0.447 ns        0.456 ns        0.6 ns
   tx_word_clk skew, slow              0.576 ns    0.317 ns        0.338 ns        0.6 ns
   pix_clk skew, slow                  0.553 ns    0.615 ns        0.660 ns        0.6 ns
   axi_clk less core_clk, slow / fast  -0.128 /    +0.031 /        -0.004 /        0.15 ns
                                       -0.142 ns   -0.044 ns       -0.024 ns
   line_buffer_cg, slow                +0.191 ns   +0.105 ns       +0.159 ns       0.150 ns
   other six scheduled groups, slow    within      -0.139 to       -0.109 to       0.150 ns
                                       46 ps       +0.062 ns       +0.083 ns
   ==================================  ==========  ==============  ==============  =========

The corner parasitics add 0.116 ns to core_clk's insertion and 0.054 ns to line_buffer_cg, which
passes on the nominal wires and misses on the slow corner's. The channel feeds and padding bring
core_clk within 0.16 ns of its insertion limit and 0.08 ns of its skew limit, against 0.39 and
0.49 ns in pass11, but pix_clk's skew is now over by 0.06 ns. Other own checks of pass12: hold
buffers 1.20% (25,915 um2, 1,587 buffers), density 101.5% worst with 191 of 353 windows over 65%,
scan flush, reset simulation and TopMetal2 spacing pass.

4. Run pass13: repaired RTL
---------------------------

pass13 is `make checks` in a clean clone of eaf3f3f (pulled to 10302b3 for the tree stage). Its first
tree stage stopped with STA-2200: a tree net above a channel copy is driven by a clock gate of the
widened u_model bank, whose output is GCLK, and the channel-feed estimate read pin X. The stage now
reads the driver's own output pin (10302b3), and the run went on from its placed database. It was
routed with no violation, filled and taken through the ECO stage and GDS; its own checks ran on each
corner's parasitics, and it has no sign-off run. Its placement predates the density cap of section 5.

The ECO stage's own timing after its repairs reads -3.816 ns on core_clk at slow (TNS -1,831 ns), hold
+0.047 ns at fast and one pin over its slew limit. Own checks (func mode, slow corner's parasitics):

.. table:: Own clock checks of pass13 against pass12, both on each corner's parasitics.

   ==================================  ==============  ==============  =========
   Figure                              pass12          pass13          Limit
   ==================================  ==============  ==============  =========
   core_clk insertion, slow            2.856 ns        3.391 ns        2.7 ns
   core_clk skew, slow                 0.681 ns        1.031 ns        0.6 ns
   axi, rx, tx skew, slow              0.244, 0.456,   0.275, 0.433,   0.6 ns
                                       0.338 ns        0.221 ns
   pix_clk skew, slow                  0.660 ns        0.629 ns        0.6 ns
   axi_clk less core_clk, slow / fast  -0.004 /        +0.036 /        0.15 ns
                                       -0.024 ns       -0.028 ns
   line_buffer_cg, slow                +0.159 ns       +0.101 ns       0.150 ns
   line_buffer_y_co, slow              -0.109 ns       -0.296 ns       0.150 ns
   rate_model, slow                    +0.024 ns       +0.379 ns       0.150 ns
   other four groups, slow             within 0.083    -0.045 to       0.150 ns
                                                       +0.110 ns
   ==================================  ==============  ==============  =========

Hold buffers take 1.14% of the cell area, density reads 103.7% worst with 189 windows over 65%. The
core_clk tree of the repaired RTL is later and wider than pass12's; its cause was not traced. The
scan flush and reset simulation had not finished when this record was written.

5. Floorplan check of the repaired RTL
--------------------------------------

The CI floorplan check of pass13's global placement failed on one region::

   LB2           66.1% of   110726 um2
   FAIL  region LB2 is 66.1% dense, limit 65%

The placer's routability mode had raised its target density to 0.711 (GPL-0057) and packed the
channel above u_lb2, where 50 um bins read up to 87%. Two placement runs from pass13's grid database
followed: with -overflow 0.05 the region read 66.3%; with -routability_max_density 0.60 it read 64.1%,
every region under 65% and the flow check clean. The cap is in the flow from de6ac8e onwards. pass13 itself was placed before it, so its routed database is
not what the current flow gives. Run pass14, a clean clone of f56c272 with the cap, places the
repaired RTL at -3.002 ns on core_clk after repair (endpoint TNS -316.6 ns), against pass13's
-2.673 ns: the cap spreads the rate-control logic and costs 0.33 ns on the loop.

6. Not run
----------

No sign-off run exists for the repaired RTL or for pass12. pass12's setup and electrical figures are
the ECO stage's own, not the sign-off command's. The crossings check, which reads the final netlist,
has not seen the new event crossings.
