import random

import pytest

import block
import framer
import gf
import line
import rs
import scrambler


def apply(codeword, pattern):
    received = list(codeword)
    for word, value in pattern.items():
        received[word] ^= value
    return received


def random_codeword(rng):
    return rs.encode([rng.randrange(256) for _ in range(rs.MESSAGE_LENGTH)])


# field and code

def test_field():
    assert gf.alpha_power(8) == 0x1D
    assert len(set(gf.EXP[:255])) == 255
    for a in range(1, 256):
        assert gf.mul(a, gf.inv(a)) == 1
    assert gf.mul(0x80, 0x02) == 0x1D


def test_generator_roots():
    assert len(rs.GENERATOR) == 17
    assert all(rs.GENERATOR)
    for i in range(16):
        assert gf.poly_eval(rs.GENERATOR, gf.alpha_power(i)) == 0
    assert gf.poly_eval(rs.GENERATOR, gf.alpha_power(16)) != 0


def test_encode_systematic():
    rng = random.Random(1)
    message = [rng.randrange(256) for _ in range(rs.MESSAGE_LENGTH)]
    codeword = rs.encode(message)
    assert codeword[:rs.MESSAGE_LENGTH] == message
    assert rs.syndromes(codeword) == [0] * 16


@pytest.mark.parametrize("count", range(9))
def test_round_trip(count):
    rng = random.Random(100 + count)
    for _ in range(20):
        codeword = random_codeword(rng)
        words = rng.sample(range(255), count)
        received = apply(codeword, {w: rng.randrange(1, 256) for w in words})
        result = rs.decode(received)
        assert not result.flagged
        assert result.data == codeword
        assert [w for w in range(255) if result.corrected[w]] == sorted(words)
        assert result.k == 16 - 2 * count
        assert result.length == count == result.roots
        assert rs.decode_reference(received) == codeword


def test_s8_case():
    rng = random.Random(2)
    codeword = random_codeword(rng)
    pattern = line.s8_pattern()
    assert len(pattern) == 15
    received = apply(codeword, pattern)
    assert rs.syndromes(received) == [0] * 8 + [1] + [0] * 7

    result = rs.decode(received)
    assert result.k == -2
    assert result.length == 9
    delta = result.solution.delta
    assert delta[8] != 0 and delta[17] == delta[8]
    assert not any(delta[9:17])
    assert result.flagged
    assert result.data == received
    assert not any(result.corrected)


@pytest.mark.parametrize("count", range(9, 17))
def test_beyond_eight_errors(count):
    rng = random.Random(200 + count)
    for _ in range(15):
        codeword = random_codeword(rng)
        words = rng.sample(range(255), count)
        received = apply(codeword, {w: rng.randrange(1, 256) for w in words})
        result = rs.decode(received)
        assert result.flagged == (result.k < 0 or result.roots != result.length)
        reference = rs.decode_reference(received)
        if result.flagged:
            assert result.data == received
            assert not any(result.corrected)
            assert reference is None
        else:
            assert rs.syndromes(result.data) == [0] * 16
            assert sum(result.corrected) == result.length <= 8
            assert result.data == reference


def test_miscorrection():
    rng = random.Random(3)
    codeword = random_codeword(rng)
    received = apply(codeword, line.miscorrection_pattern(50))
    shifted = {line.word_of_power(50 + i): c for i, c in enumerate(rs.GENERATOR)}
    result = rs.decode(received)
    assert not result.flagged
    assert result.length == 8
    assert result.data == apply(codeword, shifted)
    assert sum(result.corrected) == 8


def test_locator_disagrees_with_root_count():
    rng = random.Random(4)
    codeword = random_codeword(rng)
    words = sorted(rng.sample(range(255), 16))

    while True:
        locator = [1] + [rng.randrange(256) for _ in range(4)] + [rng.randrange(1, 256)]
        if all(gf.poly_eval(locator, gf.alpha_power(i)) for i in range(255)):
            break
    received = apply(codeword, line.syndrome_pattern(line.recurrence_syndromes(rng, locator), words))
    result = rs.decode(received)
    assert (result.k, result.length, result.roots, result.flagged) == (6, 5, 0, True)

    double = gf.poly_mul([1, gf.alpha_power(7)], [1, gf.alpha_power(7)])
    locator = gf.poly_mul(double, [1, gf.alpha_power(99)])
    received = apply(codeword, line.syndrome_pattern(line.recurrence_syndromes(rng, locator), words))
    result = rs.decode(received)
    assert (result.length, result.roots, result.flagged) == (3, 2, True)
    assert result.data == received


# scrambler

def test_scrambler_first_bits():
    expected = [1] * 16 + [0, 1, 0, 0, 1, 1, 1, 0] + [1, 0, 0, 1, 0, 0, 0, 1]
    assert scrambler.keystream_bits(32) == expected
    assert scrambler.FRAME_KEY[:10] == bytes(6) + bytes([0xFF, 0xFF, 0x4E, 0x91])


def test_scrambler_period():
    bits = scrambler.keystream_bits(65535 + 64)
    assert bits[65535:65535 + 64] == bits[:64]
    assert bits[32767:32767 + 64] != bits[:64]


def test_scramble_leaves_fas():
    rng = random.Random(5)
    frame = bytes(framer.FAS) + rng.randbytes(line.FRAME_BYTES - 6)
    scrambled = scrambler.scramble(frame)
    assert scrambled[:6] == framer.FAS
    assert scrambled[6] == frame[6] ^ 0xFF
    assert scrambler.scramble(scrambled) == frame


# frame aligner

def aligned_stream(offset, frames=3, drop_fas=()):
    rng = random.Random(offset)
    stream = line.Line(rng)
    stream.align(offset, minimum=40)
    starts = []
    contents = []
    for index in range(frames):
        frame = line.build_frame(rng, index)
        data = line.line_frame(frame)
        if index in drop_fas:
            data[0] ^= 0x01
        starts.append(stream.add(data))
        contents.append(data)
    return stream, starts, contents


def run_aligner(words):
    aligner = framer.Aligner()
    steps = [aligner.step(word) for word in words]
    return aligner, steps


@pytest.mark.parametrize("byte_offset", range(16))
def test_fas_every_offset(byte_offset):
    stream, starts, contents = aligned_stream(byte_offset)
    words = stream.words()
    aligner, steps = run_aligner(words)

    first = stream.completing_word(starts[1], 0)
    admitted = [index for index, step in enumerate(steps) if step.admitted]
    assert admitted[0] == first
    assert aligner.offset == (byte_offset or 16)
    assert len(admitted) == 2 * framer.WORDS_PER_FRAME
    for frame_word in range(framer.WORDS_PER_FRAME):
        step = steps[stream.completing_word(starts[1], frame_word)]
        assert step.frame_word == frame_word
        assert step.data == bytes(contents[1][16 * frame_word:16 * frame_word + 16])


def test_lowest_offset_wins():
    fas = bytes.fromhex("f6f6f6282828")
    window = bytes(3) + fas + bytes(2) + fas + bytes(15)
    assert framer.hits(window) == [3, 11]
    assert framer.hits(bytes(16) + fas + bytes(10)) == [16]
    assert framer.hits(fas + bytes(26)) == []
    assert framer.hits(bytes(32)) == []

    aligner = framer.Aligner()
    aligner.step(window[:16])
    aligner.step(window[16:])
    assert (aligner.state, aligner.offset) == (framer.CONFIRM, 3)


def test_single_miss_keeps_frame():
    stream, starts, _ = aligned_stream(5, frames=8, drop_fas=(2, 4, 5, 6, 7))
    _, steps = run_aligner(stream.words())
    assert sum(step.admitted for step in steps) == 7 * framer.WORDS_PER_FRAME
    assert not any(step.frame_lost for step in steps)


def test_five_misses_lose_frame():
    stream, starts, _ = aligned_stream(9, frames=8, drop_fas=(2, 3, 4, 5, 6))
    aligner, steps = run_aligner(stream.words())
    lost = [index for index, step in enumerate(steps) if step.frame_lost]
    assert lost == [stream.completing_word(starts[6], 0)]
    assert sum(step.admitted for step in steps) == 5 * framer.WORDS_PER_FRAME
    assert aligner.state == framer.CONFIRM


def test_failed_confirm_searches_same_word():
    rng = random.Random(9)
    stream = line.Line(rng)
    stream.align(9, minimum=40)
    false_start = stream.add(framer.FAS)
    real_start = 16 * (false_start // 16 + framer.WORDS_PER_FRAME) + 4
    stream.filler(real_start - len(stream.stream))
    starts = [stream.add(line.line_frame(line.build_frame(rng, index))) for index in range(2)]
    aligner, steps = run_aligner(stream.words())
    admitted = [index for index, step in enumerate(steps) if step.admitted]
    assert admitted[0] == stream.completing_word(starts[1], 0)
    assert aligner.offset == 4


def test_idle_cycles_do_not_shift_window():
    stream, starts, _ = aligned_stream(12, frames=2)
    words = stream.words()
    rng = random.Random(6)
    traffic = line.Traffic(rng, words, {stream.completing_word(starts[1], 0): 7, 500: 3})
    result = block.Block().run(traffic.entries)
    assert len(result.outputs) == framer.WORDS_PER_FRAME


# block

def small_run(errors_per_codeword=4, offset=3):
    rng = random.Random(7)
    stream = line.Line(rng)
    stream.align(offset, minimum=40)
    frames = []
    starts = []
    for index in range(3):
        frame = line.build_frame(rng, (0xFE + index) & 0xFF)
        errors = line.random_errors(rng, lambda row, codeword: errors_per_codeword)
        starts.append(stream.add(line.line_frame(frame, errors)))
        frames.append(frame)
    traffic = line.Traffic(rng, stream.words())
    model = block.Block()
    return model, traffic, frames, starts, model.run(traffic.entries)


def test_block_latency_and_data():
    errors_per_codeword = 4
    model, traffic, frames, starts, result = small_run(errors_per_codeword)
    assert len(result.outputs) == 2 * framer.WORDS_PER_FRAME
    valid_cycles = [cycle for cycle, (valid, _) in enumerate(traffic.entries) if valid]
    first_input = (starts[1] + 15) // 16
    assert result.outputs[0].cycle == valid_cycles[first_input] + 580
    for index, output in enumerate(result.outputs):
        frame = frames[1 + index // framer.WORDS_PER_FRAME]
        frame_word = index % framer.WORDS_PER_FRAME
        assert output.row == frame_word // 255
        assert output.word == frame_word % 255
        assert output.data == bytes(frame[16 * frame_word:16 * frame_word + 16])
        assert output.mfas == frame[6]
        assert output.uncorrectable == 0
        assert traffic.entries[output.cycle - 580][0] == 1
    assert model.registers.corrected == 2 * 4 * 16 * errors_per_codeword


def test_block_flags_whole_row():
    rng = random.Random(8)
    stream = line.Line(rng)
    stream.align(0, minimum=16)
    for index in range(2):
        frame = line.build_frame(rng, index)
        errors = line.codeword_errors(1, 9, line.s8_pattern()) if index == 1 else {}
        stream.add(line.line_frame(frame, errors))
    model = block.Block()
    result = model.run(line.Traffic(rng, stream.words()).entries)
    flagged = [output for output in result.outputs if output.uncorrectable]
    assert len(flagged) == 255
    assert all(output.row == 1 and output.uncorrectable == 1 << 9 for output in flagged)
    assert model.registers.uncorrectable == 1


def sequencer(levels, last, counts=None):
    registers = block.Registers(block.MATCH_UNITS)
    for level, units in enumerate(levels):
        registers.level_set[level] = sum(1 << unit for unit in units)
        registers.level_count[level] = (counts or [1] * 4)[level]
    registers.last = last
    registers.arm()
    return registers


def test_sequencer_key_order():
    registers = sequencer([[2], [3]], 1)
    assert not registers.sequence([(12, 2), (3, 3)])
    assert registers.level == 1
    assert registers.sequence([(3, 3)])

    registers = sequencer([[2], [3]], 1)
    assert registers.sequence([(3, 2), (12, 3)])
    assert registers.fired and not registers.armed


def test_sequencer_ties_and_counts():
    registers = sequencer([[1], [0]], 1, counts=[2, 0, 0, 0])
    assert not registers.sequence([(7, 0), (7, 1)])
    assert not registers.sequence([(7, 0), (7, 1)])
    assert registers.level == 1
    assert registers.sequence([(7, 0), (7, 1)])

    registers = sequencer([[0], [1]], 1)
    assert registers.sequence([(7, 1), (7, 0)])


def test_match_unit_columns():
    assert block.MatchUnit(column=0, enable=True).key() is None
    assert block.MatchUnit(column=4074, enable=True).key() is None
    assert block.MatchUnit(column=4073, enable=True).key() == (254, 15)
    assert block.MatchUnit(column=15, enable=True).key() == (1, 5)
    assert block.MatchUnit(column=15, enable=False).key() is None


def test_control_packets():
    model = block.Block()
    responses = model.control([
        (1, 0x20AB0000),
        (1, 0x20010001),
        (0, 0x10020011), (1, 0xFFFFFFFF),
        (1, 0x20030011),
        (0, 0x10040000), (1, 0x1),
        (1, 0x20050006),
        (1, 0x10060011),
        (0, 0x20070011), (1, 0x0),
        (1, 0x30080000),
        (0, 0x10090104), (1, 0x80000000 | 0x3FFF),
        (1, 0x200A0104),
    ])
    assert responses == [
        (0, 0x20AB0000), (1, 0x50464543),
        (0, 0x20010001), (1, 0x02440404),
        (1, 0x10020011),
        (0, 0x20030011), (1, 0x00FF000F),
        (1, 0x11040000),
        (1, 0x21050006),
        (1, 0x12060011),
        (1, 0x22070011),
        (1, 0x32080000),
        (1, 0x10090104),
        (0, 0x200A0104), (1, 0x80003FFF),
    ]


def test_absent_match_units():
    model = block.Block()
    assert model.registers.config() & 0xFF == block.MATCH_UNITS == 4
    assert model.registers.write(0x011, 0xFFFFFFFF) == block.STATUS_OK
    assert model.registers.read(0x011, False) == (block.STATUS_OK, 0x00FF000F)
    for unit in range(4, 12):
        for register in range(6):
            address = 0x100 + 8 * unit + register
            assert model.registers.write(address, 0xFFFFFFFF) == block.STATUS_UNMAPPED
            assert model.registers.read(address, False) == (block.STATUS_UNMAPPED, 0)
    assert model.registers.read(0x100, False) == (block.STATUS_OK, 0)


# rows that span more than the row schedule allows

def spaced_rows(gaps, frames=3, offset=3):
    """Entries with one idle cycle ahead of every row, and gaps {(frame, frame word): idle cycles} before words."""
    rng = random.Random(12)
    stream = line.Line(rng)
    stream.align(offset, minimum=40)
    starts = []
    contents = []
    for index in range(frames):
        frame = line.build_frame(rng, 0x30 + index)
        starts.append(stream.add(line.line_frame(frame, line.random_errors(rng, lambda row, codeword: 2))))
        contents.append(frame)
    idle = {}
    for start in starts:
        for frame_word in range(0, framer.WORDS_PER_FRAME, framer.WORDS_PER_ROW):
            idle[stream.completing_word(start, frame_word)] = 1
    for (frame, frame_word), count in gaps.items():
        index = stream.completing_word(starts[frame], frame_word)
        idle[index] = idle.get(index, 0) + count
    entries = []
    for index, word in enumerate(stream.words()):
        entries += [(0, bytes(16))] * idle.get(index, 0)
        entries.append((1, word))
    entries += [(0, bytes(16))] * 600
    return entries, contents


def output_rows(outputs):
    rows = [outputs[i:i + framer.WORDS_PER_ROW] for i in range(0, len(outputs), framer.WORDS_PER_ROW)]
    assert all(row[0].word == 0 and len(row) == framer.WORDS_PER_ROW for row in rows)
    return rows


def test_overlong_row_leaves_blank():
    gaps = {(1, 255 + 100): 46, (1, 510 + 100): 45, (2, 7): 300}
    entries, contents = spaced_rows(gaps)
    model = block.Block()
    model.registers.units[0] = block.MatchUnit(0, (1 << 64) - 1, 1601, 1, True)
    model.registers.level_set[0] = 1
    model.registers.arm()
    result = model.run(entries)

    rows = output_rows(result.outputs)
    assert len(rows) == 8
    spans = [row[-1].cycle - row[0].cycle for row in rows]
    assert spans == [254, 300, 299, 254, 554, 254, 254, 254]
    blank = [span > 299 for span in spans]

    corrected = 0
    for index, row in enumerate(rows):
        frame = contents[1 + index // 4]
        for output in row:
            assert output.row == index % 4
            if blank[index]:
                assert output.data == bytes(16)
                assert (output.corrected, output.uncorrectable) == (0, 0xFFFF)
            else:
                frame_word = 255 * output.row + output.word
                assert output.data == bytes(frame[16 * frame_word:16 * frame_word + 16])
                assert output.uncorrectable == 0
                corrected += bin(output.corrected).count("1")
            assert output.mfas == (0 if index >= 4 else frame[6])

    # the rows that decode carry two errors in every codeword
    assert corrected == 6 * 16 * 2
    assert model.registers.corrected == corrected
    assert model.registers.uncorrectable == 2 * 16

    # the unit compares zeros with the blank row's field (row 2, word 100) and fires there
    assert result.triggers == [rows[1][100].cycle + block.TRIG_DELAY]


def test_overlong_row_boundary():
    for gap, blank in ((45, False), (46, True)):
        entries, _ = spaced_rows({(1, 3 * 255 + 254): gap})
        rows = output_rows(block.Block().run(entries).outputs)
        assert rows[3][-1].cycle - rows[3][0].cycle == 254 + gap
        assert (rows[3][0].uncorrectable == 0xFFFF) == blank
        assert all(row[0].uncorrectable == 0 for index, row in enumerate(rows) if index != 3)


def test_rows_too_close_still_raise():
    entries, _ = spaced_rows({})
    packed = [entry for entry in entries[:-600] if entry[0]] + entries[-600:]
    with pytest.raises(block.ScheduleError, match="too close"):
        block.Block().run(packed)


# trigger settings writes timed against the words

def timed_entries(frames):
    rng = random.Random(13)
    stream = line.Line(rng)
    stream.align(5, minimum=40)
    for index in range(frames):
        stream.add(line.line_frame(line.build_frame(rng, index)))
    return line.Traffic(rng, stream.words()).entries


def field_hits(units):
    """Match units 0 to units-1 hit word 200 of frame rows 0 to units-1, whatever the data."""
    model = block.Block()
    for unit in range(units):
        model.registers.units[unit] = block.MatchUnit(0, 0, 16 * 200 + 1, unit, True)
    return model


def hit_cycles(entries):
    """Output cycles of word 200 of rows 0 to 3, by row."""
    outputs = block.Block().run(entries).outputs
    return [[output.cycle for output in outputs if output.row == row and output.word == 200] for row in range(4)]


def timed_outcomes(setup, entries, writes, timed):
    """(split, trigger cycles, registers) for every split of the write `timed`, the others splitting at 0."""
    cache = {}
    outcomes = []
    for split in block.WRITE_SPLITS:
        model = setup()
        model.decode_cache = cache
        cycle, address, data = timed
        result = model.run(entries, writes=[block.TimedWrite(*write, 0) for write in writes]
                           + [block.TimedWrite(cycle, address, data, split)])
        outcomes.append((split, result.triggers, model.registers))
    return outcomes


def test_level_write_meets_words_whole():
    # unit 0 hits once a frame, and LEVEL0 moves from unit 1 with COUNT 1 to unit 0 with COUNT 3
    entries = timed_entries(5)
    cycles = hit_cycles(entries)[0]
    c = cycles[0]
    old_first = [cycles[3] + block.TRIG_DELAY]
    new_first = [cycles[2] + block.TRIG_DELAY]

    def setup():
        model = field_hits(1)
        model.registers.write(0x011, 0x0001_0002)
        model.registers.write(0x010, 0x0000_0001)
        return model

    seen = {}
    for x in range(c - 5, c + 6):
        for split, triggers, _ in timed_outcomes(setup, entries, [], (x, 0x011, 0x0003_0001)):
            assert triggers == (new_first if c >= x + split else old_first)
            seen.setdefault(x, set()).add(triggers[0])
    for x, triggers in seen.items():
        if x <= c - 4:
            assert triggers == set(new_first)
        elif x >= c + 5:
            assert triggers == set(old_first)
        else:
            assert triggers == set(old_first + new_first)


@pytest.mark.parametrize("last", [1, 2, 3])
@pytest.mark.parametrize("arm", [True, False])
def test_arm_write_meets_words_whole(last, arm):
    # every level counts every unit once, and the word of unit 3 in the second output frame completes level `last`
    entries = timed_entries(3)
    cycles = hit_cycles(entries)
    c = cycles[3][1]
    # the arm write follows the hit ahead of the one that completes level 0
    before = 2 - last
    first_arm = (cycles[before % 4][int(before >= 0)] + 20, 0x010, 0x001 | last << 8)

    def setup():
        model = field_hits(4)
        for level in range(4):
            model.registers.write(0x011 + level, 0x0001_000F)
        return model

    for x in range(c - 4, c + 7):
        orders = set()
        for split, triggers, registers in timed_outcomes(setup, entries, [first_arm], (x, 0x010, int(arm) | last << 8)):
            status = (registers.armed, registers.fired, registers.level)
            if c < x + split:
                assert triggers == [c + block.TRIG_DELAY]
                assert status == ((True, False, 0) if arm else (False, True, last))
                orders.add("word")
            else:
                assert triggers == []
                assert status == ((True, False, 1) if arm else (False, False, last))
                orders.add("write")
        assert orders == ({"write"} if x <= c - 4 else {"word"} if x >= c + 5 else {"word", "write"})


def test_timed_write_rules():
    model = block.Block()
    with pytest.raises(ValueError):
        model.run([], writes=[block.TimedWrite(10, 0x104, 1, 0)])
    with pytest.raises(ValueError):
        model.run([], writes=[block.TimedWrite(10, 0x011, 1, 5)])
    with pytest.raises(ValueError):
        model.run([], writes=[block.TimedWrite(10, 0x010, 1, -5)])
