.. ===========================================================================
.. 012_weight_sram_mirrored.rst
.. Weight SRAM mirrored towards the adaptive engine, placement; dry ECO round
.. ===========================================================================

================================================================================
Run 012: weight SRAM mirrored (MX), to placement; a dry ECO round on run 009
================================================================================

Two probes of commit 6609a69's changes, both in scratch folders.

Placement with the weight SRAM mirrored
=======================================

The synthesis of b1041fb (``build/flow_sf``) was taken from the macro stage
to ``3_4_place.odb`` with ``WEIGHT_ORIENT = MX`` (``build/flow_mx``, 6 min
from the macro stage, 2 min for the tie and placement stages again). A
scratch script counted, for each signal net of the weight SRAM, the other
pins that lie north of the macro (y > 385 um) and south of it (y < 321 um).

.. table:: Signal nets of the weight SRAM by side of their other pins

   ========================  ==========  ==========  ====
   Placement                 north only  south only  both
   ========================  ==========  ==========  ====
   run 009, R0 (69ab1a8)             64         277     1
   MX, ties at the origin           127         204    11
   MX, ties at the load pin         331           0    11
   ========================  ==========  ==========  ====

Facing south (R0), the 64 read-data nets (``A_DOUT``) run to one register
each north of the macro, the nets that held every router marker of run 009.
Mirrored, the data, address and control inputs are driven from the north
as well. The 64 bit-mask nets (``A_BM``) still crossed the macro because the
tie stage moved each shared tie cell to its load's origin, which on a
mirrored SRAM is the edge away from the pins; with the tie cell at the load
pin (``flow/resize.tcl`` since 6609a69) no net of the macro is south-only.
The 11 nets with pins on both sides are data inputs whose driver also feeds
a register south of the row.

``make check-floorplan`` on the mirrored placement::

   PASS  utilization    51.8% (cells 905616 um2, macros 1610339 um2, core 4854845 um2), band 40 to 60%
   PASS  macros         13 macros, R0/MX, inside the core, no overlap, pins facing a channel
   PASS  scan chains    8 chains of 1008, 1008, 1008, 1008, 1008, 1008, 1007, 201 flops, 7256 of 7256 stitched
   check_floorplan: PASS

Placement slack (``reports/3_4_timing.rpt``) is worse than the R0 placement
of the same netlist (+0.317 ns)::

   core_clk     -0.566    -22.582     15613

The worst path runs inside the adaptive engine from ``fit_branch`` at
(543, 536) um down to the band south of the delay lines (y = 279 um), east
to x = 1,141 um and north again to ``residual0_q[10]`` at (966, 929) um:
the engine keeps its cells on both sides of the delay-line SRAMs, whose pins
face south. The repair after the clock tree has to recover it; the full
run (run 013) tells whether it does.

Power grid of the mirrored SRAM
===============================

With the weight SRAM mirrored, the grid stage stopped on the connectivity
check (``PSM-0069``, ``VDDARRAY!`` unconnected): the SRAM's ``VDD!`` pins
cover the lower 38.8 um of its 64.36 um and ``VDDARRAY!`` the upper 18.9 um,
the other way round when mirrored, and the shared macro grid's Metal5 VDD
straps crossed only the ``VDD!`` group. Offsets tried for a grid of the
64x64 SRAM alone, Metal5 straps over the macro (y, um)::

   offset 12   VDD 351.3                VSS (not read)    PSM-0069
   offset 32   VDD 371.3                VSS 351.3         PSM-0069
   offset  2   VDD 341.3, 381.3         VSS 321.3, 361.3  PSM-0069
   offset  0   VDD 339.3, 379.3         VSS 319.3, 359.3  connected
   offset -8   VDD 331.3, 371.3         VSS 311.3, 351.3  connected

At -8 a VDD strap lies 10 um above the macro's lower edge and one 50 um
above it, so each crosses one of the two pin groups in either orientation,
with a full 4 um of overlap; ``M5_OFFSET_WEIGHT = -8`` was taken.

Dry ECO round on run 009's routed database
==========================================

``flow/eco_round.tcl`` of 6609a69 was run on a copy of run 009's routed
database (``5_2_eco_routed.odb``, ``build/eco_dry``) with the detailed
router and the antenna check replaced by empty procedures. The round ran
through extraction, the chain plan, the clock edits, both repairs, detailed
placement and the incremental global route without an error::

   ECO: 3 corner checks with negative slack, 209 electrical violations, 14 clock chains to change
   ECO: reg_clk_delay_18                         sg13g2_buf_8 to sg13g2_buf_16 (sink slew 0.165 ns)
   ECO: clknet_7_36__leaf_core_clk_regs          split, 3 of 6 loads to clock_split_16 at (701.8, 263.3) (sink slew 0.352 ns)
   ECO: 17 clock nets to split
   [INFO RSZ-0038] Inserted 84 buffers in 192 nets.
       final |       0 |       8 |        3 |      0 |     4 |    +0.0% |    0.078 | ...
   [INFO RSZ-0032] Inserted 230 hold buffers.

The repair's own figures are on the extracted parasitics of the old nets and
estimates of the new ones. A global-route estimate of the whole database
after the round reads setup +0.964 ns and hold -0.653 ns (slow) and -0.274
ns (fast); that estimate does not model the routed clock nets as the
extraction does (global route gave +0.002 ns and -0.086 ns on the same
design before detailed routing, and extraction -1.164 and -0.228 ns after
it), so it was not read as a result. The round's real figures come from the
extraction after its router call (``5_3_eco``).

The first version of the round stopped here on the clock edits
(``STA-0124`` from ``replace_cell`` given a database instance, the stop of
run 009's round; then ``EST-0104`` from ``insert_buffer`` on a net that the
SPEF covers). Since 6609a69 the edits are decided on the extracted
parasitics and made on a fresh placement estimate.

IR drop and EM of the mended grid
=================================

The grid with a via stack on every rail (since commit 3be6fb5) had not been
judged on a routed database. The sign-off ir check alone (``signoff run
--only ir``, scratch configuration on run 009's routed database before its
ECO round, 1,020 s) and the own EM check on its currents
(``make em-check SIGNOFF_RUN=build/signoff_ir009``)::

   PASS drop/VDD: 0.54833 % (at most 1.6), 6.58 mV at clkbuf_7_70__f_core_clk_regs (968.4, 298.112)
   PASS drop/VSS: 0.5245 % (at most 1.6), 6.29 mV at wire37666 (1119.12, 23.069)
   fail pending/drop/VDD: nothing fails under the pending row machakos_div:ir:drop/VDD: remove the row
   VDD worst segment Metal1 (1796.06 1425.06) to (1796.32 1425.06), 0.130 mA over 0.44 um, 0.2963 of 0.600 mA/um, ratio 0.494
   VSS worst segment Metal1 (1385.02 536.76) to (1385.06 536.76), 0.135 mA over 0.44 um, 0.3060 of 0.600 mA/um, ratio 0.510
   EM_CHECK PASS every supply segment and via under 60% of the LEF limit at 1.25 x peak

The VDD drop of run 007 (1.69%) and the Metal1 current density of its two
unstacked rails (1.27 and 0.96 of the allowance) are gone, so the ir pending
row was removed. The grid of the weight SRAM differs in the mirrored
floorplan; the whole run on it (run 013) judges that again.
