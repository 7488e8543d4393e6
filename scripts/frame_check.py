#!/usr/bin/env python3
"""Frame check of the sent samples against IEEE Std 802.15.4g-2012 option 1"""
import argparse
import sys

import numpy as np

SLOT = 640
STF_SLOTS = 4
FIRST_PSDU_SLOT = 9

# Pilot sets of the standard's clause 18.2 for option 1
PILOT_SETS = [
    {-38, -26, -14, -2, 10, 22, 34, 46}, {-46, -34, -22, -10, 2, 14, 26, 38}, {-42, -30, -18, -6, 6, 18, 30, 42},
    {-50, -38, -26, -14, -2, 10, 22, 50}, {-46, -34, -22, -10, 2, 14, 34, 46}, {-42, -30, -18, -6, 6, 18, 26, 38},
    {-50, -38, -26, -14, -2, 30, 42, 50}, {-46, -34, -22, -10, 10, 22, 34, 46}, {-42, -30, -18, -6, 2, 14, 26, 38},
    {-50, -38, -26, 6, 18, 30, 42, 50}, {-46, -34, -14, -2, 10, 22, 34, 46}, {-42, -30, -22, -10, 2, 14, 26, 38},
    {-50, -18, -6, 6, 18, 30, 42, 50},
]
ACTIVE = np.array([k for k in range(-52, 53) if k != 0])


def read_samples(path):
    # Read 12-bit I and Q pairs, skipping the banner
    samples = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("//") or line.startswith("#"):
                continue
            if len(line) != 6:
                raise ValueError(f"{path}:{number}: unread line '{line}'")
            i, q = int(line[:3], 16), int(line[3:], 16)
            samples.append(complex(i - 4096 * (i >> 11), q - 4096 * (q >> 11)))
    return np.array(samples)


def check_stf(samples):
    failures = []

    # Take one STF period at the output rate, bin k being subcarrier k
    energy = np.abs(np.fft.fft(samples[SLOT:SLOT + 512])) ** 2
    total = energy.sum()
    on_eight = energy[0::8].sum() / total
    on_odd_four = energy[4::8].sum() / total
    print(f"frame check: STF {100 * on_eight:.3f}% of the energy on multiples of 8, "
          f"{100 * on_odd_four:.4f}% on odd multiples of 4")
    if on_eight < 0.999 or on_odd_four > 1e-4:
        failures.append("STF energy off the standard's tones")

    # Compare the fourth STF slot with the third, away from the filters' reach
    third = samples[2 * SLOT:3 * SLOT]
    fourth = samples[3 * SLOT:4 * SLOT]
    same = np.abs(fourth[40:360] - third[40:360]).max()
    negated = np.abs(fourth[420:620] + third[420:620]).max()
    print(f"frame check: fourth STF slot against the third, first half off by {same:.0f}, "
          f"second half off its negation by {negated:.0f}")
    if same > 0:
        failures.append("fourth STF slot differs from the third in its first half")
    if negated > 0:
        failures.append("fourth STF slot is not the third negated in its second half")
    return failures


def slot_pilots(samples, slot):
    # Take OFDM samples 20 to 147 of the slot at the base rate and find the linear phase that brings the data
    # tones closest to 45 degrees; the pilots are the tones nearer the real axis than 45 degrees
    base = samples[slot * SLOT:(slot + 1) * SLOT:4][20:148]
    spectrum = np.fft.fft(base)[ACTIVE % 128]

    def spread(delay):
        turned = spectrum * np.exp(2j * np.pi * ACTIVE * delay / 128)
        offset = np.abs(((np.degrees(np.angle(turned)) - 45 + 180) % 360) - 180)
        return np.sort(offset)[:88].sum(), turned

    coarse = min(np.arange(-20.0, 20.0, 0.05), key=lambda delay: spread(delay)[0])
    fine = min(np.arange(coarse - 0.1, coarse + 0.1, 0.002), key=lambda delay: spread(delay)[0])
    angles = np.degrees(np.angle(spread(fine)[1]))
    to_data = np.abs(((angles - 45 + 180) % 360) - 180)
    to_real = np.minimum(np.abs(((angles + 180) % 360) - 180), np.abs((angles % 360) - 180))
    pilots = to_real < to_data
    return set(int(k) for k in ACTIVE[pilots]), int(np.sum(to_data < 5))


def check_pilots(samples, slots):
    failures = []
    sets = []
    for slot in range(FIRST_PSDU_SLOT + 1, FIRST_PSDU_SLOT + 1 + slots):
        pilots, on_data = slot_pilots(samples, slot)
        number = next((n for n, pilot_set in enumerate(PILOT_SETS) if pilot_set == pilots), None)
        print(f"frame check: slot {slot}: {on_data} tones at 45 degrees, pilots {sorted(pilots)}, "
              f"{'set ' + str(number + 1) if number is not None else 'no standard set'}")
        if number is None:
            failures.append(f"slot {slot} has no standard pilot set")
        sets.append(number)
    for slot, (first, second) in enumerate(zip(sets, sets[1:]), FIRST_PSDU_SLOT + 1):
        if first is not None and second is not None and second != (first + 1) % 13:
            failures.append(f"slot {slot + 1} takes set {second + 1} after set {first + 1}")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Check a frame's STF and pilots in its sent samples.")
    parser.add_argument("--stf", help="samples of a frame sent without clipping")
    parser.add_argument("--pilots", help="samples of a frame whose scrambled data bits are all 1")
    parser.add_argument("--slots", type=int, default=4, help="inner PSDU slots to check")
    options = parser.parse_args()
    if not options.stf and not options.pilots:
        print("frame check: FAIL, no samples given")
        return 1
    failures = []
    try:
        if options.stf:
            failures += check_stf(read_samples(options.stf))
        if options.pilots:
            failures += check_pilots(read_samples(options.pilots), options.slots)
    except (OSError, ValueError, IndexError) as error:
        print(f"frame check: FAIL, {error}")
        return 1
    for failure in failures:
        print(f"frame check: {failure}")
    if failures:
        print(f"frame check: FAIL, {len(failures)} findings")
        return 1
    print("frame check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
