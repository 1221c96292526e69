#!/usr/bin/env python3
"""Where each unit's named cells stand in a layout, and which nets pull them.

usage: unit_sides.py LAYOUT.def [--pull UNIT] [--wires UNITS.tsv]

The named cells are the registers and clock gates, which keep their RTL names. The band ends and the
centre are those of the design plan: the west end lies over the west bank groups, the east end over the
east ones, and the centre over the spines.
"""

import collections
import re
import sys

UNITS = (
    ("settings_west", r"settings_west\["),
    ("settings_east", r"settings_east\["),
    ("ingress dma0", r"u_ingress_dma0\."),
    ("ingress dma1", r"u_ingress_dma1\."),
    ("ingress dma2", r"u_ingress_dma2\."),
    ("ingress dma3", r"u_ingress_dma3\."),
    ("ingress mesh0", r"u_ingress_mesh0\."),
    ("ingress mesh1", r"u_ingress_mesh1\."),
    ("ingress mesh2", r"u_ingress_mesh2\."),
    ("ingress mesh3", r"u_ingress_mesh3\."),
    ("configuration", r"u_config\."),
    ("counter", r"u_counter\."),
    ("group detector", r"u_group\."),
    ("request crossbar", r"u_req_xbar\."),
    ("acknowledge crossbar", r"u_ack_xbar\."),
    ("flush", r"u_flush\."),
    ("events", r"u_events\."),
    ("banks", r"u_bank\["),
)
BUFFERS = re.compile(r"^(BUF|INV|HB)")
BANK_MASTER = "fakeram_256x128"


def unit_of(name):
    for unit, pattern in UNITS:
        if re.match(pattern, name):
            return unit
    return None


def read_def(path):
    text = open(path).read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / dbu for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    cells = {}
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"^\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", section, re.M):
        name, master, x, y = match.groups()
        cells[name.replace("\\", "")] = (master, int(x) / dbu, int(y) / dbu)
    nets = {}
    section = text[text.index("\nNETS"):text.index("END NETS")]
    for block in section.split(";\n"):
        head = re.match(r"\s*- (\S+)", block)
        if not head:
            continue
        pins = re.findall(r"\( (\S+) (\S+) \)", block.split("+ ROUTED")[0])
        nets[head.group(1).replace("\\", "")] = [(inst.replace("\\", ""), pin) for inst, pin in pins]
    return die, cells, nets


def plan_zones(cells):
    # Bank rows and groups from the placed banks
    banks = [(x, y) for master, x, y in cells.values() if master == BANK_MASTER]
    xs = sorted(x for x, y in banks)
    ys = sorted(y for x, y in banks)
    low_banks = [x for x, y in banks if y == ys[0]]
    west_group = sorted(low_banks)[: len(low_banks) // 2]
    east_group = sorted(low_banks)[len(low_banks) // 2:]
    bank_width = 16.72
    bank_height = 84.0
    spine = (max(west_group) + bank_width, min(east_group))
    band = (ys[0] + bank_height, ys[-1])
    return spine, band, (xs[0], xs[-1] + bank_width)


def zone_of(x, spine):
    if x < spine[0]:
        return "west end"
    if x >= spine[1]:
        return "east end"
    return "centre"


OUTPUT_PINS = re.compile(r"^(Y|Q|QN|CON|SN|GCLK|H|L|rd_out.*)$")
ADDED = re.compile(r"^(rebuffer|load_slew|split|hold|input|output|wire|max_length|max_cap|clkbuf|clkload|sram_clock)")


def wires(def_path, units_path, cells):
    """Routed length of the signal nets by the unit of their driver, and the cells that the flow added."""
    unit_of = {}
    for line in open(units_path):
        name, unit = line.rstrip("\n").split("\t")[:2]
        unit_of[name.replace("\\", "")] = unit
    text = open(def_path).read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nNETS"):text.index("END NETS")]
    length = collections.Counter()
    count = collections.Counter()
    for block in section.split(";\n"):
        head = re.match(r"\s*- (\S+)", block)
        if not head or "+ ROUTED" not in block:
            continue
        parts = block.split("+ ROUTED")
        driver = None
        for inst, pin in re.findall(r"\( (\S+) (\S+) \)", parts[0]):
            if inst != "PIN" and OUTPUT_PINS.match(pin):
                driver = inst.replace("\\", "")
                break
        if driver is None:
            continue
        copy = re.match(r"(settings_west|settings_east)\[", driver)
        unit = copy.group(1) if copy else unit_of.get(driver, "other")
        total = 0
        for statement in re.split(r"\bNEW\b", parts[1]):
            previous = None
            for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", statement):
                if previous is None:
                    previous = (int(x), int(y))
                    continue
                point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
                total += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
                previous = point
        length[unit] += total / dbu
        count[unit] += 1
    print("\nrouted signal nets by the unit of their driver")
    for unit in sorted(length):
        print(f"WIRES {unit:28s} {count[unit]:7d} nets {length[unit]:11.1f} um")
    added = collections.Counter()
    for name in cells:
        match = ADDED.match(name)
        if match:
            added[match.group(1)] += 1
    print("\ncells added by placement, the clock tree and repair, by name")
    for kind in sorted(added):
        print(f"ADDED {kind:12s} {added[kind]:6d}")


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    die, cells, nets = read_def(sys.argv[1])
    spine, band, span = plan_zones(cells)
    centre_line = (die[0] + die[2]) / 2
    print(f"die {die[2]:.1f} x {die[3]:.1f} um, centre line x = {centre_line:.1f}, "
          f"centre from x = {spine[0]:.1f} to {spine[1]:.1f}, band from y = {band[0]:.1f} to {band[1]:.1f}")

    by_unit = collections.defaultdict(list)
    for name, (master, x, y) in cells.items():
        unit = unit_of(name)
        if unit:
            by_unit[unit].append((name, x, y))

    print(f"{'unit':22s} {'cells':>6s} {'west':>6s} {'east':>6s} {'w end':>6s} {'centre':>6s} {'e end':>6s}"
          f" {'mean x':>7s} {'mean y':>7s}")
    for unit, _ in UNITS:
        members = by_unit[unit]
        if not members:
            continue
        west = sum(1 for _, x, _ in members if x < centre_line)
        zones = collections.Counter(zone_of(x, spine) for _, x, _ in members)
        mean_x = sum(x for _, x, _ in members) / len(members)
        mean_y = sum(y for _, _, y in members) / len(members)
        print(f"{unit:22s} {len(members):6d} {west:6d} {len(members) - west:6d} {zones['west end']:6d}"
              f" {zones['centre']:6d} {zones['east end']:6d} {mean_x:7.1f} {mean_y:7.1f}")

    if "--wires" in sys.argv:
        wires(sys.argv[1], sys.argv[sys.argv.index("--wires") + 1], cells)

    if "--pull" not in sys.argv:
        return
    wanted = sys.argv[sys.argv.index("--pull") + 1]

    # Nets of each named cell, followed through buffers and inverters to the cells that use them
    pins_of = collections.defaultdict(list)
    for net, pins in nets.items():
        for inst, pin in pins:
            pins_of[inst].append(net)

    def reach(net, seen):
        found = []
        for inst, pin in nets.get(net, []):
            if inst == "PIN" or inst in seen:
                found.append(("port", pin)) if inst == "PIN" else None
                continue
            seen.add(inst)
            master = cells.get(inst, ("", 0, 0))[0]
            if BUFFERS.match(master):
                for other in pins_of[inst]:
                    if other != net:
                        found.extend(reach(other, seen))
            else:
                found.append((inst, pin))
        return found

    summary = collections.defaultdict(lambda: [0, 0, collections.Counter(), 0.0])
    for name, x, y in by_unit[wanted]:
        base = re.sub(r"\[\d+\]", "[]", name.split("$")[0])
        for net in pins_of[name]:
            if net.startswith("clk") or "clock" in net or net in ("scan_en",):
                continue
            others = reach(net, {name})
            if not others or len(others) > 64:
                continue
            xs = [cells[inst][1] for inst, _ in others if inst in cells] + [x]
            row = summary[base]
            row[0] += 1
            row[1] += len(others)
            row[3] += max(xs) - min(xs)
            for inst, _ in others:
                if inst == "port":
                    row[2]["port"] += 1
                else:
                    row[2][unit_of(inst) or "unnamed logic"] += 1
            summary[base] = row

    print(f"\nnets of {wanted}, by register, followed through buffers: nets, pins reached, mean x span, units reached")
    for base, (count, reached, units, span_sum) in sorted(summary.items(), key=lambda item: -item[1][1]):
        top = ", ".join(f"{unit} {n}" for unit, n in units.most_common(4))
        print(f"{base:50s} {count:5d} {reached:6d} {span_sum / count:7.1f}  {top}")


if __name__ == "__main__":
    main()
