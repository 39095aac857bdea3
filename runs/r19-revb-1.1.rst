r19: release 1.1 build of revision B, the ECO on run r18's database
===================================================================

``make signoff`` went on from run r18 to revision B at the same commit
(a7f48a9): ``make revb-eco`` applied ``eco/revb.patch`` to r18's final
database with ``flow/eco_revb.tcl``, then ``make revb-sim``, ``make
revb-checks``, ``make views-revb`` and the whole sign-off of
``signoff/doa_revb.toml`` with ten jobs and ``--record``.

.. image:: r19-revb-layout.png

The picture is run r17's (which is r15's): revision A on the left, B on the
right. The layouts are the same, and ``make revb-picture`` was not run on this
build.

The ECO
-------

B's DEF and routed netlist have the same SHA-256 sums as in r15 and r17
(``513c4bb5...`` and ``e4efd55c...``). The ECO took 3 minutes and the views 3
more. The own checks::

   cells added 126, removed 20, moved 0, resized 0; nets routed again 267
   eco_layout_checks: pass, macros, pins, power grid and clock tree as before, disturbance within limits
   eco_layout_checks: pass, 20 new flops, each on an existing clock leaf net
   scan_chains: pass, 8 chains shift 4322 cycles

Sign-off
--------

The whole sign-off took 29 minutes. Excerpt of its report::

   PASS  rebuilt      9 of 9 items passed, 1 s
   PASS  slack        36 of 36 items passed, 247 s
   PASS  frozen       6 of 6 items passed, 253 s
   PASS  drc          3 of 3 items passed, 1644 s
           note: 63380 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 1726 s
   PASS  faults       3 of 3 items passed, 17 s
           note: 1 faults are planted only at a release
   figures: ... synth_cells=80514 ... cell_area_um2=14087 ... power_mw=69.665 period_ns=1.176 setup_slack_ns=0.02668 hold_slack_ns=0.010244 ...
   SIGNOFF PASS doa_revb: 31 passed; not applicable: antenna, levels, record

The RTL comparison leaves 1,233 of its 46,964 points to random cycles, as in
r15 and r17. Every figure equals r15's and r17's.

Port budgets
------------

``make port-budgets-revb`` passed in both modes::

   func slow: most optimistic +1.7 ps (reg_wdata[12] hold), most pessimistic -22.1 ps (snap_valid setup)
   func fast: most optimistic +1.0 ps (reg_ack hold), most pessimistic -1.7 ps (snap_valid setup)
   shift slow: most optimistic +1.4 ps (scan_out[7] hold), most pessimistic -1.0 ps (scan_out[0] setup)
   shift fast: most optimistic +0.8 ps (scan_out[7] hold), most pessimistic -0.4 ps (scan_out[0] setup)
   port_budgets: pass, no budgeted port more than 10.0 ps more optimistic than the sign-off

Release run
-----------

``signoff run signoff/doa_revb.toml --release -j 10 --out
build/signoff/release-doa_revb`` ran on this build at commit 623fd43 (the
commits after a7f48a9 change run records and documents only), from 15:30 to
16:11 UTC. Excerpt of its report::

   PASS  rebuilt      9 of 9 items passed, 1 s
   PASS  slack        36 of 36 items passed, 334 s
   PASS  frozen       6 of 6 items passed, 365 s
   PASS  drc          3 of 3 items passed, 2006 s
   PASS  faults       4 of 4 items passed, 355 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS doa_revb: 32 passed; not applicable: antenna, levels

The faults check planted all four of revision B's faults, the release-only
``result_valid_inverted`` included, and each own check caught its own.
