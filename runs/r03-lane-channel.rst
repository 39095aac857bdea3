r03: global route and the lane channel
======================================

Global routing of the r02 tree overflowed in the lane channel, the 60 um gap
between the two bank columns. The specification allows no overflow in the
macro channels, so detailed routing was not started on it.

Stock routing
-------------

With the platform's layer adjustment of 0.25 the first route overflowed by 356
tracks, most on M4, the bank pin layer, and after the flow's repairs 305 tracks
on 290 gcell edges remained. Every congested gcell of the first route's report
lies in the lane channel::

   Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Congestion
   M2        721415   138088     19.14%      1 /  0 /  51
   M4        819993   237539     28.97%      2 /  0 / 200
   Total    4731747  1158999     24.49%      4 /  3 / 356

The channel check (``scripts/route_checks.py channels``) failed on that
report, as it should. It was run by hand on a copy of the report kept under
``build/route/checks/``::

   u_mat_bank0.u_macro | u_mat_bank2.u_macro    89.1  32.4 149.1  79.2   136   135
   u_mat_bank1.u_macro | u_mat_bank3.u_macro    89.1  79.2 149.1 126.0   166   161
   300 congested gcells in the report, 2 of 9 macro channels overflow

Cause
-----

The channel is the densest logic on the die, which the floorplan meant to
avoid. Cell area over each region of the placed block:

.. list-table::
   :header-rows: 1

   * - region
     - density
   * - lane channel (x 90 to 148 um, between the banks)
     - 56.9%, 60.4% in its middle third
   * - west logic (snapshot queue to bank column)
     - 31.9%
   * - rows above the banks
     - 40.2%
   * - rows below the banks
     - 44.4%
   * - east logic (coefficients, root finder)
     - 49.7%

Tries
-----

Lowering the layer adjustment alone left the channel short. On the router
alone, 0.15 on M2 to M7 left 34 tracks and 0.05 left three, and in the flow
with its repairs 0.10 left one track in the channel. The router's estimate of what detailed routing can fill stayed over 100% on 3.6% of
the die.

The next runs capped the placement density over the channel with a partial placement
blockage during global placement, taken off again before legalisation (the
legaliser refuses fixed end cells under it). These runs went through placement
again from the floorplan, in a separate work folder, with hooks that the
placement scripts do not carry yet.

.. list-table::
   :header-rows: 1

   * - channel cap
     - channel density
     - placed WNS (ps)
     - overflow, adjustment 0.25
     - overflow, adjustment 0.10
   * - none
     - 56.9%
     - +30.3
     - 305 tracks, all in the channel
     - 1 track, in the channel
   * - 45%
     - 26.3%
     - not reached
     - not run
     - not run
   * - 75%
     - 43.7%
     - +33.9
     - 73 tracks, most in the channel
     - 1 track, outside the channels
   * - 68%
     - 39.9%
     - +32.9
     - not run
     - none

A cap of 45% emptied the channel too far, and the lanes would have moved away
from the banks that they serve (that run also kept the blockage into
legalisation, which failed). At 68% the channel holds about the density of
the west logic, placed timing improved, and global routing at an adjustment of
0.10 ended with no overflow anywhere (setup WNS +14.6 ps on the router's
estimate, hold met). The adjustment of 0.10 is now the flow's
(``flow/route_pre.tcl``).

Open: the channel cap belongs in the placement scripts, which do not have it
yet; without it the lane channel keeps one track of overflow.
