#!/usr/bin/env python3
"""Write the testbench cases in tests/cases from the reference model."""

import argparse
import pathlib
import random
import shutil
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from cmd_algo import (  # noqa: E402
    DEFAULT_COUNTER_SHIFT,
    DEFAULT_MIXER_SHIFT,
    PRIME_BYTES,
    Encoder,
    SlotCoder,
    code_nibble,
    compress,
    weight_set,
)
from cmd_model import (  # noqa: E402
    BANKS,
    COUNTER_BANKS,
    KIND_CHUNK,
    KIND_CONFIG,
    KIND_OPEN,
    REG_BIST_START,
    REG_COUNTER_SHIFT,
    REG_MIXER_SHIFT,
    REG_STATUS_REPORT,
    STREAMS,
    StuckAt,
    aborted_block_words,
    block_words,
    chunk_packet,
    config_packet,
    format_word,
    frame,
    header,
    mbist_report_word,
    open_packet,
    payload_beats,
    run_mbist,
    status_report_word,
    stream_id,
    write_beats,
)

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
GENERATOR = "model/gen_cases.py"

# Expected word marks
# Two bits above the tid, which the model's word format leaves at zero, tell the testbench how far it
# may depart from the listed words. ANY_DATA compares a word's tid, tuser, tlast and tkeep but not its
# bytes. MBIST_MEETS marks a block that an MBIST start may meet: it may end as listed, end with an empty
# tuser word after any whole number of its words, or send nothing when its open was still queued.
ANY_DATA = 1 << 79
MBIST_MEETS = 1 << 80

# Data sources

WORDS = ("the of and to in is that for it as was with be by on not he this are or his from at which "
         "but have an they you were her she there been one all we their has would when if so no out up "
         "what more said some them into its time only could new these two may").split()


def text_block(rng, length, vocabulary=32, skew=1.2):
    """Draw words with a Zipf-like weight, which compresses to about half."""
    choices = WORDS[:vocabulary]
    weights = [1.0 / (rank + 1) ** skew for rank in range(vocabulary)]
    out = bytearray()
    while len(out) < length:
        out += rng.choices(choices, weights)[0].encode()
        out += b". " if rng.random() < 0.06 else b" "
    return bytes(out[:length])


def random_block(rng, length):
    return bytes(rng.randrange(256) for _ in range(length))


def zero_block(length):
    return bytes(length)


def mispredicted_block(length, slot, counter_shift, mixer_shift):
    """Choose every bit against the model, so each bit takes the lower probability."""
    coder = SlotCoder(slot, 3, counter_shift, mixer_shift)
    encoder = Encoder()
    out = bytearray()

    def step(probability, _):
        bit = 1 if probability < 2048 else 0
        encoder.encode(bit, probability)
        return bit

    while len(out) < length:
        byte = coder.advance(code_nibble(coder, None, step))
        if byte is not None:
            out.append(byte)
    return bytes(out)


def surprise_block(repeats, training):
    """Train nodes 1, 3, 7 and 15 toward 0 in one context, then send nibble F against all four.

    The context is the high nibble after three zero bytes. Runs of E0, C0, 80 and 00 train the four
    nodes in turn, so each bit of the final F0 is unlikely and a nibble takes six bytes.
    """
    out = []
    for repeat in range(repeats):
        for high in (0xE0, 0xC0, 0x80, 0x00):
            out += [0, 0, 0, high] * training
        out += [0] * repeat + [0, 0, 0, 0xF0]
    return bytes(out)


def counter_addresses(data, slot, counter_shift, mixer_shift, model):
    """Return the counter bank addresses (six low bits) that a block reads in one model."""
    coder = SlotCoder(slot, 3, counter_shift, mixer_shift)
    addresses = set()
    for byte in data:
        for nibble in (byte >> 4, byte & 15):
            addresses.add(coder.predict()[0][model][0])
            code_nibble(coder, nibble, lambda probability, bit: bit)
            coder.advance(nibble)
    return addresses


def weight_addresses(data, slot):
    """Return the weight bank addresses that a block reads."""
    addresses = set()
    history = 0
    for byte in data:
        for position in (0, 1):
            addresses.add(weight_set(slot, history, position))
        history = ((history << 8) | byte) & 0xFFFFFFFF
    return addresses


# Case building

class Block:
    def __init__(self, stream, data, counter_shift, mixer_shift, label):
        self.stream = stream
        self.data = data
        self.counter_shift = counter_shift
        self.mixer_shift = mixer_shift
        self.label = label
        self.chunks = compress(data, stream & 3, 3, counter_shift, mixer_shift)
        self.aborted = False
        self.mbist_meets = False
        self.corrupt = False

    def summary(self):
        state = " aborted" if self.aborted else ""
        if self.mbist_meets:
            state += " met by MBIST"
        if self.corrupt:
            state += " corrupt"
        return (f"stream {self.stream:2d} ({self.label}) {len(self.data)} bytes in {len(self.chunks)} chunks "
                f"of {sum(map(len, self.chunks))} bytes, counter_shift {self.counter_shift} "
                f"mixer_shift {self.mixer_shift}{state}")


class Phase:
    """One input file and its expected words, with the configuration in stream order."""

    def __init__(self):
        self.beats = []
        self.blocks = []
        self.reports = []
        self.drops = 0
        self.config = {REG_COUNTER_SHIFT: DEFAULT_COUNTER_SHIFT, REG_MIXER_SHIFT: DEFAULT_MIXER_SHIFT}

    def open(self, stream, data, label):
        block = Block(stream, data, self.config[REG_COUNTER_SHIFT], self.config[REG_MIXER_SHIFT], label)
        self.beats += open_packet(stream, len(data))
        self.blocks.append(block)
        return block

    def configure(self, writes):
        self.beats += config_packet(writes)
        for address, value in writes:
            if address == REG_COUNTER_SHIFT:
                self.config[address] = value & 7
            elif address == REG_MIXER_SHIFT:
                self.config[address] = value & 15
            elif address == REG_STATUS_REPORT:
                self.reports.append(status_report_word(self.drops))

    def chunk(self, block, index):
        self.beats += chunk_packet(block.stream, block.chunks[index])

    def malformed(self, beats):
        self.beats += beats
        self.drops += 1

    def round_robin(self, blocks):
        rounds = max(len(block.chunks) for block in blocks)
        for index in range(rounds):
            for block in blocks:
                if index < len(block.chunks):
                    self.chunk(block, index)

    def bist_start(self):
        self.beats += config_packet([(REG_BIST_START, 1)])
        self.reports.append(mbist_report_word(run_mbist()))

    def expected(self):
        words = []
        for block in self.blocks:
            maker = aborted_block_words if block.aborted else block_words
            mark = MBIST_MEETS if block.mbist_meets else 0
            mark |= ANY_DATA if block.corrupt else 0
            words += [(word, mark) for word in maker(block.stream, block.data)]
        return words + [(word, 0) for word in self.reports]


def write_expected(path, words):
    """Write expected words with their marks."""
    lines = [f"{int(format_word(word), 16) | mark:024X}" for word, mark in words] + ["F" + "0" * 23]
    pathlib.Path(path).write_text("\n".join(lines) + "\n")


class Case:
    def __init__(self, name, description, seed):
        self.name = name
        self.description = description
        self.seed = seed
        self.phases = []
        self.notes = []

    def phase(self):
        phase = Phase()
        self.phases.append(phase)
        return phase

    def write(self, folder):
        folder.mkdir(parents=True, exist_ok=True)
        lines = [f"generator = {GENERATOR}",
                 "note = every file in this folder is generated; change the generator, not the files",
                 f"name = {self.name}",
                 f"description = {self.description}",
                 f"seed = {self.seed}",
                 f"phases = {len(self.phases)}"]
        for number, phase in enumerate(self.phases):
            words = phase.expected()
            write_beats(folder / f"in{number}.hex", phase.beats)
            write_expected(folder / f"out{number}.hex", words)
            decoded = sum(len(block.data) for block in phase.blocks)
            lines += [f"phase{number}_beats = {len(phase.beats)}",
                      f"phase{number}_words = {len(words)}",
                      f"phase{number}_decoded_bytes = {decoded}",
                      f"phase{number}_malformed_packets = {phase.drops}"]
            lines += [f"phase{number}_block = {block.summary()}" for block in phase.blocks]
            print(f"  {self.name}/in{number}.hex: {len(phase.beats)} beats, "
                  f"out{number}.hex: {len(words)} words, {len(phase.blocks)} blocks, {decoded} decoded bytes")
        lines += self.notes
        (folder / "case.txt").write_text("\n".join(lines) + "\n")


def all_streams():
    return list(range(STREAMS))


def workload_case():
    seed = 1001
    rng = random.Random(seed)
    case = Case("workload", "all 32 slots open a 640-byte text block, then chunks go round robin over the slots",
                seed)
    phase = case.phase()
    blocks = [phase.open(stream, text_block(rng, 640), "text") for stream in all_streams()]
    phase.round_robin(blocks)
    ratio = sum(sum(map(len, block.chunks)) for block in blocks) / sum(len(block.data) for block in blocks)
    case.notes.append(f"compressed_ratio = {ratio:.3f}")
    return case


def chunks_case():
    seed = 1002
    rng = random.Random(seed)
    case = Case("chunks", "block lengths 1 to 17 and 65 to 72 with text, random and all-zero data, "
                "including empty chunks", seed)
    phase = case.phase()
    lengths = list(range(1, 18)) + list(range(65, 73))
    blocks = []
    for index, length in enumerate(lengths):
        stream = stream_id(index % 8, (index // 8) % 4)
        kind = ("zero", "random", "text", "mixed")[index % 4]
        if kind == "zero":
            data = zero_block(length)
        elif kind == "random":
            data = random_block(rng, length)
        elif kind == "text":
            data = text_block(rng, length)
        else:
            head = length // 3
            data = text_block(rng, head) + zero_block(length - 2 * head) + text_block(rng, head)
        blocks.append(phase.open(stream, data, kind))
    phase.round_robin(blocks)
    empty = sum(chunk == b"" for block in blocks for chunk in block.chunks)
    case.notes.append(f"empty_chunks = {empty}")
    return case


def malformed_case():
    seed = 1003
    rng = random.Random(seed)
    case = Case("malformed", "good blocks with malformed packets between them, drop count read back "
                "with STATUS_REPORT", seed)
    phase = case.phase()

    # Open good and victim blocks
    good_text = phase.open(stream_id(0, 0), text_block(rng, 40), "text")
    good_random = phase.open(stream_id(1, 1), random_block(rng, 33), "random")
    short_victim = phase.open(stream_id(2, 1), random_block(rng, 48), "random, short chunk")
    long_victim = phase.open(stream_id(3, 2), random_block(rng, 41), "random, long chunk")
    short_victim.aborted = True
    long_victim.aborted = True
    short_index = next(index for index, chunk in enumerate(short_victim.chunks[1:-1], 1) if len(chunk) > 8)
    long_index = 1

    # Drop an open with a payload and send its block's chunks to the unopened slot
    payload_stream = stream_id(5, 0)
    orphan = Block(payload_stream, text_block(rng, 24), DEFAULT_COUNTER_SHIFT, DEFAULT_MIXER_SHIFT, "orphan")
    phase.malformed(frame([header(KIND_OPEN, payload_stream, 8, 24), 0x0123456789ABCDEF]))
    zero_stream = stream_id(6, 3)
    phase.malformed(frame([header(KIND_OPEN, zero_stream, 0, 0)]))

    # Interleave chunks with bad packets
    blocks = [good_text, good_random, short_victim, long_victim]
    rounds = max(len(block.chunks) for block in blocks)
    for index in range(rounds):
        for block in blocks:
            if index >= len(block.chunks):
                continue
            chunk = block.chunks[index]
            if block is short_victim and index == short_index:
                beats = [header(KIND_CHUNK, block.stream, len(chunk))] + payload_beats(chunk)
                phase.malformed(frame(beats[:-1]))
            elif block is long_victim and index == long_index:
                beats = [header(KIND_CHUNK, block.stream, len(chunk))] + payload_beats(chunk)
                phase.malformed(frame(beats + [0xA5A5A5A5A5A5A5A5]))
            else:
                phase.chunk(block, index)
        if index == 0:
            phase.malformed(frame([header(0x07, stream_id(0, 0), 8), 0xFFFFFFFFFFFFFFFF]))
            phase.malformed(frame([header(KIND_CONFIG, 0, 12),
                                   REG_COUNTER_SHIFT | (1 << 32), REG_MIXER_SHIFT | (9 << 32)]))
        if index < len(orphan.chunks):
            phase.beats += chunk_packet(orphan.stream, orphan.chunks[index])
        if index == 2:
            phase.malformed(frame([header(0x00, stream_id(7, 3), 0)]))

    # Reopen with the default configuration, then change it with a four-write packet
    reopened = [phase.open(short_victim.stream, text_block(rng, 30), "text, after abort")]
    phase.configure([(0x05, 1), (REG_COUNTER_SHIFT, 3), (0x00, 2), (0x12, 7)])
    reopened.append(phase.open(long_victim.stream, text_block(rng, 27), "text, after abort"))
    reopened.append(phase.open(payload_stream, text_block(rng, 24), "text, after dropped open"))
    phase.malformed(frame([header(KIND_CONFIG, 0, 40)] + [REG_MIXER_SHIFT | (6 << 32)] * 5))
    reopened.append(phase.open(zero_stream, text_block(rng, 19), "text, after dropped open"))
    phase.round_robin(reopened)

    # Read the drop counter
    phase.configure([(REG_STATUS_REPORT, 0)])
    case.notes += [f"short_chunk = stream {short_victim.stream} chunk {short_index} "
                   f"({len(short_victim.chunks[short_index])} bytes) ends one beat early",
                   f"long_chunk = stream {long_victim.stream} chunk {long_index} "
                   f"({len(long_victim.chunks[long_index])} bytes) has one beat too many",
                   f"dropped_open = stream {payload_stream} (payload of 8 bytes), stream {zero_stream} "
                   "(decoded length 0)",
                   "dropped_config = length 12 (COUNTER_SHIFT 1, MIXER_SHIFT 9), length 40 (MIXER_SHIFT 6)",
                   "unknown_kind = 0x07 with one payload beat, 0x00 header only",
                   f"expected_drop_count = {phase.drops}"]
    return case


def backtoback_case():
    seed = 1004
    rng = random.Random(seed)
    case = Case("backtoback", "three blocks back to back on lane 0 slot 0, with a configuration write "
                "behind a queued block open", seed)
    phase = case.phase()

    first = phase.open(stream_id(0, 0), random_block(rng, 48), "random, first")
    neighbour = phase.open(stream_id(1, 2), text_block(rng, 56), "text, opened before the write")
    phase.round_robin([first, neighbour])

    # Queue the second open behind the first block, then change the configuration
    second = phase.open(stream_id(0, 0), text_block(rng, 40), "text, second, opened before the write")
    phase.configure([(REG_COUNTER_SHIFT, 2), (REG_MIXER_SHIFT, 11)])
    late = [phase.open(stream_id(0, 1), text_block(rng, 48), "text, opened after the write"),
            phase.open(stream_id(7, 3), text_block(rng, 32), "text, opened after the write")]
    phase.round_robin([second] + late)

    third = phase.open(stream_id(0, 0), text_block(rng, 32), "text, third, opened after the write")
    others = [phase.open(stream_id(5, 3), text_block(rng, 32), "text, opened after the write"),
              phase.open(stream_id(6, 1), random_block(rng, 64), "random, opened after the write")]
    phase.round_robin([third] + others)
    case.notes.append("configuration_write = COUNTER_SHIFT 2, MIXER_SHIFT 11 after the second open of stream 0")
    return case


def trailing_empty_block(rng, slot, counter_shift, mixer_shift, head):
    """Find a text block with a zero tail whose last chunk is empty and not a whole eight bytes."""
    text = text_block(rng, head)
    for length in range(head + 9, head + 200):
        if length % 8 == 0:
            continue
        data = text + zero_block(length - head)
        chunks = compress(data, slot, 3, counter_shift, mixer_shift)
        if chunks[-1] == b"":
            return data
    raise RuntimeError("no block with an empty last chunk")


def adversarial_case():
    seed = 1005
    rng = random.Random(seed)
    case = Case("adversarial", "blocks chosen against the model: every bit mispredicted, trained contexts "
                "betrayed, and blocks whose last nibbles take no byte", seed)
    phase = case.phase()

    # Open blocks at the default configuration
    blocks = [phase.open(stream_id(0, 0), mispredicted_block(128, 0, 4, 13), "every bit mispredicted"),
              phase.open(stream_id(1, 0), trailing_empty_block(rng, 0, 4, 13, 24), "empty last chunk")]

    # Open blocks at a fast-learning configuration
    phase.configure([(REG_COUNTER_SHIFT, 0), (REG_MIXER_SHIFT, 4)])
    blocks += [phase.open(stream_id(2, 1), mispredicted_block(128, 1, 0, 4), "every bit mispredicted"),
               phase.open(stream_id(4, 2), surprise_block(2, 3), "trained then betrayed"),
               phase.open(stream_id(6, 3), trailing_empty_block(rng, 3, 0, 4, 40), "empty last chunk")]
    phase.round_robin(blocks)
    for block in blocks:
        case.notes.append(f"largest_chunk = stream {block.stream}: {max(map(len, block.chunks))} bytes")
    return case


def traffic_blocks(phase, rng, length, label):
    blocks = [phase.open(stream, text_block(rng, length), label) for stream in all_streams()]
    phase.round_robin(blocks)
    return blocks


def bist_case():
    seed = 1006
    rng = random.Random(seed)
    case = Case("bist", "traffic on all 32 slots, MBIST started by bist_start in mid-traffic with planted "
                "stuck-at bits in three macros, then every slot reopened", seed)

    # Keep the first faulty slot's blocks short so that neither reads the faulty word
    fault_lane = 6
    fault_bank = 1
    fault_slot = 3
    fault_stream = stream_id(fault_lane, fault_slot)
    phase_blocks = []
    for number in range(2):
        phase = case.phase()
        blocks = []
        for stream in all_streams():
            length = 6 if stream == fault_stream else 96
            blocks.append(phase.open(stream, text_block(rng, length), "text"))
        phase.round_robin(blocks)
        phase_blocks.append(blocks)
    read = set()
    for blocks in phase_blocks:
        block = blocks[fault_stream]
        read |= counter_addresses(block.data, fault_slot, block.counter_shift, block.mixer_shift, fault_bank)
    low = min(set(range(64)) - read, key=lambda address: abs(address - 0x2D))
    faults = [StuckAt(fault_lane, fault_bank, (fault_slot << 6) | low, 77, 1)]

    # Plant weight bank faults in the sets of slot 3 that no block reads
    # Slot 3 owns addresses 48 to 63, so the reported 6-bit address has its top bit set.
    for lane, bit, value, target in ((2, 200, 0, 0x36), (4, 13, 1, 0x3C)):
        stream = stream_id(lane, 3)
        read = set()
        for blocks in phase_blocks:
            read |= weight_addresses(blocks[stream].data, 3)
        address = min(set(range(48, 64)) - read, key=lambda candidate: abs(candidate - target))
        faults.append(StuckAt(lane, COUNTER_BANKS + 1, address, bit, value))

    results = run_mbist(faults)
    failing = [index for index, (fail, _) in enumerate(results) if fail]
    assert failing == sorted(fault.select for fault in faults)
    assert all(results[fault.select][1] == fault.address for fault in faults)
    for fault in faults:
        kind = "cnt" if fault.bank < COUNTER_BANKS else "wgt"
        case.notes += [f"fault_macro = u_lane{fault.lane}.u_{kind}{fault.bank % COUNTER_BANKS}.u_macro",
                       f"fault_address = {fault.address}",
                       f"fault_bit = {fault.bit}",
                       f"fault_value = {fault.value}"]
    case.notes += ["fault_note = no block of either phase reads a faulty word, so the faults can stay planted for "
                   "the whole run",
                   "mbist_start = bist_start pin during phase 0",
                   "expected_bist_pass = 0"]
    case.notes += [f"expected_failure = {index} {results[index][1]}" for index in failing]
    case.notes += [f"expected_failing_macros = {' '.join(str(index) for index in failing)}",
                   f"macros_per_lane = {BANKS}"]
    return case


def bistcfg_case():
    seed = 1007
    rng = random.Random(seed)
    case = Case("bistcfg", "traffic on all 32 slots ending with a BIST_START configuration write, then every "
                "slot reopened", seed)
    phase = case.phase()
    traffic_blocks(phase, rng, 96, "text")
    phase.beats += config_packet([(REG_BIST_START, 1)])
    phase.reports.append(mbist_report_word(run_mbist()))
    phase = case.phase()
    traffic_blocks(phase, rng, 96, "text")
    case.notes += ["mbist_start = BIST_START write at the end of phase 0",
                   "expected_bist_pass = 1",
                   "expected_report = MBIST report with all 48 fail flags clear"]
    return case


def reset_case():
    seed = 1008
    rng = random.Random(seed)
    case = Case("reset", "traffic on all 32 slots with COUNTER_SHIFT 3, reset in mid-traffic, then fresh "
                "traffic at the default configuration", seed)
    phase = case.phase()
    phase.configure([(REG_COUNTER_SHIFT, 3)])
    traffic_blocks(phase, rng, 96, "text")
    phase = case.phase()
    traffic_blocks(phase, rng, 96, "text")
    case.notes.append("reset = rst_n during phase 0; phase 1 relies on the reset restoring the default "
                      "configuration")
    return case


def reopen_case():
    """Abort blocks on lane 3 slot 2 just after a nibble issue, with the next open queued behind the abort.

    Each round opens a 120-byte zero block and sends all but its last chunk, so the block is still
    decoding when a malformed chunk aborts it. Those chunks fill the lane feed behind the open, so the
    stream waits until the open takes effect, and a chunk for a slot with no open block then delays the
    abort by a known number of cycles. The delay grows by one beat (two feed words) in each round, which
    moves the abort across the slot's two-nibble period. Every high nibble of a zero block uses weight
    set 0, the first word that a clear writes, and the text block opened behind the abort reads that set
    in its first nibble.
    """
    seed = 1009
    rng = random.Random(seed)
    case = Case("reopen", "zero blocks on lane 3 slot 2 aborted by a malformed chunk while they decode, each "
                "with the next open queued right behind the abort, the abort two cycles later in each round",
                seed)
    phase = case.phase()
    stream = stream_id(3, 2)
    idle_stream = stream_id(0, 1)
    rounds = 16
    filler_bytes = 1320

    for number in range(rounds):
        # Open a zero block
        aborted = phase.open(stream, zero_block(120), "zero, aborted")
        aborted.aborted = True
        for index in range(len(aborted.chunks) - 1):
            phase.chunk(aborted, index)

        # Delay the abort
        phase.beats += chunk_packet(idle_stream, bytes(filler_bytes + 8 * number))

        # Abort and open behind it
        # The chunk header carries tlast although it announces eight bytes.
        phase.malformed(frame([header(KIND_CHUNK, stream, 8)]))
        follower = phase.open(stream, text_block(rng, 8), "text, opened behind the abort")
        phase.round_robin([follower])

    case.notes += [f"aborted_stream = {stream}",
                   f"rounds = {rounds}",
                   f"delay = chunks of {filler_bytes} to {filler_bytes + 8 * (rounds - 1)} bytes for stream "
                   f"{idle_stream}, which has no open block",
                   f"expected_drop_count = {phase.drops}"]
    return case


def bistclose_case():
    seed = 1010
    rng = random.Random(seed)
    case = Case("bistclose", "BIST_START packets with more packets right behind them: a block open and its chunks, "
                "a second BIST_START packet, and a configuration queued behind a block open that waits at the "
                "packer", seed)

    # Offer a block right behind the first packet after reset
    phase = case.phase()
    phase.bist_start()
    block = phase.open(stream_id(0, 0), random_block(rng, 16), "random, offered right behind BIST_START")
    phase.chunk(block, 0)
    phase.chunk(block, 1)

    # Send two BIST_START packets back to back
    phase = case.phase()
    phase.bist_start()
    phase.bist_start()
    phase.round_robin([phase.open(stream_id(5, 2), text_block(rng, 24), "text, after two tests")])

    # Queue an open and the configuration behind a decoding block
    # The open waits at the packer with a full queue, so the configuration words and both BIST_START
    # packets wait in the dispatcher. The MBIST start may meet either block.
    phase = case.phase()
    stream = stream_id(2, 1)
    decoding = phase.open(stream, random_block(rng, 400), "random, decoding")
    decoding.mbist_meets = True
    for index in range(len(decoding.chunks)):
        phase.chunk(decoding, index)
    waiting = phase.open(stream, text_block(rng, 64), "text, open waiting at the packer")
    waiting.mbist_meets = True
    phase.configure([(REG_COUNTER_SHIFT, 4)])
    phase.configure([(REG_MIXER_SHIFT, 13)])
    phase.bist_start()
    phase.bist_start()
    later = [phase.open(stream, text_block(rng, 40), "text, after two tests"),
             phase.open(stream_id(6, 3), text_block(rng, 32), "text, after two tests")]
    phase.round_robin(later)
    case.notes += ["bist_packets = 1 in phase 0, 2 in phase 1, 2 in phase 2",
                   "expected_tests = 5",
                   "rule = s_axis_tready is low from the cycle after each BIST_START packet until bist_done"]
    return case


def bist_busy_case(name, description, seed, length, waiting_chunks, pin_when, pin_delay):
    """Decode a long zero block with the next block's open and chunks queued behind it, for a pin start."""
    rng = random.Random(seed)
    case = Case(name, description, seed)
    phase = case.phase()
    stream = stream_id(1, 2)
    decoding = phase.open(stream, zero_block(length), "zero, decoding at the start")
    decoding.aborted = True
    for index in range(len(decoding.chunks)):
        phase.chunk(decoding, index)
    open_beat = len(phase.beats)
    waiting = phase.open(stream, random_block(rng, 300), "random, queued behind the zero block")
    waiting.mbist_meets = True
    count = len(waiting.chunks) if waiting_chunks is None else waiting_chunks
    for index in range(count):
        phase.chunk(waiting, index)

    # Reopen after the test
    phase = case.phase()
    phase.round_robin([phase.open(stream, text_block(rng, 48), "text, reopened after MBIST"),
                       phase.open(stream_id(4, 3), text_block(rng, 40), "text, after MBIST")])
    case.notes += [f"pin_when = {pin_when}",
                   f"pin_delay = {pin_delay}",
                   f"pin_after_beat = {open_beat}",
                   f"waiting_chunks_sent = {count} of {len(waiting.chunks)}",
                   "rule = the zero block ends with an empty tuser word and bist_done comes within 8000 cycles "
                   "of the pin"]
    return case


# Zero block length for the pin starts
# The input takes a zero block's chunks only as fast as the slot decodes them, about 25 cycles a byte,
# so by the time its last chunk is in, the lane holds the same few hundred cycles of work at any length.
# 200 bytes is enough to fill the lane's queues, and a longer block only lengthens the run.
BUSY_ZERO_BYTES = 200


def bistidle_case():
    return bist_busy_case("bistidle", "a zero block with every chunk taken, the next open and three of its "
                          "chunks queued on the same stream, then bist_start with the input idle",
                          1011, BUSY_ZERO_BYTES, 3, "idle", 50)


def bistinflight_case():
    return bist_busy_case("bistinflight", "a zero block, then a 300-byte block on the same stream whose chunks "
                          "stall the input, then bist_start inside a packet once a stall has lasted longer "
                          "than one chunk of the zero block takes to decode", 1012, BUSY_ZERO_BYTES, None,
                          "stall", 300)


def bistdrain_case():
    """Decode one short block on lane 1 slot 0 in each of two phases, for pin starts with the output held.

    The block's bytes fill the collector and the stations and part of the lane's output FIFO, so the
    block ends and the lane stops with bytes still in its FIFO. Both phases send the same block, so that
    after a reset the second test repeats the first in every cycle but the release of m_axis_tready.
    """
    seed = 1015
    rng = random.Random(seed)
    case = Case("bistdrain", "a short text block on lane 1 slot 0 decoded with m_axis_tready held low, then "
                "bist_start, twice with a reset between", seed)
    data = text_block(rng, DRAIN_BYTES)
    for _ in range(2):
        phase = case.phase()
        block = phase.open(stream_id(1, 0), data, "text, output held")
        for index in range(len(block.chunks)):
            phase.chunk(block, index)
    case.notes += [f"pin_delay = {DRAIN_PIN_DELAY}",
                   f"hold_cycles = {DRAIN_HOLD_CYCLES}",
                   "rule = bist_done follows the release of m_axis_tready by the same number of cycles in "
                   "both phases, and the second release comes one cycle later"]
    return case


# Output drain timing for the pin starts
# Keep the block near 32 bytes. At 24 bytes the whole block leaves the lane while the output is held,
# and at 40 the lane's output FIFO fills and the slot stalls before the pin.
# The block ends well within the pin delay after its last beat, and the hold covers the lane's stop,
# so the lane waits only for its output.
DRAIN_BYTES = 32
DRAIN_PIN_DELAY = 2000
DRAIN_HOLD_CYCLES = 100


def statuswrites_case():
    seed = 1013
    rng = random.Random(seed)
    case = Case("statuswrites", "configuration packets that write STATUS_REPORT more than once, around a "
                "malformed packet and a MIXER_SHIFT write", seed)
    phase = case.phase()
    phase.configure([(REG_STATUS_REPORT, 0), (REG_STATUS_REPORT, 0)])
    first = phase.open(stream_id(2, 0), text_block(rng, 32), "text")
    phase.malformed(frame([header(0x07, stream_id(0, 0), 8), 0xFFFFFFFFFFFFFFFF]))
    phase.configure([(REG_STATUS_REPORT, 0), (REG_MIXER_SHIFT, 9), (REG_STATUS_REPORT, 0), (REG_STATUS_REPORT, 0)])
    second = phase.open(stream_id(7, 1), text_block(rng, 40), "text, MIXER_SHIFT 9")
    phase.round_robin([first, second])
    phase.configure([(REG_STATUS_REPORT, 0)])
    case.notes += [f"expected_reports = {len(phase.reports)} status reports, drop counts "
                   f"{' '.join(str(word.data & 0xFFFF) for word in phase.reports)}"]
    return case


def corrupt_chunks(rng, block, chance, kind):
    """Drop the last byte of some chunks, or replace some chunks by random bytes."""
    chunks = []
    changed = 0
    for index, chunk in enumerate(block.chunks):
        keep = PRIME_BYTES if index == 0 else 0
        if rng.random() >= chance or len(chunk) <= keep:
            chunks.append(chunk)
            continue
        changed += 1
        if kind == "short":
            chunks.append(chunk[:-1])
        else:
            chunks.append(random_block(rng, len(chunk)))
    return chunks, changed


def corrupt_case():
    seed = 1014
    rng = random.Random(seed)
    case = Case("corrupt", "two blocks whose chunks lose their last byte or carry random bytes, each followed "
                "by a good block on its stream, and a good block on a third stream", seed)
    phase = case.phase()
    short = phase.open(stream_id(0, 1), text_block(rng, rng.randrange(300, 601)), "text, chunks cut short")
    noisy = phase.open(stream_id(3, 3), text_block(rng, rng.randrange(300, 601)), "text, random chunks")
    short.corrupt = True
    noisy.corrupt = True
    short_chunks, short_changed = corrupt_chunks(rng, short, 0.3, "short")
    noisy_chunks, noisy_changed = corrupt_chunks(rng, noisy, 0.3, "random")
    for index in range(max(len(short_chunks), len(noisy_chunks))):
        if index < len(short_chunks):
            phase.beats += chunk_packet(short.stream, short_chunks[index])
        if index < len(noisy_chunks):
            phase.beats += chunk_packet(noisy.stream, noisy_chunks[index])
    good = [phase.open(short.stream, text_block(rng, 40), "text, after the cut block"),
            phase.open(noisy.stream, text_block(rng, 40), "text, after the random block"),
            phase.open(stream_id(6, 0), text_block(rng, 40), "text, other stream")]
    phase.round_robin(good)
    case.notes += [f"short_chunks = stream {short.stream}: {short_changed} of {len(short_chunks)} chunks lost "
                   "their last byte",
                   f"random_chunks = stream {noisy.stream}: {noisy_changed} of {len(noisy_chunks)} chunks carry "
                   "random bytes",
                   "rule = a corrupt block sends undefined bytes but ends at its length with tlast"]
    return case


BUILDERS = [workload_case, chunks_case, malformed_case, backtoback_case, adversarial_case,
            bist_case, bistcfg_case, reset_case, reopen_case, bistclose_case, bistidle_case,
            bistinflight_case, bistdrain_case, statuswrites_case, corrupt_case]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=pathlib.Path, default=CASES, help="folder of the case folders")
    arguments = parser.parse_args()
    for builder in BUILDERS:
        case = builder()
        folder = arguments.out / case.name
        if folder.exists():
            shutil.rmtree(folder)
        print(f"writing {folder}")
        case.write(folder)


if __name__ == "__main__":
    main()
