#!/usr/bin/env python3
import argparse
import math
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import skd_arith  # noqa: E402

PIXEL_MAX = 4095
J_MAX = 25 * 16380 * 16380
TENSOR_ROWS = 7
# frame starts come at least this many steps apart, fewer than any real frame has
MARKER_SPACING = 32


def pack(fields):
    """fields is a list of (value, width) from the most significant down."""
    word = 0
    width = 0
    for value, bits in fields:
        word = (word << bits) | (value & ((1 << bits) - 1))
        width += bits
    return word, width


def write_hex(path, words, width):
    digits = (width + 3) // 4
    with open(path, "w") as out:
        for word in words:
            out.write(f"{word:0{digits}x}\n")


def write_records(folder, name, records):
    """records is a list of field lists; also writes NAME_count.hex."""
    words = []
    width = 0
    for fields in records:
        word, width = pack(fields)
        words.append(word)
    write_hex(folder / f"{name}.hex", words, width)
    write_hex(folder / f"{name}_count.hex", [len(words)], 32)
    return width


def random_config(rng):
    eps = rng.choice([0, 0, 1, 16, 4095, rng.randrange(4096), rng.randrange(64)])
    clamp = rng.choice([0, 63, 63, 48, rng.randrange(64)])
    strength = rng.choice([0, 63, 63, 16, rng.randrange(64)])
    return {"eps": eps, "clamp": clamp, "strength": strength}


# strips of seven rows for the tensor and the whole chain

def segment(rng, kind, length):
    rows = [[0] * length for _ in range(TENSOR_ROWS)]
    if kind == "noise":
        for r in range(TENSOR_ROWS):
            for x in range(length):
                rows[r][x] = rng.randrange(PIXEL_MAX + 1)
    elif kind == "low_noise":
        base = rng.randrange(PIXEL_MAX + 1)
        for r in range(TENSOR_ROWS):
            for x in range(length):
                rows[r][x] = min(PIXEL_MAX, max(0, base + rng.randrange(-3, 4)))
    elif kind == "flat":
        value = rng.choice([0, PIXEL_MAX, rng.randrange(PIXEL_MAX + 1)])
        for r in range(TENSOR_ROWS):
            for x in range(length):
                rows[r][x] = value
    elif kind == "edge":
        angle = rng.uniform(0, math.pi)
        contrast = rng.choice([1, 4, 64, 1000, PIXEL_MAX])
        low = rng.randrange(PIXEL_MAX + 1 - contrast)
        offset = rng.uniform(-3, length + 3)
        for r in range(TENSOR_ROWS):
            for x in range(length):
                side = (x - offset) * math.cos(angle) + (r - 3) * math.sin(angle)
                rows[r][x] = low + contrast if side > 0 else low
    elif kind == "ramp":
        slope_x = rng.uniform(-600, 600)
        slope_y = rng.uniform(-600, 600)
        base = rng.uniform(0, PIXEL_MAX)
        for r in range(TENSOR_ROWS):
            for x in range(length):
                rows[r][x] = int(min(PIXEL_MAX, max(0, base + slope_x * x + slope_y * r)))
    elif kind == "vertical_extreme":
        pattern = [0, 0, PIXEL_MAX, PIXEL_MAX]
        for r in range(TENSOR_ROWS):
            for x in range(length):
                rows[r][x] = pattern[x % 4]
    elif kind == "horizontal_extreme":
        pattern = [0, 0, PIXEL_MAX, PIXEL_MAX]
        for r in range(TENSOR_ROWS):
            for x in range(length):
                rows[r][x] = pattern[r % 4]
    elif kind == "diagonal_extreme":
        pattern = [0, 0, PIXEL_MAX, PIXEL_MAX]
        sign = rng.choice([1, -1])
        for r in range(TENSOR_ROWS):
            for x in range(length):
                rows[r][x] = pattern[(x + sign * r) % 4]
    elif kind == "checker":
        for r in range(TENSOR_ROWS):
            for x in range(length):
                rows[r][x] = PIXEL_MAX if (x + r) % 2 else 0
    elif kind == "dots":
        for r in range(TENSOR_ROWS):
            for x in range(length):
                rows[r][x] = PIXEL_MAX if rng.random() < 0.05 else 0
    else:
        raise ValueError(kind)
    return rows


SEGMENT_KINDS = ["noise", "low_noise", "flat", "edge", "edge", "edge", "ramp",
                 "vertical_extreme", "horizontal_extreme", "diagonal_extreme",
                 "checker", "dots"]


def make_strip(rng, columns):
    rows = [[] for _ in range(TENSOR_ROWS)]
    while len(rows[0]) < columns:
        kind = rng.choice(SEGMENT_KINDS)
        part = segment(rng, kind, rng.randrange(6, 40))
        for r in range(TENSOR_ROWS):
            rows[r].extend(part[r])
    return [row[:columns] for row in rows]


def make_steps(rng, count):
    """Gap before each step, start-of-frame markers and the frame's fields."""
    steps = []
    config = random_config(rng)
    since_marker = 0
    for t in range(count):
        sof = 0
        if t == 0 or (since_marker >= MARKER_SPACING and rng.random() < 0.03):
            sof = 1
            config = random_config(rng)
            since_marker = 0
        since_marker += 1
        gap = rng.choice([0] * 12 + [1, 1, 2, 3, 7, rng.randrange(40)])
        steps.append((gap, sof, dict(config)))
    return steps


def strip_vectors(folder, rng, columns):
    strip = make_strip(rng, columns + 2)
    grid = lambda x, y: strip[y][x]  # noqa: E731
    steps = make_steps(rng, columns)

    column_records = []
    for x in range(columns + 2):
        fields = [(strip[r][x], 12) for r in reversed(range(TENSOR_ROWS))]
        column_records.append(fields)
    write_records(folder, "strip_columns", column_records)

    step_records = []
    for gap, sof, config in steps:
        step_records.append([(gap, 8), (sof, 1), (config["eps"], 12),
                             (config["clamp"], 6), (config["strength"], 6)])
    write_records(folder, "strip_steps", step_records)

    # step t reads columns t, t+1, t+2, so its tensor is centred on column t-1
    tensor_records = []
    for t in range(columns):
        if t >= 4:
            j11, j22, j12 = skd_arith.tensor(grid, t - 1, 3)
            tensor_records.append([(1, 1), (j11, 33), (j22, 33), (j12, 34)])
        else:
            tensor_records.append([(0, 1), (0, 33), (0, 33), (0, 34)])
    write_records(folder, "strip_tensor", tensor_records)

    for kernel in (7, 5):
        radius = kernel // 2
        pixel_records = []
        for t, (gap, sof, config) in enumerate(steps):
            if t >= 4:
                pixel = skd_arith.filter_pixel(grid, t - 1, 3, config, radius)
                pixel_records.append([(1, 1), (pixel, 12)])
            else:
                pixel_records.append([(0, 1), (0, 12)])
        write_records(folder, f"strip_pixel_k{kernel}", pixel_records)
    return strip, steps


# steering

def schwarz_tensor(rng):
    """A tensor that obeys J12^2 <= J11 * J22, as every sum of products does."""
    def magnitude():
        choice = rng.random()
        if choice < 0.08:
            return 0
        if choice < 0.14:
            return J_MAX
        return int(10 ** rng.uniform(0, math.log10(J_MAX)))
    j11 = magnitude()
    j22 = magnitude() if rng.random() < 0.8 else j11
    bound = math.isqrt(j11 * j22)
    choice = rng.random()
    if choice < 0.15:
        j12 = bound
    elif choice < 0.3:
        j12 = -bound
    elif choice < 0.4:
        j12 = 0
    else:
        j12 = rng.randint(-bound, bound)
    return j11, j22, j12


def steer_vectors(folder, rng, count, strip):
    grid = lambda x, y: strip[y][x]  # noqa: E731
    columns = len(strip[0])
    records_in = []
    records_out = []
    counts = {"trace_zero": 0, "root_zero": 0, "clamped": 0, "shift_left": 0,
              "shift_right": 0, "strength_zero": 0, "strength_max": 0, "clamp_max": 0}
    config = random_config(rng)
    since_marker = 0
    for index in range(count):
        sof = 0
        if index == 0 or (since_marker >= MARKER_SPACING and rng.random() < 0.05):
            sof = 1
            config = random_config(rng)
            since_marker = 0
        since_marker += 1
        kind = rng.random()
        if kind < 0.35:
            x = rng.randrange(4, columns - 3)
            j11, j22, j12 = skd_arith.tensor(grid, x, 3)
        elif kind < 0.9:
            j11, j22, j12 = schwarz_tensor(rng)
        elif kind < 0.95:
            j11 = j22 = rng.choice([0, 1, 255, J_MAX, rng.randrange(J_MAX)])
            j12 = 0
        else:
            j11 = j22 = j12 = 0
        a, b, c, steps = skd_arith.steer(j11, j22, j12, config["strength"],
                                         config["clamp"], config["eps"])
        trace = j11 + j22 + config["eps"] * 256
        counts["trace_zero"] += trace == 0
        counts["root_zero"] += steps["d"] == 0
        counts["clamped"] += steps["an"] == config["clamp"] * 16 and steps["d"] > 0
        counts["shift_left"] += 0 < trace < 1 << 15
        counts["shift_right"] += trace >= 1 << 16
        counts["strength_zero"] += config["strength"] == 0
        counts["strength_max"] += config["strength"] == 63
        counts["clamp_max"] += config["clamp"] == 63
        gap = rng.choice([0] * 10 + [1, 2, 5, rng.randrange(30)])
        records_in.append([(gap, 8), (sof, 1), (config["eps"], 12), (config["clamp"], 6),
                           (config["strength"], 6), (j11, 33), (j22, 33), (j12, 34)])
        records_out.append([(a, 11), (b, 11), (c, 11)])
    write_records(folder, "steer_in", records_in)
    write_records(folder, "steer_out", records_out)
    return counts


# weights, accumulation and normalization

def random_coefficients(rng, strip):
    choice = rng.random()
    if choice < 0.4:
        grid = lambda x, y: strip[y][x]  # noqa: E731
        x = rng.randrange(4, len(strip[0]) - 3)
        config = random_config(rng)
        j11, j22, j12 = skd_arith.tensor(grid, x, 3)
        a, b, c, _ = skd_arith.steer(j11, j22, j12, config["strength"], config["clamp"],
                                     config["eps"])
        return a, b, c
    if choice < 0.5:
        return 0, 0, 0
    if choice < 0.6:
        return 2047, rng.choice([-1024, 1023]), 2047
    if choice < 0.75:
        return rng.randrange(40), rng.randrange(-40, 40), rng.randrange(40)
    return rng.randrange(2048), rng.randrange(-1024, 1024), rng.randrange(2048)


def random_window(rng, kernel):
    kind = rng.random()
    if kind < 0.1:
        return [[PIXEL_MAX] * kernel for _ in range(kernel)]
    if kind < 0.15:
        return [[0] * kernel for _ in range(kernel)]
    return [[rng.randrange(PIXEL_MAX + 1) for _ in range(kernel)] for _ in range(kernel)]


def weights_vectors(folder, rng, count, strip):
    counts = {}
    for kernel in (7, 5):
        radius = kernel // 2
        pairs = skd_arith.pair_offsets(radius)
        records_in = []
        records_out = []
        accumulate_in = []
        accumulate_out = []
        saturated = 0
        vanished = 0
        passed = 0
        for _ in range(count):
            a, b, c = random_coefficients(rng, strip)
            passed += a == 0 and c == 0
            window = random_window(rng, kernel)
            pixel = lambda dx, dy: window[dx + radius][dy + radius]  # noqa: E731
            fields = [(gap_choice(rng), 8), (a, 11), (b, 11), (c, 11)]
            for column in reversed(range(kernel)):
                for row in reversed(range(kernel)):
                    fields.append((window[column][row], 12))
            records_in.append(fields)
            weights = []
            products = []
            for dx, dy in pairs:
                w = skd_arith.pair_weight(a, b, c, dx, dy)
                pp = pixel(dx, dy) + pixel(-dx, -dy)
                weights.append(w)
                products.append(w * pp)
                raw = a * dx * dx + 2 * b * dx * dy + c * dy * dy
                saturated += raw < 0
                vanished += w == 0
            centre = pixel(0, 0)
            fields = [(centre, 12)]
            fields += [(w, 16) for w in reversed(weights)]
            fields += [(p, 29) for p in reversed(products)]
            records_out.append(fields)
            # accumulation takes what the weight array gives
            num = skd_arith.CENTRE_WEIGHT * centre + sum(products)
            den = skd_arith.CENTRE_WEIGHT + 2 * sum(weights)
            parts = [(w * ((pixel(dx, dy) + pixel(-dx, -dy)) >> 7), 22)
                     for w, (dx, dy) in zip(weights, pairs)]
            parts += [(w * ((pixel(dx, dy) + pixel(-dx, -dy)) & 127), 23)
                      for w, (dx, dy) in zip(weights, pairs)]
            accumulate_in.append([(gap_choice(rng), 8), (centre, 12)]
                                 + [(w, 16) for w in reversed(weights)]
                                 + list(reversed(parts[:len(pairs)]))
                                 + list(reversed(parts[len(pairs):])))
            accumulate_out.append([(num, 33), (den, 21)])
        write_records(folder, f"weights_in_k{kernel}", records_in)
        write_records(folder, f"weights_out_k{kernel}", records_out)
        write_records(folder, f"accumulate_in_k{kernel}", accumulate_in)
        write_records(folder, f"accumulate_out_k{kernel}", accumulate_out)
        counts[f"k{kernel}_saturated_offsets"] = saturated
        counts[f"k{kernel}_zero_weights"] = vanished
        counts[f"k{kernel}_pass_through"] = passed
    return counts


def gap_choice(rng):
    return rng.choice([0] * 10 + [1, 2, 6, rng.randrange(20)])


def normalize_vectors(folder, rng, count):
    records_in = []
    records_out = []
    for _ in range(count):
        choice = rng.random()
        den = rng.choice([32768, 32768 + 2 * rng.randrange(24 * 32769),
                          32768 + 2 * 24 * 32768, 32768 + 2 * rng.randrange(300)])
        if choice < 0.3:
            num = rng.randrange(PIXEL_MAX * den + 1)
        elif choice < 0.5:
            # ties and their neighbours of the half-up rounding
            target = rng.randrange(1, 2 * PIXEL_MAX)
            num = (target * den) // 2 + rng.choice([-1, 0, 1])
            num = min(max(num, 0), PIXEL_MAX * den)
        elif choice < 0.6:
            num = PIXEL_MAX * den
        elif choice < 0.7:
            num = 0
        else:
            num = rng.randrange(PIXEL_MAX + 1) * den + rng.randrange(den)
            num = min(num, PIXEL_MAX * den)
        pixel = min((2 * num + den) // (2 * den), PIXEL_MAX)
        records_in.append([(gap_choice(rng), 8), (num, 33), (den, 21)])
        records_out.append([(pixel, 12)])
    write_records(folder, "normalize_in", records_in)
    write_records(folder, "normalize_out", records_out)


def main():
    parser = argparse.ArgumentParser(description="Write the datapath unit vectors, with results of the reference model, for $readmemh.")
    parser.add_argument("--out", default=str(ROOT / "build" / "datapath" / "vectors"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--columns", type=int, default=8000)
    parser.add_argument("--count", type=int, default=20000)
    args = parser.parse_args()

    folder = Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    rng = random.Random(args.seed)

    strip, _ = strip_vectors(folder, rng, args.columns)
    counts = steer_vectors(folder, rng, args.count, strip)
    counts.update(weights_vectors(folder, rng, args.count, strip))
    normalize_vectors(folder, rng, args.count)
    for name, value in counts.items():
        print(f"{name}: {value}")
    print(f"vectors in {folder}")


if __name__ == "__main__":
    main()
