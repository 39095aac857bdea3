r10: frozen RTL and outline, denser grid, whole sign-off passes
===============================================================

``make signoff`` rebuilt the block from the committed files: the frozen RTL of
commit 0e5f2c1, the outline fixed at 250.18 x 156.06 um and the grid of commit
7be6b45 (layout built at commit 2a62759), then the bump sites rewritten from
that floorplan (commit 050e58f). The own checks and the whole sign-off ran at
commit dbc28cc with ``--record``, in both modes at the slow, typical and fast
corners. The first attempt stopped at the floorplan check, because the wider
M9 straps had moved their centres 0.2 um off the old bump sites; ``make bumps``
wrote them again and nothing else changed.

.. image:: r10-layout.png

Flow figures: 80,200 cells after synthesis, no congested gcell anywhere at
global route (the lane channel included), 0 router violations, a timing ECO of
598 hold buffers in three rounds in ``func`` and none in ``shift``, placed
setup WNS +78.9 ps by the ECO's own timing of the routed database. ``clk_core`` has 15,001 flops,
insertion delay 182.9 to 218.4 ps and skew 35.5 ps at FF (320.0 to 370.5 ps,
50.5 ps at SS); the least SRAM lead is 51.4 ps at FF (``u_snapq1``). M7 holds
6,798 wire segments of the block's, none in the 132 reserved stripes.

Own checks: floorplan (all items, 52.0% at 1.603:1), SLVT 0.9% after synthesis
and 0.2% after placement, no control output unknown after reset on the RTL and
the synthesised netlist (2,577 core cycles), eight scan chains shift (2,142 to
2,144 flops on ``clk_core``, 50 on ``clk_reg``), channel overflow 0 in 9
channels, M7 wires 0 in the reservation.

Sign-off, last lines of the report::

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
         note: static, with ideal supplies: VDD at the 24 points of power.sources; VSS at the 24 points of power.sources
   PASS  rtl          7 of 7 items passed
         note: not a full proof: 1235 of 46892 compare points rest on 20000 random cycles
   PASS  drc          3 of 3 items passed
         note: the deck ran on 84 of the die's 416 windows; --seed draws others
         note: 60750 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS doa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - r09
     - r10
   * - setup WNS, func SS (ps)
     - +23.4
     - +48.7
   * - hold WNS, FF, both modes (ps)
     - +10.4
     - +10.9
   * - static IR drop, VDD and VSS
     - 2.74% over the M9 pins (not the bump sites)
     - 2.24% and 1.96% at the 24 bump sites of each rail
   * - power, workload run (mW)
     - 69.9
     - 69.8, 39.1 of it in the macros
   * - cell area with taps, sign-off (um^2)
     - 14,147
     - 14,094
   * - wire length (um)
     - 740,227
     - 723,872
   * - DRC markers in stock classes
     - 41,500 in 16 rules
     - 60,750 in 15 rules
   * - mutants caught, all and control
     - 29 of 30, 15 of 20
     - 29 of 30, 16 of 20
   * - coverage, lines and branches
     - 99.1%, 98.1%
     - 99.1%, 98.1%

The DRC markers are all in classes that stock blocks break too. The largest
are V6.M7.AUX.2 and V7.M8.AUX.2 (12,147 each), the via markers at the M6 to M8
stacks, whose number the denser grid made 7.6 times larger (990 to 7,540 stacks, counted in the record of the DRC seeds); M8.S.6 and M8.S.8
have 29 markers each. The breakdown of r09 was not kept, so the growth is not
split by rule. The deck ran on 84 of the 416 windows that the sign-off draws.

Not done in this run: the views were not timed at a top level against flat
timing, and the typical-corner and ``shift``-mode views are not written.

After the clock report gained its skew and insertion-delay limits (commit
19b02c2), ``make views`` ran the finishing stage and the views again on this
layout. The clock report passed at both corners, the final DEF is
byte-identical to the one the sign-off read, and the GDS has the same size
(131,144,762 bytes) but other bytes; whether the merge's time stamps are the
only difference was not checked. A clean clone at commit 19b02c2 passed
``.ci/run`` with an empty HOME in 18 minutes.
