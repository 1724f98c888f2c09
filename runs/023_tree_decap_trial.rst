.. ===========================================================================
.. 023_tree_decap_trial.rst
.. New clock tree and decap on the release 1.0 RTL
.. ===========================================================================

=====================================================
Run 023: new clock tree and decap on release 1.0 RTL
=====================================================

Before the gated RTL was ready, the new clock stage and the decap cells were
tried on the RTL of release 1.0, so that the tree could be judged against run
021 on the same netlist. ``make final`` ran at commit 6b8bb2a in a worktree
of its own, 6 router threads, side by side with run 022.

1 Clock stage
=============

The tree builder ran with its trunk buffers 400 um apart (150 in release
1.0) and without dummy loads, and the early subtrees were delayed into a
0.30 ns window below the latest register. Scratch runs of the clock stage
alone on the placement of run 021 came first. Table 1 gives them, with the
register arrivals of the flow's own estimate at the slow corner.

.. table:: 1 Clock stage trials on the placement of run 021

   ================================  ===========  ======  =====  ===============  ================
   Trial                             Spread (ns)  buf_16  buf_4  Other            Clock power (mW)
   ================================  ===========  ======  =====  ===============  ================
   Release 1.0 settings              0.83         483     1,115  341 dummy loads  24.3
   Spacing 300 um                    0.88         312     1,101
   Spacing 400 um                    0.70         272     1,108
   Spacing 550 um                    0.75         288     1,101
   400 um, no dummy loads            0.70         243     1,049
   400 um, no dummy loads, chains    0.41         251     1,079  30 chain cells   18.0
   As above, buf_2 leaves            0.43         251            1,106 buf_2      15.9
   ================================  ===========  ======  =====  ===============  ================

The spread is the register arrival range on ``4_1_cts.odb`` at the slow
corner. The first five rows estimate clock wires with the platform's default
layer, the last two with Metal4 and Metal5 as the flow does, which reads
about 0.6 ns less insertion delay, so the spreads of the two groups compare
only roughly. The clock power that of OpenSTA at the typical corner with 10% input
activity, where only the tree differs. The ``-balance_levels`` option of the
tree builder changed nothing. Leaves of ``sg13g2_buf_2`` would save another
2 mW, but 2,472 register clock pins then had a slew over 0.14 ns at the slow
corner, and 277 over 0.16 ns, where the ECO stage gives a pin a leaf of its
own, so the leaves stay ``sg13g2_buf_4``.

In the flow the stage spread the registers from 1.769 to 2.239 ns after the
repair (0.470 ns), against 2.323 to 3.016 ns (0.693 ns) in run 021, with 249
``sg13g2_buf_16`` against 487. It also showed that the ``reg_clk`` chain
must be sized after the core tree is balanced: sized before, it left
``reg_clk`` 0.40 ns early (mean register arrival 1.526 against 1.929 ns), and
the repair added 481 delay cells where run 021 had 425.

2 Decap and routing
===================

The decap cells went into the row gaps before detailed routing, each gap
keeping 26 sites or 30% free. The router ended with no marker.

.. code-block:: text

   Decap cells 59982
   Router DRC markers 0

3 Routed rounds
===============

On the first routed extraction the registers spread from 2.16 to 3.28 ns (1st
to 99th percentile), because one branch still feeds the registers north of
the weight SRAM from a buffer south of it, as in run 021:

.. code-block:: text

   clkbuf_7_79__f_core_clk_regs    sg13g2_buf_16  1273  609 in 2.742  fanout 6
   clkbuf_4_9_0_core_clk_regs      sg13g2_buf_16  1075  295 in 2.090  fanout 9

The ECO stage planned 6 balance chains in its first round, each sized at
the 0.08 ns of a cell on the placement estimate. On the second extraction
the latest register arrived at 4.280 ns, 1 ns after the window's top (3.296
ns), because a chain cell driving a trunk buffer over routed wire takes
about 0.14 ns, and a chain could only grow. The stage also traced the
antenna diode ``ANTENNA_343`` on a trunk net as a sink at 0.567 ns.

.. code-block:: text

   Tree balance: 7057 register pins 0.567 to 3.296 ns, window 2.896 to 3.296 ns, 6 chains
   Tree balance: 7058 register pins 1.013 to 4.280 ns, window 2.896 to 3.296 ns, 13 chains

The ECO stage now measures the cell delay on each extraction (0.141 ns on
this run's first round), shortens chains in front of late subtrees, and gives
diodes no chain (commits d392ea9 and 32cd1f0). Run 023 was stopped in its
second routed round, and nothing of it was signed off.
