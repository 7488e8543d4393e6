# Frame against IEEE Std 802.15.4g-2012, MR-OFDM option 1

import cmath

import nizwa_model as model

# Figures typed from the standard's clause 18.2 for option 1
STANDARD_STF = [-48, -40, -32, -24, -16, -8, 8, 16, 24, 32, 40, 48]
STANDARD_LTF = {
    -52: "-++----++--+++--++-----++-----++-+--+-++++--++-++-++",
    1: "+-+-++--+-++++-+++++-+-+-+-++-+---++++++------+-++-+",
}
STANDARD_PILOT_SETS = [
    [-38, -26, -14, -2, 10, 22, 34, 46],
    [-46, -34, -22, -10, 2, 14, 26, 38],
    [-42, -30, -18, -6, 6, 18, 30, 42],
    [-50, -38, -26, -14, -2, 10, 22, 50],
    [-46, -34, -22, -10, 2, 14, 34, 46],
    [-42, -30, -18, -6, 6, 18, 26, 38],
    [-50, -38, -26, -14, -2, 30, 42, 50],
    [-46, -34, -22, -10, 10, 22, 34, 46],
    [-42, -30, -18, -6, 2, 14, 26, 38],
    [-50, -38, -26, 6, 18, 30, 42, 50],
    [-46, -34, -14, -2, 10, 22, 34, 46],
    [-42, -30, -22, -10, 2, 14, 26, 38],
    [-50, -18, -6, 6, 18, 30, 42, 50],
]
STANDARD_SEED_INDEX_0 = "000010111"


def tone(tones, subcarrier):
    return tones[subcarrier % 128]


def used_subcarriers(tones):
    return sorted(k if k < 64 else k - 128 for k in range(128) if tones[k] != (0, 0))


def test_stf_has_the_twelve_standard_tones():
    tones = model.training_tones(model.KIND_STF)
    assert used_subcarriers(tones) == STANDARD_STF
    values = {tone(tones, k) for k in STANDARD_STF}
    print(f"STF tone values {values}")
    assert values == {(24117, 0)}


def test_ltf_is_the_standard_sequence():
    tones = model.training_tones(model.KIND_LTF1)
    for first, signs in STANDARD_LTF.items():
        for n, sign in enumerate(signs):
            expected = 16384 if sign == "+" else -16384
            assert tone(tones, first + n) == (expected, 0), f"subcarrier {first + n}"
    assert model.training_tones(model.KIND_LTF2) == tones


def test_scrambler_seed_is_the_standard_index_0():
    assert model.SCRAMBLER_SEED == int(STANDARD_SEED_INDEX_0, 2)


def all_ones_psdu(mcs, length):
    # Choose each PSDU bit as 1 XOR the scrambler's bit, so every scrambled data bit is 1
    scrambler = model.pn9(model.SCRAMBLER_SEED, 8 * length)
    bits = [1 ^ bit for bit in scrambler]
    return bytes(sum(bits[8 * n + b] << b for b in range(8)) for n in range(length))


def test_pilots_follow_the_standard_sets_slot_after_slot():
    slots = model.frame_tones(3, all_ones_psdu(3, 230))
    coded = [tones for desc, tones in slots if desc["kind"] in (model.KIND_PHR, model.KIND_PSDU)]
    assert len(coded) == 3 + model.symbol_count(3, 230)
    for number, tones in enumerate(coded):
        pilots = STANDARD_PILOT_SETS[number % 13]
        for k in pilots:
            assert tone(tones, k)[1] == 0 and abs(tone(tones, k)[0]) == 16384, f"slot {number} pilot {k}"
        if 4 <= number < len(coded) - 1:
            data = [tone(tones, k) for k in range(-52, 53) if k != 0 and k not in pilots]
            assert set(data) == {(11585, 11585)}, f"PSDU slot {number - 3}"


def test_pilot_signs_continue_from_the_header():
    slots = model.frame_tones(3, all_ones_psdu(3, 40))
    coded = [tones for desc, tones in slots if desc["kind"] in (model.KIND_PHR, model.KIND_PSDU)]
    signs = model.pn9(model.PN9_SEED, 8 * len(coded))
    for number, tones in enumerate(coded):
        got = [int(tone(tones, k)[0] > 0) for k in STANDARD_PILOT_SETS[number % 13]]
        assert got == signs[8 * number:8 * number + 8], f"slot {number}"


def test_repetition_rotates_the_copies():
    # MCS 0, and every PHR, carry 24 symbols four times, MCS 1 and 2 carry 48 twice
    for mcs in (0, 1, 2):
        slots = model.frame_tones(mcs, bytes(range(30)))
        coded = [(desc, tones) for desc, tones in slots if desc["kind"] in (model.KIND_PHR, model.KIND_PSDU)]
        for number, (desc, tones) in enumerate(coded[:6]):
            repetition = model.MCS_TABLE[desc["mcs"]]["repetition"]
            plain = {4: 2, 2: 1}[repetition]
            pilots = STANDARD_PILOT_SETS[number % 13]
            data = [tone(tones, k) for k in range(-52, 53) if k != 0 and k not in pilots]
            size = 96 // repetition
            for t in range(96):
                original = complex(*data[plain * size + t % size])
                rotation = 1j ** model.spread_exponent(t, repetition)
                assert complex(*data[t]) == original * rotation, f"MCS {mcs} slot {number} tone {t}"


def dft_energy(samples, bins):
    size = len(samples)
    energy = []
    for k in range(bins):
        total = sum(complex(*samples[n]) * cmath.exp(-2j * cmath.pi * k * n / size) for n in range(size))
        energy.append(abs(total) ** 2)
    return energy


def test_stf_output_holds_only_the_standard_tones():
    samples = model.frame_samples(2, b"\x11\x22\x33\x44\x55\x66\x77\x88\x99", (4095, 4095))
    window = samples[640:1152]
    energy = dft_energy(window, 512)
    total = sum(energy)
    on_eight = sum(energy[k] for k in range(0, 512, 8))
    on_odd_four = sum(energy[k] for k in range(4, 512, 8))
    print(f"STF energy: {100 * on_eight / total:.3f}% on multiples of 8, "
          f"{100 * on_odd_four / total:.4f}% on odd multiples of 4")
    assert on_eight / total > 0.999
    assert on_odd_four / total < 1e-4


def test_fourth_stf_symbol_is_negated_in_its_second_half():
    samples = model.frame_samples(2, b"\x11\x22\x33\x44\x55\x66\x77\x88\x99", (4095, 4095))
    third = samples[1280:1920]
    fourth = samples[1920:2560]
    first_half = range(40, 360)
    second_half = range(420, 620)
    assert all(fourth[n] == third[n] for n in first_half)
    assert all(fourth[n] == (-third[n][0], -third[n][1]) for n in second_half)
