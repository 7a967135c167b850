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

![Routed layout, run pass6](runs/routed_pass6.png)

The picture shows the routed layout of run pass6 (runs/full_pass_6.rst):
the frame, rate and rate-model buffers stacked on the west side, the three
line buffers on the east side, and the standard cells and their wiring
between them, under the Metal5 and TopMetal1 grid.

The specification is doc/spec.rst, the ports and registers doc/interface.rst,
the review table doc/design_review.rst and the integration notes
doc/integration.rst.

## Status

The design is **not signed off**.

Run pass6 is the run of record. It is `make signoff` in a clean clone of
the repository, taken through every stage to GDS, the project's own checks
and the whole sign-off run (command version 1.6d) with the RTL of its first
freeze (commit 2e63289) and the flow of commit 8ff6f02. The sign-off run
ended SIGNOFF FAIL: every check ran, DRC and LVS passed, and the misses
(size, slack, clocks, electrical) stand in signoff/pending. The one other
failure was the record check, since runs/signoff.csv still held pass3's
figures (power 67.3 mW against 58.6 mW recorded, 19,040 excepted
endpoints against 19,044). Those two checks were run again on pass6 with
--record, so runs/signoff.csv now holds pass6's power and exception
figures; its other figures are pass3's, which pass6's lie within 2% of. Every figure in
the table below comes from pass6 unless the table says otherwise. Against pass3, the earlier whole run, pass6
clears the pix_clk setup miss, the axi_clk balance, the schedule match, the
clock-pin slew at typical and the pulse-width miss,
and it reads core_clk setup -3.649 ns against -3.788 ns. It is worse on
tx_word_clk setup (-1.233 ns against -0.598 ns), on fast hold (-0.095 ns
on two clock-gate enables against -0.018 ns) and on core_clk insertion
(4.246 ns against 4.005 ns), and it adds a port-register skew miss.

Since pass6, two changes are in the repository, each judged at placement
and global route, neither yet routed:

- The decoder's rate control runs one group ahead (commit a83347c; the
  RTL is now frozen there, see doc/spec.rst section 9.1): its offsets, the
  next group's buffer model and the range limits come from flops, off the
  QP loop that sets the routed core_clk miss. The design grows to 106,298
  logic cells.
- The flow removes the rebuffer chains that repair_timing strings on paths
  it cannot mend (25 buf_1 cells in a row, 2.8 ns, on place-14's worst
  path), and repairs again by sizing, after each setup repair
  (commit 48e8737, runs/placement_buffer_chains.rst).

With both, build pass9 (a clean clone of 48e8737 with the new RTL,
brought to commit 67c6456 for its global-route stage) placed at -1.846 ns
(run place-15, TNS -89.7 ns; the earlier RTL on pass6's placement: -2.642
ns as placed, -2.568 ns with the chains removed by a trial script), its
tree stage ended at -1.989 ns (pass6: -2.695 ns), and global route read
-2.64 ns before repair (pass6: -4.67 ns; TNS -722.7 against -3,512.9 ns).
Its first global-route stage then stopped with signal 11 in the chain
removal, which now follows a reroute (67c6456). Run again, it ended
without overflow at -2.75 ns setup (TNS -390.3 ns), +0.05 ns hold and one
fanout miss after repair, against pass6's -3.57 ns (TNS -2,619.1 ns) with
44 slew and 8 capacitance misses at the same point
(runs/placement_buffer_chains.rst). pass9's `make signoff` was in
detailed routing when this was written; none of its figures is in the
table.

Closed:

- Bench: all eleven runs pass in the pass6 sign-off run (18 of 18 items),
  and the workload run measures 345.03 Mpixel/s against 345.0. On the
  current RTL, `signoff run --only lock,design,bench` passes 18 of 18 items
  (FIGURE 345.03), and coverage and mutants pass their bars.
- Coverage and mutants pass in the pass6 sign-off run. Of the survivors of
  the pass3 run, four have a bench check that fails with the mutant in
  place, and one (dsc_predict min_bde) is proved equivalent by
  tests/proofs/predict_min_bde.sh, which runs in CI (runs/bench_mutants.rst).
- Floorplan: 53.9% starting utilization on a 3:2 core, macros in facing
  pairs, pins on their edges, twelve scan chains within their clock domains.
- Routing: global route without overflow, detailed route with no violation
  in eight iterations, and no antenna violation after two repair rounds.
- On the routed pass6 design, in the sign-off run: DRC with the kit's deck,
  LVS, RTL against the final netlist, gate-level simulation of every bench
  run on both netlists, antenna, IR drop, power, placement, macros, grid,
  structure, equivalence, crossings, corners, sdc, constrained, exceptions
  and parasitics pass. Own checks: scan flush through all twelve chains, the
  four-state reset simulation, hold-buffer area, the axi_clk balance, the
  schedule match at slow and TopMetal2 spacing pass.

Open (each stands in signoff/pending with its figure):

- Size: 104,443 logic cells in pass6 and 106,298 at the current RTL,
  against the 32,000 planned and above the size check's ceiling of 64,050.
  The slice decoder holds about seven tenths of them: the indexed colour
  history with three move-to-front inserts a cycle and the three
  speculative substream parsers that one group a cycle needs. NUM_STREAMS
  is 4, the setting nearest the plan; no function was cut.
- core_clk setup: -3.649 ns at slow in pass6 (2,213 endpoints), in the
  decoder's QP loop. The placed target (-0.43 ns) has been missed by three
  attempts: RTL rounds up to place-9 (-2.435 ns), the QP lookahead with a
  held parameter shadow and rate-control cuts (place-10 to place-11d, -1.42
  to -2.52 ns, runs/placement_qp_candidate.rst), and the lookahead with the
  rebuffer-chain removal (place-15, -1.846 ns). The remaining paths, the
  rate control's range update and the E1 parse loop, keep 30 to 50 levels
  of logic.
- tx_word_clk setup -1.233 ns at slow (frame-buffer pointer sync to
  forward_tx's t1_class, through sg13g2_inv_1 and buf_1 drivers on long
  wires that the ECO stage, which sizes only on the worst endpoint, leaves);
  hold -0.095 ns at fast on two clock-gate enables of the parameter shadow.
- Clock tree: core_clk insertion 4.246 ns at slow (limit 2.7 ns) and skew
  2.008 ns (limit 0.6 ns), set by 218 history-slot registers behind one
  delay-buffer net whose routed wire carries 0.736 pF (1.19 ns). Two of
  16 port registers arrive up to 1.503 ns from the mean (limit 0.5 ns; the
  worst u_rc_offset/u_state.g_group[2].bits[3] at 4.166 ns), and
  rx_word_clk skew is 0.637 ns (limit 0.6 ns); neither branch has been
  traced.
- Electrical: 33 slew, 8 capacitance and 2 fanout misses at slow, on
  line-buffer data nets in the channels between the line buffers, whose
  wires detour round a macro, and on two clock roots.
- Utilization: a 100 um window at (1200, 500) um is 103.5% dense against
  65%.
- One surviving mutant has no test: pixel_out's underrun count sent one
  handshake late, which delays the interrupt by at most 17 ns against the
  1 us that the interface allows (runs/bench_mutants.rst). Of the two new
  survivors of the current RTL's rate control, one is proved equivalent by
  tests/proofs/rc_offset_increment_first.sh and the other now fails the
  forward run; that catch rests on one picture seed.
- Metal density: the command's design rule check leaves it out, and no own
  check measures it.

## Targets and measured results

The table lists every target of the specification with the measured figure
and the run it comes from: the pass6 sign-off run (command version 1.6d) or,
for the clock tree, utilization and hold-buffer rows, `make checks` on the
same database. pass3's figure follows where it differs.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Decoder throughput | at least 345.0 Mpixel/s | 345.03 | pass6 sign-off, bench workload |
| Standard cells | about 32,000 (ceiling 64,050) | 104,443 logic cells; 106,298 at the current RTL | pass6; place-15 |
| Starting utilization | 54%, 3:2 | 53.9% (69.5% final); 54.0% at the current RTL | pass6; place-15 |
| Core, fixed at RTL freeze | | 2,675.52 x 1,784.16 um (4.774 mm2); pass6 2,665.44 x 1,780.38 um | place-15; pass6 |
| Die, fixed at RTL freeze | | 2,695.68 x 1,806.84 um (4.871 mm2); pass6 2,685.60 x 1,803.06 um | place-15; pass6 |
| core_clk setup, slow | 0 ns (placement: -0.43) | -3.649 routed (2,213 endpoints; pass3 -3.788); -1.846 placed at the current RTL | pass6; place-15 |
| axi_clk, rx_word_clk setup, slow | 0 ns | +0.279, +1.032 ns | pass6 |
| tx_word_clk, pix_clk setup, slow | 0 ns | -1.233, +0.920 ns (pass3 -0.598, -0.943) | pass6 |
| Hold, both corners and modes | 0 ns | -0.095 ns on two clock-gate enables at fast (pass3 -0.018); +0.195 ns at slow | pass6 |
| Slew, capacitance, fanout | Liberty limits | 33, 8 and 2 pins over at slow (pass3 54 and 50 slew and capacitance) | pass6 |
| Global and detailed routing | no overflow, no violation | none, none; antenna nets 52 before repair, 0 after two rounds | pass6 |
| core_clk insertion delay | at most 2.7 ns | 4.246 ns slow, 2.531 ns fast (pass3 4.005, 2.749) | pass6 |
| Skew outside scheduled groups | at most 0.6 ns | core 2.008, axi 0.317, rx 0.637, tx 0.339, pix 0.393 ns (slow) | pass6 |
| axi_clk mean arrival against core_clk | within 0.15 ns | -0.029 ns slow, -0.119 ns fast (pass3 +0.404, +0.093) | pass6 |
| Scheduled arrivals against the schedule | within 150 ps | all seven groups within 113 ps at slow (pass3: five 167 to 363 ps early) | pass6 |
| Clock-pin slew, typical | at most 150 ps | no pin over (pass3: 40 over, 2,908 ps worst) | pass6 sign-off |
| Port-register skew | 2% of the period or 300 ps of the mean | core_clk 1.503 ns at slow on two of 16 registers | pass6 sign-off |
| Hold buffers | under 8% of cell area | 2.01% (43,511 um2, 2,658 buffers) | pass6 |
| Standard-cell density, 100 um windows | under 65% | 103.5% worst, at (1200, 500) um | pass6 |
| Static IR drop | at most 3% | 0.14% (1.68 mV) at 67.3 mW (pass3 0.07% at 58.6 mW) | pass6 |
| DRC | clean | no violation with the kit's deck (density not checked) | pass6 |
| LVS | pass | pass | pass6 |
| TopMetal2 | left to the chip | no polygon on TopMetal2 | pass6 |
| Scan | twelve chains, each flushes | 11,891 flops in twelve chains, 0 mismatches | pass6 |
| Reset, four-state simulation | no control output unknown | 12 outputs, 0 unknown | pass6 |
| Signal layers | Metal1 to Metal5 | Metal2 to Metal5 set in every stage | CI floorplan check |
| Bench | every run passes | 11 of 11 runs, 18 of 18 items | pass6 sign-off; current RTL |
| Bench runtime | under 40 s | 28.53 s in the pass6 sign-off run | pass6 sign-off |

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
