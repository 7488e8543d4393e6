# Window, interpolator and clip checks

import math
import random

import numpy

import nizwa_model as model


def magnitude(i, q):
    return math.hypot(i, q)


def reference_frame():
    return model.frame_trace(5, bytes(random.Random(7).randrange(256) for _ in range(120)))


def test_window_joins_ltf1_and_ltf2_without_an_edge():
    slots = model.frame_trace(0, b"\x5a")["slots"]
    ltf1, ltf2 = slots[4], slots[5]
    assert ltf1["desc"]["kind"] == model.KIND_LTF1
    long_symbol = ltf1["natural"]
    assert long_symbol == ltf2["natural"]

    # Compare both slots after LTF1's own ramp with the plain long symbol
    order = list(range(72, 128)) + list(range(0, 96)) + list(range(96, 128)) + list(range(128))
    expected = [tuple(model.rne(part, 2) for part in long_symbol[n]) for n in order]
    sent = ltf1["window"][8:] + ltf2["window"]
    worst = max(abs(a - b) for pair in zip(sent, expected) for a, b in zip(*pair))
    print(f"LTF join: worst difference {worst} LSB over {len(sent)} samples")
    assert len(sent) == len(expected) == 312
    assert worst <= 2


def test_window_end_slot_sends_old_tail():
    tail = [(k, -k) for k in range(1, 9)]
    y, new_tail = model.window_slot([(0, 0)] * 128, model.KIND_END, tail)
    assert y == tail + [(0, 0)] * 8
    assert new_tail is None


def fitted_gain(subcarrier, amplitude=1500, count=160):
    step = 2 * math.pi * subcarrier / 128
    x = [(round(amplitude * math.cos(step * m)), round(amplitude * math.sin(step * m)))
         for m in range(count)]
    y, history = model.interp_slot(x, model.zero_history())
    output = numpy.array([complex(i, q) for i, q in y])[64:]
    times = numpy.arange(64, 4 * count) / 4.0
    tone = numpy.exp(1j * step * times)
    coefficient = numpy.vdot(tone, output) / numpy.vdot(tone, tone)
    return 20 * math.log10(abs(coefficient) / amplitude)


def design_gain(subcarrier):
    taps = numpy.array(model.INTERP_TAPS) / 1024.0
    frequency = subcarrier / 512.0
    response = numpy.sum(taps * numpy.exp(-2j * math.pi * frequency * numpy.arange(28)))
    return 20 * math.log10(abs(response) / 4.0)


def test_interpolator_passband_gain():
    for subcarrier in (2, 13, 26, 40, 52):
        gain = fitted_gain(subcarrier)
        print(f"subcarrier {subcarrier}: gain {gain:+.3f} dB, design {design_gain(subcarrier):+.3f} dB")
        assert abs(gain - design_gain(subcarrier)) < 0.05
        if subcarrier <= 40:
            assert abs(gain) < 0.1
        else:
            assert -1.0 < gain < 0.0


def test_interpolator_keeps_history_across_slots():
    x = [(100 * k, -50 * k) for k in range(20)]
    whole, _ = model.interp_slot(x, model.zero_history())
    first, history = model.interp_slot(x[:9], model.zero_history())
    second, _ = model.interp_slot(x[9:], history)
    assert first + second == whole


# Allow sqrt(32.5 / 32) around the level for a clipped sample, because the
# table resolves P only to 1/32 at its low end.
TABLE_SPREAD = (32.5 / 32) ** 0.5


def filtered_noise(noise, m):
    total = [0.0, 0.0]
    for t in range(-7, 8):
        k = m - t
        if 0 <= k < len(noise):
            for part in (0, 1):
                total[part] += model.CLIP_TAPS[t + 7] * noise[k][part] / 2048.0
    return total


def test_clip_peak_exceeds_level_only_by_filter_effect():
    level = 700
    stream = [sample for slot in reference_frame()["slots"] for sample in slot["interp"]]
    out = model.clip_continuous(stream, level)
    noise = [model.clip_noise(i, q, level) for i, q in stream]
    clipped = sum(1 for n in noise if n != (0, 0))
    worst = -1e9
    for m, (i, q) in enumerate(out):
        effect = filtered_noise(noise, m)
        bound = level * TABLE_SPREAD + magnitude(noise[m][0] - effect[0], noise[m][1] - effect[1]) + 2
        worst = max(worst, magnitude(i, q) - bound)
        assert magnitude(i, q) <= bound, f"sample {m}"
    peak_in = max(magnitude(i, q) for i, q in stream)
    peak_out = max(magnitude(i, q) for i, q in out)
    print(f"{clipped} of {len(stream)} samples clipped, peak {peak_in:.0f} -> {peak_out:.0f}, "
          f"margin to bound {-worst:.2f}")
    assert clipped > 0
    assert peak_out < peak_in


def test_frame_is_the_continuous_filter():
    data = bytes(random.Random(7).randrange(256) for _ in range(120))
    for level in (700, 1024):
        trace = model.frame_trace(5, data, (level, 1024))
        stream = [sample for slot in trace["slots"] for sample in slot["interp"]]
        sent = [len(slot["sent"]) for slot in trace["slots"]]
        print(f"level {level}: sent per slot {sent[0]}, {sorted(set(sent[1:-1]))}, {sent[-1]}")
        assert trace["samples"] == model.clip_continuous(stream, level)
        assert sent[0] == model.FIRST_SLOT_SAMPLES == 633
        assert set(sent[1:-1]) == {640}
        assert sent[-1] == model.END_SLOT_SAMPLES == 71


def test_replay_regenerates_the_previous_slot_end():
    slots = reference_frame()["slots"]
    assert slots[0]["replay"] == []
    for before, after in zip(slots, slots[1:]):
        assert after["replay"] == before["interp"][-model.REPLAY_SAMPLES:]
        holds = [hold for _, hold in after["run"]]
        assert holds[:model.REPLAY_SAMPLES] == [True] * 9 + [False] * 7
    end = slots[-1]
    assert len(end["run"]) == 80 and not any(hold for _, hold in end["run"][model.REPLAY_SAMPLES:])
    assert [hold for _, hold in slots[0]["run"]] == [False] * 633 + [True] * 7


def test_clip_leaves_quiet_samples_alone():
    stream = [(1, 300, -200, 0)] * 40
    assert model.clip_pass(stream, 1024) == stream


def test_clip_sends_no_held_sample():
    stream = [(1, 300, -200, 0, n < 3) for n in range(20)]
    out = model.clip_pass(stream, 1024)
    assert [entry[0] for entry in out] == [0] * 3 + [1] * 17


def test_clip_filter_stops_at_run_edge():
    # Runs of two channels in a row
    quiet = (1000, 0)
    stream = [(1, *quiet, 0)] * 20 + [(1, *quiet, 1)] * 20
    stream[19] = (1, 2000, 0, 0)
    out = model.clip_pass(stream, 1024)
    assert out[20:] == stream[20:]
    assert out[12] != stream[12]
    assert out[11] == stream[11]


def test_clip_gain_lands_on_level():
    for i, q in ((2047, 0), (-1500, 1500), (1100, -300), (1025, 0), (0, -2048)):
        n = model.clip_noise(i, q, 1024)
        clipped = magnitude(i - n[0], q - n[1])
        assert 1024 / TABLE_SPREAD - 1.5 <= clipped <= 1024 * TABLE_SPREAD + 1.5
