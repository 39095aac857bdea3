r47: revision B's ECO on run r42
================================

``make views-revb revb-checks port-budgets-revb`` on run r42's routed
database at commit c30bf4c, then ``make handoff-b`` (commit 3de3528). The
patched RTL's bench (``make revb-sim``) passed its twelve runs and the k = 31
workload (8,437 cycles a detection at k = 0 and 31, 8,441 at k = 8, 8,508
root-finder and 8,542 matrix-engine cycles in each). The ECO and its layout
checks::

   revb func mode: 126 cells added, 19 removed, 4 moved, 8 resized, 247 nets routed again
   10 macros compared
   236 PINS statements compared, 0 differ
   3579 clock tree cells compared
   cells added 126, removed 19, moved 4, resized 8; nets routed again 825
   eco_layout_checks: pass, macros, pins, power grid and clock tree as before, disturbance within limits
   eco_layout_checks: pass, 20 new flops, each on an existing clock leaf net

The routed netlist was proved equal to the patched RTL, and SLVT is 1.1% of
the patched synthesis and 0.1% of the ECO netlist. Scan shift passed through
all eight chains (4,344 cycles). The 20 new flops joined chains 0, 3, 5 and 7
(five each), and those four chains turned polarity::

   chain  A length  A polarity  B length  B polarity
       0      2156        true      2161    inverted
       3      2159    inverted      2164        true
       5      2157    inverted      2162        true
       7        50        true        55    inverted

The slack-only run passed 36 of 36 slack items (setup +33.9 ps, hold +11.2
ps), and the port budgets::

   func slow: most optimistic +1.9 ps (reg_wdata[8] hold), most pessimistic -0.5 ps (res_valid setup)
   func fast: most optimistic +1.0 ps (reg_we setup), most pessimistic -0.4 ps (res_valid setup)
   shift slow: most optimistic +1.6 ps (scan_out[7] hold), most pessimistic -0.9 ps (scan_out[0] setup)
   shift fast: most optimistic +1.0 ps (scan_out[7] hold), most pessimistic -0.5 ps (scan_out[1] setup)

.. image:: r47-revb-layout.png

Sign-off
--------

The hand-off SDC check passed on all six files of revision B
(``check_handoff_sdc: pass, 6 hand-off SDCs ... read alone and equal to the
sign-off's way``). The whole sign-off ``signoff run signoff/doa_revb.toml -j 10
--record`` at commit 3de3528, whose last check ended at 2,248 s and whose
planted faults took 444 s after it, ended::

   PASS  rebuilt      13 of 13 items passed, 1 s
   PASS  bench        16 of 16 items passed, 164 s
   PASS  slack        36 of 36 items passed, 345 s
   PASS  frozen       6 of 6 items passed, 374 s
   PASS  coverage     3 of 3 items passed, 384 s
   PASS  rtl          7 of 7 items passed, 2040 s
   PASS  ir           2 of 2 items passed, 2053 s
   PASS  drc          3 of 3 items passed, 2123 s
   PASS  mutants      2 of 2 items passed, 2230 s
   PASS  gatesim      24 of 24 items passed, 2248 s
   PASS  faults       4 of 4 items passed, 444 s
   SIGNOFF PASS doa_revb: 31 passed; not applicable: antenna, levels, record

Figures: setup +33.9 ps, hold +11.2 ps, IR drop 2.19% on VDD and 1.96% on
VSS, coverage 99.33% of lines and 98.23% of branches, mutants 27 of 30 and 16
of 20 in control logic (the same survivors as r42), the frozen check against
r42 with no change to ports, pins, outline or clock tree, and 13,985 of 15,237
registers' next states proved equal to the patched RTL (the rest on 20,000
random cycles).
