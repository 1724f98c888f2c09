.. ===========================================================================
.. 029_release12.rst
.. Release 1.2 built at committed settings and signed off
.. ===========================================================================

=========================================================
Run 029: release 1.2 from an empty build folder, sign-off
=========================================================

Run 029 built release 1.2 in a worktree of its own whose ``build`` pointed
at an empty folder, with no variable on the command line. ``make close``
ran at commit 600ef4f, the first with a thread count for every stage, and
``make signoff SIGNOFF_ARGS="--record -j 14"`` then ran at commit e0817d1,
which adds the metal-only stage, its edit list and the base-layer check.
The stages up to ``5_4_close`` were current by content at e0817d1 and did
not run again. ``make signoff SIGNOFF_ARGS="--release -j 14"`` ran last on
the same build, at commit 560a589.

1 Rebuild at committed settings
===============================

The stages ran at their pinned counts (4 threads up to the repair after
the tree, 8 for global and detailed routing, 12 for the ECO and closing
stages) in 2 h 57 min (10,600 s), most of it in detailed routing (5,619 s), the ECO
stage (2,922 s) and the closing stage (1,246 s). Every stage database up to
the closing stage is byte for byte that of run 027, and the final netlist
too:

.. code-block:: text

   same 1_synth.v        90807c93a815
   same 3_4_place.odb    119b6daad284
   same 4_3_repair.odb   4912b74e9cd8
   same 5_1_groute.odb   8bd430248a9b
   same 5_2_droute.odb   19a333bafc2b
   same 5_3_eco.odb      a1338fff7142
   same 5_4_close.odb    f41da536c294
   same final/machakos_div.v                            3be85ffe3efe
   same base/final/machakos_div.odb (closed database)   4b832b8f7a03

The metal-only stage ran in 20 s and gave the ``5_5_metal.odb`` of run 028
byte for byte, and the final database equals run 028's as well.

2 Sign-off
==========

The recording run took 51.3 min (3,077 s) and passed every check:

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 55 s
   PASS  slack        30 of 30 items passed, 84 s
   PASS  routing      6 of 6 items passed, 559 s
   PASS  lvs          13 of 13 items passed, 800 s
   PASS  drc          3 of 3 items passed, 2291 s
   SIGNOFF PASS machakos_div: 29 passed; not applicable: lock, frozen, levels, faults, record

Its 20 figures equal those committed in ``runs/signoff.csv`` to the
precision the file keeps, so the file did not change and commits e0817d1
and 560a589 both hold the record. Its ``lock`` check found no locked limits beside the
worktree and compared nothing; the release run, with the locked limits in
place, compared them.

The first release run, at e0817d1, failed on the lock alone (23.2 min):

.. code-block:: text

   FAIL  lock         2 of 3 items passed, 1 s
         files: 1 of 57 locked files are missing or changed: tests/cases/README.rst
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF FAIL machakos_div (not signed off): 30 passed; failed: lock; not applicable: frozen, levels, faults

The cases README had been given a section on the metal-only stage's bad
edit lists. Commit 560a589 takes it back to its locked content and
describes the lists in the flow README instead. Only documents and
``runs/runs.csv`` changed between the two commits.

The release run at 560a589 then passed every check under the release bars
in 22.8 min (1,366 s), the record within its bounds of the committed
figures and the rebuilt views equal to those in ``handoff/``:

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  lock         3 of 3 items passed, 1 s
   PASS  slack        30 of 30 items passed, 98 s
   PASS  drc          3 of 3 items passed, 895 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS machakos_div: 31 passed; not applicable: frozen, levels, faults

Its own checks and hand-off reports passed as in the recording run.

3 Own checks and probes
=======================

The own checks of the recording run passed, the base-layer check among
them:

.. code-block:: text

   EM_CHECK PASS every supply segment and via under 60% of the LEF limit at 1.25 x peak
   VDD worst segment Metal1 (1448.75 532.98) to (1450.10 532.98), 0.172 mA over 0.44 um, 0.3920 of 0.600 mA/um, ratio 0.653
   VDD IR drop 4.85 mV (0.404%) at peak, 6.06 mV (0.505%) at 1.25 x peak of 1.201 V against 2%
   VSS IR drop 5.04 mV (0.420%) at peak, 6.30 mV (0.525%) at 1.25 x peak of 1.200 V against 2%
   TRUNK_WIDTHS PASS every trunk segment at least 2 x default width
   core_clk registers           7056   2.738   3.201   2.952   0.463     0.249
   core_clk port registers       259   2.771   3.111   2.979   0.340     0.181
   CLOCK_REPORT PASS slow corner, SRAM clocks within 0.3 to 0.5 ns early
   UTILIZATION PASS 53.55%
   SCAN_SHIFT PASS build/flow/final/machakos_div.v
   XCHECK PASS 400 cycles
   BASE_LAYERS PASS 11 base layers equal by XOR, 241089 instances equal
   POWER_REPORT PASS 61.29 mW

``make handoff-views`` passed at both corners (every model port within
-1.3 to +1.5 ps of flat timing). The abstract, both Liberty models and the
netlist are byte for byte release 1.1's, so ``handoff/`` did not change.
The SPEF and the GDS carry the two jumpers.

``make antenna-strict`` and ``make antenna-deck`` passed on the release GDS,
run beside the sign-off at the lowest priority:

.. code-block:: text

   reading strict: 0 items on 0 gate polygons, 0 over any item
   ANTENNA_DECK PASS (strict reading)
   reading kit: 0 items on 0 gate polygons, 0 over any item
   ANTENNA_DECK PASS (kit reading)

On this build ``make metal-eco-selftest`` and ``make base-layers-selftest``
failed the stage and the check on each bad input, as they must:

.. code-block:: text

   METAL_ECO FAIL edit line 6: no connected pin A_ADDR[12] on u_delay_line.u_branch1_ram.u_macro
   METAL_ECO FAIL u_delay_line.u_branch1_ram.u_macro/A_ADDR[7] at ratio 229.8: no jumper fits (...)
   BASE_LAYERS FAIL instances differ: 1 of 241089 (first _41455_ location (1373.28, 412.02) -> (1373.76, 412.02) um)
   BASE_LAYERS FAIL base layers differ: Activ.drawing 1/0 (xor 4, shapes 21975163 and 21975167), ...
   BASE_LAYERS FAIL layer table entry 48 (Cont.drawing, source '6/x') unreadable
   BASE_LAYERS FAIL no after GDS at build/checks/base_bad/missing.gds

Table 1 sets release 1.2 against release 1.1.

.. table:: 1 Release 1.1 (run 026) against release 1.2 (this run)

   ====================================  ===============  ===============  ==============
   Figure                                Release 1.1      Release 1.2      Target
   ====================================  ===============  ===============  ==============
   Peak power, typical (mW)              61.29            61.29            66.0 at most
   Slow setup (ns)                       +0.152           +0.152           +0.152
   Fast hold (ns)                        +0.051           +0.051           +0.051
   core_clk register skew, slow (ns)     0.463            0.463            0.5 at most
   IR drop at 1.25 x peak, VDD / VSS     0.505% / 0.525%  0.505% / 0.525%  2% at most
   EM at 1.25 x peak, worst              0.653            0.653            1.0 at most
   Utilization                           53.55%           53.55%           52 to 54%
   Vias                                  457,005          457,009
   Strict antenna reading, worst gate    230.9            none over 200    200 at most
   ====================================  ===============  ===============  ==============

4 What failed or went unchecked
===============================

- The build began with ``make close`` at commit 600ef4f and went on with
  ``make signoff`` at e0817d1 in the same folder, so the sign-off command
  itself did not start from the empty folder. The stage databases are
  those that a single ``make signoff`` at e0817d1 builds, because the
  stamps of every stage up to the closing stage are equal at both commits.
- The recording run's ``lock`` check compared nothing, and the first
  release run failed on it (section 2).
- ``reg_clk`` reaches its pin without a double-width run (run 028); the
  trunk check does not flag it.
