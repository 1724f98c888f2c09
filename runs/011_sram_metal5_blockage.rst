.. ===========================================================================
.. 011_sram_metal5_blockage.rst
.. The routing hot spot of run 009 against a Metal5 blockage over the weight SRAM
.. ===========================================================================

===============================================================================
Run 011: Metal5 signal blockage over the weight SRAM, global and detailed route
===============================================================================

The repaired database of run 009 (``4_3_repair.odb``) got a Metal5
obstruction over the body of the weight SRAM (``u_adapt_engine.u_weight_ram``,
972.0, 321.3 to 1756.48, 385.66 um) and was routed globally and in detail by
the scripts of commit b1041fb with the ECO round off and 10 threads
(``build/flow_e2``). The flow itself is unchanged: the obstruction was added
by a scratch script after the repair stage.

Report lines
============

Global route (1,290 s), after the antennas and the repair::

   [INFO GRT-0015] Inserted 276 diodes.
   [INFO GRT-0015] Inserted 11 diodes.
   [INFO GRT-0015] Inserted 30 diodes.
   slack slow   setup       0.002      0.000          0
   slack slow   hold        0.152      0.000          0
   slack fast   hold       -0.008     -0.008          1
   Metal5 16.47%, TopMetal1 6.99%, overflow 0
   Design area 2579572 um^2 53% utilization.

Detailed route, markers after each iteration::

   21008 7477 6915 929 434 346 306 277 257 249 65          (iterations 0 to 10)

Markers of the 10th iteration (``reports/5_2_route_drc.rpt-10.rpt``), by
50 um square and layer::

   65 in all, 36 over the weight SRAM
   10  x 1050-1100, y 350-400  TopMetal1
    8  x 1050-1100, y 300-350  TopMetal1
    5  x 1000-1050, y 300-350  TopMetal1
    4  x 1350-1400, y 350-400  TopMetal1
    2  x 1150-1200, y 300-350  Metal4

Diagnosis
=========

Global route is as good as in run 009, and the first iterations fall a
little faster (65 markers at the 10th iteration against 79). The hot spot
stays: at the 5th iteration 36 of 346 markers and at the 10th 22 of 65 lie in
the same window over the weight SRAM (x = 1,040 to 1,110 um), now as spacing
and shorts between TopMetal1 wires and a Metal4 wire inside the macro's
outline, where the macro leaves Metal4 free. Keeping signals off Metal5 over
the macro therefore does not remove the cause: the crossings themselves are
too many for the TopMetal1 tracks left between the core grid's 12 um
straps at x = 1,066.5 and 1,121.5 um and the via stacks down to the SRAM's
supply pins. The blockage was not taken into the flow.

The window lies where the read-data nets of the SRAM's south-edge pins and
other nets of the adaptation engine cross the 784 um long macro to registers
placed north of it. The next pass changes the floorplan or the placement
there instead: the weight SRAM turned (MX) so that its pins face the
registers it feeds, or the cells of the adaptation engine kept to one side
of it. The route was stopped after its 10th iteration.
