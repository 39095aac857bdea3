r20: 1 GHz trial of the unchanged RTL, through clock tree and global route
=========================================================================

The first run of the 1 GHz speed grade (``make GRADE=1g``, build folder
``build/1g``): the released RTL, unchanged, with ``clk_core`` at 1,000 ps in
synthesis and layout and SLVT open to every repair step (``flow/grade_1g.mk``),
on the released outline, pins, bump sites, M7 reservation and macro places.
Commit 33583da without the reset branch, which was added after this run
(finding 11 below). The aim was the architecture's RTL question: does any unit
miss by more than sizing, placement and useful skew recover, so that a register
stage is needed?

Synthesis, placement, clock tree and global route ran in about 20 minutes with
four layout threads. The figures below are from the flow's logs, the clock
report (``make clock-report``) and the path report by unit (``make paths``,
``scripts/path_report.tcl`` and ``scripts/paths_by_unit.py``), all at the slow
corner on estimated wires. None is a sign-off figure.

Results by stage
----------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS before repair (ps)
     - endpoints failing before repair
     - setup WNS after repair (ps)
     - hold buffers
     - SLVT share
   * - synthesis (the synthesis tool's estimate)
     - -7.8
     - 2 (reset synchroniser to ``snap_ready`` and ``res_valid``)
     - (not repaired)
     - 0
     - 1.5% of 82,146 cells
   * - placement, ideal clocks
     - (not printed)
     - (not printed)
     - +9.4
     - (after the tree)
     - 6.9% of 89,469
   * - clock tree, propagated
     - -29.5
     - 17
     - +15.9
     - 1,711
     - 6.9% of 92,485
   * - global route
     - -24.4
     - 8
     - +16.5
     - 1,946
     - 7.7% of 94,545

Synthesis at 1,000 ps gave 82,156 cells (15,055 registers), against 80,134 at
1,176 ps. The clock tree's own check passed at the slow corner: ``clk_core``
skew 42.2 ps against the grade's limit of 50 ps (5% of the period), insertion
296.6 to 338.8 ps against 400 ps. Global route left no overflow in any of the
nine macro channels and none elsewhere; the router's tightest area was 112% of
what detailed routing can fill at (133.4, 79.8) um, in the lane channel, and
1.2% of the die lay above 100%.

Misses by unit
--------------

After the tree's repair, on placement estimates (``paths_4_cts_units.txt``),
the endpoints within 40 ps of failing, by unit, worst first::

   unit                                                         endpoints  worst_ps
   u_matrix_engine.u_angle_unit                                        41      11.4
   u_matrix_engine.g_lane[0].u_lane                                     6      15.9
   u_root_finder.u_iteration.u_product_mul                             89      16.2
   (top)                                                                8      18.3
   u_root_finder.u_iteration.u_reciprocal                              26      18.4
   u_root_finder.u_sine                                                 7      18.5
   u_matrix_engine.g_lane[0].u_lane.u_multiplier4                       8      18.7
   u_matrix_engine.g_lane[1].u_lane.u_multiplier1                       9      19.4
   u_root_finder.u_iteration.u_horner_mul                              88      19.8

and at global route (``paths_5_1_grt_units.txt``), the worst stages::

   10.6    12  u_root_finder.u_iteration.u_product_mul.rr_low  from u_root_finder.u_iteration.product_b_re[3]
   11.4    11  u_matrix_engine.u_angle_unit.vector_x[0]  from u_matrix_engine.u_bank_port.read_tag[4]
   13.8    18  u_matrix_engine.u_angle_unit.vector_y[0]  from u_matrix_engine.u_bank_port.read_tag[4]
   14.2    16  u_root_finder.u_iteration.u_product_mul.ir_low  from u_root_finder.u_iteration.product_b_re[3]
   15.7    10  u_root_finder.u_iteration.u_product_mul.ir_high  from u_root_finder.u_iteration.product_a_im[22]
   15.9     1  (top).clockgate$_306  from res_ready

The worst misses before repair, 29.5 ps at the tree and 24.4 ps at global
route, lay in the lane multipliers, the root finder's product multiplier and
reciprocal, and the angle unit's vectoring stage; repair took each of them to
at least +10 ps by sizing and VT swaps (13,767 cells swapped at the tree) with
the SLVT share at 7.7%, far inside 28%. The architecture's estimate, that the
near-critical paths must become about 15% faster, was taken from the netlist
that synthesis had mapped for 1,176 ps; synthesis at 1,000 ps mapped the same
RTL faster for 2.5% more cells, and repair did the rest.

Decision: no unit misses by more than sizing, placement and VT recover, so no
register stage is added and the 1 GHz grade builds the released RTL. The
bench, cycle goals and 26-cycle angle turnaround are therefore those of the
released RTL, and the model's cycle count is unchanged; the grade's sign-off
runs the bench, coverage and mutants on the grade's design file all the same.

Ports (finding 11)
------------------

The port paths at global route, slack at the locked budgets::

   port 15.9 res_ready from res_ready to clockgate$_306/ENA
   port 21.9 res_valid from u_core_reset.stage2$_DFF_P_/QN to res_valid
   port 102.3 snap_ready from u_core_reset.stage2$_DFF_P_/QN to snap_ready
   port 109.4 snap_valid from snap_valid to u_ingress.held[8]$_DFF_P_/D

``res_valid`` ran from the core reset synchroniser through the buffered reset
tree, 21.9 ps from failing, as the design review's finding 11 estimated
(25.6 ps). The next runs give the port gates a branch of their own before any
buffering (``flow/reset_branch.tcl``).

Revision B's ECO on this database (finding 10)
----------------------------------------------

``make GRADE=1g revb-eco-trial`` ran revision B's cones and ECO session
(``flow/eco_revb.tcl`` with ``DOA_REVB_TRIAL``) on this run's clock-tree
database, timed on placement estimates and not routed. Revision A's angle unit
zero flags, the endpoints that the patch lengthens, had +107.5 ps at the tree
and +136.2 ps at global route. After the netlist change the worst of them,
``u_angle_unit.zero[0]``, stood at -353.4 ps with the new cells unsized and
over the slew limit, at -159.1 ps after ``repair_design`` (17 buffers), and at
+39.8 ps after sizing; the patch thus costs that path about 68 ps once sized,
as it did on run r11 at 850 MHz (66 ps). Revision A's layout keeps that margin
without a constraint of its own if its zero flags stay near +100 ps; the
routed runs report them (``make paths``) for that reason.

The trial's disturbance figures (580 cells added, 1,427 moved, 2,372 resized)
do not carry over to the routed ECO: on an unrouted database the layout tool's
timing repair sizes all cells together ("Before detailed routing all cells are
sized together", its message RSZ-9969), and hold buffers go in on estimated
wires. The ECO on the routed database, with its own limits, is revision B's
own run.

Not done in this run: detailed routing, the timing ECO, GDS and any sign-off
check.

Pictures: ``r20-trial-layout.png`` (macros, pins and clock nets at global
route) and ``r20-trial-congestion.png``, the routing congestion heat map that
OpenROAD's own global route drew over this run's global-route DEF
(``scripts/congestion_image.tcl``; the layout tool's router found no overflow,
OpenROAD's map shows the same hot spot in the lane channel between the bank
columns).
