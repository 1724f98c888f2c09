.. ===========================================================================
.. interface.rst
.. Ports, registers and arithmetic of Machakos-DIV
.. ===========================================================================

======================================
Machakos-DIV interface specification
======================================

Machakos-DIV takes two antenna branches of an HD Radio hybrid FM signal,
restores the FM host with a constant-modulus beamformer, cancels the host from
each branch, transforms both residuals and delivers maximal-ratio combined soft
values of the primary sideband carriers. This document states what is seen at
the ports and registers, and the arithmetic that the reference model and the
RTL share bit for bit.

1 Conventions
=============

Numbers are two's complement unless a field is marked unsigned. A complex value
has an in-phase part (I, real) and a quadrature part (Q, imaginary) of equal
width. Operations on complex values act on each part.

The following operators are used throughout.

=================  ===========================================================
Operator           Definition
=================  ===========================================================
``v >>> s``        arithmetic shift right, rounding toward minus infinity
``rnd(v, s)``      ``(v + 2**(s-1)) >>> s`` for s > 0, and ``v`` for s = 0
``sat(v, w)``      ``v`` clamped to ``[-2**(w-1), 2**(w-1) - 1]``
``satu(v, w)``     ``v`` clamped to ``[0, 2**w - 1]``
``conj(a)``        ``(a.i, -a.q)``
``a * b``          complex product ``(a.i*b.i - a.q*b.q, a.i*b.q + a.q*b.i)``
``bitrev11(k)``    the 11 bits of k in reverse order
=================  ===========================================================

Intermediate results are exact (no overflow) unless ``sat`` is written.

2 Ports
=======

All 260 signal ports sit on the south edge. Table 2.1 lists them by group.
Budgets are the external input and output delays, in nanoseconds, against the
clock named.

.. table:: 2.1 Signal ports

   ===================  =====  ===  =========  ======  ===========================================
   Port                 Width  Dir  Clock      Budget  Function
   ===================  =====  ===  =========  ======  ===========================================
   ``branch0_i``        16     in   core_clk   3.4     branch 0 in-phase sample
   ``branch0_q``        16     in   core_clk   3.4     branch 0 quadrature sample
   ``branch0_first``    1      in   core_clk   3.4     first sample of an FFT window
   ``branch0_valid``    1      in   core_clk   3.4     branch 0 sample offered
   ``branch0_ready``    1      out  core_clk   3.4     pair accepted
   ``branch1_i``        16     in   core_clk   3.4     branch 1 in-phase sample
   ``branch1_q``        16     in   core_clk   3.4     branch 1 quadrature sample
   ``branch1_first``    1      in   core_clk   3.4     first sample of an FFT window
   ``branch1_valid``    1      in   core_clk   3.4     branch 1 sample offered
   ``branch1_ready``    1      out  core_clk   3.4     pair accepted
   ``host_i``           16     out  core_clk   4.2     restored host, in-phase
   ``host_q``           16     out  core_clk   4.2     restored host, quadrature
   ``host_valid``       1      out  core_clk   4.2     host sample offered
   ``host_ready``       1      in   core_clk   4.2     host sample taken
   ``core_clk``         1      in                      core clock, 119.07 MHz
   ``core_rst_n``       1      in                      core domain reset, active low
   ``test_mode``        1      in                      1 in scan modes
   ``scan_en``          1      in                      1 while shifting
   ``scan_in``          8      in   chain      note 1  scan chain inputs
   ``scan_out``         8      out  chain      note 1  scan chain outputs
   ``reg_clk``          1      in                      register clock, 59.535 MHz
   ``reg_rst_n``        1      in                      register domain reset, active low
   ``axi_awaddr``       12     in   reg_clk    8.4     write address
   ``axi_awvalid``      1      in   reg_clk    8.4
   ``axi_awready``      1      out  reg_clk    8.4
   ``axi_wdata``        32     in   reg_clk    8.4     write data
   ``axi_wstrb``        4      in   reg_clk    8.4     byte strobes
   ``axi_wvalid``       1      in   reg_clk    8.4
   ``axi_wready``       1      out  reg_clk    8.4
   ``axi_bresp``        2      out  reg_clk    8.4     write response
   ``axi_bvalid``       1      out  reg_clk    8.4
   ``axi_bready``       1      in   reg_clk    8.4
   ``axi_araddr``       12     in   reg_clk    8.4     read address
   ``axi_arvalid``      1      in   reg_clk    8.4
   ``axi_arready``      1      out  reg_clk    8.4
   ``axi_rdata``        32     out  reg_clk    8.4     read data
   ``axi_rresp``        2      out  reg_clk    8.4     read response
   ``axi_rvalid``       1      out  reg_clk    8.4
   ``axi_rready``       1      in   reg_clk    8.4
   ``soft_i``           8      out  core_clk   3.8     soft value, in-phase
   ``soft_q``           8      out  core_clk   3.8     soft value, quadrature
   ``soft_csi``         8      out  core_clk   3.8     channel state weight, unsigned
   ``soft_first``       1      out  core_clk   3.8     first value of a symbol
   ``soft_last``        1      out  core_clk   3.8     last value of a symbol
   ``soft_valid``       1      out  core_clk   3.8     soft value offered
   ``soft_ready``       1      in   core_clk   3.8     soft value taken
   ===================  =====  ===  =========  ======  ===========================================

Note 1. ``scan_in[0..6]`` and ``scan_out[0..6]`` belong to the seven
``core_clk`` chains, ``scan_in[7]`` and ``scan_out[7]`` to the ``reg_clk``
chain. In shift mode they have 10 ns in and out of the 40 ns shift clock. In
functional mode they are timed against their chain's clock at half its period,
because ``scan_out`` is driven by a functional register.

Port drivers and loads are ``sg13g2_buf_2`` and 10 fF. Every output comes
straight from a register. An input reaches its first register through at most
a short enable or select, as the AXI handshake needs. Address bits 1 and 0 of
``axi_awaddr`` and ``axi_araddr`` are not used.

2.1 Pin order
-------------

The pins are placed on the south edge in the order below, from west to east.
Bus bits run from bit 0 in the west to the highest bit in the east. The order is
frozen.

.. table:: 2.2 Pin order, west to east

   =====  ==============================================================  =====
   Group  Ports in order                                                  Pins
   =====  ==============================================================  =====
   1      branch0_i, branch0_q, branch0_first, branch0_valid,             35
          branch0_ready
   2      branch1_i, branch1_q, branch1_first, branch1_valid,             35
          branch1_ready
   3      host_i, host_q, host_valid, host_ready                          34
   4      core_clk, core_rst_n                                            2
   5      test_mode, scan_en, scan_in, scan_out                           18
   6      reg_clk, reg_rst_n                                              2
   7      axi_awaddr, axi_awvalid, axi_awready, axi_wdata, axi_wstrb,     106
          axi_wvalid, axi_wready, axi_bresp, axi_bvalid, axi_bready,
          axi_araddr, axi_arvalid, axi_arready, axi_rdata, axi_rresp,
          axi_rvalid, axi_rready
   8      soft_i, soft_q, soft_csi, soft_first, soft_last, soft_valid,    28
          soft_ready
   =====  ==============================================================  =====

The supplies VDD and VSS enter only at ten TopMetal2 pins on the north edge,
five for each net, evenly spaced.

3 Clocks and resets
===================

``core_clk`` runs at 119.07 MHz (8.398 ns) and ``reg_clk`` at half that rate,
divided from the same source, so that ``reg_clk`` rises with every second
rising edge of ``core_clk``. The chip must deliver the two clocks to the pins
aligned within 0.3 ns. Paths between the domains are synchronous paths of one
``core_clk`` period. A signal from ``core_clk`` to ``reg_clk`` is held for at
least two ``core_clk`` cycles.

Each domain has its own active-low reset. The reset pin is sampled by two
flip-flops of its own clock, and the registers of the domain that hold state,
drive the other domain or drive an SRAM enable, write, mask or address pin are
reset synchronously from the second. Registers that hold only data (sample
windows, pipeline stages, SRAM capture and write data) have no reset, because
they change only on clock edges and are used only under enables that are reset.
Assertion and release therefore both take effect on a clock edge, two to three
cycles after the pin changes, and the clock must run while the reset pin is
low, for at least four cycles. In scan modes
(``test_mode`` = 1) the reset pin reaches the registers directly.

Every clock gate whose registers include one with a reset is open while the
core domain is in reset, so those registers take their reset values as the
free ones do. Gates that hold only data registers without a reset may stay
closed.

3.1 Reset of one domain
-----------------------

Table 3.1 states what each reset does. No port accepts a transfer while the
logic behind it is in reset: ``branch0_ready``, ``branch1_ready``,
``host_valid`` and ``soft_valid`` are 0 while the core domain is in reset, and
``axi_awready``, ``axi_wready``, ``axi_arready``, ``axi_bvalid`` and
``axi_rvalid`` are 0 while the register domain is in reset.

.. table:: 3.1 Effect of a reset of one domain

   ==================  ===========================================  ==========================================================
   State               core_rst_n alone                             reg_rst_n alone
   ==================  ===========================================  ==========================================================
   weights, windows    initialized (section 6.2)                    kept
   window framing      fill discarded, waits for a window mark      restarted only if DELAY changes
   symbol pipeline     stopped, banks and estimates invalid         kept
   host FIFO           emptied                                      kept
   counters, STATUS    cleared                                      kept
   twiddle SRAM        contents kept                                contents kept. A TWIDDLE write cut by the reset after its
                                                                    address and data were both taken leaves its word with
                                                                    the old or the new value, and no other word changes. A
                                                                    write with only its address or only its data taken has
                                                                    no effect.
   registers           kept, and applied again on release           return to reset values, which act as writes accepted two
                                                                    core cycles before the reset takes effect (section 5.1).
                                                                    They reach the slot of every pair accepted 1 or more
                                                                    core cycles after the reset takes effect, and DELAY at 2
                                                                    or more, so DELAY can apply one slot later than the
                                                                    others.
   AXI transfers       see section 5.4                              an unfinished transfer is abandoned without a response
   ==================  ===========================================  ==========================================================

4 Links
=======

4.1 Branch join
---------------

The two branch links form one join. ``branch0_ready`` and ``branch1_ready`` are
one registered signal. It rises only in a cycle after both valid signals were
seen high, and only when the adaptive engine can start a slot, and it stays
high for exactly one cycle. A pair is therefore always accepted together, in
the cycle in which ready is high. Inputs must follow the AXI-Stream rule that a
valid signal, once high, stays high with its data unchanged until accepted.

``branch0_first`` marks the sample that starts an FFT window (section 6.5).
``branch1_first`` must equal it. A pair in which they differ sets
STATUS.first_mismatch, and ``branch0_first`` is used.

The engine accepts one pair per slot. With both inputs always valid, the
interval between accepted pairs is the slot length plus two cycles, and never
more than 160 cycles at any TAPS from 8 to 16. After a core reset or a restart
the engine first writes its initial weights. With both valid signals held high,
the first pair is then accepted at the 36th ``core_clk`` edge that samples
``core_rst_n`` high, or 38 core cycles after a restart write is accepted.

4.2 Host output
---------------

Every accepted pair yields one host sample y(n) (section 6.2), pushed into a
four-entry FIFO. ``host_valid``, ``host_i`` and ``host_q`` come from the head
register of the FIFO, which is one of the four entries, and follow the
AXI-Stream rules. ``host_i`` and ``host_q`` are undefined while ``host_valid``
is 0. A host sample that finds
the FIFO full is dropped and counted in HOST_DROPS, unless the head leaves in
the same cycle, in which case the sample is kept. The adaptive loops never
stall on the host link.

4.3 Soft output
---------------

Each symbol gives 360 soft values, one per data carrier in the order of
section 6.7, the first with ``soft_first`` and the 360th with ``soft_last``.
The link follows the AXI-Stream rules: an offered value is held unchanged until
accepted. While the core domain is in reset, ``soft_i``, ``soft_q``,
``soft_csi``, ``soft_first`` and ``soft_last`` are 0.

The combiner reads the bank of a symbol until the next window needs that bank.
If the combiner has not offered all 360 values by then, it keeps the value on
offer until it is accepted, then completes the symbol with zero values
(``soft_i`` = ``soft_q`` = ``soft_csi`` = 0) up to the 360th, which carries
``soft_last``. The symbol counts once in SOFT_DROPS.truncated. A symbol whose
combining has not begun when its bank is needed again is dropped whole, gives
no value at all, and counts in SOFT_DROPS.dropped. A receiver that closes a
symbol on ``soft_last`` therefore always sees 360 values.

5 Registers
===========

The AXI4-Lite slave runs on ``reg_clk``. Addresses are byte addresses of 32-bit
words, with bits 1 and 0 ignored. The slave takes one write and one read at a
time. It accepts a write address and write data in any order, and answers once
it has both. Byte strobes apply to every writable register and to the twiddle
window.

5.1 Register map
----------------

Table 5.1 lists the registers and their reset values.

.. table:: 5.1 Register map

   ========  ============  ====  ===========  =====================================================
   Offset    Name          Type  Reset        Fields
   ========  ============  ====  ===========  =====================================================
   0x000     ID            RO    0x4D44_0001  block identifier and version
   0x004     CONTROL       RW    0x0000_0003  [0] cma_adapt, [1] canc_adapt, [2] restart (write 1,
                                              reads 0)
   0x008     CMA_STEP      RW    0x0000_000A  [4:0] shift s_w, step size 2**-s_w
   0x00C     CMA_MODULUS   RW    0x0000_4000  [15:0] R, unsigned, target of abs(y)**2 as a
                                              fraction of 2**16
   0x010     CANC_STEP     RW    0x0000_0008  [4:0] shift s_c, step size 2**-s_c
   0x014     DELAY         RW    0x0000_0012  [8:0] D, branch delay in samples
   0x018     EST_SMOOTH    RW    0x0000_0002  [2:0] a, smoothing factor 2**-a
   0x01C     SOFT_SCALE    RW    0x0000_0909  [4:0] s_s, soft value shift; [12:8] s_h, CSI shift
   0x020     STATUS        RO    see 5.2      state bits
   0x024     WINDOWS       RC    0            [15:0] windows transformed
   0x028     RESTARTS      RC    0            [15:0] windows discarded early
   0x02C     HOST_DROPS    RC    0            [15:0] host samples dropped
   0x030     SOFT_DROPS    RC    0            [15:0] truncated, [31:16] dropped whole
   0x400     TWIDDLE       RW    none         256 words, section 5.3
   ========  ============  ====  ===========  =====================================================

RO registers ignore writes and answer OKAY. An RC counter saturates at 0xFFFF
and is cleared by any write to it, whatever its byte strobes. A write counts as
accepted in the cycle in which the later of its address and data is taken. A read of any other address returns 0 with
SLVERR, and a write to it has no effect and answers SLVERR. Unused bits read 0.

A write of CONTROL, CMA_STEP, CMA_MODULUS or CANC_STEP reaches the slot of
every pair accepted 3 or more core cycles after the write is accepted, and a
write of DELAY every pair accepted 4 or more core cycles after it. EST_SMOOTH
and SOFT_SCALE are taken when the estimator and the combiner start a symbol
(section 6.9). A change of D, by a write or by a register reset, also restarts
the window framing (section 6.5). It counts in RESTARTS only when it discards a
window being filled. The regenerated host reference lags the branches by 16
samples at TAPS = 8 (four for the beamformer's centre tap, eleven for the host
filter and one for the slot), and the canceller's taps reach further back. The
reset value of D, 18, gave the deepest host suppression on the workload signal
of the reference model.

A restart discards the pair accepted in its cycle and a pair whose slot is
still running, although that pair's host sample may already have been pushed.
If the residual of that pair completes a window, the window is transformed
and gives a whole symbol when the restart write is accepted 77 or more core
cycles after the pair, and is lost otherwise. Writing 1 to CONTROL.restart
initializes the adaptive engine (section 6.2), the delay line fill count and the
window framing, and clears the estimator's valid and lock flags at its next
start. A restart does not clear counters, and a window that it discards is not
counted in RESTARTS.

5.2 STATUS
----------

.. table:: 5.2 STATUS bits

   ====  ==================  ===================================================
   Bit   Name                Meaning
   ====  ==================  ===================================================
   0     core_in_reset       the core domain is in reset (reset value 1)
   1     fft_busy            the FFT engine is transforming
   2     estimator_busy      the channel estimator is running
   3     combiner_busy       the combiner holds a symbol, combining or padding
   4     sync_locked         the reference sync word has been found
   5     first_mismatch      a pair had unequal first flags, since reset or restart
   ====  ==================  ===================================================

5.3 Twiddle window
------------------

Word a of the window (offset 0x400 + 4a, a = 0 to 255) holds the octant point
k = a + 1 of W = exp(-j 2 pi / 2048). Bits [31:16] hold C[k] and bits [15:0]
hold S[k], both Q1.15:

- C[k] = min(round(32768 cos(2 pi k / 2048)), 32767)
- S[k] = round(32768 sin(2 pi k / 2048))

Software loads all 256 words before the first window. The table has no reset
value and survives a reset of either domain.

5.4 Outcomes where requests meet
--------------------------------

Table 5.3 gives the outcome wherever two requests can meet on one address or
resource.

.. table:: 5.3 Contention outcomes

   ================================================  ===========================================================
   Case                                              Outcome
   ================================================  ===========================================================
   AXI read and write of one register accepted in    The read returns the value before the write. Accepted in
   the same reg_clk cycle                            different cycles, they act in order of acceptance.
   AXI read and write of one twiddle word in the     As above: the read returns the old word.
   same cycle
   Twiddle write or read while the FFT transforms    The access takes a free cycle of the twiddle SRAM within
                                                     four core cycles. A written word is used from the next
                                                     read of that word on, so the transform in progress may use
                                                     old and new values. Software loads the table while
                                                     STATUS.fft_busy is 0.
   Twiddle access while the core domain is in        Answers SLVERR with no effect (read data 0). A write that
   reset                                             is in progress when the core enters reset answers SLVERR,
                                                     and the word holds either its old or its new value. No
                                                     other word changes. A read in progress answers OKAY with
                                                     the word or SLVERR with 0.
   Counter read while the core domain is in reset    Returns 0 with OKAY. A write to a counter is ignored
                                                     and answers OKAY.
   Weight SRAM                                       Owned by the adaptive engine alone, one access a cycle in
                                                     a fixed slot schedule. No other requester exists.
   FFT banks at a swap                               The bank that was filled becomes the work bank in the cycle
                                                     after the 2,048th residual is written. The former work bank
                                                     becomes the fill bank at once, and the combiner stops
                                                     reading it (section 4.3).
   Estimate SRAM                                     Written by the estimator and read by the combiner, never in
                                                     the same cycle. The combiner of a symbol starts after its
                                                     estimator has finished, and the next estimator starts only
                                                     after the next FFT, by which time the combiner has stopped
                                                     reading.
   ================================================  ===========================================================

6 Arithmetic
============

The reference model follows this section bit for bit, and so does the RTL. The
parameter TAPS (T below) is 8. The input samples x0(n) and x1(n) are 16-bit
complex values, Q0.15.

6.1 Slot
--------

Each accepted pair n starts a slot. A slot runs, in order, the beamformer pass,
and then the canceller pass through the weight SRAM. The CMA error and the
host regeneration run beside the canceller pass. The slot ends when all four are
done.

6.2 Beamformer and CMA error
----------------------------

The engine holds these states, all zero after reset or restart except the
weights:

- X_b[k] = x_b(n - k), k = 0 to T, for b = 0, 1
- W_b,k, k = 0 to T - 1: beamformer weights, 32-bit parts, Q1.30
- C_b,k: canceller weights, 32-bit parts, Q1.30
- e: CMA error of the previous slot, 16 bits, Q0.15
- r_b: residual of the previous slot, 16 bits
- G[k] = g(n - 1 - k), k = 0 to T: host reference window
- the host filter line of the last 23 values of y

After reset or restart W_b,k = (2**29, 0) for k = T/2 and 0 otherwise, and
C_b,k = 0. The weight SRAM holds W_b,k at word b T + k and C_b,k at word
2T + b T + k, with the I part in bits [63:32] and the Q part in bits [31:0].

At the start of slot n, X_b shifts by one and takes x_b(n) as X_b[0], and G
shifts by one and takes g(n - 1) as G[0].

Beamformer pass, for b = 0, 1 and k = 0 to T - 1:

- u = e * conj(X_b[k+1])  (33-bit parts)
- if CONTROL.cma_adapt: W_b,k = sat(W_b,k - rnd(u, s_w), 32)
- A_y = A_y + (W_b,k >>> 14) * X_b[k]

with A_y cleared before the pass. Then y(n) = sat(rnd(A_y, 16), 16).

CMA error:

- p = y.i**2 + y.q**2
- d = rnd(p - R * 2**14, 15)
- e = (sat(rnd(y.i * d, 15), 16), sat(rnd(y.q * d, 15), 16)) if
  CONTROL.cma_adapt, else (0, 0)

y(n) is also the host output sample (section 4.2).

6.3 Host regeneration
---------------------

The canceller's reference is the host regenerated from y, band-limited and
brought back to constant modulus, because y itself still carries the digital
sidebands, which a canceller fed with y would remove.

- v(n) = sat(rnd(sum over i = 0 to 22 of F[i] * y(n - i), 15), 16), with the
  real coefficients F of table 6.1
- phi = vec(v) (section 6.8)
- g(n) = rot(phi), of magnitude about 16384

g(n) enters the window G at the start of slot n + 1.

.. table:: 6.1 Host filter coefficients, Q1.15, F[i] = F[22 - i]

   ====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
   i     0      1      2      3      4      5      6      7      8      9      10     11
   ====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
   F[i]    -91    214    546    532    -75  -1042  -1609   -888   1477   4873   7895   9104
   ====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====

6.4 Canceller and residual
--------------------------

Canceller pass, for b = 0, 1, with A_f cleared before each branch, and k = 0 to
T - 1:

- u = r_b * conj(G[k+1])
- if CONTROL.canc_adapt: C_b,k = sat(C_b,k + rnd(u, s_c), 32)
- A_f = A_f + (C_b,k >>> 14) * G[k]

Then fit_b = sat(rnd(A_f, 16), 16), and the residual is
r_b(n) = sat(xd_b(n) - fit_b, 16), which is also the new r_b. The delayed
branch xd_b(n) = x_b(n - D) is taken from the delay line, and is 0 while fewer
than D pairs have been accepted since reset or restart. With D = 0 it is
x_b(n).

6.5 Window framing
------------------

A pair n accepted with ``branch0_first`` = 1 is a window mark. Its residual
r_b(n + D) is the first sample of the window, so the mark is delayed by D slots
before it frames residuals. The residuals r_b(m) from there on are written to
the fill bank of branch b at positions 0 to 2047. After position 2047 the banks
swap and the work bank is transformed. Residuals after that are not stored
until the next mark takes effect.

A mark that takes effect while a window is being filled, up to and including
the slot of its 2,048th residual, discards that window, counts in RESTARTS, and
starts a new window with the residual of that slot. A mark received while an
earlier mark is still waiting replaces it, also in the slot in which the
earlier mark would have taken effect. A change of D clears a waiting mark and
discards the window being filled. A mark on the first pair that the change
reaches (section 5.1) waits with the new D.

6.6 FFT
-------

The work bank of each branch holds r(m), m = 0 to 2047. The transform is a
radix-2 decimation-in-frequency FFT computed in place, branch 0 first. Stage
l = 0 to 10 has the span h = 1024 >> l. For each group g and t = 0 to h - 1,
with i = 2 h g + t and j = i + h:

- a = x[i], b = x[j], d = a - b
- x[i] = sat(rnd(a + b, 1), 16)
- (c, s) = twiddle(t * 2**l)
- x[j] = (sat(rnd(d.i c + d.q s, 16), 16), sat(rnd(d.q c - d.i s, 16), 16))

The twiddle (c, s) of index m, 0 <= m < 1024, is built from the table of
section 5.3 with C[0] = 32768 and S[0] = 0, which is a bypass of the
multiplier at m = 0 (c = 32768) and at m = 512 (s = 32768). Both operands are
therefore 17-bit numbers:

==================  ======  ===========  ===========
Range of m          k       c            s
==================  ======  ===========  ===========
0 to 256            m       C[k]         S[k]
257 to 512          512-m   S[k]         C[k]
513 to 768          m-512   -S[k]        C[k]
769 to 1023         1024-m  -C[k]        S[k]
==================  ======  ===========  ===========

After stage 10, bin Y(k) lies at position bitrev11(k). Sample m of branch b in
bank p lies in SRAM half m[10], word m[9:1], bits [31:0] for m[0] = 0 and
[63:32] for m[0] = 1, with I in the upper 16 bits of each lane.

6.7 Carriers
------------

The used bins are k = 356 to 546 (upper sideband) and k = 1502 to 1692 (lower
sideband), 382 in all. The carrier index is c = k - 356 for the upper sideband
and c = k - 1311 for the lower. Reference carriers are k = 356 + 19 j and
k = 1502 + 19 j for j = 0 to 10, 22 in all. The other 360 are data carriers,
ten partitions of 18 in each sideband. Soft values leave in ascending order of
k: 357 to 545, then 1503 to 1691, skipping reference carriers.

All 22 reference carriers carry the same BPSK value in a symbol. The
transmitted sequence is made of blocks of 32 symbols. Each block starts with the
sync word 0xB2 (bits 7 to 0 in time order, 1 meaning +1 and 0 meaning -1),
followed by 24 differentially encoded data symbols. No eight consecutive
symbols other than the sync word equal the sync word or its complement.

6.8 CORDIC
----------

Phase is an unsigned 16-bit number of 2**-16 turns. The arctangent table is
ATAN[i] = round(65536 atan(2**-i) / (2 pi)) for i = 0 to 13.

vec(a) returns the phase of a complex value a. With L the bit length of
max(abs(a.i), abs(a.q)), both parts are shifted right by L - 14 (>>>) if
L > 14, or left by 14 - L if L < 14. The shift is taken from the unscaled value,
so a negative part may end one bit longer. If a = 0 the phase is 0.
Otherwise, with (x, y) the scaled value:

- if x < 0: (x, y) = (-x, -y) and phi = 32768, else phi = 0
- for i = 0 to 13: if y >= 0: (x, y) = (x + (y >>> i), y - (x >>> i)) and
  phi = phi + ATAN[i], else (x, y) = (x - (y >>> i), y + (x >>> i)) and
  phi = phi - ATAN[i]
- the result is phi modulo 65536

rot(phi) returns a complex value of magnitude about 16384 at phase phi. Let
q be phi as a signed 16-bit number. If q >= 16384 or q < -16384, start from
(u, w) = (-9949, 0) with q = q - 32768 (as a signed 16-bit number), else from
(9949, 0). Then for i = 0 to 13: if q >= 0: (u, w) = (u - (w >>> i),
w + (u >>> i)) and q = q - ATAN[i], else (u, w) = (u + (w >>> i),
w - (u >>> i)) and q = q + ATAN[i]. The result is (u, w).

6.9 Channel estimator
---------------------

The estimator runs once per symbol, after the FFT, on the bins Y_b(k) of the
work bank. The estimate SRAM holds H_0(c) in bits [63:32] and H_1(c) in bits
[31:0] of word c, each with I in the upper 16 bits. Below, H_b(k) stands for
H_b(c) of the carrier c of bin k, and r_j for the j-th reference bin of a
sideband. Until the first update after reset or restart, every stored estimate
reads as 0. EST_SMOOTH and SOFT_SCALE are taken when the estimator and the
combiner start a symbol.

Slope. The phase reference of a symbol is the middle of its 112-sample cyclic
prefix, sample 56 of the 2,160. The window mark may lie anywhere within 53
samples of it, which turns the bins by a linear phase across frequency. A mark
before sample 3 or after sample 109 of the prefix is outside this
specification, because the slope between references 19 bins apart is then
ambiguous. The estimator removes that slope from the bins before it estimates
or combines:

- P = sum over both branches, both sidebands and j = 0 to 9 of
  Y_b(r_(j+1)) * conj(Y_b(r_j))
- theta = vec(P) as a signed 16-bit number, and step = rnd(theta * 3449, 16)
- for every used bin k, with f its signed frequency index (f = k from 356 to
  546 in the upper sideband, f = k - 2048 from -546 to -356 in the lower one):
  z = rot((-step f) modulo 65536), and
  Y'_b(k) = (sat(rnd(Y_b(k) * z, 14), 16)), written back to the work bank

Reference decision. For the 22 reference carriers:

- M = sum over references and branches of Re(conj(H_b(c)) * Y'_b(k))
- beta = +1 if M >= 0, else -1
- H_b(c) = sat(H_b(c) + rnd(beta Y'_b(k) - H_b(c), a), 16)

Sign. Each decision enters an eight-bit history, newest in bit 0, 1 for +1.
The history is 0 after reset or restart and is compared only once eight
decisions have entered it since then, because a cleared history would match
the complement after seven decisions. If it then equals the sync word 0xB2,
STATUS.sync_locked is set. If it equals 0x4D, the complement, every reference
estimate just updated is negated (sat to 16 bits) before the interpolation,
the history is inverted, and STATUS.sync_locked is set.

Interpolation. For each data carrier at t = 1 to 18 bins above reference r_j
of its sideband:

- H_b(c) = sat(H_b(r_j) + rnd((H_b(r_(j+1)) - H_b(r_j)) I[t], 15), 16), with
  I[t] = round(32768 t / 19)

6.10 Combiner
-------------

For each data carrier, in output order:

- z = conj(H_0) * Y'_0 + conj(H_1) * Y'_1
- q = H_0.i**2 + H_0.q**2 + H_1.i**2 + H_1.q**2
- ``soft_i`` = sat(rnd(z.i, s_s), 8), ``soft_q`` = sat(rnd(z.q, s_s), 8),
  ``soft_csi`` = satu(rnd(q, s_h), 8)

7 Generated constants
=====================

The host filter coefficients of table 6.1 are designed by the reference model
and written into the RTL package by its generator, so that model and RTL read
one set of numbers.
