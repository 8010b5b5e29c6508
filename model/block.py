"""Word-level, cycle-exact model of porpoise_fec at its ports."""

from dataclasses import dataclass, field

import rs
import scrambler
from framer import Aligner, WORD_BYTES, WORDS_PER_ROW

MATCH_UNITS = 4
LATENCY = 580
TRIG_DELAY = 8
RESET_CYCLES = 64
LEVELS = 4
FIRST_SCRAMBLED_BYTE = 6
LAST_VALID_COLUMN = 4073
COUNTER_LIMIT = 0xFFFFFFFF
ROW_SPAN_LIMIT = 299
ALL_CODEWORDS = 0xFFFF

# a trigger settings write reaches the words output from 4 cycles after its execute cycle, and
# each word output from 4 cycles before it on meets the old or the new value whole
WRITE_SPLITS = range(-4, 5)

ID_VALUE = 0x50464543

ADDRESS_TRIG_CONTROL = 0x010
ADDRESS_LEVEL = 0x011

OPCODE_WRITE = 1
OPCODE_READ = 2
STATUS_OK = 0
STATUS_UNMAPPED = 1
STATUS_MALFORMED = 2

CORE_RESET = 1
FABRIC_RESET = 2
BOTH_RESETS = 3


class ScheduleError(Exception):
    """Traffic outside the line rules that the block relies on."""


@dataclass
class TimedWrite:
    """A register write executed in `cycle`, first seen by the word output at cycle + split or later."""
    cycle: int
    address: int
    data: int
    split: int = WRITE_SPLITS[-1]


@dataclass
class MatchUnit:
    value: int = 0
    mask: int = 0
    column: int = 0
    row: int = 0
    enable: bool = False
    mfas_value: int = 0
    mfas_mask: int = 0

    def key(self):
        """(word, byte position) of the field's last byte, or None when the unit never hits."""
        if not self.enable or self.column == 0 or self.column > LAST_VALID_COLUMN:
            return None
        return divmod(self.column + 6, WORD_BYTES)

    def hits(self, words, mfas):
        field_value = 0
        for column in range(self.column, self.column + 8):
            word, position = divmod(column - 1, WORD_BYTES)
            field_value = (field_value << 8) | words[word][position]
        if (field_value ^ self.value) & self.mask:
            return False
        return (mfas & self.mfas_mask) == (self.mfas_value & self.mfas_mask)


@dataclass
class Registers:
    match_units: int
    units: list = field(default_factory=list)
    level_set: list = field(default_factory=lambda: [0] * LEVELS)
    level_count: list = field(default_factory=lambda: [0] * LEVELS)
    last: int = 0
    armed: bool = False
    level: int = 0
    hit_count: int = 0
    fired: bool = False
    corrected: int = 0
    uncorrectable: int = 0
    frame_loss: int = 0

    def __post_init__(self):
        self.units = [MatchUnit() for _ in range(self.match_units)]

    def config(self):
        return self.match_units | (LEVELS << 8) | (LATENCY << 16)

    def read(self, address, locked):
        """(status, data) of a register read."""
        status_word = int(locked) | (int(self.armed) << 1) | (int(self.fired) << 2) | (self.level << 4)
        fixed = {
            0x000: ID_VALUE,
            0x001: self.config(),
            0x002: status_word,
            0x003: self.corrected,
            0x004: self.uncorrectable,
            0x005: self.frame_loss,
            0x010: int(self.armed) | (self.last << 8),
        }
        if address in fixed:
            return STATUS_OK, fixed[address]
        if 0x011 <= address < 0x011 + LEVELS:
            level = address - 0x011
            return STATUS_OK, self.level_set[level] | (self.level_count[level] << 16)
        unit, register = self._unit_register(address)
        if unit is None:
            return STATUS_UNMAPPED, 0
        settings = self.units[unit]
        values = [
            settings.value >> 32,
            settings.value & 0xFFFFFFFF,
            settings.mask >> 32,
            settings.mask & 0xFFFFFFFF,
            settings.column | (settings.row << 12) | (int(settings.enable) << 31),
            settings.mfas_value | (settings.mfas_mask << 8),
        ]
        return STATUS_OK, values[register]

    def write(self, address, data):
        """Status of a register write; a write with status 1 changes nothing."""
        if address == 0x003:
            self.corrected = 0
            return STATUS_OK
        if address == 0x004:
            self.uncorrectable = 0
            return STATUS_OK
        if address == 0x005:
            self.frame_loss = 0
            return STATUS_OK
        if address == 0x010:
            self.last = (data >> 8) & 0x3
            if data & 1:
                self.arm()
            else:
                self.armed = False
            return STATUS_OK
        if 0x011 <= address < 0x011 + LEVELS:
            level = address - 0x011
            self.level_set[level] = data & ((1 << self.match_units) - 1) & 0xFFF
            self.level_count[level] = (data >> 16) & 0xFF
            return STATUS_OK
        unit, register = self._unit_register(address)
        if unit is None:
            return STATUS_UNMAPPED
        settings = self.units[unit]
        if register == 0:
            settings.value = (settings.value & 0xFFFFFFFF) | (data << 32)
        elif register == 1:
            settings.value = (settings.value & ~0xFFFFFFFF) | data
        elif register == 2:
            settings.mask = (settings.mask & 0xFFFFFFFF) | (data << 32)
        elif register == 3:
            settings.mask = (settings.mask & ~0xFFFFFFFF) | data
        elif register == 4:
            settings.column = data & 0xFFF
            settings.row = (data >> 12) & 0x3
            settings.enable = bool(data >> 31)
        else:
            settings.mfas_value = data & 0xFF
            settings.mfas_mask = (data >> 8) & 0xFF
        return STATUS_OK

    def _unit_register(self, address):
        if address < 0x100:
            return None, None
        unit, register = divmod(address - 0x100, 8)
        if unit >= self.match_units or register > 5:
            return None, None
        return unit, register

    def arm(self):
        self.armed = True
        self.level = 0
        self.hit_count = 0
        self.fired = False

    def count(self, name, amount):
        setattr(self, name, min(COUNTER_LIMIT, getattr(self, name) + amount))

    def sequence(self, word_hits):
        """Apply one word's hits, (key, unit) in key order; True when the sequencer fires."""
        for _, unit in sorted(word_hits):
            if not self.armed:
                return False
            if not (self.level_set[self.level] >> unit) & 1:
                continue
            self.hit_count += 1
            if self.hit_count < max(1, self.level_count[self.level]):
                continue
            self.hit_count = 0
            if self.level == self.last:
                self.fired = True
                self.armed = False
                return True
            self.level += 1
        return False


@dataclass
class OutputWord:
    cycle: int
    row: int
    word: int
    mfas: int
    corrected: int
    uncorrectable: int
    data: bytes


@dataclass
class DecodedRow:
    words: list
    corrected: list
    uncorrectable: int


def blank_row():
    """Outcome of a row that spans more than the row schedule allows: zero data, every codeword flagged."""
    return DecodedRow([bytes(WORD_BYTES)] * WORDS_PER_ROW, [0] * WORDS_PER_ROW, ALL_CODEWORDS)


@dataclass
class Admitted:
    cycle: int
    frame_word: int
    data: bytes
    epoch: int


@dataclass
class RunResult:
    outputs: list
    triggers: list
    admitted: int
    frame_losses: list
    rows: int


class Block:
    def __init__(self, match_units=MATCH_UNITS):
        self.match_units = match_units
        self.decode_cache = {}
        self.reset_core()

    def reset_core(self):
        self.registers = Registers(self.match_units)
        self.aligner = Aligner()
        self.mfas = 0

    # control packets

    def control(self, words):
        """Responses, as (last, data) words, to request words given as (last, data)."""
        responses = []
        packet = []
        for last, data in words:
            packet.append(data)
            if last:
                responses.extend(self._packet(packet))
                packet = []
        if packet:
            raise ValueError("request stream ends inside a packet")
        return responses

    def _packet(self, packet):
        header = packet[0]
        opcode = (header >> 28) & 0xF
        tag = (header >> 16) & 0xFF
        address = header & 0xFFF
        data = None
        if opcode == OPCODE_WRITE and len(packet) == 2:
            status = self.registers.write(address, packet[1])
        elif opcode == OPCODE_READ and len(packet) == 1:
            status, data = self.registers.read(address, self.aligner.locked)
        else:
            status = STATUS_MALFORMED
        response = (opcode << 28) | (status << 24) | (tag << 16) | address
        if status == STATUS_OK and data is not None:
            return [(0, response), (1, data)]
        return [(1, response)]

    # traffic

    def run(self, entries, events=(), assert_delay=0, release_delay=0, keep_window=False, writes=()):
        """Process the traffic phase; entries are (valid, 16-byte word) per cycle, writes are TimedWrite."""
        trigger_settings = range(ADDRESS_TRIG_CONTROL, ADDRESS_LEVEL + LEVELS)
        for write in writes:
            if write.address not in trigger_settings or write.split not in WRITE_SPLITS:
                raise ValueError(f"timed write to {write.address:#05x} with split {write.split}")
        windows = []
        for kind, cycle in events:
            if kind in (CORE_RESET, BOTH_RESETS):
                windows.append((cycle + assert_delay, cycle + RESET_CYCLES + release_delay))
        windows.sort()
        reset_starts = [start for start, _ in windows]

        # front end
        admitted = []
        losses = []
        epoch = 0
        window_index = 0
        for cycle, (valid, word) in enumerate(entries):
            while window_index < len(windows) and cycle >= windows[window_index][1]:
                window_index += 1
            if window_index < len(windows) and cycle >= windows[window_index][0]:
                if cycle == windows[window_index][0]:
                    epoch += 1
                    previous = self.aligner.previous if keep_window else None
                    self.aligner.reset(previous)
                continue
            if not valid:
                continue
            step = self.aligner.step(word)
            if step.frame_lost:
                losses.append(cycle)
            if step.admitted:
                admitted.append(Admitted(cycle, step.frame_word, step.data, epoch))

        rows = self._rows(admitted)

        # back end events in cycle order, a write ahead of the words output in its cycle
        timeline = [(start, 0, None) for start in reset_starts]
        timeline += [(cycle + 5, 1, None) for cycle in losses]
        timeline += [(write.cycle + write.split, 2, write) for write in writes]
        for row_index, row_words in enumerate(rows):
            for item in row_words:
                output_cycle = item.cycle + LATENCY
                if any(item.cycle < start <= output_cycle for start in reset_starts):
                    continue
                timeline.append((output_cycle, 3, (item, row_index)))
        timeline.sort(key=lambda entry: (entry[0], entry[1]))

        decoded_rows = {}
        previous_row_end = None
        outputs = []
        triggers = []
        for cycle, kind, payload in timeline:
            if kind == 0:
                self.registers = Registers(self.match_units)
                self.mfas = 0
                previous_row_end = None
                continue
            if kind == 1:
                self.registers.count("frame_loss", 1)
                continue
            if kind == 2:
                self.registers.write(payload.address, payload.data)
                continue
            item, row_index = payload
            if row_index not in decoded_rows:
                previous_row_end, overlong = self._check_row(rows[row_index], previous_row_end)
                decoded_rows[row_index] = blank_row() if overlong else self.decode_row(rows[row_index])
            output, fired = self._output(item, decoded_rows[row_index])
            outputs.append(output)
            if fired:
                triggers.append(cycle + TRIG_DELAY)

        for start in reset_starts:
            for trigger in triggers:
                if trigger - TRIG_DELAY < start <= trigger:
                    raise ScheduleError(f"core reset at {start} meets a trigger pulse")
        return RunResult(outputs, triggers, len(admitted), losses, len(decoded_rows))

    def _rows(self, admitted):
        rows = []
        current = []
        for item in admitted:
            starts_row = item.frame_word % WORDS_PER_ROW == 0
            follows = (current and item.epoch == current[-1].epoch
                       and item.frame_word == current[-1].frame_word + 1)
            if current and (starts_row or not follows):
                rows.append(current)
                current = []
            current.append(item)
        if current:
            rows.append(current)
        return rows

    def _check_row(self, row_words, previous_row_end):
        """End cycle of a row, and whether it spans more cycles than a row can be decoded in."""
        first = row_words[0]
        if len(row_words) != WORDS_PER_ROW or first.frame_word % WORDS_PER_ROW:
            raise ScheduleError(f"partial row output from cycle {first.cycle}")
        end = row_words[-1].cycle
        if previous_row_end is not None and end - previous_row_end < 256:
            raise ScheduleError(f"rows ending at {previous_row_end} and {end} are too close")
        return end, end - first.cycle > ROW_SPAN_LIMIT

    def decode_row(self, row_words):
        """Descramble and correct one row of 255 aligned words."""
        descrambled = []
        for item in row_words:
            base = WORD_BYTES * item.frame_word
            data = bytearray(item.data)
            for k in range(WORD_BYTES):
                if base + k >= FIRST_SCRAMBLED_BYTE:
                    data[k] ^= scrambler.frame_key(base + k)
            descrambled.append(bytes(data))

        key = b"".join(descrambled)
        if key in self.decode_cache:
            return self.decode_cache[key]

        words = [bytearray(word) for word in descrambled]
        corrected = [0] * WORDS_PER_ROW
        uncorrectable = 0
        for k in range(WORD_BYTES):
            result = rs.decode([word[k] for word in descrambled])
            if result.flagged:
                uncorrectable |= 1 << k
            for w in range(WORDS_PER_ROW):
                words[w][k] = result.data[w]
                if result.corrected[w]:
                    corrected[w] |= 1 << k
        decoded = DecodedRow([bytes(word) for word in words], corrected, uncorrectable)
        self.decode_cache[key] = decoded
        return decoded

    def _output(self, item, decoded):
        row = item.frame_word // WORDS_PER_ROW
        word = item.frame_word % WORDS_PER_ROW
        data = decoded.words[word]
        if row == 0 and word == 0:
            self.mfas = data[6]

        registers = self.registers
        registers.count("corrected", bin(decoded.corrected[word]).count("1"))
        if word == 0:
            registers.count("uncorrectable", bin(decoded.uncorrectable).count("1"))

        word_hits = []
        for index, unit in enumerate(registers.units):
            key = unit.key()
            if key is None or unit.row != row or key[0] != word:
                continue
            if unit.hits(decoded.words, self.mfas):
                word_hits.append((key[1], index))
        fired = registers.sequence(word_hits)

        output = OutputWord(item.cycle + LATENCY, row, word, self.mfas,
                            decoded.corrected[word], decoded.uncorrectable, data)
        return output, fired
