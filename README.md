# repeater_core

repeater_core is the compressed-stream repeater core of an automotive display
deserializer, built on IHP SG13G2 for a 115 MHz core clock with nine SRAM
macros. Each display in a daisy chain holds one. The core takes its own
panel's stream off a 100 MHz slot link (64-slot frames of 68-bit words closed
by a CRC-16), decodes it as VESA DSC 1.2 at one 3-pixel group per core cycle,
rasterizes it onto a 24-bit RGB panel bus, and forwards the other streams to
the next display after repacking them into the outgoing slot table. A
rate-model engine tracks the decoder rate buffer of every downstream display,
and an AXI4-Lite port holds the picture parameters and slot tables.
NUM_STREAMS is 4, so a chain holds up to five displays.

![Routed layout, run pass9](runs/routed_pass9.png)

The picture shows the routed layout of run pass9 (runs/full_pass_7.rst):
the frame, rate and rate-model buffers stacked on the west side, the three
line buffers on the east side, and the standard cells and their wiring
between them, under the Metal5 and TopMetal1 grid.

The specification is doc/spec.rst, the ports and registers doc/interface.rst,
the review table doc/design_review.rst and the integration notes
doc/integration.rst.

## Status

The design is **not signed off**.

Run pass9 is the run of record. It is `make signoff` in a clean clone of
the repository, taken through every stage to GDS, the project's own checks
and the whole sign-off run (command version 1.6d), with the RTL as frozen
at commit a83347c and the flow of commit 67c6456 (the clone stood at
4fbec0f, which changed only records after 67c6456). The sign-off run
ended SIGNOFF FAIL: every check ran, DRC and LVS passed, and the misses
(size, slack, electrical) stand in signoff/pending. Two other checks
failed. The clocks check met every item, the port-register skew among
them, and failed only because signoff/pending still held a row for it
("nothing fails under the pending row"); that row has been removed since.
The record check failed because runs/signoff.csv held earlier runs'
figures (setup slack -3.788 ns recorded against pass9's -2.809 ns, wire
length 10.11 against 9.89 m, 19,040 excepted endpoints against 19,034).
The checks behind the recorded figures (bench, size, placement, routing,
power, slack, constrained, exceptions) were then run again on pass9's
database with --record, together with clocks (`signoff run --only ...
--record`, run pass9-record): each gave the same figures, clocks passed 34
of 34 items with the row gone, and runs/signoff.csv now holds pass9's 14
figures.

Every figure in the table below comes from pass9 unless the table says
otherwise; pass6, the earlier whole run (RTL of the first freeze, commit
2e63289), follows where it helps. Against pass6, pass9 takes core_clk setup
from -3.649 to -2.809 ns (TNS from -3,570 to -824 ns), tx_word_clk from
-1.233 to -0.545 ns, meets hold at every corner (pass6 missed by 95 ps at
fast), clears the port-register skew and all but two electrical misses,
and brings core_clk insertion from 4.246 to 3.011 ns and its skew from
2.008 to 0.929 ns. It adds a pix_clk skew miss (0.808 ns) and its
rx_word_clk skew is 0.713 ns (pass6 0.637 ns).

Since pass9's clone was made, these changes are in the repository. The
flow's tree stage keeps its copies for loads behind a macro within the
fanout limit, the global-route stage pads rx_word_clk and pix_clk branches
whose registers all arrive early and no longer removes rebuffer chains
after its repair, and the ECO stage sizes each clock's worst path and
buffers nets that break a slew or capacitance limit on the extracted wires
(runs/full_pass_8.rst). A trial of these on pass9's placement took the
rx_word_clk and pix_clk skews at global route from 0.867 and 0.727 ns to
0.462 and 0.436 ns, and the ECO sizing took tx_word_clk's worst path on
pass9's filled database from -0.539 to +0.026 ns on the stage's estimate.
Run pass11, a clean clone of the frozen RTL with these changes, is under
way (commit d1c979d, with pass9's synthesis and placement, which its
stamps match). The bench has a twelfth run, ratecontrol, which drives the rate control into its top
ranges near a full buffer model (runs/bench_mutants.rst section 6). A
change of the rate control (commit a57c6a8) was placed and globally routed
in run pass10 and returned, since it moved the routed miss rather than
cutting it (runs/placement_rate_control.rst). The RTL stays frozen at
a83347c.

pass11 has been through the tree stage and global route. Its tree stage
ended at -1.989 ns (TNS -103.2 ns; pass9 -1.989 ns, -98.2 ns), and global
routing, without overflow, at -2.83 ns (TNS -497.3 ns, hold +0.05 ns)
after the stage's repair, against pass9's -2.75 ns (TNS -390.3 ns). On the
router's wires its skews are rx_word_clk 0.462 ns, pix_clk 0.436 ns,
tx_word_clk 0.586 ns and core_clk 0.964 ns, and no clock pin is over the
fanout limit. Detailed routing, the ECO stage with its new steps, the own
checks and the sign-off run have not reached it yet, so none of its
figures is a sign-off figure.

Closed:

- Bench: all eleven runs pass in the pass9 sign-off run (18 of 18 items),
  and the workload run measures 345.03 Mpixel/s against 345.0. With the
  twelfth run, ratecontrol, the sign-off command on a clean clone of
  2c5cfa3 passes 19 of 19 items in 29.94 s of simulation.
- Coverage (99.34% of lines, 98.03% of branches) and mutants (93.3%,
  control 95%) pass in the pass9 sign-off run, and with the same figures
  on the twelve-run bench (clone of 2c5cfa3). They leave three
  survivors: two proved equivalent by tests/proofs/predict_min_bde.sh and
  tests/proofs/rc_offset_increment_first.sh, which run in CI, and
  pixel_out's underrun count (open, below). The other survivors of
  earlier runs each have a bench check that now fails with the mutant in
  place (runs/bench_mutants.rst).
- Floorplan: 54.0% starting utilization on a 3:2 core, macros in facing
  pairs, pins on their edges, twelve scan chains within their clock domains.
- Routing: global route without overflow, detailed route with no violation
  in eight iterations, and no antenna violation after two repair rounds.
- Timing other than setup: hold at every corner in both modes (worst
  +0.048 ns at fast), axi_clk, rx_word_clk and pix_clk setup, recovery,
  removal, pulse width, and the sign-off clock check (tree, clock-pin slew
  at typical, port-register skew at every corner).
- On the routed pass9 design, in the sign-off run: DRC with the kit's deck
  (density not checked), LVS, RTL against the final netlist, gate-level
  simulation of every bench run on both netlists, antenna, IR drop, power,
  placement, macros, grid, structure, equivalence, crossings, corners, sdc,
  constrained, exceptions, parasitics and routing pass. Own checks:
  scan flush through all twelve chains, the four-state reset simulation,
  hold-buffer area, the axi_clk balance, the schedule match at slow and
  TopMetal2 spacing pass.

Open (each stands in signoff/pending with its figure):

- Size: 106,298 logic cells against the 32,000 planned and above
  the size check's ceiling of 64,050. The slice decoder holds about seven
  tenths of them: the indexed colour history with three move-to-front
  inserts a cycle and the three speculative substream parsers that one
  group a cycle needs. NUM_STREAMS is 4, the setting nearest the plan; no
  function was cut.
- core_clk setup: -2.809 ns at slow, in the decoder's rate control
  (u_entropy/u_results to u_rate_control/u_state); 1,503 endpoints fail
  with tx_word_clk's, TNS -824.4 ns. The placed target (-0.43 ns) has been
  missed by four attempts: RTL rounds up to place-9 (-2.435 ns), the QP
  lookahead with a held parameter shadow and rate-control cuts (place-10
  to place-11d, -1.42 to -2.52 ns, runs/placement_qp_candidate.rst), the
  lookahead with the rebuffer-chain removal (place-15, -1.846 ns), and a
  rate-control select without serial carry chains (place-17 -1.736 ns,
  place-18 -2.432 ns, returned after pass10's global route,
  runs/placement_rate_control.rst). The remaining paths keep 30 to 50
  levels of logic.
- tx_word_clk setup -0.545 ns at slow: the frame-buffer pointer
  synchronizer to forward_tx's t1_class, 25 levels through sg13g2_inv_1
  and buf_1 drivers on long wires, which pass9's ECO stage, sizing only on
  the worst endpoint's path, left. The ECO stage now sizes each clock's
  worst path; no routed run has it yet.
- Clock tree (own checks): core_clk insertion 3.011 ns at slow (limit
  2.7 ns) and skew 0.929 ns (limit 0.6 ns), set by line-buffer leaves in
  the channels beside the line buffers; rx_word_clk skew 0.713 ns, since
  the frame buffer's gated branches (1.71 ns) are not balanced against
  the free tree (2.0 to 2.43 ns); pix_clk skew 0.808 ns, from ten raster
  registers on leaf copies that the tree stage made for loads behind a
  macro. The global-route stage now pads the early rx_word_clk and pix_clk
  branches (pass11 at global route: 0.462 and 0.436 ns on the router's
  wires); no detailed-routed run has it yet.
- Electrical: one pin over the capacitance limit (617.8 fF against 600,
  a line-buffer enable net) and one clock buffer over the fanout limit
  (clkbuf_1_0_0_tx_word_clk, 9 against 8) at slow. The tree and ECO
  stages now answer both (pass11 at global route: no clock pin over the
  fanout limit); no detailed-routed run has them yet.
- Utilization: a 100 um window at (1700, 300) um is 101.6% dense against
  65%.
- One surviving mutant has no test: pixel_out's underrun count sent one
  handshake late, which delays the interrupt by at most 17 ns against the
  1 us that the interface allows (runs/bench_mutants.rst).
- Metal density: the command's design rule check leaves it out, and no own
  check measures it.

## Targets and measured results

The table lists every target of the specification with the measured figure
and the run it comes from: the pass9 sign-off run (command version 1.6d) or,
for the clock tree, utilization and hold-buffer rows, `make checks` on the
same database. pass6's figure follows where it helps.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Decoder throughput | at least 345.0 Mpixel/s | 345.03 | pass9 sign-off, bench workload |
| Standard cells | about 32,000 (ceiling 64,050) | 106,298 logic cells (12,005 registers) | pass9 sign-off |
| Starting utilization | 54%, 3:2 | 53.98% (69.04% final) | pass9 |
| Core, fixed at RTL freeze | | 2,675.52 x 1,784.16 um (4.774 mm2) | pass9 |
| Die, fixed at RTL freeze | | 2,695.68 x 1,806.84 um (4.871 mm2) | pass9 |
| core_clk setup, slow | 0 ns (placement: -0.43) | -2.809 routed (pass6 -3.649); -1.846 placed | pass9; place-15 |
| axi_clk, rx_word_clk setup, slow | 0 ns | +0.922, +0.893 ns | pass9 sign-off |
| tx_word_clk, pix_clk setup, slow | 0 ns | -0.545, +1.355 ns (pass6 -1.233, +0.920) | pass9 sign-off |
| Hold, both corners and modes | 0 ns | +0.048 ns worst, at fast (pass6 -0.095) | pass9 sign-off |
| Slew, capacitance, fanout | Liberty limits | 0, 1 and 1 pins over at slow (pass6 33, 8 and 2) | pass9 sign-off |
| Global and detailed routing | no overflow, no violation | none, none; antenna nets 71 before repair, 0 after two rounds | pass9 |
| core_clk insertion delay | at most 2.7 ns | 3.011 ns slow, 1.444 ns fast (pass6 4.246, 2.531) | pass9 |
| Skew outside scheduled groups | at most 0.6 ns | core 0.929, axi 0.233, rx 0.713, tx 0.368, pix 0.808 ns (slow) | pass9 |
| axi_clk mean arrival against core_clk | within 0.15 ns | -0.023 ns slow, -0.093 ns fast | pass9 |
| Scheduled arrivals against the schedule | within 150 ps | all seven groups within 118 ps at slow | pass9 |
| Clock-pin slew, typical | at most 150 ps | no pin over | pass9 sign-off |
| Port-register skew | 2% of the period or 300 ps of the mean | no register over (pass6: 1.503 ns on two core_clk registers) | pass9 sign-off |
| Hold buffers | under 8% of cell area | 1.09% (23,629 um2, 1,447 buffers) | pass9 |
| Standard-cell density, 100 um windows | under 65% | 101.6% worst, at (1700, 300) um | pass9 |
| Static IR drop | at most 3% | 0.50% (6.05 mV, on VSS) at 66.8 mW | pass9 sign-off |
| DRC | clean | no violation with the kit's deck (density not checked) | pass9 sign-off |
| LVS | pass | pass | pass9 sign-off |
| TopMetal2 | left to the chip | no polygon on TopMetal2 | pass9 |
| Scan | twelve chains, each flushes | 12,005 flops in twelve chains, 0 mismatches | pass9 |
| Reset, four-state simulation | no control output unknown | 12 outputs, 0 unknown | pass9 |
| Signal layers | Metal1 to Metal5 | Metal2 to Metal5 set in every stage | CI floorplan check |
| Bench | every run passes | 11 of 11 runs, 18 of 18 items; 12 of 12 runs, 19 of 19 items with the current cases | pass9 sign-off; clone of 2c5cfa3 |
| Bench runtime | under 40 s | 27.99 s; 29.94 s with the current cases | pass9 sign-off; clone of 2c5cfa3 |

## Tools

The project needs these tools on the PATH, as installed on the team's
machines: `signoff` (the sign-off command, version 1.6d), OpenROAD-flow-scripts
with the IHP SG13G2 platform in `$FLOW_HOME`, the IHP SG13G2 PDK in
`$PDK_ROOT`, Yosys with read_slang, OpenROAD, Verilator 5, Icarus Verilog,
KLayout with its Python module (`$PYTHON_EXE`), Python 3 and, for `make model`
only, rumur (Debian package) and a C compiler.

## Building and testing

The test command is `bash .ci/run`, which runs `make ci`: the model tests, the
own checks on their failing inputs, the mutant proof, `signoff run signoff/repeater_core.toml
--only lock,design,bench`, the flow through global placement with its
constraint and floorplan checks, and `signoff run --early` on the placed
database.

| Target | Result |
|---|---|
| `make lint` | Verilator lint of the RTL |
| `make model-test`, `make cases` | reference model tests, bench cases regenerated |
| `make proofs` | equivalence proof of a mutant that no bench run can catch |
| `make model` | Murphi models of forwarding and the rate-model pipeline (outside CI) |
| `make synth`, `make floorplan`, `make place` | synthesis, floorplan with grid and scan flops, placement with chains |
| `make cts`, `make global_route`, `make route`, `make finish` | clock trees and skew schedule, global route with repair, detailed route with antenna repair and fill, ECO and GDS |
| `make eco` | ECO stage on the filled database, ahead of `make finish` |
| `make views` | hand-off views: GDS, LEF, Liberty at slow and fast, netlist, SPEF, SDC, skew schedule |
| `make checks` | the project's own checks on the routed design |
| `make signoff` | own checks and the whole sign-off run |

Build products go to build/, which is not part of the repository; `make`
rebuilds every result from committed files.
