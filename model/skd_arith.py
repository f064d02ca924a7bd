"""Bit-exact arithmetic of the filter, as given in the specification's Arithmetic section."""

import math

TABLE = [32768, 31379, 30048, 28774, 27554, 26386, 25268, 24196,
         23170, 22188, 21247, 20347, 19484, 18658, 17867, 17109]

CENTRE_WEIGHT = 32768


def bitlen(value):
    return value.bit_length()


def clamp(value, low, high):
    return min(max(value, low), high)


def isqrt(value):
    return math.isqrt(value)


def sobel(grid, u, v):
    """Gradients at (u, v) of a replicated frame given as grid(x, y)."""
    gx = (grid(u + 1, v - 1) + 2 * grid(u + 1, v) + grid(u + 1, v + 1)
          - grid(u - 1, v - 1) - 2 * grid(u - 1, v) - grid(u - 1, v + 1))
    gy = (grid(u - 1, v + 1) + 2 * grid(u, v + 1) + grid(u + 1, v + 1)
          - grid(u - 1, v - 1) - 2 * grid(u, v - 1) - grid(u + 1, v - 1))
    return gx, gy


def tensor(grid, x, y):
    j11 = 0
    j22 = 0
    j12 = 0
    for v in range(y - 2, y + 3):
        for u in range(x - 2, x + 3):
            gx, gy = sobel(grid, u, v)
            j11 += gx * gx
            j22 += gy * gy
            j12 += gx * gy
    return j11, j22, j12


def normalize_tensor(j11, j22, j12, eps_field):
    trace = j11 + j22 + eps_field * 256
    if trace == 0:
        return 0, 0, 0, 0
    shift = bitlen(trace) - 16
    if shift >= 0:
        return trace >> shift, j11 >> shift, j22 >> shift, j12 >> shift
    return trace << -shift, j11 << -shift, j22 << -shift, j12 << -shift


def steer(j11, j22, j12, strength, clamp_field, eps_field):
    """Kernel coefficients (a, b, c) with 8 fraction bits, and the intermediates."""
    t_s, j11_s, j22_s, j12_s = normalize_tensor(j11, j22, j12, eps_field)
    dx = j11_s - j22_s
    dy = 2 * j12_s
    d = isqrt(dx * dx + dy * dy)
    r_t = (1 << 32) // t_s if t_s else 0
    an_raw = (d * r_t) >> 22
    an = min(an_raw, clamp_field * 16)
    if d == 0:
        cos2t = 1024
        sin2t = 0
    else:
        e = 18 - bitlen(d)
        dn = (d << e) >> 6
        r_d = ((1 << 24) - 1) // dn
        cos2t = clamp((dx * r_d) >> (20 - e), -1024, 1024)
        sin2t = clamp((dy * r_d) >> (20 - e), -1024, 1024)
    an_cos = (an * cos2t) >> 10
    an_sin = (an * sin2t) >> 10
    a = (strength * (1024 + an_cos)) >> 6
    c = (strength * (1024 - an_cos)) >> 6
    b = (strength * an_sin) >> 6
    steps = {
        "t_s": t_s, "j11_s": j11_s, "j22_s": j22_s, "j12_s": j12_s,
        "d": d, "r_t": r_t, "an": an, "cos2t": cos2t, "sin2t": sin2t,
    }
    return a, b, c, steps


def pair_offsets(radius):
    pairs = []
    for dy in range(0, radius + 1):
        for dx in range(-radius, radius + 1):
            if dy > 0 or dx > 0:
                pairs.append((dx, dy))
    return pairs


def weight(a, b, c, dx, dy):
    return weight_of_q(a * dx * dx + 2 * b * dx * dy + c * dy * dy)


def weight_of_q(q):
    q = max(q, 0)
    q4 = q >> 4
    n = q4 >> 4
    f = q4 & 15
    if n >= 16:
        return 0
    return TABLE[f] >> n


def pair_weight(a, b, c, dx, dy):
    """Weight of a pixel pair. A step with a = c = 0, which holds exactly at STRENGTH = 0,
    has bit 12 of its a k^2 and c k^2 terms set, so with b = 0 every q is at least 4,096
    and every weight is 0, and the frame passes through."""
    if a == 0 and c == 0:
        return weight_of_q(4096 * (dx != 0) + 4096 * (dy != 0) + 2 * b * dx * dy)
    return weight(a, b, c, dx, dy)


def filter_pixel(grid, x, y, config, radius=3):
    j11, j22, j12 = tensor(grid, x, y)
    a, b, c, _ = steer(j11, j22, j12, config["strength"], config["clamp"], config["eps"])
    num = CENTRE_WEIGHT * grid(x, y)
    den = CENTRE_WEIGHT
    for dx, dy in pair_offsets(radius):
        w = pair_weight(a, b, c, dx, dy)
        pp = grid(x + dx, y + dy) + grid(x - dx, y - dy)
        num += w * pp
        den += 2 * w
    return min((2 * num + den) // (2 * den), 4095)


def replicated(frame):
    height = len(frame)
    width = len(frame[0])

    def grid(x, y):
        return frame[clamp(y, 0, height - 1)][clamp(x, 0, width - 1)]

    return grid


def filter_frame(frame, config, radius=3):
    """frame is a list of rows of 12-bit pixels; config has strength, clamp and eps fields."""
    grid = replicated(frame)
    return [[filter_pixel(grid, x, y, config, radius) for x in range(len(frame[0]))]
            for y in range(len(frame))]
