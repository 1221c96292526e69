#!/usr/bin/env python3
"""Supply feed points for the static IR analysis, from the M9 straps of a DEF.

We assume flip-chip micro-bumps on a 50 um pitch for each rail, VDD and VSS on two lattices offset
by half a pitch in both directions, with a 16 um pad under each bump. The lattices are centred on
the die, VSS nearest the lower left corner, so both rails get the same number of bumps. The M9
straps of flow/pdn.tcl stand a fifth of the bump pitch apart and 5 um from each bump, so two straps
of the bump's rail cross every pad, and each of them gets three feed points within the pad. The
output is the [power] sources table of the sign-off configuration, in TOML.

usage: power_sources.py FINAL.def > sources.toml
"""

import math
import re
import sys

BUMP_PITCH = 50.0
PAD = 16.0
LAYER = "M9"
RAILS = ("VSS", "VDD")


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    section = re.search(r"\nSPECIALNETS \d+ ;(.*?)\nEND SPECIALNETS", text, re.S)
    if section is None:
        sys.exit(f"power_sources: {path} has no supply wiring")
    section = section.group(1)
    straps = {rail: [] for rail in RAILS}
    for net in re.split(r"\n\s*- ", section)[1:]:
        name = net.split()[0]
        if name not in straps:
            continue
        for layer, width, points in re.findall(r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE STRIPE ((?:\( \S+ \S+ (?:\S+ )?\) ?)+)", net):
            if layer != LAYER:
                continue
            coordinates = re.findall(r"\( (\S+) (\S+)", points)
            (x1, y1), (x2, y2) = coordinates[0], coordinates[1]
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            half = float(width) / units / 2
            x1, y1, x2, y2 = (float(v) / units for v in (x1, y1, x2, y2))
            straps[name].append((min(x1, x2) - half * (x1 == x2), min(y1, y2) - half * (y1 == y2),
                                 max(x1, x2) + half * (x1 == x2), max(y1, y2) + half * (y1 == y2)))
    return die, straps


def bump_rows(low, high, parity):
    # Both lattices together step half a pitch, symmetric about the centre, with whole pads on the die.
    centre = (low + high) / 2
    step = BUMP_PITCH / 2
    count = math.floor((high - centre - PAD / 2) / step + 0.5)
    return [centre + (index + 0.5) * step for index in range(-count, count) if (index + count) % 2 == parity]


def feed_points(die, straps, rail):
    parity = RAILS.index(rail)
    points = []
    for bump_y in bump_rows(die[1], die[3], parity):
        for bump_x in bump_rows(die[0], die[2], parity):
            pad = (bump_x - PAD / 2, bump_y - PAD / 2, bump_x + PAD / 2, bump_y + PAD / 2)
            found = 0
            for x1, y1, x2, y2 in straps:
                low_x, low_y = max(x1, pad[0]), max(y1, pad[1])
                high_x, high_y = min(x2, pad[2]), min(y2, pad[3])
                if low_x >= high_x or low_y >= high_y:
                    continue
                found += 1
                if x2 - x1 < y2 - y1:
                    middle = (x1 + x2) / 2
                    points += [(middle, low_y + (high_y - low_y) * share) for share in (0.1, 0.5, 0.9)]
                else:
                    middle = (y1 + y2) / 2
                    points += [(low_x + (high_x - low_x) * share, middle) for share in (0.1, 0.5, 0.9)]
            if found == 0:
                sys.exit(f"power_sources: no {LAYER} strap of {rail} under the bump at ({bump_x:.3f}, {bump_y:.3f})")
    return points


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__.strip().splitlines()[-1])
    die, straps = read_def(sys.argv[1])
    points = {rail: feed_points(die, straps[rail], rail) for rail in RAILS}
    if len(points["VDD"]) != len(points["VSS"]):
        sys.exit(f"power_sources: {len(points['VDD'])} feed points on VDD against {len(points['VSS'])} on VSS")
    print(f"# Feed points on the {LAYER} straps under bumps {BUMP_PITCH:g} um apart for each rail, {PAD:g} um pads")
    for rail in ("VDD", "VSS"):
        print(f"sources.{rail} = [")
        for x, y in points[rail]:
            print(f'  ["{LAYER}", {x:.3f}, {y:.3f}],')
        print("]")


if __name__ == "__main__":
    main()
