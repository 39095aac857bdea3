r15: revision B as an ECO on run r14's routed database, whole sign-off
======================================================================

``make signoff`` went on from run r14 to revision B at the same commit
(bedee60): ``make revb-eco`` applied ``eco/revb.patch`` to r14's final
database with ``flow/eco_revb.tcl`` unchanged since run r12, then
``make revb-sim``, ``make revb-checks``, ``make views-revb`` and the whole
sign-off of ``signoff/doa_revb.toml`` with ten jobs and ``--record``.

.. image:: r15-revb-layout.png

The picture is ``make revb-picture``: revision A on the left, B on the right.

The ECO
-------

The cone search found the same six endpoints and 20 new flops as on r11's
database, reused 50 inner nets after a proof and removed 20 dead cells. It
placed 118 new cells, the farthest 8.9 um from its aim, and hung the 20 flops
on five existing leaves, as in r12.

.. list-table::
   :header-rows: 1

   * - ECO's own timing, func mode (ps)
     - r14 (A)
     - netlist changed
     - after repair (B)
   * - slow corner, setup / hold
     - +20.2 / +31.9
     - +6.5 / -8.0
     - +6.5 / +31.6
   * - fast corner, setup / hold
     - +332.5 / +10.3
     - +321.2 / -7.1
     - +321.2 / +10.3

Two hold rounds mended the five ends under 10 ps of hold slack; setup was not
repaired, since it met. The own checks::

   revb func mode: 126 cells added, 20 removed, 0 moved, 0 resized, 222 nets routed again
   revb shift mode: 0 cells added, 0 removed, 0 moved, 0 resized, 0 nets routed again
   cells added 126, removed 20, moved 0, resized 0; nets routed again 267
   eco_layout_checks: pass, macros, pins, power grid and clock tree as before, disturbance within limits
   eco_layout_checks: pass, 20 new flops, each on an existing clock leaf net
   scan_chains: pass, 8 chains shift 4322 cycles
   [eqcheck] Verdict: EQUIVALENT (exit 0)
   132 M7 blockages, 8841 M7 wire segments, 0 inside the reservation

The ECO's rounds route 234, 12 and 4 nets again, a net counting once in each
round that touches it, and its summary counts 222 distinct nets. The layout
check counts 267 nets with changed wiring, since the router also moves wires
of neighbouring nets. The M7 line comes from
``scripts/route_checks.py m7`` run by hand on B's DEF, which ``make
revb-checks`` does not include.

Sign-off
--------

The whole sign-off took 52 minutes. Its last lines::

   PASS  frozen       6 of 6 items passed, 756 s
   PASS  gatesim      24 of 24 items passed, 2854 s
   PASS  drc          3 of 3 items passed, 3011 s
           note: 63380 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS doa_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - r12 (B on r11)
     - r14 (A)
     - r15 (B)
   * - setup WNS, func, SS (ps)
     - +45.5
     - +30.2
     - +26.7
   * - hold WNS, FF (ps)
     - +9.5
     - +10.2
     - +10.2
   * - IR drop VDD / VSS at the bump sites
     - 2.26% / 1.98%
     - 2.27% / 1.98%
     - 2.27% / 1.98%
   * - power (mW)
     - 69.9
     - 69.7
     - 69.7
   * - cells added / removed / moved / resized
     - 125 / 20 / 0 / 1
     -
     - 126 / 20 / 0 / 0
   * - nets with changed wiring (layout check)
     - 270
     -
     - 267
   * - coverage, lines / branches
     - 99.3% / 98.3%
     - 99.3% / 98.3%
     - 99.3% / 98.3%
   * - mutants, all / control
     - 29 of 30 / 16 of 20
     - 29 of 30 / 16 of 20
     - 29 of 30 / 16 of 20
   * - gate-level runs
     - 24 of 24
     - 20 of 20
     - 24 of 24
   * - DRC stock markers (84 of 416 windows)
     - 63,871
     - 63,331
     - 63,380
   * - M7 wire segments, in the reservation
     - 8,731, 0
     - 8,741, 0
     - 8,841, 0

B's worst setup path runs into the new threshold logic
(``u_matrix_engine.u_bank_port.read_tag[2]`` to
``u_matrix_engine.u_angle_unit.zero[0]``, +26.7 ps). The ECO's own timing reads about 10 ps below the sign-off's already
on A's database (+20.2 against +30.2 ps), and it estimates the parasitics of
new wires; the sign-off reads 3.5 ps less setup slack for B than for A. The
goals hold: 126 cells added against 150, none moved against 400. Not checked
here: the DRC deck on the other 332 windows.

Release run
-----------

``signoff run signoff/doa_revb.toml --release -j 10 --out
build/signoff/release-doa_revb`` followed revision A's release run on the same
build, at commit 1db22a2 (the 43 input files that the report lists have the
same sums as in the whole run). It took 50 minutes, and every check that
applies passed, the record check included::

   PASS  ir           2 of 2 items passed, 3002 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS doa_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its figures equal the whole run's (setup +26.7 ps, hold +10.2 ps, 69.67 mW).
