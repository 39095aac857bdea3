# Vicenza-DOA

Vicenza-DOA is the Root-MUSIC angle estimator of our automotive imaging-radar
SoC. For each radar detection it takes a 24-channel complex snapshot from the
range-Doppler processor, builds a forward-backward smoothed covariance over
12-element subarrays, diagonalises it with six parallel Jacobi sweeps, forms the
Root-MUSIC polynomial from the noise subspace and roots it with sixteen
Durand-Kerner iterations. Up to four angle sines go to the tracker. The block is
flat, runs at 850 MHz in ASAP7 with ten SRAM macros, and has a 100 MHz register
port.

![Routed block: the snapshot queue at the west edge, the two bank columns around the lane channel, the coefficient and root memories to the east (run r08)](runs/r08-layout.png)

## Targets and results

The design is **not signed off**. It has been synthesised, placed, routed and
taken through one whole sign-off run (r07). The layout rebuilt after its fixes
(r08, commit 0c015a6 and later) has passed the sign-off's slack, electrical,
clocks, constraint, routing, placement, structure, crossings, equivalence and
gate-level checks, fails the RTL comparison in the root finder's control array,
and has not had a whole run yet; the misses that are left are listed in `signoff/pending`. Each figure names the run that gave it (see `runs/`).

| target | specification | measured | from |
|---|---|---|---|
| angles bit-exact with the model | every result | 10 of 10 bench runs pass, every result compared | sign-off bench check, r07 |
| matrix-engine rate | at most 10,000 cycles a detection | 8,555 cycles a detection | bench, sustained workload |
| root finder | under 9,000 cycles | 8,637 cycles at most | bench, sustained workload |
| core clock at SS, 0.63 V, 100 C | 1.176 ns, 35 ps uncertainty, 5% OCV | setup WNS +31.9 ps | sign-off slack check, r08 |
| hold, 8 ps uncertainty | no violation, both modes | +9.5 ps (FF) | sign-off slack check, r08 |
| port budgets | 470 ps in, 590 ps out, 4.5 ns register port | met in both modes | sign-off slack check, r08 |
| SLVT share | at most 28% of cells | 0.7% after synthesis, 0.1% after placement | own check, r08 |
| outline and utilisation | 1.6:1, 52% at the start | core 250.07 x 156.06 um, 52.0% | floorplan check, r08 |
| pin sides | snapshots west, results east, register port north | as required | floorplan check, r08 |
| signal layers, M7 reservation | M1 to M7, a third of M7 free | 1,320 of 3,941 M7 tracks reserved, none of 6,215 M7 wires on them | floorplan and M7 checks, r08 |
| static IR drop | 3% per rail | 2.70% VDD, 2.20% VSS | sign-off ir check, r07 (previous layout) |
| macro-channel overflow | zero at global route | zero in all nine channels, one track outside them | channel check, r08 |
| DRC and LVS | no class beyond a stock block's | pass | sign-off, r07 (previous layout) |
| coverage | 90% lines and branches | 99.1% lines, 98.1% branches | sign-off coverage check |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 15 of 20 | sign-off mutant check |
| cell count (estimate) | about 50,000 | 80,046 after synthesis | r08 |

The open items are in `signoff/pending` and in the review table
(the design review in doc/, case 16). The most important one is accuracy: sixteen
Durand-Kerner iterations leave some near-double roots unconverged, so 63 of 983
sources in the model's sweep end more than 0.01 in sine from a floating-point
Root-MUSIC, while the RTL stays bit-exact with the model. The IR drop of 2.7%
on VDD leaves the SoC little of the 3% for its own grid.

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
what is missing and calls it.

`make signoff` rebuilds everything to GDS and the hand-off views (`make views`)
and runs the own checks and the whole sign-off. Other targets: `make sim` and `make sim-poppy` run the bench in Verilator and in
the four-state simulator, `make synth`, `make floorplan`, `make place`,
`make check-floorplan`, `make check-vt`, `make check-reset` and `make check-scan`
run single stages and the project's own checks (see the verification notes in doc/), and
`python3 model/doa_model.py cases` regenerates the test vectors.

## Where things are

| folder | content |
|---|---|
| `rtl/` | the design, one module per file; `rtl/macros/` holds simulation models of the SRAM macros |
| `tb/` | the self-checking testbench and the benches of the own checks |
| `model/` | the bit-exact reference model, its accuracy sweep and the vector generator |
| `tests/cases/` | test vectors written by the model |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | floorplan, grid, scan, placement and later-stage scripts and settings |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, design review, integration notes, verification |
| `runs/` | the table of layout runs and a record of each |
| `tools/` | everything that names the team's tools |
