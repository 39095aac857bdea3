r11: root-finder accuracy, clean rebuild and whole sign-off
===========================================================

The model's accuracy sweep at commit 11d0d72 missed ordinary scenes, not only
near-double corner cases. Against floating-point Root-MUSIC, whose own 95th
percentile is 0.0005 to 0.0033 in sine, K = 1 at 30 to 40 dB had a 95th
percentile of 0.417 and a largest error of 0.986, and 63 of 983 sources were
more than 0.01 off. This run changes the root finder at the cause, after RTL
freeze, and rebuilds and signs off the block from an empty build folder.

Cause
-----

``model/doa_misses.py`` runs the sweep with the root finder as it was and as it
is. For each miss it repeats the sixteen iterations in double precision with the
same start, floor and rules, which splits the fixed-point arithmetic from the
iteration itself, and then looks at where the final estimates lie::

   before: 63 of 983 sources more than 0.01 from the reference
     cause                                          sources
     converged outside the circle, not selected          22
     converged, outranked by another estimate             1
     estimate never reached its root                     16
     fixed-point arithmetic                               6
     near-double root, estimates not separated           18

The double-precision iteration missed 57 of the 63 too, so the arithmetic was
not the cause. Two things were. First, the floor on the leading coefficient sat
five octaves below the largest coefficient in every iteration, while the
leading coefficient of an ordinary scene is 2^-6 to 2^-7 of it. Every
Durand-Kerner step was therefore scaled by 1/4 to 1/8, and the iteration never
left its linear phase. In one K = 1 scene at 30 to 40 dB, traced in double
precision by a trial script, the worst estimate was still 0.165 from its root
after 16 iterations, where the full step was within 0.02 after 16 and 4e-11
after 19. Second, the selection took the inside roots with the largest
magnitude, so a signal pair whose estimates had both settled just outside the
circle (radius 1.035 and 1.118 in another such scene) was dropped, and a noise
estimate at radius 0.68 was reported.

The full step from the start does not work either. From the starting circle it
overshoots by about 2 and throws estimates far out (double-precision runs of
the full step missed about 250 of 983). So the fix damps the first steps and releases
the damping as the estimates settle.

Fix
---

* The floor now starts three octaves below the largest coefficient and drops one
  octave every two iterations (FLOOR_SHIFT = 3, FLOOR_STEP = 2). By the last
  iterations it lies below the leading coefficient of an ordinary scene, and the
  estimates take the full, quadratically converging step. The RTL recomputes the
  floor from its registered inputs at the end of every second pass, in the gap
  round.
* Selection takes the roots inside the circle (down to radius 0.866) or at most
  3% outside it (``m <= 2^32 + 2^28``), merges roots closer than 0.125, and
  ranks the rest by their distance to the circle, in the same index order as
  before. Both roots of one source's pair can then only be candidates when they
  lie within 0.061 of each other, so they merge. Status FLOOR now means that
  the floor still applied in the last iteration.

The first version of the selection took a band from radius 0.87 to 1.12 on
both sides with the old merge distance of 0.0625. A review of the changed parts
by a reader who got only the requirements, the specification and the interface
document showed that it kept both roots of a source whose pair sat at 0.93 and
1.07, reported that source twice and dropped the other one (K = 2, the
reader's snapshot, now in the counts run). The bit-exact model at commit
2876b77 gave -0.4624 twice for it; with the band of the fix it gives -0.4624
and +0.6601, as the reference does. That version also missed the requirement's
"inside". The sweep had shown it in one scene, which the table of misses did
not reveal, because a doubled source still matches the reference once.

Two other attempts were measured on the whole sweep, in trial copies of the
model that are not kept: a start on two rings at the radii of the coefficients'
Newton polygon (180 to 280 sources off) and 26-bit mantissas with the new floor
and the two-sided band (13 misses down to 9). Both were dropped. The fix keeps sixteen iterations, the
two complex multipliers and the cycle count: the bench's sustained workload
still takes 8,508 cycles in the root finder.

Result
------

.. list-table::
   :header-rows: 1

   * - sweep figure
     - before (11d0d72)
     - after (d1b5d3b)
   * - sources more than 0.01 off or missing, 983
     - 63
     - 15
   * - sources more than 0.01 off or missing, 2,733 (``--count=1000``)
     - 199
     - 45
   * - K = 1 30-40 dB, 95th percentile and largest
     - 0.4168, 0.9860
     - 0.0009, 0.0009
   * - K = 2 10-20 dB, 95th percentile and largest
     - 0.7974, 0.8952
     - 0.0014, 0.0047
   * - K = 2 30-40 dB, 95th percentile and largest
     - 0.0158, 0.0221
     - 0.0017, 0.0066
   * - single sources at k/64, largest
     - 1.0457
     - 0.0008
   * - largest final estimate
     - 9.6
     - 33.4 (59.0 with ``--count=1000``)

::

   after: 15 of 983 sources more than 0.01 from the reference
     cause                                          sources
     converged, outranked by another estimate             2
     estimate never reached its root                      6
     fixed-point arithmetic                               6
     near-double root, estimates not separated            1

Every K = 1 and K = 2 group is within 0.01 at the 95th percentile at every SNR,
which meets the aim for those groups. The aim of every source within 0.01 is not
met: 15 of 983 remain (45 of 2,733 with 1,000 random scenes), five of them
missing (FEW_ROOTS), most with K = 3 or 4 or in the close pairs at 20 dB, the
worst 0.68 (0.74). They stay open as ``dk_convergence`` in
``signoff/pending``. Sixteen iterations limit them: with the same floor and
rules the double-precision iteration misses 9 of the 983.

Bench: the vectors were regenerated, and four sweep scenes that missed before
by 0.21 to 0.99 are now in ``scenes.hex``, one for each removed cause (sweep
scenes 40, 41, 69 and 161). The case generator asserts that each lies within
0.01 of the reference, and every bench run passes bit for bit with the model.
The scene in which two estimates met at the corner (-64, -64) with a zero Q no
longer reaches that corner with the lowered floor, and no seed of 8,000 tried
gives a zero Q, so the bench no longer exercises that branch of the root
iteration.

Rebuild
-------

The layout was rebuilt from synthesis in empty build folders. Synthesis of the
final RTL gives 80,134 cells (15,055 registers), inside the frozen outline.
Global routing of the changed netlist left the lane channel one track short in
every attempt with the channel cap alone, at gcells that moved from run to run:

.. list-table::
   :header-rows: 1

   * - attempt
     - RTL
     - placement settings
     - result
   * - r11a
     - 2b002c9 (two-sided band)
     - channel cap 64%
     - 2 congested gcells in the lane channel at (120, 35 to 40) um
   * - r11b
     - 2b002c9
     - channel cap 61%
     - 3 congested gcells in the lane channel at (100 to 105, 66) um
   * - r11c
     - d1b5d3b (final selection)
     - channel cap 61%
     - 4 congested gcells in the lane channel, three of them within 16 um of
       the west column's pins
   * - r11d
     - d1b5d3b
     - channel cap 58%
     - 1 congested gcell in the lane channel at (100.9, 77.0) um
   * - r11e
     - d1b5d3b
     - cap 61%, west pin-wall strip of 16 um at 45%
     - no channel overflow; one SRAM clock lead under 40 ps at the fast corner,
       so the clock report stopped the run
   * - r11
     - d1b5d3b
     - cap 64%, west pin-wall strip of 16 um at 45%
     - no channel overflow, 4 congested gcells elsewhere; on to GDS and views

The west column's SRAM pins face the lane channel, and most of the congested
gcells lay within 16 um of that wall, where wires from the pins turn into the
channel. A strip of 16 um along it, capped at 45% for global placement, cleared
the channel, and the cap could go back to 64%. Attempts r11d and r11e ran in a
second empty build folder side by side with r11c; r11 reran in that folder from
the floorplan with the committed settings (commit d6e050d).

Flow figures of r11: no macro channel overflows at global route (4 congested
gcells elsewhere, against none in r10); 0 router violations; a timing ECO of
336 hold buffers in three rounds in ``func`` and none in ``shift``, setup WNS
+80.2 ps by the ECO's own timing; ``clk_core`` has 15,005 flops, insertion
delay 283.6 to 337.8 ps and skew 54.2 ps at SS (165.6 to 198.0 ps, 32.4 ps at
FF); the least SRAM lead is 48.7 ps at FF (``u_mat_bank0``); M7 holds 8,580 wire
segments of the block's, none in the 132 reserved stripes.

.. image:: r11-layout.png

Own checks: floorplan (all items, 52.0% at 1.603:1), SLVT 0.9% after synthesis
and 0.1% after placement, no control output unknown after reset on the RTL and
the synthesised netlist (2,577 core cycles), eight scan chains shift (4,306
cycles), channel overflow 0 in 9 channels, M7 wires 0 in the reservation, and
the clock report at both corners.

Sign-off
--------

``make signoff`` then ran the whole sign-off with ten jobs and ``--record``, in
both modes at the slow, typical and fast corners, at the committed content of
commit d6e050d (commit 7b2dbf7 differs only in the model's revision B skip rule
and in documents). It took 63 minutes. Its last lines::

   PASS  mutants      2 of 2 items passed, 3619 s
   PASS  ir           2 of 2 items passed, 3796 s
           note: static, with ideal supplies: VDD at the 24 points of power.sources; VSS at the 24 points of power.sources
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS doa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - r10
     - r11
   * - setup WNS, func, SS (ps)
     - +48.7
     - +46.4
   * - hold WNS, FF (ps)
     - +10.9
     - +10.1
   * - IR drop VDD / VSS at the bump sites
     - 2.24% / 1.96%
     - 2.26% / 1.98% (15.8 mV at ``u_root0``)
   * - power (mW), of which macros
     - 69.8, 39.1
     - 69.9, 39.1
   * - cells after synthesis
     - 80,200
     - 80,134 (80,124 as the sign-off counts)
   * - die area (um2), goal at most 39,926
     - 39,925
     - 39,925
   * - clock skew (sign-off, ps)
     - not noted
     - 51.9
   * - coverage, lines / branches
     - 99.1% / 98.1%
     - 99.3% / 98.3%
   * - mutants, all / control
     - 29 of 30 / 16 of 20
     - 29 of 30 / 16 of 20
   * - gate-level runs
     - 20 of 20
     - 20 of 20
   * - DRC stock markers (84 of 416 windows)
     - 60,750 in 15 rules
     - 63,837 in 16 rules
   * - RTL comparison, points on random cycles
     - 1,235 of 46,892
     - 1,234 of 46,904
   * - root finder, cycles a detection (bench)
     - 8,637
     - 8,508

The survivors of the mutant draw are 13, 90, 97, 99 and 100, as in r10, argued
in the verification notes; mutant 32 of the first draw on the changed RTL is
caught by the counts run. ``runs/signoff.csv`` holds this run's figures.

Not checked here: the DRC deck on the other 332 windows (the seeds of the r10
record covered 246 windows of r10's layout), and the M8 spacing markers that
the grid itself makes (see ``r10-drc-seeds.rst``), which this run leaves as
they were.
