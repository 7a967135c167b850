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

![Placed layout, run placed_2326](runs/placed_run1.png)

The picture shows the detailed placement of run placed_2326 (see runs/): the frame,
rate and rate-model buffers stacked on the west side, the three line buffers on the
east side, and the standard cells between them.

The specification is doc/spec.rst, the ports and registers doc/interface.rst,
the review table doc/design_review.rst and the integration notes
doc/integration.rst.

## Status

The design is **not signed off**. The RTL, its reference model, the testbench,
the constraints and the flow exist at full size, and the design has been placed.
No clock tree has been met, nothing has been routed, and no whole sign-off run has
been made. The figures below come from commit 5ea541d (bench) and from the runs
named in the table, whose records are in runs/.

Closed:

- Decoder throughput: the workload run measures 345.03 Mpixel/s against 345.0.
- Floorplan: 53.9% starting utilization on a 3:2 core, macros in facing pairs,
  pins on their edges, twelve scan chains within their clock domains (CI floorplan
  check passes).
- Constraints: `signoff --early` passes sdc, constrained and exceptions in both
  modes on the placed database.
- Eight of the nine bench runs pass (workload, ratemodel, resets, sweep, axi,
  pixslow, hold, overflow).

Open (each stands in signoff/pending or below with its figure):

- Size: about 92,000 logic cells against the 32,000 planned, and above the
  size check's ceiling of 64,050. The slice decoder alone takes about 60,000: the
  indexed colour history with three move-to-front inserts a cycle and the three
  speculative substream parsers that one group a cycle needs. NUM_STREAMS is 4, the
  setting nearest the plan; no function was cut.
- core_clk setup: -5.63 ns after placement (the target there is -0.43 ns), all in
  the decoder's QP-to-parse loop, its reconstruction loop and its history update.
  tx_word_clk misses by 0.60 ns in forward_tx's table lookup.
- Clock tree: core_clk insertion delay 3.84 ns against 2.7 ns and skew 1.11 ns
  against 0.6 ns at the slow corner, caused by second-level trees under the
  decoder's wide stage clock gates. Those gates are now split into 32-flop banks
  (commit 5ea541d), which no tree has been built on yet. The skew schedule is written
  (flow/skew_schedule.tcl) but not met.
- Bench run forward fails at a slice boundary of a 96-pixel-wide picture, where
  the decoder's read of the slice padding leaves the panel short (signoff/pending).
- Not run yet: routing, GDS, DRC, LVS, IR drop, power, gate-level simulation,
  coverage, mutants, equivalence, the hold-buffer budget, the schedule match, the
  scan flush and reset simulations on the final netlist, and TopMetal2 spacing on a
  final GDS. The scripts for the project's own checks exist and each has been seen
  failing on its bad input in tests/cases/checks/.

## Targets and measured results

The table lists every target of the specification with the best measured
figure and the run it comes from.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Decoder throughput | at least 345.0 Mpixel/s | 345.03 | bench workload, commit 5ea541d |
| Standard cells | about 32,000 (ceiling 64,050) | 92,278 logic cells | placed_2326 |
| Starting utilization | 54%, 3:2 | 53.9%, 2,611.7 x 1,742.6 um core | placed_2326 |
| Die | fixed at RTL freeze | 2,631.8 x 1,765.3 um (RTL not frozen) | placed_2326 |
| core_clk setup, slow | 0 ns (placement: -0.43) | -5.630 ns placed | placed_2326 |
| axi_clk, rx_word_clk, pix_clk setup, slow | 0 ns | 0.931, 2.095, 0.632 ns placed | placed_2326 |
| tx_word_clk setup, slow | 0 ns | -0.598 ns placed | placed_2326 |
| Hold, both corners | 0 ns | not repaired (no clock tree) | |
| core_clk insertion delay | at most 2.7 ns | 3.844 ns | backend_clock_tree_3 |
| Skew outside scheduled groups | at most 0.6 ns | core 1.113, rx 0.743 ns | backend_clock_tree_3 |
| Routed arrivals against the schedule | within 150 ps | not routed | |
| Hold buffers | under 8% of cell area | not measured on the full design | |
| Static IR drop | at most 3% | not run | |
| Signal layers | Metal1 to Metal5 | Metal2 to Metal5 set in every stage | CI floorplan check |
| TopMetal2 | left to the chip | no grid on TopMetal2; spacing check not run on a GDS | |
| Bench | every run passes | 8 of 9 | commit 5ea541d |

## Tools

The project needs these tools on the PATH, as installed on the team's
machines: `signoff` (the sign-off command, version 1.6d), OpenROAD-flow-scripts
with the IHP SG13G2 platform in `$FLOW_HOME`, the IHP SG13G2 PDK in
`$PDK_ROOT`, Yosys with read_slang, OpenROAD, Verilator 5, Icarus Verilog,
KLayout with its Python module (`$PYTHON_EXE`), Python 3 and, for `make model`
only, rumur (Debian package) and a C compiler.

## Building and testing

The test command is `bash .ci/run`, which runs `make ci`: the model tests, the
own checks on their failing inputs, `signoff run signoff/repeater_core.toml
--only lock,design,bench`, the flow through global placement with its
constraint and floorplan checks, and `signoff run --early` on the placed
database.

| Target | Result |
|---|---|
| `make lint` | Verilator lint of the RTL |
| `make model-test`, `make cases` | reference model tests, bench cases regenerated |
| `make model` | Murphi models of forwarding and the rate-model pipeline (outside CI) |
| `make synth`, `make floorplan`, `make place` | synthesis, floorplan with grid and scan flops, placement with chains |
| `make cts`, `make route`, `make finish` | clock trees and skew schedule, routing, fill and GDS |
| `make views` | hand-off views: GDS, LEF, Liberty at slow and fast, netlist, SPEF, SDC, skew schedule |
| `make checks` | the project's own checks on the routed design |
| `make signoff` | own checks and the whole sign-off run |

Build products go to build/, which is not part of the repository; `make`
rebuilds every result from committed files.
