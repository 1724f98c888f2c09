.. ===========================================================================
.. 032_release14.rst
.. Release 1.4, trunks and antennas at their cause in the routing stages
.. ===========================================================================

===============================================================
Run 032: release 1.4, trunks and antennas in the routing stages
===============================================================

Run 032 built release 1.4 in the repository's own checkout, with the
locked limits beside it and no variable on the command line, on the build
folder of run 031. The stamps kept every database up to ``5_2_droute``,
whose scripts had not changed, and ``make final`` ran ``5_3_eco`` and
``5_4_close`` at commit d12f533. The taper stage ``5_4_taper`` (section 2)
was added at efbefc5 and ran on that closed database with the metal-only
and final stages. ``make signoff SIGNOFF_ARGS="--record -j 14"`` ran at
e36f48f, which adds the renewed timing models, and ``make signoff
SIGNOFF_ARGS="--release -j 14"`` at d70585c, which holds the record, on
the same build. Both gave SIGNOFF PASS.

1 The trunk run lost across sessions
====================================

Run 031 found where the Metal2 run from each clock port is lost: the first
detailed route of each OpenROAD session, as the router reads the routed
nets back, with or without the trunk rule, at any width of the pin's piece,
with the pin access kept and with no iteration. Both trunks are the only
port nets that climb from a Metal2 guide of one global-route cell straight
to the clock layers. The router's source is not installed, so the line
responsible was not found. The ECO and closing stages take both trunks up
inside the incremental global route before their first detailed route
(``take_up_trunks``), and in this run the trunk run from each port was
whole on every stage's database:

.. code-block:: text

   Trunk reg_clk taken up before the session's first detailed route
   core_clk                 wire         Metal2      0.40    0.20    6.72       (1113.12 0.42)     (1113.12 7.14)     ok
   reg_clk                  wire         Metal2      0.40    0.20    0.42       (1334.88 0.42)     (1334.88 0.84)     ok

In the ECO stage, ``core_clk`` was taken up when the round gave it the
rule with two-cut vias from Via2 (section 2), so only ``reg_clk`` is named
in that line.

2 Trunk check by stage
======================

The ECO stage's round 1 put a second ``sg13g2_buf_2`` on the ``core_clk``
root, and the round gave the trunk the rule ``clock_trunk_pins`` before
its route, as the closing stage did in run 031:

.. code-block:: text

   ECO: trunk core_clk takes rule clock_trunk_pins, pins too small for a two-cut Via1: tree_delay_delaybuf_14_core_clk_0/A

The six Metal1 markers of run 031's ECO stage did not come back. Its trunk
check still failed, on another cause. The router tapers a net with a
non-default rule to the default width within three track pitches of each
cell pin's access points, and ``core_clk``'s path to the first buffer runs
on from the taper box of ``tree_delay_delaybuf_14_core_clk_0`` to the other
first-level pin. Between the Via2 stack that comes down from the trunk's
Metal3 and the Via2 stack on the buffer's input, it drew 1.26 um of Metal2
at 0.20 um, and the closing stage, which took the trunk up and routed it
again, drew the same:

.. code-block:: text

   core_clk  Via2_DC1B   Via2                          2  (1112.64 23.10)                    ok
   core_clk  wire        Metal2  0.20  0.20   1.26        (1112.64 23.10)  (1112.64 24.36)  NARROW
   core_clk  Via1_XY     Via1                          1  (1112.64 24.36)                    pin exception
   core_clk  Via2_DC1B   Via2                          2  (1112.64 24.36)                    ok
   core_clk  wire        Metal3  0.40  0.20   9.12        (1103.52 24.36)  (1112.64 24.36)  ok
   TRUNK_WIDTHS FAIL core_clk Metal2 wire (1112.64 23.10)-(1112.64 24.36) is 0.20 um wide, under twice the 0.20 um default, and is no pin taper

The piece carries the trunk on to ``tree_delay_tree_delay_clkbuf_0_core_clk_0_0``,
so it is no pin taper. ``detailed_route`` offers no setting for the taper.
Stage ``5_4_taper`` (``flow/trunk_taper.py``) gives each trunk piece that
carries no rule the rule's width where the wider shape keeps the layer's
spacing and 0.05 um from every other shape (nearest other Metal2 here
0.66 um away). It widened this one piece in 23 s:

.. code-block:: text

   core_clk Metal2 piece (1112.540 23.000)-(1112.740 24.460): 0.20 um to 0.40 um, shape (1112.44, 22.9, 1112.84, 24.56)
   reg_clk: rule clock_trunk, 9 paths, no default-width wire piece

.. table:: 1 Trunk check by stage

   ===============  =======  ===============================================  =======
   Database         Result   Vias (two-cut / single-cut pin exceptions)       Markers
   ===============  =======  ===============================================  =======
   ``5_2_droute``   PASS     15 / 0                                           0
   ``5_3_eco``      FAIL     11 / 2, one 0.20 um Metal2 piece of 1.26 um      0
   ``5_4_close``    FAIL     11 / 2, the same piece                           0
   ``5_4_taper``    PASS     11 / 2                                           0
   final            PASS     11 / 2                                           0
   ===============  =======  ===============================================  =======

On the final database ``core_clk`` has eight vias from its pin to the two
first-level inputs: four ``Via2_DC1B`` and two ``Via3_DC1L`` with two cuts,
and the ``Via1_XY`` on each ``sg13g2_buf_2`` input (0.385 x 0.380 um) with
one, the exception of the specification. ``reg_clk`` has five vias, all
with two cuts, its ``Via1_DC1L`` on the ``sg13g2_buf_8`` input included:

.. code-block:: text

   core_clk  wire        Metal4   0.40  0.20  15.54  (1113.12 7.14)   (1113.12 22.68)  ok
   core_clk  Via3_DC1L   Via3                     2  (1113.12 22.68)                   ok
   core_clk  Via2_DC1B   Via2                     2  (1112.64 23.10)                   ok
   core_clk  wire        Metal2   0.40  0.20   1.26  (1112.64 23.10)  (1112.64 24.36)  ok
   core_clk  Via1_XY     Via1                     1  (1112.64 24.36)                   pin exception
   reg_clk   Via2_DC1B   Via2                     2  (1342.56 24.36)                   ok
   reg_clk   Via1_DC1L   Via1                     2  (1342.56 24.36)                   ok
   TRUNK_WIDTHS PASS every trunk piece from core_clk and reg_clk at least 2 x default width, every via 2 cuts or more but 2 on cell pins too small for them

``make root-pictures`` drew both roots from the final database.

.. image:: 032_root_core_clk.png
   :width: 600

.. image:: 032_root_reg_clk.png
   :width: 600

3 Antennas
==========

Run 031's strict miss was the gate of ``A_DIN[3]`` on
``u_fft_buffers.u_bank1_branch1_half0.u_macro``, whose net carried two
diodes that joined it only at Metal5. The checker's report of run 031 gave
that pin a cumulative ratio of 195.5 on Metal3 with a required ratio of
200, so the checker, like the kit's deck, had not counted those diodes at
that metal. Both diode plans had left the net out because it had a diode.
They now judge each gate by its own ratio, and the ECO stage's round 2 gave
the pin a diode:

.. code-block:: text

   ECO: antenna net39534   u_fft_buffers.u_bank1_branch1_half0.u_macro/A_DIN[3] 99.5% of the limit

Traced by ``scripts/antenna_trace.py`` in the final GDS over the whole die,
the gate now meets diffusion at Metal3 and reads 12.40, where run 031 read
209.23:

.. code-block:: text

   Metal2    gates   2   0.2009 um2  diffusion   0.000 um2  Metal2     2.308 um2  ratio    11.49  cumulative    12.40
   Metal3    gates   2   0.2009 um2  diffusion   2.015 um2  Metal3    31.613 um2  ratio     0.00  cumulative    12.40
   Metal4    gates   2   0.2009 um2  diffusion   2.015 um2  Metal4     0.459 um2  ratio     0.00  cumulative    12.40

The kit's deck finds no gate over the limit in either reading, and the
metal-only stage has no edit:

.. code-block:: text

   reading strict: 0 items on 0 gate polygons, 0 over any item
   ANTENNA_DECK PASS (strict reading)
   reading kit: 0 items on 0 gate polygons, 0 over any item
   ANTENNA_DECK PASS (kit reading)

The strict reading names no gate, so no worst gate of this build was
traced beyond ``A_DIN[3]``. The repair's own settings are as in release
1.3: ``repair_antennas`` at a margin of 10% after each route, and a diode
at every gate above 90% of the limit on the routed wires, an SRAM pin's
declared ``ANTENNAMAXAREACAR`` added.

4 Closing rounds
================

Round 1 balanced the ``core_clk`` subtrees (13 chains) and set one SRAM
trim. Round 2 read the SRAM leads again and added a third trim cell to
``u_fft_buffers.u_bank0_branch1_half1.u_macro``, which run 031 had left at
0.507 ns:

.. code-block:: text

   CLOSE: u_fft_buffers.u_bank0_branch1_half1.u_macro    lead 0.495 ns planned, trim 2 to 3 buffers (lead about 0.353 ns)

Slow setup rose from +0.005 ns on round 2's extraction to +0.178 ns on
round 3's, the repair working to ``CLOSE_SETUP_TARGET`` (0.17 ns). Fast
hold stayed at +0.041 to +0.043 ns. The repair of rounds 3 and 4 worked to
0.07 ns and brought every other endpoint to +0.072 ns or more, but left
the scan input of ``u_domain_bridge.csi_shift[4]``, launched by
``u_domain_bridge.twiddle_address[2]`` 0.24 ns earlier on the clock, and
inserted nothing in round 4. The stage's own delay-cell plan takes only
endpoints below zero, so nothing else acted on it. The stage's hold test
also reads ``sta::worst_slack_scene``, which returns no slack above zero:
the log prints 0.000 ns, and the test was true in every round, as the
true slack (+0.041 ns) would have made it. The fix, a delay cell on
endpoints under ``CLOSE_HOLD_TARGET`` and a hold reading from the paths,
is not made in this release.

5 Rebuild and sign-off
======================

Every database up to ``5_2_droute`` is byte for byte run 031's, and up to
``5_1_groute`` release 1.3's:

.. code-block:: text

   same 1_synth.v        90807c93a815
   same 2_5_pdn.odb      e213a4e0a650
   same 3_4_place.odb    119b6daad284
   same 4_3_repair.odb   4912b74e9cd8
   same 5_1_groute.odb   8bd430248a9b
   same 5_2_droute.odb   db73fc358f40   (run 031)
   new  5_3_eco.odb      e03fc4332b6e   3,004 s
   new  5_4_close.odb    78702e223c84   2,791 s
   new  5_4_taper.odb    491b5f35d9d0      23 s

The recording run took about 65 min beside the antenna decks and the
rebuild of release 1.3, and gave SIGNOFF PASS with the locked limits
compared. It changed ``runs/signoff.csv`` (setup, hold, power, cell area,
wire length), which d70585c holds:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  slack        30 of 30 items passed, 131 s
   PASS  routing      6 of 6 items passed, 856 s
   PASS  lvs          13 of 13 items passed, 1169 s
   PASS  drc          3 of 3 items passed, 3080 s
   SIGNOFF PASS machakos_div: 30 passed; not applicable: frozen, levels, faults, record

The release run at d70585c took about 21 min on the same build and gave
SIGNOFF PASS under the release bars, the record compared:

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  lock         3 of 3 items passed, 1 s
   PASS  drc          3 of 3 items passed, 1164 s
   PASS  ir           2 of 2 items passed, 1218 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS machakos_div: 31 passed; not applicable: frozen, levels, faults

Every own check passed:

.. code-block:: text

   EM_CHECK PASS every supply segment and via under 60% of the LEF limit at 1.25 x peak
   TRUNK_WIDTHS PASS every trunk piece from core_clk and reg_clk at least 2 x default width, every via 2 cuts or more but 2 on cell pins too small for them
   CLOCK_REPORT PASS slow corner, SRAM clocks within 0.3 to 0.5 ns early
   UTILIZATION PASS 53.55%
   SCAN_SHIFT PASS build/flow/final/machakos_div.v
   XCHECK PASS 400 cycles
   BASE_LAYERS PASS 11 base layers equal by XOR, 241067 instances equal
   TIMING_REPORT PASS 2 modes, 20 paths
   POWER_REPORT PASS 61.22 mW

The worst setup path runs from ``u_fft_buffers.read_select_delay2[0]`` to
``u_fft_engine.sample_a[13]`` (+0.178 ns), and the worst hold path is that
of section 4 (+0.043 ns). The hand-off check passed at both corners, every
model port within -1.3 to +1.5 ps of flat timing. Both timing models
changed and were committed to ``handoff/``, and the abstract did not.
Table 2 sets the release against release 1.3.

.. table:: 2 Release 1.3 (run 030) against release 1.4 (run 032)

   ====================================  ===============  ===============  ==============
   Figure                                Release 1.3      Release 1.4      Target
   ====================================  ===============  ===============  ==============
   Peak power, typical (mW)              61.29            61.22            66.0 at most
   Slow setup (ns)                       +0.152           +0.178           +0.152
   Fast hold (ns)                        +0.051           +0.043           +0.051
   core_clk register skew, slow (ns)     0.463            0.488            0.5 at most
   SRAM clock lead, slow (ns)            0.399 to 0.497   0.394 to 0.476   0.3 to 0.5
   IR drop at 1.25 x peak, VDD / VSS     0.505% / 0.525%  0.505% / 0.524%  2% at most
   EM at 1.25 x peak, worst              0.653            0.654            1.0 at most
   Utilization                           53.55%           53.55%           52 to 54%
   Vias                                  457,009          456,762
   Trunk vias, two-cut / single-cut      all single-cut   11 / 2
   Strict antenna reading, worst gate    85.5 (run 028)   none over 200    200
   Instances                             241,089          241,067
   ====================================  ===============  ===============  ==============

6 Base layers
=============

Release 1.4 is a base release. The diodes lie under Metal1, and the trunk
vias changed the detailed route from which the ECO and closing stages
decided their cells. The final database holds 241,067 instances (release
1.3: 241,089), 62,092 without fill and decap (62,110), 537
``sg13g2_buf_16`` (518), 1,848 ``sg13g2_dlygate4sd3_1`` and 517
``sg13g2_antennanp``. ``make base-layers`` passes between the taper
stage's database and the final one, since the metal-only stage copies it.

``make release13`` rebuilds release 1.3's final database in a worktree of
commit 7247481, from this build's stage files up to ``5_1_groute``. The
rebuild ran beside this run at its pinned thread counts (by the same steps,
written as the target afterwards), and its ``5_2_droute``, ``5_3_eco`` and
``5_4_close`` databases are byte for byte run 030's (19a333bafc2b,
a1338fff7142, f41da536c294). Against its final database the base-layer
check fails, as a base release must:

.. code-block:: text

   BASE_LAYERS FAIL base layers differ: Activ.drawing 1/0 (xor 1647, shapes 21975163 and 21975044),
     GatPoly.drawing 5/0 (xor 6110, ...), Cont.drawing 6/0 (xor 5957, ...), Recog.diode 99/31 (xor 104,
     shapes 1046 and 1034), ... and instances differ: 1705 of 241089 (first ANTENNA_428 location
     (883.2, 725.76) -> (2367.84, 1421.28) um)

A comparison of the two instance lists by name (a scratch session) puts
the difference in the cells that the ECO and closing stages add, size and
legalise. Of release 1.3's instances, 538 are not in release 1.4 (384 fill
and decap, 54 ``sg13g2_dlygate4sd3_1``, 52 ``sg13g2_buf_8``, 9 diodes) and
516 of release 1.4's are new (393 fill and decap, 55 ``sg13g2_buf_8``, 43
delay cells, 3 diodes); 546 with the same name stand elsewhere (441 delay
cells and 78 diodes, whose names the stages give in order, and 22
buffers, four logic cells and a tie cell), and 113 have another
master (103 fill and decap, 10 buffers and inverters). The cells placed
before routing are otherwise where release 1.3 has them.

``make trunk-widths-selftest`` with that database fails it for its
single-cut trunk vias, beside the three bad copies of release 1.4's:

.. code-block:: text

   TRUNK_WIDTHS FAIL core_clk Via2_YX at (1113.12 7.14) has 1 cut on Via2, and a two-cut via fits there
   TRUNK_WIDTHS FAIL reg_clk Via1_XY at (1342.56 24.36) has 1 cut on Via1, and a two-cut via fits there
   TRUNK_WIDTHS FAIL core_clk Via2_XX at (1112.64 23.10) has 1 cut on Via2, and a two-cut via fits there
   TRUNK_WIDTHS FAIL core_clk Metal4 wire (1113.12 7.14)-(1113.12 22.68) is 0.20 um wide, under twice the 0.20 um default, and is no pin taper
   TRUNK_WIDTHS FAIL reg_clk port pin Metal2 (1334.78 0.00)-(1334.98 0.80) is covered by no Metal2 wire, only the enclosure of Via2_DC1B at (1334.88 0.84)

The first two lines are two of release 1.3's eleven single-cut vias, the
others the one-cut, narrow and open-root copies.

7 What failed or went unchecked
===============================

- ``5_3_eco`` and ``5_4_close`` fail the trunk check on the tapered piece
  of section 2; the taper stage mends it after them, not the routers.
- Fast hold (+0.043 ns) is below release 1.3's, on one scan input that the
  closing stage left (section 4), and the stage's hold test reads a
  clamped slack.
- The line in the router that loses the trunk run was not found.
- The recording run ran with an edit of the flow README not yet committed.
- The base-layer check against release 1.3 fails, release 1.4 being a
  base release (section 6); the instance comparison by name is a scratch
  session, not a committed check.
