r06: clock root at the entry and a wider hold margin in the ECO
===============================================================

Two changes followed r05.

The tree builder had put the first buffer of ``clk_core`` at the middle of its
sinks, (118.1, 89.9) um, so the pin on the north edge drove a 68 um trunk down
to it. ``flow/cts_pre.tcl`` now places a BUFx16f beside the clock pin, at
(122.6, 154.7) um, marked dont_touch, and the tree is built from its output.
The first tree level then splits from the north middle into the two halves of
the die.

The second sign-off timing run of r05 still found one shift-mode hold miss at
the fast corner, by 0.4 ps::

   FAIL  slack        35 of 36 items passed
         fail hold/shift/FF: -0.000415 ns (at least 0), scan_in[3] to u_matrix_engine.g_lane[1].u_lane.u_multiplier2.high[16]$_DFF_P_/SI

The ECO's extraction is a single process corner, while the sign-off extracts
the fast corner with minimum RC, so the ECO's 5 ps of margin were not enough.
The ECO now mends every end under 10 ps of hold slack, the same margin as the
flow's own hold repair, and may take five rounds.

.. list-table::
   :header-rows: 1

   * - figure
     - r05
     - r06
   * - ``clk_core`` insertion delay, SS (ps)
     - 296.1 to 345.8
     - 311.1 to 353.1
   * - ``clk_core`` insertion delay, FF (ps)
     - 169.3 to 197.4
     - 184.2 to 211.9
   * - ``clk_core`` flop skew, SS and FF (ps)
     - 49.7 and 28.1
     - 42.0 and 27.7
   * - SRAM lead at FF (ps)
     - 51.4 to 82.6
     - 51.4 to 61.5
   * - SRAM lead at SS (ps)
     - 88.3 to 144.1
     - 88.8 to 104.3
   * - ECO cells, ``func`` and ``shift`` passes
     - 97 and 21
     - 305 and 25
   * - setup WNS on the ECO's extraction (ps)
     - +56.9
     - +64.5
   * - router violations after the ECO
     - 0
     - 0
   * - standard-cell area without taps and fill (um^2)
     - 13,968
     - 14,066

Clock figures are from ``scripts/clock_report.tcl`` on the final database and
SPEF. Global routing again left one track of overflow outside the macro
channels and none inside them, and the M7 check found 6,608 M7 wire segments,
none in the reserved tracks.

Sign-off timing
---------------

``signoff run`` with ``--only slack,electrical,clocks`` on this layout (a copy of
the configuration pointing at its DEF and GDS, and at the constraints of commit
545146d) passed slack (36 of 36 items), electrical (13 of 13) and clocks
(16 of 16). The clock check gave a mean latency of 329.6 ps at SS, clock skew
44.3 ps, port register skew 17.1 ps against a limit of 58.8 ps, and a largest
clock slew of 25.9 ps against 60 ps. Worst slack by mode and corner, from its
reports:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup (ps)
     - hold (ps)
   * - ``func``
     - SS
     - +37.2
     - +33.1
   * - ``func``
     - TT
     - +282.7
     - +19.4
   * - ``func``
     - FF
     - +347.2
     - +10.8
   * - ``shift``
     - SS
     - +742.2
     - +32.1
   * - ``shift``
     - TT
     - +890.5
     - +14.2
   * - ``shift``
     - FF
     - +972.7
     - +2.7

A separate ``--only routing`` run passed its 6 items (no router marker, no
open, short or wire outside the die, signal wires on M7 and below), with
722,000 um of signal wire.

Not run: the rest of the sign-off (placement, antenna, grid, power, IR drop,
DRC and LVS among others).
