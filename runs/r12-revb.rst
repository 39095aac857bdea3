r12: revision B as an ECO on run r11's routed database, whole sign-off
======================================================================

``make revb-eco`` turned run r11's final database into revision B: the
threshold field k in CTRL bits 12:8, its copies in the register port and the
angle unit, and the small-pivot test that sets the angle unit's identity flag
(``eco/revb.patch``). The same script had first run on run r10's database
(``revb-eco-r10.rst``); it ran here unchanged except for the fixes below.

.. image:: r12-revb-layout.png

The picture is ``make revb-picture``: revision A on the left, B on the right.
At this scale the ECO does not show.

First attempts
--------------

The first run stopped in the scan stitching, ``revb: chain 5 breaks after 469
flops``: timing repair had put a clock-type inverter (``CKINVDCx16``) on the
scan path of chain 5 in r11, which the ECO's chain tracer did not follow. The
tracer, and the scan check's, now take ``CKINV`` cells as inverters.

The second run completed, added 135 cells and passed the project's four layout
checks, but its whole sign-off (r12a) failed two checks and was stopped::

   FAIL  electrical   11 of 13 items passed, 624 s
           fail slew/func/SS: 3 pins over; worst scan_port_buffer_scan_out7/A 0.4598 ns (at most 0.32), eco_revb_cell_182/A 0.4383 ns (at most 0.32)
   FAIL  clocks       14 of 16 items passed, 1632 s
           fail slew/func/TT: 66.944 ps (at most 60), u_matrix_engine.u_angle_unit.thresh[0]$_DFFE_PP_/CLK; 5 of 15075 pins over

The angle unit's five ``thresh`` flops had been placed near their data, in the
lane channel, while the only leaf with their enable (proved equal to the
detection start) is the sequencer's gated leaf about 100 um away, driven by a
BUFx4. The ECO now starts each new register at the sinks of the leaf that will
clock it, and its first repair round runs ``repair_design`` for the data slew.

The ECO
-------

Against r11's database the cone search found six endpoints whose function
changes (``u_matrix_engine.u_angle_unit.zero[0]`` and
``u_reg_file.core_rdata[12:8]``) and 20 new flops, copied 93 cells, reused 50
inner nets after a proof, and removed 20 dead cells. The 20 flops hang on five
existing leaves: the angle unit's ``thresh`` and the register file's
``thresh_q`` five each on a gated ``clk_core`` leaf, ``ctrl_thresh`` on an
ungated ``clk_core`` leaf, and the register port's ``held_thresh`` three and
two on two gated ``clk_reg`` leaves. Each joined the chain of its clock and
column.

.. list-table::
   :header-rows: 1

   * - ECO's own timing, func mode (ps)
     - r11 (A)
     - netlist changed
     - after repair (B)
   * - slow corner, setup / hold
     - +44.6 / +28.2
     - -21.4 / -5.4
     - +35.3 / +28.2
   * - fast corner, setup / hold
     - +317.4 / +10.5
     - +302.1 / -5.4
     - +302.1 / +10.3

::

   revb func mode: 125 cells added, 20 removed, 0 moved, 1 resized, 224 nets routed again
   revb shift mode: 0 cells added, 0 removed, 0 moved, 0 resized, 0 nets routed again
   cells added 125, removed 20, moved 0, resized 1; nets routed again 270
   eco_layout_checks: pass, macros, pins, power grid and clock tree as before, disturbance within limits
   eco_layout_checks: pass, 20 new flops, each on an existing clock leaf net
   scan_chains: pass, 8 chains shift 4316 cycles
   [eqcheck] Verdict: EQUIVALENT (exit 0)

The own layout checks count 125 cells added against the limit of 150, and none
moved against 400. The equivalence tool proves B's routed netlist equal to the
patched RTL.

Sign-off
--------

``signoff run signoff/doa_revb.toml -j 10 --record``, the command of
``make signoff-b``, ran after ``make revb-sim``, ``make revb-checks`` and
``make views-revb`` on the ECO's outputs of commit 5fea625, in both modes at
the slow, typical and fast corners. It took 56 minutes. Its last lines::

   PASS  frozen       6 of 6 items passed, 585 s
           note: clock_tree: frozen.except allows 20 changes
   PASS  gatesim      24 of 24 items passed, 3087 s
   PASS  rtl          7 of 7 items passed, 3328 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS doa_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - r11 (A)
     - r12 (B)
   * - setup WNS, func, SS (ps)
     - +46.4
     - +45.5
   * - hold WNS, FF (ps)
     - +10.1
     - +9.5
   * - IR drop VDD / VSS at the bump sites
     - 2.26% / 1.98%
     - 2.26% / 1.98%
   * - power (mW)
     - 69.9
     - 69.9
   * - cells added / removed / moved / resized (frozen check)
     -
     - 125 / 20 / 0 / 1
   * - nets rerouted (frozen check)
     -
     - 290
   * - coverage, lines / branches
     - 99.3% / 98.3%
     - 99.3% / 98.3%
   * - mutants, all / control
     - 29 of 30 / 16 of 20
     - 29 of 30 / 16 of 20
   * - gate-level runs
     - 20 of 20
     - 24 of 24
   * - DRC stock markers (84 of 416 windows)
     - 63,837
     - 63,871
   * - M7 wire segments, in the reservation
     - 8,580, 0
     - 8,731, 0

The goals of the revision B configuration hold: 125 cells added against 150,
none moved against 400, the die area and the cycle counts as for A. The
mutant survivors are revision A's 13, 90, 97, 99 and 100, and no mutant fell
in revision B's lines. Not checked here: the DRC deck on the other 332 windows,
and a release run (``--release``) of either configuration.
