"""Write the framing and line buffer cases: input beats, the configuration of
each frame, the expected column vector of every window step and the expected
status of every frame, as read by framing_tb.sv."""

import os
import random
import sys


class Beat:
    def __init__(self, pixel, tuser=0, tlast=0, gap=0):
        self.pixel = pixel
        self.tuser = tuser
        self.tlast = tlast
        self.gap = gap


def frame_beats(rng, width, height, gap_line=6, gap_pixel=0.0, first_gap=0):
    beats = []
    for y in range(height):
        for x in range(width):
            gap = 0
            if x == 0 and y > 0:
                gap = gap_line
            elif gap_pixel and rng.random() < gap_pixel:
                gap = rng.randint(1, 3)
            beats.append(Beat(rng.randrange(4096), tuser=int(x == 0 and y == 0),
                              tlast=int(x == width - 1), gap=gap))
    beats[0].gap = first_gap
    return beats


def store(beats, configs):
    """Apply the framing rules of the interface specification to the beats."""
    frames = []
    excess = False
    frame = None
    index = 0
    while index < len(beats):
        beat = beats[index]
        if frame is None:
            if not beat.tuser:
                excess = True
                index += 1
                continue
            width, height = configs[len(frames)]
            frame = {"width": width, "height": height,
                     "pixels": [[None] * width for _ in range(height)],
                     "short": 0, "long": 0, "early": 0, "excess": int(excess)}
            excess = False
            x = 0
            y = 0
            last = None
            dropping = False
            first = True
        width = frame["width"]
        height = frame["height"]
        if beat.tuser and not first:
            frame["early"] = 1
            while y < height:
                frame["pixels"][y][x] = last
                x += 1
                if x == width:
                    x = 0
                    y += 1
            frames.append(frame)
            frame = None
            continue
        first = False
        index += 1
        if dropping:
            if beat.tlast:
                dropping = False
            continue
        frame["pixels"][y][x] = beat.pixel
        last = beat.pixel
        if beat.tlast and x < width - 1:
            frame["short"] = 1
            while x < width - 1:
                x += 1
                frame["pixels"][y][x] = last
        elif x == width - 1 and not beat.tlast:
            frame["long"] = 1
            dropping = y < height - 1
        if x == width - 1:
            x = 0
            y += 1
            if y == height:
                frames.append(frame)
                frame = None
        else:
            x += 1
    return frames


def steps(frame):
    width = frame["width"]
    height = frame["height"]
    pixels = frame["pixels"]
    for y in range(height + 3):
        for s in range(width + 6):
            x = min(max(s - 3, 0), width - 1)
            vector = 0
            for r in range(7):
                row = min(max(y - 6 + r, 0), height - 1)
                vector |= pixels[row][x] << (12 * r)
            produce = int(y >= 3 and s >= 6)
            flags = (int(y == 0 and s == 0) << 3) | (produce << 2) \
                | (int(produce and y == 3 and s == 6) << 1) | int(produce and s == width + 5)
            yield (flags << 84) | vector


def write_case(directory, name, beats, configs):
    frames = store(beats, configs)
    path = os.path.join(directory, name)
    os.makedirs(path, exist_ok=True)
    with open(os.path.join(path, "beats.hex"), "w") as out:
        for beat in beats:
            out.write("%08x\n" % ((beat.gap << 16) | (beat.tuser << 13) | (beat.tlast << 12) | beat.pixel))
    with open(os.path.join(path, "configs.hex"), "w") as out:
        for frame in frames:
            out.write("%08x\n" % ((frame["height"] << 13) | frame["width"]))
    count = 0
    with open(os.path.join(path, "steps.hex"), "w") as out:
        for frame in frames:
            for step in steps(frame):
                out.write("%022x\n" % step)
                count += 1
    with open(os.path.join(path, "status.hex"), "w") as out:
        for number, frame in enumerate(frames, 1):
            word = ((number % 2048) << 4) | (frame["excess"] << 3) | (frame["early"] << 2) \
                | (frame["long"] << 1) | frame["short"]
            out.write("%04x\n" % word)
    with open(os.path.join(path, "counts.hex"), "w") as out:
        out.write("%08x\n%08x\n%08x\n" % (len(beats), count, len(frames)))
    return len(frames)


def blank_frames(rng, sizes, gap_pixel=0.0, vertical=None):
    beats = []
    configs = []
    for width, height in sizes:
        # the flush that the blanking covers is that of the frame before
        first_gap = 2
        if configs:
            first_gap = 3 * (configs[-1][0] + 6) + 16 if vertical is None else vertical
        beats += frame_beats(rng, width, height, gap_pixel=gap_pixel, first_gap=first_gap)
        configs.append((width, height))
    return beats, configs


def main():
    directory = sys.argv[1]
    rng = random.Random(int(sys.argv[2]) if len(sys.argv) > 2 else 1)
    cases = []

    # widths around the word and macro boundaries
    sizes = [(16, 8), (20, 9), (21, 8), (22, 10), (23, 8), (30, 8), (31, 11), (40, 8), (17, 12)]
    cases.append(("widths", *blank_frames(rng, sizes, gap_pixel=0.1)))
    cases.append(("wide", *blank_frames(rng, [(2575, 8), (4096, 8)])))

    # minimum blanking, checked for TREADY
    cases.append(("blanking", *blank_frames(rng, [(64, 10), (64, 10), (33, 8)])))

    # malformed input
    beats = []
    configs = []

    def add(frame_list, width, height):
        beats.extend(frame_list)
        configs.append((width, height))

    # excess beats before the first TUSER
    beats += [Beat(rng.randrange(4096), gap=1) for _ in range(5)]
    add(frame_beats(rng, 24, 8), 24, 8)

    # a short line and a long line
    frame = frame_beats(rng, 24, 8, first_gap=100)
    frame[24 * 2 + 9].tlast = 1
    frame[24 * 4 + 23].tlast = 0
    frame[24 * 4 + 23 + 1:24 * 4 + 23 + 1] = [Beat(rng.randrange(4096)) for _ in range(6)] + [Beat(7, tlast=1)]
    add(frame, 24, 8)

    # TUSER inside a line, then a frame that starts with TUSER and TLAST
    frame = frame_beats(rng, 24, 8, first_gap=100)[:24 * 3 + 11]
    add(frame, 24, 8)
    frame = frame_beats(rng, 24, 8)
    frame[0].tlast = 1
    add(frame, 24, 8)

    # extra lines after a frame, then a TUSER at the start of a line
    beats += frame_beats(rng, 24, 2, first_gap=100)
    for beat in beats[-48:]:
        beat.tuser = 0
    frame = frame_beats(rng, 24, 8, first_gap=100)[:24 * 5]
    add(frame, 24, 8)

    # TUSER while a long line is being dropped
    frame = frame_beats(rng, 24, 8)
    frame[24 * 2 + 23].tlast = 0
    del frame[24 * 2 + 24:]
    frame += [Beat(rng.randrange(4096)) for _ in range(3)]
    add(frame, 24, 8)

    # long and short last lines
    frame = frame_beats(rng, 24, 8)
    frame[-1].tlast = 0
    frame += [Beat(rng.randrange(4096), gap=2) for _ in range(4)]
    add(frame, 24, 8)
    frame = frame_beats(rng, 24, 8, first_gap=100)
    del frame[-5:]
    frame[-1].tlast = 1
    add(frame, 24, 8)

    # a final well-formed frame of another size
    add(frame_beats(rng, 37, 9, first_gap=100), 37, 9)
    cases.append(("malformed", beats, configs))

    for name, beats, configs in cases:
        count = write_case(directory, name, beats, configs)
        print("%s: %d beats, %d frames" % (name, len(beats), count))


if __name__ == "__main__":
    main()
