Vicenza-DOA integration notes
=============================

The block ``doa`` is a flat hard macro of 252.34 x 158.22 um for the radar
SoC's top level. It sits between the range-Doppler processor (west) and the
tracker (east), with its register port on the north edge and the scan ports on
the south edge. The ports' behaviour is in the Vicenza-DOA interface document
and the design in the Vicenza-DOA specification.

We deliver the block in two revisions with one outline, one pin list and one
abstract. Revision A is the signed-off design. Revision B is a functional ECO
on A's routed database that is waiting for the OEM's approval of its angle
accuracy. The top can take either, and with the reset value of the new field
revision B behaves exactly as revision A.

Revisions
---------

.. list-table::
   :header-rows: 1

   * - revision
     - function
     - layout
     - views
   * - A
     - six full cyclic Jacobi sweeps for every detection
     - run r10, signed off
     - ``make views``, in ``build/views/a``
   * - B
     - threshold Jacobi: a rotation whose off-diagonal pivot is below 2^-k of
       the block scale is skipped
     - ECO on A's routed database, to come from the revision B run
     - ``make views-revb``, in ``build/views/b``

Revision B adds the 5-bit threshold k, the field THRESH in CTRL bits 12:8
(address 0x004, read and write). Its reset value is 0, and with k = 0 no
rotation is skipped, so the angles are bit for bit those of revision A. In
revision A the same bits read as zero and ignore writes, so software can tell
the revisions apart by writing a non-zero k and reading it back. The test and
its bounds are given in the specification (section "Revision B"), and the
detection from which a newly written k applies in the interface document
(section "Requests that meet").

The ECO keeps the macros, pins, power grid and clock tree of revision A. It adds
at most 150 cells and moves at most 400, and its new flops join existing clock
leaves and scan chains. The top therefore sees the same LEF abstract, bump
sites and clock ports in both revisions. What can change is timing at the
ports, the scan chain lengths and polarities, and power. Every revision B
figure below is to come from the revision B run and is not yet measured.

Ports and budgets
-----------------

The budgets below are the specification's. Each counts from the mean clock
arrival at the block's port registers, which the block keeps within 5% of the
period or 30 ps of that mean.

.. list-table::
   :header-rows: 1

   * - interface
     - edge and layer
     - clock
     - time outside the block
     - driver and load assumed
   * - ``snap_*``
     - west, M4
     - ``clk_core``
     - 470 ps, inputs and ``snap_ready``
     - BUFx2 driver, 2 fF load
   * - ``res_*``
     - east, M4
     - ``clk_core``
     - 590 ps, outputs and ``res_ready``
     - BUFx4 driver, 5 fF load
   * - ``reg_*``
     - north, M5
     - ``clk_reg``
     - 4.5 ns each way
     - BUFx2 driver, 3 fF load
   * - ``scan_*``
     - south, M5
     - both, in the ``shift`` mode
     - 4.5 ns each way
     - BUFx2 driver, 3 fF load
   * - ``clk_core``, ``clk_reg``, ``rst_core_n``, ``rst_reg_n``
     - north, M5, near the middle
     -
     - resets are asynchronous
     - BUFx4 driver, 3 fF load

The mean clock arrival is the block's own insertion delay, and the top needs it
to turn a budget into a delay at the block's pin. The figures below are those
of revision A's sign-off timing (run r10 layout, slack-only sign-off run
``build/signoff/views-slack``). For example, at the slow corner a snapshot bit
may arrive at the ``snap_data`` pin up to 349.7 + 470 = 819.7 ps after the
``clk_core`` edge at the block's clock pin.

.. list-table::
   :header-rows: 1

   * - clock
     - slow (SS)
     - typical (TT)
     - fast (FF)
   * - ``clk_core``, revision A
     - 349.7 ps
     - 255.9 ps
     - 203.1 ps
   * - ``clk_reg``, revision A
     - 89.6 ps
     - 60.8 ps
     - 45.1 ps
   * - both clocks, revision B
     - from the revision B run
     - from the revision B run
     - from the revision B run

Clocks and resets
-----------------

``clk_core`` runs at 850 MHz and ``clk_reg`` at 100 MHz, asynchronous to each
other. Each reset may be asserted and released at any time. It is synchronised
inside the block by two flops of its own clock, so a domain enters and leaves
reset two or three edges after its pin changes, and its clock must run for
that. The top needs no reset ordering between the two domains.

Scan and the shift mode
-----------------------

Every flop is a scan flop, in eight chains that never mix clocks. In the
``shift`` mode ``scan_en`` is high, both clocks run at 100 MHz and the memories
are disabled. ASAP7's scan flop has only an inverting output, so a chain
delivers the complement of what was shifted in when its count of flops and
inverters is odd. The lengths and polarities below are revision A's, from the
stitch record and the scan shift check of run r10. Revision B's new flops join
these chains, so its figures are to come from the revision B run.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops (A)
     - ``scan_out`` (A)
   * - 0
     - ``clk_core``
     - 2,142
     - as shifted in
   * - 1
     - ``clk_core``
     - 2,143
     - inverted
   * - 2
     - ``clk_core``
     - 2,144
     - as shifted in
   * - 3
     - ``clk_core``
     - 2,144
     - as shifted in
   * - 4
     - ``clk_core``
     - 2,142
     - as shifted in
   * - 5
     - ``clk_core``
     - 2,143
     - inverted
   * - 6
     - ``clk_core``
     - 2,143
     - inverted
   * - 7
     - ``clk_reg``
     - 50
     - as shifted in

A full load takes 2,144 shift cycles, 21.4 us at 100 MHz. For the SoC's test
timing we hand over the ``shift`` mode's own SDC and timing models at the slow
and fast corners, in which ``scan_in`` and ``scan_out`` carry the 4.5 ns budget
against the clock of their chain. ``scan_en`` is held by case analysis in both
signed-off modes, so its switching between shift and capture is not timed. The
test controller must change it only while both clocks are stopped. Capture runs
in the functional mode's timing, since ``scan_en`` low is that mode.

Power
-----

The block's supplies are VDD and VSS. Its grid uses M1 and M2 rails, M5 and M6
straps every 5.4 um, M8 straps on every M6 pair and 2.0 um M9 straps in VDD and
VSS pairs every 25 um. M6 reaches M8 through one VDD and one VSS via stack in
each free group of M7 tracks, outside the reserved ones. The SRAMs' M4 supply
pins meet M5 straps every 2.16 um over each macro. The supply pins of the
abstract are the M9 straps, and the grid is the same in both revisions.

The top is assumed to feed the block from M9 bump sites, one VDD and one VSS in
every 50 x 50 um cell of the outline, 24 of each, on the M9 strap centres that
``signoff/doa_bumps.toml`` lists. The block's static IR analysis feeds each
rail at those sites only, each site taken as a square of the strap's width,
with ideal supplies behind them.

The static drop limit of 3% per rail is the specification's figure for the
whole path, so the block's own drop and the SoC's drop to the bump sites add
and must stay within it together.

.. list-table::
   :header-rows: 1

   * - figure
     - revision A (run r10)
     - revision B
   * - power of the ``workload`` run, typical corner
     - 69.8 mW (estimate)
     - from the revision B run
   * - of which in the ten macros, as the IR analysis takes it
     - 39.1 mW (estimate)
     - from the revision B run
   * - static drop on VDD
     - 2.24% (15.7 mV) at ``u_root0``, an estimate
     - from the revision B run
   * - static drop on VSS
     - 1.96% (13.7 mV) at ``u_root0``, an estimate
     - from the revision B run
   * - share of the 3% left to the SoC
     - 0.76% of VDD
     - from the revision B run

Every power and drop figure is an estimate, because the SRAMs have typical-only
Liberty views and no other power data. Note how the sign-off's power and IR
checks take macro power: the specification's figures (2.0 mW for each 256x64
and 64x256 memory, 1.0 mW for each 128x64 and 0.4 mW for each 32x46, 14.8 mW
together) are added to the power that the macros' own Liberty views give, not
put in its place. In run r10 the Liberty views give the ten macros 24.3 mW
(2.42 to 2.46 mW each, almost all internal power), so the analysis carries
24.3 + 14.8 = 39.1 mW of macro power. Without the views' own share the block
would draw about 45.5 mW. The worst point of both rails lies at the root
memory ``u_root0``, which the analysis loads with 2.83 mW against the
specification's 0.4 mW. The 2.24% is therefore conservative, but by how much
was not computed, since that needs an IR run with the views' macro power taken
out. Until such a run exists, the SoC should plan with 2.24% and 0.76%.

Routing reservation
-------------------

A third of the M7 tracks over the whole block is left free for the SoC's
radar-cube bus overhead: 1,320 of the 3,943 tracks, as 132 evenly spaced
vertical stripes of 10 tracks in every 30. The block reserves them as routing
blockages, places no wire on them, and leaves them open in the LEF abstract, so
the top can route over the block on those tracks. Signals inside the block use
M1 to M7 and the power grid M8 and M9. The ECO routes under the same blockages,
so the reservation holds in both revisions.

Views
-----

``make views`` and ``make views-revb`` run one recipe. It takes a routed
database, its GDS and its final netlist, and writes every view into an output
folder, along with ``sources.sha256``, the sums of the three inputs. Revision A
takes ``6_final.odb``, ``6_final.gds`` and ``6_final.v`` of the finishing stage.
Revision B takes ``build/revb/eco/doa_revb.odb``, ``doa_revb.gds`` and
``doa_revb.v``, which the ECO writes.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - how it is made
   * - GDS
     - ``doa.gds``
     - KLayout's merge of the final DEF with the kit's cell layouts, as the
       finishing stage (or the ECO) wrote it. The SRAMs stay empty cells of
       their LEF size, because the kit ships no layout for them.
   * - LEF abstract
     - ``doa.lef``
     - Written by the layout tool with every layer in use blocked over the
       whole block, after the M7 routing blockages are taken out of the
       database in that session. ``scripts/lef_reserve.py`` then cuts the 132
       reserved stripes out of the M7 obstruction. Supply pins are the M9
       straps.
   * - Liberty, functional mode
     - ``doa_func_slow.lib``, ``doa_func_typical.lib``, ``doa_func_fast.lib``
     - One timing model per corner (SS 0.63 V 100 C, TT 0.70 V 25 C, FF
       0.77 V 0 C), each written in a session that loads only that corner's
       Liberty, reads the SPEF and the functional SDC without its
       ``set_driving_cell`` lines, propagates the clocks and sets their source
       latency to zero.
   * - Liberty, shift mode
     - ``doa_shift_slow.lib``, ``doa_shift_fast.lib``
     - The same from the ``shift`` SDC, for the SoC's test timing.
   * - netlist
     - ``doa.v``
     - The final netlist, without fill, tap and other physical-only cells.
   * - SPEF
     - ``doa_slow.spef``, ``doa_typical.spef``, ``doa_fast.spef``
     - One extraction of the routed database by the layout tool with the
       platform's extraction rules and via resistances. ASAP7's rules hold a
       single process corner, so every corner's RC is the same and the three
       files are links to that one extraction.
   * - SDC
     - ``doa_func.sdc``, ``doa_shift.sdc``
     - The committed constraints of each mode. The model's own copies without
       the driving cells are ``doa_func_model.sdc`` and ``doa_shift_model.sdc``.

Writing a model with both corners loaded gives the fast model the slow
clock-to-output, and a driving cell on the clock port is counted into every arc
of the model, which hides hold at the top. That is why each model has a session
of its own and an SDC without driving cells. The models leave out the SDC's
exceptions that name ``-through`` or ``-to``, which are the two clock-domain
bounds and the idle scan outputs of the functional mode. These paths lie inside
the block or at idle ports, so the model is tighter than the block there.

For example, the rise delay from ``clk_core`` to ``res_valid`` at the smallest
load and clock slew is 489 ps in the slow model, 345 ps in the typical one and
263 ps in the fast one. The SRAMs have typical views only, so every arc that
runs through an SRAM is an estimate.

Revision A's views were written on this recipe from the routed database of run
r10, without a new layout run. The LEF abstract is byte for byte the one that
run r10's own views step wrote. The SPEF carries 137.1 pF of wire capacitance,
against 126.7 pF in the sign-off's own extraction of the same layout, so the
models are somewhat slower than the sign-off's timing on wire-heavy arcs.
Revision B's views have not been written yet, since its ECO database does not
exist.

Timing the models against the sign-off
--------------------------------------

``make port-budgets`` (``make port-budgets-revb`` for revision B) checks that
the slow and fast models give the same slack at every budgeted port as the
block's own sign-off timing. ``scripts/port_budgets.py`` writes a wrapper that
holds one instance of the model and nothing else, and times it in OpenSTA, a
session a corner. It applies the locked budgets of each mode as the sign-off
applied them, with the clocks and uncertainties that the sign-off recorded and
the drivers and loads of the locked limits, and moves each budget by the mean clock arrival of its clock
at that corner, since the model's arcs start at the clock pin. It then
compares each port's worst setup and hold slack with the sign-off's slack of
the same port, from a slack-only sign-off run (``signoff run --only slack``,
kept in ``build/signoff/views-slack`` and ``build/signoff/revb-slack``). A port
fails where the two differ by more than 10 ps, where only one side has a path,
or where the model lacks the port. The check also fails when the sign-off run
holds no slack check for a corner, or applied other budgets than the locked
ones. Ports without any path on either side (the unused register address and
data bits) are listed and pass.

On revision A the check fails: 287 of the 720 comparisons of the functional
mode and 12 of the 64 of the ``shift`` mode lie within 10 ps. The models agree
with the sign-off on the register port at the fast corner, on its outputs at
the slow corner and on the setup of the ``clk_core`` inputs at the fast corner,
and not on the rest.

.. list-table::
   :header-rows: 1

   * - ports, mode ``func``
     - model minus sign-off, slow
     - model minus sign-off, fast
   * - ``clk_core`` inputs, setup
     - -27.0 to +18.8 ps
     - +2.8 to +4.8 ps
   * - ``clk_core`` inputs, hold
     - +38.7 to +42.2 ps
     - +26.0 to +28.9 ps
   * - ``clk_core`` outputs, setup
     - +6.2 to +22.0 ps
     - +9.3 to +21.8 ps
   * - ``clk_core`` outputs, hold
     - -15.5 to -7.3 ps
     - -13.4 to -9.1 ps
   * - ``clk_reg`` inputs, setup and hold
     - +13.0 to +13.9 ps
     - +5.8 to +6.2 ps
   * - ``clk_reg`` outputs, setup and hold
     - -0.5 to +8.4 ps
     - -0.1 to +5.7 ps

In the ``shift`` mode the scan ports show the same pattern, from +36.4 to
+45.5 ps on ``scan_in`` hold at the slow corner. We found three causes and
sized two of them:

* The sign-off counts a budget from one reference register's clock arrival,
  its late arrival for setup and its early arrival for hold, and both are
  derated. The wrapper can only use the mean. In a flat timing session on the
  sign-off's own database and extraction, one such register on ``clk_core``
  at the slow corner arrived 314.6 ps early and 371.0 ps late, about 8% either
  side of its middle, so the model gains up to about 28 ps on both setup and
  hold at the inputs, and loses as much at the outputs. This is a property of
  the budget, not an error of the model.
* The views' SPEF carries 8% more wire capacitance than the sign-off's
  extraction (above), which makes the model's paths slower. That raises the
  model's hold slack at the inputs and lowers its setup slack.
* The clock-to-output arcs of the models are shorter than the same paths in the
  session that wrote them. At the fast corner the arc to ``res_valid`` is
  337.5 ps, where the flat path in that session reads 351.6 ps with its own
  load. We have not traced this, so the model is up to 22 ps optimistic on
  output setup (27 ps in the ``shift`` mode).

The sign-off's table keeps the worst path of each endpoint only, so for an
input that fans out, a path from the port can hide behind another start point
at the same endpoint. The -27.0 ps of ``snap_valid`` at the slow corner is
probably such a case, which was not checked.

Until these are settled, the top should use the models for connectivity, loads
and hold at the block's outputs, and for the rest add the differences above as
margin (20 ps on input setup, 50 ps on input hold and 30 ps on output setup)
or take the sign-off's own port slack.

The check was seen to fail on bad inputs. With the ``reg_ack`` pin deleted
from a copy of the slow model it printed ``FAIL: reg_ack: not a pin of
doa_func_slow.lib`` among its faults (434 instead of 433) and exited 1, and
pointed at the early sign-off run, which holds no slack check, it printed
``FAIL: build/signoff/doa.early/report.json: the slack check did not run`` and
exited 1. Revision B's comparison has not run, since neither its views nor its
sign-off run exist yet.

What was not done
-----------------

The views were not timed at a top level against flat timing, the GDS was not
checked by DRC or LVS outside the sign-off's own run on the layout, and no
typical-corner model of the ``shift`` mode is written. Revision B's views,
figures and comparison wait for its ECO database and sign-off run.
