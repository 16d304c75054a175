from .decode import can_crc


def draw_bits(wave, channel, start, bit_time, levels):
    for index, level in enumerate(levels):
        wave.set(channel, start + index * bit_time, level)
    return start + len(levels) * bit_time


# UART

def uart_levels(value, data_bits=8, parity=0, stop_bits=1, bad_parity=False, bad_stop=False):
    data = [(value >> k) & 1 for k in range(data_bits)]
    levels = [0] + data
    if parity in (1, 2):
        bit = sum(data) % 2
        if parity == 2:
            bit ^= 1
        if bad_parity:
            bit ^= 1
        levels.append(bit)
    stops = [1] * stop_bits
    if bad_stop:
        stops[-1] = 0
    return levels + stops


def uart(wave, channel, start, value, bit_time, data_bits=8, parity=0, stop_bits=1,
         invert=0, bad_parity=False, bad_stop=False):
    """One character; returns the time at which its last stop bit ends."""
    levels = uart_levels(value, data_bits, parity, stop_bits, bad_parity, bad_stop)
    return draw_bits(wave, channel, start, bit_time, [bit ^ invert for bit in levels])


def uart_control(data_bits=8, parity=0, stop_bits=1, invert=0, tracking=0):
    return (1 | (invert << 3) | ((data_bits - 5) << 12) | (parity << 14)
            | ((stop_bits - 1) << 16) | (tracking << 17))


# CAN

def can_fields(ident, data, extended=False, rtr=False, dlc=None):
    if dlc is None:
        dlc = len(data)
    bits = [0]
    if extended:
        bits += [(ident >> k) & 1 for k in range(28, 17, -1)]
        bits += [1, 1]
        bits += [(ident >> k) & 1 for k in range(17, -1, -1)]
        bits += [1 if rtr else 0, 0, 0]
    else:
        bits += [(ident >> k) & 1 for k in range(10, -1, -1)]
        bits += [1 if rtr else 0, 0, 0]
    bits += [(dlc >> k) & 1 for k in range(3, -1, -1)]
    if not rtr:
        for value in data[:min(dlc, 8)]:
            bits += [(value >> k) & 1 for k in range(7, -1, -1)]
    return bits


def can_stuff(bits):
    """Stuffed bit stream and the raw positions of the stuff bits."""
    out = []
    stuff_positions = []
    run_value = None
    run = 0
    for bit in bits:
        out.append(bit)
        if bit == run_value:
            run += 1
        else:
            run_value = bit
            run = 1
        if run == 5:
            stuff = 1 - bit
            stuff_positions.append(len(out))
            out.append(stuff)
            run_value = stuff
            run = 1
    return out, stuff_positions


def can_protected(ident, data, extended=False, rtr=False, dlc=None, crc_error=False,
                  crc_field=None):
    """Stuffed bits from start of frame to the last CRC bit, and the stuff positions.
    crc_field replaces the CRC that is sent."""
    fields = can_fields(ident, data, extended, rtr, dlc)
    crc = can_crc(fields)
    if crc_error:
        crc ^= 1
    if crc_field is not None:
        crc = crc_field
    return can_stuff(fields + [(crc >> k) & 1 for k in range(14, -1, -1)])


def can_frame_bits(ident, data, extended=False, rtr=False, dlc=None, ack=True,
                   crc_error=False, stuff_error=None, form_error=None, cut=None,
                   crc_field=None, error_flag=None):
    """Raw bits of one CAN frame from start of frame to the last end-of-frame bit.

    stuff_error: index into the list of stuff bits whose value is flipped.
    form_error: raw trailer position made dominant (1 CRC delimiter, 3 ACK delimiter,
    4 to 10 end of frame). error_flag: trailer position from which an error flag of six
    dominant bits and its eight recessive delimiter bits replace the trailer. cut: number
    of raw bits sent before the line goes recessive.
    """
    raw, stuff_positions = can_protected(ident, data, extended, rtr, dlc, crc_error,
                                         crc_field)
    if stuff_error is not None:
        position = stuff_positions[stuff_error]
        raw = raw[:position] + [raw[position - 1]]
        return raw
    trailer = [1, 0 if ack else 1, 1] + [1] * 7
    if form_error is not None:
        trailer[form_error - 1] = 0
        trailer = trailer[:form_error]
    if error_flag is not None:
        trailer = trailer[:error_flag - 1] + [0] * 6 + [1] * 8
    raw = raw + trailer
    if cut is not None:
        raw = raw[:cut]
    return raw


def can(wave, channel, start, bit_time, raw, invert=0):
    """Draws raw CAN bits; the line is left recessive. Returns the end time."""
    end = draw_bits(wave, channel, start, bit_time, [bit ^ invert for bit in raw])
    wave.set(channel, end, 1 ^ invert)
    return end


def can_glitched(wave, channel, start, bit_time, raw, run, width, invert=0):
    """Draws raw CAN bits like can(), but no level lasts longer than run bits without an
    edge: a pulse of width against the level ends on the bit boundary. A pulse shorter
    than half a bit holds no sample point and only restarts the idle time."""
    last = 0
    for index, bit in enumerate(raw):
        time = start + index * bit_time
        if index == 0 or bit != raw[index - 1]:
            wave.set(channel, time, bit ^ invert)
            last = index
        elif index - last >= run:
            wave.set(channel, time - width, (1 - bit) ^ invert)
            wave.set(channel, time, bit ^ invert)
            last = index
    end = start + len(raw) * bit_time
    wave.set(channel, end, 1 ^ invert)
    return end


def can_control(invert=0, tracking=0):
    return 4 | (invert << 3) | (tracking << 17)


# SPI

def spi_control(clock, select, mode, invert=0):
    cpol = (mode >> 1) & 1
    cpha = mode & 1
    return 2 | (invert << 3) | (clock << 4) | (select << 7) | (cpha << 10) | (cpol << 11)


def spi(wave, clock, select, lanes, mode, half, start, inverts=None, pause=(0, 0), lag=None):
    """One select period. lanes maps data channel to its bit list (MSB first bytes);
    every lane carries the same number of bits. pause (bit, delay) holds the clock still
    before that bit. With lag, each bit after the first changes lag units after the
    sampling edge of the bit before it instead of on the shifting edge. Returns the select
    rise time."""
    cpol = (mode >> 1) & 1
    cpha = mode & 1
    inverts = inverts or {}
    count = len(next(iter(lanes.values())))
    wave.set(clock, start - half, cpol)
    wave.set(select, start, 0)
    for index in range(count):
        leading = start + half + 2 * half * index
        if index >= pause[0]:
            leading += pause[1]
        trailing = leading + half
        if cpha == 0:
            change = start if index == 0 else leading - half
        else:
            change = leading
        if lag is not None and index > 0:
            change = sampled + lag
        sampled = trailing if cpha else leading
        for channel, bits in lanes.items():
            wave.set(channel, change, bits[index] ^ inverts.get(channel, 0))
        wave.set(clock, leading, 1 - cpol)
        wave.set(clock, trailing, cpol)
    end = start + 2 * half * count + half + pause[1]
    wave.set(select, end, 1)
    return end


def byte_bits(values, extra=()):
    bits = []
    for value in values:
        bits += [(value >> k) & 1 for k in range(7, -1, -1)]
    return bits + list(extra)


# I2C

def i2c_control(scl, invert=0):
    return 3 | (invert << 3) | (scl << 4)


class I2cBus:
    """I2C master on one SDA and SCL pair, quarter bit time q.

    SDA moves only while SCL is low, a quarter after SCL falls. STOP and repeated START
    are set up the same way and then need one more SCL rise, which carries no data."""

    def __init__(self, wave, sda, scl, quarter):
        self.wave = wave
        self.sda = sda
        self.scl = scl
        self.quarter = quarter
        self.clocked = False

    def start(self, time):
        """START from the idle bus."""
        q = self.quarter
        if self.wave.level(self.scl) != 1 or self.wave.level(self.sda) != 1:
            raise ValueError("START needs SCL and SDA high")
        self.wave.set(self.sda, time + q, 0)
        self.clocked = False
        return time + q

    def bit(self, time, value):
        q = self.quarter
        self.wave.set(self.scl, time + q, 0)
        self.wave.set(self.sda, time + 2 * q, value)
        self.wave.set(self.scl, time + 3 * q, 1)
        self.clocked = True
        return time + 3 * q

    def byte(self, time, value, ack):
        for k in range(7, -1, -1):
            time = self.bit(time, (value >> k) & 1)
        return self.bit(time, ack)

    def condition(self, time, level, hold):
        """SCL low with SDA set to level, SCL high for hold quarters, then SDA toggles."""
        q = self.quarter
        if self.clocked:
            time = self.bit(time, level)
        elif self.wave.level(self.sda) != level:
            raise ValueError("no clock to set SDA up with")
        self.wave.set(self.sda, time + hold * q, 1 - level)
        self.clocked = False
        return time + hold * q

    def stop(self, time, hold=1):
        """STOP after a byte, or straight after a START."""
        return self.condition(time, 0, hold)

    def restart(self, time, hold=1):
        """Repeated START after a byte."""
        return self.condition(time, 1, hold)
