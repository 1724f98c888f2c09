# ===========================================================================
# machakos_div_model.py
# Bit-exact model of the Machakos-DIV datapath
# ===========================================================================

from dataclasses import dataclass

import numpy as np

from .arithmetic import rnd, rot, sat, satu, signed16, vec
from .constants import (FFT_SIZE, FILTER_LENGTH, HOST_FILTER_FULL, INTERP_WEIGHT, LOWER_FIRST,
                        REFERENCE_SPACING, REFERENCES_PER_SIDEBAND, SIDEBAND_BINS, SLOPE_SCALE,
                        SYNC_WORD, TAPS, UPPER_FIRST, carrier_index, data_bins, reference_bins,
                        twiddle_words)

SYNC_COMPLEMENT = SYNC_WORD ^ 0xFF
CARRIERS = 2 * SIDEBAND_BINS


# ---------------------------------------------------------------------------
# Registers
# ---------------------------------------------------------------------------

@dataclass
class Registers:
    cma_adapt: int = 1
    canc_adapt: int = 1
    cma_shift: int = 10
    cma_modulus: int = 0x4000
    canc_shift: int = 8
    delay: int = 18
    est_smooth: int = 2
    soft_shift: int = 9
    csi_shift: int = 9

    def write(self, address, data):
        address &= 0xFFC
        if address == 0x004:
            self.cma_adapt = data & 1
            self.canc_adapt = (data >> 1) & 1
        elif address == 0x008:
            self.cma_shift = data & 0x1F
        elif address == 0x00C:
            self.cma_modulus = data & 0xFFFF
        elif address == 0x010:
            self.canc_shift = data & 0x1F
        elif address == 0x014:
            self.delay = data & 0x1FF
        elif address == 0x018:
            self.est_smooth = data & 0x7
        elif address == 0x01C:
            self.soft_shift = data & 0x1F
            self.csi_shift = (data >> 8) & 0x1F

    @classmethod
    def from_writes(cls, writes):
        registers = cls()
        for address, data in writes:
            registers.write(address, data)
        return registers


# ---------------------------------------------------------------------------
# Slot engine
# ---------------------------------------------------------------------------

class AdaptEngine:
    """Beamformer, CMA error, host regeneration and canceller of one slot."""

    def __init__(self, registers, taps=TAPS, host_reference="regenerated"):
        self.registers = registers
        self.taps = taps
        self.host_reference = host_reference
        self.reset()

    def reset(self):
        length = self.taps + 1
        self.window = [[[0, 0] for _ in range(length)] for _ in range(2)]
        self.beam = [[[0, 0] for _ in range(self.taps)] for _ in range(2)]
        for b in range(2):
            self.beam[b][self.taps // 2] = [1 << 29, 0]
        self.cancel = [[[0, 0] for _ in range(self.taps)] for _ in range(2)]
        self.error = (0, 0)
        self.residual = [(0, 0), (0, 0)]
        self.reference = [(0, 0)] * length
        self.filter_line = [(0, 0)] * FILTER_LENGTH
        self.pending_reference = (0, 0)

    def slot(self, x0, x1, xd0, xd1):
        registers = self.registers
        taps = self.taps

        # Window shift
        for b, sample in ((0, x0), (1, x1)):
            self.window[b].pop()
            self.window[b].insert(0, sample)
        self.reference.pop()
        self.reference.insert(0, self.pending_reference)

        # Beamformer pass
        ei, eq = self.error
        accumulator_i = 0
        accumulator_q = 0
        for b in range(2):
            window = self.window[b]
            weights = self.beam[b]
            for k in range(taps):
                weight = weights[k]
                if registers.cma_adapt:
                    xi, xq = window[k + 1]
                    ui = ei * xi + eq * xq
                    uq = eq * xi - ei * xq
                    weight[0] = sat(weight[0] - rnd(ui, registers.cma_shift), 32)
                    weight[1] = sat(weight[1] - rnd(uq, registers.cma_shift), 32)
                wi = weight[0] >> 14
                wq = weight[1] >> 14
                xi, xq = window[k]
                accumulator_i += wi * xi - wq * xq
                accumulator_q += wi * xq + wq * xi
        yi = sat(rnd(accumulator_i, 16), 16)
        yq = sat(rnd(accumulator_q, 16), 16)

        # CMA error
        power = yi * yi + yq * yq
        distance = rnd(power - registers.cma_modulus * (1 << 14), 15)
        if registers.cma_adapt:
            self.error = (sat(rnd(yi * distance, 15), 16), sat(rnd(yq * distance, 15), 16))
        else:
            self.error = (0, 0)

        # Host regeneration
        self.filter_line.pop()
        self.filter_line.insert(0, (yi, yq))
        if self.host_reference == "regenerated":
            sum_i = 0
            sum_q = 0
            for i in range(FILTER_LENGTH):
                coefficient = HOST_FILTER_FULL[i]
                sum_i += coefficient * self.filter_line[i][0]
                sum_q += coefficient * self.filter_line[i][1]
            vi = sat(rnd(sum_i, 15), 16)
            vq = sat(rnd(sum_q, 15), 16)
            phase = vec(vi, vq)
            regenerated = rot(phase)
        else:
            # Comparison only: y itself, at the same delay as the filter
            regenerated = self.filter_line[FILTER_LENGTH // 2]
            vi, vq = regenerated
            phase = 0

        # Canceller pass
        fits = []
        residuals = []
        for b, delayed in ((0, xd0), (1, xd1)):
            ri, rq = self.residual[b]
            weights = self.cancel[b]
            accumulator_i = 0
            accumulator_q = 0
            for k in range(taps):
                weight = weights[k]
                if registers.canc_adapt:
                    gi, gq = self.reference[k + 1]
                    ui = ri * gi + rq * gq
                    uq = rq * gi - ri * gq
                    weight[0] = sat(weight[0] + rnd(ui, registers.canc_shift), 32)
                    weight[1] = sat(weight[1] + rnd(uq, registers.canc_shift), 32)
                wi = weight[0] >> 14
                wq = weight[1] >> 14
                gi, gq = self.reference[k]
                accumulator_i += wi * gi - wq * gq
                accumulator_q += wi * gq + wq * gi
            fit = (sat(rnd(accumulator_i, 16), 16), sat(rnd(accumulator_q, 16), 16))
            residual = (sat(delayed[0] - fit[0], 16), sat(delayed[1] - fit[1], 16))
            fits.append(fit)
            residuals.append(residual)
        self.residual = residuals
        self.pending_reference = regenerated

        return {
            "y": (yi, yq),
            "e": self.error,
            "v": (vi, vq),
            "phase": phase,
            "g": regenerated,
            "fit": fits,
            "residual": residuals,
        }

    def weight_words(self):
        words = []
        for bank in (self.beam, self.cancel):
            for b in range(2):
                for weight in bank[b]:
                    words.append(((weight[0] & 0xFFFFFFFF) << 32) | (weight[1] & 0xFFFFFFFF))
        return words


# ---------------------------------------------------------------------------
# Delay line and window framing
# ---------------------------------------------------------------------------

class DelayLine:
    def __init__(self):
        self.reset()

    def reset(self):
        self.history = []

    def push(self, x0, x1, delay):
        self.history.append((x0, x1))
        if len(self.history) > 512:
            self.history.pop(0)
        if len(self.history) <= delay:
            return (0, 0), (0, 0)
        return self.history[-1 - delay]


class WindowFraming:
    def __init__(self):
        self.restarts = 0
        self.reset()

    def reset(self):
        self.countdown = None
        self.next_position = None

    def change_delay(self):
        # A change of D counts only when it discards a window being filled
        if self.next_position is not None:
            self.restarts += 1
        self.reset()

    def step(self, mark, delay):
        """Window position of this slot's residual, or None when it is not stored."""
        if mark:
            self.countdown = delay
        if self.countdown == 0:
            self.countdown = None
            if self.next_position is not None:
                self.restarts += 1
            self.next_position = 0
        elif self.countdown is not None:
            self.countdown -= 1

        position = self.next_position
        if position is not None:
            self.next_position = position + 1 if position < FFT_SIZE - 1 else None
        return position


# ---------------------------------------------------------------------------
# FFT
# ---------------------------------------------------------------------------

def bitrev11(k):
    return int(format(k, "011b")[::-1], 2)


BITREV = np.array([bitrev11(k) for k in range(FFT_SIZE)], dtype=np.int64)


def twiddle_lookup(words):
    """Cosine and sine of every index m = 0 to 1023, built from the 256 table words."""
    cos_table = [32768] + [signed16(w >> 16) for w in words]
    sin_table = [0] + [signed16(w) for w in words]
    c = np.zeros(1024, dtype=np.int64)
    s = np.zeros(1024, dtype=np.int64)
    for m in range(1024):
        if m <= 256:
            k = m
            c[m], s[m] = cos_table[k], sin_table[k]
        elif m <= 512:
            k = 512 - m
            c[m], s[m] = sin_table[k], cos_table[k]
        elif m <= 768:
            k = m - 512
            c[m], s[m] = -sin_table[k], cos_table[k]
        else:
            k = 1024 - m
            c[m], s[m] = -cos_table[k], sin_table[k]
    return c, s


def _stage_indices():
    stages = []
    for stage in range(11):
        span = 1024 >> stage
        groups = FFT_SIZE // (2 * span)
        t = np.tile(np.arange(span, dtype=np.int64), groups)
        g = np.repeat(np.arange(groups, dtype=np.int64), span)
        i = 2 * span * g + t
        stages.append((i, i + span, t << stage))
    return stages


STAGES = _stage_indices()


def _rnd_array(values, shift):
    return (values + (1 << (shift - 1))) >> shift


def fft_in_place(real, imag, twiddle, stages=None):
    """Radix-2 DIF transform of one bank, natural order in, bit-reversed order out."""
    c_table, s_table = twiddle
    x_i = np.array(real, dtype=np.int64)
    x_q = np.array(imag, dtype=np.int64)
    for i, j, m in STAGES:
        a_i, a_q = x_i[i], x_q[i]
        b_i, b_q = x_i[j], x_q[j]
        d_i = a_i - b_i
        d_q = a_q - b_q
        c = c_table[m]
        s = s_table[m]
        x_i[i] = np.clip(_rnd_array(a_i + b_i, 1), -32768, 32767)
        x_q[i] = np.clip(_rnd_array(a_q + b_q, 1), -32768, 32767)
        x_i[j] = np.clip(_rnd_array(d_i * c + d_q * s, 16), -32768, 32767)
        x_q[j] = np.clip(_rnd_array(d_q * c - d_i * s, 16), -32768, 32767)
        if stages is not None:
            stages.append((x_i.copy(), x_q.copy()))
    return x_i, x_q


def natural_order(bank_i, bank_q):
    return bank_i[BITREV], bank_q[BITREV]


# ---------------------------------------------------------------------------
# Channel estimator and combiner
# ---------------------------------------------------------------------------

REFERENCE_BINS = reference_bins()
DATA_BINS = data_bins()
USED_BINS = list(range(UPPER_FIRST, UPPER_FIRST + SIDEBAND_BINS)) + \
    list(range(LOWER_FIRST, LOWER_FIRST + SIDEBAND_BINS))


def signed_index(k):
    """Signed frequency index of bin k: k in the upper sideband, k - 2048 in the lower."""
    return k if k < LOWER_FIRST else k - FFT_SIZE


def complex_multiply(ai, aq, bi, bq):
    return ai * bi - aq * bq, ai * bq + aq * bi


class ChannelEstimator:
    def __init__(self, registers):
        self.registers = registers
        self.reset()

    def reset(self):
        self.estimates = [[(0, 0)] * CARRIERS for _ in range(2)]
        self.valid = False
        self.history = 0
        self.decisions = 0
        self.locked = False

    def slope(self, bins):
        total_i = 0
        total_q = 0
        for b in range(2):
            for first in (UPPER_FIRST, LOWER_FIRST):
                for j in range(REFERENCES_PER_SIDEBAND - 1):
                    low = first + REFERENCE_SPACING * j
                    high = low + REFERENCE_SPACING
                    hi_i, hi_q = bins[b][high]
                    lo_i, lo_q = bins[b][low]
                    total_i += hi_i * lo_i + hi_q * lo_q
                    total_q += hi_q * lo_i - hi_i * lo_q
        theta = signed16(vec(total_i, total_q))
        step = rnd(theta * SLOPE_SCALE, 16)
        return (total_i, total_q), theta, step

    def run(self, bins):
        """bins[b][k] for the used bins. Returns corrected bins and a trace."""
        registers = self.registers
        product, theta, step = self.slope(bins)

        # Slope removal
        corrected = [dict(), dict()]
        for k in USED_BINS:
            zi, zq = rot((-step * signed_index(k)) & 0xFFFF)
            for b in range(2):
                yi, yq = bins[b][k]
                pi, pq = complex_multiply(yi, yq, zi, zq)
                corrected[b][k] = (sat(rnd(pi, 14), 16), sat(rnd(pq, 14), 16))

        # Reference decision
        estimates = self.estimates
        if not self.valid:
            estimates = [[(0, 0)] * CARRIERS for _ in range(2)]
        metric = 0
        for k in REFERENCE_BINS:
            c = carrier_index(k)
            for b in range(2):
                hi, hq = estimates[b][c]
                yi, yq = corrected[b][k]
                metric += hi * yi + hq * yq
        decision = 1 if metric >= 0 else -1

        updated = [list(estimates[0]), list(estimates[1])]
        smooth = registers.est_smooth
        for k in REFERENCE_BINS:
            c = carrier_index(k)
            for b in range(2):
                hi, hq = updated[b][c]
                yi, yq = corrected[b][k]
                updated[b][c] = (sat(hi + rnd(decision * yi - hi, smooth), 16),
                                 sat(hq + rnd(decision * yq - hq, smooth), 16))

        # Sync sign
        self.history = ((self.history << 1) | (1 if decision > 0 else 0)) & 0xFF
        self.decisions = min(self.decisions + 1, 8)
        negated = False
        if self.decisions < 8:
            pass
        elif self.history == SYNC_WORD:
            self.locked = True
        elif self.history == SYNC_COMPLEMENT:
            negated = True
            for k in REFERENCE_BINS:
                c = carrier_index(k)
                for b in range(2):
                    hi, hq = updated[b][c]
                    updated[b][c] = (sat(-hi, 16), sat(-hq, 16))
            self.history ^= 0xFF
            self.locked = True

        # Interpolation
        for first in (UPPER_FIRST, LOWER_FIRST):
            for j in range(REFERENCES_PER_SIDEBAND - 1):
                low = carrier_index(first + REFERENCE_SPACING * j)
                high = low + REFERENCE_SPACING
                for b in range(2):
                    li, lq = updated[b][low]
                    ui, uq = updated[b][high]
                    for t in range(1, REFERENCE_SPACING):
                        weight = INTERP_WEIGHT[t]
                        updated[b][low + t] = (sat(li + rnd((ui - li) * weight, 15), 16),
                                               sat(lq + rnd((uq - lq) * weight, 15), 16))

        self.estimates = updated
        self.valid = True
        trace = {
            "product": product,
            "theta": theta,
            "step": step,
            "metric": metric,
            "decision": decision,
            "history": self.history,
            "negated": negated,
            "locked": self.locked,
        }
        return corrected, trace


def combine(estimates, corrected, registers):
    soft = []
    for index, k in enumerate(DATA_BINS):
        c = carrier_index(k)
        h0i, h0q = estimates[0][c]
        h1i, h1q = estimates[1][c]
        y0i, y0q = corrected[0][k]
        y1i, y1q = corrected[1][k]
        zi = h0i * y0i + h0q * y0q + h1i * y1i + h1q * y1q
        zq = h0i * y0q - h0q * y0i + h1i * y1q - h1q * y1i
        q = h0i * h0i + h0q * h0q + h1i * h1i + h1q * h1q
        soft.append((1 if index == 0 else 0,
                     1 if index == len(DATA_BINS) - 1 else 0,
                     sat(rnd(zi, registers.soft_shift), 8),
                     sat(rnd(zq, registers.soft_shift), 8),
                     satu(rnd(q, registers.csi_shift), 8)))
    return soft


# ---------------------------------------------------------------------------
# Block
# ---------------------------------------------------------------------------

class MachakosDiv:
    def __init__(self, writes=(), twiddles=None, taps=TAPS, host_reference="regenerated",
                 keep_slots=False, keep_symbols=False, keep_weights=False):
        self.registers = Registers.from_writes(writes)
        self.twiddle = twiddle_lookup(twiddles if twiddles is not None else twiddle_words())
        self.engine = AdaptEngine(self.registers, taps, host_reference)
        self.delay_line = DelayLine()
        self.framing = WindowFraming()
        self.estimator = ChannelEstimator(self.registers)
        self.keep_slots = keep_slots
        self.keep_symbols = keep_symbols
        self.keep_weights = keep_weights
        self.fill = [[0] * FFT_SIZE for _ in range(4)]
        self.host = []
        self.soft = []
        self.slots = []
        self.symbols = []
        self.windows = 0
        self.first_mismatch = False
        self.pairs = 0

    @property
    def restarts(self):
        return self.framing.restarts

    def write(self, address, data):
        old_delay = self.registers.delay
        self.registers.write(address, data)
        if (address & 0xFFC) == 0x014 and self.registers.delay != old_delay:
            self.framing.change_delay()
        if (address & 0xFFC) == 0x004 and data & 4:
            self.restart()

    def restart(self):
        self.engine.reset()
        self.delay_line.reset()
        self.framing.reset()
        self.estimator.reset()

    def push(self, first0, first1, x0, x1):
        """One accepted pair: x0 and x1 are (i, q) tuples."""
        if first0 != first1:
            self.first_mismatch = True
        delay = self.registers.delay
        xd0, xd1 = self.delay_line.push(x0, x1, delay)
        position = self.framing.step(first0, delay)
        result = self.engine.slot(x0, x1, xd0, xd1)
        self.host.append(result["y"])
        self.pairs += 1
        if self.keep_slots:
            result["position"] = position
            result["xd"] = (xd0, xd1)
            result["first"] = first0
            if self.keep_weights:
                result["weights"] = self.engine.weight_words()
            self.slots.append(result)

        if position is not None:
            r0, r1 = result["residual"]
            self.fill[0][position] = r0[0]
            self.fill[1][position] = r0[1]
            self.fill[2][position] = r1[0]
            self.fill[3][position] = r1[1]
            if position == FFT_SIZE - 1:
                self.process_window()

    def process_window(self):
        self.windows += 1
        banks = []
        natural = []
        stages = [[], []] if self.keep_symbols else [None, None]
        for b in range(2):
            bank_i, bank_q = fft_in_place(self.fill[2 * b], self.fill[2 * b + 1], self.twiddle,
                                          stages[b])
            banks.append((bank_i, bank_q))
            natural.append(natural_order(bank_i, bank_q))

        bins = [dict(), dict()]
        for b in range(2):
            n_i, n_q = natural[b]
            for k in USED_BINS:
                bins[b][k] = (int(n_i[k]), int(n_q[k]))

        corrected, trace = self.estimator.run(bins)
        soft = combine(self.estimator.estimates, corrected, self.registers)
        self.soft.extend(soft)

        if self.keep_symbols:
            trace["window"] = [list(self.fill[0]), list(self.fill[1]),
                               list(self.fill[2]), list(self.fill[3])]
            trace["bins"] = [(natural[b][0].tolist(), natural[b][1].tolist()) for b in range(2)]
            trace["stages"] = stages
            trace["corrected"] = corrected
            trace["estimates"] = [list(self.estimator.estimates[0]), list(self.estimator.estimates[1])]
            trace["soft"] = soft
            self.symbols.append(trace)

    def run(self, pairs):
        for first0, first1, x0i, x0q, x1i, x1q in pairs:
            self.push(first0, first1, (x0i, x0q), (x1i, x1q))
        return self
