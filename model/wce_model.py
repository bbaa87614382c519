# Mersin-WCE reference model

WINDOW = 24
BLOCK = 16
TILE = 4
TILE_ROWS = 4
TILE_COLUMNS = 4
GROUPS_PER_ROW = 5
ACT_BEATS_PER_CHANNEL = 48
RESULT_BEATS_PER_CHANNEL = 16

PIXEL_BITS = 8
WEIGHT_BITS = 8
TRANSFORM_BITS = 16
ACCUMULATOR_BITS = 32
OUTPUT_BITS = 41
SCALE_BITS = 16
SHIFT_BITS = 6
PRODUCT_BITS = 57

BT = (
    (4, 0, -5, 0, 1, 0),
    (0, -4, -4, 1, 1, 0),
    (0, 4, -4, -1, 1, 0),
    (0, -2, -1, 2, 1, 0),
    (0, 2, -1, -2, 1, 0),
    (0, 4, 0, -5, 0, 1),
)

AT = (
    (1, 1, 1, 1, 1, 0),
    (0, 1, -1, 2, -2, 0),
    (0, 1, 1, 4, 4, 0),
    (0, 1, -1, 8, -8, 1),
)


def fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def offsets(kernel7):
    return (0, 3, 6) if kernel7 else (0, 3)


def sub_kernels(kernel7):
    return [(oy, ox) for oy in offsets(kernel7) for ox in offsets(kernel7)]


def group_count(kernel7, channels):
    return 6 * len(sub_kernels(kernel7)) * channels


def row_count(kernel7, channels):
    return -(-group_count(kernel7, channels) // GROUPS_PER_ROW)


def kernel_beat_count(kernel7, channels):
    return 1 + 2 * row_count(kernel7, channels)


class Arithmetic:
    bt = BT
    at = AT
    offsets7 = (0, 3, 6)
    offsets5 = (0, 3)

    def sub_kernels(self, kernel7):
        steps = self.offsets7 if kernel7 else self.offsets5
        return [(oy, ox) for oy in steps for ox in steps]

    def rne(self, value, shift):
        if shift == 0:
            return value
        quotient = value >> shift
        remainder = value - (quotient << shift)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and quotient & 1):
            quotient += 1
        return quotient

    def saturate(self, value):
        return max(-128, min(127, value))

    def requantize(self, total, scale, shift):
        assert fits(total, OUTPUT_BITS), f"Y {total} exceeds {OUTPUT_BITS} bits"
        assert 0 <= scale < 1 << SCALE_BITS, f"scale {scale} out of range"
        assert 0 <= shift < 1 << SHIFT_BITS, f"shift {shift} out of range"
        product = total * scale
        assert fits(product, PRODUCT_BITS), f"product {product} exceeds {PRODUCT_BITS} bits"
        return self.saturate(self.rne(product, shift))

    def input_transform(self, d):
        bt = self.bt

        # build BT d one delivered row at a time, as the tile does
        rows = [[0] * 6 for _ in range(6)]
        for k in range(6):
            for r in range(6):
                coefficient = bt[r][k]
                if coefficient:
                    for col in range(6):
                        rows[r][col] += coefficient * d[k][col]

        # finish U = BT d BT' row by row
        u = [[sum(rows[r][k] * bt[col][k] for k in range(6)) for col in range(6)] for r in range(6)]
        for row in u:
            for value in row:
                assert fits(value, TRANSFORM_BITS), f"U {value} exceeds {TRANSFORM_BITS} bits"
        return u

    def output_transform(self, m):
        at = self.at

        # add each accumulator row's share into Y as it completes
        y = [[0] * 4 for _ in range(4)]
        for r in range(6):
            row = [sum(m[r][k] * at[b][k] for k in range(6)) for b in range(4)]
            for a in range(4):
                coefficient = at[a][r]
                if coefficient:
                    for b in range(4):
                        y[a][b] += coefficient * row[b]
                        assert fits(y[a][b], OUTPUT_BITS), f"Y {y[a][b]} exceeds {OUTPUT_BITS} bits"
        return y

    def window_transforms(self, window, kernel7):
        """U for every tile, channel and sub-kernel of one window, shared by all output channels."""
        for pixels in window:
            for row in pixels:
                for value in row:
                    assert fits(value, PIXEL_BITS), f"pixel {value} out of range"

        steps = self.sub_kernels(kernel7)
        transforms = {}
        for i in range(TILE_ROWS):
            for j in range(TILE_COLUMNS):
                per_tile = []
                for pixels in window:
                    per_channel = []
                    for oy, ox in steps:
                        top = TILE * i + oy
                        left = TILE * j + ox
                        d = [pixels[top + r][left:left + 6] for r in range(6)]
                        per_channel.append(self.input_transform(d))
                    per_tile.append(per_channel)
                transforms[i, j] = per_tile
        return transforms

    def channel_sums(self, transforms, weights):
        """Y of one output channel over the whole block, before requantization."""
        y = [[0] * BLOCK for _ in range(BLOCK)]
        for (i, j), per_tile in transforms.items():
            m = [[0] * 6 for _ in range(6)]
            for c, per_channel in enumerate(per_tile):
                for s, u in enumerate(per_channel):
                    w = weights[c][s]
                    for r in range(6):
                        u_row = u[r]
                        w_row = w[r]
                        m_row = m[r]
                        for col in range(6):
                            assert fits(w_row[col], WEIGHT_BITS), f"weight {w_row[col]} out of range"
                            m_row[col] += u_row[col] * w_row[col]
                            assert fits(m_row[col], ACCUMULATOR_BITS), f"accumulator {m_row[col]} exceeds {ACCUMULATOR_BITS} bits"
            tile_y = self.output_transform(m)
            for a in range(4):
                for b in range(4):
                    y[TILE * i + a][TILE * j + b] = tile_y[a][b]
        return y

    def requantize_block(self, y, scale, shift):
        return [[self.requantize(value, scale, shift) for value in row] for row in y]


# streams

def pack_bytes(values):
    word = 0
    for position, value in enumerate(values):
        word |= (value & 0xFF) << (8 * position)
    return word


def activation_row_order():
    return [6 * q + r for r in range(6) for q in range(4)]


def activation_beats(window):
    beats = []
    for pixels in window:
        for row in activation_row_order():
            beats.append(pack_bytes(pixels[row][0:16]))
            beats.append(pack_bytes(pixels[row][8:24]))
    return beats


def kernel_beats(weights, scale, shift):
    assert 0 <= scale < 1 << SCALE_BITS and 0 <= shift < 1 << SHIFT_BITS
    beats = [scale | (shift << 16)]

    # list the groups in step order, then five to a 256-bit row
    groups = [pack_bytes(w[u]) for per_channel in weights for w in per_channel for u in range(6)]
    for first in range(0, len(groups), GROUPS_PER_ROW):
        row = 0
        for position, group in enumerate(groups[first:first + GROUPS_PER_ROW]):
            row |= group << (48 * position)
        beats.append(row & ((1 << 128) - 1))
        beats.append(row >> 128)
    return beats


def result_beats(block):
    beats = []
    for i in range(TILE_ROWS):
        for j in range(TILE_COLUMNS):
            values = [block[TILE * i + a][TILE * j + b] for a in range(4) for b in range(4)]
            beats.append(pack_bytes(values))
    return beats
