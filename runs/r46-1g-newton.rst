r46: 1 GHz layout of the Newton-step root finder
================================================

``make GRADE=1g views`` at commit 366cca2, four layout threads: r40's settings
(lane channel cap 60%, released pins, the reset branch built through the
synthesis buffers), with the lane channel's one track of global-route
overflow listed as a miss. Synthesis at 1.0 ns gives 84,734 cells (15,150
registers), SLVT 1.3% of cells.

Flow
----

Global route is r40's, gcell for gcell::

   [INFO GRT-9011] Tightest area (110.6, 79.8) (112.9, 82.1) um: 116% of what detailed routing can fill; 1.7% of the die is above 100%.
   u_mat_bank1.u_macro | u_mat_bank3.u_macro               89.1    79.7   149.1   126.5       1         1
   1 congested gcells in the report, 1 of 9 macro channels overflow
   channel overflow of 1 tracks: a listed miss (at most 1, flow/grade_1g.mk), the build goes on

Detailed routing and the ECO then ended::

   eco round 4: setup WNS 66.8 ps, 0 ends under 10 ps of hold slack, 0 inputs without a buffer
   [INFO DRT-0199]   Number of violations = 0.

.. image:: r46-layout.png

The final DEF and routed netlist have the SHA-256 sums ``131e4245...`` and
``e80b7824...``. The LEF abstract is release 1.2's byte for byte.

Own checks: the floorplan check fails on one item and passes the rest::

   FAIL  utilisation at the floorplan 53.2% (synthesised cells and macros 20775 um2, core 250.18 x 156.06 um, target 52%)
   1 floorplan checks failed

The Newton step's adder grew the 1 GHz synthesis past the check's point of
tolerance in the outline that both grades share; that is a listed miss
(``signoff/pending``, row ``utilisation_1g``), and the other prerequisites of
the sign-off were run on their own (``make GRADE=1g check-vt check-vt-final
check-reset check-scan port-budgets grt-platform``). SLVT 1.3%, 5.1% and 7.2%
of cells (synthesis, placement, final), reset X check pass on RTL and netlist,
scan shift through the eight chains pass (4,334 cycles). The slack-only run
gave setup +29.5 ps and hold +9.6 ps. Port budgets::

   func slow: most optimistic +1.2 ps (reg_rdata[8] hold), most pessimistic -0.5 ps (res_valid hold)
   func fast: most optimistic +0.9 ps (reg_rdata[8] hold), most pessimistic -2.5 ps (res_ready hold)
   shift slow: most optimistic +1.1 ps (scan_in[7] setup), most pessimistic -0.7 ps (scan_out[2] setup)
   shift fast: most optimistic +0.8 ps (scan_in[7] setup), most pessimistic -0.4 ps (scan_out[5] setup)

At the platform's layer adjustment (``make GRADE=1g grt-platform``)::

   adjustment full route    M2    M3    M4    M5    M6    M7  after repairs  gcells  channels  in channels
         0.10          0     0     0     0     0     0     0              1       1    1 of 9             1
         0.25        206     6    65    20    35     7    73            170     153    2 of 9           168

(42 tracks in the lane channel's south half, 126 in its north half.)

Sign-off
--------

The hand-off SDC check passed on all six files (``check_handoff_sdc: pass, 6
hand-off SDCs ... read alone and equal to the sign-off's way``). The whole
sign-off ``signoff run signoff/doa_1g.toml -j 10 --record``, on the views
committed at 380608c, whose last check ended at 2,182 s and whose planted
faults took 439 s after it, ended::

   PASS  rebuilt      13 of 13 items passed, 2 s
   PASS  bench        14 of 14 items passed, 151 s
   PASS  coverage     3 of 3 items passed, 228 s
   PASS  slack        36 of 36 items passed, 440 s
   PASS  rtl          7 of 7 items passed, 1701 s
   PASS  drc          3 of 3 items passed, 1941 s
   PASS  gatesim      20 of 20 items passed, 2049 s
   PASS  mutants      2 of 2 items passed, 2085 s
   FAIL  ir           1 of 2 items passed, 2182 s
           fail drop/VDD: 3.8946 % (at most 3), 27.3 mV at clkbuf_leaf_3_clk_core_root13680 (185.004, 102.33)
   ERROR faults       7 of 8 items passed, 439 s
           error snapshot_pin_on_east_edge: the command fails without the fault: make: *** [Makefile:122: check-floorplan] Error 1; ...
   SIGNOFF FAIL doa_1g (not signed off): 28 passed; failed: ir, faults; not applicable: frozen, antenna, levels, record

Both failures stand as listed misses (``signoff/pending``):

- IR drop on VDD, 3.89% against 3%. The lowest voltages of the run's
  ``VDD.voltage.csv`` lie on one row at y = 102.33 um, from its west end at
  x = 184.46 um (0.6727 V under ``clkbuf_leaf_3_clk_core_root13680``, a leaf
  buffer of the core clock tree, and 0.6740 V under
  ``u_coef1.u_macro_clkbuf``, the buffer that the 1 GHz grade puts beside
  the SRAM's tap) and rising steadily to the east (0.6817 V at x = 193.4 um).
  The row lies in the channel between the two coefficient memories, so its
  rail is fed from the east end of the channel, and two clock buffers that
  switch in every cycle sit at its far end. In r42, at 850 MHz and without
  the buffer beside the tap, the worst VDD drop was 2.19%, at a root memory.
  Keeping clock buffers out of that channel, or feeding the channel's rails
  within it, is the fix to try; it needs the clock tree and routing again,
  and was not tried.
- The planted fault ``snapshot_pin_on_east_edge`` could not be judged: the
  faults check first runs ``make GRADE=1g check-floorplan`` without the
  fault, and that fails on the grade's utilisation (above). Its other seven
  faults were caught.

Figures: setup +29.5 ps, hold +9.6 ps, IR drop 3.89% on VDD and 2.43% on VSS,
coverage 99.33% of lines and 98.22% of branches, mutants 27 of 30 and 16 of 20
(the survivors of r42), 14,006 of 15,217 registers' next states proved equal
to the RTL (the rest on 20,000 random cycles), power 85.2 mW, cell area
14,807 um2.
