# ===========================================================================
# gen_cases.py
# Writes the testbench cases into tests/cases
# ===========================================================================

import argparse
import filecmp
import os
import sys
import tempfile

import numpy as np

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, REPOSITORY)

from model.constants import FFT_SIZE, SYMBOL_LENGTH, reference_bins, twiddle_words  # noqa: E402
from model.machakos_div_model import MachakosDiv  # noqa: E402
from model.stimulus import default_channels, hybrid_scene, pairs_from  # noqa: E402
from model.vectors import pack_complex, pack_soft, pack_stim, write_hex, write_registers  # noqa: E402

CASES = os.path.join(REPOSITORY, "tests", "cases")

# Register settings of the cases
CONTROL = 0x004
CMA_STEP = 0x008
CANC_STEP = 0x010
DELAY = 0x014
SOFT_SCALE = 0x01C

WORKLOAD_DELAY = 18
TUNED = [(DELAY, WORKLOAD_DELAY), (CMA_STEP, 10), (CANC_STEP, 8)]

TAIL = 16
SLOT_CYCLES = 118
SYMBOL_CYCLES = 70000


class Case:
    def __init__(self, name, rows, writes):
        self.name = name
        self.rows = rows
        self.writes = writes
        self.model = MachakosDiv(writes)
        self.model.run(rows)

    def info(self):
        model = self.model
        return [
            model.pairs,
            len(model.soft),
            model.windows,
            model.restarts,
            int(model.estimator.locked),
            int(model.first_mismatch),
            model.registers.delay,
        ]

    def write(self, root):
        directory = os.path.join(root, self.name)
        os.makedirs(directory, exist_ok=True)
        write_hex(os.path.join(directory, "stim.hex"), [pack_stim(r) for r in self.rows], 17)
        write_hex(os.path.join(directory, "host.hex"),
                  [pack_complex(i, q) for i, q in self.model.host], 8)
        write_hex(os.path.join(directory, "soft.hex"), [pack_soft(v) for v in self.model.soft], 7)
        write_registers(os.path.join(directory, "regs.hex"), self.writes)
        write_hex(os.path.join(directory, "info.hex"), self.info(), 8)

    def cycles(self):
        return self.model.pairs * SLOT_CYCLES + SYMBOL_CYCLES


def framed(scene, marks, delay):
    length = max(marks) + FFT_SIZE + delay + TAIL
    if scene.x.shape[1] < length:
        raise ValueError("scene too short for its marks")
    return pairs_from(scene.x[:, :length], marks)


# ---------------------------------------------------------------------------
# Cases
# ---------------------------------------------------------------------------

def workload_scene(symbols):
    return hybrid_scene(symbols, np.random.default_rng(1001))


def case_workload():
    scene = workload_scene(4)
    marks = [0, SYMBOL_LENGTH, 2 * SYMBOL_LENGTH]
    return Case("workload", framed(scene, marks, WORKLOAD_DELAY), TUNED)


def case_defaults():
    scene = workload_scene(4)
    marks = [0, SYMBOL_LENGTH]
    return Case("defaults", framed(scene, marks, WORKLOAD_DELAY), [])


def case_delay(delay):
    scene = hybrid_scene(4, np.random.default_rng(2000 + delay))
    marks = [0, SYMBOL_LENGTH]
    writes = [(DELAY, delay), (CMA_STEP, 10), (CANC_STEP, 8)]
    return Case("delay_%d" % delay, framed(scene, marks, delay), writes)


def reference_case():
    # The first symbol is the last one of a block. When it carries -1, every
    # estimate starts inverted and is put right by the sync complement.
    rotation = 2 * np.pi / FFT_SIZE / 36.0
    channels = default_channels()
    channels[0].rotation = rotation
    channels[1].rotation = -0.7 * rotation
    symbols = 9
    for seed in range(3000, 3100):
        rng = np.random.default_rng(seed)
        scene = hybrid_scene(symbols + 1, rng, channels=channels, guard=False,
                             reference_start=31)
        if scene.symbols.references[0] < 0:
            break
    else:
        raise RuntimeError("no seed gives an inverted first symbol")
    marks = [FFT_SIZE * j for j in range(symbols)]
    return Case("reference", framed(scene, marks, WORKLOAD_DELAY), TUNED)


# The mark jumps by 50 samples, then steps by -2, +1, +2 and -1 near the
# upper end of its range. Eight windows complete the sync word, so the case
# also ends locked.
SLOPE_OFFSETS = [0, -50, 0, 50, 48, 49, 51, 50]


def slope_case():
    scene = hybrid_scene(len(SLOPE_OFFSETS) + 1, np.random.default_rng(4000))
    marks = [j * SYMBOL_LENGTH + offset for j, offset in enumerate(SLOPE_OFFSETS)]
    return Case("slope", framed(scene, marks, WORKLOAD_DELAY), TUNED)


TONE_DATA_BINS = [357, 380, 449, 545, 1503, 1560, 1601, 1691]
REFERENCE_AMPLITUDE = 800
DATA_AMPLITUDE = 48


def tone_rows(symbols=3):
    # Strong reference tones and weak data tones keep the soft values in
    # range at a shift of 9, where one LSB of a data bin moves the soft value
    # by more than one LSB. Rounding faults of the FFT therefore show up.
    n = np.arange(FFT_SIZE * symbols + TAIL)
    rng = np.random.default_rng(5000)
    phases = [(2 * rng.integers(4) + 1) * np.pi / 4 for _ in TONE_DATA_BINS]
    branches = []
    for gain in (1.0, 0.6 * np.exp(0.8j)):
        signal = np.zeros(len(n), dtype=complex)
        for k in reference_bins():
            signal += REFERENCE_AMPLITUDE * np.exp(2j * np.pi * k * n / FFT_SIZE)
        for k, phase in zip(TONE_DATA_BINS, phases):
            signal += DATA_AMPLITUDE * np.exp(1j * (2 * np.pi * k * n / FFT_SIZE + phase))
        branches.append(np.round(signal * gain))
    x = np.stack(branches)
    return pairs_from(x, [FFT_SIZE * j for j in range(symbols)])


def case_tones():
    writes = [(CONTROL, 0), (SOFT_SCALE, 0x0E09), (DELAY, 0)]
    return Case("tones", tone_rows(), writes)


def case_restart():
    scene = workload_scene(4)
    marks = [0, SYMBOL_LENGTH // 2, SYMBOL_LENGTH, 2 * SYMBOL_LENGTH, 2 * SYMBOL_LENGTH + 10]
    return Case("restart", framed(scene, marks, WORKLOAD_DELAY), TUNED)


def case_backpressure():
    scene = workload_scene(4)
    marks = [0, SYMBOL_LENGTH, 2 * SYMBOL_LENGTH]
    return Case("backpressure", framed(scene, marks, WORKLOAD_DELAY), TUNED)


BUILDERS = {
    "workload": case_workload,
    "defaults": case_defaults,
    "delay_0": lambda: case_delay(0),
    "delay_113": lambda: case_delay(113),
    "delay_511": lambda: case_delay(511),
    "reference": reference_case,
    "slope": slope_case,
    "tones": case_tones,
    "restart": case_restart,
    "backpressure": case_backpressure,
}


def generate(out, only=None):
    os.makedirs(out, exist_ok=True)
    write_hex(os.path.join(out, "twiddle.hex"), twiddle_words(), 8)
    for name, builder in BUILDERS.items():
        if only and name not in only:
            continue
        case = builder()
        case.write(out)
        print("%-13s %6d pairs %5d soft %2d windows %d restarts, about %.2f M cycles"
              % (case.name, case.model.pairs, len(case.model.soft), case.model.windows,
                 case.model.restarts, case.cycles() / 1e6))


def check(committed, only=None):
    """Regenerates into a scratch folder and compares with the committed files."""
    names = ["twiddle.hex"]
    for name in BUILDERS:
        if not only or name in only:
            names += [os.path.join(name, f) for f in CASE_FILES]
    with tempfile.TemporaryDirectory() as scratch:
        generate(scratch, only)
        stale = [n for n in names
                 if not os.path.exists(os.path.join(committed, n))
                 or not filecmp.cmp(os.path.join(scratch, n), os.path.join(committed, n),
                                    shallow=False)]
    for name in stale:
        print("stale or missing: %s" % name)
    return not stale


CASE_FILES = ["stim.hex", "host.hex", "soft.hex", "regs.hex", "info.hex"]


def main():
    parser = argparse.ArgumentParser(description="write the testbench cases")
    parser.add_argument("--out", default=CASES, help="cases folder (default tests/cases)")
    parser.add_argument("--only", nargs="*", help="case names to write")
    parser.add_argument("--check", action="store_true",
                        help="compare the committed cases with a fresh run instead of writing")
    args = parser.parse_args()

    if args.check:
        if not check(args.out, args.only):
            print("CASES STALE")
            sys.exit(1)
        print("CASES CURRENT")
        return
    generate(args.out, args.only)


if __name__ == "__main__":
    main()
