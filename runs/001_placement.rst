.. ===========================================================================
.. 001_placement.rst
.. Placement on the first outline
.. ===========================================================================

=======================================
Run 001: placement on the first outline
=======================================

The flow ran from synthesis to detailed placement on the first outline of
2,750 x 1,830 um with the placement scripts as committed. Timing was read at
the slow corner with ideal clocks.

Report lines
============

::

   [INFO RSZ-0042] Inserted 1652 tie sg13g2_tielo instances.
   [INFO RSZ-0042] Inserted 7414 tie sg13g2_tiehi instances.
   clock        wns_ns     tns_ns endpoints
   core_clk      0.125      0.000     15519
   reg_clk       3.942      0.000       441
   u_adapt_engine.u_weight_ram.u_macro ... -0.614   slack (VIOLATED)   (hold, A_DIN)

Diagnosis
=========

The synthesized netlist counts 49,436 cells (logic cells and macros). The
placed database holds 64,993 instances, of which 9,066 are tie cells: every
flip-flop of the kit has a reset pin, so each register without a reset has
its own tie cell on it. The tie cells take 65,797 um², 6.9% of the cell area.

The worst setup path runs from the synchronized core reset through a chain of
single-drive buffers that the electrical repair built. The only hold misses
are at the SRAM inputs, whose hold time is up to 1.05 ns at the slow corner
with ideal clocks. They are meant to be covered by the early SRAM clock.

Fix
===

Tie cells are shared after placement, up to eight loads each (the kit's
fanout limit), grouped in squares of 60 um (run 003). The outline is then
sized from the measured growth of run 002.

Figures
=======

Table 1 gives the figures of the run.

.. table:: 1 Placed figures

   =======================  ===========
   Figure                   Run 001
   =======================  ===========
   Instances                64,993
   Tie cells                9,066
   Cell area (um²)          957,747
   Utilization              53.12%
   Setup WNS, slow (ns)     +0.125
   Hold WNS, slow (ns)      -0.614
   =======================  ===========

Clock trees, routing and the fast corner were not run.
