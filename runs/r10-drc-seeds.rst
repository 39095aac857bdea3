r10 DRC seeds: the grid's M8 pairs and via stacks
=================================================

The drc check of the whole sign-off r10 ran the flow's KLayout deck on 84 of
the die's 416 windows. To see more of the same layout, the check ran again on
r10's GDS and DEF with four other draws, one after another on four cores::

   signoff run signoff/doa.toml --only drc --seed N -j 4 --out build/signoff/drc-seedN

Every draw passed with no marker outside the classes that stock blocks break::

   PASS  drc          3 of 3 items passed, 1952 s
         note: the deck ran on 84 of the die's 416 windows; --seed draws others
         note: 60858 markers lie in 15 rules that stock blocks break too, and are not judged

The report gives only the count of windows, so we located each window by the
centre of its via shapes on a grid of 26 by 16 windows over the die. The draws
overlap, and the five of them together cover 246 distinct windows, 59%
of the die. The counts below are those of each run's
``drc/violations.txt``.

.. list-table::
   :header-rows: 1

   * - draw
     - r10 (no seed)
     - seed 1
     - seed 2
     - seed 3
     - seed 4
   * - windows
     - 84
     - 84
     - 84
     - 84
     - 84
   * - windows not drawn before
     - 84
     - 65
     - 37
     - 30
     - 30
   * - distinct windows so far
     - 84
     - 149
     - 186
     - 216
     - 246
   * - deck time (s)
     - 6522
     - 1952
     - 1863
     - 1858
     - 1846
   * - markers, all stock
     - 60,750
     - 60,858
     - 59,692
     - 61,470
     - 61,631
   * - ``GATE.S.1``
     - 0
     - 0
     - 22
     - 0
     - 22
   * - ``LIG.LISD.S.7``
     - 206
     - 200
     - 66
     - 142
     - 206
   * - ``LIG.S.4-5``
     - 3,517
     - 3,833
     - 3,751
     - 3,982
     - 4,048
   * - ``M1.S.2``
     - 3,623
     - 3,900
     - 3,806
     - 4,052
     - 4,094
   * - ``M4.S.3``
     - 40
     - 35
     - 37
     - 23
     - 34
   * - ``M4.S.4``
     - 16
     - 19
     - 13
     - 15
     - 12
   * - ``M4.S.5``
     - 2,174
     - 2,014
     - 1,790
     - 2,084
     - 1,894
   * - ``M5.S.5``
     - 534
     - 554
     - 442
     - 524
     - 520
   * - ``M8.S.6``
     - 29
     - 29
     - 29
     - 29
     - 29
   * - ``M8.S.8``
     - 29
     - 29
     - 29
     - 29
     - 29
   * - ``V0.S.1``
     - 311
     - 368
     - 280
     - 363
     - 362
   * - ``V2.M3.AUX.2``
     - 5,024
     - 4,827
     - 4,862
     - 5,091
     - 5,134
   * - ``V4.M5.AUX.2``
     - 10,048
     - 9,654
     - 9,724
     - 10,182
     - 10,268
   * - ``V5.M6.AUX.2``
     - 10,905
     - 10,608
     - 9,579
     - 10,390
     - 10,203
   * - ``V6.M7.AUX.2``
     - 12,147
     - 12,394
     - 12,631
     - 12,282
     - 12,388
   * - ``V7.M8.AUX.2``
     - 12,147
     - 12,394
     - 12,631
     - 12,282
     - 12,388

The deck time of r10 is that of a whole sign-off, with other checks beside it.
Seeds 2 and 4 drew the one window with ``GATE.S.1`` markers, 22 of them at
(220.7 to 221.8, 74.2 to 74.5) um, between ``OA332x1`` cells and fill at the
west edge of the root memories. Gate pitch belongs to the kit's cells, and the
flow's gcd design, built here with the stock flow, had 22 such markers as well.

M8.S.6 and M8.S.8
-----------------

Every draw has the same 29 markers of each rule, and every one spans nearly
the whole die::

   M8.S.6 3.344 1.737 250.544 1.833
   M8.S.8 3.344 1.737 250.544 1.833

In the GDS this is the 96 nm gap between the two M8 straps of one pair, the
first from (2.704, 1.449) to (250.544, 1.737) um and the second from (3.344,
1.833) to (251.184, 2.121) um, over their common length. The core has 29 such
pairs (156 um at a pitch of 5.4 um), and a marker lists its whole pair wherever
a window touches it, so each draw reports all 29. M8 has spacing rules that grow
with the length of the edges. ``M8.S.8`` asks for 1,000 nm beside any edge of
1,000 nm or more, and the straps are 247 um long. ``M8.S.6`` asks for 120 nm
beside an edge of 120 to 500 nm, which the 288 nm strap ends are. Our M8 pairs
repeat the stock M6 pair (0.288 um wide, 0.096 um apart), which is legal on M6
because M4 to M7 have no such table. The kit's grid scripts stop at M6, and the
flow's gcd design, built here on the stock grid, has no M8 marker at all. These
markers therefore come from the block's own grid, from the M8 strap spacing
in ``flow/pdn.tcl``.

V6.M7.AUX.2 and V7.M8.AUX.2
---------------------------

These rules ask that a V6 (or V7) cut be exactly as wide as the M7 (or M8)
above it, across that metal's direction, which only a single cut on a wire of
minimum width can meet. Each of our M6 to M8 stacks is an M7 stub of 0.16 x
0.288 um with two by four cuts of 32 nm at a pitch of 78 nm below and above it,
for example the stack at (2.704, 93.249) um::

   V6.M7.AUX.2 2.729 93.26 2.761 93.292
   V6.M7.AUX.2 2.729 93.338 2.761 93.37
   ...
   V7.M8.AUX.2 2.729 93.26 2.761 93.292

A 32 nm cut in a 160 nm stub fails the first rule, and in a 288 nm M8 strap
the second, so every stack cut is a marker. In every one of r10's 84 windows
the count of V7 cuts equals the count of markers of either rule, and the 6,120
V6 cuts of signal vias in them give none. The stock grid makes the same class
with its V5 arrays in the 0.288 um M6 straps (``V5.M6.AUX.2``, about 10,000 a
draw), and the gcd design shows ``V2.M3.AUX.2``, ``V4.M5.AUX.2`` and
``V5.M6.AUX.2`` on its own small grid. Any via array under a strap wider than one cut breaks these
rules, so the count can only follow the number of cuts.

The number of stacks explains the rise. Floorplans built with the grid before
commit 7be6b45 and with r10's grid give:

.. list-table::
   :header-rows: 1

   * - grid
     - M7 stack columns
     - M8 straps of a net
     - M6 to M8 stacks
     - V6 and V7 cuts, each
   * - r07 to r09
     - a VDD and a VSS column every fourth group
     - every 10.8 um
     - 990
     - 7,920
   * - r10
     - a VDD and a VSS column in every group
     - every 5.4 um
     - 7,540
     - 60,320

Four times the columns and twice the M8 straps give 7.6 times the stacks, less
than eight times only because of the ends of the columns at the macros and die
edges. The rise is therefore 7.6-fold and not fourfold as the r10 record says.
The r09 breakdown by rule was not kept. With the older grid, 7,920 cuts over
84 of 416 windows come to about 1,600 markers of each rule, so the two rules
alone account for about 21,000 more markers in r10. The total of stock markers
rose by 19,250 (41,500 in r09, 60,750 in r10), on a layout that was rebuilt in
between.

A grid that keeps M8 pairs apart
--------------------------------

The smallest change at the cause is the spacing of the M8 pair. The stacks in
``flow/pdn_stacks.tcl`` join an M6 strap to the M8 strap of the same net only
where the two overlap, so the M6 pair has to move with it::

   add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 1.0 -pitch 5.4 -offset 0.513
   add_pdn_stripe -grid core -layer M8 -width 0.288 -spacing 1.0 -pitch 5.4 -offset 0.513

The second strap of each pair (VDD) then moves up by 0.904 um on both layers,
and VSS stays where it is. ``make floorplan`` ran on one thread with this
change and with the grid of r07 (``flow/pdn.tcl`` before commit 7be6b45), about
70 s each. KLayout's DEF reader then streamed M5 to M9 of each floorplan DEF,
r10's included, to GDS with the kit's layer numbers (cells, pins and signal
nets left out), and the flow's deck ran on each over the whole die in under a
minute:

.. list-table::
   :header-rows: 1

   * - figure
     - r07 grid
     - r10 grid
     - M6 and M8 pairs 1.0 um apart
   * - M6 to M8 stacks
     - 990
     - 7,540
     - 7,540
   * - ``M8.S.6``, ``M8.S.8``
     - 15, 15
     - 29, 29
     - 0, 0
   * - ``V6.M7.AUX.2``, ``V7.M8.AUX.2``
     - 7,920, 7,920
     - 60,320, 60,320
     - 60,320, 60,320
   * - ``V5.M6.AUX.2``
     - 5,452
     - 10,036
     - 9,734
   * - M5 to M6 vias, VDD and VSS
     - 1,363, 1,363
     - 1,734, 1,756
     - 1,678, 1,756

The supply check of the floorplan passed. The grid builder gave r10's eight
warnings at the macro edges, and none of its four about M4 to M5 vias that
could not be placed. VSS keeps every M5 to M6 via.
The 56 VDD vias that are lost lie at the ends of the macros' own M5 straps
(y = 45.2, 77.5 and 126.2 um), which the moved VDD strap no longer meets.

This change is not committed. It moves a supply strap of every pair on M6 and
M8, so the whole layout has to be rebuilt and the static IR drop checked again,
at the macro edges above all. The via stacks cannot lose their AUX.2 markers
while M8 is a strap, and they stay as they are, because the IR figures of
r10 rest on them.

Not done
--------

No layout was built with the changed grid, so its IR drop, routing and timing
are unknown. The seeds covered 246 of the 416 windows, and the rest of the
die was not checked. LVS was not run in these draws.
