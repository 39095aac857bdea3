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
     - ``make views`` at commit e84045a on run r14's database, committed in
       ``handoff/a``
   * - B
     - threshold Jacobi: a rotation whose off-diagonal pivot is below 2^-k of
       the block scale is skipped
     - ECO on run r14's routed database, sign-off run r15 (``SIGNOFF PASS``)
     - ``make views-revb`` at commit e84045a on the ECO database of run r15,
       committed in ``handoff/b``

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

Speed grades
------------

The block comes in two speed grades with one outline, one pin list and one
abstract: the released 850 MHz grade (``clk_core`` at 1,176 ps) and the
1 GHz grade (1,000 ps) at the same slow corner. Both build the same RTL; the
1 GHz grade differs in its layout (SLVT open to repair, a reset branch to the
port gates, its own clock tree and placement), so its timing models and
netlists are its own. The LEF abstracts of all four layouts are byte for byte
the released one (runs r24 and r25 against ``handoff/a/doa.lef``), and the
bump sites and M7 reservation are the same.

.. list-table::
   :header-rows: 1

   * - grade, revision
     - level
     - views
   * - 850 MHz, A
     - ``doa``
     - ``handoff/a``
   * - 850 MHz, B
     - ``doa_revb``
     - ``handoff/b``
   * - 1 GHz, A
     - ``doa_1g``
     - ``handoff/a_1g``
   * - 1 GHz, B
     - ``doa_1g_revb``
     - ``handoff/b_1g``

Each folder holds the LEF abstract, the Liberty models and the SDC of each mode
and corner, and ``SHA256SUMS``. The SDC of a grade has its core period
written in (1176 or 1000 ps in ``create_clock`` and in every ``set_max_delay``
of a crossing). The project's constraint files read it from
``DOA_CORE_PERIOD``, and ``scripts/grade_sdc.py`` writes each grade's copy
(see Views below). The port budgets are
the same in absolute time in both grades. ``make GRADE=1g views`` and
``make GRADE=1g views-revb`` rebuild the 1 GHz grade's netlist, GDS and
parasitics, whose sums stand in its ``SHA256SUMS``.

Parasitics. ASAP7's extraction rules hold one process corner, and the
sign-off extracts once and times its slow corner (maximum RC) and its fast
corner (minimum RC) on that same extraction: its run folder holds one
extraction script and the corners' SPEF files are copies of one file (seen in
the slack-only run ``build/1g/signoff/doa_1g-ports``). The 1 GHz grade's views
therefore carry one file, ``doa_rc_all_corners.spef``, for every corner, and
the top applies no scaling to it. The 850 MHz grade's views carry the same one
extraction under three corner names, ``doa_slow.spef``, ``doa_typical.spef``
and ``doa_fast.spef``, which share one sum; they are not three extractions.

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
database with its DEF, GDS and final netlist, and writes every view into an
output folder, along with ``sources.sha256``, the sums of the four inputs.
Revision A takes ``6_final.odb``, ``6_final.def``, ``6_final.gds`` and
``6_final.v`` of the finishing stage. Revision B takes
``build/revb/eco/doa_revb.odb``, ``doa_revb.def``, ``doa_revb.gds`` and
``doa_revb.v``, which the ECO writes.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - how it is made
   * - GDS
     - ``doa.gds``
     - KLayout's merge of the final DEF with the kit's cell layouts, as the
       finishing stage (or the ECO) wrote it, with the date records cleared.
       The SRAMs stay empty cells of their LEF size, because the kit ships no
       layout for them.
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
       Liberty, reads the SPEF and the functional SDC of that corner without its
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
     - One extraction of the routed DEF by OpenROAD with the platform's
       extraction rules, as the sign-off extracts. The slow Liberty is read before the
       platform's ``setRC.tcl``, whose via resistances are in the Liberty's
       units, and the script stops if a cut of M1 to M7 has less than 1 Ohm
       (seen to stop at 0.0172 Ohm on V1 with no Liberty given). ASAP7's
       rules hold a single process corner, so every corner's RC is the same
       and the three files are links to that one extraction.
   * - SDC
     - ``doa_func_slow.sdc``, ``doa_func_typical.sdc``, ``doa_func_fast.sdc``,
       ``doa_shift_slow.sdc``, ``doa_shift_typical.sdc``, ``doa_shift_fast.sdc``
     - The committed constraints of each mode, with the core period and the
       budgets' reference registers of this layout and corner written in. The
       models read copies without the driving cells (``sdc/`` in the output
       folder).

Every port budget counts from the clock's arrival at one register, the one
nearest the mean arrival, and that register differs between corners. For
``clk_core`` on revision A's layout of release 1.2 it is
``u_front_end.window_i[14][1]`` at the slow corner,
``u_reg_file.roots_max[10]`` at the typical one and
``u_packer.sent_status[4]`` at the fast one. Each mode therefore has one SDC for
each corner, named like its timing model, and the top must read the file of the
corner that it times. The files propagate the clocks, source nothing and read no
environment variable. Up to release 1.2 the hand-off had one SDC per mode,
which sourced the sign-off's SDC procedures (``/opt/signoff/sdc.tcl``). A timer
without them stopped at that line and applied no budget, and a timer with them
counted every budget from the clock port unless our own scripts had set
``::clock_tree_built``, about 293 ps early at the slow corner.

The recipe finds the registers by reading the project's SDC as the sign-off's
timing does, in one OpenROAD session for each mode and corner on the routed DEF
and the views' SPEF. ``make check-handoff-sdc`` (``check-handoff-sdc-revb`` for
revision B, with ``GRADE=1g`` for the 1 GHz grade) reads each hand-off SDC
alone in OpenSTA with the netlist and SPEF of the views, and compares the
constraints that the timer then holds, and each constrained port's setup and
hold slack, with that sign-off reading. It fails on any warning or error while
reading, and on any difference in a port's clock, reference pin, value or
flags. In ``make signoff`` it also compares with the slack-only sign-off run
that the port-budget comparison keeps. On revision A's layout of release 1.2
all six files gave the sign-off's constraints line for line, and the timing
models were byte for byte those written from the former SDC.

Both sessions read the kit's clock-gate Liberty as the sign-off does, without
the condition on the enabled ``CLK`` to ``GCLK`` fall arc. With the kit's files
unchanged, OpenSTA times the ``shift`` mode differently from the sign-off. It
chose other reference registers at every corner (for ``clk_core`` at the slow
corner ``u_matrix_engine.u_angle_store.tag[17]`` in place of
``u_front_end.window_i[14][1]``), so the top's test timing should read those
cells the same way.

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
are these, in the models of ``handoff/`` (commit e84045a):

.. list-table::
   :header-rows: 1

   * - model
     - shortest, A (r14)
     - longest, A (r14)
     - shortest, B (r15)
     - longest, B (r15)
   * - slow
     - 441.9 ps
     - 599.3 ps
     - 520.0 ps
     - 624.2 ps
   * - typical
     - 316.9 ps
     - 439.9 ps
     - 368.7 ps
     - 454.7 ps
   * - fast
     - 246.1 ps
     - 347.8 ps
     - 282.4 ps
     - 358.3 ps

In both revisions the longest path to ``res_valid`` starts at the core reset
synchroniser (``u_core_reset.stage2``), as the sign-off's timing tables of runs
r14 and r15 show. The SRAMs have typical views only, so every arc that runs
through an SRAM is an estimate. None of the port arcs does.

Hand-off package
~~~~~~~~~~~~~~~~

The views that the top reads are committed in ``handoff/a`` (revision A) and
``handoff/b`` (revision B): the LEF abstract, the five Liberty models, the six
SDC files and ``SHA256SUMS``. ``make handoff`` copies them from the build.
The netlist, GDS and SPEF are not committed, because the project keeps
netlists, GDS and SPEF out of the repository. ``make views`` and ``make
views-revb`` rebuild them, and ``SHA256SUMS`` gives their sums, so a rebuilt
file can be checked against the one that was handed off. The three SPEF files
of a revision are one extraction and share one sum.

The committed views were written by ``make views`` and ``make views-revb`` at
commit e84045a, from the routed database of run r14 (revision A) and the ECO
database of run r15 (revision B). The first line of each LEF and Liberty file
says that ``make views`` wrote it. Each whole sign-off and each release run of
a revision holds the committed files equal to the ones that its build has just
made, in the sign-off's rebuilt check: the LEF, the SDC files and ``SHA256SUMS``
byte for byte, and the Liberty models entry by entry within 1% or 0.5 ps.
Through the sums file, that check also holds the GDS, SPEF and netlist byte
for byte. In the release 1.1 build at commit a7f48a9, runs r16 (revision A)
and r17 (revision B), the check passed 9 of 9 items in each revision, and again in runs r18 and r19,
the same build made on a new machine.

.. list-table::
   :header-rows: 1

   * - file
     - revision A (r14, r16)
     - revision B (r15, r17)
   * - ``doa.gds``
     - ``3f6aa4217018c0d7...``
     - ``b3ae739ca6e34255...``
   * - ``doa_slow.spef`` (also typical and fast)
     - ``697723404c8c887d...``
     - ``5ce8c8c631fcb925...``
   * - ``doa.v``
     - ``5097fdfe936b05f5...``
     - ``e4efd55cf5337bb9...``

The table gives the first 16 digits of each SHA-256 sum; ``SHA256SUMS`` holds
them whole. Two builds of one layout made GDS files that differed in their
date records alone, because the GDS merge writes the time of the run into the
library and every structure. The views recipe therefore copies the GDS with
those dates cleared (``scripts/gds_dates.py``), and its sum follows the layout.
The LEF abstracts of the two revisions are byte for byte the same, as the
frozen outline, pins and grid require.

The views' SPEF is OpenROAD's extraction of the routed DEF, the same as the
sign-off's: on run r14's layout both hold 58.43 pF to ground and 73.05 pF of
coupling. Up to commit 2799a51 it was the layout tool's, with 8% more wire
capacitance (see Extraction below).

Timing the models against the sign-off
--------------------------------------

``make port-budgets`` (``make port-budgets-revb`` for revision B) checks that
the slow and fast models of both modes are nowhere more optimistic at a
budgeted port than the block's own sign-off timing. ``scripts/port_budgets.py``
writes a wrapper that holds one instance of the model and nothing else, and
times it in OpenSTA, one session a corner. It applies the locked budgets of each
mode with the clocks and uncertainties that the sign-off recorded and the
drivers and loads of the locked limits, and compares each port's worst setup
and hold slack with the sign-off's slack of the same port.

The sign-off counts every budget of a clock from one reference register, the
register nearest the mean arrival. Setup counts from that register's late
clock arrival and hold from its early one, both derated by the constraints' 5%.
The sign-off's timing table names the register but gives only the mean of the
two, so the script reads both arrivals in an OpenROAD session on the sign-off
run's own database, SPEF and effective constraints of that mode and corner. It
stops if their mean differs from the table's by more than 0.1 ps. The late
arrival is added to every ``-max`` budget and the early one to every ``-min``
budget, because the model's arcs start at the clock pin. Each of these
sessions reads the whole layout and takes about two and a half minutes, and the
two corners of a mode run side by side. The sign-off runs r14 and r15 give
these arrivals:

.. list-table::
   :header-rows: 1

   * - clock, corner, run
     - reference register
     - early
     - late
   * - ``clk_core``, slow, r14
     - ``u_front_end.window_i[14][1]``
     - 270.2 ps
     - 316.6 ps
   * - ``clk_core``, fast, r14
     - ``u_packer.sent_status[4]``
     - 161.3 ps
     - 188.2 ps
   * - ``clk_reg``, slow, r14
     - ``u_reg_front.rdata_q[16]``
     - 75.5 ps
     - 99.7 ps
   * - ``clk_reg``, fast, r14
     - ``u_reg_front.rdata_q[2]``
     - 39.1 ps
     - 49.5 ps
   * - ``clk_core``, slow, r15
     - ``u_root_finder.u_iteration.h_delay[7][49]``
     - 268.3 ps
     - 318.7 ps
   * - ``clk_core``, fast, r15
     - ``u_front_end.window_q[7][5]``
     - 162.0 ps
     - 187.7 ps
   * - ``clk_reg``, slow, r15
     - ``u_reg_reset.stage1``
     - 77.9 ps
     - 98.9 ps
   * - ``clk_reg``, fast, r15
     - ``u_reg_front.held_data``
     - 39.2 ps
     - 49.7 ps

The earlier method moved every budget by the mean of the two. That gave the
model half the spread (23.2 ps for ``clk_core`` at the slow corner of r14) of
extra slack on setup and hold at every input, and took as much from every
output.

The model's clock-to-output arcs carry no derate. The layout tool's
``write_timing_model`` applies the SDC's derates to the check arcs only, and it
has no option to do otherwise. The wrapper therefore sets the 5% cell derate
on the model's instance, as the top must (see the advice below)::

   set_timing_derate -cell_delay -late 1.05 [get_cells block]
   set_timing_derate -cell_delay -early 0.95 [get_cells block]

It reaches the clock-to-output arcs and nothing else. On revision A's slow
functional model (r14 views) the longest path to ``res_valid`` grows from 636.8
to 668.4 ps, against 668.0 ps in a flat session, and the shortest shrinks from
460.8 to 437.9 ps. The setup and hold paths of ``snap_data[11]``, which end on
check arcs, keep their figures to the last digit.

A port fails where the model's setup or hold slack is more than 10 ps above the
sign-off's, where only one side has a path, or where the model lacks the port.
The check also fails when the sign-off run holds no slack check for a corner,
applied other budgets than the locked ones, or its reference arrivals can't be
read. A model that is more pessimistic than the sign-off passes. The script
prints the most optimistic and the most pessimistic difference of each mode and
corner. Ports without any path on either side (the unused register address and
data bits) are listed and pass.

The make targets would make a slack-only sign-off run for the comparison. The
script reads nothing of that run but the slack check in its ``report.json``
and the timing folders under ``timing/``, which a whole sign-off run writes in
the same form, so for runs r14 and r15 the targets were pointed at the whole
runs' folders. The views and the runs were taken as they stand (make's ``-o``),
so that make runs only the comparison::

   make -o build/views/a/doa.lef -o build/signoff/doa/report.json \
     port-budgets SLACK_RUN=build/signoff/doa
   make -o build/views/b/doa.lef -o build/signoff/doa_revb/report.json \
     port-budgets-revb SLACK_RUN_REVB=build/signoff/doa_revb

Results
~~~~~~~

Both revisions pass in both modes. The table gives the model's slack minus the
sign-off's, the most optimistic and the most pessimistic difference of each
mode and corner, for three states of the views and the script:

* before: the script as of commit fdb8646 (mean arrival, no derate) on the
  views of commit 2490c6d, which carried the layout tool's extraction;
* method: the script of commit a974f01 (reference arrivals, instance derate)
  on the same views;
* now: the same script on the views of commit c31ac90, whose SPEF is
  OpenROAD's extraction (see Extraction below). The committed views of
  commit e84045a (``handoff/``) differ from them only in the SPEF's date
  line, and the comparison at the end of ``make signoff`` in runs r16 and r17,
  and again in r18 and r19, gave the same figures.

All three are on the routed databases of runs r14 (revision A) and r15
(revision B), against those runs' sign-off.

.. list-table::
   :header-rows: 1

   * - revision, mode, corner
     - before, most optimistic
     - method, most optimistic
     - now, most optimistic
     - now, most pessimistic
   * - A (r14), ``func``, slow
     - +28.9 ps, ``res_ready`` hold
     - +5.7 ps, ``res_ready`` hold
     - +1.3 ps, ``reg_rdata[25]`` hold
     - -22.1 ps, ``snap_valid`` setup
   * - A (r14), ``func``, fast
     - +17.3 ps, ``res_ready`` hold
     - +3.8 ps, ``res_ready`` hold
     - +1.0 ps, ``reg_ack`` hold
     - -1.7 ps, ``snap_valid`` setup
   * - A (r14), ``shift``, slow
     - +28.1 ps, ``scan_in[2]`` hold
     - +7.3 ps, ``scan_out[2]`` hold
     - +1.3 ps, ``scan_in[7]`` hold
     - -1.0 ps, ``scan_out[0]`` setup
   * - A (r14), ``shift``, fast
     - +16.0 ps, ``scan_in[2]`` hold
     - +4.5 ps, ``scan_out[7]`` setup
     - +0.8 ps, ``scan_out[7]`` hold
     - -0.4 ps, ``scan_out[0]`` setup
   * - B (r15), ``func``, slow
     - +30.9 ps, ``res_ready`` hold
     - +5.7 ps, ``res_ready`` hold
     - +1.7 ps, ``reg_wdata[12]`` hold
     - -22.1 ps, ``snap_valid`` setup
   * - B (r15), ``func``, fast
     - +16.6 ps, ``res_ready`` hold
     - +3.8 ps, ``res_ready`` hold
     - +1.0 ps, ``reg_ack`` hold
     - -1.7 ps, ``snap_valid`` setup
   * - B (r15), ``shift``, slow
     - +30.0 ps, ``scan_in[2]`` hold
     - +6.0 ps, ``scan_in[7]`` hold
     - +1.4 ps, ``scan_out[7]`` hold
     - -1.0 ps, ``scan_out[0]`` setup
   * - B (r15), ``shift``, fast
     - +15.3 ps, ``scan_in[2]`` hold
     - +2.5 ps, ``scan_in[2]`` hold
     - +0.8 ps, ``scan_out[7]`` hold
     - -0.4 ps, ``scan_out[0]`` setup

Before, 324 of revision A's 784 comparisons were more than 10 ps optimistic
(333 of 804 in revision B). With the reference arrivals and the derate none
was, and the largest optimistic difference was 7.3 ps. With OpenROAD's
extraction it is 1.7 ps. For example, at the slow corner of revision A the
model now gives ``snap_data[11]`` 419.0 ps setup and 99.1 ps hold and
``res_valid`` 201.2 ps setup, against the sign-off's 418.6, 98.9 and 201.6 ps.

A flat session showed that the wrapper times the model as the layout would be
timed. It loads run r14's database and Liberty as the sign-off's timing script
does, with the views' SPEF of commit 2490c6d (the layout tool's extraction) and the functional constraints as the sign-off
applied them (its ``effective.sdc``), at the slow corner. Its reference arrivals
are 268.3 and 314.5 ps, about 2 ps earlier than with the sign-off's extraction.
Moved to the sign-off's arrivals, its figures agree with the wrapper's to
0.3 ps:

.. list-table::
   :header-rows: 1

   * - path, slow corner
     - flat, views' SPEF
     - same, moved to the sign-off's arrivals
     - wrapper (model)
     - sign-off (r14)
   * - ``snap_data[11]`` setup
     - 417.5 ps
     - 415.4 ps
     - 415.7 ps
     - 418.6 ps
   * - ``snap_data[11]`` hold
     - 100.8 ps
     - 102.7 ps
     - 103.0 ps
     - 98.9 ps
   * - ``res_valid`` setup
     - 197.4 ps
     - 199.5 ps
     - 199.2 ps
     - 201.6 ps
   * - ``res_valid`` hold
     - 161.6 ps
     - 159.7 ps
     - 159.7 ps
     - 160.7 ps

With the sign-off's own extraction the same session gives the sign-off's
figures to 0.01 ps. What is left between the wrapper and the sign-off is the
extraction (below).

The largest pessimistic differences belong to ``snap_valid`` at the slow
corner (-22.1 ps in both revisions now). The sign-off's table keeps the worst path of
each endpoint only, so a path from an input that fans out can hide behind
another start point at the same endpoint. The flat session with the sign-off's
extraction finds 219.0 ps of setup slack from ``snap_valid``, where the table
gives the port 237.8 ps. The sign-off's per-port figure is 18.8 ps optimistic
there, and the model is on the safe side of both.

Extraction
~~~~~~~~~~

Up to commit 2799a51 the views' SPEF was the layout tool's extraction, while
the sign-off's is OpenROAD's ``extract_parasitics``, both with the platform's
rules file and the same via resistances. On run r14's layout they differed as
follows:

.. list-table::
   :header-rows: 1

   * - wire capacitance, r14
     - views (layout tool)
     - sign-off (OpenROAD)
   * - to ground
     - 95.5 pF
     - 58.4 pF
   * - coupling
     - 46.8 pF
     - 73.0 pF
   * - total
     - 142.3 pF
     - 131.5 pF

Up to commit 2490c6d the views' SPEF had also held a thousandth of every via's
resistance, because the view script sourced the platform's ``setRC.tcl``
before any Liberty was read and took its kilohms as ohms. Since that fix the
two files' resistance agrees within 2% (33.5 against 34.1 MOhm on r14), and
the capacitance is the difference left.

Short nets gain most (17% on nets under 0.5 fF, 5% on nets over 10 fF). A
least-squares fit of each net's capacitance to its wire length on each layer
and its vias (run r14's final DEF) puts the extra on the lower layers: 0.265
against 0.233 fF/um on M2, 0.182 against 0.172 on M3, 0.196 against 0.186 on
M4, with M6 and M7 equal or lower.

Small test layouts show which engine holds to the rules file. They were DEFs
written by hand on the platform's technology LEF, and are not kept. For a single M2
or M3 wire, two M2 wires at minimum spacing, and an M2 wire under an M3 grid,
both engines agree with each other and with the rules' tables to 0.01 fF. They
part where a wire has a neighbour on its own layer and a layer above it. For
the middle one of five 10 um M2 wires at minimum spacing under an M3 grid at
minimum pitch, OpenROAD gives 0.604 fF to ground, which is the rules file's
figure (0.0302 fF/um a side, ``Metal 2 UNDER 3`` at 0.018 um), and the layout
tool 0.960 fF, whatever its extraction options (tools/README.rst). For an M2
wire lying over an M1 wire of the same track the layout tool also drops the
0.88 fF coupling of the rules. The layout tool's extraction is therefore seen
to give wrong capacitance in the patterns that dense routing is made of, and
OpenROAD's is the one to use for the views, as the sign-off does. Since commit
2799a51 the views recipe runs that step in OpenROAD from the routed DEF, with
the technology, cell and SRAM LEFs. On run r14's layout it writes the
sign-off's extraction to the last digit (58.43 pF to ground and 73.05 pF of
coupling), and the views of both revisions were rebuilt with it.

Advice to the top
~~~~~~~~~~~~~~~~~

The top should time the block with its models, and:

* derate the block's instance by 5% each way on cell delay. A design-wide
  ``set_timing_derate -cell_delay`` does this, and a derate given by library
  cell or by instance must name the block. The models' check arcs already
  carry the block's derates, so they must not be derated again
  (``-cell_check``).
* allow 2 ps on the block's port paths. With the derate set, the models of
  commit c31ac90 are at most 1.7 ps more optimistic than the block's sign-off
  at any budgeted port (``reg_wdata[12]`` hold, revision B, ``func`` mode,
  slow corner).
* take the models' figure for ``snap_valid``, not the sign-off's per-port
  slack, which is 18.8 ps optimistic there (r14).

What was not done
-----------------

The views were not timed at a top level against flat timing, the GDS was not
checked by DRC or LVS outside the sign-off's own runs on the layout, and no
typical-corner model of the ``shift`` mode is written. The flat session that
the comparison was checked against ran on revision A at the slow corner only,
and the typical models are not compared. The models' clock-to-output arcs
still carry no derate, which the top's instance derate covers.
