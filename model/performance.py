"""Failure rate and output BER against input BER: python3 -m model.performance [--seed S] [--second-flip]"""

import argparse
import math
import multiprocessing
import pathlib
import sys
import time

import numpy as np

from . import code, harness
from .schedule import ring_location
from .threshold import wilson

SIZE = code.SIZE
BITS = code.WINDOW_BITS
MODES = ("full", "lowpower")
ROOT = pathlib.Path(__file__).resolve().parent.parent
CSV_PATH = ROOT / "doc" / "data" / "performance.csv"
FIGURE_PATH = ROOT / "doc" / "images" / "decoder_performance.png"
RELEASE11_CSV_PATH = ROOT / "doc" / "data" / "performance_release11.csv"
RELEASE11_FIGURE_PATH = ROOT / "doc" / "images" / "decoder_performance_release11.png"

# A run of 96 windows meets every frame number (0 to 23) four times.
CHUNK = 96

DIRECT_WINDOWS = {
    0.0034: 2880, 0.0030: 2880, 0.0026: 2880, 0.0022: 3840,
    0.0018: 5760, 0.0015: 7680, 0.0012: 9600, 0.0010: 11520,
}
MAX_ERRORS = 48
MISCORRECTION_WINDOWS = 5760
QUADRUPLE_SAMPLES = 480
CONDITIONAL_POINTS = (1e-5, 1.5e-5, 2e-5, 3e-5, 5e-5, 7e-5, 1e-4, 1.5e-4, 2e-4, 3e-4, 5e-4,
                      7e-4, 1e-3, 1.2e-3, 1.5e-3)


def count_windows(k):
    if k <= 8:
        return 9600
    if k <= 20:
        return 4800
    return 1920


# Positions, owners and words

def _position_tables():
    crossing = np.zeros((code.COMPONENTS, code.POSITIONS), dtype=np.int64)
    bit = np.zeros((code.COMPONENTS, code.POSITIONS), dtype=np.int64)
    for k in range(code.COMPONENTS):
        for p in range(code.POSITIONS):
            crossing[k, p] = code.crossing(k, p)[0]
            r, c = code.position_bit(k, p)
            bit[k, p] = r * SIZE + c
    position = np.full((code.COMPONENTS, BITS), -1, dtype=np.int64)
    for k in range(code.COMPONENTS):
        position[k, bit[k]] = np.arange(code.POSITIONS)
    owners = np.zeros((BITS, 2), dtype=np.int64)
    for r in range(SIZE):
        for c in range(SIZE):
            (first, _), (second, _) = code.bit_positions(r, c)
            owners[r * SIZE + c] = sorted((first, second))
    return crossing, bit, position, owners


CROSSING, POSITION_BIT, POSITION_OF, OWNERS = _position_tables()


def two_words(frame=0, second_flip=False):
    """[k, p1, p2]: flips at p1 and p2 of k need two words of one bank or of one codeword macro.

    With second_flip (release 1.1) two words of one macro are admitted and only banks remain.
    """
    slot = frame % 8
    bank = CROSSING % 32
    bank_address = 2 * slot + (CROSSING >> 6)
    rows, columns = np.divmod(POSITION_BIT, SIZE)
    ring_set, ring_address = ring_location(32 * frame + rows // 4)
    macro = 2 * (rows % 4) + columns // 64

    def differ(values):
        return values[:, :, None] != values[:, None, :]

    def agree(values):
        return values[:, :, None] == values[:, None, :]

    banks = agree(bank) & differ(bank_address)
    if second_flip:
        return banks
    macros = agree(ring_set) & agree(macro) & differ(ring_address)
    return banks | macros


def owner_groups():
    """Bits that share both owners, keyed by the owner pair (two bits, three for neighbours)."""
    groups = {}
    for bit, (first, second) in enumerate(OWNERS):
        groups.setdefault((int(first), int(second)), []).append(bit)
    return groups


# Stuck patterns

def stuck_centres(conflict):
    """Components with two errors whose flips need two words: (k, bit, bit, other owner, other owner)."""
    rows = []
    for k in range(code.COMPONENTS):
        first, second = np.nonzero(np.triu(conflict[k], 1))
        others = np.stack([CROSSING[k, first], CROSSING[k, second]], axis=1)
        bits = np.stack([POSITION_BIT[k, first], POSITION_BIT[k, second]], axis=1)
        keep = others[:, 0] != others[:, 1]
        order = np.argsort(others[keep], axis=1)
        others = np.take_along_axis(others[keep], order, axis=1)
        bits = np.take_along_axis(bits[keep], order, axis=1)
        rows.append(np.column_stack([np.full(len(bits), k), bits, others]))
    return np.concatenate(rows)


def stuck(conflict, k, first, second):
    return bool(conflict[k, POSITION_OF[k, first], POSITION_OF[k, second]])


def stuck_pairs(conflict, groups):
    pairs = set()
    for (first, second), bits in groups.items():
        for index, a in enumerate(bits):
            for b in bits[index + 1:]:
                if stuck(conflict, first, a, b) and stuck(conflict, second, a, b):
                    pairs.add((a, b))
    return pairs


def stuck_triangles(conflict, groups, centres):
    triangles = set()
    for k, a, b, y1, y2 in centres.tolist():
        for e in groups[(y1, y2)]:
            if stuck(conflict, y1, a, e) and stuck(conflict, y2, b, e):
                triangles.add(tuple(sorted((a, b, e))))
    return triangles


def stuck_cycles(conflict, centres):
    """Four components in a ring, each with two errors that need two words."""
    cycles = set()
    centres = centres[np.lexsort((centres[:, 4], centres[:, 3]))]
    keys = centres[:, 3] * code.COMPONENTS + centres[:, 4]
    starts = np.flatnonzero(np.r_[True, keys[1:] != keys[:-1]])
    ends = np.r_[starts[1:], len(keys)]
    for start, end in zip(starts, ends):
        if end - start < 2:
            continue
        group = centres[start:end]
        b, d = int(group[0, 3]), int(group[0, 4])
        centre, to_b, to_d = group[:, 0], group[:, 1], group[:, 2]
        i, j = np.triu_indices(len(group), 1)
        at_b = conflict[b, POSITION_OF[b, to_b[i]], POSITION_OF[b, to_b[j]]]
        at_d = conflict[d, POSITION_OF[d, to_d[i]], POSITION_OF[d, to_d[j]]]
        hits = (centre[i] != centre[j]) & at_b & at_d
        for x, y in zip(i[hits], j[hits]):
            cycles.add(tuple(sorted((int(to_b[x]), int(to_d[x]), int(to_b[y]), int(to_d[y])))))
    return cycles


def stuck_patterns(conflict=None):
    """Minimal error patterns of two to four bits that no owner ever corrects."""
    if conflict is None:
        conflict = two_words()
    groups = owner_groups()
    centres = stuck_centres(conflict)
    pairs = stuck_pairs(conflict, groups)
    # both neighbours hold three errors, which a double-error decoder never corrects
    neighbours = {tuple(bits) for bits in groups.values() if len(bits) == 3}
    triangles = stuck_triangles(conflict, groups, centres)

    # a stuck component next to two components that share two more errors, so each holds three
    double_edges = set()
    for k, a, b, y1, y2 in centres.tolist():
        shared = groups[(y1, y2)]
        for index, e1 in enumerate(shared):
            for e2 in shared[index + 1:]:
                pattern = tuple(sorted((a, b, e1, e2)))
                if (e1, e2) in pairs:
                    continue
                if any(tuple(sorted(set(pattern) - {bit})) in triangles for bit in pattern):
                    continue
                double_edges.add(pattern)
    cycles = stuck_cycles(conflict, centres)

    return {
        "pairs": sorted(pairs),
        "triples": sorted(neighbours | triangles),
        "quadruples": sorted(double_edges | cycles),
        "neighbour_triples": sorted(neighbours),
        "triangles": sorted(triangles),
        "double_edges": sorted(double_edges),
        "cycles": sorted(cycles),
    }


_SMALL = {}


def small_patterns(second_flip=False):
    """Stuck pairs and triples as sets, built once per process and release."""
    if second_flip not in _SMALL:
        conflict = two_words(second_flip=second_flip)
        groups = owner_groups()
        triples = {tuple(bits) for bits in groups.values() if len(bits) == 3}
        triples |= stuck_triangles(conflict, groups, stuck_centres(conflict))
        _SMALL[second_flip] = (stuck_pairs(conflict, groups), triples)
    return _SMALL[second_flip]


def holds_pattern(errors, second_flip=False):
    """Name of the first known pattern inside a set of error bits, or None."""
    load = np.bincount(OWNERS[errors].reshape(-1), minlength=code.COMPONENTS)
    if load.max() >= 4:
        return "four in one component"
    pairs, triples = small_patterns(second_flip)
    suspects = sorted(int(bit) for bit in errors
                      if load[OWNERS[bit, 0]] >= 2 and load[OWNERS[bit, 1]] >= 2)
    for index, a in enumerate(suspects):
        for b in suspects[index + 1:]:
            if (a, b) in pairs:
                return "pair"
    for index, a in enumerate(suspects):
        for second, b in enumerate(suspects[index + 1:], index + 1):
            for c in suspects[second + 1:]:
                if (a, b, c) in triples:
                    return "triple"
    return None


# Floors

MISCORRECTION_PLACEMENTS = code.COMPONENTS * math.comb(code.POSITIONS, 4)


def weight_six_codewords():
    """A6 of the extended BCH(256,239) component: disjoint 3-subsets with one syndrome, 10 to a word."""
    deltas = np.array(code.DELTA, dtype=np.int64)
    counts = np.zeros(1 << 17, dtype=np.int64)
    for a in range(code.POSITIONS):
        for b in range(a + 1, code.POSITIONS):
            np.add.at(counts, deltas[a] ^ deltas[b] ^ deltas[b + 1:], 1)
    return int((counts * (counts - 1) // 2).sum()) // 10


def floor(placements, size, p, probability=1.0):
    """Failures a window from one pattern: placements times p^size times P(fail | pattern)."""
    return placements * np.asarray(p, dtype=float) ** size * probability


def binomial_weights(p, largest, n=BITS):
    """Binom(k; n, p) for k = 0 to largest."""
    k = np.arange(largest + 1)
    log = (math.lgamma(n + 1) - np.array([math.lgamma(i + 1) + math.lgamma(n - i + 1) for i in k])
           + k * math.log(p) + (n - k) * math.log1p(-p))
    return np.exp(log)


def combine(p, conditional, n=BITS):
    """P_fail(p) = sum over k of Binom(k; n, p) P(fail | k), conditional[k] for k = 0 up."""
    conditional = np.asarray(conditional, dtype=float)
    return float(binomial_weights(p, len(conditional) - 1, n) @ conditional)


# Windows through the model

def error_bits(kind, key, generator):
    if kind == "direct":
        return np.flatnonzero(generator.random(BITS) < key)
    if kind == "count":
        return generator.choice(BITS, key, replace=False)
    if kind == "miscorrection":
        component = generator.integers(code.COMPONENTS)
        return POSITION_BIT[component, generator.choice(code.POSITIONS, 4, replace=False)]
    raise ValueError(kind)


def failure_class(errors, result, sent, second_flip=False):
    wrong = np.flatnonzero((result.decoded ^ sent).reshape(-1))
    flipped = {r * SIZE + c for r, c in result.flipped}
    if flipped - set(errors.tolist()):
        common = set(OWNERS[wrong[0]].tolist()) if wrong.size else set()
        for bit in wrong[1:]:
            common &= set(OWNERS[bit].tolist())
        return "miscorrection in one component" if common else "miscorrections"
    pattern = holds_pattern(wrong, second_flip)
    return f"stuck {pattern}" if pattern in ("pair", "triple") else "uncorrected"


def run_job(job):
    kind, mode, key, seed, placements, second_flip = job
    generator = np.random.default_rng(seed)
    encoder = code.encoder()
    sent, received, errors = [], [], []
    for index in range(len(placements) if placements else CHUNK):
        bits = np.asarray(placements[index]) if placements else error_bits(kind, key, generator)
        codeword = encoder.random_codeword(generator)
        noise = np.zeros(BITS, dtype=np.uint8)
        noise[bits] = 1
        sent.append(codeword)
        received.append(codeword ^ noise.reshape(SIZE, SIZE))
        errors.append(bits)
    results = harness.decode_windows(received, lowpower=mode == "lowpower", second_flip=second_flip)
    records = []
    for bits, result, codeword in zip(errors, results, sent):
        wrong = int((result.decoded ^ codeword).sum())
        pattern = holds_pattern(bits, second_flip) if kind == "count" else None
        label = failure_class(bits, result, codeword, second_flip) if kind == "direct" and wrong else None
        records.append((len(bits), result.failed, wrong, pattern, label))
    return kind, mode, key, records


def jobs(seed, scale, patterns, second_flip=False):
    listed = []
    for mode_index, mode in enumerate(MODES):
        for index, (ber, windows) in enumerate(DIRECT_WINDOWS.items()):
            for chunk in range(max(1, round(windows / scale / CHUNK))):
                listed.append(("direct", mode, ber, [seed, mode_index, 0, index, chunk], None))
        for k in range(1, MAX_ERRORS + 1):
            for chunk in range(max(1, round(count_windows(k) / scale / CHUNK))):
                listed.append(("count", mode, k, [seed, mode_index, 1, k, chunk], None))
        for chunk in range(max(1, round(MISCORRECTION_WINDOWS / scale / CHUNK))):
            listed.append(("miscorrection", mode, 4, [seed, mode_index, 2, chunk], None))
        for name_index, name in enumerate(("pairs", "triples", "quadruples")):
            placements = patterns[name]
            if name == "quadruples":
                picked = np.random.default_rng([seed, 3]).choice(len(placements), QUADRUPLE_SAMPLES,
                                                                  replace=False)
                placements = [placements[i] for i in sorted(picked)]
            for first in range(0, len(placements), CHUNK):
                listed.append(("planted", mode, name, [seed, mode_index, 3, name_index, first],
                               placements[first:first + CHUNK]))
    # slow runs first so the pool does not end on one long chunk
    listed.sort(key=lambda job: -(job[2] if job[0] == "direct" else 0))
    return [job + (second_flip,) for job in listed]


def measure(seed, scale, processes, patterns, second_flip=False):
    tallies = {}
    work = jobs(seed, scale, patterns, second_flip)
    with multiprocessing.Pool(processes) as pool:
        for kind, mode, key, records in pool.imap_unordered(run_job, work):
            tallies.setdefault((kind, mode, key), []).extend(records)
    return tallies


# Estimates

FLOOR_NAMES = ("pair", "triple", "stuck quadruple", "four in one component")
METRICS = ("failed", "flagged")


def tally(records, with_patterns=True):
    kept = [record for record in records if with_patterns or record[3] is None]
    return {
        "windows": len(records),
        "failed": sum(1 for record in kept if record[2]),
        "flagged": sum(1 for record in kept if record[1]),
        "wrong": sum(record[2] for record in kept),
        "with pattern": len(records) - len(kept),
    }


def floor_terms(patterns):
    """Placements, size and the planted run that gives P(fail | pattern), for patterns that exist."""
    terms = {
        "pair": (len(patterns["pairs"]), 2, "pairs"),
        "triple": (len(patterns["triples"]), 3, "triples"),
        "stuck quadruple": (len(patterns["quadruples"]), 4, "quadruples"),
        "four in one component": (MISCORRECTION_PLACEMENTS, 4, "miscorrection"),
    }
    return {name: term for name, term in terms.items() if term[0]}


def conditional_point(p, counts, planted, terms, metric):
    """Floors plus the binomial sum of failures outside them, and conservative 95% bounds."""
    weights = binomial_weights(p, MAX_ERRORS)
    tail = max(0.0, 1.0 - weights.sum())
    weights = weights[1:]
    floors, low, high = {}, 0.0, tail
    for name, (placements, size, source) in terms.items():
        failed, windows = planted[source][metric], planted[source]["windows"]
        bounds = wilson(failed, windows)
        floors[name] = float(floor(placements, size, p, failed / windows))
        low += float(floor(placements, size, p, bounds[0]))
        high += float(floor(placements, size, p, bounds[1]))
    measured = [counts[k] for k in range(1, MAX_ERRORS + 1)]
    rates = np.array([count[metric] / count["windows"] for count in measured])
    bounds = np.array([wilson(count[metric], count["windows"]) for count in measured])
    residual = float(weights @ rates)
    wrong = sum(floors[name] * planted[source]["wrong"] / max(planted[source]["failed"], 1)
                for name, (_, _, source) in terms.items())
    wrong += float(weights @ np.array([count["wrong"] / count["windows"] for count in measured]))
    return {
        "ber": float(p), "rate": sum(floors.values()) + residual,
        "low": low + float(weights @ bounds[:, 0]), "high": high + float(weights @ bounds[:, 1]),
        "output_ber": wrong / BITS, "floors": floors, "residual": residual,
    }


def summarise(tallies, patterns):
    terms = floor_terms(patterns)
    summary = {}
    for mode in MODES:
        # release 1.1 has no stuck pairs, so nothing is planted for them
        planted = {name: tally(tallies.get(("planted", mode, name), []))
                   for name in ("pairs", "triples", "quadruples")}
        planted["miscorrection"] = tally(tallies[("miscorrection", mode, 4)])
        counts = {k: tally(tallies[("count", mode, k)], with_patterns=False)
                  for k in range(1, MAX_ERRORS + 1)}
        direct = {}
        for ber in DIRECT_WINDOWS:
            records = tallies[("direct", mode, ber)]
            labels = [record[4] for record in records if record[4]]
            direct[ber] = tally(records)
            direct[ber]["dominant"] = max(sorted(set(labels)), key=labels.count) if labels else ""
        conditional = []
        for p in CONDITIONAL_POINTS:
            point = conditional_point(p, counts, planted, terms, "failed")
            flagged = conditional_point(p, counts, planted, terms, "flagged")
            point["flagged"] = flagged["rate"]
            shares = dict(point["floors"], **{"outside the patterns": point["residual"]})
            point["dominant"] = max(shares, key=shares.get)
            conditional.append(point)
        summary[mode] = {"planted": planted, "counts": counts, "direct": direct,
                         "conditional": conditional}
    return summary


# Output

def write_csv(summary, command, path=CSV_PATH):
    path.parent.mkdir(parents=True, exist_ok=True)
    lines = [f"# generated by model/performance.py: {command}",
             "mode,method,input_ber,errors,windows,failed,failure_rate,rate_low,rate_high,"
             "flagged_rate,output_ber,floor_pair,floor_triple,floor_quadruple,floor_miscorrection,"
             "dominant"]
    empty = ",".join("" for _ in FLOOR_NAMES)
    for mode in MODES:
        for ber, count in summary[mode]["direct"].items():
            windows = count["windows"]
            low, high = wilson(count["failed"], windows)
            lines.append(f"{mode},direct,{ber:g},,{windows},{count['failed']},"
                         f"{count['failed'] / windows:.4e},{low:.4e},{high:.4e},"
                         f"{count['flagged'] / windows:.4e},{count['wrong'] / (windows * BITS):.4e},"
                         f"{empty},{count['dominant']}")
        windows = sum(count["windows"] for count in summary[mode]["counts"].values())
        for point in summary[mode]["conditional"]:
            floors = ",".join(f"{point['floors'].get(name, 0.0):.4e}" for name in FLOOR_NAMES)
            lines.append(f"{mode},conditional,{point['ber']:g},,{windows},,{point['rate']:.4e},"
                         f"{point['low']:.4e},{point['high']:.4e},{point['flagged']:.4e},"
                         f"{point['output_ber']:.4e},{floors},{point['dominant']}")
        for k, count in summary[mode]["counts"].items():
            windows = count["windows"]
            low, high = wilson(count["failed"], windows)
            lines.append(f"{mode},given k,,{k},{windows},{count['failed']},"
                         f"{count['failed'] / windows:.4e},{low:.4e},{high:.4e},"
                         f"{count['flagged'] / windows:.4e},{count['wrong'] / (windows * BITS):.4e},"
                         f"{empty},{count['with pattern']} with a pattern")
    path.write_text("\n".join(lines) + "\n")


def plot(summary, patterns, path=FIGURE_PATH):
    import matplotlib
    matplotlib.use("Agg")
    from matplotlib import pyplot

    terms = floor_terms(patterns)
    colours = {"pair": "tab:red", "triple": "tab:purple", "stuck quadruple": "tab:brown",
               "four in one component": "tab:green"}
    fine = np.geomspace(1e-5, 4e-3, 200)
    figure, axes = pyplot.subplots(2, 2, figsize=(11, 8.5), sharex=True)
    for row, mode in enumerate(MODES):
        data = summary[mode]
        rate_axis, ber_axis = axes[row]

        bers = list(data["direct"])
        direct = [data["direct"][ber] for ber in bers]
        rates = np.array([count["failed"] / count["windows"] for count in direct])
        bounds = np.array([wilson(count["failed"], count["windows"]) for count in direct])
        rate_axis.errorbar(bers, rates, yerr=[rates - bounds[:, 0], bounds[:, 1] - rates],
                           fmt="o", color="black", capsize=3, label="direct, data wrong")
        rate_axis.plot(bers, [count["flagged"] / count["windows"] for count in direct], "o",
                       markerfacecolor="none", color="grey", label="direct, flagged")

        conditional = data["conditional"]
        points = [point["ber"] for point in conditional]
        rate_axis.plot(points, [point["rate"] for point in conditional], color="tab:blue",
                       label="given k errors")
        rate_axis.fill_between(points, [point["low"] for point in conditional],
                               [point["high"] for point in conditional], color="tab:blue",
                               alpha=0.2, label="95% interval")
        for name, (placements, size, source) in terms.items():
            planted = data["planted"][source]
            scale = placements * planted["failed"] / planted["windows"]
            rate_axis.plot(fine, floor(scale, size, fine), linestyle="--", color=colours[name],
                           label=f"{name}: {scale:.3g} p^{size}")
        rate_axis.set_ylabel(f"{mode}: window failure rate")
        rate_axis.set_ylim(1e-10, 1.5)

        ber_axis.plot(bers, [count["wrong"] / (count["windows"] * BITS) for count in direct], "o",
                      color="black", label="direct")
        ber_axis.plot(points, [point["output_ber"] for point in conditional], color="tab:blue",
                      label="given k errors")
        ber_axis.plot(fine, fine, linestyle=":", color="grey", label="output = input")
        ber_axis.set_ylabel(f"{mode}: output BER")
        ber_axis.set_ylim(1e-15, 1e-2)
        for axis in (rate_axis, ber_axis):
            axis.set_xscale("log")
            axis.set_yscale("log")
            axis.grid(True, which="both", alpha=0.3)
            axis.legend(fontsize=7, loc="lower right")
    for axis in axes[1]:
        axis.set_xlabel("input BER")
    figure.tight_layout()
    path.parent.mkdir(parents=True, exist_ok=True)
    figure.savefig(path, dpi=110)


def read_curves(path):
    """Direct and conditional rows of a performance CSV by mode: (BER, rate, low, high, output BER)."""
    curves = {mode: {"direct": [], "conditional": []} for mode in MODES}
    for line in path.read_text().splitlines():
        fields = line.split(",")
        if line.startswith("#") or fields[0] not in MODES or fields[1] not in ("direct", "conditional"):
            continue
        curves[fields[0]][fields[1]].append(tuple(float(fields[i]) for i in (2, 6, 7, 8, 10)))
    for mode in MODES:
        if not curves[mode]["direct"] or not curves[mode]["conditional"]:
            raise ValueError(f"{path} has no {mode} curve")
    return curves


def plot_releases(releases, path=RELEASE11_FIGURE_PATH):
    """Failure rate and output BER of several releases, each from its CSV."""
    import matplotlib
    matplotlib.use("Agg")
    from matplotlib import pyplot

    styles = {"1.0": ("tab:blue", "o", "--"), "1.1": ("tab:red", "s", "-")}
    figure, axes = pyplot.subplots(2, 2, figsize=(11, 8.5), sharex=True)
    for release, csv_path in releases.items():
        colour, marker, line = styles[release]
        curves = read_curves(csv_path)
        for row, mode in enumerate(MODES):
            rate_axis, ber_axis = axes[row]
            direct = np.array(curves[mode]["direct"])
            conditional = np.array(curves[mode]["conditional"])
            rate_axis.errorbar(direct[:, 0], direct[:, 1],
                               yerr=[direct[:, 1] - direct[:, 2], direct[:, 3] - direct[:, 1]],
                               fmt=marker, color=colour, markerfacecolor="none", capsize=3,
                               label=f"{release} direct")
            rate_axis.plot(conditional[:, 0], conditional[:, 1], linestyle=line, color=colour,
                           label=f"{release} given k errors")
            rate_axis.fill_between(conditional[:, 0], conditional[:, 2], conditional[:, 3],
                                   color=colour, alpha=0.12)
            ber_axis.plot(direct[:, 0], direct[:, 4], marker, color=colour, markerfacecolor="none",
                          label=f"{release} direct")
            ber_axis.plot(conditional[:, 0], conditional[:, 4], linestyle=line, color=colour,
                          label=f"{release} given k errors")
            rate_axis.set_ylabel(f"{mode}: window failure rate")
            ber_axis.set_ylabel(f"{mode}: output BER")
    fine = np.geomspace(1e-5, 4e-3, 50)
    for row in axes:
        row[0].set_ylim(1e-10, 1.5)
        row[1].set_ylim(1e-15, 1e-2)
        row[1].plot(fine, fine, linestyle=":", color="grey", label="output = input")
        for axis in row:
            axis.set_xscale("log")
            axis.set_yscale("log")
            axis.grid(True, which="both", alpha=0.3)
            axis.legend(fontsize=7, loc="lower right")
    for axis in axes[1]:
        axis.set_xlabel("input BER")
    figure.tight_layout()
    path.parent.mkdir(parents=True, exist_ok=True)
    figure.savefig(path, dpi=110)


def report(summary, patterns):
    print(f"stuck pairs {len(patterns['pairs'])}, triples {len(patterns['triples'])} "
          f"({len(patterns['neighbour_triples'])} neighbour, {len(patterns['triangles'])} triangles), "
          f"quadruples {len(patterns['quadruples'])} ({len(patterns['cycles'])} cycles, "
          f"{len(patterns['double_edges'])} with a double edge)")
    for mode in MODES:
        data = summary[mode]
        print(f"{mode}:")
        for name, count in data["planted"].items():
            low, high = wilson(count["failed"], count["windows"])
            print(f"  planted {name:14s} {count['failed']:5d} of {count['windows']:5d} wrong "
                  f"[{low:.4f}, {high:.4f}], {count['flagged']:5d} flagged, "
                  f"{count['wrong'] / max(count['failed'], 1):.2f} wrong bits a failure")
        for k, count in data["counts"].items():
            print(f"  k {k:2d} {count['windows']:6d} windows, outside the patterns {count['failed']:4d} "
                  f"wrong, {count['flagged']:4d} flagged, {count['wrong']:5d} bits; "
                  f"{count['with pattern']:4d} with a pattern")
        for ber, count in data["direct"].items():
            windows = count["windows"]
            low, high = wilson(count["failed"], windows)
            print(f"  direct {ber:.4f} {windows:6d} {count['failed']:5d} "
                  f"{count['failed'] / windows:.4e} [{low:.4e}, {high:.4e}] flagged "
                  f"{count['flagged'] / windows:.4e} output BER "
                  f"{count['wrong'] / (windows * BITS):.3e} {count['dominant']}")
        for point in data["conditional"]:
            print(f"  given k {point['ber']:.3e} {point['rate']:.3e} [{point['low']:.3e}, "
                  f"{point['high']:.3e}] flagged {point['flagged']:.3e} output BER "
                  f"{point['output_ber']:.3e} {point['dominant']}")


# Single errors at every frame number

def single_job(job):
    lowpower, first, last = job
    # Give neighbouring windows other bits of the block. The same bit in consecutive
    # windows fails far more often in low-power mode than random traffic would.
    windows, labels = [], []
    span = last - first
    for block in range(span):
        for frame in range(24):
            bit = first + (block + 7 * frame) % span
            window = np.zeros((SIZE, SIZE), dtype=np.uint8)
            window[divmod(bit, SIZE)] = 1
            windows.append(window)
            labels.append((bit, frame))
    failures = []
    for (bit, frame), result in zip(labels, harness.decode_windows(windows, lowpower=lowpower)):
        if result.decoded.any() or result.failed:
            failures.append((bit, frame, result.failed, int(result.decoded.sum())))
    return failures


def singles(processes):
    for lowpower in (False, True):
        work = [(lowpower, first, first + 32) for first in range(0, BITS, 32)]
        with multiprocessing.Pool(processes) as pool:
            failures = [item for part in pool.map(single_job, work) for item in part]
        mode = "lowpower" if lowpower else "full"
        print(f"{mode}: {len(failures)} of {BITS * 24} single errors at every frame number fail")
        for bit, frame, failed, left in failures:
            print(f"  A[{bit // SIZE}][{bit % SIZE}] frame {frame} flag {int(failed)} left {left}")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Failure rate and output BER against input BER.")
    parser.add_argument("--seed", type=int, default=2024)
    parser.add_argument("--processes", type=int, default=4)
    parser.add_argument("--scale", type=float, default=1.0,
                        help="divide every window count by this, for a quick look")
    parser.add_argument("--second-flip", action="store_true",
                        help="release 1.1 admission, written beside the release 1.0 results")
    parser.add_argument("--csv", type=pathlib.Path)
    parser.add_argument("--figure", type=pathlib.Path)
    parser.add_argument("--baseline", type=pathlib.Path, default=CSV_PATH,
                        help="release 1.0 CSV drawn beside the release 1.1 curve")
    parser.add_argument("--singles", action="store_true",
                        help="only decode every single error at all 24 frame numbers")
    arguments = parser.parse_args(argv)
    second_flip = arguments.second_flip
    csv_path = arguments.csv or (RELEASE11_CSV_PATH if second_flip else CSV_PATH)
    figure_path = arguments.figure or (RELEASE11_FIGURE_PATH if second_flip else FIGURE_PATH)

    start = time.time()
    if arguments.singles:
        singles(arguments.processes)
        print(f"{time.time() - start:.0f} s on {arguments.processes} processes")
        return 0

    command = f"python3 -m model.performance --seed {arguments.seed}"
    if second_flip:
        command += " --second-flip"
    if arguments.scale != 1:
        command += f" --scale {arguments.scale:g}"
    patterns = stuck_patterns(two_words(second_flip=second_flip))
    tallies = measure(arguments.seed, arguments.scale, arguments.processes, patterns, second_flip)
    summary = summarise(tallies, patterns)
    report(summary, patterns)
    write_csv(summary, command, csv_path)
    if second_flip:
        plot_releases({"1.0": arguments.baseline, "1.1": csv_path}, figure_path)
    else:
        plot(summary, patterns, figure_path)
    windows = sum(len(records) for records in tallies.values())
    print(f"{windows} windows in {time.time() - start:.0f} s on {arguments.processes} processes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
