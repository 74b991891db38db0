# Reference model self-test

import random
import unittest
from pathlib import Path

import ddp_model as model
import make_case

CASE_PATH = (Path(__file__).resolve().parents[1] / "tests" / "cases"
             / "model_case.hex")


def coordinate(value):
    return model.fixed(value, model.FRACTION_BITS, model.COORD_BITS)


def raw32(value):
    return model.raw(value, model.SUM_BITS)


def single_view(channels, origin, scale_num, weight, rows=1, row_length=1,
                origin_step=0):
    return model.View.from_fields(channels, rows, row_length, origin,
                                  origin_step, scale_num, coordinate(1.0), 0,
                                  weight, 0)


def pass_view():
    return single_view(model.MAX_CHANNELS, 0, 0, 0x8000)


class DivisionTest(unittest.TestCase):

    def test_exact(self):
        self.assertEqual(model.divide(coordinate(2.0), coordinate(1.0)), 0x2000)
        self.assertEqual(model.divide(coordinate(3.0), coordinate(2.0)), 0x1800)

    def test_truncation(self):
        # 4096 x 4096 / 12288 = 1365.33
        self.assertEqual(model.divide(coordinate(1.0), coordinate(3.0)), 1365)
        self.assertEqual(model.divide(coordinate(2.0), coordinate(3.0)), 2730)

    def test_sign_truncates_magnitude(self):
        # -1365, not the floor -1366
        self.assertEqual(model.divide(coordinate(-1.0), coordinate(3.0)),
                         0xFFFAAB)
        self.assertEqual(model.divide(coordinate(-2.0), coordinate(1.0)),
                         0xFFE000)

    def test_limit(self):
        self.assertEqual(model.divide(0x7FFFFF, 1), 0x7FFFFF)
        self.assertEqual(model.divide(0x7FFFFF, 0x1000), 0x7FFFFF)
        self.assertEqual(model.divide(0x000800, 0x000001), 0x7FFFFF)
        self.assertEqual(model.divide(0x0007FF, 0x000001), 0x7FF000)

        # magnitude 2^23 of -2048.0 is limited to 2^23 - 1
        self.assertEqual(model.divide(0x800000, 0x1000), 0x800001)

    def test_zero_denominator(self):
        self.assertEqual(model.divide(coordinate(1.0), 0), 0x7FFFFF)
        self.assertEqual(model.divide(coordinate(-1.0), 0), 0x800001)
        self.assertEqual(model.divide(0, 0), 0x7FFFFF)


class RowParameterTest(unittest.TestCase):

    def test_linear_rows(self):
        view = model.View.from_fields(
            1024, 4, 16, coordinate(10.5), coordinate(-2.25), coordinate(1.5),
            coordinate(1.0), coordinate(0.5), 0x4000, 0x0100)
        rows = [model.row_parameters(view, row) for row in range(4)]
        self.assertEqual([r.origin for r in rows],
                         [coordinate(10.5), coordinate(8.25), coordinate(6.0),
                          coordinate(3.75)])
        self.assertEqual([r.scale for r in rows],
                         [0x1800, 0x1000, 0x0C00, 0x0999])
        self.assertEqual([r.weight for r in rows],
                         [0x4000, 0x4100, 0x4200, 0x4300])
        self.assertEqual([r.length for r in rows], [16] * 4)
        self.assertEqual([r.last for r in rows], [0, 0, 0, 1])

    def test_wrap_modulo_field(self):
        view = model.View.from_fields(
            1024, 3, 1, 0x7FF000, 0x001000, coordinate(1.0), 0xFFF000,
            0x002000, 0xFFF0, 0x0008)
        row = model.row_parameters(view, 1)
        self.assertEqual(row.origin, 0x800000)
        self.assertEqual(model.row_denominator(view, 1), 0x001000)
        self.assertEqual(row.scale, 0x1000)
        self.assertEqual(model.row_parameters(view, 2).weight, 0x0000)

    def test_register_fields(self):
        view = model.View.from_fields(600, 512, 256, 1, 2, 3, 4, 5, 0x8000,
                                      0xFFFF)
        self.assertEqual(view.registers(),
                         [600, 0x01000200, 1, 2, 3, 4, 5, 0xFFFF8000])
        self.assertEqual((view.rows, view.row_length), (512, 256))
        self.assertEqual((view.weight0, view.weight_step), (0x8000, 0xFFFF))


class TableTest(unittest.TestCase):

    samples = [1, -2, 3, -4, 5, 7, 9, 11]

    def test_load_beats(self):
        beats = model.load_beats(self.samples, 5)
        self.assertEqual(len(beats), 2)
        self.assertEqual(beats[0], 0xFFFC_0003_FFFE_0001)

    def test_small_load_words(self):
        # P = 0, 1, -1, 2, -2, 3 and P[5] past N = 5
        words = model.table_words(self.samples, 5)
        slots = [[model.signed(model.word_slot(w, s), 32) for s in range(3)]
                 for w in words]
        self.assertEqual(slots, [[0, 1, -1], [-1, 2, -2], [-2, 3, 3],
                                 [3, 3, 3]])
        self.assertEqual(words[1],
                         0xFFFFFFFE_00000002_FFFFFFFF)
        self.assertEqual(words[0] & 0xFFFFFFFF, 0)
        for word in words:
            self.assertEqual(word >> 96, 0)

    def test_word_count(self):
        for channels, count in ((1, 2), (4, 2), (5, 4), (600, 300),
                                (1023, 512), (1024, 512)):
            self.assertEqual(len(model.table_words([1] * channels, channels)),
                             count)

    def test_sram_location(self):
        self.assertEqual(model.sram_location(0), (0, 0))
        self.assertEqual(model.sram_location(1), (1, 0))
        self.assertEqual(model.sram_location(6), (0, 3))
        self.assertEqual(model.sram_location(511), (1, 255))

    def test_extreme_sums(self):
        low = model.table_words([-32768] * 1024, 1024)
        high = model.table_words([32767] * 1024, 1024)
        self.assertEqual(model.word_slot(low[511], 2), raw32(-(1 << 25)))
        self.assertEqual(model.word_slot(high[511], 2), 1024 * 32767)

    def test_prefix_sums_match_words(self):
        generator = random.Random(3)
        samples = [generator.randint(-32768, 32767) for _ in range(1024)]
        for channels in (1, 2, 3, 333, 1024):
            sums = model.prefix_sums(samples, channels)
            words = model.table_words(samples, channels)
            for k in range(channels + 1):
                word = words[min(k // 2, len(words) - 1)]
                slot = k - 2 * min(k // 2, len(words) - 1)
                self.assertEqual(model.word_slot(word, slot), raw32(sums[k]))


class ReplyTest(unittest.TestCase):

    def test_inside(self):
        words = model.table_words([1, -2, 3, -4, 5], 5)
        replies = [model.feeder_reply(words, 5, k) for k in range(5)]
        self.assertEqual(replies, [(0, 1), (1, raw32(-1)), (raw32(-1), 2),
                                   (2, raw32(-2)), (raw32(-2), 3)])

    def test_past_odd_n(self):
        words = model.table_words([1, -2, 3, -4, 5], 5)
        for k in (5, 6, 7, 1024):
            self.assertEqual(model.read_word(5, k), 2)
            self.assertEqual(model.feeder_reply(words, 5, k), (3, 3))

    def test_past_even_n(self):
        words = model.table_words([1, -2, 3, -4, 5, -6, 8, 8], 6)
        for k in (6, 7, 1024):
            self.assertEqual(model.read_word(6, k), 2)
            self.assertEqual(model.feeder_reply(words, 6, k),
                             (raw32(-3), raw32(-3)))

    def test_one_channel(self):
        words = model.table_words([-7], 1)
        self.assertEqual(model.feeder_reply(words, 1, 0), (0, raw32(-7)))
        self.assertEqual(model.feeder_reply(words, 1, 1),
                         (raw32(-7), raw32(-7)))

    def test_pairs_match_prefix_sums(self):
        generator = random.Random(11)
        samples = [generator.randint(-32768, 32767) for _ in range(1024)]
        for channels in (1, 2, 3, 4, 5, 6, 7, 8, 9, 511, 512, 1000, 1023, 1024):
            sums = model.prefix_sums(samples, channels)
            words = model.table_words(samples, channels)
            for k in range(model.MAX_CHANNELS + 1):
                pair = (sums[min(k, channels)], sums[min(k + 1, channels)])
                self.assertEqual(model.feeder_reply(words, channels, k),
                                 tuple(raw32(p) for p in pair), (channels, k))

    def test_full_detector_end(self):
        words = model.table_words(list(range(1024)), 1024)
        total = 1023 * 1024 // 2
        self.assertEqual(model.feeder_reply(words, 1024, 1023),
                         (total - 1023, total))
        self.assertEqual(model.feeder_reply(words, 1024, 1024),
                         (total, total))


class EdgeTest(unittest.TestCase):

    def test_specification_example(self):
        words = model.table_words([100] * 1024, 1024)
        origin = coordinate(600.0)
        scale = coordinate(-1.0)
        self.assertEqual(model.edge_value(words, 1024, origin, scale, 0), 60000)
        self.assertEqual(model.edge_value(words, 1024, origin, scale, 1), 59900)
        parameters = model.RowParameters(origin, scale, 0x8000, 1, 1)
        self.assertEqual(model.voxel_contribution(words, 1024, parameters, 0),
                         100)

    def test_specification_example_through_tile(self):
        view = single_view(1024, coordinate(600.0), coordinate(-1.0), 0x8000)
        self.assertEqual(model.row_parameters(view, 0).scale, 0xFFF000)
        words = model.table_words([100] * 1024, 1024)
        output, errors = model.tile_stream(view, words, [model.Beat(1, 0, 5)])
        self.assertEqual(output, [model.Beat(1, 100, 105)])
        self.assertEqual(errors, 0)

    def test_edge_at_far_end(self):
        # origin 1000.0, scale 2.0, edge 12 lands on u = 1024
        self.assertEqual(model.edge_coordinate(coordinate(1000.0),
                                               coordinate(2.0), 12), 1 << 22)
        self.assertEqual(model.edge_index(1 << 22), (1024, 0))
        self.assertEqual(model.edge_coordinate(coordinate(1000.0),
                                               coordinate(2.0), 13), 1 << 22)
        words = model.table_words([1] * 1024, 1024)
        parameters = model.RowParameters(coordinate(1000.0), coordinate(2.0),
                                         0x8000, 8, 1)
        self.assertEqual(model.row_contributions(words, 1024, parameters, 16),
                         [2] * 12 + [0] * 4)

    def test_clamp_below_zero(self):
        origin = coordinate(-3.5)
        scale = coordinate(1.0)
        for edge in range(4):
            self.assertEqual(model.edge_coordinate(origin, scale, edge), 0)
        self.assertEqual(model.edge_coordinate(origin, scale, 4), 2048)
        words = model.table_words([10] * 8, 8)
        parameters = model.RowParameters(origin, scale, 0x8000, 3, 1)
        self.assertEqual(model.row_contributions(words, 8, parameters, 6),
                         [0, 0, 0, 5, 10, 10])

    def test_scale_zero_passes(self):
        view = single_view(1024, coordinate(300.25), 0, 0xFFFF, row_length=2)
        self.assertEqual(model.row_parameters(view, 0).scale, 0)
        words = model.table_words(list(range(-500, 524)), 1024)
        beats = [model.Beat(1, 0x80000000, 0x7FFFFFFF),
                 model.Beat(0, 0xFFFFFFFF, 12345)]
        self.assertEqual(model.tile_stream(view, words, beats), (beats, 0))

    def test_rows_past_n_read_total(self):
        words = model.table_words([3] * 7, 7)
        parameters = model.RowParameters(coordinate(5.5), coordinate(0.5),
                                         0x8000, 2, 1)
        self.assertEqual(model.row_contributions(words, 7, parameters, 4),
                         [1, 2, 1, 0])


class ArithmeticTest(unittest.TestCase):

    def test_interpolation(self):
        self.assertEqual(model.interpolate(100, 200, 2048), 150)
        self.assertEqual(model.interpolate(100, 200, 1), 100)
        self.assertEqual(model.interpolate(100, 200, 4095), 200)

    def test_interpolation_rounds_negative_up(self):
        # -0.5 rounds to 0, just below it to -1
        self.assertEqual(model.interpolate(0, raw32(-1), 2048), 0)
        self.assertEqual(model.interpolate(0, raw32(-1), 2049), -1)
        self.assertEqual(model.interpolate(raw32(-5), raw32(-8), 2048), -6)

    def test_weighting_rounds_negative_products(self):
        self.assertEqual(model.weigh(-1, 0x4000), 0)
        self.assertEqual(model.weigh(-3, 0x4000), -1)
        self.assertEqual(model.weigh(-1, 0x6000), -1)
        self.assertEqual(model.weigh(-1, 0x2000), 0)
        self.assertEqual(model.weigh(-1, 0x7FFF), -1)
        self.assertEqual(model.weigh(3, 0x4000), 2)

    def test_overlap_sign(self):
        self.assertEqual(model.overlap(59900, 60000, coordinate(1.0)), 100)
        self.assertEqual(model.overlap(60000, 59900, coordinate(-1.0)), 100)
        self.assertEqual(model.overlap(60000, 59900, 0), -100)

    def test_saturation(self):
        self.assertEqual(model.accumulate(0x7FFFFFFF, 1), 0x7FFFFFFF)
        self.assertEqual(model.accumulate(0x7FFFFFF0, 100), 0x7FFFFFFF)
        self.assertEqual(model.accumulate(0x7FFFFFF0, 15), 0x7FFFFFFF)
        self.assertEqual(model.accumulate(0x80000000, -1), 0x80000000)
        self.assertEqual(model.accumulate(0x80000005, -100), 0x80000000)
        self.assertEqual(model.accumulate(0xFFFFFFFF, 1), 0)
        self.assertEqual(model.accumulate(0x7FFFFFFF, -1), 0x7FFFFFFE)


class StreamTest(unittest.TestCase):

    def test_saturation_after_each_tile(self):
        rise = single_view(1024, coordinate(600.0), coordinate(-1.0), 0x8000)
        fall = single_view(1024, coordinate(600.0), coordinate(1.0), 0x8000)
        views = [rise, fall] + [pass_view()] * 6
        tables = [model.table_words([100] * 1024, 1024),
                  model.table_words([-100] * 1024, 1024)]
        tables += [model.table_words([0] * 1024, 1024)] * 6
        beats = [model.Beat(1, 0x7FFFFFC0, 0x80000010)]
        output, errors = model.macro_stream(views, tables, beats)

        # tile 0 saturates before tile 1 takes 100 off
        self.assertEqual(output, [model.Beat(1, 0x7FFFFF9B, 0x80000010)])
        self.assertEqual(errors, [0] * 8)

        # swap the tiles to show the order
        output, _ = model.macro_stream(views[1::-1] + views[2:],
                                       tables[1::-1] + tables[2:], beats)
        self.assertEqual(output, [model.Beat(1, 0x7FFFFFC0, 0x80000064)])

    def test_rows_follow_registers(self):
        view = model.View.from_fields(
            40, 3, 4, coordinate(-2.0), coordinate(12.25), coordinate(1.5),
            coordinate(1.0), coordinate(0.25), 0x6000, 0x0800)
        generator = random.Random(5)
        samples = [generator.randint(-32768, 32767) for _ in range(40)]
        words = model.table_words(samples, 40)
        sums = [generator.randint(-1000, 1000) for _ in range(24)]
        output, errors = model.tile_stream(view, words,
                                           model.stream_beats(sums, 3, 4))
        self.assertEqual(errors, 0)
        expected = []
        for row in range(3):
            parameters = model.row_parameters(view, row)
            expected += model.row_contributions(words, 40, parameters, 8)
        self.assertEqual(model.beat_sums(output),
                         [raw32(s + v) for s, v in zip(sums, expected)])

    def test_row_errors(self):
        view = single_view(64, coordinate(1.0), coordinate(1.0), 0x8000,
                           rows=3, row_length=2)
        words = model.table_words([1] * 64, 64)

        # a marker one beat early
        beats = [model.Beat(1, 0, 0), model.Beat(1, 0, 0),
                 model.Beat(0, 0, 0)]
        self.assertEqual(model.tile_stream(view, words, beats)[1], 1)

        # a beat past the length continues the row
        beats = [model.Beat(1, 0, 0), model.Beat(0, 0, 0),
                 model.Beat(0, 0, 0)]
        output, errors = model.tile_stream(view, words, beats)
        self.assertEqual(errors, 1)
        self.assertEqual(output[2], model.Beat(0, 1, 1))

        with self.assertRaises(ValueError):
            model.tile_stream(view, words, [model.Beat(0, 0, 0)])
        with self.assertRaises(ValueError):
            model.tile_stream(view, words, [model.Beat(1, 0, 0)] * 4)


class LayoutTest(unittest.TestCase):

    def test_close_indexes_never_share_an_sram(self):
        for channels in range(1, model.MAX_CHANNELS + 1):
            written = len(model.table_words([0] * channels, channels))
            words = [model.read_word(channels, k)
                     for k in range(model.MAX_CHANNELS + 1)]
            self.assertLess(max(words), written)
            for k in range(model.MAX_CHANNELS - 1):
                for other in (words[k + 1], words[k + 2]):
                    if other != words[k]:
                        self.assertNotEqual(other & 1, words[k] & 1,
                                            (channels, k))

    def test_one_cycle_edges_with_scale_up_to_two(self):
        generator = random.Random(7)
        for _ in range(2000):
            origin = generator.randint(-(50 << 12), 1100 << 12)
            scale = generator.randint(-(2 << 12), 2 << 12)
            channels = generator.randint(1, 1024)
            for beat in range(16):
                indexes = [model.edge_index(model.edge_coordinate(
                    origin, scale, edge))[0] for edge in (2 * beat + 1,
                                                          2 * beat + 2)]
                self.assertLessEqual(abs(indexes[0] - indexes[1]), 2)
                first, second = (model.read_word(channels, k)
                                 for k in indexes)
                self.assertTrue(first == second or (first ^ second) & 1)


class CaseFileTest(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        lines = CASE_PATH.read_text().splitlines()
        for line in lines:
            if len(line) != 8:
                raise ValueError(f"bad line in case file: {line!r}")
        cls.words = [int(line, 16) for line in lines]

    def test_matches_generator(self):
        self.assertEqual(self.words, make_case.case_words(*make_case.case_data()))

    def test_expected_sums_from_own_inputs(self):
        words = self.words
        self.assertEqual(words[0], 0xDD9C0001)
        rows, row_length = words[1], words[2]
        voxels = 2 * rows * row_length
        self.assertEqual(len(words), 3 + 64 + 8 * 512 + 2 * voxels)

        views = []
        for feeder in range(8):
            registers = words[3 + 8 * feeder:11 + 8 * feeder]
            views.append(model.View(*registers))
            self.assertEqual(registers[1], rows | row_length << 16)

        # unpack two samples a word
        samples = []
        for feeder in range(8):
            base = 67 + 512 * feeder
            values = []
            for word in words[base:base + 512]:
                values += [word & 0xFFFF, word >> 16]
            self.assertEqual(values[views[feeder].channels:],
                             [0] * (1024 - views[feeder].channels))
            samples.append(values)

        start = 67 + 8 * 512
        sums = words[start:start + voxels]
        expected = words[start + voxels:]
        self.assertEqual(model.macro_sums(views, samples, sums), expected)

    def test_case_reaches_corners(self):
        counts = make_case.coverage(*make_case.case_data())
        for name, count in counts.items():
            self.assertGreater(count, 0, name)


class WorkloadTest(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        cls.views, cls.samples = model.fan_beam_workload()

    def test_geometry(self):
        self.assertEqual(len(self.views), 8)
        self.assertEqual(len(set(model.WORKLOAD_ANGLES)), 8)
        for view in self.views:
            self.assertEqual(view.channels, 1024)
            self.assertEqual((view.rows, view.row_length), (512, 256))

    def test_scale_range(self):
        for view in self.views:
            for _, parameters, _, _ in model.workload_row_ranges(view):
                scale = abs(model.signed(parameters.scale, 24)) / 4096
                self.assertGreaterEqual(scale, 0.5)
                self.assertLessEqual(scale, 1.9)

    def test_projection_fits(self):
        for view in self.views:
            for row, _, low, high in model.workload_row_ranges(view):
                self.assertGreaterEqual(low, 0, row)
                self.assertLess(high, 1024 << 12, row)

    def test_weights_do_not_wrap(self):
        for view in self.views:
            weights = [model.row_parameters(view, row).weight
                       for row in range(view.rows)]
            self.assertGreater(min(weights), 0x2000)
            self.assertTrue(weights == sorted(weights)
                            or weights == sorted(weights, reverse=True))

    def test_samples(self):
        for values in self.samples:
            signed = [model.signed(v, 16) for v in values]
            self.assertGreaterEqual(min(signed), 0)
            self.assertGreater(max(signed), 10000)
            self.assertEqual(signed[0], 0)
            self.assertEqual(signed[-1], 0)


if __name__ == "__main__":
    unittest.main()
