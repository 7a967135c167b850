Power grid: Metal5 straps and the Metal1 rails
==============================================

The first grid followed the floorplan plan literally: Metal1 rails, horizontal Metal5 straps across the
whole core at a 50.4 um pitch, vertical TopMetal1 straps, and a Metal5 macro grid over each SRAM. It was
built on the scan database of the full design (core 2,593 x 1,731 um, nine macros placed).

1. Runs
-------

Connecting the rails to the core Metal5 straps (``add_pdn_connect -layers {Metal1 Metal5}``) failed in
channel repair::

   [WARNING PDN-0178] Remaining channel (873.1200, 30.4600) - (1778.8800, 173.6600) on Metal1 for nets: VSS, VDD
   [WARNING PDN-0178] Remaining channel (873.1200, 230.3600) - (2583.3600, 370.2200) on Metal1 for nets: VSS, VDD
   [ERROR PDN-0179] Unable to repair all channels.

There were 23 such channels, which together cover every row of the core. Joining the rails to TopMetal1
through via stacks instead, with the core Metal5 straps kept, never finished: pdngen stopped printing after
``Inserting grid: core`` and was stopped by its 300 s time-out. A stack trace of the same case taken earlier
showed it recursing in ``pdn::RepairChannelStraps::repairGridChannels``.

2. Cause
--------

Metal1 rails and Metal5 straps both run horizontally. Parallel layers never cross, so pdngen places no via
between them, takes every rail as unconnected, and its channel repair cannot add an orthogonal strap on a
layer that runs the same way. The core Metal5 straps would also have taken signal tracks on the only layer
that crosses the SRAMs.

3. Fix
------

The core grid now holds Metal1 rails and 5 um TopMetal1 straps at a 75.6 um pitch joined by via stacks, and
Metal5 straps (1.6 um at 12.6 um) stand only over the SRAMs, where they cross the macros' upright Metal4
VDD!, VDDARRAY! and VSS! pins and reach TopMetal1. The grid then builds in about two seconds.

The following table gives the grid before and after the fix.

============================  ======================  ======================
Figure                        Metal5 across the core  Metal5 over SRAMs only
============================  ======================  ======================
pdngen result                 PDN-0179, or no end     built
Metal5 core straps            34 pairs                none
``check_power_grid`` VDD/VSS  not reached             all shapes connected
============================  ======================  ======================

4. Not checked
--------------

Static IR drop of this grid has not been measured yet. It is judged by sign-off at the routed stage.
