from fractions import Fraction

from model.arith import binary_to_gray

MASK = (1 << 64) - 1
PULSE_SPAN = 7


class Random:
    def __init__(self, seed):
        self.state = seed & MASK

    def next(self):
        self.state = (self.state + 0x9E3779B97F4A7C15) & MASK
        value = self.state
        value = ((value ^ (value >> 30)) * 0xBF58476D1CE4E5B9) & MASK
        value = ((value ^ (value >> 27)) * 0x94D049BB133111EB) & MASK
        return value ^ (value >> 31)

    def uniform(self):
        return (self.next() >> 11) * (1.0 / 9007199254740992.0)

    def normal(self):
        # Sum of twelve uniforms, so that the stream repeats on any platform.
        return sum(self.uniform() for _ in range(12)) - 6.0

    def symbol(self):
        return 1.0 if self.next() >> 63 else -1.0


# INTERPOLATOR COEFFICIENTS

def lagrange_set(delay):
    weights = []
    for tap in range(6):
        weight = Fraction(1)
        for other in range(6):
            if other != tap:
                weight *= (delay - other) / Fraction(tap - other)
        weights.append(weight)
    scaled = [round(weight * 256) for weight in weights]
    largest = max(range(6), key=lambda tap: abs(scaled[tap]))
    scaled[largest] += 256 - sum(scaled)
    return scaled


def pack_coefficients(coefficients):
    word = 0
    for tap, value in enumerate(coefficients):
        if not -512 <= value <= 511:
            raise ValueError("coefficient out of range")
        word |= (value & 0x3FF) << (10 * tap)
    return word


def coefficient_table():
    # Index i interpolates at a delay of 2 + i/128 samples behind window tap 0,
    # so the delay grows with theta across an integer step of k.
    return [pack_coefficients(lagrange_set(2 + Fraction(index, 128))) for index in range(128)]


# WRITTEN PATTERN

def pulse(time, width):
    ratio = 2.0 * time / width
    return 1.0 / (1.0 + ratio * ratio)


def burst_amplitudes(position):
    centres = (2.0, 0.0, 3.0, 1.0)
    amplitudes = []
    for centre in centres:
        distance = abs((position - centre + 2.0) % 4.0 - 2.0)
        amplitudes.append(max(0.0, 1.0 - distance / 2.0))
    return amplitudes


def track_weights(position):
    # Position across the two tracks in track widths, 0.5 on the first track's centre.
    first = min(max(1.5 - position, 0.0), 1.0)
    return first, 1.0 - first


class Head:
    def __init__(self, amplitudes, delays, positions, noise=1.0, width=1.0):
        self.amplitudes = amplitudes
        self.delays = delays
        self.positions = positions
        self.noise = noise
        self.width = width


class WedgePattern:
    """Written symbols of one wedge on its own symbol grid, one list per reader."""

    def __init__(self, rng, head, fields, track, lead=8, slack=8, tail=64,
                 burst_scale=1.0, burst_override=None, preamble_extra=0):
        self.lead = lead
        self.track = track
        preamble = fields["preamble_len"] + slack - 15 + lead + preamble_extra
        pattern = fields["sam_pattern"]
        tid_bits = fields["tid_bits"]
        burst_len = fields["burst_len"]
        self.sam_decision = fields["preamble_len"] + slack + preamble_extra
        common = []
        for index in range(preamble):
            common.append(1.0 if (index // 2) % 2 == 0 else -1.0)
        for bit in range(15, -1, -1):
            common.append(1.0 if (pattern >> bit) & 1 else -1.0)
        self.tid_start = len(common)
        gray_first = binary_to_gray(track)
        gray_second = binary_to_gray(track + 1)
        self.symbols = []
        for reader in range(3):
            weight_first, weight_second = track_weights(head.positions[reader])
            symbols = list(common)
            for bit in range(tid_bits - 1, -1, -1):
                first = 1.0 if (gray_first >> bit) & 1 else -1.0
                second = 1.0 if (gray_second >> bit) & 1 else -1.0
                level = weight_first * first + weight_second * second
                symbols.extend([level, -level])
            if burst_override is not None:
                amplitudes = burst_override[reader]
            else:
                amplitudes = burst_amplitudes(track + head.positions[reader])
            for burst in range(4):
                for index in range(burst_len):
                    level = 1.0 if index % 8 < 4 else -1.0
                    symbols.append(level * amplitudes[burst] * burst_scale)
            self.symbols.append(symbols)
        self.tail_data = [rng.symbol() for _ in range(tail)]
        self.length = len(self.symbols[0])

    def symbol(self, reader, index, rng_data):
        if 0 <= index < self.length:
            return self.symbols[reader][index]
        if self.length <= index < self.length + len(self.tail_data):
            return self.tail_data[index - self.length]
        return rng_data(index)


class Segment:
    """Pin values for a stretch of clk_ch cycles holding whole wedges."""

    def __init__(self, rng, head, offsets_sum, main_tap, ratio):
        self.rng = rng
        self.head = head
        self.offsets_sum = offsets_sum
        self.main_tap = main_tap
        self.ratio = ratio
        self.wedges = []

    def add(self, start_pin, length, zone, pattern=None):
        start = start_pin + 1
        origin = None
        if pattern is not None:
            origin = start - 11 - self.offsets_sum - self.ratio * (pattern.lead + self.main_tap - 1)
        self.wedges.append({"start_pin": start_pin, "length": length, "zone": zone,
                            "pattern": pattern, "origin": origin})

    def render(self, begin, end, gaps=()):
        data = {}

        def random_data(key):
            if key not in data:
                data[key] = self.rng.symbol()
            return data[key]

        owners = []
        previous_end = begin
        for wedge in self.wedges:
            if wedge["pattern"] is None:
                continue
            owner_begin = max(wedge["start_pin"] - 200, previous_end)
            owners.append((owner_begin, wedge))
            previous_end = wedge["start_pin"] + wedge["length"] - 20
        lines = []
        gate_high = set()
        starts = {}
        for wedge in self.wedges:
            starts[wedge["start_pin"]] = wedge["zone"]
            for cycle in range(wedge["start_pin"], wedge["start_pin"] + wedge["length"]):
                gate_high.add(cycle)
        for cycle in range(begin, end):
            owner = None
            for owner_begin, wedge in owners:
                if cycle >= owner_begin:
                    owner = wedge
            samples = []
            for reader in range(3):
                value = 0.0
                if owner is not None:
                    pattern = owner["pattern"]
                    base = owner["origin"] + self.head.delays[reader]
                    centre = int((cycle - base) // self.ratio)
                    for index in range(centre - PULSE_SPAN, centre + PULSE_SPAN + 1):
                        level = pattern.symbol(reader, index,
                                               lambda key: random_data((id(owner), reader, key)))
                        if level:
                            value += level * pulse(cycle - base - index * self.ratio, self.head.width)
                value = value * self.head.amplitudes[reader] + self.head.noise * self.rng.normal()
                samples.append(min(max(int(round(value)), -64), 63))
            valid = cycle not in gaps
            lines.append((int(cycle in gate_high), int(cycle in starts), starts.get(cycle, 0),
                          int(valid), tuple(samples)))
        return lines
