Vicenza-DOA integration notes
=============================

The block ``doa`` is a flat hard macro of 252.34 x 158.22 um for the radar
SoC's top level. It sits between the range-Doppler processor (west) and the
tracker (east), with its register port on the north edge and the scan ports on
the south edge. The ports' behaviour is in the Vicenza-DOA interface document
and the design in the Vicenza-DOA specification.

We deliver the block in two revisions with one outline, one pin list and one
abstract. Revision A is the base design. Revision B is a functional ECO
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
     - run r42, whole sign-off ``SIGNOFF PASS``
     - ``make views`` on run r42's database, committed in ``handoff/a``
       (commit c30bf4c)
   * - B
     - threshold Jacobi: a rotation whose off-diagonal pivot is below 2^-k of
       the block scale is skipped
     - ECO on run r42's routed database, run r47, signed off
       (``SIGNOFF PASS``)
     - ``make views-revb`` on the ECO database of run r47, committed in
       ``handoff/b`` (commit 3de3528)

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
clock leaves and scan chains. On run r42's database it adds 126 cells, removes
19, moves 4 and resizes 8, and it routes 825 nets again. Its 20 new flops
sit on existing clock leaf nets, as the ECO's layout checks of run r47 count
them. The top therefore sees the same LEF abstract, bump sites and clock ports
in both revisions. What changes is timing at the ports, the scan chain lengths
and polarities, and power. The figures below are those of run r42 for
revision A and run r47 for revision B, unless the text names another run.

Run r42's whole sign-off ended ``SIGNOFF PASS doa: 30 passed``, the planted
faults among them (8 of 8), and four checks do not apply to this block
(frozen, antenna, levels and record). The project's own checks in the same
build (floorplan, SLVT share, reset, scan shift, port budgets and the hand-off
SDC check) passed as well. Revision B's whole sign-off on run r47 ended
``SIGNOFF PASS doa_revb: 31 passed``, its frozen check against r42 among them.
The clock arrivals, port slacks, power and IR drops below are those of these
two whole sign-offs. The slack-only sign-off runs of the same builds, which
the port-budget comparison reads, give the same port slacks to the 0.1 ps
shown.

Speed grades
------------

The block comes in two speed grades with one outline and one pin list: the
850 MHz grade (``clk_core`` at 1,176 ps) and the 1 GHz grade (1,000 ps) at the
same slow corner. The 1 GHz grade differs in its layout (SLVT open to repair, a
reset branch to the port gates, its own clock tree and placement), so its
timing models and netlists are its own. The bump sites and M7 reservation are
the same in both grades.

The 1 GHz grade's views in ``handoff/a_1g`` and ``handoff/b_1g`` come from
run r46 (revision A, commit 380608c) and from the ECO on it, run r48
(revision B, commit c501ba2). Neither level is signed off: their whole
sign-offs ended ``SIGNOFF FAIL doa_1g (not signed off): 28 passed; failed: ir,
faults`` and ``SIGNOFF FAIL doa_1g_revb (not signed off): 30 passed; failed:
ir``. The static IR drop on VDD is 3.89% and 3.90% against the 3% limit, on
one row in the channel between the coefficient memories that carries two
clock buffers at its far end from the channel's feed (run record r46), and one
planted fault of revision A could not be judged while the floorplan check
fails on utilisation: the grade's synthesis fills 53.2% of the shared core at
the floorplan against the 52% start. Global route also leaves one track of
overflow in the lane channel at the flow's layer adjustment. All four stand in
``signoff/pending``. Use the 1 GHz views for planning, not for tape-out.

The flow places every signal pin of both grades where release 1.2's abstract
has it. The LEF abstract of the 850 MHz grade, one file for both revisions, is
therefore release 1.2's byte for byte, obstructions included. These block
every layer in use over the whole block and leave open only the reserved M7
stripes (see Views below), so they do not change with the routing. All four
hand-off folders hold this one abstract, and a top laid out for release 1.2
keeps its connections.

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

Each folder holds the LEF abstract, the Liberty models, one SDC for each mode
and corner, and ``SHA256SUMS``. The SDC of a grade has its
core period written in (1176 or 1000 ps in ``create_clock`` and in every
``set_max_delay`` of a crossing). The project's constraint files read it from
``DOA_CORE_PERIOD``, and ``scripts/grade_sdc.py`` writes each grade's copy
(see Views below). The port budgets are the same in absolute time in both
grades. ``make GRADE=1g views`` and ``make GRADE=1g views-revb`` write the
1 GHz grade's netlist, GDS and parasitics, whose sums the 1 GHz folders hold.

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
sign-off's own, in runs r42 (revision A) and r47 (revision B). For example, at
the slow corner a snapshot bit of revision A may arrive at the ``snap_data``
pin up to 332.1 + 470 = 802.1 ps after the ``clk_core`` edge at the block's
clock pin.

.. list-table::
   :header-rows: 1

   * - clock
     - slow (SS)
     - typical (TT)
     - fast (FF)
   * - ``clk_core``, revision A (r42)
     - 332.1 ps
     - 246.9 ps
     - 199.0 ps
   * - ``clk_reg``, revision A (r42)
     - 105.6 ps
     - 73.2 ps
     - 55.8 ps
   * - ``clk_core``, revision B (r47)
     - 332.2 ps
     - 246.9 ps
     - 199.0 ps
   * - ``clk_reg``, revision B (r47)
     - 105.8 ps
     - 73.4 ps
     - 55.9 ps

With the budgets counted from these arrivals, the sign-off leaves the slack
below at the ports, worst port of each group, setup at the slow corner and hold
at the fast one (the corners that bind). No path from or to a port runs
through an SRAM, so none of these figures rests on the SRAMs' typical-only
timing views.

.. list-table::
   :header-rows: 1

   * - ports, mode
     - setup, A (r42)
     - hold, A (r42)
     - setup, B (r47)
     - hold, B (r47)
   * - ``snap_*`` inputs, ``func``
     - 233.3 ps
     - 15.3 ps
     - 233.0 ps
     - 16.7 ps
   * - ``res_ready``, ``func``
     - 237.4 ps
     - 23.5 ps
     - 237.1 ps
     - 24.8 ps
   * - ``res_*`` outputs, ``func``
     - 142.1 ps
     - 63.6 ps
     - 112.1 ps
     - 62.2 ps
   * - ``snap_ready``, ``func``
     - 277.2 ps
     - 79.1 ps
     - 253.7 ps
     - 77.7 ps
   * - ``reg_*`` inputs, ``func``
     - 4,999.3 ps
     - 15.9 ps
     - 4,999.1 ps
     - 12.5 ps
   * - ``reg_*`` outputs, ``func``
     - 4,823.2 ps
     - 53.2 ps
     - 4,823.3 ps
     - 53.0 ps
   * - ``scan_in``, ``shift``
     - 4,867.9 ps
     - 18.0 ps
     - 4,867.5 ps
     - 19.4 ps
   * - ``scan_out``, ``shift``
     - 4,886.9 ps
     - 144.4 ps
     - 4,833.5 ps
     - 159.6 ps

The worst setup path of the ``snap_*`` inputs starts at ``snap_valid`` in both
revisions, and the worst hold path at ``snap_data[40]``. The register port and
the scan ports have their 4.5 ns budgets almost untouched on setup, so the
small hold slack of the register port's inputs and of ``scan_in`` is the
figure to watch there, as is the hold slack of the ``snap_*`` inputs. The ECO
takes 30.0 ps from the setup slack of ``res_valid`` at the slow corner (112.1
against 142.1 ps), on the same path from the core reset synchroniser
(``u_core_reset.stage2``), and 23.5 ps from ``snap_ready``, whose worst setup
path starts there too. In the ``shift`` mode it takes 53.4 ps from the setup
slack of ``scan_out[7]``, whose worst path now starts at revision B's new flop
``u_reg_front.held_thresh[4]``, and 3.4 ps from the hold slack of the register
port's inputs, whose worst path (``reg_wdata[8]``) now ends at the new flop
``u_reg_front.held_thresh[0]``. No other group moves by more than 1.4 ps. The
losses on the reset synchroniser's paths were not taken apart on run r47's
layout.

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
r42 for revision A and on the ECO netlist of run r47 for revision B. Revision
B's 20 new flops join chains 0, 3, 5 and 7, five each, which turns the
polarity of those four chains. The SoC's test patterns therefore differ
between the revisions.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops, A (r42)
     - ``scan_out``, A (r42)
     - flops, B (r47)
     - ``scan_out``, B (r47)
   * - 0
     - ``clk_core``
     - 2,156
     - as shifted in
     - 2,161
     - inverted
   * - 1
     - ``clk_core``
     - 2,157
     - inverted
     - 2,157
     - inverted
   * - 2
     - ``clk_core``
     - 2,157
     - inverted
     - 2,157
     - inverted
   * - 3
     - ``clk_core``
     - 2,159
     - inverted
     - 2,164
     - as shifted in
   * - 4
     - ``clk_core``
     - 2,157
     - inverted
     - 2,157
     - inverted
   * - 5
     - ``clk_core``
     - 2,157
     - inverted
     - 2,162
     - as shifted in
   * - 6
     - ``clk_core``
     - 2,157
     - inverted
     - 2,157
     - inverted
   * - 7
     - ``clk_reg``
     - 50
     - as shifted in
     - 55
     - inverted

A full load takes 2,159 shift cycles in revision A (21.59 us at 100 MHz) and
2,164 in revision B (21.64 us), the length of chain 3, the longest. For the
SoC's test timing we hand over the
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
     - revision A (run r42)
     - revision B (run r47)
   * - power of the ``workload`` run, typical corner
     - 71.5 mW (estimate)
     - 71.6 mW (estimate)
   * - of which in the ten macros, as the IR analysis takes it
     - 39.1 mW (estimate)
     - 39.1 mW (estimate)
   * - of which in the clock network
     - 8.2 mW
     - 8.2 mW
   * - of which in flops
     - 12.4 mW
     - 12.4 mW
   * - of which in other logic
     - 11.8 mW
     - 11.9 mW
   * - leakage, within the above
     - 1.3 mW (estimate), 1.29 mW of it in the macros
     - 1.3 mW (estimate), 1.29 mW of it in the macros
   * - static drop on VDD
     - 2.19% (15.3 mV) at ``u_root1``, an estimate
     - 2.19% (15.3 mV) at ``u_root1``, an estimate
   * - static drop on VSS
     - 1.96% (13.7 mV) at ``u_root0``, an estimate
     - 1.96% (13.7 mV) at ``u_root0``, an estimate
   * - share of the 3% left to the SoC
     - 0.81% of VDD
     - 0.81% of VDD

The power, macro, leakage and drop figures are estimates, because the SRAMs
have typical-only Liberty views and no other power data. Note how the
sign-off's power and IR checks take macro power. The specification's figures
(2.0 mW for each 256x64 and 64x256 memory, 1.0 mW for each 128x64 and 0.4 mW
for each 32x46, 14.8 mW together) are added to the power that the macros' own
Liberty views give, not put in its place. In runs r42 and r47 the Liberty
views give the ten macros 24.3 mW (2.42 to 2.44 mW each, almost all internal
power), so the analysis carries 24.3 + 14.8 = 39.1 mW of macro power. Without
the views' own share the block would draw about 47.3 mW. The worst point of
each rail lies at
a root memory (``u_root1`` for VDD and ``u_root0`` for VSS), which the analysis
loads with about 2.8 mW against the specification's 0.4 mW. The drops are
therefore conservative, but by how much was not computed, since that needs an
IR run with the views' macro power taken out. Until such a run exists, the SoC
should plan with a drop of 2.19% and a share of 0.81% for either revision.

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
``clk_core`` on revision A's layout (run r42) it is
``u_matrix_engine.u_angle_store.cosine[25]`` at the slow corner,
``u_front_end.window_i[17][9]`` at the typical one and
``u_matrix_engine.g_lane[0].u_lane.buffer1[134]`` at the fast one. Each
mode therefore has one SDC for each corner, named like its timing model, and
the top must read the file of the corner that it times. The files propagate the
clocks, source nothing and read no environment variable.

The recipe finds the registers by reading the project's SDC as the sign-off's
timing does, in one OpenROAD session for each mode and corner on the routed DEF
and the views' SPEF. ``make check-handoff-sdc`` (``check-handoff-sdc-revb`` for
revision B, with ``GRADE=1g`` for the 1 GHz grade) reads each hand-off SDC
alone in OpenSTA with the netlist and SPEF of the views, and compares the
constraints that the timer then holds, and each constrained port's setup and
hold slack, with that sign-off reading. It fails on any warning or error while
reading, and on any difference in a port's clock, reference pin, value or
flags. In ``make signoff`` it also compares with the slack-only sign-off run
that the port-budget comparison keeps. On runs r42 and r47 all six files of
each revision gave the sign-off's constraints line for line (229 constrained
ports in the ``func`` mode and 17 in the ``shift`` mode, and 262 other
constraints) and every port's slack to within 0.001 ps, against both the
sign-off reading and the slack-only run.

Both sessions read the kit's clock-gate Liberty as the sign-off does, without
the condition on the enabled ``CLK`` to ``GCLK`` fall arc. With the kit's files
unchanged, OpenSTA times the ``shift`` mode differently from the sign-off. On
revision A's layout of release 1.2 it chose other reference registers at every
corner (for ``clk_core`` at the slow corner
``u_matrix_engine.u_angle_store.tag[17]`` in place of the sign-off's
register), so the top's test timing should read those cells the same way. This
was not tried again on the later layouts.

Writing a model with both corners loaded gives the fast model the slow
clock-to-output, and a driving cell on the clock port is counted into every arc
of the model, which hides hold at the top. That is why each model has a session
of its own and an SDC without driving cells. The models leave out the SDC's
exceptions that name ``-through`` or ``-to``, which are the two clock-domain
bounds and the idle scan outputs of the functional mode. These paths lie inside
the block or at idle ports, so the model is tighter than the block there.

Each output of a model has two arcs from its clock, one for the shortest path
and one for the longest. For example, the rise delays from ``clk_core`` to
``res_valid`` at zero clock slew and the smallest load of the tables
(0.86 fF) are these, in the models of ``handoff/a`` (commit c30bf4c) and
``handoff/b`` (commit 3de3528):

.. list-table::
   :header-rows: 1

   * - model
     - shortest, A (r42)
     - longest, A (r42)
     - shortest, B (r47)
     - longest, B (r47)
   * - slow
     - 460.4 ps
     - 705.9 ps
     - 523.2 ps
     - 731.7 ps
   * - typical
     - 336.7 ps
     - 509.6 ps
     - 378.5 ps
     - 527.1 ps
   * - fast
     - 265.5 ps
     - 398.2 ps
     - 295.2 ps
     - 410.5 ps

In both revisions the longest path to ``res_valid`` starts at the core reset
synchroniser (``u_core_reset.stage2``), as the sign-off's timing tables of runs
r42 and r47 show. The SRAMs have typical views only, so every arc that runs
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

The committed views were written by ``make views`` and ``make views-revb`` from
the routed database of run r42 (revision A, commit c30bf4c) and the ECO
database of run r47 (revision B, commit 3de3528). The first line of each
LEF and Liberty file says that ``make views`` wrote it. Each whole sign-off and
each release run of a revision holds the committed files equal to the ones that
its build has just made, in the sign-off's rebuilt check: the LEF, the SDC
files and ``SHA256SUMS`` byte for byte, and the Liberty models entry by entry
within 1% or 0.5 ps. Through the sums file, that check also holds the GDS, SPEF
and netlist byte for byte. In run r42's whole sign-off the check passed 13 of
13 items (the LEF, five Liberty models, six SDC files and ``SHA256SUMS``).
In run r47's whole sign-off it passed for revision B's views as well.

.. list-table::
   :header-rows: 1

   * - file
     - revision A (r42)
     - revision B (r47)
   * - ``doa.gds``
     - ``624f83a7c20f10b8...``
     - ``c080a3c5da8063d1...``
   * - ``doa_slow.spef`` (also typical and fast)
     - ``cd0d04ea8f66734c...``
     - ``40bc3054aec4bdf4...``
   * - ``doa.v``
     - ``e0643c00d9b0efb8...``
     - ``2fbd19883c69b264...``

The table gives the first 16 digits of each SHA-256 sum; ``SHA256SUMS`` holds
them whole. Two builds of one layout made GDS files that differed in their
date records alone, because the GDS merge writes the time of the run into the
library and every structure. The views recipe therefore copies the GDS with
those dates cleared (``scripts/gds_dates.py``), and its sum follows the layout.
The LEF abstracts of the two revisions are byte for byte the same, as the
frozen outline, pins and grid require, and equal to release 1.2's (see Speed
grades above).

The views' SPEF is OpenROAD's extraction of the routed DEF, the same as the
sign-off's: on run r42's layout both hold 61.52 pF to ground and 77.25 pF of
coupling (see Extraction below for why the layout tool's extraction is not
used).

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
two corners of a mode run side by side. The sign-off runs r42 and r47 give
these arrivals, the same in both modes:

.. list-table::
   :header-rows: 1

   * - clock, corner, run
     - reference register
     - early
     - late
   * - ``clk_core``, slow, r42
     - ``u_matrix_engine.u_angle_store.cosine[25]``
     - 306.2 ps
     - 358.0 ps
   * - ``clk_core``, fast, r42
     - ``u_matrix_engine.g_lane[0].u_lane.buffer1[134]``
     - 183.0 ps
     - 214.9 ps
   * - ``clk_reg``, slow, r42
     - ``u_reg_front.held_we``
     - 93.8 ps
     - 117.6 ps
   * - ``clk_reg``, fast, r42
     - ``u_reg_front.rdata_q[15]``
     - 50.4 ps
     - 61.1 ps
   * - ``clk_core``, slow, r47
     - ``u_front_end.window_q[23][0]``
     - 306.1 ps
     - 358.3 ps
   * - ``clk_core``, fast, r47
     - ``u_reg_file.roots_time[13]``
     - 184.5 ps
     - 213.6 ps
   * - ``clk_reg``, slow, r47
     - ``u_reg_front.rdata_q[8]``
     - 93.8 ps
     - 117.9 ps
   * - ``clk_reg``, fast, r47
     - ``u_reg_front.rdata_q[1]``
     - 50.6 ps
     - 61.2 ps

Moving every budget by the mean of the two instead would give the model half
the spread (25.9 ps for ``clk_core`` at the slow corner of r42) of extra slack
on setup and hold at every input, and take as much from every output.

The model's clock-to-output arcs carry no derate. The layout tool's
``write_timing_model`` applies the SDC's derates to the check arcs only, and it
has no option to do otherwise. The wrapper therefore sets the 5% cell derate
on the model's instance, as the top must (see the advice below)::

   set_timing_derate -cell_delay -late 1.05 [get_cells block]
   set_timing_derate -cell_delay -early 0.95 [get_cells block]

It reaches the clock-to-output arcs and nothing else. This was measured on an
earlier layout (run r14) and not again on runs r42 and r47. On revision A's slow
functional model the longest path to ``res_valid`` grew from 636.8 to
668.4 ps, against 668.0 ps in a flat session, and the shortest shrank from
460.8 to 437.9 ps. The setup and hold paths of ``snap_data[11]``, which end on
check arcs, kept their figures to the last digit.

A port fails where the model's setup or hold slack is more than 10 ps above the
sign-off's, where only one side has a path, or where the model lacks the port.
The check also fails when the sign-off run holds no slack check for a corner,
applied other budgets than the locked ones, or its reference arrivals can't be
read. A model that is more pessimistic than the sign-off passes. The script
prints the most optimistic and the most pessimistic difference of each mode and
corner. Ports without any path on either side (the unused register address and
data bits) are listed and pass.

The make targets make a slack-only sign-off run for the comparison, and
``make signoff`` keeps it. The script reads nothing of that run but the slack
check in its ``report.json`` and the timing folders under ``timing/``, which a
whole sign-off run writes in the same form, so the targets can also be pointed
at a whole run's folders. With the views and the run taken as they stand
(make's ``-o``), make runs only the comparison::

   make -o build/views/a/doa.lef -o build/signoff/doa/report.json \
     port-budgets SLACK_RUN=build/signoff/doa
   make -o build/views/b/doa.lef -o build/signoff/doa_revb/report.json \
     port-budgets-revb SLACK_RUN_REVB=build/signoff/doa_revb

Results
~~~~~~~

Both revisions pass in both modes. The table gives the model's slack minus the
sign-off's, the most optimistic and the most pessimistic difference of each
mode and corner, for the committed views (``handoff/a`` and ``handoff/b``)
against the slack-only sign-off runs of r42 and r47.

.. list-table::
   :header-rows: 1

   * - revision, mode, corner
     - most optimistic
     - most pessimistic
   * - A (r42), ``func``, slow
     - +1.5 ps, ``reg_addr[3]`` hold
     - -0.4 ps, ``res_last`` setup
   * - A (r42), ``func``, fast
     - +1.0 ps, ``reg_addr[10]`` setup
     - -0.4 ps, ``res_valid`` setup
   * - A (r42), ``shift``, slow
     - +1.5 ps, ``scan_out[7]`` hold
     - -0.9 ps, ``scan_out[0]`` setup
   * - A (r42), ``shift``, fast
     - +1.0 ps, ``scan_out[7]`` hold
     - -0.5 ps, ``scan_out[1]`` setup
   * - B (r47), ``func``, slow
     - +1.9 ps, ``reg_wdata[8]`` hold
     - -0.5 ps, ``res_valid`` setup
   * - B (r47), ``func``, fast
     - +1.0 ps, ``reg_we`` setup
     - -0.4 ps, ``res_valid`` setup
   * - B (r47), ``shift``, slow
     - +1.6 ps, ``scan_out[7]`` hold
     - -0.9 ps, ``scan_out[0]`` setup
   * - B (r47), ``shift``, fast
     - +1.0 ps, ``scan_out[7]`` hold
     - -0.5 ps, ``scan_out[1]`` setup

None of revision A's 784 comparisons and none of revision B's 804 is more than
10 ps optimistic, and the largest optimistic difference is 1.9 ps. For example,
at the slow corner of revision A the model gives ``snap_data[11]`` 427.1 ps
setup and 80.8 ps hold and ``res_valid`` 142.3 ps setup, against the
sign-off's 426.7, 80.3 and 142.1 ps.

A flat session showed that the wrapper times the model as the layout would be
timed. It was made on an earlier layout (run r14) and not again on runs r42 or r47.
It loaded run r14's database and Liberty as the sign-off's timing script does,
with the functional constraints as the sign-off applied them (its
``effective.sdc``), at the slow corner. Moved to the sign-off's reference
arrivals, its figures for ``snap_data[11]`` and ``res_valid`` agreed with the
wrapper's to 0.3 ps, and with the sign-off's own extraction it gave the
sign-off's figures to 0.01 ps. What is left between the wrapper and the
sign-off is the extraction of the views (below).

In runs r42 and r47 no pessimistic difference is larger than 0.9 ps. The
sign-off's table keeps the
worst path of each endpoint only, so a path from an input that fans out can
hide behind another start point at the same endpoint, and the sign-off's figure
for that input is then optimistic. On run r14's layout this was seen on the
setup side of ``snap_valid``. A flat session with the sign-off's extraction
found 219.0 ps of setup slack from ``snap_valid``, where the table gave the
port 237.8 ps, so the sign-off's per-port figure was 18.8 ps optimistic there
and the model on the safe side of both. Whether any per-port figure of runs
r42 and r47 hides a path in this way was not checked.

Extraction
~~~~~~~~~~

The sign-off extracts with OpenROAD's ``extract_parasitics``, and the views
recipe does the same. The layout tool has an extraction of its own, with the
platform's rules file and the same via resistances, which we do not use. On
an earlier layout (run r14) the two differed as follows:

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

Their resistance agreed within 2% (33.5 against 34.1 MOhm), so the
capacitance is the difference.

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
OpenROAD's is the one to use for the views, as the sign-off does. The views
recipe runs that step in OpenROAD from the routed DEF, with the technology,
cell and SRAM LEFs, and on run r42's layout it writes the sign-off's
extraction (61.52 pF to ground and 77.25 pF of coupling in both, and 61.92
and 77.63 pF on the ECO layout of run r47).

Advice to the top
~~~~~~~~~~~~~~~~~

The top should time the block with its models, and:

* derate the block's instance by 5% each way on cell delay. A design-wide
  ``set_timing_derate -cell_delay`` does this, and a derate given by library
  cell or by instance must name the block. The models' check arcs already
  carry the block's derates, so they must not be derated again
  (``-cell_check``).
* allow 2 ps on the block's port paths. With the derate set, the committed
  models are at most 1.9 ps more optimistic than the block's sign-off at
  any budgeted port (revision B, ``reg_wdata[8]`` hold at the slow corner of
  the ``func`` mode).
* take the models' figure for ``snap_valid``, not the sign-off's per-port
  slack, which was 18.8 ps optimistic there on an earlier layout (run r14).

What was not done
-----------------

The views were not timed at a top level against flat timing, the GDS was not
checked by DRC or LVS outside the sign-off's own runs on the layout, and no
typical-corner model of the ``shift`` mode is written. The flat sessions that
the comparison was checked against (the wrapper against flat timing, the
instance derate, ``snap_valid``) and the comparison of the two extractions ran
on an earlier layout (run r14), on revision A at the slow corner only, and
were not repeated on runs r42 and r47. The typical models are not compared.
The models' clock-to-output arcs still carry no derate, which the top's
instance derate covers. The 1 GHz grade is not signed off (see Speed grades).
