# Nizwa-TX reference model

import math


# Slot kinds

KIND_STF = 0
KIND_LTF1 = 1
KIND_LTF2 = 2
KIND_PHR = 3
KIND_PSDU = 4
KIND_END = 5


# Number formats

def rne(v, s):
    if s == 0:
        return v
    quotient = v >> s
    remainder = v - (quotient << s)
    half = 1 << (s - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def sat(v, w):
    high = (1 << (w - 1)) - 1
    low = -(1 << (w - 1))
    return min(high, max(low, v))


def bitrev7(p):
    return int(format(p, "07b")[::-1], 2)


# IFFT arithmetic
# Twiddle factors are Q10. Set TWIDDLE_BITS to 14 to run the arithmetic of release 1.2.

TWIDDLE_BITS = 10


def twiddle(exponent, size):
    angle = 2.0 * math.pi * exponent / size
    scale = float(1 << TWIDDLE_BITS)
    return (round(scale * math.cos(angle)), round(scale * math.sin(angle)))


def butterfly(a, c):
    total = (sat(rne(a[0] + c[0], 1), 16), sat(rne(a[1] + c[1], 1), 16))
    difference = (sat(rne(a[0] - c[0], 1), 16), sat(rne(a[1] - c[1], 1), 16))
    return total, difference


def rotate_j(x):
    return (-x[1], x[0])


def multiply(x, w):
    real = sat(rne(x[0] * w[0] - x[1] * w[1], TWIDDLE_BITS), 16)
    imag = sat(rne(x[0] * w[1] + x[1] * w[0], TWIDDLE_BITS), 16)
    return (real, imag)


# IFFT stages

def ifft_stage_radix2(v):
    out = list(v)
    for m in range(64):
        total, difference = butterfly(v[m], v[m + 64])
        out[m] = total
        out[m + 64] = multiply(difference, twiddle(m, 128))
    return out


def ifft_stage_plain(v, span):
    out = list(v)
    for base in range(0, 128, 2 * span):
        for m in range(span):
            upper = base + m
            lower = upper + span
            out[upper], out[lower] = butterfly(v[upper], v[lower])
    return out


def ifft_stage_rotated(v, span, size):
    # Rotate by +j and twiddle in the odd group of each pair, h being the index
    # bit above the span. A size of None leaves the twiddle out (stage 7).
    out = list(v)
    for base in range(0, 128, 2 * span):
        h = (base // (2 * span)) & 1
        for m in range(span):
            upper = base + m
            lower = upper + span
            c = rotate_j(v[lower]) if h else v[lower]
            total, difference = butterfly(v[upper], c)
            if size is not None:
                total = multiply(total, twiddle(m * h, size))
                difference = multiply(difference, twiddle(m * (h + 2), size))
            out[upper] = total
            out[lower] = difference
    return out


def ifft128_stages(tones):
    v = [(int(i), int(q)) for i, q in tones]
    if len(v) != 128:
        raise ValueError("ifft128 takes 128 bins")
    stages = [ifft_stage_radix2(v)]
    stages.append(ifft_stage_plain(stages[-1], 32))
    stages.append(ifft_stage_rotated(stages[-1], 16, 64))
    stages.append(ifft_stage_plain(stages[-1], 8))
    stages.append(ifft_stage_rotated(stages[-1], 4, 16))
    stages.append(ifft_stage_plain(stages[-1], 2))
    stages.append(ifft_stage_rotated(stages[-1], 1, None))
    return stages


def ifft128(tones):
    return ifft128_stages(tones)[-1]


def ifft128_natural(tones):
    positions = ifft128(tones)
    return [positions[bitrev7(n)] for n in range(128)]


# Window

WINDOW_OVERLAP = 8
WINDOW_UP = (20, 173, 455, 824, 1224, 1593, 1875, 2028)
WINDOW_DOWN = tuple(2048 - w for w in WINDOW_UP)

SLOT_INPUTS = 160
END_INPUTS = 16


def slot_length(kind):
    return END_INPUTS if kind == KIND_END else SLOT_INPUTS


def reorder_read(samples_natural, kind):
    start = 64 if kind == KIND_LTF1 else 96
    count = slot_length(kind)
    if kind != KIND_END:
        count += WINDOW_OVERLAP
    return [samples_natural[(start + i) % 128] for i in range(count)]


STF_NEGATED_FROM = 96


def window_slot(samples_natural, kind, tail, stf_last=False):
    # Double the STF, built at half its boosted value, and negate the second
    # half of the fourth STF symbol with its extension
    s = reorder_read(samples_natural, kind)
    if stf_last:
        s = s[:STF_NEGATED_FROM] + [(-i, -q) for i, q in s[STF_NEGATED_FROM:]]
    gain = 1 if kind == KIND_STF else 0
    length = slot_length(kind)
    y = []
    for i in range(length):
        if i < WINDOW_OVERLAP:
            y.append(tuple(sat(rne(s[i][part] * WINDOW_UP[i], 13 - gain) + tail[i][part], 12)
                           for part in (0, 1)))
        else:
            y.append(tuple(sat(rne(s[i][part], 2 - gain), 12) for part in (0, 1)))
    if kind == KIND_END:
        return y, None
    new_tail = [tuple(sat(rne(s[length + i][part] * WINDOW_DOWN[i], 13 - gain), 12) for part in (0, 1))
                for i in range(WINDOW_OVERLAP)]
    return y, new_tail


def zero_tail():
    return [(0, 0)] * WINDOW_OVERLAP


# Interpolator

INTERP_HALF = (-3, -7, -5, 12, 38, 46, 6, -81, -161, -140, 55, 411, 807, 1069)
INTERP_TAPS = INTERP_HALF + INTERP_HALF[::-1]
INTERP_HISTORY = 6


def zero_history():
    return [(0, 0)] * INTERP_HISTORY


def interp_slot(x, hist):
    # Keep hist newest first: hist[0] is x[m-1] for the slot's first input.
    line = list(reversed(hist)) + [tuple(sample) for sample in x]
    y = []
    for m in range(INTERP_HISTORY, len(line)):
        for phase in range(4):
            out = []
            for part in (0, 1):
                total = sum(INTERP_TAPS[4 * t + phase] * line[m - t][part] for t in range(7))
                out.append(sat(rne(total, 10), 12))
            y.append(tuple(out))
    new_hist = list(reversed(line[-INTERP_HISTORY:]))
    return y, new_hist


# Clip pass

def rsqrt_entry(k):
    # Take the largest n with (2k + 1)(2n - 1)^2 <= 2^38, which is
    # round(16384 sqrt(128 / (k + 0.5))) computed without floating point.
    bound = 4 * (16384 ** 2) * 256
    n = math.isqrt(bound // (2 * k + 1)) // 2 + 1
    while (2 * k + 1) * (2 * n - 1) ** 2 > bound:
        n -= 1
    return n


RSQRT_FIRST = 32
RSQRT_TABLE = tuple(rsqrt_entry(k) if k >= RSQRT_FIRST else 0 for k in range(128))

CLIP_HALF = (-7, -22, -28, 11, 119, 280, 427, 488)
CLIP_TAPS = CLIP_HALF + CLIP_HALF[-2::-1]
CLIP_REACH = 7


def clip_gain(power, level):
    zeros = 24 - power.bit_length()
    e = zeros & ~1
    normalized = power << e
    r = RSQRT_TABLE[normalized >> 17]
    return min(65535, rne((level * r) << (e // 2), 10))


def clip_noise(i, q, level):
    power = i * i + q * q
    if power <= level * level:
        return (0, 0)
    gain = clip_gain(power, level)
    return (i - rne(i * gain, 16), q - rne(q * gain, 16))


def clip_pass(stream, level, last=True):
    # Take entries (valid, i, q, block, hold). The last pass returns (sent, i, q, block), where a
    # held sample feeds its neighbours' taps but is not sent. An earlier pass returns
    # (valid, i, q, block, hold) for every sample, held ones included, for the next pass.
    entries = [tuple(entry) + (0,) * (5 - len(entry)) for entry in stream]
    noise = [clip_noise(e[1], e[2], level) if e[0] else (0, 0) for e in entries]
    out = []
    for m, (valid, i, q, block, hold) in enumerate(entries):
        if not valid:
            out.append((0, i, q, block) if last else (0, i, q, block, hold))
            continue
        totals = [0, 0]
        for t in range(-CLIP_REACH, CLIP_REACH + 1):
            k = m - t
            if k < 0 or k >= len(entries):
                continue
            if not entries[k][0] or entries[k][3] != block:
                continue
            for part in (0, 1):
                totals[part] += CLIP_TAPS[t + CLIP_REACH] * noise[k][part]
        filtered = [sat(rne(total, 11), 12) for total in totals]
        i_out = sat(i - filtered[0], 12)
        q_out = sat(q - filtered[1], 12)
        if last:
            out.append((int(not hold), i_out, q_out, block))
        else:
            out.append((1, i_out, q_out, block, hold))
    return out


def clip_continuous(samples, level):
    # The pass written directly over one frame's whole stream, for the checks
    noise = [clip_noise(i, q, level) for i, q in samples]
    out = []
    for m, (i, q) in enumerate(samples):
        totals = [0, 0]
        for t in range(-CLIP_REACH, CLIP_REACH + 1):
            if 0 <= m - t < len(samples):
                for part in (0, 1):
                    totals[part] += CLIP_TAPS[t + CLIP_REACH] * noise[m - t][part]
        out.append((sat(i - sat(rne(totals[0], 11), 12), 12), sat(q - sat(rne(totals[1], 11), 12), 12)))
    return out


def clip_chain_continuous(samples, clip_levels, passes):
    # Pass p at clip_levels[p - 1], each over the previous pass's whole output
    check_passes(passes)
    for level in clip_levels[:passes]:
        samples = clip_continuous(samples, level)
    return samples


# Slot runs
# A slot's last deferred outputs need the next slot's samples, so they are sent by the
# channel's next slot, which first replays window outputs of the previous slot through
# the interpolator. Each pass defers CLIP_REACH samples, so the last of P passes sends from
# 7 P samples before the boundary. Pass p is only exact from 7 p samples into a run, so the
# run must start 14 P samples before the boundary. The 3 P + 1 replayed window outputs give
# 12 P + 4 interpolated samples, which is enough for one or two passes.

def check_passes(passes):
    if isinstance(passes, bool) or passes not in (1, 2):
        raise ValueError(f"CLIP_PASSES is 1 or 2, not {passes!r}")


def chain_sizes(passes=1):
    check_passes(passes)
    deferred = CLIP_REACH * passes
    replay_inputs = 3 * passes + 1
    return {"passes": passes, "deferred": deferred, "replay_inputs": replay_inputs,
            "saved": INTERP_HISTORY + replay_inputs, "replayed": 4 * replay_inputs,
            "replay_held": 4 * replay_inputs - deferred,
            "first_sent": 4 * SLOT_INPUTS - deferred, "end_sent": 4 * END_INPUTS + deferred,
            "first_run": 4 * SLOT_INPUTS, "run": 4 * (SLOT_INPUTS + replay_inputs),
            "end_run": 4 * (END_INPUTS + replay_inputs)}


def replay_slot(saved):
    # saved: the previous slot's last saved window outputs, oldest first; the older six are history
    history = list(reversed(saved[:INTERP_HISTORY]))
    replayed, _ = interp_slot(saved[INTERP_HISTORY:], history)
    return replayed


def slot_run(kind, interpolated, replayed, passes=1):
    # The pass inputs of one slot as (sample, hold)
    sizes = chain_sizes(passes)
    if replayed and len(replayed) != sizes["replayed"]:
        raise ValueError(f"{len(replayed)} replayed samples, {sizes['replayed']} expected with {passes} passes")
    run = [(tuple(sample), n < sizes["replay_held"]) for n, sample in enumerate(replayed)]
    keep = len(interpolated) if kind == KIND_END else len(interpolated) - sizes["deferred"]
    run += [(tuple(sample), n >= keep) for n, sample in enumerate(interpolated)]
    return run


# Sizes of the design as built with one pass
ONE_PASS = chain_sizes(1)
REPLAY_INPUTS = ONE_PASS["replay_inputs"]
SAVED_OUTPUTS = ONE_PASS["saved"]
REPLAY_SAMPLES = ONE_PASS["replayed"]
DEFERRED = ONE_PASS["deferred"]
REPLAY_HELD = ONE_PASS["replay_held"]
FIRST_SLOT_SAMPLES = ONE_PASS["first_sent"]
END_SLOT_SAMPLES = ONE_PASS["end_sent"]


# Per-channel state
# Channel c owns words STATE_STRIDE c to STATE_STRIDE c + STATE_STRIDE - 1 of u_state. Word 0
# is the front end's. The back end's words hold the window tail in bits 47:0 of words 1 to 4,
# three pairs of history samples in bits 47:0 of words 5 to 7, and the replay field, sixteen
# bits a word, in bits 63:48 from word 1 up. A sample is 24 bits, I in 23:12 above Q in 11:0.

STATE_STRIDE = {1: 8, 2: 32}
STATE_BACK_END_WORDS = {1: 7, 2: 11}
REPLAY_FIELD_OFFSET = {1: 0, 2: 8}
SAMPLE_MASK = (1 << 24) - 1


def state_address(channel, word, passes=1):
    check_passes(passes)
    if not 0 <= channel < 8 or not 0 <= word < STATE_STRIDE[passes]:
        raise ValueError(f"no word {word} of channel {channel} with {passes} passes")
    return STATE_STRIDE[passes] * channel + word


def pack_sample(sample):
    i, q = sample
    return (i & 0xFFF) << 12 | (q & 0xFFF)


def unpack_sample(value):
    def signed(field):
        return field - 4096 if field & 0x800 else field
    return (signed(value >> 12 & 0xFFF), signed(value & 0xFFF))


def pack_state(tail, saved, passes=1):
    # Return {word: value} for the back end's words of one channel; saved is oldest first
    sizes = chain_sizes(passes)
    replay_inputs = sizes["replay_inputs"]
    if len(tail) != WINDOW_OVERLAP or len(saved) != sizes["saved"]:
        raise ValueError(f"{len(tail)} tail samples and {len(saved)} saved outputs, "
                         f"{WINDOW_OVERLAP} and {sizes['saved']} expected with {passes} passes")
    words = {w: 0 for w in range(1, STATE_BACK_END_WORDS[passes] + 1)}

    # Place the tail pairs, the odd sample above the even one
    for k in range(WINDOW_OVERLAP // 2):
        words[1 + k] |= pack_sample(tail[2 * k + 1]) << 24 | pack_sample(tail[2 * k])

    # Place the history pairs: word 5 + k holds x[L-R-2-2k] above x[L-R-1-2k]
    for k in range(INTERP_HISTORY // 2):
        older = saved[INTERP_HISTORY - 2 - 2 * k]
        newer = saved[INTERP_HISTORY - 1 - 2 * k]
        words[5 + k] |= pack_sample(older) << 24 | pack_sample(newer)

    # Spread the replay field over bits 63:48, x[L-R] lowest
    field = 0
    for r in range(replay_inputs):
        field |= pack_sample(saved[INTERP_HISTORY + r]) << (24 * r + REPLAY_FIELD_OFFSET[passes])
    for w in words:
        words[w] |= (field >> (16 * (w - 1)) & 0xFFFF) << 48
    return words


def unpack_state(words, passes=1):
    # Return (tail, saved) from {word: value}; unused bits are ignored
    sizes = chain_sizes(passes)
    count = STATE_BACK_END_WORDS[passes]
    missing = [w for w in range(1, count + 1) if w not in words]
    if missing:
        raise ValueError(f"state words {missing} missing with {passes} passes")

    tail = []
    for k in range(WINDOW_OVERLAP // 2):
        tail += [unpack_sample(words[1 + k] & SAMPLE_MASK), unpack_sample(words[1 + k] >> 24 & SAMPLE_MASK)]

    history = [None] * INTERP_HISTORY
    for k in range(INTERP_HISTORY // 2):
        history[INTERP_HISTORY - 2 - 2 * k] = unpack_sample(words[5 + k] >> 24 & SAMPLE_MASK)
        history[INTERP_HISTORY - 1 - 2 * k] = unpack_sample(words[5 + k] & SAMPLE_MASK)

    field = 0
    for w in range(1, count + 1):
        field |= (words[w] >> 48 & 0xFFFF) << (16 * (w - 1))
    replay = [unpack_sample(field >> (24 * r + REPLAY_FIELD_OFFSET[passes]) & SAMPLE_MASK)
              for r in range(sizes["replay_inputs"])]
    return tail, history + replay


def state_table(channel, tail, saved, passes=1):
    # Return {address: value} of one channel's back-end words
    return {state_address(channel, word, passes): value
            for word, value in pack_state(tail, saved, passes).items()}


# MCS parameters

MCS_TABLE = {
    0: {"bpt": 1, "rate": "1/2", "repetition": 4, "ncbps": 96, "ndbps": 12},
    1: {"bpt": 1, "rate": "1/2", "repetition": 2, "ncbps": 96, "ndbps": 24},
    2: {"bpt": 2, "rate": "1/2", "repetition": 2, "ncbps": 192, "ndbps": 48},
    3: {"bpt": 2, "rate": "1/2", "repetition": 1, "ncbps": 192, "ndbps": 96},
    4: {"bpt": 2, "rate": "3/4", "repetition": 1, "ncbps": 192, "ndbps": 144},
    5: {"bpt": 4, "rate": "1/2", "repetition": 1, "ncbps": 384, "ndbps": 192},
    6: {"bpt": 4, "rate": "3/4", "repetition": 1, "ncbps": 384, "ndbps": 288},
}

TAIL_BITS = 6
PHR_BITS = 36
PHR_SLOTS = 3
STF_SLOTS = 4


def distinct_bits(mcs):
    params = MCS_TABLE[mcs]
    return params["ncbps"] // params["repetition"]


def check_header(mcs, length):
    if mcs not in MCS_TABLE:
        raise ValueError(f"MCS {mcs} is rejected")
    if not 1 <= length <= 2047:
        raise ValueError(f"LENGTH {length} is rejected")


# PN9 generator
# x^9 + x^5 + 1 as in IEEE Std 802.15.4g-2012, 18.2.3.11: the output is
# r[5] XOR r[0], shifted in at r[8].

PN9_SEED = 0x1FF
SCRAMBLER_SEED = 0x017


def pn9_step(register):
    out = ((register >> 5) ^ register) & 1
    return (register >> 1) | (out << 8), out


def pn9(seed, n):
    register = seed
    bits = []
    for _ in range(n):
        register, out = pn9_step(register)
        bits.append(out)
    return bits


# PHR

def hcs(bits):
    register = 0xFF
    for bit in bits:
        feedback = bit ^ (register >> 7)
        register = (register << 1) & 0xFF
        if feedback:
            register ^= 0x07
    return [1 - ((register >> (7 - i)) & 1) for i in range(8)]


def msb_first(value, width):
    return [(value >> (width - 1 - b)) & 1 for b in range(width)]


def phr_bits(mcs, length, seed_index=0):
    # Lay out RATE, LENGTH and the seed index most significant bit first
    bits = [0] * PHR_BITS
    bits[0:5] = msb_first(mcs, 5)
    bits[6:17] = msb_first(length, 11)
    bits[19:21] = msb_first(seed_index, 2)
    bits[22:30] = hcs(bits[0:22])
    return bits


def bits_to_int(bits):
    return sum(bit << n for n, bit in enumerate(bits))


# Frame plan

def symbol_count(mcs, length):
    ndbps = MCS_TABLE[mcs]["ndbps"]
    return -(-(8 * length + TAIL_BITS) // ndbps)


def slot_descriptor(kind, mcs, index=0, first=0):
    return {"kind": kind, "index": index, "first": first, "mcs": mcs,
            "ndata": 0, "ntail": 0, "npad": 0, "firstdata": 0, "phr": 0}


def frame_plan(mcs, length):
    check_header(mcs, length)
    plan = []

    # Add training slots
    for index in range(STF_SLOTS):
        plan.append(slot_descriptor(KIND_STF, mcs, index, int(index == 0)))
    plan.append(slot_descriptor(KIND_LTF1, mcs))
    plan.append(slot_descriptor(KIND_LTF2, mcs))

    # Add header slots
    header = bits_to_int(phr_bits(mcs, length))
    for index in range(PHR_SLOTS):
        desc = slot_descriptor(KIND_PHR, 0, index)
        desc["phr"] = header
        plan.append(desc)

    # Split data, tail and pad bits over data slots
    ndbps = MCS_TABLE[mcs]["ndbps"]
    data_end = 8 * length
    tail_end = data_end + TAIL_BITS
    for slot in range(symbol_count(mcs, length)):
        low = slot * ndbps
        high = low + ndbps
        desc = slot_descriptor(KIND_PSDU, mcs)
        desc["ndata"] = max(0, min(high, data_end) - low)
        desc["ntail"] = max(0, min(high, tail_end) - max(low, data_end))
        desc["npad"] = ndbps - desc["ndata"] - desc["ntail"]
        desc["firstdata"] = int(slot == 0)
        plan.append(desc)

    plan.append(slot_descriptor(KIND_END, mcs))
    return plan


# PSDU bit stream

def psdu_stream(psdu_bytes):
    return [(octet >> b) & 1 for octet in psdu_bytes for b in range(8)]


# Convolutional encoder

GENERATOR_A = 0o133
GENERATOR_B = 0o171


def parity(value):
    return bin(value).count("1") & 1


def encode(bits, register):
    # Hold x[n-1] in register bit 5 down to x[n-6] in bit 0, so the generator
    # masks apply with x[n] in bit 6.
    pairs = []
    for bit in bits:
        window = (bit << 6) | register
        pairs.append((parity(window & GENERATOR_A), parity(window & GENERATOR_B)))
        register = window >> 1
    return pairs, register


def puncture(pairs, rate):
    if rate == "1/2":
        return [bit for pair in pairs for bit in pair]
    coded = []
    for m in range(0, len(pairs), 3):
        coded += [pairs[m][0], pairs[m][1], pairs[m + 1][0], pairs[m + 2][1]]
    return coded


# Interleaver and repetition

def interleave_rows(repetition):
    return 12 // repetition


def interleave_index(k, distinct, bpt, rows=12):
    s = max(bpt // 2, 1)
    i = (distinct // rows) * (k % rows) + k // rows
    return s * (i // s) + (i + distinct - (rows * i) // distinct) % s


def interleave(coded, bpt, repetition):
    distinct = len(coded)
    rows = interleave_rows(repetition)
    d = [0] * (distinct * repetition)
    for k, bit in enumerate(coded):
        j = interleave_index(k, distinct, bpt, rows)
        for r in range(repetition):
            d[r * distinct + j] = bit
    return d


# Front-end slot bits

def front_end_state():
    return {"scrambler": PN9_SEED, "encoder": 0, "pilot": PN9_SEED, "pilot_set": 0,
            "offset": 0}


def slot_input_bits(desc, stream, state, available_bits=None):
    # Take data bits past the delivered words as 0, because an underrun
    # completes the slot in progress with zero data bits.
    if desc["kind"] == KIND_PHR:
        header = [(desc["phr"] >> b) & 1 for b in range(PHR_BITS)]
        low = desc["index"] * 12
        return header[low:low + 12], False

    if desc["firstdata"]:
        state["scrambler"] = SCRAMBLER_SEED
        state["offset"] = 0
    underrun = False
    bits = []
    register = state["scrambler"]
    for n in range(desc["ndata"] + desc["ntail"] + desc["npad"]):
        register, scrambler_bit = pn9_step(register)
        if n < desc["ndata"]:
            position = state["offset"] + n
            if available_bits is not None and position >= available_bits:
                underrun = True
                data = 0
            else:
                data = stream[position]
            bits.append(data ^ scrambler_bit)
        elif n < desc["ndata"] + desc["ntail"]:
            bits.append(0)
        else:
            bits.append(scrambler_bit)
    state["scrambler"] = register
    state["offset"] += desc["ndata"]
    return bits, underrun


def coded_slot_bits(desc, stream, state, available_bits=None):
    if desc["kind"] not in (KIND_PHR, KIND_PSDU):
        return [], False
    bits, underrun = slot_input_bits(desc, stream, state, available_bits)
    if (desc["kind"] == KIND_PHR and desc["index"] == 0) or desc["firstdata"]:
        state["encoder"] = 0
    pairs, state["encoder"] = encode(bits, state["encoder"])
    params = MCS_TABLE[desc["mcs"]]
    coded = puncture(pairs, params["rate"])
    return interleave(coded, params["bpt"], params["repetition"]), underrun


# Tones
# Figures of IEEE Std 802.15.4g-2012, 18.2, for MR-OFDM option 1

ACTIVE_SUBCARRIERS = tuple(list(range(-52, 0)) + list(range(1, 53)))
ACTIVE_BINS = tuple(sorted(k % 128 for k in ACTIVE_SUBCARRIERS))

PILOT_SETS = (
    (-38, -26, -14, -2, 10, 22, 34, 46),
    (-46, -34, -22, -10, 2, 14, 26, 38),
    (-42, -30, -18, -6, 6, 18, 30, 42),
    (-50, -38, -26, -14, -2, 10, 22, 50),
    (-46, -34, -22, -10, 2, 14, 34, 46),
    (-42, -30, -18, -6, 6, 18, 26, 38),
    (-50, -38, -26, -14, -2, 30, 42, 50),
    (-46, -34, -22, -10, 10, 22, 34, 46),
    (-42, -30, -18, -6, 2, 14, 26, 38),
    (-50, -38, -26, 6, 18, 30, 42, 50),
    (-46, -34, -14, -2, 10, 22, 34, 46),
    (-42, -30, -22, -10, 2, 14, 26, 38),
    (-50, -18, -6, 6, 18, 30, 42, 50),
)

STF_SUBCARRIERS = tuple(list(range(-48, 0, 8)) + list(range(8, 49, 8)))

# LTF signs from subcarrier -52 to -1, then from 1 to 52
LTF_SIGNS = ("-++----++--+++--++-----++-----++-+--+-++++--++-++-++"
             "+-+-++--+-++++-+++++-+-+-+-++-+---++++++------+-++-+")

TONE_UNIT = 16384
QPSK_LEVEL = 11585
QAM_LEVELS = {(0, 0): -15543, (0, 1): -5181, (1, 1): 5181, (1, 0): 15543}

# The STF tones are boosted by sqrt(104 / 12), 48234 against TONE_UNIT. They
# are built at half that and the window doubles them.
STF_LEVEL = 24117


def subcarrier_bin(subcarrier):
    return subcarrier % 128


def pilot_subcarriers(pilot_set):
    return PILOT_SETS[pilot_set]


def data_subcarriers(pilot_set):
    pilots = set(PILOT_SETS[pilot_set])
    return [k for k in ACTIVE_SUBCARRIERS if k not in pilots]


def map_data_tone(bits, bpt):
    if bpt == 1:
        return (TONE_UNIT if bits[0] else -TONE_UNIT, 0)
    if bpt == 2:
        return (QPSK_LEVEL if bits[0] else -QPSK_LEVEL, QPSK_LEVEL if bits[1] else -QPSK_LEVEL)
    return (QAM_LEVELS[(bits[0], bits[1])], QAM_LEVELS[(bits[2], bits[3])])


def spread_exponent(t, repetition):
    # Give the power of j that rotates data tone t, from 18.2.3.6
    copies = 96 // repetition
    copy, k = divmod(t, copies)
    if repetition == 2:
        return (2 * k + 1) % 4 if copy == 0 else 0
    if repetition == 4:
        return ((2 * k + 1) % 4, (3 * k + 2) % 4, 0, k % 4)[copy]
    return 0


def rotate(tone, exponent):
    i, q = tone
    for _ in range(exponent):
        i, q = -q, i
    return (i, q)


def training_tones(kind):
    tones = [(0, 0)] * 128
    if kind == KIND_STF:
        for subcarrier in STF_SUBCARRIERS:
            tones[subcarrier_bin(subcarrier)] = (STF_LEVEL, 0)
    else:
        for subcarrier, sign in zip(ACTIVE_SUBCARRIERS, LTF_SIGNS):
            tones[subcarrier_bin(subcarrier)] = (TONE_UNIT, 0) if sign == "+" else (-TONE_UNIT, 0)
    return tones


def map_slot(desc, d, state):
    kind = desc["kind"]
    if kind in (KIND_STF, KIND_LTF1, KIND_LTF2):
        return training_tones(kind)
    if kind == KIND_END:
        return [(0, 0)] * 128

    # Restart pilots at the first header slot
    if kind == KIND_PHR and desc["index"] == 0:
        state["pilot"] = PN9_SEED
        state["pilot_set"] = 0

    tones = [(0, 0)] * 128
    params = MCS_TABLE[desc["mcs"]]
    bpt = params["bpt"]
    for t, subcarrier in enumerate(data_subcarriers(state["pilot_set"])):
        tone = map_data_tone(d[t * bpt:(t + 1) * bpt], bpt)
        tones[subcarrier_bin(subcarrier)] = rotate(tone, spread_exponent(t, params["repetition"]))
    for subcarrier in pilot_subcarriers(state["pilot_set"]):
        state["pilot"], bit = pn9_step(state["pilot"])
        tones[subcarrier_bin(subcarrier)] = (TONE_UNIT, 0) if bit else (-TONE_UNIT, 0)
    state["pilot_set"] = (state["pilot_set"] + 1) % 13
    return tones


# Frame tones

def frame_tones(mcs, psdu_bytes, words_available=None):
    length = len(psdu_bytes)
    plan = frame_plan(mcs, length)
    stream = psdu_stream(psdu_bytes)
    available_bits = None if words_available is None else 32 * words_available
    state = front_end_state()
    slots = []
    for desc in plan:
        desc = dict(desc, underrun=0)
        d, underrun = coded_slot_bits(desc, stream, state, available_bits)
        desc["underrun"] = int(underrun)
        slots.append((desc, map_slot(desc, d, state)))

        # End the frame after the slot that ran out of words
        if underrun:
            slots.append((dict(plan[-1], underrun=0), map_slot(plan[-1], [], state)))
            break
    return slots


# Back end of one slot

def back_end_slot(desc, tones, tail, hist, saved, passes=1):
    if desc["first"]:
        tail = zero_tail()
        hist = zero_history()
    natural = ifft128_natural(tones)
    stf_last = desc["kind"] == KIND_STF and desc["index"] == STF_SLOTS - 1
    windowed, new_tail = window_slot(natural, desc["kind"], tail, stf_last)
    interpolated, new_hist = interp_slot(windowed, hist)
    replayed = [] if desc["first"] else replay_slot(saved)
    return {"natural": natural, "window": windowed, "interp": interpolated,
            "tail": new_tail, "history": new_hist, "saved": windowed[-chain_sizes(passes)["saved"]:],
            "replay": replayed, "run": slot_run(desc["kind"], interpolated, replayed, passes)}


# Whole frame

def clip_runs(stream, clip_levels, passes):
    # Run every pass over the runs; pass p takes clip_levels[p - 1]
    check_passes(passes)
    if len(clip_levels) < passes:
        raise ValueError(f"{passes} passes need {passes} clip levels, not {len(clip_levels)}")
    outputs = []
    for number in range(passes):
        stream = clip_pass(stream, clip_levels[number], last=number == passes - 1)
        outputs.append(stream)
    return outputs


def frame_trace(mcs, psdu_bytes, clip_levels=(1024, 1024), passes=1, words_available=None):
    check_passes(passes)
    slots = []
    stream = []
    tail = zero_tail()
    hist = zero_history()
    saved = None

    # Run front end, IFFT, window and interpolator slot by slot
    for number, (desc, tones) in enumerate(frame_tones(mcs, psdu_bytes, words_available)):
        result = back_end_slot(desc, tones, tail, hist, saved, passes)
        tail = result["tail"]
        hist = result["history"]
        saved = result["saved"]
        block = number & 1
        stream += [(1, i, q, block, int(hold)) for (i, q), hold in result["run"]]
        slots.append(dict(result, desc=desc, tones=tones))

    # Apply the clip passes over the runs and split the last one's output by slot
    outputs = clip_runs(stream, clip_levels, passes)
    start = 0
    for slot in slots:
        end = start + len(slot["run"])
        slot["sent"] = [(i, q) for sent, i, q, block in outputs[-1][start:end] if sent]
        start = end
    return {"slots": slots, "passes": outputs,
            "samples": [sample for slot in slots for sample in slot["sent"]]}


def frame_samples(mcs, psdu_bytes, clip_levels=(1024, 1024), passes=1, words_available=None):
    return frame_trace(mcs, psdu_bytes, clip_levels, passes, words_available)["samples"]


def expected_sample_count(psdu_slots):
    return 640 * (STF_SLOTS + 2 + PHR_SLOTS + psdu_slots) + 64
