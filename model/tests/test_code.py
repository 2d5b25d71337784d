# ----------------------------------------------------------------------------
# test_code.py : symbol code, 11b7s table and CRC-11
# ----------------------------------------------------------------------------
import itertools
import random
import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

import rdp_model as model  # noqa: E402


def reference_crc(message):
    """x^11 M(x) + x^88 I(x) reduced one power of x at a time."""
    remainder = 0
    for power in range(99):
        coefficient = (message >> (power - 11)) & 1 if power >= 11 else 0
        if power >= 88:
            coefficient ^= 1
        if coefficient:
            term = 1
            for _ in range(power):
                term <<= 1
                if term >> 11:
                    term ^= model.CRC_POLY
            remainder ^= term
    return remainder


class SymbolCode(unittest.TestCase):

    def test_digits(self):
        assert model.symbol_digit(0b00) == (0, False)
        assert model.symbol_digit(0b01) == (1, False)
        assert model.symbol_digit(0b11) == (2, False)
        assert model.symbol_digit(0b10) == (1, True)

    def test_round_trip_all_codes(self):
        illegal = 0
        for value in range(model.CODES):
            symbols = model.value_symbols(value)
            assert model.group_value(symbols) == (value, False)
            bits, flag = model.decode_group(symbols)
            assert bits == value % 2048
            assert flag == (value >= 2048)
            illegal += flag
            if value < 2048:
                assert model.encode_group(value) == symbols
        assert illegal == 139
        assert len(model.decoder_table()) == 2187

    def test_encoder_rejects_illegal(self):
        for value in (-1, 2048, 2186):
            with self.assertRaises(ValueError):
                model.encode_group(value)

    def test_every_symbol_sequence(self):
        weights = [3 ** k for k in range(7)]
        digit = {0b00: 0, 0b01: 1, 0b11: 2, 0b10: 1}
        for symbols in itertools.product(range(4), repeat=7):
            value = sum(digit[c] * w for c, w in zip(symbols, weights))
            slicer = 0b10 in symbols
            assert model.decode_group(list(symbols)) == (value % 2048, value >= 2048 or slicer)

    def test_c0_is_least_significant(self):
        assert model.value_symbols(1) == [0b01] + [0b00] * 6
        assert model.value_symbols(729 * 2) == [0b00] * 6 + [0b11]

    def test_phy_word_bit_order(self):
        word = model.pack_phy_word([[0] * 21 for _ in range(8)] + [[0] * 20 + [0b10]])
        assert word == 0b10 << (42 * 8 + 40)
        assert model.unpack_phy_word(word)[8][20] == 0b10
        assert word.bit_length() == 378


class Crc(unittest.TestCase):

    def test_forms_agree(self):
        rng = random.Random(11)
        messages = [0, (1 << 88) - 1] + [1 << j for j in range(88)]
        messages += [rng.getrandbits(88) for _ in range(2000)]
        for message in messages:
            assert model.crc11(message) == model.crc11_closed(message)

    def test_definition(self):
        rng = random.Random(12)
        for message in [0, 1, 1 << 87] + [rng.getrandbits(88) for _ in range(50)]:
            assert model.crc11_closed(message) == reference_crc(message)

    def test_known_vectors(self):
        assert model.CRC_POLY == 0xB85
        assert model.crc11(0) == 0x519
        # x^11 mod P is P without its leading term
        assert model.crc11(1) == 0x519 ^ 0x385
        assert model.crc11((1 << 88) - 1) == 0x45A

    def test_message_bit_order(self):
        dq = [[0] * 3 for _ in range(8)]
        dq[3][1] = 1 << 4
        assert model.crc_message(dq, 1) == 1 << 37
        assert model.crc_message(dq, 0) == 0

    def test_single_bit_errors_detected(self):
        rng = random.Random(13)
        dq = [[rng.getrandbits(11) for _ in range(3)] for _ in range(8)]
        groups = [list(pin) for pin in dq] + [model.edc_groups(dq)]
        assert not model.crc_error(groups)
        for pin in range(9):
            for group in range(3):
                for bit in range(11):
                    groups[pin][group] ^= 1 << bit
                    assert model.crc_error(groups)
                    groups[pin][group] ^= 1 << bit


if __name__ == "__main__":
    unittest.main()
