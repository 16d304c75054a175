INFINITY = float("inf")

OFF, UART, SPI, I2C, CAN = 0, 1, 2, 3, 4

OK = 0
FRAMING = 1
CHECK = 2
STUFF = 3
TRUNCATED = 4
OVERLONG = 5
NACK = 6

CAN_POLYNOMIAL = 0x4599
MAX_BYTES = 16


class Settings:
    def __init__(self, control=0, unit=0, idle=0):
        self.protocol = control & 7
        if self.protocol > CAN:
            self.protocol = OFF
        self.invert = (control >> 3) & 1
        self.clock = (control >> 4) & 7
        self.select = (control >> 7) & 7
        self.cpha = (control >> 10) & 1
        self.cpol = (control >> 11) & 1
        self.data_bits = ((control >> 12) & 3) + 5
        self.parity = (control >> 14) & 3
        self.two_stop = (control >> 16) & 1
        self.tracking = (control >> 17) & 1
        self.unit = unit & 0xFFFFF
        self.idle = idle & 0xFFFFFF

    def uart_bits(self):
        parity = 1 if self.parity in (1, 2) else 0
        return 1 + self.data_bits + parity + 1 + self.two_stop


class Frame:
    def __init__(self, pod, channel, protocol, timestamp):
        self.pod = pod
        self.channel = channel
        self.protocol = protocol
        self.timestamp = timestamp
        self.code = OK
        self.data = []
        self.end_time = None
        self.end_record = None   # record whose processing completed the frame
        self.by_edge = False     # ended by an edge carried in end_record
        self.hits = 0
        self.kind = None
        self.position = None
        self.mark = None
        self.ambiguous = False

    @property
    def global_channel(self):
        return self.pod * 8 + self.channel

    def error(self, code):
        if self.code == OK:
            self.code = code

    def __repr__(self):
        data = " ".join("%02x" % b for b in self.data)
        return "Frame(ch%d p%d t=%d code=%d [%s] end=%s)" % (
            self.global_channel, self.protocol, self.timestamp, self.code, data, self.end_time)


def can_crc(bits):
    crc = 0
    for bit in bits:
        feedback = bit ^ ((crc >> 14) & 1)
        crc = (crc << 1) & 0x7FFF
        if feedback:
            crc ^= CAN_POLYNOMIAL
    return crc


# SAMPLED CHANNELS (UART, CAN)

class SampledLane:
    """Sample points, idle deadline and unit-interval tracking of one channel."""

    def __init__(self, pod, channel, settings, sink):
        self.pod = pod
        self.channel = channel
        self.settings = settings
        self.sink = sink
        self.estimate = settings.unit
        self.seen_edge = False
        self.last_edge = None
        self.step = None
        self.next_sample = None
        self.deadline = None
        self.deadline_passed = True
        self.level = 0
        self.trace = None

    def advance(self, time):
        if not self.seen_edge:
            return
        while self.next_sample < time and self.next_sample < self.deadline:
            point = self.next_sample
            self.next_sample += self.step
            if self.trace is not None:
                self.trace.append((point, self.level))
            self.sample(point, self.level)
        if not self.deadline_passed and self.deadline < time:
            self.deadline_passed = True
            self.idle(self.deadline)

    def edge(self, time, level):
        if self.settings.unit < 16:
            raise ValueError("pod %d channel %d: unit interval below 16" % (self.pod, self.channel))
        self.level = level
        estimate = self.estimate
        self.step = estimate
        self.next_sample = time + estimate // 2
        self.deadline = time + self.settings.idle
        self.deadline_passed = False
        if self.seen_edge and self.settings.tracking:
            interval = time - self.last_edge
            if 4 * abs(interval - estimate) <= estimate:
                self.estimate = estimate + (interval - estimate) // 16
        self.seen_edge = True
        self.last_edge = time
        self.on_edge(time, level)

    def set_level(self, level):
        self.level = level

    def busy(self, time):
        return False


class UartLane(SampledLane):
    def __init__(self, pod, channel, settings, sink):
        super().__init__(pod, channel, settings, sink)
        self.armed = True
        self.candidate = None
        self.frame = None
        self.samples = []
        self.length = settings.uart_bits()

    def on_edge(self, time, level):
        if self.armed and level == 0:
            self.candidate = time

    def sample(self, time, level):
        if self.frame is not None:
            self.sink.count_bit(self.channel)
            self.samples.append(level)
            if len(self.samples) == self.length:
                self.finish(time)
            return
        if self.armed and self.candidate is not None:
            if level == 0:
                self.frame = Frame(self.pod, self.channel, UART, self.candidate)
                self.samples = [level]
                self.armed = False
                self.sink.count_bit(self.channel)
            self.candidate = None

    def finish(self, time):
        settings = self.settings
        data = self.samples[1:1 + settings.data_bits]
        value = 0
        for index, bit in enumerate(data):
            value |= bit << index
        frame = self.frame
        frame.data = [value]
        position = 1 + settings.data_bits
        parity_error = False
        if settings.parity in (1, 2):
            ones = sum(data) + self.samples[position]
            parity_error = (ones % 2) != (0 if settings.parity == 1 else 1)
            position += 1
        stops = self.samples[position:]
        if 0 in stops:
            frame.error(FRAMING)
        elif parity_error:
            frame.error(CHECK)
        self.close(time, by_edge=False)

    def close(self, time, by_edge):
        self.frame.end_time = time
        self.frame.by_edge = by_edge
        self.sink.emit(self.frame)
        self.frame = None
        self.samples = []
        self.armed = True

    def idle(self, time):
        self.candidate = None
        if self.frame is not None:
            self.frame.data = []
            self.frame.error(TRUNCATED)
            self.close(time, by_edge=False)

    def busy(self, time):
        if self.frame is not None or self.candidate is not None:
            return True
        return self.seen_edge and not (self.deadline < time)


class CanFramer:
    """Destuffing, field parsing and CRC of one CAN frame."""

    def __init__(self, frame):
        self.frame = frame
        self.raw_value = None
        self.raw_run = 0
        self.bits = []           # destuffed bits, start of frame first
        self.stuffed = True
        self.trailer = 0
        self.crc_mismatch = False

    def field(self, first, width):
        value = 0
        for bit in self.bits[first:first + width]:
            value = (value << 1) | bit
        return value

    def layout(self):
        """Positions of DLC end and data field once known."""
        if len(self.bits) < 14:
            return None
        ide = self.bits[13]
        if ide == 0:
            dlc_end = 19
            rtr = self.bits[12]
        else:
            if len(self.bits) < 33:
                return None
            dlc_end = 39
            rtr = self.bits[32]
        if len(self.bits) < dlc_end:
            return None
        dlc = self.field(dlc_end - 4, 4)
        data_bytes = 0 if rtr else min(dlc, 8)
        return ide, rtr, dlc, dlc_end, data_bytes

    def fill_bytes(self):
        layout = self.layout()
        if layout is None:
            self.frame.data = []
            return
        ide, rtr, dlc, dlc_end, data_bytes = layout
        if ide == 0:
            ident = self.field(1, 11)
            header = [(ide << 7) | (rtr << 6) | dlc, ident >> 8, ident & 0xFF]
        else:
            ident = (self.field(1, 11) << 18) | self.field(14, 18)
            header = [(ide << 7) | (rtr << 6) | dlc, (ident >> 24) & 0x1F,
                      (ident >> 16) & 0xFF, (ident >> 8) & 0xFF, ident & 0xFF]
        done = min(data_bytes, (len(self.bits) - dlc_end) // 8)
        data = [self.field(dlc_end + 8 * k, 8) for k in range(done)]
        self.frame.data = header + data

    def push(self, bit):
        """Take one raw bit. Returns True when the frame has ended."""
        if self.stuffed:
            if self.raw_run == 5:
                if bit == self.raw_value:
                    self.fill_bytes()
                    self.frame.error(STUFF)
                    return True
                self.raw_value = bit
                self.raw_run = 1
                if self.crc_done():
                    self.stuffed = False
                return False
            if bit == self.raw_value:
                self.raw_run += 1
            else:
                self.raw_value = bit
                self.raw_run = 1
            self.bits.append(bit)
            if self.crc_done():
                self.check_crc()
                if self.raw_run < 5:
                    self.stuffed = False
            return False
        return self.push_trailer(bit)

    def crc_done(self):
        layout = self.layout()
        if layout is None:
            return False
        return len(self.bits) >= layout[3] + 8 * layout[4] + 15

    def check_crc(self):
        layout = self.layout()
        crc_start = layout[3] + 8 * layout[4]
        expected = can_crc(self.bits[:crc_start])
        received = self.field(crc_start, 15)
        self.crc_mismatch = expected != received

    def push_trailer(self, bit):
        """Trailer bits: 1 CRC delimiter, 2 ACK slot, 3 ACK delimiter, 4 to 10 end of
        frame. The frame ends on a form error, a recessive slot or the last bit."""
        self.trailer += 1
        if self.trailer == 2:
            if bit == 0:
                return False
            code = NACK
        elif bit == 0:
            code = FRAMING
        elif self.trailer == 10:
            code = OK
        else:
            return False
        self.fill_bytes()
        if code != FRAMING and self.crc_mismatch:
            code = CHECK
        self.frame.error(code)
        return True

    def truncate(self):
        self.fill_bytes()
        self.frame.error(TRUNCATED)


class CanLane(SampledLane):
    def __init__(self, pod, channel, settings, sink):
        super().__init__(pod, channel, settings, sink)
        self.armed = True
        self.recessive = 0
        self.framer = None

    def on_edge(self, time, level):
        if self.armed and level == 0:
            self.armed = False
            self.recessive = 0
            if self.framer is not None:
                self.framer.truncate()
                self.close(time, by_edge=True)
            self.framer = CanFramer(Frame(self.pod, self.channel, CAN, time))

    def sample(self, time, level):
        if self.armed:
            return
        self.sink.count_bit(self.channel)
        if self.framer is not None:
            if self.framer.push(level):
                self.close(time, by_edge=False)
        if level == 1:
            self.recessive += 1
            if self.recessive >= 10:
                self.armed = True
        else:
            self.recessive = 0

    def close(self, time, by_edge):
        frame = self.framer.frame
        frame.end_time = time
        frame.by_edge = by_edge
        self.sink.emit(frame)
        self.framer = None

    def idle(self, time):
        self.armed = True
        if self.framer is not None:
            self.framer.truncate()
            self.close(time, by_edge=False)

    def busy(self, time):
        if self.framer is not None or not self.armed:
            return True
        return self.seen_edge and not (self.deadline < time)


# EDGE-CLOCKED CHANNELS (SPI, I2C)

class ClockedLane:
    def __init__(self, pod, channel, settings, sink):
        self.pod = pod
        self.channel = channel
        self.settings = settings
        self.sink = sink
        self.frame = None
        self.bits = []
        self.last_edge = None

    def related(self):
        return (self.channel,)

    def advance(self, time):
        if self.frame is None or self.last_edge is None:
            return
        deadline = self.last_edge + self.settings.idle
        if deadline < time:
            self.end(deadline, by_edge=False, idle=True)

    def note_edges(self, time, change):
        if any((change >> c) & 1 for c in self.related()):
            self.last_edge = time

    def busy(self, time):
        if self.frame is not None:
            return True
        return self.last_edge is not None and not (self.last_edge + self.settings.idle < time)


class SpiLane(ClockedLane):
    def related(self):
        return (self.channel, self.settings.clock, self.settings.select)

    def record(self, time, before, after, change):
        settings = self.settings
        select = settings.select
        clock = settings.clock
        if (change >> select) & 1 and (after >> select) & 1 == 0:
            if self.frame is not None:
                self.end(time, by_edge=True, idle=False)
            self.frame = Frame(self.pod, self.channel, SPI, time)
            self.bits = []
        sampling_level = 1 if settings.cpol == settings.cpha else 0
        if ((change >> clock) & 1 and (after >> clock) & 1 == sampling_level
                and (after >> select) & 1 == 0 and self.frame is not None):
            self.sink.count_bit(self.channel)
            self.bits.append(((before >> self.channel) & 1) ^ settings.invert)
        if (change >> select) & 1 and (after >> select) & 1 == 1 and self.frame is not None:
            self.end(time, by_edge=True, idle=False)
        self.note_edges(time, change)

    def end(self, time, by_edge, idle):
        frame = self.frame
        whole = len(self.bits) // 8
        values = []
        for index in range(min(whole, MAX_BYTES)):
            value = 0
            for bit in self.bits[8 * index:8 * index + 8]:
                value = (value << 1) | bit
            values.append(value)
        frame.data = values
        if whole > MAX_BYTES:
            frame.error(OVERLONG)
        if idle or len(self.bits) % 8:
            frame.error(TRUNCATED)
        frame.end_time = time
        frame.by_edge = by_edge
        self.sink.emit(frame)
        self.frame = None
        self.bits = []


class I2cLane(ClockedLane):
    def __init__(self, pod, channel, settings, sink):
        super().__init__(pod, channel, settings, sink)
        self.pending = None
        # the SCL channel's invert bit as it stands at this channel's restart
        self.clock_invert = sink.settings(settings.clock).invert

    def related(self):
        return (self.channel, self.settings.clock)

    def record(self, time, before, after, change):
        sda = self.channel
        scl = self.settings.clock
        invert = self.settings.invert
        sda_changed = (change >> sda) & 1
        sda_after = ((after >> sda) & 1) ^ invert
        scl_changed = (change >> scl) & 1
        scl_after = ((after >> scl) & 1) ^ self.clock_invert
        if sda_changed and sda_after == 0 and not scl_changed and scl_after == 1:
            if self.frame is not None:
                self.end(time, by_edge=True, idle=False)
            self.frame = Frame(self.pod, self.channel, I2C, time)
            self.bits = []
        if scl_changed and self.frame is not None:
            if scl_after == 1:
                self.pending = ((before >> sda) & 1) ^ invert
            elif self.pending is not None:
                self.sink.count_bit(self.channel)
                self.bits.append(self.pending)
                self.pending = None
        if sda_changed and sda_after == 1 and not scl_changed and scl_after == 1:
            if self.frame is not None:
                self.end(time, by_edge=True, idle=False)
        self.note_edges(time, change)

    def end(self, time, by_edge, idle):
        frame = self.frame
        groups = len(self.bits) // 9
        values = []
        for index in range(min(groups, MAX_BYTES)):
            group = self.bits[9 * index:9 * index + 9]
            value = 0
            for bit in group[:8]:
                value = (value << 1) | bit
            values.append(value)
        frame.data = values
        partial = idle or len(self.bits) % 9 != 0
        if partial:
            frame.code = TRUNCATED
        else:
            if groups >= 1 and self.bits[8] == 1:
                frame.error(NACK)
            if groups > MAX_BYTES:
                frame.error(OVERLONG)
        frame.end_time = time
        frame.by_edge = by_edge
        self.sink.emit(frame)
        self.frame = None
        self.bits = []
        self.pending = None


LANES = {UART: UartLane, CAN: CanLane, SPI: SpiLane, I2C: I2cLane}


# POD

class PodDecoder:
    """Decodes one pod's record stream under its pod registers."""

    def __init__(self, pod):
        self.pod = pod
        self.registers = [0] * 128
        self.levels = 0
        self.lanes = [None] * 8
        self.frames = []
        self.bits = 0
        self.bits_per_record = []
        self.channel_bits = [0] * 8
        self.index = None
        self.last_time = None
        self.trace_channels = set()
        for channel in range(8):
            self.restart(channel)

    def settings(self, channel):
        base = 4 * channel
        return Settings(self.registers[base], self.registers[base + 1], self.registers[base + 2])

    def restart(self, channel):
        settings = self.settings(channel)
        lane_class = LANES.get(settings.protocol)
        if lane_class is None:
            self.lanes[channel] = None
            return
        lane = lane_class(self.pod, channel, settings, self)
        if isinstance(lane, SampledLane):
            lane.set_level(((self.levels >> channel) & 1) ^ settings.invert)
            if channel in self.trace_channels:
                lane.trace = []
        self.lanes[channel] = lane

    def busy(self, channel, time):
        lane = self.lanes[channel]
        return lane is not None and lane.busy(time)

    def write(self, word, data, restart=True):
        masks = {0: 0x3FFFF, 1: 0xFFFFF, 2: 0xFFFFFF}
        if word < 32:
            field = word & 3
            if field == 3:
                return
            self.registers[word] = data & masks[field]
            if restart:
                self.restart(word >> 2)
        elif word == 32:
            self.registers[32] = data & 0xFFFF

    def count_bit(self, channel):
        self.bits += 1
        self.channel_bits[channel] += 1

    @property
    def guard(self):
        return self.registers[32]

    def emit(self, frame):
        frame.end_record = self.index
        self.frames.append(frame)

    def advance(self, time):
        for lane in self.lanes:
            if lane is not None:
                lane.advance(time)

    def process(self, index, record):
        timestamp = record & 0xFFFFFFFFFF
        level = (record >> 40) & 0xFF
        change = (record >> 48) & 0xFF
        if self.last_time is not None and timestamp < self.last_time:
            raise ValueError("pod %d record %d: timestamp goes back" % (self.pod, index))
        self.last_time = timestamp
        self.index = index
        self.bits = 0
        self.advance(timestamp)
        # A time mark's level field is not read
        if change == 0:
            level = self.levels
        before = self.levels
        self.levels = level
        for channel, lane in enumerate(self.lanes):
            if isinstance(lane, SampledLane):
                new_level = ((level >> channel) & 1) ^ lane.settings.invert
                if (change >> channel) & 1:
                    lane.edge(timestamp, new_level)
                else:
                    lane.set_level(new_level)
        for lane in self.lanes:
            if isinstance(lane, ClockedLane):
                lane.record(timestamp, before, level, change)
        self.bits_per_record.append(self.bits)

    def finish(self):
        self.index = None
        self.bits = 0
        self.advance(INFINITY)
        return self.frames
