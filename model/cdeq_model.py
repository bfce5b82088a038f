#!/usr/bin/env python3
# ===========================================================================
# cdeq_model.py : bit-exact reference model of Fortepiano-CDEQ
# ===========================================================================

import argparse
import sys
from collections import deque

CD_TAPS = 13
SEGMENT = 1024
TILES = 8
REGION = 128
BF_TAPS = 5
TAP_COUNT = 2 * 2 * BF_TAPS
LOOP_LATENCY = 14
SYMBOLS = SEGMENT // 2
BEATS = 128

# register map
CD_COEF = 0x00
CD_MASK = 0x08
INIT_TAP = 0x10
ADAPT_CTRL = 0x30
CMA_RADIUS = 0x31
DD_SEGMENTS = 0x32

RESTART_BIT = 8


# ---------------------------------------------------------------------------
# Requantization
# ---------------------------------------------------------------------------

def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits, hits=None, key=None):
    high = (1 << (bits - 1)) - 1
    low = -high - 1
    if value > high:
        value = high
    elif value < low:
        value = low
    else:
        return value
    if hits is not None:
        hits[key] = hits.get(key, 0) + 1
    return value


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


# ---------------------------------------------------------------------------
# Datapath units
# ---------------------------------------------------------------------------

def cd_fir(window, j, coefs, mask, taps, hits=None):
    # one polarization, from j = T - 1 on
    pairs = (taps - 1) // 2
    sum_i = 0
    sum_q = 0
    for m in range(pairs):
        if (mask >> m) & 1:
            continue
        near = window[j - m]
        far = window[j - taps + 1 + m]
        pre_i = near[0] + far[0]
        pre_q = near[1] + far[1]
        coef_i, coef_q = coefs[m]
        sum_i += coef_i * pre_i - coef_q * pre_q
        sum_q += coef_i * pre_q + coef_q * pre_i
    centre = window[j - pairs]
    coef_i, coef_q = coefs[pairs]
    sum_i += coef_i * centre[0] - coef_q * centre[1]
    sum_q += coef_i * centre[1] + coef_q * centre[0]
    return (sat(rnd(sum_i, 5), 8, hits, "cd"), sat(rnd(sum_q, 5), 8, hits, "cd"))


def butterfly(row_taps, cd_x, cd_y, j, hits=None):
    # taps in the order 5p + k
    sum_i = 0
    sum_q = 0
    for p, cd in ((0, cd_x), (1, cd_y)):
        for k in range(BF_TAPS):
            tap_i, tap_q = row_taps[BF_TAPS * p + k]
            sample_i, sample_q = cd[j - k]
            sum_i += tap_i * sample_i - tap_q * sample_q
            sum_q += tap_i * sample_q + tap_q * sample_i
    return (sat(rnd(sum_i, 8), 8, hits, "butterfly"), sat(rnd(sum_q, 8), 8, hits, "butterfly"))


def decide(value):
    if value >= 32:
        return 48
    if value >= 0:
        return 16
    if value >= -32:
        return -16
    return -48


def cma_error(symbol, radius, hits=None):
    modulus = symbol[0] * symbol[0] + symbol[1] * symbol[1]
    residual = radius - modulus
    return (sat(rnd(symbol[0] * residual, 12), 8, hits, "error"),
            sat(rnd(symbol[1] * residual, 12), 8, hits, "error"))


def dd_error(symbol, hits=None):
    return (sat(decide(symbol[0]) - symbol[0], 8, hits, "error"),
            sat(decide(symbol[1]) - symbol[1], 8, hits, "error"))


def gradient(error, cd_x, cd_y, j, hits=None):
    # terms in tap order 5p + k
    error_i, error_q = error
    terms = []
    for cd in (cd_x, cd_y):
        for k in range(BF_TAPS):
            sample_i, sample_q = cd[j - k]
            term_i = sat(rnd(error_i * sample_i + error_q * sample_q, 6), 10, hits, "gradient")
            term_q = sat(rnd(error_q * sample_i - error_i * sample_q, 6), 10, hits, "gradient")
            terms.append((term_i, term_q))
    return terms


def slice_distance(symbol):
    distance_i = symbol[0] - decide(symbol[0])
    distance_q = symbol[1] - decide(symbol[1])
    return distance_i * distance_i + distance_q * distance_q


# ---------------------------------------------------------------------------
# Configuration registers and packets
# ---------------------------------------------------------------------------

class Registers:

    def __init__(self, taps):
        self.taps = taps
        coefs = (taps + 1) // 2
        self.width = {CD_MASK: 6, ADAPT_CTRL: 9, CMA_RADIUS: 16, DD_SEGMENTS: 16}
        for m in range(coefs):
            self.width[CD_COEF + m] = 16
        for i in range(TAP_COUNT):
            self.width[INIT_TAP + i] = 20
        self.value = {address: 0 for address in self.width}
        self.value[CD_COEF + coefs - 1] = 127
        self.value[INIT_TAP + 2] = 256
        self.value[INIT_TAP + 18] = 256
        self.value[ADAPT_CTRL] = 0x016
        self.value[CMA_RADIUS] = 3379
        self.value[DD_SEGMENTS] = 16
        self.restart = False

    def write(self, address, data):
        if address not in self.width:
            return
        value = data & ((1 << self.width[address]) - 1)
        if address == ADAPT_CTRL:
            # RESTART is a command and is not stored
            if (value >> RESTART_BIT) & 1:
                self.restart = True
            value &= (1 << RESTART_BIT) - 1
        self.value[address] = value

    def coefs(self):
        result = []
        for m in range((self.taps + 1) // 2):
            word = self.value[CD_COEF + m]
            result.append((signed(word, 8), signed(word >> 8, 8)))
        return result

    def init_taps(self):
        result = []
        for i in range(TAP_COUNT):
            word = self.value[INIT_TAP + i]
            result.append((signed(word, 10), signed(word >> 10, 10)))
        return result


class PacketParser:

    def __init__(self):
        self.address = None
        self.length = 0
        self.data = []

    def feed(self, word):
        # returns the writes of a packet completed by this word
        if (word >> 31) & 1:
            self.address = word & 0xFF
            self.length = ((word >> 8) & 0x7) + 1
            self.data = []
            return []
        if self.address is None:
            return []
        self.data.append(word & 0x7FFFFFFF)
        if len(self.data) < self.length:
            return []
        writes = [(self.address + i, value) for i, value in enumerate(self.data)]
        self.address = None
        self.data = []
        return writes

    def idle(self):
        return self.address is None


class SegmentSettings:

    def __init__(self, registers, index):
        ctrl = registers.value[ADAPT_CTRL]
        pairs = (registers.taps - 1) // 2
        self.coefs = registers.coefs()
        self.mask = registers.value[CD_MASK] & ((1 << pairs) - 1)
        self.init_taps = registers.init_taps()
        self.mu = ctrl & 0xF
        self.adapt_enable = (ctrl >> 4) & 1
        self.radius = registers.value[CMA_RADIUS]
        self.restart = registers.restart
        self.index = index
        self.decision_directed = index >= registers.value[DD_SEGMENTS]


# ---------------------------------------------------------------------------
# Block model
# ---------------------------------------------------------------------------

class SegmentResult:

    def __init__(self, segment, settings):
        self.segment = segment
        self.mode = "DD" if settings.decision_directed else "CMA"
        self.index = settings.index
        self.symbols = [None] * SYMBOLS
        self.power = 0.0


class Model:

    def __init__(self, taps=CD_TAPS):
        if taps % 2 == 0 or not 7 <= taps <= 13:
            raise ValueError("tap count must be odd, 7 to 13")
        self.taps = taps
        self.overlap = taps + 3
        self.period = REGION + self.overlap
        self.hits = {}
        self.registers = Registers(taps)
        self.parser = PacketParser()
        self.accumulators = [[(64 * i, 64 * q) for i, q in self.registers.init_taps()[10 * row:10 * row + 10]]
                             for row in range(2)]
        self.broadcast = [self.row_taps(row) for row in range(2)]
        self.pending = deque()
        self.index = 0

    def row_taps(self, row):
        return [(sat(rnd(i, 6), 10, self.hits, "tap"), sat(rnd(q, 6), 10, self.hits, "tap"))
                for i, q in self.accumulators[row]]

    def configure(self, words):
        for word in words:
            for address, value in self.parser.feed(word):
                self.registers.write(address, value)

    def boundary(self):
        if self.registers.restart:
            self.index = 0
        settings = SegmentSettings(self.registers, self.index)
        self.registers.restart = False
        self.index += 1
        return settings

    def apply_updates(self, step):
        while self.pending and self.pending[0][0] <= step:
            _, row, sums, settings, first = self.pending.popleft()
            if first and settings.restart:
                taps = settings.init_taps
                self.accumulators = [[(64 * i, 64 * q) for i, q in taps[10 * r:10 * r + 10]] for r in range(2)]
            if settings.adapt_enable:
                shift = settings.mu
                self.accumulators[row] = [
                    (sat(acc_i + rnd(sum_i, shift), 16, self.hits, "accumulator"),
                     sat(acc_q + rnd(sum_q, shift), 16, self.hits, "accumulator"))
                    for (acc_i, acc_q), (sum_i, sum_q) in zip(self.accumulators[row], sums)]
            self.broadcast = [self.row_taps(r) for r in range(2)]

    def window(self, samples, segment, tile):
        start = SEGMENT * segment + REGION * tile - self.overlap
        result = []
        for j in range(self.period):
            index = start + j
            result.append(samples[index] if index >= 0 else (0, 0, 0, 0))
        return result

    def process(self, samples, segment):
        # period segment + 1 processes this segment
        settings = self.boundary()
        result = SegmentResult(segment, settings)
        taps = self.taps
        cd_out = []
        for tile in range(TILES):
            window = self.window(samples, segment, tile)
            pols = []
            for p in range(2):
                pol = [(s[2 * p], s[2 * p + 1]) for s in window]
                cd = [None] * self.period
                for j in range(taps - 1, self.period):
                    cd[j] = cd_fir(pol, j, settings.coefs, settings.mask, taps, self.hits)
                pols.append(cd)
            cd_out.append(pols)

        base = self.period * (segment + 1)
        distance = 0
        for j in range(self.overlap, self.period):
            step = base + j
            self.apply_updates(step)
            row = j % 2
            row_taps = self.broadcast[row]
            sums = [[0, 0] for _ in range(2 * BF_TAPS)]
            for tile in range(TILES):
                cd_x, cd_y = cd_out[tile]
                symbol = butterfly(row_taps, cd_x, cd_y, j, self.hits)
                if settings.decision_directed:
                    error = dd_error(symbol, self.hits)
                else:
                    error = cma_error(symbol, settings.radius, self.hits)
                for total, term in zip(sums, gradient(error, cd_x, cd_y, j, self.hits)):
                    total[0] += term[0]
                    total[1] += term[1]
                number = 64 * tile + (j - self.overlap) // 2
                if row == 0:
                    result.symbols[number] = symbol
                else:
                    result.symbols[number] = result.symbols[number] + symbol
                distance += slice_distance(symbol)
            first = j == self.overlap
            self.pending.append((step + LOOP_LATENCY, row, [tuple(total) for total in sums], settings, first))
        result.power = distance / (2 * SYMBOLS)
        return result

    def run(self, samples, words_by_segment):
        # segment k leaves once segment k + 1 has been loaded
        loaded = len(samples) // SEGMENT
        results = []
        for segment in range(loaded - 1):
            self.configure(words_by_segment.get(segment, []))
            if not self.parser.idle():
                raise ValueError("packet of segment %d is incomplete" % segment)
            results.append(self.process(samples, segment))
        return results


# ---------------------------------------------------------------------------
# Port formats
# ---------------------------------------------------------------------------

def pack_input(samples):
    beat = 0
    for i, (x_i, x_q, y_i, y_q) in enumerate(samples):
        field = (x_i & 0x3F) | (x_q & 0x3F) << 6 | (y_i & 0x3F) << 12 | (y_q & 0x3F) << 18
        beat |= field << (24 * i)
    return beat


def unpack_input(beat):
    samples = []
    for i in range(8):
        field = beat >> (24 * i)
        samples.append(tuple(signed(field >> (6 * f), 6) for f in range(4)))
    return samples


def pack_output(symbols):
    beat = 0
    for i, symbol in enumerate(symbols):
        field = 0
        for f, value in enumerate(symbol):
            field |= (value & 0xFF) << (8 * f)
        beat |= field << (32 * i)
    return beat


def output_beats(result):
    return [pack_output(result.symbols[4 * q:4 * q + 4]) for q in range(BEATS)]


def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                values.append(int(text, 16))
    return values


def read_cfg(path):
    words = {}
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                segment, word = text.split()
                words.setdefault(int(segment), []).append(int(word, 16))
    return words


# ---------------------------------------------------------------------------
# Command line
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Run the Fortepiano-CDEQ reference model on a stream.")
    parser.add_argument("input", help="input beats, one 48-digit hex word a line")
    parser.add_argument("--cfg", help="configuration words, '<segment> <word>' a line")
    parser.add_argument("--taps", type=int, default=CD_TAPS, help="dispersion tap count T")
    args = parser.parse_args()

    samples = []
    for beat in read_hex(args.input):
        samples.extend(unpack_input(beat))
    words = read_cfg(args.cfg) if args.cfg else {}
    model = Model(args.taps)
    for result in model.run(samples, words):
        for beat in output_beats(result):
            sys.stdout.write("%032x\n" % beat)
        sys.stderr.write("segment %d %s power %.3f\n" % (result.segment, result.mode, result.power))


if __name__ == "__main__":
    main()
