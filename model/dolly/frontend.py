SLOT = 16   # timestamp units per clk_core cycle


def make_record(timestamp, level, change):
    return (change << 48) | (level << 40) | (timestamp & 0xFFFFFFFFFF)


def record_time(record):
    return record & 0xFFFFFFFFFF


def record_change(record):
    return (record >> 48) & 0xFF


class PodWave:
    """Levels of the eight channels of one pod as lists of transitions."""

    def __init__(self, idle=0xFF):
        self.initial = idle
        self.changes = [[] for _ in range(8)]

    def idle(self, channel, level):
        if self.changes[channel]:
            raise ValueError("channel %d: idle level set after traffic" % channel)
        self.initial = (self.initial & ~(1 << channel)) | (level << channel)

    def level(self, channel):
        if self.changes[channel]:
            return self.changes[channel][-1][1]
        return (self.initial >> channel) & 1

    def last_time(self, channel):
        if self.changes[channel]:
            return self.changes[channel][-1][0]
        return None

    def set(self, channel, time, level):
        time = int(round(time))
        if level == self.level(channel):
            return
        last = self.last_time(channel)
        if last is not None and time <= last:
            raise ValueError("channel %d: transition at %d not after %d" % (channel, time, last))
        self.changes[channel].append((time, level))

    def pulse(self, channel, time, width):
        """Inserts a short pulse away from the idle level into a quiet stretch."""
        changes = self.changes[channel]
        before = [c for c in changes if c[0] < time]
        after = [c for c in changes if c[0] > time + width]
        if len(before) + len(after) != len(changes):
            raise ValueError("channel %d: pulse at %d overlaps traffic" % (channel, time))
        level = before[-1][1] if before else (self.initial >> channel) & 1
        self.changes[channel] = before + [(time, 1 - level), (time + width, level)] + after

    def end_time(self):
        times = [c[-1][0] for c in self.changes if c]
        return max(times) if times else 0

    def records(self):
        events = {}
        for channel, changes in enumerate(self.changes):
            for time, level in changes:
                events.setdefault(time, []).append((channel, level))
        level = self.initial
        records = []
        for time in sorted(events):
            change = 0
            for channel, value in events[time]:
                change |= 1 << channel
                level = (level & ~(1 << channel)) | (value << channel)
            records.append(make_record(time, level, change))
        return records


def ceil_slot(time):
    return -(-time // SLOT) * SLOT


def realtime_stream(records, start, initial_level, end_mark=True):
    """Records with the time marks of a front end whose queue drains one record per
    clk_core cycle. Returns (gap, record) pairs with real-time gaps."""
    items = [(start, make_record(start, initial_level, 0))]
    slot = start
    level = initial_level
    for index, record in enumerate(records):
        time = record_time(record)
        slot = max(ceil_slot(time), slot + SLOT)
        items.append((slot, record))
        level = (record >> 40) & 0xFF
        following = record_time(records[index + 1]) if index + 1 < len(records) else None
        if following is None and not end_mark:
            continue
        if following is None or following > slot:
            items.append((slot + SLOT, make_record(slot, level, 0)))
            slot += SLOT
    stream = []
    previous = None
    for slot, record in items:
        gap = 0 if previous is None else (slot - previous) // SLOT - 1
        stream.append((gap, record))
        previous = slot
    return stream


def back_to_back_stream(records, start, initial_level):
    """Records with no gaps, opened and closed by a time mark."""
    stream = [(0, make_record(start, initial_level, 0))]
    for record in records:
        stream.append((0, record))
    last = record_time(records[-1]) if records else start
    level = (records[-1] >> 40) & 0xFF if records else initial_level
    stream.append((0, make_record(last, level, 0)))
    return stream
