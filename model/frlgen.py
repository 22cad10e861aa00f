"""Writes the lane streams and expected results of every bench case.

Usage: python3 -m model.frlgen [--out tests/cases]
"""

import argparse
import os
import random

from . import gf256
from . import link
from . import port
from . import rs

COMMAND = "python3 -m model.frlgen --out tests/cases"

LANES = 8
PORTS = 2

TIMING = port.Timing(h_active=22, h_total=26, h_sync_start=23, h_sync_width=2,
                     v_active=32, v_total=35, v_sync_start=33, v_sync_width=1)


IDLE_WORDS = 192
# long enough for a lane that starts hunting at the first LTP word to lock before the SR, and for
# LTP_COUNT to pass 256
LTP_LOCK_WORDS = 160
TRAINING_MARKERS = 1
LTP_COUNTED_WORDS = 136
TRAINING_WORDS = IDLE_WORDS + LTP_LOCK_WORDS + TRAINING_MARKERS + LTP_COUNTED_WORDS

SSB, SR = "SSB", "SR"

# correctable patterns: (super-block, lane, block, code word, {position: error value})
CORRECTABLE = [
    (1, 0, 0, 0, {5: 0x3C}),
    (1, 0, 0, 1, {252: 0x81}),
    (1, 0, 0, 2, {100: 0x01, 250: 0xFF}),
    (1, 0, 0, 3, {17: 0x5A, 254: 0x22}),
    (1, 5, 2, 0, {3: 0x11, 200: 0x22}),
    (1, 5, 2, 1, {0: 0x80, 251: 0x07}),
    (1, 5, 2, 2, {77: 0xA5, 78: 0x5A}),
    (1, 5, 2, 3, {249: 0x0F, 250: 0xF0}),
    (1, 2, 3, 0, {0: 0x42}),
    (1, 2, 3, 3, {250: 0x99}),
    (2, 6, 2, 1, {4: 0x6B}),
    (3, 6, 0, 1, {120: 0x33}),
]

# uncorrectable patterns near the start of a code word: (super-block, lane, block, code word, kind)
UNCORRECTABLE = [
    (2, 1, 0, 2, "three_trace"),
    (2, 6, 2, 0, "four_lambda1"),
    (2, 3, 3, 1, "syndrome_0111"),
    (3, 7, 0, 3, "syndrome_1000"),
    (3, 4, 2, 2, "three_degree"),
    (3, 1, 3, 0, "four_degree"),
    (2, 0, 0, 1, "line_last"),
    (3, 4, 1, 1, "line_early"),
]

# code violations: (super-block, lane, block, word, character, header)
VIOLATIONS = [
    (3, 6, 3, 20, 0, 0b00),
    (3, 6, 3, 21, 1, 0b11),
]

# two errors in every code word of every lane, in the first symbol and in one of the last eight
CORRECTED_SUPERBLOCKS = (1, 3, 4)
# four errors in the parity symbols of every code word of every lane
END_ERROR_SUPERBLOCKS = (2,)

# bad packet types: (super-block, port, data word, first character)
BAD_PACKETS = [
    (1, 0, 270, 0xF00D),
    (3, 1, 260, 0x5123),
]

CASES = {
    "workload": dict(seed=11, head_offset=300, rb_start=224, kinds=[SR, SSB, SR, SSB, SR, SSB], heads=[0, 1, 2, 3, 4, 1],
                     before=5, loop=2, ltp_errors=[(3, 10, 0x24)], errors=False, latency=False),
    "errors": dict(seed=22, head_offset=300, rb_start=224, kinds=[SSB, SR, SSB, SR, SSB, SR], heads=[0, 1, 2, 3, 4, 3],
                   before=5, loop=4, ltp_errors=[], errors=True, latency=False),
    "sweep": dict(seed=33, head_offset=0, rb_start=128, kinds=[SSB, SSB], heads=[0, 1],
                  before=1, loop=0, ltp_errors=[], errors=False, latency=False),
    "latency": dict(seed=44, head_offset=300, rb_start=224, kinds=[SSB, SR, SSB, SR, SSB, SR], heads=[0, 1, 2, 3, 4, 3],
                    before=5, loop=4, ltp_errors=[], errors=False, latency=True),
}


def video_words(port_words, second_only=False):
    """Data-word indices of a super-block that carry pixel bits (in c0 too, with second_only)."""
    video = set()
    second = False
    for index, characters in enumerate(port_words):
        if second:
            video.add(index)
            second = False
        elif characters[0] >> 12 == port.TYPE_VIDEO:
            if not second_only:
                video.add(index)
            second = True
    return video


def uncorrectable_pattern(kind, candidates, generator, line_position=None):
    """Positions and values near the start of a code word with the wanted failure.

    The line kinds also turn the LINE packet at line_position into packet type 5,
    so that its line loses its line start and the timing generator underflows
    there.
    """
    while True:
        if kind.startswith("line"):
            positions = sorted([line_position] + generator.sample(candidates, 3))
            values = [0x70 if position == line_position else generator.randrange(1, 256) for position in positions]
        elif kind.startswith("syndrome"):
            target = [int(c) for c in kind.split("_")[1]]
            positions = sorted(generator.sample(candidates, 4))
            values = rs.errors_for_syndrome(target, positions)
            if not all(values):
                continue
        else:
            count = 3 if kind.startswith("three") else 4
            positions = sorted(generator.sample(candidates, count))
            values = [generator.randrange(1, 256) for _ in positions]
        syndrome = [0] * rs.PARITY
        for position, value in zip(positions, values):
            for j in range(rs.PARITY):
                syndrome[j] ^= gf256.mul(value, gf256.pow_element(rs.locator_of(position), j))
        status, _, reason = rs.verdict(syndrome)
        if status != "uncorrectable":
            continue
        wanted = {"trace": "Tr(", "lambda1": "Lambda1 = 0", "degree": "above 2"}
        flavour = kind.split("_")[-1]
        if flavour in wanted and wanted[flavour] not in reason:
            continue
        return dict(zip(positions, values)), reason


def training(lane, seed, ltp_errors):
    generator = random.Random(seed * 100 + lane)
    words = []
    for _ in range(IDLE_WORDS):
        a = link.character(link.HEADER_DATA, generator.getrandbits(16))
        b = link.character(link.HEADER_DATA, generator.getrandbits(16))
        words.append(link.word(a, b))
    start = 1 + (lane * 37) % 255
    lock, value = link.training_words(LTP_LOCK_WORDS, start)
    words += lock
    words += [link.marker_word(SR)] * TRAINING_MARKERS
    counted, _ = link.training_words(LTP_COUNTED_WORDS, value)
    characters = []
    for w in counted:
        characters += list(link.split(w))
    for error_lane, index, flip in ltp_errors:
        if error_lane == lane:
            characters[index] ^= flip << 10
    for m in range(LTP_COUNTED_WORDS):
        words.append(link.word(characters[2 * m], characters[2 * m + 1]))

    count = 0
    errors = 0
    previous = None
    for char in characters:
        if link.is_ltp(char):
            count += 1
            value = link.payload_of(char) >> 8
            if previous is not None and value != link.ltp_next(previous):
                errors += 1
            previous = value
        else:
            previous = None
    return words, count, errors


def successor(case, index):
    return index + 1 if index + 1 < len(case["kinds"]) else case["loop"]


def check_loop(case):
    kinds, heads, loop = case["kinds"], case["heads"], case["loop"]
    last = len(kinds) - 1
    before_loop = heads[loop - 1] if loop > 0 else case["before"]
    assert before_loop == heads[last], "loop start must follow the same frame"
    if kinds[loop] == SR:
        # additive scrambler: an SR super-block needs the same distance from the last SSB
        def distance(index):
            steps = 0
            while kinds[index] != SSB:
                index -= 1
                steps += 1
            return steps
        assert loop > 0 and distance(loop - 1) == distance(last)


def port_stream(case, port_index):
    """Port words (1,004 a super-block) for every super-block of the case's file."""
    kinds, heads = case["kinds"], case["heads"]
    count = len(kinds)

    def pixels(content):
        return port.frame_pixels((case["seed"] * 1000 + port_index) * 1000 + content, TIMING)

    superblocks = []
    for index in range(count):
        words = [port.gap_word() for _ in range(link.SUPERBLOCK_DATA_WORDS)]
        next_kind = kinds[successor(case, index)]
        head = port.place_frame(pixels(heads[index]), TIMING, case["head_offset"], next_kind)
        for position, characters in head.items():
            if position < link.SUPERBLOCK_DATA_WORDS:
                words[position] = characters
        previous = heads[index - 1] if index > 0 else case["before"]
        tail = port.place_frame(pixels(previous), TIMING, case["head_offset"], kinds[index])
        for position, characters in tail.items():
            if position >= link.SUPERBLOCK_DATA_WORDS:
                assert words[position - link.SUPERBLOCK_DATA_WORDS] == port.gap_word()
                words[position - link.SUPERBLOCK_DATA_WORDS] = characters
        if case["errors"]:
            for sb, bad_port, position, first in BAD_PACKETS:
                if sb == index and bad_port == port_index:
                    assert words[position] == port.gap_word()
                    words[position] = [first] + [0] * 7
        superblocks.append(words)
    sent = {index: port.frame_entries(pixels(heads[index])) for index in range(count)}
    return superblocks, sent


def lane_streams(case, port_words):
    """Encoded words of every lane, and a log of what was injected."""
    kinds = case["kinds"]
    generator = random.Random(case["seed"])
    streams = []
    log = []
    for lane in range(LANES):
        scrambler = link.Scrambler()
        if kinds[0] == SR:
            for _ in range(link.BLOCKS_PER_SUPERBLOCK * link.BLOCK_DATA_CHARACTERS):
                scrambler.key()
        payloads_by_sb = [port.stripe(port_words[lane // 4][index])[lane % 4]
                          for index in range(len(kinds))]
        words = []
        for index, kind in enumerate(kinds):
            words += link.encode_superblock(kind, payloads_by_sb[index], scrambler)
        streams.append(words)

    def flip(lane, sb, block, position, code_word, value):
        index = sb * link.SUPERBLOCK_WORDS + 1 + block * link.BLOCK_WORDS + position
        a, b = link.split(streams[lane][index])
        shift = 2 + 8 * (code_word % 2)
        if code_word < 2:
            a ^= value << shift
        else:
            b ^= value << shift
        streams[lane][index] = link.word(a, b)

    if case["errors"]:
        for sb, lane, block, code_word, pattern in CORRECTABLE:
            for position, value in pattern.items():
                flip(lane, sb, block, position, code_word, value)
            log.append("super-block %d lane %d block %d code word %d: %s, correctable"
                       % (sb, lane, block, code_word, pattern_text(pattern)))
        # one and two random errors in every code word of every lane, so that each decoder unit works
        used = {(sb, lane, block, code_word) for sb, lane, block, code_word, _ in CORRECTABLE + UNCORRECTABLE}
        for lane in range(LANES):
            for code_word in range(4):
                free = [(sb, block) for sb in (1, 2, 3) for block in range(4)
                        if (sb, lane, block, code_word) not in used]
                for count, (sb, block) in zip((2, 2, 1), generator.sample(free, 3)):
                    positions = generator.sample(range(rs.N), count)
                    pattern = {position: generator.randrange(1, 256) for position in positions}
                    for position, value in pattern.items():
                        flip(lane, sb, block, position, code_word, value)
                    used.add((sb, lane, block, code_word))
                    log.append("super-block %d lane %d block %d code word %d: %s, correctable"
                               % (sb, lane, block, code_word, pattern_text(pattern)))
        for sb, lane, block, code_word, kind in UNCORRECTABLE:
            video = video_words(port_words[lane // 4][sb], kind.startswith("line"))
            first = block * link.BLOCK_DATA_WORDS
            line_position = None
            if kind.startswith("line"):
                # a second video word can carry pixel bits that look like a LINE header
                lines = [m for m in range(link.BLOCK_DATA_WORDS)
                         if port_words[lane // 4][sb][first + m][0] >> 12 == port.TYPE_LINE
                         and first + m not in video]
                if kind == "line_last":
                    line_position = lines[-1]
                else:
                    # line 2 of the frame whose head is in this block
                    line_position = [m for m in lines if first + m >= case["head_offset"]][2]
                candidates = [m for m in range(link.BLOCK_DATA_WORDS) if first + m in video][:8]
            else:
                candidates = [m for m in range(16) if first + m in video][:8]
            assert len(candidates) >= 4, "no video near the start of the block"
            pattern, reason = uncorrectable_pattern(kind, candidates, generator, line_position)
            for position, value in pattern.items():
                flip(lane, sb, block, position, code_word, value)
            log.append("super-block %d lane %d block %d code word %d: %s, uncorrectable (%s)"
                       % (sb, lane, block, code_word, pattern_text(pattern), reason))
        for sb, lane, block, position, which, header in VIOLATIONS:
            index = sb * link.SUPERBLOCK_WORDS + 1 + block * link.BLOCK_WORDS + position
            characters = list(link.split(streams[lane][index]))
            characters[which] = (characters[which] & ~0b11) | header
            streams[lane][index] = link.word(*characters)
            log.append("super-block %d lane %d block %d word %d character %d: header %s"
                       % (sb, lane, block, position, which, format(header, "02b")))
        for sb, bad_port, position, first in BAD_PACKETS:
            log.append("super-block %d port %d data word %d: packet type %X"
                       % (sb, bad_port, position, first >> 12))
    if case["latency"]:
        parity = list(range(rs.K, rs.N))
        for lane in range(LANES):
            for sb in sorted(CORRECTED_SUPERBLOCKS + END_ERROR_SUPERBLOCKS):
                for block in range(link.BLOCKS_PER_SUPERBLOCK):
                    for code_word in range(4):
                        if sb in END_ERROR_SUPERBLOCKS:
                            pattern, reason = uncorrectable_pattern("four", parity, generator)
                            verdict = "uncorrectable (%s)" % reason
                        else:
                            last = generator.randrange(rs.N - 8, rs.N)
                            pattern = {0: generator.randrange(1, 256), last: generator.randrange(1, 256)}
                            verdict = "correctable"
                        for position, value in pattern.items():
                            flip(lane, sb, block, position, code_word, value)
                        log.append("super-block %d lane %d block %d code word %d: %s, %s"
                                   % (sb, lane, block, code_word, pattern_text(pattern), verdict))
    return streams, log


def pattern_text(pattern):
    return " ".join("%d:%02X" % (p, v) for p, v in sorted(pattern.items()))


def receive(case, streams, port_index):
    """Run the receiving lanes and parser of one port over the bench's feed order."""
    kinds = case["kinds"]
    count = len(kinds)
    order = list(range(count)) + list(range(case["loop"], count)) * 2
    start = next(i for i, index in enumerate(order) if kinds[index] == SSB)
    lanes = range(4 * port_index, 4 * port_index + 4)
    scramblers = {lane: link.Scrambler() for lane in lanes}
    parser = port.Parser()
    per_sb = {}
    records = []
    for position in range(start, len(order)):
        index = order[position]
        restart = kinds[index] == SSB
        if restart:
            parser.restart()
        lane_blocks = {}
        counters = dict(corrected={}, uncorrectable={}, violations={}, flagged_words=0,
                        packet_errors=0)
        for lane in lanes:
            words = streams[lane][index * link.SUPERBLOCK_WORDS:(index + 1) * link.SUPERBLOCK_WORDS]
            _, blocks = link.decode_superblock(words, scramblers[lane], restart)
            lane_blocks[lane] = blocks
            counters["corrected"][lane] = sum(b.corrected_symbols for b in blocks)
            counters["uncorrectable"][lane] = sum(b.uncorrectable_words for b in blocks)
            counters["violations"][lane] = sum(b.code_violations for b in blocks)
        errors_before = parser.packet_errors
        for block in range(link.BLOCKS_PER_SUPERBLOCK):
            flagged = any(lane_blocks[lane][block].uncorrectable for lane in lanes)
            if flagged:
                counters["flagged_words"] += link.BLOCK_DATA_WORDS
            merged = port.merge([lane_blocks[lane][block].words for lane in lanes])
            for characters in merged:
                before = len(parser.entries)
                parser.word(characters)
                for entry in parser.entries[before:]:
                    if entry.frame_start:
                        records.append((index, []))
                    if records:
                        records[-1][1].append(entry)
        counters["packet_errors"] = parser.packet_errors - errors_before
        per_sb.setdefault(index, counters)
    frames = {}
    for index, entries in records[:-1]:
        if index in frames:
            assert [e.data for e in frames[index]] == [e.data for e in entries], "frame differs on repeat"
        else:
            frames[index] = entries
    return per_sb, frames


def check_frame(entries):
    """Line at which the timing generator underflows (-1 for none), or None for a broken frame."""
    if len(entries) != TIMING.entries_per_frame:
        return None
    for i, entry in enumerate(entries):
        if entry.frame_start != (i == 0):
            return None
        if entry.line_start != (i % TIMING.h_active == 0):
            if i % TIMING.h_active != 0:
                return None
            return i // TIMING.h_active
    return -1


def header(name):
    return "// %s: generated by %s, do not edit\n" % (name, COMMAND)


def write_case(name, case, out):
    check_loop(case)
    directory = os.path.join(out, name)
    os.makedirs(directory, exist_ok=True)
    count = len(case["kinds"])

    port_words = []
    sent = []
    for port_index in range(PORTS):
        words, frames_sent = port_stream(case, port_index)
        port_words.append(words)
        sent.append(frames_sent)
    streams, log = lane_streams(case, port_words)

    ltp_counts = []
    ltp_errors = []
    trainings = []
    for lane in range(LANES):
        words, count_ltp, errors_ltp = training(lane, case["seed"], case["ltp_errors"])
        trainings.append(words)
        ltp_counts.append(count_ltp)
        ltp_errors.append(errors_ltp)

    with open(os.path.join(directory, "lanes.hex"), "w") as handle:
        handle.write(header("%s lane words, lane 7 in the high bits" % name))
        total = TRAINING_WORDS + count * link.SUPERBLOCK_WORDS
        for index in range(total):
            line = []
            for lane in reversed(range(LANES)):
                if index < TRAINING_WORDS:
                    value = trainings[lane][index]
                else:
                    value = streams[lane][index - TRAINING_WORDS]
                line.append("%09x" % value)
            handle.write("".join(line) + "\n")

    summary = []
    results = []
    underflow_lines = {}
    for port_index in range(PORTS):
        per_sb, frames = receive(case, streams, port_index)
        results.append((per_sb, frames))
        with open(os.path.join(directory, "pixels%d.hex" % port_index), "w") as handle:
            handle.write(header("%s port %d expected entries, one frame per super-block" % (name, port_index)))
            for index in range(count):
                entries = frames.get(index)
                underflow = check_frame(entries) if entries is not None else None
                shown = underflow is not None
                if entries is not None and not shown:
                    raise AssertionError("%s port %d frame %d is malformed" % (name, port_index, index))
                if shown and underflow >= 0:
                    underflow_lines[(port_index, index)] = underflow
                    summary.append("port %d frame of super-block %d: underflow at line %d"
                                   % (port_index, index, underflow))
                if shown and not case["errors"]:
                    assert [e.data for e in entries] == sent[port_index][index], "receive model disagrees"
                if shown:
                    differing = sum(1 for e, s in zip(entries, sent[port_index][index]) if e.data != s)
                    if differing:
                        summary.append("port %d frame of super-block %d: %d entries differ from those sent"
                                       % (port_index, index, differing))
                for i in range(TIMING.entries_per_frame):
                    handle.write("%030x\n" % (entries[i].data if shown else 0))

    values = {}
    values[0] = TRAINING_WORDS
    values[1] = count
    values[2] = sum(1 << i for i, kind in enumerate(case["kinds"]) if kind == SSB)
    values[3] = case["loop"]
    values[4] = TIMING.h_active
    values[5] = TIMING.h_total
    values[6] = TIMING.h_sync_start | (TIMING.h_sync_width << 16)
    values[7] = TIMING.v_active
    values[8] = TIMING.v_total
    values[9] = TIMING.v_sync_start | (TIMING.v_sync_width << 16)
    values[10] = case["rb_start"]
    values[11] = case["rb_start"]
    values[12] = case["head_offset"]
    values[13] = IDLE_WORDS
    for lane in range(LANES):
        values[16 + lane] = ltp_counts[lane]
        values[24 + lane] = ltp_errors[lane]
    for index in range(count):
        base = 32 + 32 * index
        for port_index in range(PORTS):
            per_sb, frames = results[port_index]
            counters = per_sb.get(index)
            for k in range(4):
                lane = 4 * port_index + k
                if counters:
                    values[base + lane] = counters["corrected"][lane]
                    values[base + 8 + lane] = counters["uncorrectable"][lane]
                    values[base + 16 + lane] = counters["violations"][lane]
            if counters:
                values[base + 24 + port_index] = counters["flagged_words"]
                values[base + 26 + port_index] = counters["packet_errors"]
            values[base + 28 + port_index] = 1 if index in frames else 0
            values[base + 30 + port_index] = underflow_lines.get((port_index, index), -1) + 1
    size = 32 + 32 * count
    with open(os.path.join(directory, "expect.hex"), "w") as handle:
        handle.write(header("%s case description and expected counters" % name))
        handle.write("// 0 training words, 1 super-blocks, 2 SSB mask, 3 loop start, 4-9 timing,\n")
        handle.write("// 10 RB_START, 11 FSYN_TARGET, 12 frame head offset, 13 idle words, 16-23 LTP count, 24-31 LTP errors,\n")
        handle.write("// then 32 words a super-block: corrected symbols, uncorrectable code words and\n")
        handle.write("// code violations of lanes 0-7, flagged port words and packet errors of ports 0-1,\n")
        handle.write("// whether each port shows the frame whose head is in it, and the line after the one at which\n")
        handle.write("// it underflows (0 for none)\n")
        for i in range(size):
            handle.write("%08x\n" % values.get(i, 0))

    with open(os.path.join(directory, "injected.txt"), "w") as handle:
        handle.write("%s: generated by %s, do not edit\n" % (name, COMMAND))
        for line in log + summary:
            handle.write(line + "\n")
    return log + summary


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--case", action="append")
    arguments = parser.parse_args()
    for name, case in CASES.items():
        if arguments.case and name not in arguments.case:
            continue
        for line in write_case(name, case, arguments.out):
            print("%s: %s" % (name, line))
        print("%s: written" % name)


if __name__ == "__main__":
    main()
