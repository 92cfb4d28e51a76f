# Reference model unit tests

import contextlib
import io
import os
import sys
import tempfile
import unittest
from unittest import mock

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gen_cases
import tcs_model as model


class FrameTest(unittest.TestCase):
    def test_first_sample_all_ones(self):
        samples = model.unpack_frame(bytes([0xFF, 0xFF, 0x3F]) + bytes(41))
        self.assertEqual(samples[0], (1023, 4095))
        self.assertEqual(samples[1:], [(0, 0)] * 15)

    def test_second_sample_starts_at_bit_22(self):
        # Stream bit 22 is bit 6 of data byte 2
        self.assertEqual(model.unpack_frame(bytes([0, 0, 0x40]) + bytes(41))[1], (1, 0))

    def test_fourth_sample_adc(self):
        # Sample 3 starts at stream bit 66, bit 2 of data byte 8
        data = bytes(8) + bytes([0x04]) + bytes(35)
        self.assertEqual(model.unpack_frame(data)[3], (1, 0))

    def test_last_sample_tot_top_bit(self):
        # Stream bit 351 is bit 7 of data byte 43
        self.assertEqual(model.unpack_frame(bytes(43) + bytes([0x80]))[15], (0, 2048))

    def test_pack_inverts_unpack(self):
        samples = [(37 * k % 1024, 291 * k % 4096) for k in range(16)]
        self.assertEqual(model.unpack_frame(model.pack_frame(samples)), samples)


class MemoryWordTest(unittest.TestCase):
    def test_calibration_fields(self):
        calibration = model.Calibration(pedestal=0x155, adc_gain=0xABC, tot_gain=0x123,
                                        threshold=0x2AA, cell=0xD, spare=0xBEEF)
        self.assertEqual(calibration.word(), 0xBEEFDAA848EAF155)
        self.assertEqual(model.Calibration.from_word(0xBEEFDAA848EAF155), calibration)

    def test_coefficient_layout(self):
        words = model.coefficient_words([1, -1, 32767, -32768, 0, 0, 0, 2])
        self.assertEqual(words, [0x80007FFFFFFF0001, 0x0002000000000000])
        self.assertEqual(model.coefficients_from_words(*words), [1, -1, 32767, -32768, 0, 0, 0, 2])


class LinearValueTest(unittest.TestCase):
    calibration = model.Calibration(pedestal=100, tot_gain=300, threshold=600)

    def test_adc_range(self):
        self.assertEqual(model.linear_value(500, 4095, self.calibration), 400)
        self.assertEqual(model.linear_value(599, 0, self.calibration), 499)

    def test_threshold_selects_tot(self):
        self.assertEqual(model.linear_value(600, 1000, self.calibration), 1172)

    def test_range_ends(self):
        self.assertEqual(model.linear_value(1023, 4095, model.Calibration(tot_gain=4095, threshold=1)), 65504)
        self.assertEqual(model.linear_value(0, 0, model.Calibration(pedestal=1023, threshold=1023)), -1023)


class CorrectionTest(unittest.TestCase):
    history = [1, 2, 3, 4, 5, 6, 7, 8]

    def test_alignment_by_gap(self):
        self.assertEqual(model.align_history(self.history, 1, True, False), self.history)
        self.assertEqual(model.align_history(self.history, 3, True, False), [0, 0, 1, 2, 3, 4, 5, 6])
        self.assertEqual(model.align_history(self.history, 8, True, False), [0] * 7 + [1])

    def test_alignment_clears(self):
        for gap, valid, fresh in ((9, True, False), (0, True, False), (1, False, False), (1, True, True)):
            self.assertEqual(model.align_history(self.history, gap, valid, fresh), [0] * 8)

    def test_rounding_half_up(self):
        aligned = [1, 0, 0, 0, 0, 0, 0, 0]
        self.assertEqual(model.rounded_products([8192] + [0] * 7, aligned), 1)
        self.assertEqual(model.rounded_products([8191] + [0] * 7, aligned), 0)
        self.assertEqual(model.rounded_products([-8192] + [0] * 7, aligned), 0)
        self.assertEqual(model.rounded_products([-8193] + [0] * 7, aligned), -1)

    def test_undershoot_tap(self):
        self.assertEqual(model.corrected_sample(1000, [-1638] + [0] * 7, [6000] + [0] * 7), 1600)

    def test_taps_parameter(self):
        coefficients = [0] * 6 + [16384, 16384]
        aligned = [0] * 6 + [100, 200]
        self.assertEqual(model.corrected_sample(500, coefficients, aligned, taps=8), 200)
        self.assertEqual(model.corrected_sample(500, coefficients, aligned, taps=7), 400)
        self.assertEqual(model.corrected_sample(500, coefficients, aligned, taps=6), 500)

    def test_saturation(self):
        self.assertEqual(model.corrected_sample(65504, [0] * 8, [0] * 8), 32767)
        self.assertEqual(model.corrected_sample(-1023, [32767] + [0] * 7, [32767] + [0] * 7), -32768)

    def test_largest_product_sum(self):
        self.assertEqual(model.rounded_products([-32768] * 8, [-32768] * 8), 524288)

    def test_energy(self):
        self.assertEqual(model.energy(1000, 384), 1500)
        self.assertEqual(model.energy(-1, 128), 0)
        self.assertEqual(model.energy(-1, 129), -1)
        self.assertEqual(model.energy(-32768, 4095), -524160)
        self.assertEqual(model.energy(32767, 4095), 524144)


class ChannelTest(unittest.TestCase):
    def test_lost_crossing_shifts_history(self):
        channel = model.Channel(model.Calibration(pedestal=0, threshold=1023), [16384, 8192] + [0] * 6)
        self.assertEqual(channel.process(10, 1000, 0, fresh=True), 1000)
        self.assertEqual(channel.process(11, 1000, 0, fresh=False), 0)
        self.assertEqual(channel.process(13, 1000, 0, fresh=False), 1000)
        self.assertEqual(channel.history_words(), [0x000003E8, 0x03E80000, 0, 0])
        self.assertEqual(channel.process(22, 998, 0, fresh=False), 998)

    def test_wrap_of_crossing_number(self):
        channel = model.Channel(model.Calibration(pedestal=0, threshold=1023), [16384] + [0] * 7)
        channel.process(255, 10, 0, fresh=True)
        self.assertEqual(channel.process(0, 4, 0, fresh=False), -6)
        self.assertEqual(channel.history_words()[0], 0x000AFFFA)


class CompressorTest(unittest.TestCase):
    def test_codes(self):
        table = [(-5, 0x00), (0, 0x00), (1, 0x01), (7, 0x07), (8, 0x08), (15, 0x0F), (16, 0x10),
                 (100, 0x24), (131071, 0x77), (131072, 0x78), (262143, 0x7F), (262144, 0x7F),
                 (33546240, 0x7F)]
        for total, code in table:
            self.assertEqual(model.compress(total), code, f"sum {total}")

    def test_decoding(self):
        self.assertEqual(model.expand(0x24), 96)
        self.assertEqual(model.expand(0x07), 7)
        self.assertEqual(model.expand(0x78), 131072)


class WordTest(unittest.TestCase):
    def test_header_and_cells(self):
        self.assertEqual(f"{model.trigger_word(0x2B, True, False, [0] * 16):030x}", "eb" + "0" * 28)
        self.assertEqual(f"{model.trigger_word(0x05, False, True, [0x7F] + [0] * 14 + [1]):030x}",
                         "d5fe" + "0" * 25 + "1")


class ReceiverTest(unittest.TestCase):
    data = bytes(44)

    def frames(self, slots, numbers=None):
        return {slot: ((numbers or {}).get(slot, 40 + slot), self.data) for slot in slots}

    def test_lock_and_skips(self):
        entries = model.receive(0, self.frames([0, 1, 2, 4, 7, 8]), 0)
        summary = [(e.kind, e.crossing, e.fresh, e.time) for e in entries]
        self.assertEqual(summary, [
            ("frame", 41, True, 480), ("frame", 42, False, 960),
            ("marker", 43, False, 1940), ("frame", 44, False, 1920),
            ("marker", 45, False, 3380), ("marker", 46, False, 3380), ("frame", 47, False, 3360),
            ("frame", 48, False, 3840), ("marker", 49, False, 3840 + 1470),
        ])

    def test_wrong_number_unlocks(self):
        entries = model.receive(1, self.frames(range(7), {3: 99}), 0)
        summary = [(e.kind, e.crossing, e.fresh) for e in entries]
        self.assertEqual(summary, [
            ("frame", 41, True), ("frame", 42, False), ("marker", 43, False),
            ("frame", 45, True), ("frame", 46, False), ("marker", 47, False),
        ])

    def test_timeout_after_three_lost_frames(self):
        entries = model.receive(2, self.frames([0, 1, 5, 6]), 20)
        summary = [(e.kind, e.crossing, e.fresh, e.time) for e in entries]
        self.assertEqual(summary, [
            ("frame", 41, True, 500), ("marker", 42, False, 500 + 1470),
            ("frame", 46, True, 2900), ("marker", 47, False, 2900 + 1470),
        ])

    def test_start_byte_while_hunting(self):
        frames = {0: (7, bytes([0xA5]) + bytes(43)), 1: (8, self.data)}
        summary = [(e.kind, e.crossing, e.fresh) for e in model.receive(0, frames, 0)]
        self.assertEqual(summary, [("frame", 8, True), ("marker", 9, False)])

    def test_still_channel_after_wrong_number(self):
        # Channel 4 holds 0x1A5, so frame byte 13 is 0xA5 in every frame and byte 11 is not idle
        samples = [(300, 0)] * 16
        samples[4] = (0x1A5, 0)
        data = model.pack_frame(samples)
        self.assertEqual((data[11], data.count(0xA5)), (0xA5, 1))
        self.assertNotIn(data[9], (0x00, 0xA5))
        frames = {slot: (40 + slot, data) for slot in range(9)}
        frames[4] = (99, data)
        summary = [(e.kind, e.crossing, e.slot, e.fresh) for e in model.receive(0, frames, 0)]
        self.assertEqual(summary, [
            ("frame", 41, 1, True), ("frame", 42, 2, False), ("frame", 43, 3, False), ("marker", 44, 4, False),
            ("frame", 46, 6, True), ("frame", 47, 7, False), ("frame", 48, 8, False), ("marker", 49, 9, False),
        ])

    def test_number_byte_pairs(self):
        # A wrong number 0xA5 pairs with the next start byte, whose number follows data byte 0
        frames = self.frames(range(8), {4: 0xA5})
        frames[4] = (0xA5, bytes([44]) + bytes(43))
        summary = [(e.kind, e.crossing, e.slot, e.fresh) for e in model.receive(0, frames, 0)]
        self.assertEqual(summary, [
            ("frame", 41, 1, True), ("frame", 42, 2, False), ("frame", 43, 3, False), ("marker", 44, 4, False),
            ("frame", 45, 5, True), ("frame", 46, 6, False), ("frame", 47, 7, False), ("marker", 48, 8, False),
        ])

    def test_false_pair_in_data(self):
        # Frame byte 13 is 0xA5 in slots 0 and 1 with idle bytes 11 and 12 in slot 1, and byte 14 counts
        # up, so the receiver locks on data. Slot 2's byte 11 then unlocks it.
        first = bytearray(44)
        first[11:13] = bytes([0xA5, 0x15])
        second = bytearray(first)
        second[12] = 0x16
        third = bytearray(44)
        third[9] = 0x3C
        frames = {0: (40, bytes(first)), 1: (50, bytes(second)), 2: (42, bytes(third)),
                  3: (43, self.data), 4: (44, self.data)}
        entries = model.receive(0, frames, 0)
        summary = [(e.kind, e.crossing, e.slot, e.time, e.fresh) for e in entries]
        self.assertEqual(summary, [
            ("frame", 0x16, 1, 610, True), ("marker", 0x17, 2, 1080, False),
            ("frame", 44, 4, 1920, True), ("marker", 45, 5, 1920 + 1470, False),
        ])
        self.assertEqual(entries[0].data, bytes(33) + bytes([0xA5, 42]) + bytes(9))


class MarkerCountTest(unittest.TestCase):
    def test_overflow_marker_counts(self):
        entries = model.receive(0, ReceiverTest().frames([0, 1, 2, 4, 7, 8]), 0)
        self.assertEqual(model.marker_count(entries), 4)
        self.assertEqual(model.marker_count(entries, overflows=1), 5)

    def test_saturation(self):
        self.assertEqual(model.marker_count([], overflows=3, count=0xFFFE), 0xFFFF)


class ArbiterTest(unittest.TestCase):
    def test_later_by_one_to_three(self):
        self.assertEqual([model.later(40 + k, 40) for k in range(8)],
                         [False, True, True, True, False, False, False, False])

    def test_wrap(self):
        self.assertTrue(model.later(0, 255))
        self.assertTrue(model.later(1, 254))
        self.assertFalse(model.later(255, 0))
        self.assertFalse(model.later(3, 255))
        self.assertFalse(model.later(255, 3))


class SummerTest(unittest.TestCase):
    def run_ports(self, lost):
        # Port p sends p + 1 counts on every channel, one channel of each port per cell.
        case = model.Case()
        for channel in range(model.CHANNELS):
            calibration = model.Calibration(pedestal=100, adc_gain=256, threshold=1000, cell=channel % 16)
            case.memories[(model.MEMORY_CAL, channel)] = calibration.word()
        for port in range(model.PORTS):
            first = 0 if port == 0 else 1
            for slot in range(first, 10):
                if (port, slot) not in lost:
                    case.frames[(port, slot)] = (slot, model.pack_frame([(101 + port, 0)] * 16))
        return {word.slot: word for word in model.run(case)}

    def test_flags(self):
        words = self.run_ports({(1, 5), (2, 7), (2, 8)})
        expected = {1: (True, True, 1), 4: (False, False, 10), 5: (True, False, 8),
                    6: (False, False, 10), 7: (True, True, 7), 8: (True, False, 7), 10: (True, False, 0)}
        for slot, (incomplete, deadline, total) in expected.items():
            word = words[slot]
            self.assertTrue(word.determinate, f"slot {slot}: {word.reason}")
            self.assertEqual((word.incomplete, word.deadline), (incomplete, deadline), f"slot {slot}")
            self.assertEqual(word.sums, [total] * 16, f"slot {slot}")

    def test_start_words_not_checked(self):
        words = self.run_ports(set())
        self.assertFalse(words[2].determinate)
        self.assertTrue(all(words[slot].determinate for slot in (1, 4, 5, 6, 7, 8, 9, 10)))

    def test_third_word_counts_late_ports(self):
        # Ports 1 to 3 become eligible around the third word's opening, and are counted either way
        word = self.run_ports(set())[3]
        self.assertTrue(word.determinate, word.reason)
        self.assertEqual((word.incomplete, word.deadline, word.sums), (False, False, [10] * 16))

    def test_lagging_port_counted_in_second_word(self):
        # Start every port together, with port 3 behind the others by up to 16 cycles
        for lag in (0, 30, 60, 90, 120):
            case = model.Case()
            for channel in range(model.CHANNELS):
                calibration = model.Calibration(pedestal=100, adc_gain=256, threshold=1000, cell=channel % 16)
                case.memories[(model.MEMORY_CAL, channel)] = calibration.word()
            case.phases = [0, 0, 0, lag]
            for port in range(model.PORTS):
                for slot in range(10):
                    case.frames[(port, slot)] = (slot, model.pack_frame([(101 + port, 0)] * 16))
            words = model.run(case)
            self.assertEqual([word.slot for word in words], list(range(1, 11)), f"lag {lag} ns")
            for word in words[1:-1]:
                self.assertTrue(word.determinate, f"lag {lag} ns, slot {word.slot}: {word.reason}")
                self.assertEqual((word.incomplete, word.deadline, word.sums), (False, False, [10] * 16),
                                 f"lag {lag} ns, slot {word.slot}")


class CaseFileTest(unittest.TestCase):
    def generate(self, folder):
        with contextlib.redirect_stdout(io.StringIO()):
            return gen_cases.generate(folder)

    def test_generator_repeats(self):
        with tempfile.TemporaryDirectory() as first, tempfile.TemporaryDirectory() as second:
            for one, two in zip(self.generate(first), self.generate(second)):
                with open(one, "rb") as a, open(two, "rb") as b:
                    self.assertEqual(a.read(), b.read(), os.path.basename(one))

    def test_files_read_back(self):
        with tempfile.TemporaryDirectory() as folder:
            for path in self.generate(folder):
                with contextlib.redirect_stdout(io.StringIO()):
                    self.assertTrue(model.check_case(path), os.path.basename(path))

    def test_changed_word_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            path = self.generate(folder)[0]
            with open(path) as handle:
                text = handle.read()
            line = next(line for line in text.splitlines() if line.startswith("expect"))
            flipped = line[:-1] + ("0" if line[-1] != "0" else "1")
            with open(path, "w") as handle:
                handle.write(text.replace(line, flipped))
            with contextlib.redirect_stdout(io.StringIO()):
                self.assertFalse(model.check_case(path))

    def test_lost_frames_need_alignment(self):
        # Reading the history without the gap must change a checked word.
        def unaligned(history, gap, valid, fresh):
            return original(history, 1 if valid and gap else gap, valid, fresh)
        original = model.align_history
        words = [w.value for w in gen_cases.lost_frames_case().finish(model.TAPS).words if w.determinate]
        with mock.patch.object(model, "align_history", unaligned):
            changed = [w.value for w in gen_cases.lost_frames_case().finish(model.TAPS).words if w.determinate]
        self.assertNotEqual(words, changed)

    def test_tot_carries_change_codes(self):
        # A TOT value one count low wherever the product rows carry must change every word
        # between the start and the last.
        def one_low(adc, tot, calibration):
            value = original(adc, tot, calibration)
            if adc >= calibration.threshold and gen_cases.tot_rows_carry(tot, calibration.tot_gain):
                return value - 1
            return value
        original = model.linear_value
        builder = gen_cases.tot_undershoot_case().finish(model.TAPS)
        with mock.patch.object(model, "linear_value", one_low):
            changed = model.run(builder.case, model.TAPS)
        checked = [word.slot for word in builder.words if word.determinate]
        differing = [word.slot for word, other in zip(builder.words, changed)
                     if word.determinate and word.codes != other.codes]
        self.assertEqual(differing, checked[1:-1])


class TotRowsTest(unittest.TestCase):
    def test_rows_add_to_rounded_product(self):
        for tot, tot_gain in ((0, 0), (1, 1), (19, 7), (2748, 3210), (4095, 4095)):
            rows = gen_cases.tot_rows(tot, tot_gain)
            self.assertEqual(len(rows), 2)
            self.assertEqual(sum(rows) % (1 << 24), tot * tot_gain + 128, f"{tot} x {tot_gain}")

    def test_carry_of_low_bytes(self):
        for tot, tot_gain, carry in ((19, 7, True), (0x113, 0x307, True), (20, 7, False), (4095, 512, False)):
            rows = gen_cases.tot_rows(tot, tot_gain)
            self.assertEqual((rows[0] & 0xFF) + (rows[1] & 0xFF) > 0xFF, carry, f"{tot} x {tot_gain}")
            self.assertEqual(gen_cases.tot_rows_carry(tot, tot_gain), carry, f"{tot} x {tot_gain}")


if __name__ == "__main__":
    unittest.main()
