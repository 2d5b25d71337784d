#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_vectors.py : burst and framing vectors for the testbench
# ----------------------------------------------------------------------------
"""Write the testbench's vector files into tests/cases.

Every file is read with $readmemh and starts with comment lines that name
this generator and the command that made it. All expected fields come from
the reference model in rdp_model.py.

Burst files (bursts_legal, bursts_illegal, bursts_crc, train_pattern) hold
one 688-bit line per burst, 172 hex digits, most significant digit first:

  [377:0]    PHY word, every pin starting at symbol 0
             (pin p symbol k at [42p+2k+1 : 42p+2k])
  [641:378]  expected DQ bits, bit 33p+11g+i of the field is bit i of
             group g of DQ pin p
  [674:642]  expected EDC bits, group g at [11g+10 : 11g] of the field
  [683:675]  expected illegal flag of pin p in bit p of the field
  [684]      expected rd_crc_err
  [687:685]  zero

bursts_legal.memh holds 512 legal bursts whose EDC carries the matching
CRC. The first four are all zeros, all ones, and 0x555 and 0x2AA in every
DQ group. bursts_illegal.memh holds 64 bursts with illegal groups. Even
lines carry a group value of 2048 or more, odd lines a slicer error (10) in
place of a digit-1 symbol, and lines 56 to 63 carry one of each on two
pins. The pin, group and symbol move from line to line, and the EDC pin is
among them. The EDC always matches the decoded data, so rd_crc_err is 0.
bursts_crc.memh holds 64 legal bursts with one bit wrong: an EDC bit on
even lines and a DQ bit on odd lines, so rd_crc_err is 1.

train_pattern.memh holds pairs of lines. The first line of a pair holds a
33-bit training pattern in bits [32:0], zero above. The second is the
burst line whose every pin, EDC included, carries that pattern.

framing.memh holds one case per line for FRAME_WINDOW = 28, 152 bits, 38
hex digits:

  [44:0]     expected cfg_shift, s of pin p at [5p+4 : 5p]
  [47:45]    zero
  [65:48]    expected cfg_group, b of pin p at [48+2p+1 : 48+2p]
  [67:66]    zero
  [69:68]    expected cfg_vld_delay v
  [71:70]    zero
  [79:72]    DQ0 start phase, the symbol of the phy_vld word that holds
             DQ0's first burst symbol, 0 to 20
  [151:80]   skew of pin p at [80+8p+7 : 80+8p], signed 8 bits, symbols
             by which pin p starts after DQ0 (negative when earlier)

Pin p's burst starts at symbol 21w + phase + skew_p, where w is the phy_vld
word. The settings give every pin the smallest delay D = s + 7b, with b
nonzero only when D exceeds 20. The cases cover every phase with skews of
up to 14 symbols between the pins of a byte, on both sides of DQ0.

The --check option regenerates into a temporary folder and compares with
the output folder, and exits with 1 on any difference.
"""

import argparse
import filecmp
import random
import sys
import tempfile
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import rdp_model as model  # noqa: E402

REPO = Path(__file__).resolve().parent.parent
DEFAULT_OUT = REPO / "tests" / "cases"
COMMAND = "python3 model/gen_vectors.py"
SEED = 0x5244_5001

FILES = ("bursts_legal.memh", "bursts_illegal.memh", "bursts_crc.memh",
         "train_pattern.memh", "framing.memh")

BURST_LAYOUT = """\
layout: 688 bits, 172 hex digits, MSB first
  [377:0]    PHY word, every pin from symbol 0, pin p symbol k at [42p+2k+1:42p+2k]
  [641:378]  expected DQ bits, bit 33p+11g+i = bit i of group g of DQ pin p
  [674:642]  expected EDC bits, group g at [11g+10:11g]
  [683:675]  expected illegal flag, pin p in bit p
  [684]      expected rd_crc_err
  [687:685]  zero"""

FRAMING_LAYOUT = """\
layout: 152 bits, 38 hex digits, MSB first, FRAME_WINDOW = 28
  [44:0]     expected cfg_shift, s of pin p at [5p+4:5p]
  [47:45]    zero
  [65:48]    expected cfg_group, b of pin p at [48+2p+1:48+2p]
  [67:66]    zero
  [69:68]    expected cfg_vld_delay
  [71:70]    zero
  [79:72]    DQ0 start phase in the phy_vld word, 0 to 20
  [151:80]   skew of pin p at [80+8p+7:80+8p], signed, symbols after DQ0
pin p starts at symbol 21w + phase + skew_p, w being the phy_vld word
D = s + 7b is the smallest delay, with b > 0 only for D > 20"""


# ----------------------------------------------------------------------------
# File writing
# ----------------------------------------------------------------------------
def write_memh(path, title, seed, notes, lines, digits):
    rule = "// " + "-" * 76
    header = [rule, f"// {path.name} : {title}", rule,
              f"// generator: model/gen_vectors.py, seed 0x{seed:08x}",
              f"// command:   {COMMAND}",
              f"// lines:     {len(lines)}"]
    header += ["// " + text if text else "//" for text in notes.splitlines()]
    body = [f"{line:0{digits}x}" for line in lines]
    path.write_text("\n".join(header + body) + "\n")


def random_dq(rng):
    return [[rng.getrandbits(model.GROUP_BITS) for _ in range(model.GROUPS)]
            for _ in range(model.DQ_PINS)]


def with_edc(dq):
    return [list(pin) for pin in dq] + [model.edc_groups(dq)]


# ----------------------------------------------------------------------------
# Legal bursts
# ----------------------------------------------------------------------------
def legal_bursts(rng, count=512):
    fixed = [0x000, 0x7FF, 0x555, 0x2AA]
    lines = []
    for index in range(count):
        if index < len(fixed):
            dq = [[fixed[index]] * model.GROUPS for _ in range(model.DQ_PINS)]
        else:
            dq = random_dq(rng)
        word = model.burst_phy_word(with_edc(dq))
        line = model.burst_line(word)
        fields = model.split_burst_line(line)
        assert fields["illegal"] == 0 and fields["crc_err"] == 0
        lines.append(line)
    return lines


# ----------------------------------------------------------------------------
# Illegal bursts
# ----------------------------------------------------------------------------
def digit(value, position):
    return value // 3 ** position % 3


def over_range(rng, values, pin, group):
    """Give one group a value of 2048 or more, keeping the CRC matched."""
    if pin == model.EDC_PIN:
        edc = values[pin][group]
        if edc >= model.CODES - model.LEGAL_CODES:
            return False
        values[pin][group] = edc + model.LEGAL_CODES
    else:
        values[pin][group] = rng.randrange(model.LEGAL_CODES, model.CODES)
        values[model.EDC_PIN] = model.edc_groups(
            [[bits % model.LEGAL_CODES for bits in row] for row in values[:model.DQ_PINS]])
    return True


def slicer_position(rng, values, pin, group):
    """Symbol of a group that may take a slicer error, or None."""
    if pin == model.EDC_PIN:
        candidates = [k for k in range(model.GROUP_SYMBOLS)
                      if digit(values[pin][group], k) == 1]
        return rng.choice(candidates) if candidates else None
    position = rng.randrange(model.GROUP_SYMBOLS)
    value = values[pin][group]
    value += (1 - digit(value, position)) * 3 ** position
    if value >= model.LEGAL_CODES:
        return None
    values[pin][group] = value
    values[model.EDC_PIN] = model.edc_groups(values[:model.DQ_PINS])
    return position


def apply_slicer_error(word, pin, group, position):
    k = model.GROUP_SYMBOLS * group + position
    lsb = model.symbol_lsb(pin, k)
    assert (word >> lsb) & 3 == model.SYMBOL_MID
    return word ^ (model.SYMBOL_MID << lsb) ^ (model.SYMBOL_SLICER_ERROR << lsb)


def illegal_burst(rng, faults):
    """faults: list of (kind, pin, group). Retries until each can be placed."""
    while True:
        values = with_edc(random_dq(rng))
        placed = []
        for kind, pin, group in faults:
            if kind == "range":
                if not over_range(rng, values, pin, group):
                    break
                placed.append(None)
            else:
                position = slicer_position(rng, values, pin, group)
                if position is None:
                    break
                placed.append(position)
        else:
            word = model.burst_phy_word(values)
            for (kind, pin, group), position in zip(faults, placed):
                if kind == "slicer":
                    word = apply_slicer_error(word, pin, group, position)
            return word


def illegal_bursts(rng, count=64):
    lines = []
    for index in range(count):
        pin = index // 2 % model.PINS
        group = index // 18 % model.GROUPS
        if index < 56:
            faults = [("range" if index % 2 == 0 else "slicer", pin, group)]
        else:
            other = (pin + 1 + index % 7) % model.PINS
            faults = [("range", pin, group),
                      ("slicer", other, (group + 1) % model.GROUPS)]
        faults.sort(key=lambda fault: fault[1] == model.EDC_PIN)
        line = model.burst_line(illegal_burst(rng, faults))
        fields = model.split_burst_line(line)
        assert fields["illegal"] == sum(1 << p for _, p, _ in faults)
        assert fields["crc_err"] == 0
        lines.append(line)
    return lines


# ----------------------------------------------------------------------------
# CRC error bursts
# ----------------------------------------------------------------------------
def crc_bursts(rng, count=64):
    lines = []
    for index in range(count):
        values = with_edc(random_dq(rng))
        group = index % model.GROUPS
        bit = rng.randrange(model.GROUP_BITS)
        if index % 2 == 0:
            pin = model.EDC_PIN
        else:
            pin = index // 2 % model.DQ_PINS
        values[pin][group] ^= 1 << bit
        line = model.burst_line(model.burst_phy_word(values))
        fields = model.split_burst_line(line)
        assert fields["illegal"] == 0 and fields["crc_err"] == 1
        lines.append(line)
    return lines


# ----------------------------------------------------------------------------
# Training pattern
# ----------------------------------------------------------------------------
def train_lines(rng):
    patterns = [0x000000000, 0x1FFFFFFFF, 0x155555555, 0x0AAAAAAAA,
                0x07FF003FF, rng.getrandbits(33), rng.getrandbits(33)]
    lines = []
    for pattern in patterns:
        groups = model.pattern_groups(pattern)
        values = [list(groups) for _ in range(model.PINS)]
        line = model.burst_line(model.burst_phy_word(values))
        fields = model.split_burst_line(line)
        assert fields["illegal"] == 0
        lines += [pattern, line]
    return lines


# ----------------------------------------------------------------------------
# Framing cases
# ----------------------------------------------------------------------------
MAX_SKEW = model.FRAME_WINDOW - 7


def skew_sets(rng):
    """Per-pin skews of a byte, each set within MAX_SKEW of its spread."""
    sets = [[0] * model.PINS]
    sets.append([0] + [rng.randint(0, MAX_SKEW) for _ in range(8)])
    sets.append([0] + [rng.randint(-MAX_SKEW, 0) for _ in range(8)])
    low = rng.randint(-MAX_SKEW, 0)
    sets.append([0] + [rng.randint(low, low + MAX_SKEW) for _ in range(8)])
    late = rng.randrange(1, model.PINS)
    sets.append([MAX_SKEW if pin == late else 0 for pin in range(model.PINS)])
    early = rng.randrange(1, model.PINS)
    sets.append([-MAX_SKEW if pin == early else 0 for pin in range(model.PINS)])
    sets.append([0] + [1 if pin % 2 else -1 for pin in range(1, model.PINS)])
    return sets


def framing_line(phase, skews, shifts, groups, vld_delay):
    line = 0
    for pin in range(model.PINS):
        line |= shifts[pin] << (5 * pin)
        line |= groups[pin] << (48 + 2 * pin)
        line |= (skews[pin] & 0xFF) << (80 + 8 * pin)
    return line | vld_delay << 68 | phase << 72


def framing_check(rng, phase, skews, shifts, groups, vld_delay):
    """Run one burst through the framer and confirm the settings frame it."""
    values = [[rng.getrandbits(model.GROUP_BITS) for _ in range(model.GROUPS)]
              for _ in range(model.PINS)]
    noise = [rng.getrandbits(2 * 21 * 6) for _ in range(model.PINS)]

    def fill(pin, index):
        return model.DIGIT_SYMBOL[(noise[pin] >> (2 * index)) % 4 % 3]

    words, vlds = model.place_burst(values, phase, skews, 2, 6, fill)
    out = model.frame_stream(words, vlds, shifts, groups, vld_delay)
    marked = [n for n, (_, _, valid) in enumerate(out) if valid]
    assert marked == [2 + vld_delay], (phase, skews)
    assert out[marked[0]][0] == values, (phase, skews)


def framing_cases(rng):
    lines = []
    for phase in range(model.WORD_SYMBOLS):
        for skews in skew_sets(rng):
            assert max(skews) - min(skews) <= MAX_SKEW
            shifts, groups, vld_delay = model.frame_settings(phase, skews)
            framing_check(rng, phase, skews, shifts, groups, vld_delay)
            lines.append(framing_line(phase, skews, shifts, groups, vld_delay))
    return lines


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def generate(out):
    out.mkdir(parents=True, exist_ok=True)

    seed = SEED
    write_memh(out / "bursts_legal.memh", "legal bursts with matching EDC", seed,
               "512 random legal bursts, the first four all 0, all 1, 0x555, 0x2AA\n"
               + BURST_LAYOUT,
               legal_bursts(random.Random(seed)), 172)

    seed = SEED + 1
    write_memh(out / "bursts_illegal.memh", "bursts with illegal groups", seed,
               "even lines: one group value >= 2048; odd lines: one slicer error 10\n"
               "in place of a digit-1 symbol; lines 56 to 63: one of each on two pins\n"
               "EDC matches the decoded data, so rd_crc_err is 0\n"
               + BURST_LAYOUT,
               illegal_bursts(random.Random(seed)), 172)

    seed = SEED + 2
    write_memh(out / "bursts_crc.memh", "legal bursts with one wrong bit", seed,
               "even lines: one EDC bit flipped; odd lines: one DQ bit flipped\n"
               + BURST_LAYOUT,
               crc_bursts(random.Random(seed)), 172)

    seed = SEED + 3
    write_memh(out / "train_pattern.memh", "training patterns and their bursts", seed,
               "pairs of lines: the 33-bit pattern in [32:0], then the burst line\n"
               "whose every pin, EDC included, carries the pattern\n"
               + BURST_LAYOUT,
               train_lines(random.Random(seed)), 172)

    seed = SEED + 4
    write_memh(out / "framing.memh", "framing settings per burst phase and skew", seed,
               "one case per line, every DQ0 phase 0 to 20, skew spread up to 14\n"
               + FRAMING_LAYOUT,
               framing_cases(random.Random(seed)), 38)


def check(out):
    with tempfile.TemporaryDirectory() as scratch:
        fresh = Path(scratch)
        generate(fresh)
        failed = []
        for name in FILES:
            if not (out / name).is_file():
                failed.append(f"{name}: missing")
            elif not filecmp.cmp(fresh / name, out / name, shallow=False):
                failed.append(f"{name}: differs")
    for text in failed:
        print(f"gen_vectors: {text} in {out}")
    if failed:
        return 1
    print(f"gen_vectors: {len(FILES)} files match in {out}")
    return 0


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", type=Path, default=DEFAULT_OUT,
                        help="output folder (default tests/cases)")
    parser.add_argument("--check", action="store_true",
                        help="regenerate into a scratch folder and compare")
    args = parser.parse_args(argv)
    if args.check:
        return check(args.out)
    generate(args.out)
    print(f"gen_vectors: wrote {len(FILES)} files to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
