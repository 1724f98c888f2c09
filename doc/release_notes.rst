.. ===========================================================================
.. release_notes.rst
.. Releases of Machakos-DIV and what each changed
.. ===========================================================================

============================
Machakos-DIV release notes
============================

1 Releases
==========

A release of Machakos-DIV is one commit, the commit at which the sign-off
under its release bars (``--release``) gave SIGNOFF PASS on a build of that
commit's design and flow. Table 1.1 lists the releases.

.. table:: 1.1 Releases

   =======  =======  ============================  =========================  ===============================================
   Release  Commit   Build                         Sign-off                   Content
   =======  =======  ============================  =========================  ===============================================
   1.0      b8e34ae  run 020, from an empty        run 020, SIGNOFF PASS,     hand-off views, antenna diodes, fixed outline
                     folder at d27efbe             31 passed
   1.1      9554d41  run 022 to the ECO stage,     run 026, SIGNOFF PASS,     clock gates, balanced ``core_clk`` tree, decap,
                     closing stage of run 026      31 passed                  closing stage
   1.2      560a589  run 029, from an empty        run 029, SIGNOFF PASS,     metal-only jumpers on one SRAM address net,
                     folder at pinned threads      31 passed                  base-layer check, threads pinned by stage
   1.3      7247481  run 030, from an empty        run 030, SIGNOFF PASS,     metal-only root wire at ``reg_clk``, trunk
                     folder at pinned threads      31 passed                  check walking each trunk from its port
   1.4      d70585c  run 032, stages 5_3 on from   run 032, SIGNOFF PASS      base release: trunks whole with two-cut vias
                     run 031's 5_2 database                                   from the routing stages, diodes at near-limit
                                                                              gates, no metal-only edit
   1.5      ce2efaf  run 033 from an empty         run 034, SIGNOFF PASS      estimator derotation by the signed frequency
                     folder to the ECO stage,                                 index, repeaters round the weight SRAM, hold
                     closing stage of run 034                                 cells taken out after the clock balance
   =======  =======  ============================  =========================  ===============================================

Table 1.2 compares the releases. Each figure comes from the release's
sign-off run and own checks (runs 020 and 021 for release 1.0, run 026 for
release 1.1).

.. table:: 1.2 Release 1.0 and release 1.1

   ====================================  ==================  ==================  ==============
   Figure                                Release 1.0         Release 1.1         Target
   ====================================  ==================  ==================  ==============
   Peak power, typical (mW)              77.96               61.29               66.0 at most
   Clock network (mW)                    22.20               13.80
   Flip-flops (mW)                       28.29               19.85
   Logic (mW)                            11.63               11.80
   SRAMs (mW)                            15.85               15.84
   Flip-flops on the free core_clk       4,896               2,154
   Clock gates                           3                   14
   core_clk register skew, slow (ns)     1.548               0.463               0.5 at most
   Port registers from the mean (ns)     0.414               0.181               0.5 at most
   Slow setup (ns)                       +0.086              +0.152              +0.086
   Fast hold (ns)                        +0.036              +0.051              +0.036
   Cells without fill and decap          61,430              62,110
   Tree ``sg13g2_buf_16`` (core_clk)     461                 518
   Tree ``sg13g2_buf_4`` (core_clk)      1,069               1,019
   Hold and delay cells                  1,354               1,859
   Utilization, routed                   53.43%              53.55%              52 to 54%
   IR drop at 1.25 x peak, VDD / VSS     0.695% / 0.658%     0.505% / 0.525%     2% at most
   EM, worst at 1.25 x peak              0.486 (VSS Metal1)  0.653 (VDD Metal1)  1.0 at most
   Decap                                 none                2.04 nF
   ====================================  ==================  ==================  ==============

Releases 1.2 and 1.3 give every figure of release 1.1 in the table (runs
029 and 030), and the strict antenna reading passes on both (section 4.3).
Release 1.4's figures are in section 6.3 and release 1.5's in section 7.4.
The power figures rest on the typical corner of the cells and SRAMs and are
estimates.

2 Release 1.0
=============

2.1 Release commit
------------------

Release 1.0 is commit b8e34ae. Run 020 (`runs/020_release.rst
<../runs/020_release.rst>`_) rebuilt the block from an empty build folder at
commit d27efbe, with 0 router markers, and its hand-off views passed their
check. The commits from d27efbe to b8e34ae change documents only, so
b8e34ae holds the same design, flow and sign-off files. The sign-off
refuses ``--release`` and ``--record`` in one run, so the build was signed
off by two runs on the same build folder. ``make signoff
SIGNOFF_ARGS="--record -j 14"`` gave SIGNOFF PASS (30 passed, every own
check passing) and renewed ``runs/signoff.csv``. ``signoff run --release``
at commit b8e34ae, in a clean checkout, gave SIGNOFF PASS with 31 passed and
``signoff/pending`` empty. The two ran side by side, so the release run's
record item compared with run 018's record, and all 22 figures were within
2%. Table 2.1 gives the commits around the release.

.. table:: 2.1 Commits around release 1.0

   =======  =====================================================================
   Commit   Content
   =======  =====================================================================
   d27efbe  design and flow of the release, built by run 020
   b8e34ae  README at run 020, the commit of the release run of the sign-off
   56ffc87  ``runs/signoff.csv`` renewed by the recording run
   b2305d4  the sign-off written into the README, the integration notes, run
            020's record and the runs table
   =======  =====================================================================

Commit b2305d4 records the release after its sign-off had run and is not a
release of its own. From d27efbe to b2305d4 only documents, the layout
picture and ``runs/signoff.csv`` changed, so b2305d4 builds the same block.
Earlier READMEs named it as the commit from which release 1.0 is rebuilt.
Runs 021 and 024 read release 1.0 on databases that ``make final`` built
from it in an empty build folder (run 021 at 8 router threads, its final
database equal to run 020's in every figure read).

2.2 Changes
-----------

Release 1.0 is the block as first signed off in runs 017 and 018, with the
changes of run 020. Run 017 ran the ECO stage and the sign-off on the routed
database of run 015 and was the first sign-off to pass. Run 018 then ran
``make signoff`` at commit cba2b82 from an empty build folder, from
synthesis through the ECO stage ``5_3_eco`` to GDS and the whole sign-off in
both modes, in 2 h 20 min on this machine. Its verdict was SIGNOFF PASS with
``signoff/pending`` empty, every own check passed, and its stage databases
and final netlist are byte for byte those of run 017. The changes of the ECO
stage that closed runs 013 to 016 are listed in run 017's record.

The following were closed in release 1.0:

- the outline, fixed in the limits at 2,750 x 1,838 um (``die_area_um2``)
- antenna protection of every net above 90% of its limit (41 nets took a
  diode in run 020's first ECO round, and none was left after it)
- the latency at the nominal rate, 184,201 cycles at one pair every 160
  cycles
- the hand-off views and reports

The RTL is that of the freeze at commit 1a42ef3 (Machakos-DIV
specification, section 1), and ``rtl/`` is unchanged from the freeze to
b8e34ae. No run up to release 1.0 called for an RTL change. The bench, gate
simulation, equivalence, structure, crossings and the RTL match pass.

2.3 Sign-off and hand-off
-------------------------

Slow setup is +0.086 ns, hold +0.036 ns and peak power 77.96 mW (run 020).
``make antenna-deck`` and ``make antenna-strict`` pass on its GDS. The three
nets that broke the strict reading in run 018 carry diodes in this release.

The hand-off of release 1.0 is the GDS, netlist, abstract, Liberty models
of ``func`` at the slow and fast corners, SPEF per corner, SDC of ``func``
and ``shift`` per corner, and the EM, IR, trunk-width, timing, clock and
power reports, all built by ``make handoff`` into ``build/handoff``
(Machakos-DIV integration notes, section 2). The abstract and the two
models were committed in ``handoff/``.

The timing models of release 1.0 read hold up to 26.5 ps better than the
flat netlist, because they took every input at an ideal edge. Run 024 wrote
them again from the same database with each input at the slew of its
``sg13g2_buf_2``, within -1.5 to +1.6 ps of the flat port slacks. Of the
sign-off only its rebuilt item was run on those models (run 021). The
models of release 1.1 are written the same way.

2.4 Weak points
---------------

These points were open at release 1.0, each left as it was:

- Buffers on nets across the weight SRAM held the detailed router on
  TopMetal1 markers over the macro's pin edge (x 1,095 to 1,161 um, y 369
  to 377 um) in runs 014 and 016. The global router counts three or four
  TopMetal1 tracks over the macro in a 7.2 um GCell where two wires of
  1.64 um width and spacing fit, so the ECO round's global route gave new
  nets crossings that the detailed router had no room for (run 019).
  ``CROSSING_CLOSED_MACROS`` closes TopMetal1 over the named macros to each
  round's global route, and with the weight SRAM named a scratch ECO stage
  routed with no marker (run 019). The setting is empty by default, and the
  ECO stage sizes those drivers instead (run 017), because the release build
  was not run with it.
- ``repair_timing`` judges hold on its own estimate. In run 015 it read as
  met an endpoint that missed hold by 0.007 ns on the extraction. The ECO
  stage puts delay cells on endpoints that miss hold on the extraction
  instead, and the cause inside the resizer was not traced.
- A delay cell on a scan input and the fanout that the flow's own report
  gives two clock buffers, both seen in run 017 and neither a sign-off
  miss, are described in run 017's record.

3 Release 1.1
=============

3.1 Release commit
------------------

Release 1.1 is commit 9554d41. The recording run, ``make signoff
SIGNOFF_ARGS="--record -j 14"`` at commit c9e3ff6 on the build of run 026,
gave SIGNOFF PASS (30 passed, every own check passing) and renewed
``runs/signoff.csv``, which was committed as 9554d41. ``make signoff
SIGNOFF_ARGS="--release -j 14"`` at that commit, on the same build, gave
SIGNOFF PASS with 31 passed, the record within its bars and every own check
passing again (`runs/026_release11_signoff.rst
<../runs/026_release11_signoff.rst>`_). Commit 68ece22 then brought the
README, the integration notes, the layout picture and the runs table to run
026.

3.2 Changes
-----------

Release 1.0 took 77.96 mW in the workload's peak window, and a flip-flop on
the free clock cost about 5 uW whether or not its data changed, against
0.01 uW behind a closed gate (run 021). Release 1.1 recovers power through
the clock network, with a limit of 66.0 mW and a ``core_clk`` register skew
of at most 0.5 ns (Machakos-DIV specification, sections 7.2 and 8). It
brings:

- 11 new clock gates on register groups that load in a small share of the
  peak window (Machakos-DIV specification, table 4.2);
- a ``core_clk`` tree with its trunk buffers 400 um apart and no dummy
  loads, whose early subtrees are delayed into a skew window after the tree,
  on every routed round's extraction and once more in the closing stage;
- 59,250 decap cells (2.04 nF) in the row gaps ahead of plain fill;
- timing models characterised at the driven input edge (run 024);
- the closing stage ``5_4_close`` after the ECO stage (Machakos-DIV
  implementation flow, section 12.3).

Table 3.1 lists the runs of the release.

.. table:: 3.1 Runs of release 1.1

   ===  =======================================================================
   Run  Result
   ===  =======================================================================
   022  release 1.1 from an empty build folder at 8 router threads and 12 in
        the ECO stage, which stopped on its round limit, so the sign-off
        missed hold by 0.0038 ns at the weight SRAM's ``A_DIN[23]`` and
        capacitance by 0.12 fF at an FFT buffer SRAM's ``A_DOUT[49]``
   023  trial of the new clock stage and decap on the release 1.0 RTL,
        stopped in its second routed round
   024  timing models at driven inputs, on release 1.0's database
   025  the closing stage on run 022's ECO database, with one clock balance
        at the routed cell delay, SRAM trims on the leads that result, then
        hold cells and buffers with the SRAM outputs read 8% under their
        limit (register skew 0.574 to 0.463 ns)
   026  the closing stage with a slow setup target of +0.10 ns (setup +0.064
        to +0.152 ns), and the release's sign-off
   027  release 1.1 rebuilt from an empty build folder (section 3.4)
   ===  =======================================================================

3.3 Results
-----------

Every target of the release is met (table 1.2). Peak power fell from 77.96
to 61.29 mW, the ``core_clk`` register skew at the slow corner from 1.548 to
0.463 ns, every SRAM lead lies within 0.399 to 0.497 ns, and slow setup
(+0.152 ns) and fast hold (+0.051 ns) are above release 1.0's figures.

The power fell where the plan put it. The adaptive engine's gated groups
take 0.16 to 3.0 uW a flip-flop instead of about 5, and the clock tree about
8.4 mW less, mostly in its gated leaves. The tree did not get smaller. Each
gated group's subtree has trunks of its own, and the balance added 108
``sg13g2_buf_2`` chain cells to the ``core_clk`` tree. Hold cells rose by
505, many on the crossings, whose 0.35 ns hold uncertainty a balanced tree
does not remove, so the aim of fewer hold cells and tree buffers was not
met. The worst EM ratio rose from 0.486 to 0.653, at one Metal1 rail
segment of 0.44 um beside a clock buffer, while the total current fell, and
it stays under the allowance.

``make antenna-strict`` passed on release 1.0's GDS but finds two gate
polygons inside ``u_delay_line.u_branch1_ram.u_macro`` on release 1.1's, at
x 725.6 um, y 364.4 to 367.0 um, beside its pins ``A_ADDR[6]`` and
``A_BIST_ADDR[6]``, at a ratio of 230.9 against 200 (run 026). The kit's
reading and the sign-off's antenna check pass. A diode at that pin is the
expected fix. It was not made, since it would have called for another
routed round and sign-off after the release run, and the reading stands in
``signoff/pending``. In every run of the closing stage the router's
incremental pass of its first round left the ``core_clk`` trunk without its
Metal2 run from the pin, with no marker. The stage finds such nets in its
extraction and routes them again, and why the router opens the net was not
traced.

3.4 Rebuild
-----------

The signed-off build is run 022's build from an empty folder up to the ECO
stage, with the closing stage of run 026 on it. Run 027 (`runs/027_release11_rebuild.rst
<../runs/027_release11_rebuild.rst>`_) rebuilt it from an empty folder at
commit 9554d41 with ``make route ROUTE_THREADS=8`` and then ``make final
handoff-views``. Every stage database, the netlist and the views are byte
for byte those signed off, and the GDS is equal by ``strmcmp`` (its time
stamps differ). The sign-off was not run on that rebuild.

The detailed router's result depends on its thread count, so since commit
600ef4f every flow stage has a thread count of its own in ``flow/flow.mk``,
part of the stage's stamp and set to the count that built release 1.1.
``make signoff`` at a clean checkout therefore needs no variable on the
command line to build release 1.1's stage databases, and
``ROUTE_THREADS`` is gone. Table 3.2 gives the counts. A rebuild with
these settings, run 029, gave them byte for byte.

.. table:: 3.2 Thread counts of the flow stages

   ================================  ============================================  =======
   Stages                            Settings                                      Threads
   ================================  ============================================  =======
   floorplan to the repair after     ``FLOORPLAN_THREADS`` ... ``REPAIR_THREADS``  4
   the clock tree
   global and detailed routing       ``GROUTE_THREADS``, ``DROUTE_THREADS``        8
   ECO and closing stages            ``ECO_THREADS``, ``CLOSE_THREADS``            12
   final database and hand-off       ``FINAL_THREADS``, ``HANDOFF_THREADS``        4
   ================================  ============================================  =======

4 Release 1.2
=============

4.1 Release commit
------------------

Release 1.2 is commit 560a589, where the release run (``make signoff
SIGNOFF_ARGS="--release -j 14"``) gave SIGNOFF PASS (run 029). The
recording run had run at e0817d1 on the same build. Its figures equal those
of release 1.1, so ``runs/signoff.csv`` did not change and both commits
hold the record. A first release run at e0817d1 failed its lock check on an
edit of the locked ``tests/cases/README.rst``, which 560a589 takes back.
Between the two commits only documents changed.

4.2 Changes
-----------

Release 1.2 is a metal-only ECO on the frozen base of release 1.1. Its RTL,
placement and every layer under Metal1 are release 1.1's, as are the
outline, the pins, the modes and the targets.

- Every flow stage runs OpenROAD at a thread count of its own, part of its
  stamp and pinned to the count that built release 1.1 (8 for global and
  detailed routing, 12 for the ECO and closing stages, 4 for the rest).
  ``make signoff`` at a clean checkout, from an empty build folder and with
  no variable on the command line, builds release 1.1's stage databases
  byte for byte (run 029), which run 027 had done only with ``make route
  ROUTE_THREADS=8``.
- The new stage ``5_5_metal`` (``flow/metal_eco.py``) changes wires and vias
  from a committed edit list and nothing else. Its one edit takes the
  ``A_ADDR[7]`` net of ``u_delay_line.u_branch1_ram.u_macro`` off Metal3 at
  its two gates: a via stack to the net's Metal5 at the SRAM pin, and a
  1.44 um Metal4 bridge at the buffer ``place26458``. The strict antenna
  reading of release 1.1 had named the SRAM gate at 230.9 against 200; the
  gate lies on ``A_ADDR[7]``, not on ``A_ADDR[6]`` or ``A_BIST_ADDR[6]`` as
  the release 1.1 documents had it. A jumper at the SRAM pin alone would
  have left the buffer's gate at about 284, since the two gates shared
  60.8 um² of Metal3 (run 028).
- ``scripts/base_layers.py`` (``make base-layers``) compares the GDS after
  the stage with the closed database streamed without it, by XOR of every
  layer under Metal1 in the kit's layer list, and the two instance lists.
  It is one of the own checks.
- The README was cut to the design, its targets and a short status, and
  the release history moved here.

4.3 Results
-----------

Every figure of the sign-off is that of release 1.1, the via count aside
(457,009 against 457,005). The strict reading of the kit's antenna deck,
which failed on release 1.1, passes, and so do the kit's own reading and
the sign-off's antenna check. The worst gate of the edited net reads 85.5
in the strict reading, and the buffer's 7.7. The abstract, both timing
models and the netlist are byte for byte release 1.1's, and only the SPEF
and the GDS change.

Release 1.2 missed the trunk target at the root of ``reg_clk``. The
requirement is a trunk at twice default width from the root to the first
buffer level, and ``reg_clk`` reaches its Metal2 pin only through the
enclosure of the Via2 above it, which overlaps the pin by 0.105 um. The run
of 0.40 um from the pin was lost in the ECO stage's first detailed route of
release 1.1 (run 028). The trunk check of release 1.2 judged only the
segments that the wire holds, so it could not see the missing run and
passed, and table 1 of the README said "every segment". Release 1.3 mends
the root and makes the check walk each trunk from its port (section 5).

Tracing the trunk that the closing stage has to route again showed that
the router's first detailed route in an OpenROAD session leaves the Metal2
run from each double-width clock port as a single point, with no edit at
all (run 028). Keeping the trunks whole would change the routed databases
and is left for a later base release.

5 Release 1.3
=============

5.1 Release commit
------------------

Release 1.3 is commit 7247481, where the release run (``make signoff
SIGNOFF_ARGS="--release -j 14"``) gave SIGNOFF PASS on the build of run
030. The recording run had run at 46e07e6 on the same build, with the
locked limits compared. Its figures equal those in ``runs/signoff.csv``, so
the file did not change and both commits hold the record. Between the two
commits only the pictures of the clock roots were added.

5.2 Changes
-----------

Release 1.3 is a second metal-only ECO on the frozen base of release 1.1.
The RTL, the testbench, the placement, every layer under Metal1, the
outline, the pins, the modes and the targets are unchanged.

- ``scripts/trunk_widths.py`` walks each trunk net from its port's pin
  shape over the net's own wire pieces, vias and patches to the input pins
  of the first buffer level. It fails when the pin is joined only by a via
  enclosure or by a wire under twice default width, when a piece on the
  walk is under twice default outside a pin taper of at most 3 um into a
  cell's input, and when a first-level pin or any shape of the net is not
  reached. Its report lists every piece in walk order with layer, width and
  length, and every via with its cut layer and cuts. It fails on the
  closed database of release 1.2 at the ``reg_clk`` root and on a copy with
  one ``core_clk`` piece narrowed (``scripts/narrow_trunk.py``), each for its
  own reason (``make trunk-widths-selftest``).
- The metal-only stage has a second kind of edit, ``root``. From the port it
  finds the pin shape, the width and spacing of the net's rule on the pin's
  layer and the via or wire that meets the pin, and draws a wire of the
  rule's width from the pin's centre to it. The one root edit draws a
  Metal2 wire of 0.40 um over 0.44 um at ``reg_clk``, whose nearest other
  Metal2 shape lies 9.78 um away. The jumpers of release 1.2 stay.
  ``core_clk``'s root passes the new check on the closed database and needs
  no edit.
- ``scripts/root_picture.py`` (``make root-pictures``) draws each clock
  root from the routed database with the widths labelled.

5.3 Results
-----------

Every figure of the sign-off is that of release 1.2 to the precision of
the record (run 030). The root wire adds 0.44 um of Metal2 and no via, and
makes the ``reg_clk`` arrival 0.39 ps later at the slow corner. Slow setup
is +0.152 ns, fast hold +0.051 ns, the register skew 0.463 ns, peak power
61.29 mW, utilization 53.55%, IR drop at 1.25 times peak 0.505% and
0.525%, and the worst EM ratio 0.653. The router reports no marker, and DRC,
LVS, the kit's antenna deck in both readings and the base-layer check pass.
The abstract and both timing models are those of release 1.2, and the
hand-off check passes at the 10 ps and 2 ps bounds. Only the SPEF and the
GDS change. The trunk check passes with both roots at 0.40 um from the pin
and every via on the trunks single-cut.

The router's loss of the double-width run at the first detailed route of
each OpenROAD session is unchanged. This release found no metal-only cause
for it, so taking both trunk wires up before a session's first route stays
for the next base release.

6 Release 1.4
=============

6.1 Release commit
------------------

Release 1.4 is commit d70585c, where the release run (``make signoff
SIGNOFF_ARGS="--release -j 14"``) gave SIGNOFF PASS on the build of run
032. The recording run had run at e36f48f on the same build, with the
locked limits compared and an edit of the flow README not yet committed,
and d70585c holds its ``runs/signoff.csv``. Run 031
had built the first candidate: its recording run gave SIGNOFF PASS, but
one SRAM clock lead (0.507 ns) and the strict antenna reading (209.2 at two
gates of one SRAM) missed, and it was not released (its record,
``runs/031_release14.rst``).

6.2 Changes
-----------

The RTL, the testbench, the outline, the pins, the modes and the targets
are unchanged, and every stage database up to the global route is byte for
byte release 1.3's. The routing stages change, and with them the base:

- The trunk rule ``clock_trunk`` has the kit's two-cut vias, so the router
  draws every trunk via with two cuts. A trunk whose first-level pins cannot
  hold a two-cut Via1 (``core_clk``, two ``sg13g2_buf_2`` inputs of 0.385 x
  0.380 um) gets a rule whose two-cut vias start at Via2, in every ECO and
  closing round that changes it.
- The ECO and closing stages take both trunks up inside the incremental
  global route before their first detailed route. The router's first pass
  in a session loses the Metal2 run from each trunk's port otherwise.
- Stage ``5_4_taper`` gives trunk pieces that the router tapered to default
  width the rule's width where they keep spacing: one 1.26 um Metal2 piece
  at the ``core_clk`` root.
- Near-limit gates get a diode whatever diodes their net has elsewhere, and
  SRAM input pins are read with the ratio that the SRAM declares behind the
  pin (``ANTENNAMAXAREACAR``) added. The checker and the kit's deck both
  count a diode only from the metal that joins it.
- The closing rounds read the SRAM leads again on each round's extraction,
  and repair setup to 0.17 ns and hold to 0.07 ns.
- The metal-only stage has no edit and copies the closed database. The
  specification's trunk rule has a second clause, two cuts on every via
  from the pin to the first buffer inputs, and the trunk check fails a
  single-cut via where a two-cut via fits the pin.

The diodes lie under Metal1, and the new trunk vias change the detailed
route, from which the ECO and closing stages decide their hold cells,
buffers, balance chains and diodes. Release 1.4 is therefore a base release
(241,067 instances against release 1.3's 241,089), and the base-layer check
against release 1.3's final database, rebuilt by ``make release13``, fails
on those cells (run 032).

6.3 Results
-----------

Both trunks are twice default width from the port pin on the closed and
final databases, with two cuts on eleven vias and one cut on the Via1 of
the two ``sg13g2_buf_2`` inputs. The strict and kit readings of the
antenna deck find no gate over the limit. The ``A_DIN[3]`` gate of
``u_fft_buffers.u_bank1_branch1_half0.u_macro``, which read 209.2 in run
031, now meets a diode at Metal3 and reads 12.4. SRAM clock leads are
0.394 to 0.476 ns. Slow setup is +0.178 ns, fast hold +0.043 ns (below
release 1.3's +0.051 ns, at the scan input of
``u_domain_bridge.csi_shift[4]``), the register skew 0.488 ns, peak power
61.22 mW, utilization 53.55%, IR drop at 1.25 times peak 0.505% and
0.524%, and the worst EM ratio 0.654. The router reports no marker, and DRC
and LVS pass. Both timing models changed and were committed to
``handoff/``, the abstract did not, and the hand-off check passes within
-1.3 to +1.5 ps. Run 032's record gives the detail.

7 Release 1.5
=============

7.1 Release commit
------------------

Release 1.5 is commit ce2efaf, where the release run (``make signoff
SIGNOFF_ARGS="--release -j 14"``) gave SIGNOFF PASS on the build of run
034. The recording run had run at e5ce569 on the same build, with the
locked limits compared, and ce2efaf holds its ``runs/signoff.csv``. Run
033 had built the first candidate from an empty folder, and its recording
run failed (section 7.3).

7.2 Estimator change
--------------------

The channel estimator derotates every used bin by rot(-step f), with f the
bin's signed frequency index (k in the upper sideband, k - 2048 in the
lower one). Release 1.4 derotated by the offset from the first bin of the
sideband, which left that bin's turn in every bin of the sideband. The
smoothed estimates carried it from earlier symbols, so a window mark that
moved between symbols turned the bins against them. A move of two samples
inverted every soft sign and kept ``STATUS.sync_locked`` clear. A second
``cordic_rotate`` gives the lower sideband's phasor in the same cycles as
the upper one's, so the estimator's 7,310 cycles, the processing after a
swap and the symbol latencies of specification tables 2.3 and 2.4 are
unchanged. The soft values of every bench case changed, and the slope case
moves its mark by one and two samples between symbols.

The interface specification and the integration notes also state the
window mark's range as samples 3 to 109 of the prefix, when a setting and
a register reset reach the core's slots, the first pair after a core reset
or a restart, a mark in the slot of a window's 2,048th residual or with a
change of D, twiddle accesses cut by either reset, and the outcome of a
restart just after a window's last pair. The pins stage hashes the pin
order that it reads from the interface specification instead of the whole
document, and detailed routing runs at 12 threads.

7.3 Runs 033 and 034
--------------------

Run 033 built the changed RTL from an empty folder, so every stage
database and view is new. Its recording run failed the sign-off on two
flip-flop outputs over 300 fF (``u_adapt_engine.weight_new[14]`` and
``u_adapt_engine.stage_valid[3]``), whose loads lie on both sides of the
weight SRAM, where the ECO stage places no buffer. The routed utilization
of 54.13% and the ``core_clk`` register skew of 0.535 ns miss their
targets as well. The build was not released, and no release run was made.
The three misses stood in ``signoff/pending`` with their causes, and
release 1.4 remained the last release.

Run 034 ran the closing stage again on run 033's database of the ECO
stage. A scan flop whose net crosses the weight SRAM gets a buffer 10 um
beyond the halo of the macro's open end, which drives the loads across the
macro. A second balance round plans on the routed chains of the first and
lifts only subtrees more than 0.48 ns below the latest register. The first
round takes out the hold cells of the repairs that keep 0.15 ns of hold
slack at both corners without them, 593 of 842 tried, and the stage's
hold test reads its slack in ns, where it had compared seconds. Two tries
stopped on faults of the new code and are described in run 034's record.

7.4 Results
-----------

No output exceeds its capacitance limit. The ``core_clk`` registers span
0.464 ns at the slow corner and the SRAM clock leads 0.380 to 0.465 ns.
Slow setup is +0.130 ns, fast hold +0.070 ns, peak power 61.67 mW,
utilization 53.93% (cell area 1,007,928 um2, 1,553 hold and delay cells
against 2,145 in run 033), IR drop at 1.25 times peak 0.515% and 0.495%,
and the worst EM ratio 0.603. Both trunks are twice default width from the
port pin, with 13 two-cut vias and the two single-cut pin exceptions. The
router reports no marker, DRC and LVS pass, and the kit's antenna reading
finds no gate over the limit, nor does its strict reading. Both timing models changed and were
committed to ``handoff/``, the abstract did not, and the hand-off check
passes within -1.6 to +1.7 ps. Run 034's record gives the detail.
