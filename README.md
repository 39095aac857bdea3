# Vicenza-DOA

Vicenza-DOA is the Root-MUSIC angle estimator of our automotive imaging-radar
SoC. For each radar detection it takes a 24-channel complex snapshot from the
range-Doppler processor, builds a forward-backward smoothed covariance over
12-element subarrays, diagonalises it with six parallel Jacobi sweeps, forms the
Root-MUSIC polynomial from the noise subspace and roots it with sixteen
Durand-Kerner iterations. Up to four angle sines go to the tracker. The block is
flat, runs at 850 MHz in ASAP7 with ten SRAM macros, and has a 100 MHz register
port.

![Routed block: the snapshot queue at the west edge, the two bank columns around the lane channel, the coefficient and root memories to the east (run r10)](runs/r10-layout.png)

## Targets and results

The design is **signed off** by run r10: `make signoff` rebuilt it from the
committed files of commit dbc28cc, the project's own checks passed, and the
whole sign-off in both modes ended with `SIGNOFF PASS doa: 28 passed` (see
`runs/`). RTL is frozen at commit 0e5f2c1. What the sign-off does not judge and
is still open stands in `signoff/pending` and below. Each figure names the run
that gave it.

| target | specification | measured | from |
|---|---|---|---|
| angles bit-exact with the model | every result | 10 of 10 bench runs pass on the RTL; 20 of 20 gate-level runs | sign-off bench and gatesim checks, r10 |
| matrix-engine rate | at most 10,000 cycles a detection | 8,555 cycles a detection | bench, sustained workload, r10 |
| root finder | under 9,000 cycles | 8,637 cycles at most | bench, sustained workload, r10 |
| core clock at SS, 0.63 V, 100 C | 1.176 ns, 35 ps uncertainty, 5% OCV | setup WNS +48.7 ps | sign-off slack check, r10 |
| hold, 8 ps uncertainty | no violation, both modes | +10.9 ps (FF) | sign-off slack check, r10 |
| port budgets | 470 ps in, 590 ps out, 4.5 ns register port | met in both modes | sign-off slack check, r10 |
| SLVT share | at most 28% of cells | 0.9% after synthesis, 0.2% after placement | own check, r10 |
| outline and utilisation | 1.6:1, 52% at the start | core 250.18 x 156.06 um (1.603:1), 52.0% | floorplan check, r10 |
| pin sides | snapshots west, results east, register port north | as required | floorplan check, r10 |
| signal layers, M7 reservation | M1 to M7, a third of M7 free | 1,320 of 3,943 M7 tracks reserved, none of 6,798 M7 wire segments on them | floorplan and M7 checks, r10 |
| static IR drop | 3% per rail, fed at the M9 bump sites | 2.24% VDD, 1.96% VSS | sign-off ir check, r10 |
| macro-channel overflow | zero at global route | zero in all nine channels and everywhere else | channel check, r10 |
| DRC and LVS | no class beyond a stock block's | pass | sign-off drc and lvs checks, r10 |
| coverage | 90% lines and branches | 99.1% lines, 98.1% branches | sign-off coverage check, r10 |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 16 of 20 | sign-off mutant check, r10 |
| cell count (estimate) | about 50,000 | 80,200 after synthesis | r10 |

The open items are in `signoff/pending` and in the review table (the design
review in doc/, case 16). The most important one is accuracy: sixteen
Durand-Kerner iterations leave some near-double roots unconverged, so 63 of 983
sources in the model's sweep end more than 0.01 in sine from a floating-point
Root-MUSIC, while the RTL stays bit-exact with the model. The block's IR drop
of 2.24% on VDD leaves the SoC 0.76% of the 3% for its own grid, and the
macros' power in that analysis is their Liberty views' (39.1 mW), not the
specification's 14.8 mW. The RTL comparison proves 45,657 of its 46,892 points
and checks the other 1,235 (the multiplier registers of the root finder's two
complex multipliers and of the lanes, the lanes' sums, and the root finder's
sum of squares) by 20,000 random cycles only.

## RTL freeze

RTL was frozen at commit 0e5f2c1: later changes to the design go through the ECO
route, as patches on a copy. At freeze, synthesis gave 80,200 standard cells
and ten macros, 11,816 um2 of standard cells and 8,487 um2 of macros (their
LEF outlines). At 52% utilisation and 1.6:1 that is a core of 250.18 x 156.06
um and a die of 252.34 x 158.22 um; the flow configuration fixes that outline
from this commit on.

The freeze was broken once, at commit 2b002c9, for the root finder's accuracy.
The model's sweep showed 63 of 983 sources more than 0.01 in sine from a
floating-point Root-MUSIC, strong single sources among them. The floor on the
leading coefficient now drops as the iterations go on, and selection ranks the
roots inside the unit circle or just outside it by their distance to it (the
root finder in the specification, and `runs/r11-accuracy.rst`). Synthesis of the changed RTL gives
80,121 cells, inside the frozen outline, and the whole layout was rebuilt from
an empty build folder.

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

`make signoff` rebuilds everything to GDS and the hand-off views (`make views`),
runs the own checks and the whole sign-off, and writes the run's figures to
`runs/signoff.csv`. The sign-off runs ten jobs side by side (`SIGNOFF_JOBS`).
In run r10, with four jobs, the rebuild took about 20 minutes and the sign-off
command 1 h 54 min, most of it in its mutants, DRC and gate-level simulation,
which ran side by side for 1.7 to 1.9 h each. `make bumps` rewrites the IR analysis's bump sites from the
floorplan. Other targets: `make sim` and `make sim-four-state` run the bench in
Verilator and in the four-state simulator, `make equivalence` proves the placed
netlist equal to the RTL, `make synth`, `make floorplan`, `make place`,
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
