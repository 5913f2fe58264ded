import argparse
import math
import os
import sys
import time

if __package__ in (None, ""):
    sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from model import block
from model.block import TAPS, CONTROL, NCO_STEP, FIELDS, STATUS, ID, MEM_ADDR, MEM_DATA_HI, MEM_WRITE
from model.arith import signed, binary_to_gray
from model.channel import Random, Head, WedgePattern, Segment, coefficient_table, pack_coefficients
from model.session import Session

MAIN_TAP = (TAPS - 1) // 2
OFFSETS = (16, 10, 4)
DELAYS = (0.0, 6.0, 12.0)
OFFSET_SUM = 16
AMPLITUDES = (34.0, 30.0, 36.0)
POSITIONS = (0.7, 1.0, 1.3)
SAMPLE_TARGET = 280
SLICER_LEVEL = 256
STEP_1002 = round(65536 / 1.002)


# REGISTER WORDS

def control_word(enable=1, two_reader=0, adapt=1, loops=0, mu_shift=4, kp_shift=5, ki_shift=1,
                 main_tap=MAIN_TAP):
    return (enable | two_reader << 1 | adapt << 2 | loops << 3 | mu_shift << 4 | kp_shift << 8
            | ki_shift << 12 | main_tap << 16)


def fields_word(preamble_len=96, sam_window=48, tid_bits=16, burst_len=64, sam_pattern=0xA5F0,
                slicer_level=SLICER_LEVEL):
    return (preamble_len | sam_window << 8 | (tid_bits - 1) << 16 | (burst_len // 8 - 1) << 24
            | sam_pattern << 32 | slicer_level << 48)


def fields_dict(word):
    return {"preamble_len": word & 0xFF, "sam_window": (word >> 8) & 0xFF,
            "tid_bits": ((word >> 16) & 0xF) + 1, "burst_len": (((word >> 24) & 0x1F) + 1) * 8,
            "sam_pattern": (word >> 32) & 0xFFFF, "slicer_level": (word >> 48) & 0xFFF}


def og_word(offsets, gains):
    word = 0
    for reader in range(3):
        word |= (offsets[reader] | gains[reader] << 5) << (17 * reader)
    return word


def seed_word(rows, filler=0):
    # Bits above the taps carry a filler pattern, which a write-back must keep.
    word = 0
    for reader in range(3):
        for tap in range(TAPS):
            word |= (rows[reader][tap] & 0xFFF) << (12 * (reader * TAPS + tap))
    used = 36 * TAPS
    return word | ((filler << used) & ((1 << 256) - 1))


def gains_for(amplitudes, scale=1.0):
    return [min(4095, round(1024 * SAMPLE_TARGET * scale / (8 * abs(amplitude)))) for amplitude in amplitudes]


def seed_rows(main=(85, 85, 85), spread=0, main_tap=MAIN_TAP):
    rows = []
    for reader in range(3):
        side = spread * (reader + 1)
        row = [0] * TAPS
        row[main_tap] = main[reader]
        for distance, value in ((1, -2 * side), (2, side)):
            for tap in (main_tap - distance, main_tap + distance):
                if 0 <= tap < TAPS:
                    row[tap] = value
        rows.append(row)
    return rows


# SET-UP

class Zone:
    def __init__(self, number, offsets, gains, rows, filler):
        self.number = number
        self.og = og_word(offsets, gains)
        self.seeds = seed_word(rows, filler)


def load_zone(session, zone):
    bank = zone.number >> 8
    address = zone.number & 0xFF
    session.load_memory(4 + bank, address, [zone.og])
    session.load_memory(8 + 2 * bank, address, [zone.seeds & ((1 << 128) - 1)])
    session.load_memory(9 + 2 * bank, address, [zone.seeds >> 128])


def load_coefficients(session, indices):
    table = coefficient_table()
    for reader in range(3):
        wanted = sorted(indices[reader]) if indices is not None else list(range(128))
        runs = []
        for index in wanted:
            if runs and runs[-1][-1] == index - 1:
                runs[-1].append(index)
            else:
                runs.append([index])
        for run in runs:
            session.load_memory(reader, run[0], [table[index] for index in run])


def check_seeds(session, zone_number):
    bank = zone_number >> 8
    address = zone_number & 0xFF
    session.check_memory(8 + 2 * bank, address, 1)
    session.check_memory(9 + 2 * bank, address, 1)


def standard_zones(numbers, amplitudes=AMPLITUDES, main=(85, 85, 85)):
    zones = {}
    for position, number in enumerate(numbers):
        gains = gains_for(amplitudes, 1.0 + 0.02 * (position % 3))
        rows = seed_rows(main, spread=position % 3)
        zones[number] = Zone(number, OFFSETS, gains, rows, 0x5A5A_0000 + number)
    return zones


def setup(session, indices, zones, fields, control, nco_step=0x10000):
    session.ready(1)
    session.write(FIELDS, fields)
    session.write(NCO_STEP, nco_step)
    load_coefficients(session, indices)
    for zone in zones.values():
        load_zone(session, zone)
    session.write(CONTROL, control)


def gap_train(first, count, length=1, pitch=2):
    # Dropouts of length cycles, pitch cycles apart, so a pitch of length + 1 leaves one valid cycle between.
    return [(first + pitch * number, length) for number in range(count)]


def wedge_run(session, rng, head, fields, wedges, ratio=1.0, gap=400, lead_in=300, gaps=(),
              main_tap=MAIN_TAP):
    # Each entry is (length, zone, track) or a dict with the same keys and options.
    # A dropout is (first cycle, length) counted from the wedge's start pin, and
    # may run past either end of the wedge.
    segment = Segment(rng, head, OFFSET_SUM, main_tap, ratio)
    pin = lead_in
    last_end = pin
    low_valid = set(gaps)
    for entry in wedges:
        if not isinstance(entry, dict):
            entry = {"length": entry[0], "zone": entry[1], "track": entry[2]}
        for first, length in entry.get("dropouts", ()):
            low_valid.update(range(pin + first, pin + first + length))
        pattern = None
        if entry.get("track") is not None:
            pattern = WedgePattern(rng, head, fields, entry["track"], slack=entry.get("slack", 20),
                                   burst_scale=entry.get("burst_scale", 1.0),
                                   burst_override=entry.get("burst_override"))
        segment.add(pin, entry["length"], entry["zone"], pattern)
        last_end = pin + entry["length"]
        pin = last_end + entry.get("gap", gap)
    session.cycles(segment.render(0, last_end + 250, gaps=low_valid))


# CASES

def case_base(indices):
    session = Session("base")
    zones = standard_zones([0, 1, 7, 300])
    setup(session, [{0}, {0}, {0}], zones, fields_word(), control_word(loops=0))
    session.read(ID)
    session.finish()
    return session


def case_workload(indices):
    session = Session("workload")
    rng = Random(0x5EED_0001)
    zones = standard_zones([5, 300, 37, 511, 128])
    head = Head(AMPLITUDES, (0.2, 6.0, 11.85), POSITIONS, noise=1.0)
    control = control_word(loops=1)
    setup(session, indices, zones, fields_word(), control)
    fields = fields_dict(fields_word())
    wedge_run(session, rng, head, fields, [
        (700, 5, 1200),
        (1200, 300, 1201),
        (900, 5, 1202),
        (2000, 37, 40001),
    ], gaps=[3700, 3701, 3702])

    second_fields = fields_word(preamble_len=128, sam_window=40, burst_len=128)
    session.write(FIELDS, second_fields)
    session.write(NCO_STEP, STEP_1002)
    fields = fields_dict(second_fields)
    wedge_run(session, rng, head, fields, [
        (1000, 511, 65000),
        (1500, 300, 1203),
        (1100, 128, 777),
        (1800, 5, 1204),
    ], ratio=65536 / STEP_1002)
    for zone in (5, 300):
        check_seeds(session, zone)
    session.wait()
    session.finish()
    return session


def case_long_wedge(indices):
    session = Session("long_wedge")
    rng = Random(0x5EED_0002)
    zones = standard_zones([210])
    head = Head(AMPLITUDES, (0.1, 6.0, 11.9), POSITIONS, noise=1.0)
    fields = fields_word(preamble_len=200, sam_window=48)
    setup(session, indices, zones, fields, control_word(loops=1), nco_step=STEP_1002)
    # A dropout of 1,000 gate-high cycles after the bursts holds the gap count at 255.
    wedge_run(session, rng, head, fields_dict(fields), [
        {"length": 100500, "zone": 210, "track": 33333, "dropouts": [(60000, 1000), (90000, 3)]},
    ], ratio=65536 / STEP_1002)
    check_seeds(session, 210)

    # The nominal step sits 0.2% below the written rate, so the loops must
    # acquire a mean frequency term of about +125, and the step sum sees
    # frequency sums from 256 to 511.
    session.write(NCO_STEP, STEP_1002 - 125)
    session.write(CONTROL, control_word(loops=1, kp_shift=6, ki_shift=2))
    wedge_run(session, rng, head, fields_dict(fields), [
        {"length": 2500, "zone": 210, "track": 33334, "dropouts": [(2000, 256)]},
    ], ratio=65536 / STEP_1002)
    check_seeds(session, 210)
    session.wait()
    session.finish()
    return session


def case_short_wedges(indices):
    session = Session("short_wedges")
    rng = Random(0x5EED_0003)
    zones = standard_zones([7, 300])
    head = Head(AMPLITUDES, DELAYS, POSITIONS, noise=1.0)
    fields = fields_word()
    setup(session, indices, zones, fields, control_word(loops=0))
    wedge_run(session, rng, head, fields_dict(fields), [
        {"length": 700, "zone": 7, "track": 500, "gap": 300},
        {"length": 2, "zone": 300, "track": None, "gap": 5, "dropouts": [(0, 2)]},
        {"length": 600, "zone": 300, "track": 501, "gap": 8,
         "dropouts": gap_train(470, 4, length=2, pitch=3) + [(595, 16)]},
        {"length": 500, "zone": 300, "track": 502, "dropouts": gap_train(460, 3)},
    ])
    for zone in (7, 300):
        check_seeds(session, zone)

    # A wedge aborted in its preamble, a two-cycle wedge aborted by the next
    # start, then a full wedge. The first wedge's last symbols reach the taps
    # after the third wedge's seeds have loaded, and their tag, two wedges
    # back, must keep them from adapting those taps. One dropout runs from the
    # aborted wedge's last cycles into the full wedge's first two, and the full
    # wedge counts only its own cycles and gaps.
    load_zone(session, Zone(301, OFFSETS, gains_for(AMPLITUDES), seed_rows(spread=1), 0x5A5A_0000 + 301))
    wedge_run(session, rng, head, fields_dict(fields), [
        {"length": 60, "zone": 7, "track": 510, "gap": 0, "dropouts": gap_train(20, 3) + [(50, 14)]},
        {"length": 2, "zone": 300, "track": None, "gap": 0},
        {"length": 600, "zone": 301, "track": 511, "dropouts": [(500, 40)]},
    ])
    for zone in (7, 300, 301):
        check_seeds(session, zone)

    # Word 6 after a short gap
    problems = gap_problems(gap_run(session))
    if problems:
        raise RuntimeError("short_wedges: " + "; ".join(problems))
    session.wait()
    session.finish()
    return session


def case_two_reader(indices):
    session = Session("two_reader")
    rng = Random(0x5EED_0004)
    zones = standard_zones([40, 41], main=(85, 85, 70))
    head = Head(AMPLITUDES, (0.2, 6.0, 11.85), POSITIONS, noise=1.0)
    fields = fields_word()
    setup(session, indices, zones, fields, control_word(loops=1))
    wedge_run(session, rng, head, fields_dict(fields), [(800, 40, 2000)])
    check_seeds(session, 40)

    session.write(CONTROL, control_word(loops=1, two_reader=1))
    wedge_run(session, rng, head, fields_dict(fields), [
        {"length": 800, "zone": 40, "track": 2001, "dropouts": [(-3, 5)]},
        {"length": 700, "zone": 41, "track": 2002, "dropouts": [(600, 3), (604, 3), (690, 20)]},
        {"length": 900, "zone": 40, "track": 2003, "dropouts": [(500, 37), (600, 1)] + gap_train(700, 16)},
    ])
    check_seeds(session, 40)
    check_seeds(session, 41)

    session.write(CONTROL, control_word(loops=1))
    wedge_run(session, rng, head, fields_dict(fields), [(800, 40, 2004)])
    check_seeds(session, 40)
    session.wait()
    session.finish()
    return session


def case_bursts(indices):
    session = Session("bursts")
    rng = Random(0x5EED_0005)
    zones = standard_zones([90, 91])
    head = Head(AMPLITUDES, (0.2, 6.0, 11.85), POSITIONS, noise=1.0)
    fields = fields_word(burst_len=96)
    setup(session, indices, zones, fields, control_word(loops=1))
    null_d = [[1.0, 0.5, 0.75, 0.0] for _ in range(3)]
    wedge_run(session, rng, head, fields_dict(fields), [
        {"length": 900, "zone": 90, "track": 3000, "burst_scale": 0.2, "dropouts": [(600, 155), (800, 100)]},
        {"length": 900, "zone": 91, "track": 3001, "burst_scale": 0.2, "burst_override": null_d,
         "dropouts": [(-4, 6), (890, 20)]},
    ])
    for zone in (90, 91):
        check_seeds(session, zone)

    # Loud wedges with every tap of every reader seeded. The first has gains
    # of about 1.5 whose Booth digits are mostly negative, and its samples
    # reach the top of the range of u. The second, at 2.5, drives the gain
    # stage into saturation both ways.
    rows = seed_rows(spread=1)
    for reader in range(3):
        rows[reader][0] = reader + 2
        rows[reader][TAPS - 1] = -(reader + 2)
    load_zone(session, Zone(92, OFFSETS, (0x6AA, 0x76A, 0x5AA), rows, 0x5A5A_0000 + 92))
    load_zone(session, Zone(93, OFFSETS, gains_for(AMPLITUDES, 2.5), rows, 0x5A5A_0000 + 93))
    # Exactly 15 gaps from the first gate-high cycle to the last, then 16, which the count holds at 15.
    wedge_run(session, rng, head, fields_dict(fields), [
        {"length": 900, "zone": 92, "track": 3002, "dropouts": [(0, 1)] + gap_train(700, 13) + [(899, 1)]},
        {"length": 900, "zone": 93, "track": 3003, "dropouts": gap_train(650, 16, length=2, pitch=3)},
    ])
    for zone in (92, 93):
        check_seeds(session, zone)

    # Burst windows at every cursor
    problems = alignment_problems(alignment_run(session))
    if problems:
        raise RuntimeError("bursts: " + "; ".join(problems))
    session.wait()
    session.finish()
    return session


def case_negative_tap(indices):
    session = Session("negative_tap")
    rng = Random(0x5EED_0006)
    amplitudes = (34.0, -30.0, 36.0)
    zones = standard_zones([150, 151], amplitudes=amplitudes, main=(85, -85, 85))
    head = Head(amplitudes, (0.2, 6.1, 11.85), POSITIONS, noise=1.0)
    fields = fields_word()
    setup(session, indices, zones, fields, control_word(loops=1))
    # Forty gaps of one cycle after the bursts, which the gap-event count holds at 15
    wedge_run(session, rng, head, fields_dict(fields), [
        {"length": 900, "zone": 150, "track": 4000, "dropouts": gap_train(600, 40)},
        (900, 151, 4001),
        (900, 150, 4002),
    ])
    check_seeds(session, 150)

    # Timing loops at the other main taps
    for main_tap in (1, 2, 4, 5):
        number = 151 + main_tap
        zone = Zone(number, OFFSETS, gains_for(amplitudes),
                    seed_rows((85, -85, 85), spread=1, main_tap=main_tap), 0x5A5A_0000 + number)
        load_zone(session, zone)
        session.write(CONTROL, control_word(loops=1, main_tap=main_tap))
        wedge_run(session, rng, head, fields_dict(fields), [(900, zone.number, 4010 + main_tap)],
                  main_tap=main_tap)
        check_seeds(session, zone.number)

    # Readers 0 and 2 inverted instead of reader 1, at every main tap
    flipped = (-34.0, 30.0, -36.0)
    flipped_head = Head(flipped, (0.2, 6.1, 11.85), POSITIONS, noise=1.0)
    for main_tap in (1, 2, 3, 4, 5):
        number = 160 + main_tap
        zone = Zone(number, OFFSETS, gains_for(flipped),
                    seed_rows((-85, 85, -85), spread=1, main_tap=main_tap), 0x5A5A_0000 + number)
        load_zone(session, zone)
        session.write(CONTROL, control_word(loops=1, main_tap=main_tap))
        wedge_run(session, rng, flipped_head, fields_dict(fields), [(900, zone.number, 4020 + main_tap)],
                  main_tap=main_tap)
        check_seeds(session, zone.number)
    session.wait()
    session.finish()
    return session


def case_backpressure(indices):
    session = Session("backpressure")
    rng = Random(0x5EED_0007)
    zones = standard_zones([60, 61])
    head = Head(AMPLITUDES, DELAYS, POSITIONS, noise=1.0)
    fields = fields_word()
    setup(session, indices, zones, fields, control_word(loops=0))
    session.ready(0)
    wedge_run(session, rng, head, fields_dict(fields), [
        {"length": 700, "zone": 60, "track": 100, "dropouts": gap_train(500, 2)},
        (700, 61, 101),
        {"length": 700, "zone": 60, "track": 102, "dropouts": gap_train(500, 5)},
        {"length": 620, "zone": 61, "track": 103, "gap": 0, "dropouts": gap_train(560, 20) + [(610, 15)]},
        {"length": 700, "zone": 60, "track": 104, "dropouts": gap_train(500, 7)},
        {"length": 700, "zone": 61, "track": 105, "dropouts": gap_train(500, 9)},
    ])
    session.read(STATUS)
    session.ready(1)
    session.idle(600)
    wedge_run(session, rng, head, fields_dict(fields), [
        {"length": 700, "zone": 60, "track": 106, "dropouts": gap_train(500, 3)},
        (700, 61, 107),
    ])
    session.read(STATUS)
    session.wait()
    session.finish()
    return session


def distinct_stream(rng, count, spread=6):
    # Each sample differs from the six before it, so a lag-2 slope between
    # symbols is never 0 however the phase or the bubbles shift the window.
    stream = []
    while len(stream) < count:
        value = int(rng.next() % 121) - 60
        if value not in stream[-spread:]:
            stream.append(value)
    return stream


def loop_limit_lines(rng, rising, falling):
    # Reader 0 alone sees samples in the rising wedge and all three readers see
    # the same samples in the falling one, with 20 gate-low cycles between.
    # Reader 0's last symbols of the rising wedge see zeros, so that every tap
    # line holds zeros at the falling wedge's start and the three loops then
    # step together.
    lead_in = 80
    gap = 20
    rising_start = lead_in
    rising_end = rising_start + rising["length"]
    falling_start = rising_end + gap
    end = falling_start + falling["length"]
    stream = distinct_stream(rng, end + 250)
    lines = []
    for cycle in range(end + 250):
        if cycle < rising_end - 50:
            samples = (stream[cycle], 0, 0)
        elif rising_end - 15 <= cycle < end:
            samples = (stream[cycle],) * 3
        else:
            samples = (0, 0, 0)
        if rising_start <= cycle < rising_start + rising["length"]:
            lines.append((1, int(cycle == rising_start), rising["zone"], 1, samples))
        elif falling_start <= cycle < end:
            lines.append((1, int(cycle == falling_start), falling["zone"], 1, samples))
        else:
            lines.append((0, 0, 0, 1, samples))
    return lines


def loop_limit_zones():
    # Side taps of 7.0 around the main tap make the equalizer output follow
    # the sign of the main tap's slope, so every adapting symbol steps the
    # loops by the sign of the main tap. Reader 1's main tap sits at the
    # bottom of its range in the rising wedge and takes only zero steps.
    side = 0x700
    rising_rows = [[0, 0, -side, 1, side, 0, 0], [0, 0, 0, -2048, 0, 0, 0], [0] * TAPS]
    falling_rows = [[0, 0, -side, -1, side, 0, 0] for _ in range(3)]
    return (Zone(20, (16, 16, 16), (0x400, 0x400, 0x400), rising_rows, 0x5A5A_0000 + 20),
            Zone(21, (16, 16, 16), (0x400, 0x400, 0x400), falling_rows, 0x5A5A_0000 + 21))


def loop_limit_run(indices, sam_pattern):
    session = Session("loop_limits")
    rng = Random(0x5EED_0008)
    rising, falling = loop_limit_zones()
    fields = fields_word(preamble_len=255, sam_window=255, burst_len=8, sam_pattern=sam_pattern,
                         slicer_level=0xFFF)
    control = control_word(adapt=1, loops=1, mu_shift=15, kp_shift=15, ki_shift=6)
    setup(session, indices, {20: rising, 21: falling}, fields, control)
    session.cycles(loop_limit_lines(rng, {"length": 80, "zone": 20}, {"length": 880, "zone": 21}))
    return session


def case_loop_limits(indices):
    # The address mark is taken from the falling wedge's own decisions at the
    # last symbol of its search window, so that the track ID adapts as well
    # and the frequency terms reach their limit and stay there.
    trial = loop_limit_run(None, 0)
    falling = trial.block.wedges[1]
    history = 0
    histories = []
    for index, state, z, decision in falling.trace:
        history = ((history << 1) | decision) & 0xFFFF
        if state == "sam":
            histories.append(history)
    if len(histories) != 255 or histories[-1] in histories[:-1]:
        raise RuntimeError("loop_limits: no address mark at the end of the search window")
    session = loop_limit_run(indices, histories[-1])
    rising, falling = session.block.wedges
    if ("loop_saturated" not in rising.flags or "tap_saturated" in rising.flags
            or "nco_saturated" in falling.flags or session.block.freq != [-0x8000] * 3):
        raise RuntimeError("loop_limits: the wedges no longer reach the limits")
    for zone in (20, 21):
        check_seeds(session, zone)
    session.wait()
    session.finish()
    return session


def case_after_reset(indices):
    session = Session("after_reset")
    rng = Random(0x5EED_0008)
    zones = standard_zones([45])
    head = Head(AMPLITUDES, DELAYS, POSITIONS, noise=1.0)

    # The reset_ch run plays this case right after a one-cycle clk_ch reset,
    # so the block starts from its reset state. The first wedge starts in the
    # first port cycle after enable is written and lasts three cycles, so its
    # seeds are late. Its windows still hold the idle zeros, so the three
    # decisions come from an empty tap line, all +1, and find the mark 0x0007
    # at symbol 2.
    mark_fields = fields_word(preamble_len=0, sam_window=16, sam_pattern=0x0007)
    setup(session, indices, zones, mark_fields, control_word(loops=0))
    wedge_run(session, rng, head, fields_dict(mark_fields), [(3, 45, None)], lead_in=0)

    # A whole wedge on the same zone, then its written-back seeds
    fields = fields_word()
    session.write(FIELDS, fields)
    wedge_run(session, rng, head, fields_dict(fields), [(700, 45, 900)])
    check_seeds(session, 45)
    session.wait()
    session.finish()
    return session


def case_empty_search(indices):
    session = Session("empty_search")
    rng = Random(0x5EED_000B)
    zones = standard_zones([62, 63])
    head = Head(AMPLITUDES, DELAYS, POSITIONS, noise=1.0)

    # With no preamble and no search window every symbol lies in the end
    # field, so the wedge ends with sam_timeout and its taps write back as
    # loaded. A preamble of 8 then adapts those eight symbols alone.
    fields = fields_word(preamble_len=0, sam_window=0)
    setup(session, indices, zones, fields, control_word(loops=1))
    wedge_run(session, rng, head, fields_dict(fields), [(160, 62, 600)], lead_in=40, gap=0)
    check_seeds(session, 62)

    fields = fields_word(preamble_len=8, sam_window=0)
    session.write(FIELDS, fields)
    wedge_run(session, rng, head, fields_dict(fields), [(160, 63, 601)], lead_in=40, gap=0)
    check_seeds(session, 63)
    session.wait()
    session.finish()
    return session


# WINDOW SWEEP
# The preamble drives each reader's timing loop to a fixed k, and the bursts
# then carry every sample value through the window that k and the offset give.

WINDOW_PREAMBLE = 40
WINDOW_BURST = 32
WINDOW_GATE = WINDOW_PREAMBLE + 4 * WINDOW_BURST + 32
WINDOW_PERIOD = WINDOW_GATE + 40
WINDOW_SUM = 96
WINDOW_MODES = ("rise", "flat", "fall")
WINDOW_K = {"rise": -8, "flat": 0, "fall": 8}
WINDOW_FIRST = {"rise": 4, "flat": 0, "fall": 63}


def shuffled(rng, values):
    values = list(values)
    for position in range(len(values) - 1, 0, -1):
        other = rng.next() % (position + 1)
        values[position], values[other] = values[other], values[position]
    return values


def window_coefficients(rng):
    # Every tap of 32 or more moves y for a step of one in its sample. A
    # magnitude sum under 256 keeps y out of saturation, and the common tap
    # sum gives constant samples the same u under every word.
    while True:
        taps = shuffled(rng, range(32, 48))[:6]
        first = rng.next() % 6
        second = (first + 1 + rng.next() % 5) % 6
        taps[first] = -taps[first]
        taps[second] = -taps[second]
        if sum(taps) == WINDOW_SUM and sum(abs(tap) for tap in taps) < 256:
            return taps


def window_plan(rng):
    # Each reader takes l = 0, two l from 1 to 6 and l = 7 in every line group
    # h, which reaches every line position and every l from 1 to 6 twice.
    # Rising ramps take h = 0 and 1, constant samples h = 2 and 3 and falling
    # ramps h = 4 and 5. Wedge w gives reader r the mode (w + r) mod 3, so that
    # the frequency terms of its two driven loops cancel.
    plan = [[None] * 3 for _ in range(24)]
    for reader in range(3):
        starts = {mode: [] for mode in WINDOW_MODES}
        for high in range(6):
            middle = high + 2 * reader
            for low in (0, 1 + middle % 6, 1 + (middle + 3) % 6, 7):
                starts[WINDOW_MODES[high // 2]].append(8 * high + low)
        starts = {mode: shuffled(rng, values) for mode, values in starts.items()}
        for wedge in range(24):
            mode = WINDOW_MODES[(wedge + reader) % 3]
            start = starts[mode].pop()
            plan[wedge][reader] = (mode, start, start - 8 - WINDOW_K[mode])
    return plan


def window_samples(rng, plan, first_pin):
    length = first_pin + len(plan) * WINDOW_PERIOD
    streams = []
    for reader in range(3):
        stream = [WINDOW_FIRST[plan[0][reader][0]]] * length
        for wedge, settings in enumerate(plan):
            mode, start, offset = settings[reader]
            pin = first_pin + wedge * WINDOW_PERIOD

            # Ramp from the first symbol's window
            ramp = pin - offset - 8
            content = pin + WINDOW_PREAMBLE + 6 - MAIN_TAP - start
            for cycle in range(ramp, content):
                step = cycle - ramp
                stream[cycle] = {"rise": min(4 + step, 63), "flat": 0, "fall": max(63 - step, 4)}[mode]

            # The main tap sample of the first burst decision sees content as
            # its newest sample, two cycles late so that a bubble leaves the
            # preamble's slopes alone.
            # The last symbols before the gate falls see the next wedge's
            # first value, so that its tap lines start flat.
            values = shuffled(rng, range(-64, 64)) + [rng.next() % 128 - 64 for _ in range(8)]
            following = WINDOW_FIRST[plan[wedge + 1][reader][0]] if wedge + 1 < len(plan) else 0
            for cycle in range(content, length):
                position = cycle - content
                stream[cycle] = values[position] if position < len(values) else following
        streams.append(stream)
    return streams


def case_windows(indices):
    session = Session("windows")
    rng = Random(0x5EED_0008)
    table_rng = Random(0x5EED_0009)
    table = [[pack_coefficients(window_coefficients(table_rng)) for _ in range(128)] for _ in range(3)]
    plan = window_plan(rng)
    fields = fields_word(preamble_len=WINDOW_PREAMBLE, sam_window=8, tid_bits=1, burst_len=WINDOW_BURST,
                         sam_pattern=0xFFFF, slicer_level=2048)
    session.ready(1)
    session.write(FIELDS, fields)
    session.write(NCO_STEP, 0x10000)
    for reader in range(3):
        runs = []
        for index in sorted(indices[reader]) if indices is not None else range(128):
            if runs and runs[-1][-1] == index - 1:
                runs[-1].append(index)
            else:
                runs.append([index])
        for run in runs:
            session.load_memory(reader, run[0], [table[reader][index] for index in run])

    # Zones 400 to 423, one a wedge, with unit gains and the main taps at 1.0.
    # The seed words are alike, so MEM_DATA_HI is written once for each half.
    first_zone = 400
    og_words = [og_word([settings[reader][2] for reader in range(3)], (0x400, 0x400, 0x400))
                for settings in plan]
    session.load_memory(5, first_zone & 0xFF, og_words)
    rows = [[0x100 if tap == MAIN_TAP else 0 for tap in range(TAPS)] for _ in range(3)]
    seeds = seed_word(rows, 0x5A5A_0000 + first_zone)
    for select, half in ((10, seeds & ((1 << 128) - 1)), (11, seeds >> 128)):
        session.write(MEM_ADDR, select << 8 | (first_zone & 0xFF))
        session.write(MEM_DATA_HI, half >> 64)
        for _ in plan:
            session.write(MEM_WRITE, half & ((1 << 64) - 1))
    session.write(CONTROL, control_word(adapt=0, loops=1, kp_shift=15, ki_shift=0))

    first_pin = 100
    streams = window_samples(rng, plan, first_pin)
    lines = []
    for cycle in range(len(streams[0])):
        wedge, phase = divmod(cycle - first_pin, WINDOW_PERIOD)
        gate = int(cycle >= first_pin and phase < WINDOW_GATE)
        start = int(cycle >= first_pin and phase == 0)
        zone = first_zone + wedge if start else 0
        lines.append((gate, start, zone, 1, tuple(stream[cycle] for stream in streams)))
    lines += [(0, 0, 0, 1, (0, 0, 0))] * 250
    session.cycles(lines)
    session.wait()
    session.finish()

    # The phase offsets hold through the bursts. Beyond 9 samples either way
    # the phase is clamped and k is -8 or +8, and at 0 k is 0.
    for (wedge, words), settings in zip(session.block.groups, plan):
        for reader in range(3):
            tau = signed(words[6] >> (16 * reader), 16)
            mode = settings[reader][0]
            if not {"rise": tau < -(9 << 11), "flat": tau == 0, "fall": tau >= 9 << 11}[mode]:
                raise RuntimeError("windows: wedge %d reader %d ends with tau[20:5] %d, outside its %s range"
                                   % (wedge.number, reader, tau, mode))
    return session


# FIRST WEDGE AFTER POWER-UP AND LIMIT VALUES
# Three wedges after a power-up. The first starts with the tap lines, the
# phase offsets and the delay lines as the reset leaves them. The second
# steps the phase offsets by 8 with every adapting symbol and drives reader
# 2's interpolated sample to -512 under a gain of 516. The third holds lane 2
# tap 6 at the bottom of its range and ends on one rising update.

POWER_UP_BOTTOM = -(1 << 19)
POWER_UP_STEP = 254
POWER_UP_LENGTH = 60


def power_up_lines(rng, wedges):
    # Each wedge is (zone, length, sample function of the cycle counted from
    # its start pin), with 40 cycles before its pin and 250 after its end.
    lines = []
    for zone, length, sample in wedges:
        for cycle in range(-40, length + 250):
            gate = int(0 <= cycle < length)
            lines.append((gate, int(cycle == 0), zone, 1, sample(cycle)))
    return lines


def power_up_zones():
    # Reader 0's taps off the main one sit at 2047 in the first wedge. Its
    # samples are zero there, so the first three decisions come from the
    # cleared tap line and are +1, which finds the mark 0x0007 at symbol 2.
    unit = (0x400, 0x400, 0x400)
    first_rows = [[0] + [0x7FF] * (TAPS - 1), [0] * TAPS, [0] * TAPS]
    bottom_rows = [[0x7FF] + [0] * (TAPS - 1), [0] * TAPS, [0] * (TAPS - 1) + [-0x800]]
    return (Zone(50, (16, 16, 16), unit, first_rows, 0x5A5A_0000 + 50),
            Zone(51, (16, 16, 16), (0x400, 0x400, 516), seed_rows(), 0x5A5A_0000 + 51),
            Zone(52, (16, 16, 16), (0x400, 0x400, 516), bottom_rows, 0x5A5A_0000 + 52))


def power_up_run(indices, turn):
    session = Session("power_up")
    rng = Random(0x5EED_000A)
    first, limits, bottom = power_up_zones()
    zones = {zone.number: zone for zone in (first, limits, bottom)}

    # Reader 2's samples before the first pin are rough, so that a window
    # moved by one sample gives another interpolated sample.
    rough = [int(rng.next() % 128) - 64 for _ in range(400)]
    mark_fields = fields_word(preamble_len=0, sam_window=16, tid_bits=1, burst_len=8, sam_pattern=0x0007)
    setup(session, indices, zones, mark_fields, control_word(loops=0, mu_shift=2))
    session.cycles(power_up_lines(rng, [(50, 60, lambda cycle: (0, 0, rough[cycle + 40]))]))
    check_seeds(session, 50)

    # Offsets stepped by 8, and reader 2 at -64 for 12 cycles
    streams = [distinct_stream(rng, 600) for _ in range(3)]

    def limit_sample(cycle):
        if cycle < -40 or cycle >= 300:
            return (0, 0, 0)
        index = cycle + 40
        low = -64 if 120 <= cycle < 132 else streams[2][index]
        return (streams[0][index], streams[1][index], low)

    session.write(FIELDS, fields_word())
    session.write(CONTROL, control_word(loops=1, kp_shift=3, ki_shift=1))
    session.cycles(power_up_lines(rng, [(51, 300, limit_sample)]))
    check_seeds(session, 51)

    # Reader 2 at 63 gives u = 254 in every tap, and reader 0's sign sets the
    # sign of every error. Lane 2 tap 6 steps down from its bottom until
    # reader 0 turns positive for the last adapting symbol.
    def bottom_sample(cycle):
        if cycle < 0 or cycle >= POWER_UP_LENGTH + 20:
            return (0, 0, 63)
        return (-64 if cycle < turn else 63, 0, 63)

    session.write(FIELDS, fields_word(preamble_len=255, slicer_level=0xFFF))
    session.write(CONTROL, control_word(loops=0, mu_shift=0))
    session.cycles(power_up_lines(rng, [(52, POWER_UP_LENGTH, bottom_sample)]))
    return session


def case_power_up(indices):
    # Reader 0 turns positive in the third wedge where its last adapting
    # symbol alone steps lane 2 tap 6 up from the bottom.
    for turn in range(POWER_UP_LENGTH - 40, POWER_UP_LENGTH):
        trial = power_up_run(None, turn)
        if trial.block.accumulators[2][6] == POWER_UP_BOTTOM + POWER_UP_STEP:
            break
    else:
        raise RuntimeError("power_up: no turn of reader 0 ends one step above the bottom")
    session = power_up_run(indices, turn)
    first = session.block.wedges[0]
    if first.sam_index != 2:
        raise RuntimeError("power_up: the first wedge no longer finds its mark at symbol 2")
    if session.block.accumulators[2][6] != POWER_UP_BOTTOM + POWER_UP_STEP:
        raise RuntimeError("power_up: lane 2 tap 6 no longer ends one step above the bottom")
    check_seeds(session, 52)
    session.wait()
    session.finish()
    return session


# BURST ALIGNMENT
# Unit windows (c_2 = 128, so u = 4x under a gain of 1.0) and one symbol a
# cycle with the loops off put window tap 2 of wedge symbol j on the sample
# of pin cycle s - 9 + j, where s is the start pin. Written symbol j goes
# there, so decision n takes its z from written symbol n - c at cursor c,
# and every field, bursts included, reads the written symbols of its own
# decisions.

# Each wedge is (main tap, seeded tap). The last two put the cursor off the
# main tap: on tap 0 with main tap 2, as the testbench's directed frames do,
# and on the last tap.
ALIGNMENT_WEDGES = ((1, 1), (2, 2), (3, 3), (5, 5), (2, 0), (3, TAPS - 1))
ALIGNMENT_LEVEL = 36
ALIGNMENT_BURST = 60
ALIGNMENT_MAGNITUDE = 238
ALIGNMENT_TRACK = 5
ALIGNMENT_LEAD = 9
ALIGNMENT_IDENTITY = pack_coefficients([0, 0, 128, 0, 0, 0])


def alignment_fields():
    return fields_word(preamble_len=64, sam_window=32, tid_bits=4, burst_len=8, sam_pattern=0xA5F0,
                       slicer_level=143)


def alignment_symbols(fields):
    level = ALIGNMENT_LEVEL
    symbols = [level if (index // 2) % 2 == 0 else -level for index in range(fields["preamble_len"])]
    for bit in range(15, -1, -1):
        symbols.append(level if (fields["sam_pattern"] >> bit) & 1 else -level)
    gray = binary_to_gray(ALIGNMENT_TRACK)
    for bit in range(fields["tid_bits"] - 1, -1, -1):
        first = level if (gray >> bit) & 1 else -level
        symbols.extend([first, -first])
    burst = [round(ALIGNMENT_BURST * math.cos(2 * math.pi * index / 8)) for index in range(fields["burst_len"])]
    silent = [0] * fields["burst_len"]
    return symbols + silent + burst + silent + burst + [0] * 16


def alignment_lines(symbols, zone, lead_in=40):
    # The first written symbols reach the line before the gate rises.
    lines = []
    first = lead_in - ALIGNMENT_LEAD
    for cycle in range(lead_in + len(symbols) + 250):
        position = cycle - first
        value = symbols[position] if 0 <= position < len(symbols) else 0
        gate = int(lead_in <= cycle < lead_in + len(symbols))
        lines.append((gate, int(cycle == lead_in), zone if cycle == lead_in else 0, 1, (value,) * 3))
    return lines


def alignment_run(session, wedges=ALIGNMENT_WEDGES):
    # Only coefficient word 0 is read with NCO_STEP at 0x10000 and the loops off.
    fields = alignment_fields()
    session.write(FIELDS, fields)
    session.write(NCO_STEP, 0x10000)
    for reader in range(3):
        session.load_memory(reader, 0, [ALIGNMENT_IDENTITY])

    first_group = len(session.block.groups)
    symbols = alignment_symbols(fields_dict(fields))
    for main_tap, seeded_tap in wedges:
        number = 70 + seeded_tap
        rows = [[0x55 if tap == seeded_tap else 0 for tap in range(TAPS)] for _ in range(3)]
        load_zone(session, Zone(number, (0, 0, 0), (0x400, 0x400, 0x400), rows, 0x5A5A_0000 + number))
        session.write(CONTROL, control_word(adapt=0, loops=0, main_tap=main_tap))
        session.cycles(alignment_lines(symbols, number))
    session.settle()

    groups = session.block.groups[first_group:]
    if len(groups) != len(wedges):
        raise RuntimeError("burst alignment: %d groups for %d wedges" % (len(groups), len(wedges)))
    for wedge, words in groups:
        if "sam_found" not in wedge.flags or words[1] & 0x1FFFF != ALIGNMENT_TRACK:
            raise RuntimeError("burst alignment: wedge %d reads track %d, flags %s"
                               % (wedge.number, words[1] & 0xFFFF, " ".join(sorted(wedge.flags))))
    return groups


def alignment_magnitudes(words):
    return [[(words[2 + reader] >> (16 * burst)) & 0xFFFF for burst in range(4)] for reader in range(3)]


def alignment_problems(groups, wedges=ALIGNMENT_WEDGES):
    # Bursts A and C are silent, and B and D read 4 * (2 * 60 * 64 + 4 * 42 * 45) / 256 = 238.
    problems = []
    for (_, words), (main_tap, seeded_tap) in zip(groups, wedges):
        for reader, (a, b, c, d) in enumerate(alignment_magnitudes(words)):
            if a or c or abs(b - ALIGNMENT_MAGNITUDE) > 2 or abs(d - ALIGNMENT_MAGNITUDE) > 2:
                problems.append("main tap %d, seed on tap %d, reader %d: A to D read %d %d %d %d"
                                % (main_tap, seeded_tap, reader, a, b, c, d))
    return problems


# WORD 6 AFTER A SHORT GAP
# Pairs of wedges whose first wedges see the same samples on zones with the
# same seeds. The next start comes 1 to 11 cycles after the gate falls, or
# 12 in the reference pair, which comes first. The samples are 0 from 40
# cycles before the first wedge ends, so the tap lines hold zeros when each
# pair starts. A wedge of zeros on a zone of its own clears them before the
# first pair.

# Each pair is (gate-low cycles, second wedge length). The second wedge's
# seeds load in G + 16, after the first wedge's write-back, and none of its
# adapting symbols may meet that load. With a gap of 3 to 5 it therefore
# lasts one cycle, and gaps of 6 and 7 are left out because even the first
# symbol meets it.
GAP_PAIRS = ((12, 4), (1, 4), (2, 4), (3, 1), (4, 1), (5, 1), (8, 4), (9, 4), (10, 4), (11, 4))
GAP_FIRST_ZONE = 201
GAP_CLEAR_ZONE = 219
GAP_SECOND_ZONE = 220
GAP_FIRST_LENGTH = 150
GAP_CLEAR_LENGTH = 16
GAP_SILENT = 40
GAP_LEAD_IN = 60
GAP_GAINS = gains_for((36.0, 36.0, 36.0))


def gap_fields():
    return fields_word(preamble_len=40, sam_window=48, tid_bits=16, burst_len=32)


def gap_control():
    return control_word(loops=1, kp_shift=9, ki_shift=1)


def gap_first_lines(fields):
    rng = Random(0x5EED_000C)
    head = Head((36.0, 36.0, 36.0), (0.3, 6.2, 11.8), POSITIONS, noise=1.0)
    segment = Segment(rng, head, OFFSET_SUM, MAIN_TAP, 1.0)
    segment.add(GAP_LEAD_IN, GAP_FIRST_LENGTH, 0, WedgePattern(rng, head, fields, 6000, slack=8))
    end = GAP_LEAD_IN + GAP_FIRST_LENGTH
    lines = segment.render(0, end)
    return [line if cycle < end - GAP_SILENT else line[:4] + ((0, 0, 0),) for cycle, line in enumerate(lines)]


def gap_pair_lines(first_lines, zone, gap, second_length):
    # The gate is low for gap cycles, so the next start pin is gap cycles
    # after the first gate-low pin cycle.
    idle = (0, 0, 0, 1, (0, 0, 0))
    lines = [(gate, start, zone if start else 0, valid, samples)
             for gate, start, _, valid, samples in first_lines]
    lines += [idle] * gap
    lines += [(1, int(cycle == 0), GAP_SECOND_ZONE if cycle == 0 else 0, 1, (0, 0, 0))
              for cycle in range(second_length)]
    return lines + [idle] * 250


def gap_run(session, pairs=GAP_PAIRS):
    # The first two symbols of a wedge take their windows before its offsets
    # load, so the clearing and second wedges keep offsets of 0 for the next
    # pair.
    fields = gap_fields()
    first_zones = [GAP_FIRST_ZONE + position for position in range(len(pairs))]
    zones = [Zone(number, OFFSETS, GAP_GAINS, seed_rows(spread=1), 0x5A5A_0000 + number)
             for number in first_zones]
    for number in (GAP_CLEAR_ZONE, GAP_SECOND_ZONE):
        zones.append(Zone(number, (0, 0, 0), GAP_GAINS, seed_rows(), 0x5A5A_0000 + number))
    session.write(FIELDS, fields)
    for zone in zones:
        load_zone(session, zone)

    # The first symbol of a wedge takes the phase offsets that the wedge
    # before left, so the clearing wedge runs with the loops and taps held.
    idle = (0, 0, 0, 1, (0, 0, 0))
    clearing = [(1, int(cycle == 0), GAP_CLEAR_ZONE if cycle == 0 else 0, 1, (0, 0, 0))
                for cycle in range(GAP_CLEAR_LENGTH)]
    session.write(CONTROL, control_word(adapt=0, loops=0))
    session.cycles(clearing + [idle] * 250)
    session.write(CONTROL, gap_control())

    first_group = len(session.block.groups)
    first_lines = gap_first_lines(fields_dict(fields))
    for zone, (gap, second_length) in zip(first_zones, pairs):
        if any(value for row in session.block.tapline for value in row):
            raise RuntimeError("word 6 gap: the tap lines hold samples before the pair on zone %d" % zone)
        session.cycles(gap_pair_lines(first_lines, zone, gap, second_length))
        session.settle()
    for zone in first_zones:
        check_seeds(session, zone)

    groups = session.block.groups[first_group:]
    if len(groups) != len(pairs):
        raise RuntimeError("word 6 gap: %d groups for %d pairs" % (len(groups), len(pairs)))
    reference = groups[0][1][6]
    if reference >> 48 == 0x8000 or any(signed(reference >> (16 * reader), 16) == 0 for reader in range(3)):
        raise RuntimeError("word 6 gap: the reference wedge's word 6 %016x has a loop at its restart value"
                           % reference)
    return groups


def gap_problems(groups, pairs=GAP_PAIRS):
    reference = groups[0][1][6]
    return ["next start %d cycles after the gate falls: word 6 %016x, reference %016x" % (gap, words[6], reference)
            for (gap, _), (_, words) in zip(pairs, groups) if words[6] != reference]


CASES = {
    "base": (case_base, "fixed"),
    "workload": (case_workload, "all"),
    "long_wedge": (case_long_wedge, "all"),
    "short_wedges": (case_short_wedges, "used"),
    "two_reader": (case_two_reader, "used"),
    "bursts": (case_bursts, "used"),
    "negative_tap": (case_negative_tap, "used"),
    "backpressure": (case_backpressure, "used"),
    "loop_limits": (case_loop_limits, "used"),
    "after_reset": (case_after_reset, "used"),
    "windows": (case_windows, "used"),
    "power_up": (case_power_up, "used"),
    "empty_search": (case_empty_search, "used"),
}


def used_indices(builder):
    trial = builder(None)
    indices = []
    for reader in range(3):
        found = set()
        for index in trial.block.used_indices[reader]:
            for neighbour in (index - 1, index, index + 1):
                found.add(neighbour % 128)
        indices.append(found or {0})
    return indices, trial


def summary(session):
    block = session.block
    lines = ["generated by model/gen_cases.py, do not edit",
             "case %s" % session.name,
             "stim lines %d" % len(session.commands),
             "port cycles %d, idle cycles %d, register accesses %d" % (
                 session.port_cycles, session.idle_cycles, session.accesses),
             "groups %d" % len(block.groups), ""]
    for wedge in block.wedges:
        if wedge.aborted:
            outcome = "aborted"
        else:
            outcome = "group" if any(group_wedge is wedge for group_wedge, _ in block.groups) else "no group"
        lines.append("wedge %d zone %d start %d end %s gate %d gaps %d gap events %d symbols %d sam %s %s flags %s" % (
            wedge.number, wedge.zone, wedge.start, wedge.end, wedge.gate_cycles, wedge.gap_cycles,
            wedge.gap_events, wedge.symbols, wedge.sam_index, outcome, " ".join(sorted(wedge.flags))))
    lines.append("")
    for cycle, event, number in block.log:
        lines.append("cycle %d %s wedge %d" % (cycle, event, number))
    return "\n".join(lines) + "\n"


def generate(name, folder):
    builder, coefficients = CASES[name]
    began = time.time()
    if coefficients == "used":
        indices, trial = used_indices(builder)
        session = builder(indices)
        if [words for _, words in session.block.groups] != [words for _, words in trial.block.groups]:
            raise RuntimeError("case %s changes with the coefficient words loaded" % name)
    else:
        session = builder(None)
    seconds = time.time() - began
    target = os.path.join(folder, name)
    session.write_files(target)
    with open(os.path.join(target, "meta.txt"), "w") as stream:
        stream.write(summary(session))
    return session, seconds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cases", nargs="*", default=list(CASES))
    parser.add_argument("--out", default=os.path.join("tests", "cases"))
    arguments = parser.parse_args()
    total = time.time()
    for name in arguments.cases:
        session, seconds = generate(name, arguments.out)
        print("%-13s %6d lines %7d port cycles %5d accesses %3d groups %6.1f s" % (
            name, len(session.commands), session.port_cycles, session.accesses,
            len(session.block.groups), seconds))
    print("total %.1f s" % (time.time() - total))


if __name__ == "__main__":
    main()
