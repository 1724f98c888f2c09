.. ===========================================================================
.. 020_release.rst
.. Run 020: release 1.0 rebuild from an empty build folder
.. ===========================================================================

=======================================================
Run 020: release 1.0 rebuild from an empty build folder
=======================================================

Commit d27efbe, ``make signoff SIGNOFF_ARGS="--release --record -j 14"`` then
``make handoff``, from an empty build folder, router at 12 threads.

1 What ran
==========

The flow ran from synthesis to ``6_stream`` and the hand-off views were built
and checked (``HANDOFF PASS``). The sign-off then stopped before any check
with::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

``--release`` and ``--record`` cannot be given to one run: the record item
of a release compares the run's figures with ``runs/signoff.csv``, so the
record has to be written by a run of its own first. The own checks that
read the sign-off's report (EM) therefore failed in this call, and
``make handoff`` then started the timing, power and ir groups itself
(``SIGNOFF PARTIAL``, 11 groups passed) and wrote every integrator report.
The sign-off of this build is taken in two further runs on the same build
folder: ``make signoff SIGNOFF_ARGS="--record -j 14"``, whose
``runs/signoff.csv`` is then committed, and ``make signoff
SIGNOFF_ARGS="--release -j 14"``. Section 10 gives both; the release run
passed.

2 Stage times
=============

From ``make flow-times`` (seconds): synthesis 56, placement stages 194,
trees and repair 554, global route 626, detailed route 2,306, ECO stage
1,649, final and stream 77, hand-off views 144. The flow took 1 h 32 min.

3 ECO stage
===========

The ECO stage's log (``5_3_eco.log``), round by round:

- round 1: 2 corner checks with negative slack, 40 electrical violations,
  30 net buffers, 4 hold cells, 41 nets above 90% of the antenna limit,
  each given a diode;
- round 2: 1 corner check, 5 electrical violations, 4 net buffers, 4 hold
  cells, 0 nets above 90%;
- round 3: 1 electrical violation, 1 net buffer;
- round 4: nothing to change; 0 antenna violations, 0 router markers.

The stage's report (``5_3_slack.rpt``) reads slow setup +0.086 ns, slow
hold 0.194 ns, fast setup 2.457 ns and fast hold +0.050 ns. Run 018 had
+0.063 ns setup and 41 nets above 90% of their antenna limit, none with a
diode.

4 Hand-off check
================

``check_handoff.py`` passed every item: abstract outline 2,750 x 1,838 um,
260 signal pins on Metal2 on the south edge in the interface
specification's order, 5 + 5 TopMetal2 supply pins, no pin under an
obstruction, GDS top cell and bounding box equal to the abstract's, 61,443
instances with 13 SRAM macros and no fill, 7,256 scan flip-flops. Model
against flat port slack: slow setup -21.0 ps (``branch0_i[6]``), slow hold
+26.5 ps (``branch0_valid``), fast setup -5.4 ps, fast hold +7.3 ps, all
within 30 ps.

5 Integrator reports (partial sign-off of this build)
=====================================================

``timing.rpt``::

   mode    corner             WNS (ns)  TNS (ns)  worst hold (ns)  hold TNS (ns)
   func    slow_1p08V_125C      0.0859    0.0000           0.1944         0.0000
   func    fast_1p32V_m40C      2.4628    0.0000           0.0497         0.0000
   shift   fast_1p32V_m40C     27.0227    0.0000           0.0356         0.0000

``ir.rpt``::

   rail  peak (mV) peak (%) 1.25x (mV) 1.25x (%) limit (%)
   VDD       6.680    0.556      8.350     0.695       2.0
   VSS       6.310    0.526      7.887     0.658       2.0

``power.rpt``: 77.96 mW at the typical corner in the bench's peak window.

7 Final paths
=============

From ``timing.rpt`` of ``make handoff`` (the sign-off's setup.rpt and
hold.rpt of the final database, each path's stages from an own OpenSTA
session whose slack equals the sign-off's to 1 ps). Skew is capture less
launch clock arrival. Cell and wire are the largest cell arc and the
largest wire of the data path (ns).

.. table:: 7.1 Worst setup paths, func, slow corner

   ==  =======  =======  ==========  ==================================================================  ======  ======
   #   slack    skew     class       start -> end                                                        cell    wire
   ==  =======  =======  ==========  ==================================================================  ======  ======
   1   0.0859   -0.4894  datapath    ``u_fft_buffers.read_select_delay2[0]`` ->                          0.948   0.164
                                     ``u_fft_engine.sample_a[3]`` (largest cell ``place22650``,
                                     ``sg13g2_buf_1``)
   2   0.0991   0.0884   SRAM read   ``u_fft_buffers.u_bank0_branch1_half1.u_macro`` ->                  6.843   0.045
                                     ``u_fft_buffers.capture[237]``
   3   0.1149   -1.3190  datapath    ``u_host_regen.u_cordic_vector.iteration[1]`` -> ``...y[14]``       0.456   0.007
   4   0.1302   -1.2394  datapath    ``u_host_regen.multiplier[1]`` -> ``u_host_regen.partial_low[25]``  0.437   0.005
   5   0.1304   -1.2391  datapath    ``u_host_regen.multiplier[1]`` -> ``u_host_regen.partial_low[26]``  0.437   0.005
   ==  =======  =======  ==========  ==================================================================  ======  ======

.. table:: 7.2 Worst hold paths, func, fast corner

   ==  =======  =======  ==========  ==================================================================  ======  ======
   #   slack    skew     class       start -> end                                                        cell    wire
   ==  =======  =======  ==========  ==================================================================  ======  ======
   1   0.0497   0.1502   port        ``axi_awaddr[8]`` -> ``u_axi_regs.aw_index[6]``                     0.080   0.009
   2   0.0509   0.2068   datapath    ``u_adapt_engine.window1[6][31]`` -> ``window1[5][31]``             0.144   0.001
   3   0.0515   -0.1340  SRAM write  ``u_delay_line.ram_data0[27]`` -> branch 0 SRAM ``A_DIN[27]``        0.194   0.004
   4   0.0517   0.0625   SRAM write  ``u_channel_estimator.w1[30]`` -> estimate SRAM ``A_DIN[30]``       0.211   0.003
   5   0.0517   0.3324   datapath    ``u_fft_buffers.capture[410]`` -> ``capture[443]/SCD``              0.266   0.033
   ==  =======  =======  ==========  ==================================================================  ======  ======

In ``shift`` the five worst setup paths at the slow corner are reset paths
from ``core_rst_n`` (class reset), the worst +22.619 ns to
``u_fft_engine.request_data[6]`` (skew -0.160 ns, largest cell 1.208 ns,
wire 0.292 ns). The five worst hold paths at the fast corner are, first,
``core_rst_n`` -> ``u_delay_line.write_pointer[7]`` at +0.0356 ns (reset,
skew +0.338 ns, largest cell ``place25196`` 0.142 ns), then the four func
paths 1 to 4 of table 7.2, which ``shift`` times alike. No path crosses
between the clocks among these.

What limits the worst setup path: the FFT buffers' read select leaves
``read_select_delay2[0]`` through ``place22650``, a ``sg13g2_buf_1`` that
placement put on the select's fanout, whose arc alone is 0.948 ns, and its
capture register sits on the gated FFT branch, whose clock arrives 0.489
ns before the launch. The next try for margin is to size that buffer up or
duplicate the select register per bank in the ECO stage, and to give the
gated FFT branch part of the delay that the free branch has, which the
clock report's local setup pair (the FFT engine's clock gate, 1.379 ns)
shows to be the earliest sink of the tree. Path 2 is bound by the 512x64
SRAM's read (6.843 ns at the slow corner); its only lever is the SRAM's
clock lead, already 0.528 ns against the mean. The worst hold paths are
0.050 ns above zero, the ECO stage's hold margin.

8 Clock trees
=============

From ``clocks.rpt`` of ``make handoff`` (slow corner, arrivals with the
derates, ns):

.. table:: 8.1 Skew

   ========  =====  =====  =====  =====  ======  ========  ========
   tree      pins   min    max    mean   global  local su  local ho
   ========  =====  =====  =====  =====  ======  ========  ========
   core_clk  7068   2.580  4.127  3.179  1.548   2.101     -1.619
   reg_clk   201    3.052  3.310  3.248  0.258   0.281     -0.773
   ========  =====  =====  =====  =====  ======  ========  ========

The core_clk global skew includes the clock gates' own pins and the
early SRAM branches. Its local setup pair is ``u_core_reset_sync.stage2``
(3.499 ns) to the FFT engine's clock gate (1.379 ns).

.. table:: 8.2 Insertion delay at the port registers and SRAMs

   ===============  ========  ====  =====  =====  =====  =========
   sinks            clock     pins  min    max    mean   from mean
   ===============  ========  ====  =====  =====  =====  =========
   ``branch*``      core_clk  69    3.128  3.593  3.213  0.414
   ``soft_*``       core_clk  43    2.908  2.949  2.932  0.270
   ``host_*``       core_clk  133   3.216  3.507  3.353  0.329
   ``axi_*``        reg_clk   98    3.216  3.298  3.249  0.050
   13 SRAM clocks   core_clk  13    2.580  3.302
   ===============  ========  ====  =====  =====  =====  =========

The SRAM leads on the mean of all core_clk sinks run from -0.123 ns (the
weight SRAM, whose own registers sit later) to 0.599 ns; the own clock
report judges each against its own registers and passes (0.3 to 0.5 ns).

9 Other reports
===============

``em.rpt`` (1.25 x peak, allowance 60% of the LEF limit)::

   layer      unit    LEF limit  allowed   items    worst current (mA)  ratio
   Metal1     mA/um       1.000    0.600  306129   0.2915        0.128  0.486   (VSS)
   Metal1     mA/um       1.000    0.600  315394   0.2662        0.117  0.444   (VDD)
   TopVia2    mA/cut     10.000    6.000     455   0.4804       17.295  0.080   (VDD)

``trunks.rpt``: every segment from each clock pin to the first buffer is
0.40 um on a 0.20 um default (core_clk 28.3 um on Metal3 and Metal4,
reg_clk 32.0 um), all ok.

``power.rpt``: 77.96 mW at typ_1p20V_25C, window 1,675,121 to 2,432,771
ns of the workload run; internal 57.909, switching 20.035, leakage 0.017
mW; clock 22.200, sequential 28.287, combinational 11.629, macro 15.845 mW.

Against run 018: setup +0.086 ns (+0.023, from the diodes' changes to the
routed wires and the ECO rounds that followed), hold 0.0356 ns in
``shift`` (+0.001) and 0.0497 ns in ``func``, EM worst ratio 0.486
(0.485), drop 0.556% VDD (unchanged), utilization 53.43% (unchanged).

10 Sign-off runs on this build
==============================

``make signoff SIGNOFF_ARGS="--record -j 14"`` on the same build folder
(55 min, the flow and the views current): ``HANDOFF PASS``, then::

   SIGNOFF PASS machakos_div: 30 passed; not applicable: frozen, levels, faults, record

and every own check: ``EM_CHECK PASS``, ``TRUNK_WIDTHS PASS``,
``CLOCK_REPORT PASS`` (slow and fast), ``UTILIZATION PASS 53.43%``, ``SCAN
PASS 8 chains``, ``SCAN_SHIFT PASS``, ``XCHECK PASS 400 cycles``, then the
integrator reports (``TIMING_REPORT PASS``, ``POWER_REPORT PASS 77.96
mW``). Its ``runs/signoff.csv`` is committed.

The release run, ``signoff run signoff/machakos_div.toml --release -j 7
--out build/signoff/release`` at commit b8e34ae in a clean checkout whose
build folder is this one (24 min, side by side with the recording run, so
its record item compared with run 018's record, all 22 figures within 2%)::

   PASS  lock         2 of 2 items passed
   PASS  rebuilt      3 of 3 items passed
   PASS  record       22 of 22 items passed
   SIGNOFF PASS machakos_div: 31 passed; not applicable: frozen, levels, faults

   figures: ... cell_area_um2=9.8374e+05 power_mw=77.96 period_ns=8.398
   setup_slack_ns=0.085864 hold_slack_ns=0.035614 ...

``make antenna-deck`` (``ANTENNA_DECK PASS (kit reading)``) and ``make
antenna-strict`` (``reading strict: 0 items on 0 gate polygons, 0 over any
item``, ``ANTENNA_DECK PASS (strict reading)``) pass on this GDS; run 018's
GDS had three nets over Ant.b in the strict reading.

11 What was not run
===================

The release run was not repeated at the commit that holds the renewed
``runs/signoff.csv``; its record item therefore compared with run 018's
figures. ``make handoff`` from a clean checkout ran as part of this build
(its views current by content). Gate-level simulation time with the
longer D = 511 run of the bench was not measured apart.
