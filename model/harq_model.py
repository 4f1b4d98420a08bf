#!/usr/bin/env python3
# ============================================================================
# harq_model.py
# Bit-exact reference model of hsdsch_harq
# ============================================================================
"""Bit-exact reference model of the HS-DSCH rate dematcher and HARQ combiner.

Runs the transmit chain of 3GPP TS 25.212, section 4.5, forward and mirrors it on the receive side."""

import argparse
import json
import random
import sys

# ============================================================================
# Constants
# ============================================================================

LLR_MIN          = -8
LLR_MAX          = 7
SOFT_MIN         = -15
SOFT_MAX         = 15

TBS_MIN          = 137
TBS_MAX          = 7298
CODES_MAX        = 5
CRC_BITS         = 24
BLOCK_MAX        = 5114
TAIL_BITS        = 4

BEATS_PER_CODE   = 480
IR_WORDS         = 3584
IR_BANKS         = 7
IR_SPARE_WORDS   = 14
N_IR_LEAST       = 800
VALUES_PER_WORD  = 6
LLRS_PER_WORD    = 8
TTI_BANKS        = 3
LANES            = 4

RESULT_REGION_SMALL = 7
RESULT_BAD_PARAM    = 10

# HS-DSCH interleaver, 3GPP TS 25.212, section 4.5.6 (inter-column permutation of section 4.2.11)
INTERLEAVER_ROWS    = 32
INTERLEAVER_COLUMNS = 30
P2 = (0, 20, 10, 5, 15, 25, 3, 13, 23, 8, 18, 28, 1, 11, 21,
      6, 16, 26, 4, 14, 24, 19, 9, 29, 12, 2, 7, 22, 27, 17)

# The intake keeps its own copy so that --break can corrupt the receive side alone
INTAKE_P2 = P2

# X_rv coding, 3GPP TS 25.212, section 4.6.2.1: value -> (s, r, b)
XRV_16QAM = ((1, 0, 0), (0, 0, 0), (1, 1, 1), (0, 1, 1),
             (1, 0, 1), (1, 0, 2), (1, 0, 3), (1, 1, 0))
XRV_QPSK  = ((1, 0, 0), (0, 0, 0), (1, 1, 0), (0, 1, 0),
             (1, 2, 0), (0, 2, 0), (1, 3, 0), (0, 3, 0))

# Field widths of harq_params_t
FIELD_BITS = {
    "mod16":       1,
    "lines":       9,
    "n_r":         3,
    "n_c":         12,
    "crv":         2,
    "repeat_mode": 1,
    "npos":        13,
    "e2_ini":      15,
    "e2_plus":     15,
    "e2_rem":      15,
    "e2_quot":     6,
    "block_len":   13,
    "blocks":      2,
    "st1_punct":   1,
    "st1_ini":     15,
    "st1_plus":    15,
    "st1_minus":   15,
    "ir_bank":     3,
    "ir_row":      9,
}

STREAM_NAMES = ("sys", "p1", "p2")


# ============================================================================
# Arithmetic helpers
# ============================================================================

def ceil_div(numerator, denominator):
    """Integer ceiling of numerator / denominator for positive denominators."""
    return -(-numerator // denominator)


def sat4(value):
    """Clamp to the 4-bit LLR range."""
    return max(LLR_MIN, min(LLR_MAX, value))


def sat5(value):
    """Clamp to the 5-bit soft-value range."""
    return max(SOFT_MIN, min(SOFT_MAX, value))


def negate(llr):
    """Saturating negation of a 4-bit LLR (an inverted bit)."""
    return sat4(-llr)


def to_signed(value, bits):
    """Two's complement field of the given width to a Python int."""
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# ============================================================================
# Code block segmentation
# ============================================================================

def code_blocks(tbs):
    """Number of code blocks C and block size K for a transport block (3GPP TS 25.212, section 4.2.2.2)."""
    bits = tbs + CRC_BITS
    blocks = ceil_div(bits, BLOCK_MAX)
    return blocks, ceil_div(bits, blocks)


# ============================================================================
# Rate-matching walks
# ============================================================================

def rate_match_walk(x_i, e_ini, e_plus, e_minus, repeat):
    """Copies sent of each of x_i input bits by the walk of 3GPP TS 25.212, section 4.2.7.5."""
    counts = []
    e = e_ini
    for _ in range(x_i):
        e -= e_minus
        copies = 1
        if repeat:
            while e <= 0:
                copies += 1
                e += e_plus
        elif e <= 0:
            copies = 0
            e += e_plus
        counts.append(copies)
    return counts


def hardware_walk(npos, repeat, e_ini, e_plus, e_rem, e_quot):
    """Copies per position from the quotient and remainder form that the RTL uses."""
    counts = []
    e = e_ini
    for _ in range(npos):
        wrap = 1 if e <= e_rem else 0
        events = e_quot + wrap
        e = e - e_rem + wrap * e_plus
        counts.append(1 + events if repeat else 1 - events)
    return counts


def closed_form_walk(npos, repeat, e_ini, e_plus, e_rem, e_quot, lanes):
    """Copies per position, advancing lanes positions at a time by the closed form."""
    counts = []
    e = e_ini
    for first in range(0, npos, lanes):
        width = min(lanes, npos - first)
        wraps = [0]
        for j in range(1, width + 1):
            wraps.append(sum(1 for c in range(1, j + 1) if j * e_rem - (c - 1) * e_plus >= e))
        for j in range(1, width + 1):
            events = e_quot + wraps[j] - wraps[j - 1]
            counts.append(1 + events if repeat else 1 - events)
        e = e - width * e_rem + wraps[width] * e_plus
    return counts


# ============================================================================
# HARQ first and second rate-matching stages
# ============================================================================

def first_stage(x, n_ir):
    """Stream sizes and parity e-parameters of the first stage (3GPP TS 25.212, section 4.5.4.2)."""
    n_tti = 3 * x
    delta = min(0, n_ir - n_tti)

    # Parity split of 3GPP TS 25.212, section 4.2.7.2.2.3: parity 1 takes the floor, parity 2 the ceiling
    delta_p1 = delta // 2
    delta_p2 = -((-delta) // 2)

    return {
        "st1_punct": 1 if n_ir < n_tti else 0,
        "npos":      [x, x + delta_p1, x + delta_p2],
        "st1_ini":   [x, x],
        "st1_plus":  [2 * x, x],
        "st1_minus": [2 * abs(delta_p1), abs(delta_p2)],
    }


def second_stage(npos, n_data, s, r, r_max):
    """Transmitted bits and e-parameters per stream of the second stage (3GPP TS 25.212, section 4.5.4.3)."""
    n_sys, n_p1, n_p2 = npos
    total = n_sys + n_p1 + n_p2
    repeat = 1 if n_data > total else 0

    # Systematic share. With repetition the standard divides by N_sys + 2 N_p1, not by the stream
    # total, so that systematic and parity 1 repeat at exactly the same rate.
    if repeat:
        n_t_sys = n_sys * n_data // (n_sys + 2 * n_p1)
    elif s:
        n_t_sys = min(n_sys, n_data)
    else:
        n_t_sys = max(n_data - (n_p1 + n_p2), 0)
    n_t = [n_t_sys, (n_data - n_t_sys) // 2, ceil_div(n_data - n_t_sys, 2)]

    # Parity 1 runs with a = 2, the other streams with a = 1
    scale = (1, 2, 1)
    e_plus = [scale[i] * npos[i] for i in range(3)]
    e_minus = [scale[i] * abs(npos[i] - n_t[i]) for i in range(3)]

    # Starting error per redundancy version
    e_ini = []
    for i in range(3):
        if repeat:
            offset = (s + 2 * r) * e_plus[i] // (2 * r_max)
        else:
            offset = r * e_plus[i] // r_max
        e_ini.append((npos[i] - offset - 1) % e_plus[i] + 1)

    return {"repeat_mode": repeat, "n_t": n_t, "e2_ini": e_ini, "e2_plus": e_plus, "e2_minus": e_minus}


# ============================================================================
# IR buffer placement
# ============================================================================

def stream_starts(base, npos):
    """First IR word of each stream, parity 1 two banks and parity 2 four banks after base."""
    bank = base % IR_BANKS
    p1_start = base + ceil_div(npos[0], VALUES_PER_WORD)
    while p1_start % IR_BANKS != (bank + 2) % IR_BANKS:
        p1_start += 1
    p2_start = p1_start + ceil_div(npos[1], VALUES_PER_WORD)
    while p2_start % IR_BANKS != (bank + 4) % IR_BANKS:
        p2_start += 1
    return [base, p1_start, p2_start]


def region_words(n_ir):
    """Words reserved for a process region of n_ir soft bits."""
    return ceil_div(n_ir, VALUES_PER_WORD) + IR_SPARE_WORDS


# ============================================================================
# Per-TTI parameters
# ============================================================================

def params(tbs, mod16, codes, xrv, n_ir, base):
    """Every harq_params_t field plus extras for one descriptor, with reject = None or a result code."""
    p = {"tbs": tbs, "mod16": 1 if mod16 else 0, "codes": codes, "xrv": xrv,
         "n_ir": n_ir, "base": base, "reject": None}

    # Descriptor checks
    if not (TBS_MIN <= tbs <= TBS_MAX) or not (1 <= codes <= CODES_MAX) or not (0 <= xrv <= 7):
        p["reject"] = RESULT_BAD_PARAM
        return p
    blocks, k = code_blocks(tbs)
    x = blocks * (k + TAIL_BITS)
    p.update({"C": blocks, "K": k, "X": x, "n_tti": 3 * x})
    if n_ir < max(x + 2, N_IR_LEAST) or base + region_words(n_ir) > IR_WORDS:
        p["reject"] = RESULT_REGION_SMALL
        return p

    # Redundancy and constellation version
    s, r, b = (XRV_16QAM if mod16 else XRV_QPSK)[xrv]
    r_max = 2 if mod16 else 4
    n_row = 4 if mod16 else 2
    n_data = codes * (1920 if mod16 else 960)
    p.update({"s": s, "r": r, "b": b, "crv": b, "r_max": r_max, "n_row": n_row,
              "n_col": n_data // n_row, "n_data": n_data, "lines": n_data // 24})

    # Two rate-matching stages
    p.update(first_stage(x, n_ir))
    p.update(second_stage(p["npos"], n_data, s, r, r_max))
    p["e2_quot"] = [p["e2_minus"][i] // p["e2_plus"][i] for i in range(3)]
    p["e2_rem"] = [p["e2_minus"][i] % p["e2_plus"][i] for i in range(3)]

    # Bit collection, 3GPP TS 25.212, section 4.5.4.4
    p["n_r"] = p["n_t"][0] // p["n_col"]
    p["n_c"] = p["n_t"][0] - p["n_r"] * p["n_col"]

    # Turbo decoder blocks
    p["block_len"] = k + TAIL_BITS
    p["blocks"] = blocks

    # IR streams
    p["ir_start"] = stream_starts(base, p["npos"])
    p["ir_bank"] = [word % IR_BANKS for word in p["ir_start"]]
    p["ir_row"] = [word // IR_BANKS for word in p["ir_start"]]
    p["region_end"] = base + region_words(n_ir)
    return p


# ============================================================================
# Bit collection and stream maps
# ============================================================================

def collection_map(p):
    """Per w_k, the stream and the index in that stream's transmitted sequence (3GPP TS 25.212, section 4.5.4.4)."""
    order = []
    taken = [0, 0, 0]
    parity_count = 0
    for column in range(p["n_col"]):
        n_sys = p["n_r"] + (1 if column < p["n_c"] else 0)
        for row in range(p["n_row"]):
            if row < n_sys:
                stream = 0
            else:
                stream = 2 if parity_count % 2 == 0 else 1
                parity_count += 1
            order.append((stream, taken[stream]))
            taken[stream] += 1
    if taken != p["n_t"]:
        raise AssertionError(f"bit collection filled {taken}, expected {p['n_t']}")
    return order


def stage2_counts(p):
    """Received copies per IR position of each stream, from the walk of 3GPP TS 25.212, section 4.2.7.5."""
    return [rate_match_walk(p["npos"][i], p["e2_ini"][i], p["e2_plus"][i], p["e2_minus"][i],
                            p["repeat_mode"]) for i in range(3)]


def stage1_counts(p):
    """Kept (1) or punctured (0) per coded position for parity 1 and parity 2."""
    x = p["X"]
    return [rate_match_walk(x, p["st1_ini"][i], p["st1_plus"][i], p["st1_minus"][i], False)
            for i in range(2)]


def transmitted_sources(p):
    """Per w_k, the (stream, IR position) it was sent from."""
    sequences = []
    for counts in stage2_counts(p):
        sequences.append([position for position, copies in enumerate(counts) for _ in range(copies)])
    return [(stream, sequences[stream][index]) for stream, index in collection_map(p)]


def decollect(p, llr_k):
    """Split w_k into the three received stream sequences, as the read-out does."""
    streams = [[], [], []]
    for (stream, _), llr in zip(collection_map(p), llr_k):
        streams[stream].append(llr)
    return streams


# ============================================================================
# Interleaving and constellation rearrangement
# ============================================================================

def interleave(bits):
    """One 32 x 30 HS-DSCH interleaver (3GPP TS 25.212, section 4.5.6): row-wise in, permuted columns out."""
    out = []
    for column in range(INTERLEAVER_COLUMNS):
        for row in range(INTERLEAVER_ROWS):
            out.append(bits[row * INTERLEAVER_COLUMNS + P2[column]])
    return out


def rearrange(symbol, b):
    """Constellation rearrangement of one 16QAM symbol (3GPP TS 25.212, section 4.5.7), in the LLR domain."""
    i1, q1, i2, q2 = symbol
    if b == 0:
        return (i1, q1, i2, q2)
    if b == 1:
        return (i2, q2, i1, q1)
    if b == 2:
        return (i1, q1, negate(i2), negate(q2))
    return (i2, q2, negate(i1), negate(q1))


def pack_llrs(llrs):
    """LLRs into a 16-bit beat word, first LLR in bits 3:0."""
    word = 0
    for slot, llr in enumerate(llrs):
        word |= (llr & 0xF) << (4 * slot)
    return word


def bits_per_code(p):
    """Bits of w carried by one HS-PDSCH code."""
    return 1920 if p["mod16"] else 960


def channel_beats(p, llr_k):
    """Demodulator beats (code, m, llr16) of one TTI in code-major order, given the true LLRs of w_k."""
    per_code = bits_per_code(p)
    beats = []
    for code in range(p["codes"]):
        u = llr_k[code * per_code:(code + 1) * per_code]
        if p["mod16"]:
            first = interleave([u[4 * n + j] for n in range(per_code // 4) for j in (0, 1)])
            second = interleave([u[4 * n + 2 + j] for n in range(per_code // 4) for j in (0, 1)])
            for m in range(BEATS_PER_CODE):
                symbol = (first[2 * m], first[2 * m + 1], second[2 * m], second[2 * m + 1])
                beats.append((code, m, pack_llrs(rearrange(symbol, p["crv"]))))
        else:
            y = interleave(u)
            for m in range(BEATS_PER_CODE):
                beats.append((code, m, pack_llrs((y[2 * m], y[2 * m + 1]))))
    return beats


# ============================================================================
# Intake and read-out view
# ============================================================================

def intake_positions(mod16, m):
    """Positions u within the code of the LLRs of beat m, in beat slot order."""
    column = m // 16
    row = 2 * (m % 16)
    first = row * INTERLEAVER_COLUMNS + INTAKE_P2[column]
    second = first + INTERLEAVER_COLUMNS
    if not mod16:
        return (first, second)
    return (4 * (first // 2) + first % 2,
            4 * (second // 2) + second % 2,
            4 * (first // 2) + 2 + first % 2,
            4 * (second // 2) + 2 + second % 2)


def tti_store(p, beats):
    """TTI-buffer contents per k as the intake writes them (b not yet undone)."""
    per_code = bits_per_code(p)
    stored = [None] * p["n_data"]
    for code, m, word in beats:
        for slot, u in enumerate(intake_positions(p["mod16"], m)):
            k = code * per_code + u
            if stored[k] is not None:
                raise ValueError(f"k = {k} written twice (code {code}, beat {m})")
            stored[k] = to_signed(word >> (4 * slot), 4)
    if None in stored:
        raise ValueError(f"{stored.count(None)} positions never written")
    return stored


def derearrange(p, stored):
    """Undo constellation version b per bit-collection column, as the read-out does."""
    if not p["mod16"] or p["crv"] == 0:
        return list(stored)
    llr_k = []
    for column in range(0, len(stored), 4):
        s0, s1, s2, s3 = stored[column:column + 4]
        if p["crv"] == 1:
            llr_k.extend((s2, s3, s0, s1))
        elif p["crv"] == 2:
            llr_k.extend((s0, s1, negate(s2), negate(s3)))
        else:
            llr_k.extend((negate(s2), negate(s3), s0, s1))
    return llr_k


def receive(p, beats):
    """LLRs of w_k reconstructed from beats in any order (intake, then read-out de-rearrangement)."""
    return derearrange(p, tti_store(p, beats))


def tti_words(p, stored):
    """TTI-buffer image as {(bank, address): 32-bit word}, eight LLRs per word."""
    words = {}
    for k, llr in enumerate(stored):
        word = k // LLRS_PER_WORD
        key = (word % TTI_BANKS, word // TTI_BANKS)
        words[key] = words.get(key, 0) | ((llr & 0xF) << (4 * (k % LLRS_PER_WORD)))
    return words


# ============================================================================
# Dematching and HARQ combining
# ============================================================================

def combine(p, ir_region, llr_k, new_data):
    """(new_ir_region, triples, sums): IR values per stream, tdec triples, (copies, sum) per position."""
    totals = [[0] * n for n in p["npos"]]
    copies = [[0] * n for n in p["npos"]]
    for (stream, position), llr in zip(transmitted_sources(p), llr_k):
        totals[stream][position] += llr
        copies[stream][position] += 1
    sums = [list(zip(copies[i], totals[i])) for i in range(3)]

    # Combine or overwrite
    if ir_region is None:
        if not new_data:
            raise ValueError("a retransmission needs the stored IR region")
        ir_region = [[0] * n for n in p["npos"]]
    region = []
    for i in range(3):
        values = []
        for position, (count, total) in enumerate(sums[i]):
            old = 0 if new_data else ir_region[i][position]
            values.append(old if count == 0 else sat5(old + total))
        region.append(values)

    # First-stage dematching, punctured parity reads as zero
    triples = []
    kept = stage1_counts(p)
    next_parity = [0, 0]
    for m in range(p["X"]):
        triple = [region[0][m]]
        for i in range(2):
            if kept[i][m]:
                triple.append(region[i + 1][next_parity[i]])
                next_parity[i] += 1
            else:
                triple.append(0)
        triples.append(tuple(triple))
    return region, triples, sums


def dematch_sums(p, llr_k):
    """(copies, sum) per IR position by the receiver route: de-collection, then the RTL walk form."""
    received = decollect(p, llr_k)
    sums = []
    for i in range(3):
        counts = hardware_walk(p["npos"][i], p["repeat_mode"], p["e2_ini"][i], p["e2_plus"][i],
                               p["e2_rem"][i], p["e2_quot"][i])
        stream = []
        taken = 0
        for count in counts:
            stream.append((count, sum(received[i][taken:taken + count])))
            taken += count
        if taken != len(received[i]):
            raise AssertionError(f"{STREAM_NAMES[i]}: walk took {taken} of {len(received[i])} LLRs")
        sums.append(stream)
    return sums


# ============================================================================
# IR buffer words
# ============================================================================

def ir_words(p, ir_region, base):
    """IR image of the region's streams as {word address: 32-bit word}, six 5-bit values per word."""
    words = {}
    for i, start in enumerate(stream_starts(base, p["npos"])):
        values = ir_region[i]
        for offset in range(ceil_div(len(values), VALUES_PER_WORD)):
            word = 0
            group = values[offset * VALUES_PER_WORD:(offset + 1) * VALUES_PER_WORD]
            for slot, value in enumerate(group):
                word |= (value & 0x1F) << (5 * slot)
            words[start + offset] = word
    return words


def ir_region_from_words(p, words, base):
    """Per-stream soft values read back from an IR image."""
    region = []
    for i, start in enumerate(stream_starts(base, p["npos"])):
        values = []
        for position in range(p["npos"][i]):
            word = words[start + position // VALUES_PER_WORD]
            values.append(to_signed(word >> (5 * (position % VALUES_PER_WORD)), 5))
        region.append(values)
    return region


def ir_bank_row(address):
    """IR bank and row of a word address."""
    return address % IR_BANKS, address // IR_BANKS


# ============================================================================
# Turbo decoder link
# ============================================================================

def tdec_beats_reference(p, triples, lanes):
    """Triples grouped into full beats of lanes, never across a code block, with the block flags."""
    beats = []
    length = p["block_len"]
    for block in range(p["blocks"]):
        for first in range(0, length, lanes):
            last = min(first + lanes, length)
            beats.append({
                "triples":     triples[block * length + first:block * length + last],
                "block_start": first == 0,
                "block_end":   last == length,
                "tti_end":     last == length and block == p["blocks"] - 1,
            })
    return beats


def tdec_data(triples):
    """tdec_data word for the given slots: valid, parity 2, parity 1, systematic per 16-bit slot."""
    word = 0
    for slot, (systematic, parity1, parity2) in enumerate(triples):
        field = (1 << 15) | ((parity2 & 0x1F) << 10) | ((parity1 & 0x1F) << 5) | (systematic & 0x1F)
        word |= field << (16 * slot)
    return word


# ============================================================================
# Self-check
# ============================================================================

def random_llrs(generator, count):
    """Uniform 4-bit LLRs."""
    return [generator.randint(LLR_MIN, LLR_MAX) for _ in range(count)]


def inverted_row(p, k):
    """True when the transmitter sends bit w_k inverted."""
    if not p["mod16"]:
        return False
    return (p["crv"] == 2 and k % 4 >= 2) or (p["crv"] == 3 and k % 4 < 2)


def check_round_trip():
    generator = random.Random(1)
    for mod16 in (0, 1):
        for codes in range(1, CODES_MAX + 1):
            for xrv in range(8):
                p = params(1000, mod16, codes, xrv, 19200, 0)
                llr_k = random_llrs(generator, p["n_data"])
                beats = channel_beats(p, llr_k)
                if len(beats) != BEATS_PER_CODE * codes:
                    return f"mod16 {mod16} codes {codes}: {len(beats)} beats"
                generator.shuffle(beats)
                expected = [max(v, -7) if inverted_row(p, k) else v for k, v in enumerate(llr_k)]
                got = receive(p, beats)
                if got != expected:
                    k = next(i for i in range(len(got)) if got[i] != expected[i])
                    return f"mod16 {mod16} codes {codes} xrv {xrv}: k {k} got {got[k]} expected {expected[k]}"
    return None


def sweep_cases():
    generator = random.Random(2)
    cases = [(137, 1, 5, 0, 9600, 0), (3035, 0, 5, 0, 9600, 0), (7298, 1, 5, 0, 19200, 0),
             (7298, 0, 1, 3, 7332, 100), (137, 0, 1, 7, 800, 3000), (5090, 1, 3, 5, 15300, 17)]
    for _ in range(150):
        tbs = generator.randint(TBS_MIN, TBS_MAX)
        blocks, k = code_blocks(tbs)
        x = blocks * (k + TAIL_BITS)
        n_ir = generator.choice([x + 2, generator.randint(x + 2, 3 * x + 10), 19200, 3 * x])
        n_ir = max(n_ir, x + 2, N_IR_LEAST)
        base = generator.randint(0, max(0, IR_WORDS - region_words(n_ir)))
        cases.append((tbs, generator.randint(0, 1), generator.randint(1, 5), generator.randint(0, 7),
                      n_ir, base))
    return cases


def check_stage_counts():
    for case in sweep_cases():
        p = params(*case)
        if p["reject"] is not None:
            return f"{case}: rejected {p['reject']}"
        counts = stage2_counts(p)
        for i in range(3):
            if len(counts[i]) != p["npos"][i] or sum(counts[i]) != p["n_t"][i]:
                return f"{case}: {STREAM_NAMES[i]} sums {sum(counts[i])} vs N_t {p['n_t'][i]}"
        if sum(p["n_t"]) != p["n_data"] or sum(p["npos"]) != min(p["n_tti"], p["n_ir"]):
            return f"{case}: totals"
        kept = stage1_counts(p)
        if [sum(kept[0]), sum(kept[1])] != p["npos"][1:]:
            return f"{case}: stage 1 kept {sum(kept[0])}, {sum(kept[1])} vs {p['npos'][1:]}"
    return None


def check_walk_forms():
    for case in sweep_cases():
        p = params(*case)
        direct = stage2_counts(p)
        for i in range(3):
            form = (p["npos"][i], p["repeat_mode"], p["e2_ini"][i], p["e2_plus"][i],
                    p["e2_rem"][i], p["e2_quot"][i])
            if hardware_walk(*form) != direct[i]:
                return f"{case}: {STREAM_NAMES[i]} quotient form differs"
            for lanes in (3, 4, 6):
                if closed_form_walk(*form, lanes) != direct[i]:
                    return f"{case}: {STREAM_NAMES[i]} closed form at {lanes} lanes differs"
    return None


def check_field_widths():
    for case in sweep_cases():
        p = params(*case)
        for field, bits in FIELD_BITS.items():
            values = p[field] if isinstance(p[field], list) else [p[field]]
            if len(values) > 3 or any(value < 0 or value >= 1 << bits for value in values):
                return f"{case}: {field} = {p[field]} does not fit {bits} bits"
        if max(max(counts) for counts in stage2_counts(p)) > 64:
            return f"{case}: more than 64 copies of one position"
    return None


def check_receiver_route():
    generator = random.Random(3)
    for case in sweep_cases()[:40]:
        p = params(*case)
        llr_k = random_llrs(generator, p["n_data"])
        _, _, sums = combine(p, None, llr_k, True)
        if dematch_sums(p, llr_k) != sums:
            return f"{case}: de-collection route differs from the forward mapping"
    return None


def check_repetition():
    p = params(137, 1, 5, 0, 9600, 0)
    counts = stage2_counts(p)
    if not p["repeat_mode"] or p["X"] != 165:
        return f"repeat_mode {p['repeat_mode']}, X {p['X']}"
    for i in range(3):
        if min(counts[i]) < 19 or max(counts[i]) > 20:
            return f"{STREAM_NAMES[i]} copies {min(counts[i])}..{max(counts[i])}"
    uneven = params(1101, 1, 5, 0, 3200, 0)
    if uneven["npos"][1:] != [1035, 1036] or uneven["n_t"][0] != 3388:
        return f"uneven parity split: npos {uneven['npos']} N_t,sys {uneven['n_t'][0]}"
    generator = random.Random(4)
    llr_k = [LLR_MAX] * p["n_data"]
    region, triples, sums = combine(p, None, llr_k, True)
    if any(value != SOFT_MAX for stream in region for value in stream):
        return "saturation at +15 missing"
    llr_k = [LLR_MIN] * p["n_data"]
    region, triples, sums = combine(p, None, llr_k, True)
    if any(value != -SOFT_MAX for stream in region for value in stream):
        return "saturation at -15 missing"
    llr_k = random_llrs(generator, p["n_data"])
    region, triples, sums = combine(p, None, llr_k, True)
    if any(abs(total) > 8 * count for stream in sums for count, total in stream):
        return "sum exceeds its copies"
    return None


def check_transparent():
    p = params(3035, 0, 5, 0, 9600, 0)
    if p["st1_punct"] or p["npos"] != [p["X"]] * 3 or p["X"] != 3063:
        return f"st1_punct {p['st1_punct']} npos {p['npos']}"
    if p["ir_bank"] != [0, 2, 4]:
        return f"stream banks {p['ir_bank']}"
    generator = random.Random(5)
    llr_k = random_llrs(generator, p["n_data"])
    region, triples, _ = combine(p, None, llr_k, True)
    if any(triples[m] != (region[0][m], region[1][m], region[2][m]) for m in range(p["X"])):
        return "transparent triples do not read the streams in place"
    return None


def check_maximum_block():
    p = params(7298, 1, 5, 0, 19200, 0)
    if p["blocks"] != 2 or p["X"] != 7330 or not p["st1_punct"]:
        return f"blocks {p['blocks']} X {p['X']} st1_punct {p['st1_punct']}"
    if sum(p["npos"]) != 19200:
        return f"npos {p['npos']}"
    generator = random.Random(6)
    llr_k = random_llrs(generator, p["n_data"])
    region, triples, _ = combine(p, None, llr_k, True)
    kept = stage1_counts(p)
    for m in range(p["X"]):
        for i in range(2):
            if not kept[i][m] and triples[m][i + 1] != 0:
                return f"punctured parity {i + 1} at m {m} is not zero"
    beats = tdec_beats_reference(p, triples, LANES)
    if len(beats) != 2 * ceil_div(p["block_len"], LANES):
        return f"{len(beats)} beats"
    if sum(len(beat["triples"]) for beat in beats) != p["X"]:
        return "beats do not hold every triple"
    if sum(1 for beat in beats if beat["block_end"]) != 2 or not beats[-1]["tti_end"]:
        return "block flags"
    return None


def check_retransmission():
    generator = random.Random(7)
    first = params(2000, 1, 2, 0, 9000, 40)
    second = params(2000, 1, 2, 3, 9000, 40)
    llr_k = random_llrs(generator, first["n_data"])
    region, _, sums = combine(first, None, llr_k, True)
    retry = random_llrs(generator, second["n_data"])
    combined, _, retry_sums = combine(second, region, retry, False)
    for i in range(3):
        for position, (count, total) in enumerate(retry_sums[i]):
            old = region[i][position]
            expected = old if count == 0 else sat5(old + total)
            if combined[i][position] != expected:
                return f"{STREAM_NAMES[i]} position {position}"
    if all(count for stream in retry_sums for count, _ in stream):
        return "no erased position in the retransmission"
    fresh, _, _ = combine(second, region, retry, True)
    if any(fresh[i][x] != 0 for i in range(3) for x, (count, _) in enumerate(retry_sums[i]) if count == 0):
        return "erased positions of new data are not zero"
    return None


def check_ir_words():
    generator = random.Random(8)
    for case in sweep_cases()[:60]:
        p = params(*case)
        region, _, _ = combine(p, None, random_llrs(generator, p["n_data"]), True)
        words = ir_words(p, region, p["base"])
        if ir_region_from_words(p, words, p["base"]) != region:
            return f"{case}: words do not read back"
        starts = p["ir_start"]
        ends = [starts[i] + ceil_div(p["npos"][i], VALUES_PER_WORD) for i in range(3)]
        if not (starts[0] == p["base"] and ends[0] <= starts[1] and ends[1] <= starts[2]
                and ends[2] <= p["region_end"] <= IR_WORDS):
            return f"{case}: streams {starts}..{ends} outside region end {p['region_end']}"
        if [bank % IR_BANKS for bank in starts] != [(p["base"] + d) % IR_BANKS for d in (0, 2, 4)]:
            return f"{case}: stream banks"
        if any(word >> 30 for word in words.values()):
            return f"{case}: bits 31:30 set"
    return None


def check_rejects():
    cases = [((136, 1, 5, 0, 19200, 0), RESULT_BAD_PARAM), ((7299, 1, 5, 0, 19200, 0), RESULT_BAD_PARAM),
             ((1000, 1, 0, 0, 19200, 0), RESULT_BAD_PARAM), ((1000, 1, 6, 0, 19200, 0), RESULT_BAD_PARAM),
             ((137, 1, 5, 0, 799, 0), RESULT_REGION_SMALL), ((137, 1, 5, 0, 800, 0), None),
             ((7298, 1, 5, 0, 7331, 0), RESULT_REGION_SMALL), ((7298, 1, 5, 0, 7332, 0), None),
             ((137, 0, 1, 0, 800, 3436), None), ((137, 0, 1, 0, 800, 3437), RESULT_REGION_SMALL)]
    for case, expected in cases:
        if params(*case)["reject"] != expected:
            return f"{case}: reject {params(*case)['reject']}, expected {expected}"
    return None


def check_tti_words():
    generator = random.Random(9)
    p = params(4000, 1, 5, 6, 19200, 0)
    stored = tti_store(p, channel_beats(p, random_llrs(generator, p["n_data"])))
    words = tti_words(p, stored)
    if len(words) != 3 * p["lines"] or max(address for _, address in words) != p["lines"] - 1:
        return f"{len(words)} words for {p['lines']} lines"
    for k in (0, 23, 24, 9599):
        word = k // LLRS_PER_WORD
        if to_signed(words[(word % 3, word // 3)] >> (4 * (k % 8)), 4) != stored[k]:
            return f"k {k} misplaced"
    return None


CHECKS = (
    ("round trip, both modulations, 1 to 5 codes, every X_rv", check_round_trip),
    ("stage counts add up",                                    check_stage_counts),
    ("quotient and closed-form walks match the walk",          check_walk_forms),
    ("parameters fit harq_params_t",                           check_field_widths),
    ("de-collection route matches the forward mapping",        check_receiver_route),
    ("repetition, TBS 137 on five 16QAM codes",                check_repetition),
    ("transparent first stage, TBS 3035, N_IR 9600",           check_transparent),
    ("maximum block, TBS 7298, N_IR 19200",                    check_maximum_block),
    ("retransmission combining and erasures",                  check_retransmission),
    ("IR words and stream placement",                          check_ir_words),
    ("descriptor rejects",                                     check_rejects),
    ("TTI-buffer word layout",                                 check_tti_words),
)


def selftest():
    """Run every check, print one line each and a closing count; return the failure count."""
    failed = 0
    for name, check in CHECKS:
        try:
            problem = check()
        except Exception as error:
            problem = f"{type(error).__name__}: {error}"
        print(f"{'FAIL' if problem else 'pass'}  {name}" + (f": {problem}" if problem else ""))
        failed += 1 if problem else 0
    print(f"model selftest: {len(CHECKS) - failed} passed, {failed} failed")
    return failed


# ============================================================================
# Command line
# ============================================================================

def main():
    global INTAKE_P2
    parser = argparse.ArgumentParser(description="hsdsch_harq reference model")
    parser.add_argument("--selftest", action="store_true", help="run the self-check")
    parser.add_argument("--break", dest="broken", action="store_true",
                        help="swap two intake permutation entries so that the self-check must fail")
    parser.add_argument("--params", nargs=6, type=int, metavar=("TBS", "MOD16", "CODES", "XRV", "NIR", "BASE"),
                        help="print the parameters of one descriptor as JSON")
    args = parser.parse_args()

    if args.broken:
        swapped = list(P2)
        swapped[1], swapped[2] = swapped[2], swapped[1]
        INTAKE_P2 = tuple(swapped)
    if args.params:
        print(json.dumps(params(*args.params), indent=1))
        return 0
    if args.selftest or args.broken:
        return 1 if selftest() else 0
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
