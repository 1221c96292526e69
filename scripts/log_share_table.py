#!/usr/bin/env python3
"""Table of the bench-log-share runs; fails when a case of the class within acknowledges a write after
more than 9 cycles, or when a run is missing, did not finish or did not write as its case asks."""
import re
import sys

LIMIT = 9

log_dir, cases_file, seeds, banks = sys.argv[1], sys.argv[2], int(sys.argv[3]), sys.argv[4]

cases = []
for line in open(cases_file):
    line = line.strip()
    if line and not line.startswith("#"):
        kind, args = line.split(None, 1)
        cases.append((kind, args))

problems = []
rows = []
kinds = []
for number, (kind, args) in enumerate(cases, 1):
    writes = over = runs_over = worst = 0
    split = None
    for seed in range(1, seeds + 1):
        name = f"{log_dir}/{number}_{seed}.log"
        try:
            text = open(name).read()
        except OSError:
            problems.append(f"{name}: missing")
            continue
        result = re.search(r"^sweep .*: (\d+) writes, (\d+) over %d, worst (\d+)" % LIMIT, text, re.M)
        shape = re.search(r"^SHARE late (\d+), sweep running (\d+)", text, re.M)
        last = [line for line in text.splitlines() if line and not line.startswith("- ")]
        last = last[-1] if last else ""
        if not result or not shape or not last.startswith("BENCH "):
            problems.append(f"{name}: no result")
            continue
        if shape.group(1) != "0" or shape.group(2) != "1":
            problems.append(f"{name}: {shape.group(1)} writes accepted late or the sweep ended first")
        by_kind = re.search(r"^SHARE copies (\d+) over (\d+) worst (\d+), hits (\d+) over (\d+) worst (\d+), "
                            r"over after port acknowledges (\d+)", text, re.M)
        if "hit_percent" in args:
            if not by_kind:
                problems.append(f"{name}: no count of hits")
                continue
            figures = [int(figure) for figure in by_kind.groups()]
            if split is None:
                split = [0, 0, 0, 0, 0, 0, 0, 0]
            for index in (0, 1, 3, 4, 6):
                split[index] += figures[index]
            split[2] = max(split[2], figures[2])
            split[5] = max(split[5], figures[5])
            if figures[4]:
                split[7] += 1
        writes += int(result.group(1))
        over += int(result.group(2))
        worst = max(worst, int(result.group(3)))
        if int(result.group(2)):
            runs_over += 1
            if kind == "within":
                problems.append(f"{name}: {result.group(2)} writes over {LIMIT} cycles, worst {result.group(3)}")
        elif last != "BENCH PASS":
            problems.append(f"{name}: {last}")
    rows.append((kind, args, writes, over, runs_over, worst))
    if split is not None:
        kinds.append((args, split))

print(f"NUM_BANKS {banks}, seeds 1 to {seeds}")
print(f"{'class':<10} {'case':<64} {'writes':>8} {'over 9':>7} {'runs over':>9} {'worst':>5}")
for kind, args, writes, over, runs_over, worst in rows:
    print(f"{kind:<10} {args:<64} {writes:>8} {over:>7} {runs_over:>9} {worst:>5}")
if kinds:
    print()
    print("cases with hits: copy-on-touch writes and hits, each with the count over 9 and the worst; the runs")
    print("with a hit over 9; writes over 9 plus one for each acknowledge of their port sampled while they waited")
    print(f"{'case':<64} {'copies':>7} {'over':>5} {'worst':>5} {'hits':>6} {'over':>5} {'worst':>5} {'runs':>5} {'port':>5}")
    for args, split in kinds:
        copies, copy_over, copy_worst, hits, hit_over, hit_worst, excused, runs = split
        print(f"{args:<64} {copies:>7} {copy_over:>5} {copy_worst:>5} {hits:>6} {hit_over:>5} {hit_worst:>5} "
              f"{runs:>5} {excused:>5}")
for problem in problems[:40]:
    print("FAIL", problem)
if problems:
    print(f"log share: FAIL, {len(problems)} problems")
    sys.exit(1)
print("log share: PASS")
