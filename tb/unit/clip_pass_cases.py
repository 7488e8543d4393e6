#!/usr/bin/env python3
"""Input and expected streams of the clip pass unit testbench, from the reference model."""

import math
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))
import nizwa_model  # noqa: E402

SEED = 20240601
SEGMENT_GAP = 24
LEVELS = [0, 1, 2, 3, 64, 256, 512, 768, 1024, 1536, 2047, 2048, 2560, 2896, 3584, 4095]


def word_in(level, valid, sof, eof, block, chan, i, q, hold=0):
    return (hold << 43) | (level << 31) | (valid << 30) | (sof << 29) | (eof << 28) | (block << 27) \
        | (chan << 24) | ((i & 0xFFF) << 12) | (q & 0xFFF)


def word_out(valid, i, q):
    return (valid << 24) | ((i & 0xFFF) << 12) | (q & 0xFFF)


def clamp(v):
    return max(-2048, min(2047, int(v)))


def sample(kind, level, rng):
    if kind == "uniform":
        return rng.randint(-2048, 2047), rng.randint(-2048, 2047)
    if kind == "gauss":
        sigma = rng.choice([150, 400, 800, 1200])
        return clamp(rng.gauss(0, sigma)), clamp(rng.gauss(0, sigma))
    if kind == "corner":
        return rng.choice([-2048, -2047, 2047, 0]), rng.choice([-2048, -2047, 2047, 0])
    if kind == "scaled":
        shift = rng.randint(0, 11)
        return rng.randint(-2048, 2047) >> shift, rng.randint(-2048, 2047) >> shift
    if kind == "large":
        return rng.choice([-1, 1]) * rng.randint(1500, 2047), rng.choice([-1, 1]) * rng.randint(1500, 2047)
    if kind == "exact":
        # Power equal to the square of the level, which must not clip
        magnitude = min(level, 2047)
        return (rng.choice([-1, 1]) * magnitude, 0) if rng.random() < 0.5 else (0, -magnitude)
    if kind == "edge":
        # Put the power just above the square of the level
        angle = rng.uniform(0, 2 * math.pi)
        radius = math.sqrt(level * level + rng.randint(1, 4 * level + 8))
        return clamp(radius * math.cos(angle)), clamp(radius * math.sin(angle))
    return rng.randint(-3, 3), rng.randint(-3, 3)


def slot(kind, level, block, chan, length, rng):
    entries = []
    for n in range(length):
        i, q = sample(kind, level, rng)
        entries.append([1, 0, 0, block, chan, i, q])
    return entries


def peak_slot(sign, block):
    # Noise signs that follow the coefficients drive the filter sum past full scale
    pattern = [-2048] * 7 + [2047] * 9 + [-2048] * 7
    return [[1, 0, 0, block, 5, sign * v if sign > 0 else -1 - v, sign * v if sign > 0 else -1 - v] for v in pattern]


def tie_slots(rng, count):
    # Search for slots whose filter sum lands on a rounding tie
    found = []
    for _ in range(100000):
        if len(found) == count:
            return found
        level = rng.randint(0, 300)
        entries = slot("uniform", level, len(found) % 2, 2, 15, rng)
        stream = [(e[0], e[5], e[6], e[3]) for e in entries]
        if filter_ties(stream, level):
            found.append((level, entries))
    raise RuntimeError("no filter rounding ties found")


def noise_tie_slot(level, block, rng):
    # Samples whose scaled component lands on a rounding tie
    entries = []
    for _ in range(100000):
        if len(entries) == 30:
            return entries
        i = rng.choice([-2048, -1024, 1024, -512, 512])
        q = rng.randint(-2048, 2047)
        power = i * i + q * q
        if power <= level * level:
            continue
        gain = nizwa_model.clip_gain(power, level)
        if (i * gain) % 65536 == 32768:
            entries.append([1, 0, 0, block, 7, i, q] if rng.random() < 0.5 else [1, 0, 0, block, 7, q, i])
    raise RuntimeError(f"no rounding ties found at level {level}")


def odd_tie_slot(i, q, block, length=23):
    # A run of one sample whose gain is exactly 32768 on an odd component, so that every tap holds the tie
    return [[1, 0, 0, block, 6, i, q] for _ in range(length)]


def special_segments(rng):
    segments = [
        (1536, slot("large", 1536, 0, 1, 150, rng) + slot("large", 1536, 1, 6, 150, rng)),
        (512, slot("large", 512, 1, 3, 100, rng)),
        (0, peak_slot(1, 0) + peak_slot(-1, 1)),
        (7, peak_slot(-1, 1) + peak_slot(1, 0)),
    ]
    for level in (1024, 2047, 4095, 100, 1):
        segments.append((level, slot("exact", level, 0, 4, 40, rng)))
    segments.append((700, noise_tie_slot(700, 0, rng) + noise_tie_slot(700, 1, rng)))
    segments.append((300, noise_tie_slot(300, 1, rng)))
    segments.append((144, odd_tie_slot(289, 3, 0) + odd_tie_slot(-289, 3, 1)))
    segments += tie_slots(rng, 20)
    return segments


def segment(level, rng, gaps_inside):
    entries = []
    block = rng.randint(0, 1)
    for _ in range(rng.randint(2, 6)):
        block ^= 1
        chan = rng.randint(0, 7)
        kind = rng.choice(["uniform", "gauss", "corner", "scaled", "edge", "small"])
        length = rng.choice([15, 16, 17, rng.randint(18, 160)])
        run = []
        for n in range(length):
            i, q = sample(kind, level, rng)
            run.append([1, int(n == 0 and rng.random() < 0.3), 0, block, chan, i, q, 0])
            if gaps_inside and rng.random() < 0.05:
                run.append([0, 0, 0, block, chan, 0, 0, 0])
        run[-1][2] = int(rng.random() < 0.3)

        # Hold a replayed head and a deferred end, as a slot's run has them
        valid = [entry for entry in run if entry[0]]
        if length >= 16 and rng.random() < 0.5:
            for entry in valid[:9]:
                entry[7] = 1
        if length >= 16 and rng.random() < 0.5:
            for entry in valid[-7:]:
                entry[7] = 1
        entries += run
        for _ in range(rng.choice([0, 0, 1, rng.randint(2, 20)])):
            entries.append([0, 0, 0, block, chan, rng.randint(-2048, 2047), 0])
    return entries


def filter_ties(stream, level):
    noise = [nizwa_model.clip_noise(e[1], e[2], level) if e[0] else (0, 0) for e in stream]
    count = 0
    for m, entry in enumerate(stream):
        if not entry[0]:
            continue
        for part in (0, 1):
            total = 0
            for t in range(-7, 8):
                k = m - t
                if 0 <= k < len(stream) and stream[k][0] and stream[k][3] == entry[3]:
                    total += nizwa_model.CLIP_TAPS[t + 7] * noise[k][part]
            count += total % 2048 == 1024
    return count


def main():
    folder = pathlib.Path(sys.argv[1] if len(sys.argv) > 1 else ".")
    folder.mkdir(parents=True, exist_ok=True)
    rng = random.Random(SEED)
    levels = LEVELS + [rng.randint(0, 4095) for _ in range(30)]
    words_in = []
    words_out = []
    clipped = 0
    held = 0
    saturated = 0
    ties = [0, 0, 0]
    odd_ties = 0
    indices = set()
    plan = special_segments(rng)
    plan += [(level, segment(level, rng, gaps_inside=number % 4 == 3)) for number, level in enumerate(levels)]
    for level, entries in plan:
        entries += [[0, 0, 0, 0, 0, 0, 0]] * SEGMENT_GAP
        stream = [(e[0], e[5], e[6], e[3], e[7] if len(e) > 7 else 0) for e in entries]
        result = nizwa_model.clip_pass(stream, level)
        ties[2] += filter_ties(stream, level)
        for entry, out in zip(entries, result):
            words_in.append(word_in(level, *entry))
            held += entry[0] and len(entry) > 7 and entry[7]
            words_out.append(word_out(out[0], out[1], out[2]) if out[0] else 0)
            power = entry[5] ** 2 + entry[6] ** 2
            if entry[0] and power > level * level:
                clipped += 1
                gain = nizwa_model.clip_gain(power, level)
                saturated += gain == 65535
                e = (24 - power.bit_length()) & ~1
                indices.add(((power << e) >> 17, e))
                unrounded = (level * nizwa_model.RSQRT_TABLE[(power << e) >> 17]) << (e // 2)
                ties[0] += unrounded % 1024 == 512
                ties[1] += (entry[5] * gain) % 65536 == 32768 or (entry[6] * gain) % 65536 == 32768
                odd_ties += gain == 32768 and (entry[5] % 2 == 1 or entry[6] % 2 == 1)
    words_in.append(1 << 63)
    words_out.append(1 << 31)
    (folder / "clip_pass_in.hex").write_text("".join(f"{w:016x}\n" for w in words_in))
    (folder / "clip_pass_out.hex").write_text("".join(f"{w:08x}\n" for w in words_out))
    table = len({index for index, _ in indices})
    shifts = len({e for _, e in indices})
    print(f"clip cases: {len(words_in) - 1} cycles, {len(plan)} segments, {clipped} clipped samples, {held} held, "
          f"{saturated} with the gain at 65535, {table} of 96 table entries, {shifts} of 12 shifts, "
          f"rounding ties {ties[0]} in the gain, {ties[1]} in the noise ({odd_ties} on an odd component), "
          f"{ties[2]} in the filter")


if __name__ == "__main__":
    main()
