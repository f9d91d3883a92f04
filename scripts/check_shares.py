#!/usr/bin/env python3
# ============================================================================
# check_shares.py
# Share separation and single mask use on a netlist
# ============================================================================
"""Usage: check_shares.py NETLIST.json RULES [--report FILE]

NETLIST.json is a flattened Yosys JSON netlist (generic gates or kit cells).
RULES lists the register groups that hold shares, the mask registers and
their consumers, and the registers allowed to combine shares. See
scripts/share_rules.txt for the format.
"""

import json
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(
    r"^\$_(?:S?DFF|DFFE|SDFF|SDFFE|SDFFCE|ALDFF|DFFSR|DFFSRE|DLATCH|SR)\w*$"
    r"|^\$(?:dff|adff|sdff|dffe|adffe|sdffe|sdffce|dlatch|aldff)$"
    r"|^(?:DFF|SDF|DHL|DLL|ICG|ASYNC)\w*_ASAP7_75t_\w+$"
    r"|^fakeram\w*$")
OUTPUT_PINS = {"Q", "QN", "GCLK", "rd_out", "Y", "CON", "SN"}

# Functional mode holds the scan enable low, so a scan flop's scan input
# reads nothing there.
SCAN_INPUTS = {"SI", "SE"}


def is_scan_input(cell, pin):
    return cell["type"].startswith("SDF") and pin in SCAN_INPUTS


# A lockup latch passes the chain from one clock to the other and feeds,
# through buffers at most, only the next flop's scan input, so in functional
# mode it consumes nothing.
def is_scan_latch(cell, outputs, readers, sequential):
    if not cell["type"].startswith("DLL"):
        return False
    stack = [bit for _, bit in outputs]
    seen = set()
    while stack:
        bit = stack.pop()
        if bit in seen:
            continue
        seen.add(bit)
        for reader in readers.get(bit, ()):
            seq, _, _, reader_outputs = sequential[reader]
            if seq:
                return False
            stack.extend(bit for _, bit in reader_outputs)
    return True


# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------

def read_rules(path):
    rules = {"group": [], "mask": [], "consumer": [], "allow": []}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.split()
            kind = words[0]
            if kind == "group" and len(words) == 4:
                # group NAME SHARES REGEX, the regex's first group giving the share index
                pattern = re.compile(words[3])
                if pattern.groups != 1:
                    sys.exit(f"FAIL: {path}:{number}: a group regex needs one capture for the share index")
                rules["group"].append((words[1], int(words[2]), pattern))
            elif kind == "mask" and len(words) == 2:
                rules["mask"].append(re.compile(words[1]))
            elif kind == "consumer" and len(words) == 3:
                rules["consumer"].append((words[1], re.compile(words[2])))
            elif kind == "allow" and len(words) == 3:
                rules["allow"].append((words[1], re.compile(words[2])))
            else:
                sys.exit(f"FAIL: {path}:{number}: cannot read rule: {line}")
    for kind in ("group", "mask", "consumer"):
        if not rules[kind]:
            sys.exit(f"FAIL: {path}: no '{kind}' rule")
    return rules


# ----------------------------------------------------------------------------
# Netlist graph
# ----------------------------------------------------------------------------

def load(path):
    with open(path) as handle:
        design = json.load(handle)
    tops = [name for name, module in design["modules"].items()
            if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        sys.exit(f"FAIL: {path}: expected one top module, found {tops}")
    module = design["modules"][tops[0]]

    # The layout writes hierarchical names with slashes, and synthesis with
    # dots. The rules use dots.
    module["netnames"] = {name.replace("/", "."): net for name, net in module["netnames"].items()}
    module["cells"] = {name.replace("/", "."): cell for name, cell in module["cells"].items()}

    names = defaultdict(list)
    for name, net in sorted(module["netnames"].items()):
        if net.get("hide_name", 0):
            continue
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, str):
                continue
            label = name if len(net["bits"]) == 1 else f"{name}[{index + net.get('offset', 0)}]"
            names[bit].append(label)

    drivers = {}
    readers = defaultdict(list)
    sequential = {}
    for cell_name, cell in module["cells"].items():
        directions = cell.get("port_directions", {})
        seq = bool(SEQUENTIAL.match(cell["type"]))
        inputs, outputs = [], []
        for pin, bits in cell["connections"].items():
            direction = directions.get(pin)
            if direction is None:
                direction = "output" if pin in OUTPUT_PINS else "input"
            for bit in bits:
                if isinstance(bit, str):
                    continue
                (outputs if direction == "output" else inputs).append((pin, bit))
        for pin, bit in outputs:
            drivers[bit] = cell_name
        for pin, bit in inputs:
            if not is_scan_input(cell, pin):
                readers[bit].append(cell_name)
        sequential[cell_name] = (seq, cell, inputs, outputs)
    return module, names, drivers, readers, sequential


def source_labels(cell_name, names, sequential):
    """Every name of the nets that a register or macro drives, its own first."""
    _, cell, _, outputs = sequential[cell_name]
    labels = [label for pin, bit in outputs for label in names.get(bit, ())]
    labels.sort(key=lambda label: (label.count("."), label))
    # a mapped flop keeps the register's name in its instance name
    own = re.sub(r"\$_\w+_$|\$\w+\$.*$", "", cell_name.lstrip("\\"))
    if own and not own.startswith("$") and not re.fullmatch(r"(?:.*\.)?_\d+_", own):
        labels.insert(0, own)
    return labels or [cell_name]


def first_match(labels, pattern):
    for label in labels:
        match = pattern.search(label)
        if match:
            return match
    return None


def cone_sources(start_bits, drivers, sequential, cache):
    """Sequential cells and ports that reach the given bits through logic."""
    found = set()
    stack = list(start_bits)
    seen = set()
    while stack:
        bit = stack.pop()
        if bit in seen:
            continue
        seen.add(bit)
        driver = drivers.get(bit)
        if driver is None:
            continue
        seq, _, inputs, _ = sequential[driver]
        if seq:
            found.add(driver)
            continue
        if driver in cache:
            found |= cache[driver]
            continue
        stack.extend(bit for _, bit in inputs)
    return found


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def main(argv):
    if len(argv) < 3:
        sys.exit(__doc__)
    module, names, drivers, readers, sequential = load(argv[1])
    rules = read_rules(argv[2])

    labels = {}
    used = defaultdict(int)
    for cell_name, (seq, cell, inputs, outputs) in sequential.items():
        if not seq:
            continue
        labels[cell_name] = source_labels(cell_name, names, sequential)
    share_of = {}
    for cell_name, aliases in labels.items():
        for group, shares, pattern in rules["group"]:
            match = first_match(aliases, pattern)
            if match:
                share_of[cell_name] = (group, shares, int(match.group(1)))
                used[("group", pattern.pattern)] += 1
                break
    for group, shares, pattern in rules["group"]:
        if not used[("group", pattern.pattern)]:
            print(f"FAIL rule matches nothing: group {group} {pattern.pattern}")
            return 1

    faults = []

    # no register combines every share of one group in its input cone
    cache = {}
    checked = 0
    for cell_name, (seq, cell, inputs, outputs) in sequential.items():
        if not seq:
            continue
        data_bits = [bit for pin, bit in inputs
                     if pin not in ("CLK", "clk", "C", "GCLK") and not is_scan_input(cell, pin)]
        sources = cone_sources(data_bits, drivers, sequential, cache)
        seen = defaultdict(set)
        for source in sources:
            if source in share_of:
                group, shares, index = share_of[source]
                seen[(group, shares)].add(index)
        for (group, shares), indices in seen.items():
            if len(indices) < shares:
                continue
            label = labels[cell_name][0]
            allowed = [pattern for name, pattern in rules["allow"] if name == group and first_match(labels[cell_name], pattern)]
            if allowed:
                used[("allow", allowed[0].pattern)] += 1
                continue
            faults.append(f"cone of {label} holds every share of {group}")
        checked += 1

    # every mask register reaches exactly one consumer
    masks = 0
    for cell_name, aliases in labels.items():
        if not any(first_match(aliases, pattern) for pattern in rules["mask"]):
            continue
        label = aliases[0]
        masks += 1
        consumers = set()
        stack = [bit for _, bit in sequential[cell_name][3]]
        seen = set()
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            for reader in readers.get(bit, ()):
                seq, reader_cell, _, reader_outputs = sequential[reader]
                if seq and is_scan_latch(reader_cell, reader_outputs, readers, sequential):
                    continue
                if seq:
                    target = labels.get(reader, [reader])
                    named = [name for name, pattern in rules["consumer"] if first_match(target, pattern)]
                    consumers.add(named[0] if named else f"unlisted:{target[0]}")
                else:
                    stack.extend(bit for _, bit in reader_outputs)
        if len(consumers) != 1:
            faults.append(f"mask {label} reaches {len(consumers)} consumers: {sorted(consumers)[:4]}")
    if masks == 0:
        print("FAIL no mask register matched the mask rules")
        return 1

    for name, pattern in rules["allow"]:
        if not used[("allow", pattern.pattern)]:
            faults.append(f"allow rule matches no combining register: {name} {pattern.pattern}")

    for fault in faults[:200]:
        print(f"FAIL {fault}")
    if len(faults) > 200:
        print(f"FAIL ... {len(faults) - 200} more")
    print(f"registers checked {checked}, share registers {len(share_of)}, mask registers {masks}, faults {len(faults)}")
    print("SHARES PASS" if not faults else "SHARES FAIL")
    return 0 if not faults else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv))
