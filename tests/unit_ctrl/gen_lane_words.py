#!/usr/bin/env python3
"""Write lane feed words and expected bytes for the lane model testbench."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))

import cmd_algo  # noqa: E402

KIND_CHUNK = 0
KIND_OPEN = 1
KIND_CONFIG = 2


def feed_word(data, slot, kind, last=0, count=0):
    # Pack as {data, slot, kind, last, bytes}, the order of the lane's feed register
    return (data << 8) | (slot << 6) | (kind << 4) | (last << 3) | count


def make_data(generator, length):
    words = [b"lane ", b"slot ", b"chunk ", b"mark ", b"nibble ", b"byte ", b"fifo "]
    data = bytearray()
    while len(data) < length:
        if generator.random() < 0.8:
            data += generator.choice(words)
        else:
            data.append(generator.randrange(256))
    return bytes(data[:length])


def chunk_words(slot, chunk):
    if not chunk:
        return [feed_word(0, slot, KIND_CHUNK, 1, 0)]
    words = []
    for start in range(0, len(chunk), 4):
        piece = chunk[start:start + 4]
        last = 1 if start + 4 >= len(chunk) else 0
        words.append(feed_word(int.from_bytes(piece, "little"), slot, KIND_CHUNK, last, len(piece)))
    return words


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--blocks", type=int, default=2, help="blocks per slot")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    generator = random.Random(args.seed)

    # Configure every slot, then queue each slot's blocks with their chunks interleaved
    # The second configuration adapts fast and trusts single models, so mispredicted bits
    # cost many bits each and bit steps pop bytes back to back.
    feed = []
    expected = []
    for counter_shift, mixer_shift in [(5, 12), (0, 10)]:
        feed += [
            feed_word((counter_shift << 8) | 0x01, 0, KIND_CONFIG),
            feed_word((mixer_shift << 8) | 0x02, 0, KIND_CONFIG),
        ]
        streams = []
        for slot in range(4):
            words = []
            for block in range(args.blocks):
                length = generator.randrange(16, 64)
                data = make_data(generator, length)
                chunks = cmd_algo.compress(data, slot=slot, counter_shift=counter_shift, mixer_shift=mixer_shift)
                assert cmd_algo.decompress(chunks, length, slot=slot, counter_shift=counter_shift,
                                           mixer_shift=mixer_shift) == data
                print(f"slot {slot} block {block}: {length} bytes in {len(chunks)} chunks, "
                      f"{sum(len(c) for c in chunks)} compressed bytes, "
                      f"counter_shift {counter_shift} mixer_shift {mixer_shift}")
                words.append(feed_word(length, slot, KIND_OPEN))
                for chunk in chunks:
                    words += chunk_words(slot, chunk)
                for index, value in enumerate(data):
                    expected.append((slot << 9) | ((index == length - 1) << 8) | value)
            streams.append(words)
        while any(streams):
            slot = generator.choice([s for s in range(4) if streams[s]])
            feed.append(streams[slot].pop(0))

    with open(os.path.join(args.out, "lane_feed.hex"), "w") as handle:
        for word in feed:
            handle.write(f"{word:010x}\n")
        handle.write("ffffffffff\n")
    with open(os.path.join(args.out, "lane_expect.hex"), "w") as handle:
        for entry in expected:
            handle.write(f"{entry:03x}\n")
        handle.write("fff\n")
    print(f"{len(feed)} feed words, {len(expected)} expected bytes")


if __name__ == "__main__":
    main()
