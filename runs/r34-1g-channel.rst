r34: first 1 GHz layout of the mended root finder, lane channel over at global route
=====================================================================================

``make GRADE=1g finish`` at commit 004ba73 (uneven starting estimates and
settled roots), four layout threads, beside run r33. Synthesis gave 82,357
cells at 1.0 ns (82,146 before the mend). The run stopped at global route,
where the flow's channel check failed::

   u_mat_bank0.u_macro | u_mat_bank2.u_macro               89.1    32.4   149.1    79.2       8         8
   8 congested gcells in the report, 1 of 9 macro channels overflow

All eight gcells lay in the lane channel at x 126 to 133 um and y 73 to
78 um, just under the seam where the two banks of each column meet, each one
vertical track over (capacity 25 to 32, usage one more), at the flow's layer
adjustment of 0.10. Their nets include several clock-gate roots of the lanes
(``clknet_0_*``). The lane channel is capped at 64% for global placement in
both grades, and the 1 GHz grade already extends the cap 14 um past the
column ends (runs r22 and r23). The few hundred cells that the mend added sit
in the root finder at the east edge, so the change in the channel is the
placer's response to a slightly different netlist rather than new logic
there.

Fix: the 1 GHz grade caps the lane channel at 60% (``flow/grade_1g.mk``,
commit 75cd69d), which spreads the channel's cells further. Run r35 is the
same netlist with that cap.

Nothing after global route was run on this attempt, and it was not signed
off.
