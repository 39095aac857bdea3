Vicenza-DOA verification checks
===============================

The function of the block is verified by its self-checking testbench and the
rest by the sign-off command. Short checks of the project's own cover what neither
of them looks at: unknown control outputs after reset, the SLVT share of the
cells and a shift through every scan chain, each of which runs from make and
keeps its files under ``build/checks``, and the floorplan, routing and clock
checks of the layout flow (section "Floorplan, routing and clock checks"). A
check that cannot run fails with a message and a non-zero exit, whether a tool,
an input file or a section of a file is missing, a line cannot be read or the
simulation times out (900 s). Each check was made to fail once on a doctored
copy of its input, kept outside the repository, and what it printed then is
quoted below. Most of these faults are now planted again by the sign-off in
every run (section "Planted faults").

Reset X check
-------------

The testbench ``tb/doa_reset_check_tb.sv`` starts the block with every register
unknown and both clocks running (``clk_core`` at 1.176 ns, ``clk_reg`` at 10 ns,
edges never in the same time step). Both resets are held low for four ``clk_reg``
cycles, the minimum that the interface document gives in its section "Resets",
which also covers the two-flop synchronisers of both domains. Both are then
released together and the run goes on for 300 ``clk_reg`` cycles. ``scan_en`` is
low, ``res_ready`` is high and every other input is held at 0.

The control outputs are sampled at every falling edge of ``clk_core``, from the
third rising edge of their own clock on, so the end of the reset period is
checked too. A sample that is X or Z is an error.

.. list-table::
   :header-rows: 1

   * - output
     - clock
     - checked from
   * - ``snap_ready``, ``res_valid``, ``res_last``
     - ``clk_core``
     - third rising edge of ``clk_core``
   * - ``reg_ack``
     - ``clk_reg``
     - third rising edge of ``clk_reg``

The same testbench runs in the simulator's four-state mode on the RTL and on the
synthesis netlist. The netlist runs with the PDK's cell models, without their
timing blocks, and with the behavioural models of the macros from
``rtl/macros``. The PDK models only its RVT cells. LVT and SLVT cells behave the
same, so copies of the models under their names are made in ``build/checks/cells``
at run time.

.. code-block:: sh

   make check-reset-rtl
   make check-reset-netlist                 # synthesis netlist
   make check-reset-netlist RESET_NETLIST=build/flow/results/asap7/doa/base/3_6_place_repair_timing.v

A run passes only when the simulator exits with 0 and its log holds the line
``RESET CHECK PASS``. On the RTL and on a netlist synthesised from it, every
output was known in every sample (2,577 for each core output and 2,560 for
``reg_ack``).

To see it fail, the reset of the packer's ``full`` flop was removed, which drives
``res_valid``, once in a copy of ``doa_packer.sv`` and once in a copy of the
synthesis netlist (the reset input of the gate in front of that flop tied to 0).
The simulator exited with status 1 on the RTL after printing::

   ERROR: tb/doa_reset_check_tb.sv:97: res_valid is x at 36.456 ns
   res_valid unknown in 2549 of 2577 samples
   ERROR: tb/doa_reset_check_tb.sv:146: RESET CHECK FAIL: 2549 unknown samples

The netlist run failed the same way, and found ``res_last`` unknown in all 2,577
samples as well, because synthesis also takes that gate's output as the clock
gate enable of ``res_last``.

Register port reset run
-----------------------

The bench run ``+test=reg_reset`` resets the register port while the core keeps
working. A write in flight when ``rst_reg_n`` falls must take effect in the core
without an acknowledge, an acknowledge already given must fall with the reset,
and a read of ID raised on the first ``clk_reg`` edge after the release must
complete. The run then releases ``rst_reg_n`` at eight phases of a ``clk_core``
period, an eighth of the period apart and half a step off the edges (0.073 to
1.102 ns after a rising edge). For every phase the first access is raised on
the first, second and third ``clk_reg`` edge after the release, which gives 24
releases, each after a reset of just over four ``clk_reg`` cycles. The
interface document allows the first of these edges (section "Resets"). Each
release is followed by seven accesses, back to back:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - access
     - checked
   * - write 0 to CTRL
     - by the next read
   * - read CTRL
     - 0x0, so the write took effect
   * - read ID
     - 0x444F4101
   * - write 1 to CTRL
     - ``reg_rdata`` keeps the ID
   * - read CTRL
     - 0x1
   * - write to DROPPED while records are dropped, ``reg_req`` held four
       ``clk_reg`` edges past the acknowledge
     - ``reg_rdata`` keeps 0x1
   * - read DROPPED once the drops have ended
     - at least the drops after the acknowledge and at most those after the
       request

While the port is in reset the bus holds a write of 1 to CTRL with ``reg_req``
low, so an access taken from the bus at the wrong edge leaves ENABLE high and
the first read-back fails. Every rise of ``reg_ack`` is counted, and each access
must see exactly one between its request and the next access, or the end of 12
idle ``clk_reg`` cycles after the last. Bits 23:16 of every write carry the
release number, which no register keeps. The interface document does not say
what ``reg_rdata`` holds for a write made before the first read after a port
reset, so the first write is not checked there. The RTL gives zero.

Every writable field ends the same when it is written twice, so a repeated
write shows only on a counter that moves in between. Before the DROPPED write
the bench queues 160 one-beat records with ``snap_last`` high, each of which is
dropped, one a core cycle. A write made once leaves between 118 or 119 (the
drops after the acknowledge) and 151 or 152 (those after the request), and the
block read 142 or 143 in every release.

The run passes on both revisions and in both simulators. The testbench sets
its own timescale of 1 ns / 1 ps, so these runs see the sign-off's clock edges
and print the same release phases and counts. With the sweep in, the
sign-off's coverage and mutant checks (``--only coverage`` and ``--only
mutants``) gave what they gave in run r14: lines 99.3% and branches 98.3%, 29
of 30 mutants caught over all modules and 16 of 20 in control logic, with the
same survivors. The sign-off's gate-level runs include the sweep: in release
run r29 the ``reg_reset`` run passed on the synthesised and on the final
netlist, each from the four initial states that the gate-level check draws.

.. list-table::
   :header-rows: 1
   :widths: 44 22 34

   * - command
     - result
     - time of the reg_reset run
   * - ``make sim`` (revision A, all ten runs in 12.3 s)
     - BENCH PASS
     - 0.37 s (0.33 s before the sweep)
   * - ``make sim-four-state`` (revision A, all ten runs in 42 s)
     - BENCH PASS
     - 2.1 s with its compile
   * - ``make revb-sim`` (revision B, all runs in 17.5 s)
     - BENCH PASS
     - 0.64 s
   * - four-state simulator, reg_reset on ``build/revb/src``
     - BENCH PASS
     - 2.2 s with its compile
   * - ``signoff run signoff/doa.toml --only bench -j 4 --out
       build/signoff/bench-a``
     - PASS, 14 of 14 items
     - 0.41 s (ten runs 10.7 s)
   * - ``signoff run signoff/doa_revb.toml --only bench -j 4 --out
       build/signoff/bench-b``
     - PASS, 16 of 16 items
     - 0.64 s (twelve runs 17.1 s)

To see the new checks fail, the run was repeated on copies of ``rtl/`` and
``tb/`` in ``build/faults``, outside the repository, each built with the
command of ``make sim`` and run with ``+verilator+error+limit+100000`` so that
it went on past the first error.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - change in the copy
     - outcome of ``+test=reg_reset``
   * - The bench raises the first access one ``clk_reg`` edge early, before
       the release for the first-edge cases.
     - 24 errors, all ``first access raised -3.784 ns after the release, not
       on edge 1`` and the like. The block still acknowledged every access
       once and took every write, so only the timing check saw it.
   * - The register front's request level loses its reset, and the held
       values are taken only out of reset.
     - 8 errors, one in each first-edge release: ``access 1 to 004 gives
       reg_rdata 00000001, expected 00000000``. The write of 0 went to the
       core with the previous access's values, as a read. The run as it was
       before the sweep passes on this RTL.
   * - The core starts an access again while the request is high (``start``
       without ``~ack_level``).
     - 24 errors, ``DROPPED reads 69 after the write, expected 119 to 152``
       and the like. Without the DROPPED access every run passed on this RTL.
   * - The register front raises ``reg_ack`` again and again while the
       synchronised acknowledge is high.
     - 2,388 errors. Older checks fail first, and the new ones report
       ``access 5 to 00c acknowledged 5 times`` and ``313 acknowledges for 168
       accesses after 24 releases``.
   * - The core half of the handshake is reset straight from the
       ``rst_reg_n`` pin, without ``u_reg_reset_core``.
     - BENCH PASS, and so do the other nine runs.

The last row is a weakness of any zero-delay bench. A reset released without
a synchroniser is only wrong through metastability and the timing of the
release, which the simulation does not model. That structure is judged by the
sign-off's crossings check, which requires the raw ``rst_reg_n`` to reach only
the first stages of its two synchronisers. The phase sweep therefore shows
that the handshake keeps to the interface for every order of release, core
edges and ``clk_reg`` edges that the simulation produces, and nothing about
metastability.

Truth run
---------

The testbench ``tb/doa_truth_tb.sv`` checks the angles against the true sines
of 72 noise-free scenes rather than against the model. It requires every angle
given to lie within 0.01 in sine of a true source, no two angles to have the
same nearest source, and every true source to have an angle within 0.01,
unless FEW_ROOTS is set and a zero slot stands for it (the interface leaves a
slot zero with FEW_ROOTS where too few estimates reached a root); such flagged
losses are counted in its last line. It is run with ``make sim-truth``,
outside CI and the sign-off. On the root finder of commit 6bd9206 it gives
``TRUTH PASS 72 of 72, 3 sources lost with FEW_ROOTS`` (+0.84 of scene E and
both sources of scene G). The same bench and case file on the root finder
before that commit (edd02bf) give ``TRUTH FAIL 4 of 72: C E F G``: scene C
comes out at -0.7299, 0.0136 from its source, and E, F and G each give an
angle 0.09 to 0.70 from every source with status 0.

SLVT share
----------

The specification (section "Timing") allows SLVT cells for at most 28% of the
cells. ``scripts/vt_share.py`` reads a gate netlist and counts its standard
cell instances by the library suffix of their names (``_R``, ``_L`` and ``_SL``
for RVT, LVT and SLVT). Macros (``fakeram*``) and the physical cells
``TAPCELL*``, ``FILLER*`` and ``DECAP*`` are left out of the count and listed
beside it. Tie cells and clock gates are counted. A cell that is neither a kit
cell nor a macro, or a statement that the reader cannot parse, fails the check.

.. code-block:: sh

   make check-vt        # synthesis and placed netlists
   python3 scripts/vt_share.py --max-slvt 28 NETLIST

Synthesis runs the same script on its own netlist. A netlist of 80,174 cells
synthesised from the RTL gave:

.. list-table::
   :header-rows: 1

   * - Vt
     - cells
     - share
   * - RVT
     - 66,914
     - 83.5%
   * - LVT
     - 12,572
     - 15.7%
   * - SLVT
     - 688
     - 0.9%

To see it fail, every LVT cell of a copy of the synthesis netlist was renamed
to its SLVT twin. The script printed the table with SLVT at 31.2% and exited with
status 1::

   vt_share: FAIL, SLVT is 31.2% of cells, over 28%

A copy with one ``AND2x2`` renamed to an unknown Vt, and a copy cut off in the
middle of a statement, both ended with status 2 (``unknown cell`` and ``netlist
ends inside a statement``).

Scan shift
----------

The layout flow swaps every flop for the scan flop ``SDFH`` after the
floorplan, and stitches eight chains by location after global placement, chains
0 to 6 on ``clk_core`` and chain 7 on ``clk_reg``. The stitch step writes the length and the last flop
of each chain into the placement log. ASAP7's scan flop has only a ``QN``
output, which is wired to the next flop's ``SI``, so every stage inverts. A
chain with an odd count of flops and inverters therefore delivers the
complement of what was shifted in.

``scripts/scan_chains.py prepare`` traces each chain in the stitched netlist
from ``scan_in[i]`` through buffers and inverters, from ``SI`` to ``QN``, to
``scan_out[i]``. It compares the length and the last flop with the stitch
record, counts the inversions and writes a random pattern, different for each
chain, of twice the longest chain plus 16 cycles. The testbench
``tb/doa_scan_shift_tb.sv`` runs the netlist from X in shift mode (``scan_en``
high, both clocks at 10 ns, resets inactive, other inputs low). It drives the
pattern into ``scan_in`` and records ``scan_out`` at every falling edge.
``scripts/scan_chains.py judge`` then expects the bit driven before rising edge
n at ``scan_out[i]`` after edge n + L - 1, where L is the recorded length,
complemented when the chain inverts. It also reports the delay and polarity
that were actually seen. The check fails on any wrong or unknown bit, a trace
that breaks, ends on another port or disagrees with the record, and on a scan
flop that belongs to no chain.

.. code-block:: sh

   make check-scan
   make check-scan SCAN_NETLIST=NETLIST SCAN_RECORD=LOG

By default it reads the netlist of the last placement step and the global
placement log. It was built on an early placement run, made before the RTL of
the matrix engine and the root finder was complete (8,680 scan flops, 2,486
shift cycles), where it printed::

   chain  flops traced  polarity        observed  result
       0   1234   1234      true       1234 true  pass
       1   1235   1235  inverted   1235 inverted  pass
       ...
       7     38     38      true         38 true  pass
   scan_chains: pass, 8 chains shift 2486 cycles

To see it fail, the ``SI`` pin of the 600th flop of chain 3 was opened in a
copy of that netlist. The judge step exited with status 1 after printing::

       3   1235    599  inverted        no match  FAIL: breaks after 599 flops: net _008113_ reaches nothing; 1252 of 1252 bits wrong, first after edge 1234
   636 of 8680 scan flops are in no chain
   scan_chains: FAIL, 2 faults

In a second copy the port buffers of ``scan_out[1]`` and
``scan_out[2]`` were swapped. Both chains failed with ``ends on scan_out[2]`` (and
``scan_out[1]``), no match at any delay, and about half of their bits wrong.

Floorplan, routing and clock checks
-----------------------------------

These run inside the layout flow, so ``make views`` and ``make signoff`` stop
when one fails.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - check
     - what it judges
     - seen to fail
   * - ``scripts/check_floorplan.py`` (``make check-floorplan``)
     - utilisation at the floorplan within 1% of 52%, aspect 1.6:1, macro
       places, orientations and edges, the lane channel, pin sides, signal
       layers, the M7 reservation (a third of the tracks, evenly spaced),
       scan stitching, SLVT share, and the bump sites against the M9 straps
     - On a copy of the placed DEF with ``snap_data[0]`` moved to the east
       edge: ``FAIL  pin sides (east 68, north 83, south 17, west 66):
       snap_data[0] on the east side, not west``, exit 1. On the layout of
       run r10, before the bump sites were rewritten: ``FAIL  bump sites in
       signoff/doa_bumps.toml match this floorplan's M9 straps``. On two
       copies of the floorplan DEF of run r10 with the die's upper right
       corner moved, exit 1 each: at 264.96 x 166.13 um (the same shape, 5%
       larger) ``FAIL  utilisation at the floorplan 47.1% (synthesised cells
       and macros 20304 um2, core 262.80 x 163.97 um, target 52%)``, and at
       258.46 x 154.49 um (the same area, wider) ``FAIL  core aspect 1.683:1,
       wider than tall (target 1.6:1)`` with utilisation still at 52.0%. The
       bump site item failed on both as well, because the sites are spread
       over the die. The pin moved to the east edge is now a planted fault
       of the sign-off, on the placed DEF of run r14.
   * - ``scripts/route_checks.py channels``
     - global-route overflow in each of the nine macro channels is zero
     - On the first rebuild of run r08: one track of overflow in the lane
       channel, ``1 of 9 macro channels overflow``, exit 1. Again on four
       attempts of run r11 (r11a to r11d), with one to four congested gcells
       in the lane channel, and on run r34 (eight gcells). Note that the
       router writes a congestion report only where gcells overflow, so the
       check passes when it finds no report at all. ``make grt-platform``,
       which ``make signoff`` runs, holds that case against the router's own
       total.
   * - ``scripts/grt_overflow.py`` (``make grt-platform``)
     - lists the global-route overflow of the tree database at the flow's
       layer adjustment of 0.10 and at the platform's 0.25 (M2 to M7), by
       layer, on the die and in each macro channel, in
       ``build/grt_platform/overflow.txt``. Overflow at 0.25 is a figure, not
       a failure. It fails when the router's log, its table or the channel
       check cannot be read, or when the channel check read no congestion
       report of a route that overflowed
     - Exit 1 on each of four bad inputs: a router log cut short, an empty
       channel-check output, a channel check that read no report of a route
       with overflow, and a missing file.
   * - ``scripts/route_checks.py m7``
     - no M7 wire of the block lies in a reserved M7 stripe, after detailed
       route and on the final DEF
     - On a copy of the final DEF of run r10 with one M7 segment of net
       ``_000105_`` moved onto a track inside the second stripe: ``132 M7
       blockages, 6798 M7 wire segments, 1 inside the reservation``, exit 1.
       Planted by the sign-off on the final DEF of run r14 (net
       ``_000110_``, 8741 segments, 1 inside).
   * - ``scripts/clock_report.tcl``
     - after the tree and on the final database, at each corner: flop skew of
       each clock at most 58.8 ps (5% of the period), the latest flop's
       insertion delay at most 400 ps at the slow corner, and an SRAM clock
       lead of at least 40 ps at the fast corner
     - On the placed database of run r10, which has no clock tree: ``ERROR:
       clk_core skew 27893.2 ps over 58.8 ps; clk_core insertion delay 30116.7
       ps over 400 ps at the slow corner``, exit 1. On the final database of
       run r10 at the fast corner, given ``SRAM_LEAD=65`` in place of 40:
       ``ERROR: 4 SRAM clock leads under 65 ps at the fast corner``, exit 1,
       with ``u_snapq1`` (51.4 ps), ``u_root0``, ``u_mat_bank0`` and
       ``u_coef0`` (61.8 to 62.1 ps) under the limit in its table. On attempt
       r11e after the clock tree: ``ERROR: 1 SRAM clock leads under 40 ps at
       the fast corner``, exit 1, which stopped that run.
   * - via resistance in ``flow/views.tcl`` (``make views``)
     - every cut layer from V1 to V6 has at least 1 Ohm per cut before the
       views' SPEF is extracted
     - Run with no Liberty given (``LIBS=""``) on run r11's database: ``V1 has
       0.0172 ohms per cut, the vias would extract without resistance``, exit
       1, and no SPEF written.
   * - GDS dates in ``scripts/gds_dates.py`` (``make views``)
     - the GDS is read record by record to its ENDLIB, and at least one
       BGNLIB or BGNSTR date is cleared
     - Run on the first 1,000 bytes of run r14's GDS: ``FAIL: ... record of 44
       bytes at byte 962 does not fit the file``, exit 1.
   * - SPEF date in ``flow/views.tcl`` (``make views``)
     - the header of the written SPEF holds ``*DATE ""``
     - The same lines run in ``tclsh`` on a three-line header without a date
       line: ``no date line cleared in the header``, exit 1.

Timing models
-------------

The comparison of the hand-off models with the sign-off's own port slack runs
on finished views and a finished sign-off run, outside the layout flow. The
integration notes (section "Timing the models against the sign-off") describe
the method and its figures.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - check
     - what it judges
     - seen to fail
   * - ``scripts/port_budgets.py`` (``make port-budgets``, ``make
       port-budgets-revb``)
     - at every budgeted port, in both modes, at the slow and fast corners:
       the model's setup and hold slack at most 10 ps above the sign-off's, a
       path on both sides or on neither, and every budgeted port a pin of the
       model. The sign-off run must hold a slack check for each corner, must
       have applied the locked budgets, and its reference registers' arrivals
       must be readable and agree with its table's mean.
     - On a copy of revision A's slow functional model (r14 views) with its
       ``res_valid`` output arc made 20 ps faster (below), exit 1. The earlier
       version of the script failed on run r11's files with the ``reg_ack``
       pin deleted from the slow model, and on the folder of a CI run, which
       holds no slack check.

For the bad model, every entry of the ``cell_rise`` and ``cell_fall`` tables of
the longest ``clk_core`` arc of ``res_valid`` in ``doa_func_slow.lib`` was made
20 ps smaller, and the fast model was copied unchanged into
``build/views/a_bad``. At commit a974f01 the check then printed the lines below
and exited 1::

   $ KIT=/opt/orfs/flow/platforms/asap7/lib/NLDM
   $ python3 scripts/port_budgets.py --mode func --views build/views/a_bad \
       --signoff build/signoff/doa --limits signoff/doa.limits.toml \
       --corner slow=SS=$KIT/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
       --corner fast=FF=$KIT/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz \
       --tolerance-ps 10 --derate 0.05 --work build/views/a_bad/budgets
   res_valid        slow    setup     0.2202    0.2016     18.7  FAIL
   func slow: most optimistic +18.7 ps (res_valid setup), most pessimistic -30.4 ps (snap_valid setup)
   FAIL: res_valid setup at slow: the model is 18.7 ps more optimistic than the sign-off, beyond 10.0 ps
   port_budgets: FAIL, 1 faults

With the unchanged model the same run gives -2.3 ps for the setup of
``res_valid`` and +5.7 ps as its most optimistic figure.

``make check-handoff-sdc`` and ``make check-handoff-sdc-revb``
(``scripts/handoff_sdc.py check``) read each of the six hand-off SDC files
alone in OpenSTA, with the corner's Liberty, the hand-off netlist and the
views' SPEF and nothing of the sign-off's files. They fail on any warning or
error while reading, on any ``source``, environment read or call of the
sign-off's SDC procedures in the file, and on any difference from the
project's SDC read the way the sign-off reads it: each port's delays (clock,
edge, reference pin, minimum and maximum, value), every other constraint, and
each constrained port's setup and hold slack within 0.05 ps. ``make signoff``
runs them after the port budgets, also against the slack-only sign-off run's
own reading of the SDC. On the views of run r33 with the ``clk_core``
reference register of another corner written into ``doa_func_slow.sdc``, the
planted fault of revision A (below), the check listed each differing delay
and ended ``check_handoff_sdc: FAIL, 860 faults in 1 modes and corners``,
exit 1. Revision B's planted fault restores the ``source`` line in
``doa_shift_fast.sdc``.

The sign-off reads the kit's sequential Liberty with one condition taken off
the clock gates' CLK to GCLK arc, and the script makes the same edit, copied
from the sign-off's run folders. If the sign-off changed it, the comparison
with the slack-only run in ``make signoff`` would show it, but a check run
alone would not. An integrator who times the shift mode in OpenSTA with the
kit's Liberty as it is gets other reference registers (integration notes,
section Views).

Mutants
-------

In the whole sign-off runs r10, r11, r14 and r15, five mutants of the sign-off
command's draw survive the testbench (13, 90, 97, 99 and 100; 29 of 30 caught
over all modules and 16 of 20 in control logic). The root finder change before
r11 drew one more, mutant 32 (the fourth place of the selection list keeping
its old distance when a root is inserted ahead of it), which survived every run
until two K = 4 scenes at low SNR were added to the counts run; the second of
them fails with the mutant on (record 9), and r11's draw catches it. The
command's own proofs of the five do not end within its time limit, so they
remain survivors in its report.

By the arguments below, none of the five changes an output for the inputs that
the block's own units give, so no bench scene was sought for them (the earlier
searches for 13 and 108 found none). Instead each one is compared with its unit
by a proof where one was found, and otherwise argued from the RTL. A proof
takes the RTL of a unit and a copy in which ``tests/proofs/mutate.py`` makes
exactly the change that the sign-off's ``mutants.csv`` gives, and shows that
both give the same outputs in every cycle, starting with every register at
zero as the sign-off's own proofs do. Where the argument needs a rule on the
unit's inputs, a wrapper in ``tests/proofs`` passes inputs that keep the rule
unchanged and forces the others into it, so a proof through the wrapper is a
proof under that rule.

The equivalence tool was tried on the units first and decided none of them
(``make mutant-equiv UNIT=..``; the tools notes list the verdicts in section
"Mutant units"). It pairs
the registers of the two designs, and a mutant register that holds another
value in cycles that nothing reads has no partner, so it ended with no answer
on 99 and 97. Mutant 13 without its rule is not equivalent, as expected, and
with the rule's wrapper it again ended with no answer, because the rule reaches
the mutated test only through two register stages. The model checker
SymbiYosys (ABC's PDR, or k-induction with Yices) and Yosys's own equivalence
flow stand in for these proofs.

.. list-table::
   :header-rows: 1
   :widths: 6 24 12 58

   * - mutant
     - place
     - result
     - proof or argument
   * - 13
     - ``rtl/doa_cfloat_mul.sv:104``, Horner multiplier, bit 9 of ``exp_sum``
       stuck at 1 in the underflow test
     - proved under a rule
     - ``cfloat_mul.sby``, task ``m13``: the multiplier through
       ``cfloat_mul_ranged.sv`` against its mutant, k-induction at depth 5.
       Rule: when both operands are non-zero, ``a_exp + b_exp`` is at least
       -532. The rule is tight, since the same proof fails at -533.
   * - 90
     - ``rtl/doa_lane.sv:401``, lane 0, ``rounded1_fits`` loads in every cycle
     - proved under a rule
     - Yosys's equivalence flow on the lane through ``lane_driven.sv`` (rule
       below) and ``lane_probed.sv``. ``rounded1_fits`` and ``covariance1`` are
       left unmatched, and the probe ``fits_read`` (``rounded1_fits`` where
       ``row_write`` reads it) and the rule's relations of the valid chain are
       matched. Induction over two steps proves all 5,769 matches, and a
       bounded run of three steps from zero proves the start.
   * - 97
     - ``rtl/doa_lane.sv:150``, lane 0, ``operand_a2`` loads in every cycle
     - argued
     - Its multiplier samples it on the next edge, and that product is summed
       two cycles after ``op_valid``, so the extra loads are never used, given
       that the lane clock runs in the cycle of ``op_valid`` and the next
       (rule below).
   * - 99
     - ``rtl/doa_lane_control.sv:165``, lane 1, ``jacobi_mode`` stays 1 when
       projection starts
     - proved
     - ``lane_control.sby``, task ``m99``: lane 1's controller against its
       mutant, every output, PDR, with no rule on the inputs.
   * - 100
     - ``rtl/doa_lane_control.sv:398``, lane 1, ``op_column`` cleared in every
       cycle without a stream beat
     - controller proved, lane argued
     - ``lane_control.sby``, task ``m100``: every output of lane 1's
       controller is equal, and ``op_column`` is equal in every cycle with
       ``op_valid`` (PDR). ``lane_column.sby`` proves on the lane that
       ``row_write`` follows a row operation with ``op_valid`` six cycles
       earlier, and that ``row_column`` is that operation's column. The lane
       reads ``row_column`` only in the buffer 1 write and the ``column``
       output, both under ``row_write``. That last step is read from the RTL,
       not proved.
   * - 108
     - ``rtl/doa_reciprocal.sv:45``, ``empty[10]`` stuck at 0, so a zero Q gives
       R with mantissa -2^23 and exponent 469 instead of zero
     - argued, out of the draw since r10
     - When D is zero, N and delta are zero with either R. The
       mutant shows only when Q underflows while D is non-zero (D.e below
       -266), which needs about 15 of the 22 estimates within a few LSB of each
       other but not equal. The lowest D exponent in the 108 records of the
       case files and in 520 searched scenes was -34.

The sign-off draws its mutants from the RTL, so each RTL change renumbers
them. In the draw of the root finder with the Newton step (commit 6bd9206,
runs r42 onward), 27 of 30 are caught and 16 of 20 in control logic. Five of
its survivors are the changes in the table under other numbers, word for word
as ``mutants.csv`` gives them: 15 is 13 above, 90 is 90, 98 is 97, 100 is 99
and 101 is 100, so the same proofs and arguments apply. Two are new, and no
test catches them:

* 4, ``rtl/doa_lane_control.sv:575``, lane 1: ``result_lag`` is no longer
  cleared by reset or at the start of a detection. The lane reads it only
  while ``result_pending`` is set, and the one branch that sets
  ``result_pending`` loads ``result_lag`` in the same edge, so no output can
  change. This is read from the RTL; no proof was run.
* 14, ``rtl/doa_cfloat_norm.sv:29``, the derivative adder of the root finder:
  bit 4 of one constant of the bit-length chain is inverted, so one bit length
  from 16 up comes out 16 short. The report does not say which. In the Newton
  steps of the four case files, ``python3 model/doa_sum_lengths.py`` counts
  sums of 16 to 23 bits (4, 3, 16, 56, 259, 4,188, 35,867 and 10,889 of them)
  and none of 24. So the mutated constant is either the one for 24 bits, which
  needs both addends at the largest mantissa, 2^22, with equal exponents and
  signs in one part, or one for 16 to 19 bits whose few sums fell on estimates
  that are not taken. No scene was sought that catches it.

Mutant 108 survived in the draws of runs r08 and r09. After the reciprocal's
zero flags became one packed register (commit 0e5f2c1) the r10 draw no longer
holds it, and its analysis is kept, since no test was found that catches it.
Each of the six also passed the ``scenes`` run with the mutant on.

The rule of mutant 13 holds as follows. In the 22 Horner steps the operands are
h and the estimate z. A non-zero estimate is at least 2^-16, so its exponent is
at least -37. A non-zero coefficient has an exponent of at least -47, so h.e is
at least -68 after adding one, and each product with an estimate lowers h.e by
at most 17, over at most 11 zero coefficients, because b_0 to b_10 all zero
would make b_12 to b_22 zero too and b_11 (about 24 - 2K) is never zero. So h.e
is at least -238 and the sum at least -275. In the last step the operands are h
and conj(D), and the rule can fail only when D.e is below -294. Then Q = D
conj(D) underflows to zero, the reciprocal gives R = 0 and delta = N R is zero
with either N. This reasoning is argued, not proved. ``python3
model/doa_extremes.py --count 4000 --seed 1`` puts numbers to it. Over the 164
records of the case files the least h.e + z.e was -65 and the least h.e + D.e
-67, and over 4,000 searched scenes (random, faint, sparse and few-channel
snapshots) -126 and -85, with D.e never below -37 where D was non-zero.

The lane gates its clock with a latch, so its equivalence flow runs at half
cycles (``clk2fflogic``). The induction (``equiv_induct``) proves that the
matched signals stay equal once they have been equal for two steps, and the
bounded run covers those first steps. A second bounded check of the same
start, ``lane.sby`` task ``m90_base``, asserts every register pair and passed
to depth 4.

The rule of mutants 90 and 97 is that the lane's clock enable ``active`` is
high in every cycle in which ``op_valid`` is high or was high in one of the
five cycles before. ``active`` is the sequencer's ``busy``, which rises when
a detection is taken and falls in state FINISH. The controller issues
operations only on stream beats of the build states and in the Jacobi and
projection modes, all inside ``busy``, and PROJECT ends only when all twelve
lags have been written, after the lane's last result. This is argued, not
proved. Without the rule both mutants do change the lane: with
``HOLD_ACTIVE=0`` the bounded check of ``lane.sby`` task ``m97_free`` finds
``operand_a2`` different in a cycle that reads it, at step 3 (1.5 cycles).

These proof attempts ended without an answer, so 97 and the lane half of 100
stay argued:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - attempt
     - outcome
   * - ``lane.sby`` task ``m97``: k-induction on the lane through
       ``lane_driven.sv``, every register pair asserted equal
     - The base case passed to depth 3, and the induction step had no answer
       after 11 minutes at depth 3 and after 7 minutes at depth 6, when both
       were stopped.
   * - the equivalence flow of mutant 90 applied to 97, with ``operand_a2``,
       the second multiplier's products and their wires unmatched and the
       probes ``operand_read`` and ``products_read`` matched
     - no answer in 20 minutes: the step-by-step check proved 5,527 of the
       5,644 matches, and the induction over the rest, which includes the
       second multiplier's two copies, did not end
   * - PDR on the plain miter of the wrapped lane, mutant 97
     - no answer in 20 minutes
   * - ABC's ``dprove`` on the same circuit
     - no answer in 10 minutes
   * - ``lane_pair.sby``: controller and lane of lane 1 together against
       mutant 100, PDR
     - no answer in 20 minutes
   * - equivalence tool on the wrapped lane (mutant 97) and on lane 1's
       controller (mutant 99)
     - no answer (exit 2) after 8 minutes 28 s and after 4 minutes 22 s

Two make targets run the proofs. ``make proofs`` runs the five that pass (13,
90, 99, the controller's half of 100 and the lane's column path) in 4 min 7 s.
``make proofs-fail`` runs the same jobs on ten inputs that must end with a
counterexample or an unproved match, and passes only when each one does
(2 min 51 s):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - input
     - result
   * - mutant 13 with the rule removed, and with the bound at -533
     - outputs differ at step 3
   * - another change of the same test (``exp_sum < -511``), under the rule
     - outputs differ at step 3
   * - mutant 99 replaced by ``project_mode`` also set on ``jacobi_start``
     - outputs differ at step 1
   * - mutant 100 replaced by ``op_column`` cleared on stream beats too
     - ``op_column`` differs with ``op_valid`` at step 1
   * - mutant 100 with ``op_column`` compared in every cycle
     - ``op_column`` differs at step 2, so the controller alone is not
       equivalent and the lane half is needed
   * - the lane's column path checked against a delay of five cycles
     - both assertions fail at step 11
   * - mutant 90 on the lane with the rule removed (``HOLD_ACTIVE`` 0)
     - the induction leaves ``fits_read`` unproved
   * - mutant 90 replaced by ``rounded1_fits`` forced to 1 where it loads
     - the induction leaves ``fits_read`` unproved
   * - mutant 90 replaced by ``row_write`` reset to 1, for the bounded start
     - a difference within three steps

``make proofs-open`` runs the undecided lane proofs and fails until they end.

Zero Q
~~~~~~

When two estimates are equal, or D underflows, Q is zero, and the root finder
keeps that estimate: the reciprocal gives R = 0 (``rtl/doa_reciprocal.sv``,
``empty[STAGES]``), so delta is zero. With the floor lowered during the
iterations (r11), the bench no longer reached this branch, and no seed of
8,000 tried then gave a zero Q.

``model/doa_extremes.py`` counts the roots with a zero Q in the case files and
in searched scenes. In 4,000 scenes at seed 1 one gave a zero Q: a K = 3
snapshot with five non-zero channels (scene 3758), in which estimates 4 and 6
saturate at the corner (-64, 64) in iteration 9 and stay there, so their D and
Q are zero in iterations 9 to 15, 14 roots in all. This snapshot is now record
11 of ``counts.hex`` (tag 0x200B, written by ``python3 model/doa_model.py
cases``, which leaves the other case files unchanged), so the counts run
reaches the branch. The scene file is at its limit of 40 records, which is why
the counts file takes it. A probe bound into the root iteration in a
Verilator build outside the repository counted 14 zero reciprocals taken into
delta in the counts run, at slots 4 and 6, and none in the workload, scenes and
burst runs. Since D is zero there, N is zero too, and the branch's result does
not show at the outputs, so the scene does not catch mutant 108.

``make sim`` passed all ten runs with the new record, and ``signoff run
signoff/doa.toml --only bench,coverage -j 4 --out build/signoff/mut-bench``
passed: bench 10 runs in 73 s (RTL simulation 16.0 s), lines 99.3% (1,904 of
1,917), branches 98.3% (826 of 840), with the same uncovered list as the
last whole sign-off of revision A.

Core reset during a detection
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reset of the engine sequencer's ``busy`` level
(``rtl/doa_engine_sequencer.sv``, the ``busy <= 1'b0`` of its reset branch) is
not in the sign-off's draw, and without it the released bench still passes
(seen here on its core_reset, registers and reset_beats runs; its other runs
were not tried with it). Its runs start from a zero state, in which ``busy`` is low
before any reset, and, from reading the bench, none of its checks reads STATUS
bit 8 or ENGINE_MAX after a core reset taken while the matrix engine holds a
detection. Without that reset, such a reset leaves ``busy`` high until the
next detection ends, and two registers show it at the register port: STATUS
bit 8 reads 1 with nothing queued or in progress, where the interface
document gives STATUS a reset value of 0 (section "Register port") and says
that register reads after a core reset give the reset values (section
"Resets"), and the next detection's ENGINE_MAX time counts from the reset
instead of from its take.

The released testbench is held to its released form, so the test is a bench
of its own beside it, ``tests/benches/doa_engine_reset_tb.sv`` (top
``doa_engine_reset_tb``, one run ``+test=engine_reset``, ``make sim-extra``,
which ``make sim`` runs after the bench). It sends record 16 of
``workload.hex`` alone and takes its ENGINE_MAX time, sends it again and reads
STATUS as 0x100 2,000 core cycles after its last beat, resets the core, reads
every register that the core reset clears as its reset value, and sends the
record a third time: its result must match the case file, STATUS must read 0,
RESULTS 1, LAST the record's tag and status, and ENGINE_MAX the first time
exactly (7,778 cycles). A failed check prints its BENCH FAIL line and the run
goes on, so one run shows every check that a fault breaks.

All four sign-off configurations list it under ``[[extra_bench]]``, so the
sign-off's mutants and coverage checks run it beside the bench. They do not
count it at a release, where only the design's own bench binds, and the
sign-off's bench and gate-level checks do not run it. The fault is planted
in the whole sign-offs of ``doa`` and ``doa_1g`` (``engine_busy_without_reset``,
``tests/faults/engine_busy_no_reset.patch``; section "Planted faults").

On a copy of the RTL with that one line removed, the run printed, at
1.176 ns::

   BENCH FAIL at 23173.301 ns: register 008 reads 00000100 after a core reset in the middle of a detection, expected 00000000
   BENCH FAIL at 43283.301 ns: register 018 reads 0000218a after the detection that follows the reset, expected 00001e62
   BENCH FAIL: 2 errors

and at 1.0 ns the same two, with ENGINE_MAX at 0x220B. On the RTL as it is, the
run passed in Verilator at 1.176 and 1.0 ns, in the four-state simulator at
1.176 ns, and on revision B's patched sources (``build/revb/src``) at
1.176 ns. It also passed at 1.176 ns on the synthesis netlist and the final
netlist of the 850 MHz revision A, each from three random starts and from all
ones, in the sign-off's own build of those netlists (its gate-level step's
command, with this bench as the top) in the build of run r49, whose final
netlist is run r42's byte for byte. In the whole sign-offs of runs r49
(``doa``) and r51 (``doa_1g``) the faults check passed the entry: ``the
command exited with 2 and printed 'register 008 reads 00000100 after a core
reset in the middle of a detection'``. ``signoff run signoff/doa.toml
--only lock,design,bench,mutants,coverage`` with the extra bench passed, with
27 of 30 mutants caught over all modules and 16 of 20 in control logic, the
same survivors as in run r42, and lines at 99.3% (1,928 of 1,941) and branches
at 98.2% (829 of 844). The same checks of ``doa_revb``, ``doa_1g`` and
``doa_1g_revb`` passed too, each with 27 of 30 and 16 of 20 caught and the
survivors 4, 14, 15, 90, 98, 100 and 101.

Revision B
----------

Revision B (threshold Jacobi, specification section "Revision B") is verified
on a patched copy of the sources. ``make revb-src`` applies ``eco/revb.patch``
to copies of ``rtl/`` and ``tb/`` in ``build/revb/src`` and writes
``build/revb/design.json``, which names the patched files and adds two runs to
revision A's ten, the sign-off's limit of twelve:

* ``+test=workload +thresh_k=8`` writes k = 8 into CTRL before the first
  record and expects every result of ``revb_k8.hex``; it prints the workload's
  FIGURE lines.
* ``+test=threshold`` writes k = 31 with the block idle, then changes k twice
  in mid-traffic (31 to 8, then 8 to 0). Each time two records are sent back
  to back and k is written 2,000 core cycles after the second one's last beat:
  the first detection is then in the matrix engine and keeps the old k, the
  second waits in its matrix page and takes the new k, and a third record,
  sent after the write, takes it too. A STATUS read after the write shows the
  root finder idle and no result out, so the first detection had not left the
  engine. Last, k = 8 is written and the core reset: CTRL reads 0x1 and the
  next detection runs at k = 0. The run uses records 1 to 7 of the workload,
  whose results differ between k = 8 and k = 0, and takes each record's
  results from the case file of its k. Record 1 has 47 pivots of -1, which
  k = 31 rotates and k = 17 would skip.

In the registers run, CTRL bits 12:8 read back as written (0x1F, 0x15, 0x0A)
where revision A expects zero; revision A's other runs are unchanged and pass
at k = 0. ``make revb-sim`` builds the bench on the patched RTL, runs the twelve
and also the workload at k = 31, and fails if a workload run with a threshold
takes more matrix-engine cycles than the one without, or more than 10,000
cycles per detection. The rate itself is not compared between k values,
because root selection takes longer the more roots that were reached lie near
the circle, so it moves a few cycles with the data. In the build of run r47
(the root finder with the Newton step) the figures (cycles per detection,
root, engine) were 8,437, 8,508 and 8,542 at k = 0 and k = 31, and 8,441,
8,508 and 8,542 at k = 8. With the rate limit set to 8,440 the check failed
on the k = 8 run, exit 1 (seen on the build of run r39, whose k = 8 run took
8,441 cycles as well).

A copy whose angle unit read k from CTRL for every pivot, instead of the copy
taken with the detection, failed the threshold run at record 1, the detection
in the engine at the first switch. No case file has a pivot at -2^(17-k) for
its k (k = 8 or 31), so the bench does not tell the count of sign bits from a
magnitude test; a case file at k = 17, where pivots of -1 are common, would.

``signoff run signoff/doa_revb.toml --only lock,design,bench,mutants,coverage
-j 4 --out build/signoff/revb-function``, after ``make revb-src``, passed:
lines 99.3% (1,914 of 1,927), branches 98.3% (828 of 842), mutants 29 of 30
over all modules and 16 of 20 in control logic. No mutant fell in revision B's
lines, and none of its lines is uncovered. The survivors are revision A's, 13,
90, 97, 99 and 100, whose proofs and arguments are given above.

Revision B layout checks
~~~~~~~~~~~~~~~~~~~~~~~~

The ECO of revision B (``make revb-eco``) is judged by four checks of the
project's own (``make revb-checks``) besides the sign-off of
``signoff/doa_revb.toml``, whose frozen check compares the layout with revision
A's. Each was made to fail once on a bad input, in the run on run r10's
database (the run record ``revb-eco-r10.rst``).

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - check
     - what it judges
     - seen to fail
   * - ``scripts/eco_layout_checks.py frozen``
     - macros (places and orientations), pins, the power grid's special
       wiring and the clock-tree cells equal in A and B; at most 150 cells
       added and 400 moved
     - A copy of B's DEF with one macro moved by a site and one clock buffer
       resized failed, and so did B's real DEF checked against a limit of 100
       added cells. The macro moved by a site is now planted by the sign-off
       on run r15's DEF (1 fault).
   * - ``scripts/eco_layout_checks.py leaves``
     - every new flop sits on a clock net that already had flops in A, with
       no new tree cell
     - One new flop moved onto a new clock net in a DEF copy failed. Planted
       by the sign-off on run r15's DEF: 1 of 20 new flops off the leaves.
   * - ``make revb-check-scan``
     - the scan shift simulation of ``check-scan`` through every chain of B's
       routed netlist
     - With one new flop's scan input tied to its own output, chain 2 broke
       and 165 flops were outside every chain. Planted by the sign-off on run
       r15's netlist: one new flop's scan enable tied to 0, which the trace
       cannot see, gave wrong bits in chain 2.
   * - ``make revb-check-equiv``
     - the equivalence tool proves B's routed netlist equal to the patched RTL
       (exit 0 only)
     - Run r10's routed netlist against B's RTL ended with no answer (exit 2)
       after 21 minutes, which fails the check, though not with a concrete
       difference. Planted by the sign-off in release runs on run r15's
       netlist: ``res_valid`` inverted at its output buffer was found as a
       difference at that port (exit 1) after about nine minutes.

Which registers the ECO changes is decided from random-pattern signatures, not
a proof; only the reused nets and clock enables are proved before use, and the
equivalence check covers the rest. The ECO stops with an error if a patch
removes a register, since taking a flop out of a scan chain is not handled. Its
scan tracer follows buffers and inverters, the clock-type inverters that timing
repair uses as well (``CKINVDC``), which the first run on run r11's database
met in chain 5 and stopped at.

Planted faults
--------------

The sign-off's faults check shows in every run that the own checks still
fail when they should. Each ``[[fault]]`` entry of ``signoff/doa.toml``
(revision A) and ``signoff/doa_revb.toml`` (revision B) plants one fault in a
copy of the project and its build, with a patch or with a script under
``tests/faults`` that damages one built file. The entry passes when the check
passed on a clean copy and fails on the damaged one with the quoted text.

The build folder is over 3 GB, so the copy holds only the built files over
1 MB that an entry lists under ``needs``, and make would start the layout flow
again to remake the missing databases. The commands therefore name those
databases with ``make -o``, and make reads the listed files where they lie.
``revb-check-scan`` calls make a second time, which would not see ``-o``, so
its entry gives that call itself. The scripts change the build folder of the
tree that they run in, so they must not be run by hand in a working tree.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - check
     - fault
     - message
   * - ``make check-scan``
     - scan enable of ``u_packer.res_last`` tied to 0 in the placed netlist,
       so the flop takes its D input while the chains shift
     - ``scan_chains: FAIL, 1 faults`` (chain 6, 1260 of 2163 bits wrong)
   * - ``make check-reset-rtl``
     - reset of the packer's ``full`` flag removed from the RTL (patch)
     - ``RESET CHECK FAIL`` (2549 unknown samples)
   * - ``make sim-extra`` (both grades)
     - reset of the engine sequencer's ``busy`` level removed from the RTL
       (patch)
     - ``register 008 reads 00000100 after a core reset in the middle of a
       detection``
   * - ``make check-reset-netlist``
     - the same flop in the synthesis netlist fed from its own output, so it
       keeps its unknown start value
     - ``RESET CHECK FAIL`` (``res_valid`` and ``res_last``, 5097 samples)
   * - ``make check-floorplan``
     - ``snap_data[0]`` moved to the east edge of the placed DEF
     - ``snap_data[0] on the east side, not west``
   * - ``scripts/route_checks.py m7``
     - one vertical M7 segment of the final DEF moved into the middle of the
       nearest reserved stripe
     - ``1 inside the reservation``
   * - ``make check-vt``
     - every LVT cell and every RVT buffer and inverter of the placed netlist
       swapped for its SLVT twin
     - ``of cells, over 28%`` (44.6%)
   * - ``make revb-check-frozen``
     - ``u_mat_bank0`` moved one site east in B's DEF
     - ``faults in the frozen parts``
   * - ``make revb-check-leaves``
     - the new flop ``u_reg_file.thresh_q[2]`` moved from its leaf to the net
       in front of the leaf buffer
     - ``new flops off the existing leaves``
   * - ``make revb-check-scan``
     - scan enable of the new flop ``u_reg_file.thresh_q[2]`` tied to 0 in B's
       routed netlist
     - ``scan_chains: FAIL, 1 faults`` (chain 2, 1082 of 2173 bits wrong)
   * - ``make revb-check-equiv``
     - the output buffer of ``res_valid`` in B's routed netlist turned into an
       inverter (release runs only)
     - ``revision B: routed netlist and RTL differ``
   * - ``make port-budgets`` (both grades)
     - every ``cell_rise`` and ``cell_fall`` value of ``res_valid``'s arcs in
       the functional models made 30 ps late
     - ``port_budgets: FAIL`` (hold 28.5 ps more optimistic than the
       sign-off)
   * - ``make check-handoff-sdc`` (revision A, both grades)
     - the ``clk_core`` reference register of ``doa_func_slow.sdc`` replaced
       by another corner's
     - ``check_handoff_sdc: FAIL`` (860 faults in the one SDC, in run r33's faults check)
   * - ``make check-handoff-sdc-revb`` (revision B, both grades)
     - the ``source`` line of the sign-off's SDC procedures restored in
       ``doa_shift_fast.sdc``
     - ``check_handoff_sdc: FAIL``
   * - ``make GRADE=1g revb-check-branch``
     - a scan input of a new flop hung on ``core_reset_port_branch`` in B's
       DEF
     - ``pins of core_reset_port_branch changed by the ECO``

Both configurations ran with ``--only faults -j 4`` on the builds of runs r14
and r15. Revision A's six entries passed in three runs of 87 to 109 s, and
revision B's three quick ones in 46 s. Note that ``--release`` cannot be
combined with ``--only``, so the equivalence entry was run once without its ``release``
flag: it passed with the other three in 597 s, of which the damaged copy took
8 minutes 40 seconds. In the copies the clean checks took from 1 s (reset, on
the RTL) to 40 or 50 s (floorplan), and about 75 s for the equivalence job.

The port-budget comparison (``make port-budgets``) was not planted up to
release 1.1. It read a whole sign-off run's folder under ``build/signoff``, and
an entry tried on run r14's build stopped on the clean copy with ``no sign-off
timing table build/signoff/doa/timing/func/SS/sta.tsv`` although the entry
listed that file under ``needs``. The same happened in the first whole run of
``doa_1g`` (run r24), where the comparison read a slack-only run under
``build/1g/signoff``: the faults check leaves the sign-off's own run folders
(those that hold its ``.signoff`` marker) out of the project copy. Since
commit 7d1ac63 the build keeps a hard-linked copy of the slack-only run as
plain files (``build/ports/LEVEL``, ``build/1g/ports/LEVEL``), the comparison
reads that, and the entry ``model_output_late`` of ``signoff/doa.toml`` and
``signoff/doa_1g.toml`` makes every ``cell_rise`` and ``cell_fall`` value of
``res_valid``'s arcs 30 ps late in the functional models
(``tests/faults/model_arc_late.py``). In a faults-only run of ``doa_1g`` on
run r24 it passed with the other six entries (7 of 7, 636 s with four jobs),
and so it did in the whole runs of ``doa_1g`` on r24 and of ``doa`` in
``make signoff`` from an empty build folder (run r26, 7 of 7 in 559 s);
by hand on run r22's models the comparison said the model's ``res_valid``
hold was 28.5 ps (slow) and 28.4 ps (fast) more optimistic than the
sign-off. The same run caught the pin fault only after
``tests/faults/pin_off_side.py`` also read fixed pins: the 1 GHz grade places
its pins from the released abstract as fixed. ``signoff/doa_1g_revb.toml``
adds ``cell_on_reset_branch``, one more input pin on the reset branch to the
port gates, which ``make GRADE=1g revb-check-branch`` must refuse. Revision A's
equivalence of the placed netlist (``make equivalence``) runs the same job file
as revision B's and is not planted again, and neither are revision B's SLVT
share and M7 reservation, which use the scripts whose faults revision A plants.
