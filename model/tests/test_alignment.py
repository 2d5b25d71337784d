# ----------------------------------------------------------------------------
# test_alignment.py : alignment unit tags, holds and slips
# ----------------------------------------------------------------------------
import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

import rdp_model as model  # noqa: E402

ORIGINS = [0, 3, 7, 12]
DELAYS = (0, 3)


def release(unit, fifos, entry, lags, **commands):
    done = unit.command(release=True, **commands)
    if done:
        for fifo, lag in zip(fifos, lags):
            fifo.load(entry - lag)
    return done


def run(unit, fifos, cycles):
    return [unit.step(fifos) for _ in range(cycles)]


def delivered(outputs):
    return [payloads for valid, _, payloads in outputs if valid]


def trained(delay):
    unit = model.AlignmentUnit(delay)
    fifos = [model.TagFifo(origin) for origin in ORIGINS]
    release(unit, fifos, 100, [0, 0, 0, 0])
    outputs = run(unit, fifos, 10)
    assert unit.aligned
    assert unit.expected == [(ORIGINS[0] - o) % 16 for o in ORIGINS[1:]]
    assert len(delivered(outputs)) == 10 - delay
    unit.command(save=True)
    return unit, fifos


def in_step(words):
    return all(len(set(payloads)) == 1 for payloads in words)


class Helpers(unittest.TestCase):

    def test_signed_tag(self):
        assert [model.signed_tag(v) for v in (0, 7, 8, 15, -1)] == [0, 7, -8, -1, -1]

    def test_release_holds(self):
        assert model.release_holds([0, 0, 0, 0], [0, 0, 0]) == [0, 0, 0, 0]
        assert model.release_holds([5, 5, 4, 5], [0, 0, 0]) == [1, 1, 0, 1]
        assert model.release_holds([5, 5, 6, 5], [0, 0, 0]) == [0, 0, 1, 0]
        assert model.release_holds([5, 5, 8, 5], [0, 0, 0]) == [0, 0, 3, 0]
        assert model.release_holds([5, 5, 9, 5], [0, 0, 0]) is None
        assert model.release_holds([0, 13, 9, 4], [13, 9, 4]) == [0, 0, 0, 0]


class Restore(unittest.TestCase):

    def test_first_release_takes_the_tags(self):
        for delay in DELAYS:
            unit, fifos = trained(delay)
            assert unit.reference_valid and unit.reference == unit.expected

    def test_lag_change_restored_by_a_hold_of_one(self):
        for delay in DELAYS:
            for byte in range(4):
                for lag in (1, -1):
                    unit, fifos = trained(delay)
                    unit.core_reset()
                    lags = [lag if k == byte else 0 for k in range(4)]
                    release(unit, fifos, 200, lags)
                    outputs = run(unit, fifos, 16)
                    assert max(unit.last_holds) == 1
                    assert sum(unit.last_holds) in (1, 3)
                    words = delivered(outputs)
                    assert unit.aligned and not unit.align_error
                    assert len(words) == 14 - 2 * delay
                    assert in_step(words)
                    assert not any(failed for _, failed, _ in outputs)

    def test_without_reference_lag_change_goes_unseen(self):
        unit, fifos = trained(0)
        unit.command(clear=True)
        release(unit, fifos, 200, [0, 0, 1, 0])
        words = delivered(run(unit, fifos, 6))
        assert unit.aligned and words and not in_step(words)

    def test_wide_error_fails_the_release(self):
        for delay in DELAYS:
            unit, fifos = trained(delay)
            release(unit, fifos, 200, [0, 0, 4, 0])
            outputs = run(unit, fifos, 10)
            assert unit.last_holds is None
            assert unit.align_error and not unit.released
            assert not delivered(outputs)

    def test_save_with_release_uses_previous_state(self):
        unit, fifos = trained(0)
        before = list(unit.expected)
        release(unit, fifos, 300, [0, 0, 0, 0], save=True)
        assert unit.reference == before

    def test_refused_release(self):
        unit, fifos = trained(0)
        assert not unit.command(release=True, enabled=(True, False, True, True))
        assert unit.release_error
        assert not unit.command(release=True, in_reset=(False, False, False, True))

    def test_lane_reset_clears_reference(self):
        unit, fifos = trained(0)
        unit.lane_reset()
        assert not unit.reference_valid and not unit.released
        assert not delivered(run(unit, fifos, 3))

    def test_invalid_byte_is_checked_but_not_delivered(self):
        unit, fifos = trained(0)
        fifos[1].valid = False
        outputs = run(unit, fifos, 4)
        assert not delivered(outputs)
        assert not any(failed for _, failed, _ in outputs)


class Slip(unittest.TestCase):

    def test_slip_keeps_the_check_passing(self):
        for delay in DELAYS:
            for byte in range(4):
                unit, fifos = trained(delay)
                before = list(unit.expected)
                unit.command(slips=[byte])
                outputs = run(unit, fifos, 12)
                assert not any(failed for _, failed, _ in outputs)
                assert not unit.align_error
                assert [valid for valid, _, _ in outputs].count(False) == 1
                adjust = model.slip_adjustment(byte)
                assert unit.expected == [(e + a) % 16 for e, a in zip(before, adjust)]
                last = delivered(outputs)[-1]
                others = [last[k] for k in range(4) if k != byte]
                assert len(set(others)) == 1 and last[byte] == others[0] - 1

    def test_slip_of_all_bytes_changes_nothing(self):
        unit, fifos = trained(0)
        before = list(unit.expected)
        unit.command(slips=[0, 1, 2, 3])
        outputs = run(unit, fifos, 4)
        assert unit.expected == before
        assert in_step(delivered(outputs))

    def test_ignored_slips(self):
        unit = model.AlignmentUnit()
        fifos = [model.TagFifo(origin) for origin in ORIGINS]
        unit.command(slips=[1])
        assert unit.holds == [0, 0, 0, 0]

        unit, fifos = trained(3)
        release(unit, fifos, 200, [0, 1, 0, 0], slips=[2])
        assert unit.holds == [0, 0, 0, 0]
        run(unit, fifos, 4)
        assert unit.state == "wait"
        unit.command(slips=[2])
        assert unit.pending_adjust is None
        run(unit, fifos, 6)
        assert unit.aligned and not unit.align_error

    def test_check_without_adjustment_would_fail(self):
        unit, fifos = trained(0)
        before = list(unit.expected)
        unit.command(slips=[3])
        run(unit, fifos, 2)
        tags = [fifo.read()[0] for fifo in fifos]
        assert model.tag_differences(tags) != before


if __name__ == "__main__":
    unittest.main()
