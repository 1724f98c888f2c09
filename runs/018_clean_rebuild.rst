.. ===========================================================================
.. 018_clean_rebuild.rst
.. Whole make signoff from an empty build folder
.. ===========================================================================

===========================================================================
Run 018: make signoff from an empty build folder
===========================================================================

Run 017 signed the block off, but it started from the routed database of
run 015, so the flow from synthesis to GDS had not run as one piece with
the ECO stage of commit 083ff61. Run 018 ran ``make signoff
SIGNOFF_ARGS="--record -j 14"`` at commit cba2b82 in an empty build folder
(12 router threads). The commits that landed during the run change only the
README, ``tb/README.rst``, a probe script and two make targets, none of
which is an input of a flow stage or of the sign-off.

Flow
====

Every stage database up to ``5_3_eco.odb``, and the final database and
netlist, are byte for byte those of runs 015 and 017. The GDS differs only in
the dates of its records, and KLayout's layout compare finds the two
layouts identical. The ECO stage repeated its three rounds::

   slack slow   setup      -0.094     -0.094          1
   ECO: round 1, 2 corner checks with negative slack, 40 electrical violations, 1 port taps, 4 sink buffers, 30 net buffers, 3 SRAM trims, 1 SRAM taps, 2 shift-mode hold chains, 4 hold cells
   slack slow   setup       0.050      0.000          0
   ECO: round 2, 1 corner checks with negative slack, 1 electrical violations, 0 port taps, 0 sink buffers, 1 net buffers, 0 SRAM trims, 0 SRAM taps, 0 shift-mode hold chains, 4 hold cells
   slack slow   setup       0.063      0.000          0
   ECO: round 3, 0 corner checks with negative slack, 0 electrical violations, 0 port taps, 0 sink buffers, 0 net buffers, 0 SRAM trims, 0 SRAM taps, 0 shift-mode hold chains, 0 hold cells
   Router DRC markers 0

Table 1 gives the stage times of this run.

.. table:: 1 Stage times

   ==================================  ========
   Stage                               Time (s)
   ==================================  ========
   ``1_synth`` to ``4_3_repair``       782
   ``5_1_groute``                      593
   ``5_2_droute``                      2,789
   ``5_3_eco``                         1,156
   ``6_final`` and ``6_stream``        89
   sign-off and own checks             about 2,980
   whole ``make signoff``              8,391
   ==================================  ========

Sign-off
========

The verdict is the same as run 017's, and ``runs/signoff.csv`` was written
again with the same 19 figures::

   PASS  lvs          13 of 13 items passed, 890 s
   PASS  drc          3 of 3 items passed, 2684 s
   SIGNOFF PASS machakos_div: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup slack is +0.062625 ns, hold slack +0.034917 ns, power 77.97 mW and
cell area 983,436 um2 (61,387 cells, 53.43%). The own checks all pass::

   VDD worst segment Metal1 (1339.90 298.62) to (1340.42 298.62), 0.117 mA over 0.44 um, 0.2668 of 0.600 mA/um, ratio 0.445
   VSS worst segment Metal1 (1741.61 1421.28) to (1742.18 1421.28), 0.128 mA over 0.44 um, 0.2912 of 0.600 mA/um, ratio 0.485
   VDD IR drop 6.68 mV (0.556%) at peak, 8.35 mV (0.696%) at 1.25 x peak of 1.201 V against 2%
   VSS IR drop 6.31 mV (0.526%) at peak, 7.89 mV (0.658%) at 1.25 x peak of 1.199 V against 2%
   TRUNK_WIDTHS PASS every trunk segment at least 2 x default width
   CLOCK_REPORT PASS slow corner, SRAM clocks within 0.3 to 0.5 ns early
   UTILIZATION PASS 53.43%
   SCAN_SHIFT PASS build/flow/final/machakos_div.v
   XCHECK PASS 400 cycles

The mutant check again left survivors 10, 16, 91 and 109 above its limits
(28 of 30 and 18 of 20 caught). ``tb/README.rst`` section 5 gives the
reason for each.

Antenna probes
==============

The kit's KLayout antenna deck was run on the GDS of this run by ``make
antenna-deck`` and ``make antenna-strict`` (15 minutes each). The deck as
shipped finds no violation::

   reading kit: 0 items on 0 gate polygons, 0 over any item
   ANTENNA_DECK PASS (kit reading)
   reading strict: 24 items on 6 gate polygons, 6 over any item
   ANTENNA_DECK FAIL 6 gate polygons over any item (strict reading)

In the stricter reading, three nets break Ant.b's ratio of 200
(202.6, 200.4 and 200.3), each from the metal below the one that joins its
driver. README section 4 lists them as an open point. They were not given
diodes, and neither probe is part of the sign-off.

Not run
=======

DRC of the sign-off does not check density. No timing or power figure was
taken at another thread count than 12.

Outline at this area
====================

The routed standard-cell area of this run is 983,436 um² (61,387 cells
without fill), and the macros take 1,610,339 um². The outline that gives
53% with these is 2,764 x 1,843 um at exactly 3:2, or 2,750 x 1,852 um with
the die width kept a multiple of the 550 um supply pin spacing (own
utilization check). The outline of the flow, 2,750 x 1,838 um, gives
53.43%, inside the band of 52 to 54%. It is the outline fixed at RTL
freeze. The specification's limits hold the die area to it
(``die_area_um2``, 5,054,500 um² in this run), and the floorplan check
fails on any other die or outline setting.
