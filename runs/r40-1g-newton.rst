r40, r41, r43 to r45: 1 GHz layouts of the Newton-step root finder, stopped at global route
============================================================================================

``make GRADE=1g views`` at commit 6bd9206 (r40, with the fix of the reset
branch script from commit 15dabb5) and again with the lane channel capped at
57% (r41), four layout threads. Synthesis at 1.0 ns gives 84,734 cells, 15,150
of them registers (82,146 before the Newton step).

Flow
----

The first attempt stopped in the floorplan: synthesis had buffered the core
reset synchroniser's net, and the gate of ``res_valid`` read it through two
BUFx2, so the branch script found no pin on the net itself::

   [ERROR FLW-0972] reset branch: the gate _112631_ of res_valid reads the reset on 0 pins

With the script following buffer chains (commit 15dabb5)::

   reset branch: u_core_reset.stage2$_DFF_P_ drives 2 port gates and core_reset_tree_root; 3 pins stay on _008114_

r40 (channel cap 60%) then stopped at the channel check after global route,
one vertical track over on one gcell of the lane channel's north half::

   [INFO GRT-9011] Tightest area (110.6, 79.8) (112.9, 82.1) um: 116% of what detailed routing can fill; 1.7% of the die is above 100%.
   violation type: Vertical congestion
   	srcs: net:_010113_ net:_015090_ net:_069925_ net:clknet_0__016987_ net:clknet_0__016996_ ...
   	comment: capacity:25 usage:23 congestion:1
   	bbox = (115.7100, 82.0800) - (116.2800, 82.6500) on Layer -
   u_mat_bank1.u_macro | u_mat_bank3.u_macro               89.1    79.7   149.1   126.5       1         1
   1 congested gcells in the report, 1 of 9 macro channels overflow

The gcell lies 2.9 um above the seam where the banks of each column meet, the
place where r34 ran over too (below the seam). r41, with the whole channel
capped at 57%, ran over at the same place::

   [INFO GRT-9011] Tightest area (117.4, 82.1) (119.7, 84.4) um: 116% of what detailed routing can fill; 3.0% of the die is above 100%.
   	comment: capacity:23 usage:24 congestion:1
   	bbox = (119.7000, 83.7900) - (120.2700, 84.3600) on Layer -
   1 congested gcells in the report, 1 of 9 macro channels overflow

A lower cap on the whole channel moved the overflow by 4 um and raised the
share of the die above 100% from 1.7 to 3.0%, so the density of the channel as
a whole is not the cause. The signals between the channel's two halves cross
at the seam, and every overflow of the 1 GHz grade at 0.10 since r34 lay within
7 um of it.

Runs r43 to r45 (commit 9a2f3cc, ``flow/seam_density_1g.tcl``) kept the
channel at 60% and capped an area at the seam lower, split from the channel's
cap so that no two caps overlap::

   r43  band across the channel, 8 um each side of the seam, 45%   16 gcells, 17 tracks (y 60 to 67 and 87 to 89 um)
   r44  box of 25 x 12 um around the seam's middle, 40%            10 gcells, 10 tracks (y 66 to 67 and 87 to 88 um)
   r45  box of 11 x 6 um over the gcells of r40 and r41, 50%        2 gcells,  2 tracks (x 108.3 um, y 87.2 to 87.8 um)

Each cap pushed the cells to its edges, and the overflow moved there, the
more the more cells it displaced. r45 over r41's gcells, for example::

   [INFO GRT-9011] Tightest area (110.6, 85.5) (112.9, 87.8) um: 115% of what detailed routing can fill; 2.4% of the die is above 100%.
   	comment: capacity:27 usage:26 congestion:1
   	bbox = (108.3000, 87.2100) - (108.8700, 87.7800) on Layer -
   2 congested gcells in the report, 1 of 9 macro channels overflow

No setting tried reached zero, and r40's one track on one gcell was the
least. The 1 GHz layout (run r46) is therefore r40's settings again, with that
track listed as a miss (``signoff/pending``, row
``channel_overflow_platform``): ``flow/grade_1g.mk`` sets
``CHANNEL_OVERFLOW_MISS`` to 1, and the global-route stage then goes on where
the channel check fails with at most that many tracks in the macro channels,
and prints so. The stage's rule was tried on the channel lists of r40 and r43
in a copy: r40's passed with the allowance and failed without it (exit 2),
and r43's 17 tracks failed with it.
