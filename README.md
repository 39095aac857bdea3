# Vicenza-DOA

Vicenza-DOA is the Root-MUSIC angle estimator of our automotive imaging-radar
SoC. For each radar detection it takes a 24-channel complex snapshot from the
range-Doppler processor, builds a forward-backward smoothed covariance over
12-element subarrays, diagonalises it with six parallel Jacobi sweeps, forms the
Root-MUSIC polynomial from the noise subspace and roots it with sixteen
Durand-Kerner iterations. Up to four angle sines go to the tracker. The block is
flat, runs at 850 MHz in ASAP7 with ten SRAM macros, and has a 100 MHz register
port.

![Placed block, macros and pins (run r01)](runs/r01-placement.png)

## Targets and results

The design is **not signed off**. It has been synthesised and placed; the clock
tree, routing and the whole sign-off run are still to come. Figures are from
commit `4ebe24d` unless the run says otherwise.

| target | specification | measured | from |
|---|---|---|---|
| angles bit-exact with the model | every result | 10 of 10 bench runs pass, every result compared | sign-off bench check |
| matrix-engine rate | at most 10,000 cycles a detection | 8,555 cycles a detection | bench, sustained workload |
| root finder | under 9,000 cycles | 8,637 cycles at most | bench, sustained workload |
| core clock at SS, 0.63 V, 100 C | 1.176 ns | placed WNS +30.3 ps, TNS 0 | run r01 (placement, estimated wires) |
| hold, 8 ps uncertainty | no violation | +0.3 ps after placement | run r01 |
| SLVT share | at most 28% of cells | 0.9% after synthesis, 0.3% after placement | run r01 |
| outline and utilisation | 1.6:1, 52% at the start | core 250.24 x 156.06 um, 52.0% | run r01 |
| pin sides | snapshots west, results east, register port north | as required | floorplan check, run r01 |
| M7 reservation | a third of the tracks | 1,320 of 3,944 tracks (33.5%) | floorplan check, run r01 |
| static IR drop | 3% per rail | not yet run | |
| macro-channel overflow | zero at global route | not yet routed | |
| coverage | 90% lines and branches | 99.1% lines, 98.1% branches | sign-off coverage check |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 15 of 20 | sign-off mutant check |
| cell count (estimate) | about 50,000 | 80,184 after synthesis | run r01 |

The open items are listed in `signoff/pending` and in the review table
(doc/design_review.rst). The most important one is accuracy: sixteen
Durand-Kerner iterations leave some near-double roots unconverged, so 63 of 983
sources in the model's sweep end more than 0.01 in sine from a floating-point
Root-MUSIC, while the RTL stays bit-exact with the model.

## Building and testing

The project needs the sign-off command `signoff`, the team's synthesis,
layout, equivalence and simulation tools (see `tools/README.rst` for which tool
runs each step and their versions), OpenROAD-flow-scripts with its ASAP7 platform
at `$FLOW_HOME`, Verilator, and Python 3. Make `build/` a link to a folder
outside the checkout if you like; every result is rebuilt from committed files.

The test command is

    make ci

which runs the sign-off's lock, design, bench and mutant checks, then
synthesis, floorplan, placement with scan stitched, the floorplan check, the
early sign-off and the equivalence proof of the placed netlist. `.ci/run` installs
what is missing and calls it.

Other targets: `make sim` and `make sim-poppy` run the bench in Verilator and in
the four-state simulator, `make synth`, `make floorplan`, `make place`,
`make check-floorplan`, `make check-vt`, `make check-reset` and `make check-scan`
run single stages and the project's own checks (doc/verification.rst), and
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
