r21: 1 GHz grade with the reset branch and SRAM clock buffers at their taps, to detailed routing
===============================================================================================

The first run of the 1 GHz grade to detailed routing (``make GRADE=1g gds``,
commits 33583da to 951e3cc), with the two changes that run r20 asked for:

- the core reset's port gates on a branch of their own, built after the
  floorplan (``flow/reset_branch.tcl``) and made dont_touch after scan
  stitching;
- the SRAM clock buffers beside the tree nets that they tap, where the lead
  allows it (``flow/sram_clock.tcl`` with ``DOA_SRAM_BUFFER_AT_TAP``).

A first build of the same settings with the buffers beside the SRAMs, as in
the 850 MHz grade, hung three SRAMs on level-3 and level-4 tree nets and put
the ``clk_core`` flops 57.0 ps apart at the slow corner, over the grade's limit
of 50 ps: 314 flops behind the top-level clock gates at the east edge and two
leaves there arrived at 365 to 386 ps against 330 to 350 for the bulk. The
wire from each tap to a buffer beside its SRAM, up to 80 um on a tree net high
up, slowed the whole subtree below it. A run of the tree with ``-max_skew`` 15
and 20 gave the same tree and the same 57.0 ps, since the builder already
judged its own skew at 22.6 ps. With the buffers at the taps, nine of ten SRAMs
took that place (``u_snapq1`` kept its buffer beside the SRAM, where no tap
kept the lead of 50 ps), and the clock report read:

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk_core`` insertion (ps)
     - skew (ps), limit 50
     - least SRAM lead (ps)
   * - slow
     - 330.5 to 361.0
     - 30.5
     - (judged at fast)
   * - fast
     - 186.3 to 210.6
     - 24.2
     - 50.4 (``u_coef0``), goal 40

Global route: no overflow in any macro channel, tightest area 113% at
(132.2, 77.5) um in the lane channel; before repair one endpoint missed by
14.1 ps, after it setup WNS +11.9 ps and hold +24.2 ps on the global routes
(``make paths``). The port paths::

   port 30.8 res_ready from res_ready to clockgate$_310/ENA
   port 114.1 res_valid from u_packer.full$_DFFE_PP_/QN to res_valid
   port 128.8 snap_valid from snap_valid to u_ingress.held[8]$_DFF_P_/D

and the zero flags of the angle unit at +77.8 ps.

Detailed routing took 31 seconds and ended with no violation. The timing ECO
on the routed database began at setup WNS +56.5 ps on extracted wires, with
307 endpoints under the hold margin of 10 ps, and stopped in its first round:
a hold buffer was due on ``u_reg_file.engine_time[1]/SI``, whose net was the
reset branch under dont_touch (RSZ-3017). The routed branch showed a second
fault: it held the synchroniser's output, a repair buffer ``rebuffer4310`` and
that scan input, with the port gates behind the repair buffer. Global
placement had removed the tree root buffer (``remove_buffers`` before
timing-driven placement) and buffered the merged net again before the branch
became dont_touch.

Fixes for the next run: the branch and its tree root buffer are dont_touch
from the floorplan on; the scan stitcher's connection to the branch is moved
to the tree net behind the root buffer, which carries the same value, so that
the branch keeps exactly the synchroniser, the two port gates and the root
buffer.

No GDS and no sign-off check on this run; no picture.
