"""Subsystem reference model: packets, dispatcher, lane slots, collector and MBIST."""

import functools
import pathlib
import sys
from dataclasses import dataclass

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from cmd_algo import (  # noqa: E402
    DEFAULT_COUNTER_SHIFT,
    DEFAULT_MIXER_SHIFT,
    MAX_NIBBLE_BYTES,
    PRIME_BYTES,
    Decoder,
    SlotCoder,
    code_nibble,
)

LANES = 8
SLOTS = 4
STREAMS = LANES * SLOTS
MODELS = 3
COUNTER_BANKS = 3
WEIGHT_BANKS = (180 * (MODELS + 1) + 255) // 256
BANKS = COUNTER_BANKS + WEIGHT_BANKS
MACROS = LANES * BANKS

KIND_OPEN = 1
KIND_CHUNK = 2
KIND_CONFIG = 3

REG_COUNTER_SHIFT = 0x01
REG_MIXER_SHIFT = 0x02
REG_BIST_START = 0x10
REG_STATUS_REPORT = 0x11

REPORT_MBIST = 1
REPORT_STATUS = 2

DROP_COUNTER_MAX = 0xFFFF
MASK64 = (1 << 64) - 1


class ModelError(Exception):
    """The input stream has no single defined outcome."""


# Packet building

def stream_id(lane, slot):
    return (lane << 2) | slot


def header(kind, stream, length, decoded_length=0):
    return (kind & 0xFF) | ((stream & 0x1F) << 8) | ((length & 0xFFFF) << 16) | ((decoded_length & 0xFFFFFF) << 32)


def payload_beats(payload):
    return [int.from_bytes(payload[offset:offset + 8], "little") for offset in range(0, len(payload), 8)]


def frame(words):
    """Mark the last beat of a packet with tlast."""
    return [(word, index == len(words) - 1) for index, word in enumerate(words)]


def open_packet(stream, decoded_length):
    return frame([header(KIND_OPEN, stream, 0, decoded_length)])


def chunk_packet(stream, payload):
    return frame([header(KIND_CHUNK, stream, len(payload))] + payload_beats(payload))


def config_packet(writes):
    beats = [(address & 0xFF) | ((value & 0xFFFFFFFF) << 32) for address, value in writes]
    return frame([header(KIND_CONFIG, 0, 8 * len(beats))] + beats)


# Output words

@dataclass(frozen=True)
class OutWord:
    data: int
    keep: int
    last: bool
    user: bool
    tid: int

    @property
    def is_abort(self):
        return self.user and self.last and self.keep == 0

    @property
    def is_report(self):
        return self.user and self.last and self.keep == 0xFF


def block_words(tid, data):
    words = []
    for offset in range(0, len(data), 8):
        piece = data[offset:offset + 8]
        last = offset + 8 >= len(data)
        words.append(OutWord(int.from_bytes(piece, "little"), (1 << len(piece)) - 1, last, False, tid))
    return words


def abort_word(tid):
    return OutWord(0, 0, True, True, tid)


def aborted_block_words(tid, data):
    """List the words that may precede the abort word, then the abort word."""
    return block_words(tid, data)[:-1] + [abort_word(tid)]


def report_word(kind, value):
    return OutWord(((kind & 0xFF) << 56) | (value & ((1 << 56) - 1)), 0xFF, True, True, 0)


def status_report_word(drop_count):
    return report_word(REPORT_STATUS, drop_count & 0xFFFF)


def mbist_report_word(results):
    flags = 0
    for index, (fail, _) in enumerate(results):
        flags |= int(fail) << index
    return report_word(REPORT_MBIST, flags)


# Case files

IN_TERMINATOR = "F" + "0" * 17
OUT_TERMINATOR = "F" + "0" * 23


def format_beat(data, last):
    return f"{(int(last) << 64) | (data & MASK64):018X}"


def format_word(word):
    value = (word.tid & 0x1F) << 74
    value |= int(word.user) << 73
    value |= int(word.last) << 72
    value |= (word.keep & 0xFF) << 64
    value |= word.data & MASK64
    return f"{value:024X}"


def write_beats(path, beats):
    lines = [format_beat(data, last) for data, last in beats] + [IN_TERMINATOR]
    pathlib.Path(path).write_text("\n".join(lines) + "\n")


def write_words(path, words):
    lines = [format_word(word) for word in words] + [OUT_TERMINATOR]
    pathlib.Path(path).write_text("\n".join(lines) + "\n")


def read_beats(path):
    beats = []
    for number, line in enumerate(pathlib.Path(path).read_text().split(), 1):
        if len(line) != 18:
            raise ValueError(f"{path}:{number}: expected 18 hex digits, got {line!r}")
        value = int(line, 16)
        if value >> 68 == 0xF:
            if value & ((1 << 68) - 1):
                raise ValueError(f"{path}:{number}: terminator with data")
            return beats
        if value >> 65:
            raise ValueError(f"{path}:{number}: reserved bits set")
        beats.append((value & MASK64, bool((value >> 64) & 1)))
    raise ValueError(f"{path}: no terminator")


def read_words(path):
    words = []
    for number, line in enumerate(pathlib.Path(path).read_text().split(), 1):
        if len(line) != 24:
            raise ValueError(f"{path}:{number}: expected 24 hex digits, got {line!r}")
        value = int(line, 16)
        if value >> 92 == 0xF:
            if value & ((1 << 92) - 1):
                raise ValueError(f"{path}:{number}: terminator with data")
            return words
        if value >> 79:
            raise ValueError(f"{path}:{number}: reserved bits set")
        words.append(OutWord(value & MASK64, (value >> 64) & 0xFF, bool((value >> 72) & 1),
                             bool((value >> 73) & 1), (value >> 74) & 0x1F))
    raise ValueError(f"{path}: no terminator")


# Dispatcher

class Dispatcher:
    """Frame packets by tlast, check them and turn them into feed events."""

    def __init__(self):
        self.drop_count = 0
        self.packet = []

    def push(self, data, last):
        self.packet.append(data)
        if not last:
            return []
        packet = self.packet
        self.packet = []
        return self.check(packet)

    def drop(self):
        self.drop_count = min(self.drop_count + 1, DROP_COUNTER_MAX)

    def check(self, packet):
        first = packet[0]
        kind = first & 0xFF
        stream = (first >> 8) & 0x1F
        length = (first >> 16) & 0xFFFF
        decoded_length = (first >> 32) & 0xFFFFFF
        payload = packet[1:]
        framed = len(payload) == (length + 7) // 8

        # Chunk
        # A chunk is forwarded as it arrives, so a bad one is cut short by an abort. Its end mark
        # is never sent, because the mark goes with the beat that must carry tlast.
        if kind == KIND_CHUNK:
            data = b"".join(beat.to_bytes(8, "little") for beat in payload)[:length]
            if framed:
                return [("chunk", stream, data, True)]
            self.drop()
            return [("chunk", stream, data, False), ("abort", stream)]

        # Block open
        if kind == KIND_OPEN:
            if framed and length == 0 and decoded_length != 0:
                return [("open", stream, decoded_length)]
            self.drop()
            return []

        # Configuration
        if kind == KIND_CONFIG:
            if not framed or length not in (8, 16, 24, 32):
                self.drop()
                return []
            events = []
            for beat in payload:
                address = beat & 0xFF
                value = (beat >> 32) & 0xFFFFFFFF
                if address in (REG_COUNTER_SHIFT, REG_MIXER_SHIFT):
                    events.append(("config", address, value))
                elif address == REG_STATUS_REPORT:
                    events.append(("status_report", self.drop_count))
                elif address == REG_BIST_START:
                    events.append(("bist_start",))
            bist = [event for event in events if event[0] == "bist_start"]
            return [event for event in events if event[0] != "bist_start"] + bist[:1]

        # Unknown kind
        self.drop()
        return []


# Lane slots

class BlockDecoder:
    """One open block: its byte FIFO, end marks and decoder state."""

    def __init__(self, slot, length, counter_shift, mixer_shift, models=MODELS):
        self.length = length
        self.coder = SlotCoder(slot, models, counter_shift, mixer_shift)
        self.stream = bytearray()
        self.chunk_ends = []
        self.decoder = None
        self.nibbles = 0
        self.output = bytearray()

    @property
    def done(self):
        return len(self.output) == self.length

    def push(self, data, last):
        self.stream += data
        if last:
            self.chunk_ends.append(len(self.stream))

    def marked(self, chunk):
        return len(self.chunk_ends) > chunk

    def run(self):
        """Decode as far as the issue rule allows and return the new bytes."""
        start = len(self.output)
        if self.decoder is None:
            if len(self.stream) < PRIME_BYTES and not self.marked(0):
                return b""
            if len(self.stream) < PRIME_BYTES:
                raise ModelError("chunk 0 holds fewer than the four priming bytes")
            self.decoder = Decoder(self.stream)
        while not self.done:
            chunk = self.nibbles // 16
            if not self.marked(chunk) and len(self.stream) - self.decoder.position < MAX_NIBBLE_BYTES:
                break
            try:
                nibble = code_nibble(self.coder, None, lambda probability, bit: self.decoder.decode(probability))
            except IndexError:
                raise ModelError(f"nibble {self.nibbles} needs bytes beyond chunk {chunk}") from None
            self.nibbles += 1
            byte = self.coder.advance(nibble)
            if byte is not None:
                self.output.append(byte)
            if self.nibbles % 16 == 0 or self.done:
                if self.marked(chunk) and self.decoder.position != self.chunk_ends[chunk]:
                    raise ModelError(f"chunk {chunk} ends at byte {self.chunk_ends[chunk]}, "
                                     f"its nibbles consumed {self.decoder.position}")
        if self.done and len(self.chunk_ends) != (self.length + 7) // 8:
            raise ModelError("block ended with a chunk count that disagrees with its length")
        return bytes(self.output[start:])


class LaneSlot:
    """Pending configuration and the open block of one slot."""

    def __init__(self, lane, slot, models=MODELS):
        self.lane = lane
        self.slot = slot
        self.models = models
        self.pending = {REG_COUNTER_SHIFT: DEFAULT_COUNTER_SHIFT, REG_MIXER_SHIFT: DEFAULT_MIXER_SHIFT}
        self.block = None
        self.dropped_chunks = 0
        self.opened = []

    def configure(self, address, value):
        if address == REG_COUNTER_SHIFT:
            self.pending[address] = value & 0x7
        elif address == REG_MIXER_SHIFT:
            self.pending[address] = value & 0xF

    def open(self, length):
        if self.block is not None and not self.block.done:
            raise ModelError(f"open on lane {self.lane} slot {self.slot} behind an unfinished block waits forever")
        counter_shift = self.pending[REG_COUNTER_SHIFT]
        mixer_shift = self.pending[REG_MIXER_SHIFT]
        self.opened.append((length, counter_shift, mixer_shift))
        self.block = BlockDecoder(self.slot, length, counter_shift, mixer_shift, self.models)
        return self.block.run()

    def chunk(self, data, last):
        if self.block is None:
            self.dropped_chunks += 1
            return b""
        if self.block.done:
            raise ModelError(f"chunk on lane {self.lane} slot {self.slot} after its block decoded is timing dependent")
        self.block.push(data, last)
        return self.block.run()

    def abort(self):
        """End the open block and report whether an abort entry goes out."""
        if self.block is None or self.block.done:
            self.block = None
            return False
        self.block = None
        return True


# Collector

class Collector:
    """Pack each stream's bytes into 64-bit words."""

    def __init__(self):
        self.words = []
        self.buffers = [bytearray() for _ in range(STREAMS)]

    def bytes_out(self, tid, data, block_done):
        buffer = self.buffers[tid]
        for index, byte in enumerate(data):
            buffer.append(byte)
            last = block_done and index == len(data) - 1
            if len(buffer) == 8 or last:
                self.words.append(OutWord(int.from_bytes(buffer, "little"), (1 << len(buffer)) - 1, last, False, tid))
                buffer.clear()

    def abort(self, tid):
        self.buffers[tid].clear()
        self.words.append(abort_word(tid))

    def report(self, word):
        self.words.append(word)


# MBIST

@dataclass(frozen=True)
class StuckAt:
    lane: int
    bank: int
    address: int
    bit: int
    value: int

    @property
    def select(self):
        return self.lane * BANKS + self.bank


def macro_shape(bank):
    return (256, 128) if bank < COUNTER_BANKS else (64, 256)


def march_pattern(data, background, address, width):
    even = data ^ (background & (address & 1))
    odd = data ^ (background & (~address & 1))
    pair = even | (odd << 1)
    return int(f"{pair:02b}" * (width // 2), 2)


MARCH_ELEMENTS = [
    (False, [("w", 0)]),
    (False, [("r", 0), ("w", 1)]),
    (False, [("r", 1), ("w", 0)]),
    (True, [("r", 0), ("w", 1)]),
    (True, [("r", 1), ("w", 0)]),
    (False, [("r", 0)]),
]


def march_c_minus(words, width, faults=()):
    """Run March C- with both backgrounds and return the fail flag and first failing address."""
    memory = [0] * words
    force_one = {}
    force_zero = {}
    for fault in faults:
        table = force_one if fault.value else force_zero
        table[fault.address] = table.get(fault.address, 0) | (1 << fault.bit)
    patterns = {(data, background, parity): march_pattern(data, background, parity, width)
                for data in (0, 1) for background in (0, 1) for parity in (0, 1)}
    full = (1 << width) - 1
    for background in (0, 1):
        for descending, operations in MARCH_ELEMENTS:
            addresses = range(255, -1, -1) if descending else range(256)
            for address in addresses:
                if address >= words:
                    continue
                for operation, data in operations:
                    expected = patterns[(data, background, address & 1)]
                    if operation == "w":
                        memory[address] = expected
                        continue
                    read = (memory[address] | force_one.get(address, 0)) & (full ^ force_zero.get(address, 0))
                    if read != expected:
                        return True, address
    return False, 0


def run_mbist(faults=()):
    """Return (fail, first failing address) for every macro, indexed by lane * BANKS + bank."""
    results = []
    for lane in range(LANES):
        for bank in range(BANKS):
            words, width = macro_shape(bank)
            own = [fault for fault in faults if fault.lane == lane and fault.bank == bank]
            for fault in own:
                if not (0 <= fault.address < words and 0 <= fault.bit < width):
                    raise ValueError(f"fault outside macro: {fault}")
            results.append(march_c_minus(words, width, own) if own else march_c_minus_clean(words, width))
    return results


@functools.lru_cache(maxsize=None)
def march_c_minus_clean(words, width):
    return march_c_minus(words, width)


# Subsystem

class CmdModel:
    """Functional model of the subsystem at the s_axis and m_axis ports."""

    def __init__(self, models=MODELS, faults=()):
        self.models = models
        self.faults = tuple(faults)
        self.reset()

    def reset(self):
        self.dispatcher = Dispatcher()
        self.slots = [LaneSlot(stream >> 2, stream & 3, self.models) for stream in range(STREAMS)]
        self.collector = Collector()
        self.mbist_results = None
        self.mbist_runs = 0

    @property
    def words(self):
        return self.collector.words

    @property
    def drop_count(self):
        return self.dispatcher.drop_count

    def run(self, beats):
        for data, last in beats:
            for event in self.dispatcher.push(data, last):
                self.apply(event)
        return self.words

    def apply(self, event):
        kind = event[0]
        if kind == "open":
            _, stream, length = event
            slot = self.slots[stream]
            decoded = slot.open(length)
            self.collector.bytes_out(stream, decoded, slot.block.done)
        elif kind == "chunk":
            _, stream, data, last = event
            slot = self.slots[stream]
            decoded = slot.chunk(data, last)
            if slot.block is not None:
                self.collector.bytes_out(stream, decoded, slot.block.done)
        elif kind == "abort":
            if self.slots[event[1]].abort():
                self.collector.abort(event[1])
        elif kind == "config":
            for slot in self.slots:
                slot.configure(event[1], event[2])
        elif kind == "status_report":
            self.collector.report(status_report_word(event[1]))
        elif kind == "bist_start":
            self.start_mbist(by_config=True)

    def start_mbist(self, by_config=False):
        for stream, slot in enumerate(self.slots):
            if slot.abort():
                self.collector.abort(stream)
        self.mbist_results = run_mbist(self.faults)
        self.mbist_runs += 1
        if by_config:
            self.collector.report(mbist_report_word(self.mbist_results))
        return self.mbist_results


# Comparison with the contract's acceptance rules

def split_by_tid(words):
    streams = {}
    reports = []
    for word in words:
        if word.is_report:
            reports.append(word)
        else:
            streams.setdefault(word.tid, []).append(word)
    return streams, reports


def split_blocks(words):
    blocks = []
    current = []
    for word in words:
        current.append(word)
        if word.last:
            blocks.append(current)
            current = []
    if current:
        blocks.append(current)
    return blocks


def compare_words(actual, expected, early_end=False):
    """Return a list of mismatches of actual words against the expected file's words.

    With early_end, any block may also end after a prefix of its words, with or without an
    abort word, as after an MBIST start or a reset in mid-traffic.
    """
    problems = []
    actual_streams, actual_reports = split_by_tid(actual)
    expected_streams, expected_reports = split_by_tid(expected)
    if actual_reports != expected_reports:
        problems.append(f"reports {actual_reports} != {expected_reports}")
    for tid in sorted(set(actual_streams) | set(expected_streams)):
        got = split_blocks(actual_streams.get(tid, []))
        want = split_blocks(expected_streams.get(tid, []))
        if len(got) > len(want) or (len(got) < len(want) and not early_end):
            problems.append(f"tid {tid}: {len(got)} blocks, expected {len(want)}")
            continue
        for index, (block, reference) in enumerate(zip(got, want)):
            aborted = reference[-1].is_abort
            listed = reference[:-1] if aborted else reference
            if block == reference:
                continue
            if (aborted or early_end) and block[-1].is_abort and block[:-1] == listed[:len(block) - 1]:
                continue
            if early_end and block == listed[:len(block)] and index == len(got) - 1:
                continue
            problems.append(f"tid {tid} block {index}: {len(block)} words differ from the expected {len(reference)}")
    return problems
