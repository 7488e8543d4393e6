# Two-pass clip chain and state layout checks

import random

import nizwa_model as model

# Clip levels near the stream's rms of about 320, so that clipping reaches every slot boundary
LEVELS = (400, 380)
FRAMES = ((0, 5), (3, 40), (6, 100))


def payload(length, seed=11):
    generator = random.Random(seed)
    return bytes(generator.randrange(256) for _ in range(length))


def stream_of(trace):
    return [sample for slot in trace["slots"] for sample in slot["interp"]]


def near_boundaries(count, reach):
    return [k for boundary in range(640, count, 640) for k in range(boundary - reach, boundary + reach)]


def over(sample, level):
    return sample[0] ** 2 + sample[1] ** 2 > level * level


def test_sizes_follow_the_pass_count():
    one = model.chain_sizes(1)
    two = model.chain_sizes(2)
    assert (one["deferred"], one["replay_inputs"], one["saved"], one["replayed"], one["replay_held"]) == (7, 4, 10, 16, 9)
    assert (two["deferred"], two["replay_inputs"], two["saved"], two["replayed"], two["replay_held"]) == (14, 7, 13, 28, 14)
    assert (one["first_sent"], one["end_sent"], one["run"], one["end_run"]) == (633, 71, 656, 80)
    assert (two["first_sent"], two["end_sent"], two["run"], two["end_run"]) == (626, 78, 668, 92)


def test_two_pass_frame_is_the_continuous_chain():
    for mcs, length in FRAMES:
        trace = model.frame_trace(mcs, payload(length), LEVELS, passes=2)
        stream = stream_of(trace)
        first = model.clip_continuous(stream, LEVELS[0])
        expected = model.clip_continuous(first, LEVELS[1])
        near = near_boundaries(len(stream), 14)
        clipped = (sum(over(stream[k], LEVELS[0]) for k in near), sum(over(first[k], LEVELS[1]) for k in near))
        sent = [len(slot["sent"]) for slot in trace["slots"]]
        runs = [len(slot["run"]) for slot in trace["slots"]]
        print(f"MCS {mcs}, {length} octets: {len(stream)} samples, clipped within 14 of a boundary "
              f"{clipped[0]} in pass 1 and {clipped[1]} in pass 2, sent {sent[0]}, {sorted(set(sent[1:-1]))}, "
              f"{sent[-1]}, runs {runs[0]}, {sorted(set(runs[1:-1]))}, {runs[-1]}")
        assert clipped[0] > 0 and clipped[1] > 0
        assert trace["samples"] == expected
        assert trace["samples"] == model.clip_chain_continuous(stream, LEVELS, 2)
        assert trace["samples"] != first
        assert sent[0] == 626 and set(sent[1:-1]) == {640} and sent[-1] == 78
        assert runs[0] == 640 and set(runs[1:-1]) == {668} and runs[-1] == 92


def test_one_pass_short_replay_breaks_two_passes():
    # Run both passes over one-pass runs: samples next to the boundaries must differ
    differ = []
    for mcs, length in FRAMES:
        data = payload(length)
        trace = model.frame_trace(mcs, data, LEVELS, passes=1)
        stream = []
        for number, slot in enumerate(trace["slots"]):
            stream += [(1, i, q, number & 1, int(hold)) for (i, q), hold in slot["run"]]
        short = [(i, q) for sent, i, q, _ in model.clip_runs(stream, LEVELS, 2)[-1] if sent]
        full = model.frame_samples(mcs, data, LEVELS, passes=2)
        frame_differ = [n for n, (a, b) in enumerate(zip(short, full)) if a != b]
        print(f"MCS {mcs}, {length} octets: two passes over one-pass runs differ at {len(frame_differ)} samples, "
              f"first {frame_differ[:4]}")
        differ += frame_differ
    assert differ
    assert all(abs(n + 7 - 640 * round((n + 7) / 640)) <= 14 for n in differ)


def test_hold_bit_passes_through_the_first_pass():
    trace = model.frame_trace(5, payload(30), LEVELS, passes=2)
    first, last = trace["passes"]
    holds = [int(hold) for slot in trace["slots"] for _, hold in slot["run"]]
    assert len(first) == len(last) == len(holds)
    assert [entry[0] for entry in first] == [1] * len(holds)
    assert [entry[4] for entry in first] == holds
    assert [entry[0] for entry in last] == [1 - hold for hold in holds]
    assert [entry[3] for entry in first] == [entry[3] for entry in last]


def test_two_pass_replay_regenerates_the_previous_slot_end():
    slots = model.frame_trace(2, payload(20), LEVELS, passes=2)["slots"]
    assert slots[0]["replay"] == []
    assert [hold for _, hold in slots[0]["run"]] == [False] * 626 + [True] * 14
    for before, after in zip(slots, slots[1:]):
        assert len(before["saved"]) == 13
        assert after["replay"] == before["interp"][-28:]
        holds = [hold for _, hold in after["run"]]
        assert holds[:28] == [True] * 14 + [False] * 14
        if after is not slots[-1]:
            assert holds[28:] == [False] * 626 + [True] * 14
    assert not any(hold for _, hold in slots[-1]["run"][28:])


def random_sample(generator):
    return (generator.randint(-2048, 2047), generator.randint(-2048, 2047))


def test_state_round_trip():
    generator = random.Random(21)
    for passes in (1, 2):
        saved_count = model.chain_sizes(passes)["saved"]
        for _ in range(50):
            tail = [random_sample(generator) for _ in range(8)]
            saved = [random_sample(generator) for _ in range(saved_count)]
            words = model.pack_state(tail, saved, passes)
            assert sorted(words) == list(range(1, {1: 8, 2: 12}[passes]))
            assert all(0 <= value < 1 << 64 for value in words.values())
            assert model.unpack_state(words, passes) == (tail, saved)


def test_state_used_bits():
    # Fill every sample with ones: the set bits are the layout's used bits
    ones = (-1, -1)
    for passes, used, top in ((1, 432, 7), (2, 504, 11)):
        saved = [ones] * model.chain_sizes(passes)["saved"]
        words = model.pack_state([ones] * 8, saved, passes)
        count = sum(bin(value).count("1") for value in words.values())
        print(f"{passes} passes: {count} used bits in words 1 to {top}")
        assert count == used


def test_two_pass_state_bit_positions():
    # Give x[L-13] .. x[L-1] and the tail distinct values
    saved = [(0x100 + k, 0x200 + k) for k in range(13)]
    tail = [(0x300 + k, -0x400 + k) for k in range(8)]
    words = model.pack_state(tail, saved, 2)
    sample = model.pack_sample

    def x(back):
        return saved[13 - back]

    # Tail, odd sample above even
    assert words[1] & (1 << 48) - 1 == sample(tail[1]) << 24 | sample(tail[0])
    assert words[4] & (1 << 48) - 1 == sample(tail[7]) << 24 | sample(tail[6])

    # History pairs
    assert words[5] & (1 << 48) - 1 == sample(x(9)) << 24 | sample(x(8))
    assert words[6] & (1 << 48) - 1 == sample(x(11)) << 24 | sample(x(10))
    assert words[7] & (1 << 48) - 1 == sample(x(13)) << 24 | sample(x(12))

    # Replay field: R[7:0] unused, x[L-7] in R[31:8], x[L-1] in R[175:152]
    assert words[1] >> 48 & 0xFF == 0
    assert words[1] >> 56 == sample(x(7)) & 0xFF
    assert words[2] >> 48 == sample(x(7)) >> 8
    assert words[10] >> 56 == sample(x(1)) & 0xFF
    assert words[11] >> 48 == sample(x(1)) >> 8
    for word in range(8, 12):
        assert words[word] & (1 << 48) - 1 == 0

    # Addresses
    assert model.state_address(0, 1, 2) == 1
    assert model.state_address(7, 11, 2) == 235
    assert model.state_address(3, 0, 2) == 96
    assert model.state_address(7, 7, 1) == 63
    assert sorted(model.state_table(2, tail, saved, 2)) == list(range(65, 76))


def test_one_pass_state_bit_positions():
    saved = [(0x100 + k, 0x200 + k) for k in range(10)]
    words = model.pack_state([(0, 0)] * 8, saved, 1)
    sample = model.pack_sample

    def x(back):
        return saved[10 - back]

    assert words[5] & (1 << 48) - 1 == sample(x(6)) << 24 | sample(x(5))
    assert words[7] & (1 << 48) - 1 == sample(x(10)) << 24 | sample(x(9))
    assert words[1] >> 48 == sample(x(4)) & 0xFFFF
    assert words[2] >> 48 == (sample(x(4)) >> 16) | (sample(x(3)) & 0xFF) << 8
    assert words[6] >> 48 == sample(x(1)) >> 8
    assert words[7] >> 48 == 0


def test_frame_state_replays_through_the_table():
    for passes in (1, 2):
        slots = model.frame_trace(4, payload(40), LEVELS[:passes], passes=passes)["slots"]
        for channel, (before, after) in enumerate(zip(slots[:-1], slots[1:])):
            table = model.state_table(channel % 8, before["tail"], before["saved"], passes)
            stride = {1: 8, 2: 32}[passes]
            words = {address - stride * (channel % 8): value for address, value in table.items()}
            tail, saved = model.unpack_state(words, passes)
            assert tail == before["tail"]
            assert model.replay_slot(saved) == after["replay"]
