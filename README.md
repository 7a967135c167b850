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

![Routed layout, run pass11](runs/routed_pass11.png)

The picture shows the routed layout of run pass11 (runs/full_pass_8.rst):
the frame, rate and rate-model buffers stacked on the west side, the three
line buffers on the east side, and the standard cells and their wiring
between them, under the Metal5 and TopMetal1 grid.

The specification is doc/spec.rst, the ports and registers doc/interface.rst,
the review table doc/design_review.rst and the integration notes
doc/integration.rst.

## Status

The design is **not signed off**.

Run pass11 is the run of record. It is `make signoff` in a clean clone of
commit d1c979d (the RTL as frozen at a83347c, the flow of 6e9d577 and
f089e0b; the clone was later pulled to 3aefe70, which changed records
only), which reused pass9's synthesis and placement since its stamps
matched them, and went through the tree stage, global and detailed
routing, antenna repair, fill, the ECO stage and GDS, and the project's
own checks. Its sign-off (command version 1.6d) ran in parts. The whole
run was killed by the kernel's out-of-memory killer after 1,536 s, while
a separate DRC run of the same GDS and a flow trial shared the machine;
the 22 checks that it had finished are listed in runs/full_pass_8.rst,
section 4 (size, slack and electrical open, the rest pass). The checks it
had not reached ran as `signoff run --only ir,lvs,rtl,routing` (all four
pass) and `signoff run --only drc`, each with its own output folder. The DRC
part had not ended when these figures were written (below). The checks behind the recorded figures then ran once more
with --record (run pass11-record): bench, placement, routing, power,
clocks, constrained and exceptions pass, size and slack stay open with
the same figures, and runs/signoff.csv now holds pass11's 14 figures. No
single sign-off run covers pass11 whole, and none could end in SIGNOFF
PASS: the misses of size, slack and electrical stand in signoff/pending.

Against pass9, the earlier run of record (RTL a83347c, flow 67c6456, one
whole sign-off run), pass11 takes core_clk setup from -2.809 to -2.648 ns
(TNS from -824 to -1,014 ns), tx_word_clk from -0.545 to -0.020 ns, and
the rx_word_clk and pix_clk skews from 0.713 and 0.808 ns to 0.309 and
0.553 ns, under the 0.6 ns bar. It swaps pass9's two electrical misses (a
line-buffer enable net, a tx clock buffer's fanout) for two on SRAM pins,
and adds one miss of its own checks: the scheduled group line_buffer_cg lands 0.191 ns after its
target against 150 ps. core_clk's insertion (3.085 ns) and skew (1.091 ns)
are a little worse than pass9's (3.011, 0.929 ns).

Since pass11's clone was made, the tree stage gives the copies of tree
buffers whose loads share a channel behind a macro one feed from an
earlier tree net, the global-route stage pads core_clk's early branches
as it does rx_word_clk's and pix_clk's (leaving the scheduled groups
alone), and it gives back trim cells of a scheduled group that its trim
made late (runs/full_pass_8.rst, section 5). On pass11's placement, at
global route (trial B), they took core_clk's insertion from 2.898 to
2.629 ns and its skew from 0.964 to 0.618 ns on the router's wires, with
core_clk's TNS from -499 to -818 ns; the TNS growth comes with the
channel feeds, in u_history and u_entropy, where one endpoint read
shows longer data paths after the stage's repair rather than more skew
(the padding alone, trial C, cost none). No routed run has them
yet.

Closed:

- Bench: all twelve runs pass (19 of 19 items), in pass11's sign-off run
  and on a clean clone of 2c5cfa3 (29.94 s of simulation); the workload
  run measures 345.03 Mpixel/s against 345.0.
- Coverage and mutants pass in pass11's sign-off run (mutants: 28 of 30
  caught over all modules, 19 of 20 in control logic; its coverage
  figures were not kept, since the run was killed before its report was
  written). On a clean clone of 2c5cfa3, with the same RTL and bench,
  coverage is 99.34% of lines and 98.03% of branches. They leave three
  survivors: two proved equivalent by tests/proofs/predict_min_bde.sh and
  tests/proofs/rc_offset_increment_first.sh, which run in CI, and
  pixel_out's underrun count (open, below). The other survivors of
  earlier runs each have a bench check that now fails with the mutant in
  place (runs/bench_mutants.rst).
- Floorplan: 54.0% starting utilization on a 3:2 core, macros in facing
  pairs, pins on their edges, twelve scan chains within their clock domains.
- Routing: global route without overflow, detailed route with no violation,
  and no antenna violation after two repair rounds (pass11).
- Timing other than setup: hold at every corner in both modes (worst
  +0.042 ns at fast), axi_clk, rx_word_clk and pix_clk setup, recovery,
  removal, pulse width, and the sign-off clock check (tree, clock-pin slew
  at typical, port-register skew at every corner; 34 of 34 items).
- On the routed pass11 design, in its sign-off parts: LVS, RTL against
  the final netlist (2 of its 39,002 compare points rest on 20,000 random
  cycles rather than a proof), gate-level simulation of every bench run on both
  netlists, antenna, IR drop, power, placement, macros, grid, structure,
  equivalence, crossings, corners, sdc, constrained, exceptions,
  parasitics, routing and clocks pass. Own checks: scan flush
  through all twelve chains, the four-state reset simulation, hold-buffer
  area and TopMetal2 spacing pass.

Open (each miss stands in signoff/pending with its figure):

- Clock figures on nominal wires: pass11's own clock checks read one
  extraction at the kit's nominal model at both corners, lighter than the
  slow corner's maximum RC and heavier than the fast corner's minimum RC
  that the specification's clock targets and the sign-off timing use. The
  axi_clk balance (-0.128 ns at slow, -0.142 ns at fast, limit 0.15 ns),
  the rx_word_clk, tx_word_clk, axi_clk and pix_clk skews (0.309, 0.576,
  0.241 and 0.553 ns, limit 0.6 ns) and six of the seven scheduled groups
  (within 46 ps of their 150 ps limit) are therefore open, as are the
  pass11 hand-off timing views, written from the same file. The flow now
  writes each corner's parasitics and gives them to the clock checks and
  the views of that corner; no routed run has that yet.

- Size: 106,298 logic cells against the 32,000 planned and above
  the size check's ceiling of 64,050. The slice decoder holds about seven
  tenths of them: the indexed colour history with three move-to-front
  inserts a cycle and the three speculative substream parsers that one
  group a cycle needs. NUM_STREAMS is 4, the setting nearest the plan; no
  function was cut.
- core_clk setup: -2.648 ns at slow, in the decoder's rate control
  (u_entropy/u_results to u_rate_control/u_state); 1,590 endpoints fail,
  TNS -1,014 ns. The placed target (-0.43 ns) has been missed by four
  attempts: RTL rounds up to place-9 (-2.435 ns), the QP lookahead with a
  held parameter shadow and rate-control cuts (place-10 to place-11d,
  -1.42 to -2.52 ns, runs/placement_qp_candidate.rst), the lookahead with
  the rebuffer-chain removal (place-15, -1.846 ns), and a rate-control
  select without serial carry chains (place-17 -1.736 ns, place-18
  -2.432 ns, returned after pass10's global route,
  runs/placement_rate_control.rst). The remaining paths keep 30 to 50
  levels of logic.
- tx_word_clk setup -0.020 ns at slow: the frame-buffer pointer
  synchronizer to forward_tx's t1_class through chains of sg13g2_buf_1
  placement buffers at fanout 8; the ECO stage's sizing read +0.011 ns on
  its estimate.
- Electrical: slew at u_lb1's A_ADDR[6] (0.774 ns against 0.595 at slow,
  over at typical and fast too) and capacitance at u_lb2's A_DOUT[7]
  (65.4 fF against 64). The ECO stage buffered A_ADDR[6]'s net at its
  driver, which leaves the long wire to the macro pin, and read A_DOUT[7]
  under its limit, with no margin (runs/full_pass_8.rst, section 4). The
  stage now buffers a far load pin over its slew limit beside the pin;
  no routed run has that yet.
- Clock tree (own checks): core_clk insertion 3.085 ns at slow (limit
  2.7 ns) and skew 1.091 ns (limit 0.6 ns), set by the registers in the
  channel between u_lb0 and u_lb1, whose tree copies each had their own
  feed round u_lb2 and u_lb1; the scheduled group line_buffer_cg 0.191 ns
  late (limit 150 ps). The flow changes above are aimed at these; no
  routed run has them yet.
- Utilization: 190 of the 353 windows of 100 um are over the 65% density
  limit (worst 101.8% at (1700, 300) um). The counted windows hold 64.4%
  standard-cell area on average, which leaves 0.6 points for the spread
  of any placement: the limit follows from the size miss, and the outline
  is fixed at RTL freeze.
- DRC of pass11: its run, started pinned to one core, ran the kit's
  maximal deck as one single-thread job and had not ended when these
  figures were written; pass9's DRC found no violation.
- One surviving mutant has no test: pixel_out's underrun count sent one
  handshake late, which delays the interrupt by at most 17 ns against the
  1 us that the interface allows (runs/bench_mutants.rst).
- Metal density: the command's design rule check leaves it out, and no own
  check measures it.

## Targets and measured results

The table lists every target of the specification with the measured figure
and the run it comes from: pass11's sign-off parts (command version 1.6d;
runs/full_pass_8.rst, section 4) or, for the clock tree, utilization,
scan, reset and hold-buffer rows, `make checks` on the same database.
pass9's figure follows where it helps.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Decoder throughput | at least 345.0 Mpixel/s | 345.03 | pass11-record, bench workload |
| Standard cells | about 32,000 (ceiling 64,050) | 106,298 logic cells (12,005 registers) | pass11 sign-off |
| Starting utilization | 54%, 3:2 | 53.98% (68.97% final) | pass11 |
| Core, fixed at RTL freeze | | 2,675.52 x 1,784.16 um (4.774 mm2) | pass11 |
| Die, fixed at RTL freeze | | 2,695.68 x 1,806.84 um (4.871 mm2) | pass11 |
| core_clk setup, slow | 0 ns (placement: -0.43) | -2.648 routed (pass9 -2.809); -1.846 placed | pass11 sign-off; place-15 |
| axi_clk, rx_word_clk setup, slow | 0 ns | +0.804, +0.885 ns | pass11 sign-off |
| tx_word_clk, pix_clk setup, slow | 0 ns | -0.020, +1.234 ns (pass9 -0.545, +1.355) | pass11 sign-off |
| Hold, both corners and modes | 0 ns | +0.042 ns worst, at fast (pass9 +0.048) | pass11 sign-off |
| Slew, capacitance, fanout | Liberty limits | 1, 1 and 0 pins over at slow, on SRAM pins (pass9 0, 1 and 1) | pass11 sign-off |
| Global and detailed routing | no overflow, no violation | none, none; antenna nets 79 before repair, 0 after two rounds | pass11 |
| core_clk insertion delay | at most 2.7 ns | 3.085 ns slow, 1.493 ns fast (pass9 3.011, 1.444) | pass11 |
| Skew outside scheduled groups | at most 0.6 ns | core 1.091, axi 0.241, rx 0.309, tx 0.576, pix 0.553 ns (slow) | pass11 |
| axi_clk mean arrival against core_clk | within 0.15 ns | -0.128 ns slow, -0.142 ns fast | pass11 |
| Scheduled arrivals against the schedule | within 150 ps | six groups within 46 ps, line_buffer_cg +191 ps (slow) | pass11 |
| Clock-pin slew, typical | at most 150 ps | no pin over | pass11 sign-off |
| Port-register skew | 2% of the period or 300 ps of the mean | no register over | pass11 sign-off |
| Hold buffers | under 8% of cell area | 1.20% (25,768 um2, 1,578 buffers) | pass11 |
| Standard-cell density, 100 um windows | under 65% | 101.8% worst, at (1700, 300) um; 190 of 353 windows over | pass11 |
| Static IR drop | at most 3% | 0.80% (9.57 mV, on VSS) at 67.3 mW (pass9 0.50% at 66.8 mW) | pass11 sign-off (ir part) |
| DRC | clean | pass11: not yet known (its run was still going); pass9: no violation with the kit's deck (density not checked) | pass11 sign-off (drc part); pass9 sign-off |
| LVS | pass | pass | pass11 sign-off (ir, lvs, rtl, routing part) |
| TopMetal2 | left to the chip | no polygon on TopMetal2 | pass11 |
| Scan | twelve chains, each flushes | 12,005 flops in twelve chains, 0 mismatches | pass11 |
| Reset, four-state simulation | no control output unknown | 12 outputs, 0 unknown | pass11 |
| Signal layers | Metal1 to Metal5 | Metal2 to Metal5 set in every stage | CI floorplan check |
| Bench | every run passes | 12 of 12 runs, 19 of 19 items | pass11 sign-off |
| Bench runtime | under 40 s | 27.05 s of simulation (pass9 27.99 s) | pass11-record |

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
