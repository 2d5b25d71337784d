# ----------------------------------------------------------------------------
# test_training.py : training compare and capture entry
# ----------------------------------------------------------------------------
import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

import rdp_model as model  # noqa: E402

PATTERN = 0x1_2345_6789


def pattern_word(valid=True):
    groups = [model.pattern_groups(PATTERN) for _ in range(9)]
    return valid, groups, [False] * 9


class Training(unittest.TestCase):

    def test_pattern_groups(self):
        assert model.pattern_groups(PATTERN) == [0x789, 0x0AC, 0x48D]

    def test_clean_step(self):
        step = model.TrainingStep(PATTERN, 5)
        entries = [step.cycle([pattern_word()] * 4) for _ in range(5)]
        assert entries[:4] == [None] * 4
        assert entries[4] == model.train_entry(5, 0) == 5 << 108

    def test_error_bit_positions(self):
        step = model.TrainingStep(PATTERN, 2)
        wrong = pattern_word()
        wrong[1][5][1] ^= 0x40
        illegal = pattern_word()
        illegal[2][8] = True
        step.cycle([pattern_word(), pattern_word(), wrong, illegal])
        entry = step.cycle([pattern_word()] * 4)
        errors = entry & ((1 << 108) - 1)
        expect = 1 << model.train_error_index(2, 5, 1)
        for group in range(3):
            expect |= 1 << model.train_error_index(3, 8, group)
        assert model.train_error_index(2, 5, 1) == 70
        assert errors == expect
        assert entry >> 108 == 2

    def test_invalid_bytes(self):
        step = model.TrainingStep(PATTERN, 3)
        wrong = pattern_word(valid=False)
        wrong[1][0][0] ^= 1
        step.cycle([pattern_word(), wrong, pattern_word(), pattern_word()])
        step.cycle([pattern_word()] * 4)
        entry = step.cycle([pattern_word(False)] * 4)
        assert entry == model.train_entry(1, 0)

    def test_length_zero_and_saturation(self):
        step = model.TrainingStep(PATTERN, 0)
        assert step.cycle([pattern_word()] * 4) == model.train_entry(1, 0)
        step = model.TrainingStep(PATTERN, 3)
        step.count = (1 << 20) - 2
        for _ in range(3):
            entry = step.cycle([pattern_word()] * 4)
        assert entry >> 108 == (1 << 20) - 1

    def test_capture_words(self):
        entry = model.train_entry(0xABCDE, (1 << 107) | 1)
        words = model.entry_words(entry)
        assert words[0] == 1
        assert words[3] == (0xABCDE << 12) | (1 << 11)


if __name__ == "__main__":
    unittest.main()
