# ----------------------------------------------------------------------------
# test_digit_code.py : L2 digit codes against the symbol decoder
# ----------------------------------------------------------------------------
import itertools
import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

import rdp_model as model  # noqa: E402


class DigitCodeTest(unittest.TestCase):
    def test_codes(self):
        expected = {0b00: 0b00, 0b01: 0b01, 0b11: 0b10, 0b10: 0b11}
        for code, digit_code in expected.items():
            self.assertEqual(model.symbol_digit_code(code), digit_code)
            self.assertEqual(model.digit_code_digit(digit_code), model.symbol_digit(code))

    def test_every_group(self):
        for symbols in itertools.product(range(4), repeat=model.GROUP_SYMBOLS):
            digit_codes = [model.symbol_digit_code(code) for code in symbols]
            self.assertEqual(model.decode_digit_codes(digit_codes), model.decode_group(list(symbols)))

    def test_out_of_range(self):
        with self.assertRaises(ValueError):
            model.digit_code_digit(4)


if __name__ == "__main__":
    unittest.main()
