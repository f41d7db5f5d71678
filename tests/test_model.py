# ============================================================================
# test_model.py : reference and cycle model tests
# ============================================================================

import sys
import unittest
from collections import defaultdict
from dataclasses import replace
from pathlib import Path

# Repository root, for runs from any folder
sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from model import cycle_model
from model.cycle_model import (
    Config, bank_plan, offset_tables, placed_bank, read_plan, rotated_plan, rotation_split,
    sort_chunk as schedule_chunk,
)
from model.reference import (
    BIN_COUNT, CHUNK_PAIRS, ID_MODULUS, Beat, compact, decode_chunk,
    decode_run, decode_size_list, encode_chunk, encode_run, frame_chunks, make_pair,
    pair_bin, pair_id, sort_chunk, value_nibbles,
)
from model.workloads import WORKLOADS, bin_order, reference_scene, to_beats


# Every pass placing a position in bank p[11:9]
ONE_END = Config(last_pass_spread=False)


def expected_runs(pairs):
    runs = [[] for _ in range(BIN_COUNT)]
    for pair in sort_chunk(pairs):
        run = runs[pair_bin(pair)]
        if not run or run[-1] != pair_id(pair):
            run.append(pair_id(pair))
    return runs


# ----------------------------------------------------------------------------
# Output code
# ----------------------------------------------------------------------------

class OutputCodeTests(unittest.TestCase):

    def test_worked_example(self):
        pairs = [make_pair(3, 5), make_pair(4, 5), make_pair(3, 9), make_pair(3, 109)]
        output = encode_chunk(pairs)
        self.assertEqual(output.stream, bytes([0x46, 0xCC, 0x01, 0x06]))
        self.assertEqual(output.sizes[3], 3)
        self.assertEqual(output.sizes[4], 1)
        self.assertEqual(sum(output.sizes), 4)
        self.assertEqual(len(output.size_list), 8192)
        self.assertEqual(output.size_list[6:10], bytes([3, 0, 1, 0]))
        self.assertEqual(output.size_list.count(0), 8190)

    def test_value_nibbles(self):
        cases = {
            1:              [0x1],
            7:              [0x7],
            8:              [0x8, 0x1],
            100:            [0xC, 0xC, 0x1],
            63:             [0xF, 0x7],
            64:             [0x8, 0x8, 0x1],
            ID_MODULUS - 1: [0xF] * 6 + [0x3],
            ID_MODULUS:     [0x8] * 6 + [0x4],
        }
        for value, nibbles in cases.items():
            self.assertEqual(value_nibbles(value), nibbles, value)

    def test_pad_and_byte_count(self):
        self.assertEqual(encode_run([5]), bytes([0x06]))
        self.assertEqual(encode_run([5, 6]), bytes([0x16]))
        self.assertEqual(encode_run([7, 8, 9]), bytes([0x18, 0x11]))

    def test_duplicates(self):
        pairs = [make_pair(9, 5), make_pair(9, 5), make_pair(2, 5), make_pair(9, 5),
                 make_pair(9, 7), make_pair(9, 5), make_pair(2, 5)]
        output = encode_chunk(pairs)
        self.assertEqual(output.duplicate_count, 3)
        self.assertEqual(output.pair_count, 7)
        runs = decode_chunk(output.stream, output.sizes)
        self.assertEqual(runs[9], [5, 7, 5])
        self.assertEqual(runs[2], [5])

    def test_id_wrap(self):
        ids = [ID_MODULUS - 2, ID_MODULUS - 1, 0, 1, ID_MODULUS - 1, 3]
        pairs = [make_pair(100, value) for value in ids]
        output = encode_chunk(pairs)
        self.assertEqual(decode_chunk(output.stream, output.sizes)[100], ids)
        self.assertEqual(encode_run([ID_MODULUS - 1])[:4], bytes([0x88, 0x88, 0x88, 0x04]))
        self.assertEqual(decode_run(encode_run([ID_MODULUS - 1])), [ID_MODULUS - 1])

    def test_empty_bins(self):
        output = encode_chunk([make_pair(0, 1), make_pair(4095, 2)])
        self.assertEqual(output.sizes[0], 1)
        self.assertEqual(output.sizes[4095], 1)
        self.assertEqual(sum(1 for size in output.sizes if size), 2)
        self.assertEqual(output.stream, bytes([0x02, 0x03]))

    def test_one_pair_chunk(self):
        output = encode_chunk([make_pair(17, 0)])
        self.assertEqual(output.stream, bytes([0x01]))
        self.assertEqual(decode_size_list(output.size_list)[17], 1)

    def test_full_chunk(self):
        pairs = reference_scene(5, CHUNK_PAIRS, first_id=ID_MODULUS - 300)
        output = encode_chunk(pairs)
        self.assertEqual(output.pair_count, CHUNK_PAIRS)
        self.assertEqual(decode_chunk(output.stream, output.sizes), expected_runs(pairs))
        self.assertEqual(decode_size_list(output.size_list), output.sizes)

    def test_round_trip_workloads(self):
        for name, generate in WORKLOADS.items():
            for seed in (1, 2):
                pairs = generate(seed)
                output = encode_chunk(pairs)
                with self.subTest(workload=name, seed=seed):
                    self.assertEqual(decode_chunk(output.stream, output.sizes), expected_runs(pairs))

    def test_decoder_rejects_bad_streams(self):
        output = encode_chunk([make_pair(3, 5), make_pair(3, 9), make_pair(3, 109)])
        with self.assertRaises(ValueError):
            decode_chunk(output.stream[:-1], output.sizes)
        with self.assertRaises(ValueError):
            decode_run(bytes([0x8C]))
        with self.assertRaises(ValueError):
            decode_run(bytes([0x60, 0x04]))
        with self.assertRaises(ValueError):
            decode_run(bytes([0x88, 0x88, 0x88, 0x88]))


# ----------------------------------------------------------------------------
# Chunk framing
# ----------------------------------------------------------------------------

class FramingTests(unittest.TestCase):

    def test_close_at_4096(self):
        pairs = [make_pair(k % BIN_COUNT, k) for k in range(CHUNK_PAIRS + 6)]
        chunks, held = frame_chunks(to_beats(pairs, last=False))
        self.assertEqual([len(chunk) for chunk in chunks], [CHUNK_PAIRS])
        self.assertEqual(held, pairs[CHUNK_PAIRS:])

    def test_carried_pair(self):
        beats = [Beat(make_pair(1, 0), 0, 0b01)]
        beats += [Beat(make_pair(1, k), make_pair(1, k + 1)) for k in range(1, CHUNK_PAIRS - 1, 2)]
        beats.append(Beat(make_pair(2, 7), make_pair(3, 8), 0b11, True))
        chunks, held = frame_chunks(beats)
        self.assertEqual([len(chunk) for chunk in chunks], [CHUNK_PAIRS, 1])
        self.assertEqual(chunks[0][-1], make_pair(2, 7))
        self.assertEqual(chunks[1], [make_pair(3, 8)])
        self.assertEqual(held, [])

    def test_empty_beats_and_last(self):
        beats = [
            Beat(0, 0, 0b00, True),
            Beat(make_pair(5, 1), make_pair(6, 2), 0b10),
            Beat(make_pair(7, 3), 0, 0b00),
            Beat(0, 0, 0b00, True),
            Beat(0, 0, 0b00, True),
            Beat(make_pair(8, 4), make_pair(9, 5), 0b01, True),
        ]
        chunks, held = frame_chunks(beats)
        self.assertEqual(chunks, [[make_pair(6, 2)], [make_pair(8, 4)]])
        self.assertEqual(held, [])

    def test_compact_outputs(self):
        pairs = reference_scene(3, 3 * 1000)
        beats = to_beats(pairs[:1000]) + to_beats(pairs[1000:2000]) + to_beats(pairs[2000:], last=False)
        outputs = compact(beats)
        self.assertEqual([output.pair_count for output in outputs], [1000, 1000])
        self.assertEqual(decode_chunk(outputs[1].stream, outputs[1].sizes), expected_runs(pairs[1000:2000]))


# ----------------------------------------------------------------------------
# Workloads
# ----------------------------------------------------------------------------

class WorkloadTests(unittest.TestCase):

    def test_reference_scene_primitives(self):
        tiles = defaultdict(list)
        previous = None
        for pair in reference_scene(7):
            if previous is not None:
                self.assertIn(pair_id(pair) - previous, (0, 1))
            previous = pair_id(pair)
            tiles[pair_id(pair)].append(divmod(pair_bin(pair), 64))
        for primitive, cells in list(tiles.items())[:-1]:
            rows = {row for row, _ in cells}
            columns = {column for _, column in cells}
            self.assertEqual(len(cells), len(rows) * len(columns), primitive)
            self.assertLessEqual(len(cells), 12)

    def test_bin_order(self):
        pairs = bin_order()
        self.assertEqual(len(pairs), CHUNK_PAIRS)
        self.assertEqual([pair_bin(pair) for pair in pairs[:17]], [0] * 8 + [1] * 8 + [2])
        self.assertEqual(pair_bin(pairs[-1]), 511)

    def test_seeds_repeat(self):
        for name, generate in WORKLOADS.items():
            self.assertEqual(generate(3), generate(3), name)


# ----------------------------------------------------------------------------
# Cycle model
# ----------------------------------------------------------------------------

class CycleModelTests(unittest.TestCase):

    def check_schedule(self, pairs, config):
        schedule = schedule_chunk(pairs, config)
        self.assertEqual(schedule.sorted_pairs, sort_chunk(pairs))
        self.assertEqual(len(schedule.passes), config.pass_count)
        for result in schedule.passes:
            self.assertLessEqual(result.max_scatter, config.scatter_depth)
            self.assertLessEqual(result.max_lane, config.lane_depth)
            self.assertLessEqual(result.max_receive, config.receive_depth)
            self.assertLessEqual(result.max_receive_count, config.receive_depth)
            self.assertGreaterEqual(result.first_write - result.first_read, cycle_model.SCATTER_LATENCY)
        return schedule

    def test_read_plan(self):
        self.assertEqual(read_plan(5, False), [[0, 1], [2, 3], [4]])
        self.assertEqual(read_plan(5, True), [[4], [3, 2], [1, 0]])
        self.assertEqual(read_plan(4, True), [[3, 2], [1, 0]])

    def test_offset_tables(self):
        config = Config(radix_bits=1)
        histograms = [[2, 1], [3, 0], [0, 4], [1, 1]] + [[0, 0]] * 4
        tables = offset_tables(histograms, config)
        self.assertEqual(tables[0], [0, 6])
        self.assertEqual(tables[1], [4, 6])
        self.assertEqual(tables[2], [5, 7])
        self.assertEqual(tables[3], [5, 11])

    def test_no_contention(self):
        pairs = [make_pair(77, k) for k in range(CHUNK_PAIRS)]
        schedule = self.check_schedule(pairs, Config())
        for result in schedule.passes:
            self.assertEqual(result.first_write - result.first_read, 8)
            self.assertEqual(result.cycles, 264)
        self.assertEqual(schedule.drain_wait, 0)
        self.assertEqual(schedule.period, 2047 + 3 + 2 * (4 + 21 + 263) + 4 + 1)

    def test_last_pass_spread(self):
        config = Config()
        last = config.pass_count - 1
        banks = [placed_bank(position, last, config) for position in range(CHUNK_PAIRS)]
        self.assertEqual([banks.count(bank) for bank in range(8)], [512] * 8)
        self.assertEqual(banks[:24:8], [0, 1, 2])
        self.assertEqual(placed_bank(1000, 0, config), 1)

        # In bin order every bank sends its run of a digit to one bank unless
        # the last pass spreads it
        spread = self.check_schedule(bin_order(), config).passes[1].cycles
        whole = self.check_schedule(bin_order(), replace(config, last_pass_spread=False)).passes[1].cycles
        self.assertLessEqual(spread, 270)
        self.assertGreater(whole, 300)

    def test_workloads_sorted(self):
        configs = [
            Config(),
            Config(radix_bits=4),
            Config(odd_descending=False),
            Config(lane_depth=16, allocator_rounds=2),
            Config(first_pass_rotation=-1),
            Config(radix_bits=4, first_pass_rotation=1),
            Config(half_streams=True),
        ]
        for config in configs:
            for name, generate in WORKLOADS.items():
                with self.subTest(config=config, workload=name):
                    schedule = self.check_schedule(generate(4), config)
                    for result in schedule.passes:
                        self.assertGreaterEqual(result.cycles, 264)

    def test_partial_chunks(self):
        pairs = WORKLOADS["uniform bins"](9)
        for count in (1, 2, 3, 511, 513, 1001, 4095):
            for config in (Config(), Config(radix_bits=4, odd_descending=False),
                           Config(first_pass_rotation=-1), Config(half_streams=True)):
                with self.subTest(count=count, config=config):
                    self.check_schedule(pairs[:count], config)

    def test_equal_bins_keep_order(self):
        pairs = [make_pair((k * 37) % 5 * 800, k) for k in range(CHUNK_PAIRS)]
        self.check_schedule(pairs, Config())
        self.check_schedule(pairs, Config(radix_bits=4))
        self.check_schedule(pairs, Config(first_pass_rotation=-1))
        self.check_schedule(pairs, Config(half_streams=True))

    # Read orders

    def test_rotated_plan(self):
        self.assertEqual(rotated_plan(7, 4), [[(4, 0), (5, 0)], [(6, 0)], [], [(0, 1), (1, 1)], [(2, 1), (3, 1)]])
        self.assertEqual([rotation_split(bank, Config(first_pass_rotation=-1)) for bank in range(8)],
                         [0, 448, 384, 320, 256, 192, 128, 64])

    def test_plans_read_every_word_once(self):
        configs = [Config(first_pass_rotation=-1), Config(first_pass_rotation=1), Config(half_streams=True)]
        for config in configs:
            for bank in range(8):
                for count in (1, 2, 63, 64, 65, 255, 256, 257, 300, 449, 511, 512):
                    with self.subTest(config=config, bank=bank, count=count):
                        plan, segments = bank_plan(count, bank, 0, config)
                        words = [word for cycle in plan for word, _ in cycle]
                        self.assertEqual(sorted(words), list(range(count)))
                        for cycle in plan:
                            self.assertEqual(len({word % 2 for word, _ in cycle}), len(cycle))
                        for table, segment in enumerate(segments):
                            self.assertEqual([word for cycle in plan for word, used in cycle if used == table],
                                             segment.words())
                        self.assertLessEqual(len(plan), (count + 1) // 2 + 2)

    def test_rotated_first_pass_bin_order(self):
        pairs = bin_order()
        baseline = self.check_schedule(pairs, ONE_END).passes[0]
        schedule = self.check_schedule(pairs, Config(first_pass_rotation=-1))
        self.assertLess(baseline.mean_busy_banks, 3)
        self.assertGreaterEqual(schedule.passes[0].mean_busy_banks, 7.5)
        self.assertLessEqual(schedule.passes[0].cycles, 270)
        self.assertLessEqual(schedule.period, 2800)

    def test_half_streams_bin_order(self):
        pairs = bin_order()
        baseline = self.check_schedule(pairs, ONE_END).passes[0]
        result = self.check_schedule(pairs, replace(ONE_END, half_streams=True)).passes[0]
        self.assertGreaterEqual(result.mean_busy_banks, 4)
        self.assertLess(result.cycles, baseline.cycles)


if __name__ == "__main__":
    unittest.main()
