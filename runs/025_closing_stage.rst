.. ===========================================================================
.. 025_closing_stage.rst
.. Closing stage on release 1.1's routed database, and its sign-off
.. ===========================================================================

==================================================================
Run 025: closing stage on release 1.1's routed database, sign-off
==================================================================

Run 025 added the closing stage ``5_4_close`` (``flow/close.tcl``, flow
README section 12.3) after the ECO stage and ran it on the ECO stage's
database of run 022, whose stages up to ``5_3_eco`` were current by content
at commit 92f00c8. The stage ran at 12 threads in 23 min (1,378 s), then
``make final handoff-views`` and the sign-off.

1 Why
=====

Run 022 ended with two sign-off misses (hold -0.0038 ns at the weight
SRAM's ``A_DIN[23]``, capacitance 64.12 fF against 64 at
``u_fft_buffers.u_bank1_branch1_half0.u_macro/A_DOUT[49]``), a register
skew of 0.574 ns in the own clock report, six SRAM leads outside 0.3 to
0.5 ns, and two narrow Metal2 pieces in the trunk check. The ECO stage's
log of run 022 gave the causes:

- its fifth extraction found the hold miss, and the stage ended on its
  round limit (``ROUTED_ECO_ROUNDS`` = 4) without acting on it;
- its SRAM trims swung from round to round (estimate SRAM: lead 0.079 ns,
  trim 4 to 1; later 0.554 ns, trim 1 to 3), since they were counted at
  ``BALANCE_STAGE`` = 0.10 ns where a routed trim cell took 0.157 ns;
- its balance window ended at the latest register, no chain in front of a
  late subtree was ever shortened, and a subtree was moved only where it
  needed 0.75 of a cell or more: the 56 registers below 2.70 ns, behind the
  host line, FFT, reference and operand gates, were never moved;
- the flow's timer read the SRAM output at 64.1 fF as well, but
  ``report_check_types -max_capacitance -violators`` listed no pin, while
  ``report_check_types -max_capacitance -verbose`` showed that pin
  VIOLATED (a scratch session on the ECO stage's database).

2 Trials
========

Two trials ran side by side on copies of the ECO stage's database: A with
the clock balance (12 threads), B with ``CLOSE_BALANCE`` = 0 (3 threads).
Both stopped when round 2 read its parasitics:

.. code-block:: text

   [ERROR STA-1670] build/flow/5_4_round2_slow.spef line 1240494, syntax error

The SPEF gave ``core_clk`` an empty ``*CONN`` section. The database of round
2 held the trunk without its Metal2 run from the pin (y 0.42 to 7.14 um): a
path of one point at the pin, the rest of the net (Metal4 from y 7.14 up
and the two stubs into the balance cells) intact. The round-1 database had
it whole. The router's incremental pass of round 1 had taken the trunk up
and written it back so, in both trials, with and without clock changes, and
with no router marker. The stage now searches each extraction for nets
without terminals, takes their wires up and routes them again once, and
stops if any is still open (commit 92f00c8). The search, given the SPEF of
trial A's round 2, returns ``core_clk``, and none for round 1.

3 The run
=========

Round 1 read the ECO stage's extraction, planned 16 chains of one
``sg13g2_buf_2`` each (cell delay 0.138 ns measured on the tree's chains) and
8 SRAM trims (trim cell 0.157 ns), and routed them:

.. code-block:: text

   CLOSE: 7056 register pins 2.629 to 3.203 ns (0.574 ns), window 2.743 to 3.203 ns, cell 0.138 ns
   CLOSE: clkbuf_3_2_0_u_adapt_engine.u_host_regen.line_clk              85 pins 2.629 to 2.832 ns, 1 cells, launch setup 5.515 ns
   CLOSE: delaybuf_7_core_clk                                           992 pins 2.645 to 2.846 ns, 1 cells, launch setup 1.897 ns
   CLOSE: clkbuf_5_24_0_core_clk_regs                                    71 pins 2.713 to 2.761 ns, 1 cells, launch setup 0.332 ns
   CLOSE: u_adapt_engine.u_weight_ram.u_macro            lead 0.275 ns planned, trim 2 to 1 buffers (lead about 0.432 ns)
   CLOSE: u_channel_estimator.u_estimate_ram.u_macro     lead 0.555 ns planned, trim 1 to 2 buffers (lead about 0.398 ns)
   CLOSE: round 1, 1 corner checks with negative slack, 16 balance chains, 8 SRAM trims, 0 net buffers, ...
   CLOSE: nets without terminals in the extraction, routed again: core_clk

The router again left ``core_clk`` open in round 1; routed again, it came
out whole, and round 2 read its extraction. Round 2 found no corner check
with negative slack and five SRAM outputs above 58.88 fF (8% under the 64
fF limit), each of which got an ``sg13g2_buf_8``; the repair then took 23
slew and 14 capacitance pins within its 10% margins. Round 3 found nothing
to change. The router ended with 0 markers.

.. code-block:: text

   CLOSE: u_fft_buffers.u_bank1_branch1_half0.u_macro/A_DOUT[49] 64.12 fF over 58.88 fF, 1 loads, buffer at (2538.6, 1398.0)
   CLOSE: round 2, 0 corner checks with negative slack, 0 balance chains, 0 SRAM trims, 5 net buffers, ...
   CLOSE: round 3, 0 corner checks with negative slack, 0 balance chains, 0 SRAM trims, 0 net buffers, ...

.. table:: 1 Flow slack (ns) on each extraction

   ===============================  ============  ============  ============
   Extraction                       Slow setup    Fast hold     Slow hold
   ===============================  ============  ============  ============
   ECO stage, last (run 022)        +0.069        -0.004        +0.022
   Round 2, after the balance       +0.064        +0.020        +0.096
   Round 3, the stage's             +0.064        +0.051        +0.126
   ===============================  ============  ============  ============

The worst setup path runs from ``u_delay_line.live_out`` (clock 3.019 ns)
to ``u_adapt_engine.residual0_i[1]`` (2.528 ns, early), -0.491 ns of skew;
neither register's subtree was moved.

``make final`` gave 62,110 cells of 989,554 um² (53.55% utilization, decap
and fill left out), 1,859 ``sg13g2_dlygate4sd3_1`` (run 022: 1,852) and
the same 59,250 decap cells. The ``core_clk`` tree holds 518
``sg13g2_buf_16``, 1,019 ``sg13g2_buf_4``, 39 ``sg13g2_buf_8`` and 108
``sg13g2_buf_2`` balance cells (run 022: 518, 1,019, 33 and 92), counted
with ``scripts/clock_tree_arrivals.tcl`` on the final database. ``make
handoff-views`` passed: every model port within -1.3 to +1.5 ps of flat at
the slow corner and -1.2 to +1.4 ps at the fast corner. The models were
committed (4a06fd3); the abstract was unchanged.

4 Own checks on the final database
==================================

.. code-block:: text

   core_clk registers           7056   2.738   3.201   2.952   0.463     0.249
   core_clk port registers       259   2.771   3.111   2.979   0.340     0.181
   SRAM clock pins                13   2.440   2.596   2.509   0.156     0.512
   CLOCK_REPORT PASS slow corner, SRAM clocks within 0.3 to 0.5 ns early
   TRUNK_WIDTHS PASS every trunk segment at least 2 x default width

The register skew at the slow corner fell from 0.574 to 0.463 ns, under
the 0.5 ns target, and every SRAM lead lies within 0.399 to 0.497 ns. The
trunk check passes with its pin taper read as the run of default-width
pieces joined end to end, at most 3 um and ending on a pin (commit
ddcce9e). Under the earlier rule, one piece only, run 022's database failed
on a three-piece stub of 1.66 um into the first balance cell; under the new
rule both that database and this one pass, and the self test, which narrows
the whole trunk, still fails as it should.

5 Sign-off
==========

``make signoff SIGNOFF_ARGS="--record -j 14"`` ran on this build at commit
4a06fd3 in 59.5 min (3,571 s, with the trial of run 026 and a niced
rebuild beside it). Every check but two passed, and those two failed only
because their misses had closed: the sign-off asks that a pending row whose
item passes be taken out.

.. code-block:: text

   FAIL  electrical   19 of 20 items passed, 119 s
   FAIL  slack        30 of 31 items passed, 119 s
   nothing fails under the pending row machakos_div:slack:hold/*/fast_1p32V_m40C: remove the row
   nothing fails under the pending row machakos_div:electrical:capacitance/*/slow_1p08V_125C: remove the row
   PASS  drc          3 of 3 items passed, 3050 s
   SIGNOFF FAIL machakos_div (not signed off): 28 passed; failed: slack, electrical; not applicable: frozen, levels, faults, record

Its figures: slow setup +0.0644 ns, fast hold +0.0508 ns (slow +0.1259),
peak power 61.29 mW (clock 13.80, sequential 19.85, combinational 11.80,
macros 15.84 mW), IR drop 0.42% at peak, clock skew 0.441 ns and port skew
0.237 ns as the sign-off reads them. Every own check passed: EM (worst
0.653 of the allowance at 1.25 x peak, a VDD Metal1 rail segment), drop
0.505% on VDD and 0.525% on VSS at 1.25 x peak, trunk widths, the clock
report, utilization 53.55%, scan shift, the reset check, and the timing and
power reports. The ``runs/signoff.csv`` that this run wrote was not
committed: setup stayed under release 1.0's +0.086 ns, and run 026 took the
stage one step further before the recorded run.

6 What failed or went unchecked
===============================

- Slow setup +0.0644 ns stayed under release 1.0's +0.086 ns: the closing
  rounds repaired only to ``ROUTED_SETUP_MARGIN`` (0.05 ns). Run 026 adds a
  setup target to the stage.
- ``launch_setup``, which holds a subtree's chain back where the paths it
  launches would drop under ``CLOSE_SETUP_FLOOR``, kept the slack of the
  last path group that the timer returned rather than the least. Run 026
  fixed it; its first round planned the same 16 chains.
- The first trials' two stops on the open trunk are the router's; the
  stage routes such a net again but does not find why the router opened
  it.
- The tree still holds 518 ``sg13g2_buf_16`` and 1,859 hold cells, more
  than release 1.0's 461 and 1,354.
- The antenna decks were not run on this GDS, and the record of this
  build's stages before ``5_4_close`` is run 022's (routed at 8 threads,
  the ECO stage at 12); no rebuild from an empty folder was made of this
  database.
