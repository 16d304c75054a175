import os
import tempfile
import unittest

from model.dolly import (UART, SPI, I2C, CAN, OK, FRAMING, CHECK, TRUNCATED, OVERLONG,
                         NACK, STUFF, Frame, Predicates, Write, run, can_crc, frame_beats)
from model.dolly.frontend import PodWave, make_record, realtime_stream, back_to_back_stream
from model.dolly.encoders import (uart, uart_control, can, can_control, can_frame_bits,
                                  spi, spi_control, byte_bits, i2c_control, I2cBus)
from model.dolly import formats
from model.dolly.decode import PodDecoder

INITIAL = 0xF


def pod_write(channel, field, value, pod=0):
    return Write(0, INITIAL, 0, 0x800 + 0x200 * pod + 4 * (4 * channel + field), value)


def setup(channel, control, unit=0, idle=0, pod=0):
    return [pod_write(channel, 0, control, pod), pod_write(channel, 1, unit, pod),
            pod_write(channel, 2, idle, pod)]


def decode(writes, records, trace=()):
    """Records of pod 0 with the other pods idle; a time mark closes the stream."""
    last = records[-1] & 0xFFFFFFFFFF
    level = (records[-1] >> 40) & 0xFF
    stream = [(0, r) for r in records] + [(0, make_record(last, level, 0))]
    idle = [(0, make_record(0, 0xFF, 0))]
    return run(writes, [stream, idle, idle, idle], trace=trace)


def summary(frames):
    return [(f.channel, f.protocol, f.timestamp, f.code, list(f.data)) for f in frames]


class UartTest(unittest.TestCase):
    def test_0x55_sample_by_sample(self):
        # 8N1, U = 16: bit k starts at 1000 + 16k; 0x55 sends 1,0,1,0,... after the start bit
        records = [make_record(960, 0xFF, 0)]
        level = 0
        for time in range(1000, 1160, 16):
            records.append(make_record(time, 0xFE | level, 0x01))
            level ^= 1
        writes = setup(0, uart_control(), 16, 400)
        frames = decode(writes, records).frames
        self.assertEqual(summary(frames), [(0, UART, 1000, OK, [0x55])])
        self.assertEqual(frames[0].end_time, 1152)
        self.assertEqual(frame_beats(frames[0]), [
            (1000 | (1 << 45) | (1 << 48), 0x10, 0),
            (0x55, 0x10, 1)])

    def test_sample_points(self):
        from model.dolly.decode import PodDecoder
        decoder = PodDecoder(0)
        decoder.trace_channels.add(0)
        decoder.write(0, uart_control())
        decoder.write(1, 16)
        decoder.write(2, 400)
        decoder.process(0, make_record(960, 0xFF, 0))
        level = 0
        for index, time in enumerate(range(1000, 1160, 16)):
            decoder.process(index + 1, make_record(time, 0xFE | level, 0x01))
            level ^= 1
        decoder.finish()
        expected = [(1008, 0), (1024, 1), (1040, 0), (1056, 1), (1072, 0), (1088, 1),
                    (1104, 0), (1120, 1), (1136, 0), (1152, 1)]
        self.assertEqual(decoder.lanes[0].trace[:10], expected)
        # the line stays high: points go on every 16 units up to the deadline 1144 + 400
        self.assertEqual(decoder.lanes[0].trace[-1], (1536, 1))
        self.assertEqual(decoder.frames[0].end_record, None)

    def test_false_start(self):
        records = [make_record(900, 0xFF, 0),
                   make_record(2000, 0xFE, 0x01),     # falls
                   make_record(2004, 0xFF, 0x01),     # back up before the point at 2008
                   make_record(2100, 0xFE, 0x01),     # real start, 0x0F follows
                   make_record(2116, 0xFF, 0x01),     # data bits 0 to 3 high
                   make_record(2180, 0xFE, 0x01),     # data bits 4 to 7 low
                   make_record(2244, 0xFF, 0x01)]     # stop bit
        writes = setup(0, uart_control(), 16, 400)
        frames = decode(writes, records).frames
        self.assertEqual(summary(frames), [(0, UART, 2100, OK, [0x0F])])

    def test_glitch_longer_than_half_bit_starts(self):
        records = [make_record(900, 0xFF, 0),
                   make_record(2000, 0xFE, 0x01),
                   make_record(2010, 0xFF, 0x01)]     # point 2008 saw low: a character
        writes = setup(0, uart_control(), 16, 400)
        frames = decode(writes, records).frames
        self.assertEqual(summary(frames), [(0, UART, 2000, OK, [0xFF])])

    def test_parity_and_framing(self):
        wave = PodWave()
        time = uart(wave, 0, 1000, 0x41, 32, data_bits=7, parity=1)
        time = uart(wave, 0, time + 64, 0x41, 32, data_bits=7, parity=1, bad_parity=True)
        time = uart(wave, 0, time + 64, 0x41, 32, data_bits=7, parity=1, bad_stop=True)
        wave.set(0, time + 64, 1)
        time = uart(wave, 0, time + 200, 0x41, 32, data_bits=7, parity=1, bad_stop=True,
                    bad_parity=True)
        wave.set(0, time + 64, 1)
        # 0x41 has two ones, so even parity sends 0
        self.assertEqual(wave.changes[0][:4], [(1000, 0), (1032, 1), (1064, 0), (1224, 1)])
        writes = setup(0, uart_control(7, 1), 32, 32 * 16)
        frames = decode(writes, wave.records()).frames
        codes = [(f.code, f.data) for f in frames]
        self.assertEqual(codes, [(OK, [0x41]), (CHECK, [0x41]), (FRAMING, [0x41]),
                                 (FRAMING, [0x41])])

    def test_truncated_by_idle(self):
        records = [make_record(900, 0xFF, 0), make_record(1000, 0xFE, 0x01)]
        writes = setup(0, uart_control(), 16, 100)
        frames = decode(writes, records).frames
        self.assertEqual(summary(frames), [(0, UART, 1000, TRUNCATED, [])])
        self.assertEqual(frames[0].end_time, 1100)

    def test_edge_at_deadline(self):
        # idle 100: the rise at 1100 falls on the deadline, so it comes first and sets new
        # points; data bits 0 to 4 are low (1024 to 1088), bits 5 to 7 and the stop bit high
        # (1108, 1124, 1140, 1156)
        records = [make_record(900, 0xFF, 0), make_record(1000, 0xFE, 0x01),
                   make_record(1100, 0xFF, 0x01)]
        writes = setup(0, uart_control(), 16, 100)
        frames = decode(writes, records).frames
        self.assertEqual(summary(frames), [(0, UART, 1000, OK, [0xE0])])
        self.assertEqual(frames[0].end_time, 1156)
        # one unit later the deadline is passed first
        records[-1] = make_record(1101, 0xFF, 0x01)
        frames = decode(writes, records).frames
        self.assertEqual(summary(frames), [(0, UART, 1000, TRUNCATED, [])])
        self.assertEqual(frames[0].end_time, 1100)

    def test_low_stop_wins_over_parity(self):
        # 5E1, U = 16: start and data 0 to 4 low (1008 to 1088), parity high at 1104 (a
        # single one, so even parity fails), stop low at 1120
        records = [make_record(900, 0xFF, 0), make_record(1000, 0xFE, 0x01),
                   make_record(1096, 0xFF, 0x01), make_record(1112, 0xFE, 0x01),
                   make_record(1300, 0xFF, 0x01)]
        writes = setup(0, uart_control(5, 1), 16, 400)
        frames = decode(writes, records).frames
        self.assertEqual(summary(frames), [(0, UART, 1000, FRAMING, [0x00])])
        self.assertEqual(frames[0].end_time, 1120)
        # the same character with a high stop bit is a parity error
        frames = decode(writes, records[:3]).frames
        self.assertEqual(summary(frames), [(0, UART, 1000, CHECK, [0x00])])

    def test_formats(self):
        for bits, parity, stops in ((8, 0, 1), (7, 1, 1), (8, 2, 2), (5, 0, 1)):
            wave = PodWave()
            time = 1000
            values = [0x00, 0xFF, 0x15, 0x0A]
            for value in values:
                time = uart(wave, 0, time, value & ((1 << bits) - 1), 20, bits, parity, stops)
            writes = setup(0, uart_control(bits, parity, stops), 20, 20 * 16)
            frames = decode(writes, wave.records()).frames
            self.assertEqual([f.data[0] for f in frames],
                             [v & ((1 << bits) - 1) for v in values])
            self.assertTrue(all(f.code == OK for f in frames))

    def test_tracking(self):
        from model.dolly.decode import PodDecoder
        decoder = PodDecoder(0)
        decoder.write(0, uart_control(tracking=1))
        decoder.write(1, 160)
        decoder.write(2, 5000)
        decoder.process(0, make_record(100, 0xFF, 0))
        lane = decoder.lanes[0]
        steps = [(1000, 160), (1150, 160), (1320, 159), (1570, 159), (1720, 159)]
        level = 0
        for index, (time, estimate) in enumerate(steps):
            decoder.process(index + 1, make_record(time, 0xFE | level, 0x01))
            level ^= 1
            self.assertEqual(lane.step, estimate)
        # 150 after 160: floor(-10/16) = -1; 170 after 159: floor(11/16) = 0; 250 is
        # outside 4|I-U| <= U and leaves it; 150 after 159: floor(-9/16) = -1
        self.assertEqual(lane.estimate, 158)


class CanTest(unittest.TestCase):
    # Standard frame, identifier 0x123, DLC 1, data 0x00. CRC-15 by long division of the
    # 27 bits 0 00100100011 000 0001 00000000 times x^15 by 0xC599: remainder 0x6067.
    RAW = [0,
           0, 0, 1, 0, 0, 1, 0, 0, 0, 1, 1,
           0, 0, 0,
           0, 0, 1, 0, 1,                       # DLC with a stuff bit after DLC2
           0, 0, 0, 0, 0, 1, 0, 0, 0,           # data with a stuff bit after five zeros
           1, 1, 0, 0, 0, 0, 0, 1, 0, 1, 1, 0, 0, 1, 1, 1]   # CRC 0x6067, one stuff bit
    TRAILER = [1, 0, 1] + [1] * 7

    def test_crc_by_hand(self):
        bits = [0, 0, 0, 1, 0, 0, 1, 0, 0, 0, 1, 1, 0, 0, 0, 0, 0, 0, 1] + [0] * 8
        self.assertEqual(can_crc(bits), 0x6067)
        self.assertEqual(can_frame_bits(0x123, [0x00]), self.RAW + self.TRAILER)

    def test_standard_frame(self):
        wave = PodWave()
        end = can(wave, 1, 1000, 32, self.RAW + self.TRAILER)
        writes = setup(1, can_control(), 32, 640)
        frames = decode(writes, wave.records()).frames
        self.assertEqual(summary(frames), [(1, CAN, 1000, OK, [0x01, 0x01, 0x23, 0x00])])
        # 45 raw bits up to the CRC, so the ACK delimiter is raw bit 47 and the last
        # end-of-frame bit raw bit 54
        self.assertEqual(frames[0].end_time, 1000 + 54 * 32 + 16)
        self.assertEqual(end, 1000 + 55 * 32)

    def test_errors(self):
        bad_crc = self.RAW[:-1] + [0]
        header = [0x01, 0x01, 0x23, 0x00]
        # raw bits 45 CRC delimiter, 46 ACK slot, 47 ACK delimiter, 48 to 54 end of frame
        cases = [
            (bad_crc + self.TRAILER, CHECK, header, 54),
            (self.RAW + [1, 1, 1] + [1] * 7, NACK, header, 46),
            (bad_crc + [1, 1, 1] + [1] * 7, CHECK, header, 46),
            (self.RAW + [1, 1] + [0] * 6 + [1] * 8, NACK, header, 46),    # error flag
            (self.RAW + [0], FRAMING, header, 45),
            (bad_crc + [0], FRAMING, header, 45),
            (self.RAW + [0, 1], FRAMING, header, 45),       # recessive ACK slot after it
            (self.RAW + [1, 0, 0], FRAMING, header, 47),
            (self.RAW + [1, 0, 1, 1, 1, 0], FRAMING, header, 50),
            (self.RAW + [1, 0, 1] + [1] * 6 + [0], FRAMING, header, 54),
            (bad_crc + [1, 0, 1, 0], FRAMING, header, 48),  # form error wins over CHECK
            (self.RAW[:17] + [0], STUFF, [], 17),           # sixth equal bit in the DLC
            (self.RAW[:25] + [0], STUFF, [0x01, 0x01, 0x23], 25),
        ]
        for raw, code, data, last in cases:
            wave = PodWave()
            can(wave, 1, 1000, 32, raw)
            writes = setup(1, can_control(), 32, 640)
            frames = decode(writes, wave.records()).frames
            self.assertEqual([(f.code, f.data) for f in frames], [(code, data)], raw)
            self.assertEqual(frames[0].end_time, 1000 + last * 32 + 16, raw)

    def test_error_flags_then_next_frame(self):
        # after the ACK slot of an unacknowledged frame, or after a dominant end-of-frame
        # bit, an error flag, its delimiter and the intermission give more than ten
        # recessive samples, which arm the tracker for a frame that follows with no idle
        header = [0x01, 0x01, 0x23, 0x00]
        second = [0x01, 0x00, 0x55, 0x42]
        for first, code, last in [
                (can_frame_bits(0x123, [0x00], ack=False, error_flag=3), NACK, 46),
                (can_frame_bits(0x123, [0x00], error_flag=6), FRAMING, 50)]:
            wave = PodWave()
            end = can(wave, 1, 1000, 32, first)
            can(wave, 1, end + 3 * 32, 32, can_frame_bits(0x055, [0x42]))
            writes = setup(1, can_control(), 32, 640)
            frames = decode(writes, wave.records()).frames
            self.assertEqual(summary(frames), [(1, CAN, 1000, code, header),
                                               (1, CAN, end + 3 * 32, OK, second)])
            self.assertEqual(frames[0].end_time, 1000 + last * 32 + 16)

    # Identifier 0x100, DLC 1, data 0x0F: CRC 0x6CA0 ends in five zeros, so a stuff bit
    # follows the last CRC bit.
    STUFFED_TAIL = [0,
                    0, 0, 1, 0, 0, 0, 0, 0, 1, 0, 0, 0,     # stuff bit after five zeros
                    0, 0, 1, 0,                             # RTR, IDE, stuff, r0
                    0, 0, 0, 1,
                    0, 0, 0, 0, 1, 1, 1, 1,
                    1, 0, 1, 0, 1, 1, 0, 0, 1, 0, 1, 0, 0, 0, 0, 0,
                    1]                                      # stuff bit after the CRC

    def test_crc_by_division(self):
        def divide(bits):
            register = list(bits) + [0] * 15
            generator = [int(c) for c in "1100010110011001"]
            for index in range(len(bits)):
                if register[index]:
                    for offset, tap in enumerate(generator):
                        register[index + offset] ^= tap
            return int("".join(str(b) for b in register[-15:]), 2)
        message = [0, 0, 0, 1, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 1,
                   0, 0, 0, 0, 1, 1, 1, 1]
        self.assertEqual(divide(message), 0x6CA0)
        self.assertEqual(can_crc(message), 0x6CA0)
        self.assertEqual(divide(self.RAW[:12] + [0, 0, 0, 0, 0, 0, 1] + [0] * 8), 0x6067)
        self.assertEqual(can_frame_bits(0x100, [0x0F]), self.STUFFED_TAIL + self.TRAILER)

    def test_stuff_bit_after_crc(self):
        header = [0x01, 0x01, 0x00, 0x0F]
        cases = [
            (self.STUFFED_TAIL + self.TRAILER, OK, header, 55),
            # a sixth zero in place of the stuff bit
            (self.STUFFED_TAIL[:-1] + [0], STUFF, header, 45),
            # without the stuff bit the CRC delimiter is taken for it and the ACK slot
            # becomes a dominant CRC delimiter
            (self.STUFFED_TAIL[:-1] + self.TRAILER, FRAMING, header, 46),
        ]
        for raw, code, data, last in cases:
            wave = PodWave()
            can(wave, 1, 1000, 32, raw)
            writes = setup(1, can_control(), 32, 640)
            frames = decode(writes, wave.records()).frames
            self.assertEqual([(f.code, f.data) for f in frames], [(code, data)], raw)
            self.assertEqual(frames[0].end_time, 1000 + last * 32 + 16)

    def test_nack_with_recessive_crc_tail(self):
        # identifier 0x123, data 0x0C: CRC 0x4CAF ends in four ones; the frame ends on its
        # recessive ACK slot (raw bit 44), and the run reaches ten on the third end-of-frame
        # bit (raw bit 48), which arms the tracker, so a start of frame at raw bit 50 opens
        # the next frame
        raw = can_frame_bits(0x123, [0x0C], ack=False)
        self.assertEqual(raw[38:], [0, 1, 1, 1, 1] + [1, 1, 1] + [1] * 7)
        wave = PodWave()
        can(wave, 1, 1000, 16, raw[:50])
        can(wave, 1, 1000 + 50 * 16, 16, can_frame_bits(0x055, [0x42]))
        writes = setup(1, can_control(), 16, 320)
        frames = decode(writes, wave.records()).frames
        self.assertEqual(summary(frames), [
            (1, CAN, 1000, NACK, [0x01, 0x01, 0x23, 0x0C]),
            (1, CAN, 1800, OK, [0x01, 0x00, 0x55, 0x42])])
        self.assertEqual(frames[0].end_time, 1000 + 44 * 16 + 8)

    def test_edge_at_deadline(self):
        # idle of exactly five unit intervals: every stuff bit lands on a deadline, and
        # the deadline after the ACK delimiter's edge (raw bit 47) cuts the end of frame
        wave = PodWave()
        can(wave, 1, 1000, 32, self.RAW + self.TRAILER)
        writes = setup(1, can_control(), 32, 160)
        frames = decode(writes, wave.records()).frames
        self.assertEqual(summary(frames),
                         [(1, CAN, 1000, TRUNCATED, [0x01, 0x01, 0x23, 0x00])])
        self.assertEqual(frames[0].end_time, 1000 + 47 * 32 + 160)
        # the last end-of-frame sample is 7.5 unit intervals after that edge
        for idle, code in [(240, TRUNCATED), (241, OK)]:
            writes = setup(1, can_control(), 32, idle)
            frames = decode(writes, wave.records()).frames
            self.assertEqual(frames[0].code, code, idle)
        # a cut inside the end of frame wins over a CRC mismatch
        wave = PodWave()
        can(wave, 1, 1000, 32, self.RAW[:-1] + [0] + self.TRAILER)
        frames = decode(setup(1, can_control(), 32, 160), wave.records()).frames
        self.assertEqual((frames[0].code, frames[0].end_time), (TRUNCATED, 1000 + 47 * 32 + 160))
        # one unit less and the first run of five (raw bits 12 to 16) ends the frame
        writes = setup(1, can_control(), 32, 159)
        frames = decode(writes, wave.records()).frames
        self.assertEqual((frames[0].code, frames[0].data), (TRUNCATED, []))
        self.assertEqual(frames[0].end_time, 1000 + 12 * 32 + 159)

    def test_back_to_back_and_extended(self):
        wave = PodWave()
        end = can(wave, 1, 1000, 16, can_frame_bits(0x0ABCDEF1, [0x11, 0x22], extended=True))
        end = can(wave, 1, end + 3 * 16, 16, can_frame_bits(0x7F0, [], rtr=True, dlc=3))
        can(wave, 1, end + 3 * 16, 16, can_frame_bits(0x055, [1, 2, 3, 4, 5, 6, 7, 8], dlc=12))
        writes = setup(1, can_control(), 16, 320)
        frames = decode(writes, wave.records()).frames
        self.assertEqual([f.data for f in frames], [
            [0x82, 0x0A, 0xBC, 0xDE, 0xF1, 0x11, 0x22],
            [0x43, 0x07, 0xF0],
            [0x0C, 0x00, 0x55, 1, 2, 3, 4, 5, 6, 7, 8]])
        self.assertTrue(all(f.code == OK for f in frames))

    def test_start_on_third_intermission_bit(self):
        # the ACK delimiter, seven end-of-frame bits and two intermission bits are ten
        # recessive samples, which arm the tracker for a start of frame on the third
        # intermission bit; after one intermission bit the next frame is not seen
        first = can_frame_bits(0x123, [0x00])
        second = can_frame_bits(0x055, [0x42])
        for gap, expected in [(3, 2), (2, 2), (1, 1)]:
            wave = PodWave()
            end = can(wave, 1, 1000, 32, first)
            can(wave, 1, end + gap * 32, 32, second)
            frames = decode(setup(1, can_control(), 32, 1280), wave.records()).frames
            wanted = [(1, CAN, 1000, OK, [0x01, 0x01, 0x23, 0x00]),
                      (1, CAN, end + gap * 32, OK, [0x01, 0x00, 0x55, 0x42])]
            self.assertEqual(summary(frames), wanted[:expected], gap)

    def test_rearm_after_early_end(self):
        # a frame that ends on its recessive ACK slot re-arms on the tenth recessive sample
        # after the last dominant bit: a start of frame after nine is a bit of nothing
        raw = can_frame_bits(0x123, [0x0C], ack=False)
        for length, expected in [(49, 2), (48, 1)]:
            wave = PodWave()
            can(wave, 1, 1000, 16, raw[:length])
            can(wave, 1, 1000 + length * 16, 16, can_frame_bits(0x055, [0x42]))
            frames = decode(setup(1, can_control(), 16, 320), wave.records()).frames
            self.assertEqual(len(frames), expected, length)
            self.assertEqual(frames[0].code, NACK)

    def test_cut_by_idle(self):
        wave = PodWave()
        can(wave, 1, 1000, 32, self.RAW[:10])
        writes = setup(1, can_control(), 32, 5 * 32 + 8)
        frames = decode(writes, wave.records()).frames
        self.assertEqual([(f.code, f.data) for f in frames], [(TRUNCATED, [])])


class SpiTest(unittest.TestCase):
    def test_mode_0_by_hand(self):
        # select on channel 3, clock on 2, data on 0; 0xA5 sampled on rising clock edges
        wave = PodWave(idle=0xFB)
        wave.set(3, 1000, 0)
        bits = [1, 0, 1, 0, 0, 1, 0, 1]
        for index, bit in enumerate(bits):
            wave.set(0, 1000 + 32 * index, bit)
            wave.set(2, 1016 + 32 * index, 1)
            wave.set(2, 1032 + 32 * index, 0)
        wave.set(3, 1280, 1)
        writes = setup(0, spi_control(2, 3, 0), 0, 500)
        frames = decode(writes, wave.records()).frames
        self.assertEqual(summary(frames), [(0, SPI, 1000, OK, [0xA5])])
        self.assertTrue(frames[0].by_edge)

    def test_edge_at_deadline(self):
        # the clock pauses after four bits; with a delay of 484 its next rise (bit 4 sends
        # the same 0 as bit 3) is at 1628, exactly IDLE after the last fall at 1128
        for delay, code, data in ((484, OK, [0xA5]), (485, TRUNCATED, [])):
            wave = PodWave(idle=0xFB)
            wave.set(3, 1000, 0)
            for index, bit in enumerate([1, 0, 1, 0, 0, 1, 0, 1]):
                shift = delay if index >= 4 else 0
                wave.set(0, 1000 + 32 * index + shift, bit)
                wave.set(2, 1016 + 32 * index + shift, 1)
                wave.set(2, 1032 + 32 * index + shift, 0)
            wave.set(3, 1280 + delay, 1)
            writes = setup(0, spi_control(2, 3, 0), 0, 500)
            frames = decode(writes, wave.records()).frames
            self.assertEqual([(f.code, f.data) for f in frames], [(code, data)], delay)
        self.assertEqual(frames[0].end_time, 1628)

    def test_modes_and_lengths(self):
        for mode in range(4):
            wave = PodWave(idle=0xFF if mode >= 2 else 0xFB)
            lanes = {0: byte_bits([0xA5, 0x3C]), 1: byte_bits([0x0F, 0xF0])}
            end = spi(wave, 2, 3, lanes, mode, 20, 1000)
            lanes = {0: byte_bits([0x81], [1, 0, 1]), 1: byte_bits([0x7E], [0, 1, 0])}
            end = spi(wave, 2, 3, lanes, mode, 20, end + 200)
            lanes = {0: byte_bits(list(range(17))), 1: byte_bits(list(range(16)) + [0xAA])}
            spi(wave, 2, 3, lanes, mode, 20, end + 200)
            writes = (setup(0, spi_control(2, 3, mode), 0, 500)
                      + setup(1, spi_control(2, 3, mode, invert=1), 0, 500))
            frames = decode(writes, wave.records()).frames
            inverted = lambda values: [v ^ 0xFF for v in values]
            self.assertEqual([(f.channel, f.code, f.data) for f in frames], [
                (0, OK, [0xA5, 0x3C]), (1, OK, inverted([0x0F, 0xF0])),
                (0, TRUNCATED, [0x81]), (1, TRUNCATED, inverted([0x7E])),
                (0, OVERLONG, list(range(16))), (1, OVERLONG, inverted(list(range(16))))],
                "mode %d" % mode)

    def test_clock_and_select_invert_ignored(self):
        # only the data channel's invert applies: setting it on the clock or the select
        # channel changes nothing
        wave = PodWave(idle=0xFB)
        spi(wave, 2, 3, {0: byte_bits([0xA5, 0x3C])}, 0, 20, 1000)
        for clock, select in [(0, 0), (8, 0), (0, 8), (8, 8)]:
            writes = (setup(0, spi_control(2, 3, 0), 0, 500) + setup(2, clock)
                      + setup(3, select))
            frames = decode(writes, wave.records()).frames
            self.assertEqual(summary(frames), [(0, SPI, 1000, OK, [0xA5, 0x3C])],
                             (clock, select))

    def test_mode_mismatch_shifts(self):
        # mode 1 traffic read as mode 0 takes each bit on the edge that changes it, so it
        # sees the previous bit: the idle-high data line, then 0xA5 without its last bit
        wave = PodWave(idle=0xFB)
        spi(wave, 2, 3, {0: byte_bits([0xA5])}, 1, 20, 1000)
        writes = setup(0, spi_control(2, 3, 0), 0, 500)
        frames = decode(writes, wave.records()).frames
        self.assertEqual(frames[0].data, [0xD2])


def i2c_record(time, sda, scl, change):
    return make_record(time, 0x3F | (sda << 6) | (scl << 7), change)


class I2cTest(unittest.TestCase):
    def test_pending_bit_by_hand(self):
        from model.dolly.decode import PodDecoder
        decoder = PodDecoder(0)
        decoder.write(24, i2c_control(7))
        decoder.write(26, 400)
        lane = decoder.lanes[6]
        steps = [
            (i2c_record(900, 1, 1, 0x00), None, []),
            (i2c_record(1000, 0, 1, 0x40), None, []),     # START
            (i2c_record(1010, 0, 0, 0x80), None, []),     # SCL falls with nothing pending
            (i2c_record(1020, 1, 0, 0x40), None, []),
            (i2c_record(1030, 1, 1, 0x80), 1, []),        # rise samples a pending 1
            (i2c_record(1040, 1, 0, 0x80), None, [1]),    # fall takes it
            (i2c_record(1050, 0, 0, 0x40), None, [1]),
            (i2c_record(1060, 0, 1, 0x80), 0, [1]),
            (i2c_record(1070, 1, 1, 0x40), None, []),     # STOP drops the pending 0
        ]
        for index, (record, pending, bits) in enumerate(steps):
            decoder.process(index, record)
            self.assertEqual((lane.pending, lane.bits), (pending, bits), index)
        frames = decoder.finish()
        self.assertEqual(summary(frames), [(6, I2C, 1000, TRUNCATED, [])])
        self.assertEqual(frames[0].end_time, 1070)

    def test_standard_byte(self):
        wave = PodWave()
        bus = I2cBus(wave, 6, 7, 10)
        bus.stop(bus.byte(bus.start(1000), 0xA5, 0))
        # SDA moves a quarter after SCL falls; the STOP is led by one more SCL pulse
        self.assertEqual(wave.changes[7][:2], [(1020, 0), (1040, 1)])
        self.assertEqual(wave.changes[6][:2], [(1010, 0), (1030, 1)])
        self.assertEqual(wave.changes[7][-2:], [(1290, 0), (1310, 1)])
        self.assertEqual(wave.changes[6][-2:], [(1270, 0), (1320, 1)])
        writes = setup(6, i2c_control(7), 0, 400)
        result = decode(writes, wave.records())
        self.assertEqual(summary(result.frames), [(6, I2C, 1010, OK, [0xA5])])
        self.assertEqual(result.frames[0].end_time, 1320)
        self.assertEqual(result.channel_bits[0][6], 9)

    def test_inverted_scl(self):
        # the SCL channel's own invert bit gives the level that the I2C decoder reads, so a
        # bus seen through an inverting buffer decodes like a plain one. The I2C channel
        # takes the bit at its own restart, so the SCL channel is written first.
        wave = PodWave()
        bus = I2cBus(wave, 6, 7, 10)
        time = bus.byte(bus.byte(bus.byte(bus.start(1000), 0xA0, 0), 0x5A, 0), 0x33, 0)
        bus.stop(time)
        plain = [make_record(900, 0xFF, 0)] + wave.records()
        wanted = [(6, I2C, 1010, OK, [0xA0, 0x5A, 0x33])]
        for sda, scl in [(0, 1), (1, 1), (0, 0)]:
            flip = (sda << 6) | (scl << 7)
            records = [record ^ (flip << 40) for record in plain]
            writes = setup(7, scl << 3) + setup(6, i2c_control(7, invert=sda), 0, 400)
            frames = decode(writes, records).frames
            self.assertEqual(summary(frames), wanted, (sda, scl))
        # with the bit set on a plain SCL line, SDA moves while SCL reads high, so every
        # move is a START or a STOP and no frame holds a byte
        writes = setup(7, 0x8) + setup(6, i2c_control(7), 0, 400)
        frames = decode(writes, plain).frames
        self.assertTrue(frames)
        self.assertEqual([f.data for f in frames], [[]] * len(frames))
        # the bit written after the I2C channel's own restart is not taken, so the plain
        # line still decodes
        writes = setup(6, i2c_control(7), 0, 400) + setup(7, 0x8)
        frames = decode(writes, plain).frames
        self.assertEqual(summary(frames), wanted)

    def test_scl_held_high(self):
        wave = PodWave()
        bus = I2cBus(wave, 6, 7, 10)
        # after the acknowledge pulse SCL rises and stays high exactly up to the deadline
        time = bus.stop(bus.byte(bus.start(1000), 0xA0, 0), hold=40)
        self.assertEqual(wave.changes[6][-1], (time, 1))
        self.assertEqual(wave.changes[7][-1], (time - 400, 1))
        writes = setup(6, i2c_control(7), 0, 400)
        frames = decode(writes, wave.records()).frames
        self.assertEqual([(f.code, f.data, f.end_time) for f in frames], [(OK, [0xA0], time)])
        # a quarter later the deadline is passed first
        wave = PodWave()
        bus = I2cBus(wave, 6, 7, 10)
        time = bus.stop(bus.byte(bus.start(1000), 0xA0, 0), hold=41)
        frames = decode(writes, wave.records()).frames
        self.assertEqual([(f.code, f.data, f.end_time) for f in frames],
                         [(TRUNCATED, [0xA0], time - 10)])

    def test_stop_on_the_ninth_rise(self):
        # SCL never falls after the acknowledge bit, so that bit is only pending and the
        # STOP drops it with the whole group
        wave = PodWave()
        bus = I2cBus(wave, 6, 7, 10)
        time = bus.byte(bus.start(1000), 0xA0, 0)
        wave.set(6, time + 10, 1)
        writes = setup(6, i2c_control(7), 0, 400)
        frames = decode(writes, wave.records()).frames
        self.assertEqual([(f.code, f.data) for f in frames], [(TRUNCATED, [])])

    def test_nack_repeated_start_and_empty(self):
        wave = PodWave()
        bus = I2cBus(wave, 6, 7, 10)
        time = bus.start(1000)
        time = bus.byte(time, 0xA0, 1)        # address not acknowledged
        time = bus.restart(time)
        time = bus.byte(time, 0xA0, 0)
        time = bus.byte(time, 0x5A, 0)
        time = bus.stop(time)
        time = bus.stop(bus.start(time + 100))
        writes = setup(6, i2c_control(7), 0, 400)
        frames = decode(writes, wave.records()).frames
        self.assertEqual([(f.protocol, f.code, f.data) for f in frames], [
            (I2C, NACK, [0xA0]), (I2C, OK, [0xA0, 0x5A]), (I2C, OK, [])])
        self.assertEqual(frames[1].timestamp, frames[0].end_time)

    def test_stop_inside_a_byte(self):
        wave = PodWave()
        bus = I2cBus(wave, 6, 7, 10)
        time = bus.byte(bus.start(1000), 0xA0, 0)
        for value in (1, 1, 0):
            time = bus.bit(time, value)
        bus.stop(time)
        writes = setup(6, i2c_control(7), 0, 400)
        frames = decode(writes, wave.records()).frames
        self.assertEqual([(f.code, f.data) for f in frames], [(TRUNCATED, [0xA0])])

    def test_truncated_wins_over_nack(self):
        wave = PodWave()
        bus = I2cBus(wave, 6, 7, 10)
        time = bus.byte(bus.start(1000), 0xA0, 1)
        bus.bit(bus.bit(time, 1), 0)
        writes = setup(6, i2c_control(7), 0, 400)
        frames = decode(writes, wave.records()).frames
        self.assertEqual([(f.code, f.data) for f in frames], [(TRUNCATED, [0xA0])])

    def test_overlong(self):
        wave = PodWave()
        bus = I2cBus(wave, 6, 7, 10)
        time = bus.start(1000)
        for value in range(17):
            time = bus.byte(time, value, 0)
        bus.stop(time)
        writes = setup(6, i2c_control(7), 0, 400)
        frames = decode(writes, wave.records()).frames
        self.assertEqual([(f.code, f.data) for f in frames], [(OVERLONG, list(range(16)))])


class MatchTest(unittest.TestCase):
    def frame(self, data, protocol=CAN, channel=9):
        frame = Frame(channel // 8, channel % 8, protocol, 0)
        frame.data = list(data)
        return frame

    def predicates(self, value, mask, offset, line=0, protocols=0xF, channels=0xFFFFFFFF):
        state = Predicates()
        state.write(0x004, 1)
        state.write(0x100, value)
        state.write(0x104, mask)
        state.write(0x108, 1 | (offset << 2) | (line << 8) | (protocols << 16))
        state.write(0x10C, channels)
        return state

    def test_offset_and_count(self):
        frame = self.frame([0x10, 0x20, 0x30])
        self.assertEqual(self.predicates(0x30, 0xFF, 2, line=2).hits(frame), 4)
        self.assertEqual(self.predicates(0x00, 0xFF, 3).hits(frame), 0)      # at the count
        self.assertEqual(self.predicates(0x00, 0xFF, 15).hits(frame), 0)     # past it
        self.assertEqual(self.predicates(0x30, 0xFF, 2, line=3).hits(frame), 8)
        # mask bytes that are zero do not look at their byte, even past the count
        self.assertEqual(self.predicates(0x0030, 0x00FF, 2).hits(frame), 1)
        self.assertEqual(self.predicates(0x4030, 0xFFFF, 2).hits(frame), 0)
        self.assertEqual(self.predicates(0, 0, 15).hits(self.frame([])), 1)
        self.assertEqual(self.predicates(0x3020, 0xF0FF, 1).hits(frame), 1)
        self.assertEqual(self.predicates(0x3120, 0x0FFF, 1).hits(frame), 0)

    def test_masks_and_enable(self):
        frame = self.frame([0x55], protocol=UART, channel=9)
        self.assertEqual(self.predicates(0x55, 0xFF, 0, protocols=0x1).hits(frame), 1)
        self.assertEqual(self.predicates(0x55, 0xFF, 0, protocols=0xE).hits(frame), 0)
        self.assertEqual(self.predicates(0x55, 0xFF, 0, channels=1 << 9).hits(frame), 1)
        self.assertEqual(self.predicates(0x55, 0xFF, 0, channels=1 << 8).hits(frame), 0)
        state = self.predicates(0x55, 0xFF, 0)
        state.write(0x004, 0)
        self.assertEqual(state.hits(frame), 0)
        state = self.predicates(0x55, 0xFF, 0)
        state.write(0x108, 0)
        self.assertEqual(state.hits(frame), 0)


class StreamTest(unittest.TestCase):
    def test_time_marks_and_kinds(self):
        wave = PodWave()
        time = uart(wave, 0, 1000, 0x55, 32)
        uart(wave, 0, time + 5000, 0xAA, 32)
        stream = realtime_stream(wave.records(), 960, 0xFF)
        marks = [i for i, (_, r) in enumerate(stream) if (r >> 48) & 0xFF == 0]
        self.assertEqual(marks[0], 0)
        self.assertEqual(marks[-1], len(stream) - 1)
        writes = setup(0, uart_control(), 32, 800) + [Write(0, INITIAL, 0, 0x880, 128)]
        idle = [(0, make_record(0, 0xFF, 0))]
        result = run(writes, [stream, idle, idle, idle])
        first, second = result.frames
        self.assertEqual(first.kind, 1)        # the gap of 5000 units lets the timebase run
        self.assertEqual(second.kind, 1)
        self.assertEqual(second.mark, len(stream) - 1)
        self.assertTrue((stream[first.mark][1] >> 48) & 0xFF == 0)

    def test_channel_rewrite(self):
        wave = PodWave()
        uart(wave, 0, 1000, 0x41, 16)
        wave.set(7, 3000, 0)
        uart(wave, 0, 4000, 0xC1, 32)
        records = wave.records()
        stream = back_to_back_stream(records, 960, 0xFF)
        index = next(i for i, (_, r) in enumerate(stream) if r & 0xFFFFFFFFFF >= 4000)
        writes = setup(0, uart_control(), 16, 400) + [
            Write(0, 0, index, 0x804, 32), Write(0, 0, index, 0x800, uart_control(7, 1))]
        idle = [(0, make_record(0, 0xFF, 0))]
        frames = run(writes, [stream, idle, idle, idle]).frames
        self.assertEqual([(f.data, f.code) for f in frames], [([0x41], OK), ([0x41], CHECK)])

    def test_live_write_restart_points(self):
        # 0x00 back to back at U = 16: a restart drops exactly the one character that is
        # open there, none before the first start edge, and every other is decoded as before
        wave = PodWave()
        time = 1000
        for _ in range(6):
            time = uart(wave, 0, time, 0x00, 16)
        stream = back_to_back_stream(wave.records(), 960, 0xFF)
        writes = setup(0, uart_control(), 16, 320) + [Write(2, 0, 6, 0x800, uart_control())]
        idle = [(0, make_record(0, 0xFF, 0))]
        result = run(writes, [stream, idle, idle, idle])
        self.assertEqual(len(result.frames), 6)
        points = [(p.index, p.kept, p.resumed, len(p.extra)) for p in result.restarts]
        # record 2k + 1 is the start edge and 2k + 2 the rise of character k; character k
        # ends with the start edge of the next one, or with the closing time mark
        self.assertEqual(points, [(1, 6, 6, 0)] + [(index, (index - 2) // 2, index // 2, 0)
                                                   for index in range(2, 14)])

    def test_live_write_new_setting(self):
        # 0x0e in 8N1, then 0x55 in 7N1 after CH_CONTROL goes to seven data bits, with
        # 8N1 traffic on channel 1: every restart point gives the old setting up to it and
        # the new one from it on, as a full decoder run with the write there does
        wave = PodWave()
        uart(wave, 0, 1000, 0x0E, 16)
        uart(wave, 0, 1400, 0x55, 16, data_bits=7)
        time = 990
        while time < 1700:
            time = uart(wave, 1, time, 0xA5, 20) + 20
        stream = back_to_back_stream(wave.records(), 960, 0xFF)
        stop = next(i for i, (_, r) in enumerate(stream) if r & 0xFFFFFFFFFF > 1152)
        initial = setup(0, uart_control(), 16, 320) + setup(1, uart_control(), 20, 400)
        live = Write(2, 0, stop + 2, 0x800, uart_control(7))
        idle = [(0, make_record(0, 0xFF, 0))]
        result = run(initial + [live], [stream, idle, idle, idle])
        plain = [f for f in result.frames if f.channel == 0]
        self.assertEqual([(f.data, f.code) for f in plain], [([0x0E], OK), ([0x55], OK)])
        self.assertEqual(len([f for f in result.frames if f.channel == 1]), 4)

        def full_run(index):
            decoder = PodDecoder(0)
            for write in initial:
                decoder.write((write.address - 0x800) >> 2, write.data)
            for position, (_, record) in enumerate(stream):
                if position == index:
                    decoder.write(0, uart_control(7))
                decoder.process(position, record)
            return [(f.timestamp, f.code, f.data) for f in decoder.finish() if f.channel == 0]

        outcomes = {}
        for point in result.restarts:
            frames = plain[:point.kept] + point.extra + plain[point.resumed:]
            outcomes[point.index] = [(f.timestamp, f.code, f.data) for f in frames]
            self.assertEqual(outcomes[point.index], full_run(point.index), point.index)
        self.assertEqual(sorted(outcomes), list(range(max(1, stop - 14), len(stream))))
        # before the start edge 0x0e is read with seven data bits, whose stop bit is low
        start = next(i for i, (_, r) in enumerate(stream) if r & 0xFFFFFFFFFF == 1000)
        self.assertEqual(outcomes[start], [(1000, FRAMING, [0x0E]), (1400, OK, [0x55])])
        # the record past its stop sample completes it, so a restart just ahead of that
        # record drops it, and one after it leaves it whole
        self.assertEqual(outcomes[stop], [(1400, OK, [0x55])])
        self.assertEqual(outcomes[stop + 1], [(1000, OK, [0x0E]), (1400, OK, [0x55])])
        # after the last character the old setting takes the stop bit of 0x55 as data
        self.assertEqual(outcomes[len(stream) - 1], [(1000, OK, [0x0E]), (1400, OK, [0xD5])])

    def test_live_write_limits(self):
        wave = PodWave()
        uart(wave, 0, 1000, 0x0E, 16)
        stream = back_to_back_stream(wave.records(), 960, 0xFF)
        idle = [(0, make_record(0, 0xFF, 0))]
        # a second live write to one channel
        with self.assertRaises(ValueError):
            run(setup(0, uart_control(), 16, 320)
                + [Write(2, 0, 3, 0x800, uart_control(7)), Write(2, 0, 5, 0x804, 32)],
                [stream, idle, idle, idle])
        # a changed setting outside UART and CAN
        with self.assertRaises(ValueError):
            run(setup(0, uart_control(), 16, 320) + [Write(2, 0, 3, 0x800, spi_control(1, 2, 0))],
                [stream, idle, idle, idle])

    def test_chained_pair_points(self):
        # 8N1 at U = 16, then 7N1 at U = 20 after CH_CONTROL and a CH_UNIT write chained on
        # it: every listed pair of restart points gives the frames of a full decoder run
        # with the first write before record first and the second before record second
        wave = PodWave()
        time = 1000
        for value in (0x0E, 0xA5, 0x3C):
            time = uart(wave, 0, time, value, 16)
        for value in (0x55, 0x2A):
            time = uart(wave, 0, time, value, 20, data_bits=7)
        stream = back_to_back_stream(wave.records(), 960, 0xFF)
        index = next(i for i, (_, r) in enumerate(stream) if r & 0xFFFFFFFFFF >= 1320)
        initial = setup(0, uart_control(), 16, 320)
        pair = [Write(2, 0, index, 0x800, uart_control(7)), Write(6, 0, index, 0x804, 20)]
        idle = [(0, make_record(0, 0xFF, 0))]
        result = run(initial + pair, [stream, idle, idle, idle], pair_after=(3, 6))
        self.assertEqual(result.restarts, [])
        points = result.pairs[0]
        plain = [f for f in result.frames if f.channel == 0]

        def full_run(first, second):
            decoder = PodDecoder(0)
            for write in initial:
                decoder.write((write.address - 0x800) >> 2, write.data)
            for position, (_, record) in enumerate(stream):
                if position == first:
                    decoder.write(0, uart_control(7))
                if position == second:
                    decoder.write(1, 20)
                decoder.process(position, record)
            return [(f.timestamp, f.code, f.data) for f in decoder.finish() if f.channel == 0]

        listed = set()
        for first, low, high, number in points.ranges:
            kept, resumed, extra = points.outcomes[number]
            frames = [(f.timestamp, f.code, f.data)
                      for f in plain[:kept] + extra + plain[resumed:]]
            for second in range(low, high + 1):
                self.assertEqual(frames, full_run(first, second), (first, second))
                listed.add((first, second))
        lowest = max(1, index - 16)
        self.assertEqual(listed, {(first, second) for first in range(lowest, index + 4)
                                  for second in range(first, index + 7)})
        # restarts ahead of the whole stream read every character as 7N1 at U = 20
        self.assertNotEqual(full_run(lowest, lowest), full_run(lowest, index + 6))

    def test_chained_write_limits(self):
        wave = PodWave()
        uart(wave, 0, 1000, 0x0E, 16)
        stream = back_to_back_stream(wave.records(), 960, 0xFF)
        idle = [(0, make_record(0, 0xFF, 0))]
        initial = setup(0, uart_control(), 16, 320) + setup(1, uart_control(), 16, 320)
        # a chained write with no live write before it, to another channel, or at another
        # index
        for writes in ([Write(6, 0, 3, 0x804, 32)],
                       [Write(2, 0, 3, 0x800, uart_control(7)), Write(6, 0, 3, 0x814, 32)],
                       [Write(2, 0, 3, 0x800, uart_control(7)), Write(6, 0, 4, 0x804, 32)]):
            with self.assertRaises(ValueError):
                run(initial + writes, [stream, idle, idle, idle])
        # a pair whose second write keeps the value
        with self.assertRaises(ValueError):
            run(initial + [Write(2, 0, 3, 0x800, uart_control(7)), Write(6, 0, 3, 0x804, 16)],
                [stream, idle, idle, idle])

    def test_files(self):
        wave = PodWave()
        uart(wave, 0, 1000, 0x55, 16)
        stream = back_to_back_stream(wave.records(), 960, 0xFF)
        idle = [(0, make_record(0, 0xFF, 0))]
        writes = setup(0, uart_control(), 16, 400)
        result = run(writes, [stream, idle, idle, idle])
        with tempfile.TemporaryDirectory() as directory:
            formats.write_case(directory, "t", writes, [stream, idle, idle, idle], result)
            beats = formats.read_lines(os.path.join(directory, "t.exp.hex"), 19)
            self.assertEqual(beats, [(0x10 << 64) | 1000 | (1 << 45) | (1 << 48),
                                     (1 << 72) | (0x10 << 64) | 0x55])
            config = formats.read_lines(os.path.join(directory, "t.cfg.hex"), 18)
            self.assertEqual(config[0], (0xF << 64) | (0x800 << 32) | uart_control())
            with open(os.path.join(directory, "t.rec0.hex")) as handle:
                lines = handle.read().split()
            self.assertEqual(lines[-1], "f" * 20)
            self.assertEqual(len(lines), len(stream) + 1)


if __name__ == "__main__":
    unittest.main()
