#!/usr/bin/env python3
import argparse
import itertools
import multiprocessing
import random
import sys
import time
from model.dvbs2 import BURST_BOUND

CLOCK_MHZ = 1100

# stream format
HEADER_BEATS = 90
PILOT_BEATS = 36
PILOT_SPACING = 1440
FRAME_TYPES = [
    ("normal QPSK", 32400),
    ("normal 8PSK", 21600),
    ("normal 16APSK", 16200),
    ("normal 32APSK", 12960),
    ("short QPSK", 8100),
    ("short 8PSK", 5400),
    ("short 16APSK", 4050),
    ("short 32APSK", 3240),
]

# latencies in cycles
INPUT_STAGES = 2
ESTIMATOR_LATENCY = 50
DISPATCH_LATENCY = 1
READ_LATENCY = 5
READ_PATH_LATENCY = 20
STEP_CYCLES = 3
LOOP_LATENCY = 3
COMBINER_LATENCY = 20
TRACK_PACK_LATENCY = 2
WRITE_MARGIN = 2
STREAM_LATENCY = 4
FREE_LATENCY = 2

# Both slots of an engine share one read path and read their words in the same port phase,
# so the symbols of a word are taken as entering it every other cycle.
UNPACK_SPACING = 2

# port schedule
PORT_CYCLES = 4
BACKWARD_PHASE = 1
FORWARD_PHASE = 2
STREAMER_PHASE = 3
TRACK_WRITE_PHASE = 0
TRACK_READ_PHASES = (1, 2)

# memories and prefetch depths
SEGMENT_BUFFERS = 6
SYMBOLS_PER_WORD = 6
PHASES_PER_WORD = 10
RING_WORDS = 256
RING_TRACKS = 3
SEGMENT_READ_AHEAD = 3
TRACK_READ_AHEAD = 2
STREAM_WORDS = 3

# burst bound search
MIN_BURST = 45
SEARCH_GRID = (45, 64, 96, 128, 192, 256, 384, 512, 768, 1024)
MARGIN = 0.7
BURST_STEP = 16
HOLD_PROBABILITY = 0.25
DRIFT_LIMIT = 8

# The smooth source never fills a bucket of 46 or more, so its result holds for every larger B.
SMOOTH_BURST = 46

# segment spacing D, in data symbols over the five segments before an opening
SEGMENT_SPACING = 5040
SPACING_SEGMENTS = 5
SEARCH_SPACING = 1440

# Frames cut after 2,590, 1,390, 750 and 1,750 data symbols, with the allowance saved up before the last
# symbol of the first segment. Ring 0 then takes tracks of 1,440, 1,390 and 1,440 symbols, and the third
# starts while the first is still being read, so the bench run review makes the interlock bind. The last
# frame's tail of 310 symbols meets the segment spacing exactly, and the closing frame follows 2,000 idle
# cycles as in the bench run.
INTERLOCK_FRAMES = (1440 + 1150, 1390, 750, 1440 + 310)
INTERLOCK_SAVE = 1439
INTERLOCK_IDLE = 2000

# four one-symbol frames between two full segments
CROWDED_FRAMES = (1440, 1, 1, 1, 1, 1440)

# Cut-short set, each stream stretched to the segment spacing under test. The seeds are those of 1 to 199
# whose streams come nearest the smallest safe spacing.
CUT_PATTERNS = ((1440, 1, 1, 1, 1), (1440, 1), (2880, 1), (4321,), (1440, 100), (1, 1, 2880))
CUT_SEEDS = (3, 6, 9, 183)
CUT_FRAMES = 16
CUT_REPEATS = 8

# standard set
NORMAL_FRAMES = 4
SHORT_FRAMES = 10
MIX_PATTERN = 7
MIX_REPEATS = 2
MIX_SEEDS = (1, 2, 3, 4, 5)
ONOFF_SOURCES = 2
HOLD_SOURCES = 3


def align(cycle, phase, period):
    return cycle + (phase - cycle) % period


def frame_segments(data_symbols):
    lengths = [PILOT_SPACING] * (data_symbols // PILOT_SPACING)
    if data_symbols % PILOT_SPACING:
        lengths.append(data_symbols % PILOT_SPACING)
    return lengths


class Segment:
    __slots__ = ("frame", "length", "allocated", "ready")

    def __init__(self, frame, length, allocated):
        self.frame = frame
        self.length = length
        self.allocated = allocated
        self.ready = None


class Track:
    __slots__ = ("words", "first", "step", "read_done", "start", "segment", "writes", "reads", "waits")

    def __init__(self, words, first, step):
        self.words = words
        self.first = first
        self.step = step
        self.read_done = None
        self.start = None
        self.segment = None
        self.writes = []
        self.reads = []
        self.waits = 0

    def position(self, written):
        return (self.first + self.step * written) % RING_WORDS


class Ring:
    def __init__(self, capacity):
        self.capacity = capacity
        self.free_at = [0] * RING_WORDS
        self.tracks = []
        self.history = []

    def ready(self):
        if len(self.tracks) < self.capacity:
            return 0
        return self.tracks[-self.capacity].read_done

    def place(self, words, start):
        if not self.tracks:
            track = Track(words, 0, 1)
        else:
            newest = self.tracks[-1]
            if len(self.tracks) >= 2 and self.tracks[-2].read_done > start:
                # The track before the newest is still being read, so the new track continues past
                # the newest track's last word, through the free words and then behind that reader.
                track = Track(words, newest.position(newest.words), newest.step)
            else:
                track = Track(words, newest.first - newest.step, -newest.step)
        track.start = start
        self.tracks.append(track)
        self.history.append(track)
        del self.tracks[:-self.capacity]
        return track


def data_run(cycle, tokens, count, capacity, threshold, sending, hold):
    # tokens are counted in half symbols, so the bucket gains one per cycle
    if hold:
        wait = max(0, capacity - 1 - tokens)
        cycle += wait
        tokens += wait
        sending = True
    first = -1
    while count:
        level = min(tokens + 1, capacity)
        if sending and level < 2:
            sending = False
        if not sending:
            if threshold == 2 and level == 1:
                if first < 0:
                    first = cycle + 1
                return first, cycle + 2 * count, 0, True
            if level < threshold:
                cycle += threshold - level
                level = threshold
            sending = True
        burst = min(count, level - 1)
        if first < 0:
            first = cycle
        tokens = level - 1 - burst
        cycle += burst
        count -= burst
    return first, cycle, tokens, sending


def input_timeline(frames, burst, source, seed, saves=None, idles=None):
    saves = saves or {}
    idles = idles or {}
    capacity = 2 * burst
    threshold = capacity if source == "onoff" else 2
    rng = random.Random(seed)
    cycle = 0
    tokens = 0
    sending = False
    if source == "onoff":
        cycle = rng.randrange(4 * burst)
        tokens = rng.randrange(capacity + 1)
        sending = rng.random() < 0.5
    segments = []
    open_segment = None

    # one more header and data symbol close the last frame
    stream = [frame_segments(data_symbols) for data_symbols in frames] + [[1]]
    for frame, lengths in enumerate(stream):
        gap = idles.get(frame, 0) + HEADER_BEATS
        cycle += gap
        tokens = min(tokens + gap, capacity)
        position = 0
        for index, length in enumerate(lengths):
            if index:
                cycle += PILOT_BEATS
                tokens = min(tokens + PILOT_BEATS, capacity)
            hold = source == "hold" and rng.random() < HOLD_PROBABILITY

            # a source may save up its whole allowance before one given data symbol of a frame
            split = saves.get(frame, -1) - position
            if 0 < split < length:
                first, cycle, tokens, sending = data_run(cycle, tokens, split, capacity, threshold, sending, hold)
                _, cycle, tokens, sending = data_run(cycle, tokens, length - split, capacity, threshold,
                                                     sending, True)
            else:
                first, cycle, tokens, sending = data_run(cycle, tokens, length, capacity, threshold,
                                                         sending, hold or split == 0)
            position += length
            if open_segment is not None:
                open_segment.ready = first + INPUT_STAGES + ESTIMATOR_LATENCY
            open_segment = Segment(frame, length, first + INPUT_STAGES)
            segments.append(open_segment)
    return segments


def backward_pass(length, slot, start, ring, track):
    words = (length + SYMBOLS_PER_WORD - 1) // SYMBOLS_PER_WORD
    top_lanes = (length - 1) % SYMBOLS_PER_WORD + 1
    data = [0] * words
    last_read = start
    for order in range(min(SEGMENT_READ_AHEAD, words)):
        last_read = align(last_read + 1, BACKWARD_PHASE, PORT_CYCLES)
        data[order] = last_read + READ_LATENCY + READ_PATH_LATENCY
    free_at = ring.free_at
    first_address = track.first
    direction = track.step
    written = 0

    step = start + 1 - STEP_CYCLES
    last_write = start
    j = length - 1
    for order in range(words):
        ready = data[order]
        for position in range(top_lanes if order == 0 else SYMBOLS_PER_WORD):
            cycle = step + STEP_CYCLES
            if cycle < ready:
                cycle = ready
            phase_lane = j % PHASES_PER_WORD

            # a track word may only replace a word that has been read
            if phase_lane == PHASES_PER_WORD - 1 or j == length - 1:
                free = free_at[(first_address + direction * written) % RING_WORDS]
                if cycle < free:
                    track.waits += free - cycle
                    cycle = free
                written += 1

            cycle += (slot - cycle) % STEP_CYCLES
            step = cycle
            if position == 0 and order + SEGMENT_READ_AHEAD < words:
                last_read = align(max(cycle, last_read + 1), BACKWARD_PHASE, PORT_CYCLES)
                data[order + SEGMENT_READ_AHEAD] = last_read + READ_LATENCY + READ_PATH_LATENCY
            if phase_lane == 0:
                last_write = align(max(cycle + LOOP_LATENCY + TRACK_PACK_LATENCY, last_write + 1),
                                   TRACK_WRITE_PHASE, PORT_CYCLES)
                track.writes.append((track.position(written - 1), last_write))
            ready += UNPACK_SPACING
            j -= 1
    return last_write + 1


def forward_pass(length, slot, start, ring, track):
    words = (length + SYMBOLS_PER_WORD - 1) // SYMBOLS_PER_WORD
    track_words = track.words
    track_phase = TRACK_READ_PHASES[slot]
    port = set()

    # reads and write-backs of one slot share its port on the segment buffer
    def book(cycle):
        cycle += (FORWARD_PHASE - cycle) % PORT_CYCLES
        while cycle in port:
            cycle += PORT_CYCLES
        port.add(cycle)
        return cycle

    data = [0] * words
    last_read = start
    for word in range(min(SEGMENT_READ_AHEAD, words)):
        last_read = book(last_read + 1)
        data[word] = last_read + READ_LATENCY + READ_PATH_LATENCY
    reads = [0] * track_words
    last_track_read = start
    for word in range(min(TRACK_READ_AHEAD, track_words)):
        last_track_read = align(last_track_read + 1, track_phase, PORT_CYCLES)
        reads[word] = last_track_read

    writebacks = [0] * words
    step = start + 1 - STEP_CYCLES
    last_write = start
    j = 0
    track_word = 0
    phase_lane = 0
    track_ready = reads[0] + READ_LATENCY - LOOP_LATENCY
    for word in range(words):
        ready = data[word]
        for lane in range(min(SYMBOLS_PER_WORD, length - j)):
            cycle = step + STEP_CYCLES
            if cycle < ready:
                cycle = ready
            if cycle < track_ready:
                cycle = track_ready
            cycle += (slot - cycle) % STEP_CYCLES
            step = cycle
            if lane == 0 and word + SEGMENT_READ_AHEAD < words:
                last_read = book(max(cycle, last_read + 1))
                data[word + SEGMENT_READ_AHEAD] = last_read + READ_LATENCY + READ_PATH_LATENCY
            if phase_lane == 0 and track_word + TRACK_READ_AHEAD < track_words:
                last_track_read = align(max(cycle, last_track_read + 1), track_phase, PORT_CYCLES)
                reads[track_word + TRACK_READ_AHEAD] = last_track_read
            ready += UNPACK_SPACING
            j += 1
            phase_lane += 1
            if phase_lane == PHASES_PER_WORD and j < length:
                phase_lane = 0
                track_word += 1
                track_ready = reads[track_word] + READ_LATENCY - LOOP_LATENCY
        last_write = book(max(step + LOOP_LATENCY + COMBINER_LATENCY, last_write + 1))
        writebacks[word] = last_write

    for word, read in enumerate(reads):
        ring.free_at[track.position(track_words - 1 - word)] = read + 1
        track.reads.append((track.position(track_words - 1 - word), read))
    track.read_done = reads[-1] + 1
    return last_write + 1, writebacks


def schedule(segments, buffers, ring_tracks):
    backward_free = [0, 0]
    forward_free = [0, 0]
    rings = [Ring(ring_tracks), Ring(ring_tracks)]
    start_pulses = set()
    last_backward = -1
    last_forward = -1
    last_stream_read = -1
    last_output = -1
    stream_done = []
    frees = []
    first_output = {}
    slack = None
    overflow = None

    for index, segment in enumerate(segments):
        if index >= buffers:
            margin = segment.allocated - frees[index - buffers]
            slack = margin if slack is None else min(slack, margin)
            if margin < 0:
                overflow = index
                break
        if segment.ready is None:
            break

        # backward dispatch to the first slot that is idle and whose ring takes a track
        candidates = [(max(segment.ready + DISPATCH_LATENCY, last_backward + 1, backward_free[slot],
                           rings[slot].ready()), slot) for slot in (0, 1)]
        start, slot = min(candidates)
        while start in start_pulses:
            start += 1
        start_pulses.add(start)
        last_backward = start
        ring = rings[slot]
        track = ring.place((segment.length + PHASES_PER_WORD - 1) // PHASES_PER_WORD, start)
        track.segment = index
        backward_done = backward_pass(segment.length, slot, start, ring, track)
        backward_free[slot] = backward_done + DISPATCH_LATENCY

        # forward dispatch in segment order once the track is complete
        candidates = [(max(backward_done + DISPATCH_LATENCY, last_forward + 1, forward_free[slot]), slot)
                      for slot in (0, 1)]
        start, slot = min(candidates)
        while start in start_pulses:
            start += 1
        start_pulses.add(start)
        last_forward = start
        forward_done, writebacks = forward_pass(segment.length, slot, start, ring, track)
        forward_free[slot] = forward_done + DISPATCH_LATENCY

        # streamer
        remaining = segment.length
        for word, written in enumerate(writebacks):
            gate = stream_done[-STREAM_WORDS] if len(stream_done) >= STREAM_WORDS else 0
            last_stream_read = align(max(written + WRITE_MARGIN, last_stream_read + 1, gate),
                                     STREAMER_PHASE, PORT_CYCLES)
            out = max(last_output + 1, last_stream_read + READ_LATENCY + STREAM_LATENCY)
            if word == 0 and segment.frame not in first_output:
                first_output[segment.frame] = out
            count = min(remaining, SYMBOLS_PER_WORD)
            remaining -= count
            last_output = out + count - 1
            stream_done.append(last_output)
        del stream_done[:-STREAM_WORDS]
        frees.append(last_output + FREE_LATENCY)

    # buffers in use
    events = [(segment.allocated, 1) for segment in segments[:len(frees) + 1]]
    events += [(free, -1) for free in frees]
    events.sort()
    in_use = 0
    peak = 0
    for _, change in events:
        in_use += change
        peak = max(peak, in_use)

    return {"overflow": overflow, "peak": peak, "slack": slack, "first_output": first_output, "rings": rings}


def ring_check(rings):
    """Words written over an unread word of another track, most live tracks and most tracks read at once."""
    overwrites = []
    writes = 0
    most_live = 0
    most_read = 0
    for number, ring in enumerate(rings):
        occupants = {}
        for track in ring.history:
            read_at = dict(track.reads)
            for address, cycle in track.writes:
                occupants.setdefault(address, []).append((cycle, read_at.get(address)))
                writes += 1
        for address, words in occupants.items():
            words.sort()
            for (_, read), (written, _) in zip(words, words[1:]):
                if read is None or written <= read:
                    overwrites.append((number, address, written, read))

        # every track whose last word is still unread when a new track starts is live, readers included
        for track in ring.history:
            live = sum(1 for other in ring.history
                       if other.start <= track.start and (other is track or other.read_done > track.start))
            most_live = max(most_live, live)
        events = sorted([(track.reads[0][1], 1) for track in ring.history if track.reads]
                        + [(track.read_done, -1) for track in ring.history if track.reads])
        reading = 0
        for _, change in events:
            reading += change
            most_read = max(most_read, reading)
    return {"overwrites": overwrites, "writes": writes, "live": most_live, "read": most_read}


def three_tracks(frames=4):
    """Back-to-back 16APSK normal frames: the first start with three live tracks in one ring."""
    segments, result = run([16200] * frames, SMOOTH_BURST, SEGMENT_BUFFERS, RING_TRACKS, "smooth", 1)
    report = ring_check(result["rings"])
    for number, ring in enumerate(result["rings"]):
        for track in ring.history:
            live = [other for other in ring.history
                    if other.start < track.start and other.read_done > track.start]
            if len(live) < 2:
                continue
            print(f"16APSK normal frames: ring {number}, track of segment {track.segment} starts at cycle "
                  f"{track.start} with two live tracks")
            print(f"{'segment':>8} {'length':>6} {'words':>5} {'unread':>6} {'write from':>10} {'write to':>9} "
                  f"{'read from':>9} {'read to':>8} {'waits':>5}")
            for other in live + [track]:
                unread = sum(1 for _, cycle in other.reads if cycle >= track.start)
                print(f"{other.segment:>8} {segments[other.segment].length:>6} {other.words:>5} {unread:>6} "
                      f"{other.writes[0][1]:>10} {other.writes[-1][1]:>9} {other.reads[0][1]:>9} "
                      f"{other.read_done - 1:>8} {other.waits:>5}")
            return report
    print("16APSK normal frames: no ring ever holds three live tracks")
    return report


def interlock(frames, idles=None):
    """Frames cut short, with a saved burst: the third track of ring 0 waits for its interlock."""
    segments = input_timeline(frames, BURST_BOUND, "smooth", 1, {0: INTERLOCK_SAVE}, idles)
    result = schedule(segments, SEGMENT_BUFFERS, RING_TRACKS)
    report = ring_check(result["rings"])
    report["overflow"] = result["overflow"]
    report["slack"] = result["slack"]
    report["waits"] = sum(track.waits for ring in result["rings"] for track in ring.history)
    report["spacing"] = spacing([segment.length for segment in segments])
    return report


def spacing(lengths):
    """Fewest data symbols in the five segments before an opening, lengths in opening order."""
    return min((sum(lengths[opening - SPACING_SEGMENTS:opening])
                for opening in range(SPACING_SEGMENTS, len(lengths))), default=None)


def standard_spacing():
    # every frame has at least three segments, so five successive segments touch at most three frames
    types = [frame_segments(data_symbols) for _, data_symbols in FRAME_TYPES]
    fewest = None
    for frames in itertools.product(types, repeat=3):
        lengths = [length for segments in frames for length in segments]
        window = spacing(lengths + [1])
        fewest = window if fewest is None else min(fewest, window)
    return fewest


def stretch(frames, least):
    """Lengthens last segments of frames until the five segments before every opening hold least symbols."""
    frames = [frame_segments(data_symbols) for data_symbols in frames]
    while True:
        places = [(frame, index) for frame, segments in enumerate(frames) for index in range(len(segments))]
        lengths = [frames[frame][index] for frame, index in places]

        # the closing frame opens one more segment after the last
        opening = next((opening for opening in range(SPACING_SEGMENTS, len(lengths) + 1)
                        if sum(lengths[opening - SPACING_SEGMENTS:opening]) < least), None)
        if opening is None:
            return [sum(segments) for segments in frames]
        window = range(opening - SPACING_SEGMENTS, opening)
        missing = least - sum(lengths[position] for position in window)

        # only a last segment can grow, and a window without one already holds five full segments
        tails = [position for position in window
                 if places[position][1] == len(frames[places[position][0]]) - 1 and lengths[position] < PILOT_SPACING]
        position = min(tails, key=lambda position: lengths[position])
        frame, index = places[position]
        frames[frame][index] += min(missing, PILOT_SPACING - lengths[position])


def cut_set():
    cases = [(",".join(str(length) for length in pattern), list(pattern) * CUT_REPEATS, number + 1)
             for number, pattern in enumerate(CUT_PATTERNS)]
    for seed in CUT_SEEDS:
        rng = random.Random(seed)
        frames = []
        for _ in range(CUT_FRAMES):
            draw = rng.random()
            if draw < 0.35:
                frames.append(rng.randint(1, 120))
            elif draw < 0.7:
                tail = rng.choice((0, 1, 40, 90, 360, rng.randint(1, PILOT_SPACING - 1)))
                frames.append(PILOT_SPACING * rng.randint(1, 3) + tail)
            else:
                frames.append(rng.randint(1, 4400))
        cases.append((f"random seed {seed}", frames, 200 + seed))
    return cases


def cut_run(task):
    case, least, burst, buffers, ring_tracks = task
    name, pattern, seed = case
    frames = stretch(pattern, least)
    overflow = False
    peak = 0
    slack = None
    rings = {"overwrites": 0, "writes": 0, "live": 0, "read": 0}
    for source, source_seed in [("smooth", seed)] + sources(seed):
        _, result = run(frames, burst, buffers, ring_tracks, source, source_seed)
        overflow = overflow or result["overflow"] is not None
        peak = max(peak, result["peak"])
        if result["slack"] is not None:
            slack = result["slack"] if slack is None else min(slack, result["slack"])
        more = ring_check(result["rings"])
        rings["overwrites"] += len(more["overwrites"])
        rings["writes"] += more["writes"]
        rings["live"] = max(rings["live"], more["live"])
        rings["read"] = max(rings["read"], more["read"])
    return name, len(frames), overflow, peak, slack, rings


def clear(case, least, burst, buffers, ring_tracks):
    _, _, overflow, _, _, rings = cut_run((case, least, burst, buffers, ring_tracks))
    return not overflow and not rings["overwrites"]


def cut_largest_burst(task):
    case, least, buffers, ring_tracks = task
    limit, open_ended = largest_passing(lambda burst: clear(case, least, burst, buffers, ring_tracks))
    return case[0], limit, open_ended


def smallest_spacing(task):
    case, high, burst, buffers, ring_tracks = task

    # bisect between a spacing that overflows and one that does not
    if not clear(case, high, burst, buffers, ring_tracks):
        return case[0], None, False
    low = SEARCH_SPACING
    if clear(case, low, burst, buffers, ring_tracks):
        return case[0], low, True
    while high - low > 1:
        middle = (low + high) // 2
        if clear(case, middle, burst, buffers, ring_tracks):
            high = middle
        else:
            low = middle
    return case[0], high, False


def measure(segments, result, frames, period):
    first_input = {}
    for segment in segments:
        first_input.setdefault(segment.frame, segment.allocated)
    starts = result["first_output"]
    first = 1
    last = first + (len(frames) - 1 - first) // period * period
    if last == first or last not in starts:
        return None, None
    rate = sum(frames[first:last]) / (starts[last] - starts[first])

    # the latency of a repeating frame grows when the schedule falls behind the input
    drift = (starts[last] - first_input[last]) - (starts[first] - first_input[first])
    return rate, drift


def sources(seed):
    return ([("onoff", seed * 100 + phase) for phase in range(ONOFF_SOURCES)]
            + [("hold", seed * 100 + 50 + phase) for phase in range(HOLD_SOURCES)])


def run(frames, burst, buffers, ring_tracks, source, seed):
    segments = input_timeline(frames, burst, source, seed)
    return segments, schedule(segments, buffers, ring_tracks)


def steady(case, burst, buffers, ring_tracks):
    _, frames, seed, period = case
    segments, result = run(frames, min(burst, SMOOTH_BURST), buffers, ring_tracks, "smooth", seed)
    if result["overflow"] is not None:
        return False, result, None, None
    rate, drift = measure(segments, result, frames, period)
    return drift is None or drift <= DRIFT_LIMIT, result, rate, drift


def safe(case, burst, buffers, ring_tracks):
    _, frames, seed, _ = case
    if burst < SMOOTH_BURST and not steady(case, burst, buffers, ring_tracks)[0]:
        return False
    for source, source_seed in sources(seed):
        _, result = run(frames, burst, buffers, ring_tracks, source, source_seed)
        if result["overflow"] is not None:
            return False
    return True


def largest_passing(passes):
    # scan upward, then bisect below the first failure
    low = 0
    for burst in SEARCH_GRID:
        if not passes(burst):
            break
        low = burst
    else:
        return low, True
    high = burst
    while high - low > 1:
        middle = (low + high) // 2
        if passes(middle):
            low = middle
        else:
            high = middle
    return low, False


def largest_safe(task):
    case, buffers, ring_tracks = task
    if not steady(case, SMOOTH_BURST, buffers, ring_tracks)[0]:
        return case[0], 0, False
    limit, open_ended = largest_passing(lambda burst: safe(case, burst, buffers, ring_tracks))
    return case[0], limit, open_ended


def check(task):
    case, buffers, ring_tracks, burst = task
    name, frames, seed, _ = case
    stable, result, rate, drift = steady(case, burst, buffers, ring_tracks)
    overflow = result["overflow"] is not None
    peak = result["peak"]
    slack = result["slack"]
    rings = ring_check(result["rings"])
    rings["overwrites"] = len(rings["overwrites"])
    for source, source_seed in sources(seed):
        _, result = run(frames, burst, buffers, ring_tracks, source, source_seed)
        overflow = overflow or result["overflow"] is not None
        peak = max(peak, result["peak"])
        if result["slack"] is not None:
            slack = result["slack"] if slack is None else min(slack, result["slack"])
        more = ring_check(result["rings"])
        rings["overwrites"] += len(more["overwrites"])
        rings["writes"] += more["writes"]
        rings["live"] = max(rings["live"], more["live"])
        rings["read"] = max(rings["read"], more["read"])
    return name, stable and not overflow, overflow, peak, slack, rate, drift, rings


def standard_set(repeat):
    cases = []
    for number, (name, data_symbols) in enumerate(FRAME_TYPES):
        count = NORMAL_FRAMES if name.startswith("normal") else SHORT_FRAMES
        cases.append((name, [data_symbols] * count * repeat, number + 1, 2))
    for seed in MIX_SEEDS:
        rng = random.Random(seed)
        pattern = [rng.choice(FRAME_TYPES)[1] for _ in range(MIX_PATTERN)]
        cases.append((f"mix seed {seed}", pattern * MIX_REPEATS * repeat, 100 + seed, MIX_PATTERN))
    return cases


def propose(limit):
    proposal = int(limit * MARGIN) // BURST_STEP * BURST_STEP
    return max(proposal, -(-MIN_BURST // BURST_STEP) * BURST_STEP)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--buffers", type=int, default=SEGMENT_BUFFERS)
    parser.add_argument("--burst", type=int, default=BURST_BOUND, help="burst bound B in symbols")
    parser.add_argument("--spacing", type=int, default=SEGMENT_SPACING,
                        help="segment spacing D, data symbols in the five segments before an opening")
    parser.add_argument("--search", action="store_true",
                        help="search the largest safe B and the smallest safe D, and propose B")
    parser.add_argument("--ring-tracks", type=int, choices=(2, 3), default=RING_TRACKS,
                        help="tracks a phase-track ring may hold at once")
    parser.add_argument("--repeat", type=int, default=1, help="run every case this many times longer")
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()
    if args.burst is not None and args.burst < 1:
        parser.error("--burst must be at least 1")
    if not 1 <= args.spacing <= SPACING_SEGMENTS * PILOT_SPACING:
        parser.error(f"--spacing must be from 1 to {SPACING_SEGMENTS * PILOT_SPACING}")
    began = time.time()
    cases = standard_set(args.repeat)
    cuts = cut_set()
    floor = standard_spacing()

    with multiprocessing.Pool(args.jobs) as pool:
        limits = {}
        smallest = {}
        cut_limits = {}
        if args.search:
            tasks = [(case, args.buffers, args.ring_tracks) for case in cases]
            limits = {name: (limit, open_ended) for name, limit, open_ended in pool.map(largest_safe, tasks)}
            tasks = [(case, args.spacing, args.buffers, args.ring_tracks) for case in cuts]
            cut_limits = {name: (limit, open_ended)
                          for name, limit, open_ended in pool.map(cut_largest_burst, tasks)}
            largest = min(limit for limit, _ in list(limits.values()) + list(cut_limits.values()))
            burst = propose(largest)
            tasks = [(case, floor, burst, args.buffers, args.ring_tracks) for case in cuts]
            smallest = {name: (least, open_ended) for name, least, open_ended in pool.map(smallest_spacing, tasks)}
        else:
            burst = args.burst
        tasks = [(case, args.buffers, args.ring_tracks, burst) for case in cases]
        checks = pool.map_async(check, tasks, chunksize=1)
        tasks = [(case, args.spacing, burst, args.buffers, args.ring_tracks) for case in cuts]
        cut_checks = pool.map_async(cut_run, tasks, chunksize=1)
        checks = checks.get()
        cut_checks = cut_checks.get()

    # standard set
    print(f"{args.buffers} segment buffers, {args.ring_tracks} tracks per ring, burst bound B = {burst}, "
          f"segment spacing D = {args.spacing}")
    print(f"{'case':16} {'frames':>6} {'peak':>5} {'free':>5} {'slack':>7} {'max B':>6} "
          f"{'rate':>7} {'Msym/s':>7} {'drift':>6} {'tracks':>6} {'read':>4} {'over':>4} {'D':>5}")
    passed = True
    for (name, frames, _, _), (_, good, overflow, peak, slack, rate, drift, rings) in zip(cases, checks):
        limit, open_ended = limits.get(name, (None, False))
        limit_text = "-" if limit is None else (">=" if open_ended else "") + str(limit)
        free_text = "OVF" if overflow else str(args.buffers - peak)
        slack_text = "-" if slack is None else str(slack)
        rate_text = "-" if rate is None else f"{rate:.4f}"
        speed_text = "-" if rate is None else f"{rate * CLOCK_MHZ:.1f}"
        drift_text = "-" if drift is None else str(drift)
        window = spacing([length for data_symbols in frames for length in frame_segments(data_symbols)] + [1])
        print(f"{name:16} {len(frames):>6} {peak:>5} {free_text:>5} {slack_text:>7} {limit_text:>6} "
              f"{rate_text:>7} {speed_text:>7} {drift_text:>6} {rings['live']:>6} {rings['read']:>4} "
              f"{rings['overwrites']:>4} {window:>5}")
        passed = passed and good and rings["overwrites"] == 0

    # track words written over unread words of another track, summed over every case and source
    overwrites = sum(rings["overwrites"] for *_, rings in checks)
    writes = sum(rings["writes"] for *_, rings in checks)
    print(f"track words written {writes}, over an unread word of another track {overwrites}")
    print(f"standard frames hold at least {floor} data symbols in five successive segments")
    if floor < args.spacing:
        print(f"standard frames break the segment spacing D = {args.spacing}")
        passed = False

    # cut-short set
    print(f"frames cut short and stretched to D = {args.spacing}")
    print(f"{'case':16} {'frames':>6} {'peak':>5} {'free':>5} {'slack':>7} {'max B':>6} {'min D':>6} "
          f"{'tracks':>6} {'read':>4} {'over':>4}")
    for name, frames, overflow, peak, slack, rings in cut_checks:
        limit, open_ended = cut_limits.get(name, (None, False))
        limit_text = "-" if limit is None else (">=" if open_ended else "") + str(limit)
        least, open_ended = smallest.get(name, (None, False))
        least_text = "-" if least is None else ("<=" if open_ended else "") + str(least)
        if name in smallest and least is None:
            least_text = "none"
        free_text = "OVF" if overflow else str(args.buffers - peak)
        slack_text = "-" if slack is None else str(slack)
        print(f"{name:16} {frames:>6} {peak:>5} {free_text:>5} {slack_text:>7} {limit_text:>6} {least_text:>6} "
              f"{rings['live']:>6} {rings['read']:>4} {rings['overwrites']:>4}")
        passed = passed and not overflow and rings["overwrites"] == 0

    # one-symbol frames between full segments
    segments, result = run(CROWDED_FRAMES, burst, args.buffers, args.ring_tracks, "smooth", 1)
    crowded = spacing([segment.length for segment in segments])
    inside = crowded >= args.spacing
    outcome = "no overflow" if result["overflow"] is None else f"overflow at segment {result['overflow']}"
    print(f"one-symbol frames: five segments of {crowded} data symbols before an opening, "
          f"{'inside' if inside else 'outside'} the segment spacing, {outcome}")
    passed = passed and not (inside and result["overflow"] is not None)

    # interlock streams
    scenario = three_tracks()
    print(f"16APSK normal frames: {scenario['writes']} track words written, {len(scenario['overwrites'])} over an "
          f"unread word, up to {scenario['live']} live tracks and {scenario['read']} tracks read at once in a ring")
    passed = passed and not scenario["overwrites"]
    bound = interlock(INTERLOCK_FRAMES, {len(INTERLOCK_FRAMES): INTERLOCK_IDLE})
    inside = bound["spacing"] >= args.spacing
    print(f"frames cut short: {bound['writes']} track words written, {len(bound['overwrites'])} over an unread "
          f"word, writer held {bound['waits']} cycles by the interlock, up to {bound['read']} tracks read at once "
          f"in a ring")
    print(f"frames cut short: five segments of {bound['spacing']} data symbols before an opening, "
          f"{'inside' if inside else 'outside'} the segment spacing, slack {bound['slack']} cycles")
    passed = passed and inside and bound["overflow"] is None and not bound["overwrites"] and bound["waits"] > 0

    # searches
    if limits:
        standard = min(limit for limit, _ in limits.values())
        cut = min(limit for limit, _ in cut_limits.values())
        largest = min(standard, cut)
        print(f"largest safe B over the standard set: {standard}, over the cut-short set at D = {args.spacing}: {cut}")
        print(f"largest safe B over all cases: {largest}, proposed B: {burst}")
        if largest < MIN_BURST:
            print(f"no burst bound of at least {MIN_BURST} is safe")
            passed = False
        elif largest < 64:
            print(f"largest safe B is below 64")
    if smallest:
        if any(least is None for least, _ in smallest.values()):
            print(f"the cut-short set overflows at D = {floor}, so no segment spacing admits the standard frames")
            passed = False
        else:
            least = max(least for least, _ in smallest.values())
            print(f"smallest safe D over the cut-short set at B = {burst}: {least}, standard frames {floor}, "
                  f"margin {floor - least} data symbols ({100 * (floor - least) / least:.1f} %)")
    print(f"{'PASS' if passed else 'FAIL'} in {time.time() - began:.1f} s")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
