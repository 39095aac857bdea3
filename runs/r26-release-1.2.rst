r26: release 1.2 build, revision A of the 850 MHz grade
=======================================================

``make signoff`` from an empty build folder at commit df663f2, with ten
sign-off jobs and four layout threads. At this commit the target builds and
signs off all four levels in one command: ``doa`` (this record), ``doa_revb``
(r27), then ``make GRADE=1g signoff-b`` for ``doa_1g`` (r28) and
``doa_1g_revb``. The command began at 01:28 UTC. A machine stop cut it off
during ``doa_1g``'s whole sign-off (r28), so it never reached ``doa_1g_revb``
and its time for four levels was not measured; runs r29 to r32 are the
command made again from an empty build folder.

This is the first build of the 850 MHz grade since the 1 GHz grade's changes
(the constraints read the period from ``DOA_CORE_PERIOD``, the build folder is
a variable, and the SRAM clock, channel cap and ECO scripts gained steps that
only the 1 GHz grade's settings switch on).

Flow
----

The layout is run r14's byte for byte: the final DEF and routed netlist have
the SHA-256 sums ``559ea1a7...`` and ``5097fdfe...``, as in r14, r16 and r18.
By the files' times, synthesis to GDS took 8 min 25 s and the views 5 min 11 s.
The flow's own reports are those of r14::

   clk_core: 15005 flops, insertion delay 270.0 to 327.8 ps, mean 292.1 ps, skew 57.9 ps
   132 M7 blockages, 8741 M7 wire segments, 0 inside the reservation
   1 congested gcells in the report, 0 of 9 macro channels overflow

.. image:: r26-layout.png

``make picture`` was run on this build after the whole sign-off of ``doa``;
the picture equals ``r14-layout.png`` and ``r18-layout.png`` byte for byte.

Port budgets
------------

The slack-only run ``build/signoff/doa-ports`` (kept as ``build/ports/doa``)
and the comparison at the end of ``make views port-budgets``, as in r18::

   func slow: most optimistic +1.3 ps (reg_rdata[25] hold), most pessimistic -22.1 ps (snap_valid setup)
   func fast: most optimistic +1.0 ps (reg_ack hold), most pessimistic -1.7 ps (snap_valid setup)
   shift slow: most optimistic +1.3 ps (scan_in[7] hold), most pessimistic -1.0 ps (scan_out[0] setup)
   shift fast: most optimistic +0.8 ps (scan_out[7] hold), most pessimistic -0.4 ps (scan_out[0] setup)
   port_budgets: pass, no budgeted port more than 10.0 ps more optimistic than the sign-off

Whole sign-off
--------------

``signoff run signoff/doa.toml -j 10 --record`` ran from 01:55 to 02:55 UTC.
Excerpt of its report::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      9 of 9 items passed, 3 s
   PASS  bench        14 of 14 items passed, 229 s
   PASS  slack        36 of 36 items passed, 645 s
   PASS  lvs          7 of 7 items passed, 758 s
   PASS  clocks       16 of 16 items passed, 1704 s
   PASS  ir           2 of 2 items passed, 2480 s
   PASS  gatesim      20 of 20 items passed, 2782 s
   PASS  rtl          7 of 7 items passed, 2916 s
           note: not a full proof: 1235 of 46904 compare points rest on 20000 random cycles (...)
   PASS  drc          3 of 3 items passed, 2943 s
           note: the deck ran on 84 of the die's 416 windows; --seed draws others
           note: 63331 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 3068 s
   PASS  faults       7 of 7 items passed, 559 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=80124 ... cell_area_um2=14072 ... power_mw=69.652 period_ns=1.176 setup_slack_ns=0.030177 hold_slack_ns=0.010244 ...
   SIGNOFF PASS doa: 30 passed; not applicable: frozen, antenna, levels, record

Every figure equals r14's and r18's (setup +30.2 ps at SS, hold +10.2 ps at
FF, IR drop 2.27%, power 69.7 mW), and ``runs/signoff.csv`` came out
unchanged. The rebuilt check held ``handoff/a`` equal to the views of this
build, 9 of 9. The mutants check names the same five survivors (13, 90, 97,
99, 100).

The faults check planted seven entries, one more than in r18:
``model_output_late``, the port-budget fault (every functional model with
``res_valid``'s output arcs 30 ps later, ``tests/faults/model_arc_late.py``),
which ran here in a whole run of the 850 MHz grade for the first time. The
comparison caught it.

With this run the 850 MHz grade is shown, not only argued, to build as
released: layout, figures and hand-off views of revision A are those of
release 1.1.
