#!/usr/bin/env python3
# ===========================================================================
# check_model.py : hand-computed checks of the reference model
# ===========================================================================

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cdeq_model as cdeq

results = []


def expect(name, got, wanted):
    results.append((name, got == wanted))
    if got != wanted:
        print("FAIL %s: got %r, expected %r" % (name, got, wanted))


# rounding and saturation
expect("rnd 2.5", cdeq.rnd(5, 1), 3)
expect("rnd -2.5", cdeq.rnd(-5, 1), -2)
expect("rnd -2.75", cdeq.rnd(-11, 2), -3)
expect("rnd -1.5", cdeq.rnd(-6, 2), -1)
expect("rnd shift 0", cdeq.rnd(-7, 0), -7)
expect("rnd 12", cdeq.rnd(57580, 12), 14)
expect("sat8 high", cdeq.sat(200, 8), 127)
expect("sat8 low", cdeq.sat(-129, 8), -128)
expect("sat8 inside", cdeq.sat(-128, 8), -128)
expect("sat10 high", cdeq.sat(512, 10), 511)
expect("sat16 low", cdeq.sat(-40000, 16), -32768)

# dispersion FIR impulse response at T = 9
taps = 9
coefs = [(1, 2), (3, -4), (-5, 6), (7, 8), (127, 0)]
symmetric = [coefs[min(k, taps - 1 - k)] for k in range(taps)]
impulse = [(0, 0)] * 30
impulse[10] = (32, 0)
response = [cdeq.cd_fir(impulse, j, coefs, 0, taps) for j in range(10, 10 + taps)]
expect("cd impulse I", response, symmetric)
impulse[10] = (0, 32)
response = [cdeq.cd_fir(impulse, j, coefs, 0, taps) for j in range(10, 10 + taps)]
expect("cd impulse Q", response, [(-q, i) for i, q in symmetric])
impulse[10] = (32, 0)
response = [cdeq.cd_fir(impulse, j, coefs, 0x1, taps) for j in range(10, 10 + taps)]
expect("cd mask pair 0", response, [(0, 0)] + symmetric[1:-1] + [(0, 0)])
expect("cd mask above pairs", cdeq.cd_fir(impulse, 14, coefs, 0x30, taps), symmetric[4])
ramp = [(31, -32)] * 30
expect("cd saturation", cdeq.cd_fir(ramp, 20, [(127, 0)] * 5, 0, taps), (127, -128))

# butterfly with the default taps passes v[j - 2] of its own polarization in
# row X and v[j - 3] in row Y, whose window ends one sample later
generator = random.Random(7)
cd_x = [(generator.randint(-128, 127), generator.randint(-128, 127)) for _ in range(40)]
cd_y = [(generator.randint(-128, 127), generator.randint(-128, 127)) for _ in range(40)]
init = cdeq.Registers(taps).init_taps()
row_x = [cdeq.butterfly(init[:10], cd_x, cd_y, j) for j in range(4, 40)]
row_y = [cdeq.butterfly(init[10:], cd_x, cd_y, j) for j in range(4, 40)]
expect("butterfly row X", row_x, cd_x[2:38])
expect("butterfly row Y", row_y, cd_y[1:37])

# slicer and errors by hand
expect("decisions", [cdeq.decide(v) for v in (-128, -33, -32, -1, 0, 31, 32, 127)],
       [-48, -48, -16, -16, 16, 16, 48, 48])
expect("cma error", cdeq.cma_error((20, -10), 3379), (14, -7))
expect("cma error saturated", cdeq.cma_error((127, 127), 3379), (-128, -128))
expect("dd error", cdeq.dd_error((40, -33)), (8, -15))
expect("dd error at -32", cdeq.dd_error((-32, 0)), (16, 16))
expect("dd error full scale", cdeq.dd_error((-128, 127)), (80, -79))

# gradient of (3 - 2j) conj(40 + 10j) = 100 - 110j
window = [(0, 0)] * 10
window[6] = (40, 10)
terms = cdeq.gradient((3, -2), window, [(0, 0)] * 10, 8)
expect("gradient term", terms[2], (2, -2))
expect("gradient others", terms[:2] + terms[3:], [(0, 0)] * 9)
window[6] = (-128, -128)
expect("gradient saturated", cdeq.gradient((-128, -128), window, window, 8)[2], (511, 0))

# packets and registers
registers = cdeq.Registers(taps)
parser = cdeq.PacketParser()
stream = [0x80000230, 0x00000125, 0x00000CA0, 0x00000003, 0x00000007, 0x80000107, 0x00000001, 0x80000008]
for word in stream:
    for address, value in parser.feed(word):
        registers.write(address, value)
expect("adapt ctrl without restart bit", registers.value[cdeq.ADAPT_CTRL], 0x25)
expect("restart pending", registers.restart, True)
expect("radius and dd segments", (registers.value[cdeq.CMA_RADIUS], registers.value[cdeq.DD_SEGMENTS]),
       (0xCA0, 3))
expect("write outside the map", cdeq.CD_COEF + 7 in registers.value, False)
expect("packet waiting", parser.idle(), False)

# whole block with adaptation off and the default taps
samples = [tuple(generator.randint(-32, 31) for _ in range(4)) for _ in range(3 * cdeq.SEGMENT)]
off = [0x80000030, 0x00000000]
model = cdeq.Model(taps)
blocks = model.run(samples, {0: off})
wanted = []
for k in range(2):
    for n in range(cdeq.SYMBOLS):
        index = cdeq.SEGMENT * k + 2 * n - 6
        sample = samples[index] if index >= 0 else (0, 0, 0, 0)
        wanted.append(tuple(cdeq.rnd(127 * v, 5) for v in sample))
expect("segments out", len(blocks), 2)
expect("symbol order", [s for block in blocks for s in block.symbols], wanted)
beat = cdeq.output_beats(blocks[0])[0]
expect("output beat fields", [(beat >> (8 * f)) & 0xFF for f in range(4)],
       [v & 0xFF for v in blocks[0].symbols[0]])
expect("input beat fields", cdeq.unpack_input(cdeq.pack_input(samples[:8])), samples[:8])

# radius and initial taps written without a restart leave taps, index and
# mode alone, and a restart in DD mode reloads the taps and returns to CMA
samples = [tuple(generator.randint(-32, 31) for _ in range(4)) for _ in range(11 * cdeq.SEGMENT)]
packets = {1: [0x80000032, 3], 2: [0x80000031, 3100], 4: [0x80000112, 0x000C8, 0xFF009],
           6: [0x80000030, 0x116]}


def run_without(segment):
    words = {key: value for key, value in packets.items() if key != segment}
    return cdeq.Model(taps).run(samples, words)


def first_difference(blocks, others):
    return next((k for k, (one, other) in enumerate(zip(blocks, others)) if one.symbols != other.symbols), None)


def first_symbols(block):
    # symbols whose taps hold no update by a gradient of their own segment
    count = cdeq.LOOP_LATENCY // 2
    return [block.symbols[64 * tile + m] for tile in range(cdeq.TILES) for m in range(count)]


full = cdeq.Model(taps).run(samples, packets)
expect("modes over the stream", [block.mode for block in full], ["CMA"] * 3 + ["DD"] * 3 + ["CMA"] * 3 + ["DD"])
expect("indices over the stream", [block.index for block in full], [0, 1, 2, 3, 4, 5, 0, 1, 2, 3])
plain = run_without(2)
expect("radius packet: first segment changed", first_difference(plain, full), 2)
expect("radius packet: taps kept", first_symbols(plain[2]) == first_symbols(full[2]), True)
expect("radius packet: index and mode", [(b.index, b.mode) for b in plain], [(b.index, b.mode) for b in full])
plain = run_without(4)
expect("initial taps: first segment changed", first_difference(plain, full), 6)

# default registers on an undistorted, aligned DP-16QAM stream: raised-cosine
# pulses (roll-off 0.5) at two samples per symbol, 4 units a level, X and Y
# of a symbol taken at the same sample
import gen_cases

pulse = gen_cases.dispersed_pulse(0.0, 0.5)
generator = random.Random(11)
segments = 6
symbol_count = segments * cdeq.SYMBOLS
sent = [[complex(gen_cases.LEVELS[generator.randrange(4)], gen_cases.LEVELS[generator.randrange(4)])
         for _ in range(2)] for _ in range(symbol_count)]
aligned = []
for i in range(segments * cdeq.SEGMENT):
    sample = []
    for p in range(2):
        total = 0j
        for offset in range(-gen_cases.PULSE_SPAN, gen_cases.PULSE_SPAN + 1):
            if (i - offset) % 2 == 0 and 0 <= (i - offset) // 2 < symbol_count:
                total += sent[(i - offset) // 2][p] * pulse[offset]
        for part in (total.real, total.imag):
            level = round(4.0 * part + 0.25 * gen_cases.gaussian(generator))
            sample.append(max(-32, min(31, level)))
    aligned.append(tuple(sample))
blocks = cdeq.Model(taps).run(aligned, {})
decided = [tuple(cdeq.decide(v) // 16 for v in symbol) for block in blocks[1:5] for symbol in block.symbols]
first = cdeq.SYMBOLS


def errors(out, source, turn, delay):
    count = 0
    for g, symbol in enumerate(decided):
        m = first + g - delay
        if not 0 <= m < symbol_count:
            return len(decided)
        want = sent[m][source] * 1j ** turn
        if complex(symbol[2 * out], symbol[2 * out + 1]) != want:
            count += 1
    return count


for out, name in ((0, "X"), (1, "Y")):
    best = min(errors(out, source, turn, delay) for source in range(2) for turn in range(4)
               for delay in range(0, 12))
    expect("aligned stream, default taps: %s decision errors" % name, best, 0)

passed = sum(1 for _, ok in results if ok)
failed = len(results) - passed
print("%d passed, %d failed" % (passed, failed))
sys.exit(1 if failed else 0)
