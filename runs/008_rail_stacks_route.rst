.. ===========================================================================
.. 008_rail_stacks_route.rst
.. The flow from the grid stage with every rail's via stacks
.. ===========================================================================

=====================================================================
Run 008: flow from the grid stage with the via stacks of every rail
=====================================================================

``make -f flow/flow.mk FLOW_BUILD=build/flow_b route`` ran from the
synthesised netlist of the earlier runs (stamps unchanged) with the grid of
commit 3be6fb5, the antenna margin of 30% and one repair iteration a round on
detailed routes (commit 001a04a), at 4 threads up to the tree stages and 8
threads for routing.

Report lines
============

Grid stage::

   PDN: VDD has 546 Metal1 rails, 0 with a gap over 150 um
   PDN: VSS has 548 Metal1 rails, 0 with a gap over 150 um

Global route (1,246 s), before and after antennas and repair::

   slow   setup      -3.375    -46.537        125
   fast   hold       -0.268    -30.152        278
   [INFO GRT-0015] Inserted 348 diodes.
   [INFO GRT-0015] Inserted 18 diodes.
   [INFO GRT-0015] Inserted 38 diodes.
   [INFO GRT-0015] Inserted 1 diodes.
   [INFO ANT-0002] Found 0 net violations.
   slow   setup      -0.007     -0.007          1
   slow   hold        0.177      0.000          0
   fast   hold        0.050      0.000          0

Detailed route, markers after each iteration::

   20656 7368 6848 847 435 351 323 286 271 247 75 67 67 53 53 47 46 89 47 45
   44 44 21 21 21 36 ... 15 15 9 25 ... 8 8 32 ... 6 6 19 ... 18
   Viol/Layer      Metal5 To..a1 To..l1
   Metal Spacing        1      0      7
   Short               12      2      3

Diagnosis
=========

Global route ends as in run 006: no overflow, setup -0.007 ns on one
endpoint, hold met at both corners, 405 diodes, 53.07% utilization. The
detailed router, which cleared run 006 to no marker by its 18th iteration,
here stays between 6 and 36 markers from the 20th iteration on, all of them
shorts and spacing on Metal4, Metal5 and TopMetal1, the layers that cross the
SRAM field. Its 58th iteration ran one worker alone for about 30 minutes.
Two changes reach those layers: the antenna margin of 30% moves more wire
segments up by jumpers, and the new via stacks on the two rails beside the
SRAM halos cross Metal2 to Metal5. Which of the two holds the markers is not
yet known: the router writes its marker report only at the end.

State at the end of the session
===============================

The detailed route was stopped in its 61st iteration, about three and a half
hours after it began, since it had not converged for 40 iterations. Run 008
therefore has no routed database, no sign-off run and no figures beyond
global route. The next pass judges the antenna margin against the markers:
it routes once at the margin of 10% with the new grid, which separates the
two changes, and keeps the router's marker report of an iteration limit
short enough to read.
