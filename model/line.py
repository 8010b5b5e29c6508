"""OTU4 line streams: frames with FAS, MFAS and FEC, scrambled, placed at a byte offset, with idle cycles."""

import gf
import rs
import scrambler
from framer import FAS, WORD_BYTES, WORDS_PER_ROW

ROWS = 4
ROW_BYTES = 4080
FRAME_BYTES = ROWS * ROW_BYTES
INFO_COLUMNS = 3824
MFAS_COLUMN = 7
PSI_COLUMN = 15
MAX_VALID_RUN = 255


def frame_index(row, column):
    """Byte index in the frame of a 1-based OTU row and column."""
    return (row - 1) * ROW_BYTES + column - 1


def codeword_index(row, word, codeword):
    """Byte index of a codeword symbol, row 0..3, word 0..254."""
    return row * ROW_BYTES + WORD_BYTES * word + codeword


def build_frame(rng, mfas, fill="random", overrides=None):
    """Unscrambled frame with FAS, MFAS, overhead and payload as given, and the FEC of every row."""
    frame = bytearray(FRAME_BYTES)
    for row in range(1, ROWS + 1):
        start = frame_index(row, 1)
        if fill == "random":
            frame[start:start + INFO_COLUMNS] = rng.randbytes(INFO_COLUMNS)
        else:
            frame[start:start + INFO_COLUMNS] = bytes([fill]) * INFO_COLUMNS
    frame[0:6] = FAS
    frame[frame_index(1, MFAS_COLUMN)] = mfas
    for (row, column), value in (overrides or {}).items():
        if column > INFO_COLUMNS:
            raise ValueError("parity columns are computed")
        frame[frame_index(row, column)] = value

    # parity of the 16 interleaved codewords of each row
    for row in range(ROWS):
        for codeword in range(WORD_BYTES):
            message = [frame[codeword_index(row, word, codeword)] for word in range(rs.MESSAGE_LENGTH)]
            parity = rs.encode(message)[rs.MESSAGE_LENGTH:]
            for i, value in enumerate(parity):
                frame[codeword_index(row, rs.MESSAGE_LENGTH + i, codeword)] = value
    return frame


def line_frame(frame, errors=None):
    """Scramble a frame and add line errors given as {byte index: xor value}."""
    data = bytearray(scrambler.scramble(bytes(frame)))
    for index, value in (errors or {}).items():
        data[index] ^= value
    return data


def random_errors(rng, counts, protect_fas=True):
    """Errors for every codeword, counts(row, codeword) symbols at random words with random values."""
    errors = {}
    for row in range(ROWS):
        for codeword in range(WORD_BYTES):
            words = list(range(WORDS_PER_ROW))
            if protect_fas and row == 0 and codeword < 6:
                words.remove(0)
            for word in rng.sample(words, counts(row, codeword)):
                errors[codeword_index(row, word, codeword)] = rng.randrange(1, 256)
    return errors


class Line:
    """A byte stream cut into 16-byte words."""

    def __init__(self, rng):
        self.rng = rng
        self.stream = bytearray()

    def filler(self, count):
        self.stream += self.rng.randbytes(count)

    def align(self, offset, minimum=0):
        """Add filler so that the next byte is byte `offset` of a word."""
        count = (offset - len(self.stream) - minimum) % WORD_BYTES + minimum
        self.filler(count)

    def add(self, data):
        start = len(self.stream)
        self.stream += data
        return start

    def completing_word(self, start, frame_word):
        """Index of the input word that completes aligned word `frame_word` of the frame at `start`."""
        return (start + WORD_BYTES * frame_word + WORD_BYTES - 1) // WORD_BYTES

    def words(self):
        if len(self.stream) % WORD_BYTES:
            self.filler(WORD_BYTES - len(self.stream) % WORD_BYTES)
        return [bytes(self.stream[i:i + WORD_BYTES]) for i in range(0, len(self.stream), WORD_BYTES)]


class Traffic:
    """Per-cycle line input: valid words in order, idle cycles carrying random data."""

    def __init__(self, rng, words, idle_before=None, leading=4, trailing=600):
        idle_before = dict(idle_before or {})
        idle_before[0] = idle_before.get(0, 0) + leading
        self.entries = []
        self.word_cycles = []
        run = 0
        for index, word in enumerate(words):
            for _ in range(idle_before.get(index, 0)):
                self.entries.append((0, rng.randbytes(WORD_BYTES)))
                run = 0
            if run == MAX_VALID_RUN:
                self.entries.append((0, rng.randbytes(WORD_BYTES)))
                run = 0
            self.word_cycles.append(len(self.entries))
            self.entries.append((1, word))
            run += 1
        for _ in range(trailing):
            self.entries.append((0, rng.randbytes(WORD_BYTES)))

    def __len__(self):
        return len(self.entries)

    def check_idle_rule(self):
        """At least one idle cycle in any 256 consecutive cycles."""
        run = 0
        for valid, _ in self.entries:
            run = run + 1 if valid else 0
            if run > MAX_VALID_RUN:
                return False
        return True


def word_of_power(exponent):
    """Word index that holds the coefficient of x^exponent."""
    return rs.LENGTH - 1 - exponent


def s8_pattern():
    """15 errors at x^(17i) with value alpha^(-136i), i = 0..14: S_8 = 1 and every other syndrome 0."""
    return {word_of_power(17 * i): gf.alpha_power(-136 * i) for i in range(15)}


def miscorrection_pattern(shift, count=9):
    """The first `count` terms of x^shift g(x); the nearest codeword is 17 - count symbols away."""
    terms = [(i, c) for i, c in enumerate(rs.GENERATOR) if c]
    return {word_of_power(shift + i): c for i, c in terms[:count]}


def syndrome_pattern(syndrome_values, words):
    """Error values at the 16 given words whose syndromes equal `syndrome_values`."""
    size = rs.PARITY
    exponents = [rs.LENGTH - 1 - w for w in words]
    matrix = [[gf.alpha_power(i * p) for p in exponents] + [syndrome_values[i]] for i in range(size)]
    for column in range(size):
        pivot = next(r for r in range(column, size) if matrix[r][column])
        matrix[column], matrix[pivot] = matrix[pivot], matrix[column]
        scale = gf.inv(matrix[column][column])
        matrix[column] = [gf.mul(scale, v) for v in matrix[column]]
        for r in range(size):
            if r != column and matrix[r][column]:
                factor = matrix[r][column]
                matrix[r] = [a ^ gf.mul(factor, b) for a, b in zip(matrix[r], matrix[column])]
    return {w: matrix[i][size] for i, w in enumerate(words) if matrix[i][size]}


def recurrence_syndromes(rng, locator):
    """Sixteen syndromes generated by the connection polynomial `locator` (lowest coefficient 1)."""
    degree = len(locator) - 1
    values = [rng.randrange(1, 256) for _ in range(degree)]
    for n in range(degree, rs.PARITY):
        total = 0
        for i in range(1, degree + 1):
            total ^= gf.mul(locator[i], values[n - i])
        values.append(total)
    return values


def codeword_errors(row, codeword, pattern):
    """Frame error map of a per-codeword pattern {word: value}."""
    return {codeword_index(row, word, codeword): value for word, value in pattern.items()}
