r39: revision B's ECO on run r38
================================

``make revb-checks views-revb handoff-b port-budgets-revb
check-handoff-sdc-revb`` on run r38's routed database, commit 880f643. The
patched RTL's bench passed its twelve runs and the k = 31 workload (8,437
cycles a detection at k = 0 and 31, 8,441 at k = 8, 8,542 matrix-engine
cycles in each). The ECO and its layout checks::

   10 macros compared
   236 PINS statements compared, 0 differ
   3258 clock tree cells compared
   cells added 129, removed 17, moved 1, resized 0; nets routed again 435
   eco_layout_checks: pass, macros, pins, power grid and clock tree as before, disturbance within limits
   eco_layout_checks: pass, 20 new flops, each on an existing clock leaf net

The routed netlist was proved equal to the patched RTL, scan shift passed
through all eight chains, and SLVT stayed at 0.0% of the cells. The
slack-only run passed 36 of 36 slack items, and the port budgets::

   func slow: most optimistic +1.6 ps (reg_wdata[11] hold), most pessimistic -11.6 ps (snap_valid hold)
   func fast: most optimistic +1.0 ps (reg_ack hold), most pessimistic -3.9 ps (snap_valid hold)
   shift slow: most optimistic +1.3 ps (scan_in[7] setup), most pessimistic -0.8 ps (scan_out[3] setup)
   shift fast: most optimistic +0.9 ps (scan_out[7] hold), most pessimistic -0.4 ps (scan_out[5] setup)

.. image:: r39-revb-layout.png

Sign-off
--------

The whole sign-off ``signoff run signoff/doa_revb.toml -j 12 --record`` has not
ended; revision B of the mended root finder is not signed off.
