.. ===========================================================================
.. 010_rtl_pairing_probe.rst
.. Why the rtl check pairs too few registers, and a synthesis that passes it
.. ===========================================================================

===========================================================
Run 010: register pairing of the rtl check, three netlists
===========================================================

The sign-off rtl check ran alone (``signoff run ... --only rtl``, scratch
configurations under ``build/checks_scratch/``, two cores) on three netlists,
each linked into a database without placement or scan:

- A: the synthesized netlist of run 009 (commit 69ab1a8);
- B: the synthesis of A with two changes after ``yosys proc``:
  ``memory_collect; memory_map``, then ``simplemap`` of every flip-flop and
  ``keep`` on each single-bit flip-flop;
- C: the synthesis of A with only the early ``memory_collect; memory_map``.

Report lines
============

::

   A  OPEN  rtl  5 of 6 items passed, 941 s
         fail registers: 1115 of 6629 registers' next states differ from the RTL
         note: 559 registers of the RTL have no partner ... 507 registers of the final netlist have no partner
   B  registers item passes: 0 unmatched, 0 differ, 274 undecided (on 64 random runs of 20,000
      cycles, 0 differences); 6,915 of 7,189 proved
   C  OPEN: 33 of 7185 registers' next states differ from the RTL: u_channel_estimator.operand_a[0], ...

.. table:: 010.1 Points not proved

   =====  =========  ======  =========  ===================================
   Run    Unmatched  Differ  Undecided  Without partner (RTL, netlist)
   =====  =========  ======  =========  ===================================
   A      1,047      68      321        559, 507
   B      0          0       274        0, 0
   C      0          33      326        0, 0
   =====  =========  ======  =========  ===================================

Synthesis of B: 49,031 cells, 7,256 flip-flops, 2,347,393 um2 (A: 49,481
cells, 7,209 flip-flops, 2,345,161 um2).

Diagnosis
=========

Register names are not the cause: B keeps the names of A and pairs
``u_input_join.pair_position`` with the RTL's ``pair_position``. Two causes
were found in the synthesis log of run 009:

1. Memory inference on small register arrays. Inside ``synth``,
   ``memory_share`` and ``opt_mem_widen`` widen the filter line of the host
   regenerator (``line``, 22 words of 32 bits) by a factor 8, the host output
   FIFO by 2 and two tag pipelines of the channel estimator, and
   ``memory_map`` makes one register per widened word. Netlist bit
   ``line[W][b]`` then holds RTL bit ``line[8W + b/32][b mod 32]``: the names
   ``line[0..2][0..31]`` exist on both sides for different bits and are
   paired wrongly (499 RTL and 481 netlist registers without partner, 284
   unmatched and 34 differing directly, most of the rest through them). The
   combiner's read pointer is also copied into an unnamed register
   (``_83756_``) by ``memory_dff`` and ``memory_map``.
2. One-hot recoding of a register without reset. ``a_source`` and
   ``b_source`` of the channel estimator always take the same code; synthesis
   merges them and ``fsm`` recodes the merged register one-hot with a guessed
   reset state, so the 33 bits of ``operand_a`` and ``operand_b`` differ.

Fix and state
=============

B removes both causes for 47 flip-flops more (0.1% area). Its 274 undecided
points are all partial-product registers of the Booth-mapped split
multipliers; they rest on the random runs, which the check accepts with a
note. No ``[[retimed]]`` entry is due: synthesis regrouped the arrays' bits,
it did not move registers across logic. The change is not yet in
``flow/synth.tcl``, because it changes the netlist that run 009 was built
from; it goes into the next pass, which then drops the pending row of the
check. Timing, scan insertion, equivalence and gate simulation were not run
on the netlist of B. ``-nofsm`` with the early memory map alone, a smaller
alternative to the single-bit split, was not run.

Outcome
=======

The change of B went into ``flow/synth.tcl`` with commit b1041fb, which
maps register arrays to flip-flops after ``proc`` and keeps single-bit
flip-flops. The register match of the rtl check passes on that synthesis.
Run 013, the first whole sign-off after it, passed the check in full
(``PASS  rtl  7 of 7 items passed``).
