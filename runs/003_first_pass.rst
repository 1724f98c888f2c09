.. ===========================================================================
.. 003_first_pass.rst
.. First pass on the resized outline, stopped at global route
.. ===========================================================================

===============================================================
Run 003: first pass on the new outline, stopped at global route
===============================================================

The flow ran from synthesis to global route on the outline of 2,750 x
1,838 um, with tie cells shared after placement and the clock stages of run
002. Global route was judged before any detailed routing, and the run was
stopped there.

Report lines
============

::

   Shared 7414 sg13g2_tiehi loads on 1283 tie cells
   core_clk      0.401      0.000     15519                    (placed, ideal clocks)
   slack slow   setup       0.273      0.000          0        (after the tree and repair)
   Total          2699103        609253           22.57%             0 /  0 /  0
   slack slow   setup      -2.038    -59.618        181        (global route, before repair)
   [WARNING RSZ-0062] Unable to repair all setup violations.   (u_core_reset_sync.stage1$_DFF_P_/D)
   slack slow   setup      -0.658    -11.224         58        (after antenna repair)
   slack fast   hold       -0.551    -47.769        183
        1    0.303    0.966    0.728    0.728 ^ core_clk (in)
        5    0.520    0.101    0.178    2.570 ^ clkbuf_1_0_2_sram_clock_north/X (sg13g2_buf_16)
        1    0.010    0.080    1.035    3.605 ^ sram_clock_11_trim_0/X (sg13g2_buf_8)
   core_clk mean 3.5506   reg_clk mean 2.9710                  (slow, global route)

Diagnosis
=========

Global route left no overflow, and the design area read 53% of the core. The
timing did not hold from placement to global route, for three reasons.

The clock nets were estimated at placement with the platform's average
clock wire and routed on whatever layers the router chose. On global route
parasitics the mean register arrival of core_clk rose from 2.8 to 3.55 ns,
while the short reg_clk tree barely moved, so the two clocks drifted 0.58 ns
apart and the crossings missed hold again. The clock pins' drivers carried
trunks of 0.30 pF, because the tree builder had left the first buffer of
each tree far inside the core. The north SRAM subtree ends in nets of five
SRAMs each, since the tree builder stops dividing at eight sinks, and the
far end of such a net took 1.04 ns on thin metal. Two SRAMs of row C then
arrived after their registers (leads of +0.009 and -0.214 ns).

The remaining setup miss was the bound on core_rst_n to the first
synchronizer stage. Its input delay had a reference pin, so the bound of
4.2 ns, which ignores clock latency at the synchronizer, had the tree's
insertion delay of 2.9 ns taken out of it.

Fix
===

- Clock nets are routed on Metal4 to TopMetal1 and estimated at placement
  with the average of Metal4 and Metal5.
- The first buffer of each tree, and the reg_clk delay chain, stand at the
  clock pin.
- Global route sets the reg_clk chain, the SRAM subtree chains and the SRAM
  trims again on its own parasitics before it repairs timing.
- The reset inputs of the functional SDC take their clock without a
  reference pin.

Figures
=======

Table 1 gives the figures of the run by stage.

.. table:: 1 Figures by stage, slow corner unless marked

   ==========================  =========  ===========  ============
   Figure                      Placed     Tree repair  Global route
   ==========================  =========  ===========  ============
   Instances                   57,411                  61,119
   Tie cells                   1,495
   Cell area (um²)             902,294
   Utilization                 51.76%                  53%
   Setup WNS (ns)              +0.401     +0.273       -0.658
   Hold WNS (ns)                          +0.042       -0.468
   Hold WNS, fast (ns)                    +0.037       -0.551
   Overflow                                            0
   ==========================  =========  ===========  ============

Detailed routing was not started.
