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

![Routed layout, run pass12](runs/routed_pass12.png)

The picture shows the routed layout of run pass12 (runs/full_pass_9.rst):
the frame, rate and rate-model buffers stacked on the west side, the three
line buffers on the east side, and the standard cells and their wiring
between them, under the Metal5 and TopMetal1 grid.

The specification is doc/spec.rst, the ports and registers doc/interface.rst,
the review table doc/design_review.rst and the integration notes
doc/integration.rst.

## Status

The design is **not signed off**, and the RTL at this commit has no
routed run yet.

The RTL was repaired after the last sign-off (runs/full_pass_9.rst,
section 1): the rate-control scale, which wrapped from 63 to 0 and
decoded wrong pixels for PPS whose scale rises further, is held in 19
bits with a carry-save scaled model; a damaged picture no longer decodes
bytes of the next picture's start word; core_rst_n just before the
raster's release no longer lets the next picture in mid-frame; a dropped
start word no longer discards the complete picture before it;
PERF_CYCLES counts every written group; the PERF registers and the
rate-model snapshot take axi_rst_n alone; and fast rx and decoder events
reach the register file as counts by handshake. Each repair has a bench
check that fails on the frozen RTL (a83347c).

These runs give the figures below, none of them on this commit whole:

- pass11 (RTL a83347c, flow of d1c979d): the last run with sign-off
  parts (command version 1.6d; runs/full_pass_8.rst, section 4). Its whole
  sign-off run was killed by the out-of-memory killer after 1,536 s; the
  22 checks that it finished gave size, slack and electrical open and the
  rest pass, and ir, lvs, rtl and routing passed in a run of their own.
  Its DRC run did not end. Its own clock checks read the nominal
  extraction at both corners.
- pass12 (RTL a83347c, flow of 278c796): `make checks` in a clean clone,
  routed, filled and through the ECO stage and GDS, with no sign-off run.
  Its own clock checks ran on the nominal extraction and on each
  corner's parasitics (runs/full_pass_9.rst, section 3).
- pass13 (this RTL, flow of 10302b3, placed before the density cap):
  routed, through the ECO stage, GDS and own clock checks on each
  corner's parasitics, with no sign-off run: core_clk -3.816 ns on the ECO
  stage's estimate, insertion 3.391 ns, core skew 1.031 ns, pix skew
  0.629 ns, and the scheduled groups rate_model (+0.379 ns) and
  line_buffer_y_co (-0.296 ns) over 150 ps (runs/full_pass_9.rst,
  section 4).
- pass14 (this RTL, flow of f56c272, with the density cap below): a clean
  clone, placed; its later stages had not run when these figures were
  written (runs/full_pass_9.rst, section 5).

On the repaired RTL the global-placement stage caps its routability
target density at 0.60 (de6ac8e), since the CI floorplan check found the
region of u_lb2 66.1% dense against 65%; with the cap it reads 64.1%.
pass13 was placed before that change; pass14, placed with it, reads
-3.002 ns on core_clk against pass13's -2.673 ns.

The scale repair costs setup time: on the same flow, the repaired RTL
places at -2.673 ns on core_clk against -1.811 ns for the frozen RTL,
and reads -3.055 ns against -1.995 ns after the tree stage. The worst
path runs from the offset unit through the carry-save level sum and the
range select into the rate-control state.

Closed:

- Bench on this commit: all twelve runs pass (19 of 19 items), 25.3 s of
  simulation, each run once on a loaded machine; the workload run
  measures 345.03 Mpixel/s at the bench's 8.695 ns period, 768 groups in
  768 counted cycles (345.00 at 115 MHz exactly), against 345.0.
- Floorplan: 54.0% starting utilization on a 3:2 core, macros in facing
  pairs, pins on their edges, twelve scan chains within their clock domains.
- Routing of pass11 and pass12: global route without overflow, detailed
  route with no violation; pass11 has no antenna violation after two
  repair rounds.
- pass11, in its sign-off parts: hold at every corner in both modes
  (worst +0.042 ns at fast), axi_clk, rx_word_clk and pix_clk setup,
  recovery, removal, pulse width, the sign-off clock check (34 of 34
  items), LVS, RTL against the final netlist (2 of its 39,002 compare
  points rest on 20,000 random cycles rather than a proof), gate-level
  simulation, coverage and mutants (28 of 30 and 19 of 20 caught),
  antenna, IR drop, power, placement, macros, grid, structure,
  equivalence, crossings, corners, sdc, constrained, exceptions,
  parasitics, routing and clocks pass. These are figures of the frozen
  RTL.
- Own checks of pass12: scan flush through all twelve chains, the
  four-state reset simulation, hold-buffer area (1.20%) and TopMetal2
  spacing pass. On each corner's parasitics the axi_clk balance, the
  rx_word_clk, tx_word_clk and axi_clk skews and six of the seven
  scheduled groups meet their limits; they stay listed in
  signoff/pending until a routed run of this RTL meets them.

Open (each miss stands in signoff/pending with its figure):

- This RTL has no sign-off run, and its only routed run (pass13) was
  placed before the density cap. Gate-level simulation has not run on the
  repaired RTL, and the crossings check has not seen the new event
  crossings. Coverage (99.74% of lines, 98.34% of branches) and mutants
  (27 of 30, 19 of 20) pass on it, with two new survivors that have no
  test yet, in dsc_rc_offset's first-line offset and bit 40 of the
  carry-save scaled model (runs/full_pass_9.rst, section 2).
- Size: 106,298 logic cells (pass11) against the 32,000 planned and the
  size check's ceiling of 64,050; the repaired RTL synthesizes to 127,852
  cells against 119,070 for the frozen RTL on the same flow. The slice
  decoder holds about seven tenths of them: the indexed colour history
  with three move-to-front inserts a cycle and the three speculative
  substream parsers that one group a cycle needs. NUM_STREAMS is 4, the
  setting nearest the plan; no function was cut.
- core_clk setup: -2.648 ns at slow on pass11 in the decoder's rate
  control, 1,590 endpoints, TNS -1,014 ns; pass12's ECO stage reads
  -2.606 ns (TNS -1,352 ns) on its own estimate. The placed target
  (-0.43 ns) has been missed by four attempts (RTL rounds up to place-9,
  the QP lookahead of place-10 to place-11d, the rebuffer-chain removal of
  place-15 at -1.846 ns, and the rate-control select of place-17/18); the
  repaired RTL places at -3.002 ns with the current flow (pass14), -2.673 ns
  without the density cap (pass13).
- tx_word_clk setup -0.020 ns at slow on pass11 (placement-buffer chains
  from the frame-buffer pointer synchronizer to forward_tx's t1_class).
- Electrical on pass11: slew at u_lb1's A_ADDR[6] (0.774 ns against 0.595)
  and capacitance at u_lb2's A_DOUT[7] (65.4 fF against 64). pass12's ECO
  stage, which buffers a far load pin beside the pin, leaves two pins
  over their slew limit on its own estimate.
- Clock tree on each corner's parasitics (pass12): core_clk insertion
  2.856 ns at slow (limit 2.7 ns; pass11 3.085 ns nominal), core_clk skew
  0.681 ns (limit 0.6 ns; pass11 1.091 ns), pix_clk skew 0.660 ns (limit
  0.6 ns), and the scheduled group line_buffer_cg 0.159 ns late (limit
  150 ps). The nominal extraction read 2.740, 0.651, 0.615 ns and
  0.105 ns: pass11's clock figures, all read on nominal wires, were
  lighter than the slow corner's, and the hand-off timing views of pass11
  were written from the same nominal file.
- Utilization: 191 of the 353 windows of 100 um over the 65% density
  limit on pass12 (worst 101.5%; mean 64.3%): the limit follows from the
  size miss, and the outline is fixed at RTL freeze.
- DRC of pass11 did not end; pass9's DRC found no violation.
- Weaknesses found and not mended: the pixel FIFO's write side clears at
  core_rst_n about two pix_clk cycles before its read side, so the read
  side could see stale groups for a cycle if the two synchronizers settle
  apart; a core_rst_n exactly at a picture's last group could corrupt the
  PERF registers, whose load enable is cleared asynchronously; the
  crossing clears race the data synchronizers, so a far side could count
  one spurious event at a reset; the bench has no underrun of known
  length and no back-to-back decoder events, and its scale case covers one
  PPS (slice height 3, line buffer depth 8); one mutant of pixel_out's
  underrun count survived pass11's draw.
- Metal density: the command's design rule check leaves it out, and no own
  check measures it.

## Targets and measured results

The table lists every target of the specification with its measured
figure and the run it comes from. Figures of pass11 and pass12 are of the
frozen RTL; pass13 is this RTL. Clock-tree figures are on each corner's
parasitics unless marked nominal.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Decoder throughput | at least 345.0 Mpixel/s | 345.03 at the bench's 8.695 ns (345.00 at 115 MHz) | bench on this commit |
| Standard cells | about 32,000 (ceiling 64,050) | 106,298 logic cells (pass11); 127,852 synthesized cells on this RTL | pass11 sign-off; pass13 |
| Starting utilization | 54%, 3:2 | 53.98% (68.88% final) | pass12 |
| Core, fixed at RTL freeze | | 2,675.52 x 1,784.16 um (4.774 mm2) | pass11 |
| core_clk setup, slow | 0 ns (placement: -0.43) | -2.648 routed; -3.002 placed on this RTL (-2.673 before the density cap; -1.811 on the frozen RTL) | pass11 sign-off; pass14, pass13, pass12 |
| axi_clk, rx_word_clk setup, slow | 0 ns | +0.804, +0.885 ns | pass11 sign-off |
| tx_word_clk, pix_clk setup, slow | 0 ns | -0.020, +1.234 ns | pass11 sign-off |
| Hold, both corners and modes | 0 ns | +0.042 ns worst, at fast | pass11 sign-off |
| Slew, capacitance, fanout | Liberty limits | 1, 1 and 0 pins over at slow, on SRAM pins | pass11 sign-off |
| Global and detailed routing | no overflow, no violation | none, none | pass11, pass12 |
| core_clk insertion delay | at most 2.7 ns | 2.856 ns slow (2.740 nominal; pass11 3.085 nominal) | pass12 |
| Skew outside scheduled groups | at most 0.6 ns | core 0.681, axi 0.244, rx 0.456, tx 0.338, pix 0.660 ns (slow) | pass12 |
| axi_clk mean arrival against core_clk | within 0.15 ns | -0.004 ns slow, -0.024 ns fast | pass12 |
| Scheduled arrivals against the schedule | within 150 ps | six groups within 109 ps, line_buffer_cg +159 ps (slow) | pass12 |
| Clock-pin slew, typical | at most 150 ps | no pin over | pass11 sign-off |
| Port-register skew | 2% of the period or 300 ps of the mean | no register over | pass11 sign-off |
| Hold buffers | under 8% of cell area | 1.20% (25,915 um2, 1,587 buffers) | pass12 |
| Standard-cell density, 100 um windows | under 65% | 101.5% worst; 191 of 353 windows over | pass12 |
| Static IR drop | at most 3% | 0.80% (9.57 mV, on VSS) at 67.3 mW | pass11 sign-off |
| DRC | clean | pass11: did not end; pass9: no violation | pass11, pass9 sign-off |
| LVS | pass | pass | pass11 sign-off |
| TopMetal2 | left to the chip | no polygon on TopMetal2 | pass12 |
| Scan | twelve chains, each flushes | twelve chains, 0 mismatches | pass12 |
| Reset, four-state simulation | no control output unknown | 0 unknown | pass12 |
| Signal layers | Metal1 to Metal5 | Metal2 to Metal5 set in every stage | CI floorplan check |
| Bench | every run passes | 12 of 12 runs, 19 of 19 items | this commit |
| Bench runtime | under 40 s | 25.3 s | this commit |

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
