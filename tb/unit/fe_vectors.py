#!/usr/bin/env python3
# Front-end bench vectors from the reference model

import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import nizwa_model as model  # noqa: E402

# Frames per channel as (MCS, LENGTH, words delivered before an underrun)
# MCS 0 with 3 octets, MCS 2 with 6 and MCS 4 with 18 end their data exactly at
# a slot boundary inside a word. At MCS 1, word 3 starts exactly at a slot.
FRAMES = {
    0: [(0, 3, None), (0, 40, None)],
    1: [(1, 7, None), (1, 61, None)],
    2: [(2, 6, None), (2, 90, None)],
    3: [(3, 1, None), (3, 150, None)],
    4: [(4, 18, None), (4, 200, None)],
    5: [(5, 5, None), (5, 250, None)],
    6: [(6, 2, None), (6, 2047, None)],
    7: [(6, 100, 0), (3, 50, 5), (0, 20, 2), (1, 30, 3), (2, 12, None)],
}


def frame_fills(mcs, psdu, words_available):
    # Step the model's front end and mapper as frame_tones does, keeping each
    # slot's coded bits and its pilot generator state and set at the slot start
    plan = model.frame_plan(mcs, len(psdu))
    stream = model.psdu_stream(psdu)
    available_bits = None if words_available is None else 32 * words_available
    state = model.front_end_state()
    fills = []
    for desc in plan:
        desc = dict(desc, underrun=0)
        d, underrun = model.coded_slot_bits(desc, stream, state, available_bits)
        if desc["kind"] == model.KIND_PHR and desc["index"] == 0:
            pilot, pilot_set = model.PN9_SEED, 0
        else:
            pilot, pilot_set = state["pilot"], state["pilot_set"]
        tones = model.map_slot(desc, d, state)
        if desc["kind"] in (model.KIND_PHR, model.KIND_PSDU):
            register = pilot
            for _ in range(8):
                register, _ = model.pn9_step(register)
            if register != state["pilot"]:
                raise SystemExit("fe_vectors: the pilot state does not step by eight a slot")
        fills.append((tones, (d, pilot, pilot_set)))
        if underrun:
            fills.append((None, ([], 0, 0)))
            break
    return fills


def build_channel(chan, frames, rng):
    slots = []
    words = []
    for mcs, length, words_available in frames:
        psdu = bytes(rng.randrange(256) for _ in range(length))
        plan = model.frame_tones(mcs, psdu, words_available=words_available)
        fills = frame_fills(mcs, psdu, words_available)
        if len(fills) != len(plan):
            raise SystemExit("fe_vectors: the slot count differs from frame_tones")
        print(f"channel {chan}: MCS {mcs}, {length} octets, {len(plan)} slots"
              + ("" if words_available is None else f", underrun after {words_available} words"))
        for (desc, tones), (walked, fill) in zip(plan, fills):
            if walked is not None and walked != tones:
                raise SystemExit("fe_vectors: the tones differ from frame_tones")
            slots.append((chan, desc, desc["underrun"], tones, fill))
        count = (length + 3) // 4
        if words_available is not None:
            count = min(count, words_available)
        for n in range(count):
            word = int.from_bytes(psdu[4 * n:4 * n + 4].ljust(4, b"\0"), "little")
            words.append(word)
        if words_available is not None and 4 * words_available < length:
            words.append(1 << 32)
    return slots, words


def interleave(queues):
    # Take one slot of each channel in turn, as the scheduler's round robin does
    order = []
    while any(queues):
        for queue in queues:
            if queue:
                order.append(queue.pop(0))
    return order


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    queues = []
    words = []
    bases = []
    for chan in range(8):
        slots, chan_words = build_channel(chan, FRAMES[chan], rng)
        queues.append(slots)
        bases.append((len(words), len(words) + len(chan_words)))
        words += chan_words
    order = interleave(queues)

    # Write the slot records, tones, coded bits, fill states, words and channel bounds
    with open(out / "slots.hex", "w") as slot_file, open(out / "tones.hex", "w") as tone_file, \
            open(out / "coded.hex", "w") as coded_file, open(out / "fills.hex", "w") as fill_file:
        for chan, desc, flag, tones, (d, pilot, pilot_set) in order:
            record = chan
            for value, width in ((desc["kind"], 3), (desc["index"], 2), (desc["first"], 1), (desc["mcs"], 3),
                                 (desc["ndata"], 9), (desc["ntail"], 3), (desc["npad"], 9),
                                 (desc["firstdata"], 1), (flag, 1), (desc["phr"], 36)):
                record = (record << width) | int(value)
            slot_file.write(f"{record:018x}\n")
            for tone_i, tone_q in tones:
                tone_file.write(f"{tone_i & 0xffff:04x}{tone_q & 0xffff:04x}\n")
            coded_file.write(f"{model.bits_to_int(d):096x}\n")
            fill_file.write(f"{(len(d) << 13) | (pilot << 4) | pilot_set:08x}\n")
    with open(out / "words.hex", "w") as word_file:
        for word in words:
            word_file.write(f"{word:09x}\n")
    with open(out / "chans.hex", "w") as chan_file:
        for start, end in bases:
            chan_file.write(f"{start:04x}{end:04x}\n")
    with open(out / "count.hex", "w") as count_file:
        count_file.write(f"{len(order):08x}\n")
    print(f"wrote {len(order)} slots and {len(words)} words to {out}")


if __name__ == "__main__":
    main()
