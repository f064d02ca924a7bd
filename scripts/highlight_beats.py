#!/usr/bin/env python3
"""Explains, case by case, each expected output beat that the highlight change alters.

    highlight_beats.py tests/cases build/highlight/tests/cases
"""

import argparse
import contextlib
import io
import os
import sys

CLIPPED = 4095
PIXEL_MASK = 0xFFF
HERE = os.path.dirname(os.path.abspath(__file__))


def read_words(path):
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                words.append(int(line, 16))
    return words


def centre_cases(tests, model):
    """Each case's beats and its output words with every pixel replaced by its centre input.

    The generator is run again with the frame's filter replaced by its own pixels,
    so that malformed, cut and reset frames map their outputs exactly as the cases do.
    """
    sys.path[:0] = [tests, model]
    import gen_cases
    import skd_model

    skd_model.Frame.filtered = lambda frame, radius=3: frame.pixels()
    cases = {}

    def keep(case, *folders):
        case.close()
        cases[case.name] = case

    gen_cases.Case.write = keep
    with contextlib.redirect_stdout(io.StringIO()):
        gen_cases.main([])
    return cases


def beat_word(beat):
    gap, tuser, tlast, data = beat
    return gap << 20 | tuser << 17 | tlast << 16 | data


def compare(name, before_folder, after_folder, case):
    """Counts for one case, and a list of the faults found."""
    faults = []
    for kind in ("beats", "frames"):
        before = open(os.path.join(before_folder, f"{name}_{kind}.hex"), "rb").read()
        after = open(os.path.join(after_folder, f"{name}_{kind}.hex"), "rb").read()
        if before != after:
            faults.append(f"{name}_{kind}.hex differs between the folders")
    beats = read_words(os.path.join(before_folder, f"{name}_beats.hex"))
    if beats != [beat_word(beat) for beat in case.beats]:
        faults.append("the generator's beats are not those of the case file")
    before = read_words(os.path.join(before_folder, f"{name}_out.hex"))
    after = read_words(os.path.join(after_folder, f"{name}_out.hex"))
    centres = case.outputs
    if not len(before) == len(after) == len(centres):
        faults.append(f"{len(before)} and {len(after)} output beats against {len(centres)} generated")
        return None, faults

    counts = {"outputs": len(before), "changed": 0, "clipped": 0, "unflagged": 0, "unexplained": 0, "missed": 0}
    for index, (old, new, centre) in enumerate(zip(before, after, centres)):
        if old >> 12 != centre >> 12:
            faults.append(f"output {index}: framing {old >> 12:x} against {centre >> 12:x} generated")
            continue
        centre_pixel = centre & PIXEL_MASK
        old_pixel = old & PIXEL_MASK
        expected = CLIPPED if centre_pixel == CLIPPED else min(old_pixel, CLIPPED - 1)
        wanted = (old & ~PIXEL_MASK) | expected
        if new == old:
            if new != wanted:
                counts["missed"] += 1
                faults.append(f"output {index}: centre {centre_pixel}, still {old_pixel}")
            continue
        counts["changed"] += 1
        if new != wanted:
            counts["unexplained"] += 1
            faults.append(f"output {index}: centre {centre_pixel}, {old:04x} became {new:04x}")
        elif centre_pixel == CLIPPED:
            counts["clipped"] += 1
        else:
            counts["unflagged"] += 1
    return counts, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before", help="the main line's case folder")
    parser.add_argument("after", help="the patched copy's case folder")
    parser.add_argument("--tests", default=os.path.join(HERE, "..", "tests"),
                        help="folder of the case generator that wrote the main line's cases")
    parser.add_argument("--model", default=os.path.join(HERE, "..", "model"),
                        help="folder of the model that the generator imports")
    parser.add_argument("--faults", type=int, default=5, help="faults printed for each case")
    args = parser.parse_args()

    names = sorted(file[:-len("_out.hex")] for file in os.listdir(args.before) if file.endswith("_out.hex"))
    if not names:
        sys.exit(f"highlight_beats: no cases in {args.before}")
    cases = centre_cases(args.tests, args.model)

    columns = ("outputs", "changed", "clipped", "unflagged", "unexplained", "missed")
    print(f"{'case':<12}" + "".join(f"{column:>12}" for column in columns))
    totals = dict.fromkeys(columns, 0)
    failed = False
    for name in names:
        if name not in cases:
            print(f"{name:<12} the generator writes no such case")
            failed = True
            continue
        try:
            counts, faults = compare(name, args.before, args.after, cases[name])
        except (OSError, ValueError) as error:
            print(f"{name:<12} cannot be read: {error}")
            failed = True
            continue
        if counts is not None:
            print(f"{name:<12}" + "".join(f"{counts[column]:>12}" for column in columns))
            for column in columns:
                totals[column] += counts[column]
        for fault in faults[:args.faults]:
            print(f"  {fault}")
        if len(faults) > args.faults:
            print(f"  and {len(faults) - args.faults} more")
        failed = failed or bool(faults)
    print(f"{'total':<12}" + "".join(f"{totals[column]:>12}" for column in columns))
    print("highlight_beats: " + ("FAIL" if failed else "every changed beat is explained by the rule"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
