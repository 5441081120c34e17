# Unit tests of the reference model

import unittest

import numpy as np

import case_files
import ime_model as model
from ime_model import Collocated, Config, Motion, Neighbours


def config(**changes):
    values = dict(width=4, height=4, target_ref=0, ref_count=1, merge_register=5, lambda_value=0, skip_threshold=0,
                  spatial_scale=(256, 128, -256, 512), col_target=(256, 128, 256, 256, 256, 256, 256, 256),
                  col_ref0=(256, 512, 256, 256, 256, 256, 256, 256))
    values.update(changes)
    return Config(**values)


def listed(candidates):
    return [(c.mvx, c.mvy, c.ref, c.source) for c in candidates]


NO_COL = Collocated(0, 0, 0, 0)


class BinCountTest(unittest.TestCase):
    def test_component_bins(self):
        expected = {0: 1, 1: 3, 2: 5, 3: 5, 4: 7, 7: 7, 8: 9, 32960: 33}
        for value, bins in expected.items():
            with self.subTest(value=value):
                self.assertEqual(model.component_bins(value), bins)
                self.assertEqual(model.component_bins(-value), bins)

    def test_mvd_bins_against_predictor(self):
        # mvd (4*3 - 5, 4*-1 - (-4)) = (7, 0)
        self.assertEqual(model.mvd_bins(3, -1, (5, -4)), 7 + 1)


class RoundingTest(unittest.TestCase):
    def test_round_quarter(self):
        expected = {0: 0, 1: 0, 2: 1, 5: 1, 6: 2, -1: 0, -2: 0, -3: -1, -6: -1, -7: -2, -32768: -8192, 32767: 8192}
        for value, whole in expected.items():
            with self.subTest(value=value):
                self.assertEqual(model.round_quarter(value), whole)

    def test_origin_clamp_upper_blocks(self):
        self.assertEqual(model.search_origin((-32768, 32767), 0), (-16, 49))
        self.assertEqual(model.search_origin((32767, -32768), 2), (17, -32))
        self.assertEqual(model.search_origin((66, -6), 0), (17, -1))
        self.assertEqual(model.search_origin((70, -163), 0), (17, -32))
        self.assertEqual(model.search_origin((-65, 166), 0), (-16, 42))

    def test_origin_clamp_lower_blocks(self):
        self.assertEqual(model.search_origin((-32768, 32767), 1), (-16, 33))
        self.assertEqual(model.search_origin((0, -32768), 3), (0, -48))
        self.assertEqual(model.search_origin((0, -163), 1), (0, -41))

    def test_window_limits(self):
        self.assertTrue(model.inside_window(48, 64, 0))
        self.assertFalse(model.inside_window(48, 65, 0))
        self.assertTrue(model.inside_window(-48, -48, 2))
        self.assertFalse(model.inside_window(-48, -49, 2))
        self.assertTrue(model.inside_window(0, -64, 1))
        self.assertFalse(model.inside_window(0, 49, 1))
        self.assertFalse(model.inside_window(49, 0, 1))


class ScalingTest(unittest.TestCase):
    def test_identity(self):
        for value in (0, 1, -1, 5, -5, 1234, 32767, -32768):
            with self.subTest(value=value):
                self.assertEqual(model.scale_component(256, value), value)

    def test_clip_high(self):
        self.assertEqual(model.scale_unclipped(4095, 2100), 33592)
        self.assertEqual(model.scale_component(4095, 2100), 32767)
        self.assertEqual(model.scale_component(4095, 32767), 32767)
        self.assertEqual(model.scale_component(-4096, -32768), 32767)

    def test_clip_low(self):
        self.assertEqual(model.scale_component(4095, -2100), -32768)
        self.assertEqual(model.scale_component(-4096, 32767), -32768)

    def test_negative_factor(self):
        self.assertEqual(model.scale_component(-256, 100), -100)
        self.assertEqual(model.scale_component(-128, 3), -1)
        self.assertEqual(model.scale_component(-128, -3), 1)
        self.assertEqual(model.scale_component(-4096, 0), 0)

    def test_fractional_factors(self):
        self.assertEqual(model.scale_component(171, 100), 67)
        self.assertEqual(model.scale_component(171, -100), -67)
        self.assertEqual(model.scale_component(128, 1), 0)
        self.assertEqual(model.scale_component(128, 3), 1)
        self.assertEqual(model.scale_component(128, -3), -1)
        self.assertEqual(model.scale_vector(512, (-7, 9)), (-14, 18))


class MergeListTest(unittest.TestCase):
    def test_a1_equal_to_b1(self):
        neighbours = Neighbours(a1=Motion(4, 8, 0, 1), b1=Motion(4, 8, 0, 1), b0=Motion(12, 0, 0, 1), b2=Motion(-4, 4, 0, 1))
        candidates = model.build_merge_list(config(), neighbours, Collocated(16, -16, 0, 1))
        self.assertEqual(listed(candidates), [(4, 8, 0, "A1"), (12, 0, 0, "B0"), (-4, 4, 0, "B2"), (16, -16, 0, "temporal"),
                                              (0, 0, 0, "zero")])

    def test_b0_equal_to_b1(self):
        neighbours = Neighbours(a1=Motion(4, 8, 0, 1), b1=Motion(20, 20, 0, 1), b0=Motion(20, 20, 0, 1), b2=Motion(-4, 4, 0, 1))
        candidates = model.build_merge_list(config(), neighbours, NO_COL)
        self.assertEqual(listed(candidates), [(4, 8, 0, "A1"), (20, 20, 0, "B1"), (-4, 4, 0, "B2"), (0, 0, 0, "zero"),
                                              (0, 0, 0, "zero")])

    def test_b2_equal_to_a1(self):
        neighbours = Neighbours(a1=Motion(4, 8, 0, 1), b1=Motion(20, 20, 0, 1), b0=Motion(24, 0, 0, 1), b2=Motion(4, 8, 0, 1))
        candidates = model.build_merge_list(config(), neighbours, NO_COL)
        self.assertEqual(listed(candidates), [(4, 8, 0, "A1"), (20, 20, 0, "B1"), (24, 0, 0, "B0"), (0, 0, 0, "zero"),
                                              (0, 0, 0, "zero")])

    def test_pruning_against_a_neighbour_left_out(self):
        # B1 is pruned by A1, yet B0 is still compared with B1
        same = Motion(4, 8, 0, 1)
        neighbours = Neighbours(a1=same, b1=same, b0=same, b2=same)
        candidates = model.build_merge_list(config(ref_count=3), neighbours, NO_COL)
        self.assertEqual(listed(candidates), [(4, 8, 0, "A1"), (0, 0, 0, "zero"), (0, 0, 1, "zero"), (0, 0, 2, "zero"),
                                              (0, 0, 0, "zero")])

    def test_other_ref_is_not_same_motion(self):
        neighbours = Neighbours(a1=Motion(4, 8, 0, 1), b1=Motion(4, 8, 1, 1))
        candidates = model.build_merge_list(config(merge_register=2), neighbours, NO_COL)
        self.assertEqual(listed(candidates), [(4, 8, 0, "A1"), (4, 8, 1, "B1")])

    def test_intra_neighbour_is_not_compared(self):
        neighbours = Neighbours(a1=Motion(4, 8, 0, 0), b1=Motion(4, 8, 0, 1))
        candidates = model.build_merge_list(config(merge_register=2), neighbours, NO_COL)
        self.assertEqual(listed(candidates), [(4, 8, 0, "B1"), (0, 0, 0, "zero")])

    def test_temporal_scaled_towards_ref0(self):
        # Class 1 carries COL_REF0 512 and COL_TARGET 128
        candidates = model.build_merge_list(config(target_ref=1, ref_count=2, merge_register=2), Neighbours(), Collocated(-6, 10, 1, 1))
        self.assertEqual(listed(candidates), [(-12, 20, 0, "temporal"), (0, 0, 0, "zero")])

    def test_zero_candidates_one_ref(self):
        candidates = model.build_merge_list(config(ref_count=1), Neighbours(), NO_COL)
        self.assertEqual([c.ref for c in candidates], [0, 0, 0, 0, 0])

    def test_zero_candidates_three_refs(self):
        candidates = model.build_merge_list(config(ref_count=3), Neighbours(), NO_COL)
        self.assertEqual([c.ref for c in candidates], [0, 1, 2, 0, 0])
        self.assertEqual({(c.mvx, c.mvy) for c in candidates}, {(0, 0)})

    def test_zero_candidates_after_temporal(self):
        candidates = model.build_merge_list(config(ref_count=3), Neighbours(), Collocated(4, 4, 0, 1))
        self.assertEqual([c.ref for c in candidates], [0, 0, 1, 2, 0])

    def test_merge_register(self):
        expected = {0: 1, 1: 1, 3: 3, 5: 5, 6: 5, 7: 5}
        for register, count in expected.items():
            with self.subTest(register=register):
                self.assertEqual(config(merge_register=register).merge_count, count)
                self.assertEqual(len(model.build_merge_list(config(merge_register=register), Neighbours(), NO_COL)), count)


class AmvpListTest(unittest.TestCase):
    def test_a1_same_ref(self):
        neighbours = Neighbours(a1=Motion(10, 20, 0, 1))
        self.assertEqual(model.build_amvp_list(config(), neighbours, NO_COL), [(10, 20), (0, 0)])
        self.assertEqual(model.build_amvp_list(config(), neighbours, Collocated(40, -40, 1, 1)), [(10, 20), (20, -20)])

    def test_a1_other_ref_scaled(self):
        neighbours = Neighbours(a1=Motion(100, -100, 1, 1), b1=Motion(8, 8, 0, 1))
        self.assertEqual(model.build_amvp_list(config(), neighbours, Collocated(40, -40, 1, 1)), [(50, -50), (8, 8)])

    def test_no_a1_first_pass_copied_to_left(self):
        neighbours = Neighbours(b1=Motion(8, 8, 0, 1), b2=Motion(-12, 4, 0, 1))
        self.assertEqual(model.build_amvp_list(config(), neighbours, Collocated(40, -40, 1, 1)), [(8, 8), (20, -20)])

    def test_no_a1_second_pass_takes_b0_scaled(self):
        # The first pass finds B1, the second pass then picks the earlier B0 on reference 2
        neighbours = Neighbours(b1=Motion(8, 8, 0, 1), b0=Motion(36, 0, 2, 1))
        self.assertEqual(model.build_amvp_list(config(), neighbours, Collocated(40, -40, 1, 1)), [(8, 8), (-36, 0)])

    def test_no_a1_scaled_b(self):
        neighbours = Neighbours(a1=Motion(5, 5, 0, 0), b0=Motion(40, -40, 2, 1))
        self.assertEqual(model.build_amvp_list(config(), neighbours, Collocated(12, 12, 0, 1)), [(-40, 40), (12, 12)])

    def test_equal_left_and_above_with_temporal(self):
        neighbours = Neighbours(a1=Motion(12, 12, 0, 1), b1=Motion(12, 12, 0, 1))
        self.assertEqual(model.build_amvp_list(config(), neighbours, Collocated(40, -40, 1, 1)), [(12, 12), (20, -20)])

    def test_different_left_and_above_skip_temporal(self):
        neighbours = Neighbours(a1=Motion(12, 12, 0, 1), b1=Motion(16, 12, 0, 1))
        self.assertEqual(model.build_amvp_list(config(), neighbours, Collocated(40, -40, 1, 1)), [(12, 12), (16, 12)])

    def test_nothing_available(self):
        self.assertEqual(model.build_amvp_list(config(), Neighbours(), NO_COL), [(0, 0), (0, 0)])


class RateTest(unittest.TestCase):
    def test_merge_rate_one_candidate(self):
        self.assertEqual(model.merge_rate(0, 1), 1)

    def test_merge_rate_five_candidates(self):
        self.assertEqual([model.merge_rate(index, 5) for index in range(5)], [2, 3, 4, 5, 5])

    def test_cost(self):
        self.assertEqual(model.rate_cost(100, 3, 0x800), 484)
        self.assertEqual(model.rate_cost(1000, 67, 4095), 1000 + 17148)
        self.assertEqual(model.rate_cost(262000, 67, 4095), 262143)


class SearchTest(unittest.TestCase):
    def setUp(self):
        # Two exact copies of the block, at (-5, 3) and, earlier in raster order, at (10, -2)
        self.window = np.zeros((model.WINDOW_ROWS, model.WINDOW_COLUMNS), dtype=np.uint8)
        for dx, dy in ((-5, 3), (10, -2)):
            top = model.window_top(0)
            self.window[top + dy:top + dy + 16, model.WINDOW_LEFT + dx:model.WINDOW_LEFT + dx + 16] = 200
        self.current = np.full((16, 16), 200, dtype=np.uint8)

    def test_tie_goes_to_earlier_raster_position(self):
        origin, winner = model.full_search(config(lambda_value=0), self.window, self.current, [(0, 0), (0, 0)])
        self.assertEqual(origin, (0, 0))
        self.assertEqual((winner.dx, winner.dy, winner.sad, winner.cost, winner.ties), (10, -2, 0, 0, 2))

    def test_rate_breaks_the_tie(self):
        # Rates 21 at (-5, 3) and 23 at (10, -2), lambda 1.0
        origin, winner = model.full_search(config(lambda_value=16), self.window, self.current, [(0, 0), (0, 0)])
        self.assertEqual((winner.dx, winner.dy, winner.cost, winner.rate), (-5, 3, 21, 21))

    def test_all_positions_tie(self):
        window = np.full((model.WINDOW_ROWS, model.WINDOW_COLUMNS), 50, dtype=np.uint8)
        current = np.full((16, 16), 52, dtype=np.uint8)
        origin, winner = model.full_search(config(lambda_value=0), window, current, [(-400, 400), (0, 0)])
        self.assertEqual(origin, (-16, 49))
        self.assertEqual((winner.dx, winner.dy, winner.sad, winner.ties), (-48, 33, 512, 2048))
        origin, winner = model.full_search(config(lambda_value=0), window, current, [(-400, 400), (0, 0)], 1)
        self.assertEqual(origin, (-16, 33))
        self.assertEqual((winner.dx, winner.dy), (-48, 17))

    def test_predictor_flag(self):
        # Predictor 1 sits on the copy at (-5, 3)
        origin, winner = model.full_search(config(lambda_value=16), self.window, self.current, [(0, 0), (-20, 12)])
        self.assertEqual((winner.dx, winner.dy, winner.pred_flag, winner.rate, winner.cost), (-5, 3, 1, 3, 3))


class DecisionTest(unittest.TestCase):
    def flat(self, value):
        return np.full((model.WINDOW_ROWS, model.WINDOW_COLUMNS), value, dtype=np.uint8)

    def test_merge_wins_tie_with_search(self):
        outcome = model.decide_block(config(merge_register=1), 1, 2, self.flat(100), np.full((16, 16), 101, np.uint8),
                                     Collocated(8, -4, 0, 1), Neighbours())
        self.assertEqual(outcome.result, model.Result(8, -4, 256, 256, 1, 0, 0, 0, 0, 0, 1, 2))

    def test_skip_at_threshold_lowest_index(self):
        outcome = model.decide_block(config(skip_threshold=256, lambda_value=16), 0, 0, self.flat(100),
                                     np.full((16, 16), 101, np.uint8), NO_COL, Neighbours())
        self.assertEqual(outcome.result, model.Result(0, 0, 258, 256, 1, 1, 0, 0, 0, 0, 0, 0))
        self.assertIsNone(outcome.origin)

    def test_merge_cost_tie_lowest_index(self):
        # With two candidates both indices cost two bins
        neighbours = Neighbours(a1=Motion(4, 0, 0, 1))
        outcome = model.decide_block(config(merge_register=2, merge_only=1, lambda_value=16, skip_threshold=0), 1, 0, self.flat(100),
                                     np.full((16, 16), 101, np.uint8), NO_COL, neighbours)
        self.assertEqual(outcome.result, model.Result(4, 0, 258, 256, 1, 0, 0, 0, 0, 0, 1, 0))

    def test_no_candidate(self):
        neighbours = Neighbours(a1=Motion(4, 0, 0, 1))
        outcome = model.decide_block(config(target_ref=1, ref_count=2, merge_register=2, merge_only=1), 1, 3, self.flat(100),
                                     np.full((16, 16), 100, np.uint8), Collocated(4, 4, 0, 1), neighbours)
        self.assertEqual(outcome.result, model.Result(0, 0, 262143, 0, 0, 0, 1, 0, 0, 1, 1, 3))

    def test_candidate_outside_window_is_not_scored(self):
        # Rounded position (49, 0) lies beyond the window
        neighbours = Neighbours(a1=Motion(196, 0, 0, 1))
        outcome = model.decide_block(config(merge_register=1, merge_only=1), 1, 0, self.flat(100),
                                     np.full((16, 16), 100, np.uint8), NO_COL, neighbours)
        self.assertEqual(outcome.result.kind, "no-candidate")
        neighbours = Neighbours(a1=Motion(193, -193, 0, 1))
        outcome = model.decide_block(config(merge_register=1, merge_only=1, skip_threshold=0), 1, 0, self.flat(100),
                                     np.full((16, 16), 100, np.uint8), NO_COL, neighbours)
        self.assertEqual((outcome.result.kind, outcome.result.mvx, outcome.result.mvy), ("skip", 193, -193))

    def test_scored_count(self):
        # A1 lies beyond the window and B1 is on reference 1, so only the zero candidate is read
        neighbours = Neighbours(a1=Motion(196, 0, 0, 1), b1=Motion(4, 0, 1, 1))
        outcome = model.decide_block(config(ref_count=2, merge_register=3, merge_only=1), 1, 2, self.flat(100),
                                     np.full((16, 16), 100, np.uint8), NO_COL, neighbours)
        self.assertEqual([(c.ref, c.position) for c in outcome.merge_list], [(0, (49, 0)), (1, (1, 0)), (0, (0, 0))])
        self.assertEqual(outcome.scored, 1)
        outcome = model.decide_block(config(skip_threshold=256, lambda_value=16), 0, 0, self.flat(100),
                                     np.full((16, 16), 101, np.uint8), NO_COL, Neighbours())
        self.assertEqual(outcome.scored, 5)

    def test_vertical_window_follows_the_block_row(self):
        # dy = -56 lies inside the window of a lower block only
        neighbours = Neighbours(a1=Motion(0, -224, 0, 1))
        for by, kind in ((0, "no-candidate"), (1, "skip")):
            with self.subTest(by=by):
                outcome = model.decide_block(config(merge_register=1, merge_only=1, skip_threshold=0), 1, by, self.flat(100),
                                             np.full((16, 16), 100, np.uint8), NO_COL, neighbours)
                self.assertEqual(outcome.result.kind, kind)


class PackingTest(unittest.TestCase):
    def test_merge_result(self):
        result = model.Result(-4, 8, 262143, 0x1234, 1, 0, 0, 0, 3, 2, 5, 7)
        self.assertEqual(result.word(), 0x0000000000382CC448D3FFFF0008FFFC)
        self.assertEqual(model.Result.from_word(result.word()), result)

    def test_search_result(self):
        result = model.Result(100, -200, 1000, 999, 0, 0, 0, 1, 0, 1, 239, 254)
        self.assertEqual(result.word(), 0x0000000007F77A200F9C03E8FF380064)

    def test_no_candidate_result(self):
        result = model.Result(0, 0, 262143, 0, 0, 0, 1, 0, 0, 3, 0, 0)
        self.assertEqual(result.word(), 0x00000000000006100003FFFF00000000)

    def test_motion_words(self):
        self.assertEqual(Motion(-1, 2, 3, 1).word(), 0x000000070002FFFF)
        self.assertEqual(Motion.from_word(0xFFFFFFF80002FFFF | 0x700000000), Motion(-1, 2, 3, 1))
        self.assertEqual(Collocated(-2, -3, 5, 1).word(), 0x0000000DFFFDFFFE)
        self.assertEqual(Collocated.from_word(0xFFFFFFF0FFFDFFFE | 0xD00000000), Collocated(-2, -3, 5, 1))


class RegisterTest(unittest.TestCase):
    def test_register_bytes(self):
        settings = Config(width=240, height=255, merge_only=1, target_ref=2, ref_count=4, merge_register=7, lambda_value=0xABC,
                          skip_threshold=0x1234, spatial_scale=(-4096, 4095, -1, 256))
        writes = settings.registers()
        self.assertEqual([address for address, _ in writes], list(range(0x08, 0x11)) + list(range(0x20, 0x48)))
        values = dict(writes)
        expected = {0x08: 0x01, 0x09: 0x0E, 0x0A: 0x07, 0x0B: 0xBC, 0x0C: 0x0A, 0x0D: 0x34, 0x0E: 0x12, 0x0F: 0xF0, 0x10: 0xFF,
                    0x20: 0x00, 0x21: 0x10, 0x22: 0xFF, 0x23: 0x0F, 0x24: 0xFF, 0x25: 0x1F, 0x26: 0x00, 0x27: 0x01,
                    0x28: 0x00, 0x29: 0x01, 0x47: 0x01}
        for address, value in expected.items():
            with self.subTest(address=hex(address)):
                self.assertEqual(values[address], value)
        self.assertEqual(Config.from_registers(values), settings)

    def test_config_word(self):
        self.assertEqual(case_files.config_word(2, 0x0B, 0xFF), 0x020BFF)


class BlockOrderTest(unittest.TestCase):
    def test_z_order_with_partial_tree_blocks(self):
        self.assertEqual(model.block_order(3, 3), [(0, 0), (1, 0), (0, 1), (1, 1), (2, 0), (2, 1), (0, 2), (1, 2), (2, 2)])
        self.assertEqual(model.block_order(1, 2), [(0, 0), (0, 1)])
        self.assertEqual(model.block_order(2, 1), [(0, 0), (1, 0)])
        self.assertEqual(len(model.block_order(240, 135)), 240 * 135)


def all_inter(width, height):
    return {(x, y): Motion(4 * x, 4 * y, 0, 1) for x in range(width) for y in range(height)}


def present(neighbours):
    return {name for name in ("a1", "a0", "b1", "b0", "b2") if getattr(neighbours, name) is not None}


class NeighbourTest(unittest.TestCase):
    def test_each_quadrant_of_a_full_tree_block(self):
        motion = all_inter(6, 6)
        expected = {(2, 2): {"a1", "a0", "b1", "b0", "b2"}, (3, 2): {"a1", "b1", "b0", "b2"},
                    (2, 3): {"a1", "b1", "b0", "b2"}, (3, 3): {"a1", "b1", "b2"}}
        for (bx, by), names in expected.items():
            with self.subTest(block=(bx, by)):
                neighbours = model.neighbours_of(motion, 6, 6, bx, by)
                self.assertEqual(present(neighbours), names)
                for name in names:
                    x, y = model.neighbour_positions(bx, by)[name]
                    self.assertEqual(getattr(neighbours, name), motion[(x, y)])

    def test_a0_of_q0_is_the_left_tree_blocks_q3(self):
        neighbours = model.neighbours_of(all_inter(4, 4), 4, 4, 2, 0)
        self.assertEqual(neighbours.a0, Motion(4, 4, 0, 1))

    def test_b0_of_q2_is_q1(self):
        neighbours = model.neighbours_of(all_inter(4, 4), 4, 4, 2, 1)
        self.assertEqual(neighbours.b0, Motion(12, 0, 0, 1))

    def test_half_height_row_has_no_a0(self):
        neighbours = model.neighbours_of(all_inter(4, 3), 4, 3, 2, 2)
        self.assertEqual(present(neighbours), {"a1", "b1", "b0", "b2"})

    def test_half_width_tree_block(self):
        # Block (2, 1) of a 3x3 picture follows its B1; its B0 lies outside
        neighbours = model.neighbours_of(all_inter(3, 3), 3, 3, 2, 1)
        self.assertEqual(present(neighbours), {"a1", "b1", "b2"})

    def test_narrow_pictures(self):
        self.assertEqual(present(model.neighbours_of(all_inter(1, 3), 1, 3, 0, 2)), {"b1"})
        self.assertEqual(present(model.neighbours_of(all_inter(2, 3), 2, 3, 0, 2)), {"b1", "b0"})


class TemporalTest(unittest.TestCase):
    def cols(self, width, height, inter=1):
        return {(x, y): Collocated(x, y, 0, inter) for x in range(width) for y in range(height)}

    def test_bottom_right_for_upper_blocks(self):
        cols = self.cols(4, 4)
        self.assertEqual(model.temporal_entry(cols, 4, 4, 0, 0), cols[(1, 1)])
        self.assertEqual(model.temporal_entry(cols, 4, 4, 1, 0), cols[(2, 1)])

    def test_centre_for_lower_blocks(self):
        cols = self.cols(4, 4)
        self.assertEqual(model.temporal_entry(cols, 4, 4, 0, 1), cols[(0, 1)])
        self.assertEqual(model.temporal_entry(cols, 4, 4, 1, 1), cols[(1, 1)])

    def test_bottom_right_outside_the_picture(self):
        cols = self.cols(3, 3)
        trace = set()
        self.assertEqual(model.temporal_entry(cols, 3, 3, 1, 2, trace), cols[(1, 2)])
        wide = self.cols(4, 3)
        self.assertEqual(model.temporal_entry(wide, 4, 3, 3, 0), wide[(3, 0)])
        self.assertIn("temporal bottom-right outside picture", trace)

    def test_bottom_right_not_inter(self):
        cols = self.cols(4, 4)
        cols[(1, 1)] = Collocated(9, 9, 0, 0)
        self.assertEqual(model.temporal_entry(cols, 4, 4, 0, 0), cols[(0, 0)])


class SpatialA0Test(unittest.TestCase):
    def test_a0_in_merge_list(self):
        neighbours = Neighbours(a1=Motion(4, 8, 0, 1), b1=Motion(20, 20, 0, 1), b0=Motion(24, 0, 0, 1), a0=Motion(-8, 0, 0, 1),
                                b2=Motion(-4, 4, 0, 1))
        candidates = model.build_merge_list(config(), neighbours, Collocated(16, -16, 0, 1))
        self.assertEqual(listed(candidates), [(4, 8, 0, "A1"), (20, 20, 0, "B1"), (24, 0, 0, "B0"), (-8, 0, 0, "A0"),
                                              (16, -16, 0, "temporal")])

    def test_a0_pruned_by_a1_lets_b2_in(self):
        neighbours = Neighbours(a1=Motion(4, 8, 0, 1), b1=Motion(20, 20, 0, 1), b0=Motion(24, 0, 0, 1), a0=Motion(4, 8, 0, 1),
                                b2=Motion(-4, 4, 0, 1))
        candidates = model.build_merge_list(config(), neighbours, NO_COL)
        self.assertEqual([c.source for c in candidates], ["A1", "B1", "B0", "B2", "zero"])

    def test_b2_left_out_after_four_in_a_short_list(self):
        neighbours = Neighbours(a1=Motion(4, 8, 0, 1), b1=Motion(20, 20, 0, 1), b0=Motion(24, 0, 0, 1), a0=Motion(-8, 0, 0, 1),
                                b2=Motion(-4, 4, 0, 1))
        trace = set()
        candidates = model.build_merge_list(config(merge_register=2), neighbours, NO_COL, trace)
        self.assertEqual([c.source for c in candidates], ["A1", "B1"])
        self.assertIn("B2 left out after four", trace)

    def test_amvp_left_prefers_a0_on_the_target(self):
        neighbours = Neighbours(a1=Motion(10, 20, 0, 1), a0=Motion(-6, 2, 0, 1))
        self.assertEqual(model.build_amvp_list(config(), neighbours, NO_COL)[0], (-6, 2))

    def test_amvp_left_takes_a1_on_the_target_before_a0_scaled(self):
        neighbours = Neighbours(a1=Motion(10, 20, 0, 1), a0=Motion(-6, 2, 1, 1))
        self.assertEqual(model.build_amvp_list(config(), neighbours, NO_COL)[0], (10, 20))

    def test_amvp_left_scales_a0_first(self):
        neighbours = Neighbours(a1=Motion(10, 20, 1, 1), a0=Motion(-60, 20, 1, 1))
        self.assertEqual(model.build_amvp_list(config(), neighbours, NO_COL)[0], (-30, 10))

    def test_amvp_a0_alone_sets_scaled(self):
        # With A0 available the above predictor takes only the first pass
        neighbours = Neighbours(a0=Motion(-60, 20, 1, 1), b1=Motion(36, 0, 2, 1))
        self.assertEqual(model.build_amvp_list(config(), neighbours, NO_COL), [(-30, 10), (0, 0)])


class PictureOrderTest(unittest.TestCase):
    def test_results_follow_the_block_order(self):
        settings = config(width=3, height=3, merge_only=1, merge_register=1)
        window = np.full((model.WINDOW_ROWS, model.WINDOW_COLUMNS), 100, dtype=np.uint8)
        current = np.full((16, 16), 100, dtype=np.uint8)
        fins = [Motion(0, 0, 0, 1)] * 9
        outcomes = model.run_picture(settings, lambda bx, by: window, lambda index: current, [NO_COL] * 9, fins)
        self.assertEqual([(o.result.bx, o.result.by) for o in outcomes], model.block_order(3, 3))


if __name__ == "__main__":
    unittest.main()
