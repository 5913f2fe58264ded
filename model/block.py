from model.arith import sat, usat, signed, sign, field, gray_to_binary

TAPS = 7
LINE_LENGTH = 56
COSINE = (64, 45, 0, -45, -64, -45, 0, 45)
SINE = (0, 45, 64, 45, 0, -45, -64, -45)
THETA_LOW = -8 << 16
THETA_HIGH = (9 << 16) - 1
WRITEBACK_DELAY = 12
LOOP_STATE_DELAY = 11

COMMIT_DELAY = 72

# REGISTER MAP
ID = 0x00
CONTROL = 0x01
NCO_STEP = 0x02
FIELDS = 0x03
STATUS = 0x04
MEM_ADDR = 0x05
MEM_DATA_HI = 0x06
MEM_WRITE = 0x07
MEM_READ = 0x08

RESET_FIELDS = 0x0100_A5F0_030F_2040
FIELDS_MASK = 0x0FFF_FFFF_1F0F_FFFF
CONTROL_MASK = 0x7FFFF
WORD_MASK = (1 << 64) - 1

FLAG_BITS = {
    "sam_found": 48,
    "sam_timeout": 49,
    "tid_complete": 50,
    "bursts_complete": 51,
    "seeds_late": 52,
    "writeback_cancelled": 53,
    "nco_saturated": 54,
    "loop_saturated": 55,
    "tap_saturated": 56,
    "dft_saturated": 57,
    "two_reader": 58,
    "afe_gap": 59,
}

# FIFO DRAIN BOUNDS
# A group leaves the FIFO between these many clk_ch cycles after it can be sent.
DRAIN_MIN = 15
DRAIN_MAX = 150


class ModelError(Exception):
    pass


class Stage:
    def __init__(self, **values):
        self.__dict__.update(values)


class Config:
    def __init__(self, control, nco_step, fields):
        self.enable = field(control, 0, 1)
        self.two_reader = field(control, 1, 1)
        self.adapt_enable = field(control, 2, 1)
        self.loop_enable = field(control, 3, 1)
        self.mu_shift = field(control, 4, 4)
        self.kp_shift = field(control, 8, 4)
        self.ki_shift = field(control, 12, 4)
        self.main_tap = field(control, 16, 3)
        self.nco_step = nco_step
        self.preamble_len = field(fields, 0, 8)
        self.sam_window = field(fields, 8, 8)
        self.tid_bits = field(fields, 16, 4) + 1
        self.burst_len = (field(fields, 24, 5) + 1) * 8
        self.sam_pattern = field(fields, 32, 16)
        self.slicer_level = field(fields, 48, 12)
        self.readers = (0, 1) if self.two_reader else (0, 1, 2)


def magnitude(in_phase, quadrature):
    large = max(abs(in_phase), abs(quadrature))
    small = min(abs(in_phase), abs(quadrature))
    return usat((large + (small >> 1)) >> 8, 16)


class Wedge:
    def __init__(self, number, tag, zone, config, start):
        self.number = number
        self.tag = tag
        self.zone = zone
        self.start = start
        self.end = None
        self.aborted = False
        self.load_visible = None
        self.preamble_len = config.preamble_len
        self.sam_window = config.sam_window
        self.tid_bits = config.tid_bits
        self.burst_len = config.burst_len
        self.sam_pattern = config.sam_pattern
        self.gate_cycles = 0
        self.gap_cycles = 0
        self.gap_events = 0
        self.in_gap = False
        self.symbols = 0
        self.flags = set()
        self.loop_state = None

        # FIELD STATE
        self.index = 0
        self.history = 0
        self.state = "preamble"
        self.sam_count = 0
        self.sam_index = None
        self.first_z = None
        self.dibits = 0
        self.trace = []

        # VITERBI
        self.metric = [0, 0xFFFF]
        self.survivor = [0, 0]
        self.position = 0

        # BURSTS
        self.burst = 0
        self.burst_symbol = 0
        self.in_phase = [0, 0, 0]
        self.quadrature = [0, 0, 0]
        self.magnitudes = [[0, 0, 0, 0] for _ in range(3)]

    def enter_sam(self):
        if self.sam_window == 0:
            self.flags.add("sam_timeout")
            self.state = "end"
        else:
            self.state = "sam"

    def on_symbol(self, z, decision, samples, level, readers):
        index = self.index
        self.index += 1
        self.history = ((self.history << 1) | decision) & 0xFFFF
        if self.state == "preamble" and index >= self.preamble_len:
            self.enter_sam()
        state = self.state
        self.trace.append((index, state, z, decision))

        if state == "sam":
            self.sam_count += 1
            if self.history == self.sam_pattern:
                self.flags.add("sam_found")
                self.sam_index = index
                self.state = "tid"
            elif self.sam_count >= self.sam_window:
                self.flags.add("sam_timeout")
                self.state = "end"

        elif state == "tid":
            if self.first_z is None:
                self.first_z = z
            else:
                self.viterbi((self.first_z - z) >> 1, level)
                self.first_z = None
                self.dibits += 1
                if self.dibits == self.tid_bits:
                    self.flags.add("tid_complete")
                    self.state = "burst"

        elif state == "burst":
            phase = self.burst_symbol & 7
            for reader in readers:
                total_i = self.in_phase[reader] + samples[reader] * COSINE[phase]
                total_q = self.quadrature[reader] + samples[reader] * SINE[phase]
                self.in_phase[reader] = sat(total_i, 24)
                self.quadrature[reader] = sat(total_q, 24)
                if self.in_phase[reader] != total_i or self.quadrature[reader] != total_q:
                    self.flags.add("dft_saturated")
            self.burst_symbol += 1
            if self.burst_symbol == self.burst_len:
                self.close_burst(readers)
                self.burst += 1
                self.burst_symbol = 0
                if self.burst == 4:
                    self.flags.add("bursts_complete")
                    self.state = "end"

        return state in ("preamble", "sam", "tid")

    def close_burst(self, readers):
        for reader in readers:
            self.magnitudes[reader][self.burst] = magnitude(self.in_phase[reader], self.quadrature[reader])
        self.in_phase = [0, 0, 0]
        self.quadrature = [0, 0, 0]

    def viterbi(self, y, level):
        cost_one = min(abs(y - level), 8191)
        cost_zero = min(abs(y + level), 8191)
        cost_split = min(abs(y), 8191)
        bit = 1 if cost_one < cost_zero else 0
        best = min(cost_zero, cost_one)
        agree, split = self.metric
        from_agree = min(agree + cost_split, 0xFFFF)
        from_split = min(split + best, 0xFFFF)
        survivor_agree, survivor_split = self.survivor
        if from_agree < from_split:
            self.survivor[1] = (survivor_agree << 1) & 0xFFFF
            self.position = 0
            self.metric[1] = from_agree
        else:
            self.survivor[1] = ((survivor_split << 1) | bit) & 0xFFFF
            self.position += 1
            self.metric[1] = from_split
        self.survivor[0] = ((survivor_agree << 1) | bit) & 0xFFFF
        self.metric[0] = min(agree + best, 0xFFFF)

    def track_word(self):
        agree, split = self.metric
        if split < agree:
            word = self.survivor[1]
            position = self.position & 0xF
            low = gray_to_binary(word)
            high = gray_to_binary(word | (1 << self.position))
            track = min(low, high) & 0xFFFF
            return track | 1 << 16 | position << 17 | word << 32 | split << 48
        word = self.survivor[0]
        return (gray_to_binary(word) & 0xFFFF) | word << 32 | agree << 48


class Block:
    def __init__(self, taps=TAPS):
        self.taps = taps
        self.cycle = 0

        # REGISTERS
        self.control = 0
        self.nco_step = 0x10000
        self.fields = RESET_FIELDS
        self.mem_addr = 0
        self.mem_data_hi = 0
        self.started = 0
        self.config = Config(self.control, self.nco_step, self.fields)

        # MEMORIES
        self.coef_ram = [[None] * 128 for _ in range(3)]
        self.og_ram = [[None] * 256 for _ in range(2)]
        self.seed_ram = [[None] * 256 for _ in range(4)]

        # CAPTURE
        self.port = (0, 0, 0, 1, (0, 0, 0))
        self.line = [[0] * LINE_LENGTH for _ in range(3)]

        # WEDGE CONTROL
        self.active = False
        self.tag = 0
        self.wedge = None
        self.wedges = []

        # NCO AND TIMING LOOPS
        self.acc = 0
        self.step = 0x10000
        self.step_clamped = False
        self.freq = [0, 0, 0]
        self.tau = [0, 0, 0]

        # INTERPOLATORS AND COMBINER
        self.offsets = [0, 0, 0]
        self.gains = [0, 0, 0]
        self.accumulators = [[0] * taps for _ in range(3)]
        self.taps_tag = 0
        self.tapline = [[0] * taps for _ in range(3)]
        self.pipe = [None] * 10
        self.used_indices = [set(), set(), set()]
        self.serial = 0

        # ZONE TABLES
        self.seed_request = None
        self.loads = []
        self.shadow_seeds = 0
        self.writeback = None

        # RESULTS
        self.finishing = []
        self.staging = None
        self.dropped = 0
        self.aborted = 0
        self.fifo = []
        self.fifo_freed = None
        self.fifo_last_free = None
        self.ready_history = [(0, True)]
        self.groups = []
        self.log = []

    # HOST SIDE

    def refresh_config(self):
        self.config = Config(self.control, self.nco_step, self.fields)

    def memory(self, select):
        if select in (0, 1, 2):
            return self.coef_ram[select], 128, 64
        if select in (4, 5):
            return self.og_ram[select - 4], 256, 64
        if 8 <= select <= 11:
            return self.seed_ram[select - 8], 256, 128
        raise ModelError("memory select %d has no memory" % select)

    def step_address(self, depth):
        address = (field(self.mem_addr, 0, 8) + 1) % depth
        self.mem_addr = (self.mem_addr & 0xF00) | address

    def quiet(self):
        return (not self.active and self.seed_request is None and not self.loads
                and self.writeback is None and not self.finishing and self.staging is None
                and all(stage is None for stage in self.pipe)
                and all(value == 0 for row in self.line for value in row))

    def host_write(self, address, data):
        if not self.quiet():
            raise ModelError("register write while the clk_ch side is busy")
        data &= WORD_MASK
        if address == CONTROL:
            self.control = data & CONTROL_MASK
        elif address == NCO_STEP:
            self.nco_step = data & 0x1FFFF
        elif address == FIELDS:
            self.fields = data & FIELDS_MASK
        elif address == MEM_ADDR:
            self.mem_addr = data & 0xFFF
        elif address == MEM_DATA_HI:
            self.mem_data_hi = data
        elif address == MEM_WRITE:
            words, depth, width = self.memory(field(self.mem_addr, 8, 4))
            word = data if width == 64 else data | self.mem_data_hi << 64
            words[field(self.mem_addr, 0, 8) % depth] = word
            self.step_address(depth)
        else:
            raise ModelError("write to register 0x%02x" % address)
        self.refresh_config()

    def host_read(self, address):
        if not self.quiet():
            raise ModelError("register read while the clk_ch side is busy")
        if address == ID:
            return 0x5356_0001_0000_0000 | self.taps
        if address == CONTROL:
            return self.control
        if address == NCO_STEP:
            return self.nco_step
        if address == FIELDS:
            return self.fields
        if address == STATUS:
            return (self.started | int(self.active) << 16 | int(self.writeback is not None) << 17
                    | int(self.seed_request is not None) << 18 | min(self.dropped, 255) << 24
                    | min(self.aborted, 255) << 32)
        if address == MEM_ADDR:
            return self.mem_addr
        if address == MEM_DATA_HI:
            return self.mem_data_hi
        if address == MEM_READ:
            words, depth, width = self.memory(field(self.mem_addr, 8, 4))
            word = words[field(self.mem_addr, 0, 8) % depth]
            if word is None:
                raise ModelError("read of an unwritten memory word")
            if width == 128:
                self.mem_data_hi = word >> 64
            self.step_address(depth)
            return word & WORD_MASK
        raise ModelError("read of register 0x%02x" % address)

    # SERVO CONTROLLER SIDE

    def set_ready(self, ready):
        self.ready_history.append((self.cycle, bool(ready)))

    def ready_span(self, begin):
        # Earliest cycle at or after begin from which ready stays high for DRAIN_MAX cycles.
        candidate = begin if self.ready_state_at(begin) else None
        for cycle, ready in self.ready_history:
            if cycle <= begin:
                continue
            if candidate is not None and cycle < candidate + DRAIN_MAX and not ready:
                candidate = None
            if candidate is None and ready:
                candidate = cycle
        return candidate

    def ready_seen(self, begin, end):
        if self.ready_state_at(begin):
            return True
        return any(ready and begin < cycle <= end for cycle, ready in self.ready_history)

    def fifo_state(self, now):
        surely_free = 0
        possibly_free = 0
        previous = self.fifo_freed
        sure = True
        possible = True
        for commit in self.fifo:
            if sure:
                start = self.ready_span(commit if previous is None else max(commit, previous))
                if start is not None and start + DRAIN_MAX <= now:
                    surely_free += 1
                    previous = start + DRAIN_MAX
                    self.fifo_last_free = previous
                else:
                    sure = False
            if possible and self.ready_seen(commit, now - DRAIN_MIN):
                possibly_free += 1
            else:
                possible = False
        return surely_free, possibly_free

    def ready_state_at(self, cycle):
        state = True
        for change, ready in self.ready_history:
            if change <= cycle:
                state = ready
        return state

    def commit_group(self, wedge, words):
        now = self.cycle
        surely_free, possibly_free = self.fifo_state(now)
        occupied_max = len(self.fifo) - surely_free
        occupied_min = len(self.fifo) - possibly_free
        if occupied_max < 2:
            if surely_free:
                self.fifo_freed = self.fifo_last_free
            self.fifo = self.fifo[surely_free:]
            words = list(words)
            words[0] |= min(self.dropped, 255) << 32 | min(self.aborted, 255) << 40
            self.dropped = 0
            self.aborted = 0
            self.fifo.append(now)
            self.groups.append((wedge, words))
            self.log.append((now, "commit", wedge.number))
        elif occupied_min >= 2:
            self.dropped += 1
            self.log.append((now, "drop full", wedge.number))
        else:
            raise ModelError("FIFO space at cycle %d depends on the servo controller's timing" % now)

    def drain(self):
        if not self.ready_state_at(self.cycle):
            raise ModelError("wait for delivery while the servo controller takes nothing")
        self.fifo_freed = self.cycle
        self.fifo = []

    # ZONE TABLES

    def writeback_pending(self):
        return self.writeback is not None

    def issue_seed_read(self, cycle):
        wedge = self.seed_request
        bank = wedge.zone >> 8
        address = wedge.zone & 0xFF
        og_word = self.og_ram[bank][address]
        low = self.seed_ram[2 * bank][address]
        high = self.seed_ram[2 * bank + 1][address]
        if og_word is None or low is None or high is None:
            raise ModelError("zone %d read before the host wrote it" % wedge.zone)
        seeds = low | high << 128
        self.loads.append(Stage(cycle=cycle + 2, wedge=wedge, og_word=og_word, seeds=seeds))
        self.seed_request = None

    def apply_writeback(self, config):
        wedge = self.writeback.wedge
        seeds = self.shadow_seeds
        for reader in config.readers:
            for tap in range(self.taps):
                low = 12 * (reader * self.taps + tap)
                coefficient = (self.accumulators[reader][tap] >> 8) & 0xFFF
                seeds = (seeds & ~(0xFFF << low)) | coefficient << low
        bank = wedge.zone >> 8
        address = wedge.zone & 0xFF
        self.seed_ram[2 * bank][address] = seeds & ((1 << 128) - 1)
        self.seed_ram[2 * bank + 1][address] = seeds >> 128
        self.log.append((self.cycle, "writeback", wedge.number))
        self.writeback = None

    # RESULTS

    def result_words(self, wedge, config):
        readers = config.readers
        if wedge.loop_state is None:
            raise ModelError("wedge %d staged with no copy of its loop state" % wedge.number)
        taus, step = wedge.loop_state
        flags = set(wedge.flags)
        if config.two_reader:
            flags.add("two_reader")
        if wedge.state == "burst" and wedge.burst_symbol:
            wedge.close_burst(readers)
        flag_word = 0
        for name in flags:
            flag_word |= 1 << FLAG_BITS[name]
        words = [0] * 8
        words[0] = ((wedge.number & 0xFFFF) | (wedge.zone & 0x1FF) << 16 | flag_word
                    | min(wedge.gap_events, 0xF) << 60)
        track_word = wedge.track_word()
        words[1] = track_word
        track = track_word & 0xFFFF
        word_pes = 0
        for reader in readers:
            a, b, c, d = wedge.magnitudes[reader]
            words[2 + reader] = a | b << 16 | c << 32 | d << 48
            if a + b == 0:
                pes = 0
                word_pes |= 1 << (51 + reader)
            else:
                pes = abs(a - b) * 16384 // (a + b)
                if a < b:
                    pes = -pes
            word_pes |= (pes & 0xFFFF) << (16 * reader)
            quadrant = int(c >= d) << 1 | int(a >= b)
            expected = (track & 3) ^ ((track & 3) >> 1)
            if "tid_complete" in wedge.flags and quadrant == expected:
                word_pes |= 1 << (48 + reader)
            words[6] |= ((taus[reader] >> 5) & 0xFFFF) << (16 * reader)
        words[5] = word_pes | min(wedge.gap_cycles, 0xFF) << 56
        words[6] |= ((step >> 1) & 0xFFFF) << 48
        words[7] = min(wedge.gate_cycles, 0xFFFFFFFF) | min(wedge.symbols, 0xFFFFFFFF) << 32
        return words

    # CLOCK CYCLE

    def clock(self, gate, start, zone, valid, samples):
        cycle = self.cycle
        config = self.config
        readers = config.readers
        taps = self.taps
        gate_p, start_p, zone_p, valid_p, samples_p = self.port

        # WEDGE CONTROL
        start_now = bool(start_p and gate_p and config.enable)
        step_now = bool(gate_p and (self.active or start_now))
        end_now = bool(self.active and not gate_p)
        wedge = self.wedge

        # LOOP STATE OF ENDED WEDGES
        # The loops restart after a start, so an ended wedge that has not taken
        # its copy by then takes the values of the start cycle.
        for _, finished in self.finishing:
            if finished.loop_state is None and (start_now or cycle == finished.end + LOOP_STATE_DELAY):
                finished.loop_state = (list(self.tau), self.step)

        if start_now:
            if self.active:
                wedge.aborted = True
                self.aborted += 1
                self.log.append((cycle, "abort", wedge.number))
            if self.seed_request is not None:
                raise ModelError("wedge start at cycle %d while a seed read is pending" % cycle)
            self.tag = (self.tag + 1) & 3
            wedge = Wedge(self.started, self.tag, zone_p, config, cycle)
            self.started = (self.started + 1) & 0xFFFF
            self.wedge = wedge
            self.wedges.append(wedge)
            self.seed_request = wedge
            self.log.append((cycle, "start", wedge.number))
        elif end_now:
            wedge.end = cycle
            self.log.append((cycle, "end", wedge.number))
            if wedge.load_visible is not None and wedge.load_visible <= cycle:
                self.writeback = Stage(wedge=wedge, cycle=cycle + WRITEBACK_DELAY)
            else:
                wedge.flags.add("seeds_late")
            self.finishing.append((cycle + WRITEBACK_DELAY, wedge))
        active_next = start_now or (self.active and bool(gate_p))
        if step_now:
            wedge.gate_cycles += 1
            if not valid_p:
                wedge.flags.add("afe_gap")
                wedge.gap_cycles += 1
                # A new wedge starts outside any gap, even where afe_valid was low before its start.
                if not wedge.in_gap:
                    wedge.gap_events += 1
            wedge.in_gap = not valid_p

        # NCO
        acc_next = self.acc
        phase_next = None
        if step_now:
            total = config.nco_step if start_now else self.acc + self.step
            acc_next = total & 0xFFFF
            thetas = []
            for reader in range(3):
                theta = acc_next + self.tau[reader]
                clamped = min(max(theta, THETA_LOW), THETA_HIGH)
                if clamped != theta and reader in readers:
                    wedge.flags.add("loop_saturated")
                thetas.append(clamped)
            if not start_now and self.step_clamped:
                wedge.flags.add("nco_saturated")
            if (total >> 16) & 1:
                wedge.symbols += 1
                phase_next = Stage(wedge=wedge, serial=self.serial, theta=thetas)
                self.serial += 1
        if start_now:
            step_value = config.nco_step
        elif config.two_reader:
            step_value = config.nco_step + ((self.freq[0] + self.freq[1]) >> 1)
        else:
            step_value = config.nco_step + (((self.freq[0] + self.freq[1] + self.freq[2]) * 21845) >> 16)
        step_next = min(max(step_value, 0), 0x10000)
        step_clamped_next = step_value > 0x10000

        pipe = self.pipe
        after = [None] * 10
        after[0] = phase_next

        # EDGE 1 COEFFICIENT ADDRESS AND K
        stage = pipe[0]
        if stage:
            words = []
            for reader in range(3):
                index = (stage.theta[reader] >> 9) & 0x7F
                self.used_indices[reader].add(index)
                word = self.coef_ram[reader][index]
                if word is None and reader in readers:
                    raise ModelError("symbol reads an unwritten coefficient word of reader %d" % reader)
                words.append(word or 0)
            after[1] = Stage(wedge=stage.wedge, serial=stage.serial,
                             k=[theta >> 16 for theta in stage.theta], words=words)

        # EDGE 2 COEFFICIENTS AND WINDOW
        stage = pipe[1]
        if stage:
            coefficients = []
            windows = []
            for reader in range(3):
                word = stage.words[reader]
                coefficients.append([signed(word >> (10 * tap), 10) for tap in range(6)])
                first = self.offsets[reader] + stage.k[reader] + 8
                windows.append(self.line[reader][first:first + 6])
            after[2] = Stage(wedge=stage.wedge, serial=stage.serial,
                             coefficients=coefficients, windows=windows)

        # EDGE 3 PRODUCTS
        stage = pipe[2]
        if stage:
            sums = []
            for reader in range(3):
                coefficient = stage.coefficients[reader]
                window = stage.windows[reader]
                sums.append(sum(coefficient[tap] * window[tap] for tap in range(6)))
            after[3] = Stage(wedge=stage.wedge, serial=stage.serial, sums=sums)

        # EDGE 4 INTERPOLATED SAMPLE
        stage = pipe[3]
        if stage:
            after[4] = Stage(wedge=stage.wedge, serial=stage.serial,
                             y=[sat((total + 16) >> 5, 10) for total in stage.sums])

        # EDGE 5 GAINED SAMPLE AND TAP LINE
        stage = pipe[4]
        tapline_next = self.tapline
        if stage:
            tapline_next = []
            for reader in range(3):
                u = sat((stage.y[reader] * self.gains[reader] + 512) >> 10, 10)
                tapline_next.append([u] + self.tapline[reader][:-1])
            # Lowest tap of reader 0's largest magnitude, as the comparison tree picks it
            sizes = [abs(row >> 8) for row in self.accumulators[0]]
            after[5] = Stage(wedge=stage.wedge, serial=stage.serial, cursor=sizes.index(max(sizes)))

        # EDGE 6 COMBINER PRODUCTS
        stage = pipe[5]
        if stage:
            vector = [list(row) for row in self.tapline]
            total = 0
            for reader in readers:
                row = self.accumulators[reader]
                for tap in range(taps):
                    total += (row[tap] >> 8) * vector[reader][tap]
            after[6] = Stage(wedge=stage.wedge, serial=stage.serial, total=total, vector=vector,
                             cursor_samples=[row[stage.cursor] for row in vector])

        # EDGE 7 EQUALIZER OUTPUT
        stage = pipe[6]
        if stage:
            after[7] = Stage(wedge=stage.wedge, serial=stage.serial,
                             z=sat((stage.total + 128) >> 8, 12), vector=stage.vector,
                             cursor_samples=stage.cursor_samples)

        # EDGE 8 DECISION AND ERROR
        stage = pipe[7]
        if stage:
            z = stage.z
            decision = int(z >= 0)
            level = config.slicer_level
            error = (level if decision else -level) - z
            adapt = stage.wedge.on_symbol(z, decision, stage.cursor_samples, level, readers)
            after[8] = Stage(wedge=stage.wedge, serial=stage.serial,
                             z=z, error=error, adapt=adapt, vector=stage.vector,
                             matches=[stage.wedge.tag == self.taps_tag])

        # EDGE 9 TIMING ERROR AND LOOP FILTER
        stage = pipe[8]
        freq_next = list(self.freq)
        if stage:
            errors = [0, 0, 0]
            error_sign = 1 if stage.error >= 0 else -1
            if stage.adapt and stage.wedge.tag == self.taps_tag and config.loop_enable:
                main = config.main_tap
                for reader in readers:
                    # A main tap outside 1 to T-2 has no slope, so the loops hold.
                    if not 1 <= main <= taps - 2:
                        continue
                    slope = sign(stage.vector[reader][main + 1] - stage.vector[reader][main - 1])
                    polarity = 1 if (self.accumulators[reader][main] >> 8) >= 0 else -1
                    errors[reader] = slope * polarity * error_sign
                    freq_next[reader] = sat(self.freq[reader] + errors[reader] * (1 << config.ki_shift), 16)
            deltas = []
            for reader in range(3):
                row = [value >> config.mu_shift for value in stage.vector[reader]]
                deltas.append(row if error_sign > 0 else [-value for value in row])
            after[9] = Stage(wedge=stage.wedge, serial=stage.serial,
                             adapt=stage.adapt, errors=errors, deltas=deltas,
                             matches=stage.matches + [stage.wedge.tag == self.taps_tag])

        # EDGE 10 PHASE OFFSET AND TAP UPDATE
        stage = pipe[9]
        tau_next = list(self.tau)
        accumulators_next = self.accumulators
        if stage:
            matches = stage.matches + [stage.wedge.tag == self.taps_tag]
            if stage.adapt and any(not early and late for position, early in enumerate(matches)
                                   for late in matches[position + 1:]):
                # Readings that test the tag at edge 8, 9 or 10 would disagree for this symbol.
                raise ModelError("adapting symbol of wedge %d meets its own seed load at cycle %d"
                                 % (stage.wedge.number, cycle))
            for reader in range(3):
                if stage.errors[reader]:
                    change = stage.errors[reader] * (1 << config.kp_shift)
                    tau_next[reader] = sat(self.tau[reader] + change, 21)
            if stage.adapt and stage.wedge.tag == self.taps_tag and config.adapt_enable:
                accumulators_next = [list(row) for row in self.accumulators]
                for reader in readers:
                    for tap in range(taps):
                        total = self.accumulators[reader][tap] + stage.deltas[reader][tap]
                        accumulators_next[reader][tap] = sat(total, 20)
                        if accumulators_next[reader][tap] != total:
                            stage.wedge.flags.add("tap_saturated")
        if start_now:
            freq_next = [0, 0, 0]
            tau_next = [0, 0, 0]

        # SEED LOAD
        offsets_next = self.offsets
        gains_next = self.gains
        taps_tag_next = self.taps_tag
        for load in self.loads:
            if load.cycle == cycle:
                offsets_next = [field(load.og_word, 17 * reader, 5) for reader in range(3)]
                gains_next = [field(load.og_word, 17 * reader + 5, 12) for reader in range(3)]
                accumulators_next = [[signed(load.seeds >> (12 * (reader * taps + tap)), 12) << 8
                                      for tap in range(taps)] for reader in range(3)]
                taps_tag_next = load.wedge.tag
                load.wedge.load_visible = cycle + 1
                self.shadow_seeds = load.seeds
                self.log.append((cycle, "load", load.wedge.number))
        self.loads = [load for load in self.loads if load.cycle != cycle]

        # WRITE-BACK AND SEED READ
        if self.writeback is not None and self.writeback.cycle == cycle:
            self.apply_writeback(config)
            writeback_busy = True
        else:
            writeback_busy = self.writeback is not None
        if self.seed_request is not None and cycle >= self.seed_request.start + 1 and not writeback_busy:
            self.issue_seed_read(cycle)

        # RESULT STAGING AND COMMIT
        if self.staging is not None and self.staging.commit == cycle:
            self.commit_group(self.staging.wedge, self.staging.words)
            self.staging = None
        for finish, finished in [item for item in self.finishing if item[0] == cycle]:
            if self.staging is not None:
                if abs(self.staging.commit - cycle) <= 3:
                    raise ModelError("group of wedge %d meets a commit at cycle %d"
                                     % (finished.number, cycle))
                self.dropped += 1
                self.log.append((cycle, "drop staging", finished.number))
            else:
                words = self.result_words(finished, config)
                self.staging = Stage(wedge=finished, words=words, commit=finished.end + COMMIT_DELAY)
        self.finishing = [item for item in self.finishing if item[0] != cycle]

        # UPDATE REGISTERS
        self.port = (int(bool(gate)), int(bool(start)), zone & 0x1FF, int(bool(valid)),
                     tuple(sample if valid else 0 for sample in samples))
        for reader in range(3):
            self.line[reader] = [samples_p[reader]] + self.line[reader][:-1]
        self.active = active_next
        self.acc = acc_next
        self.step = step_next
        self.step_clamped = step_clamped_next
        self.freq = freq_next
        self.tau = tau_next
        self.tapline = tapline_next
        self.accumulators = accumulators_next
        self.offsets = offsets_next
        self.gains = gains_next
        self.taps_tag = taps_tag_next
        self.pipe = after
        self.cycle = cycle + 1
