import argparse
import os
import sys
import time

from model import cr_arith as ar
from model.carrier_model import FREQUENCY_DELAY, CarrierModel, format_items
from model.dvbs2 import (BURST_BOUND, OPCODE_FLUSH, OPCODE_IGNORED, OPCODE_WRITE, TAG_CONFIG, Channel, Stream,
                         burst_excess, config_header, data_symbol_count, fill)
from model.schedule import PILOT_SPACING, SEGMENT_SPACING, SPACING_SEGMENTS

CASES = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")
TAIL = 30000
RESET_CYCLES = 8
NOMINAL_ESN0_DB = (14.0, 18.0, 20.0, 23.0)
FREQ = 30
STATUS = 31

# FREQ reads by edge after the last beat of a closing reference run. The beat that ends the run
# follows it directly in every case, so the new value is due from 61 on
EDGE_READS = (60, 61)
NEAR_READS = (57, 60, 61, 64)
WIDE_READS = (54, 59, 60, 61, 62, 67)


class Case:
    def __init__(self, name, text, stream, mode="strict"):
        self.name = name
        self.text = text
        self.stream = stream
        self.mode = mode
        self.measure = None
        self.require = []
        self.overflow_frame = None
        self.below_spacing = None
        self.dropped_reads = 0
        self.frequency_edges = 0
        self.model = None


def new_stream(seed, frequency, phase_noise=0.1):
    stream = Stream(seed, Channel(frequency=frequency, phase=0.1 * seed, phase_noise=phase_noise))
    stream.reset(RESET_CYCLES)
    return stream


def frame(stream, entry, size, **options):
    modulation = stream.table[entry]["MODULATION"]
    stream.channel.esn0_db = NOMINAL_ESN0_DB[modulation]
    return stream.frame(entry, size, **options)


def insert(inserts, position):
    return inserts.setdefault(position, [])


def frequency_reads(stream, inserts, position, offsets, entry=0):
    # offsets count from the last beat of the reference run that ends at this position
    for offset in offsets:
        stream.read(entry, FREQ, into=insert(inserts, position), after=offset)


def segment_reads(stream, inserts, entry, size, offset=700):
    count = data_symbol_count(stream.table[entry]["MODULATION"], size)
    for start in range(0, count, 1440):
        if start + offset < count:
            stream.read(entry, FREQ, into=insert(inserts, start + offset))


def terminate(stream, entry):
    # the closing header ends the last segment, and its one data symbol stays open
    frame(stream, entry, "short", truncate=1)
    stream.read(0, STATUS)


# single constellation runs
def case_qpsk():
    stream = new_stream(1, 0.9e-4)

    # FREQ is 0 from power-up until the second reference's segment has its estimate
    stream.read(0, FREQ)
    inserts = {}
    stream.read(0, FREQ, into=insert(inserts, 700))
    for block, offsets in ((1, NEAR_READS), (2, WIDE_READS), (3, EDGE_READS), (12, NEAR_READS),
                           (21, EDGE_READS)):
        frequency_reads(stream, inserts, 1440 * block, offsets)
    frame(stream, 0, "normal", inserts=inserts)

    # the frame start keeps F, and the header's update and the first segment's raw value follow
    inserts = {}
    stream.read(0, FREQ, into=insert(inserts, ("header", 40)))
    frequency_reads(stream, inserts, 0, WIDE_READS)
    stream.read(0, FREQ, into=insert(inserts, 700))
    frequency_reads(stream, inserts, 1440, NEAR_READS)
    stream.read(0, FREQ, into=insert(inserts, 5000))
    frame(stream, 0, "short", inserts=inserts)
    terminate(stream, 0)
    for offset in EDGE_READS:
        stream.read(0, FREQ, after=offset)
    case = Case("qpsk", "QPSK normal and short frames, table entry 0, FREQ from power-up and on both sides "
                "of its update edge", stream)
    case.frequency_edges = 7
    return case


def case_psk8():
    stream = new_stream(2, -0.7e-4)
    inserts = {}
    frequency_reads(stream, inserts, 1440, EDGE_READS, entry=1)
    frequency_reads(stream, inserts, 2880, NEAR_READS, entry=1)
    segment_reads(stream, inserts, 1, "short")
    frame(stream, 1, "short", inserts=inserts)
    inserts = {}
    frequency_reads(stream, inserts, 0, NEAR_READS, entry=1)
    frequency_reads(stream, inserts, 2880, EDGE_READS, entry=1)
    frame(stream, 1, "short", inserts=inserts)
    terminate(stream, 1)
    case = Case("psk8", "8PSK short frames, table entry 1, negative FREQ", stream)
    case.frequency_edges = 4
    return case


def case_apsk16():
    stream = new_stream(3, 1.0e-4)
    inserts = {}
    for block in (1, 6, 11):
        frequency_reads(stream, inserts, 1440 * block, EDGE_READS, entry=2)
    frame(stream, 2, "normal", inserts=inserts)
    inserts = {}
    frequency_reads(stream, inserts, 0, NEAR_READS, entry=2)
    segment_reads(stream, inserts, 2, "short")
    frame(stream, 2, "short", inserts=inserts)
    terminate(stream, 2)
    case = Case("apsk16", "16APSK normal and short frames, table entry 2", stream)
    case.frequency_edges = 4
    return case


def case_apsk32():
    stream = new_stream(4, -1.0e-4)
    inserts = {}
    for block in (1, 3, 7):
        frequency_reads(stream, inserts, 1440 * block, EDGE_READS, entry=3)
    frame(stream, 3, "normal", inserts=inserts)
    inserts = {}
    frequency_reads(stream, inserts, 0, EDGE_READS, entry=3)
    segment_reads(stream, inserts, 3, "short")
    frame(stream, 3, "short", inserts=inserts)
    terminate(stream, 3)
    case = Case("apsk32", "32APSK normal and short frames, table entry 3", stream)
    case.frequency_edges = 4
    return case


# frame by frame changes
MIXED_ENTRIES = {
    8: {0: 0, 1: 250, 6: 96, 9: 512, 12: 128},
    9: {0: 1, 1: 280, 4: 1023, 5: 1023, 6: 40, 9: 256, 12: 32},
    10: {0: 2, 1: 105, 2: 290, 4: 197, 6: 48, 7: 28, 9: 512, 10: 171, 12: 96},
    11: {0: 3, 1: 60, 2: 165, 3: 290, 4: 112, 5: 227, 6: 80, 7: 24, 8: 12, 9: 512, 10: 171, 11: 0, 12: 200},
}


def case_mixed():
    stream = new_stream(5, 0.5e-4)
    for entry, registers in MIXED_ENTRIES.items():
        for address, value in registers.items():
            stream.write(entry, address, value)
    stream.read(11, 12)

    # FREQ in every segment, smoothed with each frame's own FGAIN
    for entry, size in ((10, "short"), (9, "short"), (11, "short"), (8, "short")):
        inserts = {}
        frequency_reads(stream, inserts, 0, EDGE_READS, entry=entry)
        segment_reads(stream, inserts, entry, size)
        frame(stream, entry, size, inserts=inserts)

    # a pilot block directly after the header opens the first segment
    # ignored writes and two FREQ reads pad the block so that the two references end 66 beats apart
    inserts = {}
    for _ in range(14):
        stream.write(12, 20, 0, into=insert(inserts, ("pilot", 0, 18)))
    frequency_reads(stream, inserts, ("pilot", 0, 0), EDGE_READS, entry=3)
    frequency_reads(stream, inserts, 1440, EDGE_READS, entry=3)
    frame(stream, 3, "short", leading_pilots=True, inserts=inserts)

    # the last segment of a short QPSK frame arrives as one burst at the bound, and two short 32APSK
    # frames follow. the phase-track rings are then close to full, so a backward slot that waits
    # longer than its interlock requires overflows the segment buffers
    inserts = {}
    insert(inserts, 7200).append(fill())
    frame(stream, 0, "short", inserts=inserts)
    frame(stream, 3, "short")
    frame(stream, 3, "short")
    terminate(stream, 3)
    case = Case("mixed", "frame by frame changes among the four constellations and table entries 3, 8 to 11, "
                "FREQ in every segment of the changing frames, a burst at the bound ahead of short 32APSK frames",
                stream)
    case.frequency_edges = 5
    return case


# sustained workload
WORKLOAD_MIX = ((0, "normal"), (1, "short"), (2, "normal"), (3, "short"),
                (5, "normal"), (4, "short"), (7, "normal"), (6, "short"))


def workload_inserts(stream, entry, size):
    count = data_symbol_count(stream.table[entry]["MODULATION"], size)
    inserts = {}
    for start in range(0, count, 1440):
        if min(1440, count - start) >= 1000:
            insert(inserts, start + 400).append(fill())
    return inserts


def case_workload():
    stream = new_stream(6, 0.6e-4)
    entry, size = WORKLOAD_MIX[-1]
    frame(stream, entry, size, inserts=workload_inserts(stream, entry, size))
    # the first pass fills the buffers, the second is measured in steady state
    for entry, size in WORKLOAD_MIX:
        frame(stream, entry, size, inserts=workload_inserts(stream, entry, size))
    numbers = [frame(stream, entry, size, inserts=workload_inserts(stream, entry, size))
               for entry, size in WORKLOAD_MIX]
    entry, size = WORKLOAD_MIX[0]
    repeat = frame(stream, entry, size, inserts=workload_inserts(stream, entry, size), truncate=1440)
    terminate(stream, 3)
    case = Case("workload", "all eight frame types at 0.5 data symbols per cycle with bursts of B, "
                "the second pass of the mix measured", stream)
    case.measure = (numbers[0], repeat)
    return case


# configuration traffic
def case_config(table_entries):
    stream = new_stream(7, -0.4e-4)

    # defaults, masking and reserved addresses
    stream.read(0, 1)
    stream.read(3, 5)
    stream.read(31, 12)
    stream.read(2, 20)
    stream.idle(32)
    stream.write(12, 6, 0x3FF)
    stream.read(12, 6)
    stream.idle(16)
    stream.write(12, 10, 0xABCDE)
    stream.read(12, 10)
    stream.idle(16)
    stream.write(12, 20, 0x155)
    stream.read(12, 20)
    stream.idle(16)
    stream.raw(config_header(OPCODE_IGNORED, 12, 6), TAG_CONFIG)
    stream.read(12, 6)
    stream.idle(16)

    # a write to the entry of the frame in flight
    inserts = {}
    stream.write(3, 8, 24, into=insert(inserts, 500))
    stream.read(3, 8, into=insert(inserts, 500))
    for address in range(13):
        stream.read(3, address, into=insert(inserts, 900))
    stream.read(0, STATUS, into=insert(inserts, 2000))
    stream.write(0, STATUS, 0x10, into=insert(inserts, 2100))
    stream.read(0, STATUS, into=insert(inserts, 2200))
    frame(stream, 3, "short", inserts=inserts)

    # the next frame sees the new gain
    inserts = {}
    stream.write(3, 3, 290, into=insert(inserts, 100))
    stream.write(3, 5, 225, into=insert(inserts, 100))
    stream.read(3, 3, into=insert(inserts, ("pilot", 1, 5)))
    stream.read(3, 5, into=insert(inserts, 1001))

    # the sixth read of a burst is dropped when some of the reads are FREQ
    for entry, address in ((0, FREQ), (5, 1), (20, FREQ), (0, STATUS), (9, FREQ), (1, FREQ)):
        stream.read(entry, address, into=insert(inserts, 2000))
    stream.read(0, STATUS, into=insert(inserts, 2100))
    stream.write(0, STATUS, 0x10, into=insert(inserts, 2101))
    frame(stream, 3, "short", inserts=inserts)

    # a write one beat ahead of the frame start is seen, one inside the header is not
    stream.write(3, 6, 72)
    inserts = {}
    stream.write(3, 7, 30, into=insert(inserts, ("header", 5)))
    stream.read(3, 7, into=insert(inserts, ("header", 6)))
    for _ in range(6):
        stream.read(31, STATUS, into=insert(inserts, 1500))
    stream.read(0, STATUS, into=insert(inserts, 1700))
    stream.write(31, STATUS, 0x1F, into=insert(inserts, 1701))
    frame(stream, 3, "short", inserts=inserts)

    # every entry written and read back, so that a write reaches its own entry alone
    for entry in range(table_entries):
        stream.write(entry, 4, 0x100 + entry)
        stream.idle(2)

    # FREQ at every entry index, where writes to it are ignored and change no other register
    stream.write(0, STATUS, 0x1F)
    stream.write(3, FREQ, 0x155)
    stream.read(3, FREQ)
    stream.read(0, STATUS)
    stream.idle(8)
    if table_entries < 32:
        stream.write(table_entries, FREQ, 0x2AA)
        stream.read(0, STATUS)
        stream.write(0, STATUS, 0x1F)
        stream.read(31, FREQ)
        stream.read(0, STATUS)
        stream.write(0, STATUS, 0x1F)
        stream.idle(8)
    for entry in range(32):
        stream.write(entry, FREQ, 0x800 | entry)
        stream.read(entry, FREQ)
        stream.idle(1)
    stream.read(0, STATUS)
    stream.write(0, STATUS, 0x1F)
    stream.idle(8)

    for entry in range(table_entries):
        for address in range(13):
            stream.read(entry, address)
            stream.idle(3)
    terminate(stream, 3)
    case = Case("config", "table writes and reads during traffic, outstanding read bound, status clear, FREQ "
                "at every entry index. FREQ saturation is not exercised, because it needs a frequency beyond the "
                "input contract", stream)
    case.dropped_reads = 8
    return case


# flush
def case_flush():
    stream = new_stream(8, 0.7e-4)
    inserts = {}
    frequency_reads(stream, inserts, 1440, EDGE_READS, entry=2)
    frame(stream, 2, "short", inserts=inserts)

    # the header closes the frame's last segment, and the flush closes a one-symbol segment right
    # behind it, so both ask for their combiner step within a few cycles
    # the header's FREQ update still arrives, and the flushed first segment loads nothing
    frame(stream, 3, "short", truncate=1)
    stream.flush()
    stream.read(0, FREQ)
    for offset in WIDE_READS:
        stream.read(0, FREQ, after=offset)

    inserts = {}
    stream.read(0, FREQ, into=insert(inserts, ("header", 30)))
    frequency_reads(stream, inserts, 1440, EDGE_READS)
    stream.read(0, FREQ, into=insert(inserts, 1999))
    stream.flush(into=insert(inserts, 2000))
    stream.read(0, FREQ, into=insert(inserts, 2000))
    stream.read(0, STATUS, into=insert(inserts, 2100))
    stream.read(0, FREQ, into=insert(inserts, 2200))
    frame(stream, 3, "short", inserts=inserts, truncate=2300)

    # the abandoned pilot block loads nothing
    inserts = {}
    stream.read(0, FREQ, into=insert(inserts, ("pilot", 1, 5)))
    stream.flush(into=insert(inserts, ("pilot", 1, 10)))
    frequency_reads(stream, inserts, 1440, NEAR_READS)
    frame(stream, 7, "short", inserts=inserts, truncate=1600)

    inserts = {}
    frequency_reads(stream, inserts, 0, EDGE_READS)
    frequency_reads(stream, inserts, 1440, NEAR_READS)
    frequency_reads(stream, inserts, 2880, EDGE_READS)
    frame(stream, 3, "short", inserts=inserts)
    stream.flush()
    stream.read(0, FREQ)
    stream.read(0, STATUS)
    case = Case("flush", "flush right after a header that closes a segment, flush in mid segment, flush during "
                "a closing pilot block, stream ending with a flush, FREQ kept by each flush", stream)
    case.frequency_edges = 4
    case.below_spacing = ("a flush right behind a header closes a one-symbol segment, and the strict run "
                          "fails on any segment lost to an overflow")
    return case


# overflow
def case_overflow():
    stream = new_stream(9, 0.5e-4)
    frame(stream, 3, "short")
    stream.read(0, STATUS)
    stream.mark("burst")
    stream.full_rate(True)
    burst = frame(stream, 1, "normal")
    stream.full_rate(False)
    stream.mark("burst end")
    stream.idle(15000)
    frame(stream, 3, "short")
    required = frame(stream, 7, "short")
    terminate(stream, 3)
    stream.write(0, STATUS, 0x01)
    stream.read(0, STATUS)
    case = Case("overflow", "an 8PSK normal frame at one data symbol per cycle, recovery at a later frame start",
                stream, mode="lossy")
    case.require = [required]
    case.overflow_frame = burst
    return case


# error flags
def case_errors(table_entries):
    stream = new_stream(10, 0.8e-4)

    inserts = {}
    for position, user in zip(range(300, 305), (0x006, 0x00A, 0x001, 0x00C, 0x003)):
        stream.raw(0x12345 + position, user | 0x030, into=insert(inserts, position))
    stream.raw(0x2A2A2, 0x00E, into=insert(inserts, ("pilot", 1, 20)))
    stream.read(0, STATUS, into=insert(inserts, 1600))
    stream.write(0, STATUS, 0x08, into=insert(inserts, 1700))
    stream.read(0, STATUS, into=insert(inserts, 1800))
    frequency_reads(stream, inserts, 1440, EDGE_READS)
    frame(stream, 3, "short", inserts=inserts)

    # the over-long cut leaves FREQ as the header set it
    inserts = {}
    frequency_reads(stream, inserts, 0, NEAR_READS)
    stream.read(0, STATUS, into=insert(inserts, 1500))
    stream.write(0, STATUS, 0x02, into=insert(inserts, 1600))
    stream.read(0, STATUS, into=insert(inserts, 1650))
    stream.read(0, FREQ, into=insert(inserts, 1650))
    frame(stream, 3, "short", pilots=False, inserts=inserts, truncate=1700)

    inserts = {}
    frequency_reads(stream, inserts, 1440, EDGE_READS)
    frame(stream, 3, "short", inserts=inserts)
    if table_entries < 32:
        # the discarded frame's header still closes the last segment and loads FREQ
        inserts = {}
        frequency_reads(stream, inserts, 0, EDGE_READS)
        stream.write(table_entries, 1, 200, into=insert(inserts, 100))
        stream.read(table_entries, 1, into=insert(inserts, 200))
        stream.read(table_entries, STATUS, into=insert(inserts, 300))
        stream.write(0, STATUS, 0x04, into=insert(inserts, 400))
        stream.read(0, STATUS, into=insert(inserts, 450))
        frame(stream, 3, "short", index=table_entries, inserts=inserts, truncate=500)

    # phases within one 12-bit step below a full turn
    saved = (stream.channel.frequency, stream.channel.phase_noise)
    stream.channel.frequency = 0.0
    stream.channel.phase_noise = 0.0
    stream.channel.phase = -64.0 / (1 << 20)
    stream.channel.esn0_db = 60.0
    inserts = {}
    frequency_reads(stream, inserts, 1440, EDGE_READS)
    stream.frame(3, "short", inserts=inserts)
    stream.channel.frequency, stream.channel.phase_noise = saved
    terminate(stream, 3)
    case = Case("errors", "conflicting tags, over-long segment, index beyond TABLE_ENTRIES when below 32, "
                "phases just below a full turn, FREQ across the cut and the discarded frame", stream)
    case.frequency_edges = 5
    return case


# resets
def case_reset():
    stream = new_stream(11, -0.6e-4)
    inserts = {}
    stream.write(0, 1, 280, into=insert(inserts, 100))
    stream.read(0, 1, into=insert(inserts, 101))
    stream.read(0, FREQ, into=insert(inserts, 700))
    frequency_reads(stream, inserts, 1440, EDGE_READS)
    stream.read(0, FREQ, into=insert(inserts, 4400))
    frame(stream, 1, "short", inserts=inserts, truncate=4500)
    stream.reset(6)

    # FREQ is 0 from the first cycle after each reset until the second reference's segment has its estimate
    stream.read(0, FREQ)
    inserts = {}
    stream.read(0, 1, into=insert(inserts, 50))
    stream.read(0, FREQ, into=insert(inserts, 50))
    frequency_reads(stream, inserts, 1440, NEAR_READS)
    first = frame(stream, 3, "short", inserts=inserts)
    # the required frame drains through both passes before the next reset
    frame(stream, 2, "short", truncate=2000)
    frame(stream, 2, "short", truncate=4000)
    inserts = {}
    stream.read(0, FREQ, into=insert(inserts, 2900))
    frame(stream, 2, "short", inserts=inserts, truncate=3000)
    stream.reset(5)

    stream.read(2, FREQ)
    stream.read(2, 7)
    inserts = {}
    frequency_reads(stream, inserts, 1440, EDGE_READS, entry=2)
    second = frame(stream, 3, "short", inserts=inserts)
    frame(stream, 2, "short", truncate=4000)
    frame(stream, 2, "short", truncate=3000)

    # a reset while both backward slots hold tracks in flight. the cut places it in one of the few cycles in
    # which backward slot 1 holds a finished track word that waits for its write slot
    inserts = {}
    stream.read(0, FREQ, into=insert(inserts, 4000))
    frame(stream, 1, "normal", inserts=inserts, truncate=4989)
    stream.reset(3)
    stream.read(0, FREQ)
    inserts = {}
    frequency_reads(stream, inserts, 1440, EDGE_READS)
    third = frame(stream, 3, "short", inserts=inserts)
    terminate(stream, 3)

    # a reset 10 data symbols after a pilot block closes a segment discards the FREQ update in flight.
    # the idle lets the required frame drain through both passes first
    stream.idle(20000)
    stream.reset(4)
    frame(stream, 3, "short", truncate=1450)
    stream.reset(3)
    stream.read(0, FREQ)
    stream.idle(80)
    stream.read(0, FREQ)
    case = Case("reset", "resets in mid traffic, a frame start in the first cycle after power-up, a FREQ read in "
                "the first cycle after every later reset, then a table read, a reset inside the 64 edges of a "
                "FREQ update", stream, mode="lossy")
    case.require = [first, second, third]
    case.frequency_edges = 4
    return case


# a frame start inside a write packet, and the table after reset
def case_review():
    stream = new_stream(12, 0.7e-4)

    # the first frame after power-up, before any write
    powered = frame(stream, 7, "short")

    # a complete write, then a frame start between the header and the data word of the next one
    inserts = {}
    stream.write(7, 7, 40, into=insert(inserts, ("header", 0)))
    stream.raw(config_header(OPCODE_WRITE, 7, 6), TAG_CONFIG, into=insert(inserts, ("header", 0)))
    stream.raw(110, TAG_CONFIG, into=insert(inserts, ("header", 1)))
    stream.read(7, 6, into=insert(inserts, ("header", 2)))
    straddled = frame(stream, 7, "short", inserts=inserts)
    stream.mirror_write(7, 6, 110)

    # the next frame sees both writes
    inserts = {}
    stream.write(7, 4, 125, into=insert(inserts, 1000))
    stream.write(7, 12, 160, into=insert(inserts, 1000))
    after = frame(stream, 7, "short", inserts=inserts)

    # a reset in mid traffic while the entry holds written values, late enough for the earlier frames to drain
    frame(stream, 7, "normal", truncate=5000)
    stream.reset(4)
    inserts = {}
    stream.read(7, 6, into=insert(inserts, 100))
    stream.read(7, 4, into=insert(inserts, 100))
    defaults = frame(stream, 7, "short", inserts=inserts)
    terminate(stream, 7)

    # ring 0 takes a 1,440-symbol track, one of 1,390 and one of 1,440, and the third starts while the
    # first still has unread words. it is then placed past the end of the second and must wait for that
    # track's reader, while both forward slots read ring 0. the frames are cut short of their standard
    # length, and the saved burst carries the next two segments in fast enough to queue behind the first.
    # the last frame's tail of 310 symbols puts exactly 5,040 data symbols, the segment spacing, into the
    # five segments before the closing frame
    stream.idle(12000)
    stream.reset(RESET_CYCLES)
    cut = [frame(stream, 3, "normal", inserts={1439: [fill()]}, truncate=1440 + 1150),
           frame(stream, 3, "normal", truncate=1390),
           frame(stream, 3, "normal", truncate=750),
           frame(stream, 3, "normal", truncate=1440 + 310)]
    stream.idle(2000)
    terminate(stream, 3)
    case = Case("review", "a frame start between the words of a write, frames after power-up and after a reset "
                "that use a rewritten entry, a track write that waits for its ring interlock", stream, mode="lossy")
    case.require = [powered, straddled, after, defaults] + cut
    return case


def reference_spacing(lines):
    """Fewest input beats between the ends of two successive references."""
    run = None
    last_end = None
    pending_write = False
    beats = 0
    fewest = None
    for rst_n, valid, data, user in lines:
        if not rst_n:
            run = last_end = None
            pending_write = False
            continue
        if not valid:
            continue
        beats += 1
        tag = user & 0xF
        if tag == TAG_CONFIG:
            if pending_write:
                pending_write = False
            elif data >> 18 == OPCODE_WRITE:
                pending_write = True
            elif data >> 18 == OPCODE_FLUSH:
                run = last_end = None
            continue
        start = tag == 0x5
        if not (start or tag in (0x0, 0x2, 0x4)):
            continue
        if run is not None and (start or tag == 0x0 or (tag == 0x2 and run == "header")):
            if last_end is not None:
                spacing = beats - last_end
                fewest = spacing if fewest is None else min(fewest, spacing)
            last_end = beats
            run = None
        if start:
            run = "header"
        elif tag == 0x2 and run is None:
            run = "pilot"
    return fewest


def segment_spacing(lines, table_entries):
    """Fewest data symbols in the five segments before an opening, and the number of segments opened."""
    lengths = []
    fewest = None
    openings = 0
    in_frame = False
    discarded = False
    run = None
    segment_open = False
    pending_write = False
    for rst_n, valid, data, user in lines:
        if not rst_n:
            lengths = []
            in_frame = False
            run = None
            segment_open = False
            pending_write = False
            continue
        if not valid:
            continue
        tag = user & 0xF

        # configuration words, a flush closes the open segment
        if tag == TAG_CONFIG:
            if pending_write:
                pending_write = False
            elif data >> 18 == OPCODE_WRITE:
                pending_write = True
            elif data >> 18 == OPCODE_FLUSH:
                in_frame = False
                run = None
                segment_open = False
            continue
        start = tag == 0x5
        if not (start or tag in (0x0, 0x2)):
            continue
        if not (in_frame or start):
            continue

        # end of a reference run, which closes the open segment
        if run is not None and (tag != 0x2 or run == "header"):
            if run == "header" and discarded:
                in_frame = False
            run = None
            segment_open = False
            if not (in_frame or start):
                continue

        if start:
            in_frame = True
            discarded = (user >> 4) & 0x1F >= table_entries
            run = "header"
        elif tag == 0x2:
            if run is None:
                run = "pilot"
        elif not segment_open:
            if len(lengths) >= SPACING_SEGMENTS:
                held = sum(lengths[-SPACING_SEGMENTS:])
                fewest = held if fewest is None else min(fewest, held)
            lengths.append(1)
            segment_open = True
            openings += 1
        elif lengths[-1] == PILOT_SPACING:
            # over-long cut
            in_frame = False
            segment_open = False
        else:
            lengths[-1] += 1
    return fewest, openings


def reply12(value):
    return ar.sat(value, -2048, 2047) & 0xFFF


def frequency_coverage(model):
    """Updates read on both sides of their edge, and loads whose reads tell raw from smoothed."""
    updates = model.frequency_updates
    edges = raw = smoothed = 0
    for number, (epoch, edge, old, new, first, measured, fgain) in enumerate(updates):
        limit = None
        if number + 1 < len(updates) and updates[number + 1][0] == epoch:
            limit = updates[number + 1][1] + FREQUENCY_DELAY
        offsets = {read_edge - edge for read_epoch, read_edge, _, _ in model.frequency_reads
                   if read_epoch == epoch and read_edge >= edge and (limit is None or read_edge < limit)}
        if {FREQUENCY_DELAY - 1, FREQUENCY_DELAY} <= offsets and reply12(old) != reply12(new):
            edges += 1
        if not any(offset >= FREQUENCY_DELAY for offset in offsets):
            continue
        if first and reply12(ar.frequency_update(old, measured, fgain)) != reply12(new):
            raw += 1
        if not first and reply12(measured) != reply12(new):
            smoothed += 1
    saturated = sum(1 for read in model.frequency_reads if not -2048 <= read[3] <= 2047)
    return edges, raw, smoothed, saturated


def write_case(case, table_entries, folder):
    lines, meta, marks, wasted = case.stream.schedule()
    window = None
    if case.overflow_frame is not None:
        window = (marks["burst"], marks["burst end"])
    model = CarrierModel(table_entries, window)
    items = model.run_lines(lines)
    case.model = model
    if model.frame_count != len(case.stream.frames):
        raise RuntimeError("%s: frame numbering differs" % case.name)
    if model.dropped_reads != case.dropped_reads:
        raise RuntimeError("%s: %d reads dropped, %d planned" % (case.name, model.dropped_reads, case.dropped_reads))

    # FREQ reads. saturation needs a frequency beyond the input contract, so no case reaches it
    if model.frequency_reads:
        edges, raw, smoothed, saturated = frequency_coverage(model)
        print("%s: %d FREQ reads, %d updates read at both edges %d and %d, %d raw and %d smoothed loads told "
              "apart, %d saturated" % (case.name, len(model.frequency_reads), edges, FREQUENCY_DELAY - 1,
                                       FREQUENCY_DELAY, raw, smoothed, saturated))
        if edges < case.frequency_edges:
            raise RuntimeError("%s: %d FREQ updates read on both sides of their edge, %d planned"
                               % (case.name, edges, case.frequency_edges))
        if saturated:
            raise RuntimeError("%s: FREQ saturates, which the case text does not say" % case.name)

    # input contract
    if window is None:
        excess = burst_excess(lines)
    else:
        excess = max(burst_excess(lines, 0, window[0]), burst_excess(lines, window[1]))
    if excess > BURST_BOUND:
        raise RuntimeError("%s: %.1f data symbols above the burst bound" % (case.name, excess))
    spacing = reference_spacing(lines)
    if spacing is not None and spacing < 64:
        raise RuntimeError("%s: two references end %d beats apart" % (case.name, spacing))

    # segment spacing. the framing rules are read here as well as in the model, so the two counts of
    # openings must agree
    held, openings = segment_spacing(lines, table_entries)
    if openings != model.segment_count:
        raise RuntimeError("%s: %d segments opened, the model opens %d"
                           % (case.name, openings, model.segment_count))
    if held is None:
        raise RuntimeError("%s: no segment opens after five others" % case.name)
    if case.below_spacing is None and held < SEGMENT_SPACING:
        raise RuntimeError("%s: %d data symbols in the five segments before an opening, below D = %d"
                           % (case.name, held, SEGMENT_SPACING))
    if case.below_spacing is not None:
        if held >= SEGMENT_SPACING:
            raise RuntimeError("%s: marked as below the segment spacing, but holds %d data symbols"
                               % (case.name, held))
        print("%s: %d data symbols in the five segments before an opening, below D = %d: %s"
              % (case.name, held, SEGMENT_SPACING, case.below_spacing))

    header = ["# generated by model/make_cases.py, do not edit by hand",
              "# %s: %s" % (case.name, case.text),
              "# TABLE_ENTRIES %d, burst bound B %d" % (table_entries, BURST_BOUND)]
    in_path = os.path.join(folder, case.name + ".in")
    with open(in_path, "w") as handle:
        handle.write("\n".join(header) + "\n")
        if window is not None:
            handle.write("# overflow-window %d %d\n" % window)
        handle.write("# rst_n tvalid tdata tuser\n")
        handle.write("".join("%d %d %05x %03x\n" % line for line in lines))

    exp_path = os.path.join(folder, case.name + ".exp")
    with open(exp_path, "w") as handle:
        handle.write("\n".join(header) + "\n")
        handle.write("MODE %s\n" % case.mode)
        handle.write("TAIL %d\n" % TAIL)
        if case.measure is not None:
            handle.write("MEASURE %d %d\n" % case.measure)
        for number in case.require:
            handle.write("REQUIRE %d\n" % number)
        handle.write("\n".join(format_items(items)) + "\n")

    symbols = sum(1 for item in items if item[0] == "S")
    replies = sum(1 for item in items if item[0] == "R")
    data = sum(1 for line in lines if line[0] and line[1] and line[3] & 0xF == 0)
    print("%-9s %7d lines %7d data %7d symbols %3d replies  excess %5.1f  spacing %4d  segments %4d  "
          "%6.1f kB %6.1f kB"
          % (case.name, len(lines), data, symbols, replies, excess, spacing, held,
             os.path.getsize(in_path) / 1e3, os.path.getsize(exp_path) / 1e3))
    return lines, meta, wasted


def check_workload(case, lines, meta, wasted):
    frame_a, frame_b = case.measure
    starts = {}
    for line in sorted(meta):
        starts.setdefault(meta[line][2], line)
    first, last = starts[frame_a], starts[frame_b]
    data = sum(1 for line in range(first, last) if lines[line][1] and lines[line][3] & 0xF == 0)
    lost = [line for line in wasted if first <= line < last]
    print("workload window: frames %d to %d, %d data symbols in %d cycles, %d tokens lost"
          % (frame_a, frame_b, data, last - first, len(lost)))
    if 2 * data != last - first or lost:
        raise RuntimeError("workload window is not at exactly 0.5 data symbols per cycle")


def rtl_table_entries():
    """TABLE_ENTRIES as the top of the RTL sets it, so that the vectors follow the design."""
    top = os.path.join(os.path.dirname(CASES), os.pardir, "rtl", "carrier_recovery.v")
    with open(top) as handle:
        for line in handle:
            words = line.replace("=", " = ").split()
            if words[:3] == ["parameter", "TABLE_ENTRIES", "="]:
                return int(words[3].rstrip(","))
    raise RuntimeError("no TABLE_ENTRIES parameter in the top of the RTL")


def main():
    parser = argparse.ArgumentParser(description="writes the bench vectors under tests/cases")
    parser.add_argument("--table-entries", type=int, default=rtl_table_entries())
    parser.add_argument("--out", default=CASES, help="folder for the .in and .exp files")
    parser.add_argument("names", nargs="*")
    args = parser.parse_args()

    builders = {"qpsk": case_qpsk, "psk8": case_psk8, "apsk16": case_apsk16, "apsk32": case_apsk32,
                "mixed": case_mixed, "workload": case_workload, "config": lambda: case_config(args.table_entries),
                "flush": case_flush, "overflow": case_overflow,
                "errors": lambda: case_errors(args.table_entries), "reset": case_reset, "review": case_review}
    names = args.names or list(builders)
    os.makedirs(args.out, exist_ok=True)
    start = time.time()
    total = 0
    for name in names:
        case = builders[name]()
        lines, meta, wasted = write_case(case, args.table_entries, args.out)
        total += len(lines)
        if name == "workload":
            check_workload(case, lines, meta, wasted)
        if name == "errors":
            print("errors: %d output symbols saturate in narrow12" % case.model.saturated)
            if case.model.saturated == 0:
                raise RuntimeError("no output symbol reaches the saturating branch of narrow12")
        if name == "config":
            print("config: %d reads dropped at the outstanding bound" % case.model.dropped_reads)
            if case.model.dropped_reads == 0:
                raise RuntimeError("no read reaches the outstanding bound")
    print("total %d input lines, %.1f s" % (total, time.time() - start))
    return 0


if __name__ == "__main__":
    sys.exit(main())
