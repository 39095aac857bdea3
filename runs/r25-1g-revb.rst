r25: doa_1g_revb, revision B as an ECO on run r24's routed database
===================================================================

``make GRADE=1g revb-eco`` on run r24's final database, with revision B's
patch and ECO script as released and the grade's own settings
(``flow/revb_rules.mk``): threshold swaps allowed in its timing repair, and a
buffer in front of the new loads of any net of revision A that takes eight or
more of them. Commit 6673205 holds the script as run.

A first ECO without the buffers ended with the angle unit's zero flag
``u_matrix_engine.u_angle_unit.zero[0]`` at -325.3 ps on the ECO's own
extraction. The path report (slow corner) showed why: the cone search reused
two inner nets of revision A after its proof, and the patch hung 17 new loads
on ``_044891_`` (an OA21x2, 166 ps of slew) and 16 on ``_044892_`` (an INVx1,
314 ps of slew, under the 320 ps limit, so ``repair_design`` left it). The
layout tool's setup repair then set that single end apart as out of reach
(its message RSZ-9934) and changed nothing in six rounds. At 850 MHz the same
nets carried the same loads, but the path had about 300 ps more to spend.

The ECO
-------

.. list-table::
   :header-rows: 1

   * - ECO's own timing, func mode (ps)
     - r24 (A)
     - netlist changed
     - after repair (B)
   * - slow corner, setup / hold
     - +17.0 / +29.9
     - -325.5 / -3.8
     - +13.6 / +29.9
   * - fast corner, setup / hold
     - +199.0 / +10.5
     - +177.6 / -3.2
     - +177.6 / +10.8

The cone search found the same six endpoints and 20 new flops as at 850 MHz
and reused 48 inner nets after a proof. The first repair round put the 17 and
16 new loads behind a BUFx4 each, ran ``repair_design`` and setup repair, and
swapped 11 cells of the late path to SLVT; the second swapped 6 more and ended
at +13.6 ps, the zero flag at +15.1 ps, and mended the last hold end. The
shift mode changed nothing. The disturbance, as the frozen check counts it::

   cells added 134, removed 17, moved 0, resized 12; nets routed again 414
   eco_layout_checks: pass, macros, pins, power grid and clock tree as before, disturbance within limits
   eco_layout_checks: pass, 20 new flops, each on an existing clock leaf net
   eco_layout_checks: pass, core_reset_port_branch keeps its 4 pins
   scan_chains: pass, 8 chains shift 4312 cycles
   equivalence job: Verdict: EQUIVALENT (exit 0)
   vt_share: pass, SLVT is 9.0% of cells, at most 28%

The twelve resized cells are the threshold swaps that stood at the end (a
swap changes the cell's master and neither adds nor moves it). The bench on
the patched RTL passed every run of revision B's design file at 1.0 ns, and
the k = 31 workload.

Views and port budgets
----------------------

``make GRADE=1g views-revb``: the LEF abstract is the released one byte for
byte. The port-budget comparison against the slack-only run of
``signoff/doa_1g_revb.toml`` (setup +21.0 ps, hold +10.6 ps)::

   func slow: most optimistic +1.8 ps (reg_req setup), most pessimistic -7.1 ps (snap_valid hold)
   func fast: most optimistic +1.3 ps (reg_ack hold), most pessimistic -1.7 ps (snap_valid setup)
   shift slow: most optimistic +1.8 ps (scan_out[7] hold), most pessimistic -0.9 ps (scan_out[3] setup)
   shift fast: most optimistic +1.3 ps (scan_out[7] hold), most pessimistic -0.7 ps (scan_out[7] setup)

Whole sign-off
--------------

``signoff run signoff/doa_1g_revb.toml -j 10 --record`` at commit 44112e6, the
command of ``make GRADE=1g signoff-b`` without make's own rerun of revision
A's whole sign-off, after ``make GRADE=1g revb-sim revb-checks views-revb
port-budgets-revb`` (about 55 minutes)::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      9 of 9 items passed, 2 s
   PASS  frozen       6 of 6 items passed, 567 s
   PASS  lvs          7 of 7 items passed, 786 s
   PASS  equiv        6 of 6 items passed, 2716 s
   PASS  gatesim      24 of 24 items passed, 2880 s
   PASS  drc          3 of 3 items passed, 3147 s
           note: the deck ran on 84 of the die's 416 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 3183 s
   PASS  rtl          7 of 7 items passed, 3221 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       4 of 4 items passed, 46 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS doa_1g_revb: 31 passed; not applicable: antenna, levels, record

Figures: setup +21.0 ps (SS), hold +10.6 ps (FF), clock skew 38.7 ps, static
IR drop 2.60%, power 82.4 mW, coverage 99.3% of lines and 98.3% of branches,
mutants 29 of 30 and 16 of 20 (the survivors 13, 90, 97, 99 and 100 of the
850 MHz grade), 8,442 cycles a detection at k = 0 and 8,441 at k = 8, root
finder 8,508, 83,382 cells after synthesis of the patched RTL at 1.0 ns. The
RTL comparison proves all but 1,221 of 46,964 points, which rest on 20,000
random cycles. The faults check planted the four entries that are not
release-only, ``cell_on_reset_branch`` among them, and each was caught.
