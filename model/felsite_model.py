import argparse
import heapq
import sys

ANGLES = (32768, 19344, 10221, 5188, 2604, 1303, 652, 326, 163,
          81, 41, 20, 10, 5, 3, 1, 1, 0)

# name, address, width, reset value
REGISTERS = (
    ("FREQ_RATIO", 0x00, 4, 4),
    ("GAIN_1", 0x01, 8, 64),
    ("GAIN_2", 0x02, 8, 64),
    ("WEIGHTS", 0x03, 12, 0x124),
    ("AMP_THRESHOLD", 0x04, 16, 32),
    ("RESIDUAL_THRESHOLD", 0x05, 15, 8192),
    ("DEPTH_SCALE", 0x06, 16, 1499),
    ("CONTROL", 0x07, 3, 0x7),
)
REGISTER_AT = {address: (name, width) for name, address, width, _ in REGISTERS}

CORRECT, SAT_EXCLUDE, STATUS = 1, 2, 4

# status error bits
PROTECTION, MISMATCH, GEOMETRY, PACKET, GAP = 1, 2, 4, 8, 16

PACKET_HEADER = 0x4350
WRITE_TAG = 0b101010
STATUS_HEADER = 0xA5

LINE_SLOTS = 17
SLOT_WORDS = 640
REPLAY = 16
MAX_ROWS = 480

# memory schedule, clocks after the sav, per tile column c
STATS_UPDATE = 34   # pass-one read-modify-write at 32 c + 34
STATS_READ = 40     # smoother reads of column c at 32 c + 40
FIELD_WRITE = 89    # smoother write of field column c at 32 c + 89
FIELD_READ = -13    # pass-two fetch of column c at 32 c - 13, column 0 at 3

# output byte kinds
SYNC, BYTE, LAST, UNKNOWN = 0, 1, 2, 3


def default_registers():
    return {name: value for name, _, _, value in REGISTERS}


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sync_code(f, v, h):
    return (0x80 | f << 6 | v << 5 | h << 4 | (v ^ h) << 3 | (f ^ h) << 2
            | (f ^ v) << 1 | (f ^ v ^ h))


def guard(value):
    value &= 0x7F
    return (~value >> 6 & 1) << 7 | value


def encode_payload(payload):
    return [guard(payload >> 7 * k) for k in range(4)]


def result_payload(depth, amplitude, saturated, low_signal, unwrap_error):
    return (depth | amplitude << 14 | saturated << 25 | low_signal << 26
            | unwrap_error << 27)


def pack_pixel(i1, q1, i2, q2, ambient=0, sat1=0, sat2=0):
    return ((i1 & 0xFFF) | (q1 & 0xFFF) << 12 | (i2 & 0xFFF) << 24
            | (q2 & 0xFFF) << 36 | (ambient & 0x3FFF) << 48 | sat1 << 62
            | sat2 << 63)


def unpack_pixel(word):
    return (signed(word, 12), signed(word >> 12, 12), signed(word >> 24, 12),
            signed(word >> 36, 12), word >> 62 & 1, word >> 63 & 1)


def guarded_beat(payload):
    high, low = payload >> 7 & 0x7F, payload & 0x7F
    return (~high >> 6 & 1) << 15 | high << 8 | (~low >> 6 & 1) << 7 | low


def beat_payload(beat):
    if beat >> 15 & 1 == beat >> 14 & 1 or beat >> 7 & 1 == beat >> 6 & 1:
        return None
    return (beat >> 8 & 0x7F) << 7 | beat & 0x7F


# pass one

def tile_sums(samples, sat_exclude):
    sums = [[0, 0, 0], [0, 0, 0]]
    for i1, q1, i2, q2, sat1, sat2 in samples:
        for entry, i, q, sat in ((sums[0], i1, q1, sat1), (sums[1], i2, q2, sat2)):
            if sat and sat_exclude:
                continue
            entry[0] += i
            entry[1] += q
            entry[2] += 1
    return [tuple(entry) for entry in sums]


def add_sums(old, new):
    return (signed(old[0] + new[0], 18), signed(old[1] + new[1], 18),
            (old[2] + new[2]) & 0x7F)


# smoother

def split_weights(weights):
    return weights & 15, weights >> 4 & 15, weights >> 8 & 15


def scaled_field(total, gain, count):
    if count == 0:
        return 0
    magnitude = abs(total) * gain // (16 * count)
    return -magnitude if total < 0 else magnitude


def smoother_entry(grid, weights, gain):
    """grid[r][k] holds (SI, SQ, N) of the clamped neighbours, centre at [1][1]."""
    center, edge, corner = split_weights(weights)
    sum_i = sum_q = count = 0
    for r in range(3):
        for k in range(3):
            if r == 1 and k == 1:
                weight = center
            elif r == 1 or k == 1:
                weight = edge
            else:
                weight = corner
            si, sq, n = grid[r][k]
            sum_i += weight * si
            sum_q += weight * sq
            count += weight * n
    return scaled_field(sum_i, gain, count), scaled_field(sum_q, gain, count)


# interpolation and subtraction

def interpolation_point(x, y, columns):
    u = 2 * x - 7
    if u < 0:
        c0, ax = 0, 0
    else:
        c0, ax = u >> 4, u & 15
    if c0 >= columns - 1:
        c0, ax = columns - 1, 0
    if y < 8:
        t0, ay = 0, 0
    else:
        t0, ay = (y - 8) >> 3, (y - 8) & 7
    c1 = min(c0 + 1, columns - 1)
    t1 = t0 if y < 8 else t0 + 1
    return c0, c1, ax, t0, t1, ay


class Unknown(Exception):
    pass


def interpolate(x, y, columns, value):
    """value(t, c) gives the field entry of row t, column c; zero-weight entries are not read."""
    return interpolate_entries(x, y, columns, lambda t, c: (value(t, c),))[0]


def interpolate_entries(x, y, columns, value):
    c0, c1, ax, t0, t1, ay = interpolation_point(x, y, columns)

    def read(t, c):
        entry = value(t, c)
        if entry is None or None in entry:
            raise Unknown
        return entry

    def row(t):
        left = read(t, c0)
        if ax == 0:
            return [16 * a for a in left]
        right = read(t, c1)
        return [(16 - ax) * a + ax * b for a, b in zip(left, right)]

    upper = row(t0)
    if ay == 0:
        return [(8 * a) >> 7 for a in upper]
    lower = row(t1)
    return [((8 - ay) * a + ay * b) >> 7 for a, b in zip(upper, lower)]


# cordic and unwrapping

def cordic(ic, qc, n):
    if ic < 0:
        x, y, z = -ic, -qc, 1 << 17
    else:
        x, y, z = ic, qc, 0
    for i in range(n):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + ANGLES[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - ANGLES[i]
        x, y, z = signed(x, 20), signed(y, 20), z & 0x3FFFF
    return x, ((z + 2) >> 2) & 0xFFFF


def unwrap(p1, p2, m, scale, residual_threshold):
    m = m or 1
    difference = (m + 1) * p1 - m * p2
    k = (difference + 32768) >> 16
    residual = difference - 65536 * k
    wraps = -k if k <= 0 else m + 1 - k
    depth = min(((65536 * wraps + p2) * scale) >> 16, 16383)
    return depth, residual, abs(residual) > residual_threshold


def solve_pixel(word, offsets, settings, iterations):
    """offsets holds the interpolated field of I1, Q1, I2, Q2, or None for no correction."""
    i1, q1, i2, q2, sat1, sat2 = unpack_pixel(word)
    values = [16 * i1, 16 * q1, 16 * i2, 16 * q2]
    if offsets is not None and settings["CONTROL"] & CORRECT:
        values = [value - offset for value, offset in zip(values, offsets)]
    amplitude1, phase1 = cordic(values[0], values[1], iterations)
    amplitude2, phase2 = cordic(values[2], values[3], iterations)
    depth, _, unwrap_error = unwrap(phase1, phase2, settings["FREQ_RATIO"],
                                    settings["DEPTH_SCALE"],
                                    settings["RESIDUAL_THRESHOLD"])
    threshold = settings["AMP_THRESHOLD"]
    low_signal = (amplitude1 >> 4) < threshold or (amplitude2 >> 4) < threshold
    amplitude = min((amplitude1 + amplitude2) >> 7, 2047)
    return result_payload(depth, amplitude, sat1 | sat2, int(low_signal),
                          int(unwrap_error))


def status_bytes(status):
    number, columns, tile_rows, errors, writes = status
    payload = [number & 0x7F, number >> 7 & 0x7F, columns, tile_rows, errors, writes]
    return [STATUS_HEADER] + [guard(value) for value in payload]


# chip

class Frame:
    def __init__(self, number, pass_one):
        self.number = number
        self.width = 0
        self.columns = 0
        self.rows = 0
        self.accepted = True
        self.broken = False
        self.first_tile_row = None
        self.pass_one = pass_one
        self.smoother = None
        self.pass_two = None
        self.status = None


class Line:
    def __init__(self, number, cycle, f, v):
        self.number = number
        self.cycle = cycle
        self.f = f
        self.v = v
        self.open = True
        self.beats = []
        self.gap = False
        self.frame = None
        self.y = None
        self.active = False
        self.tile_row = None
        self.frame_end = None


class OutputLine:
    def __init__(self, epoch, number, cycle, head, tail, width, frame):
        self.epoch = epoch
        self.number = number
        self.cycle = cycle
        self.head = head
        self.tail = tail
        self.results = [None] * width
        self.frame = frame

    @property
    def items(self):
        items = list(self.head)
        # a frame found broken after some of its lines were sent has no specified results
        broken = self.frame is not None and self.frame.broken
        for result in self.results:
            if result is None or broken:
                items += [(UNKNOWN, 0, None)] * 4
            else:
                items += result
        return items + self.tail

    def __repr__(self):
        return f"OutputLine(epoch={self.epoch}, n={self.number}, results={len(self.results)})"


class Chip:
    def __init__(self, iterations=16):
        if not 13 <= iterations <= 18:
            raise ValueError("CORDIC_ITERATIONS must be 13 to 18")
        self.iterations = iterations
        self.forget()
        self.output = []
        self.unknown = []
        self.events = []
        self.sequence = 0
        self.epoch = -1
        self.reset()

    def forget(self):
        """Every SRAM reads as unwritten, as at power-on or after a BIST run."""
        self.line_buffer = [None] * (LINE_SLOTS * SLOT_WORDS)
        self.stats = [[None] * 256, [None] * 256]
        self.field = [None] * 256

    def reset(self):
        self.epoch += 1
        self.master = default_registers()
        self.window = (None, None, None)
        self.current = None
        self.lines = {}
        self.line_count = 0
        self.frame = None
        self.frame_count = 0
        self.next_tile_row = 0
        self.errors = 0
        self.writes = 0

    # receiver

    def clock(self, cycle, valid, beat):
        line = self.current
        if not valid:
            if line is not None and line.open:
                line.gap = True
            return
        if self.window == (0xFFFF, 0, 0):
            self.code(cycle, beat)
        elif line is not None and line.open:
            line.beats.append((beat, cycle))
        self.window = (self.window[1], self.window[2], beat)

    def drop_preamble(self):
        line = self.current
        if line is not None and line.open:
            del line.beats[-3:]

    def code(self, cycle, beat):
        xy = beat & 0xFF
        f, v, h = xy >> 6 & 1, xy >> 5 & 1, xy >> 4 & 1
        if beat >> 8 != xy or xy != sync_code(f, v, h):
            self.errors |= PROTECTION
            self.drop_preamble()
            return
        if h == 0:
            self.line_start(cycle, f, v)
        elif self.current is not None and self.current.open:
            self.drop_preamble()
            self.line_end(self.current)

    def line_start(self, cycle, f, v):
        previous = self.current
        if previous is not None:
            if previous.open:
                self.drop_preamble()
                self.line_end(previous)
            self.schedule(previous)
        self.advance(cycle + 3)

        line = Line(self.line_count, cycle, f, v)
        self.line_count += 1
        self.lines[line.number] = line
        self.lines.pop(line.number - REPLAY - 1, None)
        self.current = line

        if v == 0 and f == 1:
            if self.frame is not None:
                self.end_frame(None)
            self.frame_count = (self.frame_count + 1) & 0x3FFF
            self.frame = Frame(self.frame_count, dict(self.master))
        if v == 0 and self.frame is not None:
            frame = self.frame
            line.frame = frame
            line.y = frame.rows
            frame.rows += 1
            if line.y < MAX_ROWS and frame.accepted:
                line.active = True
                if line.y == 0:
                    frame.first_tile_row = self.next_tile_row
                if line.y % 8 == 0:
                    self.next_tile_row += 1
                line.tile_row = frame.first_tile_row + line.y // 8
        elif v == 1 and self.frame is not None:
            self.end_frame(line)

        # shadow copies
        smoothed = self.lines.get(line.number - 15)
        if smoothed is not None and smoothed.active and smoothed.y == 0:
            smoothed.frame.smoother = dict(self.master)
        replayed = self.lines.get(line.number - REPLAY)
        if replayed is not None and replayed.frame is not None and replayed.y == 0:
            replayed.frame.pass_two = dict(self.master)

    def end_frame(self, line):
        frame = self.frame
        self.frame = None
        if frame.rows < 16 or frame.rows % 8 or frame.rows > MAX_ROWS:
            self.errors |= GEOMETRY
            frame.broken = True
        tile_rows = min(frame.rows, MAX_ROWS) >> 3
        frame.status = (frame.number, frame.columns, tile_rows, self.errors,
                        self.writes & 0x7F)
        self.errors = 0
        self.writes = 0
        if line is not None:
            line.frame_end = frame
        else:
            frame.broken = True

    def line_end(self, line):
        line.open = False
        count, rest = divmod(len(line.beats), 4)
        frame = line.frame
        if line.gap:
            self.errors |= GAP
            if frame is not None:
                frame.broken = True
        if line.v == 0 and frame is not None:
            if line.y == 0:
                frame.width = count
                frame.columns = count >> 3
                if rest or not 64 <= count <= 640 or count % 8:
                    frame.accepted = False
                    line.active = False
                    line.tile_row = None
                    frame.first_tile_row = None
                    self.next_tile_row -= 1
                    self.errors |= GEOMETRY
            elif count != frame.width or rest:
                self.errors |= MISMATCH
                frame.broken = True
        elif line.v == 1:
            self.packet([beat for beat, _ in line.beats])

    def packet(self, beats):
        if not beats or beats[0] != PACKET_HEADER:
            return
        body = beats[1:]
        if len(body) % 2:
            self.errors |= PACKET
        for index in range(0, len(body) - 1, 2):
            first, second = beat_payload(body[index]), beat_payload(body[index + 1])
            if first is None or second is None or second & 0x3F != WRITE_TAG:
                self.errors |= PACKET
                continue
            address = first >> 8
            data = (first & 0xFF) << 8 | second >> 6
            if address in REGISTER_AT:
                name, width = REGISTER_AT[address]
                self.master[name] = data & ((1 << width) - 1)
                self.writes += 1

    # unit schedule

    def schedule(self, line, limit=None):
        """Queue every memory access of a closed line at its clock.  With limit set
        (a reset at that cycle) later accesses are dropped and no output line is made."""
        base = line.cycle
        number = line.number
        events = []

        if line.active:
            slot = SLOT_WORDS * (number % LINE_SLOTS)
            for x in range(min(len(line.beats) // 4, SLOT_WORDS)):
                events.append((base + 4 * x + 4, 4, self.line_buffer_write, (line, slot, x)))
            for c in range(min(line.frame.columns, 80)):
                events.append((base + 32 * c + STATS_UPDATE, 0, self.stats_update, (line, c)))

        smoothed = self.lines.get(number - 15)
        if smoothed is not None and smoothed.active and smoothed.y % 8 == 0:
            below = self.lines.get(number - 7)
            exists = below is not None and below.active and below.y == smoothed.y + 8
            s = smoothed.tile_row
            rows = (s - 1 if smoothed.y > 0 else s, s, s + 1 if exists else s)
            job = {"frame": smoothed.frame, "rows": rows, "slot": s % 2, "columns": {}}
            for c in range(smoothed.frame.columns):
                events.append((base + 32 * c + STATS_READ, 1, self.stats_read, (job, c)))
                events.append((base + 32 * c + FIELD_WRITE, 2, self.field_write, (job, c)))

        replayed = self.lines.get(number - REPLAY)
        output = None
        if limit is None:
            output = self.output_line(line, replayed)
            self.output.append(output)
        if output is not None and replayed is not None and replayed.active:
            frame = replayed.frame
            window = {}
            t0 = interpolation_point(0, replayed.y, frame.columns)[3]
            for c in range(frame.columns):
                when = 3 if c == 0 else 32 * c + FIELD_READ
                events.append((base + when, 3, self.field_read, (window, frame, t0, c)))
            slot = SLOT_WORDS * (replayed.number % LINE_SLOTS)
            for x in range(frame.width):
                events.append((base + 4 * x + 6, 5, self.solve,
                               (output, replayed, window, slot, x)))

        for when, order, action, arguments in events:
            if limit is None or when < limit:
                self.sequence += 1
                heapq.heappush(self.events, (when, order, self.sequence, action, arguments))

    def advance(self, limit):
        while self.events and self.events[0][0] < limit:
            _, _, _, action, arguments = heapq.heappop(self.events)
            action(*arguments)

    def line_buffer_write(self, line, slot, x):
        beats = line.beats[4 * x:4 * x + 4]
        word = sum(beat << 16 * k for k, (beat, _) in enumerate(beats))
        self.line_buffer[slot + x] = (word, beats[3][1])

    def stats_update(self, line, c):
        beats = line.beats[32 * c:32 * c + 32]
        if len(beats) < 32:
            return
        samples = []
        for x in range(8):
            word = sum(beat << 16 * k for k, (beat, _) in enumerate(beats[4 * x:4 * x + 4]))
            samples.append(unpack_pixel(word))
        sums = tile_sums(samples, line.frame.pass_one["CONTROL"] & SAT_EXCLUDE)
        entry = (line.tile_row % 3) * 80 + c
        for f in range(2):
            if line.y % 8 == 0:
                self.stats[f][entry] = sums[f]
            elif self.stats[f][entry] is not None:
                self.stats[f][entry] = add_sums(self.stats[f][entry], sums[f])

    def stats_read(self, job, c):
        job["columns"][c] = [[self.stats[f][(row % 3) * 80 + c] for row in job["rows"]]
                             for f in range(2)]

    def field_write(self, job, c):
        frame = job["frame"]
        last = frame.columns - 1
        columns = [job["columns"].get(k) for k in (max(c - 1, 0), c, min(c + 1, last))]
        settings = frame.smoother
        entry = []
        for f, gain in ((0, settings["GAIN_1"]), (1, settings["GAIN_2"])):
            if None in columns:
                # a neighbour column not read yet by this clock
                entry += [None, None]
                continue
            grid = [[columns[k][f][r] for k in range(3)] for r in range(3)]
            if any(cell is None for row in grid for cell in row):
                entry += [None, None]
            else:
                entry += [signed(value, 16) for value in
                          smoother_entry(grid, settings["WEIGHTS"], gain)]
        self.field[job["slot"] * 80 + c] = tuple(entry)

    def field_read(self, window, frame, t0, c):
        for t in (t0, t0 + 1):
            window[t, c] = self.field[((frame.first_tile_row + t) % 2) * 80 + c]

    def solve(self, output, replayed, window, slot, x):
        frame = replayed.frame
        stored = self.line_buffer[slot + x]
        payload = None
        cycle = None
        if stored is not None:
            word, cycle = stored
            try:
                offsets = interpolate_entries(x, replayed.y, frame.columns,
                                              lambda t, c: window.get((t, c)))
                payload = solve_pixel(word, offsets, frame.pass_two, self.iterations)
            except Unknown:
                pass
        if payload is None:
            self.unknown.append((self.epoch, replayed.number, x))
            output.results[x] = [(UNKNOWN, 0, None)] * 4
        else:
            encoded = encode_payload(payload)
            output.results[x] = ([(BYTE, byte, None) for byte in encoded[:3]]
                                 + [(LAST, encoded[3], cycle)])

    # formatter

    def output_line(self, line, replayed):
        active = replayed is not None and replayed.active
        f = int(active and replayed.y == 0)
        v = int(not active)
        head = [(SYNC, byte, None) for byte in (0xFF, 0x00, 0x00, sync_code(f, v, 0))]
        if not active and replayed is not None and replayed.frame_end is not None:
            frame = replayed.frame_end
            if frame.pass_two is not None and frame.pass_two["CONTROL"] & STATUS:
                head += [(SYNC, byte, None) for byte in status_bytes(frame.status)]
        tail = [(SYNC, byte, None) for byte in (0xFF, 0x00, 0x00, sync_code(f, v, 1))]
        width = replayed.frame.width if active else 0
        return OutputLine(self.epoch, line.number, line.cycle, head, tail, width,
                          replayed.frame if active else None)

    def finish(self):
        line = self.current
        if line is not None:
            if line.open:
                self.line_end(line)
            self.schedule(line)
            self.current = None
        self.advance(float("inf"))

    def halt(self, cycle):
        line = self.current
        if line is not None:
            self.schedule(line, limit=cycle)
        self.advance(cycle)
        self.events = []


def run(cycles, resets=(), iterations=16, bist=False):
    """cycles: (valid, beat) per clock; resets: (cycle, length) with rst_n low for
    cycles [cycle, cycle + length).  With bist set, each reset stands for the
    datapath reset of a BIST run, after which every SRAM reads as unwritten.
    Returns the chip, whose output holds the lines."""
    chip = Chip(iterations)
    starts = {}
    for start, length in resets:
        starts[start] = length
    skip_until = 0
    for cycle, (valid, beat) in enumerate(cycles):
        if cycle in starts:
            chip.halt(cycle)
            chip.reset()
            if bist:
                chip.forget()
            # no sav is taken that begins before the second edge after release
            skip_until = cycle + starts[cycle] + 2
        if cycle < skip_until:
            continue
        chip.clock(cycle, valid, beat)
    chip.finish()
    return chip


def flatten(lines):
    return [item for line in lines for item in line.items]


def read_stimulus(path):
    cycles = []
    with open(path) as handle:
        for text in handle:
            text = text.split("//")[0].strip()
            if text:
                value = int(text, 16)
                cycles.append((value >> 16 & 1, value & 0xFFFF))
    return cycles


def main():
    parser = argparse.ArgumentParser(description="expected host bytes of a stimulus")
    parser.add_argument("stimulus")
    parser.add_argument("--reset", action="append", default=[],
                        help="CYCLE:LENGTH of an rst_n pulse")
    parser.add_argument("--bist", action="store_true",
                        help="each reset is a BIST run, which overwrites every SRAM")
    parser.add_argument("--iterations", type=int, default=16)
    arguments = parser.parse_args()
    resets = [tuple(int(part) for part in text.split(":")) for text in arguments.reset]
    chip = run(read_stimulus(arguments.stimulus), resets, arguments.iterations, arguments.bist)
    last_epoch = chip.epoch
    for kind, byte, _ in flatten(line for line in chip.output if line.epoch == last_epoch):
        print(f"{kind:01X}{byte:02X}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
