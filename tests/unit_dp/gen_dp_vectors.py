#!/usr/bin/env python3
"""Write lane datapath bench vectors from the reference model."""

import argparse
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))
import cmd_algo  # noqa: E402


def block_data(kind, length, rng):
    if kind == "zero":
        return bytes(length)
    if kind == "random":
        return bytes(rng.randrange(256) for _ in range(length))
    if kind == "text":
        words = [b"lane ", b"slot ", b"nibble ", b"counter ", b"weight ", b"mixer ", b"the ", b"a "]
        out = bytearray()
        while len(out) < length:
            out += rng.choice(words)
        return bytes(out[:length])
    if kind == "runs":
        out = bytearray()
        while len(out) < length:
            out += bytes([rng.randrange(256)]) * rng.randrange(1, 40)
        return bytes(out[:length])
    if kind == "spikes":
        # Rare bytes in a long run cost many bits each, which makes a bit step pop
        # right after a pop of the step before.
        fill = rng.choice([0x00, 0xFF])
        out = bytearray([fill]) * length
        for k in range(0, length, rng.randrange(20, 60)):
            out[k] = rng.randrange(256)
        return bytes(out)
    raise ValueError(kind)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--models", type=int, default=3)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--blocks", type=int, default=3, help="blocks per slot")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    kinds = ["zero", "random", "text", "runs", "spikes"]
    words = []
    count = 0
    for block in range(args.blocks):
        for slot in range(4):
            kind = kinds[(slot + block) % len(kinds)]
            length = rng.choice([1, 2, 7, 8, 9, 40, 100, 180])
            counter_shift = rng.choice([4, 4, 2, 7, 0])
            mixer_shift = rng.choice([13, 13, 10, 15, 6])
            data = block_data(kind, length, rng)
            chunks = cmd_algo.compress(data, slot, args.models, counter_shift, mixer_shift)
            stream = b"".join(chunks)
            assert cmd_algo.decompress(chunks, length, slot, args.models, counter_shift, mixer_shift) == data
            words += [slot, counter_shift, mixer_shift, length, len(stream)]
            words += list(stream)
            words += list(data)
            count += 1
            print(f"block {count}: slot {slot} {kind} {length} bytes, stream {len(stream)} bytes, "
                  f"counter_shift {counter_shift} mixer_shift {mixer_shift}")
    lines = [f"{count:08x}"] + [f"{w:08x}" for w in words]
    pathlib.Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"wrote {args.out}: {count} blocks, {len(words)} words")


if __name__ == "__main__":
    main()
