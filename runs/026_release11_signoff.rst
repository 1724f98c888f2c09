.. ===========================================================================
.. 026_release11_signoff.rst
.. Closing stage with a setup target, and the release 1.1 sign-off
.. ===========================================================================

=====================================================================
Run 026: closing stage with a setup target, release 1.1 sign-off
=====================================================================

Run 026 gave the closing stage a setup target and signed release 1.1 off on
the database that it made. The stages up to ``5_3_eco`` are run 022's, built
from an empty build folder (routing at 8 threads, the ECO stage at 12) and
current by content at every commit of this run; ``5_4_close`` ran at 12
threads.

1 Setup target
==============

Run 025 ended at slow setup +0.064 ns, under release 1.0's +0.086 ns. Its
worst paths all start at ``u_delay_line.live_out`` and end at the adaptive
engine's residual registers, through an ``sg13g2_buf_1`` fanout buffer with
eight loads (0.263 ns slew):

.. code-block:: text

   0.064 u_delay_line.live_out$_SDFFE_PP0P_/Q -> u_adapt_engine.residual0_i[1]$_SDFFE_PP0P_/D
   0.068 u_delay_line.live_out$_SDFFE_PP0P_/Q -> u_adapt_engine.residual1_i[1]$_SDFFE_PP0P_/D
   0.082 u_delay_line.live_out$_SDFFE_PP0P_/Q -> u_adapt_engine.residual1_q[14]$_SDFFE_PP0P_/D
   0.152 u_fft_buffers.read_select_delay2[2]$_SDFF_PN0_/Q -> u_fft_engine.sample_a[9]$_DFFE_PP_/D

The closing rounds had repaired only to ``ROUTED_SETUP_MARGIN`` (0.05 ns).
Slow setup under ``CLOSE_SETUP_TARGET`` (0.10 ns) now calls for a round of
its own, and the repair works to that margin (commit 91e0e27). The same
commit takes the least slack over the path groups where the stage judged a
subtree's launch setup and its own worst setup; it had kept the last
group's. A first trial, with the worst setup still read from the last
group, ended at +0.152 ns and stopped on a closed file channel at its very
end after its script had been edited under it; its database was not used.

The stage then ran in 26 min (1,561 s). Round 1 planned the same 16 chains
and 8 trims as run 025 and again had to route the ``core_clk`` trunk a
second time. Round 2's repair resized one cell and took setup from +0.064
to +0.152 ns, and 7 hold buffers took fast hold from +0.020 to +0.051 ns;
round 3 found nothing:

.. code-block:: text

         0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |    0.064 | ... | u_adapt_engine.residual0_i\[1\]$_SDFFE_PP0P_/D
      final |       0 |       1 |        0 |      0 |     0 |    +0.0% |    0.152 | ... | u_fft_engine.sample_a\[9\]$_DFFE_PP_/D
   [INFO RSZ-0032] Inserted 7 hold buffers.
   CLOSE: round 3, 0 corner checks with negative slack, 0 balance chains, 0 SRAM trims, 0 net buffers, ...

``make final`` gave 62,110 cells of 989,556 um² (53.55%), 1,859
``sg13g2_dlygate4sd3_1`` and 537 ``sg13g2_buf_16`` in all. ``make
handoff-views`` passed (every model port within -1.3 to +1.5 ps of flat);
the slow model changed and was committed (c9e3ff6), the fast model and the
abstract did not.

2 Sign-off
==========

``make signoff SIGNOFF_ARGS="--record -j 14"`` ran on this build at commit
c9e3ff6 in 53.5 min (3,210 s; a rebuild at the lowest priority and the
antenna decks ran beside it) and renewed ``runs/signoff.csv``, committed as
9554d41. Every check passed:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 118 s
   PASS  electrical   19 of 19 items passed, 113 s
   PASS  lvs          13 of 13 items passed, 974 s
   PASS  drc          3 of 3 items passed, 2707 s
   SIGNOFF PASS machakos_div: 30 passed; not applicable: frozen, levels, faults, record

Its figures: slow setup +0.152 ns, fast hold +0.051 ns (slow +0.126 ns),
peak power 61.29 mW at the typical corner in the peak window from
1,675,121 to 2,432,771 ns of the workload run (FFT on both branches while
both adaptive loops run): clock 13.80, sequential 19.85, combinational
11.80 and macros 15.84 mW. IR drop 0.42% at peak; clock skew 0.441 ns and
port skew 0.237 ns as the sign-off reads them; 0 router markers and 0 DRC
violations. Of 30 mutants, 28 are caught (93.3%), and 17 of 20 in control
logic (85%).

``make signoff SIGNOFF_ARGS="--release -j 14"`` then ran at commit 9554d41,
which holds that record, on the same build, its stages current by content
(``make final`` and ``make handoff-views`` ran no stage). It ran in
28.9 min (1,731 s) and passed every check under the release bars, the
record within 2% of the committed figures:

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  slack        30 of 30 items passed, 137 s
   PASS  drc          3 of 3 items passed, 1237 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS machakos_div: 31 passed; not applicable: frozen, levels, faults

Its own checks and hand-off reports passed as in the record run (EM 0.653,
trunk widths, clock report 0.463 ns, utilization 53.55%, scan shift, reset
check, timing and power reports).

.. table:: 1 Release 1.0 (run 020) against release 1.1 (this run)

   ====================================  ===============  ===============  ==============
   Figure                                Release 1.0      Release 1.1      Target
   ====================================  ===============  ===============  ==============
   Peak power, typical (mW)              77.96            61.29            66.0 at most
   Clock / sequential (mW)               22.20 / 28.29    13.80 / 19.85
   Combinational / SRAMs (mW)            11.63 / 15.85    11.80 / 15.84
   Slow setup (ns)                       +0.086           +0.152           +0.086
   Fast hold (ns)                        +0.036           +0.051           +0.036
   core_clk register skew, slow (ns)     1.548            0.463            0.5 at most
   IR drop at peak, VDD / VSS            0.556% / 0.526%  0.404% / 0.420%
   EM at 1.25 x peak, worst              0.486            0.653            1.0 at most
   Cells, hold and delay cells           61,430, 1,354    62,110, 1,859
   Utilization                           53.43%           53.55%           52 to 54%
   ====================================  ===============  ===============  ==============

3 Own checks
============

The record run's own checks all passed:

.. code-block:: text

   EM_CHECK PASS every supply segment and via under 60% of the LEF limit at 1.25 x peak
   VDD IR drop 4.85 mV (0.404%) at peak, 6.06 mV (0.505%) at 1.25 x peak of 1.201 V against 2%
   VSS IR drop 5.04 mV (0.420%) at peak, 6.30 mV (0.525%) at 1.25 x peak of 1.200 V against 2%
   TRUNK_WIDTHS PASS every trunk segment at least 2 x default width
   core_clk registers           7056   2.738   3.201   2.952   0.463     0.249
   core_clk port registers       259   2.771   3.111   2.979   0.340     0.181
   CLOCK_REPORT PASS slow corner, SRAM clocks within 0.3 to 0.5 ns early
   UTILIZATION PASS 53.55%
   SCAN_SHIFT PASS build/flow/final/machakos_div.v
   XCHECK PASS 400 cycles
   POWER_REPORT PASS 61.29 mW

The worst EM ratio is 0.653 at a VDD Metal1 rail segment of 0.44 um beside
a clock buffer. The clock report's register skew, 0.463 ns, is the latest
arrival with the SDC's derates over every ``core_clk`` register, the SRAM
pins and the clock gates' own pins apart; the sign-off's own clock item
reads 0.441 ns.

``make antenna-deck`` passed on the GDS (kit reading, 0 items).
``make antenna-strict`` failed:

.. code-block:: text

   OVER ratio 230.9 gate (725.605,364.425;725.605,365.41;725.735,365.41;725.735,364.425) rules Ant.b_Metal3 ...
   OVER ratio 230.9 gate (725.605,366.45;725.605,367.01;725.735,367.01;725.735,366.45) rules Ant.b_Metal3 ...
   ANTENNA_DECK FAIL 2 gate polygons over any item (strict reading)

Both gates lie inside ``u_delay_line.u_branch1_ram.u_macro`` (placed at
535.2, 321.3 um), 190.4 um from its west edge, beside its pins
``A_ADDR[6]`` (x 192.28 um in the macro) and ``A_BIST_ADDR[6]`` (192.79
um). The row stands in ``signoff/pending``.

4 What failed or went unchecked
===============================

- The strict antenna reading at one SRAM (section 3); no diode was added.
- The record and release runs were made on run 022's stages, built from an
  empty folder with routing at 8 threads, and the closing stage of this
  run. Run 027 rebuilt it from an empty
  folder at commit 9554d41 (``make route ROUTE_THREADS=8``, then ``make
  final handoff-views``): every database, the netlist and the views came out
  byte for byte equal, the GDS equal by ``strmcmp``.
- The tree holds 518 ``sg13g2_buf_16`` and 1,859 hold and delay cells,
  more than release 1.0's 461 and 1,354.
- The router opened the ``core_clk`` trunk in round 1 again; the stage
  routed it again, and why the router opens it was not traced.
