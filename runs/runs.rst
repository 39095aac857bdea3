Runs
====

One row for each run of the layout flow that decided something. WNS and TNS are
setup at the slow corner, hold WNS at the fast corner where the stage reports it,
all from the flow's own reports unless the record says sign-off. Overflow is
global-route overflow, DRC the router's violation count, area the standard-cell
area without macros.

RTL freeze: commit 0e5f2c1. Its synthesis has 80,200 standard cells of
11,816 um2 and ten macros of 8,487 um2 (LEF outlines), which at 52% and 1.6:1
give the core of 250.18 x 156.06 um and the die of 252.34 x 158.22 um that the
flow has fixed since commit 2a62759. Run r10 is the first layout of the frozen
RTL and outline. The root finder was changed after freeze, at commit 2b002c9
and finally d1b5d3b, for its accuracy; run r11 is the layout of that RTL in
the same outline. Runs r14 (revision A) and r15 (revision B) are the release
1.0 build, with the M6 and M8 strap pairs spaced as trialled in r13, and runs
r16 and r17 the release 1.1 build of the same layout with the committed
hand-off views. Runs r18 and r19 rebuilt it on a new machine, whose build the
release runs of release 1.1 read. Runs r20 to r25 are the 1 GHz speed grade
(``make GRADE=1g``, build folder ``build/1g``): r20 the trial of the unchanged
RTL, r21 to r23 the layout fixes that it and they asked for, r24 revision A
(``doa_1g``) and r25 revision B (``doa_1g_revb``). Runs r26 to r28 are a
``make signoff`` of all four levels from an empty build folder that a machine
stop cut off in its third level, and runs r29 to r32 the release 1.2 build,
the same command again from an empty build folder on the next machine, whose
four sign-off runs were release runs. Runs r33 to r39 are the layouts of the
mended root finder (commit 004ba73): r33 the first 850 MHz layout, whose pin
placer moved 159 pins, and r37 revision B's ECO on it, r34 and r35 the 1 GHz
layout, r36 the global route at the platform's layer adjustment on release
1.2's layouts, and r38 and r39 the 850 MHz layout with the released pins and
its ECO. Runs r40 to r48 are the layouts of the root finder with the Newton
step (commit 6bd9206): r40, r41 and r43 to r45 1 GHz layouts that stopped at
global route, r42 and r47 the 850 MHz grade's revisions A and B, and r46 and
r48 the 1 GHz grade's. Runs r49, r50 and r51 rebuilt r42, r47 and r46 byte
for byte on a new machine and signed them off again with the extra bench.

``signoff.csv`` holds the figures of the last whole sign-offs. It is generated:
``make signoff`` writes it (``signoff run --record``), and the committed copy is
that of runs r42 (revision A, ``doa``) and r47 (revision B, ``doa_revb``)
and of runs r46 (``doa_1g``) and r48 (``doa_1g_revb``) for the 1 GHz grade.
Runs r49, r50 and r51 wrote the same ``doa``, ``doa_revb`` and ``doa_1g``
figures again, and the file did not change.

.. list-table::
   :header-rows: 1

   * - run
     - state
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um^2)
     - record
   * - r01
     - commit fadf459
     - global placement, timing repair
     - +30.3
     - 0
     - +0.3
     - not routed
     - not routed
     - 13,066
     - ``r01-first-placement.rst``
   * - r02
     - 4ebe24d, back-end files not committed
     - clock tree, SRAM clocks hung with buffers
     - +19.7
     - 0
     - +10.0
     - not routed
     - not routed
     - not recorded
     - ``r02-clock-tree.rst``
   * - r03a
     - as r02
     - global route, stock adjustment
     - +19.8
     - 0
     - +10.5
     - 305 tracks, lane channel
     - not routed
     - not recorded
     - ``r03-lane-channel.rst``
   * - r03b
     - as r02, lane channel capped at 68%
     - global route, adjustment 0.10
     - +14.6
     - 0
     - +10.9
     - 0
     - not routed
     - 13,553 placed
     - ``r03-lane-channel.rst``
   * - r04a
     - as r03b
     - detailed route
     - not extracted
     - not extracted
     - not extracted
     - 0
     - 2
     - 14,022
     - ``r04-bank-abutment.rst``
   * - r04b
     - as r03b, stacked banks 0.48 um apart
     - detailed route
     - not extracted
     - not extracted
     - not extracted
     - 1 track, outside the channels
     - 0
     - 13,960
     - ``r04-bank-abutment.rst``
   * - r05
     - as r04b, ECO on extracted wires, one pass a mode
     - GDS and views, sign-off slack, electrical and clocks
     - +29.3 (sign-off)
     - 0
     - -0.4 (sign-off, shift mode, FF)
     - 1 track, outside the channels
     - 0
     - 13,968
     - ``r05-routed.rst``
   * - r06
     - as r05, clock root at the pin, ECO hold margin 10 ps
     - GDS and views, sign-off slack, electrical and clocks
     - +37.2 (sign-off)
     - 0
     - +2.7 (sign-off, shift mode, FF)
     - 1 track, outside the channels
     - 0
     - 14,066
     - ``r06-clock-root.rst``
   * - r07
     - r05 layout, commit 4ebe24d netlist
     - whole sign-off, stopped in the mutant check
     - -3608 (sign-off, register-port crossing)
     - 21.0 (6 endpoints)
     - -59.7 (sign-off, shift mode, SS)
     - as r05
     - 0
     - as r05
     - ``r07-first-signoff.rst``
   * - r08
     - commit 0c015a6, register front holds address and data
     - GDS and views; sign-off subsets
     - +31.9 (sign-off)
     - 0
     - +9.5 (sign-off, FF)
     - 1 track, outside the channels
     - 0
     - 13,938
     - ``r08-rebuild.rst``
   * - r09
     - commit 381a784, packed ``active`` register
     - GDS and views; whole sign-off with ``--record``
     - +23.4 (sign-off)
     - 0
     - +10.4 (sign-off, FF)
     - 3 congested gcells, none in the channels
     - 0
     - 14,147 (sign-off, with taps)
     - ``r09-whole-signoff.rst``
   * - r10
     - frozen RTL 0e5f2c1 and outline, grid of 7be6b45, run at dbc28cc
     - GDS and views; whole sign-off, ``SIGNOFF PASS``
     - +48.7 (sign-off)
     - 0
     - +10.9 (sign-off, FF)
     - 0
     - 0
     - 14,094 (sign-off, with taps)
     - ``r10-signoff-pass.rst``
   * - r11a to r11e
     - RTL 2b002c9 and d1b5d3b (root finder after freeze), channel caps 64%,
       61% and 58%, a west pin-wall strip
     - global route, stopped
     - not reached
     - not reached
     - not reached
     - 1 to 4 gcells in the lane channel, or an SRAM clock lead under 40 ps
     - not routed
     - not recorded
     - ``r11-accuracy.rst``
   * - r11
     - RTL d1b5d3b, cap 64% and a 16 um strip at 45% (d6e050d), from an empty
       build folder
     - GDS and views; whole sign-off, ``SIGNOFF PASS``
     - +46.4 (sign-off)
     - 0
     - +10.1 (sign-off, FF)
     - 0 in the channels, 4 gcells elsewhere
     - 0
     - 14,103 (sign-off, with taps)
     - ``r11-accuracy.rst``
   * - revb-eco-r10
     - revision B patch on run r10's database, r10's root finder in the work
       tree
     - ECO to GDS; slack and frozen checks
     - +31.9 (sign-off)
     - 0
     - +10.2 (sign-off, FF)
     - incremental route
     - 0
     - 122 cells added
     - ``revb-eco-r10.rst``
   * - r12a
     - revision B ECO on run r11's database, first complete run
     - ECO to GDS; whole sign-off stopped
     - not recorded
     - not recorded
     - not recorded
     - incremental route
     - 0
     - 135 cells added
     - ``r12-revb.rst``
   * - r12
     - revision B ECO on run r11's database, commit 5fea625
     - ECO, GDS and views; whole sign-off, ``SIGNOFF PASS``
     - +45.5 (sign-off)
     - 0
     - +9.5 (sign-off, FF)
     - incremental route
     - 0
     - 14,118 (sign-off, with taps); 125 cells added
     - ``r12-revb.rst``
   * - r13
     - run r11's RTL and settings with M6 and M8 pairs 1.0 um apart (branch
       ``grid``)
     - GDS; grid, routing, power, IR and DRC checks
     - +60.8 (ECO's own timing)
     - 0
     - not extracted
     - 0 in the channels, 1 gcell elsewhere
     - 0
     - not recorded
     - ``r13-grid-trial.rst``

   * - r14
     - run r11's RTL with the M6 and M8 pairs 1.0 um apart (commit bedee60),
       from an empty build folder
     - GDS and views; whole sign-off, ``SIGNOFF PASS``
     - +30.2 (sign-off)
     - 0
     - +10.2 (sign-off, FF)
     - 0 in the channels, 1 gcell elsewhere
     - 0
     - 14,072 (sign-off, with taps)
     - ``r14-release-build.rst``
   * - r15
     - revision B ECO on run r14's database, commit bedee60
     - ECO, GDS and views; whole sign-off, ``SIGNOFF PASS``
     - +26.7 (sign-off)
     - 0
     - +10.2 (sign-off, FF)
     - incremental route
     - 0
     - 14,087 (sign-off, with taps); 126 cells added
     - ``r15-revb.rst``
   * - r16
     - release 1.1 build, commit a7f48a9, from an empty build folder
     - GDS and committed views; whole sign-off, ``SIGNOFF PASS``
     - +30.2 (sign-off)
     - 0
     - +10.2 (sign-off, FF)
     - 0 in the channels, 1 gcell elsewhere
     - 0
     - 14,072 (sign-off, with taps); layout equal to r14's
     - ``r16-release-1.1.rst``
   * - r17
     - revision B ECO on run r16's database, commit a7f48a9
     - ECO, GDS and committed views; whole sign-off, ``SIGNOFF PASS``
     - +26.7 (sign-off)
     - 0
     - +10.2 (sign-off, FF)
     - incremental route
     - 0
     - 14,087 (sign-off, with taps); 126 cells added
     - ``r17-revb-1.1.rst``
   * - r18
     - release 1.1 build on a new machine, commit a7f48a9, from an empty build folder
     - GDS and committed views; whole sign-off, ``SIGNOFF PASS``; release run
     - +30.2 (sign-off)
     - 0
     - +10.2 (sign-off, FF)
     - 0 in the channels, 1 gcell elsewhere
     - 0
     - 14,072 (sign-off, with taps); layout equal to r14's
     - ``r18-release-1.1.rst``
   * - r19
     - revision B ECO on run r18's database, commit a7f48a9
     - ECO, GDS and committed views; whole sign-off, ``SIGNOFF PASS``; release run
     - +26.7 (sign-off)
     - 0
     - +10.2 (sign-off, FF)
     - incremental route
     - 0
     - 14,087 (sign-off, with taps); 126 cells added
     - ``r19-revb-1.1.rst``
   * - r20
     - 1 GHz trial of the unchanged RTL, commit 33583da without the reset branch
     - synthesis to global route; ECO trial on the tree database
     - +16.5 (global route, after repair)
     - 0
     - +10.0 (global route, after repair)
     - 0 in the channels and elsewhere
     - not routed
     - (not counted)
     - ``r20-1g-trial.rst``
   * - r21
     - 1 GHz, reset branch and SRAM clock buffers at their taps
     - detailed route; the timing ECO stopped (RSZ-3017 on the branch)
     - +56.5 (ECO's extraction)
     - 0
     - (ECO stopped)
     - 0 in the channels
     - 0
     - (not counted)
     - ``r21-1g-route.rst``
   * - r22
     - 1 GHz, branch dont_touch from the floorplan
     - GDS; views, own checks and a slack-only sign-off; pins not the released ones
     - +20.7 (flow SPEF); +25.8 (slack-only sign-off)
     - 0
     - +7.9 (slack-only sign-off)
     - 0 in the channels
     - 0
     - (not counted)
     - ``r22-1g-routed.rst``
   * - r23
     - 1 GHz, released pin places
     - global route; stopped by the channel check
     - (not reached)
     - (not reached)
     - (not reached)
     - 2 gcells in the lower lane channel
     - not routed
     - (not counted)
     - ``r22-1g-routed.rst``
   * - r24
     - 1 GHz revision A (``doa_1g``), channel cap over the mouths, commit 2253133
     - GDS and committed views; whole sign-off 29 passed with faults failed, then after the fix ``SIGNOFF PASS``
     - +23.3 (sign-off)
     - 0
     - +10.6 (sign-off, FF)
     - 0 in the channels
     - 0
     - 14,171 (sign-off, with taps)
     - ``r24-1g-signoff.rst``
   * - r25
     - 1 GHz revision B (``doa_1g_revb``) ECO on r24's database, commit 6673205
     - ECO, GDS and committed views; whole sign-off, ``SIGNOFF PASS``
     - +21.0 (sign-off)
     - 0
     - +10.6 (sign-off, FF)
     - incremental route
     - 0
     - 14,188 (sign-off, with taps); 134 cells added
     - ``r25-1g-revb.rst``
   * - r26
     - release 1.2 build, 850 MHz revision A, commit df663f2, from an empty build folder
     - GDS and committed views; whole sign-off, ``SIGNOFF PASS``
     - +30.2 (sign-off)
     - 0
     - +10.2 (sign-off, FF)
     - 0 in the channels, 1 gcell elsewhere
     - 0
     - 14,072 (sign-off, with taps); layout equal to r14's
     - ``r26-release-1.2.rst``
   * - r27
     - 850 MHz revision B ECO on run r26's database, commit df663f2
     - ECO, GDS and committed views; whole sign-off, ``SIGNOFF PASS``
     - +26.7 (sign-off)
     - 0
     - +10.2 (sign-off, FF)
     - incremental route
     - 0
     - 14,087 (sign-off, with taps); 126 cells added; layout equal to r15's
     - ``r27-revb-1.2.rst``
   * - r28
     - 1 GHz revision A in the same ``make signoff``, commit df663f2
     - GDS, views, own checks and port budgets; whole sign-off cut off by a machine stop, no verdict
     - (no verdict)
     - (no verdict)
     - (no verdict)
     - 0 in the channels
     - 0
     - layout equal to r24's
     - ``r28-1g-release-1.2.rst``
   * - r29
     - release 1.2 build, 850 MHz revision A, commit 763f7d2, from an empty build folder on a new machine
     - GDS and committed views; release run, ``SIGNOFF PASS``
     - +30.2 (sign-off)
     - 0
     - +10.2 (sign-off, FF)
     - 0 in the channels, 1 gcell elsewhere
     - 0
     - 14,072 (sign-off, with taps); layout equal to r14's
     - ``r29-release-1.2.rst``
   * - r30
     - 850 MHz revision B ECO on run r29's database, commit 763f7d2
     - ECO, GDS and committed views; release run, ``SIGNOFF PASS``
     - +26.7 (sign-off)
     - 0
     - +10.2 (sign-off, FF)
     - incremental route
     - 0
     - 14,087 (sign-off, with taps); 126 cells added; layout equal to r15's
     - ``r30-revb-1.2.rst``
   * - r31
     - 1 GHz revision A in the same ``make signoff``, commit 763f7d2
     - GDS and committed views; release run, ``SIGNOFF PASS``
     - +23.3 (sign-off)
     - 0
     - +10.6 (sign-off, FF)
     - 0 in the channels
     - 0
     - 14,171 (sign-off, with taps); layout equal to r24's
     - ``r31-1g-release-1.2.rst``
   * - r32
     - 1 GHz revision B ECO on run r31's database, commit 763f7d2
     - ECO, GDS and committed views; release run, ``SIGNOFF PASS``
     - +21.0 (sign-off)
     - 0
     - +10.6 (sign-off, FF)
     - incremental route
     - 0
     - 14,188 (sign-off, with taps); 134 cells added; netlist equal to r25's
     - ``r32-1g-revb-1.2.rst``
   * - r33
     - 850 MHz revision A of the mended root finder, commit 004ba73
     - GDS and views; whole sign-off ``SIGNOFF FAIL`` (faults: one entry's message); 159 pins moved
     - +33.1 (sign-off)
     - 0
     - +10.5 (sign-off, FF)
     - 0 in the channels at 0.10; 106 at 0.25
     - 0
     - 14,136 (sign-off, with taps)
     - ``r33-mended-layout.rst``
   * - r34
     - 1 GHz revision A of the mended root finder, commit 004ba73
     - global route: lane channel over
     - n/a
     - n/a
     - n/a
     - 8 tracks in the lane channel
     - n/a
     - n/a
     - ``r34-1g-channel.rst``
   * - r35
     - r34 with the lane channel capped at 60%, commit 75cd69d
     - GDS, own checks, revision B's ECO and checks; not signed off
     - +60.1 (flow)
     - 0
     - n/a
     - 0 in the channels at 0.10; 82 at 0.25
     - 0
     - n/a
     - ``r35-1g-layout.rst``
   * - r36
     - global route at 0.25 on release 1.2's layouts, commit 9494f3e
     - global route only
     - n/a
     - n/a
     - n/a
     - 37 (850 MHz) and 44 (1 GHz) in the lane channel at 0.25
     - n/a
     - n/a
     - ``r36-platform-grt.rst``
   * - r37
     - revision B ECO on run r33's database, commit 3ddd682
     - ECO, views, slack-only run; whole sign-off stopped
     - n/a
     - n/a
     - n/a
     - incremental route
     - 0
     - n/a
     - ``r37-revb-aborted.rst``
   * - r38
     - 850 MHz revision A with the released pins, commit 880f643
     - GDS and committed views; whole sign-off ``SIGNOFF PASS``
     - +31.5 (sign-off)
     - 0
     - +10.8 (sign-off, FF)
     - 0 in the channels at 0.10; 160 at 0.25
     - 0 (one short routed again by the ECO)
     - 14,220 (sign-off, with taps)
     - ``r38-released-pins.rst``
   * - r39
     - revision B ECO on run r38's database, commit a494c80
     - ECO, GDS and committed views; whole sign-off ``SIGNOFF PASS``
     - +31.5 (sign-off)
     - 0
     - +10.1 (sign-off, FF)
     - incremental route
     - 0
     - 14,236 (sign-off, with taps); 129 cells added
     - ``r39-revb-released-pins.rst``
   * - r40
     - 1 GHz revision A of the Newton step, commit 6bd9206, channel cap 60%
     - global route; one track over in the lane channel
     - -
     - -
     - -
     - 1 in the lane channel at 0.10
     - -
     - -
     - ``r40-1g-newton.rst``
   * - r41
     - r40 with the channel capped at 57%
     - global route; one track over, 4 um away
     - -
     - -
     - -
     - 1 in the lane channel at 0.10
     - -
     - -
     - ``r40-1g-newton.rst``
   * - r42
     - 850 MHz revision A of the Newton step, commit 6bd9206 (views c30bf4c)
     - GDS and committed views; whole sign-off ``SIGNOFF PASS``
     - +56.8 (sign-off)
     - 0
     - +11.2 (sign-off, FF)
     - 0 in the channels at 0.10; 272 at 0.25
     - 0 (two violations routed again by the ECO)
     - 14,453 (sign-off)
     - ``r42-newton.rst``
   * - r43
     - r40 with a band of 8 um each side of the seam at 45%
     - global route; 17 tracks over at the band's edges
     - -
     - -
     - -
     - 17 in two channels at 0.10
     - -
     - -
     - ``r40-1g-newton.rst``
   * - r44
     - r40 with a box of 25 x 12 um at the seam at 40%
     - global route; 10 tracks over at the box's edges
     - -
     - -
     - -
     - 10 in two channels at 0.10
     - -
     - -
     - ``r40-1g-newton.rst``
   * - r45
     - r40 with a box of 11 x 6 um over r40's gcells at 50%
     - global route; 2 tracks over at the box's corner
     - -
     - -
     - -
     - 2 in the lane channel at 0.10
     - -
     - -
     - ``r40-1g-newton.rst``
   * - r46
     - 1 GHz revision A: r40's settings, one track listed, commit 366cca2 (views 380608c)
     - GDS and committed views; whole sign-off ``SIGNOFF FAIL``
     - +29.5 ps (sign-off)
     - 0
     - +9.6 ps (sign-off, FF)
     - 1 in the lane channel at 0.10 (a listed miss); 168 at 0.25
     - 0
     - 14,807 (sign-off)
     - ``r46-1g-newton.rst``
   * - r47
     - revision B ECO on run r42's database, commit 3de3528
     - ECO, GDS and committed views; whole sign-off ``SIGNOFF PASS``
     - +33.9 (sign-off)
     - 0
     - +11.2 (sign-off, FF)
     - incremental route
     - 0
     - 14,469 (sign-off); 126 cells added
     - ``r47-revb-newton.rst``
   * - r48
     - 1 GHz revision B ECO on run r46's database, commit c501ba2
     - ECO, GDS and committed views; whole sign-off ``SIGNOFF FAIL``
     - +23.8 ps (sign-off)
     - 0
     - +7.4 ps (sign-off, FF)
     - incremental route
     - 0
     - 14,823 (sign-off); 133 cells added
     - ``r48-1g-revb-newton.rst``
   * - r49
     - r42 rebuilt from committed files on a new machine, commit 913aa1a; sign-off at dfc45c7 with the extra bench
     - GDS equal to r42 (DEF, netlist and views); whole sign-off ``SIGNOFF PASS``
     - +56.8 (sign-off)
     - 0
     - +11.2 (sign-off, FF)
     - 0 in the channels at 0.10; 272 at 0.25
     - 0 (the final DEF is r42's)
     - 14,453 (sign-off)
     - ``r49-rebuild-extra-bench.rst``
   * - r50
     - revision B ECO rebuilt on run r49's database, commit 95e56f7
     - ECO netlist and views equal to r47; whole sign-off ``SIGNOFF PASS``
     - +33.9 (sign-off)
     - 0
     - +11.2 (sign-off, FF)
     - incremental route
     - 0
     - 14,469 (sign-off); 126 cells added
     - ``r50-revb-rebuild-extra-bench.rst``
   * - r51
     - 1 GHz revision A rebuilt from committed files, commit d5486b3
     - GDS equal to r46 (netlist and views); whole sign-off ``SIGNOFF OPEN`` (ir, faults pending)
     - +29.5 ps (sign-off)
     - 0
     - +9.6 ps (sign-off, FF)
     - 1 in the lane channel at 0.10 (a listed miss); 168 at 0.25
     - 0
     - 14,807 (sign-off)
     - ``r51-1g-rebuild-extra-bench.rst``
