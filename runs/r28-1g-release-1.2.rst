r28: release 1.2 build, revision A of the 1 GHz grade (doa_1g)
==============================================================

``make signoff`` went on from runs r26 and r27 to ``make GRADE=1g signoff-b``
at the same commit (df663f2), in ``build/1g`` of the same empty build folder.
This record is its first half: ``doa_1g`` from synthesis to its whole
sign-off.

Flow
----

The layout is run r24's byte for byte: the final DEF and routed netlist have
the SHA-256 sums ``ab49cce9...`` and ``1d937ae2...``, as in r24. By the files'
times, synthesis took 1 min 10 s (04:18:21 to 04:19:32 UTC) and the layout to
GDS 8 min more (04:27:26), and the views were written by 04:33. Excerpts of the
flow's own reports (synthesis, reset branch, global route, final clock
report, M7 check)::

   Note: [FLOW-040] 82156 cells, 15055 of them registers, area 20278.6; the clock of 1000 ps is missed by 8 ps, by an estimate of the layout (...)
   reset branch: 4 pins on core_reset_port_branch, now dont_touch
   0 congested gcells in the report, 0 of 9 macro channels overflow
   clk_core: 15005 flops, insertion delay 289.0 to 328.2 ps, mean 303.3 ps, skew 39.2 ps   (final, slow)
   clk_core: 15005 flops, insertion delay 173.1 to 192.9 ps, mean 181.5 ps, skew 19.8 ps   (final, fast)
   132 M7 blockages, 7598 M7 wire segments, 0 inside the reservation

.. image:: r28-layout.png

``make GRADE=1g picture`` was run on this build during the slack-only run;
the picture equals ``r24-layout.png`` byte for byte. The LEF abstract equals
the released ``handoff/a/doa.lef`` byte for byte.

Own checks and port budgets
---------------------------

Floorplan check pass; SLVT 1.5%, 6.5% and 9.0% of cells (synthesis,
placement, final) against 28%; reset X check pass on RTL and netlist; scan
shift through all eight chains pass (4,308 cycles). The port-budget
comparison against the slack-only run ``build/1g/signoff/doa_1g-ports`` (kept
as ``build/1g/ports/doa_1g``), as in r24::

   func slow: most optimistic +1.8 ps (reg_req setup), most pessimistic -7.2 ps (snap_valid hold)
   func fast: most optimistic +1.3 ps (reg_ack hold), most pessimistic -1.7 ps (snap_valid setup)
   shift slow: most optimistic +1.8 ps (scan_out[7] hold), most pessimistic -0.9 ps (scan_out[3] setup)
   shift fast: most optimistic +1.3 ps (scan_out[7] hold), most pessimistic -0.6 ps (scan_out[7] setup)
   port_budgets: pass, no budgeted port more than 10.0 ps more optimistic than the sign-off

Whole sign-off
--------------

``signoff run signoff/doa_1g.toml -j 10 --record`` began at 04:46:48 UTC and
was cut off at about 05:45 UTC, when the machine was stopped, before it had
printed a verdict. ``doa_1g_revb`` did not run. The build folder went with the
machine, so this ``make signoff`` did not end and does not count as the
release build; it was made again from an empty build folder on the next
machine (runs r29 to r32). What this record shows is that the 1 GHz grade's
layout, picture, LEF abstract, own checks and port budgets came out of an
empty build folder at df663f2 equal to run r24's.
