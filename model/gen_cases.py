# Case generator for the trigger-cell summer

import argparse
import dataclasses
from fractions import Fraction
import functools
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import tcs_model as model

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE_FOLDER = os.path.join(REPOSITORY, "tests", "cases")


# Samples

def clamp(value, low, high):
    return max(low, min(high, value))


def channel_of(port, index):
    return model.CHANNELS_PER_PORT * port + index


def hunted_frame(rng, make_sample):
    # Draw the first frame without a 0xA5 byte, so that the cases keep their frames. A 0xA5
    # there cannot move the lock, because the second frame's start byte pairs first.
    while True:
        data = model.pack_frame([make_sample(rng, index) for index in range(model.CHANNELS_PER_PORT)])
        if model.START_BYTE not in data:
            return data


def noise_sample(rng, calibration):
    adc = clamp(calibration.pedestal + rng.randint(-6, 30), 0, min(1023, calibration.threshold - 1))
    return adc, rng.randint(0, 4095)


def workload_sample(rng, calibration):
    draw = rng.random()
    if draw < 0.6:
        return noise_sample(rng, calibration)
    if draw < 0.9:
        return rng.randint(calibration.pedestal, 1023), rng.randint(0, 4095)
    return rng.randint(calibration.threshold, 1023), rng.randint(0, 4095)


def random_calibration(rng):
    return model.Calibration(
        pedestal=rng.randint(16, 240),
        adc_gain=rng.randint(64, 1023),
        tot_gain=rng.randint(128, 2047),
        threshold=rng.randint(600, 1015),
        cell=rng.randrange(model.CELLS),
    )


def random_coefficients(rng):
    return [rng.randint(-6000, 6000) // tap for tap in range(1, model.HISTORY_DEPTH + 1)]


def undershoot_coefficients(fraction, decay):
    return [round(-fraction * decay ** (tap - 1) * (1 << 14)) for tap in range(1, model.HISTORY_DEPTH + 1)]


def undershoot_shapes():
    return {5: (Fraction(1, 10), Fraction(3, 5)), 40: (Fraction(2, 25), Fraction(7, 10))}


# TOT carries

FILLER_PEDESTAL = 500


def tot_rows(tot, tot_gain):
    # Add the TOT product's rows as the correction's carry-save tree does, down to its two
    # registered rows. The rounding constant 128 sits in bit 7 of row 8.
    mask = (1 << 24) - 1
    rows = [(tot_gain << row if tot >> row & 1 else 0) & mask for row in range(12)]
    rows[8] |= 1 << 7
    while len(rows) > 2:
        groups = max(0, min(len(rows) // 3, len(rows) - 2))
        merged = []
        for group in range(groups):
            x, y, z = rows[3 * group:3 * group + 3]
            merged += [x ^ y ^ z, ((x & y | x & z | y & z) & mask >> 1) << 1]
        rows = merged + rows[3 * groups:]
    return rows


def tot_rows_carry(tot, tot_gain):
    # Only a carry out of the two rows' low bytes exercises the correction's own sum of
    # those bytes. It depends on the low bytes of TOT and TOT gain alone, and random
    # products give it about once in 80.
    low_rows = tot_rows(tot & 0xFF, tot_gain & 0xFF)
    return (low_rows[0] & 0xFF) + (low_rows[1] & 0xFF) > 0xFF


@functools.lru_cache(maxsize=None)
def carrying_bytes(tot_gain_byte):
    return [byte for byte in range(256) if tot_rows_carry(byte, tot_gain_byte)]


def carrier_calibration(rng, cell):
    while True:
        tot_gain = rng.randint(128, 4095)
        if carrying_bytes(tot_gain & 0xFF):
            return model.Calibration(pedestal=rng.randint(16, 240), adc_gain=rng.randint(256, 511),
                                     tot_gain=tot_gain, threshold=rng.randint(600, 1015), cell=cell)


def carrier_sample(rng, calibration):
    # Draw a TOT whose product rows carry, at an energy below a random power of two up to 8192
    limit = 1 << rng.randint(5, 13)
    tots = [high << 8 | byte for byte in carrying_bytes(calibration.tot_gain & 0xFF) for high in range(16)]
    energies = {tot: model.energy(model.linear_value(1023, tot, calibration), calibration.adc_gain) for tot in tots}
    choices = [tot for tot in tots if 0 < energies[tot] <= limit] or [min(tots, key=energies.get)]
    return rng.randint(calibration.threshold, 1023), rng.choice(choices)


def boundary_samples(rng, calibrations, filler, members):
    # Redraw the carriers until the filler can bring the cell onto a code boundary
    for _ in range(100):
        samples = {channel: carrier_sample(rng, calibrations[channel]) for channel in members}
        total = 0
        for channel, (adc, tot) in samples.items():
            calibration = calibrations[channel]
            total += model.energy(model.linear_value(adc, tot, calibration), calibration.adc_gain)
        reach = range(max(1, total - FILLER_PEDESTAL), total + 1023 - FILLER_PEDESTAL)
        boundaries = [value for value in reach if model.compress(value) != model.compress(value - 1)]
        if boundaries:
            samples[filler] = (FILLER_PEDESTAL + rng.choice(boundaries) - total, rng.randint(0, 4095))
            return samples
    raise ValueError(f"no code boundary within reach of channel {filler}")


# Case assembly

class Builder:
    def __init__(self, name, seed, summary):
        self.name = name
        self.seed = seed
        self.summary = summary
        self.rng = random.Random(seed)
        self.case = model.Case()
        self.calibrations = [model.Calibration() for _ in range(model.CHANNELS)]
        self.coefficients = {}

    def set_phases(self, phases):
        self.case.phases = list(phases)

    def set_reference_port(self, port):
        self.case.registers[model.REGISTER_CONFIG] = port

    def add_frame(self, port, slot, crossing, samples):
        self.case.frames[(port, slot)] = (crossing % 256, model.pack_frame(samples))

    def add_start(self, base, reference):
        # Start the reference port one crossing ahead of the others. It is then
        # counted from the second crossing on, and no late entry of it can open
        # a second bank for a crossing that has closed.
        self.set_reference_port(reference)
        self.first_slot = {}
        for port in range(model.PORTS):
            hunt_slot = 0 if port == reference else 1
            self.add_hunted_frame(port, hunt_slot, base + hunt_slot)
            self.first_slot[port] = hunt_slot + 1

    def sends(self, port, slot):
        return slot >= self.first_slot[port]

    def add_hunted_frame(self, port, slot, crossing):
        def make_sample(rng, index):
            return noise_sample(rng, self.calibrations[channel_of(port, index)])
        self.case.frames[(port, slot)] = (crossing % 256, hunted_frame(self.rng, make_sample))

    def finish(self, taps):
        for channel, calibration in enumerate(self.calibrations):
            self.case.memories[(model.MEMORY_CAL, channel)] = calibration.word()
        for channel, values in self.coefficients.items():
            coef0, coef1 = model.coefficient_words(values)
            self.case.memories[(model.MEMORY_COEF0, channel)] = coef0
            if coef1:
                self.case.memories[(model.MEMORY_COEF1, channel)] = coef1
        self.taps = taps
        self.words = model.run(self.case, taps)
        return self

    def text(self):
        lines = ["# generated by model/gen_cases.py (do not edit)",
                 f"# case {self.name}, seed {self.seed}, TAPS {self.taps}"]
        lines += [f"# {line}" for line in self.summary]
        for (memory, word), value in sorted(self.case.memories.items()):
            lines.append(f"mem {memory} {word} {value:016x}")
        for address, value in sorted(self.case.registers.items()):
            lines.append(f"reg {address} {value:04x}")
        lines.append("start")
        for port, phase in enumerate(self.case.phases):
            lines.append(f"phase {port} {phase}")
        for (port, slot), (crossing, data) in sorted(self.case.frames.items(), key=lambda f: (f[0][1], f[0][0])):
            lines.append(f"frame {port} {slot} {crossing} {data.hex()}")
        for word in self.words:
            if word.determinate:
                lines.append(f"expect {word.slot} {word.hex()}")
            else:
                lines.append(f"# not checked: slot {word.slot} crossing {word.crossing} {word.hex()} ({word.reason})")
        lines.append("end")
        return "\n".join(lines) + "\n"


# Cases

def workload_case():
    builder = Builder("workload", 1, [
        "All four ports in phase with random calibration on all 64 channels and random",
        "coefficients on six. Crossing numbers wrap from 255 to 0.",
    ])
    rng = builder.rng
    builder.calibrations = [random_calibration(rng) for _ in range(model.CHANNELS)]
    builder.calibrations[7] = model.Calibration(pedestal=200, adc_gain=4095, tot_gain=4095, threshold=1000, cell=2)
    builder.calibrations[58] = model.Calibration(pedestal=1000, adc_gain=256, tot_gain=256, threshold=1023, cell=11)
    for port in range(model.PORTS):
        for index in rng.sample(range(model.CHANNELS_PER_PORT), 2 if port < 2 else 1):
            builder.coefficients[channel_of(port, index)] = random_coefficients(rng)
    base = 246
    builder.add_start(base, 0)
    for slot in range(1, 16):
        for port in range(model.PORTS):
            if not builder.sends(port, slot):
                continue
            samples = [workload_sample(rng, builder.calibrations[channel_of(port, index)])
                       for index in range(model.CHANNELS_PER_PORT)]
            builder.add_frame(port, slot, base + slot, samples)
    return builder


def tot_undershoot_case():
    builder = Builder("tot_undershoot", 2, [
        "TOT-range pulses on channels 5 and 40, each followed by eight undershoot crossings",
        "that the coefficients cancel. Channel 40 gets a second, ADC-range pulse on top of",
        "its undershoot. Channels 6 and 41 add a steady 1000 to the same cells, so any",
        "residual undershoot changes those cells' codes. Every other channel of ports 1 to 3",
        "sends TOT-range samples whose product rows carry out of their low bytes, three or",
        "four to each remaining cell, and a port 0 channel brings that cell's sum onto a",
        "compressor boundary, so a TOT value one count low changes the cell's code.",
    ])
    rng = builder.rng
    pulse_channels = (5, 6, 40, 41)
    builder.calibrations[5] = model.Calibration(pedestal=700, adc_gain=256, tot_gain=512, threshold=1000, cell=3)
    builder.calibrations[6] = model.Calibration(pedestal=100, adc_gain=1024, tot_gain=256, threshold=1000, cell=3)
    builder.calibrations[40] = model.Calibration(pedestal=650, adc_gain=384, tot_gain=400, threshold=990, cell=9)
    builder.calibrations[41] = model.Calibration(pedestal=100, adc_gain=1024, tot_gain=256, threshold=1000, cell=9)
    shapes = undershoot_shapes()
    for channel, (fraction, decay) in shapes.items():
        builder.coefficients[channel] = undershoot_coefficients(fraction, decay)
    builder.set_phases([0, 10, 20, 30])

    # Give each other cell one port 0 channel and the TOT channels of ports 1 to 3
    cells = [cell for cell in range(model.CELLS) if cell not in (3, 9)]
    fillers = {}
    for channel in range(model.CHANNELS_PER_PORT):
        if channel not in pulse_channels:
            cell = cells[len(fillers)]
            fillers[cell] = channel
            builder.calibrations[channel] = model.Calibration(
                pedestal=FILLER_PEDESTAL, adc_gain=256, tot_gain=256, threshold=1023, cell=cell)
    carriers = [channel for channel in range(model.CHANNELS_PER_PORT, model.CHANNELS)
                if channel not in pulse_channels]
    for position, channel in enumerate(carriers):
        builder.calibrations[channel] = carrier_calibration(rng, cells[position % len(cells)])

    # Describe the pulse channels' linear values by slot
    pulses = {5: {4: 6000}, 40: {5: 5100, 8: 400}}
    linear = {}
    for channel, peaks in pulses.items():
        fraction, decay = shapes[channel]
        for slot in range(1, 14):
            value = Fraction(0)
            for peak_slot, height in peaks.items():
                delay = slot - peak_slot
                if delay == 0:
                    value += height
                elif 1 <= delay <= model.HISTORY_DEPTH:
                    value -= fraction * decay ** (delay - 1) * height
            linear[(channel, slot)] = round(value)

    base = 17
    builder.add_start(base, 0)
    for slot in range(1, 14):
        samples = {}
        for channel in pulse_channels:
            calibration = builder.calibrations[channel]
            if channel in (6, 41):
                samples[channel] = (calibration.pedestal + 250, rng.randint(0, 4095))
            else:
                samples[channel] = pulse_sample(rng, calibration, linear[(channel, slot)])
        for cell, filler in fillers.items():
            members = [channel for channel in carriers if builder.calibrations[channel].cell == cell
                       and builder.sends(channel // model.CHANNELS_PER_PORT, slot)]
            samples.update(boundary_samples(rng, builder.calibrations, filler, members))
        for port in range(model.PORTS):
            if builder.sends(port, slot):
                frame = [samples[channel_of(port, index)] for index in range(model.CHANNELS_PER_PORT)]
                builder.add_frame(port, slot, base + slot, frame)
    return builder


def pulse_sample(rng, calibration, value):
    # Send large values in the TOT range and the rest as ADC counts.
    if calibration.pedestal + value < calibration.threshold:
        return calibration.pedestal + value, rng.randint(0, 4095)
    tot = (value * 256) // calibration.tot_gain
    return rng.randint(calibration.threshold, 1023), tot


CELL_TARGETS = [
    -1100, -1, 0, 1, 7, 8, 15, 16, 17, 31, 32, 100, 255, 256, 1000,
    4095, 4096, 65535, 65536, 131071, 131072, 200000, 262143, 262144, 274365,
    -700, 2, 9, 12345, 99999, 3, 47, 48, 1023, 1024, 2047, 2048, 8191, 8192, 16383,
    16384, 32767, 32768, 125000, -2, 6, 24, 40, 63, 64, 127, 128, 511, 512,
]


def random_sum(rng):
    if rng.random() < 0.15:
        return -rng.randint(1, 1100)
    exponent = rng.randint(0, 18)
    return min(274365, rng.randint(1 << exponent, (2 << exponent) - 1))


def split_target(rng, target):
    # Port 0's channel gives 8 per ADC count and 64 per TOT count, and each of
    # the other three gives 1 per count, from -100 to 4095.
    choices = [64 * tot for tot in range(4096) if -300 <= target - 64 * tot <= 3 * 4095]
    choices += [8 * count for count in range(-100, 900) if -300 <= target - 8 * count <= 3 * 4095]
    first = rng.choice(choices)
    rest = target - first
    parts = []
    for remaining in (3, 2, 1):
        low = max(-100, rest - 4095 * (remaining - 1))
        high = min(4095, rest + 100 * (remaining - 1))
        part = high if remaining == 1 else rng.randint(low, high)
        parts.append(part)
        rest -= part
    if rest != 0:
        raise ValueError(f"cannot split {target}")
    return [first] + parts


def energy_sample(rng, port, value):
    # Send a value as TOT counts where it fits, else as ADC counts
    if port == 0:
        if value % 64 == 0 and value >= 0 and (value > 8 * 899 or rng.random() < 0.5):
            return rng.randint(1000, 1023), value // 64
        return value // 8 + 100, rng.randint(0, 4095)
    if value >= 900 or (value >= 0 and rng.random() < 0.3):
        return rng.randint(1000, 1023), value
    return value + 100, rng.randint(0, 4095)


def cell_sums_case():
    builder = Builder("cell_sums", 3, [
        "Cell k holds channels k, 16+k, 32+k and 48+k. Cells 0 to 14 are given exact sums",
        "from -1100 to 274365, across the compressor's boundaries. Cell 15 has coefficients",
        "at full scale on channels 15 and 47, so its corrected samples saturate at both ends.",
    ])
    rng = builder.rng
    for channel in range(model.CHANNELS):
        port, cell = divmod(channel, model.CHANNELS_PER_PORT)
        gain = 2048 if port == 0 else 256
        builder.calibrations[channel] = model.Calibration(pedestal=100, adc_gain=gain, tot_gain=gain,
                                                          threshold=1000, cell=cell)
    builder.calibrations[15] = model.Calibration(pedestal=100, adc_gain=4095, tot_gain=4095, threshold=1000, cell=15)
    builder.coefficients[15] = [32767, -32768] * 4
    builder.coefficients[47] = [-32768] * 8
    builder.set_phases([0, 15, 30, 45])

    # Place the boundary sums where words are checked
    slots = range(1, 12)
    targets = {}
    boundary = iter(CELL_TARGETS)
    for slot in slots:
        for cell in range(15):
            targets[(slot, cell)] = next(boundary, None) if slot >= 4 else None
            if targets[(slot, cell)] is None:
                targets[(slot, cell)] = random_sum(rng)

    base = 120
    builder.add_start(base, 0)
    special = {15: [(1020, 4095), (100, 0), (100, 0), (1010, 2000), (0, 0), (100, 0), (1023, 4095),
                    (50, 0), (900, 0), (1000, 4095), (100, 0)],
               47: [(1000, 4095), (999, 0), (0, 0), (1000, 4095), (100, 0), (100, 0), (600, 0),
                    (1023, 1), (1000, 4095), (1000, 4095), (0, 0)]}
    for slot in slots:
        parts = {cell: split_target(rng, targets[(slot, cell)]) for cell in range(15)}
        for port in range(model.PORTS):
            if not builder.sends(port, slot):
                continue
            samples = []
            for index in range(model.CHANNELS_PER_PORT):
                channel = channel_of(port, index)
                if channel in special:
                    samples.append(special[channel][slot - 1])
                elif index == 15:
                    samples.append((rng.randint(0, 1023), rng.randint(0, 4095)))
                else:
                    samples.append(energy_sample(rng, port, parts[index][port]))
            builder.add_frame(port, slot, base + slot, samples)
    return builder


def lost_frames_case():
    builder = Builder("lost_frames", 4, [
        "Ports staggered by up to 115 ns, with port 2 as the reference. Port 0 loses the",
        "frame of slot 5, so its marker closes crossing 5 INCOMPLETE. Port 3 loses slots 9",
        "and 10, so crossing 9 closes at its deadline and port 3 is not counted for crossing",
        "11, which it still fills. Channels with coefficients on ports 0 and 3 show their",
        "history shifted by the missing crossings.",
    ])
    rng = builder.rng
    builder.calibrations = [random_calibration(rng) for _ in range(model.CHANNELS)]
    for channel in (3, 9, 12, 20, 49, 53, 60):
        builder.coefficients[channel] = [rng.randint(-5000, 5000) // tap for tap in range(1, 9)]
        builder.calibrations[channel] = dataclasses.replace(builder.calibrations[channel], threshold=1015)
    builder.set_phases([60, 115, 30, 0])

    base = 200
    lost = {(0, 5), (3, 9), (3, 10)}
    builder.add_start(base, 2)
    for slot in range(1, 16):
        for port in range(model.PORTS):
            if (port, slot) in lost or not builder.sends(port, slot):
                continue
            samples = []
            for index in range(model.CHANNELS_PER_PORT):
                channel = channel_of(port, index)
                calibration = builder.calibrations[channel]
                if channel in builder.coefficients:
                    level = calibration.pedestal + 100 + 60 * ((slot + channel) % 7)
                    samples.append((clamp(level, 0, 1014), rng.randint(0, 4095)))
                else:
                    samples.append(workload_sample(rng, calibration))
            builder.add_frame(port, slot, base + slot, samples)
    return builder


def late_losses_case():
    builder = Builder("late_losses", 6, [
        "Frames lost after every place of the history holds a sample, port 2 the reference.",
        "Port 0 loses slots 11, 16 and 21, port 1 slots 13, 14 and 18, and port 3 slots 12,",
        "17 and 23. The next frames arrive with gaps of 2, and of 3 on port 1 at crossing 75,",
        "and the missed crossings fall on all eight places. Each cell has one channel of a",
        "losing port with large samples and coefficients on all eight taps, so a place that",
        "is not zeroed for a missed crossing changes that cell's code in later words.",
    ])
    rng = builder.rng

    # Give every cell one channel of a losing port, with taps on all eight places
    loud = {0: range(0, 5), 1: range(5, 11), 3: range(11, 16)}
    for channel in range(model.CHANNELS):
        port, index = divmod(channel, model.CHANNELS_PER_PORT)
        builder.calibrations[channel] = model.Calibration(
            pedestal=rng.randint(16, 240), adc_gain=256, tot_gain=rng.randint(128, 2047), threshold=1015,
            cell=index)
        if index in loud.get(port, ()):
            builder.coefficients[channel] = [rng.choice((-1, 1)) * rng.randint(1500, 4000)
                                             for _ in range(model.HISTORY_DEPTH)]
    builder.set_phases([60, 115, 30, 0])

    # Lose frames from slot 11 on, at least nine crossings after each port's first
    base = 60
    lost = {(0, 11), (0, 16), (0, 21), (1, 13), (1, 14), (1, 18), (3, 12), (3, 17), (3, 23)}
    builder.add_start(base, 2)
    for slot in range(1, 27):
        for port in range(model.PORTS):
            if (port, slot) in lost or not builder.sends(port, slot):
                continue
            samples = []
            for index in range(model.CHANNELS_PER_PORT):
                calibration = builder.calibrations[channel_of(port, index)]
                if channel_of(port, index) in builder.coefficients:
                    samples.append((calibration.pedestal + rng.randint(350, 650), rng.randint(0, 4095)))
                else:
                    samples.append(noise_sample(rng, calibration))
            builder.add_frame(port, slot, base + slot, samples)
    return builder


CASES = [workload_case, tot_undershoot_case, cell_sums_case, lost_frames_case, late_losses_case]


def generate(folder, taps=model.TAPS):
    os.makedirs(folder, exist_ok=True)
    written = []
    for make_case in CASES:
        builder = make_case().finish(taps)
        path = os.path.join(folder, builder.name + ".vec")
        with open(path, "w") as handle:
            handle.write(builder.text())
        checked = sum(word.determinate for word in builder.words)
        print(f"wrote {os.path.relpath(path)}: {len(builder.case.memories)} mem records, "
              f"{len(builder.case.frames)} frames, {checked} words expected, "
              f"{len(builder.words) - checked} not checked")
        written.append(path)
    return written


def main():
    parser = argparse.ArgumentParser(description="Write the trigger-cell summer's case files.")
    parser.add_argument("--out", default=CASE_FOLDER, help="folder for the .vec files")
    parser.add_argument("--taps", type=int, default=model.TAPS, help="TAPS of the design under test")
    arguments = parser.parse_args()
    generate(arguments.out, arguments.taps)
    return 0


if __name__ == "__main__":
    sys.exit(main())
