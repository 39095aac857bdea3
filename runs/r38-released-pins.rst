r38: 850 MHz layout of the mended root finder with the released pins
=====================================================================

``make finish`` at commit aa72a9d (the ECO fix on a759a96), then the steps of
``make signoff-a`` at commit 880f643, four layout threads, on run r33's synthesis netlist
(80,557 cells). Both grades now place every signal pin where the released
abstract has it (``flow/released_pins.lef``), because r33's pin placer had
moved 159 of them.

Flow
----

The first attempt ended in the timing ECO. Detailed routing left one short::

   violation type: Short
   	srcs: net:net6608 net:net9117
   	bbox = (109.0450, 26.1760) - (109.2270, 26.2080) on Layer M6
   [WARNING DRT-9910] 1 violations are left after 20 rounds; this call does not close the route.
   [ERROR RCX-0577] 2 faults of the layout; no parasitics are kept.

The short lies at the lane channel's south mouth, where r36 found the
850 MHz grade's placement densest. The ECO now takes the wires off the nets
of each violation in the previous stage's DRC report and routes them again
before it extracts. With that::

   routed again: 2 nets of the violations in .../5_route_drc.rpt
   eco round 3: setup WNS 63.8 ps, 0 ends under 10 ps of hold slack, 0 inputs without a buffer
   [INFO DRT-0199]   Number of violations = 0.
   1 congested gcells in the report, 0 of 9 macro channels overflow
   132 M7 blockages, 8907 M7 wire segments, 0 inside the reservation

.. image:: r38-layout.png

The new LEF abstract is release 1.2's byte for byte: its pins are the
released ones, and its obstructions cover every routing layer but the
reserved M7 stripes, so they do not follow the routing. The final DEF and routed netlist have
the SHA-256 sums ``cd987fa0...`` and ``dcb40558...``.

Own checks: floorplan check pass, SLVT 0.0% and 0.8% of cells (synthesis,
placement) against 28%, reset X check pass on RTL and netlist, scan shift
through the eight chains pass (4,314 cycles). Port budgets against the
slack-only run::

   func slow: most optimistic +1.2 ps (reg_rdata[1] hold), most pessimistic -11.6 ps (snap_valid hold)
   func fast: most optimistic +1.0 ps (reg_ack hold), most pessimistic -3.9 ps (snap_valid hold)
   shift slow: most optimistic +1.3 ps (scan_in[7] setup), most pessimistic -0.8 ps (scan_out[3] setup)
   shift fast: most optimistic +0.9 ps (scan_out[7] hold), most pessimistic -0.4 ps (scan_out[1] setup)

The hand-off SDC check passed on all six files. At the platform's layer
adjustment (``make grt-platform``)::

   adjustment full route    M2    M3    M4    M5    M6    M7  after repairs  gcells  channels  in channels
         0.10          0     0     0     0     0     0     0              1       1    0 of 9             0
         0.25        466    64    41   182    29    74    76            407     328    2 of 9           160

That is more than on r33's placement (274 and 106), which had the same
netlist and other pin places, so the figure at 0.25 moves by hundreds of
tracks with the placement and stays a miss (``signoff/pending``).

Sign-off
--------

``make signoff-a SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12`` at commit 880f643
ran the slack-only run, the port budgets, ``make grt-platform`` and the
hand-off SDC check (all six files equal to the sign-off's reading), then the
whole sign-off, which took 49 min 12 s and ended::

   PASS  rebuilt      13 of 13 items passed, 1 s
   PASS  bench        14 of 14 items passed, 105 s
   PASS  coverage     3 of 3 items passed, 196 s
   PASS  slack        36 of 36 items passed, 327 s
   PASS  rtl          7 of 7 items passed, 1251 s
           note: not a full proof: 1250 of 46982 compare points rest on 20000 random cycles (...)
   PASS  drc          3 of 3 items passed, 1446 s
   PASS  mutants      2 of 2 items passed, 1524 s
   PASS  gatesim      20 of 20 items passed, 1594 s
   PASS  ir           2 of 2 items passed, 1676 s
   PASS  faults       8 of 8 items passed, 374 s
   SIGNOFF PASS doa: 30 passed; not applicable: frozen, antenna, levels, record

Figures (``runs/signoff.csv``): setup slack +31.5 ps, hold slack +10.8 ps
(FF), 70.4 mW, 14,220 um2 of cells, IR drop 2.23% on VDD at ``u_root1`` and
1.96% on VSS, 99.3% of lines and 98.2% of branches covered. Mutants: 28 of
30 caught and 15 of 20 in control logic. The draw differs from release 1.2's
because the RTL changed, and its survivors are 13, 32, 90, 95, 98, 100 and
101. Survivor 95 holds the settled flag of root slot 20 at 0 and survivor 32
changes the ranked list of the root selection; neither has a better test
yet, nor have 98 and 101 in the lane controller.

Not run on this layout: extra DRC draws (the sign-off's draw covers 84 of
416 windows), the flat-session checks of the integration notes, and the
1 GHz grade.
