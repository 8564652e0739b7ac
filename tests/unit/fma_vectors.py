#!/usr/bin/env python3
# FMA lane and FP16 converter test vectors

import argparse
import collections
import pathlib
import random
import struct

QUIET_NAN32 = 0x7FC00000
QUIET_NAN16 = 0x7E00
INFINITY32 = 0x7F800000
INFINITY16 = 0x7C00
ONE32 = 0x3F800000
NEGATIVE_ZERO32 = 0x80000000
MIN_NORMAL32 = 0x00800000
MAX_FINITE32 = 0x7F7FFFFF


def pack32(sign, exponent, fraction):
    return (sign << 31) | (exponent << 23) | fraction


def fields32(word):
    return word >> 31, (word >> 23) & 0xFF, word & 0x7FFFFF


def round_shift(value, shift):
    """Shift a non-negative integer right, rounding to nearest even."""
    if shift <= 0:
        return value << -shift, False
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    tie = remainder == half
    if remainder > half or (tie and quotient & 1):
        quotient += 1
    return quotient, tie


def fma_reference(a, b, c, neg_ab, neg_c):
    """Return the lane result and the set of cases that the vector hits."""
    a_sign, a_exponent, a_fraction = fields32(a)
    b_sign, b_exponent, b_fraction = fields32(b)
    c_sign, c_exponent, c_fraction = fields32(c)
    product_sign = a_sign ^ b_sign ^ neg_ab
    addend_sign = c_sign ^ neg_c
    cases = set()

    # Decode the operands, denormals as zeros
    def decode(exponent, fraction):
        if exponent == 0xFF:
            return ("nan" if fraction else "inf"), 0
        if exponent == 0:
            if fraction:
                cases.add("denormal input")
            return "zero", 0
        return "finite", (1 << 23) | fraction

    a_kind, a_significand = decode(a_exponent, a_fraction)
    b_kind, b_significand = decode(b_exponent, b_fraction)
    c_kind, c_significand = decode(c_exponent, c_fraction)

    # Handle NaN and infinity
    kinds = (a_kind, b_kind, c_kind)
    if "nan" in kinds:
        cases.add("nan input")
        return QUIET_NAN32, cases
    product_infinite = "inf" in (a_kind, b_kind)
    if product_infinite and "zero" in (a_kind, b_kind):
        cases.add("zero times infinity")
        return QUIET_NAN32, cases
    if product_infinite and c_kind == "inf" and product_sign != addend_sign:
        cases.add("infinity minus infinity")
        return QUIET_NAN32, cases
    if product_infinite:
        cases.add("infinite operand")
        return (product_sign << 31) | INFINITY32, cases
    if c_kind == "inf":
        cases.add("infinite operand")
        return (addend_sign << 31) | INFINITY32, cases

    # Form the exact sum in units of 2^-300
    product = a_significand * b_significand << (a_exponent + b_exponent)
    addend = c_significand << (c_exponent + 150)
    total = (-product if product_sign else product) + (-addend if addend_sign else addend)

    # Sign the exact zero
    if total == 0:
        if product == 0 and addend == 0:
            cases.add("zero operands")
            return (product_sign & addend_sign) << 31, cases
        cases.add("exact cancellation")
        return 0, cases

    # Round once to 24 bits with an unbounded exponent
    sign = 1 if total < 0 else 0
    magnitude = abs(total)
    if product and addend and magnitude.bit_length() < max(product, addend).bit_length() - 24:
        cases.add("massive cancellation")
    if product and addend and abs(product.bit_length() - addend.bit_length()) > 26:
        cases.add("exponent difference above 26")
    shift = magnitude.bit_length() - 24
    significand, tie = round_shift(magnitude, shift)
    if tie:
        cases.add("tie")
    if significand == 1 << 24:
        significand >>= 1
        shift += 1
    exponent = shift - 150

    # Apply the exponent range
    if exponent >= 0xFF:
        cases.add("overflow")
        return (sign << 31) | INFINITY32, cases
    if exponent <= 0:
        cases.add("flushed below 2^-126")
        return sign << 31, cases
    if exponent == 1 and significand == 1 << 23:
        cases.add("result 2^-126")
    return pack32(sign, exponent, significand & 0x7FFFFF), cases


def single_to_half_reference(word):
    sign, exponent, fraction = fields32(word)
    sign_bit = sign << 15
    if exponent == 0xFF:
        return QUIET_NAN16 if fraction else sign_bit | INFINITY16
    if exponent == 0:
        return sign_bit
    significand = (1 << 23) | fraction

    # Round into the subnormal range
    if exponent <= 112:
        quotient, _ = round_shift(significand, 126 - exponent)
        return sign_bit | quotient

    # Round a normal value, letting the carry reach the exponent
    quotient, _ = round_shift(significand, 13)
    half = ((exponent - 112) << 10) + quotient - (1 << 10)
    if half >= INFINITY16:
        return sign_bit | INFINITY16
    return sign_bit | half


def half_to_single_reference(half):
    sign = half >> 15
    exponent = (half >> 10) & 0x1F
    fraction = half & 0x3FF
    if exponent == 0x1F:
        return QUIET_NAN32 if fraction else (sign << 31) | INFINITY32
    if exponent == 0:
        if fraction == 0:
            return sign << 31
        length = fraction.bit_length()
        normal_fraction = (fraction - (1 << (length - 1))) << (24 - length)
        return pack32(sign, length + 102, normal_fraction)
    return pack32(sign, exponent + 112, fraction << 13)


def float_bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


class Generator:
    def __init__(self, seed):
        self.random = random.Random(seed)

    def fraction(self):
        pick = self.random.randrange(6)
        if pick == 0:
            return 0
        if pick == 1:
            return 0x7FFFFF
        if pick == 2:
            # Keep only a few leading fraction bits
            width = self.random.randrange(1, 24)
            return self.random.getrandbits(width) << (23 - width)
        if pick == 3:
            return 1 << self.random.randrange(23)
        return self.random.getrandbits(23)

    def operand(self, exponent):
        return pack32(self.random.getrandbits(1), exponent, self.fraction())

    def exponent_near(self, centre, spread):
        return min(254, max(1, centre + self.random.randint(-spread, spread)))

    def product_addend(self, distance_spread, product_exponent):
        """Draw a and b around a product exponent, and c at a distance from it."""
        a_exponent = self.random.randint(max(1, product_exponent - 126), min(254, product_exponent + 126))
        b_exponent = min(254, max(1, product_exponent + 127 - a_exponent))
        distance = self.random.randint(-distance_spread, distance_spread)
        c_exponent = self.exponent_near(a_exponent + b_exponent - 127 + distance, 0)
        return self.operand(a_exponent), self.operand(b_exponent), self.operand(c_exponent)

    def random_vector(self):
        pick = self.random.randrange(10)
        neg_ab = self.random.getrandbits(1)
        neg_c = self.random.getrandbits(1)
        if pick == 0:
            # Raw bit patterns
            a, b, c = (self.random.getrandbits(32) for _ in range(3))
        elif pick in (1, 2):
            # Close exponents, for cancellation
            a, b, c = self.product_addend(3, self.random.randint(1, 254))
        elif pick == 3:
            # Exponents up to the alignment limit and past it
            a, b, c = self.product_addend(110, self.random.randint(1, 254))
        elif pick == 4:
            # Results near 2^-126
            a, b, c = self.product_addend(26, self.random.randint(-20, 24))
        elif pick == 5:
            # Results near the overflow limit
            a, b, c = self.product_addend(26, self.random.randint(240, 258))
        elif pick == 6:
            # Remove the rounded product, leaving its rounding error
            a, b, _ = self.product_addend(0, self.random.randint(-30, 280))
            c = fma_reference(a, b, 0, 0, 0)[0]
            neg_c = neg_ab ^ 1
        elif pick == 7:
            # Multiply only, as FMUL does
            a, b, _ = self.product_addend(0, self.random.randint(-30, 280))
            c = NEGATIVE_ZERO32
            neg_c = 0
        elif pick == 8:
            # Add only, as FADD does
            a, _, c = self.product_addend(30, self.random.randint(1, 254))
            b = ONE32
        else:
            # Denormal, zero, infinite and NaN operands
            a, b, c = self.product_addend(30, self.random.randint(1, 254))
            specials = [0, 0, self.random.getrandbits(23), 0x7F800000, 0x7F800000 | self.random.getrandbits(23)]
            slot = self.random.randrange(3)
            value = self.random.choice(specials) | (self.random.getrandbits(1) << 31)
            if slot == 0:
                a = value
            elif slot == 1:
                b = value
            else:
                c = value
        return a, b, c, neg_ab, neg_c


def directed_fma_vectors():
    vectors = []
    zeros = [0, NEGATIVE_ZERO32, 0x00000001, 0x807FFFFF]
    specials = zeros + [INFINITY32, 0xFF800000, 0x7FC00000, 0xFF812345, 0x7F800001, ONE32, 0xBF800000]

    # Cross zeros, infinities and NaNs with every sign control
    for a in specials:
        for b in specials:
            for c in specials:
                for negations in range(4):
                    vectors.append((a, b, c, negations >> 1, negations & 1))

    # Land just below and at 2^-126
    tiny = [float_bits(2.0 ** -75), float_bits(2.0 ** -76), float_bits(2.0 ** -75) | 0x80000000]
    for a in tiny:
        for b in tiny:
            for c in (MIN_NORMAL32, MIN_NORMAL32 + 1, MIN_NORMAL32 | 0x80000000, 0x00FFFFFF):
                for negations in range(4):
                    vectors.append((a, b, c, negations >> 1, negations & 1))
    for a in (float_bits(2.0 ** -63), float_bits(1.5 * 2.0 ** -63), 0x1FFFFFFF, 0x1F800001):
        for b in (float_bits(2.0 ** -63), 0x1FFFFFFF, 0x20000000, 0x1F7FFFFF):
            vectors.append((a, b, 0, 0, 0))
            vectors.append((a, b, MIN_NORMAL32, 0, 1))

    # Overflow and the largest finite value
    for a in (MAX_FINITE32, 0x7F000000, 0x5F800000, 0x5F7FFFFF):
        for b in (ONE32, 0x40000000, 0x5F800000, 0x3F800001):
            for c in (0, MAX_FINITE32, 0x73800000, 0x73000000, 0x72800000):
                for negations in range(4):
                    vectors.append((a, b, c, negations >> 1, negations & 1))

    # Ties in additions, with even and odd results
    for low in range(0, 64):
        for distance in range(1, 27):
            a = pack32(0, 150, (low << 7) | 0x2AAA80)
            c = pack32(0, 150 - distance, 0x400000 | low)
            for negations in range(4):
                vectors.append((a, ONE32, c, negations >> 1, negations & 1))

    # Ties and near ties in products
    for low in range(1, 1 << 12, 37):
        a = pack32(0, 127, low << 11)
        b = pack32(0, 127, (low << 11) ^ 0x000800)
        vectors.append((a, b, 0, 0, 0))
        vectors.append((a, b, NEGATIVE_ZERO32, 1, 0))
    vectors.append((pack32(0, 127, 1 << 11), pack32(0, 127, 1 << 11), 0, 0, 0))

    # Cancel down to the last bits
    for fraction in (1, 2, 0x400000, 0x7FFFFF, 0x123456):
        a = pack32(0, 127, fraction)
        c = pack32(0, 127, fraction)
        vectors.append((a, ONE32, c, 0, 1))
        vectors.append((a, ONE32, c ^ 0x1, 0, 1))
        vectors.append((a, a, fma_reference(a, a, 0, 0, 0)[0], 0, 1))
    return vectors


def anticipation_vectors(generator, count):
    """Cancellation, power-of-two differences and sticky boundaries."""
    draw = generator.random
    vectors = []
    for _ in range(count):
        pick = draw.randrange(5)
        neg_ab = draw.getrandbits(1)
        if pick == 0:
            # Subtract a value a few units from the rounded product
            a, b, _ = generator.product_addend(0, draw.randint(2, 252))
            product = fma_reference(a, b, 0, 0, 0)[0]
            if product & 0x7F800000 in (0, 0x7F800000):
                continue
            c = product + draw.randint(-6, 6)
            if draw.randrange(4) == 0:
                c += draw.choice((-1, 1)) << 23
            vectors.append((a, b, c & 0xFFFFFFFF, neg_ab, neg_ab ^ 1))
        elif pick == 1:
            # Leave a power of two, or one either side of it
            width = draw.randint(1, 12)
            a = pack32(0, draw.randint(100, 150), draw.getrandbits(width) << (23 - width))
            b = pack32(0, draw.randint(100, 150), draw.getrandbits(24 - width) << (width - 1))
            product = fma_reference(a, b, 0, 0, 0)[0]
            if product & 0x7F800000 in (0, 0x7F800000):
                continue
            _, exponent, fraction = fields32(product)
            significand = ((1 << 23) | fraction) << 8
            difference = (1 << draw.randint(0, 31)) + draw.randint(-1, 1)
            significand += draw.choice((-1, 1)) * difference
            if significand <= 0:
                continue
            shift = significand.bit_length() - 24
            if shift < 0 or significand & ((1 << shift) - 1):
                continue
            c_exponent = exponent - 8 + shift
            if not 1 <= c_exponent <= 254:
                continue
            c = pack32(0, c_exponent, (significand >> shift) & 0x7FFFFF)
            vectors.append((a, b, c, neg_ab, neg_ab ^ 1))
        elif pick == 2:
            # Addend beside the product with a random significand
            a, b, _ = generator.product_addend(0, draw.randint(2, 252))
            _, exponent, _ = fields32(fma_reference(a, b, 0, 0, 0)[0])
            if not 2 <= exponent <= 253:
                continue
            c = pack32(0, exponent + draw.randint(-1, 1), draw.getrandbits(23))
            vectors.append((a, b, c, neg_ab, draw.getrandbits(1)))
        elif pick == 3:
            # Leave only the last one to three units of the exact product
            remainder = draw.randint(1, 3)
            a_significand = (1 << 23) | draw.getrandbits(23) | 1
            b_significand = remainder * pow(a_significand, -1, 1 << 24) % (1 << 24)
            if b_significand < 1 << 23:
                continue
            product = a_significand * b_significand
            scale = product.bit_length() - 24
            a_exponent = draw.randint(90, 160)
            b_exponent = draw.randint(90, 160)
            c_exponent = a_exponent + b_exponent - 150 + scale
            if not 1 <= c_exponent <= 254:
                continue
            a = pack32(0, a_exponent, a_significand & 0x7FFFFF)
            b = pack32(draw.getrandbits(1), b_exponent, b_significand & 0x7FFFFF)
            c = pack32(b >> 31, c_exponent, ((product - remainder) >> scale) & 0x7FFFFF)
            vectors.append((a, b, c, neg_ab, neg_ab ^ 1))
        else:
            # Addend shifted to either side of the sticky boundary
            a, b, _ = generator.product_addend(0, draw.randint(60, 200))
            trailing = draw.randint(0, 23)
            shift = 51 + trailing + draw.randint(-2, 2)
            c_exponent = ((a >> 23) & 0xFF) + ((b >> 23) & 0xFF) - 100 - shift
            if not 1 <= c_exponent <= 254:
                continue
            fraction = (draw.getrandbits(23) | 1) << trailing if trailing < 23 else 0
            c = pack32(draw.getrandbits(1), c_exponent, fraction & 0x7FFFFF)
            vectors.append((a, b, c, neg_ab, draw.getrandbits(1)))
    return vectors


def main():
    parser = argparse.ArgumentParser(description="Write the FMA lane and converter test vectors.")
    parser.add_argument("build", type=pathlib.Path, help="folder for the vector files")
    parser.add_argument("--seed", type=int, default=1, help="random seed")
    parser.add_argument("--count", type=int, default=100000, help="random FMA vectors")
    parser.add_argument("--anticipation", type=int, default=40000,
                        help="random vectors near cancellation and the sticky boundary")
    arguments = parser.parse_args()
    arguments.build.mkdir(parents=True, exist_ok=True)
    generator = Generator(arguments.seed)

    # Write the FMA vectors
    vectors = directed_fma_vectors()
    print(f"fma_vectors: {len(vectors)} directed FMA vectors, {arguments.count} random, seed {arguments.seed}")
    vectors += [generator.random_vector() for _ in range(arguments.count)]
    anticipation = anticipation_vectors(generator, arguments.anticipation)
    print(f"fma_vectors: {len(anticipation)} random vectors near cancellation and the sticky boundary")
    vectors += anticipation
    hits = collections.Counter()
    lines = [f"{len(vectors):034x}"]
    for a, b, c, neg_ab, neg_c in vectors:
        result, cases = fma_reference(a, b, c, neg_ab, neg_c)
        hits.update(cases)
        flags = (neg_ab << 1) | neg_c
        lines.append(f"{flags:02x}{a:08x}{b:08x}{c:08x}{result:08x}")
    (arguments.build / "fma.hex").write_text("\n".join(lines) + "\n")
    for case in sorted(hits):
        print(f"fma_vectors:   {hits[case]:7d} {case}")

    # Write the FP32 to FP16 vectors
    singles = [0, NEGATIVE_ZERO32, 0x00000001, 0x807FFFFF, INFINITY32, 0xFF800000, 0x7FC00000, 0xFF800001]
    singles += [float_bits(value) for value in (65504.0, 65519.0, 65520.0, -65520.0, 2.0 ** -14, 2.0 ** -24, 2.0 ** -25, 1.5 * 2.0 ** -25, 2.0 ** -26)]
    for exponent in range(100, 146):
        for fraction in (0, 0x001000, 0x002000, 0x003000, 0x7FF000, 0x7FFFFF, 0x000FFF, 0x001001):
            singles.append(pack32(0, exponent, fraction))
            singles.append(pack32(1, exponent, fraction))
    for _ in range(40000):
        singles.append(pack32(generator.random.getrandbits(1), generator.random.randint(98, 146), generator.fraction()))
    for _ in range(10000):
        singles.append(generator.random.getrandbits(32))
    lines = [f"{len(singles):012x}"] + [f"{word:08x}{single_to_half_reference(word):04x}" for word in singles]
    (arguments.build / "to_half.hex").write_text("\n".join(lines) + "\n")
    print(f"fma_vectors: {len(singles)} FP32 to FP16 vectors")

    # Write every FP16 to FP32 case
    lines = [f"{1 << 16:012x}"] + [f"{half:04x}{half_to_single_reference(half):08x}" for half in range(1 << 16)]
    (arguments.build / "to_single.hex").write_text("\n".join(lines) + "\n")
    print(f"fma_vectors: {1 << 16} FP16 to FP32 vectors")


if __name__ == "__main__":
    main()
