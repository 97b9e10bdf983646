import argparse
import sys

from model import cr_arith as ar

REGISTERS = ("MODULATION", "RADIUS0", "RADIUS1", "RADIUS2", "THRESH01", "THRESH12",
             "GAIN0", "GAIN1", "GAIN2", "OFFSET0", "OFFSET1", "OFFSET2", "FGAIN")
WIDTHS = (2, 10, 10, 10, 10, 10, 8, 8, 8, 12, 12, 12, 8)
FREQUENCY_ADDRESS = 30
STATUS_ADDRESS = 31

# a read sampled this many edges after the beat that ends a closing reference run sees the new frequency
FREQUENCY_DELAY = 60

OVERFLOW, LONG, INDEX, CONFLICT, DROPPED = 1, 2, 4, 8, 16
ALL_FLAGS = 0x1F

DEFAULTS = (
    (0, 300, 0, 0, 1023, 1023, 64, 0, 0, 512, 0, 0, 64),
    (1, 300, 0, 0, 1023, 1023, 32, 0, 0, 0, 0, 0, 64),
    (2, 95, 300, 0, 198, 1023, 64, 21, 0, 512, 171, 0, 64),
    (3, 57, 162, 300, 110, 231, 64, 21, 16, 512, 171, 0, 64),
)

SOF = 0x18D2E82
SOF_BITS = tuple((SOF >> (25 - n)) & 1 for n in range(26))

ACCUMULATOR_MIN = -32768
ACCUMULATOR_MAX = 32767


def default_entry(index):
    return dict(zip(REGISTERS, DEFAULTS[index % 4]))


def signed10(value):
    value &= 0x3FF
    return value - 1024 if value >= 512 else value


def pack_iq(i, q):
    return ((q & 0x3FF) << 10) | (i & 0x3FF)


class Frame:
    __slots__ = ("number", "index", "params", "discarded", "opened")

    def __init__(self, number, index, entry):
        self.number = number
        self.index = index
        self.discarded = entry is None
        self.params = None if entry is None else ar.RingParams(entry)
        self.opened = False


class Run:
    __slots__ = ("kind", "si", "sq", "count")

    def __init__(self, kind):
        self.kind = kind
        self.si = 0
        self.sq = 0
        self.count = 0

    def add(self, i, q):
        if self.kind == "header":
            if self.count >= 26:
                self.count += 1
                return
            bit = SOF_BITS[self.count]
            if self.count % 2 == 0:
                i, q = (-i, -q) if bit else (i, q)
            else:
                i, q = (-q, i) if bit else (q, -i)
        self.si = ar.sat(self.si + i, ACCUMULATOR_MIN, ACCUMULATOR_MAX)
        self.sq = ar.sat(self.sq + q, ACCUMULATOR_MIN, ACCUMULATOR_MAX)
        self.count += 1

    def phase(self):
        return ar.reference_phase(self.si, self.sq)


class Segment:
    __slots__ = ("number", "frame", "first", "opening", "symbols")

    def __init__(self, number, frame, first, opening):
        self.number = number
        self.frame = frame
        self.first = first
        self.opening = opening
        self.symbols = []


class CarrierModel:
    def __init__(self, table_entries=32, overflow_window=None):
        if not 16 <= table_entries <= 32:
            raise ValueError("TABLE_ENTRIES must be within 16..32")
        self.table_entries = table_entries
        self.overflow_window = overflow_window
        self.overflow_known_clear = None
        self.items = []
        self.symbols = []
        self.saturated = 0
        self.dropped_reads = 0
        self.frame_count = 0
        self.segment_count = 0
        self.epoch_replies = []
        self.epoch = 0
        self.frequency_updates = []
        self.frequency_reads = []
        self.reset_state()

    def reset_state(self):
        self.table = [default_entry(i) for i in range(self.table_entries)]
        self.flags = 0
        self.last_reply_edge = -1
        self.pending_write = None
        self.state = "WAIT"
        self.frame = None
        self.run = None
        self.reference = None
        self.segment = None
        self.frequency = 0
        self.frequency_register = 0
        self.frequency_pending = []
        self.last_frequency_read = None

    def run_lines(self, lines):
        release = None
        in_reset = True
        for number, (rst_n, valid, data, user) in enumerate(lines):
            if not rst_n:
                if not in_reset:
                    self.assert_reset(number, number - release)
                in_reset = True
                continue
            if in_reset:
                release = number
                in_reset = False
                self.epoch_replies = []
            if valid:
                self.beat(number, number - release, data, user)
        return self.items

    def assert_reset(self, line, edge):
        # replies placed up to one edge after the reset is sampled still leave the block
        for reply in self.epoch_replies:
            if reply[1] >= edge + 2:
                reply[0][0] = "DROP"
        self.items.append(["RESET"])
        self.note_overflow_clear(line)
        self.reset_state()
        self.epoch += 1

    # classification
    def beat(self, line, edge, data, user):
        self.beat_edge = edge
        tag = user & 0xF
        if tag == 0x8:
            self.configuration(line, edge, data)
        elif (tag & 0xE) == 0x4:
            if tag & 1:
                self.frame_start(data, user)
            else:
                self.header_symbol(data)
        elif tag == 0x2:
            self.pilot_symbol(data)
        elif tag == 0x0:
            self.data_symbol(line, data)
        else:
            self.flags |= CONFLICT

    # framing
    def frame_start(self, data, user):
        self.end_run()
        index = (user >> 4) & 0x1F
        if index >= self.table_entries:
            self.flags |= INDEX
            entry = None
        else:
            entry = self.table[index]
        self.frame = Frame(self.frame_count, index, entry)
        self.frame_count += 1
        self.state = "FRAME"
        self.reference = None
        self.run = Run("header")
        self.run.add(signed10(data), signed10(data >> 10))

    def header_symbol(self, data):
        if self.state == "FRAME" and self.run is not None and self.run.kind == "header":
            self.run.add(signed10(data), signed10(data >> 10))

    def pilot_symbol(self, data):
        if self.state != "FRAME":
            return
        if self.run is not None and self.run.kind == "header":
            self.end_run()
            if self.state != "FRAME":
                return
        if self.run is None:
            self.run = Run("pilot")
        self.run.add(signed10(data), signed10(data >> 10))

    def data_symbol(self, line, data):
        if self.state != "FRAME":
            return
        if self.run is not None:
            self.end_run()
            if self.state != "FRAME":
                return
        if self.segment is None:
            first = not self.frame.opened
            self.frame.opened = True
            self.segment = Segment(self.segment_count, self.frame, first, self.reference)
            self.segment_count += 1
        elif len(self.segment.symbols) == 1440:
            self.flags |= LONG
            self.close_segment(None)
            self.state = "WAIT"
            return
        self.segment.symbols.append((signed10(data), signed10(data >> 10), line))

    def end_run(self):
        run = self.run
        if run is None:
            return
        self.run = None
        closing = (run.phase(), run.kind, self.beat_edge)
        if self.segment is not None:
            self.close_segment(closing)
        if run.kind == "header" and self.frame.discarded:
            self.state = "WAIT"
            self.reference = None
        else:
            self.reference = closing

    def flush(self):
        if self.segment is not None:
            self.close_segment(None)
        self.run = None
        self.reference = None
        self.state = "WAIT"

    # smoothing and derotation
    def close_segment(self, closing):
        segment = self.segment
        self.segment = None
        frame = segment.frame
        params = frame.params
        symbols = segment.symbols
        length = len(symbols)
        phi_open, open_kind, _ = segment.opening

        # one frequency for the block, kept across frame starts
        if closing is None:
            freq = 0 if segment.first else self.frequency
        else:
            phi_close, close_kind, close_edge = closing
            measured = ar.measured_frequency(phi_open, phi_close, ar.D_OPEN[open_kind],
                                             ar.D_CLOSE[close_kind], length)
            if segment.first:
                freq = measured
            else:
                freq = ar.frequency_update(self.frequency, measured, params.fgain)
            self.load_frequency(close_edge, freq, segment.first, measured, params.fgain)

        metrics = []
        for i, q, _ in symbols:
            alpha, magnitude = ar.read_path(i, q)
            metrics.append(ar.symbol_metrics(alpha, magnitude, params))

        # backward track
        track = None
        if closing is not None:
            track = [0] * length
            theta = ar.wrap20(phi_close - ar.D_CLOSE[close_kind] * freq)
            for j in range(length - 1, -1, -1):
                track[j] = ar.narrow12(theta)
                a20, points, k = metrics[j]
                theta = ar.loop_step(theta, a20, points, k, freq, -1)

        # forward pass, combiner and output
        step = ar.combiner_step(length)
        theta = ar.wrap20(phi_open + ar.D_OPEN[open_kind] * freq)
        last_tag = closing is None or close_kind == "header"
        error_tag = 0 if closing is not None else 1
        for j in range(length):
            i, q, line = symbols[j]
            combined = theta if track is None else ar.combine(theta, track[j], j, step)
            if ar.saturating_narrow(combined):
                self.saturated += 1
            i_out, q_out = ar.rotate(i, q, ar.narrow12(combined))
            ring = ar.output_ring(i_out, q_out, params)
            first = 1 if segment.first and j == 0 else 0
            last = 1 if last_tag and j == length - 1 else 0
            user = (frame.index << 6) | (error_tag << 5) | (ring << 2) | (last << 1) | first
            self.items.append(["S", pack_iq(i_out, q_out), user, frame.number, segment.number])
            self.symbols.append((line, i_out, q_out, frame.number, segment.number, j, freq))
            a20, points, k = metrics[j]
            theta = ar.loop_step(theta, a20, points, k, freq, 1)

    def load_frequency(self, edge, freq, first, measured, fgain):
        self.frequency_updates.append((self.epoch, edge, self.frequency, freq, first, measured, fgain))
        self.frequency = freq
        self.frequency_pending.append((edge + FREQUENCY_DELAY, freq))

    def frequency_at(self, edge):
        while self.frequency_pending and self.frequency_pending[0][0] <= edge:
            self.frequency_register = self.frequency_pending.pop(0)[1]
        self.last_frequency_read = edge
        return ar.sat(self.frequency_register, -2048, 2047) & 0xFFF

    # configuration packets and status
    def configuration(self, line, edge, word):
        if self.pending_write is not None:
            entry, address = self.pending_write
            self.pending_write = None
            self.write_register(line, entry, address, word)
            return
        opcode = (word >> 18) & 3
        entry = (word >> 13) & 0x1F
        address = (word >> 8) & 0x1F
        if opcode == 0:
            self.pending_write = (entry, address)
        elif opcode == 1:
            self.read_register(line, edge, entry, address)
        elif opcode == 2:
            self.flush()

    def write_register(self, line, entry, address, word):
        if address == STATUS_ADDRESS:
            self.flags &= ~word & ALL_FLAGS
            if word & OVERFLOW:
                self.note_overflow_clear(line)
        elif entry >= self.table_entries:
            self.flags |= INDEX
        elif address < len(REGISTERS):
            self.table[entry][REGISTERS[address]] = word & ((1 << WIDTHS[address]) - 1)

    def note_overflow_clear(self, line):
        if self.overflow_window is not None and line > self.overflow_window[1]:
            self.overflow_known_clear = line

    def overflow_view(self, line):
        """OVERFLOW bit and compare mask of a status read at this input line."""
        if self.overflow_window is None or line <= self.overflow_window[0]:
            return 0, 0xFFFFF
        if self.overflow_known_clear is not None:
            return 0, 0xFFFFF
        if line <= self.overflow_window[1]:
            return 0, 0xFFFFF & ~OVERFLOW
        return OVERFLOW, 0xFFFFF

    def read_register(self, line, edge, entry, address):
        reply_edge = edge + 8
        reply_edge += (3 - reply_edge) % 4
        if reply_edge <= self.last_reply_edge:
            reply_edge = self.last_reply_edge + 4
        if reply_edge >= edge + 24:
            self.flags |= DROPPED
            self.dropped_reads += 1
            return
        self.last_reply_edge = reply_edge

        mask = 0xFFFFF
        if address == STATUS_ADDRESS:
            overflow, mask = self.overflow_view(line)
            value = (self.flags & ~OVERFLOW) | overflow
        elif address == FREQUENCY_ADDRESS:
            if entry >= self.table_entries:
                self.flags |= INDEX
            value = self.frequency_at(edge)
            self.frequency_reads.append((self.epoch, edge, value, self.frequency_register))
        elif entry >= self.table_entries:
            self.flags |= INDEX
            value = 0
        elif address < len(REGISTERS):
            value = self.table[entry][REGISTERS[address]]
        else:
            value = 0
        item = ["R", value, (entry << 6) | (1 << 4), mask]
        self.items.append(item)
        self.epoch_replies.append((item, reply_edge))


def read_in(path):
    lines = []
    window = None
    table_entries = 32
    with open(path) as handle:
        for text in handle:
            if text.startswith("#"):
                fields = text[1:].split()
                if fields[:1] == ["overflow-window"]:
                    window = (int(fields[1]), int(fields[2]))
                elif fields[:1] == ["TABLE_ENTRIES"]:
                    table_entries = int(fields[1].rstrip(","))
                continue
            fields = text.split()
            if not fields:
                continue
            lines.append((int(fields[0]), int(fields[1]), int(fields[2], 16), int(fields[3], 16)))
    return lines, window, table_entries


def format_items(items):
    out = []
    for item in items:
        if item[0] == "S":
            out.append("S %05x %03x %d %d" % tuple(item[1:]))
        elif item[0] == "R":
            out.append("R %05x %03x %05x" % tuple(item[1:]))
        elif item[0] == "RESET":
            out.append("RESET")
    return out


def read_expected(path):
    with open(path) as handle:
        return [text.strip() for text in handle
                if text[:2] in ("S ", "R ") or text.strip() == "RESET"]


def main():
    parser = argparse.ArgumentParser(description="expected output beats of a carrier_recovery input file")
    parser.add_argument("input")
    parser.add_argument("--table-entries", type=int, help="default: the value named in the input file")
    parser.add_argument("--compare", metavar="EXP")
    args = parser.parse_args()

    lines, window, table_entries = read_in(args.input)
    model = CarrierModel(args.table_entries or table_entries, window)
    result = format_items(model.run_lines(lines))
    if not args.compare:
        print("\n".join(result))
        return 0
    expected = read_expected(args.compare)
    for number, (got, want) in enumerate(zip(result, expected)):
        if got != want:
            print("mismatch at expected beat %d: model %s, file %s" % (number, got, want))
            return 1
    if len(result) != len(expected):
        print("model gives %d beats, file has %d" % (len(result), len(expected)))
        return 1
    print("%s: %d beats match" % (args.compare, len(result)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
