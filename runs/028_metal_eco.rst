.. ===========================================================================
.. 028_metal_eco.rst
.. Metal-only ECO on release 1.1, and the trunk the router opens
.. ===========================================================================

==================================================================
Run 028: metal-only ECO on release 1.1, trunk opened by the router
==================================================================

Run 028 tried the metal-only stage ``5_5_metal`` on release 1.1's closed
database (the ``5_4_close.odb`` of run 027, byte for byte that of run 026)
in a scratch build folder, took it through the final stage and the
hand-off views, and read the result with the kit's antenna deck in both
readings, the sign-off's layout checks and the base-layer check. It also
traced why the closing stage's first detailed route opens the ``core_clk``
trunk.

1 The gate that the strict reading names
========================================

Release 1.1 (run 026) placed the two gate polygons at x 725.6 um, y 364.4
to 367.0 um, beside the pins ``A_ADDR[6]`` and ``A_BIST_ADDR[6]`` of
``u_delay_line.u_branch1_ram.u_macro``. Traced by connectivity in the GDS
(``scripts/antenna_trace.py``), they belong to the net of ``A_ADDR[7]``,
whose Metal2 pin (x 728.50 to 728.76 um) lies two pins further east. Their
area, 0.2009 um², equals the pin's ``ANTENNAGATEAREA`` in the SRAM's LEF
(0.20085), and the macro's own Metal2 on the pin (12.48 um²) its
``ANTENNAPARTIALMETALAREA`` (12.42).

The net's Metal2 runs 20.7 um south from the pin and turns onto Metal3,
which carries it 303 um west to the input of ``place26458`` (an
``sg13g2_buf_4``). The driver joins both only on Metal5. At the Metal3
step the two gates therefore share 60.8 um² of Metal3 and no diffusion:

.. code-block:: text

   Metal2    gates   2   0.2009 um2  diffusion   0.000 um2  Metal2    16.632 um2  ratio    82.81  cumulative    83.71
   Metal3    gates   4   0.4141 um2  diffusion   0.000 um2  Metal3    60.817 um2  ratio   146.88  cumulative   230.60
   Metal5    gates   6   0.6559 um2  diffusion   0.707 um2  Metal5    40.762 um2  ratio     0.00  cumulative   230.95

The SRAM gate carries the Metal2 of the macro and of the route (82.8) on
top of the shared Metal3 (146.9), so only it breaks the limit of 200. One
jumper at the SRAM pin alone would leave the buffer's gate with all of the
Metal3 (0.2132 um² of gate, a ratio of about 284), so the buffer's
connection needs a jumper as well.

2 The edit
==========

``flow/metal_edits.txt`` holds one edit, ``jumper`` on
``u_delay_line.u_branch1_ram.u_macro/A_ADDR[7]``, Metal3, ratio 120. The
stage found two jumpers (``reports/5_5_metal.rpt``):

.. code-block:: text

   u_delay_line.u_branch1_ram.u_macro/A_ADDR[7]: via stack to the net's Metal5 at (728.640, 300.720), Metal3 segment of 1.44 um removed
   place26458/A: Metal4 bridge of 1.44 um from (425.280, 300.300) over a cut in the Metal3 segment

At the SRAM pin, the net's Metal5 run already passes over the corner where
Metal2 turns onto Metal3, so a Via3 and Via4 stack joins the Metal2 run to
it and the 1.44 um of Metal3 to the old via stack is removed. A Metal4
bridge there would have crossed the ``A_ADDR[6]`` net's Metal4 at x 728.16
um. At the buffer, the Metal3 run starts 1.44 um further east and a Metal4
bridge joins it to the Via2 over the buffer's pin. Each pad left alone on
Metal3 or Metal4 carries a patch to the layer's minimum area of 0.144 um².

The first trial wrote each patch as a rect after the via of its path,
where the database puts it on the via's top layer. The Metal3 patch at the
SRAM pin so landed on Metal4, across the ``A_ADDR[6]`` wire, which the
trace of table 1 showed (the SRAM gate joined two more gates and 4.9 um²
of Metal4 at the Metal4 step). Its GDS was not used. Patches are now paths
of their own on their layer, and the stage fails when the edited net
falls into more than one piece.

Table 1 gives the trace of the two gates before and after the edit.

.. table:: 1 Antenna trace of the A_ADDR[7] net in the GDS

   ===============================  =============  ==============  ===========  ===========
   Gate                             Metal3 (um²)   Metal3 ratio    Cumulative   Limit
   ===============================  =============  ==============  ===========  ===========
   SRAM ``A_ADDR[7]``, release 1.1  60.817         146.88          230.95       200
   SRAM ``A_ADDR[7]``, this run     0.176          0.88            85.46        200
   ``place26458/A``, release 1.1    60.817         146.88          151.75       200
   ``place26458/A``, this run       0.176          0.83            7.65         200
   ===============================  =============  ==============  ===========  ===========

The stage's own estimate from the LEF views gave 229.8 and 151.4 before,
84.4 and 7.2 after.

3 Checks on the result
======================

``make antenna-strict`` and ``make antenna-deck`` passed on the GDS:

.. code-block:: text

   reading strict: 0 items on 0 gate polygons, 0 over any item
   ANTENNA_DECK PASS (strict reading)
   reading kit: 0 items on 0 gate polygons, 0 over any item
   ANTENNA_DECK PASS (kit reading)

``signoff run --only drc,lvs,routing,antenna`` on the scratch build passed
all four checks (SIGNOFF PARTIAL, 4 passed):

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 50 s
   PASS  routing      6 of 6 items passed, 656 s
   PASS  lvs          13 of 13 items passed, 950 s
   PASS  drc          3 of 3 items passed, 2509 s

The base-layer check against release 1.1's final GDS
and database passed:

.. code-block:: text

   instances     before 241089, after 241089, 0 differing (5 s)
   BASE_LAYERS PASS 11 base layers equal by XOR, 241089 instances equal

An XOR of the routing layers against release 1.1's GDS (a flat KLayout
script, not part of the repository, 16 min) found differences only at the
two jumpers: four Metal3 polygons (0.469 um²), three Via3 cuts, two
Metal4 polygons (0.522 um²) and one Via4 cut, and none on Metal1, Metal2,
Metal5, TopMetal1, TopVia2 or TopMetal2.

The hand-off views written from this database, one OpenROAD session for
each, gave the abstract, both timing models and the netlist byte for byte
as committed for release 1.1; ``check_handoff.py`` passed (every model
port within -1.2 to +1.4 ps of flat timing). Only the SPEF and the GDS
change.

4 The trunk that the router opens
=================================

In runs 025 to 027 the closing stage's round 1 left ``core_clk`` without
the Metal2 run from its pin. The net's rule ``clock_trunk`` gives Metal2 a
width of 0.40 um. Before the stage its wire starts
``PATH Metal2 RULE POINT_EXT 1113.12 0.42 0 POINT_EXT 1113.12 7.14 200``
and climbs by Via2 and Via3 to the Metal4 trunk. After round 1 only the
point at 0.42 um is left, so the via stack at 7.14 um and the rest of the
net stand apart from the pin, and the extraction gives the net an empty
``*CONN`` section. The guides of the pin's cell (Metal2 and Metal3 over
1108.8 to 1116.0 x 0 to 7.2 um) are the same before and after the
incremental global route, which routes no net (``GRT-0014 Routed nets:
0``), and the router reports no marker on the net.

The loss does not depend on the round's edits. Loading the ECO stage's
database and running an empty incremental global route and the stage's
``detailed_route`` in a new session, at 4 threads, opened ``core_clk`` in
the same way, and so did the same steps on release 1.1's closed database.
The database written by the router after its iteration 0 already holds the
one-point path. Of the 256 port nets, only the two with the double-width
rule lose their run: ``reg_clk`` lost its 0.42 um run in the ECO stage's
first round and stays joined to its pin only by the Metal2 enclosure of the
Via2 above it, which overlaps the pin by 0.105 um. Its SPEF keeps a
terminal, so the closing stage's search for open nets does not see it, and
the trunk check measures no run there. With both trunk wires taken up
inside the incremental route, the same session routed ``core_clk`` back to
its input geometry and ``reg_clk`` to a 0.42 um run, with no marker.

The cause therefore lies in the router's first detailed route of a
session, which reads the routed nets back from the database, and not in the
flow. The line responsible was not found (no source of this OpenROAD
version is installed). Taking the two trunks up before each session's
first route would keep them whole, but it changes the databases of the ECO
and closing stages and is left for a later base release. The metal-only
stage does not run the router and does not meet it.

5 What failed or went unchecked
===============================

- The sign-off's other checks did not run on the scratch build; run 029
  signs the release build off in full.
- The fix of the trunk loss was tried as steps in a scratch session only
  (extraction and timing after it were not run), not as a flow change.
- ``reg_clk`` reaches its pin without a double-width run in release 1.1
  (section 4); the trunk check does not flag it.
