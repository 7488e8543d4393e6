# Cases from the second review of the plan

import nizwa_model as m

KINDS = (m.KIND_STF, m.KIND_PSDU, m.KIND_PSDU, m.KIND_END)


def window_outputs(peak_slot, pattern):
    # Quiet window outputs, with a pattern near the end of one slot
    slots = [[(0, 0)] * m.slot_length(kind) for kind in KINDS]
    for index, value in pattern.items():
        slots[peak_slot][index] = (value, 0)
    return slots


def send(slots, level):
    # Pass the slots through interpolator, replay and clip pass as the back end does
    history = m.zero_history()
    saved = None
    stream = []
    lengths = []
    interpolated = []
    for number, (kind, x) in enumerate(zip(KINDS, slots)):
        v, history = m.interp_slot(x, history)
        replayed = m.replay_slot(saved) if number else []
        saved = x[-m.SAVED_OUTPUTS:]
        run = m.slot_run(kind, v, replayed)
        stream += [(1, i, q, number & 1, int(hold)) for (i, q), hold in run]
        lengths.append(len(run))
        interpolated += v
    out = m.clip_pass(stream, level)
    sent = []
    start = 0
    for length in lengths:
        sent.append([(i, q) for valid, i, q, _ in out[start:start + length] if valid])
        start += length
    return interpolated, sent


def check_boundary(peak, level, slots):
    interpolated, sent = send(slots, level)
    magnitudes = [abs(i) for i, q in interpolated]
    clipped = [n for n, (i, q) in enumerate(interpolated) if i * i + q * q > level * level]
    print(f"peak {interpolated[peak]} at sample {peak}, clipped {clipped}, "
          f"sent per slot {[len(s) for s in sent]}")
    assert peak in clipped
    assert magnitudes.index(max(magnitudes)) == peak

    # Expect the direct 15-tap filter over the whole stream
    flat = [sample for slot in sent for sample in slot]
    assert flat == m.clip_continuous(interpolated, level)
    assert [len(s) for s in sent] == [m.FIRST_SLOT_SAMPLES, 640, 640, m.END_SLOT_SAMPLES]

    # A filter cut at each slot boundary differs next to it
    blocks = [(n // 640) & 1 for n in range(len(interpolated))]
    cut = [(i, q) for _, i, q, _ in m.clip_pass([(1, i, q, b) for (i, q), b in zip(interpolated, blocks)], level)]
    differ = [n for n in range(len(flat)) if flat[n] != cut[n]]
    print(f"a filter cut at the boundaries differs at samples {differ}")
    assert differ and min(differ) >= 1280 - 7 and max(differ) < 1280 + 7
    return interpolated, flat


def test_clip_correction_continues_after_a_peak_at_a_slot_last_sample():
    level = 1024
    interpolated, flat = check_boundary(1279, level, window_outputs(1, {156: 1715, 157: 1613}))

    # The peak's correction reaches the first samples of the next slot
    follow = [flat[1280 + k][0] - interpolated[1280 + k][0] for k in range(7)]
    print("correction after the boundary", follow)
    assert all(value < 0 for value in follow[:5])


def test_clip_correction_reaches_back_before_a_peak_at_a_slot_first_sample():
    level = 1024
    interpolated, flat = check_boundary(1280, level, window_outputs(1, {156: 1314, 157: 1538}))

    # The deferred last samples of the earlier slot carry the correction
    before = [flat[1273 + k][0] - interpolated[1273 + k][0] for k in range(7)]
    print("correction before the boundary", before)
    assert all(value < 0 for value in before[2:])
