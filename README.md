# Vicenza-DOA

Vicenza-DOA is the Root-MUSIC angle estimator of our automotive imaging-radar
SoC. For each radar detection it takes a 24-channel complex snapshot from the
range-Doppler processor, builds a forward-backward smoothed covariance over
12-element subarrays, diagonalises it with six parallel Jacobi sweeps, forms the
Root-MUSIC polynomial from the noise subspace and roots it with fifteen
Durand-Kerner iterations and a Newton iteration. Up to four angle sines go to the tracker. The block is
flat, runs at 850 MHz in ASAP7 with ten SRAM macros, and has a 100 MHz register
port. A second speed grade runs the same RTL at 1 GHz in the same outline and
pins (levels `doa_1g` and `doa_1g_revb`, built by `make GRADE=1g`).

There are two revisions on one layout. Revision A is the block as specified.
Revision B adds the threshold Jacobi method: a 5-bit field k in bits 12:8 of
CTRL skips rotations whose pivot is below 2^-k of the block scale, and k = 0
(the reset value) gives revision A's results bit for bit. Revision B is an
ECO on revision A's routed database, with macros, pins, grid and clock tree
unchanged.

![Revision A of the root finder with the Newton step: the snapshot queue at the west edge, the two bank columns around the lane channel, the coefficient and root memories to the east (run r42)](runs/r42-layout.png)

## Targets and results

After release 1.2 the root finder was mended twice (commits 004ba73 and
6bd9206): its starting estimates are no longer evenly spaced, its last
iteration is a Newton step of the true polynomial, and an angle comes only
from an estimate whose Newton step is within 1/64 in each part. All four
levels were laid out again with every signal pin where the released abstract
has it. Revision A is run r42, whose whole sign-off ended `SIGNOFF PASS doa:
30 passed`, and revision B is run r47, the ECO on r42's routed database,
`SIGNOFF PASS doa_revb: 31 passed` with its frozen check against r42. Run
r49 rebuilt r42 byte for byte from committed files on a new machine, and its
whole sign-off, with the extra bench of a core reset during a detection and
that bench's planted fault, ended `SIGNOFF PASS doa: 30 passed`; run r50,
r47's ECO rebuilt on it byte for byte, ended `SIGNOFF PASS doa_revb: 31
passed` with the extra bench. The
1 GHz grade's revision A is run r46, whose whole sign-off ended `SIGNOFF FAIL doa_1g: 28 passed; failed: ir, faults` (3.89% of IR drop on VDD, and a planted fault that could not be judged while the floorplan check fails on utilisation), and its
revision B is run r48, the ECO on r46, whose whole sign-off ended `SIGNOFF FAIL doa_1g_revb: 30 passed; failed: ir` (the same IR drop). Run r51 rebuilt r46 byte
for byte, and its whole sign-off with the extra bench ended `SIGNOFF OPEN
doa_1g: 28 passed; open: ir, faults`, the same two misses, now on the pending
list. The 1 GHz grade is
therefore not signed off, and three of its targets are missed and listed:
static IR drop on VDD, 53.2% utilisation at the floorplan against 52%, and
one track of global-route overflow in the lane channel. What the sign-off does not judge and is still open stands in
`signoff/pending` and in the open items below.

| target | specification | revision A (r42) | revision B (r47) | 1 GHz A (r46) | 1 GHz B (r48) |
| --- | --- | --- | --- | --- | --- |
| angles bit-exact with the model | every result | bench check 14 of 14 items (10 of 10 runs), 20 of 20 gate-level runs | bench check 16 of 16 items on the patched RTL (k = 0, 8, 31 and a write during traffic), 24 of 24 gate-level runs | bench check 14 of 14 items (the 10 runs at 1.0 ns among them), 20 of 20 gate-level runs | bench check 16 of 16 items on the patched RTL, 24 of 24 gate-level runs |
| angle accuracy against the true sines | (aim: every source within 0.01 in sine) | 241 of 14,299 sweep sources more than 0.01 off or missing (240 missing with FEW_ROOTS), none twice; 8 of 14,066 angles more than 0.01 from every source; truth bench 72 of 72, 3 sources lost with FEW_ROOTS (model sweep, `make sim-truth`) | the same at k = 0 | the same RTL | the same at k = 0 |
| matrix-engine rate | at most 10,000 cycles a detection | 8,437 cycles a detection | 8,437 cycles a detection (8,441 at k = 8) | 8,437 cycles a detection (8.44 us at 1 GHz) | 8,437 cycles a detection (8,441 at k = 8) |
| root finder | under 9,000 cycles | 8,508 cycles | 8,508 cycles | 8,508 cycles | 8,508 cycles |
| core clock at SS, 0.63 V, 100 C | 1.176 ns, 35 ps uncertainty, 5% OCV | setup WNS +56.8 ps | setup WNS +33.9 ps | 1.0 ns: setup WNS +29.5 ps | setup WNS +23.8 ps |
| hold, 8 ps uncertainty | no violation, both modes | +11.2 ps (FF) | +11.2 ps (FF) | +9.6 ps (FF) | +7.4 ps (FF) |
| port budgets | 470 ps in, 590 ps out, 4.5 ns register port | met in both modes; models within 1.5 ps of the sign-off; hand-off SDCs equal to the sign-off's reading | met in both modes; models within 1.9 ps; hand-off SDCs equal to the sign-off's reading | met in both modes; models within 1.2 ps; hand-off SDCs equal to the sign-off's reading | met in both modes; models within 1.5 ps; hand-off SDCs equal to the sign-off's reading |
| SLVT share | at most 28% of cells | 0.9% after synthesis, 0.2% after placement, 0.1% final | 1.1% in the patched synthesis, 0.1% in the ECO netlist | 1.3% after synthesis, 5.1% after placement, 7.2% final | 7.2% in the ECO netlist |
| outline and utilisation | 1.6:1, 52% at the start | core 250.18 x 156.06 um (1.603:1), 52.5% at the floorplan | the same outline (frozen check) | the same outline, 53.2% at the floorplan: a listed miss | the same (frozen check) |
| pin sides | snapshots west, results east, register port north | every pin as in the released abstract (LEF abstract equal) | unchanged (236 of 236 pins, ECO checks) | the released pin places (LEF abstract equal) | unchanged (236 of 236 pins, ECO checks) |
| signal layers, M7 reservation | M1 to M7, a third of M7 free | none of 9,961 M7 wire segments in the reservation | not measured on the ECO's routing | none of 9,880 M7 wire segments in the reservation | not measured on the ECO's routing |
| static IR drop | 3% per rail, fed at the M9 bump sites | 2.19% VDD, 1.96% VSS | 2.19% VDD, 1.96% VSS | **3.89% VDD (a listed miss)**, 2.43% VSS | **3.90% VDD (a listed miss)**, 2.43% VSS |
| macro-channel overflow | zero at global route | zero in all nine channels at the flow's layer adjustment of 0.10; at the platform's 0.25, 272 tracks in three channels after repairs (`make grt-platform`, a listed miss) | ECO routed incrementally | one track on one gcell of the lane channel at 0.10, and 168 tracks in two channels at 0.25: both listed misses | ECO routed incrementally |
| ECO disturbance | at most 150 cells added, 400 moved; macros, pins, grid and clock tree unchanged |  | 126 cells added, 19 removed, 4 moved, 8 resized, 825 nets routed again; macros, pins, grid and clock tree unchanged, 20 new flops on existing leaves (ECO layout checks) |  | 133 cells added, 20 removed, 0 moved, 21 resized, 392 nets routed again; reset branch kept its 4 pins |
| DRC and LVS | no class beyond a stock block's | pass | pass | pass | pass |
| coverage | 90% lines and branches | 99.3% lines, 98.2% branches | 99.3% lines, 98.2% branches | 99.3% lines, 98.2% branches | 99.3% lines, 98.2% branches |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 16 of 20 | 27 of 30, 16 of 20 (the same survivors) | 27 of 30, 16 of 20 (the same survivors) | 27 of 30, 16 of 20 (the same survivors) |
| cell count (estimate) | about 50,000 | 81,675 after synthesis | 84,722 after synthesis of the patched RTL; 126 added in layout | 84,734 after synthesis at 1.0 ns | 84,730 after synthesis of the patched RTL at 1.0 ns; 133 added in layout |

The 1 GHz grade (levels `doa_1g` and `doa_1g_revb`) builds the same RTL with
`clk_core` at 1.0 ns; its limits are the locked 1 GHz limits, which keep the
port budgets in absolute time and scale the memories' power by 1.176. Run r46
is its revision A, laid out with r40's settings after five layouts that
stopped at global route (runs r40, r41 and r43 to r45), and r48 its revision
B. Release 1.2's 1 GHz build (runs r24, r25, r31 and r32) is described below.

Each figure comes from the whole sign-off of its run unless the table names
another check; the run records are in `runs/`. The figures on paths and power
that touch the SRAMs rest on the kit's typical-only SRAM models, and are
estimates.

## Open items

What the sign-off does not judge and is still open stands in `signoff/pending`
and in the verification notes and integration notes (doc/):

- The 1 GHz grade's synthesis of the Newton-step root finder fills 53.2% of
  the shared core at the floorplan, against the 52% start, so `make GRADE=1g
  check-floorplan` fails on that item (run r46; `signoff/pending`, row
  `utilisation_1g`). The outline is the 850 MHz grade's, fixed by the
  released abstract; the 850 MHz grade is at 52.5%. While that check fails,
  the sign-off cannot judge its planted fault `snapshot_pin_on_east_edge` in
  `doa_1g` (row `doa_1g:faults:snapshot_pin_on_east_edge`).
- Accuracy: of the 14,299 sources of the model's sweep (4,000 random scenes,
  K = 1 to 4, noise-free to 40 dB, and the root finder's hard cases), 241 are
  more than 0.01 in sine from the true sine or missing. 240 are missing with
  FEW_ROOTS, where no estimate near the source took a Newton step within
  1/64 in sixteen iterations, and one comes out 0.0100 off. Of the 14,066
  angles given, 8 lie more than 0.01 from every true sine, all with status 0:
  7 are the second angle of a noise-free single source sent with K = 2, from
  another root of its polynomial, and 1 is that 0.0100 source. No source took
  two places. The double-precision iteration with the same rules misses 186
  of the 241 too (`signoff/pending`, row `dk_convergence`, and the model
  notes).
- That an estimate taken has reached a root rests on its Newton step and on
  the sweep: every estimate taken lay within 0.0246 of a root of its own
  polynomial there, but the step alone bounds the distance to a root only by
  22 steps (0.49), so it is not a proof for every record.
- The truth bench (`make sim-truth`) passes all 72 noise-free scenes, with 3
  sources lost with FEW_ROOTS (+0.84 of scene E, both sources of scene G);
  a flagged loss is allowed by the interface, a wrong angle is not.
- Global route at the platform's layer adjustment of 0.25 on M2 to M7
  overflows the lane channel: 272 tracks after repairs in r42 and 168 in r46,
  against none in the channels at the flow's 0.10 in r42 and one track on one
  gcell in r46 (`signoff/pending`, row `channel_overflow_platform`, and runs
  r36 and r40). The 1 GHz grade's global-route stage goes on with that one
  track (`CHANNEL_OVERFLOW_MISS` in `flow/grade_1g.mk`) and stops at more.
  Zero at 0.25 would need a wider channel or fewer cells in it. Detailed
  routing has completed every layout since r05; the ECO routes again the nets
  of any short that it leaves.
- The channel check passes when the router wrote no congestion report, as it
  does when nothing overflows. `make grt-platform`, which `make signoff` runs,
  fails where the router's own total shows overflow without a report.
- The hand-off SDC check and recipe copy the sign-off's edit of the kit's
  sequential Liberty (one condition off the clock gates' CLK to GCLK arc). An
  integrator who times the shift mode in OpenSTA with the kit's Liberty as it
  is gets other reference registers (integration notes, section Views).
  `doa_shift_typical.sdc` has no timing model beside it, and the comment
  above `set_case_analysis` in the hand-off SDCs still names the flow's
  `DOA_SCAN_FREE`.
- IR at 1 GHz: 3.89% on VDD in r46, over the 3% limit: a row of the channel between the coefficient memories, fed from its east end, carries two clock buffers at its west end (`signoff/pending`, row `doa_1g:ir:drop/VDD`, and run record r46); not fixed, with the same pessimism in the macro
  figures as at 850 MHz.
- 1 GHz: the RTL comparison proves all but 1,211 of its 47,189 points in r46 (1,223 of 47,249 in r48), which rest on
  20,000 random cycles.
- IR: the block's 2.19% on VDD (run r42) leaves the SoC 0.81% of the 3% for its own grid.
  The analysis adds the specification's macro figures to the macros' Liberty
  power (39.1 mW of macro power in all), so the figure is pessimistic there.
  The bump sites are the block's own M9 straps; the specification lists them
  as an assumption that the SoC must confirm.
- DRC: the deck runs on 84 of the 416 windows in each sign-off, the draw of
  run r42 among them. Four draws on r14's layout (the sign-off's and seeds 5
  to 7) covered 207 windows; no extra draw was run on the later layouts. The
  remaining markers lie in the stock via-array and cell classes.
- The RTL comparison proves all but 1,246 of its 47,189 points in r42 (1,252
  of 47,249 in r47); those (multiplier and accumulator registers) rest on
  20,000 random cycles.
- Mutants: the draw of the Newton-step RTL catches 27 of 30 and 16 of 20 in
  control logic (runs r42 and r47). Survivors 15, 90, 98, 100 and 101 are the
  earlier draw's 13, 90, 97, 99 and 100 under new numbers, so the proofs of
  `make proofs` and the arguments of the verification notes (section Mutants)
  stand for them. Survivors 4 (a reset of a register that is read only after
  it is loaded) and 14 (a constant of the derivative adder's bit-length
  chain) have no test that catches them; the verification notes give what
  was read and counted for each, and neither is proved.
- The released testbench is held to its released form, so the test of a core
  reset taken while the matrix engine holds a detection (STATUS and
  ENGINE_MAX after it) is an extra bench, `tests/benches/doa_engine_reset_tb.sv`
  (verification notes, section "Core reset during a detection"). The
  sign-off's mutants and coverage checks run it, but do not count it at a
  release, and the sign-off's bench and gate-level checks do not run it; the
  fault that it catches, the lost reset of the engine sequencer's `busy`, is
  planted in the sign-offs of `doa` and `doa_1g`. Outside the sign-off, with
  its gate-level build command, it passed on run r49's synthesis and final
  netlists from three random starts and from all ones.
- The timing models are at most 1.5 ps (revision A, r42) and 1.9 ps
  (revision B, r47) more optimistic than the sign-off at any budgeted port,
  with the 5% cell derate that the top must set on the block's instance,
  because the models' clock-to-output arcs carry no derate (a limit of the
  model writer). The typical models are not compared.
- The register-port reset sweep runs in a zero-delay simulator, so a missing
  synchroniser stage does not show in it; the structure rests on the
  sign-off's crossing check.
- Revision B's ECO (run r47) adds its 20 flops to chains 0, 3, 5 and 7, five
  each, and turns the polarity of those four chains, so test patterns differ
  between the revisions (integration notes, section "Scan and the shift
  mode", with each chain's length and polarity in both revisions).
- 81,675 cells against the estimate of 50,000; nothing was padded or cut.

## Since release 1.2

The root finder took angles from estimates that had not reached a root, and
one source could take two places. The 22 starting estimates sat evenly on one
circle, a mirror-symmetric set, and for a source on one of its mirror lines
the estimates at the source's double root never separated. A root was a
candidate by its magnitude alone, and then by a small last Durand-Kerner step,
which is also small where the floor damps it or where far estimates make the
product of differences large. The starting estimates now stand off even
spacing by fixed offsets, the last of the sixteen iterations is a Newton step
of the true polynomial (the product side of the datapath takes p'(z) instead
of the product of differences, with one more adder), and only estimates whose
Newton step is within 1/64 in each part are candidates (specification,
sections "Durand-Kerner iteration" and "Root selection and angle sines").
Sixteen iterations, two complex multipliers and the cycle counts are
unchanged. Both grades now place every signal pin where
the released abstract has it, the hand-off SDCs are one file per mode and
corner with the sign-off's reference registers written in, and `make
signoff` also measures global route at the platform's layer adjustment. The
earlier mend's layouts (runs r33 to r39) and their sign-offs are of the root
finder before the Newton step.

| level | run | commit | verdict |
|---|---|---|---|
| `doa` | whole sign-off on r33 (pins moved, since replaced) | 20473f3 | `SIGNOFF FAIL doa: 29 passed; failed: faults` (one planted fault's message) |
| `doa` | whole sign-off on r38 | 880f643 | `SIGNOFF PASS doa: 30 passed` |
| `doa_revb` | whole sign-off on r39 | a494c80 | `SIGNOFF PASS doa_revb: 31 passed` |
| `doa_1g`, `doa_1g_revb` | layout r35, not signed off | 75cd69d | none |
| `doa` | whole sign-off on r42 (Newton step) | c30bf4c | `SIGNOFF PASS doa: 30 passed` |
| `doa_revb` | whole sign-off on r47 | 3de3528 | `SIGNOFF PASS doa_revb: 31 passed` |
| `doa_1g` | whole sign-off on r46 | 380608c | `SIGNOFF FAIL doa_1g (not signed off): 28 passed; failed: ir, faults` |
| `doa_1g_revb` | whole sign-off on r48 | c501ba2 | `SIGNOFF FAIL doa_1g_revb (not signed off): 30 passed; failed: ir` |
| `doa` | whole sign-off on r49 (r42 rebuilt byte for byte, with the extra bench) | dfc45c7 | `SIGNOFF PASS doa: 30 passed` (faults 9 of 9) |
| `doa_revb` | whole sign-off on r50 (r47 rebuilt byte for byte, with the extra bench) | 95e56f7 | `SIGNOFF PASS doa_revb: 31 passed` |
| `doa_1g` | whole sign-off on r51 (r46 rebuilt byte for byte, with the extra bench) | d5486b3 | `SIGNOFF OPEN doa_1g (not signed off): 28 passed; open: ir, faults` (both pending rows) |

## Release 1.2

Release 1.2 adds the 1 GHz speed grade of both revisions (`doa_1g` and
`doa_1g_revb`), on the released outline, pins, bump sites and M7
reservation, and keeps the 850 MHz grade as released. It is the four levels
as built by one command, `make signoff SIGNOFF_FLAGS=--release
SIGNOFF_JOBS=12`, from an empty build folder at commit 763f7d2 (runs r29 to
r32), whose four sign-off runs are the release runs. The later commits change
run records and documents only. The command ran 6 h 4 min on a machine of
15 cores with four layout threads (05:49:42 to 11:53:57 UTC, from the log of
the command); about 4 h of that were the four release runs.

| level | run | commit | verdict |
|---|---|---|---|
| `doa` | release run in `make signoff` (r29) | 763f7d2 | `SIGNOFF PASS doa: 31 passed`, record check included |
| `doa_revb` | release run in `make signoff` (r30) | 763f7d2 | `SIGNOFF PASS doa_revb: 32 passed`, record check and release-only fault included |
| `doa_1g` | release run in `make signoff` (r31) | 763f7d2 | `SIGNOFF PASS doa_1g: 31 passed`, record check included |
| `doa_1g_revb` | release run in `make signoff` (r32) | 763f7d2 | `SIGNOFF PASS doa_1g_revb: 32 passed`, record check and release-only fault included |

The whole sign-offs that came before it, on the builds of the 1 GHz work and
of a first `make signoff` of all four levels:

| level | run | commit | verdict |
|---|---|---|---|
| `doa_1g` | whole sign-off on r24 | 6673205 | `SIGNOFF FAIL doa_1g: 29 passed; failed: faults` (two faults could not be planted; fixed in 7d1ac63) |
| `doa_1g` | faults only, on r24 | 7d1ac63 | `PASS faults 7 of 7` (`SIGNOFF PARTIAL`) |
| `doa_1g` | whole sign-off on r24, repeated | 175b349 | `SIGNOFF PASS doa_1g: 30 passed` |
| `doa_1g_revb` | whole sign-off on r25 | 44112e6 | `SIGNOFF PASS doa_1g_revb: 31 passed` |
| `doa` | whole sign-off in `make signoff` (r26) | df663f2 | `SIGNOFF PASS doa: 30 passed` |
| `doa_revb` | whole sign-off in `make signoff` (r27) | df663f2 | `SIGNOFF PASS doa_revb: 31 passed` |
| `doa_1g` | whole sign-off in `make signoff` (r28) | df663f2 | none: a machine stop cut the run off before its verdict |

What changed since release 1.1:

- `make GRADE=1g` builds the 1 GHz grade in `build/1g` from the same sources;
  the constraints read the core period from `DOA_CORE_PERIOD`, and the grade's
  settings are in `flow/grade_1g.mk`. `make signoff` builds and signs off all
  four levels, and `SIGNOFF_FLAGS=--release` makes its sign-off runs release
  runs.
- The 1 GHz layout: SLVT open to repair, the pins placed as in the released
  abstract, a reset branch to the `res_valid` and `snap_ready` gates built
  before buffering, the SRAM clock buffers beside their taps, and the lane
  channel's density cap over the channel's mouths. Revision B's ECO on it
  buffers the new loads of heavily loaded reused nets and may swap threshold
  voltages.
- Views of the 1 GHz grade in `handoff/a_1g` and `handoff/b_1g`, with one
  SPEF for all corners (integration notes, section Speed grades).
- The port-budget comparison reads a copy of a slack-only sign-off run that
  the build keeps (`build/ports/`), and the sign-off plants a fault in it
  (`model_output_late`, in `signoff/doa.toml` and `signoff/doa_1g.toml`),
  caught in every whole run and release run since r24. In release 1.1 that
  fault could not be planted: the faults check leaves the sign-off's own run
  folders out of the project copy in which it plants a fault, so `needs`
  could not bring the slack run's files in.
- The 850 MHz grade was rebuilt after these changes (runs r26, r27, r29 and
  r30): its layouts, figures and committed views are release 1.1's byte for
  byte and digit for digit.
- The specification's timing section derives the 1 GHz budget, and the design
  review gives cases 17 to 20 with their runs.

## Release 1.1

Release 1.1 is revisions A and B as built by `make signoff` from an empty
build folder (runs r18 and r19) and passed by the release bars of the
sign-off. It changes no RTL and no layout setting: its layouts are those of
runs r14 and r15 byte for byte. A first build of the same commit, runs r16 and
r17, passed both whole sign-offs too, but its machine was replaced before the
release runs and the build went with it.

| revision | run | commit | verdict |
|---|---|---|---|
| A | whole sign-off in `make signoff` (r16) | a7f48a9 | `SIGNOFF PASS doa: 30 passed` |
| B | whole sign-off in `make signoff` (r17) | a7f48a9 | `SIGNOFF PASS doa_revb: 31 passed` |
| A | whole sign-off in `make signoff` (r18) | a7f48a9 | `SIGNOFF PASS doa: 30 passed` |
| B | whole sign-off in `make signoff` (r19) | a7f48a9 | `SIGNOFF PASS doa_revb: 31 passed` |
| A | `signoff run signoff/doa.toml --release` on r18 | cb99d5d | `SIGNOFF PASS doa: 31 passed`, record check included |
| B | `signoff run signoff/doa_revb.toml --release` on r19 | 623fd43 | `SIGNOFF PASS doa_revb: 32 passed`, record check and release-only fault included |

Changes since release 1.0:

- The hand-off views that the top reads (LEF abstract, Liberty models of each
  mode and corner, SDC of each mode) are committed in `handoff/a` and
  `handoff/b` with `SHA256SUMS`, which also covers the GDS, SPEF and netlist
  that `make views` and `make views-revb` rebuild. The sign-off's rebuilt
  check holds them equal to the views just built in every whole run and
  release run. The GDS and SPEF carry no dates, so their sums follow the
  layout.
- The views' SPEF is OpenROAD's extraction, the same as the sign-off's; the
  layout tool's had 8% more wire capacitance and was seen to be wrong on small
  test layouts (integration notes, section Extraction).
- The port-budget comparison counts each budget from the sign-off's reference
  arrivals and sets the 5% instance derate that the top must set. The models
  are at most 1.7 ps more optimistic than the sign-off at any budgeted port,
  in both revisions, modes and corners (was 30.9 ps), and `make signoff` runs
  the comparison at its end.
- The sign-off plants ten faults in the own checks (six for revision A, four
  for revision B, one of them in release runs only), and each check catches
  its own.
- The `reg_reset` run releases `rst_reg_n` at eight phases of `clk_core`,
  with accesses on the first three `clk_reg` edges after each release, each
  acknowledged once; the register-port reset rows of the design review are
  closed. The testbench has its own time scale, so every simulator runs the
  clocks at 1.176 ns and 10 ns.
- The counts run reaches the root finder's zero-Q branch, and mutants 13, 90
  and 99 are proved harmless (`make proofs`).
- The specification gives the reserved M7 stripes and the assumed bump sites.

## Release 1.0

Release 1.0 is revisions A and B as built by `make signoff` in runs r14 and r15
(commit bedee60) and passed by the release bars of the sign-off:

| revision | release run | commit | verdict |
|---|---|---|---|
| A | `signoff run signoff/doa.toml --release` | a4991c3 | `SIGNOFF PASS doa: 29 passed`, record check included |
| B | `signoff run signoff/doa_revb.toml --release` | 1db22a2 | `SIGNOFF PASS doa_revb: 30 passed`, record check included |

Both ran on the build of r14 and r15, and each lists the sums of the files it
read, which equal those of the whole runs. The records are
`runs/r14-release-build.rst` and `runs/r15-revb.rst`.

## RTL freeze

RTL was frozen at commit 0e5f2c1: later changes to the design go through the ECO
route, as patches on a copy. At freeze, synthesis gave 80,200 standard cells
and ten macros, 11,816 um2 of standard cells and 8,487 um2 of macros (their
LEF outlines). At 52% utilisation and 1.6:1 that is a core of 250.18 x 156.06
um and a die of 252.34 x 158.22 um; the flow configuration fixes that outline
from this commit on.

The freeze was broken twice for the root finder, first at commit 2b002c9 for
its accuracy.
The model's sweep showed 63 of 983 sources more than 0.01 in sine from a
floating-point Root-MUSIC, strong single sources among them. The floor on the
leading coefficient now drops as the iterations go on, and selection ranks the
roots inside the unit circle or just outside it by their distance to it (the
root finder in the specification, and `runs/r11-accuracy.rst`). Synthesis of the changed RTL gives
80,121 cells, inside the frozen outline, and the whole layout was rebuilt from
an empty build folder. The second time, at commits 004ba73 and 6bd9206, the
root finder took angles only from estimates that reached a root, from an
uneven start (Since release 1.2, above). Synthesis gives 81,675 cells, inside
the same outline.

## Building and testing

The project needs the sign-off command `signoff`, the team's synthesis,
layout, equivalence and simulation tools (see `tools/README.rst` for which tool
runs each step and their versions), OpenROAD-flow-scripts with its ASAP7 platform
at `$FLOW_HOME`, Verilator, and Python 3. Make `build/` a link to a folder
outside the checkout if you like; every result is rebuilt from committed files.

The test command is

    make ci

which runs the sign-off's lock, design, bench, mutant and coverage checks, then
synthesis, floorplan, placement with scan stitched, the floorplan check, the
early sign-off and the equivalence proof of the placed netlist. `.ci/run` installs
what is missing and calls it. The landing CI of commit 9494f3e passed in 10
min 19 s (619 s); from a clean clone with an empty HOME it passed in 11 min
42 s at commit 5000b28 (4 min 41 s at commit
cb99d5d, 11 min 52 s at commit 2f6b8c7 on the machine before), with the
function checks and the flow side by side. CI builds the 850 MHz grade only.

`make signoff` rebuilds both revisions of both speed grades from committed
files and signs them off, the 850 MHz grade first and then, with `GRADE=1g`,
the 1 GHz grade in `build/1g` (`make GRADE=1g TARGET` runs any target below
for the 1 GHz grade). For each grade it runs
revision A to GDS and its hand-off views (`make views`) with the own checks,
the port-budget comparison against a slack-only sign-off run, and the whole
sign-off of `signoff/doa.toml` (`signoff/doa_1g.toml`), then revision B as an
ECO on A's routed database (`make revb-eco`) with its bench runs (`make
revb-sim`), its own layout checks (`make revb-checks`), its views (`make
views-revb`), its port budgets and the whole sign-off of
`signoff/doa_revb.toml` (`signoff/doa_1g_revb.toml`). The sign-off runs are
whole runs that write their figures to `runs/signoff.csv` (`signoff run
--record`); `make signoff SIGNOFF_FLAGS=--release` makes them release runs
instead, which hold the figures to that file. Each sign-off runs ten jobs side
by side unless `SIGNOFF_JOBS` says otherwise. In runs r26 and r28, with four
layout threads, synthesis to GDS took 8 min 25 s for the 850 MHz grade and
about 9 min for the 1 GHz grade, and each whole sign-off about an hour with
ten jobs. `make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12` of all four
levels from an empty build folder took 6 h 4 min (runs r29 to r32). In
release 1.1, for the 850 MHz grade alone, it took 1 h 16 min on another
machine. `make bumps` rewrites the IR analysis's bump sites from
the floorplan. Other targets: `make sim` runs the bench in Verilator and then
the extra bench (`make sim-extra`), `make sim-four-state` runs the bench in the
four-state simulator, `make equivalence` proves
the placed netlist equal to the RTL, `make synth`, `make floorplan`,
`make place`, `make check-floorplan`, `make check-vt`, `make check-reset` and
`make check-scan` run single stages and the project's own checks (see the
verification notes in doc/), `make revb-src` and `make revb-synth` build
revision B's patched sources and netlist under `build/revb`,
`make port-budgets` and `make port-budgets-revb` compare the timing models with
the sign-off's port slacks, `make check-handoff-sdc` and `make
check-handoff-sdc-revb` read each hand-off SDC alone in OpenSTA and compare its
constraints and port slacks with the project's SDC read the way the sign-off
reads it (about 7 minutes), `make grt-platform` routes the tree database
globally at the platform's layer adjustment of 0.25 and lists its overflow
beside the flow's, `make sim-truth` runs the truth bench, which checks the
angles of 72 noise-free scenes against their true sines, `make handoff` copies the views that are committed
into `handoff/`, `make proofs` and `make proofs-fail` run the proofs of the
surviving mutants and their failing inputs (4 and 3 minutes),
`python3 model/doa_model.py cases` regenerates the test vectors and
`python3 model/doa_truth_cases.py` the truth bench's scenes.

## Where things are

| folder | content |
|---|---|
| `rtl/` | revision A's design, one module per file; `rtl/macros/` holds simulation models of the SRAM macros |
| `eco/` | revision B as a patch on the RTL and testbench, with its make include |
| `tb/` | the self-checking testbench and the benches of the own checks |
| `model/` | the bit-exact reference model, its accuracy sweep and the vector generator |
| `tests/cases/` | test vectors written by the model |
| `tests/benches/` | an extra bench beside the released testbench: a core reset while the matrix engine holds a detection |
| `tests/faults/` | faults that the sign-off plants to see the own checks and the extra bench fail |
| `tests/proofs/` | proofs that the surviving mutants change no output |
| `handoff/` | the committed hand-off views of each revision and grade (LEF, Liberty and the SDC of each mode and corner) and the sums of all views: `a` and `b` at 850 MHz, `a_1g` and `b_1g` at 1 GHz (not signed off) |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | floorplan, grid, scan, placement and later-stage scripts and settings |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, design review, integration notes, verification |
| `runs/` | the table of layout runs and a record of each |
| `tools/` | everything that names the team's tools |
