"""Reference model of the block's pixel stream: framing, malformed input, status and filtering.

The arithmetic is taken from skd_arith; filter_frame_fast is a numpy form of the same
steps, checked against it by the model tests.
"""

import argparse
import sys
from dataclasses import dataclass, field

import numpy as np

import skd_arith

WIDTH_MIN = 16
WIDTH_MAX = 4096
HEIGHT_MIN = 8
HEIGHT_MAX = 4095
FRAME_COUNT_MODULO = 2048

# segment bit positions
WIDTH_LSB = 0
HEIGHT_LSB = 13
STRENGTH_LSB = 25
CLAMP_LSB = 31
EPS_LSB = 37
STATUS_LSB = 49
CONFIG_MASK = (1 << 49) - 1


@dataclass(frozen=True)
class Config:
    width: int = 4096
    height: int = 2160
    strength: int = 16
    clamp: int = 48
    eps: int = 16

    @classmethod
    def from_word(cls, word):
        """Holding register contents after an update with segment bits 48:0 = word."""
        width = (word >> WIDTH_LSB) & 0x1FFF
        height = (word >> HEIGHT_LSB) & 0xFFF
        return cls(
            width=skd_arith.clamp(width, WIDTH_MIN, WIDTH_MAX),
            height=skd_arith.clamp(height, HEIGHT_MIN, HEIGHT_MAX),
            strength=(word >> STRENGTH_LSB) & 0x3F,
            clamp=(word >> CLAMP_LSB) & 0x3F,
            eps=(word >> EPS_LSB) & 0xFFF,
        )

    def word(self):
        return ((self.width << WIDTH_LSB) | (self.height << HEIGHT_LSB)
                | (self.strength << STRENGTH_LSB) | (self.clamp << CLAMP_LSB)
                | (self.eps << EPS_LSB))

    def arith(self):
        return {"strength": self.strength, "clamp": self.clamp, "eps": self.eps}


DEFAULT_CONFIG = Config()


@dataclass
class Status:
    short_line: bool = False
    long_line: bool = False
    early_sof: bool = False
    excess: bool = False
    frame_count: int = 0

    def word(self):
        """The fifteen status bits, segment bits 63:49 shifted down to bit 0."""
        return (int(self.short_line) | int(self.long_line) << 1 | int(self.early_sof) << 2
                | int(self.excess) << 3 | (self.frame_count % FRAME_COUNT_MODULO) << 4)


@dataclass
class Frame:
    config: Config
    rows: list = field(default_factory=list)
    status: Status = field(default_factory=Status)
    beats: list = field(default_factory=list)
    complete: bool = False
    aborted: bool = False

    def pixels(self):
        return np.array(self.rows, dtype=np.int64)

    def filtered(self, radius=3):
        return filter_frame_fast(self.pixels(), self.config, radius)


class Stream:
    """Framing of the input stream, one accepted beat at a time.

    Events are fed in the order the block sees them: beat(), update() for a
    configuration that has reached the pending copy, core_reset() and ring_reset().
    """

    def __init__(self, pending=DEFAULT_CONFIG):
        self.pending = pending
        self.frames = []
        self.completed = 0
        self.core_reset()

    def core_reset(self):
        if self.frames and not self.frames[-1].complete:
            self.frames[-1].aborted = True
        self.frame = None
        self.excess = False
        self.completed = 0
        self.dropping = False

    def ring_reset(self):
        self.pending = DEFAULT_CONFIG

    def update(self, config):
        self.pending = config

    @property
    def waiting(self):
        return self.frame is None

    def beat(self, data, tuser, tlast, index=None):
        """Returns False when the beat first completed a frame (an early TUSER) and then started one."""
        pixel = data & 0xFFF
        if self.frame is None:
            if not tuser:
                self.excess = True
                return True
            self._start(index)
            self._store(pixel, tlast)
            return True

        frame = self.frame
        if tuser:
            frame.status.early_sof = True
            self._fill_frame()
            self.beat(data, tuser, tlast, index)
            return False
        frame.beats.append(index)
        if self.dropping:
            if tlast:
                self.dropping = False
                frame.rows.append([])
            return True
        self._store(pixel, tlast)
        return True

    def _start(self, index):
        frame = Frame(config=self.pending)
        frame.status.excess = self.excess
        frame.rows.append([])
        frame.beats.append(index)
        self.excess = False
        self.dropping = False
        self.frame = frame
        self.frames.append(frame)

    def _store(self, pixel, tlast):
        frame = self.frame
        width = frame.config.width
        row = frame.rows[-1]
        row.append(pixel)
        if len(row) < width and tlast:
            frame.status.short_line = True
            row.extend([pixel] * (width - len(row)))
        if len(row) < width:
            return
        last_line = len(frame.rows) == frame.config.height
        if not tlast:
            frame.status.long_line = True
            if not last_line:
                self.dropping = True
                return
        if last_line:
            self._finish()
        else:
            frame.rows.append([])

    def _fill_frame(self):
        frame = self.frame
        width = frame.config.width
        last = self._last_pixel()
        row = frame.rows[-1]
        row.extend([last] * (width - len(row)))
        while len(frame.rows) < frame.config.height:
            frame.rows.append([last] * width)
        self._finish()

    def _last_pixel(self):
        for row in reversed(self.frame.rows):
            if row:
                return row[-1]
        raise AssertionError("a frame always holds its first pixel")

    def _finish(self):
        frame = self.frame
        self.completed += 1
        frame.status.frame_count = self.completed % FRAME_COUNT_MODULO
        frame.complete = True
        self.frame = None
        self.dropping = False


def run_stream(beats, pending=DEFAULT_CONFIG):
    """Frames seen by the block for a list of (tdata, tuser, tlast) beats under one configuration."""
    stream = Stream(pending)
    for index, (data, tuser, tlast) in enumerate(beats):
        stream.beat(data, tuser, tlast, index)
    return stream.frames


def bitlen_array(values):
    """bitlen() of non-negative integers below 2^52."""
    _, exponent = np.frexp(values.astype(np.float64))
    return np.where(values > 0, exponent, 0).astype(np.int64)


def isqrt_array(values):
    root = np.floor(np.sqrt(values.astype(np.float64))).astype(np.int64)
    root = np.where(root * root > values, root - 1, root)
    root = np.where((root + 1) * (root + 1) <= values, root + 1, root)
    return root


def shift_array(values, amount):
    """values >> amount where amount >= 0, values << -amount otherwise."""
    right = values >> np.maximum(amount, 0)
    left = values << np.maximum(-amount, 0)
    return np.where(amount >= 0, right, left)


def tensor_fast(frame):
    height, width = frame.shape

    # gradients over the frame extended by two columns and rows, then 5x5 sums
    padded = np.pad(frame, 3, mode="edge")

    def at(dx, dy):
        return padded[1 + dy:1 + dy + height + 4, 1 + dx:1 + dx + width + 4]

    gx = (at(1, -1) + 2 * at(1, 0) + at(1, 1)
          - at(-1, -1) - 2 * at(-1, 0) - at(-1, 1))
    gy = (at(-1, 1) + 2 * at(0, 1) + at(1, 1)
          - at(-1, -1) - 2 * at(0, -1) - at(1, -1))
    products = (gx * gx, gy * gy, gx * gy)
    sums = []
    for product in products:
        total = np.zeros((height, width), dtype=np.int64)
        for dy in range(5):
            for dx in range(5):
                total += product[dy:dy + height, dx:dx + width]
        sums.append(total)
    return sums


def steer_fast(j11, j22, j12, config):
    trace = j11 + j22 + config.eps * 256
    shift = bitlen_array(trace) - 16
    zero = trace == 0
    t_s = np.where(zero, 0, shift_array(trace, shift))
    j11_s = np.where(zero, 0, shift_array(j11, shift))
    j22_s = np.where(zero, 0, shift_array(j22, shift))
    j12_s = np.where(zero, 0, shift_array(j12, shift))

    dx = j11_s - j22_s
    dy = 2 * j12_s
    d = isqrt_array(dx * dx + dy * dy)
    r_t = np.where(t_s > 0, (1 << 32) // np.maximum(t_s, 1), 0)
    an = np.minimum((d * r_t) >> 22, config.clamp * 16)

    e = 18 - bitlen_array(d)
    dn = np.maximum((d << np.maximum(e, 0)) >> 6, 1)
    r_d = ((1 << 24) - 1) // dn
    cos2t = np.clip((dx * r_d) >> np.maximum(20 - e, 0), -1024, 1024)
    sin2t = np.clip((dy * r_d) >> np.maximum(20 - e, 0), -1024, 1024)
    cos2t = np.where(d == 0, 1024, cos2t)
    sin2t = np.where(d == 0, 0, sin2t)

    an_cos = (an * cos2t) >> 10
    an_sin = (an * sin2t) >> 10
    a = (config.strength * (1024 + an_cos)) >> 6
    c = (config.strength * (1024 - an_cos)) >> 6
    b = (config.strength * an_sin) >> 6
    return a, b, c


def weight_fast(a, b, c, dx, dy, passed=None):
    q = a * dx * dx + 2 * b * dx * dy + c * dy * dy
    if passed is not None:
        # bit 12 of the a and c terms of a pass-through step
        q = q + passed * (4096 * (dx != 0) + 4096 * (dy != 0))
    negative = int(np.count_nonzero(q < 0))
    q = np.maximum(q, 0)
    q4 = q >> 4
    n = q4 >> 4
    table = np.array(skd_arith.TABLE, dtype=np.int64)
    w = np.where(n < 16, table[q4 & 15] >> np.minimum(n, 15), 0)
    return w, negative


def filter_frame_fast(frame, config, radius=3, counters=None):
    """Filtered frame; counters, if given, collects the number of q values saturated at zero."""
    frame = np.asarray(frame, dtype=np.int64)
    height, width = frame.shape
    j11, j22, j12 = tensor_fast(frame)
    a, b, c = steer_fast(j11, j22, j12, config)
    padded = np.pad(frame, radius, mode="edge")

    def at(dx, dy):
        return padded[radius + dy:radius + dy + height, radius + dx:radius + dx + width]

    num = skd_arith.CENTRE_WEIGHT * frame
    den = np.full_like(frame, skd_arith.CENTRE_WEIGHT)
    # pass-through at STRENGTH = 0
    passed = (a == 0) & (c == 0)
    negative = 0
    for dx, dy in skd_arith.pair_offsets(radius):
        w, count = weight_fast(a, b, c, dx, dy, passed)
        negative += count
        num = num + w * (at(dx, dy) + at(-dx, -dy))
        den = den + 2 * w
    if counters is not None:
        counters["q_saturated"] = counters.get("q_saturated", 0) + negative
    return np.minimum((2 * num + den) // (2 * den), 4095)


def read_beats(path):
    """Beats of a case file: one word a line, gap in bits 35:20, TUSER 17, TLAST 16, TDATA 15:0."""
    beats = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if not line:
                continue
            word = int(line, 16)
            beats.append((word & 0xFFFF, (word >> 17) & 1, (word >> 16) & 1))
    return beats


def main(argv=None):
    parser = argparse.ArgumentParser(description="Expected output of the block for a stream of beats.")
    parser.add_argument("beats", help="input beats, one hex word a line")
    parser.add_argument("--config", default=None,
                        help="segment bits 48:0 in hex, as written before the first frame")
    parser.add_argument("--out", default="-", help="expected output beats (default: standard output)")
    parser.add_argument("--radius", type=int, choices=(2, 3), default=3,
                        help="filter window radius: 3 for 7x7, 2 for 5x5 (default 3)")
    args = parser.parse_args(argv)

    config = DEFAULT_CONFIG if args.config is None else Config.from_word(int(args.config, 16))
    frames = run_stream(read_beats(args.beats), config)
    handle = sys.stdout if args.out == "-" else open(args.out, "w")
    for number, frame in enumerate(frames):
        if not frame.complete:
            print(f"// frame {number} is not complete and has no expected output", file=handle)
            continue
        print(f"// frame {number} {frame.config.width}x{frame.config.height} "
              f"status {frame.status.word():04x}", file=handle)
        for word in output_words(frame, radius=args.radius):
            print(f"{word:04x}", file=handle)
    if handle is not sys.stdout:
        handle.close()
    return 0


def output_words(frame, filtered=None, radius=3):
    """Expected output beats: TUSER in bit 13, TLAST in bit 12, pixel in bits 11:0."""
    if filtered is None:
        filtered = frame.filtered(radius)
    height, width = filtered.shape
    words = []
    for y in range(height):
        for x in range(width):
            word = int(filtered[y, x])
            if x == 0 and y == 0:
                word |= 1 << 13
            if x == width - 1:
                word |= 1 << 12
            words.append(word)
    return words


if __name__ == "__main__":
    sys.exit(main())
