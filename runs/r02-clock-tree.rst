r02: clock tree and the SRAM clock lead
=======================================

The tree was built on the r01 placement with the flow's tree builder, a skew
bound of 30 ps, LVT buffers (BUFx4, BUFx8, BUFx12f) and clusters of 20 sinks
within 40 um. The ten SRAM clock pins were taken off ``clk_core`` before the
tree and hung on it afterwards (``flow/cts_pre.tcl``, ``flow/sram_clock.tcl``),
so that each SRAM is clocked at least 40 ps ahead of the flops that drive its
inputs at the fast corner, as the specification's Timing section asks.

First try
---------

The first version connected each SRAM clock pin straight to the tree net that
was cheapest by arrival and distance. The hook's own estimate gave leads of 52
to 72 ps, but the clock report (``scripts/clock_report.tcl``, one corner a
session, at that time still pricing clock wires with the platform's default
clock resistance) found four SRAMs short at the fast corner::

   sram                     clock_ps input_flop_ps  lead_ps
   u_coef1.u_macro             240.1        206.9    -33.3
   u_root0.u_macro             216.8        191.5    -25.3
   u_root1.u_macro             233.3        192.0    -41.3
   u_snapq0.u_macro            196.6        205.0      8.4

The cause is the SRAM clock pin itself: its Liberty capacitance is 25 fF, as
much as about forty flop clock pins. Hung on a tree net, it slowed that net's
driver and the long wire to the macro by up to 77 ps (``clkbuf_7_6__f`` to
``u_coef1``), and the flops on the same net came later too.

Fix
---

Each SRAM now gets its own BUFx8 beside its clock pin, marked dont_touch, and
only that buffer's input goes onto the tree. Candidate tap nets are tried in
order of excess lead plus distance, and a tap is kept only when the lead still
holds with its wire estimated. Taps may lie up to 150 um away, because the
corner SRAMs (``u_snapq0``, ``u_snapq1``) found no early enough net within
80 um.

.. list-table::
   :header-rows: 1

   * - figure
     - direct taps
     - buffered taps
   * - SRAM lead at FF, least and most (ps)
     - -41.3 to 52.1
     - 50.6 to 78.8
   * - SRAM lead at SS, least and most (ps)
     - not judged
     - 82.4 to 136.9
   * - hold buffers added after the tree
     - 2,624
     - 1,437
   * - setup WNS after the tree's repair, flow estimate (ps)
     - +19.3
     - +19.7

The tree itself, from the clock report on the placement estimate (flops only;
clock gates and SRAMs are ahead of the leaves on purpose):

.. list-table::
   :header-rows: 1

   * - clock and corner
     - flops
     - insertion delay (ps)
     - skew (ps)
   * - ``clk_core``, SS
     - 15,001
     - 328.1 to 364.8
     - 36.7
   * - ``clk_core``, FF
     - 15,001
     - 184.1 to 212.6
     - 28.5
   * - ``clk_reg``, SS
     - 38
     - 80.2 to 81.8
     - 1.6

The tree builder reported its own figures as ``Latency 338.7 - 361.5 ps, skew
22.9 ps, largest slew at a register 43.1 ps`` for ``clk_core``; its skew leaves
out the flops behind the 994 clock gates, which the clock report includes. The
38 ``clk_reg`` flops got a tree of five leaf buffers.

Not checked here: the lead and skew on routed and extracted wires (run r05),
and the sign-off's clock checks.
