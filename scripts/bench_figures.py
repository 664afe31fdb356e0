"""Latency and throughput of the bench's workload run and of the card test."""

import argparse
import re
import sys

CLOCK_MHZ = 137.5

# Throughput: one voted schedule for every slot. At full rate the marks come
# 11 in every 256 request cycles of 10 ns, 232.7 ns or 32.0 core cycles apart,
# which is 4.3 million schedules a second.
SLOT_LIMIT = 32.0

# Latency: from the request clock edge that takes a mark to the first beat of
# that slot's voted configuration at the pins
LATENCY_LIMIT = 64.0

LIMITS = {
    "slot_cycles": SLOT_LIMIT,
    "latency_cycles": LATENCY_LIMIT,
}

FIGURE = re.compile(r"^FIGURE (\w+) (-?\d+(?:\.\d+)?)$")
FRAMES = re.compile(r"^BENCH \w+: (\d+) marks, (\d+) configuration frames checked")
CARD_TOTAL = re.compile(r"^card-short: (\d+) passed, (\d+) failed$")
CARD_LATENCY = re.compile(r"^latency: at most (\d+(?:\.\d+)?) core cycles")


def read_bench(path, errors):
    figures = {}
    last = None
    counts = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("BENCH "):
                last = line
            frames = FRAMES.match(line)
            if frames:
                counts = int(frames.group(1)), int(frames.group(2))
            if not line.startswith("FIGURE"):
                continue
            found = FIGURE.match(line)
            if not found:
                errors.append(f"{path}:{number}: unparsed figure line: {line}")
                continue
            name, value = found.group(1), float(found.group(2))
            if name in figures:
                errors.append(f"{path}:{number}: figure {name} given twice")
            else:
                figures[name] = value
    if last != "BENCH PASS":
        errors.append(f"{path}: the run did not end with BENCH PASS (last: {last})")
    for name in LIMITS:
        if name not in figures:
            errors.append(f"{path}: no FIGURE {name} line")

    # Every mark of the workload is legal, so each needs its own schedule
    if counts is None:
        errors.append(f"{path}: no line with the counts of marks and frames")
    elif counts[0] != counts[1]:
        errors.append(f"{counts[0]} marks but {counts[1]} configuration frames checked")
    else:
        print(f"{counts[0]} marks, {counts[1]} configuration frames")
    return figures


def read_card(path, errors):
    passed = failed = None
    latencies = []
    failures = []
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            total = CARD_TOTAL.match(line)
            latency = CARD_LATENCY.match(line)
            if total:
                passed, failed = int(total.group(1)), int(total.group(2))
            elif latency:
                latencies.append(float(latency.group(1)))
            elif line.startswith("FAIL "):
                failures.append(line)
    if passed is None:
        errors.append(f"{path}: no card-short summary line")
        return None
    for line in failures:
        errors.append(f"card: {line}")
    if failed:
        errors.append(f"card: {failed} checks failed")
    if not latencies:
        errors.append(f"{path}: no card latency line")
    worst = max(latencies) if latencies else None
    if worst is not None and worst > LATENCY_LIMIT:
        errors.append(f"card: latency {worst:.1f} cycles, limit {LATENCY_LIMIT:.0f}")
    return passed, failed, worst


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bench", required=True, help="log of the bench's workload run")
    parser.add_argument("--card", help="output of make card-short")
    args = parser.parse_args(argv)

    errors = []
    figures = read_bench(args.bench, errors)
    print(f"{'figure':16} {'measured':>9} {'limit':>7}  result")
    for name, limit in LIMITS.items():
        if name in figures:
            value = figures[name]
            result = "ok" if value <= limit else "MISS"
            if value > limit:
                errors.append(f"{name} is {value:g}, limit {limit:g}")
            print(f"{name:16} {value:9.1f} {limit:7.1f}  {result}")
    for name, value in figures.items():
        if name not in LIMITS:
            print(f"{name:16} {value:9.1f} {'':7}  no limit")
    if "slot_cycles" in figures and figures["slot_cycles"] > 0:
        rate = CLOCK_MHZ / figures["slot_cycles"]
        print(f"schedules per second: {rate:.3f} million")

    if args.card:
        card = read_card(args.card, errors)
        if card:
            passed, failed, worst = card
            worst_text = "none" if worst is None else f"{worst:.1f}"
            print(f"card-short: {passed} passed, {failed} failed, worst latency {worst_text} cycles")

    for error in errors:
        print(f"FIGURES ERROR: {error}")
    print("FIGURES PASS" if not errors else f"FIGURES FAIL: {len(errors)} errors")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
