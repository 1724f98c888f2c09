.. ===========================================================================
.. 006_global_route_antennas.rst
.. Global route with the clock balance, antennas before repair
.. ===========================================================================

====================================================================
Run 006: global route with the clock balance, antennas before repair
====================================================================

Global route ran twice on the database of run 005, with the design routed
again in full after the clock chains were balanced. In the first run the
antenna repair came after the timing repair, in the second before it.

Report lines
============

::

   slack slow   setup      -1.778    -31.737        127          (first global route)
   reg_clk_delay: 15 buffers,  0.486 ns to add
   reg_clk_delay: 18 buffers, -0.001 ns to add
   final |  0 |  88 |  62 |  0 |  23 |  +0.0% |  0.003 | ...        (repair, first run)
   [INFO GRT-0015] Inserted 351 diodes.
   slack slow   setup      -0.834     -2.643         13          (after antennas, first run)
        4    0.240    2.243    1.894    8.391 v _67442_/Y (sg13g2_nand2_1)
   slack slow   setup      -0.008     -0.008          1          (second run)
   slack fast   hold        0.050      0.000          0

Diagnosis
=========

The first global route reads 127 setup misses down to -1.78 ns, on nets that
the router takes around the SRAM field. Repair on global route parasitics
met setup, but the antenna repair that followed it added 391 diodes and 219
jumpers, and the nets it touched came back with slews of up to 2.2 ns on
single-drive cells. The timing repair never saw that load.

The clock balance itself worked on the parasitics it measured, but the
second full route gives the clock nets other paths, and the antenna jumpers
moved some of them to other layers. After the stage the north SRAMs lead
their registers by 0.56 to 0.61 ns and the two clocks differ by 0.17 ns.

Fix
===

Antennas are repaired before the timing repair, and once more for the nets
that the repair rerouted. The clock chains are set a last time in the ECO
stage, on the extracted parasitics of the routed database, in one planned
step for all chains.

Figures
=======

Table 1 compares the two runs at the end of global route.

.. table:: 1 End of global route, slow corner unless marked

   ============================  ===================  ===================
   Figure                        Antennas after       Antennas before
                                 repair               repair
   ============================  ===================  ===================
   Setup WNS (ns)                -0.834 (13)          -0.008 (1)
   Setup TNS (ns)                -2.643               -0.008
   Hold WNS (ns)                 +0.161               +0.161
   Hold WNS, fast (ns)           +0.014               +0.050
   Overflow                      0                    0
   Diodes                        386                  457
   SRAM clock lead (ns)          not kept             0.39 to 0.61
   ============================  ===================  ===================

Detailed routing then started from the second run.
