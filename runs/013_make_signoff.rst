.. ===========================================================================
.. 013_make_signoff.rst
.. make signoff from an empty folder with the weight SRAM mirrored
.. ===========================================================================

===========================================================================
Run 013: ``make signoff`` from an empty folder, weight SRAM mirrored
===========================================================================

``make signoff SIGNOFF_ARGS="--record -j 14"`` was started on an empty
``build/flow`` at commit 6609a69 (the scripts of the flow have not changed
since, apart from ``flow/eco_round.tcl``). The first attempt was stopped in
the ECO round's router call; the routing stage was then run again at
commit 4a7c7a2 by the same command, which took the earlier stages up to
date from their stamps.

Stages to global route
======================

Wall times in seconds (``logs/*.seconds``), four threads, and the slack of
each stage's report::

   1_synth 82  2_1_floorplan 6  2_2_macros 1  2_3_pins 1  2_4_scan 4  2_5_pdn 7
   3_1_gplace 211  3_2_stitch 3  3_3_resize 33  3_4_place 105
   4_1_cts 106  4_2_sram 915  4_3_repair 94  5_1_groute 767

   3_4_place    core_clk     -0.566    -22.582     15613
   4_3_repair   slow setup 0.132, slow hold 0.117, fast hold 0.045
   5_1_groute   slow setup -0.036 (3 endpoints), slow hold 0.078, fast hold -0.056 (6)
   5_1_groute   overflow 0 on every layer; 305, 12, 36 and 4 diodes in four rounds

The repair after the tree recovered the placement's -0.566 ns. Global
route came out as run 009's did (+0.002 ns, -0.086 ns), with no overflow.

First attempt of the routing stage (commit 6609a69)
===================================================

Detailed route, markers after each iteration of each router call
(``build/run013a/5_2_droute.log``, 12 threads)::

   call 1      20261 7244 6693 907 413 341 297 264 260 246 36 29 27 27 12 7 7 2 2 1 ... 1 0
   antenna 1   (29 nets, 49 diodes)  480 69 44 3 3 0
   antenna 2   (1 net, 1 diode)      0

The first call ended at 0 markers after 30 iterations, about 27 minutes:
the weight SRAM's hot spot of run 009 is gone. At the 5th iteration 11 of
341 markers lay over the macro (36 of 346 in run 011); the last marker, a
TopMetal1 short over it at (1,190.8, 369.6) um, cleared at the 30th.

The ECO round's extraction before its repair
(``reports/5_2_eco_slack_before.rpt``)::

   slow   setup      -1.201    -19.237         54
   slow   hold       -0.104     -1.295         23
   fast   hold       -0.301    -30.989        390
   ECO: 3 corner checks with negative slack, 171 electrical violations, 12 clock chains to change

The worst path (``u_adapt_engine.stage_valid[13]`` to ``result_i[3]``)
starts at a flop driving 0.270 pF and a ``nand2_1`` driving 0.317 pF
(3.3 ns), and its launch clock arrives 0.93 ns after its capture clock
(3.872 against 2.938 ns): on the extracted trees some branches are much
later than the placement estimate of the tree builder had them.

The round then split 31 clock nets, 2-load trunk nets among them, whose
new buffer only sat beside the far load, repaired (74 buffers for slew and
capacitance, 4 for setup, 70 for hold) and routed again::

   ECO call    6463 1357 1102 192 134 124 122 110 110 110 102 95 95 83 81 81 70 188

At the 10th iteration 100 of its 102 markers lay over the weight SRAM
(x = 1,050 to 1,200 um, Metal4 and Metal5 shorts against VDD and VSS),
on the rerouted clock trunks that cross the macro from the ``core_clk`` pin
at the south edge to the tree's root and back, and on a few repaired data
nets. The stage was stopped at the 18th iteration. Since commit 48283ec a
net is split only on the slew of register, gate and SRAM clock pins and
only with three loads or more: on this database that leaves 3 nets
(a dry run of the decision, ``build/run013a/split_test2.log``).

Routing stage (commit 4a7c7a2)
==============================

The same command ran the routing stage again from ``5_1_groute.odb``. At a
fixed thread count the router repeats itself, and the first call and both
antenna rounds gave the same markers as before. The ECO round
(``logs/5_2_droute.log``)::

   ECO: 3 corner checks with negative slack, 171 electrical violations, 12 clock chains to change
   ECO: 0 clock buffers to size up
   ECO: reg_clk_delay                20 to 23 buffers
   ECO: clknet_4_11_0_u_fft_engine.gated_clk     split, 3 of 7 loads to clock_split_0 at (2345.9, 788.8) (sink slew 0.388 ns)
   ECO: clknet_7_125__leaf_core_clk_regs         split, 3 of 6 loads to clock_split_1 at (2512.6, 1438.9) (sink slew 0.484 ns)
   ECO: clknet_7_124__leaf_core_clk_regs         split, 3 of 6 loads to clock_split_2 at (1991.2, 1572.5) (sink slew 0.408 ns)
   [INFO RSZ-0038] Inserted 74 buffers in 164 nets.
   [INFO RSZ-0040] Inserted 3 buffers.
   [INFO RSZ-0032] Inserted 56 hold buffers.
   ECO call    5217 1086 957 113 59 51 51 28 26 26 25 25 11 11 6 3 3 4 4 3 3 0
   antenna     (20 nets, 41 diodes)  577 62 34 4 3 3 0
   Router DRC markers 0

At the 5th iteration of the ECO call 44 of 51 markers still lay over the
weight SRAM, on repaired data nets of the adaptive engine
(``result_i[14]``, ``weight_new[25]``) against VDD and VSS, and they
cleared by the 22nd. The stage took 4,395 s (73 min), against about four
hours to the start of the ECO round in run 009.

Extraction of the routed database (``5_3_eco``, ``reports/5_3_slack.rpt``
and ``5_3_sram_clocks.rpt``)::

   slow   setup      -0.068     -0.068          1
   slow   hold        0.187      0.000          0
   fast   setup       2.575      0.000          0
   fast   hold       -0.029     -0.048          3
   u_adapt_engine.u_weight_ram.u_macro              136    2.938    3.510    0.572    1.431    1.758    0.327
   u_channel_estimator.u_estimate_ram.u_macro       216    2.474    2.824    0.350    1.267    1.333    0.065

Twelve SRAMs lead their registers by 0.350 to 0.497 ns at the slow corner;
the weight SRAM leads by 0.572 ns. The final stage
(``reports/6_utilization.rpt``): 61,359 cells without fill, 982,860 um2,
53.41% of the core with the macros.

Sign-off
========

``signoff run signoff/machakos_div.toml --record -j 14`` on the final
database and GDS, then ``make -k own-checks``. The lines of the run that
did not pass, and the times of the checks (``build/signoff_run.log``)::

   OPEN  electrical   11 of 19 items passed, 174 s
           fail slew/func/slow_1p08V_125C: 16 pins over; worst u_adapt_engine.filter_a1[3]$_DFF_P_/D 3.067 ns (at most 2.507)
           fail capacitance/func/slow_1p08V_125C: 23 pins over; worst _62791_/Y 363.1 fF (at most 300)
           fail slew/func/typ_1p20V_25C: 1 pins over; worst u_fft_buffers.u_bank1_branch1_half0.u_macro/A_REN 0.5004 ns (at most 0.476)
   OPEN  slack        25 of 30 items passed, 180 s
           fail setup/func/slow_1p08V_125C: -0.067558 ns (at least 0), u_fft_buffers.read_select_delay2[0]$_SDFF_PN0_/Q to u_fft_engine.sample_a[1]$_DFFE_PP_/D; 1 of 15949 endpoints miss
           fail hold/func/fast_1p32V_m40C: -0.029275 ns (at least 0), u_adapt_engine.weight_new[63]$_SDFFE_PP0P_/Q to u_adapt_engine.filter_a1[17]$_DFF_P_/D; 3 of 15945 endpoints miss
           fail hold/shift/slow_1p08V_125C: -0.32651 ns (at least 0), core_rst_n to u_core_reset_sync.stage1$_DFF_P_/D; 2 of 15947 endpoints miss
           fail hold/shift/typ_1p20V_25C: -0.29069 ns (at least 0), core_rst_n to u_core_reset_sync.stage1$_DFF_P_/D; 2 of 15947 endpoints miss
           fail hold/shift/fast_1p32V_m40C: -0.26736 ns (at least 0), core_rst_n to u_core_reset_sync.stage1$_DFF_P_/D; 5 of 15947 endpoints miss
   FAIL  clocks       13 of 16 items passed, 348 s
           fail port_skew/func/slow_1p08V_125C/core_clk: 0.56298 ns (at most 0.5), branch0_ready$_SDFF_PN0_/CLK at 3.589, mean 3.026; 2 of 258 port registers over
           fail slew/func/typ_1p20V_25C: 232.64 ps (at most 150), u_fft_buffers.capture[186]$_DFF_P_/CLK; 2 of 7256 pins over
   PASS  lock, design, size, structure, bench, placement, antenna, grid, crossings, parasitics, corners,
         coverage, equiv, macros, exceptions, constrained, sdc
   PASS  gatesim      24 of 24 items passed, 1122 s
   PASS  routing      6 of 6 items passed, 1164 s
   PASS  mutants      2 of 2 items passed, 1488 s
   PASS  power        4 of 4 items passed, 1492 s
   PASS  ir           2 of 2 items passed, 1664 s
   PASS  rtl          7 of 7 items passed, 1668 s
   PASS  lvs          13 of 13 items passed, 2025 s
   PASS  drc          3 of 3 items passed, 6324 s
           note: density was not checked
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL machakos_div (not signed off): 26 passed; failed: clocks; open: slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

   ir     drop/VDD pass 0.55617 % (at most 1.6), 6.67 mV at clkbuf_5_6_0_core_clk_regs (1070.16, 533.487)
   ir     drop/VSS pass 0.52583 % (at most 1.6), 6.31 mV at clkbuf_6_36_0_core_clk_regs (1119.12, 294.45)
   power  total pass 77.92 mW on the run test=workload, mode func, corner typ_1p20V_25C

The whole sign-off took about 108 minutes, DRC 6,324 s of it.

The sign-off slack equals the flow's own extraction of the routed database
(``5_3_slack.rpt``: -0.068 ns on one endpoint, -0.029 ns on three). The port
skew had no pending row, so the clocks check fails rather than stands open,
and the verdict is SIGNOFF FAIL; ``make signoff`` exits with 2. The
pending rows were brought to this run afterwards (the ir, rtl and record
rows had gone before it; the em-check row went after it, and a port-skew
row was added).
The two port registers over the bound hang on a path of 17 ``buf_16``
levels that runs from the tree's root at (1,375, 839) um east to x = 1,776
um, down across the weight SRAM row to y = 336 um, back north of it, and
twice more across it before it reaches the south band (a scratch trace of
the final database). The worst clock pin is a direct load of
``clkbuf_7_124__f_core_clk_regs``, which stands at y = 979 um, south of
rows B and C, and drives loads in channel A 600 um away; the ECO round's
split put a second buffer at the far loads and left the long wire in
place. The hold misses in shift mode lie on the path from ``core_rst_n`` to
the first synchronizer stage, which the flow never repairs: the functional
SDC has no hold check on the reset pins.

Own checks, run by ``make signoff`` after the sign-off command (the same
lines came from a run of ``make -k own-checks`` while DRC was still
running, apart from the EM check, which needs the sign-off report)::

   EM_CHECK PASS every supply segment and via under 60% of the LEF limit at 1.25 x peak
   VDD worst segment Metal1 (1339.90 298.62) to (1340.42 298.62), 0.118 mA over 0.44 um, 0.2671 of 0.600 mA/um, ratio 0.445
   VSS worst segment Metal1 (1614.46 536.76) to (1615.05 536.76), 0.106 mA over 0.44 um, 0.2420 of 0.600 mA/um, ratio 0.403
   TRUNK_WIDTHS PASS every trunk segment at least 2 x default width
   CLOCK_REPORT FAIL 12 problem(s) at the slow corner
   UTILIZATION PASS 53.41%
   SCAN_SHIFT PASS build/flow/final/machakos_div.v
   XCHECK PASS 400 cycles

The own clock report reads arrivals about 0.94 ns earlier than sign-off
(the core_clk register mean is 2.086 ns against sign-off's 3.026 ns), and
its SRAM leads run from 0.015 to 0.842 ns, twelve outside the window. It
extracts in its own session with the platform's rules, without the cut
resistances that ``extract.tcl`` takes from the technology LEF and without
the corner scale; the flow's extraction, which sign-off's timing matches,
reads the leads at 0.350 to 0.572 ns with only the weight SRAM outside.
Which of the differences makes the 0.94 ns was not traced. The report is
therefore not a measure of the leads that sign-off would see; this is
listed as a weakness of that check, whose extraction is to follow
``extract.tcl``.

With the pending rows of commit e904d91, the three checks that did not pass
were run again on the same database (``signoff run ... --only
clocks,slack,electrical``, ``build/signoff_verify013``, not recorded)::

   OPEN  electrical   11 of 19 items passed, 191 s
   OPEN  slack        25 of 30 items passed, 192 s
   OPEN  clocks       13 of 16 items passed, 379 s

So every remaining miss of run 013 stands under a pending row. No row is
left with nothing failing under it.
