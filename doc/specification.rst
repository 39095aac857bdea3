Vicenza-DOA specification
=========================

Vicenza-DOA is the Root-MUSIC angle estimator of the imaging-radar SoC. For each
radar detection it takes one 24-channel complex snapshot, builds a forward-backward
smoothed covariance over 13 subarrays of 12 elements, makes it real with the
unitary transform, diagonalises it with a parallel cyclic Jacobi method, forms the
Root-MUSIC polynomial from the noise subspace and roots it with Durand-Kerner and
a last Newton step. The
roots inside and nearest the unit circle give up to four angle sines. The block
runs on one 850 MHz core clock in ASAP7 (slow corner, 0.63 V, 100 C), with a
100 MHz register port, and is implemented flat as one level with ten SRAM
macros.

The ports, records and registers are in the Vicenza-DOA interface document. The
covariance, spatial smoothing and noise-subspace selection follow "Reconfigurable
Architecture for Spatial Sensing in Wideband Radio Front-End" (sections
"Auto-Correlation Function (ACF)", "Sparse Array Pre-Processing (SAP)" and
"Reconfigurable V_n Extraction"). Its spectral search is replaced by rooting.

Data flow
---------

A detection moves west to east through four stages, each handing over through a
memory. Up to six records are held between the snapshot queue and the result
port: two in the matrix pages, two in the coefficient pages, one in the root
finder and one in the result buffer.

.. list-table::
   :header-rows: 1

   * - stage
     - unit
     - job
   * - 1
     - ingress
     - checks the framing of each 13-beat record and writes it into the snapshot
       queue
   * - 2
     - front end
     - takes a record from the queue, forms the 13 subarray vectors with the
       unitary transform and forward-backward smoothing (sums and differences
       only), and writes them into the free page of the matrix banks
   * - 3
     - matrix engine
     - rotation lanes build the covariance from those vectors, the angle unit and
       lanes run six Jacobi sweeps, the eigenvalue sort picks the signal
       eigenvectors, and the lanes sum the noise projector along its diagonals
       into the polynomial coefficients, written into a coefficient page
   * - 4
     - root finder
     - 15 Durand-Kerner iterations and a Newton iteration on the degree-22
       polynomial, root selection,
       angle sines, and the result packer

Each stage takes the next detection as soon as it has finished the last one and
its output page is free, except the matrix engine. It takes the next full
matrix page as soon as it has finished the last detection, and waits with it
for a free coefficient page after the eigenvalue sort, before the projector.
The slowest stage sets the rate.

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - instances
     - macro
     - use
   * - ``u_snapq0``, ``u_snapq1``
     - ``fakeram_256x64``
     - snapshot queue, one circular buffer of 512 beats (39 records)
   * - ``u_mat_bank0`` to ``u_mat_bank3``
     - ``fakeram7_64x256``
     - matrix page 0 (banks 0 even, 1 odd) and page 1 (banks 2 even, 3 odd)
   * - ``u_coef0``, ``u_coef1``
     - ``fakeram7_128x64``
     - coefficient pages 0 and 1
   * - ``u_root0``, ``u_root1``
     - ``fakeram_32x46``
     - old and new root estimates, swapped every iteration

Each macro stands behind a wrapper that holds its chip enable off while
``scan_en`` is high. Reads take one cycle, and read data is registered before
use. A matrix bank word holds 12 elements of 18 bits (element j in bits
18j+17:18j, bits 255:216 zero). Detections use the two matrix pages and the two
coefficient pages alternately, so that the front end fills one matrix page while
the engine works in the other, and the engine writes one coefficient page while
the root finder reads the other.

.. list-table:: Matrix bank words, for each page
   :header-rows: 1

   * - words
     - even bank
     - odd bank
   * - 0 to 5
     - A row at position k, rounds of even number
     - A row at position 11-k, rounds of even number
   * - 8 to 13
     - A rows, rounds of odd number
     - A rows, rounds of odd number
   * - 16 to 21
     - W rows (eigenvectors), even rounds
     - W rows, even rounds
   * - 24 to 29
     - W rows, odd rounds
     - W rows, odd rounds
   * - 32 to 44
     - subarray vector a of subarray s = word - 32
     - subarray vector b of subarray s

.. list-table:: Coefficient page words
   :header-rows: 1

   * - word
     - bits
     - content
   * - n = 0 to 22
     - 31:0, 63:32
     - polynomial coefficient b_n, real and imaginary
   * - 32
     - 15:0, 18:16, 31:24, 39:32
     - detection descriptor: tag, count, status, block exponent (the result
       header's layout)

Clocks, resets and test
-----------------------

``clk_core`` (850 MHz) drives everything except the register front, which runs
on ``clk_reg`` (100 MHz, asynchronous). The crossings are few and all of them
are levels or held values:

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - to
     - scheme
   * - request level ``reg_req``
     - ``clk_reg``
     - ``clk_core``
     - two-flop synchroniser
   * - ``reg_addr``, ``reg_we``, ``reg_wdata``
     - ``clk_reg``
     - ``clk_core``
     - taken into ``clk_reg`` flops as the request rises, held there, and
       sampled behind the synchronised request
   * - acknowledge level
     - ``clk_core``
     - ``clk_reg``
     - two-flop synchroniser
   * - read data
     - ``clk_core``
     - ``clk_reg``
     - held while the acknowledge is high, sampled behind the synchronised
       acknowledge
   * - ``rst_core_n``, ``rst_reg_n``
     - pins
     - each domain
     - two-flop reset synchroniser

Their timing bound is one core period (1.176 ns), applied as a maximum delay
without clock latency.

Both the assertion and the release of each reset pass through the two-flop
synchroniser, so a domain enters and leaves reset only just after its own clock
edge. The port gates (``snap_ready`` and ``res_valid`` held low in reset) use the
same synchronised reset, so a neighbour that keeps running never sees these
outputs change inside its setup window. Every flip-flop of the core, the
synchronisers included, resets synchronously and can be a scan flop, which suits
ASAP7, whose scan flop has no asynchronous reset.

The register handshake is split so that a reset of either side is safe. The
request synchroniser, the acknowledge level and the held read data on the core
side are reset only by the register-port reset, brought into ``clk_core`` by a
two-flop synchroniser of its own, and the acknowledge falls only
when the synchronised request is low. A core reset therefore neither loses an
acknowledge that has been given nor repeats an access. An access that arrives
during a core reset waits and is made once the core is out of reset.

Every unit's wide register groups sit behind a clock gate wrapper around the
kit's ICG cell, whose test enable is ``scan_en``, and synthesis adds gates for
other wide enables. Full scan uses eight chains that never mix clocks: chains 0
to 6 hold ``clk_core`` flops and chain 7 the ``clk_reg`` flops. No chain ends on
a synchroniser's first stage. In the ``shift`` mode both clocks run at 100 MHz
and the memories are disabled.

Cycle budget
------------

The slower of the two engines sets the rate, and both must stay under 10,000
cycles a detection (the root finder under 9,000). At ``LANES = 2`` the plan is:

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - covariance build: trace pass over the 12 diagonal entries, then every row
       of A0 (144 entries of 26 multiply-adds on 8 multipliers)
     - about 520
   * - 66 rounds of about 108 lane cycles (72 for the A rows, then 36 for the W
       rows, which cover the pivot read and the angle turnaround of at most 26
       cycles)
     - about 7,130
   * - sort, projector (up to 1,248 multiplies) and coefficient writes
     - about 350
   * - matrix engine
     - about 8,000
   * - root finder: 16 iterations of 22 roots round robin at 23 or 24 steps,
       with the correction, selection and drain
     - about 8,700

At ``LANES = 1`` a round takes 216 cycles and the rate is missed, so the
parameter moves only between 2 and 3. At ``LANES = 3`` a round is bound by the
turnaround. The measured figures are the testbench's ``cycles_per_detection``,
``engine_cycles`` and ``root_cycles``, from its sustained workload.

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - quantity
     - format
   * - input samples
     - 16-bit I and Q
   * - subarray vectors
     - 17 bits, stored as 18
   * - covariance, matrix entries
     - 18-bit mantissa with the detection's block exponent
   * - eigenvectors, cosine and sine
     - Q1.16 in 18 bits, so 1.0 is exact
   * - polynomial coefficients
     - Q5.26 in 32 bits, real and imaginary
   * - root-finder values
     - 24-bit complex mantissas with a 10-bit exponent
   * - root estimates
     - Q6.16 in 23 bits, real and imaginary (the 46-bit root word)
   * - angle sines
     - Q0.15 in 16 bits

Arithmetic
----------

This section defines every rounding. The reference model (``model/doa_model.py``)
follows it step for step and the RTL is bit-exact with the model. All values are
two's complement integers. ``x >> n`` is an arithmetic shift right (floor
division by 2^n). ``rnd(x, n)`` is ``(x + 2^(n-1)) >> n`` for n > 0 and
``x << -n`` for n <= 0, that is rounding half up. ``sat(x, w)`` clamps x to
the w-bit signed range [-2^(w-1), 2^(w-1)-1].

Subarray vectors
~~~~~~~~~~~~~~~~

Channel n of the record is ``x[n] = I + jQ``. Subarray s (0 to 12) is
``x[s+m]`` for m = 0 to 11. With ``u_i = x[s+i] + x[s+11-i]`` and
``v_i = x[s+i] - x[s+11-i]`` for i = 0 to 5, the real vectors of the unitary
transform are

* ``a_s = (Re u_0 .. Re u_5, Im v_0 .. Im v_5)``
* ``b_s = (Im u_0 .. Im u_5, -Re v_0 .. -Re v_5)``

which are the real and imaginary parts of the subarray's transform with the
factor 1/sqrt(2) left out. Every element fits 17 bits and is stored as 18.

Covariance and block exponent
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``C[i][j] = sum over s = 0..12 of (a_s[i] a_s[j] + b_s[i] b_s[j])``, exactly
(38 bits). Summing a a^T + b b^T over the subarrays is the unitary transform of
the forward-backward averaged covariance, so C is real symmetric and positive
semidefinite. Its trace ``T = sum C[i][i]`` fits 42 bits unsigned.

If T is zero the detection gets status ZERO_COV, exponent 0 and zero angles, and
nothing more is computed for it. Otherwise, with n the bit length of T
(``2^(n-1) <= T < 2^n``), the shift is ``sh = n - 17``, and then
``sh = sh + 1`` if ``T >> sh`` (``T << -sh`` for negative sh) exceeds
``TRACE_MAX = 126975``. The block exponent is ``E = sh`` and the normalised
matrix is ``A0[i][j] = sat(rnd(C[i][j], sh), 18)``.

The trace of A0 is then at most TRACE_MAX + 6, against a largest entry of
131071. Rotations keep the trace, and for a positive semidefinite matrix the
trace bounds every entry of every rotated or half-rotated matrix. The margin of
4,090 covers the rounding of 132 rotations an entry (each at most 0.5 from the
products' rounding and 2^-16 of the entry from the quantised cosine and sine,
about 3 units together), so no entry can reach the 18-bit limit. A strong single
source whose trace mantissa would be within this margin of 2^17 is shifted one
place further. The saturation in ``rot`` below is never reached for a valid
covariance and stays as a guard.

Jacobi sweeps
~~~~~~~~~~~~~

The engine runs 66 rounds (6 sweeps of 11). Rows are kept by position. The
position list of round r is ``P_r``, with ``P_0 = (0, 1, .., 11)``. Round r
rotates the six pairs ``(p_k, q_k) = (P_r[k], P_r[11-k])`` for k = 0 to 5, so
that every pair of rows meets once in each sweep. Between rounds
``P_{r+1}[0] = P_r[0]``, ``P_{r+1}[1] = P_r[11]`` and
``P_{r+1}[i] = P_r[i-1]`` for i = 2 to 11. After 66 rounds every row is back at
its own position. The row at position k (0 to 5) is stored in word k of the
even bank and the row at position 11-k in word k of the odd bank, so one read
gives both rows of pair k. The elements of a row stay in their column order.

The rotation of a pair is computed from the pivot elements of the matrix A of
that round: ``A[p][p]``, ``A[q][q]`` and ``A[p][q]``, the last taken from row p.
Cosine c and sine s are in Q1.16, 18 bits, so 1.0 is 65536.

* If ``A[p][q] = 0`` the pair is an identity: c = 65536, s = 0 exactly. A flag
  travels with the pair's angle and forces these values at the output of the
  angle unit.
* Otherwise ``x0 = A[p][p] - A[q][q]`` and ``y0 = 2 A[p][q]``. If x0 < 0 both
  are negated. Vectoring CORDIC: ``X = x0 << 2``, ``Y = y0 << 2``, ``Z = 0``,
  and for i = 0 to 17, if Y >= 0: ``X, Y, Z = X + (Y >> i), Y - (X >> i),
  Z + ATAN[i]``, else ``X, Y, Z = X - (Y >> i), Y + (X >> i), Z - ATAN[i]``
  (all three from the old values). ``ATAN[i] = round(atan(2^-i) 2^20)``, so Z
  is the angle 2 theta in units of 2^-20 rad.
* ``theta = Z >> 1``. Rotation CORDIC: ``X = KINV``, ``Y = 0``, ``Z = theta``,
  and for i = 0 to 17, if Z >= 0: ``X, Y, Z = X - (Y >> i), Y + (X >> i),
  Z - ATAN[i]``, else ``X, Y, Z = X + (Y >> i), Y - (X >> i), Z + ATAN[i]``,
  with ``KINV = round(2^20 prod over i = 0..17 of 1/sqrt(1 + 2^-2i)) = 636751``.
* ``c = sat(rnd(X, 4), 18)`` and ``s = sat(rnd(Y, 4), 18)``.

This angle zeroes the pivot: with the rotation
``R = [[c, -s], [s, c]]`` on rows and columns p and q, ``A' = R^T A R`` has
``A'[p][q] = cs(A[q][q] - A[p][p]) + (c^2 - s^2) A[p][q] = 0`` when
``tan 2 theta = 2 A[p][q] / (A[p][p] - A[q][q])``, and ``|theta| <= pi/4`` up to
the CORDIC's error. The vectoring CORDIC does not normalise its inputs, so for a
pivot of a few units the angle is coarse (for ``A[p][p] = A[q][q] = 1000`` and
``A[p][q] = 1`` it gives 0.872 rad, where pi/4 is 0.785). The pivot left behind is
then still below one unit, so nothing is lost, but a check of ``|s| <= c`` fails.

An element pair is rotated by
``rot(x, y, c, s) = (sat(rnd(c x + s y, 16), 18), sat(rnd(c y - s x, 16), 18))``,
one lane cycle on four 18 x 18 multipliers.

In round r, for each pair k, the two rows p and q of A are first rotated
together: for every column j, ``(R_p[j], R_q[j]) = rot(A[p][j], A[q][j], c_k,
s_k)``. Then each of the two new rows is rotated in its columns by all six
pairs of the round: for every pair m, ``(R[p_m], R[q_m]) = rot(R[p_m], R[q_m],
c_m, s_m)``. The results are the rows p and q of the next round's A, written to
their next positions. The eigenvector rows W (initially the identity, 65536 on
the diagonal) take only the row rotation:
``(W'[p][j], W'[q][j]) = rot(W[p][j], W[q][j], c_k, s_k)``. Row i of the final
W is the eigenvector that belongs to the diagonal entry ``A[i][i]``.

Eigenvalue sort and projector
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The diagonal entries ``d_i = A_66[i][i]`` are ordered by value, largest first,
and equal values by lower i first. The first K rows of that order are the signal
eigenvectors. For each signal row w (Q1.16), the element-domain vector e of 12
complex entries is ``e[i] = w[i] + j w[6+i]`` and
``e[6+i] = w[5-i] - j w[11-i]`` for i = 0 to 5, which is the unitary transform
applied to w with the factor 1/sqrt(2) left out.

For l = 0 to 11 the lagged sums
``r(l) = sum over m = 0..11-l of e[m+l] conj(e[m])`` are taken exactly
(in units of 2^-32) and added over the K signal vectors, giving ``S(l)``. The
noise projector's diagonal sums are then ``c_l = 12 delta(l) - S(l) / 2`` (the
halving restores the left-out factor). In 32-bit Q5.26 the real and imaginary
parts are ``sat(rnd(24 2^32 delta(l) - S(l), 7), 32)`` for each part, which is
``c_l 2^26``.

The polynomial is ``p(z) = sum over n = 0..22 of b_n z^n`` with
``b_(11-l) = c_l`` and ``b_(11+l) = conj(c_l)``. On the unit circle
``p(exp(j w)) exp(-j 11 w) = a(w)^H Pn a(w) >= 0`` with
``a(w) = (1, exp(j w), .., exp(j 11 w))``, so a source at sin(theta) gives a root
near ``exp(j pi sin(theta))``.

Root-finder numbers
~~~~~~~~~~~~~~~~~~~

The root finder computes in a complex block floating-point form: two signed
24-bit mantissas ``mr``, ``mi`` and a signed 10-bit exponent e, worth
``(mr + j mi) 2^e``. ``norm(pr, pi, e)`` takes two wide integers: with
``M = max(|pr|, |pi|)`` and L its bit length, ``sh = L - 22``, the result is
``(rnd(pr, sh), rnd(pi, sh), e + sh)``, so M ends in [2^21, 2^22]. M = 0 gives the
zero value (0, 0, -512). An exponent below -512 gives zero, and one above 511 is
held at 511.

* ``cmul(a, b) = norm(a.mr b.mr - a.mi b.mi, a.mr b.mi + a.mi b.mr, a.e + b.e)``.
* ``cadd(a, b)``: zero operands give the other one. Otherwise, with a the operand
  of larger exponent (a if equal) and ``d = a.e - b.e``, b's mantissas become
  ``rnd(b.m, d)`` each (0 where d > 25), and the result is
  ``norm(a.mr + b.mr', a.mi + b.mi', a.e)``.
* A root estimate ``z`` is Q6.16 in 23 bits for each part (range +/-64) and
  enters as ``norm(zr, zi, -16)``. A coefficient enters as
  ``norm(br, bi, -26)``.

Durand-Kerner iteration
~~~~~~~~~~~~~~~~~~~~~~~

Let B be b_22 in floating form and ``E_max`` the largest exponent among the
non-zero coefficients. In iteration k (0 to 15) the floor exponent is
``F_k = E_max - FLOOR_SHIFT - floor(k / FLOOR_STEP)``, and the floored leading
coefficient B'_k is B with its exponent raised to F_k if it is lower, keeping the
mantissas and so the phase, or ``(2^21, 0, F_k)`` if B is zero. The floor serves
iterations 0 to 14; the last iteration uses B itself. Status FLOOR is set when
B'_14, the floor of the last Durand-Kerner iteration, differs from B.

The 22 starting estimates are fixed points on a circle,
``z_i = (floor(START_RADIUS cos(phi_i) 2^16 + 1/2), floor(START_RADIUS
sin(phi_i) 2^16 + 1/2))`` with ``phi_i = 2 pi (i + u_i) / 22 + START_PHASE``,
given as a table. The offsets u_i (START_OFFSETS) are fixed, irregular and
under a tenth of a step. An evenly spaced circle would be mirror-symmetric about
44 radial lines, and for a source on one of them the iteration keeps that
symmetry, so the two estimates at its near-double root never separate. Each of
the 16 iterations computes all 22 new estimates from the old ones. Iterations 0
to 14 are Durand-Kerner steps. For root i with old estimate z_i:

1. Horner: ``h = B`` if ``zr^2 + zi^2 < 4 * 2^32`` (the estimate is within radius
   2), else ``h = B'_k``. For n = 21 down to 0, ``h = cadd(cmul(h, z_i), b_n)``.
2. Product: ``D = B'_k``, and for j = 0 to 21 with j != i, in that order,
   ``D = cmul(D, norm(zr_i - zr_j, zi_i - zi_j, -16))``.
3. Correction: ``N = cmul(h, conj(D))`` and ``Q = norm(D.mr^2 + D.mi^2, 0,
   2 D.e)``. If Q is zero the estimate is kept. Otherwise
   ``q = floor(2^44 / Q.mr)``, ``R = ((q + 1) >> 1, 0, -43 - Q.e)`` (that is
   1/Q, rounded) and ``delta = cmul(N, R)``. R is used as it is, without
   normalising or clamping its exponent, which needs 12 bits.
4. Update: delta is turned to Q6.16 by ``t = delta.e + 16``: each part is
   ``sat(delta.m << t, 30)`` for t >= 0 or ``rnd(delta.m, -t)``
   for t < 0 (0 where -t > 40). The new estimate is ``sat(z_i - delta, 23)`` for
   each part.

Iteration 15 is a Newton step of the true polynomial, on the same datapath. For
root i:

1. Horner: ``h = B`` for every estimate, then the 22 steps of step 1 above.
   Alongside, the derivative: ``d = B`` before the first Horner step, and before
   each later one (n = 20 down to 0) ``d = cadd(cmul(d, z_i), h)`` with h the
   Horner value before that step. After the last step h is p(z_i) and d is
   p'(z_i).
2. Correction and update: steps 3 and 4 above with ``D = d``, so that delta is
   the Newton step p(z_i) / p'(z_i).

Estimate i has reached a root when its correction in iteration 15 was taken (Q
not zero) and both parts of that step, in Q6.16, lie within +/-TOL_STEP. For
any polynomial of degree 22, a root lies within 22 |p(z)/p'(z)| of z, because
p'/p is the sum of 1/(z - r) over the roots r. Near a root that is simple or
one of a close pair, and apart from the others, the new estimate lies about
one step from it at most (0.022 for a step of 1/64 in both parts; the
accuracy sweep's largest distance was 0.0246). An estimate at a distance d
from every root takes a step of at least d/22, and where the roots lie apart
about d. That the Newton step, and not the
Durand-Kerner step, is tested matters: a Durand-Kerner step is also small where
the floor damps it, or where far estimates make the product of differences
large, which leaves estimates 0.3 to 0.4 from every root with steps under 1/64.
The model notes give how far the estimates taken lie from their roots in the
accuracy sweep.

The near-root rule uses the true leading coefficient in Horner, so estimates near
the circle converge to the roots of the true polynomial. Because the product starts
from B'_k, every step of an estimate within radius 2 is the Durand-Kerner step
scaled by B / B'_k (beyond it, the full step of the floored polynomial). The leading
coefficient of the noise projector is small (about 2^-7 of the largest one in an
ordinary scene), so from the starting circle the full step would overshoot by
about 2 and throw estimates far out. We damp the first passes with a floor three
octaves below the largest coefficient and lower it by one octave every two
passes. By the last passes the floor is below B in ordinary scenes and the
estimates take the full step, which converges quadratically. A floor that stayed
fixed would scale the last steps too, so convergence would stay linear. For a near-cancelled B the floor
still keeps the far root inside the root format and the product away from zero.

Root selection and angle sines
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After the last iteration, for each root ``m_i = zr^2 + zi^2`` (units of 2^-32)
and its distance from the circle ``c_i = |m_i - 2^32|``. A root is a candidate
when its estimate reached a root (Newton step within TOL_STEP) and
``2^32 - TOL_CIRCLE <= m_i <= 2^32 + TOL_INSIDE``, that is inside the circle or
at most about 3% outside it. An estimate that has not reached a root can lie
near the circle after the last pass by chance, and its angle says nothing about
a source; its Newton step is then long, so it is not taken. The candidates are taken in index order,
and one is dropped when an earlier kept root lies within
``(zr_a - zr_b)^2 + (zi_a - zi_b)^2 <= TOL_MERGE``. Of the kept roots, the K with
the smallest c are chosen, smallest first and equal values by lower index. Fewer
than K sets FEW_ROOTS, and the missing angles are zero.

A source gives a near-double root, a root z and its mirror 1/z* at the same
angle. After 16 passes both estimates of such a pair often still lie just
outside the circle, where the old rule of the largest magnitude inside dropped
them and could pick a noise root. The small tolerance outside keeps them, and
ranking by distance takes whichever is closer. Both roots of one pair can only
be candidates when the inner one lies at radius 0.970 or more (its mirror is
then within 1.031), and they are then at most 0.061 apart, within the merge
distance. Note that the merge keeps the root of lower index, which is not
always the one nearer the circle, and that the sine comes from that root's
angle. A noise-free source gives an exact double root. Durand-Kerner steps
approach it only linearly, and the Newton step of an estimate near it is about
half its distance, so its estimates are taken only once within about 0.02 of
it (a single source at -0.7435 sent with K = 2 gives -0.7440, and FEW_ROOTS
because no other estimate reached a root). One source can still take two places
where another root of the polynomial lies at its angle but farther than the
merge distance from its pair, inside the circle. The model notes give how often
sources are lost and how often an angle comes from no source.

The angle sine is arg(z)/pi, from a vectoring CORDIC in units of pi 2^-20: with
``X = zr << 6``, ``Y = zi << 6``, ``Z = 0``; if zr < 0 then X and Y are
negated and Z starts at +2^20 when zi >= 0 and -2^20 otherwise. For i = 0 to 19
the vectoring step above is applied with ``ATANPI[i] = round(atan(2^-i) 2^20 /
pi)``. The sine is ``sat(rnd(Z, 5), 16)``. A root at exactly zero gives 0.

Constants
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - name
     - value
     - source
   * - TRACE_MAX
     - 126975
     - rounding margin above
   * - FLOOR_SHIFT
     - 3
     - floor of the first two passes, octaves below the largest coefficient
   * - FLOOR_STEP
     - 2
     - passes for each octave that the floor drops
   * - START_RADIUS, START_PHASE
     - 1.12, 0.2 rad
     - starting circle
   * - TOL_CIRCLE
     - 2^30
     - candidates inside, down to radius 0.866
   * - TOL_INSIDE
     - 2^28
     - candidates outside, up to radius 1.031
   * - TOL_MERGE
     - 2^26
     - merge distance, 0.125
   * - TOL_STEP
     - 2^10
     - reached a root: Newton step of the last iteration within 1/64 in each
       part
   * - START_OFFSETS
     - -0.035, -0.070, 0.030, -0.086, 0.007, -0.027, -0.088, 0.001, -0.093,
       -0.013, -0.086, -0.082, -0.015, 0.065, -0.075, -0.055, 0.025, 0.090,
       0.015, -0.021, 0.095, -0.091
     - offsets u_0 to u_21 of the starting estimates, in steps of 2 pi / 22

The model's accuracy sweep chose these values (its notes give the figures). In
the last Durand-Kerner pass the floor exponent is ``E_max - 10``, so status FLOOR is set when
the exponent of B is below that. Because the exponent follows the larger of the
two mantissas, that is roughly ten octaves below the largest coefficient, with
up to one octave of spread from the phase of B. FLOOR marks a scene whose
leading coefficient is nearly cancelled, and whose far estimates may not have
converged.

Floorplan
---------

The block is flat. Its core is sized from the first synthesis as (cell area +
8,487 um^2 of macros) / 0.52 at an aspect ratio of 1.6:1, wider than tall, and
the outline is frozen at RTL freeze. The macro area is the sum of two
``fakeram_256x64`` (16.72 x 42.0 um), four ``fakeram7_64x256`` (33.25 x 46.8 um),
two ``fakeram7_128x64`` (16.72 x 21.6 um) and two ``fakeram_32x46`` (6.08 x 11.2
um), 8,487 um^2 together. The planned size of about 50,000 cells at roughly
0.13 um^2 would give a core near 215 x 134 um. At RTL freeze (commit 0e5f2c1)
synthesis gives 80,200 standard cells of 11,816 um^2, so the core is (11,816 +
8,487) / 0.52 = 39,045 um^2, which at 1.6:1 and rounded to whole sites and
pairs of rows is 250.18 x 156.06 um, with a die of 252.34 x 158.22 um after a
1.08 um margin. That outline is frozen; the flow no longer sizes it from the
netlist.

::

   north:  register port, clocks, resets
   +---------------------------------------------------------------------+
   | snapq0 |          | bank1 |  lane 0          | bank3 | coef0  root   |
   | (MY)   | ingress  | (MY)  |  angle unit      |       |        finder |
   |        | front    |       |  sequencer       |       |  root0 root1  |
   | snapq1 | end      | bank0 |  lane 1          | bank2 | coef1  select |
   | (MY)   |          | (MY)  |  sort, projector |       |        packer |
   +---------------------------------------------------------------------+
   west: snap_*          south: scan                        east: res_*

Every kit macro has its pins on its west edge on M4. The west bank column
(page 0) is mirrored so that its pins face east, and the east column (page 1)
is placed as drawn, so both face the lane channel between them. That channel,
about 60 um wide, holds the lanes, the angle unit and the pivot and issue logic,
which keeps the angle turnaround short: every register stage that a long wire
needs there adds a cycle to each of the 66 rounds. The page handover, sort and
projector control sit above and below the bank columns, so the channel is not
also the densest logic. The snapshot queue is mirrored to face the ingress.
Macros sit flush with the core edge or leave at least 14 um of rows, since
shorter rows get no taps. The channels between macros carry soft blockages so
that they hold wires rather than cells.

A third of the M7 tracks stays free for the SoC's radar-cube bus overhead. They
are reserved as evenly spaced vertical routing blockages over the whole die and
left open in the LEF abstract. Signals route on M1 to M7. The grid uses M1 and M2
(rails), M5 and M6 (straps every 5.4 um), and M8 and M9, with M6 reaching M8
through via stacks that avoid the reserved M7 tracks. M8 straps lie on every M6
pair, the VDD and VSS straps of each M6 and M8 pair stand 1.0 um apart (the
deck's spacing beside long wide metal), each free group of M7 tracks holds one VDD and one VSS stack, and the M9
straps are 2.0 um wide in pairs every 25 um. The SRAMs' M4 supply pins meet M5
straps of their own every 2.16 um, tied to the M6 straps above. Power enters at M9 bump sites, one VDD
and one VSS in every cell of at most 50 x 50 um of the outline, which are the sources of the
IR analysis. The static drop limit is 3% of each rail, and since the SoC's own
grid drops too, the block keeps its share of that figure below the limit.

The reserved M7 stripes are fixed by the track grid. Each covers ten adjacent
M7 tracks (0.064 um pitch), from the left edge of the first track's wire to the
right edge of the tenth, and so is 0.608 um wide. They repeat every 30 tracks
(1.920 um), the first starts at x = 0 of the die, and each runs over the whole
die height (158.22 um), which gives 132 stripes and leaves 20 tracks (1.312 um)
to the block between two stripes.

The bump sites are an assumption that the SoC must confirm against its bump
map. The outline is cut into 6 x 4 equal cells of 42.06 x 39.555 um. In each
cell one VDD and one VSS site lies on the first M9 strap of that net in the
cell, at the cell's mid-height, and is taken as a square of the strap's width
(2.0 um). That gives the 24 sites of each net below (centres, in um from the
die's lower left corner). The pitch is not even, because the 25 um strap pitch
does not divide the cell width.

.. list-table::
   :header-rows: 1

   * - net
     - x of the sites
     - y of the sites
   * - VDD
     - 18.83, 43.83, 93.83, 143.83, 168.83, 218.83
     - 19.777, 59.332, 98.887, 138.442
   * - VSS
     - 6.33, 56.33, 106.33, 131.33, 181.33, 231.33
     - 19.777, 59.332, 98.887, 138.442

Timing
------

The period is 1,176 ps at SS, 0.63 V and 100 C, with 35 ps of setup
uncertainty, 5% on-chip variation and scan flops in every path, so about
1,000 ps are left for logic. Multipliers of 18 bits take two stages and the root
finder's 24-bit ones three, the CORDICs do two iterations a stage, and every
macro output is registered before use. Port budgets are the specification's:
snapshot signals have 470 ps outside the block, result signals 590 ps, and the
register port 4.5 ns each way, counted from the mean clock arrival at the port
registers. Hold uses 8 ps of uncertainty. The memories have typical views only,
so their timing carries a 10% derate and every figure that rests on them is an
estimate. Synthesis maps with RVT and LVT cells and allows SLVT only where a
path needs it, because SLVT must stay at or below 28% of the cells.

The SRAM clock pins are hung on the register tree ahead of the flops that drive
them, with a lead of at least 40 ps at the fast corner (about 75 ps at SS). That
covers their 50 ps hold without a hold buffer on each of the 1,056 bank inputs,
and the lead is charged to the setup budget of the SRAM input paths.
The tree keeps the skew between the flops of each clock within 5% of the period
(58.8 ps) at both corners, the bound that the port registers have too, and the
latest flop's insertion delay within 400 ps at SS, so that 5% OCV on the clock
path costs at most 20 ps. The layout flow's clock report judges both, with the
SRAM lead, after the tree and on the final database.

The design is flat, so the sign-off timing of the block is already its flat
timing.

Speed grade: 1 GHz
~~~~~~~~~~~~~~~~~~

The block has a second speed grade with ``clk_core`` at 1,000 ps at the same
slow corner (SS, 0.63 V, 100 C); ``clk_reg`` stays at 10 ns, and both clocks
run at 100 MHz in scan shift. At the ceiling of 10,000 cycles a detection then
takes 10 us, or 5,000 detections per 50 ms frame. The grade has the same RTL,
outline, pins, bump sites, memories and M7 reservation as the 850 MHz grade,
and the 850 MHz grade stays as released. Its budget is derived as above:

- Logic a stage: 1,000 ps less 35 ps of setup uncertainty, 5% on-chip
  variation (about 50 ps on a full-period path) and a scan flop's clock to
  output and setup leave about 825 ps, against about 1,000 ps at 850 MHz. The
  pipeline cut of the 850 MHz grade is kept; synthesis at 1,000 ps and repair
  with SLVT by slack make the near-critical paths about 15% faster (the trial
  of run r20 found no unit that needed a register stage).
- Ports: the budgets outside the block stay the same in absolute time, 470 ps
  at the ``snap_*`` pins and 590 ps at the ``res_*`` pins, since the
  neighbours' clock to output and the wire to the tracker do not shrink with
  the period, and 4.5 ns at the ``reg_*`` pins on ``clk_reg``. The block's share
  of a port path is the period less the outside budget and the uncertainty:
  495 ps at the snapshot inputs and ``snap_ready`` (671 ps at 850 MHz), and
  375 ps at the result outputs and ``res_ready`` (551 ps). The core reset
  synchroniser's output therefore reaches the gates of ``res_valid`` and
  ``snap_ready`` by a short branch of its own, built before the reset net is
  buffered, which no later cell may load.
- Crossings and asynchronous inputs keep a bound of one core period,
  1,000 ps, in both modes.
- Hold keeps 8 ps of uncertainty and the SRAM clock lead of at least 40 ps at
  the fast corner.
- The clock tree keeps the skew between the flops of each clock within 5% of
  the period, 50 ps, at both corners, and the latest flop's insertion delay
  within 400 ps at SS.
- SLVT stays at or below 28% of the cells of the final netlist, revision B's
  cells included; unlike the 850 MHz grade, repair may choose SLVT by slack.
- The memories' dynamic power scales with their access rate by 1.176, and the
  static drop stays within 3% of VDD.
- Revision B's ECO on this grade may swap threshold voltages in its timing
  repair, which adds and moves no cell, and revision A's layout keeps its
  margin on the angle unit's zero flags, the endpoints that the patch
  lengthens (about 68 ps in the trial of run r20).

Revision B
----------

Revision B skips rotations whose off-diagonal pivot is below 2^-k of the block
scale, with k a 5-bit field THRESH in CTRL bits 12:8 (interface, section
"Register port"). The block scale is the full scale of the 18-bit mantissa,
2^17. The test is made on the pivot ``A[p][q]`` of each pair, the value taken
from row p for the angle, and is the model's ``skipped(A[p][q], k)``:

* k = 0: no pivot is skipped.
* k from 1 to 17: the pivot is skipped when ``-2^(17-k) <= A[p][q] <
  2^(17-k)``, that is when its bits 17 down to 17-k, the top k+1 bits, are all
  equal: the pivot has at least k+1 sign bits. The range holds 2^(18-k)
  values and is not symmetric: ``-2^(17-k)`` is skipped and ``+2^(17-k)`` is
  not.
* k from 18 to 31: only a zero pivot is skipped, and a zero pivot is already
  an identity in revision A.

The test is a count of leading sign bits, as planned, and skips one code more
than a test of the magnitude would, -2^(17-k). A magnitude test needs a zero
test of the pivot's low bits under a mask that follows k, about 22 cells more
in the angle unit, which the ECO's budget of 150 added cells does not carry
(design review).

.. list-table:: Skipped pivots
   :header-rows: 1

   * - k
     - skipped ``A[p][q]``
     - rotated nearest them
   * - 0
     - none (0 is an identity, as in revision A)
     - -1 and 1
   * - 1
     - -65,536 to 65,535
     - -65,537 and 65,536
   * - 8
     - -512 to 511
     - -513 and 512
   * - 16
     - -2 to 1
     - -3 and 2
   * - 17
     - -1 and 0
     - -2 and 1
   * - 18 to 31
     - 0
     - -1 and 1

So k = 0 and k of 18 or more give revision A's results bit for bit, and the
model's case files for k = 31 and for the plain workload are equal. A skipped
pair is an identity like a zero pivot: its angle takes c = 65536 and s = 0
exactly, without the CORDICs' results, and the pair keeps its slot, rotates its
two rows with that identity, takes the other pairs' column rotations and moves
to its next positions. The rounds therefore keep their schedule for every k,
and a skip never lengthens the sweeps.

k is constant over a detection's rotations: the matrix engine takes it from
CTRL when it takes the detection, and keeps it until the next one (interface,
section "Requests that meet"). The angle unit makes the test as a pivot
enters, beside the zero test, and the result joins the identity flag that
revision A already carries with every angle. Revision B adds the test (a
thermometer mask of k against the pivot's sign bits), the field with its
readback, the five bits held by the register front for the crossing and
captured behind the synchronised request like ENABLE, and the engine's copy
of k.

Unit interfaces
---------------

The units meet at the top level ``doa`` (``rtl/doa.sv``), which also holds the
ten memory wrappers. Every unit runs on ``clk_core`` with the synchronous
active-low reset ``core_rst_n`` from the core reset synchroniser, except the
register front, which runs on ``clk_reg``. A macro's read data appears on its
``rdata`` in the cycle after the read and is registered by the unit before any
use.

Queue reads (front end and ingress)
  The ingress owns both queue macros. ``queue_records`` counts the complete
  records in the queue. The front end raises ``rd_req`` to read the next beat of
  the oldest record, and a read is made in each cycle where ``rd_grant`` is
  high. The ingress grants only in a cycle in which it does not write the same
  macro. The beat arrives on ``rd_data`` with a one-cycle ``rd_valid`` two cycles
  after its grant, and ``rd_data`` holds until the next read arrives. The 13 grants of a record read beats 0 to 12 in order, and
  ``queue_records`` falls by one, and the record's space is freed, after the
  13th. The front end raises ``rd_req`` only for a record that is counted.

Page fill (front end to matrix engine)
  ``fill_ready`` high means that the fill page of the matrix banks is free. The
  front end then writes words 32 to 44 of both banks of that page with
  ``fill_we``, ``fill_addr``, ``fill_even`` and ``fill_odd`` (one word a cycle,
  the same address in both banks), and ends with a one-cycle ``fill_done``
  carrying the descriptor (tag, count, status). ``fill_ready`` is low from the
  cycle after ``fill_done`` until the other page is free. A record with a bad
  source count writes no words, and its descriptor carries BAD_COUNT.

Coefficient page (matrix engine to root finder)
  The same protocol: with ``coef_ready`` high the engine writes words 0 to 22
  and the descriptor word 32 of the free coefficient page, and ends with a
  one-cycle ``coef_done``. A detection with BAD_COUNT or ZERO_COV writes only
  the descriptor.

Result (root finder to packer)
  ``out_valid`` and ``out_ready`` follow the valid/ready rule. ``out_header``
  is the result record's beat 0 and ``out_angles`` its beat 1.

Status
  ``front_busy``, ``engine_busy`` and ``roots_busy`` are high while the unit
  holds a detection. ``engine_busy`` rises in the cycle after the engine takes
  a full page and falls in the cycle after its ``coef_done``, and ``roots_busy``
  rises in the cycle after the root finder takes a coefficient page and falls in
  the cycle after its result moves to the packer. The register file times these
  levels for ENGINE_MAX and ROOTS_MAX. ``drop_pulse`` marks a dropped record, and ``sent_pulse``
  marks the cycle in which the last beat of a result record moves, with its tag
  and status.
