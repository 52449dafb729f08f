#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# uci_sd_model.py
# Bit-exact reference model of the uci_sd macro
# ------------------------------------------------------------------------------

import argparse
import os
import sys
from dataclasses import dataclass, field

# ------------------------------------------------------------------------------
# Sizes and register values
# ------------------------------------------------------------------------------

ROWS = 32
ENTRY_BITS = 14
VALUE_BITS = 16
VALUE_LSB = ROWS * ENTRY_BITS
ROW_BITS = 464
BEAT_BITS = 256
BEATS = 58
K_LSB = 16
K_MIN = 3
K_MAX = 11

TABLE_WORDS = 256
TABLE_STRIDE = 24
MASK_OFFSET = 12

METRIC_MAX = (1 << 28) - 1
NO_LEAF_BIT = 47
ROUNDED_MAX = 2047
ROUNDED_MIN = -2048
RADIUS_RESET = METRIC_MAX
CYCLE_CAP_RESET = 1024

# A row issued in cycle t is decided in cycle t + 9
ISSUE_TO_DECISION = 9

# ------------------------------------------------------------------------------
# Generator table
# ------------------------------------------------------------------------------


def table_base(k):
    return (k - K_MIN) * TABLE_STRIDE


def table_levels(table, k):
    """Generator row and completing rows of every search level of K."""
    base = table_base(k)
    levels = []
    for level in range(k):
        generator = table[base + level]
        mask = table[base + MASK_OFFSET + level]
        rows = [row for row in range(ROWS) if (mask >> row) & 1]
        levels.append((generator, rows))
    return levels


# ------------------------------------------------------------------------------
# Row arithmetic
# ------------------------------------------------------------------------------


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def row_residual(entries, value, codeword):
    """Received value less the sign-applied sum of all 32 entries."""
    residual = value
    for column, entry in enumerate(entries):
        if (codeword >> column) & 1:
            residual += entry
        else:
            residual -= entry
    return residual


def round_residual(residual):
    """Drop 4 LSBs with round half up, then saturate to 12 bits."""
    rounded = (residual + 8) >> 4
    return max(ROUNDED_MIN, min(ROUNDED_MAX, rounded))


def accumulate(metric, square):
    return min(metric + square, METRIC_MAX)


# ------------------------------------------------------------------------------
# Row and beat packing
# ------------------------------------------------------------------------------


def pack_row(entries, value):
    word = (value & ((1 << VALUE_BITS) - 1)) << VALUE_LSB
    for column, entry in enumerate(entries):
        word |= (entry & ((1 << ENTRY_BITS) - 1)) << (ENTRY_BITS * column)
    return word


def unpack_row(word):
    entries = [to_signed(word >> (ENTRY_BITS * column), ENTRY_BITS) for column in range(ROWS)]
    value = to_signed(word >> VALUE_LSB, VALUE_BITS)
    return entries, value


def rows_to_beats(entries, values):
    stream = 0
    for row in range(ROWS):
        stream |= pack_row(entries[row], values[row]) << (ROW_BITS * row)
    beat_mask = (1 << BEAT_BITS) - 1
    return [(stream >> (BEAT_BITS * beat)) & beat_mask for beat in range(BEATS)]


def beats_to_rows(data):
    stream = 0
    for beat, word in enumerate(data):
        stream |= word << (BEAT_BITS * beat)
    row_mask = (1 << ROW_BITS) - 1
    entries = []
    values = []
    for row in range(ROWS):
        row_entries, value = unpack_row((stream >> (ROW_BITS * row)) & row_mask)
        entries.append(row_entries)
        values.append(value)
    return entries, values


@dataclass
class Beat:
    tdata: int
    tuser: int
    tlast: int

    def word(self):
        return (self.tlast << 276) | (self.tuser << 256) | self.tdata

    @staticmethod
    def from_word(word):
        return Beat(word & ((1 << 256) - 1), (word >> 256) & 0xFFFFF, (word >> 276) & 1)


# ------------------------------------------------------------------------------
# Result word
# ------------------------------------------------------------------------------


def result_word(tag, k, bits, metric, capped=0, error=0, engine=0):
    # No leaf: an engine result whose metric field is all ones
    no_leaf = int(not error and metric & METRIC_MAX == METRIC_MAX)
    return ((tag & 0xFFFF) << 48
            | no_leaf << NO_LEAF_BIT
            | (engine & 0x3) << 45
            | (k & 0xF) << 41
            | (error & 1) << 40
            | (capped & 1) << 39
            | (metric & METRIC_MAX) << 11
            | (bits & 0x7FF))


def error_word(tag, k):
    return result_word(tag, k, 0, METRIC_MAX, capped=0, error=1)


def split_result(word):
    return {
        "tag": (word >> 48) & 0xFFFF,
        "no_leaf": (word >> NO_LEAF_BIT) & 1,
        "engine": (word >> 45) & 0x3,
        "k": (word >> 41) & 0xF,
        "error": (word >> 40) & 1,
        "capped": (word >> 39) & 1,
        "metric": (word >> 11) & METRIC_MAX,
        "bits": word & 0x7FF,
    }


# ------------------------------------------------------------------------------
# Depth-first search
# ------------------------------------------------------------------------------


@dataclass
class TraceEvent:
    cycle: int
    event: str
    fields: dict

    def __str__(self):
        text = []
        for name, value in self.fields.items():
            if name == "path":
                value = "".join(str(bit) for bit in value) or "-"
            elif name == "codeword":
                value = f"{value:08x}"
            elif isinstance(value, list):
                value = " ".join(str(item) for item in value) or "none"
            text.append(f"{name} {value}")
        return f"{self.cycle:5d}  {self.event:8s} " + " ".join(text)


@dataclass
class SearchResult:
    bits: int
    metric: int
    found: bool
    capped: bool
    cycles: int
    trace: list = field(default_factory=list)


def path_bits(bits, length):
    return [(bits >> level) & 1 for level in range(length)]


def search(entries, values, levels, radius_init=RADIUS_RESET, cycle_cap=CYCLE_CAP_RESET,
           keep_trace=False):
    """Search one occasion. A cycle_cap of None removes the cap."""
    k = len(levels)
    trace = []

    def log(cycle, event, **fields):
        if keep_trace and (cycle_cap is None or cycle <= cycle_cap):
            trace.append(TraceEvent(cycle, event, fields))

    radius = radius_init
    best_bits = 0
    found = False
    siblings = [None] * k

    def pop(cycle):
        for level in reversed(range(k - 1)):
            if siblings[level] is not None:
                stored = siblings[level]
                siblings[level] = None
                log(cycle, "pop", sibling=level)
                return stored
        log(cycle, "pop", sibling="none")
        return None

    def finish(cycle):
        capped = cycle_cap is not None and cycle > cycle_cap
        if capped:
            cycle = cycle_cap
        log(cycle, "cap" if capped else "end", radius=radius)
        metric = radius if found else METRIC_MAX
        bits = best_bits if found else 0
        return SearchResult(bits, metric, found, capped, cycle, trace)

    node = (0, 0, 0, 0)
    entry = 1

    while True:
        level, metric, codeword, bits = node
        generator, rows = levels[level]
        log(entry, "enter", level=level, metric=metric, path=path_bits(bits, level), codeword=codeword)

        # Child metrics, zero child rows first
        child_metrics = []
        issue = entry
        for child in (0, 1):
            child_codeword = codeword ^ (generator if child else 0)
            child_metric = metric
            for row in rows:
                residual = row_residual(entries[row], values[row], child_codeword)
                rounded = round_residual(residual)
                square = rounded * rounded
                child_metric = accumulate(child_metric, square)
                log(issue, "issue", child=child, row=row, residual=residual, rounded=rounded,
                    square=square, sum=child_metric)
                issue += 1
            child_metrics.append(child_metric)

        # Decision
        decision = entry + 2 * len(rows) + ISSUE_TO_DECISION - 1 if rows else entry
        if cycle_cap is not None and decision > cycle_cap:
            return finish(decision)

        first = 0 if child_metrics[0] <= child_metrics[1] else 1
        other = 1 - first
        children = [(child_metrics[child], codeword ^ (generator if child else 0), bits | (child << level))
                    for child in (0, 1)]
        choice = {"level": level, "m0": child_metrics[0], "m1": child_metrics[1], "first": first}

        if child_metrics[first] >= radius:
            log(decision, "reject", **choice)
            stored = pop(decision)
            if stored is None:
                return finish(decision)
            node = stored
            entry = decision + 1
            continue

        if level < k - 1:
            keep = child_metrics[other] < radius
            if keep:
                siblings[level] = (level + 1,) + children[other]
            log(decision, "descend", **choice, sibling="stored" if keep else "dropped")
            node = (level + 1,) + children[first]
            entry = decision + 1
            continue

        # Leaf update, then one prune cycle and one pop cycle
        best_bits = children[first][2]
        radius = child_metrics[first]
        found = True
        log(decision, "leaf", **choice, path=path_bits(best_bits, k), radius=radius)

        cleared = []
        for stored_level in range(k - 1):
            if siblings[stored_level] is not None and siblings[stored_level][1] >= radius:
                siblings[stored_level] = None
                cleared.append(stored_level)
        log(decision + 1, "prune", cleared=cleared)

        stored = pop(decision + 2)
        if stored is None:
            return finish(decision + 2)
        node = stored
        entry = decision + 3


# ------------------------------------------------------------------------------
# Loader framing
# ------------------------------------------------------------------------------


@dataclass
class Occasion:
    tag: int
    k: int
    first_beat: int
    data: list
    bad_k: bool = False
    framing: str = ""

    @property
    def error(self):
        return self.bad_k or bool(self.framing)

    def rows(self):
        return beats_to_rows(self.data)


def frame_stream(beats):
    """Split a beat stream into occasions as the loader does. Returns (occasions, dropped beats)."""
    occasions = []
    dropped = 0
    index = 0
    while index < len(beats):
        first = beats[index]
        k = (first.tuser >> K_LSB) & 0xF
        occasion = Occasion(first.tuser & 0xFFFF, k, index, [], bad_k=not K_MIN <= k <= K_MAX)

        tlast = 0
        while not tlast and len(occasion.data) < BEATS:
            if index >= len(beats):
                raise ValueError(f"stream ends inside the occasion at beat {occasion.first_beat}")
            occasion.data.append(beats[index].tdata)
            tlast = beats[index].tlast
            index += 1

        if tlast and len(occasion.data) < BEATS:
            occasion.framing = "early"

        # Beats after a missing occ_tlast are dropped up to and including the next occ_tlast
        if not tlast:
            occasion.framing = "missing"
            while True:
                if index >= len(beats):
                    raise ValueError("stream ends while beats are dropped")
                dropped += 1
                index += 1
                if beats[index - 1].tlast:
                    break
        occasions.append(occasion)
    return occasions, dropped


@dataclass
class SetResult:
    words: list
    cycles: list
    outcomes: list
    occasions: list
    dropped: int
    errors: int


def run_occasion(occasion, table, radius_init, cycle_cap, keep_trace=False):
    if occasion.error:
        return error_word(occasion.tag, occasion.k), 0, None
    entries, values = occasion.rows()
    outcome = search(entries, values, table_levels(table, occasion.k), radius_init, cycle_cap, keep_trace)
    word = result_word(occasion.tag, occasion.k, outcome.bits, outcome.metric, outcome.capped)
    return word, outcome.cycles, outcome


def run_stream(beats, table, radius_init, cycle_cap):
    occasions, dropped = frame_stream(beats)
    words = []
    cycles = []
    outcomes = []
    for occasion in occasions:
        word, count, outcome = run_occasion(occasion, table, radius_init, cycle_cap)
        words.append(word)
        cycles.append(count)
        outcomes.append(outcome)
    errors = sum(1 for occasion in occasions if occasion.error)
    return SetResult(words, cycles, outcomes, occasions, dropped, errors)


# ------------------------------------------------------------------------------
# Case files
# ------------------------------------------------------------------------------


def read_memh(path):
    words = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                words.append(int(text, 16))
    return words


def read_case_set(prefix):
    """Table, configuration and beats of the case set at prefix (tests/cases/NAME)."""
    table = read_memh(os.path.join(os.path.dirname(prefix), "table.memh"))
    config = read_memh(prefix + ".cfg.memh")
    beats = [Beat.from_word(word) for word in read_memh(prefix + ".beats.memh")]
    return table, config, beats


def occasion_trace(prefix, number):
    """Occasion number of a case set with its result word, search cycles and trace events."""
    table, config, beats = read_case_set(prefix)
    occasions, _ = frame_stream(beats)
    if not 0 <= number < len(occasions):
        raise ValueError(f"occasion {number} not in {prefix} ({len(occasions)} occasions)")
    occasion = occasions[number]
    word, cycles, outcome = run_occasion(occasion, table, config[0], config[1], keep_trace=True)
    return occasion, word, cycles, outcome.trace if outcome else []


def print_trace(prefix, number):
    config = read_memh(prefix + ".cfg.memh")
    occasion, word, cycles, trace = occasion_trace(prefix, number)
    print(f"occasion {number} tag {occasion.tag:04x} K {occasion.k} first beat {occasion.first_beat} "
          f"RADIUS_INIT {config[0]:07x} CYCLE_CAP {config[1]}")
    if occasion.error:
        reasons = ["K outside 3 to 11"] if occasion.bad_k else []
        reasons += [f"{occasion.framing} occ_tlast"] if occasion.framing else []
        print("error result: " + ", ".join(reasons))
    for event in trace:
        print(event)
    print(f"result {word:016x} search cycles {cycles}")


def main():
    parser = argparse.ArgumentParser(description="uci_sd reference model")
    parser.add_argument("--trace", nargs=2, metavar=("PREFIX", "OCCASION"),
                        help="print the decisions of one occasion of a case set")
    parser.add_argument("--check", metavar="PREFIX",
                        help="run a case set and compare with its expected files")
    arguments = parser.parse_args()

    if arguments.trace:
        try:
            print_trace(arguments.trace[0], int(arguments.trace[1]))
        except ValueError as problem:
            print(problem, file=sys.stderr)
            return 1
        return 0

    if arguments.check:
        prefix = arguments.check
        table, config, beats = read_case_set(prefix)
        outcome = run_stream(beats, table, config[0], config[1])
        expected = read_memh(prefix + ".expect.memh")
        cycles = read_memh(prefix + ".cycles.memh")
        header = [len(outcome.words), len(beats), outcome.dropped, outcome.errors]
        if outcome.words != expected or outcome.cycles != cycles or header != config[2:6]:
            print(f"FAIL {prefix}")
            return 1
        if os.path.exists(prefix + ".caps.memh"):
            swept = [run_occasion(outcome.occasions[0], table, config[0], cap)[0] for cap in range(config[1] + 1)]
            if swept != read_memh(prefix + ".caps.memh"):
                print(f"FAIL {prefix} (caps.memh)")
                return 1
        print(f"PASS {prefix}")
        return 0

    parser.print_help()
    return 2


if __name__ == "__main__":
    sys.exit(main())
