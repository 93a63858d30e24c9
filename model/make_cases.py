#!/usr/bin/env python3
import argparse
import dataclasses
import filecmp
import pathlib
import sys
import tempfile

import numpy as np

import kanab_model as km

HEADER = "// Made by model/make_cases.py, do not edit"
OUTCOMES = {"decoded": 0, "dropped": 1, "descriptor_error": 2}
ATTEMPTS = 40               # seeds tried per case before giving up
CLEAN_EBN0 = 7.5            # 8 iterations correct, 1 iteration not, at rate 1/2
SUSTAINED_EBN0 = 9.5        # the same for the sustained format
NOISELESS_EBN0 = 40.0       # every soft value is exactly +8 or -8

# Every iteration limit gives different words
MODERATE_EBN0 = {"1/2": 4.0, "2/3": 5.0, "3/4": 6.0, "5/6": 6.5, "7/8": 7.0}


# CASE LIST

@dataclasses.dataclass
class Case:
    name: str
    data_format: int        # format that encodes the data, 0 for random data
    ebn0: float
    descriptor: str = "noisy"   # noisy, zero, exact, tie
    descriptor_format: int = 0  # format named by the descriptor, data format if 0
    tie_format: int = 0
    descriptor_level: int = 6
    override: int = None
    goal: str = "any"       # clean, distinct or any
    data_beats: int = 0     # data beats of a frame that is not decoded
    seed: int = None        # fixed seed, for a frame whose channel values are then edited
    channel_edits: tuple = ()   # (data value index, value) pairs applied after the noise
    splice: tuple = None    # (lane, column, rows): see build_once


def case_list():
    sustained = km.longest_format().number
    cases = [
        Case(f"sustained frame A, format {sustained}", sustained, SUSTAINED_EBN0, goal="clean"),
        Case(f"sustained frame B, format {sustained}", sustained, SUSTAINED_EBN0, goal="clean"),
    ]
    for fmt in km.DECODED:
        cases.append(Case(f"format {fmt.number} at moderate noise", fmt.number,
                          MODERATE_EBN0[fmt.rate], goal="distinct"))
    cases += [
        Case("16APSK frame, dropped", 0, CLEAN_EBN0, descriptor_format=13, data_beats=2025),
        Case("64APSK frame, dropped", 0, CLEAN_EBN0, descriptor_format=25, data_beats=3038),
        Case("all-zero descriptor", 1, CLEAN_EBN0, descriptor="zero"),
        Case("descriptor of format 8 on format 7 data, override 7", 7, CLEAN_EBN0,
             descriptor_format=8, override=7, goal="clean"),
        Case("descriptor exactly at the threshold", 1, CLEAN_EBN0, descriptor="exact",
             descriptor_level=6),
        Case("descriptor one below the threshold", 1, CLEAN_EBN0, descriptor="exact",
             descriptor_level=5),
        Case("descriptor tie of formats 1 and 2", 1, CLEAN_EBN0, descriptor="tie",
             tie_format=2),
        Case("format 1 frame, override 0 drops it", 1, CLEAN_EBN0, override=0),
        Case("formats 1 and 2 within 32 in correlation, format 1 ahead", 1, CLEAN_EBN0,
             descriptor="near", tie_format=2, descriptor_level=15),
        Case("format 1 with a limit-3 decision at L = -1", 1, 5.0, seed=1,
             channel_edits=EDGE_OUTER_EDITS),
        Case("format 2 with decisions next to zero at the bottom of lane 6's first window",
             2, MODERATE_EBN0["1/2"], seed=4000, channel_edits=EDGE_WINDOW_EDITS),
        Case("format 1, lanes 4 to 7 from data with three bits flipped at column 92",
             1, NOISELESS_EBN0, seed=19000, splice=(4, 92, (16, 44, 72))),
        Case("format 1 with a limit-3 decision next to zero, second coded bit", 1, 5.0, seed=31,
             channel_edits=EDGE_OUTER_C1_EDITS),
        Case("format 7 ahead of the dropped format 13 by 32, with bit 6 of its correlation set",
             7, CLEAN_EBN0, descriptor="near", tie_format=13, descriptor_level=14),
        Case("all-zero descriptor on format 1 data, override 1", 1, CLEAN_EBN0, descriptor="zero",
             override=1),
        Case("format 1 with limit-2 decisions at L = -1 that rest on lane 3's inner backward run",
             1, 4.5, seed=50077),
    ]
    return cases


# EDGE CASES
# Channel values moved from the seeded frame so that a decision at limit 3
# lands next to zero. It then rests on saturated extrinsic values (15) that
# lane 3's outer engine wrote for first coded bits (c0) an iteration before,
# and a saturation at 14 there would flip it.
EDGE_OUTER_EDITS = (
    (8492, 5), (8493, 3), (8579, -7), (8581, -4), (8667, 3), (8668, -3), (8755, -4),
    (8756, 3), (8757, 4), (8843, 6), (8844, -6), (8932, -6), (8933, -5), (9019, -4),
    (9020, -6), (9107, -1), (9109, 2), (9195, -6), (9196, 6), (9197, -2), (9283, 0),
    (9284, -2), (9371, 7), (9372, -6), (9373, 6), (9459, -6), (9460, -4), (9461, 5),
    (9547, 6), (9548, -2), (9549, -7), (9635, 3), (9636, -6), (9637, -6),
)

# Values moved from the frame of case 3 (format 2, seed 4000) so that
# decisions at the last rows of lane 6's first inner window sit next to zero
# at limits 2 and 3, where they depend on the backward recursion starting
# from exactly 0.
EDGE_WINDOW_EDITS = (
    (10683, 6), (10686, 6), (10860, 4), (10861, 1), (11035, -7), (11037, 7), (11210, -5),
    (11214, -3), (11389, 4), (11917, -6), (12181, 3), (12710, -7), (12884, 7), (12885, 3),
    (13063, -2), (13412, 2), (13413, -3),
)

# As EDGE_OUTER_EDITS, for saturated values of second coded bits (c1).
EDGE_OUTER_C1_EDITS = (
    (14123, 3), (14127, 6), (14212, -6), (14213, -3), (14214, 1), (14215, 3), (14216, 6),
    (14300, 0), (14302, 0), (14388, 7), (14564, 2), (14652, -5), (14656, -6), (14741, 3),
    (15004, 4), (15005, 1), (15180, 4), (15184, 6), (15269, 1), (15356, 3),
)


# DESCRIPTOR VALUES

def signs(number):
    return 1 - 2 * km.descriptor_bits(number).astype(np.int64)


def descriptor_values(case, rng, sigma):
    number = case.descriptor_format or case.data_format
    if case.descriptor == "zero":
        return np.zeros(km.DESCRIPTOR_BITS, dtype=np.int64)
    if case.descriptor == "tie":
        return 8 * (signs(number) + signs(case.tie_format))
    if case.descriptor == "near":
        # The level where the two codewords agree, and 8 towards the first
        # format at two places where they differ: S moves by 16 each way.
        first, second = signs(number), signs(case.tie_format)
        values = case.descriptor_level * (first + second) // 2
        differ = np.flatnonzero(first != second)[:2]
        values[differ] = 8 * first[differ]
        return values
    if case.descriptor == "exact":
        # All values at level 6 give S = 384; one value at 5 gives 383
        values = 6 * signs(number)
        if case.descriptor_level < 6:
            values[0] = 5 * values[0] // 6
        return values
    return km.soft_values(km.descriptor_bits(number), sigma, rng)


# THRESHOLD FRAMES
# Descriptors for DESC_THRESHOLD that the case list does not hold. Each has
# 60 beats of random data and is never decoded.

EXTRA = 0x80                # frame field of a record that names a threshold frame


@dataclasses.dataclass
class ThresholdFrame:
    name: str
    descriptor: str         # level, strongest or negative
    format: int
    seed: int
    data_beats: int = 60


THRESHOLD_FRAMES = [
    ThresholdFrame("probe, format 25 at level 31", "level", 25, 60001),
    ThresholdFrame("strongest descriptor, format 13 at +31 and -32", "strongest", 13, 60002),
    ThresholdFrame("every correlation at -64", "negative", 0, 60003),
]

# Thresholds played on each frame: a case number, or EXTRA plus the index
# of a threshold frame. Case 2's correlation has bit 6 set and case 14's
# has it clear, and neither is a multiple of 128.
THRESHOLD_PLAN = [
    (14, (541, 542, 543)),
    (2, (502, 503)),
    (19, (383,)),
    (16, (0, 1)),
    (EXTRA | 2, (0,)),
    (EXTRA | 1, (2016, 2017, 2048, 4095)),
    (EXTRA | 0, (0, 384, 1984, 1985)),
]


def threshold_frame_beats(frame):
    rng = np.random.RandomState(frame.seed)
    if frame.descriptor == "level":
        descriptor = 31 * signs(frame.format)
    elif frame.descriptor == "strongest":
        descriptor = np.where(signs(frame.format) > 0, 31, -32)
    else:
        # The codewords are orthogonal, so minus their sum correlates to -64 with each
        descriptor = -sum(signs(number) for number in range(1, len(km.CODEBOOK) + 1))
    data = rng.randint(-32, 32, frame.data_beats * km.BEAT_VALUES)
    return km.pack_beats(np.concatenate((descriptor, data)))


# ONE CASE

@dataclasses.dataclass
class Built:
    case: Case
    seed: int
    beats: list
    result: km.FrameResult
    errors: list


def build_once(case, seed):
    rng = np.random.RandomState(seed)
    if case.data_format:
        fmt = km.FORMATS[case.data_format]
        info = rng.randint(0, 2, fmt.info_bits).astype(np.uint8)
        sigma = km.noise_sigma(fmt, case.ebn0)
        bits = km.encode(fmt, info)
        if case.splice:
            # The channel bits from the splice lane's segment on come from a
            # second data set that differs in the information bit at the given
            # column of each given row. At column 92 of format 1 such a step
            # has three coded bits in lane 3 and two in lane 4, which the inner
            # passes confirm with opposite signs and saturated values, so the
            # decision rests on the saturation level.
            lane, column, rows = case.splice
            other = info.copy()
            positions = km.coded_positions(fmt)
            for row in rows:
                step = np.flatnonzero((positions == row * fmt.columns + column).any(axis=1))[0]
                other[step] ^= 1
            start = sum(fmt.segment - fmt.pruned(before) for before in range(lane))
            bits = np.concatenate((bits[:start], km.encode(fmt, other)[start:]))
        data = km.soft_values(bits, sigma, rng)
        for index, value in case.channel_edits:
            data[index] = value
    else:
        info = None
        sigma = km.noise_sigma(km.FORMATS[7], case.ebn0)
        bits = rng.randint(0, 2, case.data_beats * km.BEAT_VALUES)
        data = km.soft_values(bits, sigma, rng)
    descriptor = descriptor_values(case, rng, sigma)

    # Values after the last data value of a beat are ignored, so fill them with noise
    spare = -len(data) % km.BEAT_VALUES
    filler = rng.randint(-32, 32, spare)
    values = np.concatenate((descriptor, data, filler))
    beats = km.pack_beats(values)
    if case.data_format and len(beats) != km.FORMATS[case.data_format].beats:
        raise km.ModelError(f"{case.name}: {len(beats)} beats")

    results = km.run_stream(beats, km.MAX_ITERATIONS, case.override)
    if len(results) != 1:
        raise km.ModelError(f"{case.name}: stream gave {len(results)} frames")
    result = results[0]
    errors = []
    if result.decoding is not None and info is not None:
        if result.used_format == case.data_format:
            errors = [int(np.sum(bits != info)) for bits in result.decoding.decisions]
    return Built(case, seed, beats, result, errors)


def meets_goal(built):
    case, result = built.case, built.result
    if case.goal == "any":
        return True
    if result.outcome != "decoded":
        return False
    if case.goal == "clean":
        return built.errors[-1] == 0 and built.errors[0] > 0
    words = [tuple(result.decoding.words(limit)) for limit in (1, 2, 4, 8)]
    return len(set(words)) == 4


def build(index, case):
    if case.seed is not None:
        built = build_once(case, case.seed)
        if not meets_goal(built):
            raise km.ModelError(f"case {index} ({case.name}): seed {case.seed} misses the goal '{case.goal}'")
        return built
    for attempt in range(ATTEMPTS):
        built = build_once(case, 1000 * (index + 1) + attempt)
        if meets_goal(built):
            return built
    raise km.ModelError(f"case {index} ({case.name}): no seed met the goal '{case.goal}'")


# FILES

def index_record(index, built):
    case, result = built.case, built.result
    words = len(result.words()) if result.decoding else 0
    override = 0 if case.override is None else 0x80 | case.override
    record = (index << 88) | (len(built.beats) << 72) | (words << 56)
    record |= case.data_format << 48
    record |= override << 40
    record |= result.best_format << 32
    record |= (result.score & 0xFFFF) << 16
    record |= result.used_format << 8
    record |= OUTCOMES[result.outcome]
    return record


def describe(index, built):
    case, result = built.case, built.result
    text = (f"case {index}: {case.name}; seed {built.seed}; Eb/N0 {case.ebn0} dB; "
            f"S[{result.best_format}] = {result.score}; {result.outcome}")
    if built.errors:
        text += "; bit errors at limits 1..8: " + " ".join(str(e) for e in built.errors)
    return text


def threshold_record(frame, beats, threshold, result):
    words = len(result.words()) if result.decoding else 0
    record = (frame << 88) | (len(beats) << 72) | (words << 56) | (threshold << 44)
    record |= result.best_format << 32
    record |= (result.score & 0xFFFF) << 16
    record |= result.used_format << 8
    record |= OUTCOMES[result.outcome]
    return record


def word_lines(decoding):
    lines = []
    for limit in range(1, km.MAX_ITERATIONS + 1):
        lines += [f"{word:08x}" for word in decoding.words(limit)]
    return lines


def write_thresholds(folder, cases, log=print):
    for number, frame in enumerate(THRESHOLD_FRAMES):
        write_lines(folder / f"threshold_frame_{number}_beats.memh",
                    [f"{beat:013x}" for beat in threshold_frame_beats(frame)])
    records = []
    for frame, thresholds in THRESHOLD_PLAN:
        if frame & EXTRA:
            beats = threshold_frame_beats(THRESHOLD_FRAMES[frame & ~EXTRA])
            override = None
            name = f"threshold frame {frame & ~EXTRA}: {THRESHOLD_FRAMES[frame & ~EXTRA].name}"
        else:
            built = cases[frame]
            beats, override = built.beats, built.case.override
            name = f"case {frame}: {built.case.name}"
        for threshold in thresholds:
            results = km.run_stream(beats, km.MAX_ITERATIONS, override, threshold=threshold)
            if len(results) != 1:
                raise km.ModelError(f"{name}: stream gave {len(results)} frames")
            result = results[0]
            # Words of a case that the case files hold no words for
            if result.decoding is not None and cases[frame].result.decoding is None:
                write_lines(folder / f"threshold_case_{frame:02d}_words.memh",
                            word_lines(result.decoding))
            text = (f"{name}; S[{result.best_format}] = {result.score}; "
                    f"threshold {threshold}; {result.outcome}")
            records.append(f"{threshold_record(frame, beats, threshold, result):024x}  // {text}")
            log(text)
    records.append(f"{0:024x}  // end of list")
    write_lines(folder / "threshold.memh", records)


def write_lines(path, lines):
    path.write_text("\n".join([HEADER] + lines) + "\n")


def write_cases(folder, log=print):
    folder.mkdir(parents=True, exist_ok=True)
    records = []
    cases = []
    for index, case in enumerate(case_list()):
        built = build(index, case)
        cases.append(built)
        write_lines(folder / f"case_{index:02d}_beats.memh",
                    [f"{beat:013x}" for beat in built.beats])
        if built.result.decoding is not None:
            write_lines(folder / f"case_{index:02d}_words.memh", word_lines(built.result.decoding))
        text = describe(index, built)
        records.append(f"{index_record(index, built):024x}  // {text}")
        log(text)
    records.append(f"{0:024x}  // end of list")
    write_lines(folder / "index.memh", records)
    write_thresholds(folder, cases, log)


def check_cases(folder):
    with tempfile.TemporaryDirectory() as scratch:
        fresh = pathlib.Path(scratch)
        write_cases(fresh, log=lambda text: None)
        names = sorted(path.name for path in fresh.iterdir())
        present = sorted(path.name for path in folder.glob("*.memh"))
        match, mismatch, missing = filecmp.cmpfiles(fresh, folder, names, shallow=False)
        stale = sorted(set(present) - set(names))
        for name in mismatch + missing + stale:
            print(f"FAIL {folder / name} differs from the generator's output")
        if mismatch or missing or stale:
            return False
        print(f"PASS {len(match)} case files match the generator")
        return True


# PASS DUMP

def write_dump(folder, index):
    case = case_list()[index]
    built = build(index, case)
    result = built.result
    if result.decoding is None:
        raise km.ModelError(f"case {index} is not decoded")
    fmt = km.FORMATS[result.used_format]
    values = []
    for beat in built.beats[km.DESCRIPTOR_BEATS:]:
        values += km.unpack_beat(beat)[1]
    channel = km.loader(values[:fmt.length])
    dump = km.pass_dump(fmt, channel)
    folder.mkdir(parents=True, exist_ok=True)

    lines = [f"{bank} {address:03x} {int(word):08x}"
             for bank in range(km.CHANNEL_BANKS)
             for address, word in enumerate(dump["channel"][bank])]
    (folder / f"case_{index:02d}_channel.txt").write_text("\n".join(lines) + "\n")

    for entry in dump["passes"]:
        name = f"case_{index:02d}_iteration{entry['iteration']}_{entry['name']}.txt"
        lines = [f"{bank} {address:03x} {int(word):08x}"
                 for bank in range(km.EXTRINSIC_BANKS)
                 for address, word in enumerate(entry["banks"][bank]) if word >= 0]
        (folder / name).write_text("\n".join(lines) + "\n")
        if "decisions" in entry:
            lines = [f"{word_index:03x} {bank} {address:03x} {value:08x}"
                     for word_index, (bank, address, value) in enumerate(entry["decisions"])]
            (folder / f"case_{index:02d}_decisions.txt").write_text("\n".join(lines) + "\n")
    print(f"wrote {len(dump['passes'])} passes of case {index} to {folder}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=pathlib.Path,
                        default=pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases")
    parser.add_argument("--check", action="store_true",
                        help="compare the case files with a fresh generation")
    parser.add_argument("--dump", type=int, metavar="CASE",
                        help="write the bank contents after every pass of one case")
    parser.add_argument("--dump-dir", type=pathlib.Path,
                        default=pathlib.Path("/var/cache/kanab-fec/model/dump"))
    args = parser.parse_args()
    km.check_formats()
    if args.dump is not None:
        write_dump(args.dump_dir, args.dump)
        return 0
    if args.check:
        return 0 if check_cases(args.out) else 1
    write_cases(args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
