.. ===========================================================================
.. 030_release13.rst
.. Release 1.3 with the reg_clk root mended
.. ===========================================================================

=====================================================
Run 030: release 1.3, the clock roots and sign-off
=====================================================

Run 030 built release 1.3 in a worktree of its own whose ``build`` pointed
at an empty folder, with the locked limits beside it and no variable on the
command line. ``make close`` ran at commit d6cf623 (release 1.2's flow),
and ``make signoff SIGNOFF_ARGS="--record -j 14"`` then ran at commit
46e07e6, which adds the walking trunk check, the root edit of the
metal-only stage and the close pictures of the roots. The stages up to
``5_4_close`` have the same inputs at both commits and did not run again.
``make signoff SIGNOFF_ARGS="--release -j 14"`` ran last on the same build,
at commit 7247481, which adds only the two pictures of section 2.

1 The missing run at the reg_clk root
=====================================

Release 1.2's trunk check read every wire segment of the trunk nets and
compared its width with twice the layer's default. ``reg_clk`` has no
Metal2 segment at its pin, since the router left the pin joined only by the
enclosure of the Via2 above it (run 028), so the check had nothing there
to judge and passed. The check now starts at the port's pin shape and walks
the net's own wire pieces, vias and patches to every input pin of the first
buffer level. On the closed database of release 1.2 it fails:

.. code-block:: text

   TRUNK_WIDTHS FAIL reg_clk port pin Metal2 (1334.78 0.00)-(1334.98 0.80) is covered by no Metal2 wire, only the enclosure of Via2_YX at (1334.88 0.84)

With one ``core_clk`` piece written at default width
(``scripts/narrow_trunk.py``) it fails for that piece, and on the placed
database it fails as unrouted:

.. code-block:: text

   TRUNK_WIDTHS FAIL core_clk Metal4 wire (1113.12 7.14)-(1113.12 23.94) is 0.20 um wide, under twice the 0.20 um default, and is no pin taper
   TRUNK_WIDTHS FAIL core_clk has no wire, so build/flow/3_4_place.odb is not routed

``core_clk`` passes on the closed database. Its closing stage routes the
net again, and the router drew the 0.40 um Metal2 run from its pin.

2 Root edit
===========

The metal-only stage reads the edit ``root reg_clk``, takes the pin shape
and its layer from the port and the width of Metal2 in the net's rule
``clock_trunk`` (0.40 um, spacing 0.42 um), and draws the wire from the
pin's centre to the Via2 that the router left. Its report:

.. code-block:: text

   root reg_clk: net reg_clk, pin Metal2 (1334.78, 0.0, 1334.98, 0.8), rule clock_trunk width 0.40 um, spacing 0.42 um
     Metal2 0.40 um from (1334.880, 0.400) to the Via2_YX enclosure at (1334.880, 0.840), 0.44 um, shape (1334.68, 0.4, 1335.08, 1.04), nearest other Metal2 shape 9.780 um away
   3 changes on 2 edits, 121373 instances unchanged, build/flow/5_5_metal.odb written

The two jumpers of release 1.2 are made as before. On the final database
the trunk check passes with both roots at twice default width from the pin.
Table 1 gives the pieces of ``reg_clk`` from its report.

.. table:: 1 The reg_clk trunk in the final database

   =========  =======  ==========  ===========  ====  ======
   Piece      Layer    Width (um)  Length (um)  Cuts  Result
   =========  =======  ==========  ===========  ====  ======
   wire       Metal2   0.40        0.44               ok
   Via2_YX    Via2                              1     ok
   wire       Metal3   0.40        4.32               ok
   Via3_XY    Via3                              1     ok
   wire       Metal4   0.40        23.52              ok
   Via3_XY    Via3                              1     ok
   wire       Metal3   0.40        3.36               ok
   Via2_YX    Via2                              1     ok
   Via1_XY    Via1                              1     ok
   =========  =======  ==========  ===========  ====  ======

The ``core_clk`` trunk reads Metal2 0.40 um over 6.72 um from its pin, a
Via2 and Via3 stack, Metal4 0.40 um over 16.80 um, Metal3 0.40 um over
7.20 um, and default-width Metal2 stubs of 1.66 um and 0.34 um into its two
buffers, which count as pin tapers. ``make root-pictures`` drew both roots
from the final database.

.. image:: 030_root_reg_clk.png
   :width: 600

.. image:: 030_root_core_clk.png
   :width: 600

3 Rebuild and sign-off
======================

The stages ran at their pinned counts in 3 h 13 min (11,598 s), beside
the continuous integration run and other jobs of the machine. Every stage
database up to the closing stage is byte for byte that of run 029:

.. code-block:: text

   same 1_synth.v        90807c93a815
   same 2_5_pdn.odb      e213a4e0a650
   same 3_4_place.odb    119b6daad284
   same 4_3_repair.odb   4912b74e9cd8
   same 5_1_groute.odb   8bd430248a9b
   same 5_2_droute.odb   19a333bafc2b
   same 5_3_eco.odb      a1338fff7142
   same 5_4_close.odb    f41da536c294

The recording run took 70.8 min (4,248 s) with the final stage and the own
checks. Its ``lock`` check compared the locked limits (3 of 3), and every
check passed:

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  lock         3 of 3 items passed, 1 s
   PASS  slack        30 of 30 items passed, 117 s
   PASS  routing      6 of 6 items passed, 773 s
   PASS  lvs          13 of 13 items passed, 1171 s
   PASS  drc          3 of 3 items passed, 3167 s
   SIGNOFF PASS machakos_div: 30 passed; not applicable: frozen, levels, faults, record

Its 20 recorded figures equal those in ``runs/signoff.csv`` to the precision
that the file keeps, so the file did not change. Against run 029 the
figures differ only where the root wire adds metal: 0.44 um more Metal2,
0.09 fF more wire capacitance at the slow corner, and a ``reg_clk``
arrival 0.39 ps later at the slow corner (2.6543 against 2.6539 ns). The
via count stays at 457,009, since the wire lands on the via that the
router left.

The release run at 7247481 then passed every check under the release bars
in about 19 min (its DRC took 1,108 s), the record within its bounds of
the committed figures and the rebuilt views equal to those in
``handoff/``:

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  lock         3 of 3 items passed, 1 s
   PASS  slack        30 of 30 items passed, 121 s
   PASS  drc          3 of 3 items passed, 1108 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS machakos_div: 31 passed; not applicable: frozen, levels, faults

The own checks passed, the trunk check and the base-layer check among
them:

.. code-block:: text

   EM_CHECK PASS every supply segment and via under 60% of the LEF limit at 1.25 x peak
   VDD IR drop 4.85 mV (0.404%) at peak, 6.06 mV (0.505%) at 1.25 x peak of 1.201 V against 2%
   VSS IR drop 5.04 mV (0.420%) at peak, 6.30 mV (0.525%) at 1.25 x peak of 1.200 V against 2%
   TRUNK_WIDTHS PASS every trunk piece from core_clk and reg_clk at least 2 x default width
   core_clk registers           7056   2.738   3.201   2.952   0.463     0.249
   CLOCK_REPORT PASS slow corner, SRAM clocks within 0.3 to 0.5 ns early
   UTILIZATION PASS 53.55%
   SCAN_SHIFT PASS build/flow/final/machakos_div.v
   XCHECK PASS 400 cycles
   BASE_LAYERS PASS 11 base layers equal by XOR, 241089 instances equal
   POWER_REPORT PASS 61.29 mW

``make handoff-views`` passed at both corners, every model port within
-1.3 to +1.5 ps of flat timing against the bounds of -10 and +2 ps. The
abstract and both timing models equal those in ``handoff/`` (the
``rebuilt`` check), so ``handoff/`` did not change. The SPEF and the GDS
carry the root wire. ``make antenna-strict`` and ``make antenna-deck``
passed on the release GDS at the lowest priority beside the recording run:

.. code-block:: text

   reading strict: 0 items on 0 gate polygons, 0 over any item
   ANTENNA_DECK PASS (strict reading)
   reading kit: 0 items on 0 gate polygons, 0 over any item
   ANTENNA_DECK PASS (kit reading)

On this build after the release run, ``make trunk-widths-selftest`` and
``make metal-eco-selftest`` failed the check and the stage on each bad
input, each for its own reason. On the narrowed copy of the final database
only the ``core_clk`` piece fails, since ``reg_clk`` is mended there:

.. code-block:: text

   TRUNK_WIDTHS FAIL reg_clk port pin Metal2 (1334.78 0.00)-(1334.98 0.80) is covered by no Metal2 wire, only the enclosure of Via2_YX at (1334.88 0.84)
   TRUNK_WIDTHS FAIL core_clk Metal4 wire (1113.12 7.14)-(1113.12 23.94) is 0.20 um wide, under twice the 0.20 um default, and is no pin taper
   TRUNK_WIDTHS FAIL core_clk has no wire, so build/flow/3_4_place.odb is not routed
   METAL_ECO FAIL edit line 6: no connected pin A_ADDR[12] on u_delay_line.u_branch1_ram.u_macro
   METAL_ECO FAIL u_delay_line.u_branch1_ram.u_macro/A_ADDR[7] at ratio 229.8: no jumper fits (...)
   METAL_ECO FAIL edit line 8: reg_clk root does not fit, Metal2 (1334680, 400, 1335080, 1040) within 10.420 um of (...)
   METAL_ECO FAIL edit line 6: core_clk already has a Metal2 wire of 0.40 um on its pin, nothing to mend

``make picture`` drew ``doc/layout.png`` from the final database. At 900 px
the root wire and the jumpers are far below a pixel, and the file came out
byte for byte the one of release 1.1. Table 2 sets release 1.3 against
release 1.2.

.. table:: 2 Release 1.2 (run 029) against release 1.3 (this run)

   ====================================  ===============  ===============  ==============
   Figure                                Release 1.2      Release 1.3      Target
   ====================================  ===============  ===============  ==============
   Peak power, typical (mW)              61.29            61.29            66.0 at most
   Slow setup (ns)                       +0.152           +0.152           +0.152
   Fast hold (ns)                        +0.051           +0.051           +0.051
   core_clk register skew, slow (ns)     0.463            0.463            0.5 at most
   IR drop at 1.25 x peak, VDD / VSS     0.505% / 0.525%  0.505% / 0.525%  2% at most
   EM at 1.25 x peak, worst              0.653            0.653            1.0 at most
   Utilization                           53.55%           53.55%           52 to 54%
   Vias                                  457,009          457,009
   reg_clk Metal2 run at the pin (um)    none             0.40 x 0.44      0.40 wide
   Trunk check on the release            PASS, blind      PASS             pass
   ====================================  ===============  ===============  ==============

4 What failed or went unchecked
===============================

- The build began with ``make close`` at commit d6cf623 and went on with
  ``make signoff`` at 46e07e6 in the same folder, so the sign-off command
  itself did not start from the empty folder. The stamps of every stage up
  to the closing stage are equal at both commits.
- The strict antenna figure of the edited SRAM net (85.5) is run 028's.
  This run ran the strict deck, which finds no gate over 200, and did not
  trace the net again.
- The root edit's spacing check is the stage's own. The sign-off's DRC and
  LVS passed on its result, and the router did not run on it.
- Every via on both trunks has a single cut. The requirement names only
  width, and no via was doubled.
- The router still loses the Metal2 run at each double-width port in the
  first detailed route of a session (run 028). No metal-only cause was
  found, so the flow change stays for the next base release.
