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
for number, (kind, args) in enumerate(cases, 1):
    writes = over = runs_over = worst = 0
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

print(f"NUM_BANKS {banks}, seeds 1 to {seeds}")
print(f"{'class':<10} {'case':<64} {'writes':>8} {'over 9':>7} {'runs over':>9} {'worst':>5}")
for kind, args, writes, over, runs_over, worst in rows:
    print(f"{kind:<10} {args:<64} {writes:>8} {over:>7} {runs_over:>9} {worst:>5}")
for problem in problems[:40]:
    print("FAIL", problem)
if problems:
    print(f"log share: FAIL, {len(problems)} problems")
    sys.exit(1)
print("log share: PASS")
