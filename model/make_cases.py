import math
import os
import random
import sys

from .dolly.decode import UART, SPI, I2C, CAN, can_crc
from .dolly.engine import Write, run, TIMEBASE_ALLOWANCE, PODS, LIVE_AFTER, PAIR_AFTER
from .dolly.frontend import (PodWave, SLOT, realtime_stream, back_to_back_stream,
                             record_time, ceil_slot)
from .dolly.encoders import (uart, uart_control, can, can_control, can_fields, can_frame_bits,
                             can_glitched,
                             can_protected, spi, spi_control, byte_bits, i2c_control,
                             I2cBus)
from .dolly.formats import write_case

OUTPUT = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))),
                      "tests", "cases")
INITIAL = 0xF
WAIT = 1
LIVE = 2
CHAIN = 4
GUARD = 128          # timebase guard written to POD_CONTROL
MAX_WAIT = 300       # longest gap given to the timebase in a compressed case
IDLE_GAP = 0         # gap between records of a compressed case
RECORD_LIMIT = 1024  # ingest buffer depth


def pod_address(pod, word):
    return 0x800 + 0x200 * pod + 4 * word


def predicate(number, value, mask, offset, line, protocols, channels, enable=1):
    base = 0x100 + 32 * number
    control = enable | (offset << 2) | (line << 8) | (protocols << 16)
    return [(base, value), (base + 4, mask), (base + 8, control), (base + 12, channels)]


def protocol_mask(*protocols):
    mask = 0
    for protocol in protocols:
        mask |= 1 << (protocol - 1)
    return mask


def pod_channels(pod):
    return 0xFF << (8 * pod)


# CAN FRAMES

def can_raw(ident, data, extended=False, rtr=False, dlc=None, shape=None, **options):
    """CAN bits of one frame. A shape adjusts the last data byte, or the identifier of a
    frame without data, until the stuffed bits end as asked: "stuffed" with a stuff bit
    after the last CRC bit, "recessive" with at least three recessive CRC bits."""
    if shape is None:
        return can_frame_bits(ident, data, extended, rtr, dlc, **options)
    for tweak in range(1, 256):
        trial = list(data)
        trial_ident = ident
        if trial and not rtr:
            trial[-1] ^= tweak
        else:
            trial_ident ^= tweak
        raw, positions = can_protected(trial_ident, trial, extended, rtr, dlc,
                                       options.get("crc_error", False))
        if shape == "stuffed" and positions and positions[-1] == len(raw) - 1:
            break
        if shape == "recessive" and raw[-3:] == [1, 1, 1]:
            break
    else:
        raise ValueError("no CAN frame of shape %s" % shape)
    return can_frame_bits(trial_ident, trial, extended, rtr, dlc, **options)


# CASE

class Case:
    def __init__(self, name, mode, start=1000, seed=1, guard=GUARD, paced=False,
                 live_after=LIVE_AFTER, pair_after=PAIR_AFTER):
        self.name = name
        self.mode = mode
        self.start = start
        self.paced = paced
        self.live_after = live_after
        self.pair_after = pair_after
        self.random = random.Random(seed)
        self.waves = [PodWave() for _ in range(PODS)]
        self.writes = [Write(0, INITIAL, 0, 0x004, 1)]
        for pod in range(PODS):
            self.writes.append(Write(0, INITIAL, 0, pod_address(pod, 32), guard))
        self.timed = []
        self.live = []

    def channel(self, pod, channel, control, unit=0, idle=0):
        for field, value in enumerate((control, unit, idle)):
            self.writes.append(Write(0, INITIAL, 0, pod_address(pod, 4 * channel + field), value))

    def predicate(self, number, *args, **kwargs):
        for address, value in predicate(number, *args, **kwargs):
            self.writes.append(Write(0, INITIAL, 0, address, value))

    def later(self, pod, time, address, data, wait=False):
        """A write placed before the first record of the pod at or after time."""
        self.timed.append((pod, time, address, data, WAIT if wait else 0))

    def live_write(self, pod, index, address, data):
        """A write issued at record index of the pod while its stream keeps running."""
        self.live.append((pod, index, address, data, LIVE))

    def chained_write(self, address, data):
        """A write to the channel of the live write before it, issued as that one is
        answered."""
        pod, index = self.live[-1][:2]
        self.live.append((pod, index, address, data, LIVE | CHAIN))

    def streams(self):
        streams = []
        firsts = [w.records()[0] for w in self.waves if w.records()]
        if firsts:
            earliest = min(record_time(r) for r in firsts)
            self.start = min(self.start, (earliest - 2 * SLOT) // SLOT * SLOT)
        for wave in self.waves:
            records = wave.records()
            if self.mode == "back_to_back":
                stream = back_to_back_stream(records, self.start, wave.initial)
                if self.paced:
                    stream = paced(stream)
                streams.append(stream)
            else:
                streams.append(realtime_stream(records, self.start, wave.initial))
        return streams

    def all_writes(self, streams):
        writes = list(self.writes)
        # in time order, so that no pod waits for the writes of another
        for pod, time, address, data, flags in sorted(self.timed, key=lambda item: item[1]):
            times = [record_time(r) for _, r in streams[pod]]
            # The bench holds the stream while a write completes, so the write goes after
            # an edge record: after a time mark the pod's timebase would run meanwhile.
            index = next(i for i, t in enumerate(times)
                         if t >= time and (i == 0 or (streams[pod][i - 1][1] >> 48) & 0xFF))
            writes.append(Write(flags, pod, index, address, data))
        # Back-to-back streams run at one record a cycle in every pod, so live writes go
        # in the order of their indices.
        if self.live and (self.timed or self.mode != "back_to_back"):
            raise ValueError("%s: live writes need a back-to-back case of their own" % self.name)
        for pod, index, address, data, flags in sorted(self.live, key=lambda item: item[1]):
            writes.append(Write(flags, pod, index, address, data))
        return writes

    def build(self):
        streams = self.streams()
        writes = self.all_writes(streams)
        result = run(writes, streams, live_after=self.live_after, pair_after=self.pair_after)
        if self.mode == "compressed":
            streams = compress(streams, result)
            writes = self.all_writes(streams)
            result = run(writes, streams)
        self.streams_built = streams
        self.writes_built = writes
        self.result = result
        return streams, writes, result


def paced(stream):
    """Gives 3 records in 7 a gap of one cycle, so that records are offered at 0.7 a
    cycle, in the same pattern in every pod."""
    return [((index + 1) * 3 // 7 - index * 3 // 7, record)
            for index, (_, record) in enumerate(stream)]


def compress(streams, result):
    """Shortens every gap to IDLE_GAP, except after a time mark whose timebase completes
    a frame in real time: that gap is made long enough, up to MAX_WAIT and never beyond
    real time, so the timebase passes the frame's last point before the next record."""
    needs = {}
    for frame in result.frames:
        index = frame.end_record
        if index is None or frame.kind != 1:
            continue
        stream = streams[frame.pod]
        mark_time = record_time(stream[index - 1][1])
        need = math.ceil((frame.end_time - mark_time + GUARD) / SLOT) + TIMEBASE_ALLOWANCE + 4
        key = (frame.pod, index)
        needs[key] = max(needs.get(key, 0), need)
    shortened = []
    for pod, stream in enumerate(streams):
        items = []
        for index, (gap, record) in enumerate(stream):
            target = IDLE_GAP
            need = needs.get((pod, index))
            if need is not None and need <= MAX_WAIT:
                target = need
            items.append((min(gap, target), record))
        shortened.append(items)
    return shortened


# STATISTICS

def frame_words(frame):
    count = len(frame.data)
    return 2 + (math.ceil((count - 1) / 4) if count > 1 else 0)


def ingest_model(stream, bits):
    """Acceptance cycle of every record and the peak buffer occupancy, when a record of
    b bits holds bit recovery for ceil(b/16) cycles and the frame path never stalls."""
    accepted = []
    cycle = -1
    busy_until = 0
    occupancy_peak = 0
    pending = []
    for index, (gap, _) in enumerate(stream):
        cycle += gap + 1
        while pending and pending[0] <= cycle:
            pending.pop(0)
        if len(pending) >= RECORD_LIMIT:
            cycle = pending[0]
            pending.pop(0)
        cost = max(1, math.ceil(bits[index] / 16))
        start = max(cycle, busy_until)
        busy_until = start + cost
        pending.append(busy_until)
        occupancy_peak = max(occupancy_peak, len(pending))
        accepted.append(cycle)
    return accepted, occupancy_peak


def summary(case):
    result = case.result
    streams = case.streams_built
    records = [len(s) for s in streams]
    frames = len(result.frames)
    beats = sum(1 for _ in result.beats())
    bits_all = [b for pod_bits in result.bits_per_record for b in pod_bits]
    bit_mean = max((sum(b) / len(b)) for b in result.bits_per_record if b)
    bit_peak = max(bits_all) if bits_all else 0
    accepted = []
    peak_fill = 0
    for pod in range(PODS):
        cycles, fill = ingest_model(streams[pod], result.bits_per_record[pod])
        accepted.append(cycles)
        peak_fill = max(peak_fill, fill)
    events = []
    for frame in result.frames:
        cycle = accepted[frame.pod][frame.position]
        if frame.kind == 1:
            mark_time = record_time(streams[frame.pod][frame.mark][1])
            cycle += max(0, math.ceil((frame.end_time - mark_time + GUARD) / SLOT))
        events.append((cycle, frame_words(frame)))
    events.sort()
    window = 1000
    peak = 0
    total = 0
    first = 0
    for cycle, words in events:
        total += words
        while events[first][0] <= cycle - window:
            total -= events[first][1]
            first += 1
        peak = max(peak, total)
    case.length = max(c[-1] for c in accepted if c)
    kinds = sum(1 for f in result.frames if f.kind == 1)
    return ("%-12s records %s  frames %d (%d by timebase)  beats %d  bits/record mean %.2f "
            "peak %d  words/cycle %.2f  ingest estimate %d  cycles estimate %d" % (
                case.name, "/".join(str(r) for r in records), frames, kinds, beats,
                bit_mean, bit_peak, peak / window, peak_fill, case.length))


def check_budget(case):
    records, cycles = BUDGETS[case.name]
    longest = max(len(s) for s in case.streams_built)
    if longest > records or case.length > cycles:
        raise ValueError("%s: %d records in a pod and %d cycles, budget %d and %d" % (
            case.name, longest, case.length, records, cycles))


def channel_summary(case, pod):
    records = len(case.streams_built[pod])
    rates = " ".join("%.2f" % (bits / records) for bits in case.result.channel_bits[pod])
    return "%-12s pod %d bits/record by channel %s" % ("", pod, rates)


# PROTOCOLS

# Each pod rotates the lane roles by its own amount, so that the SPI clock and select
# and the I2C clock take lane numbers with every index bit set in some pod.
ROTATIONS = [0, 1, 2, 3]


def lane(pod, role):
    return (role + ROTATIONS[pod]) % 8


def mirror(wave, source, start, end, routes):
    """Copies the levels that source channels take in [start, end) onto lanes of wave;
    routes maps a source channel to (lane, flip) pairs."""
    for channel, targets in routes.items():
        for time, level in source.changes[channel]:
            if start <= time < end:
                for target, flip in targets:
                    wave.set(target, time, level ^ flip)


def handover(case, pod, wave, time, spare, settings):
    """Pulses the spare lane, which no channel watches, and rewrites the channels after
    its last edge; settings maps a lane to (control, unit, idle), where a field of None is
    left as it stands. The writes wait for the frames so far, because records still inside
    the pod may see either setting."""
    level = wave.level(spare)
    wave.set(spare, time, 1 - level)
    wave.set(spare, time + 8, level)
    wait = True
    for target, values in settings.items():
        # a channel turned off needs no unit or idle time
        for field, value in enumerate(values if values[0] else values[:1]):
            if value is None:
                continue
            case.later(pod, time + 9, pod_address(pod, 4 * target + field), value, wait=wait)
            wait = False
    return time + 200


SHORT_CHARACTERS = [0x00, 0x1F, 0x15, 0x00, 0x0A, 0x1F, 0x13]
INVERT_ONLY = 0x8    # CH_CONTROL of a channel that is off, with its invert bit


def protocols():
    case = Case("protocols", "compressed", seed=11)
    rng = case.random
    uart_formats = [
        dict(data_bits=8, parity=0, stop_bits=1, unit=16, invert=0, tracking=0, skew=1.0),
        dict(data_bits=7, parity=1, stop_bits=1, unit=160, invert=0, tracking=1, skew=1.03),
        dict(data_bits=8, parity=2, stop_bits=2, unit=400, invert=1, tracking=0, skew=1.0),
        dict(data_bits=5, parity=0, stop_bits=1, unit=5000, invert=0, tracking=0, skew=1.0),
    ]
    can_units = [16, 32, 64, 40]
    spi_halves = [16, 16, 16, 24]
    i2c_quarters = [8, 8, 8, 12]
    for pod in range(PODS):
        wave = case.waves[pod]
        source = PodWave()
        form = dict(uart_formats[pod])
        polarity = form.pop("invert")
        unit = form["unit"]
        can_unit = can_units[pod]
        can_idle = 5 * can_unit + can_unit // 4 if pod == 3 else 20 * can_unit
        half = spi_halves[pod]
        data_invert = 1 if pod == 1 else 0
        quarter = i2c_quarters[pod]

        # roles by phase: UART, CAN, SPI, then I2C in two halves with the clock moved
        clock, select, scl_first = lane(pod, 2), lane(pod, 3), lane(pod, 4)
        spare_i2c, scl_second = lane(pod, 5), lane(pod, 6)
        spare_uart, spare_can = lane(pod, 7), lane(pod, 1)
        # inverted lanes idle low from the UART phase up to the SPI phase
        flips = {target: polarity if (target - ROTATIONS[pod]) % 8 in (0, 1, 5, 6) else 0
                 for target in range(8)}
        uart_lanes = [target for target in range(8) if target != spare_uart]
        can_lanes = [target for target in range(8) if target != spare_can]
        data_lanes = [target for target in range(8) if target not in (clock, select, scl_first)]
        sda_first = [target for target in range(8) if target not in (scl_first, spare_i2c)]
        sda_second = [target for target in range(8) if target != scl_second]

        for target in range(8):
            wave.idle(target, 1 ^ flips[target] if target in uart_lanes else 1)

        def uart_setting(target):
            control = uart_control(form["data_bits"], form["parity"], form["stop_bits"],
                                   flips[target], form["tracking"])
            return control, unit, 16 * unit

        for target in uart_lanes:
            case.channel(pod, target, uart_control(5, 0, 1, flips[target]), 16, 256)

        # back-to-back 5N1 characters on every lane, so that chunks collect three STARTs
        time = 2000 + 37 * pod
        for value in SHORT_CHARACTERS:
            for target in uart_lanes:
                end = uart(wave, target, time, value, 16, data_bits=5, invert=flips[target])
            time = end
        time = handover(case, pod, wave, end + 600, spare_uart,
                        {t: uart_setting(t) for t in uart_lanes})
        end = uart_sequence(source, 0, time, dict(form, invert=0), rng)
        mirror(wave, source, time, end, {0: [(t, flips[t]) for t in uart_lanes]})

        time = handover(case, pod, wave, end + 1500, spare_uart,
                        {t: (can_control(flips[t]), can_unit, can_idle) if t in can_lanes
                         else (0, 0, 0) for t in range(8)})
        end = can_sequence(source, 1, time, can_unit, 0, pod, rng)
        mirror(wave, source, time, end, {1: [(t, flips[t]) for t in can_lanes]})

        # The clock and select channels are off with their invert bits set, which the SPI
        # data channels must not apply to them
        settings = {t: (0, 0, 0) for t in range(8)}
        settings[clock] = (INVERT_ONLY, 0, 0)
        settings[select] = (INVERT_ONLY, 0, 0)
        for index, target in enumerate(data_lanes):
            settings[target] = (spi_control(clock, select, pod, data_invert if index % 2 else 0),
                                0, 20 * half)
        time = handover(case, pod, wave, end + 1500, spare_can, settings)
        for target in data_lanes:
            wave.set(target, time, 1)
        time += 4 * half
        end = spi_sequence(source, time, half, pod, data_invert, rng)
        routes = {2: [(t, 0) for t in data_lanes[0::2]],
                  3: [(t, 0) for t in data_lanes[1::2]], 4: [(clock, 0)], 5: [(select, 0)]}
        mirror(wave, source, time - 3 * half, end, routes)

        for target in range(8):
            wave.set(target, end + 500, 1)
        time = handover(case, pod, wave, end + 1500, scl_first,
                        {t: (i2c_control(scl_first), 0, 20 * quarter) if t in sda_first
                         else (0, 0, 0) for t in range(8)})
        splits = []
        end = i2c_sequence(source, time, quarter, pod, rng, splits)
        split = splits[0]
        mirror(wave, source, time, split, {6: [(t, 0) for t in sda_first], 7: [(scl_first, 0)]})
        middle = handover(case, pod, wave, split + 500, spare_i2c,
                          {t: (i2c_control(scl_second), 0, 20 * quarter) if t in sda_second
                           else (0, 0, 0) for t in range(8)})
        if middle > split + 1500:
            raise ValueError("no room to move the I2C clock")
        mirror(wave, source, split + 1500, end, {6: [(t, 0) for t in sda_second],
                                                 7: [(scl_second, 0)]})
    set_protocol_predicates(case)
    return case


def set_protocol_predicates(case):
    everything = 0xFFFFFFFF
    case.predicate(0, 0x55, 0xFF, 0, 0, protocol_mask(UART), everything)
    case.predicate(1, 0x2301, 0xFFFF, 1, 1, protocol_mask(CAN), everything)
    case.predicate(2, 0x00, 0x00, 0, 2, 0, everything)
    case.predicate(3, 0xA0, 0xFE, 0, 3, protocol_mask(I2C), everything)
    case.predicate(4, 0x11, 0xFF, 3, 0, protocol_mask(CAN), everything)
    case.predicate(5, 0x00, 0x00, 0, 3, 0xF, pod_channels(2))
    case.predicate(6, 0x00, 0x00, 0, 0, 0xF, everything, enable=0)
    case.predicate(7, 0x00A500A5, 0x00FF00FF, 0, 1, protocol_mask(SPI), everything)
    case.predicate(8, 0x05, 0x0F, 0, 2, protocol_mask(UART), everything)
    case.predicate(9, 0x0000, 0xFFFF, 15, 0, protocol_mask(SPI, I2C), everything)
    case.predicate(10, 0x80, 0x80, 0, 1, protocol_mask(CAN), everything)
    case.predicate(11, 0x00, 0xFF, 0, 3, protocol_mask(UART), 0x01000001)
    case.predicate(12, 0x5A, 0xFF, 1, 0, protocol_mask(I2C), everything)
    case.predicate(13, 0x00, 0x00, 0, 1, 0, everything)
    case.predicate(14, 0x0C, 0x0F, 0, 2, protocol_mask(CAN), everything)
    case.predicate(15, 0x33000000, 0xFF000000, 12, 3, protocol_mask(SPI, I2C), everything)


def uart_sequence(wave, channel, time, form, rng):
    unit = form["unit"]
    bit = unit * form["skew"]
    invert = form["invert"]
    shape = dict(data_bits=form["data_bits"], parity=form["parity"],
                 stop_bits=form["stop_bits"], invert=invert)
    top = (1 << form["data_bits"]) - 1
    quiet = 20 * unit

    def burst(start, values, **extra):
        for value in values:
            start = uart(wave, channel, start, value & top, bit, **shape, **extra)
        return start

    if unit >= 5000:
        time = burst(time, [0x15, 0x00, 0x1F]) + quiet
    else:
        time = burst(time, [0x55, 0x00, 0xFF, rng.randrange(256), rng.randrange(256)]) + quiet
        time = burst(time, [0x5A, 0xA5]) + quiet
    wave.set(channel, time, 0 ^ invert)
    wave.set(channel, time + unit // 4, 1 ^ invert)
    time = burst(time + 3 * unit, [0x3C]) + quiet
    if form["parity"]:
        time = burst(time, [0x47], bad_parity=True) + quiet
    end = burst(time, [0x0D], bad_stop=True)
    wave.set(channel, end + unit, 1 ^ invert)
    time = end + unit + quiet
    if form["parity"]:
        # a low stop bit gives FRAMING over the parity error
        end = burst(time, [0x2E], bad_parity=True, bad_stop=True)
        wave.set(channel, end + unit, 1 ^ invert)
        time = end + unit + quiet
    if unit < 5000:
        time = burst(time, [rng.randrange(256) for _ in range(3)]) + quiet
    return time


def can_sequence(wave, channel, time, unit, invert, pod, rng):
    quiet = 23 * unit
    frames = {
        0: [dict(ident=0x123, data=[0x11, 0x22, 0x33]),
            dict(ident=0x555, data=[0xA5, 0x5A], back_to_back=True),
            dict(ident=0x0F0, data=[], rtr=True, dlc=2, back_to_back=True),
            dict(ident=0x0ABCDEF1, data=[0x00, 0x11, 0x22, 0x33, 0x44, 0x55, 0x66, 0x77],
                 extended=True),
            dict(ident=0x1A5, data=[0x0F, 0x00], shape="stuffed"),
            dict(ident=0x321, data=[0xFF] * 8, dlc=12, back_to_back=True),
            dict(ident=0x2C1, data=[0x77], ack=False, error_flag=3),
            dict(ident=0x0F5, data=[0x12], back_to_back=True)],
        1: [dict(ident=0x1FFFFFFF, data=[], extended=True, rtr=True, dlc=4),
            dict(ident=0x123, data=[0x11, 0x99], crc_error=True),
            dict(ident=0x2AA, data=[0x01, 0x02], crc_field=0),
            dict(ident=0x246, data=[0x42], ack=False, shape="recessive"),
            dict(ident=0x00F, data=[0x0F], back_to_back=True),
            dict(ident=0x13572468, data=[0x20, 0x21], extended=True, ack=False,
                 shape="recessive"),
            dict(ident=0x7F0, data=[0x00, 0x00, 0x00]),
            dict(ident=0x3C5, data=[0x81, 0x42], ack=False, error_flag=3, crc_error=True)],
        2: [dict(ident=0x100, data=[0x00, 0x00], stuff_error=2),
            dict(ident=0x123, data=[0x11, 0x22], form_error=1, crc_error=True),
            dict(ident=0x1C7, data=[0x55], form_error=3),
            dict(ident=0x0AA, data=[0x33], form_error=6),
            dict(ident=0x1E1, data=[0x44], form_error=10),
            dict(ident=0x0C3, data=[0x21, 0x43], crc_error=True, error_flag=4),
            dict(ident=0x2F0, data=[0x65], back_to_back=True),
            dict(ident=0x2B4, data=[0x0F], shape="stuffed", stuff_error=-1),
            dict(ident=0x3C3, data=[0x12, 0x34, 0x56]),
            dict(ident=0x055, data=[0x0C, 1, 2, 3, 4, 5, 6, 7], dlc=9, back_to_back=True)],
        3: [dict(ident=0x123, data=[0x11, 0x22]),
            dict(ident=0x155, data=[0x99], ack=False, shape="recessive"),
            dict(ident=0x2AA, data=[0x01, 0x02], cut=8),
            dict(ident=0x2AA, data=[0x01, 0x02, 0x03], cut=30)],
    }[pod]
    previous_end = None
    for spec in frames:
        spec = dict(spec)
        back_to_back = spec.pop("back_to_back", False)
        if back_to_back and previous_end is not None:
            time = previous_end + 3 * unit
        elif previous_end is not None:
            time = previous_end + quiet
        raw = can_raw(**spec)
        previous_end = can(wave, channel, time, unit, raw, invert)
    return previous_end + quiet


def spi_sequence(wave, start, half, mode, data_invert, rng):
    clock, select = 4, 5
    inverts = {3: data_invert}
    quiet = 30 * half
    wave.set(clock, start - 2 * half, (mode >> 1) & 1)
    frames = [
        {2: byte_bits([0xA5, 0x3C]), 3: byte_bits([0x5A, 0xC3])},
        {2: byte_bits([0x81], [1, 0, 1, 1, 0]), 3: byte_bits([0x7E], [0, 1, 0, 0, 1])},
        {2: byte_bits([rng.randrange(256) for _ in range(15)] + [0x33, rng.randrange(256)]),
         3: byte_bits([0xA5] + [rng.randrange(256) for _ in range(16)])},
        {2: byte_bits([0x00, 0xFF]), 3: byte_bits([0xFF, 0x00])},
    ]
    if mode in (1, 3):
        # exactly sixteen bytes, which pod 2 sends over I2C
        frames.insert(2, {2: byte_bits([rng.randrange(256) for _ in range(15)] + [0x33]),
                          3: byte_bits([rng.randrange(256) for _ in range(16)])})
    time = start
    for lanes in frames:
        end = spi(wave, clock, select, lanes, mode, half, time, inverts)
        time = end + quiet
    # the clock pauses between the bytes until exactly the idle deadline; bits 7 and 8
    # are equal on both lanes, so the clock edge is the first one after the pause
    lanes = {2: byte_bits([0x5A, 0x33]), 3: byte_bits([0x3C, 0x0F])}
    time = spi(wave, clock, select, lanes, mode, half, time, inverts, pause=(8, 19 * half))
    time += quiet
    if mode in (0, 2):
        # the clock stops after ten bits and select stays low past the idle time
        lanes = {2: byte_bits([0x96], [1, 1]), 3: byte_bits([0x69], [0, 0])}
        cpol = (mode >> 1) & 1
        wave.set(select, time, 0)
        for index in range(10):
            leading = time + half + 2 * half * index
            change = leading - half if index else time
            for channel, bits in lanes.items():
                wave.set(channel, change, bits[index] ^ inverts.get(channel, 0))
            wave.set(clock, leading, 1 - cpol)
            wave.set(clock, leading + half, cpol)
        wave.set(select, time + 21 * half + 100 * half, 1)
        time += 121 * half + quiet
    return time


def i2c_sequence(wave, start, quarter, pod, rng, splits):
    bus = I2cBus(wave, 6, 7, quarter)
    quiet = 30 * quarter

    def send(time, pairs):
        for value, ack in pairs:
            time = bus.byte(time, value, ack)
        return time

    time = bus.start(start)
    time = bus.stop(send(time, [(0xA0, 0), (0x5A, 0), (0x33, 0)])) + quiet
    # address not acknowledged, then a repeated START
    time = bus.restart(send(bus.start(time), [(0xA2, 1)]))
    time = bus.stop(send(time, [(0xA0, 0)])) + quiet
    time = bus.restart(send(bus.start(time), [(0xA0, 0), (0x01, 1)]))
    time = bus.stop(send(time, [(0xA1, 0), (0x99, 0), (0x77, 0)])) + quiet
    # room for the clock to move to another lane
    splits.append(time)
    time += 1500
    time = bus.stop(bus.start(time)) + quiet
    # SCL high before the STOP for a long time, up to exactly the idle deadline on pod 1
    hold = 20 if pod == 1 else 12
    time = bus.stop(send(bus.start(time), [(0xA8, 0), (0x5A, 0)]), hold=hold) + quiet
    if pod == 0:
        data = ([(0xA6, 0)] + [(rng.randrange(256), 0) for _ in range(14)]
                + [(0x33, 0), (rng.randrange(256), 0)])
        time = bus.stop(send(bus.start(time), data)) + quiet
    if pod == 2:
        data = [(0xA4, 0)] + [(rng.randrange(256), 0) for _ in range(14)] + [(0x33, 0)]
        time = bus.stop(send(bus.start(time), data)) + quiet
    if pod == 1:
        # STOP inside the second byte
        time = send(bus.start(time), [(0xA0, 0)])
        for value in (1, 0, 0):
            time = bus.bit(time, value)
        time = bus.stop(time) + quiet
    if pod == 3:
        # STOP straight after the ninth SCL rise, which drops the last group
        time = send(bus.start(time), [(0xAA, 0), (0x3C, 0)])
        wave.set(6, time + quarter, 1)
        time += quarter + quiet
        # the clock stops inside a byte and the idle deadline ends the frame
        time = send(bus.start(time), [(0xA0, 0)])
        for value in (1, 0, 0):
            time = bus.bit(time, value)
        time += 100 * quarter
        wave.set(6, time, 1)
        time += quiet
    return time


# WORKLOAD

def workload():
    case = Case("workload", "back_to_back", seed=22)
    rng = case.random
    target = 10400

    # pod 0: CAN on channel 0 gaining about three bits a record, slow channels 1 to 7
    unit0 = 16
    # an idle time of 9.25 unit intervals arms the tracker one sample before the run
    # of ten recessive bits would, so no record carries more than 16 bits
    case.channel(0, 0, can_control(), unit0, 9 * unit0 + unit0 // 4)
    slow = 14 * unit0
    for channel in range(1, 5):
        case.channel(0, channel, can_control(), slow + 2 * channel, 20 * (slow + 2 * channel))
    for channel in range(5, 8):
        case.channel(0, channel, uart_control(), slow + 3 * channel, 16 * (slow + 3 * channel))
    # pod 1: six SPI lanes on one clock and select
    case_spi_lanes(case, 1, rng)
    # pod 2: eight CAN channels at different rates
    can_units = [48, 52, 56, 60, 64, 72, 80]
    for channel, unit in enumerate(can_units):
        case.channel(2, channel, can_control(), unit, 9 * unit + unit // 4)
    case.channel(2, 7, uart_control(), 96, 16 * 96)
    # pod 3: SPI pair, I2C, two CAN channels
    case.channel(3, 0, spi_control(2, 3, 3), 0, 2000)
    case.channel(3, 1, spi_control(2, 3, 3), 0, 2000)
    case.channel(3, 4, i2c_control(5), 0, 2000)
    case.channel(3, 6, can_control(), 40, 800)
    case.channel(3, 7, can_control(), 44, 880)

    span = 1400000
    busy = {channel: [] for channel in range(8)}
    workload_pod0(case.waves[0], unit0, slow, span, rng, busy)
    workload_spi(case.waves[1], 30, span, rng)
    for channel, unit in enumerate(can_units):
        can_stream(case.waves[2], channel, 1000 + 7 * channel, unit, span, rng)
    busy2 = {7: []}
    uart_traffic(case.waves[2], 7, 1100, 96, span, rng, list(range(256)), (10, 40), busy2[7])
    workload_pod3(case.waves[3], span, rng)
    for pod in range(PODS):
        trim(case.waves[pod], target)
    units = {channel: slow + 3 * channel for channel in range(5, 8)}
    split_heavy(case, 0, [5, 6, 7], busy, units)
    split_heavy(case, 2, [7], busy2, {7: 96})
    case.predicate(0, 0x00, 0x00, 0, 0, protocol_mask(CAN), pod_channels(0))
    case.predicate(1, 0x00, 0xFF, 0, 1, protocol_mask(SPI), 0xFFFFFFFF)
    case.predicate(2, 0x08, 0x0F, 0, 2, protocol_mask(CAN), pod_channels(2))
    case.predicate(3, 0xA0, 0xFF, 0, 3, protocol_mask(I2C), 0xFFFFFFFF)
    return case


def case_spi_lanes(case, pod, rng):
    for channel in range(6):
        case.channel(pod, channel, spi_control(6, 7, 0), 0, 4000)


SPARSE_IDENTS = [0x000, 0x7FF, 0x0F0, 0x70F, 0x3E0, 0x41F, 0x1E1, 0x61E, 0x0F8, 0x787]
SPARSE_POOL = []


def bits_per_edge(raw):
    edges = sum(1 for a, b in zip(raw, raw[1:]) if a != b)
    return len(raw) / max(1, edges)


def byte_changes(value):
    return sum(1 for k in range(7) if ((value >> k) ^ (value >> (k + 1))) & 1)


def sparse_frame(rng, width=12):
    """Standard eight-byte frame whose stuffed bits change as seldom as a beam search
    over bytes with at most two level changes can make them."""
    ident = rng.choice(SPARSE_IDENTS)
    values = [v for v in range(256) if byte_changes(v) <= 2]
    beams = [[]]
    for _ in range(8):
        scored = []
        for data in beams:
            for value in values:
                raw, _ = can_protected(ident, data + [value], dlc=8)
                scored.append((bits_per_edge(raw), rng.random(), data + [value]))
        scored.sort(reverse=True)
        beams = [entry[2] for entry in scored[:width]]
    frames = [can_raw(ident, data) for data in beams]
    return max(frames, key=bits_per_edge)


def sparse_pool():
    if not SPARSE_POOL:
        rng = random.Random(99)
        SPARSE_POOL.extend(sparse_frame(rng) for _ in range(24))
    return SPARSE_POOL


def can_stream(wave, channel, time, unit, span, rng, sparse=False):
    while time < span:
        if sparse:
            raw = rng.choice(sparse_pool())
        else:
            count = rng.choice([6, 7, 8, 8, 8])
            extended = rng.random() < 0.3
            ident = rng.randrange(1 << 29) if extended else rng.randrange(1 << 11)
            raw = can_raw(ident, [rng.randrange(256) for _ in range(count)], extended=extended)
        end = can(wave, channel, time, unit, raw)
        time = end + 3 * unit + rng.randrange(3) * unit


def uart_traffic(wave, channel, time, unit, span, rng, values, pause, busy):
    """Characters with pauses of pause[0] to pause[1] unit intervals; records the
    stretches in which the channel is not armed."""
    while time < span:
        end = uart(wave, channel, time, rng.choice(values), unit)
        busy.append((time - unit, end + unit))
        time = end + rng.randrange(*pause) * unit


def split_heavy(case, pod, channels, busy, units, limit=16):
    """Adds false starts on idle UART channels before records that would pass more than
    limit bits, so that every record stays inside the ingest budget."""
    for _ in range(8):
        case.build()
        bits = case.result.bits_per_record[pod]
        stream = case.streams_built[pod]
        heavy = [i for i, b in enumerate(bits) if b > limit]
        if not heavy:
            return
        wave = case.waves[pod]
        for index in heavy:
            early = record_time(stream[index - 1][1])
            late = record_time(stream[index][1])
            choices = [(channel, (early * (8 - k) + late * k) // 8)
                       for k in (4, 2, 6, 3, 5, 1, 7) for channel in channels]
            for channel, time in choices:
                width = units[channel] // 4
                if time <= early or time + width >= late:
                    continue
                window = (time - units[channel], time + 2 * units[channel])
                if any(a < window[1] and window[0] < b for a, b in busy[channel]):
                    continue
                wave.pulse(channel, time, width)
                busy[channel].append(window)
                break
    raise ValueError("%s: pod %d still has records above %d bits" % (case.name, pod, limit))


def workload_pod0(wave, unit0, slow, span, rng, busy):
    can_stream(wave, 0, 1000, unit0, span, rng, sparse=True)
    for channel in range(1, 5):
        can_stream(wave, channel, 1300 + 97 * channel, slow + 2 * channel, span, rng,
                   sparse=True)
    for channel in range(5, 8):
        uart_traffic(wave, channel, 1500 + 71 * channel, slow + 3 * channel, span, rng,
                     [0x00, 0xFF, 0xF0, 0x0F, 0xE0], (1, 4), busy[channel])


def workload_spi(wave, half, span, rng):
    time = 1000
    while time < span:
        lanes = {c: byte_bits([rng.randrange(256) for _ in range(16)]) for c in range(6)}
        time = spi(wave, 6, 7, lanes, 0, half, time) + 4 * half


def workload_pod3(wave, span, rng):
    time = 1000
    while time < span:
        count = rng.randrange(8, 17)
        lanes = {0: byte_bits([rng.randrange(256) for _ in range(count)]),
                 1: byte_bits([rng.randrange(256) for _ in range(count)])}
        time = spi(wave, 2, 3, lanes, 3, 40, time) + 200
    bus = I2cBus(wave, 4, 5, 30)
    time = 1200
    while time < span:
        time = bus.start(time)
        time = bus.byte(time, 0xA0, 0)
        for _ in range(rng.randrange(8, 16)):
            time = bus.byte(time, rng.randrange(256), 0)
        time = bus.stop(time) + 300
    can_stream(wave, 6, 1400, 40, span, rng)
    can_stream(wave, 7, 1500, 44, span, rng)


def trim(wave, target):
    """Drops every transition after the time of the target-th record. Frames still open
    there end as the decoder sees them once the closing time mark lets time pass."""
    records = wave.records()
    if len(records) <= target:
        raise ValueError("waveform has only %d records" % len(records))
    limit = record_time(records[target])
    for channel in range(8):
        wave.changes[channel] = [(t, v) for t, v in wave.changes[channel] if t <= limit]


# WORKLOAD, SECOND PHASE

# One pod for each lane limit of the record rate, with the frame path near 0.8 words a
# cycle in all. The edges of pods 0 and 1 are followed within a unit by toggles of a lane
# that no channel watches, which pass no sample point and thin out the frames.
RATE_RECORDS = 7000
RATE_UNIT = 16
RATE_SPARE = 7


def workload_b():
    case = Case("workload_b", "back_to_back", seed=23)
    unit = RATE_UNIT

    # pod 0: 0x00 and 0xFF in turn, so every character has a record that passes nine
    # sample points of lane 0
    case.channel(0, 0, uart_control(), unit, 16 * unit)
    wave = case.waves[0]
    time = 1000
    for index in range(2 * RATE_RECORDS // 10 + 8):
        time = uart(wave, 0, time, 0x00 if index % 2 == 0 else 0xFF, unit)
    spare_toggles(wave, [t for t, _ in wave.changes[0]], (2, 2, 1, 1))

    # pod 1: 0xF0 back to back, where the falling edge of the next start bit comes in the
    # record after the one that takes a start bit; the toggles follow the falling edges only
    case.channel(1, 0, uart_control(), unit, 16 * unit)
    wave = case.waves[1]
    time = 1000
    for _ in range(RATE_RECORDS // 5 + 8):
        time = uart(wave, 0, time, 0xF0, unit)
    spare_toggles(wave, [t for t, level in wave.changes[0] if level == 0], (3,))

    # pod 2: glitches of 4 units on eight lanes in turn, each 400 units after the lane's
    # last, so every falling edge passes the idle deadline of its lane
    wave = case.waves[2]
    for channel in range(8):
        case.channel(2, channel, uart_control(), unit, 320)
    time = 1000
    while len(wave.records()) <= RATE_RECORDS:
        for channel in range(8):
            wave.set(channel, time + 50 * channel, 0)
            wave.set(channel, time + 50 * channel + 4, 1)
        time += 400

    # pod 3: only toggles of an unwatched lane, so it is offered a record in every cycle
    wave = case.waves[3]
    for index in range(RATE_RECORDS + 8):
        wave.set(RATE_SPARE, 1000 + 16 * index, index % 2)

    for pod in range(PODS):
        trim(case.waves[pod], RATE_RECORDS)
    case.predicate(0, 0x00, 0xFF, 0, 0, protocol_mask(UART), pod_channels(0))
    case.predicate(1, 0xF0, 0xFF, 0, 1, protocol_mask(UART), pod_channels(1))
    return case


def spare_toggles(wave, edges, pattern):
    """Toggles of the spare lane 1, 2 ... units after each edge, as many as pattern gives
    in turn."""
    level = wave.level(RATE_SPARE)
    for number, edge in enumerate(edges):
        for offset in range(1, pattern[number % len(pattern)] + 1):
            level ^= 1
            wave.set(RATE_SPARE, edge + offset, level)


# LATENCY

# The timebases cross 2^39 units, which carries through every upper bit of the limit
# and of the time step. Pod 2's timebase completes its unacknowledged CAN frame there,
# and a slow character on channel 3 of every pod is still open across it.
LATENCY_OFFSET = (1 << 39) - 20736
CROSSING = 20736


def latency():
    case = Case("latency", "realtime", start=1000 + LATENCY_OFFSET, seed=33)
    rng = case.random
    for pod in range(PODS):
        case.channel(pod, 0, uart_control(), 16, 256)
        case.channel(pod, 1, can_control(), 16, 320)
        case.channel(pod, 2, spi_control(4, 5, 0), 0, 400)
        case.channel(pod, 6, i2c_control(7), 0, 600)
        case.channel(pod, 3, uart_control(), 400, 6400)
        # line low from 1500 units before the crossing to 2100 after, the stop bit last
        uart(case.waves[pod], 3, CROSSING - 1500 + 37 * pod + LATENCY_OFFSET, 0x00, 400)
    begin = 2500 + LATENCY_OFFSET
    spacing = 2900
    # Pod 0 also gets the I2C frame that ends in a NACK and that its timebase completes,
    # beside the last step. Its last bits then wait in an open chunk for the flush grant.
    steps = [(step, step % PODS, step) for step in range(16)] + [(13, 0, 15)]
    for step, pod, place in steps:
        time = begin + place * spacing
        wave = case.waves[pod]
        kind = step // PODS
        if kind == 0:
            end = uart(wave, 0, time, rng.randrange(256), 16)
            if step % 2:
                uart(wave, 0, end, rng.randrange(256), 16)
        elif kind == 1:
            # an unacknowledged frame has no edge from its CRC tail to the ACK slot, and an
            # acknowledged one none in its end of frame, so the timebase completes them
            nack = dict(ack=False, shape="recessive") if step == 6 else {}
            count = [3, 2, 2, 2][step % 4]
            raw = can_raw(rng.randrange(2048), [rng.randrange(256) for _ in range(count)], **nack)
            end = can(wave, 1, time, 16, raw)
            if step % 2:
                raw = can_raw(rng.randrange(2048), [0x5A], stuff_error=0)
                can(wave, 1, end + 48, 16, raw)
        elif kind == 2:
            lanes = {2: byte_bits([rng.randrange(256) for _ in range(3)])}
            end = spi(wave, 4, 5, lanes, 0, 16, time)
            if step % 2:
                wave.set(5, end + 200, 0)
                for index in range(5):
                    wave.set(4, end + 216 + 32 * index, 1)
                    wave.set(4, end + 232 + 32 * index, 0)
                wave.set(5, end + 1400, 1)
        else:
            bus = I2cBus(wave, 6, 7, 16)
            at = bus.start(time)
            at = bus.byte(at, 0xA0, 0)
            at = bus.byte(at, rng.randrange(256), 0)
            if step % 2:
                at = bus.bit(at, 0)
                wave.set(6, at + 1000, 1)
            else:
                bus.stop(at)
    case.predicate(0, 0x00, 0x00, 0, 0, 0xF, 0xFFFFFFFF)
    return case


# FRAMEHEAVY

def frameheavy():
    case = Case("frameheavy", "back_to_back", seed=44)
    rng = case.random
    for pod in range(PODS):
        for channel in range(8):
            unit = 32 + channel + 2 * pod
            case.channel(pod, channel, uart_control(), unit, 16 * unit)
            time = 1000 + rng.randrange(200)
            while time < 200000:
                time = uart(case.waves[pod], channel, time, rng.randrange(256), unit)
                time += rng.randrange(3) * unit
        trim(case.waves[pod], 3000)
    case.predicate(0, 0x41, 0xFF, 0, 0, protocol_mask(UART), 0xFFFFFFFF)
    case.predicate(1, 0x00, 0x81, 0, 1, protocol_mask(UART), 0x0F0F0F0F)
    return case


# CONFIG LIVE

def config_live():
    case = Case("config_live", "compressed", seed=55)
    rng = case.random
    switch = 60000
    for pod in range(PODS):
        wave = case.waves[pod]
        lanes = [lane(pod, role) for role in range(8)]
        clock, select = lanes[5], lanes[6]

        def address(role, field):
            return pod_address(pod, 4 * lanes[role] + field)

        unit = 32 + 8 * pod
        case.channel(pod, lanes[0], uart_control(), unit, 16 * unit)
        case.channel(pod, lanes[1], can_control(), unit, 20 * unit)
        for role in (2, 3, 4):
            case.channel(pod, lanes[role], spi_control(clock, select, pod), 0, 1000)

        time = 3000 + 41 * pod
        for _ in range(4):
            time = uart(wave, lanes[0], time, rng.randrange(256), unit) + 3 * unit
        raw = can_raw(0x100 + pod, [0x41, pod])
        can(wave, lanes[1], 3500 + 13 * pod, unit, raw)
        time = 4000
        for count in (2, 3):
            values = [rng.randrange(256) for _ in range(count)]
            # lane 2 carries the complement of lane 3, so it adds no records
            data = {lanes[3]: byte_bits(values),
                    lanes[4]: byte_bits([0x41] + [rng.randrange(256) for _ in range(count - 1)]),
                    lanes[2]: byte_bits([value ^ 0xFF for value in values])}
            time = spi(wave, clock, select, data, pod, 24, time) + 800
        # lane 2 idles high before it turns to UART
        wave.set(lanes[2], time, 1)

        # channel 7 keeps running through the rewrite of the idle channels
        case.channel(pod, lanes[7], uart_control(), 40, 640)
        time = 2500 + 29 * pod
        while time < switch + 7500:
            time = uart(wave, lanes[7], time, rng.randrange(256), 40) + rng.randrange(2, 9) * 40

        # new settings: channel 0 UART to CAN, channel 2 SPI to UART, channel 1 new unit,
        # channels 3 and 4 to another SPI mode
        new_unit = unit + 16
        case.later(pod, switch - 1000, address(0, 0), can_control())
        case.later(pod, switch - 1000, address(0, 1), new_unit)
        case.later(pod, switch - 1000, address(0, 2), 20 * new_unit)
        case.later(pod, switch - 1000, address(2, 0), uart_control(7, 2))
        case.later(pod, switch - 1000, address(2, 1), 48)
        case.later(pod, switch - 1000, address(2, 2), 16 * 48)
        case.later(pod, switch - 1000, address(1, 1), unit - 8)
        case.later(pod, switch - 1000, address(3, 0), spi_control(clock, select, 3 - pod))
        case.later(pod, switch - 1000, address(4, 0), spi_control(clock, select, 3 - pod))
        rewrite = predicate(8 + pod, (pod << 8) | 0x03, 0xFFFF, 1, pod, protocol_mask(CAN),
                            pod_channels(pod))
        for place, value in rewrite:
            case.later(pod, switch - 1000, place, value, wait=True)

        raw = can_raw(0x300 + pod, [0x41, 0x42])
        can(wave, lanes[0], switch + 100, new_unit, raw)
        raw = can_raw(0x180 + pod, [0x43])
        can(wave, lanes[1], switch + 200, unit - 8, raw)
        time = switch + 300
        for value in (0x41, 0x7F, 0x00):
            time = uart(wave, lanes[2], time, value, 48, data_bits=7, parity=2) + 48
        data = {lanes[3]: byte_bits([0x41, 0x42]), lanes[4]: byte_bits([0x43, 0x44])}
        spi(wave, clock, select, data, 3 - pod, 24, switch + 3000)
        # old predicate sequence again after the rewrite: UART 0x41 must no longer hit
        uart(wave, lanes[2], switch + 6000, 0x41, 48, data_bits=7, parity=2)
    for pod in range(PODS):
        case.predicate(8 + pod, 0x41, 0xFF, 0, pod, protocol_mask(UART, SPI), pod_channels(pod))
    case.predicate(0, 0x41, 0xFF, 0, 0, 0xF, 0xFFFFFFFF)
    return case


# CONFIG LIVE, SECOND PHASE

LIVE_CHARACTERS = 300
LIVE_CAN_FRAMES = 24
LIVE_DELAY = 80          # records between the two live writes
GAP_UNIT = 32
GAP_IDLE = 1280


def config_live_b():
    case = Case("config_live_b", "back_to_back", seed=57)
    rng = case.random

    # pod 0: 0x00 back to back, CH_CONTROL[0] rewritten with its own value halfway, while
    # the records keep coming
    case.channel(0, 0, uart_control(), 16, 320)
    time = 2000
    for _ in range(LIVE_CHARACTERS):
        time = uart(case.waves[0], 0, time, 0x00, 16)
    middle = 2000 + LIVE_CHARACTERS // 2 * 10 * 16

    # pod 1: CAN frames with three intermission bits, CH_CONTROL[0] rewritten the same way
    case.channel(1, 0, can_control(), 16, 320)
    time = 2000
    for _ in range(LIVE_CAN_FRAMES):
        data = [rng.randrange(256) for _ in range(rng.randrange(1, 5))]
        time = can(case.waves[1], 0, time, 16, can_raw(rng.randrange(2048), data)) + 3 * 16

    # every pod: CAN frames after three and two intermission bits in turn, and I2C on an
    # inverted SCL line, alone or with SDA
    for pod in range(PODS):
        wave = case.waves[pod]
        can_lane = 0 if pod == 3 else 4
        sda, scl = (0, 1) if pod == 2 else (2, 3)
        flip_sda = pod % 2
        case.channel(pod, can_lane, can_control(), GAP_UNIT, GAP_IDLE)
        time = 2300 + 37 * pod
        for number in range(6):
            raw = can_raw(0x120 + 16 * pod + number, [number, 0x5A, pod][:1 + number % 3])
            time = can(wave, can_lane, time, GAP_UNIT, raw) + (3 - number % 2) * GAP_UNIT

        case.channel(pod, scl, 0x8)
        case.channel(pod, sda, i2c_control(scl, invert=flip_sda), 0, 640)
        wave.idle(sda, 1 ^ flip_sda)
        wave.idle(scl, 0)
        source = PodWave()
        bus = I2cBus(source, 6, 7, 16)
        start = 2600 + 53 * pod
        time = bus.stop(bus.byte(bus.byte(bus.byte(bus.start(start), 0xA0, 0), 0x5A, 0), 0x33, 0))
        time = bus.stop(bus.byte(bus.byte(bus.start(time + 500), 0xA3, 0), 0xC3 ^ pod, 0))
        mirror(wave, source, start, time + 1, {6: [(sda, flip_sda)], 7: [(scl, 1)]})

    streams = case.streams()
    first = next(i for i, (_, r) in enumerate(streams[0]) if record_time(r) >= middle)
    case.live_write(0, first, pod_address(0, 0), uart_control())
    case.live_write(1, first + LIVE_DELAY, pod_address(1, 0), can_control())
    case.predicate(0, 0xA0, 0xFF, 0, 2, protocol_mask(I2C), 0xFFFFFFFF)
    case.predicate(1, 0x00, 0x00, 0, 3, protocol_mask(CAN), pod_channels(1))
    return case


# CONFIG LIVE, THIRD PHASE

# Every edge lies on a grid of 12 units, and lane 7, which no channel watches, toggles on
# every grid point, so each record is one grid step and a record index stands for the same
# time in every pod. Sample points lie half a grid step off the records.
CHANGE_GRID = 12
CHANGE_FIRST = 3600
CHANGE_SPACING = 480       # between the stop bits of target characters, 40 records
CHANGE_AFTER = 48          # restart points listed after a write's index
CHANGE_UNITS = (36, 60, 36, 60, 36)
CHANGE_OFFSETS = (-3, -2, -1, 0, 1, 2, 3, 4, 6, 8)
CHANGE_LANES = 5


def config_live_c():
    case = Case("config_live_c", "back_to_back", start=CHANGE_FIRST - 1560, seed=61,
                paced=True, live_after=CHANGE_AFTER)
    rng = case.random
    targets = []
    end = 0
    for pod in range(PODS):
        wave = case.waves[pod]
        for channel in range(CHANGE_LANES):
            slot = 4 * channel + pod
            unit = CHANGE_UNITS[channel]
            shorter = (channel + pod) % 2 == 0
            old_bits, new_bits = (8, 7) if shorter else (7, 8)
            case.channel(pod, channel, uart_control(old_bits), unit, 16 * unit)

            # one character before the target, the target, whose stop bits start on the
            # slot's grid point, and two characters in the new format once the last listed
            # restart point has passed
            length = (old_bits + 2) * unit
            start = CHANGE_FIRST + slot * CHANGE_SPACING - length + unit
            uart(wave, channel, start - length - 3 * unit, rng.randrange(1 << old_bits), unit,
                 data_bits=old_bits)
            if shorter:
                value = rng.randrange(128) | (slot // 2 % 2) << 7
            else:
                value = rng.randrange(128)
            time = uart(wave, channel, start, value, unit, data_bits=old_bits)
            time += 75 * CHANGE_GRID
            for _ in range(2):
                time = uart(wave, channel, time, rng.randrange(1 << new_bits), unit,
                            data_bits=new_bits) + 2 * unit
            end = max(end, time)
            # pods 0 and 1 of a channel change in opposite directions at the same offset
            targets.append((pod, channel, start, new_bits, CHANGE_OFFSETS[slot // 2]))

    # CAN on lane 5 and UART on lane 6 of every pod all through
    for pod in range(PODS):
        wave = case.waves[pod]
        case.channel(pod, 5, can_control(), 60, 1200)
        case.channel(pod, 6, uart_control(), 36, 576)
        time = CHANGE_FIRST - 1200 + 60 * pod
        while time < end:
            data = [rng.randrange(256) for _ in range(rng.randrange(1, 5))]
            time = can(wave, 5, time, 60, can_raw(rng.randrange(2048), data)) + 5 * 60
        time = CHANGE_FIRST - 1200 + 36 * pod
        while time < end:
            time = uart(wave, 6, time, rng.randrange(256), 36) + rng.randrange(4) * 36
        level = wave.level(7)
        for time in range(CHANGE_FIRST - 1500, end + CHANGE_GRID, CHANGE_GRID):
            level ^= 1
            wave.set(7, time, level)

    # each write goes in at its offset from the record that completes its target
    streams = case.streams()
    frames = run(case.all_writes(streams), streams).frames
    for pod, channel, start, new_bits, offset in targets:
        target = next(f for f in frames
                      if f.pod == pod and f.channel == channel and f.timestamp == start)
        case.live_write(pod, target.end_record + offset, pod_address(pod, 4 * channel),
                        uart_control(new_bits))
    return case



# CONFIG LIVE, FOURTH PHASE

# Every edge lies on a grid of 16 units on which lane 7 toggles, as in config_live_c, so
# a record index stands for the same time in every pod. Sample points lie half a grid
# step off the records.
PAIR_GRID = 16
PAIR_FIRST = 5600          # target of the first pair
PAIR_SPACING = 80          # records between targets, so that each pair's writes and
                           # read-backs are done before the next pair's index
PAIR_OFFSETS = (-30, -6)   # first write's index against its target record
PAIR_LANES = 4
PAIR_UNITS = (16, 48)      # the wires' unit and the one that the writes change to
BUSY_LANES = (4, 5, 6)
BUSY_SPAN = (-24, 44)      # records around each first write with busy lanes running


def config_live_d():
    case = Case("config_live_d", "back_to_back", start=PAIR_FIRST - 3800, seed=68)
    rng = case.random
    fast, slow = PAIR_UNITS
    pairs = []
    end = 0
    for pod in range(PODS):
        wave = case.waves[pod]
        for channel in range(PAIR_LANES):
            slot = 4 * channel + pod
            target = PAIR_FIRST + slot * PAIR_SPACING * PAIR_GRID
            control = pod_address(pod, 4 * channel)
            unit_address = pod_address(pod, 4 * channel + 1)
            if channel < 2:
                # CAN, CH_UNIT to the slow unit and back; the target is the start of frame
                # of the second of three frames
                case.channel(pod, channel, can_control(), fast, 20 * slow)
                frames = [can_raw(rng.randrange(2048), [rng.randrange(256)
                                                        for _ in range(rng.randrange(2))])
                          for _ in range(3)]
                time = target - (len(frames[0]) + 3) * fast
                for raw in frames:
                    time = can(wave, channel, time, fast, raw) + 3 * fast
                writes = [(unit_address, slow), (unit_address, fast)]
            elif channel == 2:
                # UART to the other number of data bits at the slow unit, CH_CONTROL first
                # and CH_UNIT second; the target is the first new start bit
                old_bits, new_bits = (8, 7) if pod % 2 == 0 else (7, 8)
                case.channel(pod, channel, uart_control(old_bits), fast, 16 * slow)
                time = target - 3 * (old_bits + 2) * fast
                for _ in range(3):
                    time = uart(wave, channel, time, rng.randrange(1 << old_bits), fast,
                                data_bits=old_bits)
                for _ in range(3):
                    time = uart(wave, channel, time, rng.randrange(1 << new_bits), slow,
                                data_bits=new_bits)
                writes = [(control, uart_control(new_bits)), (unit_address, slow)]
            else:
                # UART, CH_CONTROL to the other number of data bits and back; the target is
                # the start bit of the fourth of six characters
                bits, other = (7, 8) if pod % 2 == 0 else (8, 7)
                case.channel(pod, channel, uart_control(bits), fast, 16 * slow)
                time = target - 3 * (bits + 2) * fast
                for _ in range(6):
                    time = uart(wave, channel, time, rng.randrange(1 << bits), fast,
                                data_bits=bits)
                writes = [(control, uart_control(other)), (control, uart_control(bits))]
            end = max(end, time)
            pairs.append((slot, pod, target, writes, rng.randrange(PAIR_OFFSETS[0],
                                                                   PAIR_OFFSETS[1] + 1)))

    # Back-to-back UART at the grid step around each first write, on lanes 4 to 6 and on
    # lane 3 before its own pair, keeps open chunks on most lanes. The first restart's
    # partial chunk then waits longer for its flush, which is where a held second restart
    # falls behind its write's response.
    for pod in range(PODS):
        wave = case.waves[pod]
        for lane_number in BUSY_LANES:
            case.channel(pod, lane_number, uart_control(), PAIR_GRID, 20 * PAIR_GRID)
        # lane 3 already carries its own pair's characters, so its spans go in beside them
        early = PodWave()
        bits = 7 if pod % 2 == 0 else 8
        for slot, other_pod, target, _, offset in pairs:
            if other_pod != pod:
                continue
            for lane_number in BUSY_LANES + ((3,) if slot < 12 else ()):
                time = target + (offset + BUSY_SPAN[0] + lane_number) * PAIR_GRID
                while time < target + (offset + BUSY_SPAN[1]) * PAIR_GRID:
                    if lane_number == 3:
                        time = uart(early, 3, time, rng.randrange(1 << bits), PAIR_GRID,
                                    data_bits=bits)
                    else:
                        time = uart(wave, lane_number, time, rng.randrange(256), PAIR_GRID)
        wave.changes[3] = sorted(early.changes[3] + wave.changes[3])
        level = wave.level(7)
        for time in range(PAIR_FIRST - 3600, end + PAIR_GRID, PAIR_GRID):
            level ^= 1
            wave.set(7, time, level)

    # each pair goes in at its offset from the record of its target edge
    streams = case.streams()
    for slot, pod, target, writes, offset in sorted(pairs):
        index = next(i for i, (_, r) in enumerate(streams[pod]) if record_time(r) == target)
        case.live_write(pod, index + offset, *writes[0])
        case.chained_write(*writes[1])
    return case


# CORNERS

def zero_crc_frame():
    """A standard frame of one data byte whose CRC field is all zeros."""
    for ident in range(2048):
        for value in range(256):
            if can_crc(can_fields(ident, [value])) == 0 and ident != 0:
                return ident, [value]
    raise ValueError("no frame with a zero CRC")


def i2c_cut(bus, time, idle):
    """A frame of one acknowledged byte that the idle deadline ends, with SCL high and a
    bit pending. SDA falls just past the deadline, so the record that ends the old frame
    also starts the next one. Returns the time of SCL's last rise and the end."""
    time = bus.byte(bus.start(time), 0xA0, 0)
    time = bus.bit(time, 1)
    quiet = time
    time += idle + 40
    bus.wave.set(bus.sda, time, 0)
    bus.clocked = False
    time = bus.byte(time, 0x5A, 0)
    return quiet, bus.stop(time)


def srr_stuffed_frame():
    """An extended remote frame whose identifier A ends in 1111, so that SRR closes a run
    of five recessive bits and the stuff bit is raw bit 13. Two intermission bits are
    included, so the tracker re-arms on its own before the idle time passes, and no pulse
    after the tenth recessive bit finds it armed."""
    ident = (0x5AF << 18) | 0x2D2D5
    _, positions = can_protected(ident, [], extended=True, rtr=True)
    if positions[0] != 13:
        raise ValueError("first stuff bit at %d, not 13" % positions[0])
    return can_frame_bits(ident, [], extended=True, rtr=True) + [1, 1]


# Cut start bits before each of the three frames. The counts differ because the chunk in
# which the markers overflow depends on when the open chunks were last flushed.
SHORT_IDLE_CUTS = (4, 3, 5)


# Slow characters on three lanes. Where tracking is on the wire is 10% slow, so the nine
# low bits of 0x00 end after 9.9 set unit intervals: only the estimate that the 0x55
# characters before have raised keeps the stop bit's sample past that edge.
CORNER_UNITS = {1: 0x80001, 5: 0xFFFFF, 7: 0x5A5A5}
CORNER_TRACKING = 7
CORNER_CHARACTERS = (0x55, 0x55, 0x00, 0xF0, 0x0F, 0x33, 0xCC, 0x81)


def corners():
    case = Case("corners", "compressed", seed=99)
    can_unit = 32
    quarter = 16
    i2c_idle = 6000
    sda_lanes = (2, 4, 6)
    scl = 3
    spare = 7
    wide = (0, 1, 2, 4, 5, 6)
    zero_ident, zero_data = zero_crc_frame()
    longest = max(CORNER_UNITS.values())
    short_idle = 2 * can_unit + can_unit // 4
    pulse = can_unit // 4
    srr_stuffed = srr_stuffed_frame()
    for pod in range(PODS):
        wave = case.waves[pod]
        start = 2000 + 29 * pod

        # CRC errors on every pod, with and without the acknowledgement, and CRCs of zero
        case.channel(pod, 0, can_control(), can_unit, 20 * can_unit)
        frames = [
            dict(ident=0x123, data=[0x11, 0x22]),
            dict(ident=0x321, data=[0x42], crc_error=True),
            dict(ident=0x0A5 + pod, data=[0x5A, 0x00, 0xFF], crc_error=True),
            dict(ident=0x246, data=[0x42], ack=False, shape="recessive", crc_error=True),
            dict(ident=0x2AA, data=[0x01, 0x02], crc_field=0),
            dict(ident=zero_ident, data=zero_data),
            dict(ident=0x1ABCDE0 + pod, data=[pod, 0x80, 0, 0, 0x7F, 0xFF, 0x01, 0xFE],
                 extended=True, crc_error=True),
            dict(ident=0x155, data=[0x99, 0x66], ack=False, shape="recessive"),
        ]
        time = start + 500
        for spec in frames:
            time = can(wave, 0, time, can_unit, can_raw(**spec)) + 25 * can_unit
        can_edges = [t for t, _ in wave.changes[0]]

        # I2C frames that the idle deadline ends while CAN records come, placed so that no
        # CAN edge falls between the deadline and the SDA edge that passes it
        for channel in sda_lanes:
            case.channel(pod, channel, i2c_control(scl), 0, i2c_idle)
        begin = start + 600
        while True:
            source = PodWave()
            bus = I2cBus(source, 6, 7, quarter)
            quiet, end = i2c_cut(bus, begin, i2c_idle)
            deadline = quiet + i2c_idle
            waiting = [t for t in can_edges if quiet < t <= deadline]
            late = [t for t in can_edges if deadline - 100 <= t <= deadline + 140]
            if len(waiting) >= 2 and not late:
                break
            begin += 16
        end = bus.stop(bus.byte(bus.start(end + 600), 0xA2, 0))
        mirror(wave, source, begin, end + 1, {6: [(channel, 0) for channel in sda_lanes],
                                              7: [(scl, 0)]})
        time = max(time, end + i2c_idle) + 500

        # Six I2C lanes start frames in the same record, so that their open chunks wait
        # for the flush in turn and collect the markers of the records that follow. The
        # frames hold one pending bit and end at the deadline, in the record of the next
        # START.
        time = handover(case, pod, wave, time, spare,
                        {channel: (i2c_control(scl), 0, i2c_idle) for channel in wide})
        source = PodWave()
        bus = I2cBus(source, 6, 7, quarter)
        at = time
        rises = []
        for _ in range(3):
            at = bus.start(at)
            at = bus.bit(at, 1)
            at += i2c_idle + 40
            source.set(6, at, 0)
            bus.clocked = False
            for value in (0x5A, 0xA5):
                at = bus.byte(at, value, 0)
                rises.append(at)
            at = bus.stop(at) + 400
        mirror(wave, source, time, at + 1, {6: [(channel, 0) for channel in wide],
                                            7: [(scl, 0)]})
        # records of the unwatched lane while SCL is high, between a bit's sample and its take
        for rise in rises:
            wave.pulse(spare, rise + 8, 8)
        time = at + i2c_idle + 500

        # Seven CAN lanes with one or two frames that stop after their start bit. The idle
        # deadline ends each after five recessive samples, in the record of the next start
        # bit, so an open chunk can hold three markers when the next two arrive.
        can_idle = 5 * can_unit + can_unit // 4
        time = handover(case, pod, wave, time, spare,
                        {channel: (can_control(), can_unit, can_idle) for channel in wide + (scl,)})
        source = PodWave()
        at = time
        for ident, cuts in ((0x5A5, 1), (0x25A, 2), (0x0F3, 1), (0x70C, 2), (0x3C3, 2)):
            for _ in range(cuts):
                at = can(source, 0, at, can_unit, can_raw(0x100, [0x11], cut=1))
                at += can_idle + 8
            at = can(source, 0, at, can_unit, can_raw(ident, [0xA5, pod])) + 20 * can_unit
        mirror(wave, source, time, at + 1, {0: [(channel, 0) for channel in wide + (scl,)]})
        time = at + 1500

        # Back-to-back 5N1 characters on seven lanes at once. The flush grant comes round
        # to each lane slowly enough that an open chunk takes a START, its STOP and the
        # next START from three records, the last as the first marker of its item.
        time = handover(case, pod, wave, time, spare,
                        {channel: (uart_control(5), 16, 16 * 16) for channel in wide + (scl,)})
        for value in SHORT_CHARACTERS:
            for channel in wide + (scl,):
                end = uart(wave, channel, time, value, 16, data_bits=5)
            time = end
        time += 1500

        # Seven CAN lanes with an idle time of 2.25 unit intervals. Start bits shorter than
        # half a bit open frames that the idle time ends after two recessive samples, each
        # with a START and an IDLE marker, until a marker overflows into a fresh chunk. The
        # frame that follows then starts as the third marker at position 2 of a full chunk,
        # and its stuff bit after SRR is bit 13 of the last segment. Pulses keep that frame
        # within the idle time.
        time = handover(case, pod, wave, time, spare,
                        {channel: (can_control(), can_unit, short_idle) for channel in wide + (scl,)})
        source = PodWave()
        at = time
        for cuts in SHORT_IDLE_CUTS:
            for _ in range(cuts):
                source.set(0, at, 0)
                source.set(0, at + pulse, 1)
                at += pulse + short_idle + 8
            at = can_glitched(source, 0, at, can_unit, srr_stuffed, 2, pulse) + 400 + can_unit
            for _ in range(8):
                source.pulse(1, at, 4)
                at += 20
            at += 40
        mirror(wave, source, time, at + 1, {0: [(channel, 0) for channel in wide + (scl,)],
                                            1: [(spare, 0)]})
        time = at + 1500

        # units near the top of CH_UNIT, with the longest idle time
        time = handover(case, pod, wave, time, spare,
                        {channel: (uart_control(tracking=1 if channel == CORNER_TRACKING else 0),
                                   CORNER_UNITS[channel], 0xFFFFFF)
                         if channel in CORNER_UNITS else (0, 0, 0)
                         for channel in range(1, 8)})
        for value in CORNER_CHARACTERS:
            ends = []
            for channel, unit in CORNER_UNITS.items():
                bit = unit * 1.1 if channel == CORNER_TRACKING else unit
                ends.append(uart(wave, channel, time, value, bit))
            time = max(ends) + 3 * longest

        # a last CAN frame after the slow characters, so that a record completes them
        end = can(wave, 0, time, can_unit, can_raw(0x7A0 + pod, [0xC3]))

        # tracking lanes, once the idle deadlines of the slow lanes have passed
        time = handover(case, pod, wave, end + 0x1000000, 3, tracking_settings())
        time = tracking_traffic(wave, time)
        end = can(wave, 0, time, can_unit, can_raw(0x7B0 + pod, [0x3C]))

        # a second tracking phase, once lane 7's idle deadline has passed
        time = handover(case, pod, wave, end + 0xB0000, 1, second_tracking_settings())
        time = math.ceil(second_tracking_traffic(wave, time))

        # SPI data on every lane in two phases, with the clock and select channels inverted,
        # once lane 2's idle deadline from the first tracking phase has passed
        time = handover(case, pod, wave, time + 0x1000000, 1, spi_lag_settings(LAG_FIRST, pod))
        time = spi_lag_traffic(wave, LAG_FIRST, pod, time, case.random)
        for channel in LAG_FIRST["data"]:
            wave.set(channel, time, 1)
        time = handover(case, pod, wave, time + 1000, 4, last_settings(pod))
        time = spi_lag_traffic(wave, LAG_SECOND, pod, time, case.random)
        time = deadline_traffic(wave, time + 1000)
        time = select_traffic(case, pod, wave, time + SLOW_IDLE + 1000)
    case.predicate(0, 0x00, 0x00, 0, 0, 0xF, 0xFFFFFFFF)
    case.predicate(1, 0xA0, 0xFF, 0, 1, protocol_mask(I2C), 0xFFFFFFFF)
    return case


# Served START times. CAN frames that stop after their start bit end at the idle
# deadline in the record of the next start bit, which gives an item with an IDLE and a
# START, so the START is the second marker of a fresh chunk. Lane 2 goes first with start
# edges whose low twelve time bits are all set, which its builder writes to both buffers,
# and then stays quiet while every other lane and then lane 2 again send such frames. A
# builder that drove a START slot for a chunk it does not serve would OR lane 2's time
# into those frames' timestamps.
SELECT_LANE = 2
SELECT_OTHERS = (0, 1, 3, 4, 5, 6, 2)
SELECT_SPARE = 7
SELECT_UNIT = 32
SELECT_IDLE = 5 * SELECT_UNIT + SELECT_UNIT // 4
SELECT_CUTS = 3
SELECT_MARK = 0xFFF


def select_traffic(case, pod, wave, time):
    settings = {channel: (can_control(), SELECT_UNIT, SELECT_IDLE) for channel in SELECT_OTHERS}
    time = handover(case, pod, wave, time, SELECT_SPARE, settings)
    for _ in range(2):
        time += (SELECT_MARK - time) % (SELECT_MARK + 1)
        time = can(wave, SELECT_LANE, time, SELECT_UNIT, can_raw(0x100, [0x11], cut=1))
        time += SELECT_IDLE + 8
    for channel in SELECT_OTHERS:
        for _ in range(SELECT_CUTS):
            time = can(wave, channel, time, SELECT_UNIT, can_raw(0x100, [0x11], cut=1))
            time += SELECT_IDLE + 8 + 5 * channel
    return time + 20 * SELECT_UNIT


# Tracking lanes. On the wires 7% slow, 0x00 decodes only with the estimate that the
# 0x55 characters before have raised, and an interval across the idle time between
# characters must leave it alone. Lane 3 runs at its setting, at a unit whose 5 U is
# formed on the plain upper half, with bit 14 set. Lane 7 runs above 2^15 units, and each
# of its intervals is cut by a pulse on lane 5 from 0x7800 to 0x8800 units after the
# edge, so that the interval's sum carries from bit 11 through bits 12 to 14 into bit 15.
# Lane 2 runs above 2^19 units.
TRACKING_LANES = {2: (0x90000, 1.07), 3: (0x4100, 1.0), 6: (400, 1.07), 7: (0xA800, 1.07)}
TRACKING_CHARACTERS = (0x55, 0x55, 0x00, 0xF0, 0x0F, 0x00, 0x33)
CROSSING_LANE = 7
CROSSING_PULSE = 5
# Lane 4 goes first and alone, so that its runs of eight and nine bits are counted in one
# step each, on the plain upper half of 7 U, which its unit keeps free of a carry.
STEADY_LANE = 4
STEADY_UNIT = 260
STEADY_CHARACTERS = (0x00, 0xFF, 0x80, 0x01, 0x00)


def tracking_settings():
    settings = {channel: (0, 0, 0) for channel in range(1, 8)}
    for channel, (unit, _) in TRACKING_LANES.items():
        settings[channel] = (uart_control(tracking=1), unit, min(16 * unit, 0xFFFFFF))
    settings[STEADY_LANE] = (uart_control(), STEADY_UNIT, 16 * STEADY_UNIT)
    return settings


def tracking_traffic(wave, start):
    time = start
    for value in STEADY_CHARACTERS:
        time = uart(wave, STEADY_LANE, time, value, STEADY_UNIT) + 2 * STEADY_UNIT
    start = time + 2 * STEADY_UNIT
    ends = []
    for channel, (unit, skew) in TRACKING_LANES.items():
        bit = unit * skew
        time = start
        first = len(wave.changes[channel])
        for value in TRACKING_CHARACTERS:
            time = uart(wave, channel, time, value, bit) + 2 * bit
        ends.append(time)
        if channel == CROSSING_LANE:
            edges = [t for t, _ in wave.changes[channel][first:]]
            for edge, following in zip(edges, edges[1:]):
                if following - edge > 0x8900:
                    wave.pulse(CROSSING_PULSE, edge + 0x7800, 0x1000)
    return max(ends)


# Second tracking phase, one lane after the other. Lane 0 runs on a wire 10% fast at a
# unit whose 3 U and the four times its intervals share bits 14 and up, so the lower bound
# of every update is decided by a carry through bit 14. Lane 3 sees short pulses before
# 0x00, whose intervals are below 3 U / 4 and must leave the estimate alone. Lane 5 runs
# on a wire 7% slow. Half a unit interval is above 300 clk_core cycles on every lane, so
# the compressed stream keeps no real-time gap for a stop bit.
SECOND_TRACKING = {0: (12000, 0.9), 3: (0x2800, 1.0), 5: (0x2A00, 1.07)}
SECOND_CHARACTERS = {0: (0xD5, 0xD5, 0x00), 3: (0x00,), 5: (0x55, 0x00)}
GLITCH_LANE = 3


def second_tracking_settings():
    return {channel: (uart_control(tracking=1), unit, min(16 * unit, 0xFFFFFF))
            for channel, (unit, _) in SECOND_TRACKING.items()}


def second_tracking_traffic(wave, start):
    time = start
    for channel, (unit, skew) in SECOND_TRACKING.items():
        bit = unit * skew
        for value in SECOND_CHARACTERS[channel]:
            if channel == GLITCH_LANE and value == 0x00:
                for _ in range(5):
                    wave.pulse(channel, round(time), round(0.3 * unit))
                    time += 3 * unit
            time = uart(wave, channel, time, value, bit) + 2 * bit
    return time


# SPI data that changes between the sampling edge and the next edge of the other kind,
# so a lane that applied the invert bit of its clock channel would read other bits. The
# first phase leaves lane 4 free for the handover to the second.
LAG_FIRST = dict(clock=6, select=7, data=(0, 1, 2, 3, 5))
LAG_SECOND = dict(clock=0, select=2, data=(4, 6, 7))
LAG_IDLE = 400


def spi_lag_settings(lanes, mode):
    # a channel that is off or takes no samples keeps its other fields, which saves writes
    settings = {channel: (0,) for channel in range(8)}
    settings[lanes["clock"]] = (INVERT_ONLY, None, None)
    settings[lanes["select"]] = (INVERT_ONLY, None, None)
    for channel in lanes["data"]:
        settings[channel] = (spi_control(lanes["clock"], lanes["select"], mode), None, LAG_IDLE)
    return settings


def spi_lag_traffic(wave, lanes, mode, time, rng):
    for count in (1, 2):
        half = rng.randrange(6, 11)
        lag = rng.randrange(1, half) + (half if mode & 1 else 0)
        data = {channel: byte_bits([rng.randrange(256) for _ in range(count)])
                for channel in lanes["data"]}
        time = spi(wave, lanes["clock"], lanes["select"], data, mode, half, time + 4 * half,
                   lag=lag) + 30 * half
    return time


# Deadlines that decide a frame far from the last edge. Lane 5 first takes the nine low
# bits of 0x00 in one step of more than 2^23 units, which must stay inside its idle time.
# Its second character holds the line low past the deadline and rises in a step of
# 0x9D0010 units, which passes the deadline from a remaining time of 0x7C0000. The
# difference borrows from bit 21 in one of them and not in the other. Lane 1 sends 0xFF
# with an idle time that holds bit 20 and ends 65,536 units after the stop sample, once
# with its time mark in the slot of the last edge (a step of 0) and once in the next (a
# step of 11), so that the difference borrows from bit 14 only in the second. On lane 3 a toggle of lane 7 comes 3 units before the deadline, 4 or 8 units after the
# record before it, and the next start bit follows 1 unit later, still ahead of the stop
# sample, which lies a unit before the deadline.
SLOW_UNIT = 0xFFFFF
SLOW_IDLE = 0x940000
SLOW_TOGGLE = 0x180000
SLOW_RISE = 0xB50010
WIDE_UNIT = 0x20000
WIDE_IDLE = WIDE_UNIT // 2 + 8 * WIDE_UNIT + 0x10000
TRIM_UNIT = 16
TRIM_IDLE = TRIM_UNIT // 2 + 8 * TRIM_UNIT + 1
TRIM_STEPS = (4, 8, 4, 8)
TRIM_TOGGLE = 7


def last_settings(mode):
    settings = spi_lag_settings(LAG_SECOND, mode)
    settings[1] = (uart_control(), WIDE_UNIT, WIDE_IDLE)
    settings[3] = (uart_control(), TRIM_UNIT, TRIM_IDLE)
    settings[5] = (uart_control(), SLOW_UNIT, SLOW_IDLE)
    return settings


def deadline_traffic(wave, time):
    time = uart(wave, 5, ceil_slot(time), 0x00, SLOW_UNIT) + SLOW_UNIT
    fall = ceil_slot(time)
    wave.set(5, fall, 0)
    wave.set(TRIM_TOGGLE, fall + SLOW_TOGGLE, 1 - wave.level(TRIM_TOGGLE))
    wave.set(5, fall + SLOW_RISE, 1)
    time = fall + SLOW_RISE + SLOW_UNIT
    for offset in (0, 5):
        time = uart(wave, 1, ceil_slot(time) + offset, 0xFF, WIDE_UNIT) + WIDE_IDLE
    for step in TRIM_STEPS:
        # the record before the toggle starts a slot of its own, so no time mark falls
        # between the two
        fall = time
        while (fall + TRIM_UNIT + TRIM_IDLE - 3 - step) % SLOT not in range(1, SLOT + 1 - step):
            fall += 1
        deadline = fall + TRIM_UNIT + TRIM_IDLE
        uart(wave, 3, fall, 0xFF, TRIM_UNIT)
        wave.pulse(TRIM_TOGGLE, deadline - 3 - step, step)
        time = uart(wave, 3, deadline - 2, 0xFF, TRIM_UNIT) + 40 * TRIM_UNIT
    return time


# RESETS

def reset_phase(name, start, seed):
    case = Case(name, "compressed", start=start, seed=seed)
    rng = case.random
    for pod in range(PODS):
        wave = case.waves[pod]
        case.channel(pod, 0, uart_control(8, 1), 24, 24 * 16)
        case.channel(pod, 2, can_control(), 32, 640)
        case.channel(pod, 1, spi_control(4, 5, pod), 0, 800)
        case.channel(pod, 6, i2c_control(7), 0, 800)
        for round_start in range(start, start + 4 * 3000, 3000):
            time = round_start + 500 + 17 * pod
            for _ in range(3):
                time = uart(wave, 0, time, rng.randrange(256), 24, parity=1) + 5 * 24
            raw = can_raw(rng.randrange(2048), [rng.randrange(256) for _ in range(2)])
            can(wave, 2, round_start + 1100, 32, raw)
            lanes = {1: byte_bits([rng.randrange(256) for _ in range(2)])}
            spi(wave, 4, 5, lanes, pod, 20, round_start + 900)
            bus = I2cBus(wave, 6, 7, 16)
            at = bus.start(round_start + 1100)
            bus.stop(bus.byte(at, 0xA0 + 2 * pod, 0))
    case.predicate(0, 0xA0, 0xF8, 0, 3, protocol_mask(I2C), 0xFFFFFFFF)
    case.predicate(1, 0x00, 0x00, 0, 1, protocol_mask(UART), pod_channels(1))
    return case


# HEAVY BITS

def heavy_bits():
    case = Case("heavy_bits", "back_to_back", seed=66)
    rng = case.random
    unit = 16
    for channel in range(8):
        case.channel(0, channel, can_control(), unit, 20 * unit)
    wave = case.waves[0]
    time = 1000
    heavy_end = 1000 + 45 * 140 * unit
    while time < heavy_end:
        data = heavy_data(rng)
        raw = can_raw(0x7C0 | rng.randrange(16), data)
        for channel in range(8):
            end = can(wave, channel, time, unit, raw)
        time = end + 3 * unit
    time += 40 * unit
    for channel in range(8):
        can_stream(wave, channel, time + 37 * channel, unit + 1 + channel, time + 200000, rng)
    trim(wave, 2300)
    for pod in range(1, PODS):
        case.channel(pod, 0, uart_control(), 64, 1024)
        t = 2000
        for _ in range(12):
            t = uart(case.waves[pod], 0, t, rng.randrange(256), 64) + 640
    case.predicate(0, 0x08, 0x0F, 0, 0, protocol_mask(CAN), 0xFFFFFFFF)
    return case


def heavy_data(rng):
    """Eight data bytes whose stuffed bits run in groups of four and five."""
    return [rng.choice([0x0F, 0xF0, 0x07, 0xF8, 0x1F, 0xE0]) for _ in range(8)]


# TIMEBASE GUARD

SMALLEST_GUARD = 64


def timebase_guard():
    """Glitches on UART lines whose falling edge is followed by a time mark and whose
    rising edge is the next record, so that it reaches bit recovery while the timebase
    starts. The first sample point of the falling edge lies past the rising edge; a limit
    that runs ahead of that record samples the line low there and turns the glitch into
    a start."""
    case = Case("timebase_guard", "realtime", seed=99, guard=SMALLEST_GUARD)
    rng = case.random
    # The rising edge of lane n falls in the n-th slot after the mark's time, so lanes 0
    # and 1 come in the cycle after the mark, lanes 2 and 3 one and two cycles later. The
    # first sample point of lane n is 16 n + reach after the falling edge, which puts
    # those of lane 0 within 2 to 7 units of the mark's time.
    reaches = [16, 24, 24, 24]
    units = [2 * (SLOT * lane_number + reach) for lane_number, reach in enumerate(reaches)]
    for pod in range(PODS):
        wave = case.waves[pod]
        for channel, unit in enumerate(units):
            case.channel(pod, channel, uart_control(), unit, 16 * unit)
        time = 2000
        for round_number in range(6):
            for channel, unit in enumerate(units):
                reach = reaches[channel]
                slot = ceil_slot(time + SLOT)
                if channel == 0:
                    early = 9 + (round_number + pod) % 6
                else:
                    early = (3 * round_number + 5 * pod + channel) % 16
                late = 1 + (7 * round_number + 3 * pod + channel) % min(16, reach - 1 - early)
                fall = slot - early
                rise = slot + SLOT * channel + late
                wave.set(channel, fall, 0)
                wave.set(channel, rise, 1)
                end = uart(wave, channel, rise + unit, rng.randrange(256), unit)
                time = end + unit
    case.predicate(0, 0x00, 0x00, 0, 0, protocol_mask(UART), 0xFFFFFFFF)
    case.predicate(1, 0x80, 0x80, 0, 1, protocol_mask(UART), 0x0F0F0F0F)
    return case


# IDLE DEADLINES

# Each UART lane's idle time ends a few units after the stop sample of a character whose
# last edge ends its start bit (0xFF), or at or just before it, so a deadline that is off
# by a few units changes the frames. SPI on lanes 4 to 6 and toggles of lane 7 put records
# of every step size between each last edge and its stop sample.
DEADLINE_LANES = (0, 1, 2, 3)
DEADLINE_UNITS = (16, 19, 22, 25, 29)
DEADLINE_MARGINS = (1, 2, 3, 0, -1, 1, -2)
DEADLINE_CHARACTERS = (0xFF, 0xFF, 0xFF, 0x00, 0x7F, 0xFE)
DEADLINE_RECORDS = 1300
DEADLINE_END = 30000
DEADLINE_SPARE = 7


def deadlines():
    case = Case("deadlines", "back_to_back", seed=77)
    rng = case.random
    for pod in range(PODS):
        wave = case.waves[pod]
        for index, channel in enumerate(DEADLINE_LANES):
            unit = DEADLINE_UNITS[(index + pod) % len(DEADLINE_UNITS)]
            margin = DEADLINE_MARGINS[(index + 3 * pod) % len(DEADLINE_MARGINS)]
            case.channel(pod, channel, uart_control(), unit, unit // 2 + 8 * unit + margin)
            time = 1000 + 13 * index + 5 * pod
            while time < DEADLINE_END:
                end = uart(wave, channel, time, rng.choice(DEADLINE_CHARACTERS), unit)
                stop_sample = end - unit + unit // 2
                if rng.random() < 0.25:
                    # the next start bit cuts the stop bit just ahead of its sample
                    time = stop_sample - rng.randrange(1, unit // 2)
                else:
                    time = end + rng.randrange(4 * unit)

        # SPI data on lane 4 changes between the sampling edge and the next edge of the
        # other kind, and the clock and select channels have their invert bits set
        mode = pod
        # settings writes are slow in the bench, so the fields left at zero are not written
        for word, value in ((16, spi_control(5, 6, mode)), (18, 2000), (20, INVERT_ONLY),
                            (24, INVERT_ONLY)):
            case.writes.append(Write(0, INITIAL, 0, pod_address(pod, word), value))
        time = 1100
        while time < DEADLINE_END:
            half = rng.randrange(6, 11)
            lag = rng.randrange(1, half) + (half if mode & 1 else 0)
            lanes = {4: byte_bits([rng.randrange(256) for _ in range(rng.randrange(1, 4))])}
            time = spi(wave, 5, 6, lanes, mode, half, time, lag=lag) + rng.randrange(20, 60) * half

        time = 1000
        while time < DEADLINE_END:
            time += rng.randrange(3, 13)
            wave.set(DEADLINE_SPARE, time, 1 - wave.level(DEADLINE_SPARE))
        trim(wave, DEADLINE_RECORDS)
    case.predicate(0, 0xFF, 0xFF, 0, 0, protocol_mask(UART), 0xFFFFFFFF)
    case.predicate(1, 0x00, 0x00, 0, 1, protocol_mask(SPI), 0xFFFFFFFF)
    return case


# largest records per pod and estimated cycles, which keep the bench run short
BUDGETS = {
    "protocols": (1927, 3000),
    "workload": (10405, 10404),
    "latency": (250, 3000),
    "frameheavy": (3003, 3002),
    "config_live": (1505, 3010),
    "reset_a": (477, 582),
    "reset_b": (477, 582),
    "heavy_bits": (2303, 2442),
    "corners": (2760, 4040),
    "timebase_guard": (390, 2460),
    "workload_b": (7003, 7002),
    "config_live_b": (1100, 1100),
    "config_live_c": (1100, 1600),
    "config_live_d": (1500, 1500),
    "deadlines": (1303, 1302),
}

CASES = [protocols, workload, workload_b, latency, frameheavy, config_live, config_live_b,
         config_live_c, config_live_d,
         lambda: reset_phase("reset_a", 1000, 77),
         lambda: reset_phase("reset_b", 400000, 88), heavy_bits, corners, timebase_guard, deadlines]


def main(argv):
    os.makedirs(OUTPUT, exist_ok=True)
    print("generated by python3 -m model.make_cases into tests/cases; do not edit")
    for make in CASES:
        case = make()
        streams, writes, result = case.build()
        line = summary(case)
        check_budget(case)
        write_case(OUTPUT, case.name, writes, streams, result)
        print(line)
        if case.name == "workload":
            print(channel_summary(case, 0))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
