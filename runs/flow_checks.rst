Flow and floorplan checks on bad inputs
=======================================

``make flow-check`` builds the design through global placement and runs two checks on
``3_1_global_place.odb``: scripts/check_flow.tcl in each mode, and scripts/check_floorplan.tcl. Each was
run once on the good database and once on inputs made bad on purpose, to show that it fails. An error
inside either check (a missing database, a command that stops) ends it with a failure.

1. Constraints
--------------

tests/cases/flow/unmatched_port.sdc adds an output budget on a port that does not exist, and
tests/cases/flow/unconstrained_output.sdc removes the output delay of panel_de. Given as FLOW_CHECK_SDC,
they gave::

   FAIL  get_ports panel_blank matches nothing
   flow check FAILED: 1 failures

   FAIL  1 ports in func have no delay, clock or case analysis, first panel_de
   flow check FAILED: 1 failures

OpenSTA's check_setup reports no unconstrained endpoint for an output without an output delay, so the
check also reads the constraints back with write_sdc and looks up every port. Removing the input delay of
pix_rst_n was caught by check_setup itself::

   FAIL  check_setup in func: Warning: There is 1 input port missing set_input_delay.

2. Macros and supplies
----------------------

A copy of the placed database had u_rb1 turned to R180, u_lb2 to R0, and the VDD pin of one cell
disconnected. The flow check gave::

   FAIL  macro u_rate_buffer.u_rb1/u_macro is oriented R180
   FAIL  macro u_rate_buffer.u_rb1/u_macro lies outside the core
   FAIL  macros u_rate_buffer.u_rb0/u_macro and u_rate_buffer.u_rb1/u_macro overlap within a halo
   FAIL  1 supply pins off VDD and VSS, first _1410_/VDD
   FAIL  power grid VDD: PSM-0069

and the floorplan check::

   FAIL  u_rb0 and u_rb1 are MX and R180, expected MX below R0
   FAIL  u_lb2 is R0, expected MX
   FAIL  116 keep-out faults, first row ROW_123_1 in the halo of u_rate_buffer.u_rb1/u_macro

3. Pins and chains
------------------

A second copy had the SCD pin of one rate-model flop disconnected and the panel_de pin moved to the west
edge::

   FAIL  1 pins off their edge, first panel_de at 660 um on Metal3, expected east 1050 to 1400
   FAIL  chain 5 does not reach scan_out[5]
   FAIL  586 scan flops are on no chain

The same run also failed the RB channel at 66.2% density, which was true of that placement (run place-4 in
the placement record).

4. Not checked
--------------

The layer check reads the flow's set_routing_layers settings and the pin and grid layers. Routed wire
layers are not checked here, since the flow stops before routing. Cells inside a halo are judged only on
a legal placement, because global placement may still overlap them.
