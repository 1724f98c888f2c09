# ===========================================================================
# test_estimator.py
# Soft values, slope removal, moving marks and sync sign
# ===========================================================================

import numpy as np
import pytest

from helpers import TUNED, channel_response, evm, ideal_mrc, run_scene, soft_symbols, workload_scene
from model.constants import (LOWER_FIRST, REFERENCE_SPACING, SYMBOL_LENGTH, UPPER_FIRST,
                             carrier_index, data_bins)
from model.machakos_div_model import (REFERENCE_BINS, USED_BINS, ChannelEstimator, MachakosDiv,
                                      Registers, combine)
from model.stimulus import (BLOCK_LENGTH, PHASE_REFERENCE, Channel, fm_host, pairs_from,
                            reference_sequence, sideband_signal, sideband_symbols)


def test_soft_values_follow_ideal_mrc():
    scene = workload_scene(4)
    model = run_scene(scene, TUNED)
    soft = soft_symbols(model)
    errors = [evm(soft[w], ideal_mrc(scene, w))[0] for w in range(len(soft))]
    assert len(errors) == 4
    assert errors[0] < 0.10
    assert max(errors[1:]) < 0.05


def residual_slope(symbol):
    """Phase step between neighbouring reference bins after slope removal, in degrees."""
    total = 0
    for b in range(2):
        for first in (UPPER_FIRST, LOWER_FIRST):
            for j in range(10):
                low = symbol["corrected"][b][first + REFERENCE_SPACING * j]
                high = symbol["corrected"][b][first + REFERENCE_SPACING * (j + 1)]
                total += complex(*high) * np.conj(complex(*low))
    return np.degrees(np.angle(total))


@pytest.mark.parametrize("offset", [-50, 0, 50])
def test_slope_is_removed(offset):
    scene = workload_scene(4, seed=21)
    model = run_scene(scene, TUNED, offsets=[offset, offset], keep_symbols=True, first_symbol=1)
    soft = soft_symbols(model)
    assert len(soft) == 2

    # A window that starts s samples late turns bin k by 2 pi k s / 2048
    for symbol in model.symbols:
        expected = 360.0 * REFERENCE_SPACING * offset / 2048
        measured = symbol["theta"] * 360.0 / 65536
        assert abs(measured - expected) < 10.0
        assert abs(residual_slope(symbol)) < 2.0

    for w in range(2):
        assert evm(soft[w], ideal_mrc(scene, w + 1))[0] < 0.06


# ---------------------------------------------------------------------------
# Moving window mark
# ---------------------------------------------------------------------------

# Offset of the mark from the phase reference, one entry per symbol
MARK_OFFSETS = {
    "held_at_0_then_2": [0] * 4 + [2] * 5,
    "held_at_9_then_10": [9] * 5 + [10] * 4,
    "upper_edge": [48, 49, 51, 52, 51, 49, 48, 50, 52],
    "lower_edge": [-48, -49, -51, -53, -52, -50, -49, -51, -52],
}


def moving_mark_rows(offsets, seed=5):
    """Sidebands of 150 per carrier on a host of 6,000, branch 1 through a short echo."""
    rng = np.random.default_rng(seed)
    symbols = sideband_symbols(len(offsets) + 1, rng)
    sidebands = sideband_signal(symbols, 150.0)
    host = 6000.0 * fm_host(len(sidebands), rng)

    branches = []
    for channel in (Channel([(0, 1.0)]), Channel([(0, 0.6 + 0.5j), (2, 0.05 - 0.08j)])):
        received = channel.apply(host + sidebands)
        noise = rng.standard_normal(len(received)) + 1j * rng.standard_normal(len(received))
        branches.append(np.round(received + 3.0 * noise))

    marks = [j * SYMBOL_LENGTH + PHASE_REFERENCE + s for j, s in enumerate(offsets)]
    return pairs_from(np.stack(branches), marks), symbols


@pytest.mark.parametrize("offsets", MARK_OFFSETS.values(), ids=MARK_OFFSETS.keys())
def test_moving_mark_keeps_signs_and_lock(offsets):
    rows, symbols = moving_mark_rows(offsets)
    model = MachakosDiv(keep_symbols=True).run(rows)
    soft = soft_symbols(model)
    assert len(soft) == len(offsets)

    wrong = []
    for w, values in enumerate(soft):
        sent = symbols.data[w]
        wrong.append(int(np.sum(np.sign(values.real) != np.sign(sent.real))
                         + np.sum(np.sign(values.imag) != np.sign(sent.imag))))

    # Symbol 7 completes the sync word
    locked = [int(symbol["locked"]) for symbol in model.symbols]
    expected_lock = [int(w >= 7) for w in range(len(offsets))]
    assert wrong == [0] * len(offsets) and locked == expected_lock, \
        "wrong soft signs per symbol %s, lock %s" % (wrong, locked)


# ---------------------------------------------------------------------------
# Sync sign
# ---------------------------------------------------------------------------

def synthetic_bins(responses, reference, data, rng, noise=2.0):
    bins = [dict(), dict()]
    data_index = {k: i for i, k in enumerate(data_bins())}
    for b in range(2):
        for k in USED_BINS:
            value = reference if k in REFERENCE_BINS else data[data_index[k]]
            sample = responses[b][k] * value * 400 + noise * (rng.standard_normal()
                                                               + 1j * rng.standard_normal())
            bins[b][k] = (int(round(sample.real)), int(round(sample.imag)))
    return bins


def test_sign_is_resolved_by_sync_complement():
    rng = np.random.default_rng(7)
    responses = []
    for delays in ([(0, 1.0), (2, 0.3j)], [(0, 0.7 * np.exp(2.0j)), (3, -0.4)]):
        class Paths:
            paths = delays
        values = channel_response(Paths, USED_BINS)
        responses.append(dict(zip(USED_BINS, values)))

    # Start at block position 4, which carries -1, so the first estimates
    # are inverted until the complement of the sync word is seen. Position 1
    # is avoided because the cleared history then completes the complement
    # after seven decisions.
    start = 4
    length = BLOCK_LENGTH - start + 10
    references = reference_sequence(length, rng, start)
    assert references[0] == -1

    registers = Registers()
    estimator = ChannelEstimator(registers)
    sync_end = BLOCK_LENGTH - start + 7
    for index, reference in enumerate(references):
        data = (1 - 2 * rng.integers(0, 2, len(data_bins()))) \
            + 1j * (1 - 2 * rng.integers(0, 2, len(data_bins())))
        corrected, trace = estimator.run(synthetic_bins(responses, reference, data, rng))

        probe = carrier_index(UPPER_FIRST + 40)
        estimate = complex(*estimator.estimates[0][probe])
        sign = np.real(estimate * np.conj(responses[0][UPPER_FIRST + 40]))
        assert trace["negated"] == (index == sync_end)
        assert trace["locked"] == (index >= sync_end)
        if index < sync_end:
            assert sign < 0
        else:
            assert sign > 0
            soft = combine(estimator.estimates, corrected, registers)
            values = np.array([complex(v[2], v[3]) for v in soft])
            assert np.real(np.vdot(data, values)) > 0


def test_cleared_history_does_not_match_the_complement():
    # Seven decisions 1001101 after a reset would make a cleared history equal
    # 0x4D. The history is compared only once eight decisions have entered it,
    # so the estimates keep their sign.
    estimator = ChannelEstimator(Registers())
    amplitude = 1000
    for sign in (1, -1, -1, 1, 1, -1, 1):
        bins = [{k: (0, 0) for k in USED_BINS} for _ in range(2)]
        for b in range(2):
            for k in REFERENCE_BINS:
                bins[b][k] = (sign * amplitude, 0)
        _, trace = estimator.run(bins)
        assert not trace["negated"]
    assert trace["history"] == 0x4D
    reference = carrier_index(REFERENCE_BINS[0])
    assert estimator.estimates[0][reference][0] > 0
