#!/usr/bin/env python3
# Twiddle multiplier bench vectors from the reference model

import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.append(str(ROOT / "model"))

import nizwa_model as model  # noqa: E402

STAGES = (1, 3, 5)
CORNERS = (32767, -32768, -32767, 16384, -16384, 1, -1, 0)
RANDOM_CASES = 24
TIE_TRIES = 200000


# Take each position's factor from the model's own stages, by a multiply that returns its factor
def stage_factors():
    real_multiply = model.multiply
    model.multiply = lambda x, w: ("factor", w)
    try:
        zeros = [(0, 0)] * 128
        outputs = {
            1: model.ifft_stage_radix2(zeros),
            3: model.ifft_stage_rotated(zeros, 16, 64),
            5: model.ifft_stage_rotated(zeros, 4, 16),
        }
    finally:
        model.multiply = real_multiply
    unit = model.twiddle(0, 1)
    factors = {}
    for stage, values in outputs.items():
        factors[stage] = [value[1] if value[0] == "factor" else unit for value in values]
    return factors


# Find inputs whose real or imaginary sum is an exact tie, with an even and an odd quotient
def tie_cases(rng, factor):
    wanted = {("real", 0), ("real", 1), ("imag", 0), ("imag", 1)}
    found = []
    for _ in range(TIE_TRIES):
        if not wanted:
            break
        x = (rng.randint(-32768, 32767), rng.randint(-32768, 32767))
        sums = {"real": x[0] * factor[0] - x[1] * factor[1], "imag": x[0] * factor[1] + x[1] * factor[0]}
        for part, value in sums.items():
            key = (part, (value >> 10) & 1)
            if value & 1023 == 512 and key in wanted:
                wanted.discard(key)
                found.append(x)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    factors = stage_factors()

    # Write every position's factor, then the first position of each distinct factor
    with open(out / "factors.hex", "w") as handle:
        for stage in STAGES:
            for real, imag in factors[stage]:
                handle.write(f"{real & 0xfff:03x}{imag & 0xfff:03x}\n")
    sweeps = []
    for index, stage in enumerate(STAGES):
        seen = set()
        for position, factor in enumerate(factors[stage]):
            if factor not in seen:
                seen.add(factor)
                sweeps.append((index, position))
    with open(out / "sweeps.hex", "w") as handle:
        for index, position in sweeps:
            handle.write(f"{index:01x}{position:02x}\n")

    # Write complex products on corners, ties and random inputs, for each distinct factor
    cases = []
    ties = 0
    for index, position in sweeps:
        factor = factors[STAGES[index]][position]
        inputs = [(a, b) for a in CORNERS for b in CORNERS]
        found = tie_cases(rng, factor)
        ties += len(found)
        inputs += found
        inputs += [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(RANDOM_CASES)]
        for x in inputs:
            real, imag = model.multiply(x, factor)
            cases.append((index, position, x, (real, imag)))
    with open(out / "products.hex", "w") as handle:
        for index, position, x, y in cases:
            handle.write(f"{index:01x}{position:02x}{x[0] & 0xffff:04x}{x[1] & 0xffff:04x}"
                         f"{y[0] & 0xffff:04x}{y[1] & 0xffff:04x}\n")
    with open(out / "count.hex", "w") as handle:
        handle.write(f"{len(sweeps):08x}\n{len(cases):08x}\n")
    print(f"wrote {len(sweeps)} distinct factors and {len(cases)} products ({ties} ties) to {out}")


if __name__ == "__main__":
    main()
