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

LAYOUT_PICTURE

The specification is doc/spec.rst, the ports and registers doc/interface.rst,
the review table doc/design_review.rst and the integration notes
doc/integration.rst.

## Status

STATUS_TEXT

## Targets and measured results

TARGET_TABLE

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
