r16: release 1.1 build of revision A, with the committed hand-off views
=======================================================================

Release 1.1 changes no RTL and no layout setting of release 1.0. What changed
is around the layout: the hand-off views are committed in ``handoff/`` and
held by the sign-off's rebuilt check, the views' SPEF is OpenROAD's
extraction, the timing models are compared with the sign-off from its own
reference arrivals, the sign-off plants faults in the own checks, the
testbench sweeps the register-port reset across a ``clk_core`` period, and
the counts run reaches the root finder's zero-Q branch. This run is ``make
signoff`` from an empty build folder at commit a7f48a9, with ten sign-off
jobs; revision B followed in the same command (run r17).

A first try at commit c31ac90 was stopped after revision A's sign-off had
reported ``FAIL  rebuilt      8 of 9 items passed``: every view equalled the
committed one except ``SHA256SUMS``, whose SPEF sums differed, because
OpenROAD writes the time of the run into the SPEF header. The views' script
now clears that line (commit e84045a), and the committed sums were rewritten
from views rebuilt on run r14's database before this run started.

Flow
----

The layout is run r14's byte for byte: the final DEF and netlist have the same
SHA-256 sums (``559ea1a7...`` and ``5097fdfe...``), and the GDS differs from
r14's only in the dates of its records, which the hand-off copy clears.
Synthesis to GDS took 10 minutes, the views 6 more. The flow's own reports are
those of r14::

   clk_core: 15005 flops, insertion delay 270.0 to 327.8 ps, mean 292.1 ps, skew 57.9 ps   (slow)
   clk_core: 15005 flops, insertion delay 157.6 to 193.1 ps, mean 173.6 ps, skew 35.4 ps   (fast)
   132 M7 blockages, 8741 M7 wire segments, 0 inside the reservation
   1 congested gcells in the report, 0 of 9 macro channels overflow

.. image:: r16-layout.png

Sign-off
--------

The whole sign-off took 56 minutes. The rebuilt and faults checks apply for
the first time, and both pass::

   PASS  rebuilt      9 of 9 items passed, 2 s
   PASS  drc          3 of 3 items passed, 2929 s
           note: 63331 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 2975 s
   PASS  rtl          7 of 7 items passed, 3295 s
   PASS  faults       6 of 6 items passed, 67 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS doa: 30 passed; not applicable: frozen, antenna, levels, record

Every figure equals r14's: setup WNS +30.2 ps (SS), hold WNS +10.2 ps (FF),
IR drop 2.27% on VDD (15.9 mV), power 69.65 mW of which 39.1 mW in the
macros, 63,331 stock DRC markers in 13 rules, mutants 29 of 30 and 16 of 20 in
control logic with the same five survivors, and 1,235 of 46,904 RTL
comparison points on random cycles. Coverage is 99.3% of lines (1,904 of
1,917) and 98.3% of branches (826 of 840), with the zero-Q scene in the counts
run.

The faults check planted the six faults of revision A's configuration in
copies of the project and build, and each own check caught its own::

   packer_full_without_reset       exited with 2 and printed 'RESET CHECK FAIL'
   netlist_full_without_reset      exited with 2 and printed 'RESET CHECK FAIL'
   m7_wire_in_reservation          exited with 1 and printed '1 inside the reservation'
   scan_flop_without_scan_enable   exited with 2 and printed 'scan_chains: FAIL, 1 faults'
   slvt_over_share                 exited with 2 and printed 'of cells, over 28%'
   snapshot_pin_on_east_edge       exited with 2 and printed 'snap_data[0] on the east side, not west'

Port budgets
------------

``make signoff`` ended with the comparison of revision A's timing models with
this sign-off's port slacks (``make port-budgets``), in both modes and at both
corners, with the 5% instance derate. All four passed. The largest
differences, model slack minus sign-off slack, were:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - most optimistic (ps)
     - most pessimistic (ps)
   * - func, slow
     - +1.3
     - -22.1 (``snap_valid`` setup)
   * - func, fast
     - +1.0
     - -1.7
   * - shift, slow
     - +1.3
     - -1.0
   * - shift, fast
     - +0.8
     - -0.4

The command took 2 h 33 min in all and exited 0.

Release run
-----------

No release run was made on this build. The machine that held it was replaced
before the release runs started, and its build folder went with it. The
release build is run r18, ``make signoff`` from an empty build folder again
on the new machine, and its release runs are recorded there.
