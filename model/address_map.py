#!/usr/bin/env python3
"""Line address to bank, set and tag, and the check that every bank set is reachable."""

import argparse
import random
import sys

LINE_ADDRESS_BITS = 46
BITMAP_BITS = 64
SETS = 256
SET_BITS = 8
GRANULARITY_NAMES = ["256 B", "512 B", "1 KB", "2 KB", "4 KB"]


def power_of_two_exponent(banks):
    exponent = 0
    while banks % 2 == 0:
        banks //= 2
        exponent += 1
    return exponent


def locate(line, code, banks, set_base=None):
    """Return (bank, set, tag, bit) for a 64-byte line address."""
    if set_base is None:
        set_base = power_of_two_exponent(banks)
    granule = line >> (2 + code)
    bit = granule & (BITMAP_BITS - 1)
    region = granule >> 6
    bank = region % banks
    set_index = (region >> set_base) & (SETS - 1)
    tag = region >> (set_base + SET_BITS)
    return bank, set_index, tag, bit


def rebuild_region(bank, set_index, tag, banks):
    # The low bits below the set are the bank number modulo the power-of-two factor.
    exponent = power_of_two_exponent(banks)
    low = bank & ((1 << exponent) - 1)
    return (tag << (exponent + SET_BITS)) | (set_index << exponent) | low


def region_bits(code):
    return LINE_ADDRESS_BITS - (2 + code) - 6


def check(banks, code, set_base, generator, samples):
    """Return a list of failure messages for one bank count and granularity."""
    failures = []
    shift = 2 + code + 6
    top = 1 << region_bits(code)

    # Bank and set reach their period after banks * 256 regions, so two periods
    # from several bases cover every pair that can be reached.
    period = banks * SETS
    bases = [0, generator.randrange(top - 2 * period), top - 2 * period]
    for base in bases:
        seen = {}
        for region in range(base, base + 2 * period):
            offset = generator.randrange(1 << shift)
            bank, set_index, _, _ = locate((region << shift) | offset, code, banks, set_base)
            seen[(bank, set_index)] = seen.get((bank, set_index), 0) + 1
        for bank in range(banks):
            reached = sum(1 for set_index in range(SETS) if (bank, set_index) in seen)
            if reached != SETS:
                failures.append(
                    f"bank {bank} reaches {reached} of {SETS} sets "
                    f"(regions from {base:#x})")
                break
        counts = set(seen.values())
        if not failures and counts != {2}:
            failures.append(f"bank sets are not used evenly, counts {sorted(counts)}")
        if failures:
            break

    # round trip over the whole address space
    for _ in range(samples):
        line = generator.randrange(1 << LINE_ADDRESS_BITS)
        bank, set_index, tag, bit = locate(line, code, banks, set_base)
        rebuilt = rebuild_region(bank, set_index, tag, banks)
        if (rebuilt << 6) | bit != line >> (2 + code):
            failures.append(
                f"line {line:#x}: region {line >> shift:#x} rebuilds as {rebuilt:#x} "
                f"from bank {bank}, set {set_index}, tag {tag:#x}")
            break
        if tag >= 1 << (region_bits(code) - SET_BITS - power_of_two_exponent(banks)):
            failures.append(f"line {line:#x}: tag {tag:#x} is wider than its field")
            break

    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--banks", type=int, nargs="+", default=list(range(12, 17)))
    parser.add_argument("--set-base", type=int, default=None,
                        help="low region bit of the set (default: the power-of-two exponent of NUM_BANKS)")
    parser.add_argument("--samples", type=int, default=20000)
    parser.add_argument("--seed", type=int, default=1)
    options = parser.parse_args()

    failed = 0
    print(f"{'NUM_BANKS':>9}  {'set bits':>8}  {'tag bits':>8}  granularities")
    for banks in options.banks:
        exponent = power_of_two_exponent(banks)
        set_base = exponent if options.set_base is None else options.set_base
        results = []
        for code, name in enumerate(GRANULARITY_NAMES):
            generator = random.Random(options.seed * 1000 + banks * 10 + code)
            failures = check(banks, code, set_base, generator, options.samples)
            if failures:
                failed += 1
                for message in failures:
                    print(f"FAIL NUM_BANKS {banks}, granularity {name}, set bits "
                          f"[{set_base + SET_BITS - 1}:{set_base}]: {message}")
            results.append("ok" if not failures else "FAIL")
        widest = region_bits(0) - SET_BITS - exponent
        narrowest = region_bits(4) - SET_BITS - exponent
        set_field = f"[{set_base + SET_BITS - 1}:{set_base}]"
        print(f"{banks:>9}  {set_field:>8}  {f'{widest}..{narrowest}':>8}  " + " ".join(results))

    if failed:
        print(f"address map: FAIL, {failed} bank count and granularity pairs")
        return 1
    print("address map: PASS, every bank reaches all 256 sets and every region rebuilds exactly")
    return 0


if __name__ == "__main__":
    sys.exit(main())
