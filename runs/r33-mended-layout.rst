r33: first 850 MHz layout of the mended root finder
===================================================

``make finish`` and then the steps of ``make signoff-a`` at commit 004ba73
(uneven starting estimates, angles only from settled roots), four layout
threads. Synthesis gave 80,557 cells (80,134 before the mend). Excerpts of
the flow's reports::

   Note: [FLOW-040] 80557 cells, 15081 of them registers, area 20108.3; the clock of 1176 ps is met with 1 ps to spare, ...
   4 congested gcells in the report, 0 of 9 macro channels overflow
   eco round 4: setup WNS 69.8 ps, 0 ends under 10 ps of hold slack, 0 inputs without a buffer
   132 M7 blockages, 10141 M7 wire segments, 0 inside the reservation

.. image:: r33-layout.png

At the platform's layer adjustment (``make grt-platform``, run r36 for the
method) the same tree database overflowed by 274 tracks in the full route
and 273 after repairs, 106 of them in the two lane-channel halves (89 south,
17 north), against none in the channels at the flow's 0.10.

Sign-off
--------

After the views (``make views handoff-a``, committed at 20473f3), the
port-budget comparison and the hand-off SDC check (both pass), the whole
sign-off ``signoff run signoff/doa.toml -j 12 --record`` ran for 46 min 45 s
and ended::

   PASS  rebuilt      13 of 13 items passed, 1 s
   PASS  mutants      2 of 2 items passed, 1677 s
   PASS  gatesim      20 of 20 items passed, 1790 s
   FAIL  faults       7 of 8 items passed, 404 s
           fail handoff_sdc_other_corners_register: the command exited with 2 and did not print "whose budgets differ from the sign-off's way"
   SIGNOFF FAIL doa (not signed off): 29 passed; failed: faults; not applicable: frozen, antenna, levels, record

The hand-off SDC check did fail on the damaged copy (``check_handoff_sdc:
FAIL, 860 faults in 1 modes and corners``), but the entry quoted a message
of a later version of the script. The four entries now quote the line that
the script prints (commit 2d7d348).

Two faults of the layout itself decided against this run. The pin placer
follows the netlist, and it put 159 of the 234 signal pins at other places
along their edges than the released abstract has them, up to 23.9 um (every
``res_*`` pin among them). Both grades now place every pin as released (run
r38). Revision B's ECO on this layout (run r37) was built and its slack-only
run passed, and its whole sign-off was stopped a few minutes in when the pin
fault was found.
