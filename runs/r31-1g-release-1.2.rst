r31: release 1.2 build, revision A of the 1 GHz grade (doa_1g)
==============================================================

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12`` went on from runs
r29 and r30 to ``make GRADE=1g signoff-b`` at the same commit (763f7d2), in
``build/1g`` of the same empty build folder. This record is ``doa_1g`` from
synthesis to its release run.

Flow
----

The layout is run r24's byte for byte: the final DEF and routed netlist have
the SHA-256 sums ``ab49cce9...`` and ``1d937ae2...``, as in r24 and r28. By
the files' times, synthesis ended at 08:49:10 UTC (it began after r30's
release run ended at 08:47:38), the layout reached GDS at 08:58:24, the views
were written by 09:05:45, and the slack-only run and the port-budget
comparison ended at 09:21:56. Excerpts of the flow's own reports (synthesis,
reset branch, global route, final clock report, M7 check)::

   Note: [FLOW-040] 82156 cells, 15055 of them registers, area 20278.6; the clock of 1000 ps is missed by 8 ps, by an estimate of the layout (...)
   reset branch: 4 pins on core_reset_port_branch, now dont_touch
   0 congested gcells in the report, 0 of 9 macro channels overflow
   clk_core: 15005 flops, insertion delay 289.0 to 328.2 ps, mean 303.3 ps, skew 39.2 ps   (final, slow)
   clk_core: 15005 flops, insertion delay 173.1 to 192.9 ps, mean 181.5 ps, skew 19.8 ps   (final, fast)
   132 M7 blockages, 7598 M7 wire segments, 0 inside the reservation

.. image:: r31-layout.png

``make GRADE=1g picture`` was run on this build during the release run; the
picture equals ``r24-layout.png`` byte for byte. The LEF abstract equals the
released ``handoff/a/doa.lef`` byte for byte.

Own checks and port budgets
---------------------------

Floorplan check pass; SLVT 1.5%, 6.5% and 9.0% of cells (synthesis,
placement, final) against 28%; reset X check pass on RTL and netlist (no
control output unknown in 2,577 core cycles); scan shift through all eight
chains pass (4,308 cycles). The port-budget comparison against the slack-only
run ``build/1g/signoff/doa_1g-ports`` (kept as ``build/1g/ports/doa_1g``), as
in r24::

   func slow: most optimistic +1.8 ps (reg_req setup), most pessimistic -7.2 ps (snap_valid hold)
   func fast: most optimistic +1.3 ps (reg_ack hold), most pessimistic -1.7 ps (snap_valid setup)
   shift slow: most optimistic +1.8 ps (scan_out[7] hold), most pessimistic -0.9 ps (scan_out[3] setup)
   shift fast: most optimistic +1.3 ps (scan_out[7] hold), most pessimistic -0.6 ps (scan_out[7] setup)
   port_budgets: pass, no budgeted port more than 10.0 ps more optimistic than the sign-off

Release run
-----------

``signoff run signoff/doa_1g.toml -j 12 --release`` ran from 09:22 to
10:22:40 UTC. Excerpt of its report::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      9 of 9 items passed, 3 s
   PASS  bench        14 of 14 items passed, 144 s
   PASS  slack        36 of 36 items passed, 580 s
   PASS  lvs          7 of 7 items passed, 652 s
   PASS  drc          3 of 3 items passed, 2411 s
           note: the deck ran on 84 of the die's 416 windows; --seed draws others
           note: 59894 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  rtl          7 of 7 items passed, 2418 s
           note: not a full proof: 1203 of 46904 compare points rest on 20000 random cycles (...)
   PASS  mutants      2 of 2 items passed, 2455 s
   PASS  gatesim      20 of 20 items passed, 2518 s
   PASS  ir           2 of 2 items passed, 2652 s
   PASS  clocks       16 of 16 items passed, 3094 s
   PASS  faults       7 of 7 items passed, 547 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... synth_cells=82146 ... cell_area_um2=14171 ... power_mw=82.346 period_ns=1 setup_slack_ns=0.023293 hold_slack_ns=0.010566 ...
   SIGNOFF PASS doa_1g: 31 passed; not applicable: frozen, antenna, levels

This is release 1.2's release run of ``doa_1g``, and the grade's first
release run. Every figure equals r24's (setup +23.3 ps at SS, hold +10.6 ps
at FF, power 82.3 mW), and the record check held all 18 figures to
``runs/signoff.csv``. The rebuilt check held ``handoff/a_1g`` equal to the
views of this build, 9 of 9. The faults check planted the same seven entries
as r24's repeated whole run, the port-budget fault among them, and each was
caught. The mutants check names the same five survivors as at 850 MHz.
