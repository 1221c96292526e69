#!/usr/bin/env python3
"""Nets between the units and ingress stages of a layout, and their routed length.

usage: cut_table.py NAME=LAYOUT.def [NAME=LAYOUT.def ...] [--rows N]
       cut_table.py --stages STAGES.tsv LAYOUT.def

Registers, clock gates and tie cells keep their RTL names and take their stage from them. Every other
cell takes the stage of the registers that it feeds, where that is one stage, or else of those that feed
it. In an ingress, logic fed by the window bounds of a settings copy is the window comparators, and
logic fed by its granularity is the address map. Buffers count as wire, so a net runs from a cell's
output through any buffer tree to the cells that use it, and the routed length of each buffered piece
is shared equally among the stages that it reaches. Clock nets and the scan chain and enable pins are
left out. The first layout sets the order of the rows.
"""

import collections
import os
import re
import sys

LEF_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
LEF_FILES = ("asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x128.lef", "fakeregfile_64x64.lef",
             "fakeregfile_32x46.lef")
BANK_MASTER = "fakeram_256x128"
BANK_SIZE = (16.72, 84.0)

# Ingress registers by stage
INGRESS_STAGES = {
    "input FIFO": ("input_desc", "input_valid", "input_write_index", "input_read_index", "input_mask_index",
                   "index_busy", "req_ready", "accepted", "accepted_member", "outstanding", "taken"),
    "send entries": ("send_entry", "send_entry_bank", "send_entry_index", "send_entry_valid", "credit",
                     "lookup_count", "quiet", "cfg_valid", "cfg_pending", "cfg_write", "cfg_register",
                     "cfg_data", "cfg_source_tag"),
    "acknowledge store": ("store", "store_write", "store_read", "store_count"),
    "acknowledge output": ("head_ack", "skid", "skid_valid", "ack_valid"),
}
STAGE_OF_REGISTER = {register: stage for stage, registers in INGRESS_STAGES.items() for register in registers}
EDGE = {"dma": "DMA", "mesh": "mesh"}
SETTINGS_EDGE = {"west": "DMA", "east": "mesh"}

UNITS = (
    (r"u_req_xbar\.", "request crossbar"),
    (r"u_ack_xbar\.", "acknowledge crossbar"),
    (r"u_group\.", "group detector"),
    (r"u_config\.", "configuration"),
    (r"u_counter\.", "counter"),
    (r"u_bank\[", "banks"),
    (r"u_flush\.", "flush"),
    (r"u_events\.", "events"),
    (r"(reset_pin_n|unit_rst_n|bank_rst_n|settings_rst_n)\b", "reset"),
)
PORTS = ((r"dma\d_", "DMA pins"), (r"mesh\d_", "mesh pins"), (r"(log|evt)_", "south pins"),
         (r"(core_rst_n|scan_)", "north pins"))
SKIPPED_INPUTS = {"SI", "SE"}
CLOCK_INPUTS = {"CLK", "clk", "rclk", "wclk"}

# Settings bits, from the packed struct {armed, granularity, window_enable, window_base, window_limit}
GRANULARITY_BITS = range(324, 327)
WINDOW_BITS = range(0, 324)


def read_lef():
    masters = {}
    for name in LEF_FILES:
        master = None
        pin = None
        for line in open(os.path.join(LEF_DIR, name)):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = masters.setdefault(words[1], {"pins": {}, "block": False, "area": 0.0})
            elif master is None:
                continue
            elif words[0] == "CLASS" and words[1] == "BLOCK":
                master["block"] = True
            elif words[0] == "SIZE" and pin is None:
                master["area"] = float(words[1]) * float(words[3])
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin:
                master["pins"][pin] = words[1]
            elif words[0] == "USE" and pin and words[1] in ("POWER", "GROUND"):
                master["pins"].pop(pin, None)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    if not masters:
        sys.exit(f"cut_table: no cell read from {LEF_DIR}")
    return masters


def kind_of(master, info):
    if info["block"] or re.match(r"(DFF|SDF|ICG|DHL|DLL)", master):
        return "register"
    if re.match(r"(BUF|HB|INV|CKINV)", master):
        return "buffer"
    if re.match(r"TIE", master):
        return "tie"
    if not info["pins"]:
        return "none"
    return "logic"


def named_stage(name):
    """Stage of a cell from its RTL name as (unit, stage, port), or None."""
    match = re.match(r"u_ingress_((dma|mesh)\d)\.(\w+?)(\[|\$|\.|$)", name)
    if match:
        stage = STAGE_OF_REGISTER.get(match.group(3))
        return (EDGE[match.group(2)] + " ingress", stage, match.group(1)) if stage else None
    match = re.match(r"settings_(west|east)\[(\d+)\]", name)
    if match:
        return (SETTINGS_EDGE[match.group(1)] + " ingress", "settings copy", "")
    for pattern, unit in UNITS:
        if re.match(pattern, name):
            return (unit, "", "")
    return None


def port_stage(name):
    for pattern, stage in PORTS:
        if re.match(pattern, name):
            return (stage, "", "")
    return None


def read_def(path):
    cells = {}
    ports = {}
    nets = []
    dbu = 1000
    die = None
    section = None
    statement = []
    with open(path) as text:
        for line in text:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    dbu = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    die = [int(value) / dbu for value in re.findall(r"-?\d+", line)]
                elif line.startswith("COMPONENTS"):
                    section = "components"
                elif line.startswith("PINS"):
                    section = "pins"
                elif line.startswith("NETS"):
                    section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            body = "".join(statement)
            statement = []
            if section == "components":
                match = re.match(r"\s*- (\S+) (\S+)", body)
                place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", body)
                if match:
                    x, y = (int(place.group(1)) / dbu, int(place.group(2)) / dbu) if place else (None, None)
                    cells[match.group(1).replace("\\", "")] = (match.group(2), x, y)
            elif section == "pins":
                match = re.match(r"\s*- (\S+) .*?\+ DIRECTION (\w+)", body, re.S)
                if match and "+ SPECIAL" not in body:
                    ports[match.group(1).replace("\\", "")] = match.group(2)
            elif section == "nets":
                parts = body.split("+ ROUTED", 1)
                head = re.match(r"\s*- (\S+)", parts[0])
                pins = [(inst.replace("\\", ""), pin.replace("\\", ""))
                        for inst, pin in re.findall(r"\( (\S+) (\S+) \)", parts[0])]
                length = routed_length(parts[1]) / dbu if len(parts) > 1 else 0.0
                nets.append((head.group(1), pins, length))
    if not cells or not nets:
        sys.exit(f"cut_table: {path} has no cells or no nets")
    return die, cells, ports, nets


def routed_length(wiring):
    total = 0
    for piece in re.split(r"\bNEW\b", wiring):
        previous = None
        for x, y in re.findall(r"\( (\S+) (\S+)(?: -?\d+)? \)", piece.split("RECT")[0]):
            if previous is None:
                previous = (int(x), int(y))
                continue
            point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
            total += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
            previous = point
    return total


class Layout:
    def __init__(self, path, masters):
        self.die, self.cells, self.ports, nets = read_def(path)
        self.masters = masters
        self.kind = {}
        for name, (master, _, _) in self.cells.items():
            info = masters.get(master)
            self.kind[name] = kind_of(master, info) if info else "none"
        self.connect(nets)
        self.assign_stages()

    def direction(self, inst, pin):
        if inst == "PIN":
            return "OUTPUT" if self.ports.get(pin) == "INPUT" else "INPUT"
        info = self.masters.get(self.cells[inst][0]) if inst in self.cells else None
        return info["pins"].get(pin) if info else None

    def connect(self, nets):
        """Driver and used loads of every net; clock nets are dropped."""
        self.net_driver = {}
        self.net_loads = {}
        self.net_length = {}
        self.output_nets = collections.defaultdict(list)
        clock_seeds = []
        for name, pins, length in nets:
            driver = None
            loads = []
            for inst, pin in pins:
                direction = self.direction(inst, pin)
                if direction == "OUTPUT":
                    driver = (inst, pin)
                elif direction == "INPUT":
                    loads.append((inst, pin))
            if driver is None:
                continue
            self.net_driver[name] = driver
            self.net_loads[name] = loads
            self.net_length[name] = length
            self.output_nets[driver[0]].append(name)
            if driver == ("PIN", "core_clk"):
                clock_seeds.append(name)
        if not clock_seeds:
            sys.exit("cut_table: no net driven by core_clk")

        # Clock network: from core_clk through buffers, inverters and clock gates
        clock = set()
        queue = list(clock_seeds)
        while queue:
            net = queue.pop()
            if net in clock:
                continue
            clock.add(net)
            for inst, pin in self.net_loads[net]:
                if inst == "PIN":
                    continue
                gate = self.cells[inst][0].startswith("ICG") and pin == "CLK"
                if self.kind[inst] in ("buffer", "logic") or gate:
                    queue.extend(self.output_nets[inst])
        self.clock_nets = clock
        for net in clock:
            del self.net_driver[net]
        for net in list(self.net_loads):
            if net in clock:
                continue
            self.net_loads[net] = [(inst, pin) for inst, pin in self.net_loads[net]
                                   if not (pin in SKIPPED_INPUTS and inst != "PIN") and pin not in CLOCK_INPUTS]

    def final_loads(self, net):
        """Cells and ports that use a net, through buffers."""
        found = []
        stack = [net]
        while stack:
            current = stack.pop()
            for inst, pin in self.net_loads.get(current, []):
                if inst != "PIN" and self.kind[inst] == "buffer":
                    stack.extend(n for n in self.output_nets[inst] if n not in self.clock_nets)
                else:
                    found.append(inst if inst != "PIN" else "PIN:" + pin)
        return found

    def assign_stages(self):
        # Logical graph over cells that are not buffers
        self.input_of = collections.defaultdict(dict)
        for net, loads in self.net_loads.items():
            if net not in self.net_driver:
                continue
            for inst, pin in loads:
                if inst != "PIN":
                    self.input_of[inst][net] = (inst, pin)
        fanout = collections.defaultdict(set)
        fanin = collections.defaultdict(set)
        for net, (inst, pin) in self.net_driver.items():
            if inst != "PIN" and self.kind[inst] == "buffer":
                continue
            source = inst if inst != "PIN" else "PIN:" + pin
            for load in self.final_loads(net):
                fanout[source].add(load)
                fanin[load].add(source)
        self.fanout = fanout

        stage = {}
        for name, kind in self.kind.items():
            if kind in ("register", "tie"):
                found = named_stage(name)
                if found:
                    stage[name] = found
        for name in self.ports:
            found = port_stage(name)
            if found:
                stage["PIN:" + name] = found
        # Clock gates join the stage of most of the registers that they clock.
        for name, kind in self.kind.items():
            if kind == "register" and self.cells[name][0].startswith("ICG"):
                votes = collections.Counter()
                for net in self.output_nets[name]:
                    stack = [net]
                    while stack:
                        current = stack.pop()
                        for inst, pin in self.net_loads.get(current, []):
                            if inst == "PIN":
                                continue
                            if self.kind[inst] in ("buffer", "logic") or self.cells[inst][0].startswith("ICG"):
                                stack.extend(self.output_nets[inst])
                            elif inst in stage:
                                votes[stage[inst]] += 1
                if votes:
                    stage[name] = most(votes)

        # Settings bits that mark the comparators and the address map
        marks = {}
        for name in self.cells:
            match = re.match(r"settings_(west|east)\[(\d+)\]", name)
            if match:
                bit = int(match.group(2))
                marks[name] = "granularity" if bit in GRANULARITY_BITS else "window" if bit in WINDOW_BITS else None

        logic = [name for name, kind in self.kind.items() if kind in ("logic", "tie") and name not in stage]
        sinks = self.cone(logic, fanout, stage)
        fed = self.cone(logic, fanin, {name: mark for name, mark in marks.items() if mark})
        for name in logic:
            ports = {(found[0], found[2]) for found in sinks[name] if found[2]}
            if len(ports) != 1:
                continue
            (unit, port), = ports
            if "window" in fed[name]:
                stage[name] = (unit, "window comparators", port)
            elif "granularity" in fed[name]:
                stage[name] = (unit, "address map", port)

        # Logic that reads one stage of one port alone, as the multiplexer that hands a FIFO entry to the
        # group detector, stays with that stage where it has no more nets out than in, and otherwise goes
        # with what it feeds. Other logic goes with what it feeds, where that is one stage, or else with
        # what feeds it.
        logic = [name for name in logic if name not in stage]
        sinks = self.cone(logic, fanout, stage)
        sources = self.cone(logic, fanin, stage)
        readers = {name: next(iter(sources[name])) for name in logic
                   if len(sources[name]) == 1 and next(iter(sources[name]))[2]}
        for group in self.groups(readers, fanout, fanin):
            inputs = {other for name in group for other in fanin[name] if other not in group}
            outputs = {name for name in group if any(other not in group for other in fanout[name])}
            if len(outputs) <= len(inputs):
                for name in group:
                    stage[name] = readers[name]
        undecided = []
        for name in logic:
            if name in stage:
                continue
            if len(sinks[name]) == 1:
                stage[name] = next(iter(sinks[name]))
            elif len(sources[name]) == 1:
                stage[name] = next(iter(sources[name]))
            else:
                undecided.append(name)

        # The rest take the stage of most of their neighbours, one ring a pass.
        for _ in range(20):
            votes = {}
            for name in undecided:
                count = collections.Counter(stage[other] for other in fanout[name] | fanin[name] if other in stage)
                if count:
                    votes[name] = most(count)
            if not votes:
                break
            for name, chosen in votes.items():
                stage[name] = chosen
            undecided = [name for name in undecided if name not in stage]
        self.stage = {name: found[:2] for name, found in stage.items()}

    def groups(self, readers, fanout, fanin):
        """Connected groups of cells that read the same stage."""
        seen = set()
        for start in readers:
            if start in seen:
                continue
            group = {start}
            stack = [start]
            while stack:
                name = stack.pop()
                for other in fanout[name] | fanin[name]:
                    if other in readers and other not in group and readers[other] == readers[start]:
                        group.add(other)
                        stack.append(other)
            seen |= group
            yield group

    def cone(self, names, graph, labels):
        """Labels reached from each cell through logic, stopping at labelled cells."""
        reach = {}
        for start in names:
            if start in reach:
                continue
            stack = [(start, False)]
            while stack:
                node, done = stack.pop()
                if done:
                    found = set()
                    for other in graph[node]:
                        if other in labels:
                            found.add(labels[other])
                        elif other in reach:
                            found |= reach[other]
                    reach[node] = frozenset(found)
                    continue
                if node in reach:
                    continue
                reach[node] = frozenset()
                stack.append((node, True))
                for other in graph[node]:
                    if other not in labels and other not in reach and self.kind.get(other) in ("logic", "tie"):
                        stack.append((other, False))
        return reach

    def cuts(self):
        """Nets and routed length between each pair of stages, in either direction."""
        count = collections.Counter()
        length = collections.Counter()
        for net, (inst, pin) in self.net_driver.items():
            if inst != "PIN" and self.kind[inst] == "buffer":
                continue
            source = inst if inst != "PIN" else "PIN:" + pin
            if source not in self.stage:
                continue
            start = self.stage[source]
            reached = self.tree_length(net, start, length)
            for stage in reached:
                count[pair(start, stage)] += 1
        return count, length

    def tree_length(self, net, start, length):
        """Stages that a net reaches through buffers; adds each piece's length to its pairs."""
        reached = set()
        for inst, pin in self.net_loads.get(net, []):
            load = "PIN:" + pin if inst == "PIN" else inst
            if inst != "PIN" and self.kind[inst] == "buffer":
                for out in self.output_nets[inst]:
                    if out not in self.clock_nets:
                        reached |= self.tree_length(out, start, length)
            elif load in self.stage:
                reached.add(self.stage[load])
        for stage in reached:
            length[pair(start, stage)] += self.net_length[net] / len(reached)
        return reached

    def zones(self):
        """Band ends, centre and spines from the placed banks, as {x: (west, east), y: (south, north)}."""
        banks = [(x, y) for master, x, y in self.cells.values() if master == BANK_MASTER]
        ys = sorted(y for _, y in banks)
        middle = (self.die[0] + self.die[2]) / 2
        west = max(x for x, _ in banks if x < middle) + BANK_SIZE[0]
        east = min(x for x, _ in banks if x > middle)
        return (west, east), (ys[0] + BANK_SIZE[1], ys[-1])

    def places(self):
        """Cells, area, mean place and count in each part of the die, by stage."""
        (west, east), (south, north) = self.zones()
        rows = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, collections.Counter()])
        for name, found in self.stage.items():
            if name.startswith("PIN:") or name not in self.cells:
                continue
            master, x, y = self.cells[name]
            row = rows[found]
            row[0] += 1
            row[1] += x
            row[2] += y
            row[3] += self.masters[master]["area"]
            if y < south:
                part = "south"
            elif y > north:
                part = "north"
            else:
                part = "west end" if x < west else "east end" if x > east else "centre"
            row[4][part] += 1
        return rows

    def cell_stages(self):
        """Stage of every cell, buffers with the cell or port that drives them."""
        found = {}
        for name, kind in self.kind.items():
            if name in self.stage:
                found[name] = self.stage[name]
            elif kind == "buffer":
                source = name
                for _ in range(100):
                    inputs = [net for net in self.input_of.get(source, {}) if net in self.net_driver]
                    if not inputs:
                        break
                    inst, pin = self.net_driver[inputs[0]]
                    source = "PIN:" + pin if inst == "PIN" else inst
                    if source in self.stage:
                        found[name] = self.stage[source]
                        break
                    if inst == "PIN" or self.kind[inst] != "buffer":
                        break
        return found


def most(votes):
    """The choice with the most votes, the first in order on a tie, so that runs agree."""
    return min(votes.items(), key=lambda item: (-item[1], item[0]))[0]


def pair(first, second):
    return tuple(sorted((first, second)))


def label(stage):
    return f"{stage[0]}, {stage[1]}" if stage[1] else stage[0]


def write_stages(path, out):
    layout = Layout(path, read_lef())
    found = layout.cell_stages()
    with open(out, "w") as file:
        for name in sorted(found):
            unit, stage = found[name]
            file.write(f"{name}\t{unit}\t{stage}\n")
    totals = collections.Counter(label(stage) for stage in found.values())
    print(f"cut_table: {len(found)} cells of {path} staged into {out}")
    for name, count in sorted(totals.items()):
        print(f"  {name:40s} {count:6d}")


def main():
    if "--stages" in sys.argv:
        index = sys.argv.index("--stages")
        write_stages(sys.argv[index + 2], sys.argv[index + 1])
        return
    layouts = [arg.split("=", 1) for arg in sys.argv[1:] if "=" in arg and not arg.startswith("--")]
    if not layouts:
        sys.exit(__doc__)
    rows = int(sys.argv[sys.argv.index("--rows") + 1]) if "--rows" in sys.argv else 60
    masters = read_lef()
    results = []
    for name, path in layouts:
        layout = Layout(path, masters)
        count, length = layout.cuts()
        results.append((name, layout, count, length))
        unassigned = sum(1 for n, k in layout.kind.items() if k in ("logic", "tie") and n not in layout.stage)
        print(f"cut_table: {name} from {path}: {len(layout.stage)} cells and ports staged, "
              f"{unassigned} logic cells without a stage, {len(layout.clock_nets)} clock nets left out")

    # Cuts, in the order of the first layout's length
    first = results[0]
    order = sorted(set().union(*(r[2] for r in results)), key=lambda key: -first[3][key])
    header = ["From", "To"] + [f"{name} {what}" for name, *_ in results for what in ("nets", "um", "um/net")]
    table = []
    for key in order[:rows]:
        line = [label(key[0]), label(key[1])]
        for _, _, count, length in results:
            nets = count[key]
            line += [f"{nets:,}", f"{length[key]:,.0f}", f"{length[key] / nets:.1f}" if nets else "-"]
        table.append(line)
    total = ["all", ""]
    for _, _, count, length in results:
        total += [f"{sum(count.values()):,}", f"{sum(length.values()):,.0f}", ""]
    table.append(total)
    print_table("Cuts", header, table)

    # Places of the stages
    header = ["Stage"] + [f"{name} {what}" for name, *_ in results
                          for what in ("cells", "um2", "x", "y", "west", "centre", "east", "spines")]
    places = [r[1].places() for r in results]
    stages = sorted(set().union(*(p.keys() for p in places)))
    table = []
    for stage in stages:
        if stage[0].endswith("pins"):
            continue
        line = [label(stage)]
        for rows_of in places:
            cells, x_sum, y_sum, area, parts = rows_of.get(stage, [0, 0.0, 0.0, 0.0, collections.Counter()])
            if cells:
                line += [f"{cells:,}", f"{area:,.0f}", f"{x_sum / cells:.0f}", f"{y_sum / cells:.0f}",
                         f"{parts['west end']:,}", f"{parts['centre']:,}", f"{parts['east end']:,}",
                         f"{parts['north'] + parts['south']:,}"]
            else:
                line += ["-"] * 8
        table.append(line)
    print_table("Stages", header, table)

def print_table(title, header, table):
    widths = [max(len(str(row[i])) for row in [header] + table) for i in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    print(f"\n{title}\n")
    print(rule)
    print(" ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip())
    print(rule)
    for row in table:
        print(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
