.. ===========================================================================
.. 020_release.rst
.. Run 020: release 1.0 rebuild from an empty build folder
.. ===========================================================================

=======================================================
Run 020: release 1.0 rebuild from an empty build folder
=======================================================

Commit d27efbe, ``make signoff SIGNOFF_ARGS="--release --record -j 14"`` then
``make handoff``, from an empty build folder, router at 12 threads.

1 What ran
==========

The flow ran from synthesis to ``6_stream`` and the hand-off views were built
and checked (``HANDOFF PASS``). The sign-off then stopped before any check
with::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

``--release`` and ``--record`` cannot be given to one run: the record item
of a release compares the run's figures with ``runs/signoff.csv``, so the
record has to be written by a run of its own first. The own checks that
read the sign-off's report (EM) therefore failed in this call, and
``make handoff`` then started the timing, power and ir groups itself
(``SIGNOFF PARTIAL``, 11 groups passed) and wrote every integrator report.
The sign-off of this build is taken in two further runs on the same build
folder: ``make signoff SIGNOFF_ARGS="--record -j 14"``, whose
``runs/signoff.csv`` is then committed, and ``make signoff
SIGNOFF_ARGS="--release -j 14"`` at that commit. Until that release run
passes, release 1.0 is not signed off.

2 Stage times
=============

From ``make flow-times`` (seconds): synthesis 56, placement stages 194,
trees and repair 554, global route 626, detailed route 2,306, ECO stage
1,649, final and stream 77, hand-off views 144. The flow took 1 h 32 min.

3 ECO stage
===========

The ECO stage's log (``5_3_eco.log``), round by round:

- round 1: 2 corner checks with negative slack, 40 electrical violations,
  30 net buffers, 4 hold cells, 41 nets above 90% of the antenna limit,
  each given a diode;
- round 2: 1 corner check, 5 electrical violations, 4 net buffers, 4 hold
  cells, 0 nets above 90%;
- round 3: 1 electrical violation, 1 net buffer;
- round 4: nothing to change; 0 antenna violations, 0 router markers.

The stage's report (``5_3_slack.rpt``) reads slow setup +0.086 ns, slow
hold 0.194 ns, fast setup 2.457 ns and fast hold +0.050 ns. Run 018 had
+0.063 ns setup and 41 nets above 90% of their antenna limit, none with a
diode.

4 Hand-off check
================

``check_handoff.py`` passed every item: abstract outline 2,750 x 1,838 um,
260 signal pins on Metal2 on the south edge in the interface
specification's order, 5 + 5 TopMetal2 supply pins, no pin under an
obstruction, GDS top cell and bounding box equal to the abstract's, 61,443
instances with 13 SRAM macros and no fill, 7,256 scan flip-flops. Model
against flat port slack: slow setup -21.0 ps (``branch0_i[6]``), slow hold
+26.5 ps (``branch0_valid``), fast setup -5.4 ps, fast hold +7.3 ps, all
within 30 ps.

5 Integrator reports (partial sign-off of this build)
=====================================================

``timing.rpt``::

   mode    corner             WNS (ns)  TNS (ns)  worst hold (ns)  hold TNS (ns)
   func    slow_1p08V_125C      0.0859    0.0000           0.1944         0.0000
   func    fast_1p32V_m40C      2.4628    0.0000           0.0497         0.0000
   shift   fast_1p32V_m40C     27.0227    0.0000           0.0356         0.0000

``ir.rpt``::

   rail  peak (mV) peak (%) 1.25x (mV) 1.25x (%) limit (%)
   VDD       6.680    0.556      8.350     0.695       2.0
   VSS       6.310    0.526      7.887     0.658       2.0

``power.rpt``: 77.96 mW at the typical corner in the bench's peak window.

6 Not yet run
=============

The full sign-off with ``--record``, the release run, ``make
antenna-deck`` and ``make antenna-strict`` on this GDS, and the layout
picture of this database were started or pending when this record was
written.
