#!/usr/bin/env python3
import sys
import traceback

import numpy as np

import kanab_model as km

HIGH_EBN0 = 12.0


def random_frame(fmt, ebn0, seed):
    rng = np.random.RandomState(seed)
    info = rng.randint(0, 2, fmt.info_bits).astype(np.uint8)
    values = km.soft_values(km.encode(fmt, info), km.noise_sigma(fmt, ebn0), rng)
    return info, values


def bit_errors(fmt, info, values, limit=km.MAX_ITERATIONS):
    decoding = km.decoder(fmt).decode(km.loader(values), limit)
    return [int(np.sum(bits != info)) for bits in decoding.decisions], decoding


# SCALAR REFERENCE

def scalar_boxplus(a, b):
    magnitude = min(abs(a), abs(b))
    return -magnitude if (a < 0) != (b < 0) else magnitude


def scalar_written(e):
    magnitude = (3 * abs(e)) >> 2
    return max(-15, min(15, -magnitude if e < 0 else magnitude))


def wrap(value):
    return value % 1024


def modulo_max(x, y):
    # Select by the sign of the 10-bit difference, as the hardware does
    difference = (x - y) % 1024
    return x if difference < 512 else y


def signed10(value):
    value %= 1024
    return value - 1024 if value >= 512 else value


def scalar_decode(fmt, channel, limit):
    """One lane at a time, step by step, with the outer recursion modulo 1,024."""
    rows, columns = fmt.rows, fmt.columns
    positions = fmt.positions
    segment = positions // 8
    pruned_counts = [fmt.pruned(lane) for lane in range(8)]
    extrinsic = [0] * positions
    history = []
    for iteration in range(1, limit + 1):
        # Inner pass
        written = [0] * positions
        value_index = 0
        for lane in range(8):
            first_q = lane * segment
            pruned_column = fmt.tile_columns - fmt.kept + 1
            null = [j // rows == pruned_column and j % rows >= rows - pruned_counts[lane]
                    for j in range(segment)]
            place = [((first_q + j) % rows) * columns + (first_q + j) // rows
                     for j in range(segment)]
            ch = []
            for j in range(segment):
                if null[j]:
                    ch.append(0)
                else:
                    ch.append(int(channel[value_index]))
                    value_index += 1
            apriori = [0 if iteration == 1 else extrinsic[place[j]] for j in range(segment)]
            alpha = [31 if lane == 0 else 0]
            for j in range(segment):
                if null[j]:
                    alpha.append(alpha[-1])
                else:
                    alpha.append(ch[j] + scalar_boxplus(alpha[-1], apriori[j]))
            for window in range(segment // 32):
                beta = 0
                for j in range(window * 32 + 31, window * 32 - 1, -1):
                    if null[j]:
                        written[place[j]] = 0
                        continue
                    written[place[j]] = scalar_written(scalar_boxplus(alpha[j], ch[j] + beta))
                    beta = scalar_boxplus(apriori[j], ch[j] + beta)
        extrinsic = written
        history.append(list(extrinsic))

        # Outer pass, with the sent bits of step t at consecutive positions
        place0, place1 = [], []
        position = 0
        for t in range(fmt.info_bits):
            column = t % len(fmt.c0_row)
            for places, row in ((place0, fmt.c0_row), (place1, fmt.c1_row)):
                if row[column] == "1":
                    places.append(position)
                    position += 1
                else:
                    places.append(None)
        assert position == positions
        apriori0 = [0 if p is None else extrinsic[p] for p in place0]
        apriori1 = [0 if p is None else extrinsic[p] for p in place1]
        written = [0] * positions
        decisions = [0] * fmt.info_bits
        steps = fmt.info_bits // 8
        for lane in range(8):
            first_t = lane * steps
            metrics = [0, -64, -64, -64] if lane == 0 else [0, 0, 0, 0]
            alphas = []
            current = [wrap(m) for m in metrics]
            for k in range(steps):
                alphas.append(current)
                a0 = apriori0[first_t + k]
                a1 = apriori1[first_t + k]
                update = [None] * 4
                for state in range(4):
                    for u in range(2):
                        c0 = u ^ (state >> 1) ^ (state & 1)
                        c1 = u ^ (state & 1)
                        following = 2 * u + (state >> 1)
                        g = (a0 if c0 == 0 else 0) + (a1 if c1 == 0 else 0)
                        candidate = wrap(current[state] + g)
                        update[following] = (candidate if update[following] is None
                                             else modulo_max(update[following], candidate))
                current = update
            for window in range(steps // 32):
                beta = [0, 0, 0, 0]
                for k in range(window * 32 + 31, window * 32 - 1, -1):
                    t = first_t + k
                    a0, a1 = apriori0[t], apriori1[t]
                    big_a = [signed10(alphas[k][s] - alphas[k][0]) for s in range(4)]
                    big_b = [signed10(beta[s] - beta[0]) for s in range(4)]
                    best = {}
                    update = [None] * 4
                    for state in range(4):
                        for u in range(2):
                            c0 = u ^ (state >> 1) ^ (state & 1)
                            c1 = u ^ (state & 1)
                            following = 2 * u + (state >> 1)
                            part0 = a0 if c0 == 0 else 0
                            part1 = a1 if c1 == 0 else 0
                            base = big_a[state] + big_b[following]
                            for key, metric in ((("e0", c0), base + part1),
                                                (("e1", c1), base + part0),
                                                (("u", u), base + part0 + part1)):
                                best[key] = max(best.get(key, metric), metric)
                            candidate = wrap(beta[following] + part0 + part1)
                            update[state] = (candidate if update[state] is None
                                             else modulo_max(update[state], candidate))
                    beta = update
                    if place0[t] is not None:
                        written[place0[t]] = scalar_written(best[("e0", 0)] - best[("e0", 1)])
                    if place1[t] is not None:
                        written[place1[t]] = scalar_written(best[("e1", 0)] - best[("e1", 1)])
                    decisions[t] = 1 if best[("u", 0)] - best[("u", 1)] < 0 else 0
        history.append((list(written), decisions))
        extrinsic = written
    return history


# CHECKS

def test_format_rules():
    km.check_formats()
    good = km.FORMATS[7]
    broken = {
        "multiple of 8": km.Format(90, "test", 124, 192, 23000, "1", "1"),
        "multiple of 48": km.Format(91, "test", 128, 180, 23000, "1", "1"),
        "read-modify-write": km.Format(92, "test", 80, 192, 15000, "1", "1"),
        "exceeds 24,576": km.Format(93, "test", 136, 192, 24300, "1", "1"),
        "multiple of B": km.Format(94, "test", 88, 192, 16200, "1111", "1000"),
        "multiple of 32": km.Format(95, "test", 88, 192, 16200, "110101", "011011"),
        "sends no coded bit": km.Format(96, "test", 128, 192, 24300, "10", "10"),
        "catastrophic": km.Format(97, "test", 128, 192, 24300, "111", "100"),
        "does not divide TC": km.Format(98, "test", 512, 48, 24300, "101", "110"),
        "exceeds R": km.Format(99, "test", 96, 192, 16200, "1", "1"),
        # Both bits of the last step, so the pruned c1 of step 0 was its only bit
        "lose all their sent bits": km.Format(100, "test", 128, 192, 24300, "011", "101"),
        # A tile 48 wide holds one 5/6 period, so every period of a pruned row loses a bit
        "pruned rows is catastrophic": km.Format(101, "test", 512, 48, 24300, "10101", "11010"),
    }
    assert not km.shape_violations(good)
    for rule, fmt in broken.items():
        faults = km.shape_violations(fmt)
        assert any(rule in fault for fault in faults), f"{rule} not flagged: {faults}"


def test_output_word_field():
    assert not km.shape_violations(km.FORMATS[11])
    saved = km.OUTPUT_WORD_BITS
    km.OUTPUT_WORD_BITS = 9
    try:
        faults = km.shape_violations(km.FORMATS[11])
    finally:
        km.OUTPUT_WORD_BITS = saved
    assert any("672 output words exceed the 9-bit" in fault for fault in faults), faults


def test_catastrophic_patterns():
    for fmt in km.DECODED:
        assert not km.zero_output_cycle(fmt.pattern), fmt.number
    assert km.free_distance(km.FORMATS[1].pattern) == 5
    assert km.free_distance(km.FORMATS[3].pattern) == 3
    # c0 0, c1 1 leaves u[t] ^ u[t-2], which is 0 for the input 1, 1, 1, ...
    assert km.zero_output_cycle(km.Format(0, "test", c0_row="0", c1_row="1").pattern)
    assert km.zero_output_cycle(km.Format(0, "test", c0_row="111", c1_row="100").pattern)


def test_window_observability():
    for fmt in km.DECODED:
        assert len(km.unobservable_steps(fmt)) == 0, fmt.number
    # Step 0 of this 3/4 pattern sends c0 alone, which lane 1 to 7's first
    # inner position makes unseen. At 256 x 96 that leaves step 63 open, the
    # last step of a window, and it decodes as 0 whatever was sent.
    bad = km.Format(99, "test", 256, 96, 24300, "110", "011")
    assert not km.shape_violations(bad)
    assert km.unobservable_steps(bad).tolist() == [63]
    assert km.noiseless_errors(bad, 1) == [0, 0]
    assert km.noiseless_errors(bad, 2) == [1, 1]


def test_cycle_estimate():
    longest = km.longest_format()
    cycles = km.cycle_estimate(longest)
    assert (longest.number, cycles.inner, cycles.outer, cycles.tail, cycles.frame) == \
        (11, 3132, 1396, 12, 39282)
    # At rate 1/2 the lanes read in 512 of the 768 step cycles, which leaves 128 of 384 words
    assert km.cycle_estimate(km.FORMATS[7]).tail == 132
    assert all(not km.cycle_violations(fmt) for fmt in km.DECODED)
    saved = km.OUTER_STEPS_PER_CYCLE
    km.OUTER_STEPS_PER_CYCLE = 1
    try:
        faults = km.cycle_violations(longest)
    finally:
        km.OUTER_STEPS_PER_CYCLE = saved
    assert any("iteration takes 5872" in fault for fault in faults), faults


def test_encoder_impulse():
    info = np.zeros(16, dtype=np.uint8)
    info[3] = 1
    coded = km.outer_encode(info)
    expected = np.zeros(32, dtype=np.uint8)
    expected[[6, 7, 8, 10, 11]] = 1
    assert np.array_equal(coded, expected), coded


def test_interleaver_and_pruning():
    for fmt in km.DECODED:
        positions = km.coded_positions(fmt)
        sent = positions[positions >= 0]
        assert np.array_equal(sent, np.arange(fmt.positions))
        lanes = positions.reshape(km.LANES, fmt.outer_segment * 2) // fmt.segment
        sent_lanes = np.where(positions.reshape(lanes.shape) >= 0, lanes, -1)
        for lane in range(km.LANES):
            assert set(sent_lanes[lane].tolist()) <= {lane, -1}
        order = km.inner_positions(fmt)
        assert np.array_equal(np.sort(order), np.arange(fmt.positions))
        pruned = km.pruned_mask(fmt)
        assert pruned.sum() == fmt.positions - fmt.length
        rows, columns = np.divmod(order[pruned], fmt.columns)
        assert np.all(columns % fmt.tile_columns == fmt.tile_columns - fmt.kept + 1)
        assert np.all(order[pruned] % fmt.kept == 1)
        assert np.all(rows >= fmt.rows - fmt.pruned(0))
        lanes = np.flatnonzero(pruned) // fmt.segment
        for lane in range(km.LANES):
            assert np.sum(lanes == lane) == fmt.pruned(lane)
        assert len(km.encode(fmt, np.zeros(fmt.info_bits, dtype=np.uint8))) == fmt.length


def test_bank_layout():
    fmt = km.FORMATS[7]
    bank, address, slot = km.extrinsic_location(fmt)
    for row, column, expected in ((0, 0, (0, 0, 0)), (17, 30, (2, 69, 0)),
                                  (127, 191, (6, 511, 5)), (40, 77, (5, 160, 5))):
        position = row * fmt.columns + column
        assert (bank[position], address[position], slot[position]) == expected, (row, column)
    for fmt in km.DECODED:
        bank, address, slot = km.extrinsic_location(fmt)
        keys = (bank * km.BANK_WORDS + address) * km.SLOTS + slot
        assert len(np.unique(keys)) == fmt.positions
        assert address.max() < fmt.positions // 48 <= km.BANK_WORDS
        inner = km.inner_positions(fmt).reshape(km.LANES, fmt.segment)
        for step in range(0, fmt.segment, 97):
            banks = bank[inner[:, step]]
            assert len(set(banks.tolist())) == km.LANES
            assert len(set(address[inner[:, step]].tolist())) == 1
        # Lanes read the same offset in their row tiles at every outer step
        positions = km.coded_positions(fmt).reshape(km.LANES, fmt.outer_segment, 2)
        for step in range(0, fmt.outer_segment, 31):
            for bit in range(2):
                places = positions[:, step, bit]
                if places[0] < 0:
                    assert np.all(places < 0)
                    continue
                assert len(set((places % fmt.segment).tolist())) == 1
                assert len(set(bank[places].tolist())) == km.LANES


def test_beats_and_words():
    values = np.arange(-32, 32)
    beats = km.pack_beats(values)
    assert beats[0] >> 48 == 1 and all(beat >> 48 == 0 for beat in beats[1:])
    unpacked = [value for beat in beats for value in km.unpack_beat(beat)[1]]
    assert unpacked == list(values)
    bits = np.zeros(64, dtype=np.uint8)
    bits[[0, 33, 63]] = 1
    assert km.pack_words(bits) == [0x00000001, 0x80000002]
    assert km.output_address(130, 383) == (2 << 10) | 383
    assert km.output_address(63, 671) == (63 << 10) | 671
    assert km.output_address(130, 383, word_bits=9) == (2 << 9) | 383
    try:
        km.output_address(0, 600, word_bits=9)
    except km.ModelError:
        pass
    else:
        raise AssertionError("word 600 fits 9 bits")


def test_round_trip_high_snr():
    for fmt in km.DECODED:
        info, values = random_frame(fmt, HIGH_EBN0, 100 + fmt.number)
        errors, decoding = bit_errors(fmt, info, values)
        wrong = np.flatnonzero(decoding.decisions[-1] != info)
        open_steps = set(km.unobservable_steps(fmt).tolist())
        outside = [int(step) for step in wrong if step not in open_steps]
        assert not outside, f"format {fmt.number}: errors at steps {outside[:8]}"
        if open_steps:
            print(f"    format {fmt.number}: {errors[-1]} errors, all at the "
                  f"{len(open_steps)} steps that no window determines")


def test_errors_fall_with_iterations():
    for number, ebn0 in ((1, 4.0), (7, 4.0), (9, 6.0), (11, 7.0)):
        fmt = km.FORMATS[number]
        info, values = random_frame(fmt, ebn0, 200 + number)
        errors, _ = bit_errors(fmt, info, values)
        one, two, four, eight = errors[0], errors[1], errors[3], errors[7]
        assert one > two and one > four and one > eight and two >= eight, \
            f"format {number}: errors by iteration {errors}"


def test_descriptor_decision():
    rng = np.random.RandomState(300)
    for number in range(1, 28):
        clean = 8 * (1 - 2 * km.descriptor_bits(number).astype(np.int64))
        assert km.descriptor_decision(clean)[0] == number
        noisy = km.soft_values(km.descriptor_bits(number), 0.6, rng)
        assert km.descriptor_decision(noisy)[0] == number
    tie = 8 * ((1 - 2 * km.descriptor_bits(5).astype(np.int64))
               + (1 - 2 * km.descriptor_bits(2).astype(np.int64)))
    assert km.descriptor_decision(tie)[:2] == (2, 2)


def test_corrupt_descriptor():
    assert km.descriptor_decision(np.zeros(64, dtype=np.int64))[0] == 0
    level = 1 - 2 * km.descriptor_bits(3).astype(np.int64)
    assert km.descriptor_decision(6 * level)[0] == 3
    short = 6 * level
    short[5] -= level[5]
    assert km.descriptor_decision(short)[0] == 0
    beats = km.pack_beats(np.concatenate((np.zeros(64, dtype=np.int64),
                                          np.ones(16200, dtype=np.int64))))
    results = km.run_stream(beats)
    assert [result.outcome for result in results] == ["descriptor_error"]


def test_descriptor_threshold():
    level = 1 - 2 * km.descriptor_bits(9).astype(np.int64)
    values = 7 * level
    values[3] -= 3 * level[3]
    score = km.descriptor_decision(values)[2]
    assert score == 445
    assert km.descriptor_decision(values, score)[0] == 9
    assert km.descriptor_decision(values, score + 1)[0] == 0
    assert km.descriptor_decision(values) == km.descriptor_decision(values, 384)

    # 0 takes a correlation of 0 and refuses a negative one
    assert km.descriptor_decision(np.zeros(64, dtype=np.int64), 0)[0] == 1
    negative = -sum(1 - 2 * km.descriptor_bits(number).astype(np.int64) for number in range(1, 28))
    assert km.descriptor_decision(negative, 0)[1:] == (1, -64)
    assert km.descriptor_decision(negative, 0)[0] == 0

    # The strongest descriptor correlates to 2,016, under 2,048
    strongest = np.where(level > 0, 31, -32)
    assert km.descriptor_decision(strongest, 2016)[1:] == (9, 2016)
    assert km.descriptor_decision(strongest, 2048)[0] == 0

    # Bits 31:12 of a write saturate the field
    assert km.threshold_written(384) == 384
    assert km.threshold_written(0xFFF) == 4095
    assert km.threshold_written(0x1000) == 4095
    assert km.threshold_written(0x1_0180) == 4095
    assert km.threshold_written(0x8000_0000) == 4095

    # A corrupt descriptor is dropped whatever the data, unless overridden
    fmt = km.FORMATS[1]
    _, data = random_frame(fmt, HIGH_EBN0, 500)
    frame = km.pack_beats(np.concatenate((values, data)))
    assert km.run_stream(frame, limit=1, threshold=score + 1)[0].outcome == "descriptor_error"
    assert km.run_stream(frame, limit=1, threshold=4095, override=13)[0].outcome == "dropped"


def test_frame_handling():
    fmt = km.FORMATS[1]
    info, values = random_frame(fmt, HIGH_EBN0, 400)
    descriptor = 8 * (1 - 2 * km.descriptor_bits(1).astype(np.int64))
    frame = km.pack_beats(np.concatenate((descriptor, values)))
    stream = frame[:100] + frame + [0x123456789ABC] * 5 + frame
    results = km.run_stream(stream, limit=2)
    assert [result.outcome for result in results] == ["partial", "decoded", "decoded"]
    assert results[1].words() == results[2].words()
    assert km.run_stream(frame, override=0)[0].outcome == "dropped"
    assert km.run_stream(frame, override=13)[0].outcome == "dropped"
    assert km.run_stream(frame, override=2)[0].used_format == 2


def test_scalar_reference():
    for number, ebn0 in ((10, 6.5), (11, 7.0)):
        fmt = km.FORMATS[number]
        info, values = random_frame(fmt, ebn0, 500 + number)
        channel = km.loader(values)
        limit = 3
        reference = scalar_decode(fmt, channel, limit)
        decoding = km.decoder(fmt).decode(channel, limit, record=True)
        for index, record in enumerate(decoding.passes):
            where = f"format {number}, pass {record.iteration}"
            if record.name == "inner":
                assert np.array_equal(record.extrinsic, reference[index]), f"inner {where} differs"
                continue
            written, decisions = reference[index]
            assert np.array_equal(record.decisions, decisions), f"decisions of {where} differ"
            if record.iteration < limit:
                assert np.array_equal(record.extrinsic, written), f"outer {where} differs"


def test_pass_dump():
    fmt = km.FORMATS[7]
    info, values = random_frame(fmt, HIGH_EBN0, 600)
    channel = km.loader(values)
    dump = km.pass_dump(fmt, channel, limit=2)
    assert [(entry["iteration"], entry["name"]) for entry in dump["passes"]] == \
        [(1, "inner"), (1, "outer"), (2, "inner"), (2, "outer")]
    decisions = dump["passes"][-1]["decisions"]
    words = km.decoder(fmt).decode(channel, 2).words(2)
    assert [value for _, _, value in decisions] == words
    used = dump["passes"][0]["banks"] >= 0
    assert used.sum() == fmt.positions // 6
    assert np.all(dump["passes"][0]["banks"][used] < (1 << 30))
    assert dump["channel"][0, 0] == sum((int(v) & 0xF) << (4 * i) for i, v in enumerate(channel[:8]))

    # A decision word replaces the word that holds its window's first sent bit
    fmt = km.FORMATS[11]
    decisions = km.decision_words(fmt, np.zeros(fmt.info_bits, dtype=np.uint8))
    assert len(decisions) == fmt.words
    assert len({(bank, address) for bank, address, _ in decisions}) == fmt.words
    bank, address, _ = km.extrinsic_location(fmt)
    positions = km.coded_positions(fmt)
    for index in (0, 1, 83, 84, 671):
        first = positions[32 * index]
        place = first[first >= 0][0]
        assert decisions[index][:2] == (bank[place], address[place])


CHECKS = [
    test_format_rules,
    test_output_word_field,
    test_catastrophic_patterns,
    test_window_observability,
    test_cycle_estimate,
    test_encoder_impulse,
    test_interleaver_and_pruning,
    test_bank_layout,
    test_beats_and_words,
    test_descriptor_decision,
    test_corrupt_descriptor,
    test_descriptor_threshold,
    test_frame_handling,
    test_round_trip_high_snr,
    test_errors_fall_with_iterations,
    test_scalar_reference,
    test_pass_dump,
]


def main():
    passed = failed = 0
    for check in CHECKS:
        try:
            check()
        except Exception:
            failed += 1
            print(f"FAIL {check.__name__}")
            traceback.print_exc(limit=2)
        else:
            passed += 1
            print(f"PASS {check.__name__}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
