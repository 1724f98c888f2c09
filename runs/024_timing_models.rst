.. ===========================================================================
.. 024_timing_models.rst
.. Run 024: timing models at driven inputs
.. ===========================================================================

=======================================
Run 024: timing models at driven inputs
=======================================

The routed database of release 1.0 (commit b2305d4, ``make final`` from an
empty build folder, 1 h 41 min) was copied into a second build folder, where
the stamps of every stage up to ``6_final`` matched and only the hand-off
stage ran. ``make handoff-views`` ran there first with the release 1.0
scripts and then with the new ones, followed by ``make
handoff-models-selftest``, ``make handoff-selftest`` and ``make
handoff-views-commit``.

1 Release 1.0 models
====================

With the release 1.0 scripts the views equal the committed ones byte for
byte (abstract and both models), and the check gives the figures of run
020::

   PASS  model slow setup 248 ports, worst model minus flat -21.0 ps at branch0_i[6], tolerance 30 ps
   PASS  model slow hold  248 ports, worst model minus flat +26.5 ps at branch0_valid, tolerance 30 ps
   PASS  model fast setup 248 ports, worst model minus flat -5.4 ps at soft_ready, tolerance 30 ps
   PASS  model fast hold  248 ports, worst model minus flat +7.3 ps at scan_in[3], tolerance 30 ps

The tightened check on the same views::

   FAIL  model slow setup 248 ports, worst model minus flat -21.0 ps at branch0_i[6], most optimistic +19.9 ps at soft_i[7], 189 outside -10 to +2 ps
   FAIL  model slow hold  248 ports, worst model minus flat +26.5 ps at branch0_valid, most optimistic +26.5 ps at branch0_valid, 208 outside -10 to +2 ps
   FAIL  model fast setup 248 ports, worst model minus flat -5.4 ps at soft_ready, most optimistic +2.4 ps at soft_q[5], 55 outside -10 to +2 ps
   FAIL  model fast hold  248 ports, worst model minus flat +7.3 ps at scan_in[3], most optimistic +7.3 ps at scan_in[3], 139 outside -10 to +2 ps
   HANDOFF FAIL (4: model slow setup model slow hold model fast setup model fast hold)

2 Cause
=======

Three errors added up. The models were written with no driver on any
input, so every pin switched at an ideal edge. The first cells behind each
data pin were too fast, and so was each clock root, whose buffer saw no
slope instead of the 75 ps rise that a ``sg13g2_buf_2`` gives ``core_clk``
at the slow corner. The 10 fF of each output stayed in the SDC of the
session, so ``write_timing_model`` counted it into the clock-to-output arcs
and the reader counted it again. The early clock roots read input hold
and output setup optimistic, the fast data pins partly offset them at the
inputs, and the doubled load made output arcs late. At the slow corner the
sums reached +26.5 ps of hold at ``branch0_valid`` and +19.9 ps of setup at
``soft_i[7]``.

3 Fix
=====

The session of the ``func`` constraints at each corner, which has the
drivers and the extracted net, writes the slew of every input pin, the
clocks included. The model session reads the constraints without drivers
and loads and with those slews. A pin without a driver still gets a wire
delay and a slower slew at its first load, which in the flat netlist the
driver's delay covers, so the clock trees of that session were late:

.. code-block:: text

   core_clk rise latency 2.9831 ns, +2.9 ps against the flat netlist
   reg_clk rise latency 3.0679 ns, +1.7 ps against the flat netlist

The constraints session therefore also writes the latency from each
clock's root buffer to its reference register, and the model session
moves every arc by the difference (786 tables at each corner, with the OCV
cost of the constraints).

4 Results
=========

Table 4.1 gives the model port slack less the flat port slack over the 248
compared ports.

.. table:: 4.1 Model less flat port slack (ps), lowest and highest

   ======  =====  ==================  ==============  ==================
   Corner  Check  Release 1.0 models  Slews only      Slews and latency
   ======  =====  ==================  ==============  ==================
   slow    setup  -21.0 to +19.9      -2.0 to +2.0    -1.5 to +1.6
   slow    hold   -18.0 to +26.5      -2.1 to +1.9    -1.4 to +1.2
   fast    setup  -5.4 to +2.4        -1.7 to +1.6    -1.3 to +1.6
   fast    hold   -2.2 to +7.3        -1.8 to +1.5    -1.4 to +1.1
   ======  =====  ==================  ==============  ==================

With slews only, every input of ``core_clk`` read setup about 1.8 ps better
and every output about 1.9 ps worse, with 0.8 ps on ``reg_clk``, which
pointed at the clock roots. The remaining 1 ps has the opposite sign. It
comes from the check's ``sg13g2_buf_2`` at each clock pin, which sees the
model's pin as a lumped 19 fF and is about 1 ps faster than on the
extracted net. The check passes::

   PASS  model slow setup 248 ports, worst model minus flat +1.6 ps at scan_out[5], most optimistic +1.6 ps at scan_out[5], 0 outside -10 to +2 ps
   PASS  model slow hold  248 ports, worst model minus flat -1.4 ps at host_q[4], most optimistic +1.2 ps at axi_araddr[2], 0 outside -10 to +2 ps
   PASS  model fast setup 248 ports, worst model minus flat +1.6 ps at branch1_ready, most optimistic +1.6 ps at branch1_ready, 0 outside -10 to +2 ps
   PASS  model fast hold  248 ports, worst model minus flat -1.4 ps at host_i[9], most optimistic +1.1 ps at branch1_q[13], 0 outside -10 to +2 ps
   HANDOFF PASS

``make handoff-models-selftest`` writes the models with
``MODEL_PORTS=ideal``. They equal the release 1.0 models byte for byte, and
the check fails on them with the four lines of section 1, as the target
requires. ``make handoff-selftest`` still fails on the swapped abstract and
the cut SPEF. The abstract is unchanged. The hand-off stage took 146 s.

5 Not run
=========

Of the sign-off only the rebuilt item ran (``signoff run
signoff/machakos_div.toml --only rebuilt``), after ``make
handoff-views-commit``::

   PASS  rebuilt      3 of 3 items passed, 0 s

The rest of the sign-off, ``make handoff-reports`` and ``make ci`` were not
run. The models were checked on the release 1.0 database only.
