# ----------------------------------------------------------------------------
# rdp_model.py : reference model of the read data path
# ----------------------------------------------------------------------------
"""Reference model of the vostok-rdp read data path.

The functions and classes follow the specification's symbol code, stand-in
11b7s table, CRC-11, framing, FIFO timing, alignment unit and training
compare. Symbols are 2-bit codes, group values are integers and words are
plain Python integers in the bit order of the ports.
"""

import math
from collections import deque

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------
PINS = 9
DQ_PINS = 8
EDC_PIN = 8
WORD_SYMBOLS = 21
GROUP_SYMBOLS = 7
GROUPS = 3
GROUP_BITS = 11
PIN_BITS = GROUPS * GROUP_BITS
PHY_WORD_BITS = PINS * 2 * WORD_SYMBOLS
DQ_BITS = DQ_PINS * PIN_BITS
EDC_BITS = PIN_BITS
FRAME_WINDOW = 28

CODES = 3 ** GROUP_SYMBOLS
LEGAL_CODES = 1 << GROUP_BITS
GROUP_MASK = LEGAL_CODES - 1

# ----------------------------------------------------------------------------
# Symbol code
# ----------------------------------------------------------------------------
SYMBOL_LOW = 0b00
SYMBOL_MID = 0b01
SYMBOL_HIGH = 0b11
SYMBOL_SLICER_ERROR = 0b10

DIGIT_SYMBOL = (SYMBOL_LOW, SYMBOL_MID, SYMBOL_HIGH)


def symbol_digit(code):
    """Return (digit, slicer_error) of a 2-bit symbol code."""
    if code == SYMBOL_LOW:
        return 0, False
    if code == SYMBOL_MID:
        return 1, False
    if code == SYMBOL_HIGH:
        return 2, False
    if code == SYMBOL_SLICER_ERROR:
        return 1, True
    raise ValueError(f"symbol code {code!r} is not 2 bits")


def symbol_digit_code(code):
    """Return the L2 digit code of a 2-bit symbol code (11 for a slicer error)."""
    high = (code >> 1) & 1
    return (high << 1) | (high ^ (code & 1))


def digit_code_digit(digit_code):
    """Return (digit, slicer_error) of an L2 digit code."""
    if not 0 <= digit_code <= 3:
        raise ValueError(f"digit code {digit_code!r} is not 2 bits")
    if digit_code == 3:
        return 1, True
    return digit_code, False


# ----------------------------------------------------------------------------
# 11b7s decoder and encoder
# ----------------------------------------------------------------------------
def group_value(symbols):
    """Return (N, slicer_error) of seven symbol codes, c0 first."""
    if len(symbols) != GROUP_SYMBOLS:
        raise ValueError("a group holds seven symbols")
    value = 0
    slicer_error = False
    for position, code in enumerate(symbols):
        digit, error = symbol_digit(code)
        value += digit * 3 ** position
        slicer_error |= error
    return value, slicer_error


def decode_group(symbols):
    """Return (bits, illegal) of seven symbol codes, c0 first."""
    value, slicer_error = group_value(symbols)
    return value % LEGAL_CODES, value >= LEGAL_CODES or slicer_error


def value_symbols(value):
    """Return the seven symbol codes of any group value 0 to 2186."""
    if not 0 <= value < CODES:
        raise ValueError(f"group value {value} out of range")
    symbols = []
    for _ in range(GROUP_SYMBOLS):
        symbols.append(DIGIT_SYMBOL[value % 3])
        value //= 3
    return symbols


def encode_group(bits):
    """Return the seven symbol codes that carry a legal 11-bit value."""
    if not 0 <= bits < LEGAL_CODES:
        raise ValueError(f"{bits} is not an 11-bit value")
    return value_symbols(bits)


def decode_digit_codes(digit_codes):
    """Return (bits, illegal) of seven L2 digit codes, c0 first, as L3 forms them."""
    if len(digit_codes) != GROUP_SYMBOLS:
        raise ValueError("a group holds seven symbols")
    value = 0
    slicer_error = False
    for position, digit_code in enumerate(digit_codes):
        digit, error = digit_code_digit(digit_code)
        value += digit * 3 ** position
        slicer_error |= error
    return value % LEGAL_CODES, value >= LEGAL_CODES or slicer_error


def decoder_table():
    """Return (bits, illegal) for every symbol code sequence, as a dict."""
    table = {}
    for value in range(CODES):
        symbols = tuple(value_symbols(value))
        table[symbols] = decode_group(symbols)
    return table


# ----------------------------------------------------------------------------
# PHY word
# ----------------------------------------------------------------------------
def symbol_lsb(pin, k):
    return 42 * pin + 2 * k


def pack_phy_word(pin_symbols):
    """Pack nine lists of 21 symbol codes into a 378-bit PHY word."""
    word = 0
    for pin, symbols in enumerate(pin_symbols):
        for k, code in enumerate(symbols):
            word |= (code & 3) << symbol_lsb(pin, k)
    return word


def unpack_phy_word(word):
    """Return nine lists of 21 symbol codes of a PHY word."""
    return [[(word >> symbol_lsb(pin, k)) & 3 for k in range(WORD_SYMBOLS)]
            for pin in range(PINS)]


def burst_phy_word(values):
    """PHY word of a burst aligned to symbol 0, from 9 x 3 group values."""
    pin_symbols = []
    for pin in range(PINS):
        symbols = []
        for group in range(GROUPS):
            symbols += value_symbols(values[pin][group])
        pin_symbols.append(symbols)
    return pack_phy_word(pin_symbols)


def decode_phy_word(word):
    """Decode a burst aligned to symbol 0: (groups[9][3], illegal[9])."""
    groups = []
    illegal = []
    for symbols in unpack_phy_word(word):
        pin_groups = []
        pin_illegal = False
        for group in range(GROUPS):
            first = GROUP_SYMBOLS * group
            bits, flag = decode_group(symbols[first:first + GROUP_SYMBOLS])
            pin_groups.append(bits)
            pin_illegal |= flag
        groups.append(pin_groups)
        illegal.append(pin_illegal)
    return groups, illegal


# ----------------------------------------------------------------------------
# CRC-11
# ----------------------------------------------------------------------------
CRC_POLY = (1 << 11) | (1 << 9) | (1 << 8) | (1 << 7) | (1 << 2) | 1
CRC_MASK = (1 << 11) - 1
CRC_MESSAGE_BITS = DQ_PINS * GROUP_BITS


def crc_message(dq_groups, group):
    """M(x) of one group: bit 11p + i is bit i of group g of DQ pin p."""
    message = 0
    for pin in range(DQ_PINS):
        message |= (dq_groups[pin][group] & GROUP_MASK) << (GROUP_BITS * pin)
    return message


def crc11(message):
    """Shift register form: preset to all ones, m_87 first."""
    register = CRC_MASK
    for j in reversed(range(CRC_MESSAGE_BITS)):
        feedback = ((register >> 10) ^ (message >> j)) & 1
        register = (register << 1) & CRC_MASK
        if feedback:
            register ^= CRC_POLY & CRC_MASK
    return register


def poly_mod(dividend, divisor):
    """Remainder of GF(2) polynomials held as integers."""
    degree = divisor.bit_length() - 1
    while dividend.bit_length() - 1 >= degree:
        dividend ^= divisor << (dividend.bit_length() - 1 - degree)
    return dividend


def crc11_closed(message):
    """C(x) = (x^11 M(x) + x^88 I(x)) mod P(x)."""
    preset = CRC_MASK << CRC_MESSAGE_BITS
    return poly_mod((message << 11) ^ preset, CRC_POLY)


def edc_groups(dq_groups):
    """The three EDC groups that match eight DQ pins."""
    return [crc11(crc_message(dq_groups, group)) for group in range(GROUPS)]


def crc_error(groups):
    """rd_crc_err of nine decoded pins (EDC as pin 8)."""
    expected = edc_groups(groups[:DQ_PINS])
    return any(groups[EDC_PIN][g] != expected[g] for g in range(GROUPS))


# ----------------------------------------------------------------------------
# Decoded burst fields
# ----------------------------------------------------------------------------
def pack_pin_groups(groups):
    """Bit 33p + 11g + i is bit i of group g of pin p."""
    word = 0
    for pin, pin_groups in enumerate(groups):
        for group, bits in enumerate(pin_groups):
            word |= (bits & GROUP_MASK) << (PIN_BITS * pin + GROUP_BITS * group)
    return word


BURST_PHY_LSB = 0
BURST_DQ_LSB = 378
BURST_EDC_LSB = 642
BURST_ILLEGAL_LSB = 675
BURST_CRC_ERR_BIT = 684
BURST_LINE_BITS = 688


def burst_expectation(word):
    """Decoded fields of a PHY word that holds one burst at symbol 0."""
    groups, illegal = decode_phy_word(word)
    return {
        "dq": pack_pin_groups(groups[:DQ_PINS]),
        "edc": pack_pin_groups(groups[EDC_PIN:]),
        "illegal": sum(1 << pin for pin in range(PINS) if illegal[pin]),
        "crc_err": int(crc_error(groups)),
        "groups": groups,
    }


def burst_line(word):
    """The 688-bit vector line of a burst: symbols and expected outputs."""
    expect = burst_expectation(word)
    return (word << BURST_PHY_LSB
            | expect["dq"] << BURST_DQ_LSB
            | expect["edc"] << BURST_EDC_LSB
            | expect["illegal"] << BURST_ILLEGAL_LSB
            | expect["crc_err"] << BURST_CRC_ERR_BIT)


def split_burst_line(line):
    """Fields of a 688-bit vector line."""
    return {
        "phy": (line >> BURST_PHY_LSB) & ((1 << PHY_WORD_BITS) - 1),
        "dq": (line >> BURST_DQ_LSB) & ((1 << DQ_BITS) - 1),
        "edc": (line >> BURST_EDC_LSB) & ((1 << EDC_BITS) - 1),
        "illegal": (line >> BURST_ILLEGAL_LSB) & ((1 << PINS) - 1),
        "crc_err": (line >> BURST_CRC_ERR_BIT) & 1,
        "spare": line >> (BURST_CRC_ERR_BIT + 1),
    }


# ----------------------------------------------------------------------------
# Framing settings
# ----------------------------------------------------------------------------
def split_delay(delay, window=FRAME_WINDOW):
    """Split a pin delay D into (s, b), using the group select only past s."""
    if not 0 <= delay <= window - 1 + 2 * GROUP_SYMBOLS:
        raise ValueError(f"delay {delay} out of reach")
    group = max(0, -(-(delay - (window - 1)) // GROUP_SYMBOLS))
    return delay - GROUP_SYMBOLS * group, group


def frame_settings(dq0_phase, skews, window=FRAME_WINDOW):
    """Smallest-delay settings for a byte: (shifts[9], groups[9], v).

    dq0_phase is the symbol of the phy_vld word that holds DQ0's first
    burst symbol. skews[p] is the number of symbols by which pin p starts
    after DQ0 (negative when earlier), and skews[0] is 0.
    """
    if not 0 <= dq0_phase < WORD_SYMBOLS:
        raise ValueError("DQ0 phase out of range")
    if skews[0] != 0:
        raise ValueError("skews are counted from DQ0")
    reach = window - 1 + 2 * GROUP_SYMBOLS
    for vld_delay in range(3):
        delays = [WORD_SYMBOLS * vld_delay - dq0_phase - skew for skew in skews]
        if all(0 <= delay <= reach for delay in delays):
            settings = [split_delay(delay, window) for delay in delays]
            return ([shift for shift, _ in settings],
                    [group for _, group in settings],
                    vld_delay)
    raise ValueError("skew too wide for the frame window")


def frame_settings_from_starts(starts, window=FRAME_WINDOW):
    """Settings from each pin's first burst symbol, counted in symbols from
    the start of the phy_vld word (negative for the word before it)."""
    return frame_settings(starts[0], [start - starts[0] for start in starts], window)


class Framer:
    """Symbol shifter, decoders, group select and valid delay of a byte."""

    def __init__(self, shifts, groups, vld_delay, window=FRAME_WINDOW):
        self.window = window
        self.shifts = [min(shift, window - 1) for shift in shifts]
        self.groups = [min(group, 2) for group in groups]
        self.vld_delay = min(vld_delay, 2)
        self.history = [[SYMBOL_LOW] * (window - 1) for _ in range(PINS)]
        self.group_history = [[(0, False)] * 2 for _ in range(PINS)]
        self.vld_history = [False, False]

    def step(self, word, vld):
        """One PHY word in, one L3 word out: (groups[9][3], illegal[9], valid)."""
        out_groups = []
        out_illegal = []
        for pin, symbols in enumerate(unpack_phy_word(word)):
            stream = self.history[pin] + symbols
            base = self.window - 1 - self.shifts[pin]
            shifted = [symbol_digit_code(code) for code in stream[base:base + WORD_SYMBOLS]]
            self.history[pin] = stream[-(self.window - 1):]

            decoded = []
            for group in range(GROUPS):
                first = GROUP_SYMBOLS * group
                decoded.append(decode_digit_codes(shifted[first:first + GROUP_SYMBOLS]))
            candidates = self.group_history[pin] + decoded
            self.group_history[pin] = candidates[-2:]
            selected = [candidates[2 + g - self.groups[pin]] for g in range(GROUPS)]

            out_groups.append([bits for bits, _ in selected])
            out_illegal.append(any(flag for _, flag in selected))

        markers = self.vld_history + [bool(vld)]
        self.vld_history = markers[-2:]
        return out_groups, out_illegal, markers[2 - self.vld_delay]


def frame_stream(words, vlds, shifts, groups, vld_delay, window=FRAME_WINDOW):
    """Run PHY words through a fresh framer and return its L3 words."""
    framer = Framer(shifts, groups, vld_delay, window)
    return [framer.step(word, vld) for word, vld in zip(words, vlds)]


def place_burst(values, dq0_phase, skews, first_word, words, fill=None):
    """PHY words and phy_vld with one burst placed at the given skews.

    values are the 9 x 3 group values of the burst, fill(pin, index) gives
    the symbol code outside the burst (00 when None).
    """
    streams = []
    for pin in range(PINS):
        burst = []
        for group in range(GROUPS):
            burst += value_symbols(values[pin][group])
        start = WORD_SYMBOLS * first_word + dq0_phase + skews[pin]
        stream = [fill(pin, index) if fill else SYMBOL_LOW
                  for index in range(WORD_SYMBOLS * words)]
        stream[start:start + WORD_SYMBOLS] = burst
        streams.append(stream)
    phy_words = []
    for n in range(words):
        phy_words.append(pack_phy_word(
            [stream[WORD_SYMBOLS * n:WORD_SYMBOLS * (n + 1)] for stream in streams]))
    vlds = [n == first_word for n in range(words)]
    return phy_words, vlds


# ----------------------------------------------------------------------------
# FIFO pointers and timing
# ----------------------------------------------------------------------------
FIFO_ENTRIES = 64
POINTER_MODULO = 128
WRITE_STAGES = 3
READ_STAGES = 2
RELEASE_TO_OUTPUT = 3


def gray(value):
    return value ^ (value >> 1)


def gray_to_binary(code):
    value = 0
    while code:
        value ^= code
        code >>= 1
    return value


def release_pointer(wptr_sync, offset):
    """Read pointer loaded by a release."""
    return (wptr_sync - offset + 2) % POINTER_MODULO


def fifo_distance(wptr_sync, rptr):
    return (wptr_sync - rptr) % POINTER_MODULO


def fifo_level(distance):
    if distance <= FIFO_ENTRIES:
        return distance
    if distance < 96:
        return FIFO_ENTRIES
    return 0


def fifo_underrun(distance):
    """A read with this distance reads an entry not yet seen written."""
    return distance == 0 or distance >= 96


def fifo_overrun(wptr, rptr_sync):
    """A write at this pointer overwrites an entry not yet read."""
    return (wptr - rptr_sync) % POINTER_MODULO >= FIFO_ENTRIES


def writes_done(time, lane_phase):
    """Lane writes completed by a time, lane edges at lane_phase + n."""
    if time < lane_phase:
        return 0
    return math.floor(time - lane_phase) + 1


def synchronized_write_pointer(cycle, lane_phase, setup=0):
    """wptr_sync during core cycle c, after two flops on core edges.

    A write pointer change is taken at the first core edge at least setup
    after it. Core edges lie at integer times, and cycle c follows edge c.
    """
    return writes_done(cycle - 1 - setup, lane_phase) % POINTER_MODULO


def fifo_reads(offset, lane_phase, setup=0, release_cycle=100, reads=4):
    """(entry, write time, read edge) of the first reads after a release.

    Lane edge n writes entry n, the release cycle loads rptr, reading starts
    in the next cycle and each read takes its entry at the following edge.
    """
    written = writes_done(release_cycle - 1 - setup, lane_phase)
    rptr = release_pointer(written % POINTER_MODULO, offset)
    first = written - offset + 2
    if first % POINTER_MODULO != rptr:
        raise AssertionError("pointer arithmetic")
    result = []
    for k in range(reads):
        entry = first + k
        result.append((entry % FIFO_ENTRIES, lane_phase + entry, release_cycle + 2 + k))
    return result


def fifo_times(offset, lane_phase, setup=0, release_cycle=100, reads=4):
    """Time spent in the FIFO by the first reads after a release."""
    return [read - write for _, write, read in
            fifo_reads(offset, lane_phase, setup, release_cycle, reads)]


def steady_flags(offset, lane_phase, setup=0, release_cycle=100, cycles=300):
    """(underrun, overrun) seen with steady clocks after one release.

    Reads run in every cycle after the release. The lane side checks each
    write against the read pointer taken through two lane flops, once the
    read-active flag has risen two core cycles after the pointer load.
    """
    start = writes_done(release_cycle - 1 - setup, lane_phase) - offset + 2
    load_edge = release_cycle + 1

    def read_pointer(time):
        edge = math.floor(time)
        if edge < load_edge:
            return None
        return start + edge - load_edge

    underrun = False
    for cycle in range(load_edge, load_edge + cycles):
        wptr_sync = synchronized_write_pointer(cycle, lane_phase, setup)
        distance = fifo_distance(wptr_sync, read_pointer(cycle) % POINTER_MODULO)
        underrun |= fifo_underrun(distance)

    overrun = False
    first_write = math.ceil(load_edge + 2 + 1 - lane_phase)
    for write in range(first_write, first_write + cycles):
        rptr_sync = read_pointer(lane_phase + write - 1 - setup)
        overrun |= fifo_overrun(write % POINTER_MODULO, rptr_sync % POINTER_MODULO)
    return underrun, overrun


def latency(fifo_time):
    """From the L1 edge of a burst's last symbol to its C2 launch edge."""
    return WRITE_STAGES + fifo_time + READ_STAGES


def latency_cycles(offset, fifo_time):
    """The bench figure: latency rounded up, less the offset."""
    return math.ceil(latency(fifo_time)) - offset


# ----------------------------------------------------------------------------
# Alignment unit
# ----------------------------------------------------------------------------
TAG_MODULO = 16
BYTES = 4
MAX_HOLD = 3


def signed_tag(value):
    """A tag difference taken from -8 to 7."""
    return (value + 8) % TAG_MODULO - 8


def tag_differences(tags):
    """t_k - t_0 modulo 16 for k = 1 to 3."""
    return [(tags[k] - tags[0]) % TAG_MODULO for k in range(1, BYTES)]


def release_holds(tags, reference):
    """Holds h[4] of a release with a valid reference, or None on failure."""
    errors = [0] + [signed_tag(tags[k] - tags[0] - reference[k - 1])
                    for k in range(1, BYTES)]
    low = min(errors)
    holds = [error - low for error in errors]
    if max(holds) > MAX_HOLD:
        return None
    return holds


def slip_adjustment(byte):
    """Change of e for a slip of one byte."""
    if byte == 0:
        return [1, 1, 1]
    return [-1 if k == byte else 0 for k in range(1, BYTES)]


class TagFifo:
    """Read side of one byte's FIFO as a run of tagged entries.

    Entry m was written at lane cycle m and carries tag (m - origin) mod 16.
    The bench-facing payload of a read is the entry number itself.
    """

    def __init__(self, origin=0):
        self.origin = origin
        self.entry = 0
        self.valid = True

    def load(self, entry):
        self.entry = entry

    def read(self):
        entry = self.entry
        self.entry += 1
        return (entry - self.origin) % TAG_MODULO, self.valid, entry


class AlignmentUnit:
    """Tag state of one device's alignment unit, one call per core cycle.

    step() issues the reads of the cycle and checks the word read delay
    cycles earlier, so delay stands for the read pipeline. It returns
    (mc_rvalid, check_failed, payloads) of the word checked in that cycle.
    """

    def __init__(self, delay=0):
        self.delay = delay
        self.reference = [0, 0, 0]
        self.reference_valid = False
        self.core_reset()

    # state
    def core_reset(self):
        self.expected = [0, 0, 0]
        self.released = False
        self.state = "idle"
        self.align_error = False
        self.release_error = False
        self.holds = [0] * BYTES
        self.pending_adjust = None
        self.pipeline = deque()
        self.last_holds = None

    @property
    def aligned(self):
        return self.released and self.state == "aligned"

    # commands
    def command(self, release=False, save=False, clear=False, slips=(),
                enabled=(True,) * BYTES, in_reset=(False,) * BYTES):
        """One core cycle's commands. Returns True when a release is carried out."""
        if save:
            self.reference = list(self.expected)
            self.reference_valid = True
        if clear:
            self.reference = [0, 0, 0]
            self.reference_valid = False
        if release:
            if all(enabled) and not any(in_reset):
                self.released = True
                self.state = "first"
                self.holds = [0] * BYTES
                self.pending_adjust = None
                self.pipeline.clear()
                self.last_holds = None
                return True
            self.release_error = True
            return False
        if slips and self.aligned:
            for byte in slips:
                self.holds[byte] += 1
                adjust = slip_adjustment(byte)
                if self.pending_adjust is None:
                    self.pending_adjust = [0, 0, 0]
                self.pending_adjust = [a + b for a, b in zip(self.pending_adjust, adjust)]
        return False

    def lane_reset(self):
        """A byte's lane reset status has reached the core side."""
        self.released = False
        self.state = "idle"
        self.pipeline.clear()
        self.reference = [0, 0, 0]
        self.reference_valid = False

    def lane_enable_change(self):
        self.released = False
        self.state = "idle"
        self.pipeline.clear()

    # cycle
    def step(self, fifos):
        reads = [False] * BYTES
        if self.released and self.state != "failed":
            for byte in range(BYTES):
                if self.holds[byte]:
                    self.holds[byte] -= 1
                else:
                    reads[byte] = True

        record = {"reads": reads, "words": [None] * BYTES,
                  "adjust": None, "after_holds": False}
        for byte in range(BYTES):
            if reads[byte]:
                record["words"][byte] = fifos[byte].read()
        if all(reads):
            if self.pending_adjust is not None:
                record["adjust"] = self.pending_adjust
                self.pending_adjust = None
            record["after_holds"] = self.state == "wait"
        self.pipeline.append(record)

        if len(self.pipeline) <= self.delay:
            return False, False, None
        return self._check(self.pipeline.popleft())

    def _check(self, record):
        if not self.released or not all(record["reads"]):
            return False, False, None

        tags = [word[0] for word in record["words"]]
        valid = all(word[1] for word in record["words"])
        payloads = [word[2] for word in record["words"]]
        if record["adjust"] is not None:
            self.expected = [(e + a) % TAG_MODULO
                             for e, a in zip(self.expected, record["adjust"])]
        differences = tag_differences(tags)

        if self.state == "first":
            if not self.reference_valid:
                self.expected = differences
                self.state = "aligned"
                return valid, False, payloads
            holds = release_holds(tags, self.reference)
            self.last_holds = holds
            if holds is None:
                self._fail()
                return False, False, None
            self.expected = list(self.reference)
            if any(holds):
                self.holds = list(holds)
                self.state = "wait"
                return False, False, None
            self.state = "aligned"
            return valid, False, payloads

        if self.state == "wait":
            if not record["after_holds"]:
                return False, False, None
            if differences != self.expected:
                self._fail()
                return False, False, None
            self.state = "aligned"
            return valid, False, payloads

        if self.state == "aligned":
            if differences != self.expected:
                self.align_error = True
                return valid, True, payloads
            return valid, False, payloads

        return False, False, None

    def _fail(self):
        self.align_error = True
        self.released = False
        self.state = "failed"
        self.holds = [0] * BYTES
        self.pipeline.clear()


# ----------------------------------------------------------------------------
# Training compare
# ----------------------------------------------------------------------------
TRAIN_COUNT_BITS = 20
TRAIN_ERROR_BITS = BYTES * PINS * GROUPS
TRAIN_ENTRY_BITS = 128


def train_error_index(byte, pin, group):
    return 27 * byte + 3 * pin + group


def pattern_groups(pattern):
    """The three 11-bit groups of a 33-bit training pattern."""
    return [(pattern >> (GROUP_BITS * g)) & GROUP_MASK for g in range(GROUPS)]


def train_entry(count, errors):
    """Capture-buffer entry {count[19:0], errors[107:0]}."""
    return ((count & ((1 << TRAIN_COUNT_BITS) - 1)) << TRAIN_ERROR_BITS
            | errors & ((1 << TRAIN_ERROR_BITS) - 1))


def entry_words(entry):
    """The four 32-bit words of an entry as read through the capture window."""
    return [(entry >> (32 * w)) & 0xFFFFFFFF for w in range(4)]


class TrainingStep:
    """One training step of a device.

    cycle() takes four byte words, each (rd_valid, groups[9][3], illegal[9])
    with the EDC pin as pin 8, and returns the entry once the step ends.
    """

    def __init__(self, pattern, length=1024):
        self.expect = pattern_groups(pattern)
        self.length = max(1, length)
        self.cycles = 0
        self.count = 0
        self.errors = 0

    def cycle(self, words):
        for byte, (valid, groups, illegal) in enumerate(words):
            if not valid:
                continue
            for pin in range(PINS):
                for group in range(GROUPS):
                    if illegal[pin] or groups[pin][group] != self.expect[group]:
                        self.errors |= 1 << train_error_index(byte, pin, group)
        if all(word[0] for word in words):
            self.count = min(self.count + 1, (1 << TRAIN_COUNT_BITS) - 1)
        self.cycles += 1
        if self.cycles == self.length:
            return self.entry()
        return None

    def entry(self):
        return train_entry(self.count, self.errors)
