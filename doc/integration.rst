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
     - run r11, signed off (``SIGNOFF PASS``)
     - ``make views`` in run r11, in ``build/views/a``
   * - B
     - threshold Jacobi: a rotation whose off-diagonal pivot is below 2^-k of
       the block scale is skipped
     - ECO on run r11's routed database, sign-off run r12 (``SIGNOFF PASS``)
     - ``make views-revb`` on the ECO database of run r12, in
       ``build/views/b``

Revision B adds the 5-bit threshold k, the field THRESH in CTRL bits 12:8
(address 0x004, read and write). Its reset value is 0, and with k = 0 no
rotation is skipped, so the angles are bit for bit those of revision A. In
revision A the same bits read as zero and ignore writes, so software can tell
the revisions apart by writing a non-zero k and reading it back. The test and
its bounds are given in the specification (section "Revision B"), and the
detection from which a newly written k applies in the interface document
(section "Requests that meet").

The ECO keeps the macros, pins, power grid and clock tree of revision A. It
adds at most 150 cells and moves at most 400, and its new flops join existing
clock leaves and scan chains. On run r11's database it adds 125 cells, removes
20, resizes one and moves none, and its 20 new flops sit on existing clock leaf
nets, as the ECO's layout checks of run r12 count them. The top therefore sees
the same LEF abstract, bump sites and clock ports in both revisions. What
changes is timing at the ports, the scan chain lengths and polarities, and
power. Revision A's figures below come from run r11 and revision B's from run
r12, each from that run's whole sign-off and the project's own checks in the
same build.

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
to turn a budget into a delay at the block's pin. The figures below are the
sign-off's own, in the whole sign-off runs r11 (revision A) and r12 (revision
B). For example, at the slow corner a snapshot bit of revision A may arrive at
the ``snap_data`` pin up to 303.1 + 470 = 773.1 ps after the ``clk_core`` edge
at the block's clock pin.

.. list-table::
   :header-rows: 1

   * - clock
     - slow (SS)
     - typical (TT)
     - fast (FF)
   * - ``clk_core``, revision A (r11)
     - 303.1 ps
     - 223.4 ps
     - 178.9 ps
   * - ``clk_reg``, revision A (r11)
     - 88.3 ps
     - 60.0 ps
     - 44.5 ps
   * - ``clk_core``, revision B (r12)
     - 303.3 ps
     - 223.5 ps
     - 179.0 ps
   * - ``clk_reg``, revision B (r12)
     - 88.6 ps
     - 60.1 ps
     - 44.6 ps

With the budgets counted from these arrivals, the sign-off leaves the slack
below at the ports, worst port of each group, setup at the slow corner and hold
at the fast one (the corners that bind). No path from or to a port runs
through an SRAM, so none of these figures rests on the SRAMs' typical-only
timing views.

.. list-table::
   :header-rows: 1

   * - ports, mode
     - setup, A (r11)
     - hold, A (r11)
     - setup, B (r12)
     - hold, B (r12)
   * - ``snap_*`` inputs, ``func``
     - 251.3 ps
     - 22.5 ps
     - 252.7 ps
     - 21.6 ps
   * - ``res_ready``, ``func``
     - 223.6 ps
     - 29.8 ps
     - 223.8 ps
     - 29.9 ps
   * - ``res_*`` outputs, ``func``
     - 169.5 ps
     - 54.2 ps
     - 138.1 ps
     - 54.1 ps
   * - ``snap_ready``, ``func``
     - 289.1 ps
     - 74.4 ps
     - 288.9 ps
     - 75.2 ps
   * - ``reg_*`` inputs, ``func``
     - 4,986.6 ps
     - 11.0 ps
     - 4,987.8 ps
     - 10.5 ps
   * - ``reg_*`` outputs, ``func``
     - 4,792.9 ps
     - 53.5 ps
     - 4,790.7 ps
     - 53.4 ps
   * - ``scan_in``, ``shift``
     - 4,911.1 ps
     - 18.9 ps
     - 4,911.8 ps
     - 18.9 ps
   * - ``scan_out``, ``shift``
     - 4,919.0 ps
     - 123.8 ps
     - 4,916.4 ps
     - 124.1 ps

The register port and the scan ports have their 4.5 ns budgets almost untouched
on setup, so the small hold slack of ``reg_addr`` and ``scan_in`` is the figure
to watch there. The ECO takes 31.4 ps from the setup slack of ``res_valid`` at
the slow corner (138.1 against 169.5 ps). We have not looked into why.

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
inverters is odd. The lengths and polarities below are those that the scan
shift check traced and then saw at ``scan_out``, on the placed netlist of run
r11 for revision A and on the ECO netlist in run r12 for revision B. Revision
B's 20 new flops join chains 0, 1, 2 and 7, five each, which turns the
polarity of all four, so the SoC's test patterns differ between the revisions.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops, A (r11)
     - ``scan_out``, A (r11)
     - flops, B (r12)
     - ``scan_out``, B (r12)
   * - 0
     - ``clk_core``
     - 2,143
     - inverted
     - 2,148
     - as shifted in
   * - 1
     - ``clk_core``
     - 2,143
     - inverted
     - 2,148
     - as shifted in
   * - 2
     - ``clk_core``
     - 2,145
     - inverted
     - 2,150
     - as shifted in
   * - 3
     - ``clk_core``
     - 2,144
     - as shifted in
     - 2,144
     - as shifted in
   * - 4
     - ``clk_core``
     - 2,143
     - inverted
     - 2,143
     - inverted
   * - 5
     - ``clk_core``
     - 2,143
     - inverted
     - 2,143
     - inverted
   * - 6
     - ``clk_core``
     - 2,144
     - as shifted in
     - 2,144
     - as shifted in
   * - 7
     - ``clk_reg``
     - 50
     - as shifted in
     - 55
     - inverted

A full load takes 2,145 shift cycles in revision A (21.45 us at 100 MHz) and
2,150 in revision B (21.50 us). For the SoC's test timing we hand over the
``shift`` mode's own SDC and timing models at the slow and fast corners, in
which ``scan_in`` and ``scan_out`` carry the 4.5 ns budget against the clock of
their chain. ``scan_en`` is held by case analysis in both signed-off modes, so
its switching between shift and capture is not timed. The test controller must
change it only while both clocks are stopped. Capture runs in the functional
mode's timing, since ``scan_en`` low is that mode.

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
     - revision A (run r11)
     - revision B (run r12)
   * - power of the ``workload`` run, typical corner
     - 69.9 mW (estimate)
     - 69.9 mW (estimate)
   * - of which in the ten macros, as the IR analysis takes it
     - 39.1 mW (estimate)
     - 39.1 mW (estimate)
   * - of which in the clock network
     - 7.2 mW
     - 7.2 mW
   * - of which in flops
     - 12.2 mW
     - 12.2 mW
   * - of which in other logic
     - 11.4 mW
     - 11.4 mW
   * - leakage, within the above
     - 1.3 mW (estimate), 1.29 mW of it in the macros
     - 1.3 mW (estimate), 1.29 mW of it in the macros
   * - static drop on VDD
     - 2.26% (15.8 mV) at ``u_root0``, an estimate
     - 2.26% (15.8 mV) at ``u_root0``, an estimate
   * - static drop on VSS
     - 1.98% (13.8 mV) at ``u_root0``, an estimate
     - 1.98% (13.8 mV) at ``u_root0``, an estimate
   * - share of the 3% left to the SoC
     - 0.74% of VDD
     - 0.74% of VDD

The power, macro, leakage and drop figures are estimates, because the SRAMs
have typical-only Liberty views and no other power data. Note how the
sign-off's power and IR checks take macro power: the specification's figures
(2.0 mW for each 256x64 and 64x256 memory, 1.0 mW for each 128x64 and 0.4 mW
for each 32x46, 14.8 mW together) are added to the power that the macros' own
Liberty views give, not put in its place. In run r11 the Liberty views give the
ten macros 24.3 mW (2.42 to 2.45 mW each, almost all internal power), so the
analysis carries 24.3 + 14.8 = 39.1 mW of macro power. Without the views' own
share the block would draw about 45.6 mW. Run r12 gives the same 24.3 mW and
45.6 mW for revision B. The worst point of both rails lies at the root memory
``u_root0`` in both revisions, which the analysis loads with 2.83 mW against
the specification's 0.4 mW. The drops are therefore conservative, but by how
much was not computed, since that needs an IR run with the views' macro power
taken out. Until such a run exists, the SoC should plan with 2.26% and 0.74%
for either revision.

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
       platform's extraction rules, after the platform's ``setRC.tcl``, which
       is meant to give the vias their resistance (but see below). ASAP7's
       rules hold a single process corner, so every corner's RC is the same
       and the three files are links to that one extraction.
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

Each output of a model has two arcs from its clock, one for the shortest path
and one for the longest. For example, the rise delays from ``clk_core`` to
``res_valid`` at zero clock slew and the smallest load of the tables (2.39 fF)
are these:

.. list-table::
   :header-rows: 1

   * - model
     - shortest, A (r11)
     - longest, A (r11)
     - shortest, B (r12)
     - longest, B (r12)
   * - slow
     - 423.9 ps
     - 630.9 ps
     - 503.3 ps
     - 665.2 ps
   * - typical
     - 303.4 ps
     - 454.3 ps
     - 355.8 ps
     - 476.5 ps
   * - fast
     - 235.4 ps
     - 352.6 ps
     - 272.1 ps
     - 367.5 ps

In revision A the longest path to ``res_valid`` starts at the core reset
synchroniser (``u_core_reset.stage2``), as a flat timing session on run r11's
netlist shows. The SRAMs have typical views only, so every arc that runs
through an SRAM is an estimate. None of the port arcs does.

Revision A's views were written on this recipe by ``make views`` in run r11,
from that run's routed database. The sums in ``sources.sha256`` give the same
GDS as the one that the r11 sign-off read. Revision B's views were written by
``make views-revb`` from the ECO database, and the r12 sign-off read that same
database (the GDS sums agree). The LEF abstracts of the two revisions are byte
for byte the same, as the frozen outline, pins and grid require.

The views' SPEF is not the sign-off's extraction. For revision A it carries
145.1 pF of wire capacitance, against 134.2 pF in run r11's own extraction of
the same layout, but only half of its resistance (17.0 against 34.5 MOhm,
summed over every resistor of the two files). The views' extraction probably
lacks the via resistances that the sign-off sets, but this was not traced. At
the slow corner the clock therefore reaches the port registers about 22 ps
earlier with the views' SPEF than with the sign-off's, and the models are
somewhat faster than the sign-off's timing. For revision B the SPEF carries
145.7 pF against 134.8 pF in run r12's extraction, and 17.1 against 34.6 MOhm
of resistance.

Timing the models against the sign-off
--------------------------------------

``make port-budgets`` (``make port-budgets-revb`` for revision B) checks that
the slow and fast models give the same slack at every budgeted port as the
block's own sign-off timing. ``scripts/port_budgets.py`` writes a wrapper that
holds one instance of the model and nothing else, and times it in OpenSTA, a
session a corner. It applies the locked budgets of each mode as the sign-off
applied them, with the clocks and uncertainties that the sign-off recorded and
the drivers and loads of the locked limits, and moves each budget by the mean
clock arrival of its clock at that corner, since the model's arcs start at the
clock pin. It then compares each port's worst setup and hold slack with the
sign-off's slack of the same port, as the tables of a sign-off run give it. A
port fails where the two differ by more than 10 ps, where only one side has a
path, or where the model lacks the port. The check also fails when the sign-off
run holds no slack check for a corner, or applied other budgets than the locked
ones. Ports without any path on either side (the unused register address and
data bits) are listed and pass.

The make targets make a slack-only sign-off run for the comparison (``signoff
run --only slack`` at two jobs, into ``build/signoff/views-slack`` and
``build/signoff/revb-slack``). The script reads nothing of that run but the
slack check in its ``report.json`` and the timing tables under ``timing/``,
and a whole sign-off run writes both in the same form. For runs r11 and r12 it
was therefore run by its own command line on the whole runs' folders, and no
slack-only run was made. For revision A and the functional mode (the ``shift``
mode and revision B alike)::

   KIT=/opt/orfs/flow/platforms/asap7/lib/NLDM
   python3 scripts/port_budgets.py --mode func --views build/views/a \
     --signoff build/signoff/doa --limits signoff/doa.limits.toml \
     --corner slow=SS=$KIT/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
     --corner fast=FF=$KIT/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz \
     --tolerance-ps 10 --work build/views/a/budgets \
     > build/views/a/budgets_func.txt

The check fails on both revisions, as it did on run r10. The largest
difference is at the hold of the ``clk_core`` inputs at the slow corner in
every case. Revision B has 20 comparisons more in the functional mode, because
the field THRESH gives five more ``reg_wdata`` bits a path.

.. list-table::
   :header-rows: 1

   * - figure
     - revision A (r11)
     - revision B (r12)
   * - comparisons within 10 ps, mode ``func``
     - 348 of 720
     - 364 of 740
   * - comparisons within 10 ps, mode ``shift``
     - 16 of 64
     - 16 of 64
   * - largest difference, mode ``func``
     - +39.4 ps, ``snap_valid`` hold, slow (133.2 against 93.7 ps)
     - +39.2 ps, ``snap_valid`` hold, slow (132.6 against 93.3 ps)
   * - largest difference, mode ``shift``
     - +43.3 ps, ``scan_in[6]`` hold, slow (108.5 against 65.1 ps)
     - +42.4 ps, ``scan_in[6]`` hold, slow (108.4 against 66.0 ps)

The differences, model minus sign-off, fall into these ranges in the
functional mode:

.. list-table::
   :header-rows: 1

   * - ports
     - A (r11), slow
     - A (r11), fast
     - B (r12), slow
     - B (r12), fast
   * - ``clk_core`` inputs, setup
     - -10.5 to +17.8 ps
     - +1.1 to +5.8 ps
     - -11.4 to +16.7 ps
     - +0.9 to +5.6 ps
   * - ``clk_core`` inputs, hold
     - +33.6 to +39.4 ps
     - +23.6 to +25.5 ps
     - +32.7 to +39.2 ps
     - +24.2 to +26.1 ps
   * - ``clk_core`` outputs, setup
     - +2.5 to +16.6 ps
     - +6.9 to +17.1 ps
     - +2.8 to +16.8 ps
     - +6.5 to +16.6 ps
   * - ``clk_core`` outputs, hold
     - -15.1 to -6.1 ps
     - -11.8 to -8.6 ps
     - -14.2 to -5.2 ps
     - -11.8 to -8.6 ps
   * - ``clk_reg`` inputs, setup and hold
     - +12.7 to +13.6 ps
     - +5.6 to +6.0 ps
     - +9.7 to +13.9 ps
     - +5.0 to +6.9 ps
   * - ``clk_reg`` outputs, setup and hold
     - -0.5 to +11.5 ps
     - +0.3 to +7.7 ps
     - +1.2 to +13.1 ps
     - +0.3 to +7.7 ps

The models agree with the sign-off on the register port at the fast corner, on
its outputs at the slow corner and on the setup of the ``clk_core`` inputs at
the fast corner, and not on the rest. In the ``shift`` mode the scan ports show
the same pattern, from +32.1 to +43.3 ps on ``scan_in`` hold at the slow corner
in revision A (+31.2 to +42.4 ps in revision B).

We took revision A apart in flat timing sessions at the slow corner (OpenSTA,
run r11's final netlist, the functional SDC with its 5% derates, once with the
sign-off's extraction and once with the views' SPEF and the model's SDC). With
the sign-off's extraction, and the budgets counted from the reference
register's arrivals below, such a session gives the sign-off's slacks of
``snap_data[11]`` and ``res_valid`` to 0.1 ps. Three causes account for the
differences there:

* The sign-off counts a budget from one reference register's clock arrival,
  its late arrival for setup and its early arrival for hold, and both are
  derated. The wrapper can only use the mean. The reference register of
  ``clk_core`` (``u_root_finder.u_iteration.own_1_re[9]``) arrives 277.3 ps
  early and 328.9 ps late, 25.8 ps either side of its mean of 303.1 ps. The
  model therefore gains 25.8 ps on setup and hold at the inputs and loses as
  much at the outputs. This is a property of the budget, not an error of the
  model.
* The views' SPEF of run r11 holds half the resistance of the sign-off's
  extraction (17.0 against 34.5 MOhm summed over the nets, 53.3 against
  119.4 Ohm on ``clk_core``) because its vias have almost none. The view script
  sourced the platform's ``setRC.tcl`` before any Liberty was read, so the via
  values there, which are in the Liberty's kilohms, were taken as ohms and
  every cut was extracted at a thousandth of its resistance (0.0172 Ohm in
  place of 17.2 Ohm on V1). The metal itself agrees (50.0 against 50.4 Ohm on
  the M5 run of ``clk_core``), and the 66 Ohm missing on that net are its four
  cuts and their stubs. In the flat session r11's SPEF gave a late clock
  arrival of 305.1 ps at ``u_ingress.in_data[11]`` against the sign-off's
  327.4 ps, and only half of that gap comes from the SPEF. The model's SDC has
  no driving cell on ``clk_core``, which accounts for 11.2 ps (316.3 ps on r11's
  SPEF with the functional SDC), and the vias for the other 11.1 ps. The
  wrapper drives ``clk_core`` as the sign-off does, so of the two only the vias
  reached the port budgets. Since the wrapper moves the budgets by the
  sign-off's arrival, they added 15.5 ps to the model's hold slack of
  ``snap_data[11]``, took 10.1 ps from its setup slack and added 19.1 ps to the
  setup slack of ``res_valid``. The view script now reads the slow Liberty before
  ``setRC.tcl`` and stops if a cut between M1 and M7 has less than 1 Ohm (seen
  to stop at 0.0172 Ohm on V1 with no Liberty given).

  With the views rebuilt on run r11's database at commit 8a483a5, the SPEF holds
  33.9 MOhm, 1.8% below the sign-off's, and with the functional SDC the clock
  arrives at 325.5 against 327.4 ps at ``u_ingress.in_data[11]`` and 321.9
  against 323.2 ps at ``u_core_reset.stage2``. The capacitance stays 8% above
  the sign-off's (145.1 against 134.2 pF), also when the layout is read from
  the DEF that the sign-off reads, so it lies in the two extraction engines
  and not in the layout. It makes the path to ``res_valid`` 5.0 ps slower
  (715.4 against 710.4 ps). On the rebuilt views the hold difference of
  ``snap_data[11]`` at the slow corner falls from +39.0 to +30.0 ps, its setup
  difference goes from +15.7 to +22.9 ps, and the setup difference of
  ``res_valid`` falls from +15.1 to +2.7 ps. The check still fails, with 429
  of 720 comparisons within 10 ps in mode ``func`` (348 on r11's views) and 35
  of 64 in mode ``shift`` (16). Its largest differences fall to +30.3 ps
  (``snap_valid`` hold, slow, from +39.4 ps) and +34.0 ps (``scan_in[6]``
  hold, slow, from +43.3 ps).
* At the inputs the model agrees with the flat session on the same SPEF to
  2.4 ps (``snap_data[11]`` hold 113.0 against 115.4 ps on r11's views). Its
  clock-to-output arcs are shorter, by 21.8 ps at ``res_valid`` in r11 (669.5
  against 691.3 ps), because they carry none of the derates. The functional
  SDC derates cells and nets by 5% each way and the SRAM macros by 10%, and the
  model session reads it, but the layout tool's ``write_timing_model`` applies
  the derates to the check arcs only. With the derates removed, the setup and
  hold constraints of ``snap_data[11]`` each drop by about 20 ps, while the
  arcs to ``res_valid`` stay the same to the last digit. They do so also under
  a late derate of 1.5 and under derates set on every instance and net. On r11's
  SPEF the longest path to ``res_valid`` arrives at 658.3 ps in the flat
  session without derates and at 691.3 ps with them (5% more). At the same
  conditions (ideal clock edge, 5 fF) the model's arc gives 658.9 ps. The
  669.5 ps seen in the wrapper adds 5.1 ps through the wrapper's driver on
  ``clk_core`` and 5.5 ps for the 19.7 ps clock slew that it gives. On the
  rebuilt views the figures are 670.7 ps flat without derates, 704.2 ps with
  them, 671.4 ps in the model at the same conditions and 681.9 ps in the
  wrapper. This lies in the tool and not in the view script, so it was not
  fixed here. OpenROAD's own ``write_timing_model``, tried on the same layout
  (read from its DEF), SPEF and SDC, gave 669.3 ps for this arc against its
  own derated 691.3 ps, so it does not carry the derates in full either.
  A cell derate that the top sets on the model's instance does reach these
  arcs and leaves the check arcs alone. The wrapper sets none, so the outputs
  gain about 33 ps, which largely cancels the 25.8 ps that the mean arrival
  costs them (first item). With 5% each way set on the model's instance in
  the wrapper, the setup differences of the ``clk_core`` outputs at the slow
  corner become -31.2 to -23.2 ps on the rebuilt views, against -6.0 to
  +4.0 ps without it. The fast corner was not taken apart in this way.

Added up, these give +38.9 ps for the hold of ``snap_data[11]`` (the check
prints +39.0 ps) and +15.1 ps for the setup of ``res_valid`` (+15.1 ps).

The sign-off's table keeps the worst path of each endpoint only, so for an
input that fans out, a path from the port can hide behind another start point
at the same endpoint. This is the case for ``snap_valid`` at the slow corner
(-10.5 ps in revision A): the flat session finds a path from it to
``u_ingress.held[8]`` with 233.6 ps of setup slack under the sign-off's
budget, where the sign-off's table gives the port 251.3 ps. Against 233.6 ps
the model's 240.8 ps is +7.2 ps, in line with the other inputs. The sign-off's
port slack can therefore be optimistic for a port that fans out, by 17.7 ps in
this case. Revision B's differences were not taken apart in this way.

Until these are settled, the top should use the models for connectivity, loads
and hold at the block's outputs, and for the rest add the differences above as
margin (20 ps on input setup, 50 ps on input hold and 30 ps on output setup),
or take the sign-off's own port slack, which is 17.7 ps optimistic for the
setup of ``snap_valid`` (above).

The check was seen to fail on bad inputs, on run r11's files. With the
``reg_ack`` pin deleted from a copy of the slow model it printed ``FAIL:
reg_ack: not a pin of doa_func_slow.lib`` in place of that pin's slow
comparisons and exited 1, and pointed at the folder of a CI run, which holds no
slack check, it printed ``FAIL: build/signoff/ci/report.json: the slack check
did not run`` and exited 1.

What was not done
-----------------

The views were not timed at a top level against flat timing, the GDS was not
checked by DRC or LVS outside the sign-off's own runs on the layout, and no
typical-corner model of the ``shift`` mode is written. The make targets
``port-budgets`` and ``port-budgets-revb`` were not run, since the script read
the whole runs r11 and r12 directly, so the slack-only runs that they make do
not exist in this build. The comparison fails on both revisions and stays a
listed miss at its 10 ps tolerance. Its causes were measured on revision A at
the slow corner only. Why the views' SPEF holds half the sign-off's resistance,
and why the model's clock-to-output arcs are shorter than the flat paths, was
not traced.
