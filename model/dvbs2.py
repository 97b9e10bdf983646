import math

import numpy as np

from model.carrier_model import REGISTERS, SOF_BITS, WIDTHS, default_entry

# burst bound B: data symbols allowed above 0.5 per cycle in any window
BURST_BOUND = 448

FRAME_BITS = {"normal": 64800, "short": 16200}
BITS_PER_SYMBOL = (2, 3, 4, 5)
MODCOD_RATE_3_4 = (7, 14, 19, 24)
PLS_ROWS = (0x55555555, 0x33333333, 0x0F0F0F0F, 0x00FF00FF, 0x0000FFFF, 0xFFFFFFFF)
PLS_SCRAMBLE = 0x719D83C953422DFA

PILOT_PERIOD = 1440
PILOT_LENGTH = 36
HEADER_LENGTH = 90

OPCODE_WRITE, OPCODE_READ, OPCODE_FLUSH, OPCODE_IGNORED = 0, 1, 2, 3

TAG_FRAME_START = 0x1
TAG_PILOT = 0x2
TAG_HEADER = 0x4
TAG_CONFIG = 0x8


def data_symbol_count(modulation, size):
    return FRAME_BITS[size] // BITS_PER_SYMBOL[modulation]


def pilot_block_count(data_symbols):
    return (data_symbols // 90 - 1) // 16


def pls_bits(modcod, short, pilots):
    field = (modcod << 2) | (short << 1) | pilots
    code = 0
    for row in range(6):
        if (field >> (6 - row)) & 1:
            code ^= PLS_ROWS[row]
    last = field & 1
    word = 0
    for n in range(32):
        bit = (code >> (31 - n)) & 1
        word = (word << 2) | (bit << 1) | (bit ^ last)
    word ^= PLS_SCRAMBLE
    return tuple((word >> (63 - n)) & 1 for n in range(64))


def header_points(modulation, short, pilots):
    bits = SOF_BITS + pls_bits(MODCOD_RATE_3_4[modulation], short, pilots)
    points = np.empty(HEADER_LENGTH, dtype=complex)
    for n, bit in enumerate(bits):
        sign = -1.0 if bit else 1.0
        points[n] = sign * (complex(1, 1) if n % 2 == 0 else complex(-1, 1)) / math.sqrt(2)
    return points


def constellation(entry):
    """Points in input LSB units and the ring of each point."""
    modulation = entry["MODULATION"]
    counts = ((4,), (8,), (4, 12), (4, 12, 16))[modulation]
    points = []
    rings = []
    for ring, count in enumerate(counts):
        radius = entry["RADIUS%d" % ring]
        offset = entry["OFFSET%d" % ring] / 4096.0
        for k in range(count):
            angle = 2 * math.pi * (offset + k / count)
            points.append(radius * complex(math.cos(angle), math.sin(angle)))
            rings.append(ring)
    return np.array(points), np.array(rings)


def config_header(opcode, entry, address):
    return (opcode << 18) | ((entry & 0x1F) << 13) | ((address & 0x1F) << 8)


class Channel:
    def __init__(self, frequency=0.8e-4, phase=0.0, phase_noise=0.1, esn0_db=20.0):
        self.frequency = frequency
        self.phase = phase
        self.phase_noise = phase_noise
        self.esn0_db = esn0_db

    def apply(self, rng, symbols, amplitude):
        """Rotate, add noise and quantize; frequency in turns per symbol, phase noise in degrees rms per symbol."""
        count = len(symbols)
        steps = np.full(count, self.frequency)
        if self.phase_noise:
            steps = steps + rng.standard_normal(count) * (self.phase_noise / 360.0)
        phases = self.phase + np.cumsum(steps) - steps[0]
        self.phase = (phases[-1] + steps[-1]) % 1.0
        received = symbols * np.exp(2j * np.pi * phases)
        sigma = amplitude / math.sqrt(2 * 10 ** (self.esn0_db / 10))
        received = received + sigma * (rng.standard_normal(count) + 1j * rng.standard_normal(count))
        i = np.clip(np.floor(received.real + 0.5), -512, 511).astype(int)
        q = np.clip(np.floor(received.imag + 0.5), -512, 511).astype(int)
        return i, q


class Stream:
    def __init__(self, seed, channel=None):
        self.rng = np.random.default_rng(seed)
        self.channel = channel if channel is not None else Channel()
        self.table = [default_entry(i % 4) for i in range(32)]
        self.queue = []
        self.frames = []

    # configuration and control items
    def write(self, entry, address, value, into=None):
        """Queue a write; one placed into a frame's inserts reaches the mirror after that frame's snapshot."""
        target = self.queue if into is None else into
        change = ("write", entry, address, value)
        target.append(("beat", "config", config_header(OPCODE_WRITE, entry, address), TAG_CONFIG, change))
        target.append(("beat", "config", value & 0xFFFFF, TAG_CONFIG, None))
        if into is None:
            self.mirror_write(entry, address, value)

    def mirror_write(self, entry, address, value):
        if entry < 32 and address < len(REGISTERS):
            self.table[entry][REGISTERS[address]] = value & ((1 << WIDTHS[address]) - 1)

    def read(self, entry, address, into=None, after=None):
        """Queue a read. With after, its beat is placed that many cycles after the last header or pilot
        symbol scheduled ahead of it, and the symbols around it keep their order."""
        target = self.queue if into is None else into
        word = config_header(OPCODE_READ, entry, address)
        if after is None:
            target.append(("beat", "config", word, TAG_CONFIG, None))
        else:
            target.append(("timed", after, word, TAG_CONFIG))

    def flush(self, into=None):
        target = self.queue if into is None else into
        target.append(("beat", "config", config_header(OPCODE_FLUSH, 0, 0), TAG_CONFIG, None))

    def raw(self, data, user, into=None):
        target = self.queue if into is None else into
        target.append(("beat", "raw", data & 0xFFFFF, user & 0x1FF, None))

    def idle(self, cycles):
        self.queue.append(("idle", cycles))

    def reset(self, cycles=4):
        self.queue.append(("reset", cycles))
        self.table = [default_entry(i % 4) for i in range(32)]

    def full_rate(self, enabled):
        self.queue.append(("rate", enabled))

    def mark(self, name):
        self.queue.append(("mark", name))

    # frames
    def frame(self, entry, size, pilots=True, inserts=None, truncate=None, index=None, leading_pilots=False):
        """Queue one PLFRAME; inserts maps a data symbol number, ("header", n) or ("pilot", block, n)
        to items placed before that symbol."""
        snapshot = dict(self.table[entry])
        modulation = snapshot["MODULATION"]
        points, rings = constellation(snapshot)
        amplitude = math.sqrt(np.mean(np.abs(points) ** 2))
        count = data_symbol_count(modulation, size)
        blocks = pilot_block_count(count) if pilots else 0

        choice = self.rng.integers(0, len(points), count)
        data = points[choice] / amplitude
        header = header_points(modulation, size == "short", 1 if pilots else 0)
        pilot = np.full(PILOT_LENGTH, complex(1, 1) / math.sqrt(2))

        sequence = [("header", n, header[n]) for n in range(HEADER_LENGTH)]
        if leading_pilots:
            sequence.extend(("pilot", (0, n), pilot[n]) for n in range(PILOT_LENGTH))
        for d in range(count):
            if d and d % PILOT_PERIOD == 0 and d // PILOT_PERIOD <= blocks:
                block = d // PILOT_PERIOD
                sequence.extend(("pilot", (block, n), pilot[n]) for n in range(PILOT_LENGTH))
            sequence.append(("data", d, data[d]))
        if truncate is not None:
            cut = next(n for n, item in enumerate(sequence) if item[0] == "data" and item[1] == truncate)
            sequence = sequence[:cut]

        symbols = np.array([item[2] for item in sequence]) * amplitude
        i_values, q_values = self.channel.apply(self.rng, symbols, amplitude)
        number = len(self.frames)
        index = entry if index is None else index
        inserts = inserts or {}
        for n, (kind, position, _) in enumerate(sequence):
            if kind == "data":
                key = position
            elif kind == "header":
                key = ("header", position)
            else:
                key = ("pilot",) + position
            if key in inserts:
                self.queue.extend(inserts[key])
            word = ((int(q_values[n]) & 0x3FF) << 10) | (int(i_values[n]) & 0x3FF)
            meta = None
            if kind == "header":
                # only the frame start's index counts, so the other header symbols carry other values
                user = TAG_HEADER | ((TAG_FRAME_START | (index << 4)) if position == 0 else (((index + position) & 31) << 4))
            elif kind == "pilot":
                user = TAG_PILOT
            else:
                user = 0
                point = points[choice[position]]
                meta = (point, int(rings[choice[position]]), number)
            self.queue.append(("beat", kind, word, user, meta))

        for items in inserts.values():
            for item in items:
                if item[0] == "beat" and item[1] == "config" and item[4] is not None:
                    self.mirror_write(*item[4][1:])
        self.frames.append({"number": number, "entry": entry, "index": index, "modulation": modulation,
                            "size": size, "data": count, "pilots": blocks, "amplitude": amplitude})
        return number

    # beat timing
    def schedule(self):
        lines = []
        meta = {}
        marks = {}
        capacity = 2 * BURST_BOUND
        half_tokens = 0
        wasted = []
        full = False
        timed = {}
        last_reference = None

        def line(beat, rst_n):
            nonlocal half_tokens
            if half_tokens == capacity:
                wasted.append(len(lines))
            else:
                half_tokens += 1
            if beat is None:
                lines.append((rst_n, 0, 0, 0))
            else:
                lines.append((rst_n, 1, beat[0], beat[1]))

        # a timed beat takes the place of an idle cycle, or goes ahead of the beat due in its cycle
        def cycle(beat=None, rst_n=1):
            if len(lines) in timed:
                if not rst_n:
                    raise RuntimeError("timed beat at line %d falls into a reset" % len(lines))
                while len(lines) in timed:
                    line(timed.pop(len(lines)), 1)
                if beat is None:
                    return
            line(beat, rst_n)

        for item in self.queue:
            kind = item[0]
            if kind == "beat":
                _, beat_kind, word, user, info = item
                if beat_kind == "data":
                    if full:
                        cycle((word, user))
                        half_tokens = 0
                    else:
                        while half_tokens + 1 < 2:
                            cycle()
                        cycle((word, user))
                        half_tokens -= 2
                    meta[len(lines) - 1] = info
                else:
                    cycle((word, user))
                if beat_kind in ("header", "pilot"):
                    last_reference = len(lines) - 1
            elif kind == "timed":
                _, after, word, user = item
                if last_reference is None:
                    raise RuntimeError("timed beat with no reference ahead of it")
                target = last_reference + after
                if target < len(lines) or target in timed:
                    raise RuntimeError("timed beat at line %d cannot be placed" % target)
                timed[target] = (word, user)
            elif kind == "idle":
                for _ in range(item[1]):
                    cycle()
            elif kind == "fill":
                while half_tokens < capacity - 1:
                    cycle()
            elif kind == "reset":
                if timed:
                    raise RuntimeError("timed beat at line %d placed beyond a reset" % min(timed))
                for _ in range(item[1]):
                    cycle(rst_n=0)
                half_tokens = 0
                last_reference = None
            elif kind == "rate":
                full = item[1]
            elif kind == "mark":
                marks[item[1]] = len(lines)
        while timed:
            cycle()
        return lines, meta, marks, wasted


def fill():
    return ("fill",)


def burst_excess(lines, first=0, last=None):
    """Largest data count above n/2 over any window of n cycles, in data symbols."""
    last = len(lines) if last is None else last
    best = 0
    lowest = 0
    level = 0
    for n in range(first, last):
        rst_n, valid, _, user = lines[n]
        if rst_n and valid and user & 0xF == 0:
            level += 2
        level -= 1
        best = max(best, level - lowest)
        lowest = min(lowest, level)
    return best / 2.0
