#!/usr/bin/env python3
"""Pin order of the final layout, checked against the abstract of the hand-off."""

import csv
import re
import sys

EDGE_ORDER = ("north", "west", "south", "east")


def transform(x, y, orient):
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }[orient]


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    section = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S)
    pins = {}
    if section is None:
        return units, die, pins
    for block in re.split(r"\n\s*- ", "\n" + section.group(1))[1:]:
        name = block.split()[0]
        direction = re.search(r"\+ DIRECTION (\S+)", block)
        shapes = set()
        for port in re.split(r"\+ PORT", block)[1:] or [block]:
            placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if placed is None:
                continue
            origin_x, origin_y, orient = int(placed.group(1)), int(placed.group(2)), placed.group(3)
            for layer, x1, y1, x2, y2 in re.findall(
                    r"\+ LAYER (\S+)(?: \+ \S+ \S+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                corners = [transform(int(x), int(y), orient) for x, y in ((x1, y1), (x2, y2))]
                xs = sorted(origin_x + c[0] for c in corners)
                ys = sorted(origin_y + c[1] for c in corners)
                shapes.add((layer, xs[0], ys[0], xs[1], ys[1]))
        pins[name] = {"direction": direction.group(1) if direction else "", "shapes": shapes}
    return units, die, pins


def read_lef(path, units):
    pins = {}
    origin = (0.0, 0.0)
    pin = None
    layer = None
    in_obs = False
    for raw in open(path):
        line = raw.split("#")[0].strip()
        if not line:
            continue
        words = line.replace(";", " ").split()
        if words[0] == "ORIGIN" and pin is None:
            origin = (float(words[1]), float(words[2]))
        elif words[0] == "PIN" and not in_obs:
            pin = words[1]
            pins[pin] = {"direction": "", "shapes": set()}
        elif words[0] == "OBS":
            in_obs = True
        elif words[0] == "END" and len(words) > 1 and pin is not None and words[1] == pin:
            pin = None
        elif words[0] == "END" and len(words) == 1 and in_obs:
            in_obs = False
        elif pin is not None and words[0] == "DIRECTION":
            pins[pin]["direction"] = words[1]
        elif pin is not None and words[0] == "LAYER":
            layer = words[1]
        elif pin is not None and words[0] == "RECT":
            values = [float(v) for v in words[-4:]]
            x1, y1, x2, y2 = (round((v + origin[i % 2]) * units) for i, v in enumerate(values))
            pins[pin]["shapes"].add((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    return pins


def edge_of(shapes, die):
    layer, x1, y1, x2, y2 = min(shapes)
    x, y = (x1 + x2) / 2, (y1 + y2) / 2
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    edge = min(distances, key=distances.get)
    return edge, layer, x, y


def split_name(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def interface_of(port):
    match = re.match(r"(dma\d+|mesh\d+|log|evt)_", port)
    return match.group(1) if match else port


def runs_along(rows):
    """Consecutive bits of one port, in either direction, collapse to PORT[first:last]."""
    runs = []
    for row in rows:
        if runs and runs[-1]["port"] == row["port"] and row["bit"] is not None:
            step = row["bit"] - runs[-1]["last"]
            if abs(step) == 1 and runs[-1]["step"] in (0, step):
                runs[-1].update(last=row["bit"], step=step)
                continue
        runs.append({"port": row["port"], "first": row["bit"], "last": row["bit"], "step": 0})
    text = []
    for run in runs:
        port = run["port"]
        short = port.split("_", 1)[1] if interface_of(port) != port else port
        if run["first"] is None:
            text.append(short)
        elif run["first"] == run["last"]:
            text.append(f"{short}[{run['first']}]")
        else:
            text.append(f"{short}[{run['first']}:{run['last']}]")
    return ", ".join(text)


def main():
    if len(sys.argv) < 6:
        sys.exit("usage: report_pins.py LAYOUT.def VIEW.lef CSV RST \"STAMP\"")
    def_path, lef_path, csv_path, rst_path, stamp = sys.argv[1:6]
    units, die, layout = read_def(def_path)
    view = read_lef(lef_path, units)

    # Check against the abstract
    failures = []
    for name in sorted(set(layout) - set(view)):
        failures.append(f"FAIL pin {name} is in the layout but not in {lef_path}")
    for name in sorted(set(view) - set(layout)):
        failures.append(f"FAIL pin {name} is in {lef_path} but not in the layout")
    for name in sorted(set(layout) & set(view)):
        if layout[name]["shapes"] != view[name]["shapes"]:
            have = sorted(view[name]["shapes"])[:2]
            want = sorted(layout[name]["shapes"])[:2]
            failures.append(f"FAIL pin {name} differs: layout {want} against view {have} (nm)")
        elif layout[name]["direction"] != view[name]["direction"]:
            failures.append(f"FAIL pin {name} is {layout[name]['direction']} in the layout and "
                            f"{view[name]['direction']} in the view")
    if not layout:
        failures.append(f"FAIL no pins in {def_path}")

    # Pins by edge, in order: west and east from north to south, north and south from west to east
    rows = []
    supplies = []
    for name, pin in layout.items():
        if not pin["shapes"]:
            failures.append(f"FAIL pin {name} has no shape in the layout")
            continue
        if len({shape[0] for shape in pin["shapes"]}) == 1 and len(pin["shapes"]) > 1:
            supplies.append((name, min(pin["shapes"])[0], len(pin["shapes"])))
            continue
        edge, layer, x, y = edge_of(pin["shapes"], die)
        port, bit = split_name(name)
        rows.append({"edge": edge, "pin": name, "port": port, "bit": bit, "direction": pin["direction"],
                     "layer": layer, "x": x / units, "y": y / units})
    along = {"west": lambda r: -r["y"], "east": lambda r: -r["y"], "north": lambda r: r["x"],
             "south": lambda r: r["x"]}
    ordered = []
    for edge in EDGE_ORDER:
        on_edge = sorted((r for r in rows if r["edge"] == edge), key=along[edge])
        for index, row in enumerate(on_edge, 1):
            row["order"] = index
        ordered.extend(on_edge)

    with open(csv_path, "w", newline="") as out:
        out.write(f"# generated by scripts/report_pins.py from {stamp}\n")
        writer = csv.writer(out)
        writer.writerow(["edge", "order", "pin", "port", "bit", "direction", "layer", "x_um", "y_um"])
        for row in ordered:
            writer.writerow([row["edge"], row["order"], row["pin"], row["port"],
                             "" if row["bit"] is None else row["bit"], row["direction"], row["layer"],
                             f"{row['x']:.3f}", f"{row['y']:.3f}"])

    with open(rst_path, "w") as out:
        out.write(f".. generated by scripts/report_pins.py from {stamp}\n\n")
        out.write(".. list-table::\n   :header-rows: 1\n\n")
        out.write("   * - Edge\n     - Interface\n     - Pins\n     - Layer\n     - Span (um)\n"
                  "     - Order along the edge\n")
        for edge in EDGE_ORDER:
            on_edge = [r for r in ordered if r["edge"] == edge]
            groups = []
            for row in on_edge:
                key = "north" if edge == "north" else interface_of(row["port"])
                if groups and groups[-1][0] == key:
                    groups[-1][1].append(row)
                else:
                    groups.append([key, [row]])
            for key, members in groups:
                coordinate = "x" if edge in ("north", "south") else "y"
                low = min(r[coordinate] for r in members)
                high = max(r[coordinate] for r in members)
                layers = "/".join(sorted({r["layer"] for r in members}))
                name = "clock, reset and scan" if key == "north" else key
                out.write(f"   * - {edge}\n     - {name}\n     - {len(members)}\n     - {layers}\n"
                          f"     - {coordinate} {low:.1f} to {high:.1f}\n     - {runs_along(members)}\n")
        out.write("\n")
        for name, layer, count in sorted(supplies):
            out.write(f"The supply pin ``{name}`` is {count} straps on {layer} over the whole block.\n")
        out.write("\n")
        if failures:
            out.write(f"The abstract ``{lef_path}`` does not match the layout: {len(failures)} faults.\n")
        else:
            out.write(f"The abstract LEF of the hand-off holds the same {len(layout)} pins, with the same shapes "
                      f"on the same layers.\n")

    for line in failures[:40]:
        print(line)
    if failures:
        print(f"PINS FAIL {len(failures)} faults")
        sys.exit(1)
    print(f"PINS PASS {len(layout)} pins, {len(rows)} signal pins in order")


if __name__ == "__main__":
    main()
