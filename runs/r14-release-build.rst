r14: rebuild of revision A with the spaced M8 straps, whole sign-off
====================================================================

Run r13 showed that spacing the M6 and M8 strap pairs 1.0 um apart clears the
deck's M8.S.6 and M8.S.8 markers without a cost in IR drop, but only on a
trial layout. This run takes the change (commit bedee60) through the whole
flow: ``make signoff`` from an empty build folder rebuilt revision A from
synthesis to GDS and views, ran the own checks and the whole sign-off with ten
jobs and ``--record``, and then went on to revision B (run r15). The RTL is
the one of run r11.

Flow
----

Synthesis gave the same netlist as in r11 (80,124 cells as the sign-off counts
them). The floorplan checks passed unchanged (52.0% at 1.603:1, 1,320 of 3,943
M7 tracks reserved). Global route left no overflow in any of the nine macro
channels (one congested gcell elsewhere), and the router ended with 0
violations. The timing ECO added hold buffers in four rounds in ``func``
(345, 53, 3 and then 0 ends under 10 ps of hold slack) and none in
``shift``, at a setup WNS of +60.8 ps by its own timing. The layout is the
same as r13's, as the same inputs give::

   clk_core: 15005 flops, insertion delay 270.0 to 327.8 ps, mean 292.1 ps, skew 57.9 ps   (slow)
   clk_core: 15005 flops, insertion delay 157.6 to 193.1 ps, mean 173.6 ps, skew 35.4 ps   (fast)
   u_coef0.u_macro             122.3        165.6     43.3                                 (least SRAM lead, fast)
   132 M7 blockages, 8741 M7 wire segments, 0 inside the reservation
   1 congested gcells in the report, 0 of 9 macro channels overflow

The clock report's skew limit is 58.8 ps, so the tree keeps 0.9 ps, against
4.6 ps in r11. The sign-off's own skew figure (``clock_skew_ns``) is 54.2 ps.

.. image:: r14-layout.png

Sign-off
--------

The whole sign-off took 52 minutes (``make signoff`` reached this point 69 minutes
after it started on the empty folder). Its last lines::

   PASS  drc          3 of 3 items passed, 3028 s
           note: the deck ran on 84 of the die's 416 windows; --seed draws others
           note: 63331 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 3084 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS doa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - r11
     - r14
   * - setup WNS, func, SS (ps)
     - +46.4
     - +30.2
   * - hold WNS, FF (ps)
     - +10.1
     - +10.2
   * - IR drop VDD / VSS at the bump sites
     - 2.26% / 1.98%
     - 2.27% / 1.98% (15.9 mV at ``u_root0``)
   * - power (mW), of which macros
     - 69.9, 39.1
     - 69.7, 39.1
   * - wire length (um)
     - 751,854
     - 741,732
   * - clock skew (sign-off, ps)
     - 51.9
     - 54.2
   * - DRC stock markers (84 of 416 windows)
     - 63,837 in 16 rules
     - 63,331 in 13 rules
   * - M8.S.6 and M8.S.8 markers
     - 29 and 29
     - 0 and 0
   * - coverage, lines / branches
     - 99.3% / 98.3%
     - 99.3% / 98.3%
   * - mutants, all / control
     - 29 of 30 / 16 of 20
     - 29 of 30 / 16 of 20
   * - gate-level runs
     - 20 of 20
     - 20 of 20

The stock markers by rule are V5.M6.AUX.2 12,315, V6.M7.AUX.2 and V7.M8.AUX.2
12,131 each, V4.M5.AUX.2 10,162, V2.M3.AUX.2 5,081, M1.S.2 4,005, LIG.S.4-5
3,954, M4.S.5 2,426, M5.S.5 677, V0.S.1 313, LIG.LISD.S.7 90, M4.S.3 33 and
M4.S.4 13.

The setup WNS fell by 16 ps, on a path inside the root finder's squaring unit
(``u_root_finder.u_squares.low_y[1]`` to ``square_y[23]``). The M6 straps now
stand in other columns, so placement and routing differ from r11 in detail;
the path was not taken apart further, and the margin stays positive at every
corner.

Three further draws of the DRC deck ran on this layout, ``signoff run
signoff/doa.toml --only drc --seed N -j 3 --out build/signoff/drc-seedN``
with seeds 5, 6 and 7 (42, 41 and 36 minutes). All passed::

   PASS  drc          3 of 3 items passed, 2497 s
           note: 64006 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  drc          3 of 3 items passed, 2466 s
           note: 66415 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  drc          3 of 3 items passed, 2165 s
           note: 62443 markers lie in 13 rules that stock blocks break too, and are not judged

None found an M8.S.6 or M8.S.8 marker. Seeds 5 and 6 have a fourteenth stock
rule, GATE.ACTIVE.S.4, the same single marker in both, among the standard
cells of the lane channel at (105.50, 52.27) um; all other rules are the main
draw's thirteen. Located as for r10 (by the centre of each window's V1 shapes on
a grid of 26 by 16 windows), the four draws cover 207 distinct windows of the
416, half of the die.

Release run
-----------

After both whole runs, ``signoff run signoff/doa.toml --release -j 10 --out
build/signoff/release-doa`` applied the release bars to this build, at commit
a4991c3 (which differs from bedee60 only in documents, the views' extraction
and ``runs/signoff.csv``; the 42 input files that the report lists have the
same sums as in the whole run). It took 48 minutes, and every check that
applies passed, the record check against ``runs/signoff.csv`` among them::

   PASS  rtl          7 of 7 items passed, 2873 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS doa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal the whole run's (setup +30.2 ps, hold +10.2 ps, 69.65 mW).
The pending row ``dk_convergence`` is the project's own and names no check of
the sign-off, so it does not bar the release; the accuracy it describes stays
open in the README.

