r51: 1 GHz revision A rebuilt, whole sign-off with the extra bench
==================================================================

``make GRADE=1g signoff-a`` at commit d5486b3 on an empty ``build/1g``, four
layout threads. It built the layout and stopped, as for r46, at the floorplan
check's listed miss::

   FAIL  utilisation at the floorplan 53.2% (synthesised cells and macros 20775 um2, core 250.18 x 156.06 um, target 52%)

The rest of its steps then ran as ``make GRADE=1g views check-vt check-vt-final
check-reset check-scan port-budgets grt-platform``, ``make GRADE=1g
check-handoff-sdc HANDOFF_SDC_SIGNOFF=build/1g/ports/doa_1g`` and ``signoff run
signoff/doa_1g.toml -j 10 --record``. The RTL, flow and settings are run
r46's; the configuration now lists the extra bench and plants its fault.

Flow
----

The layout is run r46's byte for byte: the routed netlist has r46's SHA-256
sum (``e80b7824...``, the committed ``handoff/a_1g/SHA256SUMS``), the picture
below is r46's, and the hand-off views equal the committed ones of commit
380608c (rebuilt check, 13 of 13). Global route at both layer adjustments gave
r46's figures, with the one track over in the lane channel at 0.10 that stays
a listed miss::

   adjustment full route    M2    M3    M4    M5    M6    M7  after repairs  gcells  channels  in channels
         0.10          0     0     0     0     0     0     0              1       1    1 of 9             1
         0.25        206     6    65    20    35     7    73            170     153    2 of 9           168

.. image:: r51-1g-layout.png

Own checks: SLVT 1.3%, 5.1% and 7.2% of cells (synthesis, placement, final),
``scan_chains: pass, 8 chains shift 4334 cycles``, port budgets pass in both
modes, ``check_handoff_sdc: pass``.

Sign-off
--------

The whole sign-off ended::

   PASS  rebuilt      13 of 13 items passed, 1 s
   PASS  bench        14 of 14 items passed, 122 s
   PASS  coverage     3 of 3 items passed, 167 s
   PASS  slack        36 of 36 items passed, 341 s
   PASS  rtl          7 of 7 items passed, 1165 s
   PASS  drc          3 of 3 items passed, 1495 s
   OPEN  ir           1 of 2 items passed, 1565 s
   PASS  mutants      2 of 2 items passed, 1631 s
   PASS  gatesim      20 of 20 items passed, 1714 s
   OPEN  faults       8 of 9 items passed, 376 s
           error snapshot_pin_on_east_edge: the command fails without the fault: make: *** [Makefile:122: check-floorplan] Error 1
   SIGNOFF OPEN doa_1g (not signed off): 28 passed; open: ir, faults; not applicable: frozen, antenna, levels, record

The two open checks are the pending rows ``doa_1g:ir:drop/VDD`` (3.89% at
``clkbuf_leaf_3_clk_core_root13680``, 27.3 mV, against 3%) and
``doa_1g:faults:snapshot_pin_on_east_edge``, the same misses as r46, whose
run ended ``SIGNOFF FAIL`` before those rows were listed. The new fault
entry passed::

   engine_busy_without_reset pass the command exited with 2 and printed 'register 008 reads 00000100 after a core reset in the middle of a detection'

Figures: setup +29.5 ps, hold +9.6 ps, VSS drop 2.43%, coverage 99.33% of
lines and 98.22% of branches with the extra bench, mutants 27 of 30 and 16 of
20 in control logic, 84,724 cells in the sign-off's count of the synthesis
netlist, cell area 14,807 um2, power 85.2 mW. The figures written to
``runs/signoff.csv`` left the file as r46 had written it. Revision B of the
1 GHz grade (``doa_1g_revb``) was not signed off again; its function checks
with the extra bench passed (verification notes, section "Core reset during a
detection").
