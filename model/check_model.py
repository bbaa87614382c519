#!/usr/bin/env python3
# Mersin-WCE model check

import argparse
import math
import pathlib
import random
import sys
from fractions import Fraction

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import wce_model as model

F = Fraction
G = (
    (F(1, 4), F(0), F(0)),
    (F(-1, 6), F(-1, 6), F(-1, 6)),
    (F(-1, 6), F(1, 6), F(-1, 6)),
    (F(1, 24), F(1, 12), F(1, 6)),
    (F(1, 24), F(-1, 12), F(1, 6)),
    (F(0), F(0), F(1)),
)


# planted faults

class WrongInputTransform(model.Arithmetic):
    bt = tuple(tuple(-4 if (r, k) == (0, 2) else value for k, value in enumerate(row)) for r, row in enumerate(model.BT))


class WrongOutputTransform(model.Arithmetic):
    at = tuple(tuple(7 if (r, k) == (3, 3) else value for k, value in enumerate(row)) for r, row in enumerate(model.AT))


class WrongOffset(model.Arithmetic):
    offsets7 = (0, 3, 5)


class RoundHalfUp(model.Arithmetic):
    def rne(self, value, shift):
        if shift == 0:
            return value
        return (value + (1 << (shift - 1))) >> shift


class Truncate(model.Arithmetic):
    def rne(self, value, shift):
        return value >> shift


class SymmetricSaturation(model.Arithmetic):
    def saturate(self, value):
        return max(-127, min(127, value))


FAULTS = {
    "bt-entry": WrongInputTransform,
    "at-entry": WrongOutputTransform,
    "offset": WrongOffset,
    "round-half-up": RoundHalfUp,
    "truncate": Truncate,
    "saturation": SymmetricSaturation,
}


# reference arithmetic

def kernel_transform(g):
    """G g G' of one 3x3 sub-kernel, as fractions."""
    left = [[sum(G[r][k] * g[k][col] for k in range(3)) for col in range(3)] for r in range(6)]
    return [[sum(left[r][k] * G[col][k] for k in range(3)) for col in range(6)] for r in range(6)]


def tap_unit(a, b):
    """Smallest tap value at sub-kernel position (a, b) whose transform is all integers."""
    unit = 1
    for r in range(6):
        for q in range(6):
            unit = math.lcm(unit, (G[r][a] * G[q][b]).denominator)
    return unit


def transformed_weights(kernel, kernel7):
    """Winograd weights W[c][s] of a spatial kernel, or None unless every entry is an INT8 integer."""
    size = 9 if kernel7 else 6
    weights = []
    for taps in kernel:
        padded = [[0] * size for _ in range(size)]
        for ky, row in enumerate(taps):
            for kx, value in enumerate(row):
                padded[ky][kx] = value
        per_channel = []
        for oy, ox in model.sub_kernels(kernel7):
            g = [[F(padded[oy + a][ox + b]) for b in range(3)] for a in range(3)]
            w = kernel_transform(g)
            if any(value.denominator != 1 or not -128 <= value <= 127 for row in w for value in row):
                return None
            per_channel.append([[int(value) for value in row] for row in w])
        weights.append(per_channel)
    return weights


def direct(window, kernel):
    size = len(kernel[0])
    out = [[0] * model.BLOCK for _ in range(model.BLOCK)]
    for y in range(model.BLOCK):
        for x in range(model.BLOCK):
            total = 0
            for pixels, taps in zip(window, kernel):
                for ky in range(size):
                    for kx in range(size):
                        if taps[ky][kx]:
                            total += pixels[y + ky][x + kx] * taps[ky][kx]
            out[y][x] = total
    return out


def random_window(rng, channels):
    return [[[rng.randint(-128, 127) for _ in range(model.WINDOW)] for _ in range(model.WINDOW)] for _ in range(channels)]


def random_kernel(rng, channels, kernel7, taps):
    size = 7 if kernel7 else 5
    while True:
        kernel = [[[0] * size for _ in range(size)] for _ in range(channels)]
        for c in range(channels):
            for _ in range(taps):
                ky = rng.randrange(size)
                kx = rng.randrange(size)
                kernel[c][ky][kx] = tap_unit(ky % 3, kx % 3) * rng.choice((-2, -1, 1, 2))
        weights = transformed_weights(kernel, kernel7)
        if weights is not None:
            return kernel, weights


# checks

def check_winograd_identity(arithmetic, rng):
    """A' [(G g G') .* (B' d B)] A equals the 3x3 correlation of d with g, for random g and d."""
    for _ in range(20):
        g = [[F(rng.randint(-50, 50)) for _ in range(3)] for _ in range(3)]
        d = [[rng.randint(-128, 127) for _ in range(6)] for _ in range(6)]
        u = arithmetic.input_transform(d)
        w = kernel_transform(g)
        m = [[u[r][q] * w[r][q] for q in range(6)] for r in range(6)]
        at = arithmetic.at
        y = [[sum(at[a][r] * m[r][q] * at[b][q] for r in range(6) for q in range(6)) for b in range(4)] for a in range(4)]
        expected = [[sum(d[a + ky][b + kx] * g[ky][kx] for ky in range(3) for kx in range(3)) for b in range(4)] for a in range(4)]
        if y != expected:
            return "transform pair does not give the correlation"
    return None


def compare_with_direct(arithmetic, window, kernel, weights, kernel7):
    y = arithmetic.channel_sums(arithmetic.window_transforms(window, kernel7), weights)
    expected = direct(window, kernel)
    for row in range(model.BLOCK):
        for col in range(model.BLOCK):
            if y[row][col] != expected[row][col]:
                return f"Y[{row}][{col}] = {y[row][col]}, direct {expected[row][col]}"
    return None


def check_single_taps(arithmetic, rng, kernel7):
    size = 7 if kernel7 else 5
    window = random_window(rng, 1)
    for ky in range(size):
        for kx in range(size):
            kernel = [[[0] * size for _ in range(size)]]
            kernel[0][ky][kx] = tap_unit(ky % 3, kx % 3) * rng.choice((-1, 1))
            weights = transformed_weights(kernel, kernel7)
            assert weights is not None
            error = compare_with_direct(arithmetic, window, kernel, weights, kernel7)
            if error:
                return f"tap ({ky}, {kx}): {error}"
    return None


def check_random_kernel(arithmetic, rng, kernel7, channels, taps):
    window = random_window(rng, channels)
    kernel, weights = random_kernel(rng, channels, kernel7, taps)
    return compare_with_direct(arithmetic, window, kernel, weights, kernel7)


def check_full_range(arithmetic, rng):
    """Pixels at -128 and 127 and weights signed like tile (0, 0)'s U, 7x7 at C = 16, stay in their formats."""
    window = [[[rng.choice((-128, 127)) for _ in range(model.WINDOW)] for _ in range(model.WINDOW)] for _ in range(16)]
    transforms = arithmetic.window_transforms(window, True)
    weights = [[[[127 if value > 0 else -128 for value in row] for row in u] for u in per_channel]
               for per_channel in transforms[0, 0]]
    y = arithmetic.channel_sums(transforms, weights)
    block = arithmetic.requantize_block(y, (1 << model.SCALE_BITS) - 1, 32)
    if y[0][0] < 1 << 28:
        return f"Y[0][0] = {y[0][0]}, expected a sum above 2^28"
    if block[0][0] != 127:
        return f"result {block[0][0]}, expected saturation at 127"
    return None


# rounding cases worked by hand: (value, shift, rne)
RNE_CASES = [
    (5, 1, 2), (7, 1, 4), (-5, 1, -2), (-7, 1, -4),
    (3, 1, 2), (-3, 1, -2), (1, 1, 0), (-1, 1, 0),
    (6, 2, 2), (10, 2, 2), (-6, 2, -2), (-10, 2, -2),
    (9, 2, 2), (11, 2, 3), (-9, 2, -2), (-11, 2, -3),
    (12345, 0, 12345), (-37, 0, -37), (0, 0, 0),
    (1 << 62, 63, 0), (3 << 62, 63, 2), (-(1 << 62), 63, 0), (-(3 << 62), 63, -2),
    ((1 << 62) + 1, 63, 1), (-(1 << 62) - 1, 63, -1), ((1 << 56) - 1, 63, 0), (-(1 << 56), 63, 0),
]

# requantization worked by hand: (Y, scale, shift, result)
REQUANT_CASES = [
    (100, 1, 0, 100), (1000, 1, 0, 127), (-1000, 1, 0, -128), (-128, 1, 0, -128), (127, 1, 0, 127),
    (254, 1, 1, 127), (255, 1, 1, 127), (-256, 1, 1, -128), (-257, 1, 1, -128), (-259, 1, 1, -128),
    (253, 1, 1, 126), (-255, 1, 1, -128), (-253, 1, 1, -126),
    (3, 5, 2, 4), (-3, 5, 2, -4), (7, 9, 4, 4), (-7, 9, 4, -4),
    (1000, 65535, 20, 62), (-1000, 65535, 20, -62), (1000, 0, 0, 0),
    ((1 << 40) - 1, 65535, 63, 0), (-(1 << 40), 65535, 63, 0), ((1 << 40) - 1, 65535, 49, 127), (-(1 << 40), 65535, 49, -128),
]


def check_rne(arithmetic):
    for value, shift, expected in RNE_CASES:
        result = arithmetic.rne(value, shift)
        if result != expected:
            return f"rne({value}, {shift}) = {result}, expected {expected}"
    return None


def check_requantize(arithmetic):
    for total, scale, shift, expected in REQUANT_CASES:
        result = arithmetic.requantize(total, scale, shift)
        if result != expected:
            return f"requantize({total}, {scale}, {shift}) = {result}, expected {expected}"
    return None


def check_streams():
    """Beat layouts of the interface specification, against values placed by hand."""
    window = [[[(row * 24 + col) % 256 - 128 for col in range(24)] for row in range(24)]]
    beats = model.activation_beats(window)
    if len(beats) != 48:
        return f"{len(beats)} activation beats for one channel"
    if beats[2] & 0xFF != (6 * 24) % 256 - 128 & 0xFF:
        return "third activation beat is not row 6"
    if (beats[3] >> 120) != (6 * 24 + 23) % 256 - 128 & 0xFF:
        return "fourth activation beat does not end with pixel 23 of row 6"

    weights = [[[[e + 10 * u + 1 for e in range(6)] for u in range(6)] for _ in range(4)]]
    beats = model.kernel_beats(weights, 0x1234, 37)
    if len(beats) != model.kernel_beat_count(False, 1) or len(beats) != 11:
        return f"{len(beats)} kernel beats for a 5x5 kernel at C = 1"
    if beats[0] != 0x1234 | 37 << 16:
        return f"header {beats[0]:x}"
    second_row = beats[3] | beats[4] << 128
    if (second_row >> 48 * 1) & 0xFF != 1 or (second_row >> 48 * 1 + 8 * 5) & 0xFF != 6:
        return "group 6 (row 0 of sub-kernel 1) misplaced"
    last_row = beats[9] | beats[10] << 128
    if last_row >> 48 * 4 or (last_row >> 48 * 3) & 0xFF != 51:
        return "partial last row of the kernel misplaced or not zero-filled"

    block = [[row * 16 + col - 128 for col in range(16)] for row in range(16)]
    beats = model.result_beats(block)
    if (beats[5] >> 8 * 6) & 0xFF != (block[5][6] & 0xFF):
        return "result byte 6 of tile 5 is not out[5][6]"
    return None


def main():
    parser = argparse.ArgumentParser(description="Check the reference model against a direct convolution.")
    parser.add_argument("--fault", choices=sorted(FAULTS), help="plant this error in a copy of the arithmetic")
    parser.add_argument("--seed", type=int, default=20240)
    args = parser.parse_args()

    arithmetic = FAULTS[args.fault]() if args.fault else model.Arithmetic()
    if args.fault:
        print(f"planted fault: {args.fault}", flush=True)
    rng = random.Random(args.seed)

    checks = [
        ("Winograd identity", lambda: check_winograd_identity(arithmetic, rng)),
        ("single taps 5x5", lambda: check_single_taps(arithmetic, rng, False)),
        ("single taps 7x7", lambda: check_single_taps(arithmetic, rng, True)),
        ("5x5 C=1 three taps", lambda: check_random_kernel(arithmetic, rng, False, 1, 3)),
        ("5x5 C=3 four taps", lambda: check_random_kernel(arithmetic, rng, False, 3, 4)),
        ("5x5 C=16 two taps", lambda: check_random_kernel(arithmetic, rng, False, 16, 2)),
        ("7x7 C=1 five taps", lambda: check_random_kernel(arithmetic, rng, True, 1, 5)),
        ("7x7 C=2 four taps", lambda: check_random_kernel(arithmetic, rng, True, 2, 4)),
        ("7x7 C=16 three taps", lambda: check_random_kernel(arithmetic, rng, True, 16, 3)),
        ("full range 7x7 C=16", lambda: check_full_range(arithmetic, rng)),
        ("round to nearest even", lambda: check_rne(arithmetic)),
        ("requantization", lambda: check_requantize(arithmetic)),
        ("stream layouts", check_streams),
    ]

    passed = 0
    failed = 0
    for name, check in checks:
        try:
            error = check()
        except AssertionError as exception:
            error = f"format bound broken: {exception}"
        if error:
            failed += 1
            print(f"FAIL {name}: {error}", flush=True)
        else:
            passed += 1
            print(f"pass {name}", flush=True)

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
