r08: rebuild after the register-port change
===========================================

The misses of r07 were fixed in the RTL, the constraints and the flow, and the
block was rebuilt from synthesis to GDS and views by ``make views`` from the
committed scripts (commits f7547cc to 0c015a6). The register front now holds
address, data and write enable in ``clk_reg`` flops, the scan port buffers are
kept, layout pads the scan inputs for hold, and the floorplan carries the bank
gap and the lane-channel cap of r03 and r04.

The first rebuild stopped at the channel check: global route left one vertical
track of overflow in the lane channel at (94.1, 78.7) um, where the two banks of
the west column meet, with the channel capped at 68% and again at 64%::

   u_mat_bank0.u_macro | u_mat_bank2.u_macro   89.1  32.4  149.1  79.2   1   1
   1 congested gcells in the report, 1 of 9 macro channels overflow

Both banks' pin walls reach the rows at the junction, so the cells there crowd
the same vertical tracks. Global placement now keeps a 6 x 3.5 um corner on the
pin side of each junction at 10%, and the next global route had no overflow in
any channel::

   1 congested gcells in the report, 0 of 9 macro channels overflow

.. list-table::
   :header-rows: 1

   * - figure
     - r06
     - r08
   * - placed setup WNS, flow estimate (ps)
     - +24.4
     - +23.3
   * - global-route overflow in macro channels
     - 0
     - 0 (one track outside them)
   * - router violations
     - 0
     - 0
   * - hold buffers of the ECO, ``func`` and ``shift`` passes
     - 305 and 25
     - 380 and 1
   * - ``clk_core`` skew at FF (ps)
     - 27.7
     - 28.4
   * - least SRAM lead at FF (ps)
     - 51.4
     - 54.9
   * - M7 wire segments in the reserved tracks
     - 0
     - 0 of 6,215
   * - sign-off setup WNS, func SS (ps)
     - +37.2
     - +31.9
   * - sign-off hold WNS, worst mode and corner (ps)
     - +2.7
     - +9.5 (FF)
   * - standard-cell area without taps and fill (um^2)
     - 14,066
     - 13,938

Sign-off subsets on this layout (``--only`` runs of the committed
configuration): placement, structure, equiv, routing, electrical (13 of 13),
slack (36 of 36), clocks (16 of 16), exceptions, sdc and constrained pass;
crossings failed first on the new held flops, which the
qualified entry still named by their ports, and passed (5 of 5) once it named
the flops. The own checks pass: SLVT 0.7% after synthesis and 0.1% after
placement, no control output unknown after reset on the RTL and the synthesised
netlist, all eight scan chains shift (2,142 to 2,144 flops on ``clk_core``, 50 on
``clk_reg``), and the floorplan check, after it was taught that a gap under
twice the rows' halo holds no row.

The gate-level runs pass on the synthesised and the final netlist from three
random starts and from all ones (gatesim, 20 of 20), so the testbench fix of
r07 holds. The RTL comparison still fails::

   FAIL  rtl          4 of 6 items passed
         fail registers: 265 of 15106 registers' next states differ from the RTL:
         u_root_finder.u_iteration.active[10], ...
         fail macros: 14 of 1466 macro inputs differ from the RTL:
         u_root1.u_macro/addr_in[0], ...

It is not the age of the layout this time. Every difference lies behind the
root iteration's control array ``active``, whose element 0 is a continuous
assignment and whose other elements are flops in a generate loop. The netlist
and both simulators agree with each other, so the check's own reading of that
mixed array is the suspect; splitting element 0 into a signal of its own is the
next RTL change, and the comparison stays open until then.

Not run on this layout: a whole sign-off, so DRC, LVS, power, IR drop, the
mutants, goals and the record of figures rest on r07 (the previous layout).
