"""Reference model tests."""

import filecmp
import pathlib
import random
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import gen_cases  # noqa: E402
from cmd_algo import Decoder, SlotCoder, code_nibble, compress, decompress  # noqa: E402
from cmd_model import (  # noqa: E402
    BANKS,
    KIND_CHUNK,
    KIND_CONFIG,
    KIND_OPEN,
    MACROS,
    REG_BIST_START,
    REG_COUNTER_SHIFT,
    REG_MIXER_SHIFT,
    REG_STATUS_REPORT,
    CmdModel,
    Dispatcher,
    ModelError,
    OutWord,
    StuckAt,
    abort_word,
    block_words,
    chunk_packet,
    compare_words,
    config_packet,
    format_beat,
    frame,
    header,
    march_c_minus,
    mbist_report_word,
    open_packet,
    payload_beats,
    read_beats,
    read_words,
    run_mbist,
    split_by_tid,
    stream_id,
)

CASES = ROOT / "tests" / "cases"
CASE_NAMES = ["workload", "chunks", "malformed", "backtoback", "adversarial", "bist", "bistcfg", "reset", "reopen"]


# Data sets

def data_sets():
    rng = random.Random(7)
    return {
        "text": (gen_cases.text_block(rng, 300), 4, 13),
        "random": (gen_cases.random_block(rng, 200), 4, 13),
        "zero": (gen_cases.zero_block(200), 4, 13),
        "mispredicted": (gen_cases.mispredicted_block(96, 0, 4, 13), 4, 13),
        "mispredicted_fast": (gen_cases.mispredicted_block(96, 0, 0, 4), 0, 4),
        "surprise": (gen_cases.surprise_block(2, 3), 0, 4),
    }


DATA = data_sets()


def bit_costs(data, counter_shift, mixer_shift):
    """Decode a block and return the bytes taken by every bit, grouped by nibble."""
    stream = b"".join(compress(data, 0, 3, counter_shift, mixer_shift))
    decoder = Decoder(stream)
    coder = SlotCoder(0, 3, counter_shift, mixer_shift)
    nibbles = []
    for _ in range(2 * len(data)):
        costs = []

        def step(probability, _):
            before = decoder.position
            bit = decoder.decode(probability)
            costs.append(decoder.position - before)
            return bit

        coder.advance(code_nibble(coder, None, step))
        nibbles.append(costs)
    return nibbles


# Coder

@pytest.mark.parametrize("name", sorted(DATA))
def test_round_trip(name):
    data, counter_shift, mixer_shift = DATA[name]
    chunks = compress(data, 2, 3, counter_shift, mixer_shift)
    size = sum(map(len, chunks))
    print(f"round trip of {name}: {len(data)} bytes -> {size} compressed bytes in {len(chunks)} chunks")
    assert decompress(chunks, len(data), 2, 3, counter_shift, mixer_shift) == data


@pytest.mark.parametrize("name", sorted(DATA))
def test_chunk_holds_bytes_of_eight_decoded_bytes(name):
    data, counter_shift, mixer_shift = DATA[name]
    print(f"chunk k of {name} equals the bytes consumed by decoded bytes 8k to 8k+7")
    chunks = compress(data, 0, 3, counter_shift, mixer_shift)
    costs = [sum(bits) for bits in bit_costs(data, counter_shift, mixer_shift)]
    assert len(chunks) == (len(data) + 7) // 8
    for index, chunk in enumerate(chunks):
        expected = sum(costs[16 * index:16 * index + 16]) + (4 if index == 0 else 0)
        assert len(chunk) == expected, (index, len(chunk), expected)


def test_empty_chunks_on_zeros():
    data = gen_cases.zero_block(200)
    chunks = compress(data)
    empty = sum(chunk == b"" for chunk in chunks)
    print(f"all-zero block of 200 bytes: {empty} of {len(chunks)} chunks are empty")
    assert empty > len(chunks) // 2
    assert decompress(chunks, len(data)) == data


def test_largest_chunk():
    largest = max(len(chunk) for data, counter_shift, mixer_shift in DATA.values()
                  for chunk in compress(data, 0, 3, counter_shift, mixer_shift))
    print(f"largest chunk over all data sets: {largest} bytes (bound 132)")
    assert 16 <= largest <= 132


def test_largest_nibble_byte_count():
    print("every nibble takes at most 8 bytes, and no two bits in a row take two bytes each")
    worst = {}
    for name, (data, counter_shift, mixer_shift) in DATA.items():
        nibbles = bit_costs(data, counter_shift, mixer_shift)
        bits = [cost for nibble in nibbles for cost in nibble]
        assert max(bits) <= 2
        assert all(not (first == 2 and second == 2) for first, second in zip(bits, bits[1:])), name
        worst[name] = max(sum(nibble) for nibble in nibbles)
    print(f"largest byte count of one nibble per data set: {worst}")
    assert max(worst.values()) <= 8

    # Adjacent two-byte bits are impossible, so 6 is the true maximum and the surprise data reaches it
    assert worst["surprise"] == 6
    assert worst["mispredicted_fast"] >= 4


def test_every_bit_mispredicted():
    print("every bit of the mispredicted block had a probability of at most one half")
    data = gen_cases.mispredicted_block(64, 0, 4, 13)
    coder = SlotCoder(0, 3, 4, 13)
    for byte in data:
        for nibble in (byte >> 4, byte & 15):
            def step(probability, bit):
                assert (probability < 2048) if bit else (probability >= 2048)
                return bit
            code_nibble(coder, nibble, step)
            coder.advance(nibble)


# Dispatcher

def drop_cases():
    chunk = bytes(range(13))
    good_chunk = chunk_packet(3, chunk)
    return [
        ("empty chunk", chunk_packet(3, b""), False),
        ("chunk of 13 bytes", good_chunk, False),
        ("chunk of 8 bytes", chunk_packet(3, chunk[:8]), False),
        ("block open", open_packet(3, 100), False),
        ("configuration of 1 write", config_packet([(REG_COUNTER_SHIFT, 3)]), False),
        ("configuration of 4 writes", config_packet([(0x20, 0)] * 4), False),
        ("short chunk", frame([word for word, _ in good_chunk[:-1]]), True),
        ("chunk header only with length 13", frame([good_chunk[0][0]]), True),
        ("long chunk", frame([word for word, _ in good_chunk] + [0]), True),
        ("unknown kind 0", frame([header(0, 3, 0)]), True),
        ("unknown kind 4", frame([header(4, 3, 8), 0]), True),
        ("unknown kind 255", frame([header(0xFF, 3, 0)]), True),
        ("open with payload", frame([header(KIND_OPEN, 3, 8, 100), 0]), True),
        ("open with decoded length 0", frame([header(KIND_OPEN, 3, 0, 0)]), True),
        ("open with tlast late", frame([header(KIND_OPEN, 3, 0, 100), 0]), True),
        ("configuration of length 0", frame([header(KIND_CONFIG, 0, 0)]), True),
        ("configuration of length 12", frame([header(KIND_CONFIG, 0, 12), 0, 0]), True),
        ("configuration of length 40", frame([header(KIND_CONFIG, 0, 40)] + [0] * 5), True),
        ("configuration with tlast late", frame([header(KIND_CONFIG, 0, 8), 0, 0]), True),
    ]


@pytest.mark.parametrize("description,beats,dropped", drop_cases(), ids=[case[0] for case in drop_cases()])
def test_drop_rule(description, beats, dropped):
    print(f"{description}: {'dropped and counted' if dropped else 'accepted'}")
    dispatcher = Dispatcher()
    events = []
    for data, last in beats + open_packet(5, 9):
        events += dispatcher.push(data, last)
    assert dispatcher.drop_count == int(dropped)
    assert events[-1] == ("open", 5, 9), "the next packet is framed right"
    kinds = [event[0] for event in events[:-1]]
    if description.startswith(("short chunk", "chunk header", "long chunk")):
        assert kinds == ["chunk", "abort"] and events[0][3] is False
    elif dropped:
        assert kinds == []


def test_drop_counter_saturates():
    print("the drop counter stops at 0xFFFF")
    dispatcher = Dispatcher()
    for _ in range(0x10005):
        dispatcher.push(header(0x09, 0, 0), True)
    assert dispatcher.drop_count == 0xFFFF


def test_status_report_counts_drops():
    print("STATUS_REPORT returns the number of malformed packets before it")
    model = CmdModel()
    beats = frame([header(0x05, 0, 0)]) + frame([header(KIND_CONFIG, 0, 12), 0, 0])
    beats += config_packet([(REG_STATUS_REPORT, 0)]) + frame([header(0x06, 0, 0)])
    beats += config_packet([(REG_STATUS_REPORT, 0)])
    words = model.run(beats)
    assert [word.data for word in words] == [(2 << 56) | 2, (2 << 56) | 3]
    assert all(word.is_report and word.tid == 0 for word in words)


def test_malformed_chunk_aborts_block():
    print("a short chunk ends its block with an abort word, later chunks are dropped, and a reopen decodes")
    rng = random.Random(3)
    data = gen_cases.random_block(rng, 40)
    chunks = compress(data, 1)
    stream = stream_id(2, 1)
    beats = open_packet(stream, len(data)) + chunk_packet(stream, chunks[0]) + chunk_packet(stream, chunks[1])
    short = [header(KIND_CHUNK, stream, len(chunks[2]))] + payload_beats(chunks[2])
    beats += frame(short[:-1] if len(short) > 2 else short[:1])
    for chunk in chunks[3:]:
        beats += chunk_packet(stream, chunk)
    second = gen_cases.text_block(rng, 21)
    beats += open_packet(stream, len(second))
    for chunk in compress(second, 1):
        beats += chunk_packet(stream, chunk)
    model = CmdModel()
    words = model.run(beats)
    expected = block_words(stream, data)
    assert words[:2] == expected[:2]
    assert words[2] == abort_word(stream)
    assert words[3:] == block_words(stream, second)
    assert model.drop_count == 1
    assert model.slots[stream].dropped_chunks == len(chunks) - 3


def test_configuration_order():
    print("a block uses the configuration written before its open in stream order, on every lane")
    rng = random.Random(4)
    first, second, third, other = (gen_cases.text_block(rng, 48) for _ in range(4))
    stream = stream_id(3, 2)
    far = stream_id(7, 0)
    old = compress(second, 2)
    new = compress(third, 2, 3, 2, 11)
    beats = open_packet(stream, len(first))
    beats += [beat for chunk in compress(first, 2) for beat in chunk_packet(stream, chunk)]
    beats += open_packet(stream, len(second))
    beats += config_packet([(REG_COUNTER_SHIFT, 2), (REG_MIXER_SHIFT, 11)])
    beats += [beat for chunk in old for beat in chunk_packet(stream, chunk)]
    beats += open_packet(stream, len(third))
    beats += [beat for chunk in new for beat in chunk_packet(stream, chunk)]
    beats += open_packet(far, len(other))
    beats += [beat for chunk in compress(other, 0, 3, 2, 11) for beat in chunk_packet(far, chunk)]
    model = CmdModel()
    words = model.run(beats)
    assert [shifts for _, *shifts in model.slots[stream].opened] == [[4, 13], [4, 13], [2, 11]]
    assert model.slots[far].opened[0][1:] == (2, 11)
    streams, _ = split_by_tid(words)
    assert streams[stream] == block_words(stream, first) + block_words(stream, second) + block_words(stream, third)
    assert streams[far] == block_words(far, other)

    # Show that the order is observable
    try:
        wrong = decompress(old, len(second), 2, 3, 2, 11)
    except (AssertionError, IndexError):
        wrong = None
    assert wrong != second


def test_open_behind_unfinished_block_is_refused():
    print("an open behind a block that lacks chunks would hang the lane, and the model refuses it")
    model = CmdModel()
    with pytest.raises(ModelError):
        model.run(open_packet(1, 20) + open_packet(1, 20))


def test_reset_restores_defaults():
    print("a reset discards open blocks, the drop count and the configuration")
    rng = random.Random(5)
    data = gen_cases.text_block(rng, 30)
    model = CmdModel()
    model.run(config_packet([(REG_COUNTER_SHIFT, 1)]) + frame([header(0x08, 0, 0)]) + open_packet(2, 30))
    model.reset()
    beats = open_packet(2, len(data))
    beats += [beat for chunk in compress(data, 2) for beat in chunk_packet(2, chunk)]
    beats += config_packet([(REG_STATUS_REPORT, 0)])
    assert model.run(beats) == block_words(2, data) + [OutWord(2 << 56, 0xFF, True, True, 0)]


def test_chunk_without_open_is_dropped():
    print("chunk words for a slot without an open block are dropped in the lane")
    model = CmdModel()
    words = model.run(chunk_packet(4, b"\x01\x02\x03") + chunk_packet(4, b""))
    assert words == [] and model.slots[4].dropped_chunks == 2 and model.drop_count == 0


# MBIST

def test_march_passes_without_fault():
    print("March C- passes on all 48 macros without a fault")
    results = run_mbist()
    assert len(results) == MACROS == 48
    assert not any(fail for fail, _ in results)
    assert mbist_report_word(results) == OutWord(1 << 56, 0xFF, True, True, 0)


@pytest.mark.parametrize("fault", [StuckAt(0, 0, 0, 0, 1), StuckAt(3, 2, 200, 5, 0), StuckAt(7, 5, 63, 255, 1),
                                   StuckAt(4, 3, 17, 128, 0), StuckAt(6, 1, 255, 127, 1)])
def test_march_finds_stuck_at(fault):
    print(f"March C- finds {fault} and reports macro {fault.select} at address {fault.address}")
    results = run_mbist([fault])
    assert [index for index, (fail, _) in enumerate(results) if fail] == [fault.select]
    assert results[fault.select] == (True, fault.address)
    assert mbist_report_word(results).data == (1 << 56) | (1 << (6 * fault.lane + fault.bank))


def test_march_first_failing_address_in_march_order():
    print("with two faults, the first failing address is the first one the march reads wrong")
    faults = [StuckAt(0, 0, 10, 3, 0), StuckAt(0, 0, 200, 9, 1)]
    assert march_c_minus(256, 128, faults) == (True, 200)
    faults = [StuckAt(0, 0, 10, 3, 1), StuckAt(0, 0, 200, 9, 1)]
    assert march_c_minus(256, 128, faults) == (True, 10)
    faults = [StuckAt(0, 0, 10, 3, 0), StuckAt(0, 0, 200, 9, 0)]
    assert march_c_minus(256, 128, faults) == (True, 10)


def test_config_mbist_aborts_and_reports():
    print("BIST_START aborts open blocks and sends an MBIST report")
    model = CmdModel(faults=[StuckAt(2, 4, 5, 6, 1)])
    data = bytes(range(50))
    chunks = compress(data, 3)
    beats = open_packet(stream_id(1, 3), len(data)) + chunk_packet(stream_id(1, 3), chunks[0])
    beats += config_packet([(REG_BIST_START, 1)])
    words = model.run(beats)
    assert words[-2] == abort_word(stream_id(1, 3))
    assert words[-1] == OutWord((1 << 56) | (1 << 16), 0xFF, True, True, 0)


# Comparison rules

def test_comparator_rejects_bad_output():
    print("the comparison fails on a wrong byte, a missing abort, a lost block and a wrong report")
    data = bytes(range(30))
    expected = block_words(4, data) + block_words(9, data[:11]) + [OutWord((2 << 56) | 1, 0xFF, True, True, 0)]
    assert compare_words(expected, expected) == []
    wrong = list(expected)
    wrong[1] = OutWord(wrong[1].data ^ 0x100, 0xFF, False, False, 4)
    assert compare_words(wrong, expected)
    assert compare_words(expected[:3] + expected[4:], expected)
    assert compare_words(expected[:-1] + [OutWord((2 << 56) | 2, 0xFF, True, True, 0)], expected)
    assert compare_words(expected[:2] + expected[4:], expected)
    aborted = block_words(4, data)[:-1] + [abort_word(4)]
    assert compare_words([expected[0], abort_word(4)], aborted) == []
    assert compare_words(block_words(4, data), aborted)
    assert compare_words([expected[1], abort_word(4)], aborted)


def test_comparator_early_end():
    print("after an MBIST start or a reset, a block may end after a prefix, with or without an abort word")
    data = bytes(range(40))
    expected = block_words(3, data)
    assert compare_words(expected[:2], expected, early_end=True) == []
    assert compare_words(expected[:2] + [abort_word(3)], expected, early_end=True) == []
    assert compare_words([], expected, early_end=True) == []
    assert compare_words(expected[:2], expected)
    assert compare_words([expected[1]], expected, early_end=True)
    assert compare_words(expected[:2] + [abort_word(3)] + expected[2:], expected, early_end=True)


def test_readers_reject_bad_lines(tmp_path):
    print("the hex readers fail on a short line, a missing terminator and reserved bits")
    bad = tmp_path / "bad.hex"
    for text in ["0100", format_beat(5, True), "020000000000000005\n" + "F" + "0" * 17]:
        bad.write_text(text + "\n")
        with pytest.raises(ValueError):
            read_beats(bad)
    bad.write_text("0" * 23 + "\n")
    with pytest.raises(ValueError):
        read_words(bad)


# Generated cases

def case_phases():
    for name in CASE_NAMES:
        for number in range(2):
            if (CASES / name / f"in{number}.hex").exists():
                yield name, number


def case_notes(name):
    notes = {}
    for line in (CASES / name / "case.txt").read_text().splitlines():
        key, _, value = line.partition(" = ")
        notes.setdefault(key, value)
    return notes


def test_cases_present():
    print(f"every case folder holds its files and names its generator: {CASE_NAMES}")
    for name in CASE_NAMES:
        notes = case_notes(name)
        assert notes["generator"] == "model/gen_cases.py"
        for number in range(int(notes["phases"])):
            beats = read_beats(CASES / name / f"in{number}.hex")
            words = read_words(CASES / name / f"out{number}.hex")
            assert len(beats) == int(notes[f"phase{number}_beats"])
            assert len(words) == int(notes[f"phase{number}_words"])


@pytest.mark.parametrize("name,number", list(case_phases()))
def test_case_decodes_from_files(name, number):
    beats = read_beats(CASES / name / f"in{number}.hex")
    expected = read_words(CASES / name / f"out{number}.hex")
    model = CmdModel()
    words = model.run(beats)
    print(f"{name} phase {number}: {len(beats)} beats decode to {len(words)} words, "
          f"compared with {len(expected)} expected words")
    assert compare_words(words, expected) == []
    notes = case_notes(name)
    if "expected_drop_count" in notes:
        assert model.drop_count == int(notes["expected_drop_count"])
    if name == "malformed":
        aborted = [word.tid for word in expected if word.is_abort]
        print(f"aborted streams {aborted}, drop count {model.drop_count}")
        assert sorted(aborted) == [9, 14]


def test_workload_shape():
    notes = case_notes("workload")
    beats = read_beats(CASES / "workload" / "in0.hex")
    print(f"workload: {notes['phase0_decoded_bytes']} decoded bytes, compressed ratio {notes['compressed_ratio']}")
    assert int(notes["phase0_decoded_bytes"]) == 32 * 640
    assert 0.4 <= float(notes["compressed_ratio"]) <= 0.6
    opens = [data & 0xFFFF for data, _ in beats[:32]]
    assert all(kind_and_stream & 0xFF == 1 for kind_and_stream in opens)


def test_chunks_case_covers_lengths():
    notes = (CASES / "chunks" / "case.txt").read_text()
    lengths = {int(line.split(") ")[1].split()[0]) % 8 for line in notes.splitlines() if "_block =" in line}
    print(f"chunks case: block lengths cover residues {sorted(lengths)} modulo 8 and has empty chunks")
    assert lengths == set(range(8))
    assert int(case_notes("chunks")["empty_chunks"]) > 0


def test_adversarial_case_reaches_limits():
    print("adversarial case: a block with six-byte nibbles and blocks with an empty last chunk")
    model = CmdModel()
    model.run(read_beats(CASES / "adversarial" / "in0.hex"))
    worst = {}
    for slot in model.slots:
        block = slot.block
        if block is None:
            continue
        data = bytes(block.output)
        length, counter_shift, mixer_shift = slot.opened[-1]
        chunks = compress(data, slot.slot, 3, counter_shift, mixer_shift)
        worst[slot.lane * 4 + slot.slot] = (max(sum(nibble) for nibble in bit_costs(data, counter_shift, mixer_shift)),
                                            chunks[-1] == b"" and length % 8 != 0)
    print(f"per stream (largest nibble bytes, empty last chunk): {worst}")
    assert max(value[0] for value in worst.values()) == 6
    assert sum(value[1] for value in worst.values()) >= 2


def case_values(name, key):
    return [value for line in (CASES / name / "case.txt").read_text().splitlines()
            for found, _, value in [line.partition(" = ")] if found == key]


def test_bist_case_faults():
    macros = case_values("bist", "fault_macro")
    fields = [case_values("bist", key) for key in ("fault_address", "fault_bit", "fault_value")]
    faults = []
    for macro, address, bit, value in zip(macros, *fields):
        lane_name, bank_name, _ = macro.split(".")
        lane = int(lane_name[len("u_lane"):])
        bank = int(bank_name[len("u_cnt"):]) + (gen_cases.COUNTER_BANKS if bank_name.startswith("u_wgt") else 0)
        faults.append(StuckAt(lane, bank, int(address), int(bit), int(value)))
    expected = {int(select): int(address) for select, address in
                (entry.split() for entry in case_values("bist", "expected_failure"))}
    print(f"bist case: {len(faults)} faults, expected failures {expected}")
    assert len(faults) == len(macros) == 3
    assert sorted(expected) == sorted(fault.select for fault in faults)
    results = run_mbist(faults)
    for select, (fail, address) in enumerate(results):
        assert fail == (select in expected)
        if fail:
            assert address == expected[select]

    # Check that no block reads a faulty word
    for fault in faults:
        slot = 3
        for number in range(2):
            model = CmdModel()
            model.run(read_beats(CASES / "bist" / f"in{number}.hex"))
            owner = model.slots[stream_id(fault.lane, slot)]
            data = bytes(owner.block.output)
            _, counter_shift, mixer_shift = owner.opened[-1]
            if fault.bank < gen_cases.COUNTER_BANKS:
                assert (fault.address >> 6) & 3 == slot
                read = gen_cases.counter_addresses(data, slot, counter_shift, mixer_shift, fault.bank)
                assert fault.address & 0x3F not in read
            else:
                assert fault.address not in gen_cases.weight_addresses(data, slot)


def test_bistcfg_case_report():
    words = read_words(CASES / "bistcfg" / "out0.hex")
    reports = [word for word in words if word.is_report]
    print(f"bistcfg case: one MBIST report with every flag clear: {reports}")
    assert reports == [OutWord(1 << 56, 0xFF, True, True, 0)]


def test_generator_is_deterministic(tmp_path):
    print("running the generator again writes the same files")
    subprocess.run([sys.executable, str(ROOT / "model" / "gen_cases.py"), "--out", str(tmp_path)],
                   check=True, capture_output=True, text=True)
    for name in CASE_NAMES:
        files = sorted(path.name for path in (CASES / name).iterdir())
        match, mismatch, errors = filecmp.cmpfiles(CASES / name, tmp_path / name, files, shallow=False)
        assert mismatch == [] and errors == [], (name, mismatch, errors)


def test_backtoback_case_shows_configuration_order():
    print("backtoback case: every block decodes wrong with the other configuration, so the order is observable")
    case = gen_cases.backtoback_case()
    for block in case.phases[0].blocks:
        other = (2, 11) if block.counter_shift == 4 else (4, 13)
        try:
            wrong = decompress(block.chunks, len(block.data), block.stream & 3, 3, *other)
        except (AssertionError, IndexError):
            wrong = None
        assert wrong != block.data, block.summary()


def test_reopen_case_queues_open_behind_abort():
    print("reopen case: every malformed chunk on lane 3 slot 2 is followed at once by an open of that slot")
    stream = stream_id(3, 2)
    beats = read_beats(CASES / "reopen" / "in0.hex")

    # Split the packets
    headers = []
    size = 0
    for data, last in beats:
        if size == 0:
            headers.append([data & 0xFF, (data >> 8) & 0x1F, (data >> 16) & 0xFFFF, 0])
        size += 1
        if last:
            headers[-1][3] = size
            size = 0

    # Find the chunk headers that end early
    aborts = [index for index, (kind, target, length, size) in enumerate(headers)
              if kind == KIND_CHUNK and target == stream and length > 0 and size == 1]
    assert len(aborts) == 16
    assert all(headers[index + 1][:2] == [KIND_OPEN, stream] for index in aborts)
    words = CmdModel().run(beats)
    assert sum(word.is_abort and word.tid == stream for word in words) == 16
