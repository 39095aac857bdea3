Design review
=============

The plan was reviewed against the requirements before any design work, by
readers who had no part in it and worked concrete cases through it. A second
reading of the plan and the requirements added cases 10 to 15, and the reference
model's accuracy sweep found case 16. Cases 17 to 20 belong to the 1 GHz speed
grade and have a section of their own at the end. Each row gives the
failing case, its severity, the fix now in the specification, and the test or
run that covers it. Test names are runs of the testbench (``+test=NAME``), the
model's own commands, or the layout checks.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - One strong source at broadside, K = 1. With the largest diagonal entry at
       full scale, the first 45 degree rotation makes 2.0 full scale and the
       eigenvalue ends near 6 full scales, so every strong detection saturates.
     - high
     - The block exponent puts the trace in the top bit. Rotations keep the
       trace, which bounds every entry.
     - ``+test=scenes`` (strong single source), the model's largest-entry log
       and accuracy sweep (``sweep``)
   * - 2
     - LANES = 3. A row pair whose rows finished early would start its column
       rotations with a stale angle of another pair.
     - high
     - A round's A updates start only when all six angles are at the lanes.
       Each angle carries its round number.
     - RTL assertion on the round number of every angle used, bit-exact runs at
       LANES = 2 and 3
   * - 3
     - Two equal targets whose sines differ by about 0.26 or by exactly 1. The
       leading coefficient nearly cancels, a monic polynomial overflows and one
       root sits near 2,900.
     - high
     - The polynomial is not made monic. The leading coefficient is floored at a
       fixed fraction of the largest, keeping its phase, and status FLOOR records
       it.
     - ``+test=scenes`` (separations 0.20 to 0.32 and sines of -0.5 and 0.5),
       the model's sweep against floating point
   * - 4
     - Grouping 22 roots by a 3-stage pipeline takes 24 slots a step, so 16
       iterations take 8,832 cycles before correction and selection, over the
       9,000 budget.
     - high
     - Both multipliers visit all 22 roots round robin, so no slot idles, and the
       reciprocal latency is hidden the same way.
     - the model's ``schedule``, ``FIGURE root_cycles`` of ``+test=workload``
   * - 5
     - A core reset in the middle of a record while the source keeps sending. A
       later beat is taken as a header and every later record is misframed.
     - high
     - ``snap_last`` marks the last beat and framing resynchronises on it. The
       ports are gated by the synchronised reset.
     - ``+test=reset_beats`` (a reset at each of the 13 beat positions),
       ``+test=core_reset``
   * - 6
     - Revision B with k = 0: every rotation is skipped, and a pair dropped from
       the schedule never becomes final, so the next round stalls.
     - high
     - Skip only when k is not zero. A skipped pair keeps its slot with cosine
       1.0 and sine 0.
     - revision B's bench runs at k = 0 (revision A's ten runs on the patched
       RTL), k = 8 (``+test=workload +thresh_k=8``) and k = 31 (``make
       revb-sim``), and ``+test=threshold``, which changes k in mid-traffic;
       all pass in the whole sign-off of revision B (runs r15 and r17)
   * - 7
     - One noiseless source at sin(theta) = 0.3. Rounding puts the double root
       on the circle just inside or just outside, so a strict test keeps or drops
       it by chance and a noise root can be picked.
     - medium
     - A root is inside up to a tolerance, and near duplicates are merged. Fewer
       than K roots inside is reported in the status.
     - ``+test=scenes`` (single sources at sine steps of 1/64, and two weak
       sources at K = 4 that end with FEW_ROOTS), the model's sweep
   * - 8
     - A 45 um lane channel would hold 24,000 of 50,000 cells between two macro
       columns that put a pin on every M4 track, under a thinned M7.
     - medium
     - The channel is about 60 um wide, and page handover, sort and projector
       control sit above and below the bank columns.
     - channel density in the floorplan check, global-route overflow per
       channel (none in any of the nine channels, run r10)
   * - 9
     - An SRAM clock lead of 50 ps built at SS is 27 ps at FF, which leaves hold
       on flop-fed SRAM inputs at +1 to -5 ps and would need hold buffers on
       1,056 bank inputs.
     - medium
     - The lead is specified at the fast corner, at least 40 ps, and charged to
       the SRAM input setup budget.
     - clock report at both corners (least lead 51.4 ps at FF, run r10) and
       sign-off hold at FF (+10.9 ps, run r10)
   * - 10
     - One strong source with a trace mantissa just under 2^17. Rounding in a 45
       degree rotation turns 131,071.58 into 131,072, which wraps to -131,072,
       and the sort then picks a noise vector with a good status.
     - high
     - The trace mantissa is kept at or below 126,975, a margin of about 4,000
       units that covers the rounding of every rotation, and the covariance is
       shifted one place further when it would be higher.
     - ``+test=scenes`` (traces just below and just above the margin), the
       model's largest-entry log
   * - 11
     - A record that ends early was followed by a discard up to the next
       ``snap_last``, which dropped the next, correct record too. After every
       reset the first good record was also dropped.
     - medium
     - After an early ``snap_last`` or a reset the next beat is beat 0. Only a
       missing ``snap_last`` on beat 12 discards onward.
     - ``+test=framing``, ``+test=reset_beats``
   * - 12
     - ``rst_core_n`` gated ``snap_ready`` and ``res_valid`` asynchronously, so
       they could change inside the running neighbours' setup window.
     - high
     - Assertion and release are both synchronised to ``clk_core``, and the same
       registered reset gates the ports.
     - ``+test=core_reset`` (ports change only after a clock edge), port timing
       in sign-off
   * - 13
     - A core reset during a register acknowledge cleared the acknowledge and
       data, so the master took cleared data and the handshake fell out of step,
       ending a later access on a stale acknowledge.
     - high
     - The request synchroniser, acknowledge and held read data are reset only
       by the register-port reset, and the acknowledge falls only when the
       synchronised request is low.
     - ``+test=core_reset`` (access across the reset, access in the first cycle
       after it)
   * - 14
     - Flooring the leading coefficient moves the signal roots of two targets
       near sines of -0.5 and 0.5 by up to 0.36 degrees, and bit-exact tests
       still pass.
     - medium
     - Horner starts from the true leading coefficient for estimates within
       radius 2. The floored one serves far estimates and the product.
     - ``+test=scenes``, the model's sweep against floating point
   * - 15
     - Revision B needs a skip flag through the angle pipeline, about 130 cells
       before hold buffers, which leaves no room in the ECO's 150 cells.
     - medium
     - Revision A already carries an identity flag with each angle (a zero
       pivot) and forces exact cosine and sine from it. Revision B only adds its
       threshold test to that flag.
     - ``+test=scenes`` (a record with one non-zero channel, in which every
       pivot is zero); the ECO of revision B adds 126 cells and removes 20
       (own layout checks of runs r15 and r17)
   * - 16
     - Sixteen Durand-Kerner iterations from a fixed circle with a fixed floor
       miss ordinary scenes. In the model's sweep 63 of 983 sources ended more
       than 0.01 in sine from the floating-point reference, the worst by 1.05,
       and a strong single source at 30 to 40 dB was missed by up to 0.99. The
       floor scaled every step by 1/4 to 1/8, so the iteration converged only
       linearly, and the inside test dropped signal estimates that had settled
       just outside the circle.
     - high
     - The specification fixes sixteen iterations on two complex multipliers
       under 9,000 cycles, and nothing else. The floor now starts three octaves
       below the largest coefficient and drops one octave every two
       iterations, so the last iterations take the full step, and selection
       ranks the roots inside the circle, or at most 3% outside it, by their
       distance to it. The sweep misses 15 of 983 sources (most with K = 3 or
       4, or close pairs at 20 dB), and every K = 1 and K = 2 group is within
       0.01 at the 95th percentile. The rest is open.
     - the model's ``sweep`` and ``doa_misses.py``, four sweep scenes that
       missed before in ``+test=scenes``; bit-exact runs, because the RTL
       equals the model

Changes since the review
------------------------

These changes to the plan were made during design and worked through against
the budgets below. Afterwards one reader who had no part in the design and got
only the requirements, this specification and the interface document hunted
faults in the changed parts; the next section gives what that review found.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - change
     - case worked through
     - covered by
   * - The lanes build a detection's covariance at the start of its own pass,
       reading the subarray vectors that the front end wrote into the free
       page, instead of in slots between the previous detection's rotations.
     - At ``LANES = 2`` the pass is 534 cycles of build, 7,138 of rotations and
       up to 214 of sort and projector, 7,886 in all, against 10,000. The front
       end fills the other page while the rotations run, so the pages still
       overlap the stages.
     - ``FIGURE cycles_per_detection`` of ``+test=workload`` (8,555, bound by
       the root finder)
   * - Both resets are synchronised on assertion as well as release (case 12).
     - A reset pulse shorter than two clock edges may be missed. The interface
       document asks for four cycles of each clock.
     - ``+test=core_reset``, ``+test=reset_beats``, the reset X check
   * - Two read-only maxima, ENGINE_MAX and ROOTS_MAX, time the engines, so the
       testbench measures the root finder through the ports.
     - 32 flops and two comparators in the register file. A clear during a
       detection still records that detection.
     - ``+test=registers``, ``FIGURE root_cycles``
   * - The root finder computes in a complex block floating point with 24-bit
       mantissas, and the start, floor and tolerances are constants of the
       model's sweep.
     - Far roots up to \|z\| = 86.4 after the last iteration in the sweep of
       6,745 scenes (each part inside +/-64; no part saturated), and
       coefficient exponents from -47 to -16, inside the 10-bit exponent. The
       last iteration's Newton step uses the true leading coefficient, so a
       far estimate can jump there; a part held at +/-64 only keeps such an
       estimate far from the circle, where it is never a candidate.
     - the model's ``sweep``, bit-exact bench runs
   * - The floor on the leading coefficient drops one octave every two
       Durand-Kerner iterations, and selection ranks the roots inside or just
       outside the circle by their distance to it (case 16).
     - The floor is recomputed from registered values at the end of every
       second pass, inside the gap round, so no root of a pass sees two floors.
       Status FLOOR now means a floor still applied in the last Durand-Kerner
       iteration.
     - ``+test=scenes``, the model's ``sweep``; RTL freeze is broken for this
       change, which the sweep's misses called for
   * - The grid above M6 is denser than planned: M8 straps on every M6 pair,
       2.0 um M9 straps, a VDD and a VSS via stack in every free group of M7
       tracks, and M5 straps every 2.16 um over the macros.
     - Fed at the bump sites, the planned grid dropped 4.9% on VDD, worst at
       the root memories, whose current took one core M5 strap a rail. The
       stacks stay out of the reserved M7 tracks, and M8 and M9 carry no
       signal.
     - the sign-off's IR check on the bump sites, runs r10 and r14 (r14 with
       the M6 and M8 pairs 1.0 um apart)

Review of the changes
---------------------

The reader worked cases through the seven changed parts with a floating-point
model of the specification's root finder and the bit-exact CORDIC of the
specification, not with the project's model. Each finding below gives its
failing case and what became of it.

.. list-table::
   :header-rows: 1
   :widths: 14 36 10 40

   * - part
     - finding and failing case
     - result
     - fix, or the test or run that covers it
   * - grid above M6
     - The specification does not give the reserved M7 stripes' width, pitch
       and offset, and a stack in every free group could leave no long
       vertical M7 signal wire.
     - fixed in text
     - The specification (section "Floorplan") now gives the stripes: 0.608 um
       wide, every 1.920 um from x = 0, 132 over the die height. Run r14
       routed 8,741 M7 signal segments with zero overflow and none in the
       stripes (M7 check); the stripes are in the LEF abstract.
   * - grid above M6
     - Spacing between a stack's landing and the SoC's wires in a reserved
       stripe is not covered.
     - held
     - On run r14's final DEF the 7,540 M7 pieces of the supply stacks
       (0.16 um wide) lie at least 0.176 um from the nearest reserved stripe,
       against M7's largest spacing rule of 0.075 um (corner spacing; 0.072 um
       beside wide metal), so an SoC wire on a reserved track keeps its
       spacing. This was measured once on the DEF and is not a standing
       check; the SoC's own DRC covers its wires.
   * - IR at the bumps
     - The block's share of the 3% is not a number, and the bump sites are
       the block's own M9 straps, not the SoC's bump map; a shifted bump map
       can land between straps.
     - documented
     - The specification (section "Floorplan") gives the 24 sites of each net
       with their coordinates as an assumption that the SoC confirms against
       its bump map. The integration notes state the block's 2.19% and the
       0.81% left to the SoC (runs r42 and r47).
   * - identity flag
     - A zero pivot gives exactly c = 65536 and s = 0, and the rotation leaves
       x and y unchanged.
     - held
     - ``+test=scenes`` (one channel, every pivot zero); bit-exact runs
   * - identity flag
     - The bound ``|theta| <= pi/4`` fails for pivots of a few units (1000,
       1000, 1 gives 0.872 rad).
     - fixed in text
     - The specification now states the CORDIC's coarse angle for small
       pivots; the pivot left is below one unit.
   * - identity flag
     - The revision B threshold ``-2^(17-k) <= A[p][q] < 2^(17-k)`` skips
       -4096 but rotates +4096 at k = 5, while the requirement says below
       2^-k in magnitude.
     - documented
     - The test stays the plan's count of leading sign bits, which skips one
       code more than a magnitude test (-2^(17-k)); a magnitude test would
       cost about 25 cells in each angle unit, beyond the ECO's budget of 150
       added cells. The specification's revision B section gives the test.
   * - reset synchronisation
     - With the assertion synchronised, the outputs are unknown for up to
       three clock edges after power-up with the reset low.
     - documented
     - The interface document states it; the reset X check covers the state
       after the synchronised reset has acted.
   * - reset synchronisation
     - The interface said ``reg_ack`` is low while ``rst_reg_n`` is low,
       where it follows two or three ``clk_reg`` edges later.
     - fixed in text
     - ``+test=reg_reset``
   * - reset synchronisation
     - The core-side flops of the register handshake were thought to be
       released by the register-port reset synchronised to ``clk_reg``, which
       is asynchronous to ``clk_core``. In the RTL no flop takes a reset from
       another clock. On the core side the request synchroniser, the
       acknowledge level and the held read data are reset by
       ``u_reg_reset_core``, which brings ``rst_reg_n`` into ``clk_core``
       through its own two flops, and the access flop by the core reset. On
       the ``clk_reg`` side the request level, the acknowledge synchroniser
       and the acknowledge and read data flops are reset by ``u_reg_reset``.
       The held address, data and write enable, and the core's copies of
       them, have no reset.
     - held
     - ``+test=reg_reset`` (``rst_reg_n`` released at eight phases of a
       ``clk_core`` period, seven accesses after each, every one acknowledged
       once). The sign-off's crossings check, passed in run r14, requires
       ``rst_reg_n`` to reach only the first stages of its two synchronisers.
       A missing synchroniser stage does not show in the bench, which has no
       metastability.
   * - reset synchronisation
     - An access raised on the first ``clk_reg`` edge after ``rst_reg_n``
       rises might use an address captured a cycle late. The register front
       takes address, data and write enable at every edge where ``reg_req``
       is high and the request level low. That level is held low until
       ``u_reg_reset`` has released, so such an access is taken at the second
       and third edges (one edge later each if the synchroniser takes the
       release late), both times from the values the master holds, and the
       request level rises at the last of them.
     - held
     - ``+test=reg_reset`` (first access raised on the first, second and
       third ``clk_reg`` edge after the release, with a different write left
       on the bus during the reset)
   * - reset synchronisation
     - Gated register groups might not reset.
     - held
     - The reset X check finds no control output unknown after reset, on the
       RTL and the netlist.
   * - framing
     - A record without ``snap_last`` on beat 12 takes the next good record
       with it, counted once, while the interface said that dropping never
       affects the next record.
     - fixed in text
     - The interface document now states it, with its example;
       ``+test=framing``. The framing has no start marker, so the loss is
       inherent.
   * - framing
     - Early ``snap_last``, 14-beat records, cuts by reset and the queue's
       40th record stalling on beat 3.
     - held
     - ``+test=framing``, ``+test=reset_beats``, ``+test=burst``
   * - Horner rule
     - Both Horner choices agree in ordinary scenes; the far root stayed
       inside the root format in 80,000 random scenes with a near-cancelled
       leading coefficient (largest 59.3 of 64).
     - held, thin margin
     - The model's ``sweep`` (largest 59.0 with 1,000 random scenes), before
       the Newton step of commit 6bd9206. Its last iteration uses B for every
       estimate, and far estimates then reach \|z\| = 86.4 in the sweep of
       6,745 scenes with no part saturated; a saturated part would keep a far
       estimate off the circle, where it is never a candidate. Not probed
       again with near-cancelled leading coefficients.
   * - accuracy fix
     - Selection from both sides with a merge distance of 0.0625 kept both
       roots of a source's pair at radius 0.93 and 1.07 and reported that
       source twice (K = 2, a snapshot given by the reader), and FEW_ROOTS
       stayed clear.
     - fixed
     - Candidates are inside or at most 3% outside, and the merge distance is
       0.125, so a pair can only be twice a candidate when its roots lie
       within 0.061 of each other. The snapshot is in ``+test=counts``.
   * - accuracy fix
     - The merge keeps the root of lower index, not the one nearer the circle.
     - documented
     - The specification says so; the sine is that root's angle.
   * - accuracy fix
     - FLOOR said "more than ten octaves below", which the exponent of the
       larger mantissa only approximates, and the order of angles was given
       two ways.
     - fixed in text
     - The interface and specification now state the exponent rule and the
       order by squared magnitude.

Speed grade: 1 GHz
------------------

The plan's section on the 1 GHz speed grade and its limits were read once
more, against the budgets, at mode changes and for revision B on the new base,
with the released layout's figures cut by the 176 ps of period as the failing
cases; those cases were estimates, not runs. Cases 17 to 20 are its four
findings. The runs that cover them are in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 17
     - Revision B on a 1 GHz base closed to a few ps: at 850 MHz the patch
       lengthened the pivot-read path to the angle unit's zero flags by 14 to
       66 ps and used 126 of its 150 cells, and at 1 GHz the ECO has no useful
       skew and the channel room is taken by hold buffers.
     - high
     - Revision A keeps a margin on the zero flags, sized by running the ECO
       on the grade's database after the clock tree; A's SLVT share and
       channel leave room for B; B's repair may swap threshold voltages.
     - The ECO trial on run r20's tree database (``make GRADE=1g
       revb-eco-trial``: the sized patch costs the zero flags about 68 ps,
       against +107.5 ps that A keeps there), A's zero flags in each routed
       run (``make paths``: +121.1 ps in r24), and revision B's ECO in run
       r25 with its disturbance figures and whole sign-off. The routed ECO
       found more than the trial: two nets of A took 17 and 16 new loads, and
       the ECO now buffers such loads and swaps the late path's cells to SLVT
       (specification, section Timing).
   * - 18
     - ``res_valid`` and ``snap_ready`` are gated by the core reset
       synchroniser's output, whose buffered net also resets all 15,005 core
       flops; at 1 GHz ``res_valid`` would keep about 25.6 ps at its budget,
       3.7 ps in revision B.
     - high
     - A branch of the synchroniser's output to the two port gates, built
       before the reset net is buffered and kept dont_touch, that no ECO cell
       may load.
     - Run r20 without the branch: ``res_valid`` +21.9 ps at global route,
       from the synchroniser. With it (runs r22 and r24) the port paths start
       at the packer's flops; the sign-off's port slack in both revisions
       (runs r24 and r25), and ``make GRADE=1g revb-check-branch``, which
       holds the branch's four pins after the ECO and catches a planted extra
       load (fault ``cell_on_reset_branch``).
   * - 19
     - IR at 1 GHz: dynamic power scales by 1.176 and the static drop of
       2.27% becomes about 2.6 to 2.7% before SLVT leakage and hold buffers;
       the locked memory figures were those of 850 MHz.
     - high
     - The locked memory figures are scaled by 1.176; the block's M5, M6 and
       M8 straps may be strengthened if the analysis asks for it.
     - The static IR check in the whole sign-off of both revisions (runs r24
       and r25), with the locked 1 GHz memory figures; the integration notes
       give the share left to the SoC.
   * - 20
     - Retiming chosen only after SLVT, sizing and skew: 825 ps of logic a
       stage remain, SLVT gains about 15% of cell delay, and a late RTL change
       would rebuild the 850 MHz grade.
     - high
     - A trial of the unchanged RTL at 1.0 ns with SLVT open, through the
       clock tree, reports misses by unit first; stages would sit under a
       parameter whose default gives the released netlist.
     - Run r20's report by unit and stage: no unit missed by more than repair
       recovered (29.5 ps before repair at the tree), so no stage was added
       and the grade builds the released RTL; the bench, coverage and mutants
       run on the grade's design file in its whole sign-off.

