.. ===========================================================================
.. 022_release11.rst
.. Release 1.1 flow and sign-off
.. ===========================================================================

======================================
Run 022: release 1.1 flow and sign-off
======================================

Run 022 built release 1.1 from an empty build folder: the RTL with the clock
gates of specification table 4.2, the clock stage of specification section
8, decap cells before detailed routing, and the ECO stage balancing the tree
on each extraction. ``make final`` ran in a worktree of its own, 8 router
threads and 12 in the ECO stage. Four stops on the way each led to a fix,
after which ``make`` took up the run again from the stage whose inputs had
changed, the stages before it kept by their content stamps.

1 Stops and fixes
=================

.. table:: 1 Stops of the run

   ==========  ==================================================  ==============================================
   Stage       What the tool said                                  Fix (commit)
   ==========  ==================================================  ==============================================
   4_1_cts     ``clock net clknet_0_u_channel_estimator.           the estimator's CORDICs run on the estimator's
               u_cordic_vector.data_clk drives 32 pins``           own gated clock, ``GATED`` = 0 (ca2e84e)
   4_1_cts     ``clock net clknet_0_u_adapt_engine.u_host_regen.   nets over the fanout limit are split among
               u_cordic_vector.data_clk drives 16 pins``           leaf buffers after the tree (fc79dfa)
   4_2_sram    ``no tap near the north SRAM root leaves its SRAMs  a tap may leave its SRAMs within
               early enough``, best tap 5 ps late                  ``SRAM_CLOCK_TOLERANCE`` of the target
                                                                   (3f1b619)
   5_3_eco     ``can't read "diodes": no such variable``           the antenna plan that the balance change had
                                                                   taken out restored (04369ac)
   ==========  ==================================================  ==============================================

The tree builder left the root nets of four small gated groups (the CORDIC,
window, bridge and host FIFO gates) on one buffer with 16 to 32 sinks. The
split gave them two to four leaf buffers each. Before the ECO stage ran, its
balance chains were sized by the cell delay measured on each extraction and
allowed to shrink (commit 32cd1f0), after run 023 had shown chains sized at
the placement estimate overshoot by 1 ns.

2 Clock tree
============

After the clock stage's repair the registers spread from 2.067 to 2.521 ns
on placement parasitics (0.454 ns), and the SRAM clocks led their registers
by 0.35 to 0.44 ns. On the first routed extraction the spread was 0.847 ns,
and the ECO rounds brought it to 0.676 ns, with 14, 5, 15, 5 and 5 balance
chains changed:

.. code-block:: text

   Tree balance: 7058 register pins 2.321 to 3.168 ns, window 2.768 to 3.168 ns, 14 chains
   ECO: balance cell 0.150 ns, 14 chains to change
   Tree balance: 7062 register pins 2.426 to 3.233 ns, window 2.768 to 3.168 ns, 5 chains
   Tree balance: 7062 register pins 2.527 to 3.203 ns, window 2.768 to 3.168 ns, 6 chains

(the flow's figures count antenna diodes on clock nets, and the second and
third rounds read some at 0.9 and 1.8 ns). Read by
``scripts/clock_tree_arrivals.tcl`` on the last round's SPEF without the
diodes, the registers run from 2.629 to 3.203 ns (0.574 ns, 2.701 to 3.179
ns from the 1st to the 99th percentile), against 2.653 to 4.127 ns in run
021. The window of 0.40 ns was not reached. The subtrees that stay early
span the window's bottom, so that a chain in front of them would push their
late end out, and a chain is placed only where it moves a whole subtree by
at least three quarters of a cell, which the routed cell of 0.14 ns makes
coarse. The own clock report of the sign-off run gives the figure that
counts (section 4).

3 Routing and ECO
=================

The router ended with no marker, after 33 iterations on the first detailed
route, which spent 10 minutes on a few nets across the weight SRAM on
Metal4. Table 2 gives the ECO rounds on their extractions.

.. table:: 2 ECO rounds, flow extraction (ns)

   =====  ==========  =========  =========  =====================================
   Round  Slow setup  Slow hold  Fast hold  Edits
   =====  ==========  =========  =========  =====================================
   1      +0.111      +0.145     -0.051     43 net buffers, 14 balance chains
   2      -0.136      -0.035     -0.105     22 hold cells, 11 SRAM trims
   3      +0.070      -0.064     -0.156     15 balance chains, 11 SRAM trims
   4      +0.025      +0.120     +0.019     5 balance chains, 3 SRAM trims
   5      +0.069      +0.022     -0.004     none (last round)
   =====  ==========  =========  =========  =====================================

Each round's chains moved clock arrivals, and the repair of the next round
made up hold and setup, so the stage ended on its round limit with one
endpoint at -0.004 ns of fast hold on its own extraction.

The final database holds 62,076 cells of 989,035 um² (53.54% utilization)
and 59,250 decap cells (55,991 ``sg13g2_decap_8``, 3,259 ``sg13g2_decap_4``),
which are left out of the utilization. Its netlist holds 14 clock gates,
7,257 scan flip-flops, 537 ``sg13g2_buf_16``, 1,852
``sg13g2_dlygate4sd3_1`` and 323 balance chain cells.

4 Sign-off
==========

``make handoff-views`` passed once the model step found its root buffer on
the reference register's clock path (the pin's net now drives the balance
chain and the tree builder's delay buffer) and the hand-off check let decap
cells stay in the netlist. Every model port lies within -1.3 to +1.5 ps of
flat. ``make signoff SIGNOFF_ARGS="--record -j 14"`` then ran in 50 min and
renewed ``runs/signoff.csv`` (commit 6f9c6bd), and ``signoff run --release
-j 14`` ran at that commit on the same build. Both failed on two items:

.. code-block:: text

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_fft_buffers.u_bank1_branch1_half0.u_macro/A_DOUT[49] 64.12 fF (at most 64)
   fail hold/func/fast_1p32V_m40C: -0.00378 ns (at least 0), u_adapt_engine.weight_new[23]$_SDFFE_PP0P_/Q to u_adapt_engine.u_weight_ram.u_macro/A_DIN[23]; 1 of 15958 endpoints miss
   SIGNOFF FAIL machakos_div (not signed off): 28 passed; failed: slack, electrical; not applicable: frozen, levels, faults, record
   SIGNOFF FAIL machakos_div (not signed off): 29 passed; failed: slack, electrical; not applicable: frozen, levels, faults

The power check gave 61.18 mW (clock 13.68, sequential 19.85, combinational
11.80, macros 15.84 mW), and ``scripts/power_split.py`` splits it equal to
those figures. The flip-flops on the free ``core_clk`` fell from 4,896 to
2,154, and the gated groups of the adaptive engine take 0.5 to 3.0 uW a
flip-flop. The IR check gave 0.419% at peak. Of the own checks, EM (worst
0.651 of the allowance at 1.25 x peak), utilization (53.54%), scan shift and
the reset check passed. The clock report and the trunk check failed:

.. code-block:: text

   core_clk registers           7056   2.629   3.203   2.902   0.574     0.301
   core_clk port registers       259   2.709   3.112   2.884   0.403     0.210
   SRAM clock pins                13   2.400   2.625   2.465   0.224     0.501
   u_adapt_engine.u_weight_ram.u_macro clock 0.273 ns early, window 0.3 to 0.5
   core_clk Metal2 at 0.20 um
   TRUNK_WIDTHS FAIL 2 trunk segment(s) or net(s) below 2 x default width or unrouted

The clock report line is from the report with the SRAM clock pins kept out
of the register group (commit 35eed51), run after the recording run on the
same database; the recording run's own report still counted them and read
0.802 ns. The antenna decks were not run on this GDS.

5 What failed or went unchecked
===============================

The two sign-off misses, the register skew over 0.5 ns, six SRAM leads
outside their window, the two narrow trunk pieces, and slow setup (+0.069
ns) and fast hold below release 1.0's figures stand in ``signoff/pending``.
Hold cells rose from 1,354 to 1,852 and the tree's ``sg13g2_buf_16`` from
461 to 518, so the release's aim of fewer hold cells and tree buffers was
not met. The handoff-models self test was not run on this database.
