# Rounding, table and IFFT checks

import math
import random

import numpy

import nizwa_model as model


def as_complex(samples):
    return numpy.array([complex(i, q) for i, q in samples])


def single_bin(k, value):
    tones = [(0, 0)] * 128
    tones[k] = value
    return tones


def test_rne_ties_to_even():
    assert [model.rne(v, 1) for v in (-3, -1, 1, 3, 5)] == [-2, 0, 0, 2, 2]
    assert model.rne(10, 2) == 2
    assert model.rne(-10, 2) == -2
    assert model.rne(11, 2) == 3
    assert model.rne(-7, 0) == -7


def test_sat_limits():
    assert model.sat(2048, 12) == 2047
    assert model.sat(-2049, 12) == -2048
    assert model.sat(-2048, 12) == -2048


def test_rsqrt_table_ends_and_float_agreement():
    assert model.RSQRT_TABLE[32] == 32515
    assert model.RSQRT_TABLE[127] == 16416
    for k in range(32, 128):
        assert model.RSQRT_TABLE[k] == round(16384 * (128 / (k + 0.5)) ** 0.5)


def test_ifft_dc_is_exact():
    assert set(model.ifft128_natural(single_bin(0, (16384, 0)))) == {(128, 0)}


def test_ifft_dc_rounds_ties_to_even():
    # Place a tie in the last halving: 2.5, -1.5, 3.5 and -2.5 after 2^7.
    assert set(model.ifft128_natural(single_bin(0, (320, -192)))) == {(2, -2)}
    assert set(model.ifft128_natural(single_bin(0, (448, -320)))) == {(4, -2)}


def test_ifft_single_bins_are_exact():
    quarter = model.ifft128_natural(single_bin(32, (16384, 0)))
    assert quarter[:4] == [(128, 0), (0, 128), (-128, 0), (0, -128)]
    assert quarter[4:] == quarter[:-4]
    alternate = model.ifft128_natural(single_bin(64, (16384, 0)))
    assert alternate == [(128 * (-1) ** n, 0) for n in range(128)]
    negative = model.ifft128_natural(single_bin(96, (0, 16384)))
    assert negative[:4] == [(0, 128), (128, 0), (0, -128), (-128, 0)]


def test_ifft_positions_are_bit_reversed():
    tones = single_bin(3, (16384, 0))
    positions = as_complex(model.ifft128(tones))
    expected = numpy.fft.ifft(as_complex(tones))
    for p in range(128):
        n = sum(((p >> b) & 1) << (6 - b) for b in range(7))
        assert abs(positions[p] - expected[n]) <= 2.0, f"position {p}"


def test_ifft_matches_numpy_within_rounding():
    generator = random.Random(5)
    worst = 0.0
    squares = []
    for trial in range(40):
        tones = [(generator.randint(-16384, 16384), generator.randint(-16384, 16384))
                 for _ in range(128)]
        error = as_complex(model.ifft128_natural(tones)) - numpy.fft.ifft(as_complex(tones))
        worst = max(worst, numpy.abs(error).max())
        squares.append(numpy.mean(numpy.abs(error) ** 2))
    rms = float(numpy.sqrt(numpy.mean(squares)))
    print(f"ifft error against float: worst {worst:.2f} LSB, rms {rms:.2f} LSB")
    assert worst <= 3.0
    assert rms <= 1.0


def stage_factors():
    # Exponents and sizes of every factor that the three twiddle stages apply
    used = [(m, 128) for m in range(64)]
    for size, span in ((64, 16), (16, 4)):
        used += [(m * (h + 2 * g), size) for m in range(span) for h in (0, 1) for g in (0, 1)]
    return sorted(set(used))


def test_twiddle_factors_are_q10():
    assert model.TWIDDLE_BITS == 10
    assert model.twiddle(0, 128) == (1024, 0)
    assert model.twiddle(16, 128) == (724, 724)
    assert model.twiddle(32, 128) == (0, 1024)
    for exponent, size in stage_factors():
        assert all(-2048 <= part <= 2047 for part in model.twiddle(exponent, size))


def test_twiddle_table_holds_no_tie():
    # Keep every scaled cosine and sine clear of k + 0.5, so no rounding rule can change a factor
    smallest = (1.0, None)
    for exponent, size in stage_factors():
        angle = 2.0 * math.pi * exponent / size
        for part, value in (("cos", 1024.0 * math.cos(angle)), ("sin", 1024.0 * math.sin(angle))):
            distance = abs(value - math.floor(value) - 0.5)
            smallest = min(smallest, (distance, f"1024 {part}(2 pi {exponent} / {size}) = {value:.4f}"))
    distinct = len({model.twiddle(exponent, size) for exponent, size in stage_factors()})
    print(f"{distinct} distinct factors, nearest to a tie: {smallest[1]}, {smallest[0]:.4f} from k + 0.5")
    assert smallest[0] >= 0.01


def test_three_multiply_factors_fit_12_bits():
    largest = 0
    for exponent, size in stage_factors():
        wr, wi = model.twiddle(exponent, size)
        largest = max(largest, abs(wi - wr), abs(wr + wi))
    print(f"largest |wi - wr| or |wr + wi|: {largest}")
    assert largest <= 1448


def test_three_multiply_form_is_exact():
    generator = random.Random(9)
    extremes = (-32768, -32767, -1, 0, 1, 32767)
    operands = [(xr, xi) for xr in extremes for xi in extremes]
    operands += [(generator.randint(-32768, 32767), generator.randint(-32768, 32767)) for _ in range(64)]
    for exponent, size in stage_factors():
        wr, wi = model.twiddle(exponent, size)
        for xr, xi in operands:
            k1 = wr * (xr + xi)
            k2 = xr * (wi - wr)
            k3 = xi * (wr + wi)
            assert model.multiply((xr, xi), (wr, wi)) == (model.sat(model.rne(k1 - k3, 10), 16),
                                                          model.sat(model.rne(k1 + k2, 10), 16))


def test_q14_arithmetic_is_reachable(monkeypatch):
    monkeypatch.setattr(model, "TWIDDLE_BITS", 14)
    assert model.twiddle(0, 128) == (16384, 0)
    assert model.twiddle(16, 128) == (11585, 11585)
    assert model.multiply((16384, 0), model.twiddle(16, 128)) == (11585, 11585)
