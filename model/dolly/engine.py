import copy

from .decode import PodDecoder, Settings, UART, CAN

PODS = 4
PREDICATES = 10
INITIAL = 0xF
WAIT_FLAG = 1
LIVE_FLAG = 2
CHAIN_FLAG = 4

# Restart points listed for a live write, counted in records from the write's index. The
# write is issued once its index is reached, and records still inside the pod may be
# decoded on either side of it. A case whose writes are answered quickly can list fewer
# points after the index.
LIVE_BEFORE = 16
LIVE_AFTER = 300

# Points listed after the index for the first and the second restart of a chained pair.
# The second write is issued as the first is answered, about 10 records after the index
# when records come in every cycle, and is answered about 10 records later.
PAIR_AFTER = (16, 36)

# Core cycles between the acceptance of a time mark and the local timebase reaching its
# full rate, plus the cycle in which the next record stops it. A frame whose last point
# falls inside this allowance is credited to the next record instead.
TIMEBASE_ALLOWANCE = 8


class Write:
    def __init__(self, flags, pod, index, address, data):
        self.flags = flags
        self.pod = pod
        self.index = index
        self.address = address & 0xFFF
        self.data = data & 0xFFFFFFFF

    @property
    def wait(self):
        return bool(self.flags & WAIT_FLAG)

    @property
    def live(self):
        return bool(self.flags & LIVE_FLAG)

    @property
    def chain(self):
        return bool(self.flags & CHAIN_FLAG)


class Predicates:
    def __init__(self):
        self.control = 0
        self.value = [0] * PREDICATES
        self.mask = [0] * PREDICATES
        self.setup = [0] * PREDICATES
        self.channels = [0] * PREDICATES

    def copy(self):
        other = Predicates()
        other.control = self.control
        other.value = list(self.value)
        other.mask = list(self.mask)
        other.setup = list(self.setup)
        other.channels = list(self.channels)
        return other

    def write(self, address, data):
        if address == 0x004:
            self.control = data & 1
            return True
        if 0x100 <= address < 0x100 + 32 * PREDICATES:
            number = (address - 0x100) >> 5
            field = (address >> 2) & 7
            if field == 0:
                self.value[number] = data
            elif field == 1:
                self.mask[number] = data
            elif field == 2:
                self.setup[number] = data & 0xF033D
            elif field == 3:
                self.channels[number] = data
            return True
        return False

    def hits(self, frame):
        if not self.control & 1:
            return 0
        channel = frame.global_channel
        count = len(frame.data)
        result = 0
        for number in range(PREDICATES):
            setup = self.setup[number]
            if not setup & 1:
                continue
            if not (self.channels[number] >> channel) & 1:
                continue
            if not (setup >> (16 + frame.protocol - 1)) & 1:
                continue
            offset = (setup >> 2) & 0xF
            line = (setup >> 8) & 3
            matched = True
            for index in range(4):
                mask = (self.mask[number] >> (8 * index)) & 0xFF
                if mask == 0:
                    continue
                value = (self.value[number] >> (8 * index)) & 0xFF
                position = offset + index
                if position >= count or (frame.data[position] & mask) != (value & mask):
                    matched = False
                    break
            if matched:
                result |= 1 << line
        return result


def predicate_number(address):
    if 0x100 <= address < 0x100 + 32 * PREDICATES and (address & 0x1F) < 16:
        return (address - 0x100) >> 5
    return None


def pod_window(address):
    if address >= 0x800:
        return (address - 0x800) >> 9, ((address - 0x800) & 0x1FF) >> 2
    return None


def is_mark(record):
    return (record >> 48) & 0xFF == 0


class Result:
    def __init__(self, frames, bits_per_record, cycles):
        self.frames = frames
        self.bits_per_record = bits_per_record
        self.cycles = cycles
        self.restarts = []
        self.pairs = []

    def beats(self):
        for frame in self.frames:
            for beat in frame_beats(frame):
                yield beat


class RestartPoint:
    """Outcome of a live write whose restart lands before record index of its pod: the
    channel delivers its first kept frames of the plain run, then extra, then the plain
    run's frames from resumed on."""

    def __init__(self, pod, channel, index, kept, resumed, extra):
        self.pod = pod
        self.channel = channel
        self.index = index
        self.kept = kept
        self.resumed = resumed
        self.extra = extra


class PairPoints:
    """Outcomes of a live write and the one chained on its response, whose restarts land
    before records first and second of their pod, first <= second. Each outcome is a
    (kept, resumed, extra) triple as in RestartPoint, and each range (first, low, high,
    number) gives outcome number for every second point from low to high."""

    def __init__(self, pod, channel, outcomes, ranges):
        self.pod = pod
        self.channel = channel
        self.outcomes = outcomes
        self.ranges = ranges


def frame_beats(frame):
    count = len(frame.data)
    header = (frame.timestamp & 0xFFFFFFFFFF)
    header |= frame.global_channel << 40
    header |= frame.protocol << 45
    header |= count << 48
    header |= frame.code << 53
    header |= frame.hits << 56
    user = frame.hits | (frame.protocol << 4) | ((1 if frame.code else 0) << 7)
    payload = []
    for first in range(0, count, 8):
        word = 0
        for index, value in enumerate(frame.data[first:first + 8]):
            word |= value << (8 * index)
        payload.append(word)
    words = [header] + payload
    return [(word, user, 1 if index == len(words) - 1 else 0) for index, word in enumerate(words)]


def stream_cycles(stream):
    """Acceptance cycle of every record when ingest never stalls."""
    cycles = []
    cycle = -1
    for gap, _ in stream:
        cycle += gap + 1
        cycles.append(cycle)
    return cycles


def classify(frame, stream, guard):
    """Kind, completing index and position of a frame in its pod's stream."""
    last = len(stream) - 1
    if frame.end_record is None:
        frame.kind = 1
        frame.mark = last
        frame.position = last
        return
    index = frame.end_record
    frame.kind = 0
    frame.mark = index
    frame.position = index
    if frame.by_edge or index == 0:
        return
    previous = stream[index - 1][1]
    if not is_mark(previous):
        return
    mark_time = previous & 0xFFFFFFFFFF
    gap = stream[index][0]
    reach = mark_time + 16 * (gap + 1 - TIMEBASE_ALLOWANCE) - guard
    if frame.end_time < reach:
        frame.kind = 1
        frame.mark = index - 1
        frame.position = index - 1
    else:
        frame.ambiguous = True


def run(writes, streams, trace=(), live_after=LIVE_AFTER, pair_after=PAIR_AFTER):
    """Expected frames, in the order in which they end, for one bench run.

    writes: Write objects in file order. streams: four lists of (gap, record).
    trace: (pod, channel) pairs whose sample points are recorded on the lane.
    live_after: restart points listed after the index of a live write.
    pair_after: first and second restart points listed after the index of a chained pair.
    """
    decoders = [PodDecoder(pod) for pod in range(PODS)]
    for pod, channel in trace:
        decoders[pod].trace_channels.add(channel)
        decoders[pod].restart(channel)
    initial = Predicates()
    timed = {pod: {} for pod in range(PODS)}
    predicate_events = {pod: [] for pod in range(PODS)}
    for write in writes:
        window = pod_window(write.address)
        if write.pod == INITIAL:
            if window is not None:
                decoders[window[0]].write(window[1], write.data)
            else:
                initial.write(write.address, write.data)
            continue
        if write.pod >= PODS:
            raise ValueError("write to an unknown pod slot %x" % write.pod)
        if window is not None and window[0] != write.pod:
            raise ValueError("pod %d write at record %d addresses pod %d" % (
                write.pod, write.index, window[0]))
        if window is None:
            if write.address == 0x004:
                raise ValueError("CONTROL written mid-stream: order against frames undefined")
            if predicate_number(write.address) is not None:
                predicate_events[write.pod].append(write)
                continue
        timed[write.pod].setdefault(write.index, []).append(write)

    check_predicate_events(initial, predicate_events)

    frames = []
    bits = []
    channel_bits = []
    cycles = []
    live = []
    live_channels = set()
    for pod, decoder in enumerate(decoders):
        stream = streams[pod]
        for index, (_, record) in enumerate(stream):
            for write in timed[pod].get(index, []):
                window = pod_window(write.address)
                if window is None:
                    continue
                channel = window[1] >> 2
                if write.live:
                    if write.chain:
                        check_chain(live, write)
                    check_live(decoder, write, window[1], live_channels)
                    if write.chain:
                        live[-1].append(write)
                    else:
                        live.append([write])
                    continue
                if window[1] < 32 and decoder.busy(channel, decoder.last_time or 0):
                    raise ValueError("pod %d record %d: settings of busy channel %d rewritten" % (
                        pod, index, channel))
                decoder.write(window[1], write.data)
            decoder.process(index, record)
        pod_frames = decoder.finish()
        guard = decoder.guard
        kept = []
        for frame in pod_frames:
            if frame.end_record is None and (not stream or not is_mark(stream[-1][1])):
                continue
            classify(frame, stream, guard)
            kept.append(frame)
        frames.extend(kept)
        bits.append(decoder.bits_per_record)
        channel_bits.append(decoder.channel_bits)
        cycles.append(stream_cycles(stream))

    for frame in frames:
        state = initial.copy()
        for write in predicate_events[frame.pod]:
            if write.index <= frame.position:
                if write.index == frame.position and frame.ambiguous:
                    raise ValueError("predicate write at pod %d record %d races %r" % (
                        frame.pod, write.index, frame))
                state.write(write.address, write.data)
        frame.hits = state.hits(frame)

    frames.sort(key=lambda f: (f.end_time, f.pod, f.channel))
    result = Result(frames, bits, cycles)
    result.channel_bits = channel_bits
    for group in live:
        write = group[0]
        if predicate_events[write.pod]:
            raise ValueError("pod %d: a live write and predicate writes in one stream" % write.pod)
        if len(group) == 1:
            result.restarts += restart_points(writes, streams, write, frames, initial, live_after)
        else:
            result.pairs.append(pair_points(writes, streams, group, frames, initial, pair_after))
    return result


def check_chain(live, write):
    """A chained write goes to the channel of the live write just before it, at the same
    index, and one at most follows each."""
    group = live[-1] if live else []
    if (len(group) != 1 or group[0].pod != write.pod or group[0].index != write.index
            or pod_window(group[0].address)[1] >> 2 != pod_window(write.address)[1] >> 2):
        raise ValueError("pod %d record %d: chained write without a live write to its channel "
                         "just before it" % (write.pod, write.index))


def check_live(decoder, write, word, seen):
    """Only the restart point of a live write is free. A write that keeps the register's
    value leaves the plain run alone. One that changes it is taken there before its index
    record, on a UART or CAN channel only, because the outcomes of its restart points are
    worked out on that channel's lane alone."""
    if word >= 32 or word & 3 == 3:
        raise ValueError("pod %d record %d: live write to pod word %d" % (
            write.pod, write.index, word))
    channel = word >> 2
    if (write.pod, channel) in seen and not write.chain:
        raise ValueError("pod %d record %d: second live write to channel %d" % (
            write.pod, write.index, channel))
    seen.add((write.pod, channel))
    old = decoder.settings(channel)
    held = decoder.registers[word]
    decoder.write(word, write.data, restart=False)
    if decoder.registers[word] == held:
        return
    new = decoder.settings(channel)
    if old.protocol not in (UART, CAN) or new.protocol not in (UART, CAN):
        raise ValueError("pod %d record %d: live write changes channel %d, which is not "
                         "UART or CAN before and after" % (write.pod, write.index, channel))
    decoder.restart(channel)


def frame_key(frame):
    return (frame.timestamp, frame.protocol, frame.code, tuple(frame.data), frame.hits)


def lane_replay(writes, streams, pod, channel, changes):
    """A decoder of the pod that runs only the channel's lane under the case's registers,
    the replay function that steps it with the timed writes, and the record after which
    only time passes for the channel under its old setting and under the settings that
    changes (word, data pairs applied in turn) leave."""
    stream = streams[pod]
    initial = []
    timed = {}
    for other in writes:
        window = pod_window(other.address)
        if window is None or window[0] != pod:
            continue
        if other.pod == INITIAL:
            initial.append((window[1], other.data))
        elif not other.live:
            timed.setdefault(other.index, []).append((window[1], other.data))

    # Only this channel's lane runs. Its frames depend on the levels in the records and
    # on the pod registers, never on other lanes.
    base = PodDecoder(pod)
    for number, data in initial:
        base.write(number, data, restart=number >> 2 == channel)
    base.lanes = [lane if number == channel else None for number, lane in enumerate(base.lanes)]

    # Past the last record that changes a channel which the old or a new setting reads,
    # and past the channel's last timed write, only time passes, so a replay stops there
    # when a time mark closes the stream. The frames that the stream's end completes are
    # the same.
    registers = list(base.registers)
    controls = [registers[4 * channel]]
    for word, data in changes:
        registers[word] = data
        controls.append(registers[4 * channel])
    watched = 1 << channel
    for control in controls:
        settings = Settings(control)
        watched |= (1 << settings.clock) | (1 << settings.select)
    stop = len(stream)
    if stream and is_mark(stream[-1][1]):
        stop = 0
        for position, (_, record) in enumerate(stream):
            if (record >> 48) & watched or any(n >> 2 == channel for n, _ in timed.get(position, [])):
                stop = position + 1

    def replay(decoder, first, last):
        for position in range(first, last):
            for number, data in timed.get(position, []):
                decoder.write(number, data, restart=number >> 2 == channel)
            decoder.process(position, stream[position][1])

    return base, timed, stop, replay


def chosen_frames(frames, channel, stream, predicates):
    chosen = []
    for frame in frames:
        if frame.channel != channel:
            continue
        if frame.end_record is None and not is_mark(stream[-1][1]):
            continue
        frame.hits = predicates.hits(frame)
        chosen.append(frame)
    return chosen


def against_plain(plain, chosen):
    """Kept, resumed and extra frames of an outcome against the plain run's keys."""
    outcome = [frame_key(frame) for frame in chosen]
    kept = 0
    while kept < min(len(plain), len(outcome)) and plain[kept] == outcome[kept]:
        kept += 1
    tail = 0
    while (tail < min(len(plain), len(outcome)) - kept
           and plain[-1 - tail] == outcome[-1 - tail]):
        tail += 1
    return kept, len(plain) - tail, chosen[kept:len(outcome) - tail]


def restart_points(writes, streams, write, frames, predicates, live_after=LIVE_AFTER):
    """The outcome of the write's restart at each point of its listed range: the old
    setting up to that record and the new one from it on."""
    pod = write.pod
    word = pod_window(write.address)[1]
    channel = word >> 2
    stream = streams[pod]
    plain = [frame_key(f) for f in frames if f.pod == pod and f.channel == channel]
    base, _, stop, replay = lane_replay(writes, streams, pod, channel, [(word, write.data)])

    points = []
    first = max(1, write.index - LIVE_BEFORE)
    last = min(len(stream) - 1, write.index + live_after)
    replay(base, 0, first)
    for index in range(first, last + 1):
        decoder = copy.deepcopy(base)
        decoder.write(word, write.data)
        replay(decoder, index, max(index, stop))
        chosen = chosen_frames(decoder.finish(), channel, stream, predicates)
        kept, resumed, extra = against_plain(plain, chosen)
        points.append(RestartPoint(pod, channel, index, kept, resumed, extra))
        replay(base, index, index + 1)
    return points


def pair_points(writes, streams, pair, frames, predicates, pair_after=PAIR_AFTER):
    """The outcome of every pair of restart points of a live write and the write chained on
    it, the first restart at or before the second. A restart replaces the channel's lane,
    so an outcome is made of three lanes' frames: those that the old lane completes before
    the first point, those that the first write's lane completes before the second point,
    and all that the second write's lane gives from there on."""
    first_write = pair[0]
    pod = first_write.pod
    channel = pod_window(first_write.address)[1] >> 2
    changes = [(pod_window(w.address)[1], w.data) for w in pair]
    stream = streams[pod]
    plain = [frame_key(f) for f in frames if f.pod == pod and f.channel == channel]
    base, timed, stop, replay = lane_replay(writes, streams, pod, channel, changes)

    index = first_write.index
    lowest = max(1, index - LIVE_BEFORE)
    first_last = min(len(stream) - 1, index + pair_after[0])
    second_last = min(len(stream) - 1, index + pair_after[1])
    if any(n >> 2 == channel for p in range(lowest, second_last + 1) for n, _ in timed.get(p, [])):
        raise ValueError("pod %d record %d: timed write to channel %d among the restart points "
                         "of a chained pair" % (pod, index, channel))

    # both writes must change their word, or one of them would not restart the lane
    replay(base, 0, lowest)
    scratch = copy.deepcopy(base)
    for word, data in changes:
        held = scratch.registers[word]
        scratch.write(word, data, restart=False)
        if scratch.registers[word] == held:
            raise ValueError("pod %d record %d: a write of a chained pair keeps the value of "
                             "pod word %d" % (pod, index, word))

    # the old lane's frames by completing record, and the lanes of each restart
    old = copy.deepcopy(base)
    replay(old, lowest, second_last + 1)
    old_frames = [f for f in old.frames if f.channel == channel]
    first_frames = {}
    second_frames = {}
    for point in range(lowest, second_last + 1):
        if point <= first_last:
            decoder = copy.deepcopy(base)
            decoder.write(*changes[0])
            count = len(decoder.frames)
            replay(decoder, point, second_last + 1)
            first_frames[point] = [f for f in decoder.frames[count:] if f.channel == channel]
        decoder = copy.deepcopy(base)
        decoder.write(*changes[0], restart=False)
        decoder.write(*changes[1])
        count = len(decoder.frames)
        replay(decoder, point, max(point, stop))
        second_frames[point] = chosen_frames(decoder.finish()[count:], channel, stream,
                                             predicates)
        replay(base, point, point + 1)

    outcomes = []
    numbers = {}
    ranges = []
    for first in range(lowest, first_last + 1):
        before = [f for f in old_frames if f.end_record < first]
        for second in range(first, second_last + 1):
            between = [f for f in first_frames[first] if f.end_record < second]
            chosen = chosen_frames(before + between, channel, stream, predicates)
            kept, resumed, extra = against_plain(plain, chosen + second_frames[second])
            key = (kept, resumed, tuple(frame_key(f) for f in extra))
            if key not in numbers:
                numbers[key] = len(outcomes)
                outcomes.append((kept, resumed, extra))
            number = numbers[key]
            if ranges and ranges[-1][0] == first and ranges[-1][3] == number:
                ranges[-1][2] = second
            else:
                ranges.append([first, second, second, number])
    return PairPoints(pod, channel, outcomes, [tuple(r) for r in ranges])


def check_predicate_events(initial, events):
    """A predicate rewritten in one pod's stream must only ever watch that pod."""
    owner = {}
    for pod, writes in events.items():
        for write in writes:
            number = predicate_number(write.address)
            if owner.setdefault(number, pod) != pod:
                raise ValueError("predicate %d rewritten in two pods' streams" % number)
    for pod, writes in events.items():
        state = initial.copy()
        allowed = 0xFF << (8 * pod)
        for write in sorted(writes, key=lambda w: w.index):
            number = predicate_number(write.address)
            if not write.wait:
                raise ValueError("predicate write in pod %d stream without the wait flag" % pod)
            if state.channels[number] & ~allowed:
                raise ValueError("predicate %d watches channels outside pod %d" % (number, pod))
            state.write(write.address, write.data)
            if state.channels[number] & ~allowed:
                raise ValueError("predicate %d watches channels outside pod %d" % (number, pod))
