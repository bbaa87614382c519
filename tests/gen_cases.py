#!/usr/bin/env python3
# Mersin-WCE test case generator

import argparse
import pathlib
import random
import shutil
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "model"))
import wce_model as model

# name, kernel7, C, K, W, seed, new kernels every window
CASES = [
    ("w7", 1, 16, 4, 2, 7001, True),
    ("w5", 0, 16, 4, 2, 5001, False),
    ("s7", 1, 3, 3, 3, 7003, True),
    ("s5", 0, 4, 5, 2, 5004, False),
    ("f1", 0, 1, 8, 2, 5101, False),
    ("k1", 1, 2, 1, 3, 7201, True),
    ("r1", 0, 2, 2, 1, 5202, False),
    ("e5", 0, 2, 4, 2, 5301, True),
]

# requantization choices that differ from the usual fit, by (case, window, channel)
SPECIAL = {
    ("f1", 0, 0): "zero",
    ("f1", 0, 1): "hot",
    ("f1", 1, 2): "tight",
    ("s5", 0, 1): "hot",
    ("s5", 1, 3): "tight",
    ("w7", 1, 3): "hot",
    ("s7", 2, 0): "hot",
}

# window of w7 whose pixels and weights sit at -128 and 127
EXTREME = ("w7", 1)

# Cases with sparse pixels and weights of -1, 0 and 1, by their share of nonzero values. Their Y
# stays within about a thousand, so that a gain near 1 brings every low accumulator bit to the result.
SPARSE = {"e5": (0.07, 0.07)}


def random_window(rng, channels, extreme):
    if extreme:
        return [[[rng.choice((-128, 127)) for _ in range(model.WINDOW)] for _ in range(model.WINDOW)] for _ in range(channels)]
    return [[[rng.randint(-128, 127) for _ in range(model.WINDOW)] for _ in range(model.WINDOW)] for _ in range(channels)]


def random_weights(rng, channels, steps, extreme):
    values = (lambda: rng.choice((-128, 127))) if extreme else (lambda: rng.randint(-128, 127))
    return [[[[values() for _ in range(6)] for _ in range(6)] for _ in range(steps)] for _ in range(channels)]


def sparse_window(rng, channels, density):
    return [[[rng.choice((-1, 1)) if rng.random() < density else 0 for _ in range(model.WINDOW)]
             for _ in range(model.WINDOW)] for _ in range(channels)]


def sparse_weights(rng, channels, steps, density):
    return [[[[rng.choice((-1, 1)) if rng.random() < density else 0 for _ in range(6)] for _ in range(6)]
             for _ in range(steps)] for _ in range(channels)]


def matched_weights(transforms):
    # Give each weight the sign of tile (0, 0)'s U, so that its accumulators grow as fast as the formats allow.
    return [[[[127 if value > 0 else -128 for value in row] for row in u] for u in per_channel]
            for per_channel in transforms[0, 0]]


def choose_requantization(rng, y, mode, order):
    if mode == "zero":
        return 1, 0

    # Give the case's n-th channel scale 2^n + 1 (1 for n = 0) and shift n. The gain stays
    # between 1 and 1.5, so that every bit of Y reaches an unsaturated result.
    if mode == "exact":
        return (1 << order) | 1, order

    scale = max(1, min((1 << model.SCALE_BITS) - 1, int(2 ** rng.uniform(0, model.SCALE_BITS))))
    magnitudes = sorted(abs(value * scale) for row in y for value in row)
    if mode == "tight":
        target = magnitudes[-1]
    else:
        target = magnitudes[int(0.97 * (len(magnitudes) - 1))]

    shift = 0
    while shift < 63 and (target >> shift) > 127:
        shift += 1
    if mode == "hot":
        shift = max(0, shift - 3)
    return scale, shift


def write_hex(path, words, digits):
    with open(path, "w") as stream:
        for word in words:
            stream.write(f"{word:0{digits}x}\n")


def generate(arithmetic, out_dir, name, kernel7, channels, outputs, windows, seed, fresh_kernels):
    rng = random.Random(seed)
    steps = len(model.sub_kernels(kernel7))

    act = []
    wgt = []
    res = []
    saturated = 0
    results = 0
    zero_shift = 0
    both_ways = 0
    largest = 0
    headers = set()
    base_weights = [random_weights(rng, channels, steps, False) for _ in range(outputs)]

    sparse = SPARSE.get(name)
    for window_index in range(windows):
        extreme = (name, window_index) == EXTREME
        if sparse:
            window = sparse_window(rng, channels, sparse[0])
        else:
            window = random_window(rng, channels, extreme)
        transforms = arithmetic.window_transforms(window, kernel7)
        act += model.activation_beats(window)

        for k in range(outputs):
            # pick the kernel, then fit scale and shift to its sums
            if sparse:
                weights = sparse_weights(rng, channels, steps, sparse[1])
            elif extreme and k == 0:
                weights = matched_weights(transforms)
            elif extreme or fresh_kernels:
                weights = random_weights(rng, channels, steps, extreme)
            else:
                weights = base_weights[k]
            y = arithmetic.channel_sums(transforms, weights)
            mode = SPECIAL.get((name, window_index, k), "exact" if sparse else "fit")
            scale, shift = choose_requantization(rng, y, mode, window_index * outputs + k)
            block = arithmetic.requantize_block(y, scale, shift)

            # keep every (window, channel) on its own scale and shift
            assert (scale, shift) not in headers, f"{name}: scale {scale} and shift {shift} repeated"
            headers.add((scale, shift))
            largest = max(largest, max(abs(value) for row in y for value in row))

            wgt += model.kernel_beats(weights, scale, shift)
            res += model.result_beats(block)

            flat = [value for row in block for value in row]
            saturated += sum(1 for value in flat if value in (-128, 127))
            results += len(flat)
            zero_shift += shift == 0
            both_ways += -128 in flat and 127 in flat

    # check the beat counts against the stream formats
    assert len(act) == model.ACT_BEATS_PER_CHANNEL * channels * windows
    assert len(wgt) == windows * outputs * model.kernel_beat_count(kernel7, channels)
    assert len(res) == model.RESULT_BEATS_PER_CHANNEL * outputs * windows

    case_dir = out_dir / name
    if case_dir.exists():
        shutil.rmtree(case_dir)
    case_dir.mkdir(parents=True)
    write_hex(case_dir / "job.hex", [kernel7, channels, outputs, windows, len(act), len(wgt), len(res)], 8)
    write_hex(case_dir / "act.hex", act, 32)
    write_hex(case_dir / "wgt.hex", wgt, 32)
    write_hex(case_dir / "res.hex", res, 32)

    size = "7x7" if kernel7 else "5x5"
    print(f"{name}: {size} C={channels} K={outputs} W={windows} G={model.group_count(kernel7, channels)}"
          f" beats act {len(act)} wgt {len(wgt)} res {len(res)},"
          f" saturated {saturated}/{results} ({100.0 * saturated / results:.1f} %),"
          f" shift 0 channels {zero_shift}, channels saturating both ways {both_ways},"
          f" largest Y {largest.bit_length() + 1} bits, {'new' if fresh_kernels else 'repeated'} kernels per window", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Write the bench's cases from the reference model.")
    parser.add_argument("--out", default=str(pathlib.Path(__file__).resolve().parent / "cases"))
    parser.add_argument("cases", nargs="*", help="case names (default: all)")
    args = parser.parse_args()

    names = [case[0] for case in CASES]
    unknown = [name for name in args.cases if name not in names]
    if unknown:
        parser.error(f"unknown case {', '.join(unknown)}")

    arithmetic = model.Arithmetic()
    out_dir = pathlib.Path(args.out)
    for name, kernel7, channels, outputs, windows, seed, fresh_kernels in CASES:
        if args.cases and name not in args.cases:
            continue
        print(f"{name}: generating", flush=True)
        generate(arithmetic, out_dir, name, kernel7, channels, outputs, windows, seed, fresh_kernels)


if __name__ == "__main__":
    main()
