# ----------------------------------------------------------------------------
# test_framing.py : symbol shifter, group select and valid delay
# ----------------------------------------------------------------------------
import random
import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

import rdp_model as model  # noqa: E402


def skew_sets(rng, window=model.FRAME_WINDOW, count=6):
    spread = window - 7
    sets = [[0] * 9,
            [0] + [spread] * 8,
            [0] + [-spread] * 8,
            [0, spread] + [0] * 7,
            [0, -spread] + [0] * 7]
    for _ in range(count):
        low = rng.randint(-spread, 0)
        sets.append([0] + [rng.randint(low, low + spread) for _ in range(8)])
    return sets


def random_values(rng):
    return [[rng.getrandbits(11) for _ in range(3)] for _ in range(9)]


def frames(rng, phase, skews, window=model.FRAME_WINDOW):
    shifts, groups, vld_delay = model.frame_settings(phase, skews, window)
    values = random_values(rng)
    noise = {}

    def fill(pin, index):
        return noise.setdefault((pin, index), rng.choice(model.DIGIT_SYMBOL))

    words, vlds = model.place_burst(values, phase, skews, 2, 7, fill)
    out = model.frame_stream(words, vlds, shifts, groups, vld_delay, window)
    return values, (shifts, groups, vld_delay), out


class Settings(unittest.TestCase):

    def test_split_delay(self):
        for window in range(14, 29):
            for delay in range(window + 14):
                shift, group = model.split_delay(delay, window)
                assert shift + 7 * group == delay
                assert 0 <= shift < window and 0 <= group <= 2
                assert group == 0 or delay > window - 1
            with self.assertRaises(ValueError):
                model.split_delay(window + 14, window)

    def test_valid_delay_rule(self):
        rng = random.Random(1)
        for phase in range(21):
            for skews in skew_sets(rng):
                shifts, groups, vld_delay = model.frame_settings(phase, skews)
                dq0 = shifts[0] + 7 * groups[0]
                assert vld_delay == (phase > 0) + (dq0 >= 21)

    def test_smallest_delay(self):
        rng = random.Random(2)
        for phase in range(21):
            for skews in skew_sets(rng):
                _, _, vld_delay = model.frame_settings(phase, skews)
                if vld_delay:
                    earlier = [21 * (vld_delay - 1) - phase - skew for skew in skews]
                    assert min(earlier) < 0

    def test_every_window_reaches_its_skew(self):
        rng = random.Random(3)
        for window in range(14, 29):
            for phase in range(21):
                for skews in skew_sets(rng, window, 2):
                    model.frame_settings(phase, skews, window)

    def test_settings_from_starts(self):
        starts = [20, 20, 21, 22, 19, 30, 25, 20, 33]
        shifts, groups, vld_delay = model.frame_settings_from_starts(starts)
        assert vld_delay == 2
        assert [s + 7 * g for s, g in zip(shifts, groups)] == [42 - s for s in starts]

    def test_wider_skew_can_fail(self):
        with self.assertRaises(ValueError):
            model.frame_settings(1, [0, -(model.FRAME_WINDOW - 6)] + [0] * 7)


class Stream(unittest.TestCase):

    def test_every_phase_frames_the_burst(self):
        rng = random.Random(4)
        for phase in range(21):
            for skews in skew_sets(rng):
                values, (_, _, vld_delay), out = frames(rng, phase, skews)
                marked = [n for n, word in enumerate(out) if word[2]]
                assert marked == [2 + vld_delay]
                groups, illegal, _ = out[marked[0]]
                assert groups == values
                assert not any(illegal)

    def test_other_windows(self):
        rng = random.Random(5)
        for window in (14, 28):
            for phase in range(0, 21, 4):
                for skews in skew_sets(rng, window, 2):
                    values, (_, _, vld_delay), out = frames(rng, phase, skews, window)
                    assert out[2 + vld_delay][0] == values

    def test_shifter_and_group_select_formulas(self):
        rng = random.Random(6)
        stream = [rng.choice(model.DIGIT_SYMBOL) for _ in range(21 * 6)]
        words = [model.pack_phy_word([stream[21 * n:21 * n + 21]] * 9) for n in range(6)]

        def symbol(index):
            return stream[index] if index >= 0 else model.SYMBOL_LOW

        for shift in (0, 1, 13, 20):
            for group in range(3):
                out = model.frame_stream(words, [0] * 6, [shift] * 9, [group] * 9, 0)
                for n in range(6):
                    for g in range(3):
                        first = 21 * n + 7 * (g - group) - shift
                        expect = model.decode_group([symbol(first + c) for c in range(7)])
                        assert out[n][0][4][g] == expect[0]

    def test_settings_saturate(self):
        rng = random.Random(7)
        words = [rng.getrandbits(378) for _ in range(5)]
        vlds = [1, 0, 0, 1, 0]
        for window in (14, 21, 28):
            wide = model.frame_stream(words, vlds, [31] * 9, [3] * 9, 3, window)
            top = model.frame_stream(words, vlds, [window - 1] * 9, [2] * 9, 2, window)
            assert wide == top

    def test_illegal_flag_follows_selected_groups(self):
        values = [[0, 0, 0] for _ in range(9)]
        words, vlds = model.place_burst(values, 0, [0] * 9, 1, 4)
        words[1] |= model.SYMBOL_SLICER_ERROR << model.symbol_lsb(5, 3)
        out = model.frame_stream(words, vlds, [0] * 9, [0] * 9, 0)
        assert out[1][1] == [pin == 5 for pin in range(9)]
        assert not any(out[2][1])
        late = model.frame_stream(words, vlds, [0] * 9, [1] * 9, 0)
        assert late[1][1][5] and late[1][0][5][1] == 27
        assert not late[2][1][5]


if __name__ == "__main__":
    unittest.main()
