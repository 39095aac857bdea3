r24: doa_1g, the 1 GHz grade's revision A, to sign-off
=====================================================

``make GRADE=1g gds`` at commit 2253133, with the fix that run r23 asked for:
the lane channel's density cap reaches 14 um past both ends of the bank
columns. Everything else as in r23: the released RTL, ``clk_core`` at 1,000 ps,
SLVT open to repair, the released pin places, the reset branch to the port
gates, and the SRAM clock buffers beside their taps. GDS in about 25 minutes
with four layout threads.

Layout
------

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - synthesis
     - 82,156 cells, 15,055 registers; SLVT 1.5%
   * - placement
     - SLVT 6.5% of the placed netlist
   * - clock tree
     - 35 endpoints missed setup before the tree's repair, none after;
       ``clk_core`` skew 29.1 ps (slow) and 27.2 ps (fast), limit 50 ps
   * - global route
     - no overflow in any of the nine macro channels; one track short on one
       gcell edge elsewhere after the router's last pass; tightest area 119% at
       (60.4, 75.2) um, west of the lane channel, with 2.5% of the die above
       100%; setup WNS +17.9 ps after repair
   * - detailed route
     - no violation
   * - timing ECO
     - setup WNS +44.2 ps on its own extraction; 447 hold buffers in two
       rounds (435 endpoints under the 10 ps margin at the start)
   * - final
     - ``clk_core`` skew 39.2 ps (slow) and 19.8 ps (fast), insertion at most
       328.2 ps at SS; no M7 wire in the reservation (7,598 segments); SLVT
       9.0% of the final netlist

The LEF abstract of this layout (``make GRADE=1g views``) is the released
abstract ``handoff/a/doa.lef`` byte for byte: the outline, pins, power pins and
M7 reservation of the 850 MHz grade. The reset branch kept its four pins.

Own checks (``make GRADE=1g signoff-a``, before the whole run): floorplan check
pass, SLVT 1.5%, 6.5% and 9.0% (synthesis, placement, final) against 28%,
reset X check pass on RTL and netlist, scan shift through all eight chains
pass (4,308 cycles), and the port-budget comparison pass in both modes and
corners against the slack-only sign-off run that the build keeps
(``build/1g/signoff/doa_1g-ports``: setup +23.3 ps, hold +10.6 ps)::

   func slow: most optimistic +1.8 ps (reg_req setup), most pessimistic -7.2 ps (snap_valid hold)
   func fast: most optimistic +1.3 ps (reg_ack hold), most pessimistic -1.7 ps (snap_valid setup)
   shift slow: most optimistic +1.8 ps (scan_out[7] hold), most pessimistic -0.9 ps (scan_out[3] setup)
   shift fast: most optimistic +1.3 ps (scan_out[7] hold), most pessimistic -0.6 ps (scan_out[7] setup)

The same comparison on r22's models failed as it should with a model whose
``res_valid`` arcs were made 30 ps late by ``tests/faults/model_arc_late.py``
(28.5 ps more optimistic than the sign-off at the slow corner, 28.4 ps at the
fast one), run by hand; the whole run plants that fault itself.

Picture: ``r24-layout.png`` (macros, pins and clock nets).

Whole sign-off
--------------

``make GRADE=1g signoff-a`` at commit 6673205 ran ``signoff run
signoff/doa_1g.toml -j 10 --record`` (about 50 minutes)::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      9 of 9 items passed, 3 s
   PASS  bench        14 of 14 items passed, 177 s
   PASS  coverage     3 of 3 items passed, 198 s
   PASS  equiv        6 of 6 items passed, 377 s
   PASS  slack        36 of 36 items passed, 693 s
   PASS  lvs          7 of 7 items passed, 715 s
   PASS  rtl          7 of 7 items passed, 2426 s
   PASS  gatesim      20 of 20 items passed, 2707 s
   PASS  drc          3 of 3 items passed, 2823 s
           note: the deck ran on 84 of the die's 416 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 2906 s
   PASS  ir           2 of 2 items passed, 2956 s
   ERROR faults       5 of 7 items passed, 38 s
           error model_output_late: the command fails without the fault
           error snapshot_pin_on_east_edge: the fault's build failed, which is no catch
   SIGNOFF FAIL doa_1g (not signed off): 29 passed; failed: faults; not applicable: frozen, antenna, levels, record

Every other check passed: setup +23.3 ps (SS), hold +10.6 ps (FF), clock skew
38.7 ps, static IR drop 2.60% against 3%, power 82.3 mW (69.7 mW at 850 MHz),
no DRC marker outside the stock classes (59,894 stock markers in 14 rules),
coverage 99.3% of lines and 98.3% of branches, mutants 29 of 30 and 16 of 20,
bench cycles 8,442 a detection (root finder 8,508), 81,916 logic cells.

The two faults failed to plant, not to be caught:

- ``model_output_late``: the comparison failed on the clean copy. The
  faults check leaves the sign-off's own run folders out of its project copy,
  and the comparison read the slack-only run ``build/1g/signoff/doa_1g-ports``
  (the same cause as in release 1.1, where it read the whole run's folder).
  Fix (commit 7d1ac63): the build keeps a hard-linked copy as plain files,
  ``build/1g/ports/doa_1g``, and the comparison and the entry read that.
- ``snapshot_pin_on_east_edge``: ``tests/faults/pin_off_side.py`` looked for
  ``+ PLACED`` pins, and this grade's pins are ``+ FIXED`` since they are
  placed from the released abstract. Fix: it reads both.

``signoff run signoff/doa_1g.toml --only faults -j 4 --out
build/signoff/doa_1g-faults`` at commit 7d1ac63 then gave ``PASS faults 7 of
7 items passed, 636 s`` (``SIGNOFF PARTIAL``). ``runs/signoff.csv`` holds the
16 figures that this run recorded.

The whole run was then repeated at commit 175b349 on the same build
(``signoff run signoff/doa_1g.toml -j 10 --record``, about 65 minutes)::

   PASS  faults       7 of 7 items passed, 642 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS doa_1g: 30 passed; not applicable: frozen, antenna, levels, record

with the same figures to the last digit (setup +23.3 ps, hold +10.6 ps, IR
2.60%, power 82.3 mW), so ``runs/signoff.csv`` is unchanged. Revision A of the
1 GHz grade is signed off by this run.
