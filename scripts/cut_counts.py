#!/usr/bin/env python3
# ============================================================================
# cut_counts.py
# PROFILE_CUT counts against their two surviving mutants
# ============================================================================

import random
import sys

COUNT_MASK = 31
RESETS = 60
SEEDS = 40


def gray(value):
    return value ^ (value >> 1)


# Top mutant 11 leaves bit 4 of the Gray count out of bit 2 of its value
def taken_value(gray_count, mutant_11):
    value = 0
    for bit in range(5):
        bits = gray_count >> bit
        if mutant_11 and bit == 2:
            bits &= 0b011
        value |= (bin(bits).count("1") & 1) << bit
    return value


# Control mutant 111 inverts bit 1 of the written count at its increment
def written_next(written, mutant_111):
    if mutant_111:
        written ^= 2
    return (written + 1) & COUNT_MASK


def cut_sequence(profile_words, seed, mutant_11=False, mutant_111=False):
    chooser = random.Random(seed)
    written = dropped = taken = 0
    cuts = []

    for _ in range(RESETS):
        kind = chooser.choice(["whole", "untaken", "inside"])

        # Words written and taken before this host reset
        if kind == "inside":
            written_words = chooser.randint(1, profile_words - 1)
            untaken = chooser.randint(0, min(17, written_words))
        else:
            written_words = profile_words
            untaken = 0 if kind == "whole" else chooser.randint(1, 17)
        for _ in range(written_words):
            written = written_next(written, mutant_111)
        taken = (taken + written_words - untaken) & COUNT_MASK

        # Between profiles the counts decide; inside one the discard path cuts
        seen = taken_value(gray(taken), mutant_11)
        if kind == "inside":
            cuts.append(True)
        else:
            cuts.append(((written - dropped - seen) & COUNT_MASK) != 0)
        dropped = (written - seen) & COUNT_MASK

    return cuts


def mutants_alike(profile_words):
    for seed in range(SEEDS):
        design = cut_sequence(profile_words, seed)
        if design != cut_sequence(profile_words, seed, mutant_11=True):
            return False
        if design != cut_sequence(profile_words, seed, mutant_111=True):
            return False
    return True


def main():
    status = 0

    # Whole profiles of both designs
    for profile_words in (8192, 4096):
        alike = mutants_alike(profile_words)
        print(f"{profile_words} words a profile: mutants {'alike' if alike else 'differ'}")
        if not alike:
            status = 1

    # A length that is not a multiple of 32 must tell them apart
    alike = mutants_alike(8191)
    print(f"8191 words a profile: mutants {'alike' if alike else 'differ'} (must differ)")
    if alike:
        status = 1

    print("CUT_COUNTS PASS" if status == 0 else "CUT_COUNTS FAIL")
    return status


if __name__ == "__main__":
    sys.exit(main())
