#!/usr/bin/env python3
import argparse
import random
import struct
import sys

CANONICAL_NAN = 0x7FC00000
POSITIVE_INFINITY = 0x7F800000
NEGATIVE_INFINITY = 0xFF800000
SIGN_BIT = 0x80000000
ONE = 0x3F800000
HALF = 0x3F000000
ONE_AND_HALF = 0x3FC00000


# FIELDS AND CLASSES

def sign_of(x):
    return x >> 31


def exponent_field(x):
    return (x >> 23) & 0xFF


def fraction_field(x):
    return x & 0x7FFFFF


def is_nan(x):
    return exponent_field(x) == 0xFF and fraction_field(x) != 0


def is_infinity(x):
    return exponent_field(x) == 0xFF and fraction_field(x) == 0


def is_zero_after_flush(x):
    return exponent_field(x) == 0


def flush_input(x):
    if exponent_field(x) == 0:
        return x & SIGN_BIT
    return x


def negate(x):
    return x ^ SIGN_BIT


# ROUNDING

def round_and_pack(sign, magnitude, scale):
    # Value is (-1)^sign * magnitude * 2^scale with magnitude > 0.
    width = magnitude.bit_length()
    if width > 24:
        shift = width - 24
        significand = magnitude >> shift
        remainder = magnitude & ((1 << shift) - 1)
        halfway = 1 << (shift - 1)
        if remainder > halfway or (remainder == halfway and significand & 1):
            significand += 1
            if significand == 1 << 24:
                significand >>= 1
                shift += 1
        scale += shift
    else:
        significand = magnitude << (24 - width)
        scale -= 24 - width

    exponent = scale + 23
    if exponent < -126:
        return sign << 31
    if exponent > 127:
        return (sign << 31) | POSITIVE_INFINITY
    return (sign << 31) | ((exponent + 127) << 23) | (significand - (1 << 23))


def unpack_normal(x):
    return (x >> 23) & 0xFF, (1 << 23) | fraction_field(x)


# OPERATIONS

def add(a, b):
    a &= 0xFFFFFFFF
    b &= 0xFFFFFFFF
    if is_nan(a) or is_nan(b):
        return CANONICAL_NAN

    if is_infinity(a) and is_infinity(b):
        if sign_of(a) != sign_of(b):
            return CANONICAL_NAN
        return a
    if is_infinity(a):
        return a
    if is_infinity(b):
        return b

    a = flush_input(a)
    b = flush_input(b)
    if is_zero_after_flush(a) and is_zero_after_flush(b):
        return a & b
    if is_zero_after_flush(a):
        return b
    if is_zero_after_flush(b):
        return a

    exponent_a, significand_a = unpack_normal(a)
    exponent_b, significand_b = unpack_normal(b)
    low = min(exponent_a, exponent_b)
    value_a = significand_a << (exponent_a - low)
    value_b = significand_b << (exponent_b - low)
    if sign_of(a):
        value_a = -value_a
    if sign_of(b):
        value_b = -value_b

    total = value_a + value_b
    if total == 0:
        return 0
    return round_and_pack(1 if total < 0 else 0, abs(total), low - 127 - 23)


def sub(a, b):
    return add(a, negate(b & 0xFFFFFFFF))


def mul(a, b):
    a &= 0xFFFFFFFF
    b &= 0xFFFFFFFF
    if is_nan(a) or is_nan(b):
        return CANONICAL_NAN

    sign = sign_of(a) ^ sign_of(b)
    a = flush_input(a)
    b = flush_input(b)
    if is_infinity(a) or is_infinity(b):
        if is_zero_after_flush(a) or is_zero_after_flush(b):
            return CANONICAL_NAN
        return (sign << 31) | POSITIVE_INFINITY
    if is_zero_after_flush(a) or is_zero_after_flush(b):
        return sign << 31

    exponent_a, significand_a = unpack_normal(a)
    exponent_b, significand_b = unpack_normal(b)
    scale = exponent_a + exponent_b - 2 * 127 - 46
    return round_and_pack(sign, significand_a * significand_b, scale)


# HOST FLOAT CONVERSION

def to_float(x):
    return struct.unpack("<f", struct.pack("<I", x & 0xFFFFFFFF))[0]


def from_float(value):
    # Rounds a host double to the nearest FP32 value, overflow included.
    try:
        return struct.unpack("<I", struct.pack("<f", value))[0]
    except OverflowError:
        return POSITIVE_INFINITY if value > 0 else NEGATIVE_INFINITY


def from_scaled_integer(numerator, scale):
    # Exact FP32 for numerator * 2^scale (rounded if it needs more than 24 bits).
    if numerator == 0:
        return 0
    return round_and_pack(1 if numerator < 0 else 0, abs(numerator), scale)


def pack(sign, exponent, fraction):
    return (sign << 31) | ((exponent & 0xFF) << 23) | (fraction & 0x7FFFFF)


# VECTOR GENERATION

def random_normal(rng, exponent_low=1, exponent_high=254):
    return pack(rng.getrandbits(1), rng.randint(exponent_low, exponent_high), rng.getrandbits(23))


def random_special(rng):
    kind = rng.randrange(6)
    sign = rng.getrandbits(1)
    if kind == 0:
        return sign << 31
    if kind == 1:
        return pack(sign, 0, rng.randint(1, 0x7FFFFF))
    if kind == 2:
        return pack(sign, 0xFF, 0)
    if kind == 3:
        return pack(sign, 0xFF, rng.randint(1, 0x7FFFFF))
    if kind == 4:
        return CANONICAL_NAN
    return pack(sign, 0, 1)


def add_operands(rng, category):
    if category == "normal":
        return random_normal(rng), random_normal(rng)
    if category == "close_exponents":
        a = random_normal(rng, 2, 253)
        shift = rng.randint(-3, 3)
        return a, pack(rng.getrandbits(1), exponent_field(a) + shift, rng.getrandbits(23))
    if category == "overflow":
        sign = rng.getrandbits(1)
        a = pack(sign, rng.randint(252, 254), rng.getrandbits(23) | 0x700000)
        b = pack(sign, rng.randint(250, 254), rng.getrandbits(23))
        return a, b
    if category == "underflow":
        a = random_normal(rng, 1, 3)
        b = pack(sign_of(a) ^ 1, rng.randint(1, 3), rng.getrandbits(23))
        return a, b
    if category == "cancellation":
        a = random_normal(rng, 1, 254)
        b = negate(a)
        fraction = (fraction_field(b) ^ rng.getrandbits(rng.randint(0, 6))) & 0x7FFFFF
        return a, pack(sign_of(b), exponent_field(b), fraction)
    if category == "tie":
        # b is half an ulp of a, or one and a half.
        a = random_normal(rng, 30, 220)
        if rng.getrandbits(1):
            b = pack(rng.getrandbits(1), exponent_field(a) - 24, 0)
        else:
            b = pack(rng.getrandbits(1), exponent_field(a) - 23, 0x400000)
        return a, b
    if category == "zero":
        return rng.getrandbits(1) << 31, rng.choice([rng.getrandbits(1) << 31, random_normal(rng)])
    if category == "subnormal":
        return pack(rng.getrandbits(1), 0, rng.randint(1, 0x7FFFFF)), rng.choice(
            [random_normal(rng, 1, 4), pack(rng.getrandbits(1), 0, rng.randint(1, 0x7FFFFF)), 0, SIGN_BIT])
    if category == "special":
        return random_special(rng), rng.choice([random_special(rng), random_normal(rng)])
    raise ValueError(category)


def mul_operands(rng, category):
    if category == "normal":
        return random_normal(rng, 64, 190), random_normal(rng, 64, 190)
    if category == "wide":
        return random_normal(rng), random_normal(rng)
    if category == "overflow":
        a = random_normal(rng, 190, 254)
        total = 127 + 127 + rng.randint(-1, 1)
        return a, pack(rng.getrandbits(1), total - exponent_field(a), rng.getrandbits(23))
    if category == "underflow":
        # Exponent fields summing to 0 or 1 place the product at 2^-127 or 2^-126.
        a = random_normal(rng, 1, 126)
        total = 127 + rng.randint(-128, -125) + 127
        field = total - exponent_field(a)
        if not 1 <= field <= 254:
            field = 1
        return a, pack(rng.getrandbits(1), field, rng.getrandbits(23))
    if category == "boundary":
        # (1 + 2^-i) * (1 - 2^-i) lands just below 2^-126 or 2^-125.
        i = rng.randint(1, 23)
        field_a = rng.randint(1, 126)
        field_b = 127 - field_a + rng.randint(0, 1)
        a = pack(rng.getrandbits(1), field_a, 1 << (23 - i))
        b = pack(rng.getrandbits(1), field_b, (1 << 23) - (1 << (24 - i)))
        return a, b
    if category == "tie":
        i = rng.randint(0, 22)
        a = pack(rng.getrandbits(1), rng.randint(64, 190), 1 << i)
        b = pack(rng.getrandbits(1), rng.randint(64, 190), 1 << (22 - i))
        return a, b
    if category == "zero":
        return rng.getrandbits(1) << 31, rng.choice([rng.getrandbits(1) << 31, random_normal(rng)])
    if category == "subnormal":
        return pack(rng.getrandbits(1), 0, rng.randint(1, 0x7FFFFF)), rng.choice(
            [random_normal(rng), pack(rng.getrandbits(1), 0xFF, 0)])
    if category == "special":
        return random_special(rng), rng.choice([random_special(rng), random_normal(rng)])
    raise ValueError(category)


DIRECTED_PRODUCT = (0x20000800, 0x1FFFF000)

CATEGORIES = {
    "add": ["normal", "close_exponents", "overflow", "underflow", "cancellation", "tie",
            "zero", "subnormal", "special"],
    "sub": ["normal", "close_exponents", "overflow", "underflow", "cancellation", "tie",
            "zero", "subnormal", "special"],
    "mul": ["normal", "wide", "overflow", "underflow", "boundary", "tie", "zero",
            "subnormal", "special"],
}


def vectors(operation, count, seed):
    rng = random.Random(seed)
    function = {"add": add, "sub": sub, "mul": mul}[operation]
    maker = mul_operands if operation == "mul" else add_operands
    categories = CATEGORIES[operation]
    result = []
    if operation == "mul":
        directed = [DIRECTED_PRODUCT, (DIRECTED_PRODUCT[1], DIRECTED_PRODUCT[0]),
                    (DIRECTED_PRODUCT[0] | SIGN_BIT, DIRECTED_PRODUCT[1])]
        for a, b in directed[:count]:
            result.append((a, b, function(a, b)))
    while len(result) < count:
        a, b = maker(rng, categories[len(result) % len(categories)])
        if rng.getrandbits(1):
            a, b = b, a
        result.append((a, b, function(a, b)))
    return result


def main(argv):
    parser = argparse.ArgumentParser(prog="fp32.py")
    commands = parser.add_subparsers(dest="command", required=True)
    vector_parser = commands.add_parser("vectors")
    vector_parser.add_argument("--op", choices=["add", "sub", "mul"], required=True)
    vector_parser.add_argument("--count", type=int, default=1000)
    vector_parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args(argv)

    for a, b, y in vectors(arguments.op, arguments.count, arguments.seed):
        print(f"{a:08x} {b:08x} {y:08x}")


if __name__ == "__main__":
    main(sys.argv[1:])
