import os

from .engine import frame_beats


def hex_line(value, digits):
    return "%0*x" % (digits, value)


def write_lines(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write(hex_line(value, digits) + "\n")
        handle.write("f" * digits + "\n")


def read_lines(path, digits):
    values = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line == "f" * digits:
                break
            values.append(int(line, 16))
    return values


def config_word(write):
    return ((write.flags << 68) | (write.pod << 64) | (write.index << 44)
            | (write.address << 32) | write.data)


def record_word(gap, record):
    if gap > 0xFFFF:
        raise ValueError("gap of %d cycles does not fit" % gap)
    return (gap << 64) | record


def beat_word(beat):
    data, user, last = beat
    return (last << 72) | (user << 64) | data


def latency_word(frame):
    return ((frame.kind << 92) | (frame.pod << 88) | (frame.mark << 64)
            | (int(frame.end_time) & 0xFFFFFFFFFF))


def restart_words(result):
    words = []
    for point in result.restarts:
        if point.kept > 0xFFFF or point.resumed > 0xFFFF or len(point.extra) > 0xFF:
            raise ValueError("pod %d record %d: restart outcome does not fit" % (
                point.pod, point.index))
        words.append((1 << 92) | (point.pod << 88) | (point.channel << 80)
                     | (point.index << 56) | (point.kept << 40) | (point.resumed << 24)
                     | (len(point.extra) << 16))
        for frame in point.extra:
            words += [(2 << 92) | beat_word(b) for b in frame_beats(frame)]

    # A chained pair lists its outcomes, each with its extra frames' beats, and then the
    # ranges of restart points, each naming the line of its outcome.
    for pair in result.pairs:
        lines = []
        for kept, resumed, extra in pair.outcomes:
            if kept > 0xFFFF or resumed > 0xFFFF or len(extra) > 0xFF:
                raise ValueError("pod %d channel %d: pair outcome does not fit" % (
                    pair.pod, pair.channel))
            lines.append(len(words))
            words.append((3 << 92) | (pair.pod << 88) | (pair.channel << 80) | (kept << 40)
                         | (resumed << 24) | (len(extra) << 16))
            for frame in extra:
                words += [(2 << 92) | beat_word(b) for b in frame_beats(frame)]
        for first, low, high, number in pair.ranges:
            if high > 0xFFFF:
                raise ValueError("pod %d channel %d: restart point %d does not fit" % (
                    pair.pod, pair.channel, high))
            words.append((4 << 92) | (pair.pod << 88) | (pair.channel << 80) | (first << 56)
                         | (low << 40) | (high << 24) | lines[number])
    return words


def write_case(directory, name, writes, streams, result):
    base = os.path.join(directory, name)
    write_lines(base + ".cfg.hex", [config_word(w) for w in writes], 18)
    for pod, stream in enumerate(streams):
        write_lines(base + ".rec%d.hex" % pod, [record_word(g, r) for g, r in stream], 20)
    beats = []
    for frame in result.frames:
        beats += [beat_word(b) for b in frame_beats(frame)]
    write_lines(base + ".exp.hex", beats, 19)
    write_lines(base + ".lat.hex", [latency_word(f) for f in result.frames], 24)
    if result.restarts or result.pairs:
        write_lines(base + ".alt.hex", restart_words(result), 24)
