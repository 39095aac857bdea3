r32: release 1.2 build, revision B of the 1 GHz grade (doa_1g_revb)
===================================================================

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12`` went on from run r31
to revision B of the 1 GHz grade at the same commit (763f7d2): ``make
GRADE=1g revb-eco`` applied ``eco/revb.patch`` to r31's final database with
``flow/eco_revb.tcl`` and the grade's settings, then ``revb-sim``,
``revb-checks``, ``views-revb``, ``port-budgets-revb`` and the release run of
``signoff/doa_1g_revb.toml`` with twelve jobs. This is the last of the
command's four levels.

.. image:: r32-revb-layout.png

``make GRADE=1g revb-picture`` was run on this build during the release run
(revision A on the left, B on the right). Run r25 committed no picture, so
this one has nothing to be compared with.

The ECO
-------

The ECO's routed netlist has the SHA-256 sum ``51037cb1...``, the one that
``handoff/b_1g/SHA256SUMS`` holds for run r25's netlist. From the end of r31's
release run (10:22:40 UTC) to the ECO's GDS (10:29:05) took 6 min by the
files' times, and the views 8 min more (10:36:56). The ECO's own timing took
the same course as in r25: the changed netlist put the angle unit's zero flag
at -325.5 ps (slow corner), the first repair round brought the worst setup
end to -53.5 ps, the second to +13.6 ps with the zero flag at +15.1 ps, and
the third found no hold end under 10 ps. The bench on the patched RTL passed
every run of revision B's design file at 1.0 ns and the k = 31 workload
(8,442 cycles a detection at k = 0 and k = 31, 8,441 at k = 8). The own
checks::

   cells added 134, removed 17, moved 0, resized 12; nets routed again 414
   eco_layout_checks: pass, macros, pins, power grid and clock tree as before, disturbance within limits
   eco_layout_checks: pass, 20 new flops, each on an existing clock leaf net
   eco_layout_checks: pass, core_reset_port_branch keeps its 4 pins
   scan_chains: pass, 8 chains shift 4312 cycles
   equivalence job: Verdict: EQUIVALENT (exit 0)
   vt_share: pass, SLVT is 9.0% of cells, at most 28%

Views and port budgets
----------------------

The LEF abstract is the released ``handoff/a/doa.lef`` byte for byte. The
port-budget comparison against the slack-only run
``build/1g/signoff/doa_1g_revb-ports`` (kept as ``build/1g/ports/doa_1g_revb``),
as in r25::

   func slow: most optimistic +1.8 ps (reg_req setup), most pessimistic -7.1 ps (snap_valid hold)
   func fast: most optimistic +1.3 ps (reg_ack hold), most pessimistic -1.7 ps (snap_valid setup)
   shift slow: most optimistic +1.8 ps (scan_out[7] hold), most pessimistic -0.9 ps (scan_out[3] setup)
   shift fast: most optimistic +1.3 ps (scan_out[7] hold), most pessimistic -0.7 ps (scan_out[7] setup)
   port_budgets: pass, no budgeted port more than 10.0 ps more optimistic than the sign-off

Release run
-----------

``signoff run signoff/doa_1g_revb.toml -j 12 --release`` ran from 10:51 to
11:53:41 UTC. Excerpt of its report::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      9 of 9 items passed, 3 s
   PASS  bench        16 of 16 items passed, 202 s
   PASS  slack        36 of 36 items passed, 584 s
   PASS  frozen       6 of 6 items passed, 588 s
   PASS  lvs          7 of 7 items passed, 810 s
   PASS  equiv        6 of 6 items passed, 2240 s
   PASS  mutants      2 of 2 items passed, 2583 s
   PASS  drc          3 of 3 items passed, 2666 s
           note: the deck ran on 84 of the die's 416 windows; --seed draws others
           note: 60006 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  gatesim      24 of 24 items passed, 2796 s
   PASS  ir           2 of 2 items passed, 2839 s
   PASS  rtl          7 of 7 items passed, 3232 s
           note: not a full proof: 1221 of 46964 compare points rest on 20000 random cycles (...)
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       5 of 5 items passed, 512 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... synth_cells=83382 ... cell_area_um2=14188 ... power_mw=82.365 period_ns=1 setup_slack_ns=0.020996 hold_slack_ns=0.010568 ...
   SIGNOFF PASS doa_1g_revb: 32 passed; not applicable: antenna, levels

This is release 1.2's release run of ``doa_1g_revb``, the grade's first. Its
figures are r25's (setup +21.0 ps at SS, hold +10.6 ps at FF, power 82.4 mW),
and the record check held all 18 figures to ``runs/signoff.csv``. The rebuilt
check held ``handoff/b_1g`` equal to the views of this build, 9 of 9, and the
frozen check held B against r31. The faults check planted five entries, the
one that only a release plants among them, and each was caught.

``make signoff`` ended here with exit 0 at 11:53:57 UTC: the four levels took
6 h 4 min from an empty build folder (05:49:42 to 11:53:57), of which the
four release runs took about 4 h.
