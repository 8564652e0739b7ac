#!/usr/bin/env python3
# Shader slice model self-test

import math
import random
import struct
import sys
import time
from fractions import Fraction

from fp import fma32, fp16_to_fp32, fp32_to_fp16
from shader_model import (
    EXPORT,
    FADD,
    FMUL,
    IMM,
    NOP,
    SADD,
    C,
    PendingFetchError,
    ProgramError,
    S,
    ShaderModel,
    T,
    UndefinedTemporaryError,
    asm,
    assemble,
    bank_multiplier,
    decode,
    disassemble,
    issue_distance,
    ring_writes,
    slot_cycles,
    texel,
)

SEED = int(sys.argv[1]) if len(sys.argv) > 1 else 1
generator = random.Random(SEED)

MAX_FINITE32 = Fraction(((1 << 24) - 1) << 104)
MIN_NORMAL32 = Fraction(1, 1 << 126)

CORNERS32 = [
    0x00000000, 0x80000000, 0x00000001, 0x807FFFFF, 0x00400000,
    0x00800000, 0x80800000, 0x00800001, 0x00FFFFFF, 0x01000000,
    0x7F7FFFFF, 0xFF7FFFFF, 0x7F000000, 0x7F800000, 0xFF800000,
    0x7FC00000, 0x7F800001, 0xFFFFFFFF, 0x3F800000, 0xBF800000,
    0x3F800001, 0x3F7FFFFF, 0x3FC00000, 0x33800000, 0x34000000,
    0x1F800000, 0x5F800000, 0x40490FDB,
]


# Independent rational reference

def power2(exponent):
    if exponent >= 0:
        return Fraction(1 << exponent)
    return Fraction(1, 1 << -exponent)


def value32(x):
    sign = x >> 31
    exponent = (x >> 23) & 0xFF
    fraction = x & 0x7FFFFF
    if exponent == 0xFF:
        return sign, "nan" if fraction else "inf"
    if exponent == 0:
        return sign, Fraction(0)
    return sign, Fraction((1 << 23) | fraction) * power2(exponent - 150)


def binade(magnitude):
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    while power2(exponent) > magnitude:
        exponent -= 1
    while power2(exponent + 1) <= magnitude:
        exponent += 1
    return exponent


def round_even(scaled):
    whole = math.floor(scaled)
    remainder = scaled - whole
    if remainder > Fraction(1, 2) or (remainder == Fraction(1, 2) and whole % 2):
        whole += 1
    return whole


def reference_round32(exact):
    sign = 1 if exact < 0 else 0
    magnitude = abs(exact)
    exponent = binade(magnitude)
    quantum = power2(exponent - 23)
    rounded = round_even(magnitude / quantum) * quantum
    if rounded < MIN_NORMAL32:
        return sign << 31
    if rounded > MAX_FINITE32:
        return (sign << 31) | 0x7F800000
    exponent = binade(rounded)
    significand = rounded / power2(exponent - 23)
    return (sign << 31) | ((exponent + 127) << 23) | (int(significand) - (1 << 23))


def reference_fma(a, b, c, neg_ab, neg_c):
    sign_a, value_a = value32(a)
    sign_b, value_b = value32(b)
    sign_c, value_c = value32(c)
    sign_p = sign_a ^ sign_b ^ neg_ab
    sign_c ^= neg_c
    if "nan" in (value_a, value_b, value_c):
        return 0x7FC00000

    # Product
    if "inf" in (value_a, value_b):
        if 0 in (value_a, value_b):
            return 0x7FC00000
        value_p = "inf"
    else:
        value_p = value_a * value_b

    # Sum
    if value_p == "inf" and value_c == "inf":
        return 0x7FC00000 if sign_p != sign_c else (sign_p << 31) | 0x7F800000
    if value_p == "inf":
        return (sign_p << 31) | 0x7F800000
    if value_c == "inf":
        return (sign_c << 31) | 0x7F800000
    exact = (-value_p if sign_p else value_p) + (-value_c if sign_c else value_c)
    if exact == 0:
        both_zero = value_p == 0 and value_c == 0
        return (sign_p & sign_c) << 31 if both_zero else 0
    return reference_round32(exact)


def reference_to16(x):
    sign, value = value32(x)
    if value == "nan":
        return 0x7E00
    if value == "inf" or value == 0:
        return (sign << 15) | (0x7C00 if value == "inf" else 0)
    exponent = max(binade(value), -14)
    quantum = power2(exponent - 10)
    rounded = round_even(value / quantum) * quantum
    if rounded >= 65536:
        return (sign << 15) | 0x7C00
    if rounded < power2(-14):
        return (sign << 15) | int(rounded / power2(-24))
    exponent = binade(rounded)
    significand = int(rounded / power2(exponent - 10))
    return (sign << 15) | ((exponent + 15) << 10) | (significand - 1024)


# Bit patterns through the host's IEEE conversions

def f32(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def f16(value):
    return struct.unpack("<H", struct.pack("<e", value))[0]


def widen16(h):
    if (h & 0x7C00) == 0x7C00 and h & 0x3FF:
        return 0x7FC00000
    return f32(struct.unpack("<e", struct.pack("<H", h))[0])


def narrow_round_trip(h):
    return 0x7E00 if (h & 0x7C00) == 0x7C00 and h & 0x3FF else h


# Operand generators

def random_normal(low, high):
    sign = generator.getrandbits(1)
    exponent = generator.randint(low, high)
    return (sign << 31) | (exponent << 23) | generator.getrandbits(23)


def random_operand():
    choice = generator.random()
    if choice < 0.15:
        return generator.choice(CORNERS32)
    if choice < 0.35:
        return generator.getrandbits(32)
    return random_normal(100, 154)


def cancellation_case():
    a = random_normal(110, 144)
    b = random_normal(110, 144)
    product = reference_fma(a, b, 0, 0, 0)
    offset = generator.randint(-3, 3)
    c = ((product ^ 0x80000000) + offset) & 0xFFFFFFFF
    return a, b, c


def tie_case():
    # Multiply an odd significand by 1.5 to put a one exactly at the half
    # position, or add an odd multiple of half an ulp to a plain value.
    if generator.getrandbits(1):
        a = (random_normal(100, 154) & ~0x7FFFFF) | (generator.randrange(0x2AAAAA) | 1)
        return a, 0x3FC00000, generator.choice([0x00000000, 0x80000000])
    a = random_normal(110, 144)
    exponent = ((a >> 23) & 0xFF) - 24
    multiple = 2 * generator.randint(0, 3) + 1
    magnitude = Fraction(multiple) * power2(exponent - 127)
    c = reference_round32(magnitude) | (generator.getrandbits(1) << 31)
    return a, 0x3F800000, c


def boundary_case():
    # Take 2^-125 - 2^-126 * (1 + k/2^23) * (1 - (2k-1)/2^24), which falls
    # within about 2^-25 of 2^-126 for k near 1449 and rounds to either side.
    if generator.random() < 0.3:
        k = generator.randint(1300, 1600)
        return 0x00800000 | k, 0x3F800000 - (2 * k - 1), 0x01000000

    # Aim the product at 2^-128 to 2^-125, with an addend of the same size
    a = random_normal(1, 60)
    exponent_a = (a >> 23) & 0xFF
    exponent_b = generator.randint(-128, -125) + 254 - exponent_a
    b = random_normal(exponent_b, exponent_b)
    c = generator.choice([0, 0x80000000, random_normal(1, 3), 0x00800000, 0x80800000])
    if generator.random() < 0.5:
        a |= 1
        b = (b & ~0x7FFFFF) | 0x400000
    return a, b, c


def overflow_case():
    a = random_normal(190, 254)
    exponent_a = (a >> 23) & 0xFF
    exponent_b = generator.randint(252, 256) - exponent_a + 127
    b = random_normal(max(1, min(exponent_b, 254)), max(1, min(exponent_b, 254)))
    c = generator.choice([0, random_normal(250, 254), 0x7F7FFFFF, 0xFF7FFFFF])
    return a, b, c


# Test bodies

def check_all(cases, function, reference, label):
    mismatches = []
    for case in cases:
        got = function(*case)
        expected = reference(*case)
        if got != expected:
            mismatches.append((case, got, expected))
    assert not mismatches, "%d %s mismatches, first %s" % (len(mismatches), label, format_mismatches(mismatches[:3]))
    return "%d cases" % len(cases)


def format_mismatches(mismatches):
    parts = []
    for case, got, expected in mismatches:
        operands = " ".join("%#x" % value for value in case)
        parts.append("[%s] got %#010x expected %#010x" % (operands, got, expected))
    return "; ".join(parts)


def test_fma_hand_cases():
    cases = [
        # a, b, c, neg_ab, neg_c, result
        (0x3F800000, 0x3F800000, 0x33800000, 0, 0, 0x3F800000),
        (0x3F800000, 0x3F800000, 0x34400000, 0, 0, 0x3F800002),
        (0x3F800001, 0x3F800000, 0x33800000, 0, 0, 0x3F800002),
        (0x3F800000, 0x3F800000, 0x3F800000, 0, 1, 0x00000000),
        (0x3F800000, 0x3F800000, 0x3F800000, 1, 0, 0x00000000),
        (0x80000000, 0x3F800000, 0x80000000, 0, 0, 0x80000000),
        (0x80000000, 0x3F800000, 0x80000000, 1, 0, 0x00000000),
        (0x00000000, 0x3F800000, 0x00000000, 0, 1, 0x00000000),
        (0x80000001, 0x3F800000, 0x80000000, 0, 0, 0x80000000),
        (0x00000001, 0x7F7FFFFF, 0x00000000, 0, 0, 0x00000000),
        (0x00000001, 0x7F800000, 0x00000000, 0, 0, 0x7FC00000),
        (0x7F800000, 0x3F800000, 0xFF800000, 0, 0, 0x7FC00000),
        (0x7F800000, 0x3F800000, 0x7F800000, 0, 0, 0x7F800000),
        (0x7F800000, 0x3F800000, 0x7F800000, 0, 1, 0x7FC00000),
        (0xFF800001, 0x3F800000, 0x00000000, 0, 0, 0x7FC00000),
        (0x00800000, 0x3F800000, 0x00000000, 0, 0, 0x00800000),
        (0x00800000, 0x3F7FFFFF, 0x00000000, 0, 0, 0x00000000),
        (0x00800000, 0x3F7FFFFF, 0x00000000, 1, 0, 0x80000000),
        (0x00800000, 0x3F800001, 0x01000000, 1, 0, 0x00000000),
        (0x00800000, 0x3F800001, 0x81000000, 0, 0, 0x80000000),
        (0x7F7FFFFF, 0x3F800000, 0x73000000, 0, 0, 0x7F800000),
        (0x7F7FFFFF, 0x3F800000, 0x72FFFFFF, 0, 0, 0x7F7FFFFF),
        (0x7F7FFFFF, 0x40000000, 0xFF7FFFFF, 0, 0, 0x7F7FFFFF),
        (0x7F7FFFFF, 0x7F7FFFFF, 0x00000000, 1, 0, 0xFF800000),
        (0x21118E00, 0x1EE12000, 0x00000000, 0, 0, 0x00800000),
        (0x21118E00, 0x1EE12000, 0x80000000, 1, 0, 0x80800000),
        (0x008005A9, 0x3F7FF4AF, 0x01000000, 1, 0, 0x00800000),
        (0x008005A8, 0x3F7FF4B1, 0x01000000, 1, 0, 0x00000000),
        (0x40400000, 0x3F000000, 0x80000000, 0, 0, 0x3FC00000),
        (0x3F800001, 0x3FC00000, 0x00000000, 0, 0, 0x3FC00002),
        (0x3F800003, 0x3FC00000, 0x80000000, 0, 0, 0x3FC00004),
        (0x3FC00001, 0x3FC00000, 0x00000000, 0, 0, 0x40100001),
    ]
    mismatches = []
    for a, b, c, neg_ab, neg_c, expected in cases:
        got = fma32(a, b, c, neg_ab, neg_c)
        if got != expected:
            mismatches.append(((a, b, c, neg_ab, neg_c), got, expected))
    assert not mismatches, format_mismatches(mismatches)
    return "%d cases" % len(cases)


def test_fma_corners():
    cases = []
    for a in CORNERS32:
        for b in CORNERS32:
            for c in CORNERS32:
                cases.append((a, b, c, generator.getrandbits(1), generator.getrandbits(1)))
    return check_all(cases, fma32, reference_fma, "corner")


def test_fma_random():
    cases = []
    for _ in range(6000):
        cases.append((random_operand(), random_operand(), random_operand(), generator.getrandbits(1), generator.getrandbits(1)))
    for make_case in (cancellation_case, tie_case, boundary_case, overflow_case):
        for _ in range(1500):
            cases.append(make_case() + (generator.getrandbits(1), generator.getrandbits(1)))
    return check_all(cases, fma32, reference_fma, "random")


def test_fp16_round_trip():
    failures = []
    for h in range(1 << 16):
        widened = fp16_to_fp32(h)
        back = fp32_to_fp16(widened)
        nan = (h & 0x7C00) == 0x7C00 and h & 0x3FF
        if nan:
            good = widened == 0x7FC00000 and back == 0x7E00
        else:
            good = back == h and widened == widen16(h)
        if not good:
            failures.append(h)
    assert not failures, "%d halves fail, first %s" % (len(failures), ", ".join("%#06x" % h for h in failures[:5]))
    return "65536 halves"


def test_fp32_to_fp16_corners():
    cases = [
        (0x3F800000, 0x3C00), (0x477FE000, 0x7BFF), (0x477FEFFF, 0x7BFF),
        (0x477FF000, 0x7C00), (0xC77FF000, 0xFC00), (0x7F7FFFFF, 0x7C00),
        (0x33800000, 0x0001), (0x33000000, 0x0000), (0x33000001, 0x0001),
        (0xB3000000, 0x8000), (0x33C00000, 0x0002), (0x33400000, 0x0001),
        (0x38800000, 0x0400), (0x387FC000, 0x03FF), (0x387FBFFF, 0x03FF), (0x387FE000, 0x0400),
        (0x00000001, 0x0000), (0x80400000, 0x8000), (0x7F800001, 0x7E00),
        (0xFFC00000, 0x7E00), (0x7F800000, 0x7C00), (0xFF800000, 0xFC00),
        (0x3F801000, 0x3C00), (0x3F803000, 0x3C02), (0x3F802001, 0x3C01),
        (0x00800000, 0x0000), (0x2F800000, 0x0000),
    ]
    mismatches = []
    for x, expected in cases:
        got = fp32_to_fp16(x)
        if got != expected or reference_to16(x) != expected:
            mismatches.append(((x,), got, expected))
    assert not mismatches, format_mismatches(mismatches)

    # Sweep every exponent with random fractions
    sweep = []
    for exponent in range(256):
        for _ in range(40):
            sweep.append(((generator.getrandbits(1) << 31) | (exponent << 23) | generator.getrandbits(23),))
    for _ in range(4000):
        sweep.append((generator.getrandbits(32),))
    return "%d corners, %s" % (len(cases), check_all(sweep, fp32_to_fp16, reference_to16, "conversion"))


# Wave helpers

def beat_data(words):
    data = 0
    for k, word in enumerate(words):
        data |= word << (32 * k)
    return data


def make_beats(rows):
    beats = []
    for position, (pixel, group, words) in enumerate(rows):
        beats.append((pixel, group, beat_data(words), position == len(rows) - 1))
    return beats


def quad_data(colors):
    data = 0
    for k, color in enumerate(colors):
        data |= color << (64 * k)
    return data


def color(red, green, blue, alpha):
    return (alpha << 48) | (blue << 32) | (green << 16) | red


def loaded_model(program, start=0):
    model = ShaderModel()
    model.load_program(program, start)
    model.write_config(0x110, start)
    return model


def expect_error(error_class, function):
    try:
        function()
    except error_class:
        return
    raise AssertionError("expected %s" % error_class.__name__)


def test_scalar_wave():
    program = [
        asm.sadd(1, S(0), IMM, imm=0x3C000000),
        asm.ssub(2, IMM, S(0), imm=0x40000000),
        asm.sand(3, S(1), C(0)),
        assemble(NOP, end=1),
        asm.sor(4, S(3), IMM, imm=0x30000000),
        asm.sxor(5, S(4), S(2)),
        asm.sshl(6, S(0), IMM, imm=16),
        assemble(SADD, dst=6, a=S(6), b=0x1A),
        assemble(0x6, dst=6, a=S(1), b=S(1)),
        asm.sshr(7, S(1), IMM, imm=36),
        asm.smov(0, T(3)),
        asm.fetch(0, S(1), S(2), 0),
        asm.fetch(1, S(3), S(4), 0),
        asm.fetch(2, S(5), S(6), 0),
        asm.fetch(3, S(7), S(0), 9),
        asm.nop(phase=1),
        asm.export(0),
        asm.export(1),
        asm.export(2),
        asm.export(3, end=1),
    ]
    model = loaded_model(program)
    model.write_config(0x100, 0x0F0F0F0F)
    exports = model.run_wave(0x1234, make_beats([(0, 0, [0, 0, 0, 0])]))

    # Compare with hand-computed colors
    colors = [0xEDCC3FFF12343C00, 0x02043C0002040C00, 0x00001234EFC803FF, 0x00090000012303C0]
    expected = []
    for group_color in colors:
        for quad in range(4):
            expected.append((0x1234, quad, quad_data([group_color] * 4)))
    assert exports == expected, "exports differ: %s" % exports[:2]

    # Check the texture requests
    coordinates = [(0x3C001234, 0x3FFFEDCC, 0), (0x0C000204, 0x3C000204, 0), (0x03FFEFC8, 0x12340000, 0), (0x03C00123, 0, 9)]
    expected = []
    for u, v, sampler in coordinates:
        for quad in range(4):
            expected.append((sampler, quad, quad_data([(v << 32) | u] * 4)))
    assert model.fetch_requests == expected, "requests differ"
    return "%d exports" % len(exports)


def test_fma_wave():
    program = [
        asm.smov(1, IMM, imm=f32(3.0)),
        asm.ffma(4, T(0), T(1), T(2)),
        assemble(FMUL, dst=5, a=T(0), b=C(0), c=T(14), neg_c=1),
        assemble(FADD, dst=6, a=T(1), b=T(15), c=IMM, neg_ab=1, imm=f32(10.0)),
        asm.ffma(7, T(3), S(1), T(0), neg_ab=1, neg_c=1),
        asm.fmul(8, C(1), IMM, imm=f32(1.0)),
        asm.fadd(9, T(0), C(2)),
        asm.fmul(10, C(3), C(3)),
        asm.ffma(11, C(4), IMM, T(0)),
        asm.export(1),
        asm.export(2, end=1),
    ]
    model = loaded_model(program, start=40)
    model.write_config(0x100, f32(0.5))
    model.write_config(0x101, f32(65520.0))
    model.write_config(0x102, f32(3 * 2.0 ** -25))
    model.write_config(0x103, f32(2.0 ** -70))
    model.write_config(0x104, 0x7F800000)

    # Load t0 to t3, with -0 in pixel 0
    rows = []
    for pixel in range(16):
        first = 0x80000000 if pixel == 0 else f32(float(pixel))
        rows.append((pixel, 0, [first, f32(2.0), f32(-0.25), f32(3.0)]))
    exports = model.run_wave(0xBEEF, make_beats(rows))

    # Build the expected colors
    group1 = []
    group2 = []
    for pixel in range(16):
        group1.append(color(f16(2 * pixel - 0.25), f16(-0.0 if pixel == 0 else pixel / 2), 0x4800, f16(-9.0 - pixel)))
        green = 0x0002 if pixel == 0 else 0x3C00 if pixel == 1 else f16(float(pixel))
        group2.append(color(0x7C00, green, 0x0000, 0x7E00))
    assert group1[0] == 0xC880_4800_8000_B400, "hand value of pixel 0 differs"
    expected = []
    for colors in (group1, group2):
        for quad in range(4):
            expected.append((0xBEEF, quad, quad_data(colors[4 * quad:4 * quad + 4])))
    for index, (got, want) in enumerate(zip(exports, expected)):
        assert got == want, "export %d: got %#066x expected %#066x" % (index, got[2], want[2])
    assert len(exports) == len(expected), "export count %d" % len(exports)
    return "%d exports" % len(exports)


def test_fetch_wave():
    program = [
        asm.fetch(1, T(0), T(1), 5),
        asm.fetch(2, T(4), T(5), 3, phase=1),
        asm.export(1),
        asm.nop(phase=1),
        asm.export(2, end=1),
    ]
    model = loaded_model(program, start=126)
    rows = []
    for pixel in range(16):
        u = ((0x3C00 + pixel) << 16) | (0x4000 + pixel)
        v = ((0x4400 + pixel) << 16) | (0x0005 if pixel % 2 == 0 else 0x7C01)
        rows.append((pixel, 0, [u, v, 0, 0]))
    exports = model.run_wave(7, make_beats(rows))

    # First fetch, by hand
    first = []
    second = []
    for pixel in range(16):
        alpha = 0x0000 if pixel % 2 == 0 else 0x7E00
        first.append(color(0x3C00 + pixel, 0x4000 + pixel, 0x4400 + pixel, alpha))

        # Second fetch from the widened texels of the first
        u = widen16(0x3C00 + pixel)
        v = widen16(0x4000 + pixel)
        halves = (u >> 16, u & 0xFFFF, v >> 16, (v & 0xFFFF) ^ 3)
        second.append(color(*[narrow_round_trip(h) for h in halves]))
    expected = []
    for colors in (first, second):
        for quad in range(4):
            expected.append((7, quad, quad_data(colors[4 * quad:4 * quad + 4])))
    assert exports == expected, "exports differ"
    assert [request[0] for request in model.fetch_requests] == [5] * 4 + [3] * 4, "samplers differ"
    assert texel(0x12345678, 0x9ABCDEF0, 0xF) == 0xDEFF9ABC56781234, "texel layout differs"
    return "%d exports" % len(exports)


def test_wave_errors():
    rows = [(pixel, 0, [f32(1.0)] * 4) for pixel in range(16)]
    beats = make_beats(rows)

    # Read a pending FETCH destination
    model = loaded_model([asm.fetch(1, T(0), T(1), 0), asm.fmul(8, T(4), T(0)), asm.export(2, end=1)])
    expect_error(PendingFetchError, lambda: model.run_wave(1, beats))
    model = loaded_model([asm.fetch(1, T(0), T(1), 0), asm.export(1, end=1)])
    expect_error(PendingFetchError, lambda: model.run_wave(1, beats))
    model = loaded_model([asm.fetch(1, T(0), T(1), 0), asm.fmul(5, T(0), T(0)), asm.export(0, end=1)])
    expect_error(PendingFetchError, lambda: model.run_wave(1, beats))
    model = loaded_model([asm.fetch(1, T(0), T(1), 0), asm.fmul(4, T(4), T(0), phase=1), asm.export(0, end=1)])
    model.run_wave(1, beats)

    # Read an undefined temporary
    model = loaded_model([asm.ffma(4, T(0), T(1), T(9)), asm.export(0, end=1)])
    expect_error(UndefinedTemporaryError, lambda: model.run_wave(1, beats))
    model = loaded_model([asm.fmul(4, T(0), T(1)), asm.export(0, end=1)])
    expect_error(UndefinedTemporaryError, lambda: model.run_wave(1, make_beats(rows[:15])))
    model = loaded_model([asm.ffma(4, T(0), T(1), T(2)), asm.export(1, end=1)])
    expect_error(UndefinedTemporaryError, lambda: model.run_wave(1, beats))
    model = loaded_model([asm.export(0, end=1)])
    model.run_wave(1, beats)

    # Run without an end
    model = loaded_model([asm.nop()] * 128)
    expect_error(ProgramError, lambda: model.run_wave(1, beats))
    model = loaded_model([asm.nop(), asm.export(0, end=0)])
    expect_error(ProgramError, lambda: model.run_wave(1, beats))

    # Bad beat lists
    model = loaded_model([asm.export(0, end=1)])
    expect_error(ProgramError, lambda: model.run_wave(1, []))
    expect_error(ProgramError, lambda: model.run_wave(1, [beats[0][:3] + (True,)] + beats[1:]))
    return "12 cases"


def test_ring_writes():
    model = ShaderModel()
    word = 0x1234567890ABCDEF

    # Pair halves of one instruction
    model.write_config(6, 0x90ABCDEF)
    model.write_config(7, 0x12345678)
    assert model.program[3] == word, "instruction 3 not written"

    # Drop an odd half without its even half
    model.write_config(9, 0x11111111)
    assert model.program[4] is None, "lone odd half committed"

    # Replace the held half, then discard it by an odd half of another instruction
    model.write_config(8, 0xAAAAAAAA)
    model.write_config(10, 0xBBBBBBBB)
    model.write_config(9, 0xCCCCCCCC)
    model.write_config(11, 0xDDDDDDDD)
    assert model.program[4] is None and model.program[5] is None, "discarded half committed"

    # Keep the held half across register writes
    model.write_config(10, 0xBBBBBBBB)
    model.write_config(0x100, 0x12345678)
    model.write_config(0x110, 0x12)
    model.write_config(11, 0xDDDDDDDD)
    assert model.program[5] == 0xDDDDDDDDBBBBBBBB, "instruction 5 wrong"
    model.write_config(11, 0xEEEEEEEE)
    assert model.program[5] == 0xDDDDDDDDBBBBBBBB, "second odd half committed"

    # Clear the held half by either reset
    model.write_config(12, 1)
    model.core_reset()
    model.write_config(13, 2)
    model.write_config(14, 3)
    model.ring_reset()
    model.write_config(15, 4)
    assert model.program[6] is None and model.program[7] is None, "held half survived a reset"

    # Constants, program start and ignored addresses
    model.core_reset()
    model.write_config(0x10F, 0xFFFFFFFF)
    model.write_config(0x110, 0xFFFFFF85)
    model.write_config(0x111, 0x12345678)
    model.write_config(0x3FF, 0x12345678)
    assert model.constants[15] == 0xFFFFFFFF and model.program_start == 5, "registers wrong"
    assert sum(model.constants[:15]) == 0, "ignored address wrote a constant"
    model.core_reset()
    assert model.constants == [0] * 16 and model.program_start == 0, "core reset left registers"
    assert model.program[3] == word, "core reset cleared the program"

    # Expand a program into ring writes
    writes = ring_writes([word], 127)
    assert writes == [(254, 0x90ABCDEF), (255, 0x12345678)], "ring writes wrong"
    return "ring semantics"


def test_decode_helpers():
    # Check the multiplier examples
    examples = [
        (asm.ffma(9, T(0), T(1), T(2)), 1),
        (asm.ffma(9, T(4), T(6), C(3)), 1),
        (asm.ffma(9, T(0), T(4), T(8)), 3),
        (asm.fmul(9, T(0), T(4)), 2),
        (assemble(FMUL, dst=9, a=T(0), b=T(1), c=T(8)), 1),
        (assemble(FADD, dst=9, a=T(0), b=T(4), c=T(1)), 1),
        (asm.fadd(9, T(0), T(4)), 2),
        (asm.fetch(0, T(0), T(4), 1), 2),
        (asm.ffma(9, T(0), T(0), T(0)), 1),
        (asm.ffma(9, S(0), C(0), IMM), 1),
        (asm.export(3), 1),
        (asm.sadd(1, T(0), T(4)), 1),
    ]
    for word, multiplier in examples:
        assert bank_multiplier(word) == multiplier, "%s: m = %d" % (disassemble(word), bank_multiplier(word))
    assert slot_cycles(examples[2][0], 4) == 12 and slot_cycles(examples[2][0], 2) == 24, "slot cycles"
    assert issue_distance(examples[0][0]) == 7 and issue_distance(examples[3][0], 2) == 15, "issue distance"
    assert issue_distance(asm.nop()) == 2, "scalar issue distance"

    # Round-trip random fields
    for _ in range(2000):
        fields = {
            "dst": generator.getrandbits(4),
            "a": generator.getrandbits(6),
            "b": generator.getrandbits(6),
            "c": generator.getrandbits(6),
            "neg_ab": generator.getrandbits(1),
            "neg_c": generator.getrandbits(1),
            "phase": generator.getrandbits(1),
            "end": generator.getrandbits(1),
            "imm": generator.getrandbits(32),
        }
        opcode = generator.getrandbits(4)
        word = assemble(opcode, **fields)
        decoded = decode(word)
        assert (word >> 32) & 3 == 0, "reserved bits set"
        assert (decoded.opcode, decoded.dst, decoded.src_a, decoded.src_b, decoded.src_c) == (opcode, fields["dst"], fields["a"], fields["b"], fields["c"]), "fields differ"
        assert (decoded.neg_ab, decoded.neg_c, decoded.phase, decoded.end, decoded.imm) == (fields["neg_ab"], fields["neg_c"], fields["phase"], fields["end"], fields["imm"]), "flags differ"
        disassemble(word)
    assert disassemble(asm.ffma(1, T(0), S(2), C(3), neg_c=1)) == "ffma t1, t0 * s2 - c3"
    assert disassemble(asm.export(2, end=1, phase=1)) == "export g2 phase end"
    assert decode(asm.fetch(3, T(0), T(1), 7, imm=0x40000000)).imm == 0x40000007
    assert decode(asm.export(1)).opcode == EXPORT
    return "%d multipliers, 2000 words" % len(examples)


TESTS = [
    ("fma hand cases", test_fma_hand_cases),
    ("fma corner triples", test_fma_corners),
    ("fma random and directed", test_fma_random),
    ("fp16 round trip", test_fp16_round_trip),
    ("fp32 to fp16", test_fp32_to_fp16_corners),
    ("scalar wave", test_scalar_wave),
    ("fma wave", test_fma_wave),
    ("fetch wave", test_fetch_wave),
    ("wave errors", test_wave_errors),
    ("ring writes", test_ring_writes),
    ("decode helpers", test_decode_helpers),
]


def main():
    print("model self-test, seed %d" % SEED)
    passed = 0
    failed = 0
    for name, function in TESTS:
        start = time.time()
        try:
            detail = function()
        except AssertionError as error:
            failed += 1
            print("FAIL %-26s %s" % (name, error))
            continue
        passed += 1
        print("PASS %-26s %-30s %.2f s" % (name, detail, time.time() - start))
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
