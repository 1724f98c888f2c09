.. ===========================================================================
.. 021_release10_analysis.rst
.. Release 1.0 rebuilt, its power and clock tree read
.. ===========================================================================

===========================================================================
Run 021: power and clock tree of release 1.0
===========================================================================

Release 1.0 was rebuilt with ``make final`` from an empty build folder at
commit b2305d4, 8 router threads, in 1 h 41 min. The final database equals
run 020's in every figure read here: slow setup +0.086 ns, fast hold +0.050
ns on the flow's last extraction, 0 router markers, 61,430 cells of 983,744
um², 53.43% utilization, 1,354 ``sg13g2_dlygate4sd3_1`` and 506
``sg13g2_buf_16``. This run reads where the power of the peak window goes,
which registers could be gated, and why the ``core_clk`` tree spreads by
1.5 ns. It changes nothing.

1 Power by unit and kind
========================

The sign-off's power check alone (``signoff run signoff/machakos_div.toml
--only power -j 4``) ran the workload on the final netlist in 6 min: PASS,
77.96 mW, 100% of 207,961 pins annotated. ``scripts/power_split.py`` sums
its ``power/instances.tsv`` by unit and by kind, and its totals equal the
check's to 0.001 mW. A net's switching power is carried by its driver, so a
tree buffer carries its net and the clock pins it feeds, and a flip-flop
carries its clock pin's internal power. Table 1 gives the split by kind.

.. table:: 1 Peak-window power by kind, release 1.0

   ============================  ======  ==========
   Kind                          Cells   Power (mW)
   ============================  ======  ==========
   Clock tree cells              2,128   22.19
   Flip-flops                    7,256   28.29
   SRAM macros                   13      15.85
   Datapath logic                41,757  6.31
   Repair buffers                5,288   5.07
   Hold and delay cells          1,354   0.24
   Clock gates                   3       0.01
   ============================  ======  ==========

Table 2 gives the flip-flops by the root of their clock. A flip-flop on the
free clock costs about 5 uW whether or not its data change (the domain
bridge's, which change in 0.3% of the cycles, take 4.78 uW each), and one
behind a closed gate 0.01 uW. The tree takes 11.36 mW in 461
``sg13g2_buf_16`` and 8.88 mW in 1,069 ``sg13g2_buf_4`` on ``core_clk``, and
0.57 mW in dummy loads.

.. table:: 2 Flip-flops by clock root

   ======================================  ==========  ==========  =======
   Clock root                              Flip-flops  Power (mW)  uW each
   ======================================  ==========  ==========  =======
   ``core_clk``, free                      4,896       24.58       5.02
   ``u_fft_engine`` gate                   549         3.24        5.91
   ``reg_clk``                             201         0.45        2.25
   ``u_channel_estimator`` gate            1,101       0.007       0.01
   ``u_mrc_combiner`` gate                 509         0.004       0.01
   ======================================  ==========  ==========  =======

By unit, the adaptive engine takes 18.21 mW and its host regenerator 7.72 mW,
the FFT buffers 15.01 mW (11.78 mW in their SRAMs), the FFT engine 5.35 mW,
and the estimator and combiner, gated off for the whole window, 0.42 and
0.01 mW.

.. code-block:: text

   report.json power item total: pass 77.96 mW on the run test=workload, mode func, corner typ_1p20V_25C
   report.json clock_power_mw = 22.200
   report.json sequential_power_mw = 28.287
   report.json combinational_power_mw = 11.629
   report.json macro_power_mw = 15.845

2 Register activity
===================

``scripts/register_activity.py`` counts, for every flip-flop of the RTL, the
cycles in which its load enable or synchronous reset is asserted (load) and
the cycles in which its value changes, in the locked bench's
``test=workload`` run between ``peak_start_ns`` (1,675,121 ns) and
``peak_end_ns`` (2,432,771 ns), 90,218 ``core_clk`` cycles. Table 3 gives
the groups on the free clock. The adaptive engine's 3,504 flip-flops (3,536
in the mapped netlist) load in 30 to 47% of the cycles.

.. table:: 3 Free-running register groups in the peak window

   ================================  ==========  ======  ======
   Group                             Flip-flops  Load    Change
   ================================  ==========  ======  ======
   ``u_adapt_engine.u_host_regen``   1,300       0.296   0.139
   ``u_adapt_engine`` (the rest)     2,204       0.467   0.298
   ``u_fft_buffers``                 605         0.995   0.050
   ``u_domain_bridge``               222         0.284   0.003
   ``u_delay_line``                  181         0.442   0.010
   ``u_host_output``                 133         0.048   0.003
   ``u_input_join``                  115         0.724   0.009
   ================================  ==========  ======  ======

Within them, wide registers load rarely while the multiply and accumulate
pipelines load in most cycles, because a pair takes 95 cycles and the taps
issue every second cycle:

.. code-block:: text

   u_adapt_engine.u_host_regen.line                            704   0.2420   0.1073
   u_adapt_engine.window0                                      288   0.0854   0.0386
   u_adapt_engine.window1                                      288   0.0853   0.0378
   u_adapt_engine.reference                                    288   0.1789   0.0738
   u_adapt_engine.tap_delay0                                    32   0.3368   0.3368
   u_host_output.entry                                         128   0.0105   0.0026

These figures chose the gates of specification table 4.2.

3 Clock tree
============

``scripts/clock_tree_arrivals.tcl`` traces every ``core_clk`` sink with its
depth and gate, at the slow corner, and ``scripts/clock_tree_summary.py``
sums it. Table 4 compares the tree after the clock stage's repair
(``4_3_repair.odb``, placement parasitics) with the routed database of the
last ECO round (``5_3_round4.odb`` with its slow SPEF).

.. table:: 4 Register clock arrivals, slow corner (ns)

   ==========================  =====  =====  ======  ====  ====  =====
   Database                    min    max    spread  1%    99%   depth
   ==========================  =====  =====  ======  ====  ====  =====
   Repair stage, estimate      2.323  3.016  0.693   2.49  2.83  17 to 19
   Routed, extracted           2.653  4.127  1.474   2.83  4.11  17 to 20
   ==========================  =====  =====  ======  ====  ====  =====

The tree is 19 buffers deep (487 ``sg13g2_buf_16``, 1,099 ``sg13g2_buf_4``,
137 ``sg13g2_buf_8`` and 334 dummy-load inverters), because the trunk
buffers stand 150 um apart. Three causes spread it:

- On the routed database 684 register pins arrive after 3.6 ns, all north of
  the weight SRAM round x = 1,240 um and y = 570 um (210 of them in the host
  regenerator). Their branch points lie south of the south SRAM row (y = 260
  to 295 um), and the net from ``clkbuf_6_39_0_core_clk_regs`` (1,226, 268
  um) to ``clkbuf_7_79__f_core_clk_regs`` (1,273, 609 um) crosses the
  weight SRAM (972 to 1,756 um by 321 to 386 um): 0.31 ns of wire on the
  extraction. The path to that leaf turns back across the row four times.
- The gated subtrees arrive 0.3 to 0.4 ns before the free ones once routed
  (estimator mean 2.939 ns, FFT engine 2.909 ns, adaptive engine 3.307 ns).
  The tree builder balances a gate's subtree on its own estimate, which
  routing does not keep.
- A few registers hang straight on trunk nets, one or two levels above the
  leaves, and arrive early (``u_fft_engine.twiddle_capture[7]``).

The SRAM subtrees hang on the register tree as designed. Their own arrival
(2.58 to 3.30 ns) does not enter the register skew.

.. code-block:: text

   clkbuf_leaf_511_core_clk_regs     sg13g2_buf_4   1236  627 in 3.899  fanout 5
   clkbuf_7_79__f_core_clk_regs      sg13g2_buf_16  1273  609 in 3.640  fanout 7
   clkbuf_6_39_0_core_clk_regs       sg13g2_buf_16  1226  268 in 3.327  fanout 3
   clkbuf_5_19_0_core_clk_regs       sg13g2_buf_16  1075  291 in 3.199  fanout 3
   clkbuf_4_9_1_core_clk_regs        sg13g2_buf_16  1038  261 in 3.077  fanout 3

4 What follows
==============

The tree of specification section 8 spaces its trunk buffers 400 um apart,
drops the dummy loads, and delays the early subtrees into the skew window,
after the tree and again on each routed round's extraction, so that the
late branch north of the weight SRAM sets the window instead of widening
the spread.
