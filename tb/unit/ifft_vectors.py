#!/usr/bin/env python3
# IFFT bench vectors from the reference model

import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.append(str(ROOT / "model"))

import nizwa_model as model  # noqa: E402

# Idle cycles before a symbol: 0 is back to back, 138 and more let the pipeline drain
GAPS = (0, 0, 0, 1, 2, 7, 60, 64, 65, 127, 128, 136, 137, 138, 150, 300)

# Multiplies per twiddle stage, in the order the model calls them
STAGE_PRODUCTS = ((1, 64), (3, 128), (5, 128))

TOP = 32767
BOTTOM = -32768


def single_bin(k, value=(16384, 0)):
    tones = [(0, 0)] * 128
    tones[k] = value
    return tones


def directed():
    symbols = [
        ("DC", single_bin(0), 0),
        ("bin 1", single_bin(1), 0),
        ("bin 64", single_bin(64, (-16384, 16384)), 3),
        ("bin 127", single_bin(127, (0, -16384)), 0),
        ("full scale positive", [(TOP, TOP)] * 128, 200),
        ("full scale negative", [(BOTTOM, BOTTOM)] * 128, 0),
        ("mixed full scale", [((BOTTOM, TOP)[k & 1], (TOP, BOTTOM)[(k >> 1) & 1]) for k in range(128)], 1),
        ("negative imaginary", [(0, BOTTOM)] * 128, 139),
    ]
    return symbols


def full_scale(rng):
    # Drive the first stage's difference, and so every product after it, to both rails
    symbols = [
        ("full scale differences", [(TOP, BOTTOM)] * 64 + [(BOTTOM, TOP)] * 64, None),
        ("most negative differences", [(BOTTOM, BOTTOM)] * 64 + [(TOP, TOP)] * 64, None),
        ("most negative real, full scale imaginary", [(BOTTOM, TOP)] * 64 + [(TOP, BOTTOM)] * 64, 0),
    ]
    for k in (0, 13, 64, 100):
        symbols.append((f"most negative bin {k}", single_bin(k, (BOTTOM, BOTTOM)), None))
    for n in range(4):
        tones = [(rng.choice((BOTTOM, TOP)), rng.choice((BOTTOM, TOP))) for _ in range(128)]
        symbols.append(("random rails", tones, 0 if n % 2 else None))
    return symbols


def product_sum(x, w, part):
    if part == 0:
        return x[0] * w[0] - x[1] * w[1]
    return x[0] * w[1] + x[1] * w[0]


def is_tie(total, parity):
    bits = model.TWIDDLE_BITS
    return total & ((1 << bits) - 1) == 1 << (bits - 1) and (total >> bits) & 1 == parity


def tie_operand(w, part, parity, limit, rng):
    # Draw a multiplier input whose product sum ends exactly on a half, without saturation
    for _ in range(200000):
        x = (rng.randint(-limit, limit), rng.randint(-limit, limit))
        total = product_sum(x, w, part)
        if is_tie(total, parity) and abs(total >> model.TWIDDLE_BITS) < TOP:
            return x
    raise SystemExit(f"ifft_vectors: no tie found for factor {w}, part {part}, parity {parity}")


def misrounded(tie):
    # The model's IFFT with one tied product rounded to the odd neighbour instead of the even one
    _, x_tie, w_tie, part_tie, _ = tie
    original = model.multiply

    def multiply(x, w):
        result = list(original(x, w))
        if (tuple(x), tuple(w)) == (x_tie, w_tie):
            total = product_sum(x, w, part_tie) >> model.TWIDDLE_BITS
            result[part_tie] = model.sat(total + 1 if result[part_tie] == total else total, 16)
        return tuple(result)
    return multiply


def visible(tones, tie, expected):
    original = model.multiply
    model.multiply = misrounded(tie)
    try:
        return model.ifft128(tones) != expected
    finally:
        model.multiply = original


# Tie construction by stage: pair span, input scale, table size, exponent of target k, bin classes
TIE_STAGES = {
    1: (64, 1, 128, lambda k: k, 64),
    3: (16, 4, 64, lambda k: 2 * k, 16),
    5: (4, 16, 16, lambda k: 2 * k, 4),
}


def tie_symbol(stage, targets, rng):
    # Pick the input pairs of the wanted stage so that a butterfly difference reaches the multiplier
    # unchanged. A pair (s x, -s x) of bins k and k + span halves to exactly x at stage 1, and stages 3 and 5
    # see it after one and two more halvings, so s is 4 and 16 there. Every other bin of the target's
    # class (bins equal to k modulo the class size) must be zero, and the remaining classes carry a
    # random background.
    span, scale, size, factor_of, classes = TIE_STAGES[stage]
    used = {k % classes for k, _, _ in targets}
    tones = [(0, 0) if k % classes in used else (rng.randint(-8192, 8192), rng.randint(-8192, 8192))
             for k in range(128)]
    wanted = {}

    def place(k, part, parity):
        w = model.twiddle(factor_of(k), size)
        x = tie_operand(w, part, parity, TOP // scale, rng)
        tones[k] = (scale * x[0], scale * x[1])
        tones[k + span] = (-scale * x[0], -scale * x[1])
        wanted[k] = (stage, x, w, part, parity)

    for target in targets:
        place(*target)

    # Draw a tie again until its wrong rounding shows at the output, since the later halvings often
    # absorb a one-LSB change
    for _ in range(200):
        expected = model.ifft128(tones)
        hidden = [target for target in targets if not visible(tones, wanted[target[0]], expected)]
        if not hidden:
            return tones, list(wanted.values())
        for target in hidden:
            place(*target)
    raise SystemExit(f"ifft_vectors: stage {stage}: {len(hidden)} ties stay hidden at the output")


def tie_symbols(rng):
    symbols = []

    # Stage 1: eight factors a symbol, neither 1 nor j
    factors = [k for k in range(64) if k % 32]
    for n in range(4):
        chosen = factors[n::8][:8]
        targets = [(k, (k + n) & 1, (k // 2 + n) & 1) for k in chosen]
        symbols.append(("ties in stage 1",) + tie_symbol(1, targets, rng))

    # Stage 3: the second quarter's differences, W(2 m, 64)
    factors = [k for k in range(1, 16) if k != 8]
    for n in range(2):
        targets = [(k, (k + n) & 1, (k // 2 + n) & 1) for k in factors[n::2]]
        symbols.append(("ties in stage 3",) + tie_symbol(3, targets, rng))

    # Stage 5: the first block's differences, W(2 m, 16) for m 1 and 3
    for part in (0, 1):
        for parity in (0, 1):
            targets = [(1, part, parity), (3, 1 - part, 1 - parity)]
            symbols.append(("ties in stage 5",) + tie_symbol(5, targets, rng))
    return symbols


def frame_symbols(rng):
    psdu = bytes(rng.randrange(256) for _ in range(12))
    plan = model.frame_tones(5, psdu)
    return [(f"frame slot {n} kind {desc['kind']}", tones, None) for n, (desc, tones) in enumerate(plan)]


def random_symbols(rng, count, low, high):
    return [[(rng.randint(low, high), rng.randint(low, high)) for _ in range(128)] for _ in range(count)]


class ProductRecord:
    """Every twiddle product of one model run, with its stage, ties and saturation."""

    def __init__(self):
        self.calls = []
        self.original = model.multiply

    def __enter__(self):
        def record(x, w):
            self.calls.append((tuple(x), tuple(w)))
            return self.original(x, w)
        model.multiply = record
        return self

    def __exit__(self, *details):
        model.multiply = self.original

    def events(self):
        expected = sum(count for _, count in STAGE_PRODUCTS)
        if len(self.calls) != expected:
            raise SystemExit(f"ifft_vectors: the model made {len(self.calls)} twiddle products, not {expected}")
        stages = [stage for stage, count in STAGE_PRODUCTS for _ in range(count)]
        ties = []
        saturated = 0
        for stage, (x, w) in zip(stages, self.calls):
            for part in (0, 1):
                total = product_sum(x, w, part)
                for parity in (0, 1):
                    if is_tie(total, parity):
                        ties.append((stage, x, w, part, parity))
                if model.rne(total, model.TWIDDLE_BITS) != model.sat(model.rne(total, model.TWIDDLE_BITS), 16):
                    saturated += 1
        return ties, saturated


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    construct = random.Random(args.seed + 1)
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # Collect directed, frame and random symbols
    symbols = directed() + frame_symbols(rng)
    for n, tones in enumerate(random_symbols(rng, 12, -32768, 32767)):
        symbols.append(("random full range", tones, 0 if n % 2 else 300))
    for tones in random_symbols(rng, 6, -3, 3):
        symbols.append(("random small", tones, None))
    for tones in random_symbols(rng, 8, -16384, 16384):
        symbols.append(("random half range", tones, None))

    # Add rail and tie symbols
    symbols += full_scale(construct)
    constructed = tie_symbols(construct)
    symbols += [(name, tones, None) for name, tones, _ in constructed]
    print(f"ifft_vectors: {len(constructed)} symbols built for rounding ties, twiddle factors Q{model.TWIDDLE_BITS}")

    # Write inputs, position-order outputs and gaps, counting ties and saturated products
    counts = {}
    saturated = 0
    with open(out / "in.hex", "w") as in_file, open(out / "out.hex", "w") as out_file, \
            open(out / "gap.hex", "w") as gap_file:
        for name, tones, gap in symbols:
            if gap is None:
                gap = rng.choice(GAPS)
            with ProductRecord() as record:
                positions = model.ifft128(tones)
            ties, clipped = record.events()
            saturated += clipped
            for stage, _, _, part, parity in ties:
                counts[stage, parity] = counts.get((stage, parity), 0) + 1
            for tone_i, tone_q in tones:
                in_file.write(f"{tone_i & 0xffff:04x}{tone_q & 0xffff:04x}\n")
            for out_i, out_q in positions:
                out_file.write(f"{out_i & 0xffff:04x}{out_q & 0xffff:04x}\n")
            gap_file.write(f"{gap:08x}\n")
    with open(out / "count.hex", "w") as count_file:
        count_file.write(f"{len(symbols):08x}\n")

    # Check that every constructed tie happened in the model
    for name, tones, wanted in constructed:
        with ProductRecord() as record:
            model.ifft128(tones)
        ties, _ = record.events()
        missing = [entry for entry in wanted if entry not in ties]
        if missing:
            raise SystemExit(f"ifft_vectors: {name}: {len(missing)} of {len(wanted)} planned ties did not occur")
    planned = sum(len(wanted) for _, _, wanted in constructed)
    print(f"ifft_vectors: {planned} planned ties, each seen in the model and each changing the output "
          f"if rounded the other way")

    # Report ties by stage and quotient parity
    for stage, _ in STAGE_PRODUCTS:
        print(f"ifft_vectors: stage {stage}: {counts.get((stage, 0), 0)} ties with an even quotient, "
              f"{counts.get((stage, 1), 0)} with an odd one")
    total = sum(counts.values())
    print(f"ifft_vectors: {total} tie cases in all, {saturated} saturated products")
    if any(counts.get((stage, parity), 0) == 0 for stage, _ in STAGE_PRODUCTS for parity in (0, 1)):
        raise SystemExit("ifft_vectors: a stage lacks ties of one parity")
    if saturated == 0:
        raise SystemExit("ifft_vectors: no product saturates")
    print(f"wrote {len(symbols)} symbols to {out}")


if __name__ == "__main__":
    main()
