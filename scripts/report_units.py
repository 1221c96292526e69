#!/usr/bin/env python3
"""Unit of every cell of a layout's netlist."""

import collections
import fnmatch
import re
import sys

# Units by instance name, first match wins, after the group detector's pattern
UNITS = (
    ("clock tree", r"clkbuf_|clock_root|clockgate\$|sram_clock|clkload|cts_"),
    ("ingress west", r"u_ingress_dma\d|settings_west"),
    ("ingress east", r"u_ingress_mesh\d|settings_east"),
    ("request crossbar", r"u_req_xbar\."),
    ("acknowledge crossbar", r"u_ack_xbar\."),
    ("banks", r"u_bank\["),
    ("flush and events", r"u_flush\.|u_events\."),
    ("configuration and counter", r"u_config\.|u_counter\.|settings_|reset_pin_n|unit_rst_n|bank_rst_n"),
)
LARGEST_NET = 64
CLOCK_PINS = {"CLK", "clk", "rclk", "wclk", "GCLK"}


def unit_by_name(name, group_pattern):
    if fnmatch.fnmatchcase(name, group_pattern):
        return "group detector"
    for unit, pattern in UNITS:
        if re.match(pattern, name):
            return unit
    return None


def read_netlist(path):
    text = open(path).read()
    cells = {}
    nets = collections.defaultdict(list)
    clock_nets = set()
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
    for match in instance.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        name = name.lstrip("\\").strip()
        cells[name] = master
        for pin, net in connection.findall(body):
            net = net.strip()
            if not net or net.startswith("{") or "'" in net:
                continue
            net = net.lstrip("\\")
            nets[net].append(name)
            if pin in CLOCK_PINS:
                clock_nets.add(net)
    return cells, nets, clock_nets


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: report_units.py LAYOUT.v UNITS.tsv GROUP_PATTERN")
    netlist, output, group_pattern = sys.argv[1:4]
    cells, nets, clock_nets = read_netlist(netlist)
    unit = {name: unit_by_name(name, group_pattern) for name in cells}
    how = {name: "name" for name in cells if unit[name]}

    neighbours = collections.defaultdict(list)
    for net, members in nets.items():
        if net in clock_nets or len(members) > LARGEST_NET:
            continue
        for member in members:
            neighbours[member].append(members)

    # Synthesis and the layout's repairs leave most cells unnamed (_012345_, hold123, rebuffer45). Each of
    # those takes the unit that most of its neighbours have, over nets of at most LARGEST_NET pins that
    # are not clock nets, one ring of neighbours a pass.
    for _ in range(50):
        votes = {}
        for name in cells:
            if unit[name]:
                continue
            count = collections.Counter(unit[other] for members in neighbours[name] for other in members
                                        if other != name and unit[other])
            if count:
                votes[name] = count.most_common(1)[0][0]
        if not votes:
            break
        for name, chosen in votes.items():
            unit[name] = chosen
            how[name] = "nets"

    with open(output, "w") as out:
        for name in sorted(cells):
            out.write(f"{name}\t{unit[name] or 'other'}\t{how.get(name, 'none')}\n")
    totals = collections.Counter(unit[name] or "other" for name in cells)
    print("report_units: " + ", ".join(f"{name} {count}" for name, count in totals.most_common()))


if __name__ == "__main__":
    main()
