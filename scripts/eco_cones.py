#!/usr/bin/env python3
# ============================================================================
# eco_cones.py
# Changed fan-in cones between two synthesized netlists
# ============================================================================
# Usage: eco_cones.py FROZEN.json PATCHED.json LIBERTY_DIR OUT.tcl REPORT.txt
#
# An endpoint whose cone differs in structure is proved equal or different
# by z3 over the matched leaves (registers by name, ports, macro outputs).
# An endpoint that z3 does not settle is copied, which is always safe.
import glob
import gzip
import hashlib
import json
import re
import subprocess
import sys

SEQUENTIAL = ("DFF", "ICG", "DLL", "fakeram")
TIES = {"TIEHIx1_ASAP7_75t_L": "1", "TIELOx1_ASAP7_75t_L": "0",
        "TIEHIx1_ASAP7_75t_R": "1", "TIELOx1_ASAP7_75t_R": "0"}


def liberty_functions(folder):
    functions = {}
    for path in glob.glob(folder + "/asap7sc7p5t_*_SS_nldm_*.lib*"):
        opener = gzip.open if path.endswith(".gz") else open
        text = opener(path, "rt").read()
        for cell in re.finditer(r"\bcell \((\w+)\)(.*?)(?=\n\s*cell \(|\Z)", text, re.S):
            for pin in re.finditer(r"pin \((\w+)\)\s*\{[^{}]*?direction : output;[^{}]*?"
                                   r"function : \"([^\"]*)\"", cell.group(2), re.S):
                functions.setdefault(cell.group(1), {})[pin.group(1)] = pin.group(2)
    return functions


def smt_expression(function, operand):
    """Liberty sum of products with !, * and + in SMT-LIB form."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[()!*+^]|[01]", function)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "!":
            return "(not %s)" % primary()
        if token == "(":
            inner = sum_of()
            take()
            return inner
        if token in ("0", "1"):
            return "false" if token == "0" else "true"
        return operand(token)

    def product():
        terms = [primary()]
        while peek() in ("*", "^"):
            operator = take()
            right = primary()
            terms = ["(xor %s %s)" % (terms[0] if len(terms) == 1 else "(and %s)" % " ".join(terms), right)] \
                if operator == "^" else terms + [right]
        return terms[0] if len(terms) == 1 else "(and %s)" % " ".join(terms)

    def sum_of():
        terms = [product()]
        while peek() == "+":
            take()
            terms.append(product())
        return terms[0] if len(terms) == 1 else "(or %s)" % " ".join(terms)

    return sum_of()


def register_base(name):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


def odb_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def tcl_word(text):
    return "{" + text + "}"


class Netlist:
    def __init__(self, path):
        module = json.load(open(path))["modules"]["aydin_gcm"]
        self.ports = module["ports"]
        self.cells = {name: cell for name, cell in module["cells"].items()
                      if not cell["type"].startswith("$")}
        self.driver = {}
        for name, port in self.ports.items():
            if port["direction"] == "input":
                for index, bit in enumerate(port["bits"]):
                    self.driver[bit] = ("port", name, index)
        for name, cell in self.cells.items():
            for pin, bits in cell["connections"].items():
                if cell["port_directions"][pin] != "output":
                    continue
                for index, bit in enumerate(bits):
                    self.driver[bit] = ("cell", name, pin, index)
        self.hashes = {}

    def is_boundary(self, cell):
        return cell["type"].startswith(SEQUENTIAL) or cell["type"] in TIES

    def leaf(self, bit):
        """Leaf id of a bit driven outside combinational logic, else None."""
        if bit in ("0", "1", "x", "z"):
            return "const:" + bit
        source = self.driver.get(bit)
        if source is None:
            return "undriven"
        if source[0] == "port":
            return "port:%s:%d" % (source[1], source[2])
        cell = self.cells[source[1]]
        if cell["type"] in TIES:
            return "const:" + TIES[cell["type"]]
        if self.is_boundary(cell):
            return "seq:%s:%s:%d" % (register_base(source[1]), source[2], source[3])
        return None

    def bit_hash(self, root):
        # iterative post-order, since XOR trees run deep
        stack = [root]
        while stack:
            bit = stack[-1]
            if bit in self.hashes:
                stack.pop()
                continue
            leaf = self.leaf(bit)
            if leaf is not None:
                self.hashes[bit] = leaf
                stack.pop()
                continue
            _, name, pin, _ = self.driver[bit]
            cell = self.cells[name]
            inputs = [(p, b) for p, bits in sorted(cell["connections"].items())
                      if cell["port_directions"][p] != "output" for b in bits]
            missing = [b for _, b in inputs if b not in self.hashes]
            if missing:
                stack.extend(missing)
                continue
            text = cell["type"] + ":" + pin + "(" + ",".join(
                p + "=" + self.hashes[b] for p, b in inputs) + ")"
            self.hashes[bit] = hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return self.hashes[root]

    def endpoints(self):
        """Every input bit of a register, clock gate or macro, and every output port bit."""
        points = {}
        for name, cell in self.cells.items():
            if not cell["type"].startswith(SEQUENTIAL):
                continue
            for pin, bits in cell["connections"].items():
                if cell["port_directions"][pin] == "output":
                    continue
                for index, bit in enumerate(bits):
                    points[("seq", register_base(name), pin, index)] = bit
        for name, port in self.ports.items():
            if port["direction"] == "output":
                for index, bit in enumerate(port["bits"]):
                    points[("out", name, "", index)] = bit
        return points

    def smt_nodes(self, root, side, functions, defined, lines):
        """Definitions of every node in the cone of root; returns its term."""
        def term(bit):
            leaf = self.leaf(bit)
            if leaf is not None:
                if leaf.startswith("const:"):
                    return "false" if leaf == "const:0" else "true"
                name = "leaf_" + hashlib.sha1(leaf.encode()).hexdigest()[:16]
                if name not in defined:
                    defined.add(name)
                    lines.append("(declare-const %s Bool)" % name)
                return name
            return "%s_%s" % (side, bit)

        stack = [root]
        while stack:
            bit = stack[-1]
            name = term(bit)
            if name in defined or self.leaf(bit) is not None:
                stack.pop()
                continue
            _, cell_name, pin, _ = self.driver[bit]
            cell = self.cells[cell_name]
            inputs = {p: bits[0] for p, bits in cell["connections"].items()
                      if cell["port_directions"][p] != "output"}
            missing = [b for b in inputs.values() if self.leaf(b) is None and term(b) not in defined]
            if missing:
                stack.extend(missing)
                continue
            function = functions.get(cell["type"], {}).get(pin)
            if function is None:
                raise KeyError(cell["type"])
            lines.append("(define-fun %s () Bool %s)" % (name, smt_expression(function, lambda p: term(inputs[p]))))
            defined.add(name)
            stack.pop()
        return term(root)

    def cone(self, root, cells):
        stack = [root]
        seen = set()
        while stack:
            bit = stack.pop()
            if bit in seen or self.leaf(bit) is not None:
                continue
            seen.add(bit)
            name = self.driver[bit][1]
            cells.add(name)
            cell = self.cells[name]
            for pin, bits in cell["connections"].items():
                if cell["port_directions"][pin] != "output":
                    stack.extend(bits)


def prove_equal(frozen, patched, frozen_points, patched_points, candidates, functions):
    """Endpoints among candidates that z3 proves equal in both netlists."""
    lines = ["(set-option :timeout 20000)"]
    defined = set()
    checks = []
    for key in candidates:
        try:
            old = frozen.smt_nodes(frozen_points[key], "old", functions, defined, lines)
            new = patched.smt_nodes(patched_points[key], "new", functions, defined, lines)
        except KeyError:
            continue
        lines.append("(push 1)")
        lines.append("(assert (not (= %s %s)))" % (old, new))
        lines.append("(check-sat)")
        lines.append("(pop 1)")
        checks.append(key)
    result = subprocess.run(["z3", "-in", "-smt2"], input="\n".join(lines) + "\n",
                            capture_output=True, text=True)
    answers = result.stdout.split()
    if len(answers) != len(checks):
        raise SystemExit("eco_cones: z3 gave %d answers for %d checks: %s"
                         % (len(answers), len(checks), result.stderr[-500:]))
    return {key for key, answer in zip(checks, answers) if answer == "unsat"}, \
        {key: answer for key, answer in zip(checks, answers)}


def main():
    frozen = Netlist(sys.argv[1])
    patched = Netlist(sys.argv[2])
    functions = liberty_functions(sys.argv[3])
    out_path, report_path = sys.argv[4], sys.argv[5]

    frozen_points = frozen.endpoints()
    patched_points = patched.endpoints()
    candidates = []
    new_points = []
    for key, bit in sorted(patched_points.items(), key=lambda item: str(item[0])):
        if key not in frozen_points:
            new_points.append(key)
        elif frozen.bit_hash(frozen_points[key]) != patched.bit_hash(bit):
            candidates.append(key)
    equal, answers = prove_equal(frozen, patched, frozen_points, patched_points, candidates, functions)
    changed = sorted([key for key in candidates if key not in equal] + new_points, key=str)
    dropped = sorted(set(frozen_points) - set(patched_points), key=str)

    # registers, clock gates and macros of the patched netlist that the frozen one lacks
    frozen_seq = {register_base(n): c for n, c in frozen.cells.items() if frozen.is_boundary(c)
                  and c["type"] not in TIES}
    new_seq = [n for n, c in patched.cells.items() if patched.is_boundary(c)
               and c["type"] not in TIES and register_base(n) not in frozen_seq]
    patched_seq = {register_base(n) for n, c in patched.cells.items() if patched.is_boundary(c)
                   and c["type"] not in TIES}
    gone_seq = sorted(n for n in frozen_seq if n not in patched_seq)

    cells = set()
    for key in changed:
        patched.cone(patched_points[key], cells)

    # net names for the copied cells' outputs
    net_of = {}
    for name in sorted(cells):
        cell = patched.cells[name]
        for pin, bits in cell["connections"].items():
            if cell["port_directions"][pin] == "output":
                for bit in bits:
                    net_of[bit] = "eco_net_%d" % len(net_of)

    def reference(bit):
        if bit in net_of:
            return "net " + net_of[bit]
        leaf = patched.leaf(bit)
        if leaf is None or leaf == "undriven":
            raise SystemExit("eco_cones: bit %s has no reference (%s)" % (bit, leaf))
        kind, _, rest = leaf.partition(":")
        if kind == "const":
            return "const " + rest
        if kind == "port":
            name, index = rest.rsplit(":", 1)
            width = len(patched.ports[name]["bits"])
            return "port " + tcl_word(name if width == 1 else "%s[%s]" % (name, index))
        _, name, pin, index = patched.driver[bit]
        width = len(patched.cells[name]["connections"][pin])
        return "seq " + tcl_word(odb_name(register_base(name))) + " " + \
            tcl_word(pin if width == 1 else "%s[%s]" % (pin, index))

    lines = ["# Generated by scripts/eco_cones.py from the frozen and the patched synthesis", ""]
    # a register of the same clock pin for each new one, from its own cone where possible
    def clock_source(name):
        clock_bit = patched.cells[name]["connections"]["CLK"][0]
        cone_cells = set()
        patched.cone(patched.cells[name]["connections"]["D"][0], cone_cells)
        leaves = set()
        for cell_name in cone_cells:
            cell = patched.cells[cell_name]
            for pin, bits in cell["connections"].items():
                if cell["port_directions"][pin] != "output":
                    leaves.update(b for b in bits if patched.driver.get(b, ("",))[0] == "cell")
        candidates = [n for n, c in patched.cells.items() if c["type"].startswith("DFFHQN")
                      and c["connections"]["CLK"][0] == clock_bit and register_base(n) in frozen_seq]
        drivers = {patched.driver[b][1] for b in leaves}
        own = [n for n in candidates if n in drivers]
        prefix = name.rsplit("/", 1)[0] + "/"
        near = [n for n in candidates if n.startswith(prefix)]
        own_near = [n for n in own if n in near]
        chosen = sorted(own_near or near or own or candidates)[0]
        return odb_name(register_base(chosen))

    lines.append("set eco_registers {")
    for name in sorted(new_seq):
        cell = patched.cells[name]
        pins = []
        for pin, bits in sorted(cell["connections"].items()):
            if cell["port_directions"][pin] == "output":
                continue
            for index, bit in enumerate(bits):
                pins.append("{%s %s}" % (pin if len(bits) == 1 else "%s[%d]" % (pin, index), reference(bit)))
        lines.append("  {%s %s {%s} %s}" % (tcl_word(odb_name(name)), cell["type"], " ".join(pins),
                                           tcl_word(clock_source(name))))
    lines.append("}")
    lines.append("")
    lines.append("set eco_cells {")
    for name in sorted(cells):
        cell = patched.cells[name]
        pins = []
        for pin, bits in sorted(cell["connections"].items()):
            bit = bits[0]
            if cell["port_directions"][pin] == "output":
                pins.append("{%s out %s}" % (pin, net_of[bit]))
            else:
                pins.append("{%s %s}" % (pin, reference(bit)))
        prefix, _, local = name.rpartition("/")
        new_name = (prefix + "/" if prefix else "") + "eco" + local
        lines.append("  {%s %s {%s}}" % (tcl_word(odb_name(new_name)), cell["type"], " ".join(pins)))
    lines.append("}")
    lines.append("")
    lines.append("set eco_endpoints {")
    for key in changed:
        kind, name, pin, index = key
        bit = patched_points[key]
        if kind == "out":
            width = len(patched.ports[name]["bits"])
            target = "port " + tcl_word(name if width == 1 else "%s[%d]" % (name, index))
        else:
            cells_named = [n for n in patched.cells if register_base(n) == name]
            width = len(patched.cells[cells_named[0]]["connections"][pin])
            target = "seq " + tcl_word(odb_name(name)) + " " + \
                tcl_word(pin if width == 1 else "%s[%d]" % (pin, index))
        lines.append("  {%s %s}" % (target, reference(bit)))
    lines.append("}")
    open(out_path, "w").write("\n".join(lines) + "\n")

    types = {}
    for name in cells:
        types[patched.cells[name]["type"]] = types.get(patched.cells[name]["type"], 0) + 1
    by_unit = {}
    for key in changed:
        unit = key[1].split("/")[0] if "/" in key[1] else "(top)"
        by_unit[unit] = by_unit.get(unit, 0) + 1
    with open(report_path, "w") as report:
        report.write("eco_cones: %d changed endpoints, %d cells to copy, %d new registers, "
                     "%d endpoints dropped, %d registers gone\n"
                     % (len(changed), len(cells), len(new_seq), len(dropped), len(gone_seq)))
        report.write("  %d endpoints differ in structure: %d proved equal, %d proved different, "
                     "%d unsettled and copied\n"
                     % (len(candidates), len(equal), sum(1 for a in answers.values() if a == "sat"),
                        len(candidates) - len(equal) - sum(1 for a in answers.values() if a == "sat")))
        for unit, count in sorted(by_unit.items()):
            report.write("  endpoints in %s: %d\n" % (unit, count))
        for name in sorted(new_seq):
            report.write("  new register %s (%s)\n" % (name, patched.cells[name]["type"]))
        for name in gone_seq:
            report.write("  register gone %s\n" % name)
        for key in dropped:
            report.write("  endpoint dropped %s\n" % (key,))
        for key in changed:
            report.write("  changed %s %s %s %d (%s)\n" % (key + (answers.get(key, "new"),)))
    print(open(report_path).read().splitlines()[0])
    if gone_seq or dropped:
        raise SystemExit("eco_cones: the patched netlist drops registers or endpoints")


if __name__ == "__main__":
    main()
