"""OTU4 frame aligner: FAS search over the previous and current word, SEARCH, CONFIRM and INFRAME."""

from dataclasses import dataclass

FAS = bytes([0xF6, 0xF6, 0xF6, 0x28, 0x28, 0x28])
WORD_BYTES = 16
WORDS_PER_ROW = 255
WORDS_PER_FRAME = 1020
LOSS_MISSES = 5

SEARCH = "SEARCH"
CONFIRM = "CONFIRM"
INFRAME = "INFRAME"


def hits(window):
    """Offsets 1..16 at which the 32-byte window holds the FAS."""
    return [offset for offset in range(1, WORD_BYTES + 1) if window[offset:offset + 6] == FAS]


def rotate(window, offset):
    return window[offset:offset + WORD_BYTES]


@dataclass
class Step:
    admitted: bool = False
    frame_word: int = 0
    data: bytes = b""
    frame_lost: bool = False


class Aligner:
    def __init__(self):
        self.reset()

    def reset(self, previous=None):
        self.state = SEARCH
        self.offset = 0
        self.frame_word = 0
        self.misses = 0
        self.previous = bytes(WORD_BYTES) if previous is None else bytes(previous)

    @property
    def locked(self):
        return self.state == INFRAME

    def step(self, word):
        """Advance on one valid input word."""
        window = self.previous + bytes(word)
        self.previous = bytes(word)

        if self.state == SEARCH:
            return self._search(window)

        self.frame_word = (self.frame_word + 1) % WORDS_PER_FRAME
        if self.state == CONFIRM:
            if self.frame_word != 0:
                return Step()
            if self.offset in hits(window):
                self.state = INFRAME
                self.misses = 0
                return self._admit(window)
            return self._search(window)

        if self.frame_word == 0:
            if self.offset in hits(window):
                self.misses = 0
            else:
                self.misses += 1
                if self.misses == LOSS_MISSES:
                    step = self._search(window)
                    step.frame_lost = True
                    return step
        return self._admit(window)

    def _search(self, window):
        self.state = SEARCH
        found = hits(window)
        if found:
            self.state = CONFIRM
            self.offset = min(found)
            self.frame_word = 0
        return Step()

    def _admit(self, window):
        return Step(True, self.frame_word, rotate(window, self.offset))
