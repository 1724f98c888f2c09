.. ===========================================================================
.. specification.rst
.. Implementation plan of Machakos-DIV
.. ===========================================================================

==========================
Machakos-DIV specification
==========================

1 Design
========

Machakos-DIV is the diversity combiner and FM host canceller of an HD Radio car
receiver, built as one hard block in IHP SG13G2 at 119.07 MHz. Two antenna
branches deliver 16-bit I/Q samples at 744.1875 kS/s, which is one sample pair
every 160 core clock cycles. A constant-modulus (CMA) beamformer combines the
branches into the restored FM host y, which leaves on the host link for the
audio path. The host is regenerated from y as a band-limited reference g of
constant modulus, and a replica canceller fits g to each delayed branch and
subtracts the fit. The residual of each branch is collected into 2,048-point
windows and transformed. The channel estimator tracks both branches on the 22
reference carriers, and the combiner delivers maximal-ratio combined soft values
of the 360 data carriers of the primary sidebands, as 8-bit I and Q with an
8-bit CSI weight. An AXI4-Lite slave sets the step sizes and the branch delay,
loads the twiddle table and reports status.

The block is implemented flat, as one sign-off level named ``machakos_div``
with 13 SRAM macros. A partition would add abstracts, flat timing scripts and a
split IR budget without shortening any run that matters.

The sizing parameter TAPS, the number of taps per branch of both the
beamformer and the canceller, is 8. The plan put the block at about 31,000
instances with TAPS = 12, but the first synthesis at TAPS = 12 counted 51,489
logic cells and the 13 macros. TAPS moves the count by only about 2,000 cells
between 8 and 16, so TAPS = 8 comes nearest the planned size, and the planned
size is corrected to about 49,400 cells instead of adding or removing function.
At TAPS = 8 the synthesized netlist counts 49,423 logic cells and 13 macros,
49,436 in all. Buffers and tie cells are not counted, because their number
follows the mapping and the constant pins, not the function. The locked
sign-off limit takes 62,000 cells as the planned size and allows 1.5 times
that at synthesis.

Ports, registers, link rules and the arithmetic are defined in the Machakos-DIV
interface specification, which the reference model and the RTL follow bit for
bit. They are not repeated here.

The RTL is frozen at commit ``1a42ef3``, after the first full pass to GDS
(run 007) called for no RTL change. From then on an RTL change needs a reason
from a report, a review row or a failing test, and names it.

2 Units and pipeline
====================

2.1 Units
---------

The RTL has one module per file. Table 2.1 lists the units with their clock and
the SRAMs that each contains.

.. table:: 2.1 Units

   ==========================  ========  ================  ========================================================
   Module                      Clock     SRAMs             Function
   ==========================  ========  ================  ========================================================
   ``adapt_engine``            core_clk  weights 64x64     CMA beamformer, CMA error, host regeneration and replica
                                                           canceller in one slot schedule
   ``host_regen``              core_clk                    CMA error, 23-tap host filter and CORDIC pair, inside
                                                           ``adapt_engine``
   ``cordic_vector``           core_clk                    phase of a complex value, for the host regeneration and
                                                           the estimator
   ``cordic_rotate``           core_clk                    phasor of a phase, for the host regeneration and the
                                                           estimator
   ``fft_engine``              core_clk  twiddles 256x32   radix-2 in-place FFT with one butterfly, address
                                                           generation, twiddle access for the register slave
   ``fft_buffers``             core_clk  eight 512x64      ping-pong banks of both branches, bank swap, symbol
                                                           sequencing, work-bank ownership
   ``channel_estimator``       core_clk  estimates 512x64  slope removal, reference decision, sync, smoothing,
                                                           interpolation
   ``mrc_combiner``            core_clk                    maximal-ratio combining, quantization, CSI, soft link
   ``split_multiplier``        core_clk                    two-stage 17x16 signed multiplier of the estimator and
                                                           the combiner
   ``split_accumulator``       core_clk                    accumulator with a registered carry between its halves,
                                                           for the estimator and the combiner
   ``input_join``              core_clk                    branch join, window framing with the delayed mark
   ``delay_line``              core_clk  two 512x32        branch delay D of 0 to 511 samples
   ``host_output``             core_clk                    four-entry host FIFO and host link
   ``axi_regs``                reg_clk                     AXI4-Lite slave and register file
   ``domain_bridge``           both                        settings, pulses, twiddle handshake, counters and status
                                                           between the domains
   ``sram_512x64`` and others  core_clk                    wrappers of the four kit macros
   ``clock_gate``              core_clk                    wrapper of ``sg13g2_slgcp_1``
   ``reset_sync``              each                        two-stage reset synchronizer with scan bypass
   ==========================  ========  ================  ========================================================

2.2 Branch join
---------------

``branch0_ready`` and ``branch1_ready`` are driven by one register. It is
raised for one cycle, in a cycle after both valid signals were seen high and
when the adaptive engine can start a slot, and the pair is accepted in that
cycle. No path runs from a valid input to a ready output, which keeps both
links within their 3.4 ns port budgets. The accepted pair starts its slot in
the next cycle, and the interval between accepted pairs is the slot length
plus two cycles (interface specification section 4.1).

A pair accepted with ``branch0_first`` = 1 is a window mark. ``input_join``
holds the mark for D slots before it frames residuals, because the residual of
pair n is built from the branch sample n - D. A change of D or a restart
discards the window being filled and any pending mark (interface specification
section 6.5).

2.3 Sample slot
---------------

Each accepted pair starts one slot. The beamformer pass and then the canceller
pass run back to back through the weight SRAM. Weights updated from pair n
serve pair n + 1, so each tap is handled in one fused step: the weight is read,
updated with the error of the previous slot, written back and accumulated with
its new value. A tap is issued every second cycle, and its read and its write
fall on alternate cycles of the weight SRAM, so a pass over both branches takes
4 x TAPS cycles. The CMA error and the host regeneration need y(n) and run
beside the canceller pass, which does not wait for them because g(n) enters the
canceller window only at the next slot. The slot ends when all four are done.

Table 2.2 gives the slot length measured in simulation of the RTL of
``adapt_engine`` alone, at three values of TAPS. When the two passes end the
slot, it takes 8 x TAPS + 17 cycles. At TAPS = 8 the host regeneration
finishes last and sets the slot length.

.. table:: 2.2 Slot length in core cycles

   ====  =====================  ====  =======================  ====================
   TAPS  Both passes, 8 x TAPS  Slot  Pair interval, slot + 2  Last to finish
   ====  =====================  ====  =======================  ====================
   8     64                     93    95                       host regeneration
   12    96                     113   115                      canceller pass
   16    128                    145   147                      canceller pass
   ====  =====================  ====  =======================  ====================

At TAPS = 8 the bench measures the pair interval of 95 cycles directly
(section 11). At TAPS = 16 the interval would still leave 13 of the 160
cycles.

2.4 Canceller reference
-----------------------

The canceller's reference is the host regenerated from y, not y itself. The
beamformer output carries the digital sidebands with the host's own spatial
signature, so a canceller fed with y would fit the sidebands and cancel them
together with the host (design review DR-10). ``host_regen`` filters y with the
23-tap low-pass filter of interface specification table 6.1, which removes the
sidebands. A CORDIC pair then restores constant modulus. Vectoring gives the
phase of the filtered sample, and rotation builds a sample of magnitude about
16384 at that phase (interface specification sections 6.3 and 6.8). The result
g(n) enters the canceller window G at the start of slot n + 1.

The reference therefore lags the branch by 16 samples at TAPS = 8, which are 4
for the beamformer's centre tap (TAPS / 2), 11 for the group delay of the
symmetric filter and 1 for the slot in which g(n) enters the window. The
branch delay D absorbs this lag. The delayed sample x(n - D) lies within the
span of the canceller's taps for D from 16 to 16 + TAPS - 1 = 23, before the
spread of the channel is counted.

The reset values of DELAY (18), CANC_STEP (8) and CMA_STEP (10) were chosen on
the workload signal of the reference model. At D = 18 and TAPS = 8 the
canceller suppresses the host by 25.0 dB in branch 0 and 23.0 dB in branch 1.

2.5 Symbol
----------

A symbol is 2,160 samples, which is 345,600 cycles at the nominal input rate.
Once a mark takes effect, the next 2,048 residuals of each branch are written
into the fill bank of that branch. In the cycle after the 2,048th residual the
banks swap, and the filled bank becomes the work bank. The FFT transforms branch
0 and then branch 1 in place, the estimator updates the channel estimates, and
the combiner reads the data carriers and streams the soft values. The next
window fills the other bank meanwhile. Table 2.3 gives the steps, measured in
simulation of the RTL of each unit on the workload case.

.. table:: 2.3 Symbol schedule

   ==========================  ===========  ===================================================
   Step                        Core cycles  Basis
   ==========================  ===========  ===================================================
   Fill                        2,048 slots  one residual per slot, 327,680 cycles at 160 cycles
                                            per pair, overlapping the processing of the
                                            previous symbol
   Swap                        1            the cycle after the 2,048th residual
   FFT, branch 0 and branch 1  90,356       22 stages of 4,107 cycles and 2 more. A stage is
                                            1,024 butterflies in frames of four cycles and the
                                            writes of the last three.
   Estimator                   7,310        slope, derotation of 764 bins, decision,
                                            smoothing, interpolation of 382 carriers
   Combiner                    4,693        360 carriers at 13 cycles each through a single
                                            multiplier, and 13 more, with ``soft_ready`` high
   Processing after the swap   102,359      FFT, estimator and combiner
   ==========================  ===========  ===================================================

The symbol latency counts from the input of the last sample of a window to the
last soft value of that symbol. The residual that holds the last sample is
built D slots after the sample arrives, so the latency grows with D and with
the spacing of the pairs. Table 2.4 gives the worst case, at D = 511. Its
measured latencies are bench figures on the RTL, from the bench
``+test=delay +d=511 +pair_interval=160`` run. That run offers its case first
with both valid signals held high, so a pair is accepted once per pair
interval of 95 cycles.
After a restart it offers the case again at the nominal rate of one pair
every 160 cycles, at which the latency figures hold. Slower input and gaps
between pairs are served as well, because the branch links follow the
AXI-Stream rules, and the latency then grows with the spacing.

.. table:: 2.4 Worst symbol latency at D = 511

   ===================================  ======================  ======================
   Part                                 Inputs always valid,    Nominal, 160 cycles a
                                        95 cycles a pair        pair
   ===================================  ======================  ======================
   D slots, 511 pair intervals          48,545                  81,760
   FFT, estimator and combiner          102,359                 102,359
   Last slot, swap and unit hand-offs   82                      82
   Symbol latency, measured             150,986                 184,201
   Limit, one symbol period             345,600                 345,600
   ===================================  ======================  ======================

The third row is what the measured latency leaves after the other parts. It is
82 cycles at both rates, which shows that the processing after a swap does not
depend on the input rate. At the nominal rate the margin is 161,399 cycles. At the reset
value D = 18 the bench measures 104,151 cycles at 95 cycles a pair. The
processing after a swap also ends well within the 194,560 cycles in which the
next window fills at the bench's rate, so the bank is free long before the
next swap takes it back.

2.6 Channel estimator
---------------------

All 22 reference carriers carry one BPSK value per symbol. The transmitted
sequence is made of 32-symbol blocks, each starting with the 8-symbol sync word
0xB2 (interface specification section 6.7). The estimator runs once per symbol
on the work bank, in this order:

1. The phase slope across frequency is measured from the products of adjacent
   reference carriers, summed over both branches and both sidebands.
2. Every used bin of both branches is derotated by a CORDIC phasor of that
   slope and written back to the work bank.
3. One joint decision per symbol is taken over all references of both branches
   against the stored estimates.
4. The reference estimates are smoothed toward the received values with the
   decided value removed, by the factor 2**-a of EST_SMOOTH.
5. The decision enters an eight-symbol history. The sync word sets
   ``STATUS.sync_locked``, and its complement negates the reference estimates.
6. The data carrier estimates are interpolated between references and written
   to the estimate SRAM.

The slope comes from the position of the window. A window mark s samples away
from the phase reference of the symbol turns bin k by 2 pi s k / 2048, which is
167 degrees between references 19 bins apart at s = 50. Interpolation between
references cannot follow that turn. The slope is therefore removed before the
decision, the smoothing, the interpolation and the combining (design review
DR-12). Each bin is derotated by the slope times its signed frequency index
(k in the upper sideband, k - 2048 in the lower one), which removes the whole
turn of the mark, so no rotation that depends on the mark is left in the bins
or in the estimates. A mark that moves between symbols, as timing tracking
moves it when the sample clock drifts, therefore leaves the stored estimates
valid for the next symbol. A step error of one unit turns the outermost bins
(index 546) by 3 degrees.
Window marks must lie within 53 samples of the phase reference of the symbol,
from sample 3 to sample 109 of its 112-sample cyclic prefix, because beyond
that the turn between references exceeds half a turn and the slope is
ambiguous.

2.7 Soft output
---------------

The combiner takes the work bank after the estimator has finished and streams
360 soft values, one per data carrier, the first with ``soft_first`` and the
last with ``soft_last``. At the next swap the bank is taken back at once. If
the combiner has not offered all 360 values by then, it stops reading, holds
the value on offer until it is accepted, and completes the symbol with zero
values up to the 360th, which carries ``soft_last``. A symbol whose combining
has not begun when its bank is needed again is dropped whole and counted
separately (design review DR-13). The exact rules and counters are in interface
specification section 4.3.

The adaptive loops never stall on the host link. A host sample that finds the
four-entry FIFO full is dropped and counted (interface specification section
4.2).

3 Memories
==========

The block holds 13 single-port SRAMs of the kit. Table 3.1 gives their instance
paths, which the floorplan scripts query, and their sizes from the kit's LEF.
Each path continues with ``.u_macro``, the macro inside its wrapper.

.. table:: 3.1 SRAM macros

   =============================================  ===================================  =====  ===============  ==========
   Instance                                       Kit macro                            Count  Size (um)        Area (mm²)
   =============================================  ===================================  =====  ===============  ==========
   ``u_fft_buffers.u_bank{P}_branch{B}_half{H}``  ``RM_IHPSG13_1P_512x64_c2_bm_bist``  8      784.48 x 191.34  1.2008
   ``u_channel_estimator.u_estimate_ram``         ``RM_IHPSG13_1P_512x64_c2_bm_bist``  1      784.48 x 191.34  0.1501
   ``u_delay_line.u_branch{B}_ram``               ``RM_IHPSG13_1P_512x32_c2_bm_bist``  2      416.64 x 191.34  0.1594
   ``u_adapt_engine.u_weight_ram``                ``RM_IHPSG13_1P_64x64_c2_bm_bist``   1      784.48 x 64.36   0.0505
   ``u_fft_engine.u_twiddle_ram``                 ``RM_IHPSG13_1P_256x32_c2_bm_bist``  1      416.64 x 118.78  0.0495
   Total                                                                               13                      1.6103
   =============================================  ===================================  =====  ===============  ==========

Table 3.2 gives what each SRAM holds and its word layout.

.. table:: 3.2 SRAM contents

   ===========  ==============================================================  =================
   SRAM         Word layout                                                     Interface section
   ===========  ==============================================================  =================
   FFT buffers  Sample m of branch B in bank P lies in half m[10], word         6.6
                m[9:1], bits [31:0] for even m and [63:32] for odd m, with I
                in the upper 16 bits of each lane. After stage 10, bin k lies
                at position bitrev11(k).
   Estimates    Word c holds H_0(c) in bits [63:32] and H_1(c) in bits [31:0],  6.9
                for the carrier index c = 0 to 381. Words 382 to 511 are
                unused.
   Delay lines  x_b(n) is written as {I, Q} at word n mod 512, and x_b(n - D)   6.4
                is read from word (n - D) mod 512.
   Weights      W_b,k at word b T + k and C_b,k at word 2T + b T + k, with the  6.2
                I part in bits [63:32] and the Q part in bits [31:0]. TAPS =
                8 uses 4 x 8 = 32 of the 64 words, and TAPS = 16 would use
                all of them.
   Twiddles     Word a holds C[k] in bits [31:16] and S[k] in bits [15:0] for   5.3
                the octant point k = a + 1. Points k = 1 to 256 are stored,
                and W^0 bypasses the multiplier.
   ===========  ==============================================================  =================

Every SRAM sits behind a wrapper that ties the BIST inputs inactive and
``A_DLY`` to 1. The read data goes straight from ``A_DOUT`` into a capture
register placed at the macro's pins, with no logic in between, and is used in
the following cycle (section 8). No SRAM sits behind a clock gate, because a
gated twiddle SRAM would lose register writes made while the FFT is idle
(design review DR-8). An idle SRAM is held only through its own ``A_MEN``. The
``VDDARRAY!`` pins of the macros are joined to VDD together with the ``VDD!``
pins.

4 Clocks and resets
===================

4.1 Clocks
----------

The block has two clock inputs from one source in the chip clock generator.
Table 4.1 lists them.

.. table:: 4.1 Clocks

   ============  ===========  ===============  =============================================
   Port          Period (ns)  Frequency (MHz)  Clocks
   ============  ===========  ===============  =============================================
   ``core_clk``  8.398        119.07           datapath, the 13 SRAMs, the clock gates
   ``reg_clk``   16.796       59.535           AXI4-Lite slave and register file
   ============  ===========  ===============  =============================================

``reg_clk`` is divided from the same source and rises with every second rising
edge of ``core_clk``. The chip must deliver both clocks to the pins aligned
within 0.3 ns. Paths between the domains are timed as synchronous paths of one
``core_clk`` period, with no synchronizers. Both SDC files add the 0.3 ns
window to the uncertainty between the two clocks, and the sign-off
configuration declares them related. Inside the block the two trees are
matched in insertion delay (section 8), so the window applies at the pins
alone. A signal from ``core_clk`` to ``reg_clk`` is held for at least two
``core_clk`` cycles, and a ``reg_clk`` pulse into the core domain becomes one
``core_clk`` strobe in ``domain_bridge``.

4.2 Resets
----------

Resets are synchronous throughout. Each reset pin (``core_rst_n``,
``reg_rst_n``) passes two flip-flops of its own clock in ``reset_sync``
(``u_core_reset_sync``, ``u_reg_reset_sync``), which have no reset of their
own. Assertion and release both take effect on a clock edge, two to three
cycles after the pin changes, so the clock must run during reset and the pin
must stay low for at least four cycles of its clock. In scan modes
``test_mode`` routes the pin directly to the registers.

Every control register of a domain is reset synchronously from the second
stage, and so is every register that drives the other domain or the enable,
write, mask or address pins of an SRAM. Registers that hold only data need no
reset, and most of them have none: the sample windows, the host filter line,
the pipeline stages of the datapaths, the capture registers of SRAM read data,
and the registers of the channel estimator that hold only write data for an
SRAM write port. They change only on clock edges, and they are loaded, or
written into an SRAM, only under enables that are reset, so a reset cannot tear
an SRAM write through them. Where interface specification section 6.2 states
the sample windows and the host filter line as zero after reset or restart,
the adaptive engine masks the entries older than the reset or restart instead
of clearing them.

Assertion is synchronous as well as release. An asynchronously asserted reset
would reach the registers that drive SRAM pins or the other domain between
clock edges. Those registers use the reset as data, so they could go metastable
or tear an SRAM write in progress (design review DR-4 and DR-11). In ``func``
the path from each reset pin to its first stage is bounded by
``set_max_delay`` to half a period of its clock, and the synchronized reset is
timed like any other synchronous path. What a reset of one domain alone does
to the other domain and to every port is given in interface specification
section 3.1.

4.3 Clock gates
---------------

Every clock gate is a ``clock_gate`` instance (``sg13g2_slgcp_1``), whose
latch holds the enable while the clock is high, with ``scan_en`` on its test
enable, so every gate is open in ``shift``. No SRAM is behind a gate, because
a gated twiddle SRAM would lose AXI writes made while the FFT is idle, and the
SRAM clock lead of section 8 is set on the free tree. The registers that
capture the FFT buffers' read data stay on the free tree too, so that the
binding read path passes no gate (design review DR-21). The FFT engine, the
estimator and the combiner are idle for most of a symbol, so each has a gate
on the whole unit (``u_fft_engine.u_clock_gate``,
``u_channel_estimator.u_clock_gate``, ``u_mrc_combiner.u_clock_gate``), open
while the unit is busy, while a start is pending and while the core domain is
in reset.

The other gates each clock a group of registers whose load enables are mostly
low while the adaptive loops run. A gate is open in every cycle in which a
register of its group can load, so each register takes exactly the values that
it would take on the free clock. A group with a synchronous reset has the
reset in its gate's enable, and a group of data registers without a reset may
stay closed during reset. Where the delay line copies SRAM read data in every
cycle, its gate opens in the cycle after a read of that SRAM, because the
macro output changes only on a read. A group whose registers load in more than
about half the cycles of the peak window, such as the multiply and accumulate
pipelines of the adaptive engine, stays on the free clock. Table 4.2 lists
these gates with the flip-flops behind each in the synthesized netlist.

.. table:: 4.2 Register group clock gates

   ==============================================  ==========================================  ====  ==========================================
   Instance                                        Registers                                   FFs   Open when
   ==============================================  ==========================================  ====  ==========================================
   ``u_adapt_engine.u_window_gate``                ``window0``, ``window1``                    576   slot start, beamformer tap issue
   ``u_adapt_engine.u_reference_gate``             ``reference``                               288   cycle after slot start, canceller tap
                                                                                                     issue
   ``u_adapt_engine.u_operand_gate``               tap sample delay, update and filter         227   tap stages 0, 2, 4, 6 and 8
                                                   operands, ``step_i``
   ``u_adapt_engine.u_result_gate``                slot settings, results, residuals           136   reset, restart, slot start, result and
                                                                                                     fit stages
   ``u_adapt_engine.u_host_regen.u_line_gate``     host filter line                            704   line turn, arrival of y(n)
   ``u_adapt_engine.u_host_regen.u_result_gate``   ``y_hold``, sums, power, error, filtered    230   reset, restart, slot start, y(n), product
                                                   host, ``g``                                       valid, sums ready, rotation done
   ``u_cordic_vector.gate.u_data_gate``            CORDIC vectoring datapath                   119   reset, start, stages 1 to 4, iterations
   ``u_cordic_rotate.gate.u_data_gate``            CORDIC rotation datapath                    48    reset, start, iterations
   ``u_host_output.u_entry_gate``                  host FIFO entries                           128   host push, FIFO head occupied
   ``u_delay_line.u_data_gate``                    SRAM write data, delayed samples            128   reset, pair accepted, cycle after a read
   ``u_domain_bridge.u_event_gate``                event counters, twiddle exchange            159   reset, counter clear, event, twiddle
                                                                                                     handshake
   ==============================================  ==========================================  ====  ==========================================

The CORDIC gates are inside ``cordic_vector`` and ``cordic_rotate``, so the
host regenerator has one of each. The estimator's CORDICs take ``GATED`` = 0
and run on the estimator's own gated clock, because the tree builder leaves a
gate behind another gate without a tree of its own (run 022). Their enables
come from the CORDIC's own state, because a restart resets the host
regenerator but not its CORDICs. The SRAMs, their address and enable
registers, the settings copies and the multiplier pipelines of the adaptive
engine stay on the ungated clock. In the workload's peak window
(``scripts/register_activity.py`` on ``test=workload``, 90,218 ``core_clk``
cycles) the gates are open in 2 to 56% of the cycles, the filter line gate in
24% and the window gates in 18%.

5 Modes and scan
================

Two modes are signed off. Table 5.1 gives the control inputs and clocks of each.

.. table:: 5.1 Modes

   =====  =============  ===========  ====================================  =========================
   Mode   ``test_mode``  ``scan_en``  Clocks                                SDC
   =====  =============  ===========  ====================================  =========================
   func   0              0            core_clk 8.398 ns, reg_clk 16.796 ns  ``constraints/func.sdc``
   shift  1              1            both 40 ns (25 MHz), in phase         ``constraints/shift.sdc``
   =====  =============  ===========  ====================================  =========================

Every flip-flop is a scan flip-flop. The flow replaces each flip-flop of the
synthesized netlist by its scan twin, so the block holds 7,209
``sg13g2_sdfrbpq_1``. ``scan_en`` drives the test enable of every clock
gate, and ``test_mode`` bypasses the two reset synchronizers. The chains are
stitched by location after global placement. In the RTL ``scan_out`` is tied
to 0 and ``scan_in`` is unused. Table 5.2 lists the chains as stitched on the
placed database.

.. table:: 5.2 Scan chains

   ======  ================  =================  ========  ===========
   Chains  Inputs            Outputs            Clock     Flip-flops
   ======  ================  =================  ========  ===========
   0       ``scan_in[0]``    ``scan_out[0]``    core_clk  1,002
   1 to 6  ``scan_in[6:1]``  ``scan_out[6:1]``  core_clk  1,001 each
   7       ``scan_in[7]``    ``scan_out[7]``    reg_clk   201
   ======  ================  =================  ========  ===========

The seven ``core_clk`` chains hold every ``core_clk`` flip-flop, gated
branches included, with lengths that differ by at most one. No chain crosses a
clock, and none needs a lockup latch. The second stage of each reset
synchronizer follows its first stage in the chain, so that no chain ends on a
first stage, to keep a flip-flop that may go metastable from driving a port. In
``shift`` the scan ports have 10 ns in and out of the 40 ns clock. In ``func``
they are timed against their chain's clock at half its period (4.2 ns for the
core chains, 8.4 ns for the register chain), because ``scan_out`` is driven by
a functional register in both modes.

6 Floorplan
===========

6.1 Outline and area
--------------------

The outline is 2,750 x 1,838 um, a 3:2 rectangle, as set in the flow, and
is proposed as the fixed outline from the first full pass (run 007): its
routed cells and macros fill 53.08% of the core. The own utilization check
gives 2,755 x 1,837 um as the exact 3:2 outline for 53%, or 2,750 x 1,840 um
with the die width kept a multiple of the 550 um supply pin spacing. The core
lies 20 um inside the die, snapped to the site and row grid, at (20.16, 22.68)
to (2,729.76, 1,814.40) um, an area of 4.855 mm². The first outline, on which
run 001 was placed, was 2,750 x 1,830 um. All 260 signal pins sit on the south
edge and the ten supply pins on the north edge.

Utilization is standard cells and macros over the core area, measured on the
final routed database without fill and decap cells, which only take sites
that no logic cell needs, and its target is 53%. The outline is
fixed at RTL freeze from the routed cell area of the first full pass, as
(routed cell area + 1.61 mm²) / 0.53, with the 3:2 shape kept. From then on the
outline and the pin order do not change. Table 6.1 gives the cell area as it
grows through the flow.

.. table:: 6.1 Cell area by stage

   ===============================================  ================  ===============================
   Stage                                            Cells (mm²)       Source
   ===============================================  ================  ===============================
   Synthesis, TAPS = 8                              0.735             synthesis, flip-flops 0.353
   Placed, with scan, port buffers, electrical      0.958             run 001, first outline
   repair and one tie cell for each tied pin
   Clock trees and timing repair                    1.013             run 002, placement parasitics
   Final routed database                            0.966             run 007, 61,062 cells, fill
                                                                      left out
   ===============================================  ================  ===============================

Scan adds 0.105 mm², 14.5 um² for each of the 7,209 flip-flops. In run 001 the
tie cells took 0.066 mm², because every kit flip-flop has a reset pin and each
register without a reset had a tie cell of its own. The flow now shares a tie
cell among up to eight loads. After placement, cells and macros filled 53.1% of
the core of the first outline. The clock trees with their repair added 5.8% to
the placed cell area, far less than the 15 to 20% first assumed, because the
placed database already holds the scan flip-flops, the port buffers and the
electrical repair.

6.2 Macro placement
-------------------

The nine 512x64 strips fill the northern half in three rows of three, with
100 um between columns. Their pins lie on one long edge (south in R0), and
every macro is placed in R0 or MX with its pins facing a channel. Rows A and B
face each other across channel A, which holds the FFT engine and the capture
registers of those six macros. Row C faces south into channel B, which holds
the estimator and the combiner. Each bank of the FFT buffers keeps three of its
four macros next to the FFT engine. The estimate SRAM takes the east end of
row C, nearest the soft output pins. The macro stage finds every SRAM by its
instance path. Table 6.2 gives the placement.

.. table:: 6.2 Macro placement

   =======================================  =========  ========  ===========  ===============
   Instance, before ``.u_macro``            Row        Column    Orientation  Pins face
   =======================================  =========  ========  ===========  ===============
   ``u_fft_buffers.u_bank0_branch0_half0``  A          west      R0           channel A
   ``u_fft_buffers.u_bank0_branch0_half1``  A          middle    R0           channel A
   ``u_fft_buffers.u_bank0_branch1_half0``  A          east      R0           channel A
   ``u_fft_buffers.u_bank1_branch0_half0``  B          west      MX           channel A
   ``u_fft_buffers.u_bank1_branch0_half1``  B          middle    MX           channel A
   ``u_fft_buffers.u_bank1_branch1_half0``  B          east      MX           channel A
   ``u_fft_buffers.u_bank0_branch1_half1``  C          west      R0           channel B
   ``u_fft_buffers.u_bank1_branch1_half1``  C          middle    R0           channel B
   ``u_channel_estimator.u_estimate_ram``   C          east      R0           channel B
   ``u_fft_engine.u_twiddle_ram``           channel A  east end  R0           channel A
   ``u_delay_line.u_branch0_ram``           south      west      R0           input join
   ``u_delay_line.u_branch1_ram``           south      west      R0           input join
   ``u_adapt_engine.u_weight_ram``          south      middle    R0           adaptive engine
   =======================================  =========  ========  ===========  ===============

Row A lies against the north edge of the core, and row B and row C follow to
the south. The twiddle SRAM is centred in the height of channel A, with its east
edge in line with the east strips, so that both rows keep a gap to their pins
in that span. It sits at the east end because the register logic that writes it
lies east of the middle. The two delay lines and the weight SRAM stand in one
row, from the west end of the field eastward, with their pins facing south over
the input join and the adaptive engine. Table 6.3 gives the spacings, each a
setting of the macro stage of the flow.

.. table:: 6.3 Floorplan spacings

   ====================================================  ===============  ==========
   Spacing                                               Setting          Value (um)
   ====================================================  ===============  ==========
   Core edges inside the die                             ``CORE_MARGIN``  20
   Gap between the columns of strips                     ``COLUMN_GAP``   100
   Height of channel A                                   ``CHANNEL_A``    220
   Gap between row B and row C                           ``ROW_GAP``      10
   Southern row, lower edge above the core's south edge  ``SOUTH_ROW_Y``  300
   Gap between the southern macros                       ``SOUTH_GAP``    20
   Placement halo around every macro                     ``MACRO_HALO``   20
   ====================================================  ===============  ==========

Three strips of 784.48 um and two gaps take 2,553.44 um of the 2,709.6 um core
width. The field is centred, which leaves 78 um to the east and west core edges
for north to south routing. The twiddle SRAM keeps about 50 um to the pins of
each row. Rows B and C stand back to back inside one halo, and channel B,
between row C and the southern row, is about 490 um high. Every macro has a
halo on its instance, a hard placement blockage of the same size and no rows
inside it.

The southern half holds the input join, the adaptive engine with the weight
SRAM and both delay lines, the host output, the register logic and the soft
output port registers, each close to its pins. The branch and host pins are in
the west part of the south edge, which is why the southern macros stand in the
west.

6.3 Pins and layers
-------------------

The 260 signal pins are on the south edge, in the group order of interface
specification table 2.2 from west to east, with bus bits ascending from west to
east. They are placed on Metal2 at an even pitch of 10.08 um, 267 slots
centred on the edge, with one empty slot between groups. Signals use Metal1 to
TopMetal1, and TopMetal2 carries power only. The macros block Metal1 to Metal4
and Metal5 runs east to west, so TopMetal1 over the strips, the two column
gaps and the two edge margins are the only north to south signal paths across
the SRAM field.

7 Power grid
============

7.1 Structure
-------------

Supply enters only at ten TopMetal2 pins on the north edge, five for VDD and
five for VSS. VDD and VSS pins alternate a tenth of the width apart, starting
with VDD at one twentieth, so that each set is evenly spaced at a fifth of the
width. On the 2,750 um width the VDD pins are at 137.5, 687.5, 1,237.5,
1,787.5 and 2,337.5 um and the VSS pins 275 um east of each. The current
crosses the SRAM field to reach the logic in the south, which is why the
straps over the field are on the thick top layer. Table 7.1 gives the layers,
whose widths and pitches are the power grid settings of the flow (``TM1_*``,
``TM2_*``, ``M5_*``).

.. table:: 7.1 Grid layers

   =========  ===========  ==========================================  ====================================
   Layer      Direction    Use                                         Size
   =========  ===========  ==========================================  ====================================
   TopMetal2  east-west    pins, and stripes that join the straps of   pins 12 um wide, stripes 20 um wide,
                           each net                                    VDD and VSS 6 um apart, a pair every
                                                                       100 um
   TopMetal1  north-south  straps over the whole height, SRAM field    12 um wide, one per net every 110
                           and logic                                   um, about 25 per net
   Metal5     east-west    straps over each SRAM, crossing its Metal4  4 um wide, one per net every 40 um
                           supply pins
   Metal1     east-west    standard cell rails, joined to TopMetal1    0.44 um, the cells' own rails
                           by via stacks at every crossing
   =========  ===========  ==========================================  ====================================

Each pin is a TopMetal2 stub from the north die edge to 12 um inside the core,
over the end of a TopMetal1 strap of its own net, and joins it through a 6 x 6
TopVia2 array. The strap pitch of 110 um divides the pin spacing of 550 um, so
every pin lands on a strap. The highest TopMetal2 pair lies 5 um below the pin
stubs, so the current of a pin turns east and west within 5 um (VSS) and
31 um (VDD) of the stub. The SRAM pins ``VDD!`` and ``VDDARRAY!`` join VDD and
``VSS!`` joins VSS. The short ``VDD!`` pins of a macro cover only the 38.8 um
next to its signal pin edge. With VDD straps of Metal5 every 40 um, at most
36 um apart, at least one of them crosses that band on every macro. About 30 of
the 44 TopMetal1 tracks in every 100 um and about three quarters of the Metal5
tracks over the strips remain for signals.

7.2 Peak power
--------------

Peak power is full signal, with both adaptive loops running while the FFT
transforms both branches. The grid is sized for a peak power of 150 mW at
1.2 V. Table 7.2 gives the estimate behind it, from OpenSTA on the placed
netlist at a data activity of 10% and the typical corner, before any clock
tree.

.. table:: 7.2 Peak power estimate, placed netlist

   ===========================  ==========
   Part                         Power (mW)
   ===========================  ==========
   Scan flip-flops              95
   SRAMs                        48
   Other cells                  11
   Total                        154
   ===========================  ==========

At 150 mW each rail carries 125 mA at peak and 156 mA at 1.25 times peak, which
is 25 and 31 mA per pin. The grid holds the drop limit of section 7.3 up to
about 200 mW. The power of the workload's peak window, measured by the sign-off
run on the routed database, replaces this estimate (section 11).

7.2.1 Power plan
~~~~~~~~~~~~~~~~

Release 1.0 took 77.96 mW in the workload's peak window at the typical corner
(run 020): clock network 22.20 mW, flip-flops 28.29 mW, logic 11.63 mW and
SRAMs 15.85 mW. The clock network and the registers take 65% of it, and the
adaptive engine's 3,536 flip-flops on the free clock alone take 18.1 mW, about
5.1 uW each, while a flip-flop behind a closed gate takes about 0.01 uW
(run 021). Data that toggles costs the same behind a gate, so a gate saves
the clock edge's part. The clock pin's table in the Liberty gives 2.55 uW
for it (design review DR-23), but the sign-off's power gives the domain
bridge's flip-flops, whose data change in 0.3% of the cycles, 4.8 uW each,
and that figure is used here.
Release 1.1 must take at most 66.0 mW in the same window. Table 7.2.1 gives
the changes and the gain that each is expected to bring. The gains are
estimates from the sign-off's power of release 1.0 by instance (run 021) and
from OpenSTA on the placed database, and the sign-off power of the routed database replaces them
(section 11).

.. table:: 7.2.1 Power plan, peak window, typical corner

   ===============================================  ============  ==========================================
   Change                                           Gain (mW)     Basis
   ===============================================  ============  ==========================================
   Clock gates of table 4.2 on about 2,700          about 10      4.8 uW for each flip-flop whose data
   flip-flops of the free clock                                   seldom change on the free clock, 0.01 uW
                                                                  behind a closed gate (run 021), times the
                                                                  share of cycles its gate is closed
   Leaf buffers behind those gates                  about 2.2     about 340 ``sg13g2_buf_4`` leaves, about
                                                                  8 uW each while they switch
   Tree of section 8.1 (trunk buffers 400 um        about 6.3     OpenSTA clock power at the typical corner
   apart, no dummy loads, balance chains)                         on release 1.0's placement after the
                                                                  tree: 24.3 mW with the release 1.0
                                                                  settings (483 ``sg13g2_buf_16``, 341
                                                                  dummy inverters), 18.0 mW with these
                                                                  (251 ``sg13g2_buf_16``, 30 balance cells)
   Fewer hold cells on a balanced tree              not counted   part of 1,354 delay cells
   Predicted peak power                             about 60      77.96 less the gains above
   ===============================================  ============  ==========================================

Decap cells fill the free sites of the rows ahead of plain fill cells, placed
before detailed routing, and keep part of each gap free for the cells that
the ECO rounds add. An ``sg13g2_decap_8`` holds 35.5 fF between VDD and VSS
at 1.2 V and the typical corner (``scripts/decap_capacitance.sp``), and its
leakage of 0.8 nW is part of the sign-off power.

7.3 IR drop
-----------

The static drop must stay within 2% per rail at 1.25 times peak power. The drop
scales with the current, so the limit at peak power is 1.6%, or 19.2 mV of
1.2 V. Table 7.3 shares it out along the path from the pins, on the estimated
peak current. These figures are estimates until the sign-off run measures the
drop on the routed database.

.. table:: 7.3 IR drop at peak, estimate per rail

   ======================================================================  ===============
   Path                                                                    Drop (mV)
   ======================================================================  ===============
   Pin current in one strap to its TopMetal2 stripe, 25 mA over 31 um      1.4
   TopMetal2 east and west, 12.5 mA over 275 um of a 20 um stripe          1.3
   TopMetal1 straps, 125 mA in 24.6 straps of 12 um, centroid at 1,160 um  10.3
   Via stacks and Metal1 rails between straps 110 um apart                 under 1
   Total                                                                   about 14 (1.2%)
   Limit at peak                                                           19.2 (1.6%)
   ======================================================================  ===============

The TopMetal1 figure is 0.021 ohm/sq x 1,160 um x 125 mA / (24.6 x 12 um).
The load centroid is taken at 65% of the core height from the north edge,
because the SRAM field takes the north and the densest logic lies in the
south. Straps of 6 um would give 20.6 mV there alone, which is why they are
12 um wide.

7.4 Electromigration
--------------------

Every supply segment and via must stay under 60% of the technology LEF's DC
limit at 1.25 times peak current, which is 48% at peak. Table 7.4 gives the
derated limits and the worst use expected on each layer at 1.25 times peak.
Like the drop, these are estimates until the EM check reads the currents of the
sign-off IR run on the routed database.

.. table:: 7.4 EM limits and expected use at 1.25 times peak, estimate

   =========  ============  ===========  ====================================================
   Layer      LEF DC limit  Allowed      Expected worst use
   =========  ============  ===========  ====================================================
   TopMetal2  16 mA/um      9.6 mA/um    pin stub of 12 um at 31 mA, 2.6 mA/um
   TopVia2    10 mA/cut     6.0 mA/cut   31 mA over 36 cuts under a pin, 0.9 mA/cut
   TopMetal1  15 mA/um      9.0 mA/um    strap under a pin at 31 mA, 2.6 mA/um, other
                                         straps 0.5 mA/um
   TopVia1    1.4 mA/cut    0.84 mA/cut  about 1.5 mA at a strap crossing over an active
                                         SRAM, spread over about 39 cuts
   Metal5     2 mA/um       1.2 mA/um    active 512x64 at 9.7 mA over five straps draining
                                         both ways, 0.25 mA/um, weight SRAM 0.4 mA/um
   Metal1     1 mA/um       0.6 mA/um    rail of 0.44 um under 0.02 mA
   =========  ============  ===========  ====================================================

The Metal5 straps over the weight SRAM are the tightest point of the grid, at
about 20% of the LEF limit, followed by the TopMetal1 strap under each pin at
about 17%. The EM check scales the per-segment currents of the sign-off IR run
to 1.25 times peak and reports each rail with its worst segment and via.

8 Clock trees
=============

Each clock tree is rooted at its pin on the south edge (``core_clk`` in group
4 and ``reg_clk`` in group 6 of interface specification table 2.2). The net
from the pin to the first buffer of each tree is routed at twice the default
width and twice the default spacing on every layer, and the first buffer
stands in the bottom row at the pin. Every via on that net, from the pin to
the input pins of the first buffer level, has at least two cuts. The one
exception is a Via1 on a buffer input pin whose Metal1 shape cannot hold the
kit's two-cut Via1, which needs 0.70 x 0.21 um of Metal1. The inputs of the
two ``sg13g2_buf_2`` balance buffers at the ``core_clk`` root (0.385 x 0.380
um) are such pins, and the ``sg13g2_buf_8`` input at the ``reg_clk`` root
(0.94 x 0.365 um) holds one.

8.1 Structure
-------------

The ``core_clk`` tree is an H-tree of ``sg13g2_buf_16`` trunks down to
clusters of at most eight sinks, the kit's fanout limit, each driven by an
``sg13g2_buf_4``. Table 8.1 gives its settings and the reason for each.

.. table:: 8.1 Tree settings

   ===========================  ===========  ======================================================
   Setting                      Value        Reason
   ===========================  ===========  ======================================================
   Leaf cluster                 8 sinks,     the kit's fanout limit of 8 holds on clock nets; 60 um
                                60 um        keeps a leaf inside one placement region
   Trunk buffer spacing         400 um       a ``sg13g2_buf_16`` drives 400 um of Metal4 and
                                             Metal5 within the clock slew limit; at 150 um (release
                                             1.0) the tree was 19 buffers deep, with 487
                                             ``sg13g2_buf_16``
   Dummy loads                  none         they balance leaf loads that the cluster size already
                                             evens out, and each one switches every cycle
   Clock gates                  sinks of     the tree builder hangs each gate high enough that its
                                the tree     subtree's insertion delay matches the free branches
   Balance chains               ``sg13g2_    early subtrees, taken as high in the tree as possible,
                                buf_2``      are delayed into the skew window below
   ===========================  ===========  ======================================================

The tree builder places each clock gate's subtree below the gate, so a gate
drives only the leaves of its own group. The gates are placed by the placer
beside the logic of their enables, which lies among their registers.

8.2 Skew budget
---------------

The skew of the ``core_clk`` tree is held at the register clock pins, at the
slow corner, on the routed and extracted database. Table 8.2 gives the budget.
The clock gates' own clock pins and the SRAM clock pins are not registers and
are reported apart.

.. table:: 8.2 Skew budget, slow corner

   ==============================================  ==========  =============================================
   Item                                            Bound (ns)  How it is held
   ==============================================  ==========  =============================================
   Global skew, every ``core_clk`` register        0.50        the tree; balance chains into a 0.30 ns
                                                               window after the tree; the ECO rounds on
                                                               the extraction; one closing balance into
                                                               0.46 ns below the latest register
   Window after the tree, placement parasitics     0.30        balance chains up to the 99th percentile
   Allowance for routing and extraction            0.20        the rest of the global bound
   Port registers from their clock's mean          0.50        sign-off port skew; own leaves in the ECO
   SRAM clock lead on its registers' mean          0.30 to     the SRAM subtrees and trim chains
                                                   0.50
   Clock gate pins before their registers          not bound,  the enable of a gate must settle within the
                                                   reported    gate's clock arrival, which timing checks
   ==============================================  ==========  =============================================

The closing balance is the last change to the clock: it runs once on the
ECO stage's extraction, lifts each early subtree by whole balance cells at
the routed cell delay, keeps 0.09 ns of setup on the paths that such a
subtree launches, and sets each SRAM's trim on the leads that result. The
rounds after it add hold cells and buffers only, so the skew that it leaves
is the skew that sign-off reads.

Local skew between a launching and a capturing register lies within the
global skew, and hold is repaired where it is short. In release 1.0 the
register arrivals ran from 2.58 to 4.13 ns, a global skew of 1.548 ns (run 020),
and the 19-buffer tree spread by 0.83 ns already on placement parasitics.

8.3 Register clock and SRAM clocks
----------------------------------

The ``reg_clk`` tree, with 201 sinks, is far shallower than the core tree, so
a chain of buffers ahead of its root brings its mean register arrival to that
of ``core_clk``. The paths between the domains still need hold cells,
because the 0.35 ns hold uncertainty between the clocks exceeds the
fast-corner clock-to-output of a flip-flop.

The tree builder would give the 13 SRAMs a tree of their own, balanced against
nothing, so their clock pins are hung on the register tree instead. The north
field and the south row each get a subtree from a root buffer on an early net
of the register tree, with a chain of buffers ahead of it. Every SRAM has a
buffer of its own beside its pins, with a trim chain ahead of it where its lead
needs one. The SRAM clocks are balanced to arrive 0.4 ns
(``SRAM_CLOCK_EARLY``) before the mean arrival of the registers that launch
into each SRAM and capture its read data.

The binding timing path is SRAM read data. Table 8.3 derives its margin at the
slow corner (1.08 V, 125 C).

.. table:: 8.3 SRAM read path at the slow corner

   =============================================================  ================
   Item                                                           ns
   =============================================================  ================
   ``core_clk`` period                                            8.398
   Setup uncertainty                                              -0.250
   512x64 clock to ``A_DOUT``, 6.42 to 6.66, with 5% late derate  -6.993
   Left for capture setup, wire and skew                          1.155
   Setup of the capture scan flip-flop                            0.13 to 0.32
   Left for wire and skew                                         about 0.8 to 1.0
   Gain from the SRAM clock arriving early, before routing        0.35 to 0.48
   =============================================================  ================

With about 1.0 ns left, read data is captured at the macro's pins and used a
cycle later. The write side, from registers to the SRAM inputs, has over 5 ns
of slack and gives up the early clock freely. The early clock also covers much
of the SRAM input hold time, which reached 1.05 ns at the slow corner with
ideal clocks in run 001, and hold buffers repair the rest.

9 Budgets
=========

Table 9.1 collects the budgets of the block, with the section that derives
each and the check that holds it.

.. table:: 9.1 Budgets

   ===========================  ==========================================  ==========  ================================
   Budget                       Bound                                       Derived in  Checked by
   ===========================  ==========================================  ==========  ================================
   Cells at synthesis           1.5 x 62,000                                1           sign-off size
   Pair interval                160 cycles                                  2.3         bench figure
   Symbol latency               345,600 cycles                              2.5         bench figures, D = 511 at the
                                                                                        nominal rate
   Utilization                  53%, final routed database                  6.1         own check on the routed database
   SRAM read path               no negative slack                           8           sign-off timing
   Clock uncertainty            250 ps setup, 50 ps hold                                sign-off timing
   Port budgets                 interface specification table 2.1                       sign-off timing
   Clock alignment at the pins  0.3 ns, modelled in both SDC files          4.1         sign-off timing
   Clock trunks                 at least 2 x default width, two-cut vias    8           trunk check
   IR drop                      1.6% at peak, 2% at 1.25 x peak             7.3         sign-off IR
   EM                           60% of the LEF limit at 1.25 x peak         7.4         EM check
   Peak power                   sizes the grid, no bound of its own         7.2         sign-off power
   ===========================  ==========================================  ==========  ================================

10 Sign-off
===========

Sign-off is the installed ``signoff`` command, run as ``signoff run
signoff/machakos_div.toml``, whose configuration includes the locked limits in
``signoff/machakos_div.limits.toml``. CI runs the lock, design, bench, mutant
and coverage checks and ``signoff run --early`` on the placed database in both
modes. The
whole run rebuilds the block from a clean checkout to GDS and runs the command
together with the project's own checks.

The workload run of the bench (``+test=workload``) drives full-scale
two-branch signals with both loops adapting and prints the first four figures
of table 10.1, each on a ``FIGURE`` line. The run ``+test=delay +d=511
+pair_interval=160`` prints the last two. The bench fails a run in which a
figure is outside its bound.

.. table:: 10.1 Bench figures

   =================================  ====================================================  ===============
   Figure                             Meaning                                               Bound
   =================================  ====================================================  ===============
   ``pair_interval_cycles``           longest interval between accepted pairs, inputs       160 at most
                                      always valid, after the first window
   ``symbol_latency_cycles``          from the input of the last sample of a window to the  345,600 at most
                                      last soft value of that symbol, worst symbol, D
                                      included
   ``peak_start_ns``                  start of the window in which the FFT transforms both  power window
                                      branches while both loops adapt
   ``peak_end_ns``                    end of that window                                    power window
   ``symbol_latency_d511_cycles``     symbol latency at D = 511, inputs always valid        345,600 at most
   ``symbol_latency_nominal_cycles``  symbol latency at D = 511, exactly one pair offered   345,600 at most
                                      every 160 cycles
   =================================  ====================================================  ===============

The power window is the peak window, so power, IR drop and the EM check are
judged at peak. The project's own checks cover what the command does not
measure:

- a scan shift simulation through all eight chains,
- a short four-state simulation in Icarus in which no control output is unknown
  after reset (``make xcheck``),
- the EM check of section 7.4,
- the floorplan check ``scripts/check_floorplan.py``, which holds utilization,
  keep-outs, pin sides and order, macro orientation, chains and routing layers,
- the utilization of the final routed database,
- the width and the via cuts of the clock trunks in the routed database.

11 Measured figures
===================

Table 11.1 holds the figures that the plan estimated, beside their measured
values and the run that measured each. Runs named by number are recorded in
``runs/``. A figure that no run has measured yet is marked so. Figures from
before routing rest on placement parasitics, and the power figure rests on the
typical corner of the cells and SRAMs, so it is an estimate.

.. table:: 11.1 Plan and measured figures

   ==================================  ===========================  ==================================  ===================================
   Figure                              Plan                         Measured                            Source
   ==================================  ===========================  ==================================  ===================================
   Cells at TAPS = 12                  about 31,000                 51,489 logic cells and 13 macros    first synthesis, TAPS = 12
   Cells at TAPS = 8                   about 49,400 (corrected)     49,436 (49,423 logic cells and 13   ``make synth``,
                                                                    macros)                             ``reports/1_synth_cells.rpt``
   Synthesized area (mm²)              0.80 cells, 2.41 with        0.735 cells (flip-flops 0.353),     ``make synth``, TAPS = 8
                                       macros                       2.345 with macros
   Cell area, final routed (mm²)       1.02 to 1.08                 0.966 (61,062 cells)                run 007, own utilization check
   Utilization, placed                                              53.1% on 2,750 x 1,830 um, before   run 001
                                                                    the clock trees
   Utilization, final routed           53%                          53.08% on 2,750 x 1,838 um          run 007, own utilization check
   Slot, TAPS = 8 (cycles)             about 95                     93                                  RTL simulation of ``adapt_engine``
   Slot, TAPS = 12 (cycles)            116                          113                                 RTL simulation of ``adapt_engine``
   Slot, TAPS = 16 (cycles)            148                          145                                 RTL simulation of ``adapt_engine``
   ``pair_interval_cycles``            about 97 at TAPS = 8         95                                  bench ``+test=workload``
   FFT of both branches (cycles)       about 91,000                 90,356                              RTL simulation of ``fft_engine``
   Estimator, per symbol (cycles)      under 30,000                 7,310                               RTL simulation of
                                                                                                        ``channel_estimator``
   Combiner, per symbol (cycles)       about 1,500                  4,693                               RTL simulation of ``mrc_combiner``
   ``symbol_latency_cycles``, D = 18                                104,151                             bench ``+test=workload``
   Symbol latency, D = 511 (cycles)    about 204,400 at 160 cycles  184,201 at 160 cycles a pair        bench ``+test=delay +d=511
                                       a pair                       (nominal), 150,986 at 95 cycles a   +pair_interval=160``, RTL
                                                                    pair
   SRAM clock lead, slow corner (ns)   0.3 to 0.5                   0.35 to 0.48 before routing;        clock stage ``4_3_repair``; own
                                                                    0.295 to 0.620 routed, ten outside  clock report, run 007
   Scan                                every flip-flop, 8 chains    7,209 ``sg13g2_sdfrbpq_1`` in 8     stitch stage ``3_2_stitch``
                                                                    chains
   Peak power, estimate (mW)           50                           154 at 10% activity, typical        OpenSTA on the placed netlist
                                                                    corner
   Peak power, sign-off (mW)           150 (grid sizing)            78.1, typical corner, workload      sign-off power, run 007
                                                                    peak window
   IR drop at peak, worst rail         about 1.2%                   VDD 1.69% (20.3 mV) on a rail       sign-off IR, run 007
                                                                    without via stacks; 5.0 mV average
   EM at 1.25 x peak, worst segment    about 20% of the LEF limit   Metal1 at 76% of the LEF limit      own EM check, run 007
                                                                    (1.27 of the allowance) on a rail
                                                                    without via stacks; TopMetal1 8%
   Peak power, release 1.1 (mW)        about 60, 66.0 at most       61.29, typical corner, workload     sign-off power, run 026
                                                                    peak window (61.18 in run 022)
   core_clk register skew, release     0.5 at most                  0.463 (slow, routed; 0.574 before   own clock report, run 026
   1.1 (ns)                                                         the closing stage, run 022)
   SRAM clock lead, release 1.1 (ns)   0.3 to 0.5                   0.399 to 0.497 (slow, routed)       own clock report, run 026
   Decap, release 1.1                  rows ahead of fill           59,250 cells, 2.04 nF               decap report, run 022
   ==================================  ===========================  ==================================  ===================================
