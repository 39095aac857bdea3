r18: release 1.1 build of revision A, rebuilt on a new machine
==============================================================

The machine of runs r16 and r17 was replaced before their release runs, and
their build folder went with it. This run is ``make signoff`` from an empty
build folder again, at the same commit (a7f48a9), on the new machine, with ten
sign-off jobs; revision B followed in the same command (run r19). The release
runs of release 1.1 were made on this build. The command began at 11:22 UTC
and ended after 1 h 16 min with exit 0.

Flow
----

The layout is run r14's byte for byte: the final DEF and netlist have the
SHA-256 sums ``559ea1a7...`` and ``5097fdfe...``, as in r14 and r16. By the
files' times, synthesis to GDS took 4 min 13 s and the views 2 min 38 s on this
machine. The flow's own reports are those of r14::

   clk_core: 15005 flops, insertion delay 270.0 to 327.8 ps, mean 292.1 ps, skew 57.9 ps
   132 M7 blockages, 8741 M7 wire segments, 0 inside the reservation
   1 congested gcells in the report, 0 of 9 macro channels overflow

.. image:: r18-layout.png

The picture is run r16's (which is r14's): the layout is the same, and ``make
picture`` was not run on this build.

Sign-off
--------

The whole sign-off took 28 minutes. Excerpt of its report::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      9 of 9 items passed, 1 s
   PASS  slack        36 of 36 items passed, 256 s
   PASS  rtl          7 of 7 items passed, 1005 s
           note: not a full proof: 1235 of 46904 compare points rest on 20000 random cycles (...)
   PASS  drc          3 of 3 items passed, 1495 s
           note: 63331 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 1641 s
   PASS  faults       6 of 6 items passed, 37 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=80124 ... cell_area_um2=14072 ... power_mw=69.652 period_ns=1.176 setup_slack_ns=0.030177 hold_slack_ns=0.010244 ...
   SIGNOFF PASS doa: 30 passed; not applicable: frozen, antenna, levels, record

Every figure equals r14's and r16's, and ``runs/signoff.csv`` came out
unchanged. The mutants check names the same five survivors (13, 90, 97, 99,
100).

Port budgets
------------

``make port-budgets`` at the end of ``make signoff`` passed in both modes
(``build/views/a/budgets_func.txt`` and ``budgets_shift.txt``)::

   func slow: most optimistic +1.3 ps (reg_rdata[25] hold), most pessimistic -22.1 ps (snap_valid setup)
   func fast: most optimistic +1.0 ps (reg_ack hold), most pessimistic -1.7 ps (snap_valid setup)
   shift slow: most optimistic +1.3 ps (scan_in[7] hold), most pessimistic -1.0 ps (scan_out[0] setup)
   shift fast: most optimistic +0.8 ps (scan_out[7] hold), most pessimistic -0.4 ps (scan_out[0] setup)
   port_budgets: pass, no budgeted port more than 10.0 ps more optimistic than the sign-off

Release run
-----------

``signoff run signoff/doa.toml --release -j 10 --out
build/signoff/release-doa`` ran on this build at commit cb99d5d (the commits
after a7f48a9 change run records and documents only), from 14:12 to 14:43
UTC. Excerpt of its report::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      9 of 9 items passed, 2 s
   PASS  slack        36 of 36 items passed, 244 s
   PASS  drc          3 of 3 items passed, 1654 s
   PASS  gatesim      20 of 20 items passed, 1761 s
   PASS  mutants      2 of 2 items passed, 1785 s
   PASS  faults       6 of 6 items passed, 37 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS doa: 31 passed; not applicable: frozen, antenna, levels

The record check held its figures to ``runs/signoff.csv`` and passed; the
figures line equals the whole run's. Revision A's configuration has no fault
that only a release plants, so the faults check planted the same six as the
whole run.

The port-budget comparison has no planted fault in the configuration. A
damaged functional slow model of this build (``res_valid``'s
clock-to-output tables 30 ps later) was tried by hand after the release run
started: the comparison ended ``port_budgets: FAIL, 1 faults`` with
``res_valid`` hold 28.5 ps more optimistic than the sign-off (28.3 ps on
revision B's model), in 1 min 36 s. It was not added to the configuration:
an entry tried on run r14's build found the sign-off run's files missing from
the faults check's copy (verification notes), and the release runs had begun.
