r01: first full synthesis and placement
=======================================

The whole RTL at ``LANES = 2`` was synthesised, floorplanned and placed at the
850 MHz clock (commit 4ebe24d, flow through global placement and the
placement's timing repair, with scan flops swapped in and eight chains stitched).

Synthesis gave 80,184 cells, 15,039 registers and 986 clock gates, against a
planned 50,000. The units, synthesised alone, were about 48,900 cells for the
matrix engine (two lanes 13,600 and 13,100, angle unit 11,600), 33,500 for the
root finder (two complex multipliers 5,600 each, the reciprocal 4,500, the
22-deep root loops 8,000) and 5,600 for the rest. ``LANES = 3`` gave 65,300 for
the engine alone, so ``LANES = 2`` stays nearest the plan. Function was not cut
and the design was not padded. The largest items against the plan are the fully
pipelined angle unit, which the 26-cycle turnaround needs, the lanes' element
selectors, and the root finder's 24-bit multipliers and loop state.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells after synthesis (RVT / LVT / SLVT)
     - 80,184 (66,914 / 12,572 / 688, SLVT 0.9%)
   * - core and die
     - 250.24 x 156.06 um and 252.40 x 158.22 um, aspect 1.60
   * - utilisation at the floorplan
     - 52.0% (11,818.6 um^2 of cells, 8,487.4 um^2 of macros)
   * - lane channel
     - 60.0 x 93.6 um, 18,541 cells, density 53.6%
   * - M7 reservation
     - 1,320 of 3,944 tracks (33.5%), 132 blockages, one every 30 tracks
   * - scan chains
     - seven of 2,142 to 2,144 ``clk_core`` flops, one of 38 ``clk_reg`` flops
   * - placed setup at SS (ideal clocks)
     - WNS +30.3 ps, TNS 0
   * - placed hold
     - +0.3 ps
   * - early sign-off
     - PARTIAL: lock, placement, constrained, exceptions and sdc pass
   * - equivalence, placed netlist against the RTL
     - proved equal

The worst setup path is one stage of two CORDIC iterations in the angle unit::

   u_matrix_engine.u_angle_unit.rotate_x[5][18]  required 1086.96  arrival 1056.70  slack 30.26
   u_matrix_engine.g_lane[0].u_lane.sum1[36]      required 1100.88  arrival 1066.08  slack 34.80
   u_front_end.fill_even[161]                    required 1097.90  arrival 1063.07  slack 34.83

Nothing was routed in this run, so overflow, DRC, IR drop and sign-off timing
were not checked. The placement slack rests on estimated wires and ideal clocks.
