#!/usr/bin/env python3
# ============================================================================
# eco_estimate.py
# Size of the ECO estimated from the two synthesized netlists
# ============================================================================
# Usage: eco_estimate.py FROZEN.json PATCHED.json CONES.txt
#
# Cells added are the copied cells, the new registers and one tie cell for
# each constant input. Cells removed are the frozen cells that drive only
# the moved endpoints, swept as the ECO sweeps them. Nets rerouted are the
# new nets, the frozen nets that gain or lose a load, and the clock, scan
# enable and chain nets of each new register.
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_cones import Netlist, register_base  # noqa: E402


def main():
    frozen = Netlist(sys.argv[1])
    patched = Netlist(sys.argv[2])
    changed = set()
    new_registers = 0
    for line in open(sys.argv[3]):
        match = re.match(r"^\s+changed (\S+) (\S+) (\S*) (\d+)", line)
        if match:
            kind, name, pin, index = match.groups()
            changed.add((kind, name, pin, int(index)))
        elif re.match(r"^\s+new register ", line):
            new_registers += 1

    # copied cells and their nets
    patched_points = patched.endpoints()
    cells = set()
    for key in changed:
        patched.cone(patched_points[key], cells)
    constants = 0
    leaf_nets = set()
    for name in cells:
        cell = patched.cells[name]
        for pin, bits in cell["connections"].items():
            if cell["port_directions"][pin] == "output":
                continue
            leaf = patched.leaf(bits[0])
            if leaf is None:
                continue
            if leaf.startswith("const:"):
                constants += 1
            else:
                leaf_nets.add(leaf)
    new_nets = sum(len(bits) for name in cells
                   for pin, bits in patched.cells[name]["connections"].items()
                   if patched.cells[name]["port_directions"][pin] == "output")

    # frozen sweep from the moved endpoints
    loads = Counter()
    for cell in frozen.cells.values():
        for pin, bits in cell["connections"].items():
            if cell["port_directions"][pin] != "output":
                loads.update(b for b in bits if isinstance(b, int))
    for port in frozen.ports.values():
        if port["direction"] == "output":
            loads.update(b for b in port["bits"] if isinstance(b, int))
    frozen_points = frozen.endpoints()
    pending = []
    for key in changed:
        if key in frozen_points:
            bit = frozen_points[key]
            loads[bit] -= 1
            pending.append(bit)
    removed = set()
    losing = set()
    while pending:
        bit = pending.pop()
        if not isinstance(bit, int):
            continue
        losing.add(bit)
        if loads[bit] > 0:
            continue
        source = frozen.driver.get(bit)
        if source is None or source[0] != "cell" or source[1] in removed:
            continue
        cell = frozen.cells[source[1]]
        if frozen.is_boundary(cell) and not cell["type"].startswith("TIE"):
            continue
        outputs = [b for p, bits in cell["connections"].items()
                   if cell["port_directions"][p] == "output" for b in bits]
        if any(loads[b] > 0 for b in outputs):
            continue
        removed.add(source[1])
        for pin, bits in cell["connections"].items():
            if cell["port_directions"][pin] != "output":
                for b in bits:
                    loads[b] -= 1
                    pending.append(b)
    surviving = sum(1 for bit in losing if loads[bit] > 0)

    added = len(cells) + new_registers + constants
    nets = new_nets + new_registers + constants + len(leaf_nets) + surviving + 4 * new_registers
    print("eco_estimate: cells added %d (%d copied, %d registers, %d ties)"
          % (added, len(cells), new_registers, constants))
    print("eco_estimate: cells removed %d" % len(removed))
    print("eco_estimate: nets rerouted %d (%d new, %d frozen nets gaining loads, %d losing loads, "
          "%d clock, scan enable and chain nets)"
          % (nets, new_nets + new_registers + constants, len(leaf_nets), surviving, 4 * new_registers))


if __name__ == "__main__":
    main()
