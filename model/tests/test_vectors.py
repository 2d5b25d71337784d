# ----------------------------------------------------------------------------
# test_vectors.py : committed vector files against the model
# ----------------------------------------------------------------------------
import contextlib
import io
import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

import gen_vectors  # noqa: E402
import rdp_model as model  # noqa: E402

CASES = gen_vectors.DEFAULT_OUT


def read_memh(name, digits):
    text = (CASES / name).read_text().splitlines()
    header = [line for line in text if line.startswith("//")]
    body = [line for line in text if not line.startswith("//")]
    assert all(len(line) == digits for line in body), name
    return header, [int(line, 16) for line in body]


def burst_fields(name, count):
    header, lines = read_memh(name, 172)
    assert len(lines) == count
    assert header[1].startswith(f"// {name} : ")
    assert header[3].startswith("// generator: model/gen_vectors.py")
    assert header[4] == f"// command:   {gen_vectors.COMMAND}"
    fields = []
    for line in lines:
        assert model.burst_line(line & ((1 << 378) - 1)) == line
        fields.append(model.split_burst_line(line))
    return fields


class Files(unittest.TestCase):

    def test_regeneration_is_identical(self):
        with contextlib.redirect_stdout(io.StringIO()):
            assert gen_vectors.check(CASES) == 0

    def test_legal(self):
        fields = burst_fields("bursts_legal.memh", 512)
        assert all(f["illegal"] == 0 and f["crc_err"] == 0 for f in fields)
        assert fields[0]["dq"] == 0 and fields[0]["edc"] == 0x519 * 0x400801
        assert len({f["dq"] for f in fields}) == 512

    def test_illegal(self):
        fields = burst_fields("bursts_illegal.memh", 64)
        assert all(f["illegal"] and f["crc_err"] == 0 for f in fields)
        flagged = 0
        slicer = 0
        for f in fields:
            flagged |= f["illegal"]
            symbols = model.unpack_phy_word(f["phy"])
            slicer += any(model.SYMBOL_SLICER_ERROR in pin for pin in symbols)
        assert flagged == 0x1FF
        assert slicer == 28 + 8

    def test_crc(self):
        fields = burst_fields("bursts_crc.memh", 64)
        assert all(f["illegal"] == 0 and f["crc_err"] == 1 for f in fields)

    def test_train_pattern(self):
        header, lines = read_memh("train_pattern.memh", 172)
        assert len(lines) % 2 == 0
        for pattern, line in zip(lines[0::2], lines[1::2]):
            assert pattern >> 33 == 0
            fields = model.split_burst_line(line)
            groups, illegal = model.decode_phy_word(fields["phy"])
            assert groups == [model.pattern_groups(pattern)] * 9
            assert not any(illegal) and fields["illegal"] == 0
            assert model.burst_line(fields["phy"]) == line

    def test_framing(self):
        header, lines = read_memh("framing.memh", 38)
        phases = set()
        crossing = 0
        for line in lines:
            phase = (line >> 72) & 0xFF
            skews = [((line >> (80 + 8 * p)) & 0xFF) for p in range(9)]
            skews = [s - 256 if s & 0x80 else s for s in skews]
            shifts = [(line >> (5 * p)) & 31 for p in range(9)]
            groups = [(line >> (48 + 2 * p)) & 3 for p in range(9)]
            vld_delay = (line >> 68) & 3
            assert (shifts, groups, vld_delay) == model.frame_settings(phase, skews)
            assert max(skews) - min(skews) <= model.FRAME_WINDOW - 7
            starts = [phase + skew for skew in skews]
            crossing += min(starts) < 0 or max(starts) > 20
            phases.add(phase)
            assert line >> 152 == 0
        assert phases == set(range(21))
        assert crossing >= 21


if __name__ == "__main__":
    unittest.main()
