.. ===========================================================================
.. 017_weight_sram_nets.rst
.. Nets across the weight SRAM: larger drivers and driver buffers
.. ===========================================================================

===========================================================================
Run 017: nets across the weight SRAM
===========================================================================

Run 016 left one open item: six slew and four capacitance pins at the slow
corner on seven nets with pins on both sides of the weight SRAM, which the
ECO rounds left unbuffered (``runs/016_eco_closure.rst``). Their drivers::

   _00045_, _00048_, _00043_   sg13g2_o21ai_1   slew   1 load each (filter_a1[3], [6], [1] D)
   _31970_, _32059_            sg13g2_inv_1     cap    3 loads each
   net26722                    sg13g2_buf_1     cap    8 loads (place26723)
   stage_valid[12]             sg13g2_sdfrbpq_1 cap    2 loads

A larger driver keeps such a net in one piece, so that its routed crossing
stays as it is apart from the pin. ``inv_1`` and ``buf_1`` take the ``_4``
size. ``o21ai`` has no larger size in the library, and a buffer on the
loads' side would see the same slew at its own input, so the three
``o21ai_1`` nets take a buffer at the driver; they lie at x = 1,420 to
1,496 um, away from run 016's markers at x = 1,095 to 1,161 um. The scan
flop stays, since ``sdfrbpq_2`` is barred (``DONT_USE_CELLS``).

Scratch run
===========

The stage on the routed database of runs 015 and 016 with
``CROSSING_KEPT_FIX=1`` (``build/flow_y``, 8 threads, so its routes differ
from a 12-thread run)::

   round 1   40 electrical violations; 30 net buffers, 3 driver sizes, 3 SRAM trims, 1 SRAM tap, 4 hold cells
             route 648 154 91 17 16 16 1 1 1 1 0; antenna 104 25 10 1 1 0
   round 2   setup +0.050, fast hold -0.079 (4), 1 electrical violation; 1 net buffer, 4 hold cells
             route 88 45 38 3 3 0; antenna 15 3 1 0
   round 3   setup +0.063, slow hold +0.157, fast hold +0.050, 0 electrical violations
             (nothing to change: the stage ends)
   Router DRC markers 0

No router marker stayed over the weight SRAM. ``CROSSING_KEPT_FIX`` is 1
from commit 9cedf28 on.

The run
=======

``make eco`` ran the stage at commit 083ff61 on the same routed database
(12 threads), and ``make signoff SIGNOFF_ARGS="--record -j 14"`` the rest at
commit 2595ec1, which empties ``signoff/pending``. The stage repeated the
scratch run marker for marker and figure for figure::

   round 1   route 648 154 91 17 16 16 1 1 1 1 0; antenna 104 25 10 1 1 0
   round 2   setup +0.050, fast hold -0.079 (4), 1 electrical violation
             route 88 45 38 3 3 0; antenna 15 3 1 0
   round 3   setup +0.063, slow hold +0.157, fast hold +0.050, 0 electrical violations

It took 1,144 s.

Sign-off
========

``6_final`` took 76 s: 61,387 cells without fill, 983,436 um2, 53.43% of
the core with the macros. The sign-off took 55 minutes (DRC 2,966 s, LVS
976 s)::

   PASS  electrical   19 of 19 items passed, 125 s
   PASS  slack        30 of 30 items passed, 126 s
   PASS  clocks       16 of 16 items passed, 253 s
   PASS  lvs          13 of 13 items passed, 976 s
   PASS  drc          3 of 3 items passed, 2966 s
   SIGNOFF PASS machakos_div: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Recorded figures (``runs/signoff.csv``): setup slack +0.062625 ns, hold
slack +0.034917 ns, power 77.97 mW, wire length 4,163,190 um, cell area
983,436 um2. The own checks all pass: EM (worst segment Metal1 at a ratio
of 0.445 on VDD and 0.485 on VSS), IR drop (VDD 0.556%, VSS 0.526% at
peak), trunk widths, the clock report (every SRAM 0.370 to 0.457 ns early
at the slow corner, port registers within 0.415 ns of the core_clk mean),
utilization 53.43%, scan shift through 8 chains and the four-state reset.

ECO stage as signed off
=======================

With this run the ECO stage had closed what runs 013 to 016 left open, each
change on a report:

- It reads the SDC again after each extraction, so its port budgets take
  sign-off's reference pin (run 014, -0.210 ns setup from ``host_ready``).
- It puts delay cells in front of endpoints that miss hold on the
  extraction (run 015, one endpoint at -0.007 ns that the repair, on its
  own estimate, read as met).
- It moves an SRAM's clock buffer up its tree when no trim is left (run
  015, the estimate SRAM 0.160 ns early).
- Nets across an SRAM take a buffer at their driver, and those across the
  weight SRAM, where such buffers held the router over the macro's pin edge
  in runs 014 and 016, take a larger driver or a buffer at the driver only
  (run 016, ten slew and capacitance pins on seven such nets).

A detailed route in a new session takes up only the changed nets, so the
stage takes about 20 minutes here (1,144 s in this run), three rounds of
edits and routing included.

Left as they are
================

A delay cell sits on the scan input of ``u_fft_buffers.capture[443]``. Scan
shift passes with it. The flow's own report counts antenna diodes as fanout
and shows 18 and 11 on two level-7 clock buffers. The sign-off's clock item
does not count diodes and passes.
