import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import skd_arith  # noqa: E402
import skd_model  # noqa: E402
from skd_model import Config, Stream, run_stream  # noqa: E402


def small_config(**fields):
    values = {"width": 16, "height": 8, "strength": 16, "clamp": 48, "eps": 16}
    values.update(fields)
    return Config(**values)


def line_beats(values, first=False, last=True):
    beats = []
    for index, value in enumerate(values):
        beats.append((value, int(first and index == 0), int(last and index == len(values) - 1)))
    return beats


def frame_beats(rows):
    beats = []
    for number, row in enumerate(rows):
        beats += line_beats(row, first=number == 0)
    return beats


def counting_rows(width, height, base=0):
    return [[(base + 16 * y + x) % 4096 for x in range(width)] for y in range(height)]


# arithmetic

def test_flat_tensor_steers_isotropic():
    a, b, c, steps = skd_arith.steer(0, 0, 0, strength=16, clamp_field=48, eps_field=0)
    assert steps["t_s"] == 0
    assert steps["d"] == 0
    assert steps["r_t"] == 0
    assert steps["an"] == 0
    assert (steps["cos2t"], steps["sin2t"]) == (1024, 0)
    # s = 1.0 gives a = c = 1.0 with 8 fraction bits
    assert (a, b, c) == (256, 0, 256)


def test_flat_weights_by_hand():
    # q = 256 (dx^2 + dy^2): q4 = 16 (dx^2 + dy^2), n = dx^2 + dy^2, f = 0
    assert skd_arith.weight(256, 0, 256, 1, 0) == 16384
    assert skd_arith.weight(256, 0, 256, 1, 1) == 8192
    assert skd_arith.weight(256, 0, 256, 2, 0) == 2048
    assert skd_arith.weight(256, 0, 256, 2, 1) == 1024
    assert skd_arith.weight(256, 0, 256, 3, 0) == 64
    assert skd_arith.weight(256, 0, 256, 3, 2) == 4
    assert skd_arith.weight(256, 0, 256, 3, 3) == 0


def test_flat_image_passes_through():
    for value in (0, 1, 2047, 4095):
        frame = [[value] * 16 for _ in range(8)]
        for strength in (0, 16, 63):
            config = small_config(strength=strength, eps=0)
            out = skd_model.filter_frame_fast(frame, config)
            assert (out == value).all()
    frame = [[1234] * 16 for _ in range(8)]
    assert skd_arith.filter_frame(frame, small_config(eps=0).arith()) == frame


def test_extreme_gradient_keeps_j12_sign():
    # gx = gy = 16380 at all 25 taps: J11 = J22 = J12 = 25 * 16380^2
    j = 25 * 16380 * 16380
    assert j == 6_707_610_000
    a, b, c, steps = skd_arith.steer(j, j, j, strength=16, clamp_field=48, eps_field=16)
    # T = 13,415,224,096 has 34 bits, so every term shifts right by 18
    assert steps["t_s"] == 51175
    assert steps["j11_s"] == steps["j22_s"] == steps["j12_s"] == 25587
    assert steps["d"] == 51174
    assert steps["r_t"] == 83927
    assert (steps["cos2t"], steps["sin2t"]) == (0, 1024)
    # an_raw = 1023, clamped to 48 * 16
    assert steps["an"] == 768
    assert (a, c) == (256, 256)
    assert b == 192


def test_review_gradient_case_keeps_j12_sign():
    # gx = gy = 8000 at all taps; a 16-bit signed J12 would read 48,828 as negative
    j = 25 * 8000 * 8000
    a, b, c, steps = skd_arith.steer(j, j, j, strength=16, clamp_field=48, eps_field=16)
    assert steps["j12_s"] == steps["j11_s"] == 24414
    assert steps["t_s"] == 48828
    assert steps["sin2t"] == 1024
    assert b > 0


def test_saturated_diagonal_edges():
    size = 24
    rising = [[4095 if x + y > size else 0 for x in range(size)] for y in range(size)]
    falling = [[4095 if x - y > 0 else 0 for x in range(size)] for y in range(size)]
    for frame, sign in ((rising, 1), (falling, -1)):
        grid = skd_arith.replicated(frame)
        x = 12
        y = size - 12 if sign > 0 else 12
        j11, j22, j12 = skd_arith.tensor(grid, x, y)
        # a step along a diagonal has gx = sign * gy at every tap
        assert j11 == j22 == sign * j12
        assert j11 > 2 ** 30
        _, b, _, steps = skd_arith.steer(j11, j22, j12, 16, 48, 16)
        # the shift rounds a negative J12 down by one
        assert steps["j12_s"] == sign * steps["j11_s"] - (sign < 0)
        assert steps["cos2t"] == 0
        assert steps["sin2t"] == sign * 1024
        assert b * sign > 0
        out = skd_model.filter_frame_fast(frame, small_config(width=size, height=size))
        assert out.tolist() == skd_arith.filter_frame(frame, small_config().arith())


def test_anisotropy_adds_eps_before_shift():
    # J22 = J12 = 0 and eps = 4,096: exact a_n = J11 / (J11 + 4096)
    cases = [
        (2 ** 15, 36864, 116508, 910),
        (2 ** 20, 32896, 130561, 1020),
        (2 ** 30, 32768, 131072, 1024),
    ]
    for j11, t_s, r_t, an_raw in cases:
        _, _, _, steps = skd_arith.steer(j11, 0, 0, strength=16, clamp_field=63, eps_field=16)
        assert steps["t_s"] == t_s
        assert steps["d"] == 32768
        assert steps["r_t"] == r_t
        assert (steps["d"] * steps["r_t"]) >> 22 == an_raw
        assert steps["an"] == min(an_raw, 63 * 16)
        exact = 1024 * j11 / (j11 + 4096)
        assert abs(an_raw - exact) <= 1


def test_edge_contrast_raises_anisotropy():
    anisotropy = []
    for contrast in (2, 16, 128, 1024, 4095):
        frame = [[contrast if x >= 8 else 0 for x in range(16)] for _ in range(16)]
        grid = skd_arith.replicated(frame)
        j11, j22, j12 = skd_arith.tensor(grid, 8, 8)
        assert j22 == 0 and j12 == 0
        _, _, _, steps = skd_arith.steer(j11, j22, j12, 16, 63, 16)
        exact = 1024 * j11 / (j11 + 4096)
        assert abs(steps["an"] - min(exact, 1008)) <= 1
        anisotropy.append(steps["an"])
    assert anisotropy == sorted(anisotropy)
    assert anisotropy[0] < 300
    assert anisotropy[-1] == 1008


def test_centre_weight():
    for a, b, c in ((0, 0, 0), (2000, -993, 2000), (11, -15, 20)):
        assert skd_arith.weight(a, b, c, 0, 0) == skd_arith.CENTRE_WEIGHT == 32768
    # the centre of an impulse sees J11 = J22 and J12 = 0, so D = 0 and s = 63/16 gives
    # a = c = 1008: w = 2138 at distance 1, 139 on the diagonal, 0 further out
    assert skd_arith.weight(1008, 0, 1008, 1, 0) == 2138
    assert skd_arith.weight(1008, 0, 1008, 1, 1) == 139
    assert skd_arith.weight(1008, 0, 1008, 2, 0) == 0
    den = 32768 + 2 * (2 * 2138 + 2 * 139)
    assert den == 41876
    for value, expected in ((100, 78), (4095, 3204)):
        frame = [[0] * 16 for _ in range(16)]
        frame[8][8] = value
        config = {"strength": 63, "clamp": 48, "eps": 4095}
        assert skd_arith.filter_pixel(skd_arith.replicated(frame), 8, 8, config) == expected


def test_q_saturates_at_zero():
    # s = 1/16, an = 933, cos2t = -285, sin2t = -984 give a = 11, b = -15, c = 20
    an_cos = (933 * -285) >> 10
    an_sin = (933 * -984) >> 10
    assert (an_cos, an_sin) == (-260, -897)
    a = (1 * (1024 + an_cos)) >> 6
    c = (1 * (1024 - an_cos)) >> 6
    b = (1 * an_sin) >> 6
    assert (a, b, c) == (11, -15, 20)
    # q(3, 2) = 99 - 180 + 80 = -1, saturated to 0
    assert a * 9 + 2 * b * 6 + c * 4 == -1
    assert skd_arith.weight(a, b, c, 3, 2) == 32768
    assert skd_arith.weight(a, b, c, -3, -2) == 32768
    w, negative = skd_model.weight_fast(np.array([a]), np.array([b]), np.array([c]), 3, 2)
    assert w.tolist() == [32768] and negative == 1


def release_one_frame(frame, config, radius=3):
    """The filter as release 1.0 computed it, with every pair weight taken from q."""
    grid = skd_arith.replicated(frame)
    out = []
    for y in range(len(frame)):
        row = []
        for x in range(len(frame[0])):
            j11, j22, j12 = skd_arith.tensor(grid, x, y)
            a, b, c, _ = skd_arith.steer(j11, j22, j12, config.strength, config.clamp, config.eps)
            num = skd_arith.CENTRE_WEIGHT * grid(x, y)
            den = skd_arith.CENTRE_WEIGHT
            for dx, dy in skd_arith.pair_offsets(radius):
                w = skd_arith.weight(a, b, c, dx, dy)
                num += w * (grid(x + dx, y + dy) + grid(x - dx, y - dy))
                den += 2 * w
            row.append(min((2 * num + den) // (2 * den), 4095))
        out.append(row)
    return out


def test_release_one_strength_zero_was_box_mean():
    rng = np.random.default_rng(5)
    frame = rng.integers(0, 4096, size=(8, 16))
    out = np.array(release_one_frame(frame.tolist(), small_config(strength=0)))
    padded = np.pad(frame, 3, mode="edge")
    box = sum(padded[3 + dy:11 + dy, 3 + dx:19 + dx] for dy in range(-3, 4) for dx in range(-3, 4))
    assert (out == (2 * box + 49) // 98).all()


def test_strength_zero_passes_through():
    rng = np.random.default_rng(21)
    frames = [np.full((8, 16), value) for value in (0, 100, 4095)]
    frames += [rng.integers(0, 4096, size=(8, 16)), rng.integers(0, 4096, size=(11, 19)),
               (rng.integers(0, 2, size=(9, 17)) * 4095)]
    configs = [small_config(strength=0), small_config(strength=0, clamp=63, eps=0),
               small_config(strength=0, clamp=0, eps=4095)]
    for frame in frames:
        for config in configs:
            for radius in (3, 2):
                # every position, the borders included
                assert (skd_model.filter_frame_fast(frame, config, radius) == frame).all()
                assert skd_arith.filter_frame(frame.tolist(), config.arith(), radius) == frame.tolist()
    # q saturated at zero still gives no pair weight
    a, b, c = 0, -15, 0
    assert a * 9 + 2 * b * 6 + c * 4 < 0
    assert skd_arith.pair_weight(a, b, c, 3, 2) == 0


def test_strength_one_keeps_a_or_c_at_sixteen():
    # every anisotropy up to the largest clamp against every cos2t
    an = np.arange(0, 63 * 16 + 1, dtype=np.int64)[:, None]
    cos2t = np.arange(-1024, 1025, dtype=np.int64)[None, :]
    an_cos = (an * cos2t) >> 10
    assert an_cos.min() == -1008 and an_cos.max() == 1008
    for strength in range(0, 64):
        a = (strength * (1024 + an_cos)) >> 6
        c = (strength * (1024 - an_cos)) >> 6
        if strength == 0:
            assert (a == 0).all() and (c == 0).all()
        else:
            assert np.maximum(a, c).min() >= 16
    # at the clamp one of the two vanishes at STRENGTH = 1, so both are decoded
    j = 25 * 16380 * 16380
    for j11, j22, j12 in ((j, 0, 0), (0, j, 0), (j, j, 0), (j, j, j), (j, j, -j)):
        for clamp_field, eps_field in ((63, 0), (48, 16), (0, 4095)):
            a, b, c, _ = skd_arith.steer(j11, j22, j12, 1, clamp_field, eps_field)
            assert max(a, c) >= 16
            a, b, c, _ = skd_arith.steer(j11, j22, j12, 0, clamp_field, eps_field)
            assert (a, b, c) == (0, 0, 0)
    a, _, c, _ = skd_arith.steer(j, 0, 0, 1, 63, 0)
    assert (a, c) == (31, 0)
    a, _, c, _ = skd_arith.steer(0, j, 0, 1, 63, 0)
    assert (a, c) == (0, 31)


def test_strength_one_filters_as_release_one():
    rng = np.random.default_rng(23)
    config = small_config(strength=1, clamp=63, eps=0)
    vertical = np.where(np.arange(16) >= 8, 3900, 100)[None, :] + rng.integers(0, 196, size=(12, 16))
    horizontal = np.where(np.arange(12) >= 6, 3900, 100)[:, None] + rng.integers(0, 196, size=(12, 16))
    for frame in (rng.integers(0, 4096, size=(8, 16)), vertical, horizontal):
        out = skd_model.filter_frame_fast(frame, config)
        expected = release_one_frame(frame.tolist(), config)
        assert out.tolist() == expected
        assert skd_arith.filter_frame(frame.tolist(), config.arith()) == expected
        assert (out != frame).any()
    # steps at the edges with one of a and c at 0 are filtered
    for frame, first, second in ((vertical, 0, 2), (horizontal, 2, 0)):
        coefficients = skd_model.steer_fast(*skd_model.tensor_fast(frame), config)
        one_sided = (coefficients[first] > 0) & (coefficients[second] == 0)
        assert one_sided.any()
        out = skd_model.filter_frame_fast(frame, config)
        assert (out[one_sided] != frame[one_sided]).any()


def test_pass_through_follows_each_frame():
    rng = np.random.default_rng(25)
    pictures = [rng.integers(0, 4096, size=(8, 16)) for _ in range(3)]
    stream = Stream(small_config())
    for picture, strength in zip(pictures, (16, 0, 16)):
        stream.update(small_config(strength=strength))
        for data, tuser, tlast in frame_beats(picture.tolist()):
            stream.beat(data, tuser, tlast)
    frames = stream.frames
    assert [frame.config.strength for frame in frames] == [16, 0, 16]
    outputs = [frame.filtered() for frame in frames]
    assert (outputs[1] == pictures[1]).all()
    for number in (0, 2):
        assert outputs[number].tolist() == release_one_frame(pictures[number].tolist(), frames[number].config)
        # the first and the last pixel, next to the pass-through frame, are filtered
        assert outputs[number][0, 0] != pictures[number][0, 0]
        assert outputs[number][-1, -1] != pictures[number][-1, -1]


def test_fast_path_matches_arithmetic():
    rng = np.random.default_rng(11)
    configs = [
        small_config(),
        small_config(strength=63, clamp=63, eps=0),
        small_config(strength=1, clamp=63, eps=0),
        small_config(strength=40, clamp=0, eps=4095),
        small_config(strength=0, clamp=20, eps=300),
    ]
    frames = [
        rng.integers(0, 4096, size=(8, 16)),
        np.clip(rng.normal(2000, 300, size=(10, 20)), 0, 4095).astype(np.int64),
        (rng.integers(0, 2, size=(9, 17)) * 4095),
        np.add.outer(np.arange(12) * 150, np.arange(18) * 90) % 4096,
    ]
    for frame in frames:
        for config in configs:
            for radius in (3, 2):
                fast = skd_model.filter_frame_fast(frame, config, radius)
                slow = skd_arith.filter_frame(frame.tolist(), config.arith(), radius)
                assert fast.tolist() == slow


def test_fast_path_reaches_q_saturation():
    # a disc's rim steers every direction at the anisotropy clamp
    rows, columns = np.mgrid[0:16, 0:32]
    frame = np.where((columns - 16) ** 2 + (rows - 8) ** 2 < 49, 4095, 0).astype(np.int64)
    counters = {}
    config = small_config(width=32, height=16, strength=1, clamp=63, eps=0)
    fast = skd_model.filter_frame_fast(frame, config, counters=counters)
    assert counters["q_saturated"] > 0
    assert fast.tolist() == skd_arith.filter_frame(frame.tolist(), config.arith())


# 5x5 window

def ring_weighted_zero(frame, config):
    """The 7x7 sums with every pair outside the 5x5 window weighted 0."""
    grid = skd_arith.replicated(frame)
    out = []
    for y in range(len(frame)):
        row = []
        for x in range(len(frame[0])):
            j11, j22, j12 = skd_arith.tensor(grid, x, y)
            a, b, c, _ = skd_arith.steer(j11, j22, j12, config.strength, config.clamp, config.eps)
            num = skd_arith.CENTRE_WEIGHT * grid(x, y)
            den = skd_arith.CENTRE_WEIGHT
            for dx, dy in skd_arith.pair_offsets(3):
                w = skd_arith.pair_weight(a, b, c, dx, dy)
                if max(abs(dx), abs(dy)) == 3:
                    w = 0
                num += w * (grid(x + dx, y + dy) + grid(x - dx, y - dy))
                den += 2 * w
            row.append(min((2 * num + den) // (2 * den), 4095))
        out.append(row)
    return out


def test_radius_two_has_twelve_pairs():
    pairs = skd_arith.pair_offsets(2)
    assert len(pairs) == 12
    assert set(pairs) == {(dx, dy) for dx, dy in skd_arith.pair_offsets(3) if max(abs(dx), abs(dy)) <= 2}


def test_radius_two_flat_area_returns_its_value():
    for value in (0, 1, 2047, 4094, 4095):
        frame = np.full((8, 16), value)
        for strength in (0, 1, 16, 63):
            config = small_config(strength=strength, eps=0)
            assert (skd_model.filter_frame_fast(frame, config, 2) == value).all()
            assert skd_arith.filter_frame(frame.tolist(), config.arith(), 2) == frame.tolist()


def test_radius_two_impulse_by_hand():
    # the centre of an impulse has J11 = J22 and J12 = 0, so D = 0, an = 0 and
    # STRENGTH 1 gives a = c = 1024 >> 6 = 16: q = 16 (dx^2 + dy^2), so q4 = dx^2 + dy^2
    frame = [[0] * 16 for _ in range(16)]
    frame[8][8] = 4000
    grid = skd_arith.replicated(frame)
    a, b, c, steps = skd_arith.steer(*skd_arith.tensor(grid, 8, 8), 1, 48, 16)
    assert steps["d"] == 0 and steps["an"] == 0
    assert (a, b, c) == (16, 0, 16)
    # TABLE[1], TABLE[2], TABLE[4], TABLE[5] and TABLE[8] for q4 = 1, 2, 4, 5 and 8
    by_hand = {(1, 0): 31379, (2, 0): 27554,
               (-2, 1): 26386, (-1, 1): 30048, (0, 1): 31379, (1, 1): 30048, (2, 1): 26386,
               (-2, 2): 23170, (-1, 2): 26386, (0, 2): 27554, (1, 2): 26386, (2, 2): 23170}
    assert {pair: skd_arith.pair_weight(a, b, c, *pair) for pair in skd_arith.pair_offsets(2)} == by_hand
    den = 32768 + 2 * sum(by_hand.values())
    assert den == 692460
    # 4000 * 32768 / 692460 = 189.28; the 7x7 window adds 2 * 234,044 to den and gives 112.94
    assert (2 * 4000 * 32768 + den) // (2 * den) == 189
    config = small_config(strength=1, eps=16)
    assert skd_arith.filter_pixel(grid, 8, 8, config.arith(), 2) == 189
    assert skd_arith.filter_pixel(grid, 8, 8, config.arith(), 3) == 113
    assert skd_model.filter_frame_fast(frame, config, 2)[8, 8] == 189
    # STRENGTH 0 passes the impulse through
    assert (skd_model.filter_frame_fast(frame, small_config(strength=0), 2) == frame).all()


def test_radius_two_line_by_hand():
    # a vertical line of 1000 at x = 8: gx = 4000 at u = 7 and -4000 at u = 9, gy = 0,
    # so J11 = 10 * 4000^2, J22 = J12 = 0; with EPS 0, T_s = 160,000,000 >> 12 = 39,062,
    # D = 39,062, an_raw = 1023 is clamped to 32 * 16 = 512, and cos2t = 1024:
    # a = (16 * 1536) >> 6 = 384, b = 0, c = (16 * 512) >> 6 = 128
    vertical = [[1000 if x == 8 else 0 for x in range(16)] for _ in range(16)]
    grid = skd_arith.replicated(vertical)
    j11, j22, j12 = skd_arith.tensor(grid, 8, 8)
    assert (j11, j22, j12) == (160_000_000, 0, 0)
    a, b, c, steps = skd_arith.steer(j11, j22, j12, 16, 32, 0)
    assert (steps["t_s"], steps["d"], steps["an"], steps["cos2t"], steps["sin2t"]) == (39062, 39062, 512, 1024, 0)
    assert (a, b, c) == (384, 0, 128)
    # q = 384 dx^2 + 128 dy^2; e.g. (1, 0): q4 = 24, n = 1, f = 8, w = 23,170 >> 1
    by_hand = {(1, 0): 11585, (2, 0): 512,
               (-2, 1): 362, (-1, 1): 8192, (0, 1): 23170, (1, 1): 8192, (2, 1): 362,
               (-2, 2): 128, (-1, 2): 2896, (0, 2): 8192, (1, 2): 2896, (2, 2): 128}
    assert {pair: skd_arith.pair_weight(a, b, c, *pair) for pair in skd_arith.pair_offsets(2)} == by_hand
    # only the pairs along the line see it: num = 32768 * 1000 + 2 * 1000 * (23,170 + 8,192)
    den = 32768 + 2 * sum(by_hand.values())
    num = 32768 * 1000 + 2 * 1000 * (23170 + 8192)
    assert (num, den) == (95_492_000, 165_998)
    assert (2 * num + den) // (2 * den) == 575
    config = small_config(strength=16, clamp=32, eps=0)
    # the horizontal line swaps a and c and gives the same result
    horizontal = [list(row) for row in zip(*vertical)]
    for frame in (vertical, horizontal):
        assert skd_arith.filter_pixel(skd_arith.replicated(frame), 8, 8, config.arith(), 2) == 575
        assert skd_model.filter_frame_fast(frame, config, 2)[8, 8] == 575
        assert (skd_model.filter_frame_fast(frame, small_config(strength=0), 2) == frame).all()


def test_radius_two_equals_seven_with_outer_ring_at_zero():
    rng = np.random.default_rng(29)
    rows, columns = np.mgrid[0:12, 0:20]
    frames = [
        rng.integers(0, 4000, size=(8, 16)),
        np.clip(rng.normal(2000, 300, size=(10, 20)), 0, 4000).astype(np.int64),
        np.where((columns - 10) ** 2 + (rows - 6) ** 2 < 20, 3900, 100),
        np.where(columns + rows > 14, 3800, 200) + rng.integers(0, 100, size=(12, 20)),
    ]
    configs = [small_config(), small_config(strength=1, clamp=63, eps=0), small_config(strength=63, clamp=63, eps=0),
               small_config(strength=5, clamp=20, eps=300)]
    for frame in frames:
        height, width = frame.shape
        for config in configs:
            expected = ring_weighted_zero(frame.tolist(), config)
            assert max(map(max, expected)) < 4094
            fast = skd_model.filter_frame_fast(frame, config, 2)
            assert fast.tolist() == expected
            assert skd_arith.filter_frame(frame.tolist(), config.arith(), 2) == expected
            # the outer ring carries weight in these frames
            assert fast.tolist() != skd_model.filter_frame_fast(frame, config, 3).tolist()


def test_radius_two_q_saturates_at_zero():
    # STRENGTH 1, an = 1008, cos2t = 306, sin2t = -977 give a = 20, b = -16, c = 11
    an_cos = (1008 * 306) >> 10
    an_sin = (1008 * -977) >> 10
    assert (an_cos, an_sin) == (301, -962)
    a = (1 * (1024 + an_cos)) >> 6
    c = (1 * (1024 - an_cos)) >> 6
    b = (1 * an_sin) >> 6
    assert (a, b, c) == (20, -16, 11)
    # q(1, 1) = 20 - 32 + 11 = -1, saturated to 0, inside the 5x5 window
    assert skd_arith.weight(a, b, c, 1, 1) == 32768
    w, negative = skd_model.weight_fast(np.array([a]), np.array([b]), np.array([c]), 1, 1)
    assert w.tolist() == [32768] and negative == 1
    # the disc's rim reaches it at R = 2 too, and both paths agree there
    rows, columns = np.mgrid[0:16, 0:32]
    frame = np.where((columns - 16) ** 2 + (rows - 8) ** 2 < 49, 4095, 0).astype(np.int64)
    config = small_config(width=32, height=16, strength=1, clamp=63, eps=0)
    counters = {}
    fast = skd_model.filter_frame_fast(frame, config, 2, counters=counters)
    assert counters["q_saturated"] > 0
    assert fast.tolist() == skd_arith.filter_frame(frame.tolist(), config.arith(), 2)


def test_radius_two_command_line():
    import tempfile
    folder = tempfile.mkdtemp()
    beats_path = os.path.join(folder, "beats.hex")
    rows = counting_rows(16, 8)
    rows[4][8] = 3000
    with open(beats_path, "w") as handle:
        for data, tuser, tlast in frame_beats(rows):
            print(f"{tuser << 17 | tlast << 16 | data:09x}", file=handle)
    outputs = {}
    for radius in (2, 3):
        out_path = os.path.join(folder, f"out_{radius}.hex")
        arguments = [beats_path, "--config", f"{small_config().word():x}", "--out", out_path, "--radius", str(radius)]
        assert skd_model.main(arguments) == 0
        outputs[radius] = [int(line, 16) & 0xFFF for line in open(out_path) if not line.startswith("//")]
        expected = skd_model.filter_frame_fast(rows, small_config(), radius)
        assert outputs[radius] == expected.flatten().tolist()
    assert outputs[2] != outputs[3]


def largest_direction(reciprocal):
    """The largest unclamped cos2t or sin2t for each D below 2^17, reached where |Dx| or |Dy| equals D."""
    largest = 0
    for d in range(1, 1 << 17):
        e = 18 - skd_arith.bitlen(d)
        dn = (d << e) >> 6
        largest = max(largest, ((d << e) * reciprocal(dn)) >> 20)
    return largest


def test_direction_never_exceeds_one():
    # D = floor(sqrt(Dx^2 + Dy^2)) is at least |Dx| and |Dy|, so the upper clamp of
    # cos2t and sin2t at 1024 is never needed
    for dx, dy in ((65535, 0), (0, -131072), (3, 4), (-40000, 90000), (1, 1)):
        d = skd_arith.isqrt(dx * dx + dy * dy)
        assert abs(dx) <= d and abs(dy) <= d
    assert largest_direction(lambda dn: ((1 << 24) - 1) // dn) == 1024


def test_output_never_exceeds_full_scale():
    # num is at most 4095 den, so floor(2 num / den) is at most 8190 and the
    # rounded quotient at most 4095, even with every weight at its largest
    den = 32768 + 2 * 24 * 32768
    num = 32768 * 4095 + 24 * 32768 * 2 * 4095
    assert num == 4095 * den
    assert (2 * num) // den == 8190
    assert (2 * num + den) // (2 * den) == 4095
    frame = [[4095] * 16 for _ in range(8)]
    config = small_config(strength=1, eps=0)
    assert (skd_model.filter_frame_fast(frame, config) == 4095).all()
    assert release_one_frame(frame, small_config(strength=0, eps=0)) == frame


# configuration

def test_config_word_clamps():
    assert Config.from_word(Config(width=0, height=0).word()) == Config(width=16, height=8)
    assert Config.from_word(8191 | (4095 << 13)).width == 4096
    assert Config.from_word(8191 | (4095 << 13)).height == 4095
    assert Config.from_word(Config(width=4097, height=7).word()) == Config(width=4096, height=8)
    word = small_config(strength=63, clamp=1, eps=4095).word()
    assert Config.from_word(word | (0x7FFF << 49)) == small_config(strength=63, clamp=1, eps=4095)
    assert skd_model.DEFAULT_CONFIG.word() == (4096 | 2160 << 13 | 16 << 25 | 48 << 31 | 16 << 37)


# framing

def test_well_formed_frames():
    config = small_config()
    rows = counting_rows(16, 8)
    frames = run_stream(frame_beats(rows) * 3, config)
    assert len(frames) == 3
    for number, frame in enumerate(frames):
        assert frame.complete
        assert frame.rows == rows
        assert frame.status.word() == (number + 1) << 4


def test_early_tlast():
    config = small_config()
    rows = counting_rows(16, 8)
    beats = frame_beats(rows)
    # line 2 ends after 5 pixels
    short = beats[:32] + line_beats(rows[2][:5]) + beats[48:]
    (frame,) = run_stream(short, config)
    assert frame.rows[2] == rows[2][:5] + [rows[2][4]] * 11
    assert frame.rows[3] == rows[3]
    assert frame.status.word() == 1 | 1 << 4


def test_tuser_with_tlast():
    config = small_config()
    rows = counting_rows(16, 8)
    beats = [(rows[0][0], 1, 1)] + frame_beats(rows)[16:]
    (frame,) = run_stream(beats, config)
    assert frame.rows[0] == [rows[0][0]] * 16
    assert frame.rows[1:] == rows[1:]
    assert frame.status.short_line and frame.status.word() == 1 | 1 << 4


def test_long_line_drops_extra_pixels():
    config = small_config()
    rows = counting_rows(16, 8)
    beats = frame_beats(rows)
    extra = [(row_pixel, 0, 0) for row_pixel in rows[3][:16]] + line_beats([7, 8, 9])
    (frame,) = run_stream(beats[:48] + extra + beats[64:], config)
    assert frame.rows == rows
    assert frame.status.word() == 2 | 1 << 4


def test_missing_tlast_drops_next_line():
    config = small_config()
    rows = counting_rows(16, 9)
    beats = frame_beats(rows)
    # line 1 has no TLAST: line 2's beats are dropped up to its TLAST
    beats[31] = (beats[31][0], 0, 0)
    (frame,) = run_stream(beats, config)
    assert frame.rows == rows[:2] + rows[3:]
    assert frame.status.long_line and not frame.status.excess


def test_long_last_line_sets_excess_on_next_frame():
    config = small_config()
    rows = counting_rows(16, 8)
    beats = frame_beats(rows)
    beats[-1] = (beats[-1][0], 0, 0)
    beats += line_beats([1, 2, 3])
    frames = run_stream(beats + frame_beats(rows), config)
    assert frames[0].rows == rows
    assert frames[0].status.word() == 2 | 1 << 4
    assert frames[1].status.word() == 8 | 2 << 4


def test_tuser_inside_frame():
    config = small_config()
    rows = counting_rows(16, 8)
    beats = frame_beats(rows)
    second = counting_rows(16, 8, base=500)
    # TUSER arrives after 3 pixels of line 4
    frames = run_stream(beats[:67] + frame_beats(second), config)
    last = rows[4][2]
    assert frames[0].rows[:4] == rows[:4]
    assert frames[0].rows[4] == rows[4][:3] + [last] * 13
    assert frames[0].rows[5:] == [[last] * 16] * 3
    assert frames[0].status.word() == 4 | 1 << 4
    assert frames[1].rows == second
    assert frames[1].status.word() == 2 << 4


def test_tuser_at_line_start_fills_with_previous_line():
    config = small_config()
    rows = counting_rows(16, 8)
    beats = frame_beats(rows)
    frames = run_stream(beats[:32] + beats, config)
    assert frames[0].rows[2:] == [[rows[1][15]] * 16] * 6
    assert frames[0].status.early_sof and not frames[0].status.short_line


def test_tuser_while_dropping_long_line():
    config = small_config()
    rows = counting_rows(16, 8)
    beats = frame_beats(rows)
    long_line = [(value, 0, 0) for value in rows[1]] + [(5, 0, 0)]
    frames = run_stream(beats[:16] + long_line + beats, config)
    assert frames[0].rows[1] == rows[1]
    assert frames[0].rows[2:] == [[rows[1][15]] * 16] * 6
    assert frames[0].status.word() == 2 | 4 | 1 << 4


def test_missing_tuser():
    config = small_config()
    rows = counting_rows(16, 8)
    beats = frame_beats(rows)
    # the first line arrives without TUSER and is dropped
    headless = [(value, 0, int(x == 15)) for x, value in enumerate(rows[0])]
    frames = run_stream(headless + beats, config)
    assert len(frames) == 1
    assert frames[0].rows == rows
    assert frames[0].status.word() == 8 | 1 << 4


def test_frame_count_wraps():
    config = small_config()
    beats = frame_beats(counting_rows(16, 8))
    stream = Stream(config)
    for _ in range(2049):
        for data, tuser, tlast in beats:
            stream.beat(data, tuser, tlast)
    assert stream.frames[2046].status.frame_count == 2047
    assert stream.frames[2047].status.frame_count == 0
    assert stream.frames[2048].status.word() == 1 << 4


def test_resets():
    first = small_config()
    second = small_config(width=20, strength=40)
    rows = counting_rows(16, 8)
    stream = Stream(first)
    for data, tuser, tlast in frame_beats(rows)[:40]:
        stream.beat(data, tuser, tlast)
    stream.update(second)
    stream.core_reset()
    assert stream.frames[0].aborted and not stream.frames[0].complete
    for data, tuser, tlast in frame_beats(counting_rows(20, 8)):
        stream.beat(data, tuser, tlast)
    assert stream.frames[1].config == second
    assert stream.frames[1].status.word() == 1 << 4
    stream.ring_reset()
    stream.beat(1, 1, 0)
    assert stream.frames[2].config == skd_model.DEFAULT_CONFIG


def test_command_line(tmp_path=None):
    import tempfile
    folder = tmp_path or tempfile.mkdtemp()
    beats_path = os.path.join(str(folder), "beats.hex")
    out_path = os.path.join(str(folder), "out.hex")
    rows = counting_rows(16, 8)
    with open(beats_path, "w") as handle:
        print("// beats", file=handle)
        for data, tuser, tlast in frame_beats(rows):
            print(f"{6 << 20 | tuser << 17 | tlast << 16 | data | 0xA000:09x}", file=handle)
    assert skd_model.main([beats_path, "--config", f"{small_config().word():x}", "--out", out_path]) == 0
    words = [int(line, 16) for line in open(out_path) if not line.startswith("//")]
    expected = skd_model.filter_frame_fast(rows, small_config())
    assert len(words) == 128
    assert [word & 0xFFF for word in words] == expected.flatten().tolist()
    assert [word >> 12 for word in words[:16]] == [2] + [0] * 14 + [1]


def main():
    tests = [(name, value) for name, value in sorted(globals().items())
             if name.startswith("test_") and callable(value)]
    passed = 0
    failed = 0
    for name, test in tests:
        try:
            test()
        except Exception as error:  # noqa: BLE001
            failed += 1
            print(f"FAIL {name}: {type(error).__name__} {error}")
        else:
            passed += 1
            print(f"ok   {name}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
