import math
from dataclasses import dataclass, field

import numpy as np

MEM_BASE = 0x01_0000_0000
ADDRESS_MASK = (1 << 40) - 1
CHANNELS = 32
BEAT_BYTES = 32
WINDOW = 25
HIDDEN = 16
OUTPUTS = 4
TILE = 16
B_TILE_STEP = 12
B_TILE_HALO = 2
WEIGHT_WORDS = 64
WORD_BYTES = 32
ACCUMULATOR_BITS = 24
POSITION_LIMIT = 16383


# INTEGER ARITHMETIC

def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def round_shift(product, shift):
    if shift == 0:
        return product
    quotient = product >> shift
    remainder = product - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def is_tie(product, shift):
    return shift > 0 and product % (1 << shift) == 1 << (shift - 1)


def saturate(value, low=-128, high=127):
    return min(high, max(low, value))


def requantize(value, scale, shift):
    return saturate(round_shift(value * scale, shift))


def sigmoid_entry(value):
    return min(255, math.floor(256 / (1 + math.exp(-value / 16)) + 0.5))


SIGMOID = [sigmoid_entry(value) for value in range(-128, 128)]


def sigmoid(value):
    return SIGMOID[value + 128]


# MATCH AND RESULT WORDS

@dataclass
class Match:
    ax: int
    ay: int
    bx: int
    by: int
    score: int
    tag: int
    set: int

    def encode(self):
        return (self.ax
                | self.ay << 10
                | self.bx << 20
                | self.by << 30
                | self.score << 40
                | self.tag << 56
                | self.set << 63)

    @classmethod
    def decode(cls, word):
        return cls(ax=word & 0x3FF,
                   ay=word >> 10 & 0x3FF,
                   bx=word >> 20 & 0x3FF,
                   by=word >> 30 & 0x3FF,
                   score=word >> 40 & 0xFFFF,
                   tag=word >> 56 & 0x7F,
                   set=word >> 63 & 1)


def pack_result(x_fine, y_fine, log_var, score, tag, set_index, error, edge):
    return (x_fine
            | y_fine << 14
            | (log_var & 0xFF) << 28
            | score << 36
            | tag << 52
            | set_index << 59
            | int(error) << 60
            | int(edge) << 61)


# REGISTER SETS

@dataclass
class RegisterSet:
    base_a: int
    base_b: int
    width: int
    height: int
    pitch: int

    def writes(self, index):
        offset = 0x040 + 0x20 * index
        return [
            (offset + 0x00, self.base_a & 0xFFFF_FFE0),
            (offset + 0x04, self.base_a >> 32 & 0xFF),
            (offset + 0x08, self.base_b & 0xFFFF_FFE0),
            (offset + 0x0C, self.base_b >> 32 & 0xFF),
            (offset + 0x10, (self.width - 1) | (self.height - 1) << 16),
            (offset + 0x14, self.pitch & 0xFF_FFE0),
        ]

    def inside(self, x, y):
        return 0 <= x < self.width and 0 <= y < self.height

    def address(self, base, x, y):
        return (base + y * self.pitch + BEAT_BYTES * x) & ADDRESS_MASK


# FEATURE MEMORY

class Memory:

    def __init__(self, image, error_start=0, error_end=0):
        self.image = np.asarray(image, dtype=np.uint8)
        self.error_start = error_start
        self.error_end = error_end

    @property
    def lines(self):
        return len(self.image) // BEAT_BYTES

    def has_error(self, address):
        return self.error_start <= address < self.error_end

    def read(self, address):
        offset = address - MEM_BASE
        if self.has_error(address) or offset < 0 or offset + BEAT_BYTES > len(self.image):
            return np.zeros(CHANNELS, dtype=np.int64)
        return self.image[offset:offset + BEAT_BYTES].view(np.int8).astype(np.int64)


def feature(memory, registers, base, x, y):
    if not registers.inside(x, y):
        return np.zeros(CHANNELS, dtype=np.int64)
    return memory.read(registers.address(base, x, y))


def a_tile_origin(ax, ay):
    return TILE * (ax // TILE), TILE * (ay // TILE)


def b_tile_origin(bx, by):
    return (B_TILE_STEP * (bx // B_TILE_STEP) - B_TILE_HALO,
            B_TILE_STEP * (by // B_TILE_STEP) - B_TILE_HALO)


def tile_addresses(registers, base, origin_x, origin_y):
    addresses = []
    for y in range(origin_y, origin_y + TILE):
        for x in range(origin_x, origin_x + TILE):
            if registers.inside(x, y):
                addresses.append(registers.address(base, x, y))
    return addresses


def tile_error(memory, registers, base, origin_x, origin_y):
    if memory.error_start >= memory.error_end:
        return False
    return any(memory.has_error(address)
               for address in tile_addresses(registers, base, origin_x, origin_y))


# NETWORK

@dataclass
class Network:
    w1: list                     # [16][25]
    w2: list                     # [16][16]
    w3: list                     # [4][16]
    b1: list
    b2: list
    b3: list
    scale: list = field(default_factory=lambda: [1, 1, 1, 1])
    shift: list = field(default_factory=lambda: [0, 0, 0, 0])


def dense(inputs, weights, biases):
    sums = []
    for row, bias in zip(weights, biases):
        total = bias
        for weight, value in zip(row, inputs):
            total = wrap(total + weight * value, ACCUMULATOR_BITS)
        sums.append(total)
    return sums


@dataclass
class Trace:
    corr: list
    x0: list
    acc1: list
    x1: list
    acc2: list
    x2: list
    acc3: list
    y: list


def forward(corr, network):
    scale = network.scale
    shift = network.shift
    x0 = [requantize(value, scale[0], shift[0]) for value in corr]
    acc1 = dense(x0, network.w1, network.b1)
    x1 = [max(0, requantize(value, scale[1], shift[1])) for value in acc1]
    acc2 = dense(x1, network.w2, network.b2)
    x2 = [max(0, requantize(value, scale[2], shift[2])) for value in acc2]
    acc3 = dense(x2, network.w3, network.b3)
    y = [requantize(value, scale[3], shift[3]) for value in acc3]
    return Trace(corr, x0, acc1, x1, acc2, x2, acc3, y)


# ONE MATCH

def window_positions(bx, by):
    return [(bx + dx, by + dy) for dy in range(-2, 3) for dx in range(-2, 3)]


def correlate(match, registers, memory):
    descriptor = feature(memory, registers, registers.base_a, match.ax, match.ay)
    corr = []
    for x, y in window_positions(match.bx, match.by):
        window = feature(memory, registers, registers.base_b, x, y)
        corr.append(int(np.dot(descriptor, window)))
    return corr


def match_error(match, registers, memory):
    a_origin = a_tile_origin(match.ax, match.ay)
    b_origin = b_tile_origin(match.bx, match.by)
    return (tile_error(memory, registers, registers.base_a, *a_origin)
            or tile_error(memory, registers, registers.base_b, *b_origin))


def match_edge(match, registers):
    if not registers.inside(match.ax, match.ay):
        return True
    return not all(registers.inside(x, y) for x, y in window_positions(match.bx, match.by))


@dataclass
class Result:
    word: int
    trace: Trace
    error: bool
    edge: bool


def evaluate(match, register_sets, network, memory):
    registers = register_sets[match.set]
    trace = forward(correlate(match, registers, memory), network)
    dx, dy, log_var, logit = trace.y
    x_fine = min(POSITION_LIMIT, max(0, 16 * match.bx + dx))
    y_fine = min(POSITION_LIMIT, max(0, 16 * match.by + dy))
    score = match.score * sigmoid(logit) >> 8
    error = match_error(match, registers, memory)
    edge = match_edge(match, registers)
    word = pack_result(x_fine, y_fine, log_var, score, match.tag, match.set, error, edge)
    return Result(word, trace, error, edge)


def run(matches, register_sets, network, memory):
    return [evaluate(match, register_sets, network, memory) for match in matches]


# WEIGHT SRAM IMAGE

def pack_weights(network, filler=None):
    if filler is None:
        memory = [bytearray(WORD_BYTES) for _ in range(WEIGHT_WORDS)]
    else:
        memory = [bytearray(word) for word in filler]

    for i in range(WINDOW):
        for j in range(HIDDEN):
            memory[i][j] = network.w1[j][i] & 0xFF

    for k in range(HIDDEN):
        for j in range(HIDDEN):
            memory[k][16 + j] = network.w2[j][k] & 0xFF

    for m in range(8):
        for j in range(OUTPUTS):
            memory[16 + m][16 + j] = network.w3[j][m] & 0xFF
            memory[16 + m][20 + j] = network.w3[j][m + 8] & 0xFF

    for first_word, biases in ((32, network.b1), (34, network.b2), (36, network.b3)):
        for j, bias in enumerate(biases):
            word = memory[first_word + j // 8]
            start = 4 * (j % 8)
            word[start:start + 3] = (bias & 0xFF_FFFF).to_bytes(3, "little")
            if filler is None:
                word[start + 3] = 0xFF if bias < 0 else 0x00

    for n in range(4):
        setting = network.scale[n] | network.shift[n] << 16
        memory[37][4 * n:4 * n + 4] = setting.to_bytes(4, "little")

    return [int.from_bytes(word, "little") for word in memory]


def unpack_weights(words):
    memory = [word.to_bytes(WORD_BYTES, "little") for word in words]

    def signed_byte(word, byte):
        return wrap(memory[word][byte], 8)

    def lane(word, index):
        return int.from_bytes(memory[word][4 * index:4 * index + 4], "little")

    w1 = [[signed_byte(i, j) for i in range(WINDOW)] for j in range(HIDDEN)]
    w2 = [[signed_byte(k, 16 + j) for k in range(HIDDEN)] for j in range(HIDDEN)]
    w3 = [[signed_byte(16 + m, 16 + j) for m in range(8)]
          + [signed_byte(16 + m, 20 + j) for m in range(8)]
          for j in range(OUTPUTS)]
    b1 = [wrap(lane(32 + j // 8, j % 8), 24) for j in range(HIDDEN)]
    b2 = [wrap(lane(34 + j // 8, j % 8), 24) for j in range(HIDDEN)]
    b3 = [wrap(lane(36, j), 24) for j in range(OUTPUTS)]
    scale = [lane(37, n) & 0xFFFF for n in range(4)]
    shift = [lane(37, n) >> 16 & 0x3F for n in range(4)]
    return Network(w1, w2, w3, b1, b2, b3, scale, shift)
