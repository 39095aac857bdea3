r17: release 1.1 build of revision B, the ECO on run r16's database
===================================================================

``make signoff`` went on from run r16 to revision B at the same commit
(a7f48a9): ``make revb-eco`` applied ``eco/revb.patch`` to r16's final
database with ``flow/eco_revb.tcl`` unchanged, then ``make revb-sim``, ``make
revb-checks``, ``make views-revb`` and the whole sign-off of
``signoff/doa_revb.toml`` with ten jobs and ``--record``. The patched RTL is
the one of r15; the testbench differs by revision A's bench changes of this
release (its time scale, the reset phase sweep and the zero-Q scene).

.. image:: r17-revb-layout.png

The picture is ``make revb-picture``: revision A on the left, B on the right.

The ECO
-------

The ECO gave r15's layout again: B's DEF and routed netlist have the same
SHA-256 sums as in r15 (``513c4bb5...`` and ``e4efd55c...``). The own checks::

   cells added 126, removed 20, moved 0, resized 0; nets routed again 267
   eco_layout_checks: pass, macros, pins, power grid and clock tree as before, disturbance within limits
   eco_layout_checks: pass, 20 new flops, each on an existing clock leaf net
   scan_chains: pass, 8 chains shift 4322 cycles

and the equivalence job of ``make revb-check-equiv`` ended equivalent (exit 0).

Sign-off
--------

The whole sign-off of ``signoff/doa_revb.toml`` ended ``SIGNOFF PASS
doa_revb: 31 passed; not applicable: antenna, levels, record``. The rebuilt
check passed 9 of 9 items, and the faults check planted the three faults of
revision B's configuration that whole runs plant and saw each own check catch
its own (48 s): ``new_flop_without_scan_enable``, ``new_flop_off_its_leaf``
and ``macro_moved_one_site``. The fourth, ``result_valid_inverted``, is
planted in release runs only.

Its figures: setup WNS +26.7 ps (SS), hold WNS +10.2 ps (FF), power 69.67 mW,
63,380 stock DRC markers, 1,233 of 46,964 RTL comparison points on random
cycles, coverage 1,914 of 1,927 lines, mutants 29 of 30. They equal r15's, and
``runs/signoff.csv`` came out unchanged. The report itself was lost with the
machine (see Release run below), so it is not excerpted here.

Port budgets
------------

``make port-budgets-revb`` on this sign-off's tables passed in both modes and
at both corners. Largest differences, model slack minus sign-off slack: func
slow +1.7 ps (``reg_wdata[12]`` hold) and -22.1 ps (``snap_valid`` setup), func
fast +1.0 and -1.7, shift slow +1.4 and -1.0, shift fast +0.8 and -0.4.

Release run
-----------

No release run was made on this build: the machine was replaced before the
release runs, with its build folder. The release build of revision B is run
r19, with its release run.
