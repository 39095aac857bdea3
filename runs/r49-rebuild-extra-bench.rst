r49: revision A rebuilt, whole sign-off with the extra bench
============================================================

``make gds`` at commit 913aa1a on an empty build folder on a new machine, four
layout threads, then ``make signoff-a`` at commit dfc45c7, which adds the
extra bench ``tests/benches/doa_engine_reset_tb.sv`` to the sign-off
configurations and plants its fault ``engine_busy_without_reset``. The RTL,
flow and settings are run r42's.

Flow
----

Synthesis to GDS took about 6 minutes (synthesis netlist 03:50, placed
database 03:52, GDS 03:55 by the files' times). The layout is run r42's byte
for byte: the final DEF and routed netlist have r42's SHA-256 sums
(``a5db0830...`` and ``e0643c00...``), the picture below is r42's, and the
hand-off views built from it equal the committed ones of commit c30bf4c (the
sign-off's rebuilt check, 13 of 13). The ECO's last round and the global route
at both layer adjustments gave r42's figures::

   eco round 3: setup WNS 85.9 ps, 0 ends under 10 ps of hold slack, 0 inputs without a buffer
   adjustment full route    M2    M3    M4    M5    M6    M7  after repairs  gcells  channels  in channels
         0.10          0     0     0     0     0     0     0              1       1    0 of 9             0
         0.25        492    32    84   155    56    27   138            408     361    3 of 9           272

.. image:: r49-layout.png

Own checks as in r42: SLVT 0.9%, 0.2% and 0.1% of cells (synthesis,
placement, final), reset X check pass on RTL and netlist (2,577 core cycles),
``scan_chains: pass, 8 chains shift 4334 cycles``, port budgets pass in both
modes against the slack-only run (setup +56.8 ps, hold +11.2 ps), and
``check_handoff_sdc: pass, 6 hand-off SDCs ... read alone and equal to the
sign-off's way``.

Sign-off
--------

The whole sign-off (``signoff run signoff/doa.toml -j 10 --record``) took
2,110 s for its checks and 462 s for the planted faults, and ended::

   PASS  rebuilt      13 of 13 items passed, 2 s
   PASS  bench        14 of 14 items passed, 144 s
   PASS  coverage     3 of 3 items passed, 196 s
   PASS  slack        36 of 36 items passed, 386 s
   PASS  ir           2 of 2 items passed, 1535 s
   PASS  rtl          7 of 7 items passed, 1647 s
           note: not a full proof: 1246 of 47189 compare points rest on 20000 random cycles (...)
   PASS  drc          3 of 3 items passed, 1846 s
   PASS  mutants      2 of 2 items passed, 2019 s
   PASS  gatesim      20 of 20 items passed, 2110 s
   PASS  faults       9 of 9 items passed, 462 s
   SIGNOFF PASS doa: 30 passed; not applicable: frozen, antenna, levels, record

The new entry of the faults check::

   engine_busy_without_reset pass the command exited with 2 and printed 'register 008 reads 00000100 after a core reset in the middle of a detection'

Figures: setup +56.8 ps, hold +11.2 ps, IR drop 2.19% (15.3 mV at
``u_root1``), coverage 99.33% of lines (1,928 of 1,941) and 98.22% of
branches (829 of 844) with the extra bench, 99.3% and 98.2% by the design's
own bench alone, mutants 27 of 30 and 16 of 20 in control logic with the
survivors of r42 (4, 14, 15, 90, 98, 100 and 101), 81,665 cells in the
sign-off's count of the synthesis netlist, cell area 14,453 um2, power 71.5 mW.
The run wrote its figures to ``runs/signoff.csv``, which stayed byte for byte
as r42 had written it.

The sign-off's bench and gate-level checks run the design's own bench only.
The extra bench was run on this build's synthesis and final netlists outside
the sign-off, with the sign-off's gate-level build command and this bench as
the top, from three random starts and from all ones: 8 of 8 passed
(verification notes, section "Core reset during a detection").
