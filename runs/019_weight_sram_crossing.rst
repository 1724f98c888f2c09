.. ===========================================================================
.. 019_weight_sram_crossing.rst
.. Driver buffers across the weight SRAM, scratch ECO trial
.. ===========================================================================

===========================================================================
Run 019: driver buffers across the weight SRAM
===========================================================================

Runs 014 and 016 put a buffer at the driver of nets with loads on both
sides of the weight SRAM (``u_adapt_engine.u_weight_ram.u_macro``), and the
detailed router then held on TopMetal1 markers over the macro's pin edge.
Run 017 avoided those buffers. This run finds the cause and tries a fix on
a scratch copy: the ECO stage at commit d811995 on the routed database of
runs 015 to 018 (``5_2_droute.odb``), 4 router threads, with
``CROSSING_KEEP_MACROS`` empty, so that the seven nets take their driver
buffers as in run 016, and with the new setting ``CROSSING_CLOSED_MACROS``
naming the weight SRAM. The flow's defaults are unchanged.

1 Cause
=======

The weight SRAM (972.0 to 1,756.48 um by 321.3 to 385.66 um) is mirrored,
so its Metal2 pins lie along its north edge. Over the macro, Metal1 to
Metal3 are blocked, Metal4 holds the SRAM's supply pins and obstructions,
and Metal5 carries the SRAM grid's straps, 4 um wide every 20 um, the last
of which (VDD, y = 371.3 to 375.3 um) runs 10.4 um inside the pin edge. No
signal wire of the routed database runs on Metal4 there, and nets cross the
macro from south to north on TopMetal1 alone. A TopMetal1 wire needs 1.64 um of width and 1.64 um of space
on a 2.28 um track pitch, so neighbouring tracks cannot both carry a wire,
and the 39.7 um between two core-grid straps (12 um wide, 55 um apart) holds
nine wires on alternate tracks.

In the routed database the gaps on either side of the VDD strap at x =
1,121.5 um already carry 9 and 10 wires across the Metal5 VDD strap. The
full route had therefore sent the seven nets round the macro: none of them
uses TopMetal1, and they are 827 to 1,814 um long. A buffer at the driver
makes a new net of the loads, and the stage routes that net globally in a
session of its own. The global router counts three or four TopMetal1
tracks in each 7.2 um GCell column over the macro, where two wires fit, so
most columns at x = 1,080 to 1,175 um still showed a free track. In run 016
it sent six of the seven new nets straight across on TopMetal1 (227 to 571
um), and the wires across the VDD strap went from 86 to 92.
The net of ``_31970_``'s loads took a slot at x = 1,100.8 um and that of
``net26722`` one at 1,196.2 um, whose former wire (``net22373``) moved
into the gap at x = 1,135 to 1,175 um, then 11 wires wide. The markers
lie on that VDD strap row, where no Metal5 detour is left, between wires
1.62 um apart (``runs/016_eco_closure.rst``, second try)::

   violation type: Metal Spacing
       srcs: net:_31624_ net:net38471
       bbox = (1159.5400, 369.6200) - (1161.1600, 376.7200) on Layer TopMetal1
   violation type: Metal Spacing
       srcs: net:_32485_ net:u_adapt_engine.result_i\[14\]
       bbox = (1095.7000, 368.7800) - (1097.3200, 376.7200) on Layer TopMetal1

None of the marked nets is a buffer net. They are crossings already routed
there, pushed off their tracks by the new ones, so taking up the marked
nets again (``ROUTE_RETRIES``, and the rip-up trial of run 016) finds no
room either. The buffers themselves stand 39 to 51 um from the macro, at
(1,158.2, 274.1), (1,129.9, 270.3) and (1,264.8, 278.2) um south of it and
(1,174.6, 425.2) um north of it, none in front of the pin edge, so a
keep-out for cells there would not have helped.

2 Fix
=====

``CROSSING_CLOSED_MACROS`` names macros whose TopMetal1 the ECO rounds'
global routes may not use. Before each round's incremental global route
the stage places a TopMetal1 obstruction over each named macro, and it
removes them after that route, before the detailed router runs. Nets that
the round changes are then routed round the macro, as the full route had
routed them, and the wires already over the macro stay legal. A scratch
session on the routed database confirmed the effect on a driver buffer for
``_31970_``: without the obstruction the new route ran on TopMetal1 across
the macro (GCell column x = 1,166.4 to 1,173.6 um, then four of four used),
and with it the route went round (17 guides, none on TopMetal1). No other
net lost its wires.

The setting is empty by default, and the stage is then unchanged. When it
names the weight SRAM, every net that a round changes, not only a buffer
net, is kept off TopMetal1 over that macro for the round's global route.
The obstruction is not present while the antenna repair and the rip-up
retries route their nets again.

3 Trial
=======

The stage (``build/trial``, 2,083 s at 4 threads) planned round 1 as run
016's second try had, with the same seven nets buffered at the same
places::

   ECO: _31970_                        cap   3 loads, buffer at (1158.2, 274.1)
   ECO: net26722                       cap   8 loads, buffer at (1174.6, 425.2)
   ECO: round 1, 2 corner checks with negative slack, 40 electrical violations, 1 port taps,
        4 sink buffers, 34 net buffers, 3 SRAM trims, 1 SRAM taps, 2 shift-mode hold chains, 4 hold cells

Router markers after each iteration, and the rounds that followed::

   round 1   route 1106 104 49 3 3 1 1 1 1 0; antenna (3 nets, 7 diodes) 116 10 10 2 2 0
   round 2   setup +0.057, fast hold -0.061 (3), 3 electrical violations
             3 net buffers, 1 SRAM trim, 3 hold cells
             route 188 32 26 0; antenna (2 nets, 7 diodes) 29 20 30 11 9 9 0
   round 3   setup +0.057, slow hold +0.183, fast hold +0.049, 0 electrical violations
   Router DRC markers 0

After round 1 none of the seven new nets used TopMetal1 over the macro
(663 to 890 um each), and the wires across the VDD strap stayed at 86. In
round 2 the net of ``_00043_``'s loads took a hold cell and then two
diodes. The antenna repair, which routes outside the obstruction, left it
across the macro at x = 1,418 um, where TopMetal1 still has room, and the
route stayed clean.

Table 1 compares the trial with run 016's second try, which buffered the
same nets without the fix, and with run 018, which sizes three drivers and
buffers the three ``o21ai_1`` nets instead. Figures are from the last
extraction of each stage.

.. table:: 1 The stage with and without the fix

   ========================================  ==============  ==============  ==============
   Figure                                    Run 016, try 2  Run 019         Run 018
   ========================================  ==============  ==============  ==============
   nets across the weight SRAM buffered      7               7               3
   wires across the VDD strap, round 1       92              86              89
   router markers at the end                 5               0               0
   setup WNS, slow corner (ns)               +0.054          +0.057          +0.063
   hold WNS, fast corner (ns)                +0.036          +0.049          +0.050
   slew and capacitance violations           0               0               0
   design area with macros (um2)             2,594,085       2,593,882       2,593,775
   router threads                            12              4               12
   ========================================  ==============  ==============  ==============

Against run 018 the trial has 6 ps less setup slack and 1 ps less hold
slack, and 107 um2 more cell area.

4 Not checked
=============

- The trial ran at 4 threads, so its routes differ from those of a 12
  thread run, and no run without the fix was made at 4 threads.
- ``6_final``, the sign-off and the own checks did not run on the trial.
- The antenna repair and the rip-up retries route outside the obstruction.
  In this trial that let one buffer net cross at x = 1,418 um, where it
  fitted.
- The global route's ``LAYER_ADJUSTMENTS`` (TopMetal1 0.15), given to the
  scratch session before its incremental route, left the new route of
  ``_31970_``'s loads on the same TopMetal1 column, so the fix uses an
  obstruction instead.
