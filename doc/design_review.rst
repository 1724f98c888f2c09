.. ===========================================================================
.. design_review.rst
.. Faults found in the Machakos-DIV plan
.. ===========================================================================

===========================
Machakos-DIV design review
===========================

The plan of the block was reviewed against the requirements by working
concrete cases through it: normal operation, limits, errors, mode changes and
the budgets. Every fault below was shown with a failing case, and the plan was
corrected. A second review of the corrected plan found four more faults
(DR-10 to DR-13), each shown with a failing case in the same way, and the plan
was corrected again. DR-14 was found later, while the reference model was
written from the specification. The Machakos-DIV specification states the
resulting design.

Table 1 lists the faults, with the fix and the test or run that covers each.
Bench runs are named by their plusargs, and their stimulus and expected results
come from the cases in tests/cases/. Model tests run with ``make model-test``.

.. table:: 1 Review results

   =====  ========  ========================================  ============================================  ==================================
   ID     Severity  Failing case                              Fix or reason for none                        Covering test or run
   =====  ========  ========================================  ============================================  ==================================
   DR-1   high      The reference carriers carry BPSK data,   The reference value is decided against the    ``+test=reference`` (random
                    not a fixed pilot. Smoothing the raw      stored estimates and removed before           reference bits, rotating channel
                    values with H = 100, bits +1, -1, -1, +1  smoothing. All 22 references carry one value  phase, sync word within the case),
                    and a factor of 1/4 gives 100, 50, 12.5   per symbol, decided jointly over both         model test of the sync sign
                    and 34, so the estimates of whole         branches once per symbol. The sync word 0xB2
                    partitions collapse or change sign.       at the start of each 32-symbol block fixes
                                                              the absolute sign, and its complement
                                                              negates the estimates.
   DR-2   high      The window was framed at the input while  The window mark is held for D slots by a      ``+test=delay +d=0``,
                    the residuals use x(n - D). At D = 150    counter, and a change of D restarts the       ``+test=delay +d=113`` and
                    the first 38 samples of each window came  framing. The symbol latency counts from the   ``+test=delay +d=511
                    from the previous symbol, and at D = 23   input, D included.                            +pair_interval=160`` against the
                    the phase slope cost about 2 dB in                                                      model, the bound of 345,600 on its
                    mid-partition.                                                                          latency at 95 and at 160 cycles a
                                                                                                            pair, and the sign-off bound on
                                                                                                            ``symbol_latency_cycles``
   DR-3   high      A radix-2 transform of 2,048 points       The table holds k = 1 to 256, and W^0         ``+test=tones`` (bins that use k =
                    needs W^k at 257 octant points. Storing   bypasses the multiplier. The register window  256 and k = 768, compared
                    k = 0 to 255 leaves out the 45 degree     gives the angle of every word.                bit-exactly), the model's check
                    point, and 1,022 of the 11,264                                                          that a table without the 45 degree
                    butterflies of a transform use a wrong                                                  point changes the soft output,
                    twiddle.                                                                                ``+test=axi`` (all 256 words
                                                                                                            written and read back)
   DR-4   high      An asynchronous reset of one domain       Every register that drives the other domain   ``+test=reset_core`` and
                    cleared registers that feed the other     or an SRAM pin is reset synchronously from    ``+test=reset_reg`` (each reset
                    domain between its clock edges. A         its own domain's synchronized reset. DR-11    alone at several phases of
                    twiddle write or the delay D was torn,    extends this to every register and to the     core_clk, during a twiddle load
                    or an SRAM address changed inside the     assertion.                                    and mid-slot, then the twiddles,
                    0.85 ns hold window of the macro.                                                       settings and status are checked)
   DR-5   medium    In ``func`` the scan ports had no         The scan ports are timed in both modes        ``signoff run --early`` in both
                    budget, but ``scan_out`` is driven by a   against their chain's clock. The reset        modes in CI, and the whole
                    functional register, so its endpoints     inputs get ``set_max_delay`` in ``func`` and  sign-off run
                    were unconstrained. The reset inputs had  an input delay in ``shift``.
                    no bound in either mode.
   DR-6   medium    The two clock pins were taken as exactly  The integration notes require the clocks      Sign-off timing in ``func`` at the
                    aligned. A divider on the chip lags by    aligned within 0.3 ns at the pins. Both SDC   slow and fast corners with the
                    0.17 to 0.48 ns, which breaks crossing    files model that window, and the crossings    window in place
                    paths that closed with 0.03 ns of hold    close against it.
                    slack.
   DR-7   medium    The outline was sized from the            The first floorplan is about 2,750 x 1,830    Utilization of the final routed
                    synthesized area. Scan (11 to 13%) and    um. The outline is fixed at RTL freeze from   database, measured by
                    the clock tree with repair (15 to 20%)    the routed cell area of the first full pass.  ``scripts/check_floorplan.py``
                    take the final utilization to about 56
                    to 58%.
   DR-8   medium    The twiddle SRAM sat behind the clock     No SRAM sits behind a clock gate. Each is     ``+test=tones`` (twiddles loaded
                    gate of the FFT, so register writes made  idled through its own ``A_MEN``.              with the FFT idle, then known
                    while the FFT was idle answered OKAY and                                                tones through the FFT),
                    never reached the array.                                                                ``+test=axi``
   DR-9   low       The soft output group has 28 pins, not    The counts were corrected.                    ``scripts/check_floorplan.py``
                    29, so the interface has 260 signal                                                     counts 260 signal ports on the
                    ports. A pin table with the wrong count                                                 south edge in the order of the
                    breaks the frozen order.                                                                interface specification table 2.2
   DR-10  high      The canceller took y as its reference. y  The reference is the host regenerated from    Model test of sideband retention
                    carries the digital sidebands with the    y. A 23-tap low-pass filter removes the       (regenerated reference against y),
                    spatial signature of the host, so the     sidebands and a CORDIC pair (vectoring, then  ``+test=workload``
                    canceller fitted them and cancelled them  rotation) restores constant modulus. g(n)
                    together with the host, and the           enters the canceller window one slot later,
                    residuals lost the sidebands.             and D absorbs the lag. The canceller pass no
                                                              longer waits for y(n), so it runs after the
                                                              beamformer pass with the error and the
                                                              regeneration beside it.
   DR-11  high      The reset was asserted asynchronously.    Resets are synchronous throughout. Each pin   ``+test=reset_core``,
                    The registers that drive SRAM pins or     passes two flip-flops of its clock with no    ``+test=reset_reg``, and the
                    the other domain use the reset as data    clear, assertion and release both act on a    crossings check of the sign-off
                    in their synchronous reset, so a pin      clock edge, and every register resets         run
                    that falls just before a clock edge       synchronously from the second stage. The
                    could make them metastable or tear an     clock must run during reset. ``test_mode``
                    SRAM write.                               routes the pin directly.
   DR-12  high      A window mark 50 samples from the phase   The estimator measures the slope from         Model tests of slope removal
                    reference, well within the guard, turns   adjacent references and derotates every used  across window offsets and of a
                    the bins by 167 degrees between           bin by rot(-step f), with f its signed        mark moving by 1 and 2 samples
                    references 19 bins apart. Linear          frequency index (k in the upper sideband,     between symbols, ``+test=slope``
                    interpolation between references then     k - 2048 in the lower one), before the        (offsets of -50, 0 and +50
                    gives estimates of wrong phase and small  decision, smoothing, interpolation and        samples, then steps of -2, +1, +2
                    magnitude in mid-partition. A mark that   combining. This removes the whole turn of     and -1 near +50)
                    moves between symbols turns the bins      the mark, so the estimates stay valid when
                    against the smoothed estimates unless     the mark moves. Window marks must lie within
                    the slope removal leaves no rotation      53 samples of the phase reference, a stated
                    that depends on the mark.                 limitation, because the slope is ambiguous
                                                              beyond that.
   DR-13  medium    The rest of an overrun symbol was         The value on offer is held until accepted,    ``+test=backpressure`` (long
                    dropped. A receiver that had seen         and the symbol is then completed with zero    stretches of soft_ready and
                    ``soft_first`` got no ``soft_last``, and  values up to the 360th, which carries         host_ready low)
                    could count values of the next symbol     ``soft_last``. A symbol not begun when its
                    into the unfinished one.                  bank is needed again is dropped whole and
                                                              counted separately.
   DR-14  medium    The sync history was cleared to 0 by a    The history is compared only once eight       Model test
                    reset or restart and compared at every    decisions have entered it since the reset or  ``test_cleared_history_does_not_``
                    decision. Seven decisions 1001101 then    restart. Found while the reference model      ``match_the_complement``,
                    make it 0x4D, the complement of the sync  was written.                                  ``+test=reference``
                    word, and the estimates are negated
                    although their sign was right, for up to
                    a block of 32 symbols.
   =====  ========  ========================================  ============================================  ==================================

Two changes came with these fixes without a failing case of their own. The
branch ready signal is one register, raised for one cycle after both valid
signals were seen and the engine can start a slot, so that no path runs from an
input port to an output port of the branch links. The slot runs the beamformer
pass and then the canceller pass back to back through the weight SRAM, as
DR-10 allows. Both are covered by ``+test=workload``, which also measures the
pair interval, and by ``+test=backpressure``.

Faults of the implementation, found by the runs, the sign-off and the
hand-off checks after the plan was closed, are listed in table 2 with the
same columns. The runs are those of ``runs/``.

.. table:: 2 Faults found in implementation

   =====  ========  ========================================  ============================================  ==================================
   ID     Severity  Failing case                              Fix or reason for none                        Covering test or run
   =====  ========  ========================================  ============================================  ==================================
   DR-15  medium    The antenna repair after detailed         The ECO stage gives every net above 90% of    The ECO stage's log of the
                    routing, with its 10% ratio margin, ran   a limit on the routed database's check a      release run (nets above 90% before
                    only when the plain check failed. Run     diode at its worst gate pin                   and after each round), ``make
                    018 read 199.65 of 200 on the input of    (``ANTENNA_NEAR``).                           antenna-strict`` on its GDS
                    ``fanout28116``, and a stricter reading
                    of the kit's deck found three nets over
                    Ant.b (202.6, 200.4, 200.3).
   DR-16  medium    ``write_abstract_lef                      The obstruction of each pin layer is written  Hand-off check (abstract read
                    -bloat_occupied_layers`` covered the      again with an opening of one layer pitch      back), ``make handoff-selftest``
                    pins with the obstruction of their        round every pin.
                    layer, so a router had no access to them
                    (DRT-0073).
   DR-17  medium    ``write_timing_model`` ignores timing     Each input's setup and hold constraint is     Hand-off check: model port slacks
                    derates: the models came out the same     given the slack that OCV costs that input.    against the flat netlist within
                    with and without OCV and read setup and                                                 the bounds of the integration notes
                    hold better than the sign-off.
   DR-18  medium    The first hand-off script read the SDC    The SDC is read on the corner's SPEF with     Hand-off check: port slacks of the
                    before the SPEF, so the procedures that   the tree built, as the sign-off reads it,     resolved SDC against the sign-off
                    pick each port budget's reference pin     and the arrival of that pin is written into
                    ran on clock arrivals without             every budget.
                    parasitics.
   DR-19  low       The integration notes gave the core_clk   The notes give the lengths of the final       ``make check-floorplan`` (chain
                    scan chains as 1,001 or 1,002 flip-flops  netlist: 1,008 in chains 0 to 5, 1,007 in     lengths), own scan shift
                    each; the netlist has 1,008 in chains 0   chain 6 and 201 in chain 7.
                    to 5 and 1,007 in chain 6.
   DR-20  medium    Driver buffers on nets across the weight  ``CROSSING_CLOSED_MACROS`` closes TopMetal1   Run 019 (scratch ECO stage with
                    SRAM held the detailed router on          over the named macros to each ECO round's     the seven nets buffered and the
                    TopMetal1 markers over the macro's pin    global route. It is empty by default, since   weight SRAM named: no marker)
                    edge (runs 014 and 016). The global       the ECO stage sizes those drivers instead
                    router counts three or four TopMetal1     (run 017).
                    tracks in a 7.2 um GCell where two wires
                    fit, and gave the new nets crossings
                    that the full route had left no room
                    for.
   DR-29  medium    The timing models took every input at an  Each input, the clock pins included, takes    Hand-off check, ``make
                    ideal edge and counted the 10 fF of each  the slew of its ``sg13g2_buf_2`` from the     handoff-models-selftest``, run
                    output twice. The slow model read hold    flat netlist, the SDC's loads are left out    024
                    26.5 ps better than the flat netlist at   and each clock's arcs are moved by the
                    ``branch0_valid`` (run 020).              latency difference of its tree.
   =====  ========  ========================================  ============================================  ==================================

The power plan of release 1.1 (specification sections 4.3, 7.2.1 and 8) was
reviewed in the same way before its RTL changes, against the requirements
and the specification alone. Table 3 lists its faults.

.. table:: 3 Review of the release 1.1 power plan

   =====  ========  ========================================  ============================================  ==================================
   ID     Severity  Failing case                              Fix or reason for none                        Covering test or run
   =====  ========  ========================================  ============================================  ==================================
   DR-21  high      The SRAM clock lead is held against the   The capture registers of every SRAM stay on   Sign-off setup at the slow corner
                    mean of all registers of an SRAM, but a   the free tree, so no read path passes a new   on the routed database; own clock
                    read path depends on its own capture      gate. The tree balance of section 8.2 holds   report (SRAM leads)
                    register. With the lead at 0.30 ns and a  every register, the capture registers among
                    capture register 0.40 ns below that       them, within the skew window on the routed
                    mean, run 020's binding read path         extraction.
                    (+0.099 ns) reads -0.089 ns. A capture
                    gate for the FFT buffers' read data, as
                    first proposed, would hang the capture
                    registers of four macros in two channels
                    on one gated subtree.
   DR-22  medium    The 0.30 ns window held only up to the    The window is set at the latest register      Own clock report on the routed
                    99th percentile of the register           (``TREE_BALANCE_PERCENTILE`` = 100), and the  database, global skew bound 0.5 ns
                    arrivals. The last 1% (about 70 pins)     ECO rounds balance again on each extraction   (``make clock-report``)
                    was not bound, and chains only add        into ``ROUTED_BALANCE_WINDOW`` (0.40 ns).
                    delay, so a late subtree at 0.40 ns       The routing allowance is taken from the
                    above that percentile gives 0.70 ns of    first routed run of the new tree.
                    skew before routing. The 0.20 ns for
                    routing had no measured basis.
   DR-23  medium    The plan credited each gated flip-flop    Table 7.2.1 takes the gain per flip-flop      Sign-off power at the typical
                    with 4.8 uW. A closed gate saves only     from the clock pin's energy and counts the    corner in the peak window, bound
                    the clock pin's energy, 0.0214 pJ a       balance chains. The measured sign-off power   66.0 mW
                    cycle in the typical Liberty (2.55 uW at  of the routed database decides.
                    119.07 MHz), so about 2,640 flip-flops
                    closed on average save at most 6.7 mW,
                    and the prediction was 64.8 mW, with the
                    balance chains left out.
   DR-24  medium    Decap packed from one end of each gap     Each gap keeps the larger of 26 sites and     ECO stage placement
                    with 8 sites kept free leaves gaps of 15  30% of its sites free                         (``check_placement``) and its cell
                    to 26 sites with exactly 8 free, while    (``DECAP_KEEP_SITES``), so an                 displacement in the run record
                    the ECO adds hold cells of 9 sites,       ``sg13g2_buf_16`` fits in every gap that
                    ``sg13g2_buf_8`` of 13 and                holds decap.
                    ``sg13g2_buf_16`` of 25. Its cells would
                    land far from their nets.
   DR-25  medium    Gating all four host FIFO entries puts    The entries stay behind their gate, as the    Sign-off clocks check (port
                    the 32 registers behind ``host_i`` and    soft output registers of release 1.0 stand    registers within 0.5 ns of the
                    ``host_q`` on a gated subtree, which the  behind the combiner's. The tree balance of    mean)
                    ECO's port leaves do not reach, so the    section 8.2 covers gated subtrees on the
                    port skew bar of 0.5 ns could fail.       extraction of every routed round, so a port
                                                              register is held within the register window.
   DR-26  low       Section 4.3 said every gate is open       The text states that a gate whose group       ``make xcheck`` and the locked
                    while the core domain is in reset, but    holds a register with a reset is open during  bench's reset cases
                    the gates of data registers without a     reset, and that groups of data registers
                    reset (windows, reference, operands,      without a reset may stay closed.
                    filter line) have no reset term, so a
                    check written from the text fails.
   DR-27  low       Section 8.3 said the crossings need no    The claim is removed. The hold cells of the   Sign-off hold in func at the fast
                    hold buffers. The 0.35 ns hold            crossings are counted apart in the run        corner
                    uncertainty between the clocks exceeds    record.
                    the fast-corner clock-to-Q of 0.12 to
                    0.20 ns, so a short crossing needs about
                    0.2 ns of delay cells whatever the tree.
   DR-28  low       Section 6.1 did not say whether decap     Decap and fill cells are left out of the      Own utilization check on the
                    counts in the utilization. Counted as     utilization, because they only take sites     routed database
                    cells, decap would raise the routed       that no logic cell needs.
                    utilization from 53% to about 70 to 80%.
   =====  ========  ========================================  ============================================  ==================================
