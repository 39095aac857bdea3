r29: release 1.2 build, revision A of the 850 MHz grade
=======================================================

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12`` from an empty build
folder at commit 763f7d2, with four layout threads, on a new machine (the
machine of runs r26 to r28 was stopped and its build folder went with it).
The command builds and signs off all four levels, and with these settings its
four sign-off runs are release runs of twelve jobs: ``doa`` (this record),
``doa_revb`` (r30), then ``make GRADE=1g signoff-b`` for ``doa_1g`` (r31)
and ``doa_1g_revb`` (r32). The command began at 05:49:42 UTC. The commits
after df663f2 (run r26's) change the make variable that selects the sign-off
flags, run records and documents only.

Flow
----

The layout is run r14's byte for byte: the final DEF and routed netlist have
the SHA-256 sums ``559ea1a7...`` and ``5097fdfe...``, as in r14, r18 and r26.
By the files' times, synthesis to GDS took 9 min 48 s (05:49:42 to 05:59:30
UTC), the views were written by 06:04:17, and the slack-only run and the
port-budget comparison ended at 06:18:15. Excerpts of the flow's own
reports::

   Note: [FLOW-040] 80134 cells, 15055 of them registers, area 20083.5; the clock of 1176 ps is met with 4 ps to spare, by an estimate of the layout (...)
   1 congested gcells in the report, 0 of 9 macro channels overflow
   132 M7 blockages, 8741 M7 wire segments, 0 inside the reservation

.. image:: r29-layout.png

``make picture`` was run on this build during its release run; the picture
equals ``r14-layout.png`` and ``r26-layout.png`` byte for byte. The LEF
abstract equals the committed ``handoff/a/doa.lef`` byte for byte.

Own checks and port budgets
---------------------------

Floorplan check pass; SLVT 0.9%, 0.2% and 0.1% of cells (synthesis,
placement, final) against 28%; reset X check pass on RTL and netlist (no
control output unknown in 2,577 core cycles); scan shift through all eight
chains pass (4,306 cycles). The port-budget comparison against the slack-only
run ``build/signoff/doa-ports`` (kept as ``build/ports/doa``), as in r18 and
r26::

   func slow: most optimistic +1.3 ps (reg_rdata[25] hold), most pessimistic -22.1 ps (snap_valid setup)
   func fast: most optimistic +1.0 ps (reg_ack hold), most pessimistic -1.7 ps (snap_valid setup)
   shift slow: most optimistic +1.3 ps (scan_in[7] hold), most pessimistic -1.0 ps (scan_out[0] setup)
   shift fast: most optimistic +0.8 ps (scan_out[7] hold), most pessimistic -0.4 ps (scan_out[0] setup)
   port_budgets: pass, no budgeted port more than 10.0 ps more optimistic than the sign-off

Release run
-----------

``signoff run signoff/doa.toml -j 12 --release``, the last step of ``make
signoff``'s revision A, ran from 06:18:41 to 07:18:59 UTC. Excerpt of its
report::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      9 of 9 items passed, 2 s
   PASS  bench        14 of 14 items passed, 203 s
   PASS  slack        36 of 36 items passed, 654 s
   PASS  lvs          7 of 7 items passed, 715 s
   PASS  clocks       16 of 16 items passed, 2271 s
   PASS  ir           2 of 2 items passed, 2311 s
   PASS  drc          3 of 3 items passed, 2509 s
           note: the deck ran on 84 of the die's 416 windows; --seed draws others
           note: 63331 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  gatesim      20 of 20 items passed, 2510 s
   PASS  mutants      2 of 2 items passed, 2516 s
   PASS  rtl          7 of 7 items passed, 3068 s
           note: not a full proof: 1235 of 46904 compare points rest on 20000 random cycles (...)
   PASS  faults       7 of 7 items passed, 573 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... synth_cells=80124 ... cell_area_um2=14072 ... power_mw=69.652 period_ns=1.176 setup_slack_ns=0.030177 hold_slack_ns=0.010244 ...
   SIGNOFF PASS doa: 31 passed; not applicable: frozen, antenna, levels

This is release 1.2's release run of ``doa``. Every figure equals r14's, r18's
and r26's (setup +30.2 ps at SS, hold +10.2 ps at FF, power 69.7 mW), and the
record check held all 18 figures to ``runs/signoff.csv``. The rebuilt check
held ``handoff/a`` equal to the views of this build, 9 of 9. The mutants
check names the same five survivors (13, 90, 97, 99, 100). The faults check
planted the same seven entries as r26's whole run, the port-budget fault
``model_output_late`` among them, and each was caught; revision A's
configuration has no fault that only a release plants.

Against release 1.1's release run of ``doa`` (31 passed) the count is the
same; the lock check has three items here (two then), and the faults check
seven (six then).
