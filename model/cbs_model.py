#!/usr/bin/env python3
# ============================================================================
# cbs_model.py : bit-exact reference model of the search block
# ============================================================================
"""Bit-exact reference model of cbs_top.

The arithmetic functions reproduce every intermediate of the lanes and the
exact scorer. search_subband() gives one subband's result word, and Block
replays an in_ stream with resets and gives the report words it must send.

    python3 model/cbs_model.py --selftest [--seed N --count N --lanes N]
    python3 model/cbs_model.py --example
"""

import argparse
import cmath
import math
import random
import sys
from dataclasses import dataclass, field


# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------
LANES_DEFAULT = 3
LANE_COUNTS   = (3, 4)
ENTRIES       = 256
SUBBANDS      = 64
BANKS         = 8
CARRIERS      = 4
MAX_PAYLOAD   = 128
CANDIDATES    = 4
SCORER_CYCLES = 340

PKT_GRAM      = 1
PKT_TABLE     = 2
PKT_SNR       = 3
PKT_MONITOR   = 4
PKT_COMMIT    = 5

ERR_TYPE      = 1
ERR_SHORT     = 2
ERR_LONG      = 3
ERR_CUT       = 4
ERR_FIELD     = 5
ERR_ORDER     = 6
ERR_COUNT     = 7
ERR_EMPTY     = 8

RANK_NORM     = (16384, 8192, 5461, 4096)
ROOT_HALF     = 23170
ONE           = 1 << 16
LOG_ONE       = 1024
LOG2_TABLE    = (0, 45, 89, 132, 174, 214, 253, 292, 329, 366, 401, 436, 470,
                 503, 536, 567, 599, 629, 659, 688, 717, 745, 773, 800, 826,
                 852, 878, 903, 928, 953, 977, 1000, 1024)
PAIRS         = ((0, 1), (0, 2), (0, 3), (1, 2), (1, 3), (2, 3))
U_MIN         = -(1 << 19)
U_MAX         = (1 << 19) - 1

RESET         = "reset"


class ModelError(Exception):
    """Input the block's behaviour does not define, or a broken invariant."""


# ----------------------------------------------------------------------------
# Bit fields
# ----------------------------------------------------------------------------
def bits(value, low, width):
    return (value >> low) & ((1 << width) - 1)


def to_signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def from_signed(value, width):
    if not -(1 << (width - 1)) <= value < 1 << (width - 1):
        raise ModelError(f"{value} does not fit in {width} signed bits")
    return value & ((1 << width) - 1)


# ----------------------------------------------------------------------------
# Gram word
# ----------------------------------------------------------------------------
@dataclass(frozen=True)
class Gram:
    diagonal: tuple   # d_0..d_3
    real: tuple       # re_p for PAIRS
    imag: tuple       # im_p for PAIRS

    def entry(self, row, column):
        """G[row][column] as (re, im), built from the upper triangle."""
        if row == column:
            return self.diagonal[row], 0
        if row < column:
            pair = PAIRS.index((row, column))
            return self.real[pair], self.imag[pair]
        pair = PAIRS.index((column, row))
        return self.real[pair], -self.imag[pair]


def pack_gram(diagonal, real, imag):
    word = 0
    for k, value in enumerate(diagonal):
        word |= from_signed(value, 16) << (16 * k)
    for pair in range(6):
        word |= from_signed(real[pair], 16) << (64 + 32 * pair)
        word |= from_signed(imag[pair], 16) << (80 + 32 * pair)
    return word


def unpack_gram(word):
    diagonal = tuple(to_signed(bits(word, 16 * k, 16), 16) for k in range(4))
    real = tuple(to_signed(bits(word, 64 + 32 * p, 16), 16) for p in range(6))
    imag = tuple(to_signed(bits(word, 80 + 32 * p, 16), 16) for p in range(6))
    return Gram(diagonal, real, imag)


def gram_from_matrix(matrix):
    """Gram word from a 4x4 matrix of complex integers (upper triangle used)."""
    diagonal = [int(matrix[k][k].real) for k in range(4)]
    real = [int(matrix[i][j].real) for i, j in PAIRS]
    imag = [int(matrix[i][j].imag) for i, j in PAIRS]
    return pack_gram(diagonal, real, imag)


def gram_beats(word):
    """Payload beats of a Gram packet: word[127:0], then word[255:128]."""
    return word & ((1 << 128) - 1), word >> 128


# ----------------------------------------------------------------------------
# Table entries
# ----------------------------------------------------------------------------
@dataclass(frozen=True)
class Entry:
    rank: int
    precoder: int
    columns: tuple    # (beam, cophase) for each of the rank columns


def pack_entry(rank, precoder, columns, upper=0):
    """64-bit entry; upper fills the stored-only bits [63:38]."""
    if not 1 <= rank <= 4 or len(columns) < rank:
        raise ModelError("entry needs a rank of 1 to 4 and that many columns")
    word = (rank - 1) | (bits(precoder, 0, 16) << 2)
    for k, (beam, cophase) in enumerate(columns[:4]):
        word |= bits(beam, 0, 3) << (18 + 5 * k)
        word |= bits(cophase, 0, 2) << (21 + 5 * k)
    return word | (bits(upper, 0, 26) << 38)


def unpack_entry(word):
    rank = bits(word, 0, 2) + 1
    columns = tuple((bits(word, 18 + 5 * k, 3), bits(word, 21 + 5 * k, 2))
                    for k in range(rank))
    return Entry(rank, bits(word, 2, 16), columns)


# ----------------------------------------------------------------------------
# Keys and survivor words
# ----------------------------------------------------------------------------
def pack_key(bound, lane, index):
    return (bits(bound, 0, 16) << 11) | (bits(lane, 0, 3) << 8) | bits(index, 0, 8)


def unpack_key(key):
    return bits(key, 11, 16), bits(key, 8, 3), bits(key, 0, 8)


def key_order(key):
    """Sort value of a key: greater is better (higher B, lower lane, lower index)."""
    return (key & ~0x7FF) | (~key & 0x7FF)


def pack_survivor(bound, index, end=0, marker=0):
    return bits(bound, 0, 16) | (bits(index, 0, 8) << 16) | (end << 24) | (marker << 25)


def unpack_survivor(word):
    return {"bound": bits(word, 0, 16), "index": bits(word, 16, 8),
            "end": bits(word, 24, 1), "marker": bits(word, 25, 1)}


# ----------------------------------------------------------------------------
# Report words
# ----------------------------------------------------------------------------
@dataclass(frozen=True)
class ResultWord:
    carrier: int
    subband: int
    rank: int
    precoder: int
    score: int
    runs: int
    lane: int
    index: int
    sequence: int


@dataclass(frozen=True)
class ErrorWord:
    carrier: int
    code: int
    type: int
    sequence: int
    header: int       # header beat bits [45:0]


def pack_result(carrier, subband, rank, precoder, score, runs, lane, index, sequence):
    return ((bits(carrier, 0, 2) << 61) | (bits(subband, 0, 6) << 55)
            | (bits(rank - 1, 0, 2) << 53) | (bits(precoder, 0, 16) << 37)
            | (bits(score, 0, 16) << 21) | (bits(runs, 0, 3) << 18)
            | (bits(lane, 0, 3) << 15) | (bits(index, 0, 8) << 7)
            | bits(sequence, 0, 7))


def unpack_result(word):
    if bits(word, 63, 1):
        raise ModelError(f"{word:016x} is an error word")
    return ResultWord(bits(word, 61, 2), bits(word, 55, 6), bits(word, 53, 2) + 1,
                      bits(word, 37, 16), bits(word, 21, 16), bits(word, 18, 3),
                      bits(word, 15, 3), bits(word, 7, 8), bits(word, 0, 7))


def pack_error(code, header, sequence):
    return ((1 << 63) | (bits(header, 4, 2) << 61) | (bits(code, 0, 4) << 57)
            | (bits(header, 0, 4) << 53) | (bits(sequence, 0, 7) << 46)
            | bits(header, 0, 46))


def unpack_error(word):
    if not bits(word, 63, 1):
        raise ModelError(f"{word:016x} is a result word")
    return ErrorWord(bits(word, 61, 2), bits(word, 57, 4), bits(word, 53, 4),
                     bits(word, 46, 7), bits(word, 0, 46))


# ----------------------------------------------------------------------------
# Packet builders
# ----------------------------------------------------------------------------
def gram_packet(carrier, subband, word):
    low, high = gram_beats(word)
    header = PKT_GRAM | (carrier << 4) | (subband << 8)
    return [(1, 0, header), (0, 0, low), (0, 1, high)]


def table_packet(lane, address, entries, active):
    """Table write of the entries from address on; an odd list is padded with 0."""
    words = list(entries) + [0] * (len(entries) % 2)
    count = len(words) // 2
    header = (PKT_TABLE | (lane << 8) | (address << 16) | (count << 24)
              | (active << 32))
    beats = [(1, int(count == 0), header)]
    for k in range(count):
        beats.append((0, int(k == count - 1), words[2 * k] | (words[2 * k + 1] << 64)))
    return beats


def snr_packet(carrier, snr):
    return [(1, 1, PKT_SNR | (carrier << 4) | (snr << 16))]


def monitor_packet(enable, trim):
    return [(1, 1, PKT_MONITOR | (enable << 8) | (trim << 16))]


def commit_packet(carrier, count):
    return [(1, 1, PKT_COMMIT | (carrier << 4) | (count << 8))]


# ----------------------------------------------------------------------------
# Column arithmetic
# ----------------------------------------------------------------------------
def rank_scales(snr):
    """Per-rank scales s_1..s_4 of a carrier's SNR value."""
    return tuple((snr * norm) >> 16 for norm in RANK_NORM)


def pack_scales(scales):
    """job_scale bus: s_1 in bits [13:0]."""
    return sum(bits(s, 0, 14) << (14 * r) for r, s in enumerate(scales))


def rotate_real(x, y, m):
    m %= 8
    if m == 0:
        return x
    if m == 2:
        return -y
    if m == 4:
        return -x
    if m == 6:
        return y
    if m == 1:
        return ((x - y) * ROOT_HALF) >> 15
    if m == 3:
        return ((-x - y) * ROOT_HALF) >> 15
    if m == 5:
        return ((-x + y) * ROOT_HALF) >> 15
    return ((x + y) * ROOT_HALF) >> 15


def rotate_imag(x, y, m):
    return rotate_real(x, y, (m - 2) % 8)


def rotate(x, y, m):
    return rotate_real(x, y, m), rotate_imag(x, y, m)


def column_phases(beam, cophase):
    """Port phases in steps of pi/4."""
    return (0, beam, (2 * cophase) % 8, (2 * cophase + beam) % 8)


def column_term(gram, phases):
    """Column term q and its clamped value q_u."""
    gram = as_gram(gram)
    q = sum(gram.diagonal)
    for pair, (i, j) in enumerate(PAIRS):
        q += 2 * rotate_real(gram.real[pair], gram.imag[pair], (phases[j] - phases[i]) % 8)
    clamped = max(q, 0)
    if clamped >= 1 << 20:
        raise ModelError(f"column term {q} exceeds 20 bits")
    return q, clamped


def column_m(clamped, scale):
    """1 + s_r q with 16 fraction bits."""
    return ONE + ((clamped * scale) >> 6)


def log2_fields(x):
    if not ONE <= x < 1 << 29:
        raise ModelError(f"log2 argument {x} outside [2^16, 2^29)")
    exponent = x.bit_length() - 1
    mantissa = (x >> (exponent - 13)) & 0x1FFF
    index = mantissa >> 8
    fraction = mantissa & 0xFF
    step = LOG2_TABLE[index + 1] - LOG2_TABLE[index]
    return exponent, index, fraction, step


def log2_down(x):
    exponent, index, fraction, step = log2_fields(x)
    return (exponent - 16) * LOG_ONE + LOG2_TABLE[index] + ((step * fraction) >> 8)


def log2_up(x):
    exponent, index, fraction, step = log2_fields(x)
    return ((exponent - 16) * LOG_ONE + LOG2_TABLE[index]
            + ((step * (fraction + 1) + 255) >> 8) + 2)


# ----------------------------------------------------------------------------
# Bound and exact score
# ----------------------------------------------------------------------------
@dataclass
class BoundDetail:
    rank: int
    scale: int
    phases: list
    terms: list       # q per column
    clamped: list     # q_u per column
    m: list
    logs: list        # log2_up(m) per column
    bound: int


@dataclass
class ScoreDetail:
    rank: int
    scale: int
    m: list
    cross: dict       # (k, l) -> A_kl
    scaled: dict      # (k, l) -> M_kl
    shift: int
    base: list        # D0_k
    off: dict         # (k, l) -> X_kl
    one: int
    corrections: list
    pivots: list      # d_j
    shifts: list      # z_j
    reciprocals: list # rn_j
    factors: dict     # (i, j) -> U_ij
    logs: list        # log2_down(d_j << sh)
    score: int
    clamps: int = 0       # pivots raised to one
    saturations: int = 0  # parts of U_ij saturated


def as_gram(gram):
    return unpack_gram(gram) if isinstance(gram, int) else gram


def as_entry(entry):
    return unpack_entry(entry) if isinstance(entry, int) else entry


def hypothesis_bound(gram, scales, entry):
    """Bound B of a table entry (lane arithmetic); Gram and entry as words or unpacked."""
    gram = as_gram(gram)
    entry = as_entry(entry)
    scale = scales[entry.rank - 1]
    detail = BoundDetail(entry.rank, scale, [], [], [], [], [], 0)
    for beam, cophase in entry.columns[:entry.rank]:
        phases = column_phases(beam, cophase)
        q, clamped = column_term(gram, phases)
        m = column_m(clamped, scale)
        detail.phases.append(phases)
        detail.terms.append(q)
        detail.clamped.append(clamped)
        detail.m.append(m)
        detail.logs.append(log2_up(m))
    detail.bound = sum(detail.logs)
    if detail.bound >= 1 << 16:
        raise ModelError(f"bound {detail.bound} exceeds 16 bits")
    return detail


def cross_term(gram, phases_k, phases_l):
    """A_kl = w_k^H G w_l as exact sums of rotated entries."""
    real = imag = 0
    for i in range(4):
        for j in range(4):
            x, y = gram.entry(i, j)
            m = (phases_l[j] - phases_k[i]) % 8
            real += rotate_real(x, y, m)
            imag += rotate_imag(x, y, m)
    return real, imag


def saturate(value):
    return min(max(value, U_MIN), U_MAX)


def exact_score(gram, scales, entry):
    """Exact score C of a table entry (scorer arithmetic); Gram and entry as words or unpacked."""
    gram = as_gram(gram)
    entry = as_entry(entry)
    rank = entry.rank
    scale = scales[rank - 1]
    phases = [column_phases(b, c) for b, c in entry.columns[:rank]]
    m = [column_m(column_term(gram, p)[1], scale) for p in phases]

    # Off-diagonal terms
    cross = {}
    scaled = {}
    for k in range(rank):
        for l in range(k + 1, rank):
            real, imag = cross_term(gram, phases[k], phases[l])
            cross[k, l] = (real, imag)
            scaled[k, l] = ((real * scale) >> 6, (imag * scale) >> 6)

    # Common scaling
    shift = max(0, max(m).bit_length() - 18)
    base = [value >> shift for value in m]
    off = {key: (re >> shift, im >> shift) for key, (re, im) in scaled.items()}
    one = ONE >> shift

    # LDL^H, U_ij holds L_ij d_j
    detail = ScoreDetail(rank, scale, m, cross, scaled, shift, base, off, one,
                         [], [], [], [], {}, [], 0)
    pivots = detail.pivots
    shifts = detail.shifts
    reciprocals = detail.reciprocals
    factors = detail.factors

    def inverse(value, k):
        return (value * reciprocals[k]) >> (35 - shifts[k])

    for j in range(rank):
        correction = 0
        for k in range(j):
            re, im = factors[j, k]
            correction += inverse(re * re + im * im, k)
        pivot = max(one, base[j] - correction)
        detail.clamps += pivot != base[j] - correction
        z = 18 - pivot.bit_length()
        if z < 0:
            raise ModelError(f"pivot {pivot} exceeds 18 bits")
        detail.corrections.append(correction)
        pivots.append(pivot)
        shifts.append(z)
        reciprocals.append((1 << 35) // (pivot << z))
        for i in range(j + 1, rank):
            real, imag = off[j, i][0], -off[j, i][1]
            for k in range(j):
                a_re, a_im = factors[i, k]
                b_re, b_im = factors[j, k]
                real -= inverse(a_re * b_re + a_im * b_im, k)
                imag -= inverse(a_im * b_re - a_re * b_im, k)
            factors[i, j] = (saturate(real), saturate(imag))
            detail.saturations += (factors[i, j][0] != real) + (factors[i, j][1] != imag)

    detail.logs = [log2_down(pivot << shift) for pivot in pivots]
    detail.score = sum(detail.logs)
    return detail


# ----------------------------------------------------------------------------
# Subband search
# ----------------------------------------------------------------------------
@dataclass
class Hypothesis:
    lane: int
    index: int
    entry: Entry
    bound: int
    key: int
    detail: BoundDetail = None


@dataclass
class SubbandResult:
    hypotheses: list          # every hypothesis, lane by lane, in screening order
    candidates: list          # best four, best key first
    scores: list              # ScoreDetail of each scored candidate, in order
    runs: int
    winner: Hypothesis
    score: int
    word: int


def entry_word(table, lane, index):
    word = table[index]
    if word is None:
        raise ModelError(f"lane {lane} entry {index} is read before it was written")
    return word


def search_subband(gram_word, scales, tables, active, carrier=0, subband=0, sequence=0):
    """Search of one subband; tables and active hold one item per lane."""
    gram = unpack_gram(gram_word)

    # Screening
    hypotheses = []
    for lane, table in enumerate(tables):
        for index in range(active[lane]):
            entry = unpack_entry(entry_word(table, lane, index))
            detail = hypothesis_bound(gram, scales, entry)
            hypotheses.append(Hypothesis(lane, index, entry, detail.bound,
                                         pack_key(detail.bound, lane, index), detail))
    if not hypotheses:
        raise ModelError("subband with every lane's table empty")

    # Best four keys
    ranked = sorted(hypotheses, key=lambda h: key_order(h.key), reverse=True)
    candidates = ranked[:CANDIDATES]

    # Scoring with pruning
    scores = []
    winner = None
    best = -1
    for position, candidate in enumerate(candidates):
        detail = exact_score(gram, scales, candidate.entry)
        if detail.score > candidate.bound:
            raise ModelError(f"exact score {detail.score} above bound {candidate.bound}")
        scores.append(detail)
        if detail.score > best:
            best = detail.score
            winner = candidate
        following = position + 1
        if following >= len(candidates) or candidates[following].bound < best:
            break

    word = pack_result(carrier, subband, winner.entry.rank, winner.entry.precoder, best,
                       len(scores), winner.lane, winner.index, sequence)
    return SubbandResult(hypotheses, candidates, scores, len(scores), winner, best, word)


# ----------------------------------------------------------------------------
# Cycle figures
# ----------------------------------------------------------------------------
def column_terms(table, active, lane=0):
    """Column terms one lane computes per subband (sum of ranks)."""
    return sum(unpack_entry(entry_word(table, lane, index)).rank for index in range(active))


def lane_column_terms(tables, active):
    return [column_terms(table, count, lane)
            for lane, (table, count) in enumerate(zip(tables, active))]


def subband_cycles(tables, active):
    """Cycles from one subband's result to the next in steady state.

    Every lane computes one column term per cycle, so the longest table sets
    the rate. Below SCORER_CYCLES the scorer's time, which this model does
    not count, may set it instead, and None is returned.
    """
    longest = max(lane_column_terms(tables, active))
    return longest if longest >= SCORER_CYCLES else None


# ----------------------------------------------------------------------------
# Monitor port
# ----------------------------------------------------------------------------
def gray_to_binary(code):
    value = 0
    while code:
        value ^= code
        code >>= 1
    return value


def binary_to_gray(value):
    return value ^ (value >> 1)


def monitor_words(events):
    """Expected mon_data after each event.

    Events, as seen by the block after synchronization: ("strobe", gray_code)
    for a strobe toggle taken as a sample, ("enable", bit) for the enable
    register, ("reset",) for a core reset. Strobes in the three cycles after
    a reset or an enable rise are not taken and must be left out.
    """
    sequence = 0
    enable = 0
    word = 0
    words = []
    for event in events:
        kind = event[0]
        if kind == "reset":
            sequence = 0
            enable = 0
            word = 0
        elif kind == "enable":
            enable = event[1] & 1
        elif kind == "strobe":
            if enable:
                sequence = (sequence + 1) & 0xF
                word = (sequence << 12) | gray_to_binary(event[1] & 0xFFF)
        else:
            raise ModelError(f"unknown monitor event {event!r}")
        words.append(word)
    return words


# ----------------------------------------------------------------------------
# Packet-level model
# ----------------------------------------------------------------------------
@dataclass
class Job:
    carrier: int
    bank: int
    count: int
    snr: int
    scales: tuple
    packet: int               # index of the commit packet
    segment: int
    grams: list               # Gram words of subbands 0..count-1
    tables: list              # lane tables as seen by the job
    active: list
    subbands: list = field(default_factory=list)   # SubbandResult per subband
    words: list = field(default_factory=list)


@dataclass
class MonitorSetting:
    position: int             # index of the beat or reset in the stream
    packet: int               # packet index (a reset gives the next packet's)
    enable: int
    trim: int


@dataclass
class Segment:
    """Traffic between two resets. If ended_by_reset, the block may lose any
    tail of the segment's results and any tail of its error words."""
    results: list = field(default_factory=list)
    errors: list = field(default_factory=list)
    jobs: list = field(default_factory=list)
    ended_by_reset: bool = False


@dataclass
class Packet:
    header: int
    type: int
    length: int               # payload beats
    received: int = 0
    dropping: bool = False


class Block:
    """cbs_top at packet level.

    The stream is a list of beats (first, last, data) and RESET markers. A
    RESET at a position means every beat before it has been taken in by the
    ingress and no later one, so a table write it cuts keeps the entries of
    the beats before it.
    """

    def __init__(self, lanes=LANES_DEFAULT):
        self.lanes = lanes
        self.tables = [[None] * ENTRIES for _ in range(lanes)]
        self.banks = [[None] * SUBBANDS for _ in range(BANKS)]
        self.results = []
        self.errors = []
        self.jobs = []
        self.segments = [Segment()]
        self.monitor = []
        self.position = 0
        self.packet_count = 0
        self.clear_registers()

    def clear_registers(self):
        self.snr = [0] * CARRIERS
        self.active = [0] * self.lanes
        self.fill_select = [0] * CARRIERS
        self.gram_count = [0] * CARRIERS
        self.monitor_enable = 0
        self.monitor_trim = 0
        self.result_sequence = 0
        self.error_sequence = 0
        self.packet = None
        self.gram_low = 0

    # Stream
    def run(self, stream):
        for item in stream:
            if item == RESET:
                self.reset()
            else:
                self.beat(*item)
        return self

    def reset(self):
        self.segments[-1].ended_by_reset = True
        self.segments.append(Segment())
        self.clear_registers()
        self.monitor.append(MonitorSetting(self.position, self.packet_count, 0, 0))
        self.position += 1

    def beat(self, first, last, data):
        if first:
            if self.packet is not None and not self.packet.dropping:
                self.error(ERR_CUT, self.packet.header)
            self.packet = None
            self.header(data, last)
            self.packet_count += 1
        elif self.packet is not None and self.packet.dropping:
            if last:
                self.packet = None
        elif self.packet is not None:
            self.payload(data, last)
        self.position += 1

    # Error words
    def error(self, code, header):
        word = pack_error(code, header, self.error_sequence)
        self.error_sequence = (self.error_sequence + 1) % 128
        self.errors.append(word)
        self.segments[-1].errors.append(word)

    def drop(self, code, header, last):
        self.error(code, header)
        if not last:
            self.packet = Packet(header, bits(header, 0, 4), 0, dropping=True)

    # Header beat
    def header(self, data, last):
        kind = bits(data, 0, 4)
        carrier = bits(data, 4, 2)

        if kind == PKT_GRAM:
            subband = bits(data, 8, 6)
            if subband != 0 and subband != self.gram_count[carrier]:
                self.drop(ERR_ORDER, data, last)
            elif last:
                self.error(ERR_SHORT, data)
            else:
                self.packet = Packet(data, kind, 2)
            return

        if kind == PKT_TABLE:
            lane = bits(data, 8, 3)
            address = bits(data, 16, 8)
            count = bits(data, 24, 8)
            active = bits(data, 32, 9)
            if (lane >= self.lanes or count > MAX_PAYLOAD or address + 2 * count > ENTRIES
                    or active > ENTRIES):
                self.drop(ERR_FIELD, data, last)
            elif count == 0 and last:
                self.active[lane] = active
            elif count == 0:
                self.drop(ERR_LONG, data, last)
            elif last:
                self.error(ERR_SHORT, data)
            else:
                self.packet = Packet(data, kind, count)
            return

        if kind not in (PKT_SNR, PKT_MONITOR, PKT_COMMIT):
            self.drop(ERR_TYPE, data, last)
            return
        if not last:
            if kind == PKT_COMMIT:
                self.gram_count[carrier] = 0
            self.drop(ERR_LONG, data, last)
            return

        if kind == PKT_SNR:
            self.snr[carrier] = bits(data, 16, 16)
        elif kind == PKT_MONITOR:
            self.monitor_enable = bits(data, 8, 1)
            self.monitor_trim = bits(data, 16, 8)
            self.monitor.append(MonitorSetting(self.position, self.packet_count,
                                               self.monitor_enable, self.monitor_trim))
        else:
            self.commit(data, carrier)

    # Payload beats
    def payload(self, data, last):
        packet = self.packet
        step = packet.received
        packet.received += 1

        if packet.type == PKT_TABLE:
            lane = bits(packet.header, 8, 3)
            address = bits(packet.header, 16, 8) + 2 * step
            self.tables[lane][address] = bits(data, 0, 64)
            self.tables[lane][address + 1] = bits(data, 64, 64)
        elif step == 0:
            self.gram_low = bits(data, 0, 128)

        if packet.received < packet.length:
            if last:
                self.error(ERR_SHORT, packet.header)
                self.packet = None
            return
        if not last:
            self.error(ERR_LONG, packet.header)
            packet.dropping = True
            return
        self.packet = None

        # Complete and good
        if packet.type == PKT_TABLE:
            self.active[bits(packet.header, 8, 3)] = bits(packet.header, 32, 9)
            return
        carrier = bits(packet.header, 4, 2)
        subband = bits(packet.header, 8, 6)
        bank = 2 * carrier + self.fill_select[carrier]
        self.banks[bank][subband] = self.gram_low | (bits(data, 0, 128) << 128)
        self.gram_count[carrier] = subband + 1

    # Commit and its job
    def commit(self, data, carrier):
        count = bits(data, 8, 7)
        if count == 0 or count != self.gram_count[carrier]:
            self.error(ERR_COUNT, data)
        elif not any(self.active):
            self.error(ERR_EMPTY, data)
        else:
            self.run_job(carrier, count)
            self.fill_select[carrier] ^= 1
        self.gram_count[carrier] = 0

    def run_job(self, carrier, count):
        bank = 2 * carrier + self.fill_select[carrier]
        job = Job(carrier, bank, count, self.snr[carrier], rank_scales(self.snr[carrier]),
                  self.packet_count, len(self.segments) - 1,
                  list(self.banks[bank][:count]), [list(t) for t in self.tables],
                  list(self.active))
        for subband in range(count):
            result = search_subband(job.grams[subband], job.scales, job.tables, job.active,
                                    carrier, subband, self.result_sequence)
            self.result_sequence = (self.result_sequence + 1) % 128
            job.subbands.append(result)
            job.words.append(result.word)
            self.results.append(result.word)
            self.segments[-1].results.append(result.word)
        self.jobs.append(job)
        self.segments[-1].jobs.append(job)


# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------
def random_gram(rng):
    """Rounded 16-bit Gram word of H^H H for a random complex 4x4 H."""
    gains = [10 ** rng.uniform(-1.5, 0) for _ in range(4)]
    h = [[complex(rng.gauss(0, 1), rng.gauss(0, 1)) * gains[c] for c in range(4)]
         for _ in range(4)]
    g = [[sum(h[k][i].conjugate() * h[k][j] for k in range(4)) for j in range(4)]
         for i in range(4)]
    peak = max(max(abs(v.real), abs(v.imag)) for row in g for v in row)
    target = 2 ** rng.uniform(8, math.log2(32767))
    factor = target / peak
    matrix = [[complex(round(v.real * factor), round(v.imag * factor)) for v in row]
              for row in g]
    return gram_from_matrix(matrix)


def random_entry(rng, rank):
    columns = tuple((rng.randrange(8), rng.randrange(4)) for _ in range(rank))
    return Entry(rank, rng.randrange(1 << 16), columns)


def float_capacity(gram, scale, entry):
    """log2 det(I + s W^H G W) and its Hadamard bound in floating point."""
    s = scale / (1 << 22)
    g = [[complex(*gram.entry(i, j)) for j in range(4)] for i in range(4)]
    w = [[cmath.exp(1j * math.pi / 4 * p) for p in column_phases(b, c)]
         for b, c in entry.columns[:entry.rank]]
    rank = entry.rank
    a = [[(1.0 if k == l else 0.0)
          + s * sum(w[k][i].conjugate() * g[i][j] * w[l][j]
                    for i in range(4) for j in range(4))
          for l in range(rank)] for k in range(rank)]
    bound = sum(math.log2(max(1.0, a[k][k].real)) for k in range(rank))
    capacity = 0.0
    for j in range(rank):
        pivot = a[j][j].real
        if pivot <= 0:
            return None, bound
        capacity += math.log2(pivot)
        for i in range(j + 1, rank):
            ratio = a[i][j] / pivot
            for l in range(j + 1, rank):
                a[i][l] -= ratio * a[j][l]
    return capacity, bound


def check_log2():
    """Exhaustive rounding check of log2_down and log2_up over all mantissas."""
    failures = 0
    for index in range(33):
        if LOG2_TABLE[index] != math.floor(math.log2(1 + index / 32) * LOG_ONE):
            failures += 1
    for exponent in range(16, 29):
        low_bits = exponent - 13
        for mantissa in range(1 << 13):
            x = (1 << exponent) | (mantissa << low_bits)
            exact_low = math.log2(x / ONE) * LOG_ONE
            exact_high = math.log2((x + (1 << low_bits)) / ONE) * LOG_ONE
            if log2_down(x) > exact_low + 1e-9:
                failures += 1
            if log2_up(x) < exact_high - 1e-9:
                failures += 1
    return failures


def check_search(rng, count, lanes):
    """Random subbands against a direct best-four and prune order."""
    failures = 0
    runs = [0] * (CANDIDATES + 1)
    for _ in range(count):
        active = [rng.choice((0, 1, 3, 6, 12)) for _ in range(lanes)]
        if not any(active):
            active[0] = 2
        tables = [[pack_entry(e.rank, e.precoder, e.columns)
                   for e in (random_entry(rng, rng.randint(1, 4)) for _ in range(n))]
                  for n in active]
        gram_word = random_gram(rng)
        scales = rank_scales(rng.choice((0, 1, rng.randrange(1 << 16), 65535)))
        try:
            result = search_subband(gram_word, scales, tables, active)
        except ModelError as problem:
            failures += 1
            print(f"FAIL search: {problem}")
            continue
        gram = unpack_gram(gram_word)
        keys = sorted(((hypothesis_bound(gram, scales, unpack_entry(t[i])).bound,
                        -lane, -i) for lane, t in enumerate(tables) for i in range(len(t))),
                      reverse=True)[:CANDIDATES]
        if [(h.bound, -h.lane, -h.index) for h in result.candidates] != keys:
            failures += 1
        scores = [exact_score(gram, scales, h.entry).score for h in result.candidates]
        taken = 1
        while taken < len(scores) and result.candidates[taken].bound >= max(scores[:taken]):
            taken += 1
        best = max(scores[:taken])
        if (taken != result.runs or best != result.score
                or result.winner is not result.candidates[scores.index(best)]):
            failures += 1
        runs[result.runs] += 1
    return failures, runs


def check_prune_equal(rng, attempts=200):
    """A next bound equal to the best exact score must still be scored."""
    singles = [(b, c) for b in range(8) for c in range(4)]
    for _ in range(attempts):
        gram_word = random_gram(rng)
        gram = unpack_gram(gram_word)
        scales = rank_scales(rng.randrange(1 << 16))
        first = random_entry(rng, 4)
        target = exact_score(gram, scales, first).score
        for columns in ([(x,) for x in singles] + [(x, y) for x in singles for y in singles]):
            second = Entry(len(columns), 1, tuple(columns))
            if hypothesis_bound(gram, scales, second).bound != target:
                continue
            tables = [[pack_entry(4, 0, first.columns),
                       pack_entry(second.rank, 1, second.columns)]]
            result = search_subband(gram_word, scales, tables, [2])
            return 0 if result.runs == 2 else 1
    print(f"FAIL no case with a bound equal to an exact score in {attempts} matrices")
    return 1


def check_stream(rng, lanes):
    """Directed stream with every error code and a reset in mid-packet.

    The short table write to lane 3 is a field error at three lanes, which
    drops it whole, and a short packet at four, which keeps its first beat.
    """
    entries = [[pack_entry(r, 100 * lane + r, random_entry(rng, r).columns) for r in (1, 2, 3, 4)]
               for lane in range(lanes)]
    grams = [random_gram(rng) for _ in range(3)]
    marker = pack_entry(2, 999, ((1, 1), (2, 2)))

    # Before the reset
    stream = []
    for lane in range(lanes):
        stream += table_packet(lane, 0, entries[lane], 4)
    stream += snr_packet(2, 30000)
    for subband, word in enumerate(grams):
        stream += gram_packet(2, subband, word)
    stream += commit_packet(2, 3)
    stream += commit_packet(2, 3)
    stream += gram_packet(2, 1, grams[0])
    stream += [(1, 0, 9), (0, 0, 5), (0, 1, 6)]
    stream += gram_packet(2, 0, grams[1])[:2]
    stream += monitor_packet(1, 0x5A)
    stream += [(0, 1, 77)]
    short = table_packet(3, 4, [marker] * 4, 6)
    stream += [short[0], (0, 1, short[1][2])]
    stream += [(1, 0, PKT_SNR | (1 << 16)), (0, 1, 0)]
    stream += [table_packet(2, 0, [marker] * 2, 3)[0], (0, 0, marker | (marker << 64)),
               (0, 1, 0)]
    stream += gram_packet(0, 0, grams[2])[:2]
    stream.append(RESET)

    # After the reset
    stream += [(0, 0, 1), (0, 1, 2)]
    stream += gram_packet(0, 0, grams[2])
    stream += commit_packet(0, 1)
    stream += table_packet(1, 0, [], 2)
    stream += commit_packet(0, 1)
    stream += gram_packet(0, 0, grams[2])
    stream += commit_packet(0, 1)
    stream += [(1, 0, 0)]
    stream += monitor_packet(0, 3)
    stream += [(1, 1, PKT_TABLE | (5 << 8))]
    stream += gram_packet(1, 0, grams[1])
    stream += [(1, 0, PKT_COMMIT | (1 << 4) | (1 << 8)), (0, 1, 0)]
    stream += commit_packet(1, 1)
    stream += gram_packet(1, 0, grams[0])
    stream += commit_packet(1, 1)

    block = Block(lanes).run(stream)
    codes = [[unpack_error(w).code for w in segment.errors] for segment in block.segments]
    results = [[(unpack_result(w).carrier, unpack_result(w).subband, unpack_result(w).sequence)
                for w in segment.results] for segment in block.segments]
    lane_three = ERR_SHORT if lanes > 3 else ERR_FIELD
    expected_codes = [[ERR_COUNT, ERR_ORDER, ERR_TYPE, ERR_CUT, lane_three, ERR_LONG, ERR_LONG],
                      [ERR_EMPTY, ERR_COUNT, ERR_TYPE, ERR_FIELD, ERR_LONG, ERR_COUNT]]
    expected_results = [[(2, 0, 0), (2, 1, 1), (2, 2, 2)], [(0, 0, 0), (1, 0, 1)]]
    if lanes > 3:
        lane_three_entries = block.tables[3][4:8] == [marker, marker, None, None]
    else:
        lane_three_entries = len(block.tables) == 3
    checks = [
        codes == expected_codes,
        results == expected_results,
        [job.bank for job in block.jobs] == [4, 0, 2],
        block.active == [0, 2] + [0] * (lanes - 2),
        lane_three_entries,
        block.tables[2][0:4] == [marker, marker] + entries[2][2:4],
        [(s.enable, s.trim) for s in block.monitor] == [(1, 0x5A), (0, 0), (0, 3)],
        [s.ended_by_reset for s in block.segments] == [True, False],
    ]
    for number, passed in enumerate(checks):
        if not passed:
            print(f"FAIL stream check {number} at {lanes} lanes")
    return checks.count(False)


def check_monitor():
    """Gray conversion and the port word across enable changes and a reset."""
    failures = sum(gray_to_binary(binary_to_gray(v)) != v for v in range(1 << 12))
    events = [("enable", 1), ("strobe", binary_to_gray(5)), ("strobe", binary_to_gray(4095)),
              ("enable", 0), ("strobe", binary_to_gray(7)), ("reset",), ("enable", 1),
              ("strobe", binary_to_gray(1))]
    expected = [0, 0x1005, 0x2FFF, 0x2FFF, 0x2FFF, 0, 0, 0x1001]
    failures += monitor_words(events) != expected
    wrap = monitor_words([("enable", 1)] + [("strobe", binary_to_gray(v)) for v in range(17)])
    failures += wrap[-1] != (1 << 12) | 16
    return failures


def selftest(seed, count, lane_counts):
    rng = random.Random(seed)
    failures = 0
    vectors = 0
    margin_low = margin_high = None
    error_low = error_high = 0.0
    bound_low = bound_high = 0.0
    ranks = [0] * 5
    negative_terms = clamps = saturations = 0

    # Exact score against bound
    for _ in range(count):
        gram_word = random_gram(rng)
        gram = unpack_gram(gram_word)
        for rank in range(1, 5):
            snr = rng.choice((0, 1, 65535, rng.randrange(1 << 16), int(2 ** rng.uniform(0, 16))))
            scales = rank_scales(snr)
            entry = random_entry(rng, rank)
            bound_detail = hypothesis_bound(gram, scales, entry)
            score_detail = exact_score(gram, scales, entry)
            bound = bound_detail.bound
            score = score_detail.score
            negative_terms += sum(q < 0 for q in bound_detail.terms)
            clamps += score_detail.clamps
            saturations += score_detail.saturations
            vectors += 1
            ranks[rank] += 1
            margin = bound - score
            if margin < 0:
                failures += 1
                print(f"FAIL C {score} > B {bound}: gram {gram_word:064x} snr {snr} "
                      f"entry {pack_entry(rank, entry.precoder, entry.columns):016x}")
            margin_low = margin if margin_low is None else min(margin_low, margin)
            margin_high = margin if margin_high is None else max(margin_high, margin)
            capacity, hadamard = float_capacity(gram, scales[rank - 1], entry)
            if capacity is None:
                failures += 1
                print(f"FAIL floating-point pivot not positive: gram {gram_word:064x}")
                continue
            error_low = min(error_low, score - capacity * LOG_ONE)
            error_high = max(error_high, score - capacity * LOG_ONE)
            bound_low = min(bound_low, bound - hadamard * LOG_ONE)
            bound_high = max(bound_high, bound - hadamard * LOG_ONE)

    # Indefinite Gram words
    raw_vectors = 0
    raw_low = raw_high = None
    raw_negative = raw_clamps = raw_saturations = 0
    for _ in range(max(1, count // 4)):
        gram_word = rng.getrandbits(256)
        gram = unpack_gram(gram_word)
        for rank in range(1, 5):
            scales = rank_scales(rng.choice((1, 65535, rng.randrange(1 << 16))))
            entry = random_entry(rng, rank)
            bound_detail = hypothesis_bound(gram, scales, entry)
            score_detail = exact_score(gram, scales, entry)
            margin = bound_detail.bound - score_detail.score
            raw_vectors += 1
            raw_negative += sum(q < 0 for q in bound_detail.terms)
            raw_clamps += score_detail.clamps
            raw_saturations += score_detail.saturations
            if margin < 0:
                failures += 1
                print(f"FAIL C {score_detail.score} > B {bound_detail.bound}: "
                      f"gram {gram_word:064x}")
            raw_low = margin if raw_low is None else min(raw_low, margin)
            raw_high = margin if raw_high is None else max(raw_high, margin)

    # Fixed point against floating point
    tolerance = LOG_ONE // 16
    if error_low < -tolerance or error_high > tolerance:
        failures += 1
        print(f"FAIL exact score off floating point by more than {tolerance:.0f}")

    log2_failures = check_log2()
    if log2_failures:
        failures += 1
        print(f"FAIL log2 rounding direction: {log2_failures} cases")

    search_failures = 0
    runs = [0] * (CANDIDATES + 1)
    for lanes in lane_counts:
        lane_failures, lane_runs = check_search(rng, max(1, count // 10), lanes)
        search_failures += lane_failures
        runs = [a + b for a, b in zip(runs, lane_runs)]
    if search_failures:
        failures += 1
        print(f"FAIL subband search: {search_failures} subbands")

    equal_failures = check_prune_equal(rng)
    if equal_failures:
        failures += 1
        print("FAIL next bound equal to the best exact score was pruned")

    stream_failures = sum(check_stream(rng, lanes) for lanes in lane_counts)
    if stream_failures:
        failures += 1

    monitor_failures = check_monitor()
    if monitor_failures:
        failures += 1
        print("FAIL monitor port words")

    print(f"seed {seed}, {count} Gram matrices, {vectors} vectors "
          f"(rank 1 to 4: {ranks[1]} {ranks[2]} {ranks[3]} {ranks[4]})")
    print(f"B - C min {margin_low}, max {margin_high} (units 2^-10)")
    print(f"C - float capacity min {error_low:.1f}, max {error_high:.1f} (units 2^-10)")
    print(f"B - float Hadamard bound min {bound_low:.1f}, max {bound_high:.1f} (units 2^-10)")
    print(f"negative column terms {negative_terms}, pivots raised to one {clamps}, "
          f"saturated U parts {saturations}")
    print(f"random 256-bit Gram words, {raw_vectors} vectors: B - C min {raw_low}, "
          f"max {raw_high}, negative column terms {raw_negative}, "
          f"pivots raised to one {raw_clamps}, saturated U parts {raw_saturations}")
    print(f"log2 rounding, all 13-bit mantissas of 13 exponents: {log2_failures} failures")
    print(f"lanes {' and '.join(str(n) for n in lane_counts)}")
    print(f"subband search, {sum(runs)} subbands: {search_failures} failures, "
          f"exact scores run 1/2/3/4: {runs[1]} {runs[2]} {runs[3]} {runs[4]}")
    print(f"next bound equal to best exact score: {equal_failures} failures")
    print(f"directed stream: {stream_failures} failures")
    print(f"monitor port words: {monitor_failures} failures")
    print("PASS" if not failures else f"FAIL ({failures} checks)")
    return 0 if not failures else 1


# ----------------------------------------------------------------------------
# Worked example
# ----------------------------------------------------------------------------
def example():
    gram_word = random_gram(random.Random(0))
    gram = unpack_gram(gram_word)
    snr = 3000
    scales = rank_scales(snr)
    layout = ((1, 2, 3), (2, 2, 4), (1, 3), (4, 1, 2))
    rng = random.Random(1)
    tables = []
    for lane, ranks in enumerate(layout):
        tables.append([pack_entry(r, 16 * lane + i, random_entry(rng, r).columns)
                       for i, r in enumerate(ranks)])
    active = [len(t) for t in tables]
    result = search_subband(gram_word, scales, tables, active, carrier=1, subband=5,
                            sequence=0)

    print(f"Gram word  {gram_word:064x}")
    print(f"diagonal   {gram.diagonal}")
    print(f"real       {gram.real}")
    print(f"imag       {gram.imag}")
    print(f"snr        {snr}   scales s_1..s_4 {scales}")
    print()
    print("lane index rank precoder columns(beam,cophase)        q                      B")
    for h in result.hypotheses:
        columns = " ".join(f"{b},{c}" for b, c in h.entry.columns)
        print(f"{h.lane:4d} {h.index:5d} {h.entry.rank:4d} {h.entry.precoder:8d} "
              f"{columns:28s} {str(h.detail.clamped):22s} {h.bound:5d}")
    print()
    print("candidate lane index     B     C  pivots d_j (sh)")
    for position, h in enumerate(result.candidates):
        if position < result.runs:
            detail = result.scores[position]
            print(f"{position:9d} {h.lane:4d} {h.index:5d} {h.bound:5d} {detail.score:5d}  "
                  f"{detail.pivots} ({detail.shift})")
        else:
            print(f"{position:9d} {h.lane:4d} {h.index:5d} {h.bound:5d}   not scored")
    print()
    fields = unpack_result(result.word)
    print(f"result word {result.word:016x}")
    print(f"  carrier {fields.carrier} subband {fields.subband} rank {fields.rank} "
          f"precoder {fields.precoder} C {fields.score} runs {fields.runs} "
          f"lane {fields.lane} index {fields.index} sequence {fields.sequence}")
    print(f"column terms per lane {lane_column_terms(tables, active)}")
    return 0


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------
def main(argv=None):
    parser = argparse.ArgumentParser(description="Reference model of the search block")
    mode = parser.add_mutually_exclusive_group(required=True)
    mode.add_argument("--selftest", action="store_true")
    mode.add_argument("--example", action="store_true")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=1000)
    parser.add_argument("--lanes", type=int, choices=LANE_COUNTS,
                        help="one lane count for the search and stream checks (default: each)")
    args = parser.parse_args(argv)
    if args.selftest:
        return selftest(args.seed, args.count, (args.lanes,) if args.lanes else LANE_COUNTS)
    return example()


if __name__ == "__main__":
    sys.exit(main())
