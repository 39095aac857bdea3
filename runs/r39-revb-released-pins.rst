r39: revision B's ECO on run r38
================================

``make revb-checks views-revb handoff-b port-budgets-revb
check-handoff-sdc-revb`` on run r38's routed database, commit 880f643. The
patched RTL's bench passed its twelve runs and the k = 31 workload (8,437
cycles a detection at k = 0 and 31, 8,441 at k = 8, 8,542 matrix-engine
cycles in each). The ECO and its layout checks::

   10 macros compared
   236 PINS statements compared, 0 differ
   3258 clock tree cells compared
   cells added 129, removed 17, moved 1, resized 0; nets routed again 435
   eco_layout_checks: pass, macros, pins, power grid and clock tree as before, disturbance within limits
   eco_layout_checks: pass, 20 new flops, each on an existing clock leaf net

The routed netlist was proved equal to the patched RTL, scan shift passed
through all eight chains, and SLVT stayed at 0.0% of the cells. The
slack-only run passed 36 of 36 slack items, and the port budgets::

   func slow: most optimistic +1.6 ps (reg_wdata[11] hold), most pessimistic -11.6 ps (snap_valid hold)
   func fast: most optimistic +1.0 ps (reg_ack hold), most pessimistic -3.9 ps (snap_valid hold)
   shift slow: most optimistic +1.3 ps (scan_in[7] setup), most pessimistic -0.8 ps (scan_out[3] setup)
   shift fast: most optimistic +0.9 ps (scan_out[7] hold), most pessimistic -0.4 ps (scan_out[5] setup)

.. image:: r39-revb-layout.png

Sign-off
--------

The whole sign-off ``signoff run signoff/doa_revb.toml -j 12 --record``, at
commit 68e63e2 on the build of a494c80, took 35 min 6 s and ended::

   PASS  bench        16 of 16 items passed, 162 s
   PASS  equiv        6 of 6 items passed, 1699 s
   PASS  mutants      2 of 2 items passed, 1728 s
   PASS  faults       4 of 4 items passed, 363 s
   SIGNOFF PASS doa_revb: 31 passed; not applicable: antenna, levels, record

The frozen check found 0 changes to ports, pins, pin order, outline and
clock tree, the rebuilt check held all of ``handoff/b`` equal to the views
just built, and 24 of 24 gate-level runs passed. Figures
(``runs/signoff.csv``): setup slack +31.5 ps, hold slack +10.1 ps (FF),
70.4 mW, 14,236 um2 of cells, IR drop 2.23% on VDD and 1.96% on VSS, 99.3%
of lines (1,919 of 1,932) and 98.2% of branches covered, mutants 28 of 30
and 15 of 20 in control logic with revision A's survivors. The M7
reservation check was not run on the ECO's routing.
