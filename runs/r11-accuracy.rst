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
