"""Context-mixing coder, bit-exact with the lane datapath."""

import math

MASK32 = 0xFFFFFFFF
MASK40 = (1 << 40) - 1

NODES = 15
WEIGHT_BITS = 12
WEIGHT_FRACTION = 10
BIAS_INPUT = 256
NEUTRAL_COUNTER = 128
DEFAULT_COUNTER_SHIFT = 4
DEFAULT_MIXER_SHIFT = 13
TOP_RANGE = 1 << 24
MAX_NIBBLE_BYTES = 8
PRIME_BYTES = 4

MODEL_SEEDS = [0x5A3C96E10F, 0x3B17D2A4C8, 0x96E5C1F07A, 0xC4A9177E53]


def clamp(value, low, high):
    return max(low, min(high, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def make_stretch_table():
    table = []
    for p in range(256):
        q = (p + 0.5) / 256.0
        table.append(clamp(int(math.floor(256.0 * math.log(q / (1.0 - q)) + 0.5)), -2047, 2047))
    return table


def make_squash_table():
    table = []
    for k in range(33):
        x = (k - 16) * 128
        table.append(clamp(int(math.floor(4096.0 / (1.0 + math.exp(-x / 256.0)) + 0.5)), 1, 4095))
    return table


STRETCH = make_stretch_table()
SQUASH_POINTS = make_squash_table()


def squash(x):
    index = (x + 2048) >> 7
    fraction = (x + 2048) & 127
    low = SQUASH_POINTS[index]
    high = SQUASH_POINTS[index + 1]
    return clamp(low + (((high - low) * fraction) >> 7), 1, 4095)


def context_hash(model, history, position, high_nibble):
    order = model + 1
    key = (history & ((1 << (8 * order)) - 1)) << 5
    key |= position << 4
    key |= high_nibble if position else 0
    x = (key ^ MODEL_SEEDS[model]) & MASK40
    x ^= x >> 14
    x ^= (x << 9) & MASK40
    x ^= x >> 20
    x ^= (x << 3) & MASK40
    x ^= x >> 7
    return x & 0x3FFF


def weight_set(slot, history, position):
    return (slot << 4) | (position << 3) | ((history >> 5) & 7)


def initial_weight(models):
    return (1 << WEIGHT_FRACTION) // models


class SlotMemory:
    """Counter and weight words that one slot owns."""

    def __init__(self, models):
        self.models = models
        self.counters = [[None] * 64 for _ in range(models)]
        self.weights = [None] * 16
        self.clear()

    def clear(self):
        for model in range(self.models):
            for address in range(64):
                self.counters[model][address] = (0, [NEUTRAL_COUNTER] * NODES)
        for index in range(16):
            self.weights[index] = [[initial_weight(self.models)] * self.models + [0] for _ in range(NODES)]


class SlotCoder:
    """One slot's model state: history, memories and configuration."""

    def __init__(self, slot, models=3, counter_shift=DEFAULT_COUNTER_SHIFT, mixer_shift=DEFAULT_MIXER_SHIFT):
        self.slot = slot
        self.models = models
        self.counter_shift = counter_shift
        self.mixer_shift = mixer_shift
        self.memory = SlotMemory(models)
        self.history = 0
        self.position = 0
        self.high_nibble = 0

    def predict(self):
        """Return the per-node state of the next nibble."""
        lookups = []
        for model in range(self.models):
            h = context_hash(model, self.history, self.position, self.high_nibble)
            address = h & 0x3F
            check = h >> 6
            stored_check, probabilities = self.memory.counters[model][address]
            hit = stored_check == check
            used = list(probabilities) if hit else [NEUTRAL_COUNTER] * NODES
            lookups.append((address, check, hit, used))
        set_index = weight_set(self.slot, self.history, self.position) & 0xF
        weights = self.memory.weights[set_index]
        mixed = []
        for node in range(NODES):
            total = weights[node][self.models] * BIAS_INPUT
            for model in range(self.models):
                total += weights[node][model] * STRETCH[lookups[model][3][node]]
            logit = clamp(total >> WEIGHT_FRACTION, -2047, 2047)
            mixed.append(squash(logit))
        return lookups, set_index, mixed

    def update(self, lookups, set_index, mixed, path):
        """Train the visited nodes and write the words back."""
        weights = [list(row) for row in self.memory.weights[set_index]]
        new_words = []
        for model in range(self.models):
            address, check, hit, used = lookups[model]
            new_words.append(list(used))
        for node, bit in path:
            error = (bit << 12) - mixed[node]
            for model in range(self.models):
                old = lookups[model][3][node]
                target = 255 if bit else 0
                new_words[model][node] = old + ((target - old) >> self.counter_shift)
                stretched = STRETCH[old]
                weights[node][model] = clamp(weights[node][model] + ((error * stretched) >> self.mixer_shift), -2048, 2047)
            weights[node][self.models] = clamp(weights[node][self.models] + ((error * BIAS_INPUT) >> self.mixer_shift), -2048, 2047)
        for model in range(self.models):
            address, check, hit, used = lookups[model]
            self.memory.counters[model][address] = (check, new_words[model])
        self.memory.weights[set_index] = weights

    def advance(self, nibble):
        if self.position == 0:
            self.high_nibble = nibble
            self.position = 1
            return None
        byte = (self.high_nibble << 4) | nibble
        self.history = ((self.history << 8) | byte) & MASK32
        self.position = 0
        self.high_nibble = 0
        return byte


class Encoder:
    def __init__(self):
        self.low = 0
        self.range = MASK32
        self.cache = 0
        self.cache_size = 1
        self.output = bytearray()

    def shift_low(self):
        if self.low < 0xFF000000 or self.low > MASK32:
            carry = self.low >> 32
            temp = self.cache
            while True:
                self.output.append((temp + carry) & 0xFF)
                temp = 0xFF
                self.cache_size -= 1
                if self.cache_size == 0:
                    break
            self.cache = (self.low >> 24) & 0xFF
        self.cache_size += 1
        self.low = (self.low & 0x00FFFFFF) << 8

    def encode(self, bit, probability):
        bound = (self.range >> 12) * probability
        if bit:
            self.range = bound
        else:
            self.low += bound
            self.range -= bound
        while self.range < TOP_RANGE:
            self.range = (self.range << 8) & MASK32
            self.shift_low()

    def finish(self):
        for _ in range(5):
            self.shift_low()
        assert self.output[0] == 0
        return bytes(self.output[1:])


class Decoder:
    def __init__(self, data):
        self.data = data
        self.position = PRIME_BYTES
        self.code = int.from_bytes(data[:PRIME_BYTES], "big")
        self.range = MASK32

    def decode(self, probability):
        bound = (self.range >> 12) * probability
        if self.code < bound:
            bit = 1
            self.range = bound
        else:
            bit = 0
            self.code -= bound
            self.range -= bound
        while self.range < TOP_RANGE:
            self.range = (self.range << 8) & MASK32
            self.code = ((self.code << 8) | self.data[self.position]) & MASK32
            self.position += 1
        return bit


def code_nibble(coder, nibble, step):
    lookups, set_index, mixed = coder.predict()
    node = 1
    path = []
    for depth in range(4):
        bit = step(mixed[node - 1], (nibble >> (3 - depth)) & 1 if nibble is not None else None)
        path.append((node - 1, bit))
        node = 2 * node + bit
    coder.update(lookups, set_index, mixed, path)
    return node - 16


def compress(data, slot=0, models=3, counter_shift=DEFAULT_COUNTER_SHIFT, mixer_shift=DEFAULT_MIXER_SHIFT):
    """Encode a block and cut it into chunks of eight decoded bytes."""
    coder = SlotCoder(slot, models, counter_shift, mixer_shift)
    encoder = Encoder()
    for byte in data:
        for nibble in (byte >> 4, byte & 15):
            code_nibble(coder, nibble, lambda p, bit: (encoder.encode(bit, p), bit)[1])
            coder.advance(nibble)
    stream = encoder.finish()
    decoder = Decoder(stream)
    coder = SlotCoder(slot, models, counter_shift, mixer_shift)
    chunks = []
    start = 0
    for index in range(len(data)):
        for _ in range(2):
            nibble = code_nibble(coder, None, lambda p, bit: decoder.decode(p))
            coder.advance(nibble)
        if index % 8 == 7 or index == len(data) - 1:
            chunks.append(stream[start:decoder.position])
            start = decoder.position
    assert start == len(stream), (start, len(stream))
    return chunks


def decompress(chunks, length, slot=0, models=3, counter_shift=DEFAULT_COUNTER_SHIFT, mixer_shift=DEFAULT_MIXER_SHIFT):
    stream = b"".join(chunks)
    decoder = Decoder(stream)
    coder = SlotCoder(slot, models, counter_shift, mixer_shift)
    out = bytearray()
    for _ in range(length):
        for _ in range(2):
            nibble = code_nibble(coder, None, lambda p, bit: decoder.decode(p))
            byte = coder.advance(nibble)
        out.append(byte)
    assert decoder.position == len(stream)
    return bytes(out)
