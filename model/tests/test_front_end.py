# Front-end checks

import nizwa_model as model


def polynomial_hcs(bits):
    # Divide (M(x) x^8 + 0xFF x^k) by x^8 + x^2 + x + 1, first bit highest, and
    # complement the remainder.
    value = 0
    for bit in bits:
        value = (value << 1) | bit
    value = (value << 8) ^ (0xFF << len(bits))
    for degree in range(value.bit_length() - 1, 7, -1):
        if value >> degree & 1:
            value ^= 0x107 << (degree - 8)
    return [1 - ((value >> (7 - i)) & 1) for i in range(8)]


def test_pn9_sequence_start_and_period():
    bits = model.pn9(model.PN9_SEED, 1022)
    assert bits[:12] == [0, 0, 0, 0, 1, 1, 1, 1, 0, 1, 1, 1]
    assert bits[:511] == bits[511:]
    assert sum(bits[:511]) == 256


def test_scrambler_seed_is_the_standard_index_0():
    assert model.SCRAMBLER_SEED == int("000010111", 2)
    plan = model.frame_plan(3, 40)
    state = model.front_end_state()
    for desc in plan[6:9]:
        model.slot_input_bits(desc, [], state)
    bits, _ = model.slot_input_bits(plan[9], [0] * 320, state)
    assert plan[9]["firstdata"]
    assert bits == model.pn9(model.SCRAMBLER_SEED, 96)


def test_phr_fields_and_hcs():
    header = model.phr_bits(5, 1000)
    assert header[0:5] == [0, 0, 1, 0, 1]
    assert header[6:17] == [int(c) for c in format(1000, "011b")]
    assert header[5] == header[17] == header[18] == header[21] == 0
    assert header[19:21] == [0, 0]
    assert header[22:30] == polynomial_hcs(header[0:22])
    assert header[30:36] == [0] * 6
    for mcs, length in ((0, 1), (6, 2047), (3, 0x555), (2, 9)):
        header = model.phr_bits(mcs, length)
        assert header[22:30] == polynomial_hcs(header[0:22])
        assert header[30:36] == [0] * 6


def test_interleaver_is_a_permutation_for_every_mcs():
    for mcs, params in model.MCS_TABLE.items():
        distinct = model.distinct_bits(mcs)
        rows = model.interleave_rows(params["repetition"])
        targets = [model.interleave_index(k, distinct, params["bpt"], rows) for k in range(distinct)]
        assert sorted(targets) == list(range(distinct)), f"MCS {mcs}"


def test_repetition_copies_every_bit():
    coded = [k & 1 for k in range(24)]
    d = model.interleave(coded, 1, 4)
    assert len(d) == 96
    assert d[0:24] == d[24:48] == d[48:72] == d[72:96]


def test_frame_plan_counts_bits():
    for mcs in model.MCS_TABLE:
        for length in (1, 17, 36, 2047):
            plan = model.frame_plan(mcs, length)
            data = [desc for desc in plan if desc["kind"] == model.KIND_PSDU]
            ndbps = model.MCS_TABLE[mcs]["ndbps"]
            assert len(data) == model.symbol_count(mcs, length)
            assert sum(desc["ndata"] for desc in data) == 8 * length
            assert sum(desc["ntail"] for desc in data) == 6
            assert all(desc["ndata"] + desc["ntail"] + desc["npad"] == ndbps for desc in data)
            assert [desc["kind"] for desc in plan[:9]] == [0, 0, 0, 0, 1, 2, 3, 3, 3]
            assert plan[-1]["kind"] == model.KIND_END


def test_tone_layout():
    assert len(model.ACTIVE_BINS) == 104
    for pilot_set in range(13):
        assert len(model.data_subcarriers(pilot_set)) == 96
    slots = model.frame_tones(0, b"\x01")
    for desc, tones in slots:
        used = [k for k in range(128) if tones[k] != (0, 0)]
        if desc["kind"] in (model.KIND_PHR, model.KIND_PSDU, model.KIND_LTF1):
            assert used == list(model.ACTIVE_BINS)
        if desc["kind"] == model.KIND_END:
            assert used == []


def test_encoder_is_flushed_by_header_tail():
    state = model.front_end_state()
    for desc in model.frame_plan(6, 300)[:9]:
        model.coded_slot_bits(desc, [], state)
    assert state["encoder"] == 0
