r05: routed block, timing ECO, GDS and views
============================================

The r04 layout (channel cap and the gap between stacked banks, both still
applied by hooks outside the floorplan and placement scripts) went through the
whole back end with ``make views picture``: tree, global and detailed routing,
the timing ECO, fill cells, the final report with extraction, the GDS merge,
the views and the layout picture. From the placed database this took about
nine minutes on eight threads. The functional constraints were those of commit
545146d. The register-port change of a2b0bff, which times the held inputs on
``clk_reg``, was not used: with it the repair after the tree met a miss of
3.56 ns from ``reg_addr[11]`` to ``u_reg_file.decoded_q`` (a 4.5 ns input
delay under the 1.176 ns crossing bound), and that run was stopped.

Timing ECO
----------

The flow's repairs time wires by estimate, and extraction on the routed block
found what they missed. The first sign-off timing run, on a layout whose ECO
was still estimate-driven, failed hold in the shift mode and the port buffer
rule::

   FAIL  electrical   12 of 13 items passed
         fail port_buffers: 7 ports meet logic with no buffer or pad between: scan_in[0], ...
   FAIL  slack        33 of 36 items passed
         fail hold/shift/SS: -0.059676 ns (at least 0), scan_in[2] to u_matrix_engine.g_lane[1].u_lane.sum1[13]$_DFFE_PP_/SI
   PASS  clocks       16 of 16 items passed

The scan inputs reached their first flops with no cell between, and the layout
flow never times the shift mode, where they have a hold check against the
mean clock arrival. ``flow/eco.tcl`` now runs once for each mode, on extracted
wires: it puts a buffer on every input port that drives logic directly, and a
hold buffer in front of each pin with less than 5 ps of hold slack, then routes
the changed nets again, until nothing is left.

.. list-table::
   :header-rows: 1

   * - pass
     - round
     - setup WNS (ps)
     - ends under 5 ps hold
     - cells added
     - router violations after
   * - ``func``
     - 1
     - +56.9
     - 89 (25 below 0, worst -7.4 ps, all scan inputs of flops)
     - 96, of them 7 port buffers
     - 0
   * - ``func``
     - 2
     - +56.9
     - 1
     - 1
     - 0
   * - ``shift``
     - 1 to 3
     - +782.2
     - 8, 8, 5
     - 21
     - 0
   * - ``shift``
     - 4
     - +782.2
     - 0
     - none
     -

A second sign-off timing run on the layout of this table passed electrical and
clocks, with setup WNS +29.3 ps at SS, and left one shift-mode hold miss of
0.4 ps at FF, which run r06 mends.

Clock tree and SRAM lead on the routed block
--------------------------------------------

From ``scripts/clock_report.tcl`` on the final database and SPEF, one corner a
session (flops only for skew):

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - ``clk_core`` insertion delay (ps)
     - 296.1 to 345.8
     - 169.3 to 197.4
   * - ``clk_core`` skew (ps)
     - 49.7
     - 28.1
   * - SRAM lead over their input flops (ps)
     - 88.3 to 144.1
     - 51.4 to 82.6

The sign-off's clock check passed all 16 items, with a mean latency of 321.6 ps
at SS, clock skew 49.9 ps, port register skew 17.3 ps and a largest clock slew
of 30.5 ps.

Other results
-------------

The M7 check found 132 reservation blockages, 6,326 M7 wire segments and none
of them in the reserved tracks. It was also run once on a copy of the routed
DEF with one M7 wire moved into a reserved stripe (kept under
``build/route/checks/``), and failed as it should. ``check_antennas`` found no
violation, as the kit has no antenna rules. Standard-cell area is 13,968 um^2
without taps and fill (13,960 before the ECO).

Not run here: the whole sign-off (placement, routing, DRC and LVS of the GDS,
power and IR among others). The SRAMs have typical views only, so the timing
through them is an estimate.
