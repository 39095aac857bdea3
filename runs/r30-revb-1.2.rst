r30: release 1.2 build, revision B of the 850 MHz grade
=======================================================

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12`` went on from run r29
to revision B at the same commit (763f7d2): ``make revb-eco`` applied
``eco/revb.patch`` to r29's final database with ``flow/eco_revb.tcl``, then
``make revb-sim``, ``make revb-checks``, ``make views-revb``, ``make
port-budgets-revb`` and the release run of ``signoff/doa_revb.toml`` with
twelve jobs.

.. image:: r30-revb-layout.png

``make revb-picture`` was run on this build during the release run of
``doa_revb``; the picture (revision A on the left, B on the right) equals
``r15-revb-layout.png`` and ``r27-revb-layout.png`` byte for byte.

The ECO
-------

B's DEF and routed netlist have the same SHA-256 sums as in r15, r19 and r27
(``513c4bb5...`` and ``e4efd55c...``). From the end of r29's release run
(07:18:59 UTC) to the ECO's GDS (07:25:02) took 6 min by the files' times,
and the views 7 min more (07:32:15). The bench on the patched RTL passed every
run of revision B's design file and the k = 31 workload (8,442 cycles a
detection at k = 0 and k = 31, 8,441 at k = 8). The own checks::

   cells added 126, removed 20, moved 0, resized 0; nets routed again 267
   eco_layout_checks: pass, macros, pins, power grid and clock tree as before, disturbance within limits
   eco_layout_checks: pass, 20 new flops, each on an existing clock leaf net
   scan_chains: pass, 8 chains shift 4322 cycles
   equivalence job: Verdict: EQUIVALENT (exit 0)
   vt_share: pass, SLVT is 0.1% of cells, at most 28%

Port budgets
------------

``make port-budgets-revb`` against the slack-only run
``build/signoff/doa_revb-ports`` (kept as ``build/ports/doa_revb``), as in
r19 and r27::

   func slow: most optimistic +1.7 ps (reg_wdata[12] hold), most pessimistic -22.1 ps (snap_valid setup)
   func fast: most optimistic +1.0 ps (reg_ack hold), most pessimistic -1.7 ps (snap_valid setup)
   shift slow: most optimistic +1.4 ps (scan_out[7] hold), most pessimistic -1.0 ps (scan_out[0] setup)
   shift fast: most optimistic +0.8 ps (scan_out[7] hold), most pessimistic -0.4 ps (scan_out[0] setup)
   port_budgets: pass, no budgeted port more than 10.0 ps more optimistic than the sign-off

Release run
-----------

``signoff run signoff/doa_revb.toml -j 12 --release`` ran from 07:47:15 to
08:47 UTC. Excerpt of its report::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      9 of 9 items passed, 2 s
   PASS  bench        16 of 16 items passed, 241 s
   PASS  slack        36 of 36 items passed, 612 s
   PASS  frozen       6 of 6 items passed, 678 s
   PASS  lvs          7 of 7 items passed, 929 s
   PASS  equiv        6 of 6 items passed, 2464 s
   PASS  ir           2 of 2 items passed, 2493 s
   PASS  gatesim      24 of 24 items passed, 2614 s
   PASS  drc          3 of 3 items passed, 2617 s
           note: the deck ran on 84 of the die's 416 windows; --seed draws others
           note: 63380 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 2620 s
   PASS  rtl          7 of 7 items passed, 3033 s
           note: not a full proof: 1233 of 46964 compare points rest on 20000 random cycles (...)
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       4 of 4 items passed, 588 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... synth_cells=80514 ... cell_area_um2=14087 ... power_mw=69.665 period_ns=1.176 setup_slack_ns=0.02668 ...
   SIGNOFF PASS doa_revb: 32 passed; not applicable: antenna, levels

This is release 1.2's release run of ``doa_revb``. Every figure equals r15's,
r19's and r27's (setup +26.7 ps at SS, power 69.7 mW), and the record check
held all 18 figures to ``runs/signoff.csv``. The rebuilt check held
``handoff/b`` equal to the views of this build, 9 of 9, and the frozen check
held B against r29. The faults check planted four entries, the three of r27's
whole run and the one that only a release plants, and each was caught. The
count, 32 passed, equals release 1.1's release run of ``doa_revb``.
