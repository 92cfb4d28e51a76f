# Trigger-cell summer reference model

import bisect
import dataclasses
import itertools
import sys

TAPS = 8
PORTS = 4
CHANNELS_PER_PORT = 16
CHANNELS = PORTS * CHANNELS_PER_PORT
CELLS = 16
HISTORY_DEPTH = 8

START_BYTE = 0xA5
IDLE_BYTE = 0x00
DATA_BYTES = 44
SAMPLE_BITS = 22
FIRST_IDLE = 46
PAIR_SPACINGS = (47, 48, 49)

# Accepted start positions and their skips
START_WINDOWS = {47: 0, 48: 0, 49: 0, 95: 1, 96: 1, 97: 1, 143: 2, 144: 2, 145: 2}

SLOT_NS = 480
BYTE_NS = 10
CYCLE_NS = 7.5
DEADLINE_NS = 88 * CYCLE_NS
FRAME_BYTES = SLOT_NS // BYTE_NS
TIMEOUT_BYTES = 146

# The testbench sends idle bytes for at least 2 us after the last start byte
TAIL_BYTES = 200

# Arrival at the summer is known only to within a spread. An entry that meets
# no other port's entry waits for the synchronizer and at most one grant. One
# that meets other ports can wait behind up to about nine entries at the
# arbiter when all four ports are in phase.
QUIET_SPREAD_NS = 4 * CYCLE_NS
CONTENDED_SPREAD_NS = 105

MEMORY_COEF0 = 4
MEMORY_COEF1 = 5
MEMORY_CAL = 6
REGISTER_CONFIG = 3

WORD_BITS = 120


class UnsupportedCase(Exception):
    pass


# Integer arithmetic

def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


# Frame layout

def unpack_frame(data):
    if len(data) != DATA_BYTES:
        raise ValueError(f"frame data is {len(data)} bytes, not {DATA_BYTES}")
    stream = int.from_bytes(bytes(data), "little")
    samples = []
    for index in range(CHANNELS_PER_PORT):
        sample = (stream >> (SAMPLE_BITS * index)) & ((1 << SAMPLE_BITS) - 1)
        samples.append((sample & 0x3FF, sample >> 10))
    return samples


def pack_frame(samples):
    if len(samples) != CHANNELS_PER_PORT:
        raise ValueError("a frame holds 16 samples")
    stream = 0
    for index, (adc, tot) in enumerate(samples):
        if not (0 <= adc < 1 << 10 and 0 <= tot < 1 << 12):
            raise ValueError(f"sample {index} out of range: adc {adc}, tot {tot}")
        stream |= (adc | tot << 10) << (SAMPLE_BITS * index)
    return stream.to_bytes(DATA_BYTES, "little")


# Memory words

@dataclasses.dataclass(frozen=True)
class Calibration:
    pedestal: int = 0
    adc_gain: int = 0
    tot_gain: int = 0
    threshold: int = 0
    cell: int = 0
    spare: int = 0

    @classmethod
    def from_word(cls, word):
        return cls(
            pedestal=word & 0x3FF,
            adc_gain=(word >> 10) & 0xFFF,
            tot_gain=(word >> 22) & 0xFFF,
            threshold=(word >> 34) & 0x3FF,
            cell=(word >> 44) & 0xF,
            spare=(word >> 48) & 0xFFFF,
        )

    def word(self):
        fields = ((self.pedestal, 0, 10), (self.adc_gain, 10, 12), (self.tot_gain, 22, 12),
                  (self.threshold, 34, 10), (self.cell, 44, 4), (self.spare, 48, 16))
        word = 0
        for value, low, width in fields:
            if not 0 <= value < 1 << width:
                raise ValueError(f"calibration field at bit {low} out of range: {value}")
            word |= value << low
        return word


def coefficient_words(coefficients):
    values = list(coefficients) + [0] * (HISTORY_DEPTH - len(coefficients))
    words = []
    for group in (values[0:4], values[4:8]):
        word = 0
        for position, value in enumerate(group):
            if not -32768 <= value <= 32767:
                raise ValueError(f"coefficient out of range: {value}")
            word |= (value & 0xFFFF) << (16 * position)
        words.append(word)
    return words


def coefficients_from_words(coef0, coef1):
    return [signed(word >> (16 * position), 16) for word in (coef0, coef1) for position in range(4)]


# Correction arithmetic

def linear_value(adc, tot, calibration):
    if adc < calibration.threshold:
        return adc - calibration.pedestal
    return (tot * calibration.tot_gain + 128) >> 8


def align_history(history, gap, valid, fresh):
    if fresh or not valid or not 1 <= gap <= HISTORY_DEPTH:
        return [0] * HISTORY_DEPTH
    shift = gap - 1
    return [0] * shift + list(history[:HISTORY_DEPTH - shift])


def rounded_products(coefficients, aligned, taps=TAPS):
    products = sum(coefficients[k] * aligned[k] for k in range(taps))
    return (products + 8192) >> 14


def corrected_sample(linear, coefficients, aligned, taps=TAPS):
    return saturate(linear - rounded_products(coefficients, aligned, taps), 16)


def energy(corrected, adc_gain):
    return (corrected * adc_gain + 128) >> 8


def compress(total):
    if total <= 0:
        return 0
    if total < 8:
        return total
    if total >= 1 << 18:
        return 0x7F
    leading = total.bit_length() - 1
    return (leading - 2) << 3 | (total >> (leading - 3)) & 7


def expand(code):
    exponent = code >> 3
    mantissa = code & 7
    if exponent == 0:
        return mantissa
    return (8 + mantissa) << (exponent - 1)


def trigger_word(crossing, incomplete, deadline, codes):
    word = 0b11 << 6 | int(incomplete) << 5 | int(deadline) << 4 | crossing & 0xF
    for code in codes:
        word = word << 7 | code
    return word


class Channel:
    def __init__(self, calibration, coefficients):
        self.calibration = calibration
        self.coefficients = coefficients
        self.history = [0] * HISTORY_DEPTH
        self.last_crossing = 0
        self.valid = False

    def process(self, crossing, adc, tot, fresh, taps=TAPS):
        gap = (crossing - self.last_crossing) % 256
        aligned = align_history(self.history, gap, self.valid, fresh)
        linear = linear_value(adc, tot, self.calibration)
        corrected = corrected_sample(linear, self.coefficients, aligned, taps)
        self.history = [corrected] + aligned[:HISTORY_DEPTH - 1]
        self.last_crossing = crossing
        self.valid = True
        return corrected

    def history_words(self):
        return [(self.history[2 * m] & 0xFFFF) | (self.history[2 * m + 1] & 0xFFFF) << 16
                for m in range(4)]


# Receiver

@dataclasses.dataclass
class Entry:
    port: int
    crossing: int
    slot: int
    kind: str
    time: float
    data: bytes = b""
    fresh: bool = False
    energies: list = dataclasses.field(default_factory=list)
    cells: list = dataclasses.field(default_factory=list)
    windows: list = dataclasses.field(default_factory=list)

    def arrivals(self):
        if self.kind == "marker":
            return [self.time]
        return [self.time + BYTE_NS * (3 + (SAMPLE_BITS * k + SAMPLE_BITS - 1) // 8)
                for k in range(CHANNELS_PER_PORT)]


def port_bytes(frames):
    # Lay out frames one crossing apart
    if not frames:
        return b""
    stream = bytearray(FRAME_BYTES * max(frames) + TAIL_BYTES)
    for slot, (crossing, data) in frames.items():
        start = FRAME_BYTES * slot
        stream[start:start + 2 + DATA_BYTES] = bytes([START_BYTE, crossing]) + bytes(data)
    return bytes(stream)


def paired(stream, kept, second):
    # Look back 47 to 49 bytes for a kept first start byte
    for spacing in PAIR_SPACINGS:
        first = second - spacing
        if first < kept or stream[first] != START_BYTE:
            continue
        if any(stream[first + FIRST_IDLE:second]):
            continue
        if stream[second + 1] == (stream[first + 1] + 1) % 256:
            return True
    return False


def receive(port, frames, phase):
    stream = port_bytes(frames)
    entries = []
    state = "hunt"
    kept = 0
    start = number = skipped = last_slot = None

    def deliver(fresh):
        entries.append(Entry(port, stream[start + 1], start // FRAME_BYTES, "frame", start * BYTE_NS + phase,
                             stream[start + 2:start + 2 + DATA_BYTES], fresh=fresh))

    def mark(index, count):
        for offset in range(count):
            entries.append(Entry(port, (number + 1 + offset) % 256, last_slot + 1 + offset, "marker",
                                 (index + 1) * BYTE_NS + phase))

    for index, value in enumerate(stream):

        # Lock on a paired start byte
        if state == "hunt":
            if index and stream[index - 1] == START_BYTE and paired(stream, kept, index - 1):
                start = index - 1
                deliver(True)
                number = value
                last_slot = start // FRAME_BYTES
                state = "locked"
            continue

        # Check the number byte
        if state == "check":
            if value == (number + 1 + skipped) % 256:
                mark(index, skipped)
                deliver(False)
                number = value
                last_slot = start // FRAME_BYTES
                state = "locked"
            else:
                mark(index, 1)
                state = "hunt"
                kept = index
            continue

        # Watch the idle bytes
        position = index - start
        if position < FIRST_IDLE:
            continue
        if value == START_BYTE and position in START_WINDOWS:
            skipped = START_WINDOWS[position]
            start = index
            state = "check"
        elif value != IDLE_BYTE or position >= TIMEOUT_BYTES:
            mark(index, 1)
            state = "hunt"
            kept = index
    return entries


# Marker count

def marker_count(entries, overflows=0, count=0):
    # A full FIFO's marker reaches the arbiter as every other, so it counts too
    markers = sum(entry.kind == "marker" for entry in entries) + overflows
    return min(0xFFFF, count + markers)


# Arbiter

def later(crossing, other):
    # Numbers wrap at 256, a multiple of 8, so the low three bits order them across the wrap too
    return (crossing - other) % 8 in (1, 2, 3)


# Summer

def set_windows(entries):
    # An entry waits behind another port's entry only when that one is not later
    arrivals = sorted((time, entry.port, entry.crossing) for entry in entries for time in entry.arrivals())
    times = [time for time, _, _ in arrivals]
    for entry in entries:
        entry.windows = []
        for time in entry.arrivals():
            low = bisect.bisect_left(times, time - CONTENDED_SPREAD_NS)
            high = bisect.bisect_right(times, time + CYCLE_NS)
            contended = any(port != entry.port and not later(crossing, entry.crossing)
                            for _, port, crossing in arrivals[low:high])
            width = CONTENDED_SPREAD_NS if contended else QUIET_SPREAD_NS
            entry.windows.append((time, time + width))


def shifted(interval, offset):
    return (interval[0] + offset, interval[1] + offset)


def latest(intervals):
    return (max(i[0] for i in intervals), max(i[1] for i in intervals))


def hull_low(intervals):
    return (min(i[0] for i in intervals), min(i[1] for i in intervals))


def hull(intervals):
    return (min(i[0] for i in intervals), max(i[1] for i in intervals))


class Eligibility:
    def __init__(self):
        self.events = []

    def add(self, when, value):
        self.events.append((when, value))

    def at(self, when):
        before = sorted((e for e in self.events if e[0][1] < when[0]), key=lambda e: e[0])
        value = False
        for position, ((low, high), new) in enumerate(before):
            racing = any(earlier_high >= low and earlier != new
                         for (_, earlier_high), earlier in before[:position])
            value = None if racing else new
        possible = {value}
        possible |= {new for (low, high), new in self.events if high >= when[0] and low <= when[1]}
        return value if len(possible) == 1 else None


@dataclasses.dataclass
class Word:
    crossing: int
    slot: int
    incomplete: bool
    deadline: bool
    sums: list
    determinate: bool
    reason: str = ""

    @property
    def codes(self):
        return [compress(total) for total in self.sums]

    @property
    def value(self):
        return trigger_word(self.crossing, self.incomplete, self.deadline, self.codes)

    def hex(self):
        return f"{self.value:030x}"


@dataclasses.dataclass
class Outcome:
    incomplete: bool
    deadline: bool
    sums: tuple
    reasons: list
    close: tuple
    losses: dict
    reopened: bool


def close_bank(items, allowed, counted, opening, reference_port):
    deadline = shifted(opening, DEADLINE_NS)
    reasons = []

    # Admit entries that reach the open bank
    admitted = {}
    for port, entry in items.items():
        accepted = []
        for index, when in enumerate(entry.windows):
            if port not in allowed:
                if when[1] < opening[0]:
                    continue
                if when[0] <= opening[1]:
                    reasons.append(f"port {port} races the opening")
            accepted.append((when, index))
        admitted[port] = accepted

    # Find the completion of the counted ports
    completion = None
    if counted and all(p in items and len(admitted[p]) == len(items[p].windows) for p in counted):
        completion = latest([admitted[p][-1][0] for p in counted])

    # Close at completion or at the deadline
    by_deadline = True
    close = deadline
    if completion is not None:
        if completion[1] < deadline[0]:
            by_deadline = False
            close = completion
        elif completion[0] <= deadline[1]:
            reasons.append("completion races the deadline")
            close = hull([completion, deadline])

    # Sum what arrived before the close
    sums = [0] * CELLS
    delivered = [0] * PORTS
    reopened = False
    for port, accepted in admitted.items():
        entry = items[port]
        for when, index in accepted:
            if port not in counted or by_deadline:
                if when[1] >= close[0] and port == reference_port:
                    reopened = True
                if when[0] > close[1]:
                    continue
                if when[1] >= close[0]:
                    reasons.append(f"port {port} races the close")
            if entry.kind == "frame":
                sums[entry.cells[index]] += entry.energies[index]
                delivered[port] += 1

    # Drop counted ports that missed the deadline
    losses = {}
    for port in counted:
        missed = False
        if by_deadline:
            if port not in items:
                missed = True
            else:
                last = admitted[port][-1][0] if admitted[port] else None
                if last is None or len(admitted[port]) != len(items[port].windows):
                    missed = True
                elif last[0] > deadline[1]:
                    missed = True
                elif last[1] >= deadline[0]:
                    missed = None
        losses[port] = missed

    incomplete = any(count != CHANNELS_PER_PORT for count in delivered)
    return Outcome(incomplete, by_deadline, tuple(sums), reasons, close, losses, reopened)


def close_with_joins(items, allowed, counted, joins, opening, reference_port, excluded=frozenset()):
    # A port that becomes eligible while the bank is open is counted from then on. Where that
    # races the close, both closes are kept, so the word is checked only if they agree.
    outcome = close_bank(items, allowed, counted, opening, reference_port)
    for port, gain in sorted(joins.items()):
        if port in counted or port in excluded or gain[0] > outcome.close[1]:
            continue
        joined, racing = close_with_joins(items, allowed, counted | {port}, joins, opening, reference_port,
                                          excluded)
        if gain[1] < outcome.close[0]:
            return joined, racing
        missed, others = close_with_joins(items, allowed, counted, joins, opening, reference_port,
                                          excluded | {port})
        return joined + missed, racing | others | {port}
    return [outcome], set()


def joining_ports(gains, crossing, opening):
    # Find gains after the opening by frames one or two crossings older
    joins = {}
    for port in range(PORTS):
        windows = [gains.get((port, (crossing - lead) % 256)) for lead in (1, 2)]
        windows = [when for when in windows if when and when[1] >= opening[0]]
        if windows:
            first = min(windows)
            joins[port] = (max(first[0], opening[0]), first[1])
    return joins


SILENCE_NS = 192 * CYCLE_NS


def summer(entries, reference_port):
    set_windows(entries)
    eligibility = [Eligibility() for _ in range(PORTS)]
    gains = {}
    crossings = {}
    for entry in entries:
        if entry.kind == "frame":
            eligibility[entry.port].add(entry.windows[-1], True)
            gains[(entry.port, entry.crossing)] = entry.windows[-1]
        items = crossings.setdefault(entry.crossing, {})
        if entry.port in items:
            raise UnsupportedCase(f"crossing {entry.crossing:#04x} twice from port {entry.port}")
        items[entry.port] = entry

    order = sorted(crossings, key=lambda x: min(e.arrivals()[0] for e in crossings[x].values()))
    expected = None
    releases = []
    openings = []
    words = []
    for crossing in order:
        items = crossings[crossing]
        slot = min(entry.slot for entry in items.values())

        # Forget the expected number after three crossings without an opening
        if openings and expected is not None:
            first_arrival = min(e.arrivals()[0] for e in items.values())
            silence = first_arrival - openings[-1][1]
            if abs(silence - SILENCE_NS) <= CYCLE_NS:
                raise UnsupportedCase(f"crossing {crossing:#04x} races the expected number's time-out")
            if silence > SILENCE_NS:
                expected = None

        # Open a bank when the crossing lies in the window
        in_window = expected is not None and (crossing - expected) % 256 in (0, 1)
        allowed = {p for p in items if in_window or (expected is None and p == reference_port)}
        if not allowed:
            continue
        opening = hull_low([items[p].windows[0] for p in allowed])
        if openings and openings[-1][1] >= opening[0]:
            raise UnsupportedCase(f"crossing {crossing:#04x} opens in a race with the one before")
        if len(releases) >= 2 and releases[-2][1] >= opening[0]:
            raise UnsupportedCase(f"crossing {crossing:#04x} may find no free bank")
        expected = (crossing + 1) % 256
        openings.append(opening)

        # Close it once for each possible set of counted ports
        states = [eligibility[p].at(opening) for p in range(PORTS)]
        unknown = [p for p in range(PORTS) if states[p] is None]
        joins = joining_ports(gains, crossing, opening)
        outcomes = []
        racing = set()
        for choice in itertools.product((False, True), repeat=len(unknown)):
            counted = {p for p in range(PORTS) if states[p]}
            counted |= {p for p, chosen in zip(unknown, choice) if chosen}
            closes, joined_late = close_with_joins(items, allowed, counted, joins, opening, reference_port)
            outcomes += closes
            racing |= joined_late

        # Refuse a bank that the reference port could open twice
        if any(outcome.reopened for outcome in outcomes):
            raise UnsupportedCase(f"crossing {crossing:#04x}: an entry of the reference port after the close "
                                  "would open a second bank")

        # Keep the word when every possibility gives it
        reasons = []
        first = outcomes[0]
        for outcome in outcomes:
            reasons += outcome.reasons
        if any((o.incomplete, o.deadline, o.sums) != (first.incomplete, first.deadline, first.sums)
               for o in outcomes):
            reasons += [f"port {p} may or may not be counted" for p in sorted(set(unknown) | racing)]
        reasons = list(dict.fromkeys(reasons))
        words.append(Word(crossing, slot, first.incomplete, first.deadline, list(first.sums),
                          not reasons, "; ".join(reasons)))

        # Record eligibility lost at the deadline
        close = hull([o.close for o in outcomes])
        for port in range(PORTS):
            missed = {o.losses.get(port, False) for o in outcomes}
            if missed != {False}:
                eligibility[port].add(shifted(opening, DEADLINE_NS), False if missed == {True} else None)

        # Free the bank after it is handed over in order
        release = close if not releases else latest([close, releases[-1]])
        releases.append(shifted(release, CYCLE_NS))
    return words


# Case

@dataclasses.dataclass
class Case:
    memories: dict = dataclasses.field(default_factory=dict)
    registers: dict = dataclasses.field(default_factory=dict)
    phases: list = dataclasses.field(default_factory=lambda: [0] * PORTS)
    frames: dict = dataclasses.field(default_factory=dict)
    expects: list = dataclasses.field(default_factory=list)


def run(case, taps=TAPS):
    if not 6 <= taps <= 8:
        raise ValueError("TAPS must be 6 to 8")

    # Load calibration and coefficients
    channels = []
    for channel in range(CHANNELS):
        calibration = Calibration.from_word(case.memories.get((MEMORY_CAL, channel), 0))
        coefficients = coefficients_from_words(case.memories.get((MEMORY_COEF0, channel), 0),
                                               case.memories.get((MEMORY_COEF1, channel), 0))
        channels.append(Channel(calibration, coefficients))

    # Receive and correct each port in order
    entries = []
    for port in range(PORTS):
        frames = {slot: value for (p, slot), value in case.frames.items() if p == port}
        for entry in receive(port, frames, case.phases[port]):
            if entry.kind == "frame":
                for index, (adc, tot) in enumerate(unpack_frame(entry.data)):
                    channel = channels[CHANNELS_PER_PORT * port + index]
                    corrected = channel.process(entry.crossing, adc, tot, entry.fresh, taps)
                    entry.energies.append(energy(corrected, channel.calibration.adc_gain))
                    entry.cells.append(channel.calibration.cell)
            entries.append(entry)

    reference_port = case.registers.get(REGISTER_CONFIG, 0) & 3
    return summer(entries, reference_port)


def read_case(path):
    case = Case()
    state = "setup"
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            try:
                record = fields[0]
                if record == "mem" and state == "setup" and len(fields) == 4:
                    memory, word = int(fields[1]), int(fields[2])
                    if not (0 <= memory <= 6 and 0 <= word < CHANNELS and len(fields[3]) == 16):
                        raise ValueError
                    case.memories[(memory, word)] = int(fields[3], 16)
                elif record == "reg" and state == "setup" and len(fields) == 3 and len(fields[2]) == 4:
                    case.registers[int(fields[1])] = int(fields[2], 16)
                elif record == "start" and state == "setup" and len(fields) == 1:
                    state = "traffic"
                elif record == "phase" and state == "traffic" and len(fields) == 3:
                    port, phase = int(fields[1]), int(fields[2])
                    if not (0 <= port < PORTS and 0 <= phase < SLOT_NS):
                        raise ValueError
                    case.phases[port] = phase
                elif record == "frame" and state == "traffic" and len(fields) == 5:
                    port, slot, crossing = int(fields[1]), int(fields[2]), int(fields[3])
                    if not (0 <= port < PORTS and slot >= 0 and 0 <= crossing < 256
                            and len(fields[4]) == 2 * DATA_BYTES):
                        raise ValueError
                    case.frames[(port, slot)] = (crossing, bytes.fromhex(fields[4]))
                elif record == "expect" and state in ("traffic", "expect") and len(fields) == 3:
                    if len(fields[2]) != WORD_BITS // 4:
                        raise ValueError
                    state = "expect"
                    case.expects.append((int(fields[1]), int(fields[2], 16)))
                elif record == "end" and state in ("traffic", "expect") and len(fields) == 1:
                    state = "end"
                else:
                    raise ValueError
            except ValueError:
                raise ValueError(f"{path}:{number}: cannot parse: {line.strip()}") from None
    if state != "end":
        raise ValueError(f"{path}: no end record")
    return case


def case_markers(case):
    entries = []
    for port in range(PORTS):
        frames = {slot: value for (p, slot), value in case.frames.items() if p == port}
        entries += receive(port, frames, case.phases[port])
    return marker_count(entries)


def check_case(path, taps=TAPS):
    case = read_case(path)
    words = run(case, taps)
    print(f"  MARKER_COUNT {case_markers(case)} at the end")
    determinate = [(w.slot, w.value) for w in words if w.determinate]
    for word in words:
        status = "checked" if word.determinate else f"not checked ({word.reason})"
        print(f"  slot {word.slot:3d} crossing {word.crossing:3d} {word.hex()} {status}")
    if determinate != case.expects:
        for index, (got, want) in enumerate(itertools.zip_longest(determinate, case.expects)):
            if got != want:
                model_text = f"slot {got[0]} {got[1]:030x}" if got else "no word"
                file_text = f"slot {want[0]} {want[1]:030x}" if want else "no word"
                print(f"  mismatch at checked word {index}: model {model_text}, file {file_text}")
                break
        return False
    return True


def main(arguments):
    if not arguments:
        print("usage: tcs_model.py CASE.vec ...")
        return 2
    failed = 0
    for path in arguments:
        print(f"checking {path}")
        try:
            passed = check_case(path)
        except (ValueError, UnsupportedCase) as error:
            print(f"  {error}")
            passed = False
        print(f"  {'PASS' if passed else 'FAIL'}")
        failed += not passed
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
