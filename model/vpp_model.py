#!/usr/bin/env python3
import argparse
import math
import random
import sys

BASE = 0
FINAL = 1

CAMERAS = 6
CHANNELS = 16
COLUMNS = 64
ROWS = 32
BIAS_BINS = 32
SLICE_REGISTERS = 12 + 1 + BIAS_BINS      # matrix, enable, bias table

EXP = [32768, 31379, 30048, 28774, 27554, 26386, 25268, 24196,
       23170, 22188, 21247, 20347, 19484, 18658, 17867, 17109]


# BIT HELPERS

def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def pack_channels(channels):
    word = 0
    for k, value in enumerate(channels):
        word |= to_unsigned(value, 8) << (8 * k)
    return word


def unpack_channels(word):
    return [to_signed(word >> (8 * k), 8) for k in range(CHANNELS)]


# CONFIGURATION

class Configuration:
    """Register values as the ring writes them: unsigned 20-bit matrix words and 8-bit bias words."""

    def __init__(self):
        self.matrix = [[0] * 12 for _ in range(CAMERAS)]
        self.enable = [0] * CAMERAS
        self.bias = [[0] * BIAS_BINS for _ in range(CAMERAS)]

    def copy(self):
        other = Configuration()
        other.matrix = [list(row) for row in self.matrix]
        other.enable = list(self.enable)
        other.bias = [list(row) for row in self.bias]
        return other

    def registers(self, camera):
        return self.matrix[camera] + [self.enable[camera]] + self.bias[camera]


class Hit:
    def __init__(self, column, row, fraction_u, fraction_v, u, v, w, depth_bin=0, bias=0, view_valid=True):
        self.column = column
        self.row = row
        self.fraction_u = fraction_u
        self.fraction_v = fraction_v
        self.u = u
        self.v = v
        self.w = w
        self.depth_bin = depth_bin
        self.bias = bias
        self.view_valid = view_valid

    def taps(self):
        c1 = (self.column + 1) % COLUMNS
        r1 = (self.row + 1) % ROWS
        return [(self.column, self.row), (c1, self.row), (self.column, r1), (c1, r1)]


# PROJECTION

def leading_one(value):
    return value.bit_length() - 1


def reciprocal(w):
    n = leading_one(w)
    if n >= 12:
        mantissa = w >> (n - 12)
    else:
        mantissa = w << (12 - n)
    return n, (1 << 25) // mantissa


def homogeneous(matrix, x, y, z):
    centre = (2 * x + 1, 2 * y + 1, 2 * z + 1)
    result = []
    for i in range(3):
        m = [to_signed(matrix[4 * i + j], 20) for j in range(4)]
        acc = m[0] * centre[0] + m[1] * centre[1] + m[2] * centre[2] + (m[3] << 9)
        result.append(acc >> 7)
    return result


def project(matrix, enabled, x, y, z, revision=BASE, bias_table=None):
    """The hit of one camera, or None for a rejected view."""
    if not enabled:
        return None
    big_u, big_v, big_w = homogeneous(matrix, x, y, z)
    if big_w < 64 or big_u < 0 or big_v < 0:
        return None

    n, r = reciprocal(big_w)
    u = (big_u * r) >> (n + 7)
    v = (big_v * r) >> (n + 7)
    if u >= 4096 or v >= 2048:
        return None

    column = u >> 6
    row = v >> 6
    fraction_u = 0 if column == COLUMNS - 1 else u & 63
    fraction_v = 0 if row == ROWS - 1 else v & 63
    hit = Hit(column, row, fraction_u, fraction_v, u, v, big_w)

    if revision == FINAL:
        hit.depth_bin = 2 * (n - 6) + ((big_w >> (n - 1)) & 1)
        if hit.depth_bin >= BIAS_BINS:
            hit.view_valid = False
        else:
            hit.bias = to_signed(bias_table[hit.depth_bin], 8)
    return hit


def project_all(configuration, x, y, z, revision):
    return [project(configuration.matrix[camera], configuration.enable[camera], x, y, z,
                    revision, configuration.bias[camera])
            for camera in range(CAMERAS)]


# SAMPLING AND SCORE

def tap_weights(fraction_u, fraction_v):
    return [(64 - fraction_u) * (64 - fraction_v),
            fraction_u * (64 - fraction_v),
            (64 - fraction_u) * fraction_v,
            fraction_u * fraction_v]


def sample(feature_map, hit):
    """feature_map is indexed by {row, col} and holds lists of 16 signed channels."""
    weights = tap_weights(hit.fraction_u, hit.fraction_v)
    samples = []
    for k in range(CHANNELS):
        total = 0
        for (column, row), weight in zip(hit.taps(), weights):
            total += weight * feature_map[row * COLUMNS + column][k]
        samples.append((total + 2048) >> 12)
    return samples


def score(samples, query, bias=0, revision=BASE):
    total = sum(s * q for s, q in zip(samples, query))
    if revision == FINAL:
        total += bias * 256
    return to_signed(total, 20)


# FUSION

def exponent(d):
    if (d >> 8) >= 16:
        return 0
    return EXP[(d >> 4) & 15] >> (d >> 8)


def exponents(views):
    largest = max(view_score for view_score, _ in views)
    return [exponent(largest - view_score) for view_score, _ in views]


def softmax_weights(views, reciprocal_sum=None):
    """The view weights, from the exact 2^26 // S unless another reciprocal is given."""
    values = exponents(views)
    if reciprocal_sum is None:
        reciprocal_sum = (1 << 26) // sum(values)
    return [(e * reciprocal_sum) >> 11 for e in values]


def weighted_sum(weights, views):
    fused = []
    for k in range(CHANNELS):
        acc = sum(w * samples[k] for w, (_, samples) in zip(weights, views))
        fused.append(max(-128, min(127, (acc + (1 << 14)) >> 15)))
    return fused


def fuse(views):
    """views is a list of (score, samples); returns the 16 fused channels."""
    if not views:
        return [0] * CHANNELS
    return weighted_sum(softmax_weights(views), views)


def process_voxel(configuration, maps, voxel, revision):
    """voxel is (x, y, z, index, query); returns (index, views, fused channels)."""
    x, y, z, index, query = voxel
    views = []
    for camera, hit in enumerate(project_all(configuration, x, y, z, revision)):
        if hit is None or not hit.view_valid:
            continue
        samples = sample(maps[camera], hit)
        views.append((score(samples, query, hit.bias, revision), samples))
    return index, len(views), fuse(views)


def pack_result(result):
    index, views, fused = result
    return (index << 131) | (views << 128) | pack_channels(fused)


# SELF TEST

def project_float(matrix, x, y, z):
    point = (x + 0.5, y + 0.5, z + 0.5)
    values = []
    for i in range(3):
        m = [to_signed(matrix[4 * i + j], 20) for j in range(4)]
        values.append(sum(m[j] / 4096.0 * point[j] for j in range(3)) + m[3] / 16.0)
    if values[2] <= 0:
        return None
    return 64.0 * values[0] / values[2], 64.0 * values[1] / values[2]


def fuse_float(views):
    largest = max(view_score for view_score, _ in views)
    weights = [2.0 ** (-((largest - view_score) >> 4) / 16.0) for view_score, _ in views]
    total = sum(weights)
    return [sum(w * samples[k] for w, (_, samples) in zip(weights, views)) / total
            for k in range(CHANNELS)]


def camera_matrix(position, yaw, pitch, focal, scale):
    """A pinhole camera at position looking along yaw and pitch, as 20-bit register values."""
    forward = (math.cos(yaw) * math.cos(pitch), math.sin(yaw) * math.cos(pitch), math.sin(pitch))
    right = (math.sin(yaw), -math.cos(yaw), 0.0)
    down = (right[1] * forward[2] - right[2] * forward[1],
            right[2] * forward[0] - right[0] * forward[2],
            right[0] * forward[1] - right[1] * forward[0])
    rows = [[scale * (focal * right[j] + 32 * forward[j]) for j in range(3)],
            [scale * (focal * down[j] + 16 * forward[j]) for j in range(3)],
            [scale * forward[j] for j in range(3)]]
    matrix = []
    for row in rows:
        offset = -sum(row[j] * position[j] for j in range(3))
        matrix += [round(row[j] * 4096) for j in range(3)] + [round(offset * 16)]
    for value in matrix:
        if not -(1 << 19) <= value < (1 << 19):
            raise ValueError("matrix coefficient out of range")
    return [to_unsigned(m, 20) for m in matrix]


def self_test(trials=5000, seed=7):
    rng = random.Random(seed)
    failures = 0
    worst_u = 0.0
    worst_sample = 0.0
    worst_fused = 0.0
    hits = 0

    # projection against floating point
    for _ in range(trials):
        matrix = camera_matrix((rng.uniform(0, 1500), rng.uniform(0, 1500), rng.uniform(0, 100)),
                               rng.uniform(-math.pi, math.pi), rng.uniform(-0.2, 0.2),
                               rng.uniform(10, 60), rng.uniform(0.05, 0.2))
        x, y, z = rng.randrange(2048), rng.randrange(2048), rng.randrange(256)
        hit = project(matrix, True, x, y, z)
        exact = project_float(matrix, x, y, z)
        if hit is None or exact is None:
            continue
        hits += 1
        u_float, v_float = exact

        # U, V and W are truncated to 2^-6, which matters most close to the camera
        limit_u = 2.0 + (64.0 + u_float) / hit.w
        limit_v = 2.0 + (64.0 + v_float) / hit.w
        worst_u = max(worst_u, abs(hit.u - u_float) / limit_u, abs(hit.v - v_float) / limit_v)
        if abs(hit.u - u_float) > limit_u or abs(hit.v - v_float) > limit_v:
            failures += 1

    # bilinear sample against floating point
    feature_map = [[rng.randint(-128, 127) for _ in range(CHANNELS)] for _ in range(COLUMNS * ROWS)]
    for _ in range(2000):
        hit = Hit(rng.randrange(63), rng.randrange(31), rng.randrange(64), rng.randrange(64), 0, 0, 0)
        samples = sample(feature_map, hit)
        fu = hit.fraction_u / 64.0
        fv = hit.fraction_v / 64.0
        corners = [feature_map[row * COLUMNS + column] for column, row in hit.taps()]
        for k in range(CHANNELS):
            value = (corners[0][k] * (1 - fu) * (1 - fv) + corners[1][k] * fu * (1 - fv)
                     + corners[2][k] * (1 - fu) * fv + corners[3][k] * fu * fv)
            worst_sample = max(worst_sample, abs(samples[k] - value))
            if abs(samples[k] - value) > 0.5:
                failures += 1

    # edge replication: a plain camera with W = 64 maps x straight to u
    edge = [64, 0, 0, 0, 0, 64, 0, 0, 0, 0, 0, 16]
    uniform = [[100] * CHANNELS for _ in range(COLUMNS * ROWS)]
    for x, y in ((4080, 100), (100, 2016), (4095, 2047), (4080, 2040)):
        hit = project(edge, True, x, y, 0)
        if hit is None or (hit.u, hit.v) != (x, y) or sample(uniform, hit) != [100] * CHANNELS:
            failures += 1

    # softmax and weighted sum against floating point
    for _ in range(5000):
        count = rng.randint(1, 6)
        spread = rng.choice([64, 512, 4096, 40000])
        views = [(rng.randint(-spread, spread), [rng.randint(-128, 127) for _ in range(CHANNELS)])
                 for _ in range(count)]
        fused = fuse(views)
        error = max(abs(a - b) for a, b in zip(fused, fuse_float(views)))
        worst_fused = max(worst_fused, error)
        if error > 1.5:
            failures += 1
        if count == 1 and fused != views[0][1]:
            failures += 1

    # two depth bins an octave of W / 64, split at 1.5 times its lower bound
    for w in (64, 95, 96, 127, 128, 1 << 21, (1 << 22) - 1, 1 << 22):
        n, _ = reciprocal(w)
        depth_bin = 2 * (n - 6) + ((w >> (n - 1)) & 1)
        octave = math.floor(math.log2(w / 64.0))
        if depth_bin != 2 * octave + (1 if w >= 1.5 * 64 * 2 ** octave else 0):
            failures += 1

    print("projection hits %d, worst |u - 64 U/W| %.3f of its limit" % (hits, worst_u))
    print("worst sample error %.3f (limit 0.5)" % worst_sample)
    print("worst fused error against a floating-point softmax %.3f (limit 1.5)" % worst_fused)
    print("self test %s, %d failures" % ("passed" if failures == 0 else "FAILED", failures))
    return failures == 0


# COMMAND LINE

def main():
    parser = argparse.ArgumentParser(description="Wallaby-VPP reference model")
    commands = parser.add_subparsers(dest="command")
    commands.add_parser("selftest", help="compare the fixed-point model with floating point")
    single = commands.add_parser("project", help="project one voxel through one camera")
    single.add_argument("--revision", choices=["base", "final"], default="base")
    single.add_argument("--bias", type=lambda text: int(text, 0), default=0,
                        help="bias register value used for every depth bin")
    single.add_argument("matrix", nargs=12, type=lambda text: int(text, 0), help="12 signed coefficients")
    single.add_argument("voxel", nargs=3, type=int, help="x y z")
    arguments = parser.parse_args()

    if arguments.command == "project":
        matrix = [to_unsigned(m, 20) for m in arguments.matrix]
        revision = FINAL if arguments.revision == "final" else BASE
        hit = project(matrix, True, *arguments.voxel, revision, [arguments.bias] * BIAS_BINS)
        print("U V W", *homogeneous(matrix, *arguments.voxel))
        if hit is None:
            print("rejected")
            return 0
        print("u %d v %d column %d row %d fu %d fv %d" % (hit.u, hit.v, hit.column, hit.row,
                                                          hit.fraction_u, hit.fraction_v))
        if revision == FINAL:
            print("bin %d bias %d view %s" % (hit.depth_bin, hit.bias, "valid" if hit.view_valid else "dropped"))
        return 0
    return 0 if self_test() else 1


if __name__ == "__main__":
    sys.exit(main())
