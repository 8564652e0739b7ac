# Shader slice floating point

QUIET_NAN32 = 0x7FC00000
QUIET_NAN16 = 0x7E00
INFINITY32 = 0x7F800000
INFINITY16 = 0x7C00
ONE32 = 0x3F800000
NEGATIVE_ZERO32 = 0x80000000


def split32(x):
    return (x >> 31) & 1, (x >> 23) & 0xFF, x & 0x7FFFFF


def is_nan32(x):
    return (x & 0x7F800000) == 0x7F800000 and (x & 0x7FFFFF) != 0


def round_nearest_even(magnitude, shift):
    if shift <= 0:
        return magnitude << -shift
    quotient = magnitude >> shift
    remainder = magnitude & ((1 << shift) - 1)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def fma32(a, b, c, neg_ab=0, neg_c=0):
    sign_a, exponent_a, fraction_a = split32(a)
    sign_b, exponent_b, fraction_b = split32(b)
    sign_c, exponent_c, fraction_c = split32(c)
    sign_p = sign_a ^ sign_b ^ (neg_ab & 1)
    sign_c ^= neg_c & 1

    # NaN inputs
    if is_nan32(a) or is_nan32(b) or is_nan32(c):
        return QUIET_NAN32

    # Flush denormal inputs
    zero_a = exponent_a == 0
    zero_b = exponent_b == 0
    zero_c = exponent_c == 0
    infinite_a = exponent_a == 0xFF
    infinite_b = exponent_b == 0xFF
    infinite_c = exponent_c == 0xFF

    # Infinities
    infinite_p = infinite_a or infinite_b
    if infinite_p and (zero_a or zero_b):
        return QUIET_NAN32
    if infinite_p and infinite_c and sign_p != sign_c:
        return QUIET_NAN32
    if infinite_p:
        return (sign_p << 31) | INFINITY32
    if infinite_c:
        return (sign_c << 31) | INFINITY32

    # Zero operands
    zero_p = zero_a or zero_b
    if zero_p and zero_c:
        return (sign_p & sign_c) << 31
    if zero_p:
        return (sign_c << 31) | (exponent_c << 23) | fraction_c

    # Form the exact sum in units of 2^-300
    # The product of two normals is at least 2^-252, so every term is then an
    # integer and the sum needs no sticky bit.
    product = ((1 << 23) | fraction_a) * ((1 << 23) | fraction_b)
    product <<= exponent_a + exponent_b - 254 - 46 + 300
    if sign_p:
        product = -product
    total = product
    if not zero_c:
        addend = ((1 << 23) | fraction_c) << (exponent_c - 127 - 23 + 300)
        total += -addend if sign_c else addend

    if total == 0:
        return 0
    sign = 1 if total < 0 else 0
    magnitude = abs(total)

    # Round to 24 bits with an unbounded exponent
    shift = magnitude.bit_length() - 24
    significand = round_nearest_even(magnitude, shift)
    if significand >> 24:
        significand >>= 1
        shift += 1
    exponent = shift + 23 - 300 + 127

    # Flush tiny results and saturate to infinity
    if exponent < 1:
        return sign << 31
    if exponent > 254:
        return (sign << 31) | INFINITY32
    return (sign << 31) | (exponent << 23) | (significand & 0x7FFFFF)


def fp32_to_fp16(x):
    sign, exponent, fraction = split32(x)

    # Specials and flushed denormals
    if exponent == 0xFF:
        return QUIET_NAN16 if fraction else (sign << 15) | INFINITY16
    if exponent == 0:
        return sign << 15

    # Round to the FP16 quantum of this binade
    # Below 2^-14 the quantum stays at 2^-24, which yields subnormals. A carry
    # out of the fraction moves into the exponent field by the addition below.
    unbiased = exponent - 127
    significand = (1 << 23) | fraction
    if unbiased >= -14:
        rounded = round_nearest_even(significand, 13)
        bits = ((unbiased + 15) << 10) + rounded - (1 << 10)
    else:
        shift = 126 - exponent
        rounded = round_nearest_even(significand, shift) if shift < 64 else 0
        bits = rounded

    if bits >= INFINITY16:
        bits = INFINITY16
    return (sign << 15) | bits


def fp16_to_fp32(h):
    sign = (h >> 15) & 1
    exponent = (h >> 10) & 0x1F
    fraction = h & 0x3FF

    # Specials and zeros
    if exponent == 0x1F:
        return QUIET_NAN32 if fraction else (sign << 31) | INFINITY32
    if exponent == 0 and fraction == 0:
        return sign << 31

    # Normalize FP16 subnormals
    if exponent == 0:
        width = fraction.bit_length()
        exponent32 = width + 102
        fraction32 = (fraction << (24 - width)) & 0x7FFFFF
    else:
        exponent32 = exponent + 112
        fraction32 = fraction << 13
    return (sign << 31) | (exponent32 << 23) | fraction32
