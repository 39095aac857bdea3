r13: trial of the M8 strap spacing, layout and sign-off subsets
===============================================================

The seeds of the DRC check on run r10's layout (``r10-drc-seeds.rst``) traced
the markers M8.S.6 and M8.S.8 (29 each) to the block's own grid: each M8 VDD
and VSS pair stood 0.096 um apart over its whole length, where the deck asks
1.0 um beside long wide edges. This run tries the fix at that cause, a spacing
of 1.0 um for the M8 pairs and for the M6 pairs under them (the via stacks
join only overlapping straps), on the RTL and settings of run r11, in an empty
build folder of its own. The change is commit 5426ce3 on branch ``grid``; it
is not on main, because a grid change needs the whole layout and both
sign-offs again, which this run does not give.

``make finish`` took the layout to GDS. Global route left no channel
overflow (one congested gcell elsewhere), the clock report passed at both
corners (``clk_core`` skew 57.9 ps at SS against 58.8), the timing ECO ended
at setup WNS +60.8 ps by its own timing, and no M7 wire lies in the
reservation (8,741 segments). Then ``signoff run signoff/doa.toml --only
grid,routing,power,ir,drc -j 3``::

   PASS  grid         7 of 7 items passed, 169 s
   PASS  routing      6 of 6 items passed, 1647 s
   PASS  power        4 of 4 items passed, 1764 s
   PASS  ir           2 of 2 items passed, 2030 s
   PASS  drc          3 of 3 items passed, 3249 s
           note: 63331 markers lie in 13 rules that stock blocks break too, and are not judged

.. list-table::
   :header-rows: 1

   * - figure
     - r11
     - r13 (trial)
   * - M8.S.6 and M8.S.8 markers (84 windows)
     - 29 and 29
     - 0 and 0
   * - stock markers, rules
     - 63,837 in 16
     - 63,331 in 13
   * - IR drop VDD / VSS at the bump sites
     - 2.26% / 1.98%
     - 2.27% / 1.98%
   * - power (mW)
     - 69.9
     - 69.7

The spacing clears both rules without a cost in IR drop. The via-stack classes
(V6.M7.AUX.2 and V7.M8.AUX.2, 12,131 each here) stay, since they belong to the
stock class of every ASAP7 via array. Not run on this layout: the function,
timing, equivalence, LVS and the other checks of the whole sign-off, and the
revision B ECO. The change went into the rebuild of both revisions as commit
bedee60 (runs r14 and r15).
