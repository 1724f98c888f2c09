.. ===========================================================================
.. 034_release15_closing.rst
.. Release 1.5, the closing stage mended for run 033's misses
.. ===========================================================================

=====================================================================
Run 034: release 1.5, the closing stage mended for run 033's misses
=====================================================================

Run 034 ran the closing stage again on run 033's database of the ECO stage,
in a copy of run 033's build folder, so every stage database up to
``5_3_eco`` is run 033's byte for byte. Only ``flow/close.tcl`` and the
closing settings in ``flow/flow.mk`` changed. Two tries stopped on faults
of the new code (section 2). The third ran ``5_4_close`` and the later
stages at commit 68110c7, and ``make signoff SIGNOFF_ARGS="--record -j
14"`` ran at e5ce569, after 1fd72f0 added the renewed hand-off models
(section 4). The release run at ce2efaf, which holds the record, gave
SIGNOFF PASS, and ce2efaf is release 1.5.

1 Run 033's misses and their causes
===================================

Run 033 failed the sign-off on two scan flop outputs over the 300 fF limit
of ``sg13g2_sdfrbpq_1``, and missed the utilization band and the
``core_clk`` skew bound in the own checks.

Both outputs drive loads on both sides of the weight SRAM. Their routes
run about 1.2 mm on Metal5 round the east end of the macro, because
Metal1 to Metal4 are blocked over it and the delay SRAMs close its west
end (``u_adapt_engine.weight_new[14]``: Metal5 1,197.6 um, Metal4 143.3
um, Metal3 107.8 um). The ECO stage leaves nets across the weight SRAM
whole (``CROSSING_KEEP_MACROS``), and a scan flop has no larger size to
take. The closing rounds now give such a net a ``NET_BUFFER`` 10 um beyond
the halo of the macro's open end, which drives the loads across the macro,
so that each part carries about half the detour.

The closing stage balanced the clock in round 1 only. It planned the
registers into a window of 0.46 ns and routed 2.760 to 3.295 ns, because
chain cells gave less than their measured mean delay. A second balance
round now plans on the routed chains of the first.

The routed utilization of 54.13% came with 2,145 hold cells. On run 033's
last extraction 1,171 of the 2,139 cells of the repairs had more than 0.35
ns of hold slack at their output, because the repairs of the clock tree,
routing and ECO stages put them in on their own stage's arrivals. The
closing stage now tries such a cell without, and takes it out where every
pin behind it keeps 0.15 ns of hold slack at both corners.

The closing stage's hold test read ``sta::worst_slack_scene`` in seconds
and compared it with a target in ns, so every closing round of runs 032
and 033 repaired hold and the stage ran to its round limit. The reading is
now scaled to ns.

2 Tries
=======

The first try balanced in rounds 1 and 2 and took the hold cells out in
round 3. Round 2 also lifted two leaf buffers that lay 0.006 ns below the
window, each by a first chain cell, and their registers came earlier
(``clkbuf_leaf_95_u_fft_engine.gated_clk`` from 2.829 to 2.770 ns,
``clkbuf_leaf_18`` from 2.827 to 2.782 ns), so the spread read 0.524 ns
on round 3's extraction. Round 3 took 701 of 1,028 cells out, and the
repair then stopped the stage:

.. code-block:: text

   CLOSE: 701 of 1028 hold cells taken out, 11447.0 um2
   [ERROR EST-0104] inconsistent parasitics state

Round 2 now lifts only subtrees that start more than ``CLOSE_SKEW_LIFT``
(0.48 ns) below the latest register, and the parasitics are estimated
again after the cells come out. In the second try round 2 lifted seven
subtrees and left the registers at 2.816 to 3.294 ns (0.479 ns). Round 3
took 703 of 1,032 cells out, and the detailed router crashed at the route
after them, in its pin access:

.. code-block:: text

   CLOSE: 703 of 1032 hold cells taken out, 11479.7 um2
   Signal 11 received
    3# drt::FlexGCWorker::Impl::initDesign(drt::frDesign const*, bool) in /usr/local/bin/openroad.bin
    4# drt::FlexGCWorker::Impl::initPA0(drt::frDesign const*) in /usr/local/bin/openroad.bin

The router keeps its design through an OpenROAD session, and cells taken
out between two of its routes left it with instances that no longer
exist. The cells now come out in round 1, after its balance chains and
before the session's first detailed route. The second try's log was
overwritten by the third, and the lines above were copied from it while
it ran.

3 Build
=======

The closing stage took 4,495 s, and the taper, metal and final stages 169
s:

.. code-block:: text

   5_3_eco.odb      8ad43a612ac4   run 033's
   5_4_close.odb    b0aa30e324a3   4,495 s
   5_4_taper.odb    f07e4add23d9      25 s

Round 1 took 593 of 842 candidate cells out, round 2 lifted two subtrees,
and round 3 placed the two repeaters. Rounds 5 and 6 repaired setup toward
the 0.17 ns target, and the stage ended on its round limit with no router
marker:

.. code-block:: text

   CLOSE: round 1, 0 corner checks with negative slack, 24 balance chains, 3 SRAM trims, ... 842 hold cells to try without
   CLOSE: 593 of 842 hold cells taken out, 9683.5 um2
   CLOSE: 7173 register pins 2.812 to 3.295 ns (0.483 ns), window 2.835 to 3.295 ns, cell 0.132 ns
   CLOSE: round 2, 1 corner checks with negative slack, 2 balance chains, 8 SRAM trims, ...
   CLOSE: u_adapt_engine.stage_valid\[3\] 1 loads across u_adapt_engine.u_weight_ram.u_macro, buffer at its open end (1786.5, 353.5)
   CLOSE: u_adapt_engine.weight_new\[14\] 2 loads across u_adapt_engine.u_weight_ram.u_macro, buffer at its open end (1786.5, 353.5)
   CLOSE: round 7, 0 corner checks with negative slack, 0 balance chains, 0 SRAM trims, ...
   slow   setup       0.128      0.000          0
   fast   hold        0.070      0.000          0
   Router DRC markers 0
   Utilization 53.93% (63118 cells, 1007928 um2 of cells, 1610339 um2 of macros, core 4854845 um2)

The hand-off check passed at both corners, every model port within -1.6
to +1.7 ps of flat timing. Both timing models changed and were committed
before the recording run, and the abstract did not.

.. image:: 034_root_core_clk.png
   :width: 600

.. image:: 034_root_reg_clk.png
   :width: 600

4 Sign-off
==========

The recording run at e5ce569 took 68.8 min (4,128 s) with the own checks
and the hand-off reports, beside the kit's antenna deck, with the locked
limits compared. Its first start at 1fd72f0 was stopped after 16 minutes,
because the electrical group failed on the pending row of run 033's
capacitance miss, under which nothing failed any longer; e5ce569 takes
the three rows of run 033's misses out of ``signoff/pending``:

.. code-block:: text

   FAIL  electrical   19 of 20 items passed, 142 s
         fail pending/capacitance/*: nothing fails under the pending row machakos_div:electrical:capacitance/*: remove the row

The second start gave SIGNOFF PASS:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  electrical   19 of 19 items passed, 152 s
   PASS  slack        30 of 30 items passed, 155 s
   PASS  clocks       16 of 16 items passed, 265 s
   PASS  routing      6 of 6 items passed, 958 s
   PASS  lvs          13 of 13 items passed, 1250 s
   PASS  drc          3 of 3 items passed, 3368 s
   SIGNOFF PASS machakos_div: 30 passed; not applicable: frozen, levels, faults, record
   capacitance/func/slow_1p08V_125C 0 pins over; worst u_adapt_engine.u_host_regen.line[8][29]$_DFFE_PP_/Q 296.7 fF (at most 300)

It changed ``runs/signoff.csv`` in setup, hold, power, cell area and wire
length, which ce2efaf holds. Every own check passed:

.. code-block:: text

   EM_CHECK PASS every supply segment and via under 60% of the LEF limit at 1.25 x peak
   VDD worst segment Metal1 (1231.48 963.90) to (1231.74 963.90), 0.149 mA over 0.44 um, 0.3386 of 0.600 mA/um, ratio 0.564
   VSS worst segment Metal1 (1170.43 536.76) to (1171.38 536.76), 0.159 mA over 0.44 um, 0.3619 of 0.600 mA/um, ratio 0.603
   TRUNK_WIDTHS PASS every trunk piece from core_clk and reg_clk at least 2 x default width, every via 2 cuts or more but 2 on cell pins too small for them
   core_clk registers           7173   2.830   3.294   3.046   0.464     0.248
   CLOCK_REPORT PASS slow corner, SRAM clocks within 0.3 to 0.5 ns early
   UTILIZATION PASS 53.93%
   SCAN PASS 8 chains
   XCHECK PASS 400 cycles
   BASE_LAYERS PASS 11 base layers equal by XOR, 240996 instances equal
   ANTENNA_DECK PASS (kit reading)
   ANTENNA_DECK PASS (strict reading)

The release run (``make signoff SIGNOFF_ARGS="--release -j 14"``) at
ce2efaf, which holds the record, took 31.1 min (1,865 s) on the same build
and gave SIGNOFF PASS under the release bars, the record compared:

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  lock         3 of 3 items passed, 1 s
   PASS  ir           2 of 2 items passed, 1094 s
   PASS  drc          3 of 3 items passed, 1225 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS machakos_div: 31 passed; not applicable: frozen, levels, faults

Table 1 sets run 034 against run 033 and release 1.4.

.. table:: 1 Release 1.4 (run 032), run 033 and run 034

   ====================================  ===============  ===============  ===============  ==============
   Figure                                Release 1.4      Run 033          Run 034          Target
   ====================================  ===============  ===============  ===============  ==============
   Cell area, routed (um2)               989,229          1,017,407        1,007,928
   Utilization                           53.55%           54.13%           53.93%           52 to 54%
   Hold and delay cells                  1,848            2,145            1,553
   Peak power, typical (mW)              61.22            61.74            61.67            66.0 at most
   Slow setup (ns)                       +0.178           +0.164           +0.130           0 at least
   Fast hold (ns)                        +0.043           +0.071           +0.070           0 at least
   core_clk register skew, slow (ns)     0.488            0.535            0.464            0.5 at most
   SRAM clock lead, slow (ns)            0.394 to 0.476   0.398 to 0.479   0.380 to 0.465   0.3 to 0.5
   Outputs over their capacitance limit  0                2                0                0
   IR drop at 1.25 x peak, VDD / VSS     0.505% / 0.524%  0.516% / 0.496%  0.515% / 0.495%  2% at most
   EM at 1.25 x peak, worst              0.654            0.606            0.603            1.0 at most
   Trunk vias, two-cut / single-cut      11 / 2           13 / 2           13 / 2
   ====================================  ===============  ===============  ===============  ==============

5 What failed or went unchecked
===============================

- Two tries of the closing stage stopped on faults of its new code
  (section 2). The second try's log was overwritten by the third.
- The slow setup slack (+0.130 ns) stays under the closing stage's 0.17 ns
  target, which its rounds 5 and 6 could not reach, and the stage ended on
  its round limit. It is 0.034 ns below run 033's.
- The worst output capacitance is 296.7 fF of 300 fF, at
  ``u_adapt_engine.u_host_regen.line[8][29]``, and utilization 53.93% lies
  0.07 points under the top of its band.
- Mutants 11, 16, 91, 97 and 109 survive, as in run 033, and the mutant
  group passes.
- The own checks' self tests did not run on this build, and ``make
  release13`` and its two checks did not run.
- The testbench README (locked) still describes the slope case by its
  offsets of -50, 0 and +50 samples and its earlier cycle count.
