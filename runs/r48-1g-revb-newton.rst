r48: revision B's ECO on run r46, 1 GHz grade
==============================================

``make GRADE=1g revb-sim views-revb revb-checks port-budgets-revb`` on run
r46's routed database at commit 380608c, then ``make GRADE=1g handoff-b``
(commit c501ba2). The patched RTL's bench at 1.0 ns passed its twelve runs and
the k = 31 workload (8,437 cycles a detection at k = 0 and 31, 8,441 at k = 8,
8,508 root-finder and 8,542 matrix-engine cycles). The ECO and its layout
checks::

   [INFO FLW-0945] revb: 112 cells added from the patch, 20 of them registers
   revb func mode: 133 cells added, 20 removed, 0 moved, 21 resized, 283 nets routed again
   10 macros compared
   236 PINS statements compared, 0 differ
   3539 clock tree cells compared
   cells added 133, removed 20, moved 0, resized 21; nets routed again 392
   eco_layout_checks: pass, macros, pins, power grid and clock tree as before, disturbance within limits
   eco_layout_checks: pass, 20 new flops, each on an existing clock leaf net
   eco_layout_checks: pass, core_reset_port_branch keeps its 4 pins

SLVT is 1.3% of the patched synthesis and 7.2% of the ECO netlist. Scan shift
passed through all eight chains (4,354 cycles). The 20 new flops joined
chains 0 (5), 3 (10) and 7 (5), and chains 0 and 7 turned polarity::

   chain  A length  A polarity  B length  B polarity
       0      2156        true      2161    inverted
       3      2159    inverted      2169    inverted
       7        50        true        55    inverted

The slack-only run passed (setup +23.8 ps, hold +7.4 ps), and the port
budgets::

   func slow: most optimistic +1.5 ps (reg_wdata[9] hold), most pessimistic -0.5 ps (res_data[10] hold)
   func fast: most optimistic +0.9 ps (reg_rdata[8] hold), most pessimistic -2.5 ps (res_ready hold)
   shift slow: most optimistic +1.2 ps (scan_in[7] setup), most pessimistic -0.7 ps (scan_out[2] setup)
   shift fast: most optimistic +0.8 ps (scan_in[7] setup), most pessimistic -0.4 ps (scan_out[5] setup)

.. image:: r48-1g-revb-layout.png

Sign-off
--------

The hand-off SDC check passed on all six files of revision B. The whole
sign-off ``signoff run signoff/doa_1g_revb.toml -j 10 --record``, on the views
committed at c501ba2, whose last check ended at 2,260 s and whose planted
faults took 441 s after it, ended::

   PASS  rebuilt      13 of 13 items passed, 1 s
   PASS  bench        16 of 16 items passed, 223 s
   PASS  frozen       6 of 6 items passed, 364 s
   PASS  slack        36 of 36 items passed, 368 s
   PASS  coverage     3 of 3 items passed, 411 s
   FAIL  ir           1 of 2 items passed, 2061 s
           fail drop/VDD: 3.898 % (at most 3), 27.3 mV at clkbuf_leaf_3_clk_core_root13680 (185.004, 102.33)
   PASS  drc          3 of 3 items passed, 2077 s
   PASS  gatesim      24 of 24 items passed, 2086 s
   PASS  mutants      2 of 2 items passed, 2155 s
   PASS  rtl          7 of 7 items passed, 2260 s
   PASS  faults       5 of 5 items passed, 441 s
   SIGNOFF FAIL doa_1g_revb (not signed off): 30 passed; failed: ir; not applicable: antenna, levels, record

The IR drop is r46's, at the same row and buffer (run record r46), and is a
listed miss (``signoff/pending``). Revision B's five planted faults were all
caught.

Figures: setup +23.8 ps, hold +7.4 ps, IR drop 3.90% on VDD and 2.43% on VSS,
coverage 99.33% of lines and 98.23% of branches, mutants 27 of 30 and 16 of 20
(the survivors of r42), the frozen check against r46 with no change to ports,
pins, outline or clock tree, 14,014 of 15,237 registers' next states proved
equal to the patched RTL (the rest on 20,000 random cycles), power 85.3 mW,
cell area 14,823 um2.
