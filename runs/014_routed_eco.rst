.. ===========================================================================
.. 014_routed_eco.rst
.. ECO rounds on the routed database of run 013
.. ===========================================================================

===========================================================================
Run 014: ECO rounds on the routed database
===========================================================================

Run 014 starts from the routed database of run 013 (``5_2_droute.odb``,
commit 4a7c7a2). Only the stages from ``5_3_eco`` on changed their stamps,
so ``make eco`` and then ``make signoff SIGNOFF_ARGS="--record -j 14"`` ran
``5_3_eco``, ``6_final`` and the sign-off on the build folder of run 013.
The stage ``5_3_eco`` (``flow/eco.tcl``, ``flow/shift_hold.tcl``) is new: it
runs ECO rounds in a session of its own, each decided on a fresh extraction.
The run that counts is the fourth attempt, at the content of commit
b8cd8e8.

Probe: routing in a new session
===============================

Run 007 had found that a detailed route in a new session started over on
the whole design. A probe on run 013's database (``5_3_eco.odb``, a scratch
script) put one delay cell on ``u_adapt_engine.filter_a1[17]`` inside
``global_route -start_incremental`` and ``-end_incremental`` and called
``detailed_route`` at 12 threads::

   markers after each iteration    8 8 2 0
   [INFO DRT-0267] cpu time = 00:40:33, elapsed time = 00:03:55

The router took up only the changed net, so run 007's restart more likely
came from the 77 nets whose wires had been removed after DRT-1010 than
from the new session itself.

Causes of run 013's misses
==========================

Scratch reports on run 013's extraction (``5_3_eco_slow.spef``) gave the
cause of each miss:

- The two port registers over the skew bound (``branch0_ready``,
  ``u_input_join.valid0``) share the leaf ``clkbuf_leaf_562`` at (1,168,
  272) um, 3.589 ns against a mean of 3.026 ns. Its path crosses the weight
  SRAM row twice (``clkbuf_2_2_2`` at y = 295, ``clkbuf_3_4_0`` at y = 529,
  0.34 and 0.38 ns on those two wires). A ``buf_8`` or ``buf_16`` in its
  place gave only 3.539 or 3.531 ns, while the leaf ``clkbuf_leaf_564``, 82
  um away, clocks its registers at 3.203 ns.
- The two clock pins over the slew bar (``u_fft_buffers.capture[186]``,
  ``u_fft_engine.twiddle_capture[7]``, 0.275 and 0.267 ns at the slow corner)
  hang straight on level-7 nets whose drivers stand 520 and 690 um away
  (Manhattan), each beside a leaf buffer of the same net.
- The shift-mode hold misses lie on ``core_rst_n`` and ``reg_rst_n`` to the
  first synchronizer stage. The flow's timing of the shift SDC on the same
  extraction read -0.320 and -0.077 ns.

First three attempts
====================

1. The first attempt stopped 6 minutes in, on EST-0104 in ``insert_buffer``:
   the port tap edits the database directly, and the next edit needs a fresh
   placement estimate. Each kind of edit is now made on its own estimate.
2. The second attempt ran two rounds. Its first round's ``repair_design``
   found 39 slew and 48 capacitance violations and inserted 7 buffers in 87
   nets, and after routing the same 39 violators stood as before: the repair
   plans its buffers on Steiner estimates, which see these nets as short. An
   ``o21ai_1`` with one load 155 um away, across the weight SRAM, had 3.06
   ns of slew. Round 2 began at setup +0.016 ns and fast hold -0.025 ns (5
   endpoints). It was stopped to add a buffer of its own for each such net.
3. The third attempt buffered all 33 violating nets. The router then stayed
   at 9 to 34 markers over the weight SRAM (x = 1,150 to 1,250 um, y = 300 to
   400 um, Metal4 shorts against its VDD and VSS pins) from the 10th to the
   35th iteration (``959 217 153 75 63 63 45 45 38 38 38 21 ... 21 21 8 9
   9``), on ``net26722`` and its new half. Its driver (1,173, 423) lies north
   of the macro and its eight loads south of it. The attempt was stopped, and
   nets with pins on both sides of an SRAM are now left alone.

Fourth attempt
==============

Round 1 decided on the extraction of ``5_2_droute.odb``
(``logs/5_3_eco.log``)::

   ECO: 2 port registers of clknet_leaf_562_core_clk_regs to a sg13g2_buf_4 from clknet_7_31__leaf_core_clk_regs, as clknet_leaf_564_core_clk_regs (3.203 ns, 82 um away)
   ECO: u_adapt_engine.u_weight_ram.u_macro            lead 0.572 ns, trim 5 to 7 buffers
   ECO: u_fft_buffers.u_bank0_branch1_half1.u_macro    lead 0.497 ns, trim 0 to 1 buffers
   ECO: u_core_reset_sync.stage1$_DFF_P_/D             shift hold -0.320 ns, 0 to 2 delay cells
   ECO: u_reg_reset_sync.stage1$_DFF_P_/D              shift hold -0.077 ns, 0 to 1 delay cells
   ECO: round 1, 2 corner checks with negative slack, 39 electrical violations, 1 port taps, 3 sink buffers, 12 net buffers, 2 SRAM trims, 2 shift-mode hold chains
   [INFO RSZ-0038] Inserted 7 buffers in 83 nets.
   [INFO RSZ-0032] Inserted 27 hold buffers.
   route       436 76 50 1 0
   antenna     (1 net, 3 diodes)  38 11 11 0

Twenty-one violating nets were left alone as crossing an SRAM. Round 2 and
the last extraction::

   round 2     setup +0.053 ns, fast hold -0.024 ns (5), 22 electrical violations, 1 sink buffer
   [INFO RSZ-0032] Inserted 12 hold buffers.
   route       152 25 20 1 1 0
   round 3     setup +0.053 ns, fast hold -0.009 ns (1), 21 electrical violations

The stage took 2,144 s. Every SRAM now leads its registers by 0.349 to
0.464 ns at the slow corner (weight SRAM 0.377 ns), and no input port
misses shift-mode hold (``5_3_shift_hold.rpt``). The final stage: 61,435
cells without fill, 984,165 um2, 53.44% of the core with the macros.

Port budgets read before extraction
===================================

Sign-off read setup at -0.210 ns on 28 endpoints, from ``host_ready`` to
``u_host_output.entry[2][6]``, where the flow's last extraction read +0.053
ns. The path carries two delay cells (``hold39344``, ``hold39717``, 1.29 ns)
from the ECO rounds' hold repair. On the same database and SPEF, the order
of reading decides the input budget (scratch sessions on
``5_3_round3.odb``)::

   SDC, then SPEF (the flow)           input external delay 4.200 at 7.043   slack  0.121
   SPEF, then SDC (sign-off)           input external delay 4.200 at 7.382   slack -0.218
   SDC, SPEF, SDC again                input external delay 4.200 at 7.382   slack -0.218

The port budgets take the reference pin of the mean clock arrival when the
SDC is read. Read on the placement estimate, that pin is clocked 0.34 ns
before the mean of the extracted tree, so every round of the stage (and the
ECO round in ``droute.tcl``) judged the input paths 0.34 ns easier than
sign-off does. The stage now reads the SDC again after each extraction.

A scratch run of the stage with that change (the content of
``flow/eco.tcl`` after this run) on a copy of the same build folder, at 6
threads, so that its routes differ from a run at 12 threads
(``build/flow_e015``)::

   round 1     setup -0.068 ns (1), slow hold 0.129 ns, fast hold -0.029 ns (3), 39 electrical violations
   round 2     setup +0.053 ns, fast hold -0.024 ns (5), 22 electrical violations, 1 port tap, 1 sink buffer
   round 3     setup +0.053 ns, fast hold -0.009 ns (1), 20 electrical violations

Read in sign-off's order on its last extraction, ``host_ready`` to
``u_host_output.entry[2][6]`` has +0.182 ns. The scratch run was not signed
off, and the last hold endpoint stays in it too.

Sign-off
========

``make signoff SIGNOFF_ARGS="--record -j 14"`` ran on the final database of
the fourth attempt. The machine was shut down while the ``drc`` item was
still running, about 75 minutes in, so the run has no verdict, no report
file and no ``--record`` row: ``runs/signoff.csv`` still holds run 013, and
the project's own checks did not run. The items that had ended, from the
run's console:

- pass: lock, design, size, placement, structure, bench, grid, antenna,
  crossings, parasitics, corners, coverage, exceptions, constrained,
  clocks (16 of 16), sdc, equiv, gatesim, macros, routing, power, mutants,
  ir, rtl, lvs (2,204 s);
- open, each under a row of ``signoff/pending``: slack (setup -0.21032 ns
  in func at the slow corner on 28 endpoints, 2.677 ns in all; hold
  -0.008783 ns in func and -0.008785 ns in shift at the fast corner, one
  endpoint), electrical (6 slew and 15 capacitance pins at the slow corner,
  1 slew and 4 capacitance pins at the typical corner);
- not reached: drc, goals, record.

Against run 013, the clocks item now passes (port skew, clock slew and the
SRAM clock leads), and shift-mode hold on the reset ports is gone. The
figures of this run stand in the pending rows; the next full run (015) from
an empty folder replaces them.
