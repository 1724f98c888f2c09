.. ===========================================================================
.. 016_eco_closure.rst
.. ECO stage with extraction-decided hold cells, SRAM retap and crossing
.. buffers, on run 015's routed database
.. ===========================================================================

===========================================================================
Run 016: ECO stage closing hold, the SRAM lead and most electrical misses
===========================================================================

Run 016 starts from run 015's routed database (``5_2_droute.odb``, whose
stamp did not change) and runs ``5_3_eco``, ``6_final``, the sign-off and
the project's own checks again with the changes that run 015 called for
(``runs/015_make_signoff.rst``): delay cells decided on the extraction for
hold, a move up the tree for an SRAM clock with no trim left, and a buffer
at the driver of nets across an SRAM. In the try that counts, ``make eco``
ran the stage at commit 5987578, and ``make signoff SIGNOFF_ARGS="--record
-j 14"`` the rest at commit 987d3a3, which changed only the pending rows.

First try: a crash
==================

The first try (commit 76c7f1f) stopped in the first round::

   ECO: u_channel_estimator.u_estimate_ram.u_macro/A_DIN[34] hold -0.128 ns, setup 4.813 ns, 1 delay cells
   .../stl_vector.h:1149: ... Assertion '__n < this->size()' failed.
    7# sta::Properties::getProperty(sta::PathEnd*, ...)

The setup search for the first hold endpoint freed the path ends of the
hold search that the loop was still reading. The misses are now read out
before any other search. The same try showed that 42 of the 46 hold misses
of the first round lay on the estimate SRAM's inputs, whose clock the same
round moves; their pins are now left to the repair for that round.

Second try: the router over the weight SRAM
===========================================

The second try (commit ebb200e) buffered all 34 violating nets, those
across the weight SRAM too. Router markers after each iteration
(``logs/5_3_eco.log``)::

   round 1 route    845 210 122 70 60 53 53 26 ... 5 5 2 2 2 2 2 2 2 2   (40 iterations, 2 left)
   round 1 antenna  72 57 22 18 18 5 4 4 4 4 4 4 3 3 ... 3                (3 left)
   round 2 route    226 92 91 20 20 5 5 5 5 4 4 ... 4                     (4 left)
   round 2 antenna  35 15 11 5 5 ... 5                                    (5 left)

Every marker lay on TopMetal1 over the weight SRAM's pin edge, at x =
1,095 to 1,161 um and y = 369 to 377 um (the macro spans y = 321 to 385
um), for example::

   violation type: Metal Spacing
       srcs: net:_31624_ net:net38471
       bbox = (1159.5400, 369.6200) - (1161.1600, 376.7200) on Layer TopMetal1

``net26722``, the net of run 014's third attempt, had its new buffer at
(1,174.6, 425.2) um, just north of that spot, with its eight loads south of
the macro. A scratch session on the database after round 1
(``5_3_round2.odb``, 3 threads) took up the wires of the six nets at the
three markers and routed again: ``83 40 16 16 5 5 5 5 5 5``, so a rip-up
does not clear the spot. The try was stopped. Nets across the weight SRAM
(``CROSSING_KEEP_MACROS``) are now left unbuffered, and the nets at
markers left after a router call are taken up and routed again
(``ROUTE_RETRIES``), which the scratch session did not show to help.

Third try: the run that counts
==============================

Each round's extraction and what it decided::

   round 1   setup -0.094 (1), fast hold -0.128 (46), 40 electrical violations
             1 port tap, 4 sink buffers, 27 net buffers, 3 SRAM trims, 1 SRAM tap,
             2 shift-mode hold chains, 4 hold cells; 7 nets across the weight SRAM left alone
             estimate SRAM: lead 0.158 ns, no trim left, sram_clock_1 to
             clknet_1_1_1_sram_clock_north (lead about 0.536 ns), trim 0 to 1 buffers
             RSZ: 5 buffers in 77 nets, 9 hold buffers
             route 645 115 54 5 4 4 1 1 1 1 0; antenna (6 diodes) 129 49 48 20 17 16 16 0
   round 2   setup +0.049, fast hold -0.028 (3), 12 electrical violations
             2 net buffers, 3 hold cells; RSZ: 9 hold buffers
             route 154 44 41 11 9 9 1 0; antenna (5 diodes) 8 7 5 0
   round 3   setup +0.083, fast hold +0.050, 10 electrical violations; route 0
   round 4   setup +0.083, fast hold +0.050, 10 electrical violations (report only)

The stage took 1,392 s. The estimate SRAM now leads its registers by
0.361 ns, and every SRAM by 0.361 to 0.452 ns at the slow corner
(``5_3_round2_sram_clocks.rpt``). The ten electrical violations left are
the seven nets across the weight SRAM: 6 slew pins (worst
``u_adapt_engine.filter_a1[3]`` D at 3.07 ns against 2.51 ns) and 4
capacitance pins (worst ``_70281_/Y`` at 0.36 pF against 0.30 pF).

Sign-off
========

``6_final`` took 70 s: 61,383 cells without fill, 983,349 um2, 53.42% of
the core with the macros. The sign-off took 54 minutes (DRC 2,850 s, LVS
995 s). Verdict::

   SIGNOFF OPEN machakos_div (not signed off): 28 passed; open: electrical;
   not applicable: frozen, rebuilt, levels, faults, record

   PASS  slack        30 of 30 items passed, 100 s
   OPEN  electrical   13 of 19 items passed, 98 s
     fail slew/func/slow_1p08V_125C: 6 pins over; worst u_adapt_engine.filter_a1[3]$_DFF_P_/D 3.069 ns (at most 2.507)
     fail capacitance/func/slow_1p08V_125C: 4 pins over; worst _70281_/Y 355.2 fF (at most 300), _70423_/Y 338.7 fF
     fail capacitance/func/typ_1p20V_25C: 2 pins over; worst _70281_/Y 318.7 fF (at most 300), _70423_/Y 304.1 fF
     (the same in shift)
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed, 2850 s
   PASS  lvs          13 of 13 items passed, 995 s

Recorded figures (``runs/signoff.csv``): setup slack +0.083326 ns, hold
slack +0.01315 ns, power 77.99 mW, wire length 4,164,520 um, cell area
983,349 um2. The only open item is the one under the pending row: the
seven nets across the weight SRAM, whose drivers are three ``o21ai_1``,
two ``inv_1``, a ``buf_1`` and a scan flop (``sg13g2_sdfrbpq_1``), each
with loads on the other side of the macro by the ECO stage's straight-line
test.

The project's own checks (``make own-checks``) all pass:

- EM: worst VDD segment Metal1 at a ratio of 0.445, worst VSS segment 0.482,
  worst via TopVia2 at 0.080 of the allowance at 1.25 times peak;
- IR drop: VDD 0.556% and VSS 0.526% at peak (0.696% and 0.658% at 1.25
  times peak), against 2% at 1.25 times peak;
- trunk widths: every root segment at twice the default width;
- clock report: every SRAM clocked 0.362 to 0.452 ns before its registers
  at the slow corner (estimate SRAM 0.362 ns); port registers within 0.414
  ns (core_clk) and 0.062 ns (reg_clk) of their clock's mean;
- utilization 53.42%, scan shift through all 8 chains, four-state reset
  over 400 cycles.

Against run 015: hold from -0.007 ns to +0.013 ns, setup from +0.054 ns to
+0.083 ns, electrical pins at the slow corner from 24 to 10, and the
estimate SRAM's lead from 0.160 ns to 0.362 ns.

Open
====

The seven nets across the weight SRAM need a fix that leaves the router
room over the macro's pin edge: a larger driver where the cell has one
(``inv_1`` to ``inv_4``, ``buf_1`` to ``buf_4``), which keeps the net in
one piece, and for the three ``o21ai_1`` a buffer on the load side, south
of the macro, away from the pin edge. Neither was tried in this run.
