r09: whole sign-off of the rebuilt layout, and the IR sources
=============================================================

``make views`` rebuilt the block from synthesis to GDS at commit 381a784, the
first commit with the packed ``active`` register in the root iteration, and
``make signoff`` then ran the own checks and the whole sign-off with
``--record`` (both modes, slow, typical and fast corners). The reciprocal's
zero flags were changed in the working tree while it ran (commit 0e5f2c1), and
the sign-off hashed that newer RTL, so its RTL comparison judged the new RTL
against the older netlist.

Flow figures of this layout: core 250.29 x 156.06 um (the outline still
followed the netlist), 80,219 cells after synthesis, no overflow in the nine
macro channels at global route, 0 router violations, ``clk_core`` skew 35.7 ps
at FF and 56.4 ps at SS, least SRAM lead 48.0 ps at FF (``u_snapq1``).

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - line or figure from the report
   * - lock, design, bench, coverage, size, structure, crossings, equiv,
       placement, grid, macros, routing, lvs, drc, parasitics, corners,
       clocks, constrained, sdc, exceptions, electrical, power, gatesim,
       mutants, goals
     - pass
     - ``PASS  slack        36 of 36 items passed``; setup +23.4 ps (func, SS),
       hold +10.4 ps (FF); power 69.9 mW, 39.1 mW of it in the macros;
       ``PASS  drc          3 of 3 items passed`` on 84 of 416 windows, with
       41,500 markers in 16 stock classes; mutants 29 of 30 and 15 of 20
   * - ir
     - pass, but not on the specified sources
     - 2.74% on VDD, ``VDD over its 10 pin shapes on M9``
   * - rtl
     - open
     - ``47 of 15235 registers' next states differ from the RTL:
       u_root_finder.u_iteration.u_reciprocal.empty[10], ...``
   * - record
     - fail
     - ``nothing fails under the pending row doa:record: remove the row``
   * - rebuilt, frozen, antenna, levels, faults
     - not applicable
     -

What the run found
------------------

RTL comparison. The one-bit array ``empty`` of the reciprocal is driven like the
root iteration's ``active`` was, a continuous assignment at element 0 and flops
above it. The comparison paired its stages wrongly (``empty[12]`` of the netlist
had no partner). The flags are now one packed shift register (commit 0e5f2c1).
A ``--only rtl`` run on a rebuild of that commit in a second work tree passed
every item and failed only on the pending row, which is now removed.

IR sources. The sign-off configuration did not include the bump-site file, so
the IR check fed each rail over its M9 pins, as its note says; the figures of
r07 (2.70% and 2.20%) were taken the same way. With the bump sites included,
a ``--only ir`` run on the same layout gave::

   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 4.9084 % (at most 3), 34.4 mV at u_root1.u_macro (225.196, 66.336)
         fail drop/VSS: 4.0686 % (at most 3), 28.5 mV at u_root1.u_macro (225.196, 66.336)

The drop was worst at the root memories and in the root finder's rows beside
them, 15 to 25 mV east of x = 175 um against 6 to 12 mV in the west. Each root
memory (2.8 mW by its Liberty) took its current through one core M5 strap a
rail, and above M6 the current spread through M8 straps on every second M6 pair,
one via stack in every fourth free M7 group, and 1.6 um M9 straps. Estimates on
the placed database with the sign-off's powers and resistances (OpenROAD's
static solver, one change at a time, then together) gave:

.. list-table::
   :header-rows: 1

   * - grid
     - VDD drop
   * - as built
     - 4.73%
   * - M9 straps 4.0 um wide
     - 3.99%
   * - M8 straps on every M6 pair
     - 3.76%
   * - two M7 stacks for every one
     - 4.44%
   * - M5 straps every 1.08 um over the macros
     - 3.87%
   * - M9 2.0 um, M8 on every pair, two stacks in each free group, macro M5
       every 2.16 um
     - 2.15% (VSS 2.05%)

The deck's largest M9 width is 2.0 um, so the last row is the grid of the next
run (commit 7be6b45), and the bump-site file is part of the configuration.

Own checks of this run: floorplan, SLVT (0.0% after placement), reset X on RTL
and netlist, and the scan shift (eight chains of 2,142 to 2,144 and 50 flops)
all pass.
