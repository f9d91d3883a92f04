#!/usr/bin/env python3
# ============================================================================
# check_pins.py
# Pins of the abstract, GDS, netlist and timing views
# ============================================================================
"""Usage: check_pins.py LEF GDS NETLIST ORDER LIBERTY...

The abstract, the GDS's top-cell labels, the netlist's top module and every
Liberty view must name the same signal pins, and the abstract and the GDS
the same supply pins. In the abstract, signal pins lie on M1 to M7 and
supply pins on M8 and M9 only, M1 to M7 are obstructed over the whole block
and M8 and M9 not at all, and the pins on the south edge, west to east,
follow ORDER. Every other signal pin lies on the north edge. Exit status 1
on any miss.
"""

import re
import subprocess
import sys
import tempfile
from pathlib import Path

DESIGN = "aydin_gcm"
SIGNAL_LAYERS = {f"M{n}" for n in range(1, 8)}
SUPPLY_LAYERS = {"M8", "M9"}
SHOWN = 5

misses = []


def miss(text):
    misses.append(text)
    print(f"check_pins: MISS {text}")


def compare(name_a, pins_a, name_b, pins_b, what):
    only_a = sorted(pins_a - pins_b)
    only_b = sorted(pins_b - pins_a)
    if only_a:
        miss(f"{len(only_a)} {what} in {name_a} and not in {name_b}: {' '.join(only_a[:SHOWN])}")
    if only_b:
        miss(f"{len(only_b)} {what} in {name_b} and not in {name_a}: {' '.join(only_b[:SHOWN])}")


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_lef(path):
    size = None
    pins = {}
    obstructions = {}
    pin = None
    layer = None
    in_obstruction = False
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"use": "SIGNAL", "rects": []}
            pins[words[1]] = pin
        elif words[0] == "USE" and pin is not None:
            pin["use"] = words[1]
        elif words[0] == "OBS":
            in_obstruction = True
            pin = None
        elif words[0] == "END" and len(words) == 1 and in_obstruction:
            in_obstruction = False
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            box = tuple(float(value) for value in words[1:5])
            if in_obstruction:
                obstructions.setdefault(layer, []).append(box)
            elif pin is not None:
                pin["rects"].append((layer, box))
    if size is None or not pins:
        raise SystemExit(f"check_pins: FAIL, no SIZE or no PIN read from {path}")
    return size, pins, obstructions


def read_gds(path):
    with tempfile.TemporaryDirectory() as folder:
        listing = Path(folder) / "labels.txt"
        script = Path(__file__).with_name("gds_labels.py")
        result = subprocess.run(["klayout", "-b", "-r", str(script), "-rd", f"gds={path}",
                                 "-rd", f"out={listing}"], capture_output=True, text=True)
        if result.returncode != 0 or not listing.exists():
            raise SystemExit(f"check_pins: FAIL, KLayout read no labels from {path}\n{result.stderr}")
        lines = listing.read_text().splitlines()
    top = lines[0].split()[-1]
    if top != DESIGN:
        miss(f"GDS top cell is {top}, not {DESIGN}")
    return {line.split()[0] for line in lines[1:]}


def read_netlist(path):
    text = Path(path).read_text()
    start = re.search(rf"^module\s+{DESIGN}\b", text, re.M)
    if not start:
        raise SystemExit(f"check_pins: FAIL, no module {DESIGN} in {path}")
    end = text.find("endmodule", start.start())
    pins = set()
    pattern = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", re.M)
    for match in pattern.finditer(text, start.start(), end):
        _, high, low, names = match.groups()
        for name in (name.strip() for name in names.split(",")):
            if high is None:
                pins.add(name)
            else:
                top, bottom = sorted((int(high), int(low)), reverse=True)
                pins.update(f"{name}[{bit}]" for bit in range(bottom, top + 1))
    if not pins:
        raise SystemExit(f"check_pins: FAIL, no port read from module {DESIGN} in {path}")
    return pins


def read_liberty(path):
    text = Path(path).read_text()
    cell = re.search(rf'cell\s*\(\s*"?{DESIGN}"?\s*\)', text)
    if not cell:
        raise SystemExit(f"check_pins: FAIL, no cell {DESIGN} in {path}")
    pins = set(re.findall(r'\bpin\s*\(\s*"?([^")]+?)"?\s*\)', text[cell.end():]))
    if not pins:
        raise SystemExit(f"check_pins: FAIL, no pin read from {path}")
    return pins


def read_order(path):
    return [line.strip() for line in Path(path).read_text().splitlines()
            if line.strip() and not line.startswith("#")]


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def main():
    if len(sys.argv) < 6:
        raise SystemExit(__doc__)
    lef_path, gds_path, netlist_path, order_path = sys.argv[1:5]
    liberty_paths = sys.argv[5:]

    (width, height), lef_pins, obstructions = read_lef(lef_path)
    supplies = {name for name, pin in lef_pins.items() if pin["use"] in ("POWER", "GROUND")}
    signals = set(lef_pins) - supplies
    if not supplies:
        miss("the abstract has no supply pin")

    # Layers of the abstract
    for name in sorted(signals):
        layers = {layer for layer, _ in lef_pins[name]["rects"]}
        if not layers or not layers <= SIGNAL_LAYERS:
            miss(f"signal pin {name} on {' '.join(sorted(layers)) or 'no layer'}")
    for name in sorted(supplies):
        layers = {layer for layer, _ in lef_pins[name]["rects"]}
        if layers != SUPPLY_LAYERS:
            miss(f"supply pin {name} on {' '.join(sorted(layers)) or 'no layer'}, not M8 and M9")
    whole = (0.0, 0.0, width, height)
    for layer in sorted(SIGNAL_LAYERS):
        if whole not in obstructions.get(layer, []):
            miss(f"{layer} is not obstructed over the whole block")
    for layer in sorted(SUPPLY_LAYERS & set(obstructions)):
        miss(f"{layer} is obstructed, so the top cannot join the supply straps")

    # Edges and south order
    south = []
    for name in signals:
        boxes = [box for _, box in lef_pins[name]["rects"]]
        if boxes and all(box[1] == 0.0 for box in boxes):
            south.append((min(box[0] for box in boxes), name))
        elif not boxes or not all(box[3] == height for box in boxes):
            miss(f"signal pin {name} lies on neither the south nor the north edge")
    south_names = [name for _, name in sorted(south)]
    order = read_order(order_path)
    if south_names != order:
        first = next((i for i, (a, b) in enumerate(zip(south_names, order)) if a != b),
                     min(len(south_names), len(order)))
        seen = south_names[first] if first < len(south_names) else "nothing"
        wanted = order[first] if first < len(order) else "nothing"
        miss(f"south edge differs from {order_path} at position {first + 1}: "
             f"{seen} where the order has {wanted} ({len(south_names)} pins against {len(order)})")

    # Pin names of every view
    gds_labels = read_gds(gds_path)
    compare("the abstract", set(lef_pins), "the GDS", gds_labels, "pins")
    compare("the abstract", signals, "the netlist", read_netlist(netlist_path) - supplies, "signal pins")
    for path in liberty_paths:
        compare("the abstract", signals, Path(path).name, read_liberty(path) - supplies, "signal pins")

    summary = (f"{len(signals)} signal and {len(supplies)} supply pins, {len(south_names)} on the south edge, "
               f"in the abstract, the GDS, the netlist and {len(liberty_paths)} timing views")
    if misses:
        print(f"check_pins: FAIL, {len(misses)} misses; {summary}")
        return 1
    print(f"check_pins: PASS, {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
