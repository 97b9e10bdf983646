#!/usr/bin/env python3
import argparse
import multiprocessing
import random
import sys
import time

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
UNPACK_SPACING = 2
STEP_CYCLES = 3
LOOP_LATENCY = 3
COMBINER_LATENCY = 20
TRACK_PACK_LATENCY = 2
WRITE_MARGIN = 2
STREAM_LATENCY = 4
FREE_LATENCY = 2

# port schedule, one access per requester every PORT_CYCLES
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
SEGMENT_READ_AHEAD = 3
TRACK_READ_AHEAD = 2
STREAM_WORDS = 3

# burst bound
MIN_BURST = 45
SMOOTH_LIMIT = 46
SEARCH_GRID = (45, 64, 96, 128, 192, 256, 384, 512, 768, 1024)
MARGIN = 0.7
BURST_STEP = 16
HOLD_PROBABILITY = 0.25
DRIFT_LIMIT = 4

# standard set
PLACEMENT = "spec"
NORMAL_FRAMES = 4
SHORT_FRAMES = 10
MIX_FRAMES = 14
MIX_SEEDS = (1, 2, 3, 4)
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
    __slots__ = ("words", "first", "step", "read_done")

    def __init__(self, words, first, step):
        self.words = words
        self.first = first
        self.step = step
        self.read_done = None

    def position(self, written):
        return (self.first + self.step * written) % RING_WORDS


class Ring:
    def __init__(self):
        self.free_at = [0] * RING_WORDS
        self.tracks = []

    def ready(self, placement):
        older = 3 if placement == "gap" else 2
        return self.tracks[-older].read_done if len(self.tracks) >= older else 0

    def place(self, words, start, placement):
        if not self.tracks:
            track = Track(words, 0, 1)
        else:
            newest = self.tracks[-1]
            beside_pivot = len(self.tracks) < 2 or self.tracks[-2].read_done <= start
            if placement == "gap" and not beside_pivot:
                track = Track(words, newest.position(newest.words), newest.step)
            else:
                track = Track(words, newest.first - newest.step, -newest.step)
        self.tracks.append(track)
        del self.tracks[:-4]
        return track


def data_run(cycle, tokens, count, capacity, threshold, sending, hold):
    # tokens are counted in half symbols, so the bucket gains one per cycle
    if hold:
        wait = max(0, capacity - 1 - tokens)
        cycle += wait
        tokens += wait
        sending = True
    first = -1
    last = -1
    while count:
        level = min(tokens + 1, capacity)
        if sending and level < 2:
            sending = False
        if not sending:
            if threshold == 2 and level == 1:
                if first < 0:
                    first = cycle + 1
                last = cycle + 2 * count - 1
                return first, last, last + 1, 0, True
            if level < threshold:
                cycle += threshold - level
                level = threshold
            sending = True
        burst = min(count, level - 1)
        if first < 0:
            first = cycle
        last = cycle + burst - 1
        tokens = level - 1 - burst
        cycle = last + 1
        count -= burst
    return first, last, cycle, tokens, sending


def input_timeline(frames, burst, source, seed):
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

    # one extra header and data symbol close the last frame
    stream = [frame_segments(data_symbols) for data_symbols in frames] + [[1]]
    for frame, lengths in enumerate(stream):
        cycle += HEADER_BEATS
        tokens = min(tokens + HEADER_BEATS, capacity)
        for index, length in enumerate(lengths):
            if index:
                cycle += PILOT_BEATS
                tokens = min(tokens + PILOT_BEATS, capacity)
            hold = source == "hold" and rng.random() < HOLD_PROBABILITY
            first, last, cycle, tokens, sending = data_run(cycle, tokens, length, capacity, threshold,
                                                           sending, hold)
            if open_segment is not None:
                open_segment.ready = first + INPUT_STAGES + ESTIMATOR_LATENCY
            open_segment = Segment(frame, length, first + INPUT_STAGES)
            segments.append(open_segment)
    return segments


def backward_pass(length, slot, start, ring, track):
    words = (length + SYMBOLS_PER_WORD - 1) // SYMBOLS_PER_WORD
    track_words = track.words
    top_lane = (length - 1) % SYMBOLS_PER_WORD
    data = [0] * words
    last_read = start
    for order in range(min(SEGMENT_READ_AHEAD, words)):
        last_read = align(last_read + 1, BACKWARD_PHASE, PORT_CYCLES)
        data[order] = last_read + READ_LATENCY + READ_PATH_LATENCY
    free_at = ring.free_at

    step = start + 1 - STEP_CYCLES
    last_write = start
    stalls = 0
    for j in range(length - 1, -1, -1):
        word, lane = divmod(j, SYMBOLS_PER_WORD)
        order = words - 1 - word
        position = (top_lane if order == 0 else SYMBOLS_PER_WORD - 1) - lane
        earliest = step + STEP_CYCLES
        cycle = max(earliest, data[order] + UNPACK_SPACING * position)

        # a track word may only overwrite a word that has been read
        track_word, phase_lane = divmod(j, PHASES_PER_WORD)
        if phase_lane == PHASES_PER_WORD - 1 or j == length - 1:
            cycle = max(cycle, free_at[track.position(track_words - 1 - track_word)])

        cycle = align(cycle, slot, STEP_CYCLES)
        stalls += cycle - align(earliest, slot, STEP_CYCLES)
        step = cycle
        if position == 0 and order + SEGMENT_READ_AHEAD < words:
            last_read = align(max(cycle, last_read + 1), BACKWARD_PHASE, PORT_CYCLES)
            data[order + SEGMENT_READ_AHEAD] = last_read + READ_LATENCY + READ_PATH_LATENCY
        if phase_lane == 0:
            last_write = align(max(cycle + LOOP_LATENCY + TRACK_PACK_LATENCY, last_write + 1),
                               TRACK_WRITE_PHASE, PORT_CYCLES)
    return last_write + 1, stalls


def forward_pass(length, slot, start, ring, track):
    words = (length + SYMBOLS_PER_WORD - 1) // SYMBOLS_PER_WORD
    track_words = track.words
    track_phase = TRACK_READ_PHASES[slot]
    port = set()

    # reads and write-backs of one slot share its port on the segment buffer
    def book(cycle):
        cycle = align(cycle, FORWARD_PHASE, PORT_CYCLES)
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
    stalls = 0
    for j in range(length):
        word, lane = divmod(j, SYMBOLS_PER_WORD)
        track_word, phase_lane = divmod(j, PHASES_PER_WORD)
        earliest = step + STEP_CYCLES
        cycle = max(earliest,
                    data[word] + UNPACK_SPACING * lane,
                    reads[track_word] + READ_LATENCY - LOOP_LATENCY)
        cycle = align(cycle, slot, STEP_CYCLES)
        stalls += cycle - align(earliest, slot, STEP_CYCLES)
        step = cycle
        if lane == 0 and word + SEGMENT_READ_AHEAD < words:
            last_read = book(max(cycle, last_read + 1))
            data[word + SEGMENT_READ_AHEAD] = last_read + READ_LATENCY + READ_PATH_LATENCY
        if phase_lane == 0 and track_word + TRACK_READ_AHEAD < track_words:
            last_track_read = align(max(cycle, last_track_read + 1), track_phase, PORT_CYCLES)
            reads[track_word + TRACK_READ_AHEAD] = last_track_read
        if lane == SYMBOLS_PER_WORD - 1 or j == length - 1:
            last_write = book(max(cycle + LOOP_LATENCY + COMBINER_LATENCY, last_write + 1))
            writebacks[word] = last_write
    for word, read in enumerate(reads):
        ring.free_at[track.position(track_words - 1 - word)] = read + 1
    track.read_done = reads[-1] + 1
    return last_write + 1, writebacks, stalls


def schedule(segments, buffers, placement):
    backward_free = [0, 0]
    forward_free = [0, 0]
    rings = [Ring(), Ring()]
    start_pulses = set()
    last_backward = -1
    last_forward = -1
    last_stream_read = -1
    last_output = -1
    stream_done = []
    frees = []
    first_output = {}
    stalls = 0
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

        # backward dispatch to the first free slot whose ring can take a track
        candidates = [(max(segment.ready + DISPATCH_LATENCY, last_backward + 1, backward_free[slot],
                           rings[slot].ready(placement)), slot) for slot in (0, 1)]
        start, slot = min(candidates)
        while start in start_pulses:
            start += 1
        start_pulses.add(start)
        last_backward = start
        ring = rings[slot]
        track = ring.place((segment.length + PHASES_PER_WORD - 1) // PHASES_PER_WORD, start, placement)
        backward_done, backward_stalls = backward_pass(segment.length, slot, start, ring, track)
        backward_free[slot] = backward_done + DISPATCH_LATENCY
        stalls += backward_stalls

        # forward dispatch in segment order once the track is complete
        candidates = [(max(backward_done + DISPATCH_LATENCY, last_forward + 1, forward_free[s]), s)
                      for s in (0, 1)]
        start, forward_slot = min(candidates)
        while start in start_pulses:
            start += 1
        start_pulses.add(start)
        last_forward = start
        forward_done, writebacks, forward_stalls = forward_pass(segment.length, forward_slot, start, ring, track)
        forward_free[forward_slot] = forward_done + DISPATCH_LATENCY
        stalls += forward_stalls

        # streamer reads whole words once written back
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

    # buffers in use over time
    events = [(segment.allocated, 1) for segment in segments[:len(frees) + 1]]
    events += [(free, -1) for free in frees]
    events.sort()
    in_use = 0
    peak = 0
    for _, change in events:
        in_use += change
        peak = max(peak, in_use)

    return {
        "overflow": overflow,
        "peak": peak,
        "slack": slack,
        "stalls": stalls,
        "first_output": first_output,
    }


def measure(segments, result, frames):
    first_input = {}
    for segment in segments:
        first_input.setdefault(segment.frame, segment.allocated)
    starts = result["first_output"]
    last = len(frames) - 1
    if last < 2 or last not in starts:
        return None, None
    rate = sum(frames[1:last]) / (starts[last] - starts[1])

    # growing latency between frames of one type means the schedule falls behind
    drift = None
    if len(set(frames)) == 1:
        lags = [starts[frame] - first_input[frame] for frame in range(last + 1)]
        reference = 2 + (last % 2)
        if reference < last:
            drift = lags[last] - lags[reference]
    return rate, drift


def sources(seed):
    return ([("onoff", seed * 100 + phase) for phase in range(ONOFF_SOURCES)]
            + [("hold", seed * 100 + 50 + phase) for phase in range(HOLD_SOURCES)])


def run(frames, burst, buffers, placement, source, seed):
    segments = input_timeline(frames, burst, source, seed)
    return segments, schedule(segments, buffers, placement)


def safe(case, burst, buffers, placement, smooth):
    _, frames, seed = case
    if min(burst, SMOOTH_LIMIT) not in smooth:
        _, result = run(frames, min(burst, SMOOTH_LIMIT), buffers, placement, "smooth", seed)
        smooth[min(burst, SMOOTH_LIMIT)] = result["overflow"] is None
    if not smooth[min(burst, SMOOTH_LIMIT)]:
        return False
    for source, source_seed in sources(seed):
        _, result = run(frames, burst, buffers, placement, source, source_seed)
        if result["overflow"] is not None:
            return False
    return True


def largest_safe(task):
    case, buffers, placement = task
    smooth = {}
    low = 0
    for burst in SEARCH_GRID:
        if not safe(case, burst, buffers, placement, smooth):
            break
        low = burst
    else:
        return case[0], low, True
    high = burst
    while high - low > 1:
        middle = (low + high) // 2
        if safe(case, middle, buffers, placement, smooth):
            low = middle
        else:
            high = middle
    return case[0], low, False


def check(task):
    case, buffers, placement, burst = task
    name, frames, seed = case
    peak = 0
    slack = None
    overflow = False
    rate = drift = None
    for source, source_seed in [("smooth", seed)] + sources(seed):
        segments, result = run(frames, burst, buffers, placement, source, source_seed)
        overflow = overflow or result["overflow"] is not None
        peak = max(peak, result["peak"])
        if result["slack"] is not None:
            slack = result["slack"] if slack is None else min(slack, result["slack"])
        if source == "smooth" and result["overflow"] is None:
            rate, drift = measure(segments, result, frames)
    return name, peak, slack, overflow, rate, drift


def standard_set():
    cases = []
    for number, (name, data_symbols) in enumerate(FRAME_TYPES):
        count = NORMAL_FRAMES if name.startswith("normal") else SHORT_FRAMES
        cases.append((name, [data_symbols] * count, number + 1))
    for seed in MIX_SEEDS:
        rng = random.Random(seed)
        frames = [rng.choice(FRAME_TYPES)[1] for _ in range(MIX_FRAMES)]
        cases.append((f"mix seed {seed}", frames, 100 + seed))
    return cases


def propose(limit):
    proposal = int(limit * MARGIN) // BURST_STEP * BURST_STEP
    return max(proposal, -(-MIN_BURST // BURST_STEP) * BURST_STEP)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--buffers", type=int, default=SEGMENT_BUFFERS)
    parser.add_argument("--burst", type=int, help="burst bound B in symbols, skips the search")
    parser.add_argument("--placement", choices=("spec", "gap"), default=PLACEMENT)
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()
    began = time.time()
    cases = standard_set()

    with multiprocessing.Pool(args.jobs) as pool:
        limits = {}
        if args.burst is None:
            tasks = [(case, args.buffers, args.placement) for case in cases]
            limits = {name: (limit, open_ended) for name, limit, open_ended in pool.map(largest_safe, tasks)}
            largest = min(limit for limit, _ in limits.values())
            burst = propose(largest)
        else:
            burst = args.burst
        tasks = [(case, args.buffers, args.placement, burst) for case in cases]
        checks = pool.map(check, tasks)

    print(f"{args.buffers} segment buffers, track placement {args.placement}, burst bound B = {burst}")
    print(f"{'case':16} {'frames':>6} {'peak':>5} {'free':>5} {'slack':>7} {'max B':>6} "
          f"{'rate':>7} {'Msym/s':>7} {'drift':>6}")
    passed = True
    for (name, frames, _), (_, peak, slack, overflow, rate, drift) in zip(cases, checks):
        limit, open_ended = limits.get(name, (None, False))
        limit_text = "-" if limit is None else (">=" if open_ended else "") + str(limit)
        rate_text = "-" if rate is None else f"{rate:.4f}"
        speed_text = "-" if rate is None else f"{rate * CLOCK_MHZ:.1f}"
        free_text = "OVF" if overflow else str(args.buffers - peak)
        slack_text = "-" if slack is None else str(slack)
        drift_text = "-" if drift is None else str(drift)
        print(f"{name:16} {len(frames):>6} {peak:>5} {free_text:>5} {slack_text:>7} {limit_text:>6} "
              f"{rate_text:>7} {speed_text:>7} {drift_text:>6}")
        if overflow or (drift is not None and drift > DRIFT_LIMIT):
            passed = False

    if limits:
        largest = min(limit for limit, _ in limits.values())
        print(f"largest safe B over all cases: {largest}, proposed B: {burst}")
        if largest < 64:
            print(f"warning: largest safe B {largest} is below 64")
        if largest < MIN_BURST:
            print(f"no burst bound of at least {MIN_BURST} is safe")
            passed = False
    print(f"{'PASS' if passed else 'FAIL'} in {time.time() - began:.1f} s")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
