import argparse
import copy
import math
import os
import sys

if __package__ in (None, ""):
    sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from model import block, gen_cases
from model.arith import binary_to_gray
from model.block import Block, Wedge, Config, magnitude, COSINE, SINE, CONTROL, FLAG_BITS
from model.channel import Random, Head, WedgePattern, Segment
from model import session as session_module
from model.session import Session

RESULTS = []


def report(name, passed, detail):
    RESULTS.append((name, passed))
    print("%s %s: %s" % ("PASS" if passed else "FAIL", name, detail))


# LOOP LATENCIES

def adapting_block(loops=True):
    session = Session("check")
    zones = gen_cases.standard_zones([5])
    fields = gen_cases.fields_word(preamble_len=200)
    # With main tap 1 the slope uses the symbol's own sample, so its own phase decides its own te.
    control = gen_cases.control_word(loops=int(loops), kp_shift=9, main_tap=1)
    gen_cases.setup(session, None, zones, fields, control)
    head = Head(gen_cases.AMPLITUDES, (0.3, 6.0, 11.8), gen_cases.POSITIONS)
    segment = Segment(Random(11), head, gen_cases.OFFSET_SUM, gen_cases.MAIN_TAP, 1.0)
    segment.add(300, 800, 5, WedgePattern(Random(12), head, gen_cases.fields_dict(fields), 77))
    return session.block, segment.render(0, 1300)


def first_difference(first, second, lines, probe, limit=30):
    for offset in range(limit):
        if probe(first) != probe(second):
            return offset
        first.clock(*lines[offset])
        second.clock(*lines[offset])
    return None


def check_phase_latency(expected):
    block, lines = adapting_block()
    position = 0
    while position < 300 + 150:
        block.clock(*lines[position])
        position += 1
    # The smallest delay over many symbols and phase shifts is the structural latency.
    measured = None
    for attempt in range(30):
        if block.pipe[0] is not None:
            for shift in (0x8000, 0x10000, 0x20000):
                other = copy.deepcopy(block)
                first = copy.deepcopy(block)
                for reader in range(3):
                    other.pipe[0].theta[reader] += shift
                offset = first_difference(first, other, lines[position:], lambda item: list(item.tau))
                if offset is not None and (measured is None or offset < measured):
                    measured = offset
        block.clock(*lines[position])
        position += 1
    passed = measured == expected
    report("phase_latency", passed, "phase register to the phase offset it changes: %s cycles, expected %d"
           % (measured, expected))


def check_equalizer_latency(expected):
    block, lines = adapting_block()
    position = 0
    while position < 300 + 150:
        block.clock(*lines[position])
        position += 1
    while block.pipe[5] is None:
        block.clock(*lines[position])
        position += 1
    other = copy.deepcopy(block)
    other.tapline[0][0] += 200 if other.tapline[0][0] < 0 else -200
    offset = first_difference(block, other, lines[position:],
                              lambda item: [list(row) for row in item.accumulators])
    # The tap line shown in this cycle is the edge-5 register of the symbol in pipe[5].
    passed = offset == expected
    report("equalizer_latency", passed, "equalizer input to the tap update it changes: %s cycles, expected %d"
           % (offset, expected))


# TRACK ID DETECTOR

def decode(values, bits, level):
    config = Config(0, 0x10000, gen_cases.fields_word(tid_bits=bits, slicer_level=level))
    wedge = Wedge(0, 0, 0, config, 0)
    for y in values:
        wedge.viterbi(y, level)
    word = wedge.track_word()
    return word & 0xFFFF, (word >> 16) & 1, (word >> 17) & 0xF, (word >> 32) & 0xFFFF, word >> 48


def check_viterbi():
    level = 256
    rng = Random(5)
    failures = []
    cases = 0
    for bits in (16, 12, 5):
        top = (1 << bits) - 1
        for track in (0, 1, 2, 5, 1000 & top, 12345 & top, top - 1, top):
            gray = binary_to_gray(track)
            for noise in (0, 60):
                values = []
                for bit in range(bits - 1, -1, -1):
                    y = level if (gray >> bit) & 1 else -level
                    values.append(y + int(noise * (2 * rng.uniform() - 1)))
                result = decode(values, bits, level)
                cases += 1
                if result[0] != track or result[1] != 0:
                    failures.append(("clean", bits, track, noise, result))
            if track == top:
                continue
            other = binary_to_gray(track + 1)
            difference = (gray ^ other).bit_length() - 1
            for noise in (0, 40):
                values = []
                for bit in range(bits - 1, -1, -1):
                    if bit == difference:
                        y = 0
                    else:
                        y = level if (gray >> bit) & 1 else -level
                    values.append(y + int(noise * (2 * rng.uniform() - 1)))
                result = decode(values, bits, level)
                cases += 1
                if result[:3] != (track, 1, difference) or result[3] != gray & ~(1 << difference):
                    failures.append(("straddle", bits, track, noise, result))
    report("viterbi", not failures, "%d clean and straddling track IDs, %d wrong %s"
           % (cases, len(failures), failures[:2]))


# BURST DFT

def check_dft():
    failures = []
    cases = 0
    for length in (8, 64, 248):
        for amplitude in (0, 20, 150, 511):
            for phase in (0.0, 0.4, 1.3, 2.9):
                in_phase = 0
                quadrature = 0
                exact_i = 0.0
                exact_q = 0.0
                for symbol in range(length):
                    value = int(round(amplitude * math.cos(2 * math.pi * symbol / 8 + phase)))
                    in_phase += value * COSINE[symbol % 8]
                    quadrature += value * SINE[symbol % 8]
                    exact_i += value * 64 * math.cos(2 * math.pi * symbol / 8)
                    exact_q += value * 64 * math.sin(2 * math.pi * symbol / 8)
                result = magnitude(in_phase, quadrature)
                reference = math.hypot(exact_i, exact_q) / 256
                cases += 1
                if amplitude == 0:
                    good = result == 0
                else:
                    good = 0.86 * reference - 1 <= result <= 1.13 * reference + 1
                if not good:
                    failures.append((length, amplitude, phase, result, round(reference)))
    report("dft_magnitude", not failures,
           "%d bursts against the exact single-bin DFT, %d outside 0.86 to 1.13 %s"
           % (cases, len(failures), failures[:2]))


# DSP SANITY ON THE WORKLOAD

def check_workload():
    session = gen_cases.case_workload(None)
    block = session.block
    problems = []
    early_errors = 0
    late_errors = 0
    early_count = 0
    late_count = 0
    for wedge in block.wedges:
        adapting = [entry for entry in wedge.trace if entry[1] in ("preamble",)]
        quarter = len(adapting) // 4
        level = 256
        for index, state, z, decision in adapting[:quarter]:
            early_errors += abs(abs(z) - level)
            early_count += 1
        for index, state, z, decision in adapting[-quarter:]:
            late_errors += abs(abs(z) - level)
            late_count += 1
        if "sam_found" not in wedge.flags or "tid_complete" not in wedge.flags:
            problems.append("wedge %d not decoded (%s)" % (wedge.number, " ".join(sorted(wedge.flags))))
        if "loop_saturated" in wedge.flags:
            problems.append("wedge %d loop_saturated" % wedge.number)
    problems.extend(gap_problems(session)[0])
    early = early_errors / max(early_count, 1)
    late = late_errors / max(late_count, 1)
    if late > early:
        problems.append("preamble error grew from %.1f to %.1f" % (early, late))
    for reader in range(3):
        row = [value >> 8 for value in block.accumulators[reader]]
        main = row[gen_cases.MAIN_TAP]
        if not 60 <= main <= 120 or any(abs(value) > 40 for tap, value in enumerate(row)
                                        if tap != gen_cases.MAIN_TAP):
            problems.append("reader %d taps %s" % (reader, row))
    report("dsp_workload", not problems, "preamble |z|-L from %.1f to %.1f, final taps %s %s"
           % (early, late, [[value >> 8 for value in row] for row in block.accumulators], problems))


def check_timing_polarity():
    # Readers written 0.3 samples late must move their phase offsets below zero.
    session = Session("polarity")
    zones = gen_cases.standard_zones([5], amplitudes=(34.0, 34.0, 34.0))
    fields = gen_cases.fields_word(preamble_len=255, sam_window=40)
    control = gen_cases.control_word(loops=1, adapt=0, kp_shift=10, ki_shift=0)
    gen_cases.setup(session, None, zones, fields, control)
    head = Head((34.0, 34.0, 34.0), (0.3, 6.3, 12.3), gen_cases.POSITIONS, noise=0.0, width=0.6)
    pattern = WedgePattern(Random(21), head, gen_cases.fields_dict(fields), 77)
    data = Random(22)
    for reader in range(3):
        for index in range(8, 250):
            pattern.symbols[reader][index] = data.symbol() if reader == 0 else pattern.symbols[0][index]
    segment = Segment(Random(23), head, gen_cases.OFFSET_SUM, gen_cases.MAIN_TAP, 1.0)
    segment.add(300, 700, 5, pattern)
    session.cycles(segment.render(0, 1100))
    taus = [value / 65536 for value in session.block.tau]
    passed = all(-0.6 < value < -0.05 for value in taus)
    report("timing_polarity", passed, "readers written 0.3 samples late end with tau %s samples, expected "
           "-0.6 to -0.05" % ["%.2f" % value for value in taus])


# TAPS HELD THROUGH BURSTS

class RecordingBlock(Block):
    def clock(self, *pins):
        super().clock(*pins)
        wedge = self.wedge
        if wedge is not None and wedge.end is None and wedge.state in ("burst", "end"):
            snapshot = ([list(row) for row in self.accumulators], list(self.tau), list(self.freq))
            self.held.setdefault(wedge.number, []).append((self.cycle, snapshot))

    def __init__(self, *arguments, **options):
        super().__init__(*arguments, **options)
        self.held = {}


def check_bursts_hold():
    original = session_module.Block
    session_module.Block = RecordingBlock
    try:
        session = gen_cases.case_bursts(None)
    finally:
        session_module.Block = original
    block = session.block
    problems = []
    for wedge in block.wedges:
        snapshots = block.held.get(wedge.number, [])
        # Updates of the last track ID symbols land up to two cycles after its field closes.
        settled = snapshots[3:]
        if not settled:
            problems.append("wedge %d never reached its bursts" % wedge.number)
            continue
        first = settled[0][1]
        for cycle, snapshot in settled:
            if snapshot != first:
                problems.append("wedge %d taps or loops moved at cycle %d" % (wedge.number, cycle))
                break
        bank = wedge.zone >> 8
        address = wedge.zone & 0xFF
        seeds = block.seed_ram[2 * bank][address] | block.seed_ram[2 * bank + 1][address] << 128
        for reader in range(3):
            for tap in range(block.taps):
                stored = (seeds >> (12 * (reader * block.taps + tap))) & 0xFFF
                if stored != (first[0][reader][tap] >> 8) & 0xFFF:
                    problems.append("wedge %d seed (%d, %d) differs from the held tap"
                                    % (wedge.number, reader, tap))
        if not any(group_wedge is wedge for group_wedge, _ in block.groups):
            problems.append("wedge %d has no group" % wedge.number)
    report("bursts_hold", not problems,
           "taps, phase offsets and frequency terms from the end of the track ID to the end of %d wedges "
           "and in their written-back seeds %s" % (len(block.wedges), problems))


# GAP COUNT

def stimulus_counts(session):
    # Gate-high cycles, afe_valid-low cycles and runs of them of every wedge taken, from the stimulus lines alone.
    enable = 0
    active = False
    low_before = False
    counts = []
    for command in session.commands:
        value = int(command, 16)
        kind = value >> 76
        if kind == 1 and (value >> 64) & 0x3F == CONTROL:
            enable = value & 1
        if kind in (1, 2, 3, 5):
            active = False
        if kind != 0:
            continue
        gate = (value >> 32) & 1
        start = (value >> 31) & 1
        valid = (value >> 21) & 1
        if gate and start and enable:
            counts.append([0, 0, 0])
            active = True
            low_before = False
        if not gate:
            active = False
        if active:
            counts[-1][0] += 1
            counts[-1][1] += 1 - valid
            if not valid and not low_before:
                counts[-1][2] += 1
            low_before = not valid
    return counts


def gap_problems(session):
    counts = stimulus_counts(session)
    problems = []
    for wedge, words in session.block.groups:
        number = words[0] & 0xFFFF
        gate, gaps, events = counts[number]
        field = words[5] >> 56
        flag = (words[0] >> FLAG_BITS["afe_gap"]) & 1
        if field != min(gaps, 255) or flag != int(gaps > 0) or (words[5] >> 54) & 3:
            problems.append("wedge %d: %d gaps, word 5 %016x, afe_gap %d" % (number, gaps, words[5], flag))
        if words[0] >> 60 != min(events, 15):
            problems.append("wedge %d: %d gap events, word 0 %016x" % (number, events, words[0]))
        if words[7] & 0xFFFFFFFF != gate:
            problems.append("wedge %d: %d gate-high cycles, word 7 %016x" % (number, gate, words[7]))
    return problems, counts


def check_gap_count():
    session = Session("gaps")
    zones = gen_cases.standard_zones([5, 6])
    fields = gen_cases.fields_word()
    gen_cases.setup(session, [{0}, {0}, {0}], zones, fields, gen_cases.control_word(loops=0))
    head = Head(gen_cases.AMPLITUDES, gen_cases.DELAYS, gen_cases.POSITIONS, noise=1.0)
    rng = Random(31)
    gen_cases.wedge_run(session, rng, head, gen_cases.fields_dict(fields), [
        {"length": 700, "zone": 5, "track": 90},
        {"length": 900, "zone": 6, "track": 91, "dropouts": [(450, 300)]},
        {"length": 900, "zone": 5, "track": 92, "dropouts": [(450, 200), (845, 55)]},
        {"length": 900, "zone": 6, "track": 93, "dropouts": [(450, 256)]},
        {"length": 700, "zone": 5, "track": 94, "dropouts": [(-3, 5), (695, 10)]},
        {"length": 60, "zone": 6, "track": 95, "gap": 0, "dropouts": [(50, 14)]},
        {"length": 700, "zone": 5, "track": 96},
    ])
    session.write(CONTROL, gen_cases.control_word(loops=0, two_reader=1))
    gen_cases.wedge_run(session, rng, head, gen_cases.fields_dict(fields), [
        {"length": 700, "zone": 6, "track": 97, "dropouts": [(600, 20)]},
        {"length": 700, "zone": 5, "track": 98},
    ])
    session.wait()
    problems, counts = gap_problems(session)
    found = sorted(gaps for _, gaps, _ in counts)
    # The stimulus itself must reach what the field has to show.
    for wanted, seen in (("a count past 255", found[-1] > 255), ("a count of exactly 255", 255 in found),
                         ("an aborted wedge ending in a dropout", counts[5][:2] == [60, 10]),
                         ("the next wedge's own four cycles", counts[6][1] == 4),
                         ("a two-reader wedge with a dropout", counts[7][1] == 20)):
        if not seen:
            problems.append("stimulus lacks %s" % wanted)
    if len(session.block.groups) != len(counts) - 1:
        problems.append("%d groups for %d wedges with one aborted" % (len(session.block.groups), len(counts)))
    report("gap_count", not problems, "word 5 bits 63 to 56 and afe_gap of %d groups against the stimulus, "
           "counts %s %s" % (len(session.block.groups), [gaps for _, gaps, _ in counts], problems))


def check_gap_events():
    session = Session("gap_events")
    zones = gen_cases.standard_zones([5, 6])
    fields = gen_cases.fields_word()
    gen_cases.setup(session, [{0}, {0}, {0}], zones, fields, gen_cases.control_word(loops=0))
    head = Head(gen_cases.AMPLITUDES, gen_cases.DELAYS, gen_cases.POSITIONS, noise=1.0)
    rng = Random(41)
    train = gen_cases.gap_train
    # The dropout of the fourth wedge runs through the eight gate-low cycles into the fifth.
    gen_cases.wedge_run(session, rng, head, gen_cases.fields_dict(fields), [
        {"length": 700, "zone": 5, "track": 80, "dropouts": [(0, 1)] + train(600, 13) + [(699, 1)]},
        {"length": 700, "zone": 6, "track": 81, "dropouts": train(500, 16)},
        {"length": 700, "zone": 5, "track": 82, "dropouts": train(500, 40)},
        {"length": 700, "zone": 6, "track": 83, "gap": 8,
         "dropouts": [(-3, 5)] + train(400, 3, length=2, pitch=3) + [(690, 30)]},
        {"length": 700, "zone": 5, "track": 84, "dropouts": train(600, 2)},
        {"length": 60, "zone": 6, "track": 85, "gap": 0, "dropouts": train(10, 5) + [(50, 14)]},
        {"length": 700, "zone": 5, "track": 86, "dropouts": [(300, 200)]},
    ])
    session.write(CONTROL, gen_cases.control_word(loops=0, two_reader=1))
    gen_cases.wedge_run(session, rng, head, gen_cases.fields_dict(fields), [
        {"length": 700, "zone": 6, "track": 87, "dropouts": train(600, 20)},
        {"length": 700, "zone": 5, "track": 88, "dropouts": [(650, 1)]},
    ])
    session.wait()
    problems, counts = gap_problems(session)
    events = [count[2] for count in counts]
    # The stimulus itself must reach what the field has to show.
    for wanted, seen in (("exactly 15, 16 and 40 gaps", events[:3] == [15, 16, 40]),
                         ("gaps in a wedge's first and last cycles", counts[0][1] == 15),
                         ("a gap running before the start and one into the next wedge",
                          counts[3][1:] == [2 + 6 + 10, 5] and counts[4][1:] == [12 + 2, 3]),
                         ("an aborted wedge ending in a gap", counts[5][1:] == [5 + 10, 6]),
                         ("the next wedge's own two gaps", counts[6][1:] == [4 + 200, 2]),
                         ("two-reader wedges with gaps", events[7:] == [20, 1])):
        if not seen:
            problems.append("stimulus lacks %s" % wanted)
    if len(session.block.groups) != len(counts) - 1:
        problems.append("%d groups for %d wedges with one aborted" % (len(session.block.groups), len(counts)))
    report("gap_events", not problems, "word 0 bits 63 to 60 of %d groups against the gaps of the stimulus, "
           "events %s %s" % (len(session.block.groups), events, problems))


# BURST ALIGNMENT

def alignment_check(name, wedges):
    session = Session("check")
    session.ready(1)
    try:
        groups = gen_cases.alignment_run(session, wedges)
    except (block.ModelError, RuntimeError) as error:
        report(name, False, str(error))
        return
    problems = gen_cases.alignment_problems(groups, wedges)
    seen = [(main_tap, seeded_tap, gen_cases.alignment_magnitudes(words)[0])
            for (_, words), (main_tap, seeded_tap) in zip(groups, wedges)]
    report(name, not problems, "(main tap, seeded tap, reader 0's A to D) %s %s" % (seen, problems[:3]))


def check_burst_alignment():
    alignment_check("burst_alignment", [(tap, tap) for tap in (1, 2, 3, 5)])


def check_cursor_off_main_tap():
    alignment_check("cursor_off_main_tap", [(2, 0)])


# WORD 6 AFTER A SHORT GAP

def check_word6_gap():
    pairs = ((12, 4), (40, 4), (1, 4), (5, 1), (10, 4), (11, 4))
    session = Session("check")
    session.ready(1)
    session.write(block.NCO_STEP, 0x10000)
    gen_cases.load_coefficients(session, None)
    try:
        groups = gen_cases.gap_run(session, pairs)
    except (block.ModelError, RuntimeError) as error:
        report("word6_gap", False, str(error))
        return
    problems = gen_cases.gap_problems(groups, pairs)
    report("word6_gap", not problems, "word 6 with the next start %s cycles after the gate falls: %s %s"
           % ([gap for gap, _ in pairs], " ".join("%016x" % words[6] for _, words in groups), problems[:3]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--phase-latency", type=int, default=10)
    parser.add_argument("--equalizer-latency", type=int, default=5)
    arguments = parser.parse_args()
    check_phase_latency(arguments.phase_latency)
    check_equalizer_latency(arguments.equalizer_latency)
    check_viterbi()
    check_dft()
    check_burst_alignment()
    check_cursor_off_main_tap()
    check_word6_gap()
    check_timing_polarity()
    check_bursts_hold()
    check_gap_count()
    check_gap_events()
    check_workload()
    failed = [name for name, passed in RESULTS if not passed]
    print("%d passed, %d failed" % (len(RESULTS) - len(failed), len(failed)))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
