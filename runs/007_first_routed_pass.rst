.. ===========================================================================
.. 007_first_routed_pass.rst
.. First routed pass to GDS and the first whole sign-off run
.. ===========================================================================

==============================================================
Run 007: first routed pass to GDS and the first whole sign-off
==============================================================

The database of run 006 (global route of commit 766e1dd, on the grid of that
commit) was routed in detail, taken through the final stage and streamed to
GDS, and the whole sign-off ran on it. The ECO round did not take part: its
detailed route stopped, and then started over on the whole design (below),
so the routed database went to the final stage as it was. The final and
stream stages were run from the scripts of commit ee3cc02 on a copy of that
folder; sign-off ran with the configuration of that commit pointed at the
copy. This pass is therefore a probe of the flow and of sign-off, not the
result of ``make signoff``.

Report lines
============

Detailed route (8 threads, 6,703 s in all, three routing passes)::

   [INFO ANT-0002] Found 35 net violations.        (after the first pass)
   [INFO GRT-0015] Inserted 78 diodes.
   [INFO ANT-0002] Found 2 net violations.         (after the second pass)
   [INFO GRT-0015] Inserted 2 diodes.
   Router DRC markers 0
   Total wire length = 4436489 um.
   Total number of vias = 454587.

ECO stage, extraction of the routed database::

   slack slow   setup      -1.060     -9.434         33
   slack slow   hold       -0.089     -0.185          4
   slack fast   hold       -0.136     -7.104        154
   ECO: 3 corner checks with negative slack, 205 electrical violations
   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(130.56, 320.46) end=(130.765, 321.43), layer Metal2 on net net28883
   Error: eco.tcl, 192 DRT-1010
   [INFO DRT-0199]   Number of violations = 486622.   (after the fix, first iteration)

Sign-off (``signoff run``, whole, on the copy)::

   PASS  routing      6 of 6 items passed, 1303 s
   PASS  antenna      1 of 1 items passed, 191 s
   FAIL  slack        23 of 30 items passed, 260 s
         fail setup/func/slow_1p08V_125C: -1.9153 ns (at least 0), u_fft_buffers.read_select_delay2[1]$_SDFF_PN0_/Q to u_channel_estimator.w0[21]$_DFFE_PP_/D; 114 of 15855 endpoints miss, by 53.8 ns in all
         fail hold/func/fast_1p32V_m40C: -0.10788 ns (at least 0), u_adapt_engine.u_host_regen.line[2][119]$_DFFE_PP_/Q to u_adapt_engine.u_host_regen.line[2][151]$_DFFE_PP_/D; 61 of 15851 endpoints miss, by 2.468 ns in all
   FAIL  electrical   7 of 19 items passed, 244 s
         fail slew/func/slow_1p08V_125C: 234 pins over; worst place23440/A 4.372 ns (at most 2.507)
         fail capacitance/func/fast_1p32V_m40C: 26 pins over; worst u_adapt_engine.u_weight_ram.u_macro/A_DOUT[30] 115.8 fF (at most 64)
   FAIL  clocks       14 of 16 items passed, 508 s
         fail slew/func/typ_1p20V_25C: 222.28 ps (at most 150), u_fft_buffers.capture[23]$_DFF_P_/CLK; 4 of 7209 pins over
   FAIL  ir           1 of 2 items passed, 1709 s
         fail drop/VDD: 1.6883 % (at most 1.6), 20.3 mV at clkbuf_3_1_0_core_clk_regs (646.32, 533.487)
   PASS  power        4 of 4 items passed, 1548 s           (78.1 mW, typical corner)
   PASS  gatesim      24 of 24 items passed, 994 s
   PASS  lvs          13 of 13 items passed, 2039 s
   FAIL  rtl          5 of 6 items passed, 2185 s
         fail registers: 1114 of 6629 registers' next states differ from the RTL: u_channel_estimator.operand_a[0], ...
         note: 559 registers of the RTL have no partner: u_adapt_engine.u_host_regen.line[21][30], ...
         note: 507 registers of the final netlist have no partner: _83756_, pair_position[0], ...
   PASS  drc          3 of 3 items passed, 5761 s
         note: density was not checked
   ERROR record       0 of 1 items passed, 0 s
         error run: runs/signoff.csv has no row for machakos_div: run once with --record, and commit it
   SIGNOFF FAIL machakos_div (not signed off): 24 passed; failed: rtl, ir, slack, clocks, electrical, record; not applicable: frozen, rebuilt, levels, faults
   real	96m13.695s

Own EM check on the run's currents, at 1.25 times peak::

   VDD worst segment Metal1 (1009.07 532.98) to (1011.36 532.98), 0.254 mA over 0.44 um, 0.5773 of 0.600 mA/um, ratio 0.962
   VSS worst segment Metal1 (1858.78 1421.28) to (1859.30 1421.28), 0.336 mA over 0.44 um, 0.7628 of 0.600 mA/um, ratio 1.271
   VDD worst via     TopVia2 (2337.50 1808.40), 17.663 mA over 36 cuts, 0.4906 of 6.000 mA/cut, ratio 0.082
   VSS IR drop 13.10 mV (1.091%) at peak, 16.38 mV (1.364%) at 1.25 x peak of 1.201 V against 2%
   EM_CHECK FAIL VSS Metal1 at 1.27 of the allowed density

Own clock report on the final database (slow corner)::

   u_channel_estimator.u_estimate_ram.u_macro clock 0.620 ns early, window 0.3 to 0.5
   u_adapt_engine.u_weight_ram.u_macro clock 0.295 ns early, window 0.3 to 0.5
   CLOCK_REPORT FAIL 10 problem(s) at the slow corner

Diagnosis
=========

Routing itself is clean: the router's checker, the sign-off routing and
antenna checks pass, and the function checks pass on the final netlist
(gatesim 24 of 24, equivalence, structure, crossings).

The timing and electrical misses have one cause. Global route estimated the
long nets that cross the SRAM field too light, so the last repair left weak
cells (``sg13g2_buf_1``, ``nand2_1``) on nets of 290 to 410 fF, with slews of
2 to 4 ns at the slow corner. Sign-off extracts with 1.12 times the nominal
capacitance at the slow corner, which takes setup from the flow's -1.06 ns
to -1.92 ns. The same nets break the slew and capacitance limits, and the
SRAM outputs of the weight SRAM drive up to 131 fF against 64 fF.

The ECO round that should mend them could not run. Its detailed route first
stopped on DRT-1010 on 77 nets, each of them a net whose stored route ends in
an extended point at an SRAM or port pin. With those nets removed as well,
the router started over on the whole design (486,622 markers after its first
iteration), which would have cost about another hour. The SRAM clock chains
were therefore not set on the extracted arrivals either, and ten SRAMs lie
outside the 0.3 to 0.5 ns window.

The VDD drop is the grid fault found before routing: the first rail above
the delay-line SRAMs has no via stack over 990 um. Sign-off reads 20.3 mV
(1.69%) there, against about 5 mV (0.4%) on average. The same two rails,
fed along their own Metal1, carry the worst current densities of the EM
check: 1.27 times the allowance on VSS and 0.96 on VDD. Every other layer
stays under 0.3 of its allowance.

The rtl check fails on names, not on function as far as the other checks
see: flattening names many registers after the top-level nets they drive
(``u_input_join.pair_position`` becomes ``pair_position``), so 559 RTL
registers find no partner, and the registers fed by them cannot be matched
from equal start states. The final netlist equals the synthesised one
(equiv) and passes the bench (gatesim). Synthesis is to keep register names
(split nets and rename the flip-flops' outputs before mapping).

DRC and LVS pass; sign-off's DRC leaves density out. The whole run took
96 minutes; its DRC decks, which ran beside the other checks from the start,
took 5,761 s of them.

Sign-off's antenna check reads an SRAM only as its LEF abstract, which has
no antenna values. A stricter copy of the kit's antenna deck, which counts no
diode that only a higher metal joins, ran on the GDS of this run as a
scratch run (29 minutes, not part of sign-off or of make). It marks one gate,
inside the delay-line SRAM ``u_delay_line.u_branch0_ram`` at (500.8, 327.2)
um next to its pin edge, with a cumulative ratio of 175.7 and no diode
(rules Ant.b of Metal3 to TopMetal2). It stands as a listed weakness: the
net that reaches it is to get a diode beside the SRAM pin.

Fix
===

- Grid: every rail has its via stacks (commit 3be6fb5), built into run 008.
- ECO: DRT-1010 is avoided by removing the wiring of nets with extended
  points (commit 710c486), but the round is left off (commit ee3cc02) until it
  runs inside the routing session, where a reroute costs only what changed.
- Next pass: the repair at global route needs margins on slew and
  capacitance that cover the extracted load, so that the routed database
  starts without these misses.

Figures
=======

Table 1 gives the figures of the probe.

.. table:: 1 First routed pass, sign-off figures

   ====================================  ===========================================
   Figure                                Value
   ====================================  ===========================================
   Setup WNS, slow, func (ns)            -1.915 (114 endpoints, TNS -53.8)
   Hold WNS, fast, func (ns)             -0.108 (61 endpoints)
   Slew, capacitance (slow, pins over)   234, 100
   IR drop, VDD / VSS                    1.69% / 1.09%
   EM, worst Metal1 (of the allowance)   VDD 0.96, VSS 1.27
   DRC, LVS                              pass, pass
   Power, workload peak window (mW)      78.1 (typical corner)
   Router markers                        0
   Utilization, final                    53.08% (966,451 um² of cells)
   ====================================  ===========================================
