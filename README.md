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

![Routed layout, run pass1](runs/routed_pass1.png)

The picture shows the routed layout of run pass1 (RTL of commit 2bd715e, see
runs/full_pass_1.rst): the frame, rate and rate-model buffers stacked on the
west side, the three line buffers on the east side, and the standard cells
and their wiring between them, under the Metal5 and TopMetal1 grid.

The specification is doc/spec.rst, the ports and registers doc/interface.rst,
the review table doc/design_review.rst and the integration notes
doc/integration.rst.

## Status

The design is **not signed off**. The RTL is frozen at commit 2e63289 (the
RTL in rtl/, see doc/spec.rst section 9.1), and every figure below comes from
runs of that RTL unless the table says otherwise. Run records are in runs/.

- place-9 placed the frozen RTL at full size (runs/placement_session2.rst).
- pass3 takes that database through the clock trees, clock-leaf repair,
  global routing with repair, detailed routing, fill and GDS, then through
  the project's own checks and the sign-off command (runs/full_pass_3.rst).
  It has reached the antenna rounds after detailed routing; see Open below.
- A fresh clone of the repository running `make signoff` rebuilt the
  synthesized netlist and the detail-placed, clock-tree and global-route
  databases byte for byte equal to pass3's. It was stopped before detailed
  routing to give the machine to pass3, so `make signoff` from a clean
  checkout has not yet run to its end.

Closed:

- Bench: all ten runs pass (workload, forward, ratemodel, resets, sweep, axi,
  pixslow, hold, overflow, errors), and the workload run measures 345.03
  Mpixel/s against 345.0.
- Coverage and mutants, by the sign-off command on the frozen RTL: coverage
  passes (90% bar on lines and branches) and mutants pass (26 of 30 and 14 of 20
  bars), with six survivors listed in its report.
- Floorplan: 53.9% starting utilization on a 3:2 core, macros in facing pairs,
  pins on their edges, every region under 65% standard-cell density after
  placement, twelve scan chains within their clock domains (CI floorplan check
  passes on place-9).
- Global routing of pass3 with no overflow, after clock-leaf repair and a
  repair of slew, capacitance, setup and hold on the router's wires; hold met
  at both corners in both modes on those wires (+0.05 ns).
- On the routed pass1 database (older RTL of commit 2bd715e, same flow up to
  the changes listed in runs/full_pass_3.rst): DRC with the kit's deck finds
  nothing, LVS passes, static IR drop is 0.08% of the supply at 60 mW, and
  placement, macros, grid, structure, equivalence, crossings, corners, sdc,
  constrained, exceptions, parasitics and power pass.

Open (each stands in signoff/pending with its figure):

- Size: 104,443 logic cells against the 32,000 planned, and above the size
  check's ceiling of 64,050. The slice decoder alone takes about 74,000: the
  indexed colour history with three move-to-front inserts a cycle and the three
  speculative substream parsers that one group a cycle needs. NUM_STREAMS is 4, the
  setting nearest the plan; no function was cut.
- core_clk setup: -2.435 ns placed (target -0.43 ns), -2.534 ns after the clock
  tree and -4.02 ns on global-route wires, all in the decoder's QP and parse
  loops. A lookahead candidate for those loops placed at -1.482 ns (place-10,
  runs/placement_qp_candidate.rst); it is not applied.
- ECO on the routed database: a scripted stage was tried and did not land; the
  router's pin access and whole-die iterations made it slower than a fresh
  route (runs/full_pass_3.rst, section 6).
- Routing of the frozen RTL: pass3's detailed routing reached zero
  violations in its 41st iteration (3 hours 45 minutes). 85 nets over the
  antenna ratio then started the stage's antenna rounds: the first left one
  net, and the second was running when these figures were written. No routed database, GDS, own-check figure
  or sign-off run of the frozen RTL has landed yet; the routed figures below
  are pass1's, of the older RTL.
- Routed pass1 (older RTL): setup -9.478 ns at slow and hold -0.326 ns at
  fast, 203 slew and 96 capacitance pins over their limits, clock-pin slew 637
  ps at typical on 40 registers, 40 antenna nets, and the clock-tree figures
  in the table. pass3 adds the repairs that these misses call for (clock
  leaves, repair on global-route wires, antenna rounds after detailed
  routing); their routed effect is not measured yet.
- `make signoff` from a clean checkout: rebuilt to global route, not yet to
  the end.

## Targets and measured results

The table lists every target of the specification with the best measured
figure and the run it comes from.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Decoder throughput | at least 345.0 Mpixel/s | 345.03 | bench workload, commit 2e63289 |
| Standard cells | about 32,000 (ceiling 64,050) | 104,443 logic cells | place-9 |
| Starting utilization | 54%, 3:2 | 53.9% | place-9 |
| Core, fixed at RTL freeze | | 2,665.44 x 1,780.38 um (4.746 mm2) | place-9, pass3 |
| Die, fixed at RTL freeze | | 2,685.60 x 1,803.06 um (4.842 mm2) | place-9, pass3 |
| core_clk setup, slow | 0 ns (placement: -0.43) | -2.435 placed, -2.534 after the tree, -4.02 on global-route wires | place-9, pass3 |
| axi_clk, rx_word_clk, pix_clk setup, slow | 0 ns | 1.464, 2.364, 1.558 ns placed | place-9 |
| tx_word_clk setup, slow | 0 ns | -0.283 ns placed | place-9 |
| Hold, both corners and modes | 0 ns | +0.05 ns on global-route wires | pass3 |
| Detailed routing | no violation | 0 after 41 iterations; antenna nets 85, then 1 after the first repair round | pass3 |
| Setup and hold, routed | 0 ns | setup -9.478 (slow), hold -0.326 (fast) | pass1 (older RTL) |
| core_clk insertion delay | at most 2.7 ns | 2.746 ns on placement parasitics; 4.038 routed on 100 um trunks | pass2-cts (same tree as pass3), pass1 |
| Skew outside scheduled groups | at most 0.6 ns | core 0.679, rx 0.603 ns on placement parasitics; 1.019 and 0.481 routed | pass2-cts, pass1 |
| axi_clk mean arrival against core_clk | within 0.15 ns | +0.312 ns on placement parasitics; +0.423 routed | pass2-cts, pass1 |
| Scheduled arrivals against the schedule | within 150 ps | within 152 ps on placement parasitics; 0.23 to 0.35 ns early routed | pass2-cts, pass1 |
| Clock-pin slew, typical | at most 150 ps | 637 ps routed (pass1); 150 ps at slow on placement wires after the leaf repair | pass1, pass3 |
| Hold buffers | under 8% of cell area | 1.22% (25,131 um2, 1,539 buffers) | pass1 |
| Static IR drop | at most 3% | 0.08% at 60 mW | pass1 (older RTL) |
| DRC, LVS | clean | clean, pass | pass1 (older RTL) |
| TopMetal2 | left to the chip | no wire on TopMetal2; spacing check passes | pass1 |
| Signal layers | Metal1 to Metal5 | Metal2 to Metal5 set in every stage | CI floorplan check |
| Bench | every run passes | 10 of 10 | commit 2e63289 |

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
