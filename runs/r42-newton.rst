r42: 850 MHz layout of the Newton-step root finder
==================================================

``make views`` at commit 6bd9206, four layout threads, then the steps of
``make signoff-a`` with the hand-off views of commit c30bf4c. Synthesis gives
81,675 cells (15,150 registers), against 80,557 before the Newton step, with
SLVT at 0.9% of cells. The settings and pins are those of r38.

Flow
----

Global route at the flow's layer adjustment of 0.10 left no overflow in the
nine macro channels (one congested gcell on the die). Detailed routing left
two violations that the ECO routed again, and the ECO's rounds ended::

   eco round 2: setup WNS 85.9 ps, 13 ends under 10 ps of hold slack, 0 inputs without a buffer
   eco round 2: 13 cells added, 26 nets routed again
   eco round 3: setup WNS 85.9 ps, 0 ends under 10 ps of hold slack, 0 inputs without a buffer
   132 M7 blockages, 9961 M7 wire segments, 0 inside the reservation

.. image:: r42-layout.png

The final DEF and routed netlist have the SHA-256 sums ``a5db0830...`` and
``e0643c00...``.

Own checks: floorplan check pass, SLVT 0.9%, 0.2% and 0.1% of cells
(synthesis, placement, final) against 28%, reset X check pass on RTL and
netlist, scan shift through the eight chains pass (4,334 cycles). The slack-only
run gave setup +56.8 ps and hold +11.2 ps. Port budgets against it::

   func slow: most optimistic +1.5 ps (reg_addr[3] hold), most pessimistic -0.4 ps (res_last setup)
   func fast: most optimistic +1.0 ps (reg_addr[10] setup), most pessimistic -0.4 ps (res_valid setup)
   shift slow: most optimistic +1.5 ps (scan_out[7] hold), most pessimistic -0.9 ps (scan_out[0] setup)
   shift fast: most optimistic +1.0 ps (scan_out[7] hold), most pessimistic -0.5 ps (scan_out[1] setup)

At the platform's layer adjustment (``make grt-platform``)::

   adjustment full route    M2    M3    M4    M5    M6    M7  after repairs  gcells  channels  in channels
         0.10          0     0     0     0     0     0     0              1       1    0 of 9             0
         0.25        492    32    84   155    56    27   138            408     361    3 of 9           272

of which 239 tracks lie in the lane channel's south half, 31 in its north half
and 2 between bank 2 and root memory 1. That stays a miss (``signoff/pending``).

Sign-off
--------

``make signoff-a`` at commit c30bf4c ran the own checks again, the hand-off
SDC check (``check_handoff_sdc: pass, 6 hand-off SDCs ... read alone and equal
to the sign-off's way``), then the whole sign-off, whose last check ended at 2,120 s, and whose
planted faults took 423 s after it, and which ended::

   PASS  rebuilt      13 of 13 items passed, 1 s
   PASS  bench        14 of 14 items passed, 289 s
   PASS  coverage     3 of 3 items passed, 208 s
   PASS  slack        36 of 36 items passed, 334 s
   PASS  rtl          7 of 7 items passed, 1877 s
           note: not a full proof: 1246 of 47189 compare points rest on 20000 random cycles (...)
   PASS  ir           2 of 2 items passed, 1928 s
   PASS  drc          3 of 3 items passed, 2012 s
           note: the deck ran on 84 of the die's 416 windows; --seed draws others
   PASS  gatesim      20 of 20 items passed, 2064 s
   PASS  mutants      2 of 2 items passed, 2120 s
   PASS  faults       8 of 8 items passed, 423 s
   SIGNOFF PASS doa: 30 passed; not applicable: frozen, antenna, levels, record

Figures: setup +56.8 ps, hold +11.2 ps, IR drop 2.19% on VDD and 1.96% on
VSS, coverage 99.33% of lines and 98.22% of branches, mutants 27 of 30 and 16
of 20 in control logic (survivors 4, 14, 15, 90, 98, 100 and 101; the
verification notes, section Mutants, give what stands for each), 81,665 cells
in the sign-off's count of the synthesis netlist, cell area 14,453 um2.
