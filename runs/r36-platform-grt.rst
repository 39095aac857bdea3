r36: global route at the platform's layer adjustment
====================================================

The flow globally routes with a layer adjustment of 0.10 on M2 to M7
(``flow/route_pre.tcl``), where the platform keeps 0.25, so the router takes
90% of each layer as routable instead of 75%. Run r03 set 0.10 on the
uncapped placement of r02, and every later run was routed at 0.10 only. The
target of zero overflow in the macro channels has so far been met at 0.10.

``make grt-platform`` now routes the database that the flow's global route
starts from (``4_cts.odb``) again at 0.25, in ``build/grt_platform`` (with
``GRADE=1g``, ``build/1g/grt_platform``). Every other setting is the flow's,
repairs included. It runs the channel check on the stage's newest congestion
report, as the flow's own stage does, and writes ``overflow.txt`` with both
adjustments side by side. It fails only where the router's table or the
channel check can't be read, and ``make signoff`` runs it before each
revision A sign-off. The summary script exits 1 on a truncated router log,
on an empty channel-check output, on a check that read no report of a route
that overflowed, and on a missing file.

Both grades were built at commit 9494f3e, whose layout settings are release
1.2's, with ``make grt`` (4 min 6 s for the 850 MHz grade and 5 min 35 s for
the 1 GHz grade from an empty build folder, four layout threads) and then
``make grt-platform`` (31 s and 27 s). They were not taken to GDS, so the
layouts were not compared with r29's and r31's byte for byte. Their figures
at 0.10 are those of r29 and r31.

Results
-------

Tracks over capacity. "Full route" is the router's own total, "after repairs"
is the stage's newest congestion report, and "channels" sums the two lane
channel halves (south: ``u_mat_bank0 | u_mat_bank2``, north: ``u_mat_bank1 |
u_mat_bank3``). The other seven channels are clear in every row.

.. list-table::
   :header-rows: 1

   * - layout
     - adjustment
     - full route
     - after repairs
     - channels after repairs
   * - 850 MHz
     - 0.10 (flow)
     - 0
     - 1 gcell, outside the channels
     - 0 of 9
   * - 850 MHz
     - 0.25
     - 290 (M4 182, M2 47, M6 40, M7 14, M3 5, M5 2)
     - 222 on 188 gcells
     - 2 of 9: 29 south, 8 north
   * - 1 GHz
     - 0.10 (flow)
     - 0
     - 0
     - 0 of 9
   * - 1 GHz
     - 0.25
     - 129 (M4 65, M7 17, M6 15, M2 13, M5 10, M3 9)
     - 109 on 98 gcells
     - 2 of 9: 17 south, 27 north
   * - 850 MHz trial, cap over the mouths
     - 0.10 (flow)
     - 0
     - 0
     - 0 of 9
   * - 850 MHz trial, cap over the mouths
     - 0.25
     - 95 (M3 36, M7 32, M5 18, M4 6, M6 2, M2 1)
     - 70 on 67 gcells
     - 2 of 9: 53 south, 14 north

The router's table of the 850 MHz full route at 0.25::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M2              720242        166802           23.16%             1 /  0 / 47
   M4              819829        263027           32.08%             2 /  0 / 182
   M6              612759        156301           25.51%             1 /  0 / 40
   Total          4624481       1292413           27.95%             4 /  3 / 290

Where the overflow is
---------------------

.. image:: r36-platform-grt.png

Congested gcells of the full route at 0.25 (orange one track, red two, dark
red three or more) over the macros (grey) and the macro channels (blue), for
the 850 MHz layout (upper panel) and the trial below (lower panel). The map
is drawn from the DEF and the congestion reports by
``scripts/congestion_map.py``.

At 850 MHz almost all of it lies below the lane channel, in the rows between
the south ends of the two bank columns (x 97 to 145 um, y 3 to 32 um): 257 of
the 290 tracks, 237 of them on horizontal edges, with the tightest gcells at
y 15 to 25 um (upper panel of ``r36-platform-grt.png``). The channel's
density cap ends at the ends of the columns at this grade, and the lane cells
that it holds back gather there. That strip holds 58% cell area, against 34%
and 35% in the two capped halves of the channel. It is the place where the
1 GHz grade overflowed at 0.10 in r23. Inside the channel 33 tracks remain,
mostly single tracks just north of the columns' south ends and around y 80
um, where the two banks of each column meet.

The 1 GHz grade has the cap over 14 um of each mouth. It has 64 tracks in the
south mouth at y 5 to 25 um, under the cap's lower part and below it, 54 in
the channel (36 on vertical edges, 30 of them around y 80 um) and 11 west of
it.

Trial
-----

We tried one change on the 850 MHz grade, in a build folder of its own: the
1 GHz grade's cap over the mouths (``make BUILD=build/mouth
DOA_CHANNEL_MOUTH=14 grt-platform``). It is not committed. The mouth is then
clear, and all 95 tracks of the full route lie inside the channel, 86 of them
on the vertical layers (M3, M5 and M7), one track short on most gcells at
y 55 to 75 um and around y 80 um (lower panel). At 0.10 the trial routed without
overflow anywhere, where the flow's layout keeps one gcell outside the
channels. Placement timing moved from setup WNS +38.0 ps to +35.3 ps (TNS 0
in both, ``3_6_timing.txt``). After the global route's repairs the setup WNS
was +23.8 ps against +15.0 ps and the hold WNS +10.9 ps against +10.1 ps, on
the router's estimate. The trial was not routed in detail or signed off.

What zero at 0.25 would take
----------------------------

The cap over the mouths removes the mouth's overflow but raises the
channel's from 37 to 67 tracks after repairs. The channel then lacks about one vertical track on some 80 gcells,
and on M7 a third of the tracks is already reserved for the top. Closing that
at 0.25 takes more room in the channel, either a wider channel, which moves
the bank columns of a released floorplan, or fewer cells in it, which r03
found to push the lanes away from their banks at a cap of 45%. Neither was
tried. The detailed router has completed every layout since r05 with no
violation at 0.10, so the pin-access risk of the requirement has been
checked by detailed routing rather than by this margin.

Not checked: the trial's detailed route and sign-off, and the channel figures
at 0.25 of revision B, whose ECO is routed incrementally at 0.10.
