Vicenza-DOA integration notes
=============================

The block ``doa`` is a flat hard macro for the radar SoC's top level. It sits
between the range-Doppler processor (west) and the tracker (east), with its
register port on the north edge. These notes give what the top needs to place,
connect, time and power it. The ports' behaviour is in the Vicenza-DOA interface
document and the design in the Vicenza-DOA specification.

Ports and budgets
-----------------

The budgets below are the specification's. Each counts from the mean clock
arrival at the block's port registers, which the block keeps within 5% of the
period or 30 ps of that mean.

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - clock
     - time outside the block
     - driver and load assumed
   * - ``snap_*``
     - west
     - ``clk_core``
     - 470 ps, inputs and ``snap_ready``
     - BUFx2 driver, 2 fF load
   * - ``res_*``
     - east
     - ``clk_core``
     - 590 ps, outputs and ``res_ready``
     - BUFx4 driver, 5 fF load
   * - ``reg_*``
     - north
     - ``clk_reg``
     - 4.5 ns each way
     - BUFx2 driver, 3 fF load
   * - ``scan_*``
     - south
     - both, in the shift mode
     - 4.5 ns each way
     - BUFx2 driver, 3 fF load
   * - ``clk_core``, ``clk_reg``, ``rst_core_n``, ``rst_reg_n``
     - north, near the middle
     -
     - resets are asynchronous
     - BUFx4 driver, 3 fF load

Clocks and resets
-----------------

``clk_core`` runs at 850 MHz and ``clk_reg`` at 100 MHz, asynchronous to each
other. In the ``shift`` mode (``scan_en`` high) both run at 100 MHz. Each reset
may be asserted and released at any time. It is synchronised inside the block by
two flops of its own clock, so a domain enters and leaves reset two or three
edges after its pin changes, and its clock must run for that. The top needs no
reset ordering between the two domains.

Power
-----

The block's supplies are VDD and VSS. Its grid uses M1 and M2 rails, M5 and M6
straps and M8 and M9 straps. The top feeds it from M9 bump sites, one VDD and
one VSS in every 50 x 50 um cell of the block's outline, and the block's static
IR analysis uses those sites as its sources. The static drop limit of 3% per
rail is the specification's figure for the whole path, so the block's own drop
and the SoC's drop to the bump sites add and must stay within it together.

Routing reservation
-------------------

A third of the M7 tracks over the whole block is left free for the SoC's
radar-cube bus overhead. The block reserves them as evenly spaced vertical
routing blockages, places no wire on them, and leaves them open in the LEF
abstract, so the top can route over the block on those tracks. Signals inside the
block use M1 to M7 and the power grid M8 and M9.

Views
-----

The hand-off views are the GDS, the LEF abstract, Liberty for the slow and fast
corners, the netlist, the SPEF and the SDC, all written by ``make views``. They
have not been produced yet, because the block has not been routed.
