.. ===========================================================================
.. 009_route_hot_spot.rst
.. The committed flow from synthesis, and a routing hot spot over the weight SRAM
.. ===========================================================================

========================================================================
Run 009: the flow of commit 69ab1a8, and a hot spot over the weight SRAM
========================================================================

``make FLOW_BUILD=build/flow place`` and then ``make FLOW_BUILD=build/flow
eco`` ran the committed flow from an empty folder, with the changes of commit
69ab1a8: register wires marked before flattening, repair at global route with
20% slew and capacitance margins, the antenna margin back at 10%, detailed
routing with 12 threads, 40 iterations a call and a marker report every fifth
iteration, and the ECO round in the routing session on extraction scaled as
sign-off scales it.

Report lines
============

Synthesis: 49,481 cells, the same cells as before the register mark; 101
flip-flops keep a top-level name (each drives an output port), against 837.

Stage times (s)::

   1_synth 89  2_5_pdn 12  3_1_gplace 239  3_3_resize 37  3_4_place 125
   4_1_cts 109  4_2_sram 931  4_3_repair 120  5_1_groute 1209

Repair after the trees (``reports/4_3_slack.rpt``)::

   slow   setup       0.124      0.000          0
   fast   hold        0.040      0.000          0

Global route, before and after the antennas and the repair::

   slack slow   setup      -2.206    -50.123        143
   slack fast   hold       -0.312    -35.230        273
   [INFO GRT-0302] Inserted 234 jumpers for 175 nets.
   [INFO GRT-0015] Inserted 295 diodes.
   [INFO RSZ-0034] Found 113 slew violations.
   [INFO RSZ-0036] Found 104 capacitance violations.
   [INFO RSZ-0038] Inserted 268 buffers in 214 nets.
   [INFO RSZ-0032] Inserted 151 hold buffers.
   [INFO GRT-0015] Inserted 37 diodes.
   slack slow   setup       0.002      0.000          0
   slack slow   hold        0.111      0.000          0
   slack fast   hold       -0.086     -0.086          1
   Total overflow 0; Metal2 41.07%, Metal3 42.08%, Metal4 13.98%, Metal5 16.28%, TopMetal1 7.37%
   Design area 2580263 um^2 53% utilization.

Detailed route, markers at the end of each call (40 iterations at most)::

   call 1  21093 7454 6832 1004 519 415 357 321 301 271 79 60 59 59 33 27 ... 12 ... 21 19 9 7 4 5   (53 min)
           [INFO ANT-0002] Found 45 net violations.   [INFO GRT-0015] Inserted 89 diodes.
   call 2  ends at 8 markers    [INFO ANT-0002] Found 2 net violations.   Inserted 2 diodes.
   call 3  ends at 13 markers   [INFO ANT-0002] Found 2 net violations.   Inserted 4 diodes.
   call 4  41 markers at its 31st iteration, one worker alone for over 20 minutes

Marker report of the 25th iteration of call 1 (``reports/5_2_route_drc.rpt-25.rpt``),
every marker in one window of 65 x 70 um::

   13 Metal Spacing, 8 Short
   srcs: net:_28043_ net:u_adapt_engine.ram_read_data\[14\]   (1140.64, 361.64) - (1142.28, 368.74) on Layer TopMetal1
   srcs: net:_28053_ net:clknet_7_64__leaf_core_clk_regs      (1084.94, 321.74) - (1085.28, 328.84) on Layer TopMetal1
   srcs: net:u_adapt_engine.ram_read_data\[11\] net:u_adapt_engine.ram_read_data\[9\]  (1116.28, 337.16) on Layer Metal5
   srcs: net:_28043_ net:VSS                                  (1129.82, 382.90) - (1130.02, 385.66) on Layer Metal4

Diagnosis
=========

Global route ends as in runs 006 and 008: no overflow, setup met at the slow
corner, one hold endpoint at -0.086 ns at the fast corner (left to the ECO
round). The margins of the repair buffered 214 nets that the repair of run
006 had left alone.

Every marker of the detailed route lies over the weight SRAM
(``u_adapt_engine.u_weight_ram``, a 64x64 macro of 784 x 64 um at
(972, 321)), between x = 1,081 and 1,145 um. Its ``A_DOUT`` pins sit on the
south edge of the macro (y = 321.4 um) while the read-data registers were
placed north of it (``weight_read[9]`` at y = 429 um), and other nets of the
adaptation engine cross the macro too (a ``nand2b`` at y = 410 um drives an
``a22oi`` at y = 289 um). Over the macro only Metal5 and TopMetal1 are free;
the SRAM grid's Metal5 stripes take 4 um of every 20 um there, the TopVia1
landings of the crossing nets fall into the 16 um gaps between them
(markers at y = 341.9, 361.6 and 381.8 um, just below the stripes at 343.3,
363.3 and 383.3 um), and a via down to Metal4 meets the macro's own VSS pin.
Run 006 had the same macro, grid stripes and pins and routed clean; the
placement of this run (with the buffers of the margins) puts more crossings
into this window. The antenna margin was not the cause of run 008: at 10%
the router stalls in the same way. Each later call of the router restarts on
the same window and runs its 40 iterations with long single-worker stalls,
which made the antenna rounds and the ECO round take hours.

ECO round, extraction before the repair
=======================================

The fourth router call ended at its 40th iteration with 23 markers, all in
the same window, and the ECO round began about four hours after global
route. Its extraction, scaled per corner as sign-off scales it, gives the
timing that sign-off would give the routed database before the round
(``reports/5_2_eco_slack_before.rpt``, ``5_2_eco_timing_before.rpt``)::

   slack slow   setup      -1.164   -157.211        491
   slack slow   hold       -0.090     -0.182         13
   slack fast   hold       -0.228     -9.220        145
   ECO: 3 corner checks with negative slack, 209 electrical violations, 14 clock chains to change
   place23416/A                            2.51    3.64   -1.14 (VIOLATED)
   u_fft_buffers.u_bank1_branch1_half1.u_macro/A_ADDR[2]    0.60    1.06   -0.46 (VIOLATED)

and SRAM clock leads from -0.179 ns (estimate SRAM) to 0.661 ns (weight
SRAM) at the slow corner: on the routed trees the SRAM subtrees arrive
later than global route estimated, so the round plans to take the trim
buffers off ten SRAMs and to lengthen three. Against run 007 (-1.915 ns on
114 endpoints) the worst setup is better and the endpoints are more; the
margins of the repair at global route did not reach the nets that placement
had already buffered (``place23416`` at 3.64 ns).

State at the end of the session
===============================

The ECO round was running when the session's records were written. Its log
(``logs/5_2_droute.log``), read in the next pass, shows that it stopped after
planning the clock chains, at its first clock-buffer upsize::

   ECO: sram_clock_7_trim             2 to  0 buffers
   [ERROR STA-0124] instance type 'odb__dbInst' is not an instance.
   Error: droute.tcl, 50 STA-0124

``replace_cell`` was given a database instance instead of a name. The dry
round on the run 007 database had sized no clock buffer, so it had not met
this line. The stage therefore wrote no ``5_2_droute.odb``.
A copy of the routed database before the round (``5_2_eco_routed.odb``) was
taken through the final and stream stages by hand (183 s) and the whole
sign-off was started on it with a scratch configuration
(``signoff run ... -j 10``); it had not ended either. The checks that had
ended after 33 minutes::

   PASS  lock, design, size, structure, placement, bench, antenna, grid, crossings, coverage,
         equiv, parasitics, corners, constrained, exceptions, sdc, macros, gatesim (24 of 24), power
   OPEN  slack   fail setup/func/slow_1p08V_125C: -1.1638 ns (at least 0), ... 491 of 15855 endpoints miss, by 157.2 ns in all
                 fail hold/func/fast_1p32V_m40C: -0.228 ns (at least 0), u_domain_bridge.twiddle_wdata[6]$_SDFFE_PN0P_/Q to u_fft_engine.u_twiddle_ram.u_macro/A_DIN[6]; 173 of 15851 endpoints miss
   OPEN  electrical  fail slew/func/slow_1p08V_125C: 132 pins over; worst place23416/A 3.644 ns (at most 2.507)
                     fail capacitance/func/slow_1p08V_125C: 70 pins over; worst place22665/X 408.8 fF (at most 300)
   OPEN  clocks  fail slew/func/typ_1p20V_25C: 234.22 ps (at most 150), u_fft_buffers.capture[430]$_DFF_P_/CLK; 3 of 7209 pins over
   FAIL  routing fail rules/Short/Metal4: 4 ... VDD and u_adapt_engine.ram_read_data[20] at 1202.400 324.733 um
                 fail shorts: 8 shorts: VDD to u_adapt_engine.ram_read_data[20] on Metal4 at 1202.400 324.710 um, ...

The sign-off timing equals the flow's own extraction before the ECO round
to the picosecond (-1.1638 ns, 491 endpoints). The routing misses are the
router's markers over the weight SRAM, which had moved to x = 1,159 to 1,209 um by the end of the fourth call. Run 011 tested a Metal5 blockage over the macro; it did not remove the hot spot.
