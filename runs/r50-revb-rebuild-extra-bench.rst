r50: revision B's ECO rebuilt on r49, whole sign-off with the extra bench
=========================================================================

At commit 95e56f7, after run r49: ``make revb-sim revb-checks views-revb
port-budgets-revb``, which ran revision B's ECO on r49's routed database, then
``make check-handoff-sdc-revb HANDOFF_SDC_SIGNOFF=build/ports/doa_revb`` and
the whole sign-off ``signoff run signoff/doa_revb.toml -j 10 --record``. The
patch, ECO scripts and settings are run r47's; the configuration now lists
the extra bench ``tests/benches/doa_engine_reset_tb.sv``.

ECO
---

The ECO netlist is run r47's byte for byte (SHA-256 ``2fbd1988...``, the
committed ``handoff/b/SHA256SUMS``), and the hand-off views built from it equal
the committed ones of commit 3de3528 (the sign-off's rebuilt check, 13 of 13).
The ECO's own checks gave r47's figures::

   cells added 126, removed 19, moved 4, resized 8; nets routed again 825
   eco_layout_checks: pass, macros, pins, power grid and clock tree as before, disturbance within limits
   eco_layout_checks: pass, 20 new flops, each on an existing clock leaf net
   scan_chains: pass, 8 chains shift 4344 cycles

.. image:: r50-revb-layout.png

``make revb-sim`` passed all thirteen runs (cycles per detection 8,437 at
k = 0 and 31, 8,441 at k = 8), both port-budget comparisons passed, and
``check_handoff_sdc: pass, 6 hand-off SDCs ... read alone and equal to the
sign-off's way``.

Sign-off
--------

The whole sign-off took 2,072 s for its checks and 414 s for the planted
faults, and ended::

   PASS  rebuilt      13 of 13 items passed, 1 s
   PASS  bench        16 of 16 items passed, 198 s
   PASS  frozen       6 of 6 items passed, 360 s
   PASS  coverage     3 of 3 items passed, 386 s
   PASS  slack        36 of 36 items passed, 402 s
   PASS  rtl          7 of 7 items passed, 1730 s
   PASS  drc          3 of 3 items passed, 1941 s
   PASS  ir           2 of 2 items passed, 1955 s
   PASS  equiv        6 of 6 items passed, 2036 s
   PASS  gatesim      24 of 24 items passed, 2037 s
   PASS  mutants      2 of 2 items passed, 2072 s
   PASS  faults       4 of 4 items passed, 414 s
   SIGNOFF PASS doa_revb: 31 passed; not applicable: antenna, levels, record

Figures: setup +33.9 ps, hold +11.2 ps, IR drop 2.19%, coverage 99.33% of
lines and 98.23% of branches with the extra bench, mutants 27 of 30 and 16 of
20 in control logic with r47's survivors (4, 14, 15, 90, 98, 100 and 101),
84,712 cells in the sign-off's count of the patched synthesis, cell area
14,469 um2, power 71.6 mW. The figures written to ``runs/signoff.csv`` left
the file as r47 had written it. Revision B's configuration plants no fault of
the extra bench; revision A's does (run r49).
