.. ===========================================================================
.. 015_make_signoff.rst
.. make signoff from an empty folder with the ECO stage
.. ===========================================================================

===========================================================================
Run 015: ``make signoff`` from an empty folder, with the ECO stage
===========================================================================

Run 015 is the first run of the whole flow, ECO stage included, from an
empty build folder. ``make build/flow/5_2_droute.odb`` ran at commit
cbb5dae, and ``make signoff SIGNOFF_ARGS="--record -j 14"`` then ran
``5_3_eco``, ``6_final``, the sign-off and the project's own checks at
commit 56cbd6c, whose only changes after cbb5dae are the settings of the
ECO stage (three rounds, nets across an SRAM left alone). This machine is
faster than the one of runs 013 and 014: the stages to global route took
about a third of their earlier time.

Stages
======

Wall times in seconds (``logs/*.seconds``; 4 threads, routing stages 12)::

   1_synth 31  2_1_floorplan 4  2_2_macros 1  2_3_pins 0  2_4_scan 2  2_5_pdn 3
   3_1_gplace 75  3_2_stitch 0  3_3_resize 14  3_4_place 49
   4_1_cts 39  4_2_sram 357  4_3_repair 52  5_1_groute 390
   5_2_droute 2097  5_3_eco 1271  6_final 74  6_stream 9

The repair after the tree read what run 013 read (slow setup 0.132 ns,
slow hold 0.117 ns, fast hold 0.045 ns): the stages to there repeat
exactly. The routing stage's ECO round now reads the SDC after its
extraction; its report before repair (``5_2_eco_slack_before.rpt``)::

   slow   setup      -1.201    -19.237         54
   slow   hold       -0.133     -1.759         25
   fast   hold       -0.301    -32.272        392
   ECO: 3 corner checks with negative slack, 171 electrical violations, 12 clock chains to change
   ECO: 3 clock nets to split
   [INFO RSZ-0038] Inserted 74 buffers in 164 nets.
   [INFO RSZ-0032] Inserted 57 hold buffers.
   Router DRC markers 0

ECO stage
=========

Each round's extraction (``reports/5_3_round*_slack.rpt``) and what it
decided (``logs/5_3_eco.log``)::

   round 1   setup -0.094 (1), fast hold -0.128 (46), 40 electrical violations
             1 port tap, 4 sink buffers, 12 net buffers, 2 SRAM trims, 2 shift-mode hold chains
             21 violating nets across an SRAM left alone
             RSZ: 5 buffers in 80 nets, 23 hold buffers; route 730 158 124 1 1 0
   round 2   setup +0.054, fast hold -0.005 (1), 24 electrical violations
             RSZ: 2 hold buffers; route 59 42 41 0, antenna (1 net, 3 diodes) 39 3 3 0
   round 3   setup +0.054, fast hold -0.006 (1), 24 electrical violations
   round 4   setup +0.054, fast hold -0.007 (1), 24 electrical violations (report only)

The port tap (``branch0_ready``, ``u_input_join.valid0``), the weight SRAM's
trim (5 to 7 buffers) and the reset delay cells came out as in run 014. The
final database: 61,421 cells without fill, 983,922 um2, 53.44% of the core
with the macros (own utilization check).

Sign-off
========

The sign-off took 46 minutes (DRC 2,670 s, LVS 982 s). Verdict::

   SIGNOFF FAIL machakos_div (not signed off): 27 passed; failed: slack; open: electrical;
   not applicable: frozen, rebuilt, levels, faults, record

   FAIL  slack        28 of 31 items passed, 118 s
     fail pending/setup/*: nothing fails under the pending row machakos_div:slack:setup/*: remove the row
     fail hold/func/fast_1p32V_m40C: -0.007282 ns (at least 0), u_adapt_engine.stage_valid[1]$_SDFF_PP0_/Q
          to u_adapt_engine.stage_valid[2]$_SDFF_PP0_/D; 1 of 15945 endpoints miss [open]
     fail hold/shift/fast_1p32V_m40C: -0.007285 ns ... [open]
   OPEN  electrical   11 of 19 items passed
     slow corner: 9 slew pins (worst u_adapt_engine.filter_a1[3] D 3.069 ns, at most 2.507),
                  15 capacitance pins (worst _63154_/Y 359 fF, at most 300)
     typical corner: A_REN of u_fft_buffers.u_bank1_branch1_half0 0.5038 ns (at most 0.476), 4 capacitance pins
   PASS  drc          3 of 3 items passed, 2670 s

Setup now passes (+0.0535 ns in ``runs/signoff.csv``): with the SDC read
after each extraction the flow's last figure (+0.054 ns) equals
sign-off's. The pending row for setup, written for run 014's -0.210 ns,
matched nothing, and sign-off fails a row that matches nothing: that, not
a miss, is the slack item's failure. Every other item passes, DRC, LVS,
the clocks and the IR drop among them.

The project's own checks (``make own-checks``):

- EM: pass; worst VDD segment Metal1 at a ratio of 0.445, worst via TopVia2
  at 0.080;
- IR drop: VDD 0.557% and VSS 0.526% at peak (0.696% and 0.658% at 1.25
  times peak);
- trunk widths: pass, every root segment 0.40 um against a default of 0.20;
- clock report: **fail**, ``u_channel_estimator.u_estimate_ram`` clocked
  0.160 ns before its registers, against the window of 0.3 to 0.5 ns;
- utilization 53.44% (pass), scan shift 8 chains (pass), four-state reset
  400 cycles (pass).

Causes and changes
==================

- The last hold endpoint (``stage_valid[1]`` to ``stage_valid[2]``) has a
  clock skew of 0.72 ns at the fast corner (launch 1.379 ns, capture 2.099
  ns) and already one delay cell. In rounds 2 and 3 the repair found it at
  -0.006 ns and then read +0.05 ns with no change made
  (``RSZ-0046 Found 1 endpoints with hold violations``, final row 0 buffers):
  it judges its own estimate, not the extraction. The ECO rounds now put
  a delay cell in front of such an endpoint, decided on the extraction; in
  a scratch session on round 4's extraction one ``dlygate4sd3_1`` there reads
  +0.230 ns of hold.
- The estimate SRAM's clock arrived 0.45 ns later on routed wires than on
  the global-route estimate (2.769 ns against 2.314 ns before the routing
  stage's ECO round), which then took its last trim buffer out. The ECO
  rounds now move such an SRAM's clock buffer up its tree, with a trim for
  what the new net gives beyond the lead wanted; one level up reads a lead
  of about 0.54 ns on the same extraction.
- The 24 slew and capacitance violators lie on nets across an SRAM, left
  alone. A scratch run of the stage on this run's routed database with
  those nets buffered at their driver (``build/flow_x``, 3 threads, so its
  routes differ from a 12-thread run, and without the two changes above)::

     round 1   40 electrical violations, 34 net buffers; route 1098 387 279 107 ... 8 1 1 1 0 (35 iterations)
     round 2   setup +0.048, fast hold -0.077 (4), 3 electrical violations, 2 net buffers
     round 3   setup +0.098, fast hold -0.000 (1), 0 electrical violations
     round 4   setup +0.098, fast hold -0.000 (1), 0 electrical violations

  The router held no hot spot over the weight SRAM this time, and no
  violation was left. Nets across an SRAM are now buffered at the driver.

These three changes and the removal of the setup row go into run 016.
