# ----------------------------------------------------------------------------
# test_fifo.py : FIFO pointers, offset and latency
# ----------------------------------------------------------------------------
import sys
import unittest
from fractions import Fraction
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

import rdp_model as model  # noqa: E402

PHASES = [Fraction(k, 8) for k in range(8)]


class Pointers(unittest.TestCase):

    def test_gray(self):
        for value in range(128):
            assert model.gray_to_binary(model.gray(value)) == value
            step = model.gray(value) ^ model.gray((value + 1) % 128)
            assert bin(step).count("1") == 1

    def test_release_pointer(self):
        assert model.release_pointer(20, 16) == 6
        assert model.release_pointer(3, 16) == 117

    def test_level_and_flags(self):
        for distance in range(128):
            level = model.fifo_level(distance)
            if distance <= 64:
                assert level == distance
            elif distance < 96:
                assert level == 64
            else:
                assert level == 0
            assert model.fifo_underrun(distance) == (distance == 0 or distance >= 96)
        assert model.fifo_overrun(70, 6)
        assert not model.fifo_overrun(69, 6)
        assert model.fifo_overrun(2, 66)


class Timing(unittest.TestCase):

    def test_fifo_time_within_one_cycle_of_offset(self):
        for offset in range(4, 57):
            for phase in PHASES:
                for time in model.fifo_times(offset, phase):
                    assert offset <= time < offset + 1

    def test_release_at_other_cycles(self):
        for cycle in (5, 64, 127, 200):
            times = model.fifo_times(16, Fraction(3, 8), release_cycle=cycle)
            assert times == [16 + Fraction(5, 8)] * 4

    def test_entries_follow_the_pointer(self):
        reads = model.fifo_reads(16, Fraction(1, 2), release_cycle=300, reads=70)
        entries = [entry for entry, _, _ in reads]
        assert entries == [(entries[0] + k) % 64 for k in range(70)]

    def test_late_synchronizer_adds_one_cycle(self):
        setup = Fraction(1, 8)
        for offset in (4, 16, 56):
            for phase in [Fraction(k, 16) for k in range(16)]:
                nominal = model.fifo_times(offset, phase)[0]
                late = model.fifo_times(offset, phase, setup)[0]
                caught = phase == 0 or phase > 1 - setup
                assert late == nominal + caught
                assert offset + setup <= late < offset + 1 + setup

    def test_steady_offsets_keep_flags_clear(self):
        for offset in range(4, 57):
            for phase in PHASES:
                for setup in (0, Fraction(1, 4)):
                    assert model.steady_flags(offset, phase, setup, cycles=80) == (False, False)

    def test_extreme_offsets_raise_flags(self):
        assert model.steady_flags(1, Fraction(1, 2))[0]
        assert model.steady_flags(64, Fraction(1, 2))[1]

    def test_latency(self):
        for offset in range(4, 57):
            for phase in PHASES[1:]:
                time = model.fifo_times(offset, phase)[0]
                assert model.latency(time) == 5 + time
                assert model.latency_cycles(offset, time) == 6
        assert model.RELEASE_TO_OUTPUT == 3


if __name__ == "__main__":
    unittest.main()
