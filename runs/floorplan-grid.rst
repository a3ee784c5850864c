Floorplan and power grid bring-up
=================================

The first floorplans were built on a stand-in netlist with the real top-level
ports and all 13 macros, while the RTL was being written, and then on the real
netlist. They settled the grid and the keep-outs; the picture shows the
floorplan of the real netlist with its Metal5 (blue) and TopMetal1 (red) straps
and the slot-table fence (orange).

.. image:: floorplan-grid.png

Metal5 straps against the cell rails
------------------------------------

With 2 um Metal5 straps on the plain 60.48 um pitch, the grid generator gave
up::

    [WARNING PDN-0178] Remaining channel (237.6000, 22.4600) - (334.5600, 38.0200) on Metal1 for nets: VSS
    [ERROR PDN-0179] Unable to repair all channels.

A horizontal strap lying on a cell rail of the other supply blocks every
stacked via from that rail up to TopMetal1, along its whole length. Moving the
straps between two rails was not enough at 2 um, since the stacked vias'
Metal5 pads come within spacing of the strap. The straps are now 1 um wide and
centred between rails (offset 16.51 um, 16 rows apart), which leaves every rail
its vias. The grid generator reported no channel after that.

Turned score buffers
--------------------

A macro grid of its own over the turned macros (TopMetal1 straps with stacked
vias to their Metal4 pins) left most of the cell rails and every macro
unconnected in ``check_power_grid``. Reaching the turned macros from the core
grid's own TopMetal1 straps, with only a Metal4-to-TopMetal1 connection in
their macro grid, connected every supply pin:

.. list-table::
   :header-rows: 1

   * - grid
     - VDD
     - VSS
   * - core, Metal5 and upright macros, no turned grid
     - 328 Metal4 pin shapes unconnected
     - unconnected
   * - with a turned grid of its own straps
     - rails and all macros unconnected
     - rails and all macros unconnected
   * - turned macros joined to the core straps
     - all shapes connected
     - all shapes connected

Keep-outs and slivers
---------------------

Rows are cut within 10 um of every macro and wherever less than 40 um of row is
left, because a 9.6 um sliver at the spine's east end had rails that no strap
reached. Hard placement blockages as halos were dropped: the placer counted
them inside the slot-table fence (``Utilization: -5.991 %``) and diverged
(``GPL-0305``).

Not checked here
----------------

Static drop was not run. The grid was sized for connectivity and routing room,
not yet against the 1.6% limit.
