#!/usr/bin/env python3
# ============================================================================
# eco_netlist.py
# Patched netlist from the frozen one and the changed modules
# ============================================================================
# Usage: eco_netlist.py FROZEN.v PATCHED.v SOURCE_DIR OUT.v PATCH...
#
# Yosys numbers its internal objects across the whole run, so modules whose
# RTL is unchanged can still map differently once an earlier module has
# changed. Only the modules defined in the files that the patches touch are
# taken from the patched synthesis; every other module keeps the frozen
# synthesis' netlist, which implements the same RTL.
import os
import re
import sys

MODULE = re.compile(r"^module (\S+)\(.*?^endmodule\n", re.S | re.M)


def modules(text):
    return {match.group(1): match for match in MODULE.finditer(text)}


def main():
    frozen_path, patched_path, source_dir, out_path = sys.argv[1:5]
    changed = set()
    for patch in sys.argv[5:]:
        for line in open(patch):
            match = re.match(r"^\+\+\+ \S+/(rtl/\S+\.v)", line)
            if match:
                source = open(os.path.join(source_dir, match.group(1))).read()
                changed.update(re.findall(r"^module (\w+)", source, re.M))
    frozen_text = open(frozen_path).read()
    patched_text = open(patched_path).read()
    frozen = modules(frozen_text)
    patched = modules(patched_text)
    if set(frozen) != set(patched):
        raise SystemExit("eco_netlist: the two netlists hold different modules: %s"
                         % sorted(set(frozen) ^ set(patched)))
    missing = changed - set(patched)
    if missing:
        raise SystemExit("eco_netlist: changed modules not in the netlist: %s" % sorted(missing))

    parts = []
    position = 0
    for name, match in sorted(frozen.items(), key=lambda item: item[1].start()):
        parts.append(frozen_text[position:match.start()])
        parts.append(patched[name].group(0) if name in changed else match.group(0))
        position = match.end()
    parts.append(frozen_text[position:])
    with open(out_path, "w") as out:
        out.write("".join(parts))
    print("eco_netlist: %s from the patched synthesis, %d modules from the frozen one"
          % (" ".join(sorted(changed)), len(frozen) - len(changed)))


if __name__ == "__main__":
    main()
