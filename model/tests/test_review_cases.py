# Cases from the second review of the plan

import pytest

import nizwa_model as m


# A peak at the last sample of a slot, followed at once by the same channel's next slot
def boundary_stream(level):
    stream = []
    for n in range(40):
        stream.append((1, 0, 0, 0))
    stream[-1] = (1, 2000, 0, 0)
    for n in range(40):
        stream.append((1, 0, 0, 1))
    return stream, level


@pytest.mark.xfail(strict=True, reason="review case 3: the clip filter keeps no state across slots, so the "
                   "correction of a peak at a slot's last sample is cut off at the boundary")
def test_clip_correction_crosses_slot_boundary():
    stream, level = boundary_stream(1024)
    out = m.clip_pass(stream, level)
    # Expect the filtered noise of the peak on the first samples of the next slot
    follow = [abs(out[40 + k][1]) for k in range(7)]
    print("review case 3: correction after the boundary", follow)
    assert any(value != 0 for value in follow)
