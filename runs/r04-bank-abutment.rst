r04: detailed routing and the stacked banks
===========================================

Detailed routing of the r03 layout with the 68% channel cap took 31 seconds and
stopped with two violations that no further round removed::

   violation type: Metal Spacing
     srcs: net:_016064_ inst:u_mat_bank0.u_macro
     bbox = (89.1040, 79.2000) - (89.1400, 79.2480) on Layer M4
   violation type: Metal Spacing
     srcs: net:_015808_ inst:u_mat_bank2.u_macro
     bbox = (149.1480, 79.2000) - (149.1840, 79.2480) on Layer M4

Cause
-----

Both markers sit where the upper bank of a column abuts the lower one
(y = 79.2 um) on the pin edge that faces the lane channel. The bank LEF puts its
first pin, ``rd_out[0]``, 48 nm above the macro's lower edge, and the bank below
has M4 obstruction up to its upper edge. The gap between that pin and the
neighbour's obstruction is 48 nm, under the M4 spacing, whatever the router
does. The sign-off's routing check reads fixed shapes too, so this fails it.

Fix
---

The upper bank of each column (``u_mat_bank1``, ``u_mat_bank3``) was raised by
0.48 um, ten M4 tracks, so that pins stay on their tracks. This was done by a
hook after macro placement, in the same separate work folder as r03, from the
floorplan on. The floorplan script does not carry it yet.

.. list-table::
   :header-rows: 1

   * - figure
     - banks abutting
     - 0.48 um between banks
   * - placed setup WNS (ps)
     - +32.9
     - +24.4
   * - setup WNS after the tree, flow estimate (ps)
     - +20.6
     - +20.6
   * - global-route overflow
     - none
     - 1 track at (130.5, 26.2) um, below the banks
   * - macro-channel overflow
     - none
     - none
   * - router violations after detailed routing
     - 2
     - 0
   * - detailed routing time
     - 31 s
     - 30 s
   * - cell area after routing (um^2)
     - 14,022
     - 13,960

The one track of global-route overflow lies in the rows below the banks,
outside every macro channel. Detailed routing was run
on it anyway, because the channel check passed and the track was one. The M7
reservation was checked on the routed DEF (``scripts/route_checks.py m7``):
132 blockages, 6,327 M7 wire segments, none inside the reserved tracks.

Open: the gap between stacked banks belongs in the floorplan script.
