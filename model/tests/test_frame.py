# Whole-frame checks

import random

import nizwa_model as model


def payload(length, seed=3):
    generator = random.Random(seed)
    return bytes(generator.randrange(256) for _ in range(length))


def peak(samples):
    return max((i * i + q * q) ** 0.5 for i, q in samples)


def test_frame_lengths():
    for mcs, length in ((0, 5), (2, 33), (4, 60), (6, 200)):
        samples = model.frame_samples(mcs, payload(length))
        expected = model.expected_sample_count(model.symbol_count(mcs, length))
        print(f"MCS {mcs} LENGTH {length}: {len(samples)} samples")
        assert len(samples) == expected


def test_clip_pass_lowers_the_peak():
    data = payload(90)
    trace = model.frame_trace(5, data, (900, 1024))
    raw = [sample for slot in trace["slots"] for sample in slot["interp"]]
    print(f"peak {peak(raw):.0f}, one pass {peak(trace['samples']):.0f}")
    assert peak(trace["samples"]) < peak(raw)


def test_pass_counts_other_than_one_or_two_are_refused():
    for passes in (0, 3, -1, True, 1.5):
        try:
            model.frame_samples(0, b"\x00", passes=passes)
        except ValueError as error:
            print(f"{passes} passes: {error}")
            continue
        raise AssertionError(f"{passes} passes were accepted")
    assert len(model.frame_samples(0, b"\x00", passes=2)) == model.expected_sample_count(model.symbol_count(0, 1))


def test_two_passes_need_two_levels():
    try:
        model.frame_samples(0, b"\x00", clip_levels=(1024,), passes=2)
    except ValueError as error:
        print(error)
        return
    raise AssertionError("two passes ran with one clip level")


def test_underrun_ends_frame_after_its_slot():
    data = payload(100)
    full = model.frame_trace(6, data)
    short = model.frame_trace(6, data, words_available=10)
    kinds = [slot["desc"]["kind"] for slot in short["slots"]]
    flags = [slot["desc"]["underrun"] for slot in short["slots"]]

    # Expect word 10 (bit 320) inside the second data slot of 288 bits
    assert kinds == [0, 0, 0, 0, 1, 2, 3, 3, 3, 4, 4, 5]
    assert flags == [0] * 10 + [1, 0]
    assert len(short["samples"]) == model.expected_sample_count(2)
    # The last samples of the slot before may change, because the filter reaches seven samples ahead
    assert short["samples"][:640 * 10 - 7] == full["samples"][:640 * 10 - 7]
    assert short["samples"][640 * 10:640 * 11] != full["samples"][640 * 10:640 * 11]


def test_underrun_keeps_delivered_bits_of_its_slot():
    data = payload(100)
    full = model.frame_tones(6, data)
    short = model.frame_tones(6, data, words_available=24)
    assert [desc["underrun"] for desc, _ in short].index(1) == 11
    assert short[11][1] != full[11][1]
    state_full = model.front_end_state()
    state_short = model.front_end_state()
    stream = model.psdu_stream(data)
    for desc in model.frame_plan(6, 100)[9:12]:
        bits_full, _ = model.slot_input_bits(desc, stream, state_full)
        bits_short, underrun = model.slot_input_bits(desc, stream, state_short, 32 * 24)
    changed = [n for n in range(288) if bits_full[n] != bits_short[n]]
    assert underrun
    assert changed and min(changed) >= 768 - 576 and max(changed) < 800 - 576


def test_enough_words_give_the_full_frame():
    data = payload(21)
    assert model.frame_samples(3, data, words_available=6) == model.frame_samples(3, data)
    assert model.frame_samples(3, data, words_available=0) != model.frame_samples(3, data)
