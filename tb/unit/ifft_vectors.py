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
        ("full scale positive", [(32767, 32767)] * 128, 200),
        ("full scale negative", [(-32768, -32768)] * 128, 0),
        ("mixed full scale", [((-32768, 32767)[k & 1], (32767, -32768)[(k >> 1) & 1]) for k in range(128)], 1),
        ("negative imaginary", [(0, -32768)] * 128, 139),
    ]
    return symbols


def frame_symbols(rng):
    psdu = bytes(rng.randrange(256) for _ in range(12))
    plan = model.frame_tones(5, psdu)
    return [(f"frame slot {n} kind {desc['kind']}", tones, None) for n, (desc, tones) in enumerate(plan)]


def random_symbols(rng, count, low, high):
    return [[(rng.randint(low, high), rng.randint(low, high)) for _ in range(128)] for _ in range(count)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)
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

    # Write inputs, position-order outputs and gaps
    with open(out / "in.hex", "w") as in_file, open(out / "out.hex", "w") as out_file, \
            open(out / "gap.hex", "w") as gap_file:
        for name, tones, gap in symbols:
            if gap is None:
                gap = rng.choice(GAPS)
            for tone_i, tone_q in tones:
                in_file.write(f"{tone_i & 0xffff:04x}{tone_q & 0xffff:04x}\n")
            for out_i, out_q in model.ifft128(tones):
                out_file.write(f"{out_i & 0xffff:04x}{out_q & 0xffff:04x}\n")
            gap_file.write(f"{gap:08x}\n")
    with open(out / "count.hex", "w") as count_file:
        count_file.write(f"{len(symbols):08x}\n")
    print(f"wrote {len(symbols)} symbols to {out}")


if __name__ == "__main__":
    main()
