#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# test_model.py
# Self-test of the uci_sd reference model
# ------------------------------------------------------------------------------

import glob
import os
import random
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases
import uci_sd_model as model

CASES = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")
TABLE = gen_cases.table_words()
failures = []
checks = 0


def check(condition, text):
    global checks
    checks += 1
    if not condition:
        failures.append(text)


# ------------------------------------------------------------------------------
# Exhaustive maximum-likelihood search
# ------------------------------------------------------------------------------


def all_codewords(k):
    generators = [TABLE[model.table_base(k) + level] for level in range(k)]
    codewords = []
    for bits in range(1 << k):
        codeword = 0
        for level in range(k):
            if (bits >> level) & 1:
                codeword ^= generators[level]
        codewords.append(codeword)
    return codewords


def exhaustive_metrics(entries, values, k):
    """Full metric of every codeword, indexed by its information bits."""
    codewords = numpy.array(all_codewords(k), dtype=numpy.int64)
    columns = numpy.arange(model.ROWS, dtype=numpy.int64)
    signs = 1 - 2 * ((codewords[:, None] >> columns[None, :]) & 1)
    residual = numpy.array(values, dtype=numpy.int64)[None, :] - signs @ numpy.array(entries, dtype=numpy.int64).T
    rounded = numpy.clip(numpy.floor_divide(residual + 8, 16), -2048, 2047)
    return numpy.minimum((rounded * rounded).sum(axis=1), model.METRIC_MAX)


def partial_metrics(entries, values, k):
    """Metric of every prefix of information bits, one table per level."""
    levels = model.table_levels(TABLE, k)
    finished = numpy.zeros(model.ROWS, dtype=bool)
    tables = []
    for level in range(k):
        finished[levels[level][1]] = True
        codewords = numpy.array(all_codewords(k)[:1 << (level + 1)], dtype=numpy.int64)
        columns = numpy.arange(model.ROWS, dtype=numpy.int64)
        signs = 1 - 2 * ((codewords[:, None] >> columns[None, :]) & 1)
        residual = (numpy.array(values, dtype=numpy.int64)[None, :]
                    - signs @ numpy.array(entries, dtype=numpy.int64).T)
        rounded = numpy.clip(numpy.floor_divide(residual + 8, 16), -2048, 2047)
        tables.append((rounded * rounded)[:, finished].sum(axis=1))
    return tables


def depth_first_order(entries, values, k):
    """Leaves in the order of a full depth-first walk, smaller child first, zero child on a tie."""
    tables = partial_metrics(entries, values, k)
    order = []
    stack = [(0, 0)]
    while stack:
        level, bits = stack.pop()
        zero = tables[level][bits]
        one = tables[level][bits | 1 << level]
        children = [bits, bits | 1 << level] if zero <= one else [bits | 1 << level, bits]
        if level == k - 1:
            order += children
        else:
            stack += [(level + 1, child) for child in reversed(children)]
    return order


def check_search(name, k, entries, values, outcome, radius_init=model.RADIUS_RESET):
    metrics = exhaustive_metrics(entries, values, k)
    below = metrics[metrics < radius_init]
    if outcome.capped:
        if outcome.found:
            check(metrics[outcome.bits] == outcome.metric, f"{name}: capped leaf metric differs from its codeword")
        return
    if len(below) == 0:
        check(not outcome.found and outcome.metric == model.METRIC_MAX and outcome.bits == 0,
              f"{name}: leaf reported although no codeword is inside the radius")
        return
    best = int(below.min())
    check(outcome.found and outcome.metric == best, f"{name}: metric {outcome.metric}, exhaustive minimum {best}")
    check(metrics[outcome.bits] == best, f"{name}: decoded bits {outcome.bits:x} do not reach the minimum")

    # Radius pruning never removes the first best leaf of the full walk, so on equal metrics
    # the search keeps that one
    first = next(bits for bits in depth_first_order(entries, values, k) if metrics[bits] == best)
    check(outcome.bits == first, f"{name}: decoded bits {outcome.bits:x}, first best leaf {first:x}")


# ------------------------------------------------------------------------------
# Search-cycle rules, checked on the trace
# ------------------------------------------------------------------------------


def check_timing(name, k, outcome):
    levels = model.table_levels(TABLE, k)
    trace = outcome.trace
    if outcome.capped and outcome.cycles == 0:
        check([event.event for event in trace] == ["cap"], f"{name}: search cycles at a cap of 0")
        return
    entries = [index for index, event in enumerate(trace) if event.event == "enter"]
    check(trace and trace[0].event == "enter" and trace[0].cycle == 1, f"{name}: root not entered in cycle 1")
    for index in entries:
        enter = trace[index]
        count = len(levels[enter.fields["level"]][1])
        issues = []
        position = index + 1
        while position < len(trace) and trace[position].event == "issue":
            issues.append(trace[position].cycle)
            position += 1
        if position == len(trace) or trace[position].event == "cap":
            continue
        decision = trace[position]
        check(issues == list(range(enter.cycle, enter.cycle + 2 * count)),
              f"{name}: rows of the node entered in cycle {enter.cycle} not issued back to back")
        expected = enter.cycle + 2 * count + 8 if count else enter.cycle
        check(decision.cycle == expected, f"{name}: node entered in cycle {enter.cycle} decided in {decision.cycle}")
        # Events after the cap are not in the trace
        following = [(event.event, event.cycle) for event in trace[position + 1:position + 4] if event.event != "cap"]
        if decision.event == "leaf":
            expected = [("prune", decision.cycle + 1), ("pop", decision.cycle + 2)]
        elif decision.event == "descend":
            expected = [("enter", decision.cycle + 1)]
        else:
            expected = [("pop", decision.cycle)]
        expected = [(event, cycle) for event, cycle in expected if not outcome.capped or cycle <= outcome.cycles]
        check(following[:len(expected)] == expected,
              f"{name}: {decision.event} in cycle {decision.cycle} followed by {following[:len(expected)]}")
        if decision.event == "leaf" and len(following) == 3 and following[2][0] == "enter":
            check(following[2][1] == decision.cycle + 3, f"{name}: node after a leaf entered late")
        if decision.event == "reject" and len(following) == 2 and following[1][0] == "enter":
            check(following[1][1] == decision.cycle + 1, f"{name}: node after a rejection entered late")
    if not outcome.capped:
        check(trace[-2].event == "pop" and trace[-2].fields["sibling"] == "none"
              and trace[-1].cycle == trace[-2].cycle == outcome.cycles,
              f"{name}: search does not end in its last empty pop")


def check_cap(name, k, entries, values, radius_init, cycle_cap, outcome):
    """The capped result follows from the uncapped search cut at the cap."""
    full = model.search(entries, values, model.table_levels(TABLE, k), radius_init, None, keep_trace=True)
    if full.cycles <= cycle_cap:
        expected = (full.bits, full.metric, False, full.cycles)
    else:
        leaves = [event for event in full.trace if event.event == "leaf" and event.cycle <= cycle_cap]
        if leaves:
            bits = sum(bit << level for level, bit in enumerate(leaves[-1].fields["path"]))
            expected = (bits, leaves[-1].fields["radius"], True, cycle_cap)
        else:
            expected = (0, model.METRIC_MAX, True, cycle_cap)
    check((outcome.bits, outcome.metric, outcome.capped, outcome.cycles) == expected,
          f"{name}: result at a cap of {cycle_cap} differs from the uncapped search cut at the cap")


# ------------------------------------------------------------------------------
# Arithmetic by hand
# ------------------------------------------------------------------------------


def test_arithmetic():
    rounding = [
        (0, 0), (7, 0), (8, 1), (23, 1), (24, 2), (-8, 0), (-9, -1), (-24, -1), (-25, -2),
        (32743, 2046), (32744, 2047), (32759, 2047), (32760, 2047), (294911, 2047),
        (-32760, -2047), (-32776, -2048), (-32777, -2048), (-294912, -2048),
    ]
    for residual, rounded in rounding:
        check(model.round_residual(residual) == rounded, f"residual {residual} does not round to {rounded}")

    def row(pairs, value, codeword):
        entries = [0] * model.ROWS
        for column, entry in pairs:
            entries[column] = entry
        residual = model.row_residual(entries, value, codeword)
        rounded = model.round_residual(residual)
        return residual, rounded, rounded * rounded

    # Codeword bit 0 set: 30 - (-100 - 50) = 180, rounds to 11
    check(row([(0, 100), (1, -50)], 30, 0b01) == (180, 11, 121), "row with one negative sign")
    # -8 - (12 + 4) = -24 is -1.5 after the shift and rounds up to -1
    check(row([(0, 12), (1, 4)], -8, 0) == (-24, -1, 1), "row rounding half up below zero")
    check(row([(0, 8)], 0, 0) == (-8, 0, 0), "row rounding -0.5 up to zero")
    check(row([(31, -8192)], 32767, 1 << 31) == (24575, 1536, 2359296), "row with the last column only")
    check(row([(column, 8191) for column in range(32)], -32768, 0) == (-294880, -2048, 4194304),
          "row saturating low")
    check(row([(column, -8192) for column in range(32)], 32767, 0) == (294911, 2047, 4190209),
          "row saturating high")
    check(row([(column, -8192) for column in range(32)], -32768, 0xFFFFFFFF) == (-294912, -2048, 4194304),
          "row at the most negative residual")

    check(model.accumulate(100, 4194304) == 4194404, "accumulate")
    check(model.accumulate(model.METRIC_MAX - 5, 10) == model.METRIC_MAX, "accumulate saturates")

    word = model.result_word(0xBEEF, 11, 0x5A5, 0x1234567, capped=1, engine=2)
    check(word == 0xBEEF56891A2B3DA5, f"result word {word:016x}")
    check(model.error_word(0x1234, 12) == 0x1234197FFFFFF800, "error result word")
    check(model.split_result(word)["metric"] == 0x1234567, "result word split")

    # Bit 47 on a search without a leaf, and never on an error result
    empty = model.result_word(0x0BAD, 5, 0, model.METRIC_MAX, capped=1, engine=1)
    check(empty == 0x0BADAAFFFFFFF800, f"result word without a leaf {empty:016x}")
    check(model.split_result(empty)["no_leaf"] == 1, "no_leaf of a result without a leaf")
    check(model.split_result(word)["no_leaf"] == 0, "no_leaf of a result with a leaf")
    check(model.split_result(model.error_word(0x1234, 5))["no_leaf"] == 0, "no_leaf of an error result")


def test_packing():
    rng = random.Random(7)
    entries = [[rng.randint(-8192, 8191) for _ in range(model.ROWS)] for _ in range(model.ROWS)]
    values = [rng.randint(-32768, 32767) for _ in range(model.ROWS)]
    entries[0][1] = -1
    values[1] = -2
    beats = model.rows_to_beats(entries, values)
    check(len(beats) == model.BEATS and max(beats) < 1 << 256, "58 beats of 256 bits")
    check(model.beats_to_rows(beats) == (entries, values), "row packing round trip")
    check((beats[0] >> 14) & 0x3FFF == 0x3FFF, "row 0 entry 1 at stream bits 27:14")
    # Row 1 value at stream bits 927:912, beat 3 bits 159:144
    check((beats[3] >> 144) & 0xFFFF == 0xFFFE, "row 1 value at beat 3 bits 159:144")


def test_framing():
    rng = random.Random(8)
    entries, values = gen_cases.zero_system()

    def occasion(tag, k, tlast_beat=model.BEATS - 1, count=model.BEATS):
        return gen_cases.occasion_beats(rng, tag, k, entries, values, tlast_beat, count)

    beats = (occasion(1, 3) + occasion(2, 12) + occasion(3, 5, 1, 2) + occasion(4, 4, None)
             + gen_cases.junk_beats(rng, 2, True) + occasion(5, 3))
    occasions, dropped = model.frame_stream(beats)
    check([item.tag for item in occasions] == [1, 2, 3, 4, 5], "framing tags")
    check([item.first_beat for item in occasions] == [0, 58, 116, 118, 178], "framing first beats")
    check([(item.bad_k, item.framing) for item in occasions]
          == [(False, ""), (True, ""), (False, "early"), (False, "missing"), (False, "")], "framing errors")
    check(dropped == 2, "dropped beats")
    result = model.run_stream(beats, TABLE, model.RADIUS_RESET, model.CYCLE_CAP_RESET)
    check(result.errors == 3 and result.cycles == [93, 0, 0, 0, 93], "error results and cycles")


# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------


def test_table():
    check(gen_cases.rows_per_level(11) == [1, 0, 0, 0, 0, 0, 1, 1, 3, 4, 22], "K = 11 rows per level")
    check(gen_cases.rows_per_level(10) == [1, 1, 0, 0, 0, 0, 2, 4, 8, 16], "K = 10 rows per level")
    check(all(word == 0 for word in TABLE[model.table_base(model.K_MAX + 1):]), "words after K = 11")
    for k in range(model.K_MIN, model.K_MAX + 1):
        base = model.table_base(k)
        levels = model.table_levels(TABLE, k)
        masks = [TABLE[base + model.MASK_OFFSET + level] for level in range(k)]
        check(TABLE[base + 11] == 0 and TABLE[base + 23] == 0, f"K = {k} reserved words")
        check(sum(masks) == 0xFFFFFFFF and all(masks[one] & masks[two] == 0 for one in range(k)
                                              for two in range(one + 1, k)), f"K = {k} masks partition the rows")
        # Every column of a completing row is fixed by its level
        for level, (_, rows) in enumerate(levels):
            later = 0
            for generator, _ in levels[level + 1:]:
                later |= generator
            for row in rows:
                check(later >> row == 0, f"K = {k} row {row} depends on a later level")
        codewords = all_codewords(k)
        check(all(codewords[bits] == gen_cases.encode(bits, k) for bits in range(1 << k)),
              f"K = {k} table rows encode the basis sequences")


# ------------------------------------------------------------------------------
# Search
# ------------------------------------------------------------------------------


def test_zero_system():
    entries, values = gen_cases.zero_system()
    for k, cycles in ((3, 93), (11, 125)):
        outcome = model.search(entries, values, model.table_levels(TABLE, k), keep_trace=True)
        summary = (outcome.bits, outcome.metric, outcome.found, outcome.capped, outcome.cycles)
        check(summary == (0, 0, True, False, cycles), f"K = {k} zero system ends in cycle {outcome.cycles}")
        check_timing(f"K = {k} zero system", k, outcome)

    # K = 11 zero system: leaf in cycle 123, prune in 124, pop and end in 125
    levels = model.table_levels(TABLE, 11)
    for cap, expected in ((125, (0, 0, True, False, 125)), (124, (0, 0, True, True, 124)),
                          (123, (0, 0, True, True, 123)), (122, (0, model.METRIC_MAX, False, True, 122)),
                          (0, (0, model.METRIC_MAX, False, True, 0))):
        outcome = model.search(entries, values, levels, cycle_cap=cap)
        check((outcome.bits, outcome.metric, outcome.found, outcome.capped, outcome.cycles) == expected,
              f"K = 11 zero system at a cap of {cap}")

    # A radius of zero rejects the root children: K = 3 has 8 rows at level 0
    outcome = model.search(entries, values, model.table_levels(TABLE, 3), radius_init=0)
    check((outcome.found, outcome.capped, outcome.cycles) == (False, False, 25), "K = 3 radius zero")


def test_random_searches():
    rng = random.Random(2024)
    for k in range(model.K_MIN, model.K_MAX + 1):
        draws = 4 if k <= 9 else 2
        for draw in range(draws):
            scale = rng.uniform(100.0, 450.0)
            noise = (0.2, 1.5, 0.5, 3.0)[draw]
            entries, values, _ = gen_cases.channel_system(rng, k, scale, noise * scale)
            levels = model.table_levels(TABLE, k)
            name = f"K = {k} draw {draw}"

            outcome = model.search(entries, values, levels, cycle_cap=None, keep_trace=True)
            check_search(name + " uncapped", k, entries, values, outcome)
            check_timing(name + " uncapped", k, outcome)

            metrics = exhaustive_metrics(entries, values, k)
            radius = int(numpy.sort(metrics)[rng.randint(0, min(3, len(metrics) - 1))])
            outcome = model.search(entries, values, levels, radius_init=radius, cycle_cap=None)
            check_search(name + f" radius {radius}", k, entries, values, outcome, radius)

            for cap in (model.CYCLE_CAP_RESET, rng.randint(0, 300)):
                outcome = model.search(entries, values, levels, cycle_cap=cap, keep_trace=True)
                check_search(name + f" cap {cap}", k, entries, values, outcome)
                check_timing(name + f" cap {cap}", k, outcome)
                check_cap(name, k, entries, values, model.RADIUS_RESET, cap, outcome)


def test_ties():
    rng = random.Random(99)
    for k, flip in ((3, 1 << 2), (5, 1), (6, 1 << 3), (7, 1 << 1 | 1 << 5), (8, 1 << 7)):
        for draw in range(3):
            entries, values = gen_cases.tie_system(rng, k, flip)
            outcome = model.search(entries, values, model.table_levels(TABLE, k), cycle_cap=None)
            check_search(f"K = {k} tie {draw}", k, entries, values, outcome)


def test_case_files():
    prefixes = sorted(path[:-len(".cfg.memh")] for path in glob.glob(os.path.join(CASES, "*.cfg.memh")))
    check(len(prefixes) > 0, "no case sets in tests/cases (run model/gen_cases.py)")
    for prefix in prefixes:
        name = os.path.basename(prefix)
        table, config, beats = model.read_case_set(prefix)
        check(table == TABLE, f"{name}: table.memh differs from the generator table")
        result = model.run_stream(beats, table, config[0], config[1])
        check(result.words == model.read_memh(prefix + ".expect.memh"), f"{name}: expected results differ")
        check(result.cycles == model.read_memh(prefix + ".cycles.memh"), f"{name}: search cycles differ")
        check(config[2:6] == [len(result.words), len(beats), result.dropped, result.errors],
              f"{name}: configuration counts differ")
        if len(config) > 6:
            written = model.run_stream(beats, *gen_cases.apply_write(table, config[0], config[1], config[6], config[7]))
            check(written.words == model.read_memh(prefix + ".alt.memh"), f"{name}: results after the write differ")
            check(all(before != after for before, after in zip(result.words, written.words)),
                  f"{name}: the write leaves a result unchanged")
        for number, (occasion, outcome) in enumerate(zip(result.occasions, result.outcomes)):
            no_leaf = model.split_result(result.words[number])["no_leaf"]
            check(no_leaf == int(outcome is not None and not outcome.found),
                  f"{name} occasion {number}: no_leaf {no_leaf} against the search outcome")
            if outcome is not None:
                entries, values = occasion.rows()
                label = f"{name} occasion {number}"
                check_search(label, occasion.k, entries, values, outcome, config[0])
                traced = model.search(entries, values, model.table_levels(table, occasion.k), config[0], config[1],
                                      keep_trace=True)
                check_timing(label, occasion.k, traced)
                check_cap(label, occasion.k, entries, values, config[0], config[1], outcome)


def test_cap_sweep():
    """Results of a set's first occasion at every cap, against one search cut at each cap."""
    paths = sorted(glob.glob(os.path.join(CASES, "*", "*.caps.memh")) + glob.glob(os.path.join(CASES, "*.caps.memh")))
    check(len(paths) > 0, "no caps.memh in tests/cases (run model/gen_cases.py)")
    for path in paths:
        prefix = path[:-len(".caps.memh")]
        name = os.path.basename(prefix)
        table, config, beats = model.read_case_set(prefix)
        occasion = model.frame_stream(beats)[0][0]
        words = model.read_memh(path)
        check(len(words) == config[1] + 1, f"{name}: caps.memh has {len(words)} lines, not CYCLE_CAP + 1")

        entries, values = occasion.rows()
        levels = model.table_levels(table, occasion.k)
        full = model.search(entries, values, levels, config[0], None, keep_trace=True)
        leaves = [event for event in full.trace if event.event == "leaf"]
        changes = []
        for cap, word in enumerate(words):
            if full.cycles <= cap:
                bits, metric, capped = full.bits, full.metric, False
            else:
                found = [event for event in leaves if event.cycle <= cap]
                bits = sum(bit << level for level, bit in enumerate(found[-1].fields["path"])) if found else 0
                metric = found[-1].fields["radius"] if found else model.METRIC_MAX
                capped = True
            expected = model.result_word(occasion.tag, occasion.k, bits, metric, capped)
            check(word == expected, f"{name}: caps.memh line {cap} differs from the search cut at that cap")
            if cap > 0 and word != words[cap - 1]:
                changes.append(cap)

        # Direct searches on both sides of every change
        for cap in changes:
            for probe in (cap - 1, cap):
                word, _, _ = model.run_occasion(occasion, table, config[0], probe)
                check(word == words[probe], f"{name}: search at a cap of {probe} differs from caps.memh")


def main():
    test_arithmetic()
    test_packing()
    test_framing()
    test_table()
    test_zero_system()
    test_random_searches()
    test_ties()
    test_case_files()
    test_cap_sweep()
    for text in failures:
        print("FAIL " + text)
    print(f"{checks - len(failures)} of {checks} checks passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
