r35: 1 GHz layout of the mended root finder, lane channel at 60%
================================================================

``make GRADE=1g finish`` at commit 75cd69d (run r34's netlist, lane channel
capped at 60% for global placement), four layout threads. Excerpts of the
flow's reports::

   2 congested gcells in the report, 0 of 9 macro channels overflow
   eco round 4: setup WNS 60.1 ps, 0 ends under 10 ps of hold slack, 0 inputs without a buffer
   132 M7 blockages, 8486 M7 wire segments, 0 inside the reservation

``make GRADE=1g grt-platform`` on the same tree database::

   adjustment full route    M2    M3    M4    M5    M6    M7  after repairs  gcells  channels  in channels
         0.10          2     1     0     0     0     1     0              2       2    0 of 9             0
         0.25        236    27    20   113     7    48    21            225     199    2 of 9            82

So at the flow's 0.10 the nine macro channels are clear, and at the
platform's 0.25 the lane channel's two halves overflow by 53 and 29 tracks
after repairs (run r36 gives the cause and what zero would take).
``make GRADE=1g check-floorplan check-vt check-vt-final check-reset
check-scan revb-sim revb-checks`` passed on this build, with revision B's
ECO on this layout.

Not done in this session: the views, the port budgets and the whole
sign-off of ``doa_1g`` and ``doa_1g_revb``. The layout has the released
pins, read from ``handoff/a/doa.lef`` before run r33 rewrote that file. The
1 GHz flow now reads them from ``flow/released_pins.lef`` in the floorplan
script that both grades share, so ``make GRADE=1g`` lays the grade out again
from the floorplan. The committed 1 GHz hand-off views are still release
1.2's.
