#!/usr/bin/env python3
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

import cfu_model  # noqa: E402
import fp32  # noqa: E402


def pivots(count, seed):
    rng = random.Random(seed)
    values = list(cfu_model.DIRECTED_PIVOTS)

    # every seed table entry, in the lowest, middle and highest binades
    for exponent in (1, 2, 126, 127, 253, 254):
        for index in range(64):
            values.append(fp32.pack(0, exponent, (index << 17) | rng.getrandbits(17)))

    for _ in range(count):
        values.append(fp32.pack(0, rng.randint(1, 254), rng.getrandbits(23)))

    # negative, zero, subnormal, infinite and NaN pivots
    for _ in range(count // 50):
        values.append(fp32.random_special(rng))
        values.append(fp32.pack(1, rng.randint(1, 254), rng.getrandbits(23)))
    return values


def main():
    parser = argparse.ArgumentParser(prog="rsqrt_vectors.py")
    parser.add_argument("--count", type=int, default=100000)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    for x in pivots(arguments.count, arguments.seed):
        r, error = cfu_model.rsqrt(x)
        print(f"{x:08x} {r:08x} {int(error)}")


if __name__ == "__main__":
    main()
