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
straps every 5.4 um, M8 straps on every M6 pair and 2.0 um M9 straps in VDD and
VSS pairs every 25 um; M6 reaches M8 through one VDD and one VSS via stack in
each free group of M7 tracks, outside the reserved ones. The SRAMs' M4 supply
pins meet M5 straps every 2.16 um over each macro. The supply pins of the
abstract are the M9 straps.

The top is assumed to feed the block from M9 bump sites, one VDD and one VSS in
every 50 x 50 um cell of the outline, 24 of each, on the M9 strap centres that
``signoff/doa_bumps.toml`` lists (``make bumps`` writes it from the floorplan).
The block's static IR analysis feeds each rail at those sites only, each site
taken as a square of the strap's width, with ideal supplies behind them. The
power is that of the ``workload`` bench run on the final netlist, 69.8 mW in
run r10, of which the ten macros take 39.1 mW by their Liberty views; the
specification's figures for them add up to 14.8 mW, so the drop is an
overestimate at the macros. The static drop limit of 3% per rail is the
specification's figure for the whole path, so the block's own drop and the
SoC's drop to the bump sites add and must stay within it together. The block's
own drop in run r10 is 2.24% (15.7 mV) on VDD and 1.96% (13.7 mV) on VSS, worst
at the root memories on the east side, which leaves the SoC 0.76% of VDD.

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
corners, the netlist, the SPEF and the SDC. ``make views`` writes them into
``build/views/`` from the final routed database, after the timing ECO, fill
cells and the final extraction.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - how it is made
   * - GDS
     - ``doa.gds``
     - KLayout merges the final DEF with the kit's cell layouts. The SRAMs stay
       empty cells of their LEF size, because the kit ships no layout for them.
   * - LEF abstract
     - ``doa.lef``
     - The layout tool writes the abstract with every layer in use blocked over
       the whole block, after the M7 routing blockages are taken out of the
       database. ``scripts/lef_reserve.py`` then cuts the 132 reserved stripes
       (10 of every 30 M7 tracks) out of the M7 obstruction, so they are open
       to the top. Supply pins are the M9 straps.
   * - Liberty
     - ``doa_slow.lib``, ``doa_fast.lib``
     - One timing model per corner, each written in a session that loads only
       that corner's Liberty, reads the final SPEF and the functional SDC
       without its ``set_driving_cell`` lines, and sets the source latency to
       zero. Loading both corners at once would give the fast model the slow
       clock-to-output.
   * - netlist
     - ``doa.v``
     - The final netlist, without fill, tap and other physical-only cells.
   * - SPEF
     - ``doa.spef``
     - One extraction of the routed block with the platform's rules. Both
       corners share it.
   * - SDC
     - ``doa.sdc``
     - The functional constraints (``constraints/doa_func.sdc``) as committed.

For example, the rise delay from ``clk_core`` to ``res_valid`` at the smallest
load and clock slew is 496 ps in the slow model and 272 ps in the fast one (run
r10). The SRAMs have typical views only, so every arc that runs through an SRAM
is an estimate.

The following were checked on the views of the routed layout of run r10:
the fast and slow models differ as above, the LEF abstract's M7 obstruction
leaves the 132 reserved stripes open, and none of the block's 6,798 M7 wire
segments lies in them. The abstract is 252.34 x 158.22 um.
These were not done: timing the views at the top against flat timing, DRC and
LVS of the GDS by the sign-off, and views of the ``shift`` mode or of the
typical corner, which are not produced.
