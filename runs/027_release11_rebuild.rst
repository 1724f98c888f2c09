.. ===========================================================================
.. 027_release11_rebuild.rst
.. Release 1.1 rebuilt from an empty build folder
.. ===========================================================================

==================================================
Run 027: release 1.1 rebuilt from an empty folder
==================================================

Run 027 rebuilt release 1.1 at commit 9554d41, the commit of its sign-off
record, in a worktree of its own whose ``build`` pointed at an empty folder.
It ran ``make route ROUTE_THREADS=8``, then ``make final handoff-views``
(12 router threads, the default, for the ECO and closing stages), the
thread counts of run 022's global and detailed routing and of its ECO
stage. It ran at the lowest priority beside the sign-off runs of runs 025
and 026. It was stopped twice and taken up again from the stage that had
not finished: once as global routing began, to set the router's threads,
and once early in the ECO stage, when the worktree moved from commit
92f00c8 to 9554d41. Its stage times are longer than on a free machine (detailed
routing 7,361 s, ECO stage 3,384 s, closing stage 1,560 s).

Every stage database up to ``5_2_droute``, the ECO stage's database, the
closing stage's, the final database, netlist and DEF, the abstract, both
Liberty models and the SDC files are byte for byte those of the build that
runs 025 and 026 signed off. The GDS differs only in the time stamps of its
records (``strmcmp`` of KLayout finds the layouts equal), and the SPEF only
in its ``*DATE`` line:

.. code-block:: text

   same flow/5_4_close.odb
   same flow/final/machakos_div.odb
   same flow/final/machakos_div.v
   same flow/final/machakos_div.def
   DIFF flow/final/machakos_div.gds      (strmcmp: equal)
   same handoff/machakos_div.lef
   same handoff/machakos_div_slow.lib
   same handoff/machakos_div_fast.lib
   DIFF handoff/machakos_div_slow.spef   (equal but the *DATE line)
   HANDOFF PASS

The sign-off was not run on this build: its inputs are those of run 026's
record and release runs, equal as above. Run 022 routed at 8 threads; a
rebuild with the default of 12 router threads for global and detailed
routing was not made and need not give these databases.
