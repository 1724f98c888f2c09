.. ===========================================================================
.. integration.rst
.. Chip integration notes for Machakos-DIV
.. ===========================================================================

================================
Machakos-DIV integration notes
================================

1 Block
=======

Machakos-DIV is a hard block of IHP SG13G2 with two clocks, one reset for each
clock, 260 signal pins on its south edge and ten supply pins on its north edge.
The outline is 2,750 x 1,838 um (5,054,500 um², measured by the sign-off in
run 018). It was fixed at RTL freeze and does not change, nor does the pin
order. Its
ports, registers and link rules are defined in the Machakos-DIV interface
specification, and its implementation in the Machakos-DIV specification.

2 Views
=======

``make handoff`` builds the views of table 2.1 from the final routed database
into ``build/handoff/``, running the flow up to that database first where it is
not current, and then checks them (Machakos-DIV implementation flow, section
13). The views of run 024, written from the routed database of release 1.0,
pass that check, and so do those of run 026, release 1.1's database, whose
abstract and models are committed in ``handoff/``.

.. table:: 2.1 Hand-off views

   ============  =======  ====================================  =============================================
   View          Format   File                                  Content
   ============  =======  ====================================  =============================================
   Layout        GDS      ``machakos_div.gds``                  the routed block, with the layouts of the
                                                                kit's cells and SRAM macros merged in
   Abstract      LEF      ``machakos_div.lef``                  outline, signal and supply pins, obstructions
                                                                of the layers in use
   Timing model  Liberty  ``machakos_div_slow.lib``,            the block's timing in ``func`` at the slow
                          ``machakos_div_fast.lib``             and the fast corner, one model each
   Netlist       Verilog  ``machakos_div.v``                    the final netlist with its scan chains, of kit
                                                                cells and SRAM macros, without fill cells
   Parasitics    SPEF     ``machakos_div_slow.spef``,           extracted from the final layout, capacitance
                          ``machakos_div_fast.spef``            scaled by 1.12 (slow) and 0.88 (fast)
   Constraints   SDC      ``machakos_div_MODE_CORNER.sdc``      ``func`` and ``shift``, each at the slow and
                                                                the fast corner
   ============  =======  ====================================  =============================================

The abstract obstructs every layer over the block's bounding box, except for
an opening of one layer pitch round each pin. It therefore does not change
with the routing as long as the outline, the pins and the layers in use stay
the same.

The constraints are those of the block's sign-off with every port budget
resolved to a number. The sign-off counts each budget from the clock arrival
at a port register near the mean of its clock, which differs between
corners, so each corner has its own file. The files name that register and
its arrival in their header. With the netlist, the SPEF of the same corner
and the kit's Liberty, they give the sign-off's port slacks, and they need
no other file.

The timing models carry the block's OCV in their setup and hold constraints.
Their clock-to-output arcs expect the chip's derates of 5%, as the cells
inside would get them. Each model is characterized with every input, the two
clock pins included, at the slew that a ``sg13g2_buf_2`` gives it (section
6), and with no load on the outputs beyond the block's own wiring. The chip
adds the delay of its own driver at each input and its own load at each
output, as for any cell. The setup and hold constraints are scalars, so they
hold for input edges close to those of a ``sg13g2_buf_2``. An input with a
much slower edge must be timed on the netlist.

Table 2.2 gives the port slacks of the models against those of the flat
netlist with its SPEF, each with a ``sg13g2_buf_2`` at every input and 10 fF
on every output. A difference is the model's slack less the flat slack, so a
positive one is optimistic. The hand-off check requires every port to lie
within 10 ps of the flat slack and at most 2 ps above it, at both corners for
setup and hold. What remains comes mainly from the driver of each clock pin, which
sees the model's pin as one lumped capacitance instead of the extracted net.

.. table:: 2.2 Model port slack less flat port slack (ps), lowest and highest of 248 ports, run 024

   ======  =====  ==================  ==================
   Corner  Check  Release 1.0 models  Release 1.1 models
   ======  =====  ==================  ==================
   slow    setup  -21.0 to +19.9      -1.5 to +1.6
   slow    hold   -18.0 to +26.5      -1.4 to +1.2
   fast    setup  -5.4 to +2.4        -1.3 to +1.6
   fast    hold   -2.2 to +7.3        -1.4 to +1.1
   ======  =====  ==================  ==================

The release 1.0 models took their inputs at an ideal edge, so the first
cells behind each pin, the clock roots among them, were too fast, and they
counted the 10 fF of each output twice. They must not be used. The
models in ``handoff/``, written from run 034's final database, lie within
-1.6 to +1.6 ps of the flat port slacks at the slow corner and -1.5 to
+1.7 ps at the fast corner, as the hand-off check reads them. The paths
from ``core_rst_n`` and ``reg_rst_n`` are bounded by a maximum delay that
ignores the clock latency, which a model constraint cannot express, so the
flat netlist must be used to time them.

3 Clocks
========

``core_clk`` runs at 119.07 MHz (8.398 ns) and ``reg_clk`` at 59.535 MHz
(16.796 ns). Both must come from the same source, with ``reg_clk`` divided so
that it rises with every second rising edge of ``core_clk``. The chip must
deliver the two clocks to the block's pins aligned within 0.3 ns. The paths
between the two domains are synchronous paths of one ``core_clk`` period,
timed against that window, and a larger offset breaks them. The block matches
the insertion delays of its two trees inside, so the window is a requirement
on the pins alone. In ``shift`` the tester drives both clock pins at 25 MHz
(40 ns), in phase.

4 Resets
========

``core_rst_n`` and ``reg_rst_n`` are active low and may be driven by the chip
at any time. Inside the block each pin is sampled by two flip-flops of its own
clock, and the registers of the domain are reset synchronously from the
second. Assertion and release both take effect on a clock edge, two to three
cycles after the pin changes. The clock of the domain must therefore run while
its reset pin is low, and the pin must stay low for at least four cycles of
that clock. Each domain may be reset alone. While a domain is in reset, no
port accepts a transfer from the logic behind it. Interface specification
section 3.1 states what a reset of one domain does to the other domain and to
every port. In scan modes (``test_mode`` = 1) the reset pins reach the
registers directly.

5 Supply
========

VDD and VSS enter only at ten TopMetal2 pins on the north edge, five for each
net and evenly spaced. They lie under the chip's core ring, which connects to
them from above. VDD and VSS pins alternate a tenth of the block width apart,
starting with VDD at one twentieth: the VDD pins are at 137.5, 687.5,
1,237.5, 1,787.5 and 2,337.5 um from the west edge and the VSS pins 275 um
east of each. Each pin is 12 um wide, and the abstract gives the exact shapes.

The peak power is 61.29 mW at the typical corner (1.20 V), measured by the
sign-off in run 026 on the routed database with the activity of the
bench's workload run in the window where the FFT transforms both branches
while both adaptive loops run. Table 5.1 gives the current of each supply pin
from the sign-off's static analysis of that window (``ir.rpt``). Each pin and
the ring's connection to it must carry the current at 1.25 times peak within
the chip's own EM limit.

.. table:: 5.1 Supply pin currents, run 026

   ====  ==========  ==============  ======================
   Net   Pin x (um)  At peak (mA)    At 1.25 x peak (mA)
   ====  ==========  ==============  ======================
   VDD   137.5       9.20            11.50
   VDD   687.5       9.63            12.04
   VDD   1,237.5     10.47           13.08
   VDD   1,787.5     10.87           13.59
   VDD   2,337.5     10.88           13.59
   VSS   412.5       10.84           13.55
   VSS   962.5       10.71           13.39
   VSS   1,512.5     10.50           13.12
   VSS   2,062.5     9.87            12.34
   VSS   2,612.5     9.12            11.40
   ====  ==========  ==============  ======================

The block holds its own static drop, from its pins to its cells, within 2% per
rail at 1.25 times peak power. That 2% is the block's share of the supply
budget. With the pins held at the ideal supply, the measured drop at 1.25
times peak is 0.505% on VDD and 0.525% on VSS (run 026). The drop of
the chip's ring and its taps up to the pins adds to this, so the chip must
hold its own share within what its budget leaves beyond the block's 2%, and
feed all ten pins. Every supply wire and via of the block stays under 60% of
the technology LEF's DC limit at 1.25 times peak current, the worst a Metal1
rail segment beside a clock buffer at 0.653 of that allowance (``em.rpt``,
run 026).

The rows carry 59,250 decap cells between VDD and VSS (55,991
``sg13g2_decap_8`` of 35.5 fF and 3,259 ``sg13g2_decap_4`` of 17.9 fF at
1.2 V and the typical corner, ``scripts/decap_capacitance.sp``), 2.04 nF in
all, spread over the standard-cell area. Each rail therefore sees 2.04 nF to
the other inside the block, besides the cells' own capacitance. The decap
cells are in the netlist and the GDS, have no signal pin, and take no part
in the utilization.

6 Signal pins and port budgets
==============================

All 260 signal pins sit on the south edge in the frozen order of the interface
specification table 2.2, group by group from west to east, with bus bits
ascending from west to east. The order matches the facing edge of the baseband
neighbor and must not be changed.

Every link input and output is registered inside the block, with only buffers
between the pin and the register. Table 6.1 gives the external delay that the
block allows on each side of its pins, per group, counted from the mean clock
arrival at the block's port registers. The per-port values are in the interface
specification table 2.1. The block is timed with ``sg13g2_buf_2`` driving each
input and 10 fF on each output.

.. table:: 6.1 Port budgets

   =====================  =============  ===============  ===============================================
   Group                  Clock          In and out (ns)  Note
   =====================  =============  ===============  ===============================================
   Branch 0 and branch 1  core_clk       3.4              the front-end decimators abut the block
   Host                   core_clk       4.2              the audio path is farther away
   Soft output            core_clk       3.8
   AXI4-Lite              reg_clk        8.4              half of the 16.8 ns period
   Scan, ``shift``        chain's clock  10               of the 40 ns shift clock
   Scan, ``func``         chain's clock  4.2 or 8.4       half the period of the chain's clock, because
                                                          ``scan_out`` is driven by a functional register
   Resets, ``func``       own clock      4.2 or 8.4       maximum delay from the pin to the first
                                                          synchronizer stage, half a period of its clock
   =====================  =============  ===============  ===============================================

The branch inputs must keep valid and data unchanged until accepted, as
AXI-Stream requires. The branch ready outputs are one register and do not
depend on the valid inputs in the same cycle. A host sample that finds the host
FIFO full is dropped and counted, because the adaptive loops never stall.

7 Scan
======

The block has eight scan chains, stitched inside it, with 7,257 scan
flip-flops in all. Chains 0 to 6 (``scan_in[6:0]`` to ``scan_out[6:0]``) are
on ``core_clk`` with 1,008 flip-flops each, and chain 7 (``scan_in[7]`` to
``scan_out[7]``) is on ``reg_clk`` with 201. For shifting, ``test_mode`` and
``scan_en`` are both 1, and both clocks run at 25 MHz in phase. ``scan_en``
opens every one of the 14 clock gates, and ``test_mode`` bypasses the reset synchronizers. In functional
operation the chip holds ``test_mode`` and ``scan_en`` at 0. The chain order is
that of the final netlist.

8 Software start-up
===================

The twiddle table has no reset value. Software must load all 256 words of the
twiddle window (interface specification section 5.3) before the first window,
while ``STATUS.fft_busy`` is 0. The table survives a reset of either domain. A
twiddle access while the core domain is in reset answers SLVERR and has no
effect. A twiddle write that is in progress when the core domain enters reset
also answers SLVERR. Such a write, and one cut by a register reset after its
address and data were taken, leaves the word with either its old or its new
value, so software writes that word again after either reset.

The window mark (``branch0_first`` and ``branch1_first``, equal) must lie
within 53 samples of the phase reference of each symbol, from sample 3 to
sample 109 of its 112-sample cyclic prefix. Beyond that the estimator cannot
remove the phase slope that the window position causes, and the soft output
degrades.

The branch delay D (register DELAY) moves the branch against the canceller's
reference, which lags the branch by 16 samples at TAPS = 8 (Machakos-DIV
specification section 2.4). Its reset value of 18 suits the workload signal of
the reference model. A change of DELAY restarts the window framing.

9 Layout
========

The block carries no metal fill and no fill for density on any layer. Its
rows hold the decap cells of section 5, placed before detailed routing, and
the kit's plain filler cells in what they leave. Density
on every layer is left to the chip's fill, which must treat the block's
outline as open to it and keep clear of the block's wiring by the kit's
rules. The kit's DRC deck, run by the sign-off on the block's GDS without
density rules, finds no violation (run 026).

The sign-off's antenna check on the routed database finds no violation.
The kit's KLayout antenna deck finds none in the GDS (``make
antenna-deck``), and neither does its stricter reading, which credits a
diode only from the metal that joins it (``make antenna-strict``, run 032).
In release 1.1 that reading found the gate on pin ``A_ADDR[7]`` of the SRAM
``u_delay_line.u_branch1_ram.u_macro`` at a ratio of 230.9 against 200, which
releases 1.2 and 1.3 mended by two jumpers of the metal-only stage (section
11). In release 1.4 the routing stages give that pin a diode that joins it
at Metal2. Every gate whose ratio on the routed wires came within 90% of
its limit, with an SRAM pin's own declared ratio added, got a protection
diode placed at its pin. The block's pins carry
no diode of the block for wiring outside it, so the chip's router must
protect the nets that it routes to them by its own rules.

10 What the views leave out
===========================

The timing models hold ``func`` only, at the slow and the fast corner. The
``shift`` mode, the typical corner, power and noise are not in them. The
SDC files carry ``shift`` at both corners, to be timed on the netlist with
the SPEF. The reset paths from ``core_rst_n`` and ``reg_rst_n`` are bounded
by a maximum delay that no model constraint can express, so they must be
timed on the netlist as well. The models expect the input edges of a
``sg13g2_buf_2`` (section 2).

11 Metal-only ECOs
==================

Releases 1.2 and 1.3 are metal-only ECOs on the base layers of release
1.1: wells, active, poly, implants, contacts and every other layer under
Metal1, and with them the placement of every instance. The supply grid,
TopMetal2 and TopVia2 are frozen as well. A metal-only ECO changes signal
wiring and vias on Metal1 to TopMetal1 and nothing else.

Release 1.4 is a base release. Its routing stages add protection diodes at
near-limit gates and SRAM pins and route both clock trunks with two-cut
vias, from which the ECO and closing stages decide other cells, so its
instances differ from release 1.3's (241,067 against 241,089). Every
stage up to the global route is release 1.1's, and the outline, the pins
and the pin order stay. The GDS, the SPEF and the netlist are new as a whole, and so are both
timing models in ``handoff/``; the abstract is unchanged. An integrator who
takes release 1.4 takes all of its views from commit d70585c and none from
an earlier release. The trunks' vias at the block's clock ports are
two-cut, and the ``core_clk`` Metal2 pin is met by a 0.40 um wire as
before.

Release 1.5 changes the RTL of the channel estimator, so it is built from
synthesis and shares no instance placement with release 1.4. Its abstract
equals release 1.4's, and its GDS, SPEF, netlist and timing models are new.
An integrator who takes release 1.5 takes all of its views from commit
ce2efaf (release notes, section 7).

An edit is a line of ``flow/metal_edits.txt``. The stage has two kinds,
listed in table 11.1.

.. table:: 11.1 Kinds of metal-only edit

   ==========  ================================  ==========================================================
   Kind        Names                             Change
   ==========  ================================  ==========================================================
   ``jumper``  instance pin, layer, ratio bound  lifts the net's connections off the layer at its gates
   ``root``    clock port                        a wire of the trunk rule's width on the port's pin layer,
                                                 from the pin to the via or wire that the router left
   ==========  ================================  ==========================================================

The stage ``5_5_metal`` finds the net from the pin or the port, makes
the edits on the closed database of stage ``5_4_taper``, and writes
``build/flow/5_5_metal.odb``, from which ``make final`` and ``make handoff``
write the GDS and the views as before. Its report
``build/flow/reports/5_5_metal.rpt`` lists each gate's antenna ratio before
and after the edit. Releases 1.2 and 1.3 took two connections of the
address net ``A_ADDR[7]`` of ``u_delay_line.u_branch1_ram.u_macro`` off
Metal3 and drew a root wire at ``reg_clk`` (flow README, section 12.5).
In release 1.4 the routing stages leave both trunk roots whole and give
that net a diode, so the edit list is empty and the stage copies the
closed database of stage ``5_4_taper``.

``make base-layers`` compares the GDS after the stage with the GDS of the
closed database, streamed by the same final stage, by XOR of every layer
under Metal1 that the kit's layer map names, and compares the instance
lists of the two databases (name, master, location, orientation and
placement status). Any difference, or a layer or file that cannot be read,
fails it.

The block carries no spare cells and no gate-array fill, so a metal-only
change cannot add, remove or resize logic, add a buffer, a hold cell or a
protection diode, or move the clock tree's cells. It can reroute a net,
lift wiring to another layer, and add or remove vias and jumpers, with the
netlist unchanged. A change of the RTL, of timing beyond what wiring can
give, or of a diode needs a base change and a new base release.
