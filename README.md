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

![Routed layout, run pass13](runs/routed_pass13.png)

The picture shows the routed layout of run pass13 (runs/full_pass_10.rst):
the frame, rate and rate-model buffers stacked on the west side, the three
line buffers on the east side, and the standard cells and their wiring
between them, under the Metal5 and TopMetal1 grid.

The specification is doc/spec.rst, the ports and registers doc/interface.rst,
the review table doc/design_review.rst and the integration notes
doc/integration.rst.

## Status

The design is **not signed off**. The RTL is frozen at 78f9cd9 with its
outline, a core of 2,741.76 x 1,829.52 um at 53.95% (doc/spec.rst, section
9.1). Since the last sign-off run (pass13-signoff on 87d37c3,
runs/full_pass_10.rst), the rate control forms no carry chain in its group
loop (range tests as carry outs, a select tree for the range entry, the
scaled model fed by carry-save pairs), and a failed frame after a dropped
picture start no longer discards the complete picture before it
(runs/full_pass_11.rst, sections 1 and 2). The tree stage copies clock
gates whose registers are spread or cut by a macro, the route stage gives
each cluster of late clock pins its own leaf buffer, and three scheduled
groups take repeated launches (runs/clock_tree_pass14.rst).

Run pass16 lays out the frozen RTL. It places at -1.674 ns on core_clk
(pass13: -2.673 ns; the RTL before the repairs, pass12: -1.811 ns) and
reads -2.200 ns after the tree stage. Its global route with this commit's
layer capacities (run g4) ends with no overflow at -2.38 ns after repair.
Run pass17 took g4's database on: the detailed-route stage makes its own
guides with more of Metal3 and Metal4 held back, and detailed routing ended
with no violation after 43 iterations, followed by antenna repair and fill
(runs/full_pass_12.rst). On the filled database's extraction, before the
ECO repair, core_clk setup read -5.690 ns at slow with 303 slew and 162
capacitance pins over, and hold -0.235 ns at fast. The ECO's detailed
routing of its 2,377 changed nets had 170,660 violations after its first
iteration (pass13's: 8,866 for 525 nets) and was stopped, and pass17's
databases were lost with their build area.

Run pass18 builds that layout again from an empty build area
(runs/full_pass_13.rst). It repeats pass16's placement and tree and g4's
global route figure for figure (-2.38 ns, TNS -729.03 ns, no overflow),
and its detailed routing pass17's first eight iterations (77,523 down to
793 violations); its databases were lost with their build area before its
ECO ran.

The rate model now drains each line against the CHUNK_WORDS and COLUMNS
taken at that line's start (d326192). Before, a picture start that met
pending drains with either size lowered sent drains to columns that
neither picture has (ports and registers, section 7.2 says where such
drains go). The bench's new case rmrestart, a further case of the
ratemodel run, changes the sizes at every picture start at full link load
and fails on the RTL before the change (entry 0x42 with underflow seen,
RM_FLAGS 0x000f). This RTL change needs a new layout from synthesis. Run
pass19 builds it from an empty build area with `make` (8 threads, 14 for
detailed routing): it places at -1.066 ns on core_clk (TNS -34.9 ns) and
reads -1.323 ns after the tree stage. Its route stage's global route kept
one overflowed Metal5 edge, which that stage now allows, since the
detailed-route stage makes its own guides. Detailed routing is now saved
after its second iteration, so that a stopped build resumes there; pass19's
first stage left 37,975 violations (pass17 after the same two iterations:
35,782) and was saved. The build had not finished at this commit.

A clean build of 5f51255 through `make signoff` stopped in the ECO repair
stage: 2,614 signal nets without wires against 2,377 that the repair had
changed. The ECO now routes again, besides the nets on new, resized or
moved cells, every net whose pins changed and every net that the resizer
left without wires; it holds the wires of all other nets off them while
the incremental global router ends, puts them back after, and stops before
detailed routing if any signal net without wires is not one that it routes
again or one without wires before the repair (tests/eco/run.sh: on the
flow's example design, 88 nets to route again, 5 of them on unchanged
cells, and detailed routing to no violation). These stages have not run on
repeater_core since. No repaired routed timing or sign-off
figure of the frozen RTL exists yet: the routed and sign-off figures below
are pass13's, of the RTL before these changes (pass13-signoff on 87d37c3,
the last finished layout), and are marked so.

Closed:

- Bench on this commit: all twelve runs pass (19 of 19 items). On
  bccabe8, beside the layout flow, the command read 98 s and 123 s in two
  runs (84 s before the rmrestart case, on the same loaded machine), over
  its 40 s guideline (a note, not a failure); rmrestart takes the
  ratemodel run from 142 to 239 us of simulated time, and the byte-lane
  writes over ones took the axi run from 349 to 446 us. The workload run measures
  345.03 Mpixel/s at the bench's 8.695 ns period (345.00 at 115 MHz
  exactly), against 345.0. Coverage (99.74% of lines, 98.72% of branches)
  and mutants (28 of 30 and 19 of 20 caught) pass on the RTL of d326192
  with the bench of bccabe8.
- Floorplan and flow checks of CI on pass19's placed database (RTL of
  d326192): 54.1% starting utilization on the fixed 3:2 core, every
  region under 65% (LB2 channel 62.4%), pins on their edges, twelve scan
  chains within their clock domains, signals on Metal2 to Metal5; the
  early sign-off (lock, sdc, constrained, exceptions) passes on it.
- pass13-signoff (RTL before these changes): hold, DRC, LVS, RTL against
  the final netlist, equivalence, gate-level simulation (24 of 24 runs),
  antenna, IR drop (0.245%), power (66.10 mW), routing, placement, macros,
  grid, structure, corners, parasitics, sdc, constrained and exceptions
  pass; the own checks (scan flush, four-state reset, hold buffers,
  TopMetal2) pass.

Open (each miss stands in signoff/pending with its figure):

- Size: 114,921 logic cells in pass13 against the 32,000 planned and the
  size check's ceiling of 64,050; the frozen RTL adds the rate control's
  carry-save rows (1.569 mm2 of cells against 1.527). The slice decoder
  holds about seven tenths of them: the indexed colour history with three
  move-to-front inserts a cycle and the three speculative substream
  parsers that one group a cycle needs. NUM_STREAMS is 4, the setting
  nearest the plan; no function was cut.
- core_clk setup: pass13 -3.816 ns routed; pass19 -1.46 ns at global
  route after the route stage's repair (the frozen RTL's g4: -2.38 ns,
  worst paths in the parse loop, u_entropy into u_front_end; its pass17
  read -5.690 ns extracted before the ECO repair). No routed, repaired
  figure of pass19 exists yet.
- ECO routing: pass17's ECO did not converge, and a clean build of
  5f51255 stopped in its repair stage (above). The ECO stages as they
  stand have run only on the flow's example design (tests/eco/run.sh),
  not yet on this layout; that design has no antenna diodes and no SRAM
  pins, so the test does not reach the diodes' way off and back onto
  their nets beside the held wires.
- Placement slack: the placed target (-0.43 ns) has been missed by four
  attempts on the RTL before the repairs; pass19 places at -1.066 ns.
- Electrical (pass13): slew at u_fb1's A_DIN[29] (0.635 ns against 0.595)
  and capacitance at u_rm0's A_DOUT[10] (64.78 fF against 64), both SRAM
  pins. The ECO stage now buffers SRAM pins within a tenth of their limits
  (22 pins on pass13's parasitics, both misses among them; 51 on pass17's
  extraction); no layout has finished with it yet.
- Clock tree (pass13, routed): clock-pin slew at typical 206.6 ps against
  150 ps, core_clk insertion 3.391 ns (limit 2.7), core_clk and pix_clk
  skew 1.031 and 0.629 ns (limit 0.6), rate_model and line_buffer_y_co
  +0.379 and -0.296 ns off their schedule. pass16's tree, on the global-route
  estimates of run g4, gives core_clk's latest register 2.463 ns and
  every scheduled group within 0.10 ns; no routed figure of it exists.
- Utilization (pass13): 189 of the 354 windows of 100 um over the 65%
  density limit (worst 103.7%): the limit follows from the size miss.
- Weaknesses found and not mended: the pixel FIFO's write side clears at
  core_rst_n about two pix_clk cycles before its read side, so the read
  side could see stale groups for a cycle if the two synchronizers settle
  apart; a core_rst_n exactly at a picture's last group could corrupt the
  PERF registers, whose load enable is cleared asynchronously; the
  crossing clears race the data synchronizers, so a far side could count
  one spurious event at a reset; the bench has no mid-picture underrun of
  known length; the bit-40 case of the scaled model rests on the model's
  derivation keeping a smooth picture below overflow; control mutant 102
  (pixel_out's underrun send) survives; no bench case restores the
  rate buffer's damaged state after a failed frame that carries a kept
  start.
- Metal density: the command's design rule check leaves it out, and no own
  check measures it.
- `make lint` fails on the frozen RTL: Verilator reports a width
  truncation (WIDTHTRUNC) at dsc_rate_control.sv line 233, where a 22-bit
  sum of scale_ahead and twice scale_ahead feeds a 21-bit register input.
  The sign-off command's design check passes; whether the dropped top bit
  can be set has not been shown.
- The rmrestart case compares fullness, high watermark and flags of the
  entries that events reach, not the low watermark, which depends on the
  order of arrivals and drains of one entry. Drains still pending when a
  new picture's first line starts are covered by a model test only.

## Targets and measured results

The table lists every target of the specification with its measured
figure and the run that gave it. pass19 is the RTL of this commit, built
from synthesis through the route stage with this commit's flow
(runs/full_pass_14.rst). pass16 is the frozen RTL of 78f9cd9, placed and
routed globally (its global route is run g4, which pass18 repeats), and
pass17 its detailed routing; pass13 and pass13-signoff
are the routed layout and sign-off run of the RTL before the rate-control
and rate-buffer changes (runs/full_pass_10.rst), and their clock-tree
figures come from the own checks on each corner's parasitics.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Decoder throughput | at least 345.0 Mpixel/s | 345.03 at the bench's 8.695 ns (345.00 at 115 MHz) | bench on this commit |
| Standard cells | about 32,000 (ceiling 64,050) | 114,921 logic cells, 127,843 synthesized | pass13-signoff |
| Starting utilization | 54%, 3:2 | 54.1% on the fixed 2,741.76 x 1,829.52 um core | pass19 |
| core_clk setup, slow | 0 ns (placement: -0.43) | -1.066 placed, -1.323 after the tree, -1.46 at global route (TNS -407.5 ns); pass13: -3.816 routed | pass19; pass13-signoff |
| Hold, every corner and mode | 0 ns | +0.047 ns worst, at fast | pass13-signoff |
| Slew, capacitance, fanout | Liberty limits | 1, 1 and 0 pins over at slow, on SRAM pins | pass13-signoff |
| Global and detailed routing | no overflow, no violation | one Metal5 edge over in the route stage's guides, detailed routing not finished; frozen RTL: none at global route, no violation after detailed routing; pass13: none, none | pass19; g4, pass17; pass13 |
| core_clk insertion delay | at most 2.7 ns | 2.463 ns on global-route estimates; pass13: 3.391 ns routed | g4; pass13 |
| Skew outside scheduled groups | at most 0.6 ns | core 1.031, axi 0.275, rx 0.433, tx 0.221, pix 0.629 ns (slow) | pass13 |
| axi_clk mean arrival against core_clk | within 0.15 ns | +0.036 ns slow, -0.028 ns fast | pass13 |
| Scheduled arrivals against the schedule | within 150 ps | every group within 100 ps on global-route estimates; pass13: rate_model +379, line_buffer_y_co -296 ps routed | g4; pass13 |
| Clock-pin slew, typical | at most 150 ps | 206.6 ps, 6 of 12,158 pins over | pass13-signoff |
| Port-register skew | 2% of the period or 300 ps of the mean | 0.235 ns worst | pass13-signoff |
| Hold buffers | under 8% of cell area | 1.14% | pass13 |
| Standard-cell density, 100 um windows | under 65% | 103.7% worst; 189 of 354 windows over | pass13 |
| Static IR drop | at most 3% | 0.245% (2.94 mV) at 66.10 mW | pass13-signoff |
| DRC | clean | no violation | pass13-signoff |
| LVS | pass | pass | pass13-signoff |
| TopMetal2 | left to the chip | no polygon on TopMetal2 | pass13 |
| Scan | twelve chains, each flushes | twelve chains, 0 mismatches | pass13 |
| Reset, four-state simulation | no control output unknown | 0 unknown | pass13 |
| Signal layers | Metal1 to Metal5 | Metal2 to Metal5 set in every stage | CI floorplan check |
| Bench | every run passes | 12 of 12 runs, 19 of 19 items | this commit |
| Bench runtime | under 40 s | 98 s and 123 s beside the layout flow (84 s before the rmrestart case) | bccabe8 |

## Tools

The project needs these tools on the PATH, as installed on the team's
machines: `signoff` (the sign-off command, version 1.6d), OpenROAD-flow-scripts
with the IHP SG13G2 platform in `$FLOW_HOME`, the IHP SG13G2 PDK in
`$PDK_ROOT`, Yosys with read_slang, OpenROAD, Verilator 5, Icarus Verilog,
KLayout with its Python module (`$PYTHON_EXE`), Python 3 and, for `make model`
only, rumur (Debian package) and a C compiler.

## Building and testing

The test command is `bash .ci/run`, which runs `make ci`: the model tests, the
own checks on their failing inputs, the mutant proof, the ECO stages on the
flow's example design (`make eco-test`), `signoff run signoff/repeater_core.toml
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
| `make eco_repair`, `make eco` | ECO repair on the extracted filled database, then routing of the nets that it changed, ahead of `make finish` |
| `make eco-test` | both ECO stages on the flow's example design (gcd) routed by the flow, and their check of unrouted nets on a bad input |
| `make views` | hand-off views: GDS, LEF, Liberty at slow and fast, netlist, SPEF of each corner, SDC, skew schedule |
| `make checks` | the project's own checks on the routed design |
| `make signoff` | own checks and the whole sign-off run |

Build products go to build/, which is not part of the repository; `make`
rebuilds every result from committed files.
