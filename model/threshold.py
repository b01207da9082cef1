"""Threshold search: python3 -m model.threshold [--windows N] [--seed S] [BER ...]"""

import argparse
import math
import multiprocessing
import sys
import time

import numpy as np

from . import code, harness

DEFAULT_POINTS = (0.0020, 0.0022, 0.0024, 0.0026, 0.0028, 0.0030, 0.0032, 0.0034)
TARGET = 0.10
CHUNK = 100
LANE_READS_FULL = 32 * 8 * 2
DECODES_FULL = 32 * 32


def run_chunk(job):
    ber, seed, windows = job
    generator = np.random.default_rng(seed)
    encoder = code.encoder()
    sent = []
    received = []
    for _ in range(windows):
        codeword = encoder.random_codeword(generator)
        errors = (generator.random(codeword.shape) < ber).astype(np.uint8)
        sent.append(codeword)
        received.append(codeword ^ errors)
    results = harness.decode_windows(received)
    summary = {
        "windows": windows,
        "errors_in": int(sum(int((r ^ c).sum()) for r, c in zip(received, sent))),
        "failed": sum(1 for result in results if result.failed),
        "left": sum(1 for result, codeword in zip(results, sent) if (result.decoded ^ codeword).any()),
        "bits_left": sum(int((result.decoded ^ codeword).sum()) for result, codeword in zip(results, sent)),
        "withdrawals": sum(result.withdrawals for result in results),
        "corrections": sum(result.corrections for result in results),
        "skipped": sum(result.skipped for result in results),
    }
    return ber, summary


def wilson(failures, total, z=1.96):
    if total == 0:
        return 0.0, 1.0
    rate = failures / total
    denominator = 1 + z * z / total
    centre = (rate + z * z / (2 * total)) / denominator
    half = z * math.sqrt(rate * (1 - rate) / total + z * z / (4 * total * total)) / denominator
    return max(0.0, centre - half), min(1.0, centre + half)


def crossing(points, rates, target=TARGET):
    """BER at which the rate crosses the target, interpolated on a log scale."""
    for index in range(len(points) - 1):
        low, high = rates[index], rates[index + 1]
        if low <= target <= high and high > 0:
            if low <= 0:
                return points[index + 1]
            fraction = (math.log(target) - math.log(low)) / (math.log(high) - math.log(low))
            return points[index] + fraction * (points[index + 1] - points[index])
    return None


def search(points, windows, seed, processes):
    jobs = []
    for point_index, ber in enumerate(points):
        for chunk_index in range(math.ceil(windows / CHUNK)):
            count = min(CHUNK, windows - chunk_index * CHUNK)
            jobs.append((ber, [seed, point_index, chunk_index], count))
    totals = {ber: None for ber in points}
    with multiprocessing.Pool(processes) as pool:
        for ber, summary in pool.imap_unordered(run_chunk, jobs):
            if totals[ber] is None:
                totals[ber] = dict(summary)
            else:
                for key, value in summary.items():
                    totals[ber][key] += value
    return totals


def main(argv=None):
    parser = argparse.ArgumentParser(description="Window failure rate against input BER, full mode.")
    parser.add_argument("--windows", type=int, default=4000, help="windows per point")
    parser.add_argument("--seed", type=int, default=2024)
    parser.add_argument("--processes", type=int, default=4)
    parser.add_argument("points", nargs="*", type=float)
    arguments = parser.parse_args(argv)
    points = sorted(arguments.points or DEFAULT_POINTS)

    start = time.time()
    totals = search(points, arguments.windows, arguments.seed, arguments.processes)
    elapsed = time.time() - start

    print(f"python3 -m model.threshold --windows {arguments.windows} --seed {arguments.seed} "
          + " ".join(f"{ber:g}" for ber in points))
    print(f"{'BER':>8} {'windows':>8} {'failed':>7} {'rate':>7} {'95% interval':>17} "
          f"{'left':>6} {'withdrawals':>12} {'of corrections':>15} {'skipped':>9} {'of reads':>9}")
    rates, lower, upper = [], [], []
    for ber in points:
        total = totals[ber]
        count = total["windows"]
        rate = total["failed"] / count
        low, high = wilson(total["failed"], count)
        rates.append(rate)
        lower.append(low)
        upper.append(high)
        attempts = total["withdrawals"] + total["corrections"]
        print(f"{ber:8.4f} {count:8d} {total['failed']:7d} {rate:7.4f} [{low:.4f}, {high:.4f}] "
              f"{total['left']:6d} {total['withdrawals'] / count:12.2f} "
              f"{total['withdrawals'] / max(attempts, 1):15.4f} {total['skipped'] / count:9.2f} "
              f"{total['skipped'] / (count * LANE_READS_FULL):9.4f}")
    estimate = crossing(points, rates)
    # the interval of the crossing comes from the bounds of the rate at each point
    early = crossing(points, upper)
    late = crossing(points, lower)
    if estimate is None:
        print("the failure rate does not cross 10% inside the points")
    else:
        print(f"threshold (10% of windows failed): BER {estimate:.5f}, "
              f"95% interval [{early if early else float('nan'):.5f}, {late if late else float('nan'):.5f}]")
    print(f"{sum(t['windows'] for t in totals.values())} windows in {elapsed:.0f} s "
          f"on {arguments.processes} processes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
