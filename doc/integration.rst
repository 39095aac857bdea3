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
     - run r14, signed off (``SIGNOFF PASS``)
     - ``make views`` at commit 2490c6d on run r14's database, in
       ``build/views/a``
   * - B
     - threshold Jacobi: a rotation whose off-diagonal pivot is below 2^-k of
       the block scale is skipped
     - ECO on run r14's routed database, sign-off run r15 (``SIGNOFF PASS``)
     - ``make views-revb`` at commit 2490c6d on the ECO database of run r15,
       in ``build/views/b``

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
clock leaves and scan chains. On run r14's database it adds 126 cells, removes
20, and moves and resizes none, and its 20 new flops sit on existing clock leaf
nets, as the ECO's layout checks of run r15 count them. The top therefore sees
the same LEF abstract, bump sites and clock ports in both revisions. What
changes is timing at the ports, the scan chain lengths and polarities, and
power. Revision A's figures below come from run r14 and revision B's from run
r15, each from that run's whole sign-off and the project's own checks in the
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
sign-off's own, in the whole sign-off runs r14 (revision A) and r15 (revision
B). For example, at the slow corner a snapshot bit of revision A may arrive at
the ``snap_data`` pin up to 293.4 + 470 = 763.4 ps after the ``clk_core`` edge
at the block's clock pin.

.. list-table::
   :header-rows: 1

   * - clock
     - slow (SS)
     - typical (TT)
     - fast (FF)
   * - ``clk_core``, revision A (r14)
     - 293.4 ps
     - 217.3 ps
     - 174.8 ps
   * - ``clk_reg``, revision A (r14)
     - 87.8 ps
     - 59.6 ps
     - 44.3 ps
   * - ``clk_core``, revision B (r15)
     - 293.5 ps
     - 217.4 ps
     - 174.8 ps
   * - ``clk_reg``, revision B (r15)
     - 88.1 ps
     - 59.8 ps
     - 44.5 ps

With the budgets counted from these arrivals, the sign-off leaves the slack
below at the ports, worst port of each group, setup at the slow corner and hold
at the fast one (the corners that bind). No path from or to a port runs
through an SRAM, so none of these figures rests on the SRAMs' typical-only
timing views.

.. list-table::
   :header-rows: 1

   * - ports, mode
     - setup, A (r14)
     - hold, A (r14)
     - setup, B (r15)
     - hold, B (r15)
   * - ``snap_*`` inputs, ``func``
     - 237.8 ps
     - 26.8 ps
     - 235.8 ps
     - 27.4 ps
   * - ``res_ready``, ``func``
     - 189.8 ps
     - 35.9 ps
     - 187.4 ps
     - 36.3 ps
   * - ``res_*`` outputs, ``func``
     - 201.6 ps
     - 57.7 ps
     - 179.7 ps
     - 57.0 ps
   * - ``snap_ready``, ``func``
     - 333.1 ps
     - 71.6 ps
     - 335.3 ps
     - 71.0 ps
   * - ``reg_*`` inputs, ``func``
     - 4,987.5 ps
     - 15.2 ps
     - 4,987.9 ps
     - 11.2 ps
   * - ``reg_*`` outputs, ``func``
     - 4,800.0 ps
     - 53.3 ps
     - 4,799.0 ps
     - 53.2 ps
   * - ``scan_in``, ``shift``
     - 4,907.4 ps
     - 19.5 ps
     - 4,908.2 ps
     - 20.1 ps
   * - ``scan_out``, ``shift``
     - 4,927.9 ps
     - 116.9 ps
     - 4,888.0 ps
     - 124.4 ps

The register port and the scan ports have their 4.5 ns budgets almost untouched
on setup, so the small hold slack of the register port's inputs and of
``scan_in`` is the figure to watch there. The ECO takes 21.9 ps from the setup
slack of ``res_valid`` at the slow corner (179.7 against 201.6 ps), on the same
path from the core reset synchroniser (``u_core_reset.stage2``). A flat timing
session on run r15's layout (made as for revision A below) finds that path
23.9 ps slower, and a later reference register gives 2.1 ps back. Of the
23.9 ps, 10.8 ps lie at the inverter ``rebuffer6907``, whose net now also
drives a new gate of the ECO (``eco_revb_cell_187``), and 6.2 ps at the output
buffer. The rest was not taken apart. The ECO also takes 39.9 ps from
``scan_out[7]``, because the new flop ``u_reg_front.held_thresh[4]`` now ends
chain 7.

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
r14 for revision A and on the ECO netlist in run r15 for revision B. Revision
B's 20 new flops join chain 1 (ten of them) and chains 2 and 7 (five each).
That turns the polarity of chains 2 and 7, so the SoC's test patterns differ
between the revisions.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops, A (r14)
     - ``scan_out``, A (r14)
     - flops, B (r15)
     - ``scan_out``, B (r15)
   * - 0
     - ``clk_core``
     - 2,143
     - inverted
     - 2,143
     - inverted
   * - 1
     - ``clk_core``
     - 2,143
     - inverted
     - 2,153
     - inverted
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
2,153 in revision B (21.53 us). For the SoC's test timing we hand over the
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
VSS pairs every 25 um. The two straps of each M6 and M8 pair stand 1.0 um
apart. M6 reaches M8 through one VDD and one VSS via stack in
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
     - revision A (run r14)
     - revision B (run r15)
   * - power of the ``workload`` run, typical corner
     - 69.7 mW (estimate)
     - 69.7 mW (estimate)
   * - of which in the ten macros, as the IR analysis takes it
     - 39.1 mW (estimate)
     - 39.1 mW (estimate)
   * - of which in the clock network
     - 7.1 mW
     - 7.1 mW
   * - of which in flops
     - 12.2 mW
     - 12.2 mW
   * - of which in other logic
     - 11.3 mW
     - 11.3 mW
   * - leakage, within the above
     - 1.3 mW (estimate), 1.29 mW of it in the macros
     - 1.3 mW (estimate), 1.29 mW of it in the macros
   * - static drop on VDD
     - 2.27% (15.9 mV) at ``u_root0``, an estimate
     - 2.27% (15.9 mV) at ``u_root0``, an estimate
   * - static drop on VSS
     - 1.98% (13.8 mV) at ``u_root0``, an estimate
     - 1.98% (13.8 mV) at ``u_root0``, an estimate
   * - share of the 3% left to the SoC
     - 0.73% of VDD
     - 0.73% of VDD

The power, macro, leakage and drop figures are estimates, because the SRAMs
have typical-only Liberty views and no other power data. Note how the
sign-off's power and IR checks take macro power: the specification's figures
(2.0 mW for each 256x64 and 64x256 memory, 1.0 mW for each 128x64 and 0.4 mW
for each 32x46, 14.8 mW together) are added to the power that the macros' own
Liberty views give, not put in its place. In run r14 the Liberty views give the
ten macros 24.3 mW (2.42 to 2.45 mW each, almost all internal power), so the
analysis carries 24.3 + 14.8 = 39.1 mW of macro power. Without the views' own
share the block would draw about 45.4 mW. Run r15 gives the same 24.3 mW and
45.4 mW for revision B. The worst point of both rails lies at the root memory
``u_root0`` in both revisions, which the analysis loads with 2.83 mW against
the specification's 0.4 mW. The drops are therefore conservative, but by how
much was not computed, since that needs an IR run with the views' macro power
taken out. Until such a run exists, the SoC should plan with 2.27% and 0.73%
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
       platform's extraction rules. The slow Liberty is read before the
       platform's ``setRC.tcl``, whose via resistances are in the Liberty's
       units, and the script stops if a cut of M1 to M7 has less than 1 Ohm
       (seen to stop at 0.0172 Ohm on V1 with no Liberty given). ASAP7's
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
``res_valid`` at zero clock slew and the smallest load of the tables (2.17 fF)
are these:

.. list-table::
   :header-rows: 1

   * - model
     - shortest, A (r14)
     - longest, A (r14)
     - shortest, B (r15)
     - longest, B (r15)
   * - slow
     - 440.5 ps
     - 600.8 ps
     - 517.7 ps
     - 626.8 ps
   * - typical
     - 315.1 ps
     - 440.1 ps
     - 366.4 ps
     - 455.6 ps
   * - fast
     - 244.1 ps
     - 347.2 ps
     - 280.1 ps
     - 358.1 ps

In both revisions the longest path to ``res_valid`` starts at the core reset
synchroniser (``u_core_reset.stage2``), as the sign-off's timing tables of runs
r14 and r15 show. The SRAMs have typical views only, so every arc that runs
through an SRAM is an estimate. None of the port arcs does.

Revision A's views were rebuilt at commit 2490c6d by ``make views`` from run
r14's routed database, and the sums in ``sources.sha256`` give the same GDS as
the one that the r14 sign-off read. Revision B's views were rebuilt at the same
commit by ``make views-revb`` from the ECO database of run r15, and the r15 sign-off read that same database (the GDS sums agree). The
LEF abstracts of the two revisions are byte for byte the same, as the frozen
outline, pins and grid require.

The views' SPEF is not the sign-off's extraction. For revision A it carries
142.3 pF of wire capacitance, 8.2% more than the 131.5 pF of run r14's own
extraction of the same layout, and 33.5 MOhm of resistance, 1.8% less than the
sign-off's 34.1 MOhm (summed over every resistor of the two files). For
revision B the figures are 142.8 against 132.0 pF and 33.6 against 34.2 MOhm
(run r15). The resistance agrees since the via fix of the next section, and
the extra capacitance lies in the two extraction engines. At the slow corner
the clock reaches the port registers about 2 ps earlier with the views' SPEF
than with the sign-off's.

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
and a whole sign-off run writes both in the same form. For runs r14 and r15 the
targets were therefore pointed at the whole runs' folders, and no slack-only
run was made::

   make port-budgets SLACK_RUN=build/signoff/doa
   make port-budgets-revb SLACK_RUN_REVB=build/signoff/doa_revb

Each runs the script once a mode. For revision A and the functional mode that
is::

   KIT=/opt/orfs/flow/platforms/asap7/lib/NLDM
   python3 scripts/port_budgets.py --mode func --views build/views/a \
     --signoff build/signoff/doa --limits signoff/doa.limits.toml \
     --corner slow=SS=$KIT/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
     --corner fast=FF=$KIT/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz \
     --tolerance-ps 10 --work build/views/a/budgets \
     > build/views/a/budgets_func.txt

The check fails on both revisions, on the views rebuilt at commit 2490c6d.
Revision B has 20 comparisons more in the functional mode, because the field
THRESH gives five more ``reg_wdata`` bits a path. In every case the largest
difference lies at the hold of a ``clk_core`` input at the slow corner.

.. list-table::
   :header-rows: 1

   * - figure
     - revision A (r14)
     - revision B (r15)
   * - comparisons within 10 ps, mode ``func``
     - 429 of 720
     - 439 of 740
   * - comparisons within 10 ps, mode ``shift``
     - 31 of 64
     - 31 of 64
   * - largest difference, mode ``func``
     - +28.9 ps, ``res_ready`` hold, slow (123.7 against 94.7 ps)
     - +30.9 ps, ``res_ready`` hold, slow (123.3 against 92.4 ps)
   * - largest difference, mode ``shift``
     - +28.1 ps, ``scan_in[2]`` hold, slow (129.9 against 101.9 ps)
     - +30.0 ps, ``scan_in[2]`` hold, slow (129.9 against 99.9 ps)

The differences, model minus sign-off, fall into these ranges in the
functional mode:

.. list-table::
   :header-rows: 1

   * - ports
     - A (r14), slow
     - A (r14), fast
     - B (r15), slow
     - B (r15), fast
   * - ``clk_core`` inputs, setup
     - -7.2 to +21.7 ps
     - +7.5 to +12.1 ps
     - -5.1 to +23.8 ps
     - +7.0 to +11.5 ps
   * - ``clk_core`` inputs, hold
     - +25.7 to +28.9 ps
     - +15.1 to +17.3 ps
     - +27.6 to +30.9 ps
     - +14.4 to +16.6 ps
   * - ``clk_core`` outputs, setup
     - -4.5 to +6.0 ps
     - -1.9 to +5.0 ps
     - -6.6 to +4.6 ps
     - -1.4 to +5.9 ps
   * - ``clk_core`` outputs, hold
     - -3.6 to +6.9 ps
     - -3.2 to +0.9 ps
     - -5.4 to +5.0 ps
     - -2.5 to +1.5 ps
   * - ``clk_reg`` inputs, setup and hold
     - +12.6 to +14.0 ps
     - +5.2 to +6.2 ps
     - +9.1 to +14.0 ps
     - +4.9 to +6.7 ps
   * - ``clk_reg`` outputs, setup and hold
     - -0.4 to +8.7 ps
     - +0.1 to +4.7 ps
     - +1.2 to +10.2 ps
     - +0.0 to +4.6 ps

The models agree with the sign-off on the outputs at both corners (all but
``reg_rdata[4]`` at +10.2 ps in revision B) and on the register port's inputs
at the fast corner. The ``clk_core`` inputs fail at both corners, on hold and,
for all but one or two ports, on setup. In the ``shift`` mode ``scan_in``
shows the same pattern, from +17.9 to +28.1 ps on hold at the slow corner in
revision A (+16.5 to +30.0 ps in revision B), and four of the sixteen slow
``scan_out`` comparisons miss, by up to 16.6 ps (13.6 ps in revision B).

We took revision A apart in flat timing sessions at the slow corner (run r14's
routed database and final netlist, loaded as the sign-off's timing scripts load
them, and the functional SDC with its 5% derates and port budgets, once with
the sign-off's extraction and once with the views' SPEF). With the sign-off's
extraction such a session gives the sign-off's slacks of ``snap_data[11]``
(418.6 ps setup, 98.9 ps hold) and ``res_valid`` (201.6 ps setup) to 0.01 ps.
Three causes account for the differences there:

* The sign-off counts a budget from one reference register's clock arrival,
  its late arrival for setup and its early arrival for hold, and both are
  derated. The wrapper can only use the mean. The reference register of
  ``clk_core`` (``u_front_end.window_i[14][1]``) arrives 270.2 ps early and
  316.6 ps late, 23.2 ps either side of its mean of 293.4 ps. The model
  therefore gains 23.2 ps on setup and hold at the inputs and loses as much at
  the outputs. This is a property of the budget, not an error of the model.
* Up to commit 2490c6d the views' SPEF held half the resistance of the
  sign-off's extraction (17.0 against 34.5 MOhm on run r11), because the view
  script sourced the platform's ``setRC.tcl`` before any Liberty was read. The
  via values there, which are in the Liberty's kilohms, were taken as ohms, and
  every cut was extracted at a thousandth of its resistance (0.0172 Ohm in
  place of 17.2 Ohm on V1). On r11's views this made the clock reach
  ``u_ingress.in_data[11]`` 11.1 ps early and put 15.5 ps into the model's
  hold slack of ``snap_data[11]``. The script now reads the slow Liberty first
  (see the views above). On the views rebuilt on run r14's database the SPEF
  holds 33.5 against 34.1 MOhm, and the clock arrives late at 307.8 against
  310.0 ps at ``u_ingress.in_data[11]`` and 295.9 against 298.2 ps at
  ``u_core_reset.stage2``. The capacitance stays 8% above the sign-off's
  (142.3 against 131.5 pF). On run r11 this was also so when the layout was
  read from the DEF that the sign-off reads, so it lies in the two extraction
  engines and not in the layout. Counted from the sign-off's reference
  register, the views' SPEF now adds 3.8 ps to the hold slack of
  ``snap_data[11]``, takes 3.2 ps from its setup slack, and makes the path to
  ``res_valid`` 1.9 ps slower (636.2 against 634.3 ps without derates).
* At the inputs the model agrees with the flat session on the same SPEF to
  0.3 ps. Its clock-to-output arcs carry none of the derates. The functional
  SDC derates cells and nets by 5% each way and the SRAM macros by 10%, and the
  model session reads it, but the layout tool's ``write_timing_model`` applies
  the derates to the check arcs only. On run r11's views the arcs to
  ``res_valid`` stayed the same to the last digit with the derates removed or
  raised, while the constraints of ``snap_data[11]`` each dropped by about
  20 ps without them, and OpenROAD's own ``write_timing_model`` carried the
  derates only in part (669.3 ps for this arc against its own derated
  691.3 ps). This lies in the tools and not in the view script, so it was not
  fixed here. On r14's views the longest path to
  ``res_valid`` arrives at 636.2 ps in the flat session without derates and at
  668.0 ps with them, and the wrapper, with the same BUFx4 driver on
  ``clk_core`` and 5 fF, gives 636.8 ps. A cell derate that the top sets on the
  model's instance does reach these arcs and leaves the check arcs alone. The
  wrapper sets none, so the outputs gain about 32 ps, which largely cancels
  the 23.2 ps that the mean arrival costs them (first item). With 5% each way
  set on the model's instance in the wrapper, the setup differences of the
  ``clk_core`` outputs at the slow corner become -28.0 to -21.6 ps, against
  -4.5 to +6.0 ps without it. The fast corner was not taken apart in this way.

Added up, these give +27.3 ps for the hold of ``snap_data[11]`` (23.2 + 3.8 +
0.3, and the check prints +27.3 ps), +20.3 ps for its setup (+20.4 ps) and
+6.0 ps for the setup of ``res_valid`` (31.7 - 23.2 - 1.9 - 0.6, and the check
prints +6.0 ps).

The sign-off's table keeps the worst path of each endpoint only, so for an
input that fans out, a path from the port can hide behind another start point
at the same endpoint. This is the case for ``snap_valid`` at the slow corner
(-7.2 ps in revision A). The flat session finds a path from it to
``u_ingress.held[8]`` with 219.1 ps of setup slack under the sign-off's
budget, where the sign-off's table gives the port 237.8 ps. Against 219.1 ps
the model's 230.6 ps is +11.6 ps, 8.7 ps short of the +20.3 ps of
``snap_data[11]``, which was not traced. The sign-off's port slack can
therefore be optimistic for a port that fans out, by 18.8 ps in this case.
Revision B's differences were not taken apart in this way.

Until these are settled, the top should use the models for connectivity and
loads, and add the largest differences of both revisions and modes as margin
(27 ps on input setup, 31 ps on input hold and 17 ps at the outputs), or take
the sign-off's own port slack, which is 18.8 ps optimistic for the setup of
``snap_valid`` (above).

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
typical-corner model of the ``shift`` mode is written. The comparison of the
models with the sign-off fails on both revisions and stays a listed miss at
its 10 ps tolerance. Its causes were measured on revision A at the slow corner
only. The model's clock-to-output arcs without derates lie in the layout
tool's model writer and were not fixed, and the views' 8% of extra wire
capacitance was not traced further than the two extraction engines.
