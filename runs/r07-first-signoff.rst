r07: first whole sign-off run
=============================

The whole sign-off ran on the routed layout of r05 (GDS and DEF from the back
end's work folder, synthesis netlist of commit 4ebe24d), with both modes at
the slow, typical and fast corners. The layout was rewritten by the r06 run
while the sign-off was reading it, and its netlist came from RTL a few edits
older than the configuration's, so the equivalence with the RTL and the
gate-level simulation here judge a mixed state. The run was stopped during the
mutant check, after every other check had given its verdict except goals,
faults and record.

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - line from the report
   * - lock, design, bench, coverage, size, structure, crossings, equiv
     - pass
     - ``PASS  crossings    5 of 5 items passed``
   * - placement, grid, macros, routing, lvs, drc
     - pass
     - ``PASS  drc          3 of 3 items passed`` (the markers left are the
       kit's stock classes)
   * - parasitics, corners, clocks, constrained, sdc, power, ir
     - pass
     - IR drop 2.70% on VDD and 2.20% on VSS against 3%
   * - slack
     - fail
     - ``setup/func/SS: -3.6084 ns, reg_addr[11] to u_reg_file.decoded_q``;
       ``hold/shift/SS: -0.059676 ns, scan_in[2] to ...sum1[13]/SI``
   * - electrical
     - fail
     - ``port_buffers: 7 ports meet logic with no buffer: scan_in[0] ...``
   * - exceptions
     - fail
     - ``1 of 22 exceptions have no reason ... doa_func.sdc:113``
   * - gatesim
     - fail
     - ``BENCH FAIL at 1.764 ns: res_last on beat 0`` from a random start and
       from all ones
   * - rtl
     - fail
     - ``264 of 15101 registers' next states differ from the RTL``
   * - mutants, goals, faults, record
     - not finished
     -

Causes and fixes
----------------

The setup miss came from timing ``reg_addr``, ``reg_we`` and ``reg_wdata``
against ``clk_reg``, which the crossing check needs: their 4.5 ns budget then
counted inside the one-period crossing bound into the core's capture flops. The
register front now holds them in ``clk_reg`` flops taken as the request rises
(commit f7547cc), so the ports end in ``clk_reg`` and only held ``clk_reg``
values cross.

The shift-mode hold misses and the unbuffered scan inputs had one cause. The
functional SDC false-paths the scan ports, so layout never repaired hold from
``scan_in``, and placement repair removed the stitch script's port buffers as
idle. The port buffers are now dont_touch and layout keeps the hold side of the
scan ports (commit c79e597). The r06 run already showed both fixed on its
layout.

The exception without a reason was read from the functional SDC while that file
was being edited during the run. The early sign-off on the edited file passes
its exceptions check (22 exceptions, every one with a reason).

The gate-level runs failed at the first clock edge, before the reset
synchroniser had flushed: the testbench took a random ``res_valid`` and
``res_last`` as a result beat. The testbench now judges no transfer before the
first reset has acted (commit 155f587).

The RTL comparison found the layout older than the RTL: 42 registers of the RTL
have no partner in the netlist (for example the sequencer's
``trace_mantissa``), as the netlist was synthesised from an earlier version of
the engine. A layout rebuilt from the current RTL is needed to judge it.

Not checked in this run: mutants on the netlist's RTL (they pass in CI),
goals, faults and the record of figures.
