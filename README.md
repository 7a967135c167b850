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

The design is **not signed off**. The run of record is pass13: the RTL of
this commit, laid out with the flow of 10302b3 (routed, filled, ECO stage,
GDS) and taken through the whole sign-off command (signoff 1.6d, run
pass13-signoff on 87d37c3). Its verdict was SIGNOFF FAIL: size, slack and
electrical open, clocks, crossings and record failed, and the other 23
checks passed (runs/full_pass_10.rst, section 3). The crossings failure was
two merged register names missing from the crossing list, now listed; the
record failure was the figures' move from the frozen RTL's record. Both
were run again on pass13 with the record (run pass13-record on fca4162,
section 4): crossings and lock pass, and runs/signoff.csv holds pass13's
figures. The clock-pin slew miss failed the clocks check in both runs,
and signoff/pending now lists it; size, slack and electrical stay open.

The flow at this commit differs from pass13's in one step: global
placement caps the routability mode's target density at 0.60 (de6ac8e),
which the CI floorplan check needs (the region of u_lb2 read 66.1% against
65% without it, 64.1% with it). With the cap, run pass14 of the same RTL
placed at -3.002 ns on core_clk and then **failed global routing**: 57
overflows, one track in each of 56 gcells of the colour history's block
(runs/full_pass_10.rst, section 2). Global routing of pass14's tree database with
less capacity held back on Metal3 and Metal5 (0.20 and 0.05) ended with no overflow and -3.74 ns
after repair (runs/full_pass_10.rst, section 5), and the flow now takes that setting; no run
has yet gone through detailed routing with it.

The RTL was repaired after the last sign-off of the frozen RTL
(runs/full_pass_9.rst, section 1): the rate-control scale is held in 19
bits with a carry-save scaled model, a damaged picture no longer decodes
bytes of the next picture's start word, core_rst_n just before the
raster's release no longer lets the next picture in mid-frame, a dropped
start word no longer discards the complete picture before it,
PERF_CYCLES counts every written group, the PERF registers and the
rate-model snapshot take axi_rst_n alone, and fast rx and decoder events
reach the register file as counts by handshake. Each repair has a bench
check that fails on the frozen RTL (a83347c).

Closed:

- Bench on this commit: all twelve runs pass (19 of 19 items), 28.2 s of
  simulation; the workload run measures 345.03 Mpixel/s at the bench's
  8.695 ns period, 768 groups in 768 counted cycles (345.00 at 115 MHz
  exactly), against 345.0. The rate-control run covers five PPS whose
  scale passes 63 (up to 178), the forward run a slice whose scale passes
  3584, and the truncated run an underrun count of known length.
- pass13 sign-off: hold at every corner in both modes (worst +0.047 ns at
  fast), DRC with no violation, LVS, RTL against the final netlist,
  equivalence, gate-level simulation (24 of 24 runs), coverage (99.74% of
  lines, 98.34% of branches), mutants (90% and 95%), antenna, IR drop
  (0.245%), power (66.10 mW), routing (10.51 m, no violation), placement,
  macros, grid, structure, corners, parasitics, sdc, constrained and
  exceptions pass.
- Own checks of pass13: scan flush through all twelve chains (0
  mismatches), the four-state reset simulation (0 unknown), hold-buffer
  area (1.14%) and TopMetal2 spacing pass. On each corner's parasitics the
  axi_clk balance (+0.036 ns slow, -0.028 ns fast), the rx_word_clk,
  tx_word_clk and axi_clk skews (0.433, 0.221, 0.275 ns) and five of the
  seven scheduled groups meet their limits.
- Floorplan: 54.0% starting utilization on a 3:2 core, macros in facing
  pairs, pins on their edges, twelve scan chains within their clock domains.

Open (each miss of pass13 stands in signoff/pending with its figure):

- Size: 114,921 logic cells (127,843 synthesized) against the 32,000
  planned and the size check's ceiling of 64,050. The slice decoder holds
  about seven tenths of them: the indexed colour history with three
  move-to-front inserts a cycle and the three speculative substream
  parsers that one group a cycle needs. NUM_STREAMS is 4, the setting
  nearest the plan; no function was cut.
- core_clk setup: -3.816 ns at slow in the decoder's rate control (the
  offset unit's results through the carry-save level sum and the range
  select into the rate-control state), 1,709 endpoints, TNS -1,831 ns. The
  placed target (-0.43 ns) has been missed by four attempts on the frozen
  RTL; the repaired RTL places at -2.673 ns (pass13) and -3.002 ns with
  the density cap (pass14).
- Electrical: slew at u_fb1's A_DIN[29] (0.635 ns against 0.595) and
  capacitance at u_rm0's A_DOUT[10] (64.78 fF against 64), both SRAM pins.
- Clock-pin slew at typical: 206.6 ps against 150 ps at the two flops of
  one pixel FIFO synchronizer, whose leaf buffer stands at the centroid of
  pins about 800 um apart.
- Clock tree on each corner's parasitics: core_clk insertion 3.391 ns
  (limit 2.7 ns), core_clk skew 1.031 ns and pix_clk skew 0.629 ns (limit
  0.6 ns), and the scheduled groups rate_model (+0.379 ns) and
  line_buffer_y_co (-0.296 ns) outside 150 ps. Clock gates whose registers
  lie across the macros are not split by the tree stage; a change that
  splits them (branch tree-split) gives 2.845 ns and 0.826 ns on a tree
  estimate, with no routed run.
- Utilization: 189 of the 354 windows of 100 um over the 65% density
  limit (worst 103.7%): the limit follows from the size miss.
- Global routing of the current flow fails on this RTL (pass14, above).
- Weaknesses found and not mended: the pixel FIFO's write side clears at
  core_rst_n about two pix_clk cycles before its read side, so the read
  side could see stale groups for a cycle if the two synchronizers settle
  apart; a core_rst_n exactly at a picture's last group could corrupt the
  PERF registers, whose load enable is cleared asynchronously; the
  crossing clears race the data synchronizers, so a far side could count
  one spurious event at a reset; the bench has no mid-picture underrun of
  known length; the bit-40 case of the scaled model rests on the model's
  derivation keeping a smooth picture below overflow; control mutant 101
  (pixel_out's underrun send) survives.
- Metal density: the command's design rule check leaves it out, and no own
  check measures it.

## Targets and measured results

The table lists every target of the specification with its measured
figure. Every figure is of run pass13 (this RTL, flow of 10302b3) unless
another run is named; sign-off figures are from pass13-signoff, clock-tree
figures from the own checks on each corner's parasitics.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Decoder throughput | at least 345.0 Mpixel/s | 345.03 at the bench's 8.695 ns (345.00 at 115 MHz) | bench on this commit |
| Standard cells | about 32,000 (ceiling 64,050) | 114,921 logic cells, 127,843 synthesized | pass13-signoff |
| Starting utilization | 54%, 3:2 | 54% on a 2,716.8 x 1,814.4 um core (69.8% final) | pass13-signoff |
| core_clk setup, slow | 0 ns (placement: -0.43) | -3.816 routed; -2.673 placed | pass13-signoff; pass13 |
| Hold, every corner and mode | 0 ns | +0.047 ns worst, at fast | pass13-signoff |
| Slew, capacitance, fanout | Liberty limits | 1, 1 and 0 pins over at slow, on SRAM pins | pass13-signoff |
| Global and detailed routing | no overflow, no violation | none, none (pass14 of the current flow: 57 overflows) | pass13; pass14 |
| core_clk insertion delay | at most 2.7 ns | 3.391 ns slow | pass13 |
| Skew outside scheduled groups | at most 0.6 ns | core 1.031, axi 0.275, rx 0.433, tx 0.221, pix 0.629 ns (slow) | pass13 |
| axi_clk mean arrival against core_clk | within 0.15 ns | +0.036 ns slow, -0.028 ns fast | pass13 |
| Scheduled arrivals against the schedule | within 150 ps | five groups within 110 ps; rate_model +379, line_buffer_y_co -296 ps | pass13 |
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
| Bench runtime | under 40 s | 28.2 s | this commit |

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
| `make views` | hand-off views: GDS, LEF, Liberty at slow and fast, netlist, SPEF of each corner, SDC, skew schedule |
| `make checks` | the project's own checks on the routed design |
| `make signoff` | own checks and the whole sign-off run |

Build products go to build/, which is not part of the repository; `make`
rebuilds every result from committed files.
