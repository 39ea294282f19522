#!/usr/bin/env python3
# ============================================================================
# gen_cases.py : testbench stimulus and expected report words
# ============================================================================
"""Writes <run>_stim.hex, <run>_results.hex and <run>_errors.hex of one level.

    python3 tb/gen_cases.py                 (from the project root; tests/cases)
    python3 tb/gen_cases.py --level cbs4    (tests/cases/cbs4)

--out DIR writes the files to DIR instead, for a comparison with the
committed set.
"""

import argparse
import os
import random
import sys
from itertools import combinations

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import cbs_model as model  # noqa: E402

# Lane count and case folder of each level
LEVELS = {
    "cbs":  (3, os.path.join(ROOT, "tests", "cases")),
    "cbs4": (4, os.path.join(ROOT, "tests", "cases", "cbs4")),
}

# Subband searches repeat when a reset is moved over its beats
_searches = {}
_search = model.search_subband


def cached_search(gram_word, scales, tables, active, carrier=0, subband=0, sequence=0):
    used = tuple(tuple(table[:count]) for table, count in zip(tables, active))
    key = (gram_word, tuple(scales), used, carrier, subband, sequence)
    if key not in _searches:
        _searches[key] = _search(gram_word, scales, tables, active, carrier, subband, sequence)
    return _searches[key]


model.search_subband = cached_search

COMMAND = "python3 tb/gen_cases.py"
LANES = model.LANES_DEFAULT
LAST_LANE = LANES - 1
LANE_PAIRS = tuple(combinations(range(LANES), 2))
DESCENDING = tuple(range(LAST_LANE, -1, -1))
CASES = LEVELS["cbs"][1]


def use_level(name, out=None):
    """Lane count, case folder and header command of one level."""
    global COMMAND, LANES, LAST_LANE, LANE_PAIRS, DESCENDING, CASES
    LANES, CASES = LEVELS[name]
    if out:
        CASES = os.path.abspath(out)
    LAST_LANE = LANES - 1
    LANE_PAIRS = tuple(combinations(range(LANES), 2))
    DESCENDING = tuple(range(LAST_LANE, -1, -1))
    COMMAND = "python3 tb/gen_cases.py" + ("" if name == "cbs" else f" --level {name}")


def per_lane(values):
    """One value for each lane, from a list covering five lanes."""
    return tuple(values[:LANES])

# ----------------------------------------------------------------------------
# Stimulus record (160 bits): op [159:156], first [155], last [154],
# argument [153:128], data [127:0]
# ----------------------------------------------------------------------------
OP_END = 0
OP_BEAT = 1
OP_RESET = 2
OP_READY = 3
OP_MONITOR = 4
OP_WAIT = 5
OP_CONFIG = 6
OP_SPACING = 7

TRIGGER_BEAT = 0
TRIGGER_WORDS = 1
TRIGGER_IDLE = 2

READY_ALWAYS = 0
READY_RANDOM = 1
READY_HOLD_LOW = 2

WAIT_CYCLES = 0
WAIT_WORDS = 1
WAIT_SEEN = 2

CONFIG_WINDOW = 1
CONFIG_WATCHDOG = 2
CONFIG_SPREAD = 3

FIGURE_COLUMN_RATE = 0
FIGURE_SHORT_TABLE_RATE = 1
FIGURE_ONE_CARRIER_RATE = 2

# Rate limits: the sign-off goal, and a subband in at most 340 scorer cycles
GOAL_COLUMN_RATE = 99.0
SCORER_CYCLES = model.SCORER_CYCLES

# Expected word lines: tag [67:64], word [63:0]
TAG_WORD = 0
TAG_CUT = 1
TAG_BOUNDARY = 2
TAG_END = 15

RESET_LENGTH = 8


class CaseError(Exception):
    """A case that does not give a single expected outcome."""


# ----------------------------------------------------------------------------
# Case builder
# ----------------------------------------------------------------------------
class Case:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.commands = []
        self.gap_low = 0
        self.gap_high = 0
        self.gap_chance = 0.0
        self.noise = False

    # Traffic
    def gaps(self, low, high, chance):
        self.gap_low, self.gap_high, self.gap_chance = low, high, chance

    def next_gap(self):
        if self.gap_chance and self.rng.random() < self.gap_chance:
            return self.rng.randint(self.gap_low, self.gap_high)
        return 0

    def beats(self, beats, gap=None):
        for first, last, data in beats:
            delay = self.next_gap() if gap is None else gap
            self.commands.append(("beat", first, last, data, delay))

    def packet(self, beats):
        if self.noise:
            beats = noisy(self.rng, beats)
        self.beats(beats)

    def reset(self, trigger=TRIGGER_BEAT, offset=0, length=RESET_LENGTH, hold=False,
              words=0, certain=None):
        if certain is None:
            certain = trigger == TRIGGER_IDLE
        self.commands.append(("reset", trigger, offset, length, hold, words, certain))

    def ready(self, mode, percent=100, count=0, seed=1):
        self.commands.append(("ready", mode, percent, count, seed))

    def wait_cycles(self, cycles):
        self.commands.append(("wait", WAIT_CYCLES, cycles))

    def wait_words(self):
        self.commands.append(("wait", WAIT_WORDS, 0))

    def results_out(self):
        self.commands.append(("wait", WAIT_SEEN, 0))

    def monitor(self, **settings):
        self.commands.append(("monitor", settings))

    def window(self, figure, first, last, columns, minimum):
        self.commands.append(("window", figure, first, last, columns, minimum))

    def spacing(self, cycles):
        self.commands.append(("spacing", cycles))

    def watchdog(self, cycles):
        self.commands.append(("watchdog", cycles))

    def spread(self, span, first, last, cycles, goal):
        self.commands.append(("spread", span, first, last, cycles, goal))

    # Model stream
    def layout(self):
        """Beats in order, each reset's beat position and the earliest it may move to."""
        beats = []
        resets = []
        floor = 0
        for command in self.commands:
            if command[0] == "beat":
                beats.append((command[1], command[2], command[3]))
            elif command[0] == "reset":
                resets.append((len(beats), max(floor, len(beats) - 3)))
                floor = len(beats)
            elif command[0] == "wait" and command[1] == WAIT_WORDS:
                floor = len(beats)
        return beats, resets

    def stream(self, moves=None):
        """Beats and resets for the model.

        moves maps a reset to (kept, resumed): the beats before kept are taken
        in, those from kept to resumed are lost, and the rest follow the reset.
        """
        moves = moves or {}
        beats, resets = self.layout()
        out = []
        cursor = 0
        for number, (position, _) in enumerate(resets):
            kept, resumed = moves.get(number, (position, position))
            out.extend(beats[cursor:kept])
            out.append(model.RESET)
            cursor = resumed
        out.extend(beats[cursor:])
        return out

    def resets(self):
        return [c for c in self.commands if c[0] == "reset"]

    def run_model(self, moves=None):
        block = model.Block(LANES)
        block.run(self.stream(moves))
        return block

    def word_counts(self):
        """Words of the current segment given by the beats before each command."""
        block = model.Block(LANES)
        counts = []
        for command in self.commands:
            if command[0] == "beat":
                block.run([(command[1], command[2], command[3])])
            elif command[0] == "reset":
                counts.append(self.segment_counts(block))
                block.run([model.RESET])
                continue
            counts.append(self.segment_counts(block))
        return counts

    @staticmethod
    def segment_counts(block):
        segment = block.segments[-1]
        return len(segment.results), len(segment.errors)

    def check_trigger(self, command, counts):
        if command[0] == "reset" and command[1] == TRIGGER_WORDS and sum(counts) < command[5]:
            raise CaseError(f"{self.name}: reset waits for {command[5]} words, "
                            f"the segment has {sum(counts)}")

    # Expected words
    def expected(self):
        """Expected words, with each uncertain reset moved over the beats it may cut."""
        base = self.run_model()
        segments = [(list(s.results), list(s.errors)) for s in base.segments]
        _, places = self.layout()
        for number, command in enumerate(self.resets()):
            _, trigger, offset, _, hold, _, certain = command
            if certain:
                continue
            position, earliest = places[number]
            latest = position + (offset + 3 if hold else 0)
            for resumed in range(position, latest + 1):
                for kept in range(earliest, resumed + 1):
                    if (kept, resumed) == (position, position):
                        continue
                    variant = self.run_model({number: (kept, resumed)})
                    self.merge(segments, variant, number, (kept, resumed))
        return base, segments

    def merge(self, segments, variant, number, shift):
        cut = segments[number]
        other = variant.segments[number]
        merged = []
        for kind, mine, theirs in (("result", cut[0], other.results),
                                   ("error", cut[1], other.errors)):
            short, long_ = sorted((mine, theirs), key=len)
            if long_[:len(short)] != short:
                raise CaseError(f"{self.name}: reset {number} at beats {shift} "
                                f"changes the {kind} words before it")
            merged.append(list(long_))
        segments[number] = tuple(merged)
        for later in range(number + 1, len(segments)):
            if (segments[later][0] != variant.segments[later].results
                    or segments[later][1] != variant.segments[later].errors):
                raise CaseError(f"{self.name}: reset {number} at beats {shift} "
                                f"changes the words after it")

    # Files
    def write(self):
        base, segments = self.expected()
        resets = self.resets()
        header = f"// generated by {COMMAND}; do not edit\n"
        with open(os.path.join(CASES, f"{self.name}_stim.hex"), "w") as out:
            out.write(header)
            for command, counts in zip(self.commands, self.word_counts()):
                self.check_trigger(command, counts)
                out.write(f"{encode(command, counts):040x}\n")
            out.write(f"{OP_END << 156:040x}\n")
        for column, suffix in ((0, "results"), (1, "errors")):
            with open(os.path.join(CASES, f"{self.name}_{suffix}.hex"), "w") as out:
                out.write(header)
                for number, segment in enumerate(segments):
                    for word in segment[column]:
                        out.write(f"{TAG_WORD:x}{word:016x}\n")
                    if number < len(resets):
                        tag = TAG_BOUNDARY if resets[number][6] else TAG_CUT
                        out.write(f"{tag:x}{0:016x}\n")
                out.write(f"{TAG_END:x}{0:016x}\n")
        results = sum(len(s[0]) for s in segments)
        if base.segments[-1].ended_by_reset:
            raise CaseError(f"{self.name}: ends with a reset")
        errors = sum(len(s[1]) for s in segments)
        beats = sum(1 for c in self.commands if c[0] == "beat")
        print(f"{self.name:18s} {beats:6d} beats {results:5d} results {errors:4d} errors "
              f"{len(resets):3d} resets")
        return base


def encode(command, counts=(0, 0)):
    kind = command[0]
    seen = (counts[0] << 64) | (counts[1] << 80)
    if kind == "beat":
        _, first, last, data, gap = command
        return (OP_BEAT << 156) | (first << 155) | (last << 154) | (gap << 128) | data
    if kind == "reset":
        _, trigger, offset, length, hold, words, certain = command
        data = trigger | (offset << 8) | (length << 16) | (int(hold) << 24) | (words << 32)
        return (OP_RESET << 156) | data | seen
    if kind == "ready":
        _, mode, percent, count, seed = command
        return (OP_READY << 156) | mode | (percent << 8) | (count << 16) | (seed << 64)
    if kind == "wait":
        _, mode, cycles = command
        return (OP_WAIT << 156) | mode | (cycles << 16) | seen
    if kind == "monitor":
        settings = command[1]
        data = 0
        for name, (low, width) in MONITOR_FIELDS.items():
            data |= (settings.get(name, 0) & ((1 << width) - 1)) << low
        return (OP_MONITOR << 156) | data
    if kind == "window":
        _, figure, first, last, columns, minimum = command
        data = (CONFIG_WINDOW | (figure << 8) | (first << 16) | (last << 32) | (columns << 48)
                | (round(minimum * 100) << 64))
        return (OP_CONFIG << 156) | data
    if kind == "spacing":
        return (OP_SPACING << 156) | command[1]
    if kind == "watchdog":
        return (OP_CONFIG << 156) | CONFIG_WATCHDOG | (command[1] << 32)
    if kind == "spread":
        _, span, first, last, cycles, goal = command
        data = (CONFIG_SPREAD | (span << 8) | (first << 16) | (last << 32) | (cycles << 48)
                | (round(goal * 100) << 80))
        return (OP_CONFIG << 156) | data
    raise CaseError(f"unknown command {kind}")


# Monitor stimulus fields: name -> (low bit, width)
MONITOR_FIELDS = {
    "period_ps":    (0, 20),
    "start_count":  (20, 12),
    "jump":         (32, 12),
    "late_mask":    (44, 12),
    "late_ps":      (56, 20),
    "freeze":       (76, 1),
    "anchor":       (77, 1),
    "release":      (78, 1),
    "after_change": (79, 1),
}


# ----------------------------------------------------------------------------
# Table and Gram builders
# ----------------------------------------------------------------------------
def random_columns(rng, rank):
    return tuple((rng.randrange(8), rng.randrange(4)) for _ in range(rank))


def random_table(rng, columns=None, count=None, ranks=(1, 2, 3, 4), weights=None):
    """Entries whose ranks add up to columns, or count entries."""
    entries = []
    total = 0
    while True:
        if count is not None and len(entries) >= count:
            break
        if columns is not None and total >= columns:
            break
        rank = rng.choices(ranks, weights)[0]
        if columns is not None:
            rank = min(rank, columns - total)
        entries.append(model.pack_entry(rank, rng.randrange(1 << 16),
                                        random_columns(rng, rank),
                                        upper=rng.randrange(1 << 26)))
        total += rank
    return entries


def table_beats(lane, entries, active=None, address=0):
    if active is None:
        active = address + len(entries)
    beats = []
    for start in range(0, max(len(entries), 1), 256):
        chunk = entries[start:start + 256]
        beats += model.table_packet(lane, address + start, chunk, active)
    return beats


# Header bits each packet type reads; the others must be ignored
USED_BITS = {
    model.PKT_GRAM:    0x3F | (0x3F << 8),
    model.PKT_TABLE:   0x0F | (0x7 << 8) | (0xFF << 16) | (0xFF << 24) | (0x1FF << 32),
    model.PKT_SNR:     0x3F | (0xFFFF << 16),
    model.PKT_MONITOR: 0x0F | (1 << 8) | (0xFF << 16),
    model.PKT_COMMIT:  0x3F | (0x7F << 8),
}


def noisy(rng, beats):
    """Packet with random values in the header bits its type ignores."""
    first, last, header = beats[0]
    used = USED_BITS.get(header & 0xF)
    if used is None or not first:
        return beats
    noise = rng.getrandbits(128) & ~used & ((1 << 128) - 1)
    return [(first, last, header | noise)] + list(beats[1:])


def raw_gram(rng):
    """Gram word of random fields, not a Gram matrix of any channel."""
    field = lambda: rng.randrange(-32768, 32768)
    return model.pack_gram([field() for _ in range(4)], [field() for _ in range(6)],
                           [field() for _ in range(6)])


def gram_period(case, carrier, grams, snr=None):
    if snr is not None:
        case.packet(model.snr_packet(carrier, snr))
    for subband, word in enumerate(grams):
        case.packet(model.gram_packet(carrier, subband, word))
    case.packet(model.commit_packet(carrier, len(grams)))


def diagonal_gram(values):
    return model.pack_gram(values, [0] * 6, [0] * 6)


def header_table(lane, address=0, count=0, active=0, last=1):
    """Table-write header with free fields."""
    return (1, last, model.PKT_TABLE | (lane << 8) | (address << 16) | (count << 24)
            | (active << 32))


# ----------------------------------------------------------------------------
# 1 Sustained workload
# ----------------------------------------------------------------------------
WORKLOAD_SEED = 101
WORKLOAD_COLUMNS = 512


def workload_tables(rng, lanes):
    return [random_table(rng, columns=WORKLOAD_COLUMNS, weights=(2, 4, 2, 2))
            for _ in range(lanes)]


def case_workload():
    case = Case("workload", WORKLOAD_SEED)
    rng = case.rng
    case.watchdog(200000)
    case.ready(READY_RANDOM, percent=80, seed=0x1234567)
    case.monitor(period_ps=23000)
    case.packet(model.monitor_packet(1, 0x5A))
    case.wait_words()
    case.monitor(period_ps=23000, anchor=1)

    columns = WORKLOAD_COLUMNS
    tables = workload_tables(rng, LANES)
    for lane, table in enumerate(tables):
        case.packet(table_beats(lane, table))

    case.gaps(1, 3, 0.1)
    periods = 4
    subbands = (4, 4, 4, 4)
    total = 0
    for _ in range(periods):
        for carrier in range(4):
            grams = [model.random_gram(rng) for _ in range(subbands[carrier])]
            gram_period(case, carrier, grams, snr=rng.randrange(2000, 65536))
            total += len(grams)
    case.window(FIGURE_COLUMN_RATE, 0, total - 1, columns, GOAL_COLUMN_RATE)
    return case


# ----------------------------------------------------------------------------
# 1a Three-lane workload spread over four tables (four lanes only)
# ----------------------------------------------------------------------------
def spread_tables(tables, lanes):
    """The entries of tables dealt over lanes with equal column counts.

    Higher ranks are dealt first, each to the lane with the fewest columns,
    and every lane keeps the entries' original order.
    """
    entries = [(position, word) for position, word in enumerate(w for t in tables for w in t)]
    rank = lambda word: model.unpack_entry(word).rank
    dealt = [[] for _ in range(lanes)]
    columns = [0] * lanes
    for position, word in sorted(entries, key=lambda item: (-rank(item[1]), item[0])):
        lane = columns.index(min(columns))
        dealt[lane].append((position, word))
        columns[lane] += rank(word)
    return [[word for _, word in sorted(lane)] for lane in dealt]


def case_spread():
    case = Case("spread", 111)
    rng = case.rng
    case.watchdog(120000)
    case.ready(READY_RANDOM, percent=80, seed=0x7654321)

    # The three-lane workload's tables, drawn from its own seed
    three = workload_tables(random.Random(WORKLOAD_SEED), 3)
    four = spread_tables(three, LANES)
    layouts = (three + [[]] * (LANES - 3), four)
    terms = [model.lane_column_terms(t, [len(x) for x in t]) for t in layouts]
    if sum(terms[0]) != sum(terms[1]) or min(terms[1]) < SCORER_CYCLES:
        raise CaseError(f"spread: {terms[1]} columns per lane, the set has {sum(terms[0])}, "
                        f"and each lane needs {SCORER_CYCLES}")

    # Both layouts take the same Gram periods. A table write waits for every
    # earlier job, so the two spans do not overlap.
    case.gaps(1, 3, 0.1)
    periods = [(carrier, [model.random_gram(rng) for _ in range(4)], rng.randrange(2000, 65536))
               for carrier in range(4)]
    count = sum(len(grams) for _, grams, _ in periods)
    for span, tables in enumerate(layouts):
        for lane, table in enumerate(tables):
            if table:
                case.packet(table_beats(lane, table))
        for carrier, grams, snr in periods:
            gram_period(case, carrier, grams, snr=snr)
        cycles = model.subband_cycles(tables, [len(t) for t in tables])
        if cycles is None:
            raise CaseError(f"spread: the scorer may set the rate of layout {span}")
        case.spread(span, span * count, span * count + count - 1, cycles * (count - 1),
                    GOAL_COLUMN_RATE)
    return case


# ----------------------------------------------------------------------------
# 2 Back-to-back one-subband jobs
# ----------------------------------------------------------------------------
def case_back_to_back():
    case = Case("back_to_back", 202)
    rng = case.rng
    case.watchdog(60000)
    case.ready(READY_ALWAYS)

    # The last lane is short, so it starts the second job while the others screen the first
    sizes = per_lane((70, 40, 55, 62, 48))[:LAST_LANE] + (6,)
    pairs = ((0, 64000, 1, 300), (2, 65535, 3, 2000), (1, 40000, 0, 40))
    for number, (first_carrier, first_snr, second_carrier, second_snr) in enumerate(pairs):
        for attempt in range(400):
            tables = [random_table(rng, count=size) for size in sizes]
            grams = [model.random_gram(rng), model.random_gram(rng)]
            scales = [model.rank_scales(first_snr), model.rank_scales(second_snr)]
            first = model.search_subband(grams[0], scales[0], tables, sizes)
            second = model.search_subband(grams[1], scales[1], tables, sizes)
            best_first = min(h.bound for h in first.candidates)
            short = [h.bound for h in second.hypotheses if h.lane == LAST_LANE]
            if second.winner.lane == LAST_LANE and max(short) < best_first:
                break
        else:
            raise CaseError("back_to_back: no table gives the short lane the second winner")
        for lane, table in enumerate(tables):
            case.packet(table_beats(lane, table))
        case.packet(model.snr_packet(first_carrier, first_snr))
        case.packet(model.snr_packet(second_carrier, second_snr))
        case.packet(model.gram_packet(first_carrier, 0, grams[0]))
        case.packet(model.gram_packet(second_carrier, 0, grams[1]))
        case.packet(model.commit_packet(first_carrier, 1))
        case.packet(model.commit_packet(second_carrier, 1))

    # Gram words of small magnitude, so low-order bits reach the exact score
    tables = [random_table(rng, count=24, ranks=(2, 3, 4)) for _ in range(LANES)]
    for lane, table in enumerate(tables):
        case.packet(table_beats(lane, table))
    for number in range(24):
        size = 1 << rng.randrange(4, 10)
        word = model.pack_gram([rng.randrange(1, size) for _ in range(4)],
                               [rng.randrange(-size // 2, size // 2) for _ in range(6)],
                               [rng.randrange(-size // 2, size // 2) for _ in range(6)])
        gram_period(case, number % 4, [word], snr=rng.randrange(1000, 65536))
    return case


# ----------------------------------------------------------------------------
# 3 Survivor lists, ties and lane stalls
# ----------------------------------------------------------------------------
def ascending_table(rng, gram_word, scales, count):
    """Entries of strictly rising bound, rank 1 preferred."""
    gram = model.unpack_gram(gram_word)
    by_bound = {}
    for rank in (1, 2, 3, 4):
        if rank == 1:
            choices = [((beam, cophase),) for beam in range(8) for cophase in range(4)]
        else:
            choices = [random_columns(rng, rank) for _ in range(3000)]
        for columns in choices:
            entry = model.Entry(rank, 0, columns)
            bound = model.hypothesis_bound(gram, scales, entry).bound
            if bound not in by_bound or by_bound[bound][0] > rank:
                by_bound[bound] = (rank, columns)
    bounds = sorted(by_bound)
    if len(bounds) < count:
        raise CaseError("survivors: too few distinct bounds for an ascending table")
    step = len(bounds) / count
    chosen = [bounds[int(k * step)] for k in range(count)]
    return [model.pack_entry(by_bound[b][0], 0x8000 + k, by_bound[b][1])
            for k, b in enumerate(chosen)]


def rising_entries(rng, gram, scales, rank, count, above=-1, below=1 << 16, tries=4000):
    """Entries of one rank with distinct bounds in (above, below), bound order."""
    by_bound = {}
    for _ in range(tries):
        columns = random_columns(rng, rank)
        bound = model.hypothesis_bound(gram, scales, model.Entry(rank, 0, columns)).bound
        if above < bound < below:
            by_bound.setdefault(bound, columns)
    bounds = sorted(by_bound)
    if len(bounds) < count:
        raise CaseError(f"only {len(bounds)} distinct rank-{rank} bounds for {count} entries")
    step = len(bounds) / count
    return [(bounds[int(k * step)], by_bound[bounds[int(k * step)]]) for k in range(count)]


def tie_layouts(rng, gram_word, scales):
    """Rank-4 tables in which every entry survives, so list words line up by index.

    Each layout holds two entries of one key but for lane or index, at index 1
    and at a later index, and three strong entries (higher bound, lower score)
    read before them or in the same cycle as the later one.
    """
    gram = model.unpack_gram(gram_word)
    pool = []
    for _ in range(3000):
        columns = random_columns(rng, 4)
        entry = model.Entry(4, 0, columns)
        pool.append((model.hypothesis_bound(gram, scales, entry).bound,
                     model.exact_score(gram, scales, entry).score, columns))
    pool.sort()
    for bound, score, columns in pool[len(pool) * 3 // 4:]:
        strong = sorted({b: c for b, s, c in pool if b > bound and s < score}.items())
        rising = [(b, c) for b, s, c in pool if b < bound and s < score]
        if len(strong) >= 3 and len(rising) >= 140:
            twin = columns
            break
    else:
        raise CaseError("survivors: no rank-4 twin with three strong entries")
    low = sorted({b: c for b, c in rising}.items())
    step = len(low) / 130
    low = [low[int(k * step)][1] for k in range(130)]
    strong = [strong[0][1], strong[len(strong) // 2][1], strong[-1][1]]
    entry = lambda tag, columns: model.pack_entry(4, tag, columns)

    # (held lane, new lane, new index, lanes with a strong entry at index 0,
    #  lanes with a strong entry at the new index); three strong entries in all,
    #  so the two ties contend for the fourth candidate. Above three lanes, the
    #  plans without the last lane repeat the three-lane sweep, and keep only
    #  their first index to hold the run's length.
    plans = []
    for new in range(LANES):
        sweep = LANES == 3 or new == LAST_LANE
        for ahead in range(min(new, 3) + 1):
            before = DESCENDING[:3 - ahead]
            for bit in range(1, 8 if ahead else 6) if sweep else (1,):
                plans.append((new, new, 1 << bit, before, tuple(range(ahead))))
    for held, new in LANE_PAIRS:
        sweep = LANES == 3 or new == LAST_LANE
        for ahead in range(min(new, 3) + 1):
            for index in (2, 9) if sweep else (2,):
                plans.append((held, new, index, DESCENDING[:3 - ahead], tuple(range(ahead))))
    layouts = []
    for number, (held, new, index, before, same) in enumerate(plans):
        tables = []
        for lane in range(LANES):
            table = [entry(0x6000 + k, low[k]) for k in range(index + 1)]
            if lane in before:
                table[0] = entry(0x6800 + lane, strong[lane % 3])
            if lane == held:
                table[1] = entry(0x6900 + number, twin)
            if lane == new:
                table[index] = entry(0x6A00 + number, twin)
            elif lane in same:
                table[index] = entry(0x6B00 + lane, strong[lane % 3])
            tables.append(table)
        layouts.append((tables, (held, 1)))

    # Above three lanes, two equal keys of one lane at indices 0 and 1. The
    # later one meets the earlier at its held place while it takes its new
    # place among the keys read in one cycle, because the other lanes hold
    # that many better keys at index 0 and at index 1.
    if LANES > 3:
        places = ((0, 0), (0, 1), (1, 0), (1, 1), (0, 2), (2, 0))
        for number, (held_place, new_place) in enumerate(places):
            for lane in range(LANES):
                others = [(lane + k) % LANES for k in range(1, LANES)]
                tables = [[] for _ in range(LANES)]
                tables[lane] = [entry(0x6C00 + 16 * number + lane, twin),
                                entry(0x6D00 + 16 * number + lane, twin)]
                for k, other in enumerate(others[:max(held_place, new_place)]):
                    first = strong[k] if k < held_place else low[k]
                    tables[other] = [entry(0x6E00 + k, first)]
                    if k < new_place:
                        tables[other].append(entry(0x6F00 + k, strong[held_place + k]))
                layouts.append((tables, (lane, 0)))
    return layouts


def full_list_tables(rng, snr, ones, twos, lane=0):
    """Table of rising bounds: rank-1 entries, rank-2 entries and four
    rank-4 entries that are all scored, so the scorer is slower than the lanes
    and the list fills while rank-1 words arrive once a cycle; other lanes empty."""
    scales = model.rank_scales(snr)
    for attempt in range(200):
        gram_word = model.random_gram(rng)
        gram = model.unpack_gram(gram_word)
        singles = {}
        for beam in range(8):
            for cophase in range(4):
                columns = ((beam, cophase),)
                bound = model.hypothesis_bound(gram, scales, model.Entry(1, 0, columns)).bound
                singles.setdefault(bound, columns)
        if len(singles) < ones:
            continue
        singles = sorted(singles.items())[:ones]
        try:
            pairs = rising_entries(rng, gram, scales, 2, twos, above=singles[-1][0])
            top = rising_entries(rng, gram, scales, 4, 4, above=pairs[-1][0], tries=6000)
        except CaseError:
            continue
        table = [model.pack_entry(1, 0x5000 + k, c) for k, (_, c) in enumerate(singles)]
        table += [model.pack_entry(2, 0x5100 + k, c) for k, (_, c) in enumerate(pairs)]
        table += [model.pack_entry(4, 0x5400 + k, c) for k, (_, c) in enumerate(top)]
        tables = [table if other == lane else [] for other in range(LANES)]
        result = model.search_subband(gram_word, scales, tables, [len(t) for t in tables])
        if result.runs == 4:
            return gram_word, tables
    raise CaseError("survivors: no full-list table whose four candidates are all scored")


def threshold_layouts(rng, snr):
    """One lane holds a first entry f, three entries of higher bound and lower
    score, then the winner e; the other lanes are empty.

    The bound of e is above f's by less than 2^k and bit k of f's bound is 0,
    for k = 0 to 11, so a lane threshold raised in that bit drops the winner.
    """
    scales = model.rank_scales(snr)
    for attempt in range(50):
        gram_word = model.random_gram(rng)
        gram = model.unpack_gram(gram_word)
        pool = []
        for _ in range(4000):
            rank = rng.randrange(1, 5)
            entry = model.Entry(rank, 0, random_columns(rng, rank))
            pool.append((model.hypothesis_bound(gram, scales, entry).bound,
                         model.exact_score(gram, scales, entry).score, entry))
        pool.sort(key=lambda item: item[1], reverse=True)
        for bound, score, late in pool[:200]:
            higher = sorted({b: e for b, s, e in pool if b > bound + 64 and s < score}.items())
            if len(higher) < 3:
                continue
            higher = [higher[0][1], higher[len(higher) // 2][1], higher[-1][1]]
            firsts = []
            for bit in range(12):
                below = [e for b, s, e in pool
                         if bound - (1 << bit) <= b < bound and not b >> bit & 1 and s < score]
                if below:
                    firsts.append(below[0])
            if len(firsts) < 8:
                continue
            layouts = []
            pack = lambda entry, tag: model.pack_entry(entry.rank, tag, entry.columns)
            for number, first in enumerate(firsts):
                for lane in range(LANES):
                    table = ([pack(first, 0x3000 + number)]
                             + [pack(entry, 0x3100 + k) for k, entry in enumerate(higher)]
                             + [pack(late, 0x3200 + number)])
                    tables = [table if other == lane else [] for other in range(LANES)]
                    result = model.search_subband(gram_word, scales, tables,
                                                  [len(t) for t in tables])
                    if (result.winner.lane, result.winner.index) == (lane, 4):
                        layouts.append((tables, (lane, 4)))
            if len(layouts) >= 24:
                return gram_word, layouts
    raise CaseError("survivors: no table whose late entry wins just above the first")


def case_survivors():
    case = Case("survivors", 303)
    rng = case.rng
    case.watchdog(300000)
    case.ready(READY_ALWAYS)

    # Diagonal Gram matrix, rank-1 runs, all four candidates in lane 0
    ties = [random_table(rng, count=n, ranks=(1,)) for n in per_lane((60, 40, 30, 20, 20))]
    for lane, table in enumerate(ties):
        case.packet(table_beats(lane, table))
    grams = [diagonal_gram([v] * 4) for v in (1000, 20000, 32767, 5)]
    for word in grams:
        result = model.search_subband(word, model.rank_scales(30000), ties, [len(t) for t in ties])
        if any(h.lane != 0 for h in result.candidates) or result.runs != 4:
            raise CaseError("survivors: diagonal subband does not put four ties in lane 0")
    gram_period(case, 0, grams, snr=30000)

    # Same ties with mixed ranks
    mixed = [random_table(rng, count=n) for n in per_lane((48,) * 5)]
    for lane, table in enumerate(mixed):
        case.packet(table_beats(lane, table))
    gram_period(case, 1, [diagonal_gram([8000, 8000, 8000, 8000]),
                          diagonal_gram([100, 9000, 3000, 20000])], snr=50000)

    # Ascending bounds in lane 0 with the report port held, so the list fills
    gram_word = model.random_gram(rng)
    snr = 40000
    ascending = ascending_table(rng, gram_word, model.rank_scales(snr), 256)
    case.packet(table_beats(0, ascending))
    for lane in range(1, LANES):
        case.packet(table_beats(lane, ascending[:4]))
    case.ready(READY_HOLD_LOW, count=6000)
    gram_period(case, 2, [gram_word] * 5, snr=snr)
    case.wait_words()
    case.ready(READY_RANDOM, percent=60, seed=77)

    # Equal keys but for one index bit, or for the lane
    gram_word = model.random_gram(rng)
    snr = 30000
    scales = model.rank_scales(snr)
    gram = model.unpack_gram(gram_word)
    bound = lambda word: model.hypothesis_bound(gram, scales, model.unpack_entry(word)).bound
    pool = random_table(rng, count=400, ranks=(1, 2))
    pool.sort(key=bound)
    top = model.unpack_entry(pool[-1])
    low = [e for e in pool if bound(e) < bound(pool[-1])][:200]
    twin = lambda tag: model.pack_entry(top.rank, tag, top.columns)
    layouts = []
    for lane in range(LANES):
        for bit in range(1, 8):
            tables = [[low[(k + 7 * lane) % len(low)] for k in range(6)] for _ in range(LANES)]
            tables[lane] = ([low[bit], twin(0x7000 + lane)]
                            + [low[(k + bit) % len(low)] for k in range(2, 1 << bit)]
                            + [twin(0x7100 + 16 * lane + bit)])
            layouts.append((tables, (lane, 1)))
    for first, second in LANE_PAIRS:
        tables = [[low[(k + 3 * lane) % len(low)] for k in range(6)] for lane in range(LANES)]
        tables[first][3] = twin(0x7400 + first)
        tables[second][3] = twin(0x7400 + second)
        layouts.append((tables, (first, 3)))
    # The same twins reaching the sorter together with a better key of lane 0
    exact = lambda word: model.exact_score(gram, scales, model.unpack_entry(word)).score
    target = exact(twin(0))
    strong = [e for e in random_table(rng, count=600)
              if bound(e) > bound(twin(0)) and exact(e) < target]
    if not strong:
        raise CaseError("survivors: no entry with a higher bound and a lower score")
    for lane in range(1, LANES):
        for bit in range(1, 8):
            fill = [low[(k + bit) % len(low)] for k in range(2, 1 << bit)]
            tables = [[low[(k + 5 * other) % len(low)] for k in range(6)] for other in range(LANES)]
            for other in range(lane):
                tables[other] = [low[0], low[1]] + fill + [strong[(bit + other) % len(strong)]]
            tables[lane] = [low[0], twin(0x7500 + lane)] + fill + [twin(0x7600 + 16 * lane + bit)]
            layouts.append((tables, (lane, 1)))
    for number, (tables, winner) in enumerate(layouts):
        for lane, table in enumerate(tables):
            case.packet(table_beats(lane, table))
        result = model.search_subband(gram_word, scales, tables, [len(t) for t in tables])
        if (result.winner.lane, result.winner.index) != winner:
            raise CaseError(f"survivors: tie-order subband {number} not won by {winner}")
        gram_period(case, number % 4, [gram_word], snr=snr)

    # Lane tables that start with rank 1 and end with a surviving rank-4 entry
    snr = 20000
    scales = model.rank_scales(snr)
    for attempt in range(200):
        gram_word = model.random_gram(rng)
        gram = model.unpack_gram(gram_word)
        tables = []
        for lane in range(LANES):
            first = model.pack_entry(1, 0x100 * lane, random_columns(rng, 1))
            tables.append([first] + random_table(rng, count=30))
        ceiling = max(model.hypothesis_bound(gram, scales, model.unpack_entry(e)).bound
                      for table in tables for e in table)
        last = []
        for lane in range(LANES):
            for _ in range(400):
                columns = random_columns(rng, 4)
                entry = model.Entry(4, 0x4000 + lane, columns)
                if model.hypothesis_bound(gram, scales, entry).bound > ceiling:
                    last.append(model.pack_entry(4, 0x4000 + lane, columns))
                    break
        if len(last) == LANES:
            break
    else:
        raise CaseError("survivors: no rank-4 entry beats the tables")
    for lane in range(LANES):
        case.packet(table_beats(lane, tables[lane] + [last[lane]]))
    gram_period(case, 3, [gram_word, gram_word, model.random_gram(rng)], snr=snr)

    # Key ties read in one cycle, every entry rank 4 and surviving
    case.wait_words()
    case.ready(READY_ALWAYS)
    gram_word = model.random_gram(rng)
    snr = 25000
    scales = model.rank_scales(snr)
    for number, (tables, winner) in enumerate(tie_layouts(rng, gram_word, scales)):
        for lane, table in enumerate(tables):
            case.packet(table_beats(lane, table))
        result = model.search_subband(gram_word, scales, tables, [len(t) for t in tables])
        if (result.winner.lane, result.winner.index) != winner:
            raise CaseError(f"survivors: rank-4 tie subband {number} not won by {winner}")
        gram_period(case, number % 4, [gram_word, gram_word], snr=snr)

    # Lane 0 list kept full by a slower scorer, words per subband 1 mod 4
    snr = 45000
    for ones, twos in ((28, 53), (26, 55), (28, 45)):
        gram_word, tables = full_list_tables(rng, snr, ones, twos)
        case.wait_words()
        case.ready(READY_ALWAYS)
        for lane, table in enumerate(tables):
            case.packet(table_beats(lane, table, active=len(table)))
        gram_period(case, 2, [gram_word] * 16, snr=snr)
        case.ready(READY_RANDOM, percent=30, seed=3000 + ones + twos)
        gram_period(case, 3, [gram_word] * 16, snr=snr)
        case.wait_words()
        case.ready(READY_HOLD_LOW, count=3000)
        gram_period(case, 0, [gram_word] * 16, snr=snr)
        case.wait_words()
    case.ready(READY_ALWAYS)

    # A late entry just above the lane's first survivor, after three higher ones
    snr = 35000
    gram_word, layouts = threshold_layouts(rng, snr)
    for number, (tables, winner) in enumerate(layouts):
        for lane, table in enumerate(tables):
            case.packet(table_beats(lane, table, active=len(table)))
        gram_period(case, number % 4, [gram_word], snr=snr)

    # Full lists in the other lanes, twice over lanes 1 and 2 at three lanes
    # and once over lanes 1 to 3 above
    snr = 45000
    rounds = ((28, 53), (26, 55), (28, 45), (28, 53))
    if LANES > 3:
        rounds = rounds[:LAST_LANE]
    for number, (ones, twos) in enumerate(rounds):
        full = 1 + number % LAST_LANE
        gram_word, tables = full_list_tables(rng, snr, ones, twos, full)
        case.wait_words()
        case.ready(READY_ALWAYS)
        for lane, table in enumerate(tables):
            case.packet(table_beats(lane, table, active=len(table)))
        gram_period(case, 1, [gram_word] * 16, snr=snr)
        case.ready(READY_RANDOM, percent=30, seed=4000 + ones + twos + full)
        gram_period(case, 2, [gram_word] * 16, snr=snr)
        case.wait_words()
    case.ready(READY_ALWAYS)
    return case


# ----------------------------------------------------------------------------
# 4 Commits
# ----------------------------------------------------------------------------
def case_commits():
    case = Case("commits", 404)
    rng = case.rng
    case.watchdog(150000)
    case.ready(READY_RANDOM, percent=70, seed=4)
    case.gaps(1, 4, 0.2)
    case.noise = True
    columns = 512
    tables = [random_table(rng, columns=columns) for _ in range(LANES)]
    for lane, table in enumerate(tables):
        case.packet(table_beats(lane, table))

    # Zero-count commit, then three full periods of the same carrier at full rate
    case.packet(model.commit_packet(1, 0))
    subbands = 3
    for period in range(3):
        gram_period(case, 1, [model.random_gram(rng) for _ in range(subbands)],
                    snr=rng.randrange(1 << 16))
    case.window(FIGURE_ONE_CARRIER_RATE, 0, 3 * subbands - 1, columns, GOAL_COLUMN_RATE)

    # Eight one-subband jobs against a held report port fill the job queue
    case.wait_words()
    small = [random_table(rng, count=n) for n in per_lane((20, 12, 16, 9, 14))]
    for lane, table in enumerate(small):
        case.packet(table_beats(lane, table))
    tables = small
    case.ready(READY_HOLD_LOW, count=3000)
    for round_ in range(2):
        for carrier in range(4):
            gram_period(case, carrier, [model.random_gram(rng)], snr=rng.randrange(1 << 16))
    case.wait_words()
    case.ready(READY_RANDOM, percent=70, seed=44)

    # Truncated Gram packet before a commit
    case.packet(model.gram_packet(2, 0, model.random_gram(rng)))
    low, high = model.gram_beats(model.random_gram(rng))
    case.packet([(1, 0, model.PKT_GRAM | (2 << 4) | (1 << 8)), (0, 1, low)])
    case.packet(model.commit_packet(2, 2))
    gram_period(case, 2, [model.random_gram(rng) for _ in range(2)], snr=9000)

    # Two commits in a row
    case.packet(model.gram_packet(0, 0, model.random_gram(rng)))
    case.packet(model.gram_packet(0, 1, model.random_gram(rng)))
    case.packet(model.commit_packet(0, 2))
    case.packet(model.commit_packet(0, 2))
    gram_period(case, 0, [model.random_gram(rng)], snr=1000)

    # Reset in mid-period, then a rejected commit and a complete period
    case.wait_words()
    case.packet(model.snr_packet(3, 33000))
    for subband in range(3):
        case.packet(model.gram_packet(3, subband, model.random_gram(rng)))
    case.reset(TRIGGER_BEAT, offset=20, certain=True)
    case.packet(model.gram_packet(3, 3, model.random_gram(rng)))
    case.packet(model.commit_packet(3, 4))
    for lane, table in enumerate(tables):
        case.packet(table_beats(lane, table))
    gram_period(case, 3, [model.random_gram(rng) for _ in range(4)], snr=33000)
    gram_period(case, 3, [model.random_gram(rng) for _ in range(2)], snr=12000)
    return case


# ----------------------------------------------------------------------------
# 5 Framing and error codes
# ----------------------------------------------------------------------------
def case_framing():
    case = Case("framing", 505)
    rng = case.rng
    case.watchdog(120000)
    case.ready(READY_RANDOM, percent=85, seed=5)
    case.gaps(1, 2, 0.15)

    # Commit with every table empty
    case.packet(model.gram_packet(0, 0, model.random_gram(rng)))
    case.packet(model.commit_packet(0, 1))

    tables = [random_table(rng, count=n) for n in per_lane((14, 10, 8, 12, 9))]
    for lane, table in enumerate(tables):
        case.packet(table_beats(lane, table))

    # Unknown types
    for kind in (0, 6, 7, 15):
        case.packet([(1, 1, kind | (2 << 4) | (rng.randrange(1 << 40) << 8))])
    case.packet([(1, 0, 9 | (1 << 4)), (0, 0, 1), (0, 1, 2)])

    # Short packets
    case.packet([(1, 1, model.PKT_GRAM | (1 << 4))])
    low, high = model.gram_beats(model.random_gram(rng))
    case.packet([(1, 0, model.PKT_GRAM | (1 << 4)), (0, 1, low)])
    case.packet([header_table(2, 10, 4, 20, last=0), (0, 1, 0x55)])

    # Long packets
    case.packet([(1, 0, model.PKT_SNR | (2 << 4) | (700 << 16)), (0, 1, 3)])
    case.packet([(1, 0, model.PKT_COMMIT | (2 << 4) | (1 << 8)), (0, 0, 3), (0, 1, 4)])
    case.packet([(1, 0, model.PKT_MONITOR | (1 << 8)), (0, 1, 0)])
    word = model.random_gram(rng)
    low, high = model.gram_beats(word)
    case.packet([(1, 0, model.PKT_GRAM | (1 << 4)), (0, 0, low), (0, 0, high), (0, 1, 0)])
    case.packet([header_table(1, 0, 0, 10, last=0), (0, 1, 0)])

    # Field errors
    case.packet([header_table(LANES, 0, 1, 2, last=0), (0, 1, 0)])
    case.packet([header_table(LANES, 0, 0, 2, last=1)])
    case.packet([header_table(4, 0, 1, 2, last=0), (0, 1, 0)])
    case.packet([header_table(7, 0, 0, 2, last=1)])
    case.packet([header_table(0, 0, 129, 2, last=0)] + [(0, 0, 0)] * 128 + [(0, 1, 0)])
    case.packet([header_table(0, 250, 4, 2, last=0), (0, 0, 0), (0, 0, 0), (0, 0, 0), (0, 1, 0)])
    case.packet([header_table(0, 0, 0, 257, last=1)])

    # Two faults in one header
    case.packet([(1, 1, model.PKT_GRAM | (3 << 4) | (9 << 8))])
    case.packet([(1, 0, model.PKT_COMMIT | (3 << 4) | (5 << 8)), (0, 1, 0)])
    case.packet([header_table(5, 0, 0, 300, last=0), (0, 1, 0)])
    case.packet([header_table(1, 0, 3, 6, last=1)])
    case.packet([(1, 0, 11 | (1 << 4)), (0, 0, 0), (0, 1, 0)])

    # Commit with the right count but no in_last, then the next Gram packet
    case.packet(model.gram_packet(2, 0, model.random_gram(rng)))
    case.packet([(1, 0, model.PKT_COMMIT | (2 << 4) | (1 << 8)), (0, 1, 0)])
    case.packet(model.gram_packet(2, 1, model.random_gram(rng)))
    case.packet(model.commit_packet(2, 2))

    # in_first while a long packet is dropped
    case.packet([(1, 0, model.PKT_SNR | (1 << 4) | (900 << 16)), (0, 0, 1)])
    case.packet([(1, 0, model.PKT_GRAM | (3 << 4) | (7 << 8)), (0, 0, 5)])
    case.packet(model.snr_packet(1, 1200))

    # Order and count errors
    case.packet(model.gram_packet(3, 2, model.random_gram(rng)))
    case.packet(model.gram_packet(3, 0, model.random_gram(rng)))
    case.packet(model.gram_packet(3, 2, model.random_gram(rng)))
    case.packet(model.commit_packet(3, 2))
    case.packet(model.commit_packet(3, 0))

    # in_first inside packets
    case.packet(model.gram_packet(2, 0, model.random_gram(rng))[:2])
    gram_period(case, 2, [model.random_gram(rng)], snr=4000)
    case.packet(model.table_packet(LAST_LANE, 0, tables[LAST_LANE], len(tables[LAST_LANE]))[:3])
    case.packet(model.snr_packet(1, 60000))
    gram_period(case, 1, [model.random_gram(rng), model.random_gram(rng)])

    # Truncated table write keeps the delivered entries
    fresh = random_table(rng, count=16)
    beats = model.table_packet(1, 0, fresh, 16)
    case.packet(beats[:4] + [(0, 1, beats[4][2])])
    case.packet([header_table(1, 0, 0, 8)])
    gram_period(case, 0, [model.random_gram(rng)], snr=30000)
    fresh = random_table(rng, count=12)
    beats = model.table_packet(2, 0, fresh, 12)
    case.packet(beats[:4])
    case.packet([header_table(2, 0, 0, 6)])
    gram_period(case, 0, [model.random_gram(rng)], snr=30000)

    # Reset in each beat of a Gram packet and of a table write
    case.wait_words()
    for beat in range(3):
        word = model.random_gram(rng)
        packet = model.gram_packet(0, 0, word)
        case.packet(packet[:beat + 1])
        case.reset(TRIGGER_BEAT, offset=16, certain=True)
        case.packet(packet[beat + 1:])
        for lane, table in enumerate(tables):
            case.packet([header_table(lane, 0, 0, len(table))])
        gram_period(case, 0, [model.random_gram(rng)], snr=20000 + beat)
        case.wait_words()
    fresh = random_table(rng, count=8, ranks=(2, 3))
    beats = model.table_packet(0, 0, fresh, 8)
    for beat in range(len(beats)):
        case.packet(beats[:beat + 1])
        case.reset(TRIGGER_BEAT, offset=16, certain=True)
        case.packet(beats[beat + 1:])
        delivered = 2 * beat
        for lane, table in enumerate(tables):
            active = delivered if lane == 0 and delivered else len(table)
            case.packet([header_table(lane, 0, 0, active)])
        gram_period(case, 1, [model.random_gram(rng)], snr=15000)
        case.wait_words()

    # Result words while error words queue up behind a slow report port
    for lane, table in enumerate(tables):
        case.packet([header_table(lane, 0, 0, len(table))])
    case.ready(READY_RANDOM, percent=3, seed=55)
    for carrier in range(4):
        case.wait_words()
        gram_period(case, carrier, [model.random_gram(rng)], snr=25000)
        for number in range(80):
            case.packet([(1, 1, rng.choice((0, 6, 9, 14)) | (number << 8))])
        case.results_out()
    case.wait_words()
    return case


# ----------------------------------------------------------------------------
# 6 Table sizes and table updates
# ----------------------------------------------------------------------------
def case_tables():
    case = Case("tables", 606)
    rng = case.rng
    case.watchdog(150000)
    case.ready(READY_RANDOM, percent=75, seed=6)

    # One lane empty, others unequal
    tables = [random_table(rng, count=n) for n in per_lane((50, 0, 17, 3, 9))]
    for lane, table in enumerate(tables):
        case.packet(table_beats(lane, table, active=len(table)))
    gram_period(case, 0, [model.random_gram(rng) for _ in range(3)], snr=25000)
    tables[1] = random_table(rng, count=1)
    case.packet(table_beats(1, tables[1]))
    tables[0] = tables[0][:0]
    case.packet([header_table(0, 0, 0, 0)])
    gram_period(case, 1, [model.random_gram(rng) for _ in range(2)], snr=25000)

    # All counts zero
    for lane in range(LANES):
        case.packet([header_table(lane, 0, 0, 0)])
    case.packet(model.gram_packet(2, 0, model.random_gram(rng)))
    case.packet(model.commit_packet(2, 1))

    # Table write after a job changes early entries
    tables = [random_table(rng, count=40) for _ in range(LANES)]
    for lane, table in enumerate(tables):
        case.packet(table_beats(lane, table))
    snr = 30000
    scales = model.rank_scales(snr)
    grams = [model.random_gram(rng) for _ in range(3)]
    for attempt in range(500):
        new = random_table(rng, count=6, ranks=(3, 4))
        changed = [list(t) for t in tables]
        changed[0][:6] = new
        before = model.search_subband(grams[0], scales, tables, [40] * LANES)
        after = model.search_subband(grams[0], scales, changed, [40] * LANES)
        if before.word != after.word and after.winner.lane == 0 and after.winner.index < 6:
            break
    else:
        raise CaseError("tables: no early entry changes the result")
    gram_period(case, 3, grams, snr=snr)
    case.packet(table_beats(0, new, active=40))
    gram_period(case, 3, grams, snr=snr)

    # Short tables, scorer-bound
    short = [random_table(rng, count=64, ranks=(2,)) for _ in range(LANES)]
    for lane, table in enumerate(short):
        case.packet(table_beats(lane, table))
    case.ready(READY_ALWAYS)
    before = len(case_results(case))
    count = 8
    gram_period(case, 0, [model.random_gram(rng) for _ in range(count)], snr=50000)
    gram_period(case, 1, [model.random_gram(rng) for _ in range(count)], snr=50000)
    case.window(FIGURE_SHORT_TABLE_RATE, before, before + 2 * count - 1, 128,
                100 * 128 / SCORER_CYCLES)

    # One-beat headers of every type whose lane, count and active fields read
    # as a header-only table write, each decoded with no job outstanding
    case.wait_words()
    case.ready(READY_RANDOM, percent=80, seed=66)
    tables = [random_table(rng, count=12) for _ in range(LANES)]
    for lane, table in enumerate(tables):
        case.packet(table_beats(lane, table))
    snr = 30000
    scales = model.rank_scales(snr)
    active = [12] * LANES

    def search_won_by(lane, deepest):
        for _ in range(4000):
            word = model.random_gram(rng)
            result = model.search_subband(word, scales, tables, active)
            if result.winner.lane == lane and result.winner.index >= deepest:
                return word
        raise CaseError(f"tables: no subband won in lane {lane} at index {deepest} or later")

    fields = lambda lane, count: (lane << 8) | (count << 32)
    probes = [
        (model.PKT_SNR | (1 << 4) | fields(1, 0) | (200 << 16), 1, 0),
        (model.PKT_SNR | (2 << 4) | fields(LAST_LANE, 5) | (17 << 16), LAST_LANE, 5),
        (model.PKT_MONITOR | fields(2, 0) | (0x40 << 16), 2, 0),
        (model.PKT_MONITOR | fields(0, 4), 0, 4),
        (model.PKT_GRAM | (3 << 4) | fields(2, 0), 2, 0),
        (6 | (1 << 4) | fields(1, 3), 1, 3),
        (15 | fields(LAST_LANE, 0), LAST_LANE, 0),
        (model.PKT_COMMIT | (2 << 4) | fields(1, 0), 1, 0),
        (model.PKT_COMMIT | (3 << 4) | fields(LAST_LANE, 6), LAST_LANE, 6),
    ]
    for header, lane, count in probes:
        case.wait_words()
        case.packet([(1, 1, header)])
        gram_period(case, 0, [search_won_by(lane, count)], snr=snr)

    # Good commits with the same fields, then header-only table writes
    for carrier, lane, count in ((1, 2, 0), (2, LAST_LANE, 4), (3, 1, 2)):
        case.wait_words()
        case.packet(model.gram_packet(carrier, 0, search_won_by(lane, count)))
        case.packet([(1, 1, model.PKT_COMMIT | (carrier << 4) | fields(lane, count))])
        case.wait_words()
        gram_period(case, carrier, [search_won_by(lane, count)], snr=snr)
    for lane, count in ((2, 3), (0, 1), (1, 7)):
        case.wait_words()
        word = search_won_by(lane, count)
        active[lane] = count
        case.packet(noisy(rng, [header_table(lane, rng.randrange(256), 0, count)]))
        gram_period(case, 1, [word], snr=snr)

    # Early entries of each lane rewritten between two jobs
    for target in range(LANES):
        case.wait_words()
        tables = [random_table(rng, count=40) for _ in range(LANES)]
        for lane, table in enumerate(tables):
            case.packet(table_beats(lane, table))
        grams = [model.random_gram(rng) for _ in range(2)]
        for attempt in range(2000):
            new = random_table(rng, count=6, ranks=(3, 4))
            changed = [list(t) for t in tables]
            changed[target][:6] = new
            before = model.search_subband(grams[0], scales, tables, [40] * LANES)
            after = model.search_subband(grams[0], scales, changed, [40] * LANES)
            if before.word != after.word and after.winner.lane == target and after.winner.index < 4:
                break
        else:
            raise CaseError(f"tables: no early entry of lane {target} changes the result")
        gram_period(case, target, grams, snr=snr)
        case.packet(table_beats(target, new, active=40))
        gram_period(case, target, grams, snr=snr)

    # Active count changed from 1 and to 0 by header-only table writes
    tables = [random_table(rng, count=12) for _ in range(LANES)]
    for lane, table in enumerate(tables):
        case.packet(table_beats(lane, table))
    for target in range(LANES):
        active = [12] * LANES
        case.wait_words()
        case.packet([header_table(target, 0, 0, 1)])
        active[target] = 1
        gram_period(case, target, [search_won_by(target, 0)], snr=snr)
        case.wait_words()
        active[target] = 12
        word = search_won_by(target, 1)
        case.packet([header_table(target, 0, 0, 12)])
        gram_period(case, target, [word], snr=snr)
        case.wait_words()
        word = search_won_by(target, 0)
        while model.search_subband(word, scales, tables, active).winner.index != 0:
            word = search_won_by(target, 0)
        active[target] = 0
        case.packet([header_table(target, 0, 0, 0)])
        gram_period(case, target, [word], snr=snr)
        case.wait_words()
        case.packet([header_table(target, 0, 0, 12)])
    return case


def case_results(case):
    return case.run_model().results


# ----------------------------------------------------------------------------
# 7 Monitor
# ----------------------------------------------------------------------------
def case_monitor():
    case = Case("monitor", 707)
    rng = case.rng
    case.watchdog(150000)
    case.ready(READY_ALWAYS)
    tables = [random_table(rng, count=n) for n in per_lane((30,) * 5)]
    for lane, table in enumerate(tables):
        case.packet(table_beats(lane, table))

    # Enable, anchor the sample grid, then disable in mid-sample
    case.monitor(period_ps=9000)
    case.packet(model.monitor_packet(1, 0x11))
    case.wait_words()
    case.monitor(period_ps=9000, anchor=1)
    case.wait_cycles(300)
    case.packet(model.monitor_packet(0, 0x11))
    case.wait_words()
    case.wait_cycles(40)

    # Enable again with another period and a start count near the wrap
    case.monitor(period_ps=7300, start_count=0xFF0)
    case.packet(model.monitor_packet(1, 0x22))
    case.wait_words()
    case.monitor(period_ps=7300, start_count=0xFF0, anchor=1)
    case.wait_cycles(200)

    # Count jumps and late code bits
    case.monitor(period_ps=7300, start_count=0xFF0, jump=37)
    case.wait_cycles(150)
    case.monitor(period_ps=7300, jump=37, late_mask=0xFFF, late_ps=300)
    case.wait_cycles(150)
    case.monitor(period_ps=7300, jump=1, late_mask=0x555, late_ps=700)
    case.wait_cycles(150)
    case.monitor(period_ps=7300, jump=2000, late_mask=0xAAA, late_ps=450)
    case.wait_cycles(150)

    # Period from trim
    case.packet(model.monitor_packet(0, 0x22))
    case.wait_words()
    case.monitor(period_ps=0)
    case.packet(model.monitor_packet(1, 0xA5))
    case.wait_words()
    case.monitor(period_ps=0, anchor=1)
    case.wait_cycles(600)
    case.packet(model.monitor_packet(1, 0x3C))
    case.wait_words()
    case.monitor(period_ps=0, anchor=1)
    case.wait_cycles(400)

    # Enable cleared in mid-traffic, and set again
    case.gaps(0, 2, 0.2)
    case.monitor(period_ps=6100)
    gram_period(case, 0, [model.random_gram(rng) for _ in range(3)], snr=20000)
    case.packet(model.monitor_packet(0, 0x3C))
    gram_period(case, 1, [model.random_gram(rng) for _ in range(2)], snr=20000)
    case.packet(model.monitor_packet(1, 0x3C))
    gram_period(case, 2, [model.random_gram(rng) for _ in range(2)], snr=20000)
    case.wait_words()
    case.monitor(period_ps=6100, anchor=1)
    case.wait_cycles(200)

    # Core reset with the strobe held at 1, then enable with it still held
    case.monitor(period_ps=8000, freeze=1, after_change=1)
    case.wait_cycles(100)
    case.reset(TRIGGER_IDLE, offset=5)
    case.wait_cycles(60)
    case.monitor(period_ps=8000, freeze=1, start_count=0x123)
    case.packet(model.monitor_packet(1, 0x44))
    case.wait_words()
    case.wait_cycles(30)
    case.monitor(period_ps=8000, start_count=0x123, release=1)
    case.wait_cycles(300)
    for lane, table in enumerate(tables):
        case.packet(table_beats(lane, table))
    gram_period(case, 3, [model.random_gram(rng) for _ in range(2)], snr=20000)
    case.wait_words()
    case.wait_cycles(100)
    return case


# ----------------------------------------------------------------------------
# 8 Resets
# ----------------------------------------------------------------------------
def case_reset():
    case = Case("reset", 808)
    rng = case.rng
    case.watchdog(200000)
    case.ready(READY_RANDOM, percent=70, seed=8)
    case.monitor(period_ps=11000)

    def setup():
        tables = [random_table(rng, count=n) for n in per_lane((24, 18, 30, 12, 20))]
        for lane, table in enumerate(tables):
            case.packet(table_beats(lane, table))
        return tables

    def traffic(periods=1):
        for period in range(periods):
            carrier = rng.randrange(4)
            gram_period(case, carrier, [model.random_gram(rng) for _ in range(rng.randint(1, 3))],
                        snr=rng.randrange(1 << 16))

    # Reset alone in mid-traffic, with an access right after it
    case.packet(model.monitor_packet(1, 0x10))
    setup()
    traffic(3)
    case.reset(TRIGGER_WORDS, offset=0, words=2)

    # Cleared active counts and SNR after the reset
    case.packet(model.gram_packet(2, 0, model.random_gram(rng)))
    case.packet(model.commit_packet(2, 1))
    setup()
    case.packet(model.gram_packet(2, 0, model.random_gram(rng)))
    case.packet(model.gram_packet(2, 1, model.random_gram(rng)))
    case.packet(model.commit_packet(2, 2))
    traffic(2)

    # Reset together with a monitor disable
    case.packet(model.monitor_packet(0, 0x10))
    case.reset(TRIGGER_BEAT, offset=0)
    case.packet(model.monitor_packet(1, 0x20))
    setup()
    traffic(2)

    # Reset in each cycle of an in_ transfer, with the sender held and paused
    for hold in (True, False):
        for offset in range(4):
            case.wait_words()
            setup()
            word = model.random_gram(rng)
            entries = random_table(rng, count=20)
            beats = model.table_packet(rng.randrange(LANES), 0, entries, 20)
            case.packet(beats[:4])
            case.reset(TRIGGER_BEAT, offset=offset, hold=hold)
            case.packet(beats[4:])
            setup()
            traffic(1)
            case.packet(model.gram_packet(1, 0, word)[:2])
            case.reset(TRIGGER_BEAT, offset=offset, hold=False)
            case.packet(model.gram_packet(1, 0, word)[2:])
            setup()
            traffic(1)

    # Reset in each cycle of a report transfer
    for offset in range(4):
        case.wait_words()
        case.ready(READY_RANDOM, percent=50 + 10 * offset, seed=80 + offset)
        setup()
        traffic(2)
        case.reset(TRIGGER_WORDS, offset=offset, words=1 + offset)
        setup()
        traffic(1)

    # Header-only table write as the last packet before a reset
    snr = 20000
    scales = model.rank_scales(snr)
    for lane in range(LANES):
        case.wait_words()
        tables = setup()
        word = model.random_gram(rng)
        case.packet([header_table(lane, 0, 0, len(tables[lane]))])
        case.reset(TRIGGER_IDLE, offset=3)
        case.packet(model.gram_packet(lane, 0, word))
        case.packet(model.commit_packet(lane, 1))
        other = (lane + 1) % LANES
        for _ in range(2000):
            fresh = random_table(rng, count=4)
            merged = [fresh if k == other else tables[k] for k in range(LANES)]
            counts = [len(fresh) if k == other else 0 for k in range(LANES)]
            counts[lane] = len(tables[lane])
            if model.search_subband(word, scales, merged, counts).winner.lane == lane:
                break
        else:
            raise CaseError("reset: no subband that the cleared lane would win")
        case.packet(table_beats(other, fresh))
        gram_period(case, lane, [word], snr=snr)

    # Reset while the scorer works on rank-4 candidates
    for offset in (0, 37, 91, 150, 230):
        case.wait_words()
        heavy = [random_table(rng, count=10, ranks=(4,)) for _ in range(LANES)]
        for lane, table in enumerate(heavy):
            case.packet(table_beats(lane, table))
        gram_period(case, 1, [model.random_gram(rng) for _ in range(4)], snr=snr)
        case.reset(TRIGGER_WORDS, offset=offset, words=1)
        setup()
        traffic(2)
    case.wait_words()
    return case


# ----------------------------------------------------------------------------
# 9, 10 Random mixes
# ----------------------------------------------------------------------------
def case_random(seed):
    case = Case(f"random_seed{seed}", 900 + seed)
    rng = case.rng
    case.watchdog(250000)
    case.ready(READY_RANDOM, percent=rng.choice((40, 60, 80)), seed=seed * 1000 + 7)
    case.gaps(1, 5, 0.3)
    case.monitor(period_ps=rng.randrange(5000, 20000))
    case.noise = True

    full = [random_table(rng, count=256) for _ in range(LANES)]
    for lane, table in enumerate(full):
        case.packet(table_beats(lane, table, active=rng.randrange(1, 24)))

    count = [0] * 4
    for step in range(400):
        choice = rng.random()
        carrier = rng.randrange(4)
        if choice < 0.35:
            subband = count[carrier] if rng.random() < 0.9 else rng.randrange(64)
            word = model.random_gram(rng) if rng.random() < 0.8 else raw_gram(rng)
            case.packet(model.gram_packet(carrier, subband, word))
            if subband == 0 or subband == count[carrier]:
                count[carrier] = subband + 1
        elif choice < 0.5:
            n = count[carrier] if rng.random() < 0.85 else rng.randrange(0, 5)
            case.packet(model.commit_packet(carrier, n))
            count[carrier] = 0
        elif choice < 0.58:
            snr = rng.randrange(1 << 16) if rng.random() < 0.8 else rng.randrange(256)
            case.packet(model.snr_packet(carrier, snr))
        elif choice < 0.64:
            lane = rng.randrange(LANES)
            address = rng.randrange(0, 40)
            entries = random_table(rng, count=rng.randrange(0, 12))
            case.packet(model.table_packet(lane, address, entries, rng.randrange(0, 40)))
        elif choice < 0.68:
            case.packet(model.monitor_packet(rng.randrange(2), rng.randrange(256)))
            if rng.random() < 0.5:
                case.monitor(period_ps=rng.randrange(4500, 20000), jump=rng.randrange(3))
        elif choice < 0.74:
            ready = rng.random()
            if ready < 0.3:
                case.ready(READY_HOLD_LOW, count=rng.randrange(50, 800))
            else:
                case.ready(READY_RANDOM, percent=rng.choice((30, 50, 70, 90, 100)),
                           seed=rng.randrange(1 << 31))
        else:
            case.packet(random_bad_packet(rng, count))
    for carrier in range(4):
        if count[carrier]:
            case.packet(model.commit_packet(carrier, count[carrier]))
    case.ready(READY_ALWAYS)
    return case


def random_bad_packet(rng, count):
    kind = rng.randrange(8)
    carrier = rng.randrange(4)
    if kind == 0:
        return [(1, 1, rng.choice((0, 6, 8, 12, 15)) | (carrier << 4))]
    if kind == 1:
        low, _ = model.gram_beats(model.random_gram(rng))
        return [(1, 0, model.PKT_GRAM | (carrier << 4) | (count[carrier] << 8)), (0, 1, low)]
    if kind == 2:
        return [(1, 0, model.PKT_SNR | (carrier << 4)), (0, 1, 0)]
    if kind == 3:
        return [header_table(rng.randrange(LANES, 8), 0, 1, 1, last=0), (0, 1, 0)]
    if kind == 4:
        return [header_table(0, 200, 30, 2, last=1)]
    if kind == 5:
        return [(1, 0, model.PKT_GRAM | (carrier << 4)), (0, 0, 5)]
    if kind == 6:
        return [(0, 0, rng.randrange(1 << 64)), (0, 1, 7)]
    return [(1, 0, model.PKT_COMMIT | (carrier << 4) | (1 << 8)), (0, 1, 0)]


# ----------------------------------------------------------------------------
# 11 Input timing around dropped packets (four lanes only)
# ----------------------------------------------------------------------------
def decoder_costs(beats):
    """Cycles each beat waits once seen, and idle cycles after it is taken.

    Only the packets of case_drop_header are covered: Gram packets in order
    with a free bank, table writes with good fields and no job outstanding,
    SNR packets and unknown types, all with room in the error queue.
    """
    costs = []
    state, left = "outside", 0

    def header(beat, wait):
        _, last, data = beat
        kind = data & 0xF
        if kind == model.PKT_SNR:
            return (wait, 1 if last else 2), "outside" if last else "drop", 0
        if kind == model.PKT_GRAM and not last:
            return (wait, 1), "gram_low", 0
        if kind == model.PKT_TABLE and not last and (data >> 24) & 0xFF:
            return (wait, 1), "table", (data >> 24) & 0xFF
        if kind in (0, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15):
            return (wait, 2), "outside" if last else "drop", 0
        raise CaseError(f"drop_header: no timing rule for header {data:x}")

    for beat in beats:
        first, last, _ = beat
        if first:
            wait = {"outside": 0, "drop": 1}.get(state, 2)
            cost, state, left = header(beat, wait)
        elif state == "outside":
            cost = (0, 0)
        elif state == "drop":
            cost = (0, 0)
            state = "outside" if last else "drop"
        elif state == "gram_low":
            cost = (0, 1) if last else (0, 0)
            state = "outside" if last else "gram_high"
        elif state == "gram_high":
            cost = (0, 0) if last else (0, 1)
            state = "outside" if last else "drop"
        else:
            left -= 1
            good = last == (left == 0)
            cost = (1, 0 if good else 1)
            state = "table" if not (last or left == 0) else ("drop" if not last else "outside")
        costs.append(cost)
    return costs


def transfer_cycles(beats):
    """Cycle of each beat's transfer, counted from the first, with in_valid held high.

    The input skid buffer holds two beats and in_ready is high while it holds
    fewer. The decoder sees the oldest held beat from the cycle after its
    transfer and takes it by the rules of decoder_costs.
    """
    costs = decoder_costs(beats)
    transfers = []
    held = 0
    taken = 0
    seen = None
    free_from = 0
    cycle = 0
    while taken < len(beats):
        take = False
        if held and cycle >= free_from:
            if seen is None:
                seen = cycle
            if cycle >= seen + costs[taken][0]:
                take = True
        transfer = held < 2 and len(transfers) < len(beats)
        if transfer:
            transfers.append(cycle)
        if take:
            free_from = cycle + 1 + costs[taken][1]
            taken += 1
            held -= 1
            seen = None
        held += transfer
        cycle += 1
    return transfers


def case_drop_header():
    case = Case("drop_header", 1111)
    rng = case.rng
    word = model.random_gram(rng)
    low, high = model.gram_beats(word)
    snr = model.snr_packet(1, 900)[0]
    gram = model.gram_packet(2, 0, word)
    payload = lambda: (0, 0, rng.getrandbits(128))
    stream = [
        snr,

        # Unknown type with two dropped beats, then with none
        (1, 0, 9 | (1 << 4)), payload(), payload(), snr,
        (1, 0, 12 | (3 << 4)), snr,

        # Gram packet one beat long, then a drop of two beats
        (1, 0, model.PKT_GRAM | (2 << 4)), (0, 0, low), (0, 0, high), payload(), payload(),
        gram[0], gram[1], gram[2],

        # Table write one beat long, then a drop of one beat
        header_table(1, 0, 1, 2, last=0), payload(), payload(), snr,

        # SNR packet with payload, then a drop of three beats
        (1, 0, model.PKT_SNR | (3 << 4)), payload(), payload(), payload(), gram[0], gram[1],
        gram[2],

        # Drop ended by in_last, and a Gram packet cut by a header
        (1, 0, 15), payload(), (0, 1, 5), snr,
        (1, 0, model.PKT_GRAM | (2 << 4)), (0, 0, low), snr,
        snr,
    ]
    for number, cycle in enumerate(transfer_cycles(stream)):
        if number:
            case.spacing(cycle - previous)
        case.beats([stream[number]], gap=0)
        previous = cycle
    case.wait_words()
    return case


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main(argv=None):
    parser = argparse.ArgumentParser(description="Testbench cases of one level")
    parser.add_argument("--level", choices=sorted(LEVELS), default="cbs")
    parser.add_argument("--out", help="folder for the files (default: the level's own)")
    args = parser.parse_args(argv)
    use_level(args.level, args.out)
    os.makedirs(CASES, exist_ok=True)
    cases = [case_workload(), case_back_to_back(), case_survivors(), case_commits(),
             case_framing(), case_tables(), case_monitor(), case_reset(),
             case_random(1), case_random(2)]
    if LANES > 3:
        cases.append(case_spread())
        cases.append(case_drop_header())
    for case in cases:
        case.write()
    return 0


if __name__ == "__main__":
    sys.exit(main())
