r22 and r23: 1 GHz grade routed, then with the released pin places
==================================================================

r22: first GDS of the grade
---------------------------

The settings of run r21 with its fixes (the branch and its tree root
dont_touch from the floorplan, the stitcher's scan input moved to the tree
net), with the flow files of commit f6515a6. ``make GRADE=1g gds``
reached GDS in about 25 minutes with four layout threads.

- Reset branch: ``core_reset_port_branch`` held four pins through placement,
  routing and the timing ECO: the synchroniser's output, the two port gates
  and ``core_reset_tree_root``. The scan input that the stitcher hung on it
  (``u_ingress.queue_records[4]/SI``) moved to the tree net.
- Clock tree: ``clk_core`` skew 26.8 ps (slow) and 27.4 ps (fast) after the
  tree, 47.4 ps and 23.0 ps on the final database, against 50 ps; insertion
  at most 353.5 ps at SS against 400 ps.
- Global route: before repair 16 endpoints missed setup, after it WNS
  +14.1 ps; no overflow in the macro channels, the tightest area 116% of what
  detailed routing can fill at (126.5, 33.1) um, the lane channel's south
  mouth, with 3.0% of the die above 100%.
- Detailed routing: no violation. Timing ECO: setup WNS +53.4 ps on the ECO's
  own extraction, 307 hold endpoints under the 10 ps margin mended in three
  rounds with 131 cells. No M7 wire in the reservation (8,473 segments).
- On the flow's final SPEF at the slow corner (``make paths``): setup WNS
  +20.7 ps (angle unit), hold +26.1 ps; ports ``res_ready`` +68.0 ps,
  ``res_valid`` +120.3 ps, ``snap_valid`` +126.0 ps; the angle unit's zero
  flags +113.8 ps.
- Project checks on it: floorplan check pass, SLVT 1.5% after synthesis,
  6.0% after placement, 6.3% of 95,922 cells in the final netlist; reset X
  check pass on RTL and netlist; scan shift through all eight chains pass
  (4,306 cycles).

Its LEF abstract was not the released one: the pin placer of the floorplan
works on the netlist, and the grade's netlist put the north pins up to
0.4 um away from the released places (660 differing lines in the abstract).
The grade must keep the released pin places, so r22 did not go to sign-off.
Its slack-only sign-off run (``build/1g/signoff/doa_1g-ports``) served to
find the files that the port-budget comparison reads.

r23: the released pin places
----------------------------

``flow/pins_released.tcl`` places each of the 234 signal pins where the
released abstract ``handoff/a/doa.lef`` has it, after the pin placer, and
stops on a pin that either side lacks. The clock tree gave skew 41.2 ps
(slow) and 24.7 ps (fast). Global route then left two gcells over capacity in
the lower lane channel, between ``u_mat_bank0`` and ``u_mat_bank2``, and two
more at capacity, all at x 119 to 131 um and y 20 to 35 um: the channel's south
mouth, where r22 also had its tightest gcells. The channel check stopped the
build there.

The lane channel's density cap ended at the bank columns' ends (y 32.4 um), so
the cells that it held back gathered just below them. The next run, r24,
extends the cap 14 um past both ends of the columns in this grade
(``DOA_CHANNEL_MOUTH``), and keeps the west pin wall's cap where it was.

No picture for these runs: neither reached sign-off.
