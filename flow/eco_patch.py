#!/usr/bin/env python3
import argparse
import gzip
import random
import re
import sys

# Registers, latches, clock gates and macros bound the cones. Tie cells are constants.
LEAF = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
TIE = re.compile(r"^TIE(HI|LO)")
# Yosys names a register after its RTL signal and adds the kind of flip-flop that it inferred, which
# follows the reset value. A register without a name of its own gets a number that another run may
# change, so it is known by the net that it drives.
KIND = re.compile(r"\$_[A-Z0-9_]+_$")
ANONYMOUS = re.compile(r"^_[0-9]+_$")


def fail(message):
    print(f"eco_patch.py: {message}")
    sys.exit(1)


# Output functions of the library's cells, as Python expressions over their input pins
def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for block in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = block.split(")", 1)[0].strip().strip('"')
            for pin, body in re.findall(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{([^{}]*)", block):
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', body)
                if function and re.search(r"\bdirection\s*:\s*output", body):
                    expression = function.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions[(name, pin)] = compile(expression, f"{name}/{pin}", "eval")
    if not functions:
        fail("no cell function was read from the Liberty files")
    return functions


def read_dump(path):
    cells = {}
    ports = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "I" and len(words) == 4:
                current = {"master": words[2], "macro": words[3] == "macro", "pins": {}, "dirs": {}}
                cells[words[1]] = current
            elif words[0] == "C" and len(words) == 4 and current is not None:
                current["pins"][words[1]] = words[3]
                current["dirs"][words[1]] = words[2]
            elif words[0] == "P" and len(words) == 4:
                ports[words[1]] = (words[2], words[3])
            else:
                fail(f"{path} line {number} does not parse: {line.rstrip()}")
    if not cells:
        fail(f"{path} holds no cell")
    return cells, ports


class Netlist:
    def __init__(self, path):
        self.cells, self.ports = read_dump(path)
        self.driver = {}
        for name, cell in self.cells.items():
            for pin, net in cell["pins"].items():
                if cell["dirs"][pin] == "OUTPUT":
                    self.driver[net] = ("cell", name, pin)
        for name, (direction, net) in self.ports.items():
            if direction == "INPUT":
                self.driver[net] = ("port", name, None)
        self.memo = {}
        self.values = {}

    def is_leaf(self, name):
        cell = self.cells[name]
        return cell["macro"] or LEAF.match(cell["master"]) is not None

    def leaf_id(self, name):
        if ANONYMOUS.match(name):
            cell = self.cells[name]
            outputs = sorted(n for p, n in cell["pins"].items() if cell["dirs"][p] == "OUTPUT")
            return "driving " + " ".join(outputs)
        return KIND.sub("", name)

    def is_tie(self, name):
        return TIE.match(self.cells[name]["master"]) is not None

    # A structural key of what drives a net: gates by master and input keys, bounded by leaves, ports
    # and constants, which count by name.
    def key(self, net):
        if net in self.memo:
            return self.memo[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.memo:
                stack.pop()
                continue
            source = self.driver.get(top)
            if source is None:
                self.memo[top] = ("undriven",)
                stack.pop()
                continue
            kind, name, pin = source
            if kind == "port":
                self.memo[top] = ("port", name)
                stack.pop()
                continue
            cell = self.cells[name]
            if self.is_leaf(name):
                self.memo[top] = ("leaf", self.leaf_id(name), pin)
                stack.pop()
                continue
            if self.is_tie(name):
                self.memo[top] = ("tie", cell["master"][:5])
                stack.pop()
                continue
            inputs = sorted((p, n) for p, n in cell["pins"].items() if cell["dirs"][p] == "INPUT")
            waiting = [n for _, n in inputs if n not in self.memo]
            if waiting:
                stack.extend(waiting)
                continue
            self.memo[top] = hash(("gate", cell["master"], pin, tuple((p, self.memo[n]) for p, n in inputs)))
            stack.pop()
        return self.memo[net]

    # Values of a net over random words given to the leaves' outputs and the input ports, with each
    # leaf output and port drawing the same word in both netlists
    def value(self, net, functions, words, width):
        values = self.values
        stack = [net]
        while stack:
            top = stack[-1]
            if top in values:
                stack.pop()
                continue
            source = self.driver.get(top)
            if source is None:
                fail(f"net {top} has no driver")
            kind, name, pin = source
            if kind == "port":
                values[top] = words(("port", name))
                stack.pop()
                continue
            cell = self.cells[name]
            if self.is_leaf(name):
                values[top] = words(("leaf", self.leaf_id(name), pin))
                stack.pop()
                continue
            inputs = {p: n for p, n in cell["pins"].items() if cell["dirs"][p] == "INPUT"}
            waiting = [n for n in inputs.values() if n not in values]
            if waiting:
                stack.extend(waiting)
                continue
            function = functions.get((cell["master"], pin))
            if function is None:
                fail(f"{cell['master']}/{pin} has no function in the Liberty files")
            mask = (1 << width) - 1
            values[top] = eval(function, {"__builtins__": {}}, {p: values[n] for p, n in inputs.items()}) & mask
            stack.pop()
        return values[net]

    # Inputs of leaves and output ports: what a register, gate or macro takes in, and what leaves the block
    def endpoints(self):
        points = {}
        for name, cell in self.cells.items():
            if not self.is_leaf(name):
                continue
            for pin, net in cell["pins"].items():
                if cell["dirs"][pin] == "INPUT":
                    points[("cell", self.leaf_id(name), pin)] = net
        for name, (direction, net) in self.ports.items():
            if direction == "OUTPUT":
                points[("port", name, None)] = net
        return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start", help="dump of the start's synthesized netlist")
    parser.add_argument("new", help="dump of the new synthesized netlist")
    parser.add_argument("patch", help="patch to write")
    parser.add_argument("--prefix", required=True, help="prefix of new cell and net names")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files with the cells' functions")
    parser.add_argument("--words", type=int, default=8192, help="random input words for each endpoint")
    parser.add_argument("--present", required=True, help="cells of the start database, one name a line")
    args = parser.parse_args()

    start = Netlist(args.start)
    new = Netlist(args.new)
    start_points = start.endpoints()
    new_points = new.endpoints()
    start_names = {start.leaf_id(name): name for name in start.cells if start.is_leaf(name)}
    new_names = {new.leaf_id(name): name for name in new.cells if new.is_leaf(name)}
    for netlist, table in ((start, start_names), (new, new_names)):
        if len(table) != sum(netlist.is_leaf(name) for name in netlist.cells):
            fail("two leaves of one netlist share a name")

    # LEAVES
    # The ECO adds and removes no register, latch, clock gate, macro or port.
    if set(start_names) != set(new_names):
        gone = sorted(set(start_names) - set(new_names))
        added = sorted(set(new_names) - set(start_names))
        fail(f"the leaves differ: {len(gone)} only in the start ({' '.join(gone[:5])}), "
             f"{len(added)} only in the new netlist ({' '.join(added[:5])})")
    if {name: d for name, (d, _) in start.ports.items()} != {name: d for name, (d, _) in new.ports.items()}:
        fail("the ports differ")
    for stripped, name in new_names.items():
        if new.cells[name]["master"] != start.cells[start_names[stripped]]["master"]:
            fail(f"{name} is a {new.cells[name]['master']} in the new netlist and a "
                 f"{start.cells[start_names[stripped]]['master']} in the start")

    # CHANGED ENDPOINTS
    # Mapping renumbers and restructures logic that did not change, so an endpoint whose cone differs in
    # structure is simulated in both netlists on the same random words. One that differs in any word
    # has changed. Equivalence of the rest is proved at sign-off, against the new netlist.
    differing = [point for point in new_points if start.key(start_points[point]) != new.key(new_points[point])]
    functions = read_functions(args.liberty)
    generator = random.Random(2026)
    drawn = {}

    def words(source):
        if source not in drawn:
            drawn[source] = generator.getrandbits(args.words)
        return drawn[source]

    changed = sorted(point for point in differing
                     if start.value(start_points[point], functions, words, args.words)
                     != new.value(new_points[point], functions, words, args.words))
    print(f"eco_patch.py: {len(differing)} endpoints differ in structure, {len(changed)} in function")
    if not changed:
        fail("no endpoint differs in function between the two netlists")

    # REUSED SIGNALS
    # A signal of the new cones that a gate of the start database already gives, on the same random
    # words, is taken from that gate's output, so that only logic that changed is built. Copied from
    # the leaves, the reset decode had loaded the reset register's output across the die, and R12's
    # first try missed setup by 39 ps there.
    with open(args.present) as handle:
        present = {line.strip() for line in handle if line.strip()}
    existing = {}
    for net, (kind, name, pin) in start.driver.items():
        if kind == "cell" and name in present and not start.is_leaf(name) and not start.is_tie(name):
            existing.setdefault(start.value(net, functions, words, args.words), (name, pin))

    # NEW CONES
    # The gates between a changed endpoint and the signals that exist already are built anew, and the
    # start's gates that then drive nothing are swept.
    endpoint_nets = {new_points[point] for point in changed}
    reused = {}
    cone = []
    seen = set()
    stack = list(endpoint_nets)
    while stack:
        net = stack.pop()
        source = new.driver.get(net)
        if source is None:
            fail(f"net {net} of the new netlist has no driver")
        kind, name, _ = source
        if kind == "port" or new.is_leaf(name) or name in seen:
            continue
        if net not in endpoint_nets and not new.is_tie(name):
            match = existing.get(new.value(net, functions, words, args.words))
            if match is not None:
                reused[net] = match
                continue
        seen.add(name)
        cone.append(name)
        cell = new.cells[name]
        stack.extend(n for p, n in cell["pins"].items() if cell["dirs"][p] == "INPUT")

    nets = {}

    def net_ref(net):
        kind, name, pin = new.driver[net]
        if kind == "port":
            return f"port {name}"
        if new.is_leaf(name):
            return f"pin {start_names[new.leaf_id(name)]} {pin}"
        if net in reused:
            return "pin {} {}".format(*reused[net])
        if net not in nets:
            nets[net] = f"{args.prefix}_net_{len(nets)}"
        return f"net {nets[net]}"

    lines = []
    names = {}
    for index, name in enumerate(sorted(cone)):
        names[name] = f"{args.prefix}_{index}"
        lines.append(f"cell {names[name]} {new.cells[name]['master']} {name}")
    for name in sorted(cone):
        cell = new.cells[name]
        for pin, net in sorted(cell["pins"].items()):
            lines.append(f"connect {names[name]} {pin} {net_ref(net)}")
    for kind, stripped, pin in changed:
        net = new_points[(kind, stripped, pin)]
        if kind == "port":
            lines.append(f"endpoint port {stripped} {net_ref(net)}")
        else:
            lines.append(f"endpoint pin {start_names[stripped]} {pin} {net_ref(net)}")

    with open(args.patch, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"eco_patch.py: {len(changed)} endpoints changed, {len(cone)} gates in their new cones, "
          f"{len(nets)} new nets, {len(set(reused.values()))} signals of the start reused, written to {args.patch}")
    for kind, stripped, pin in changed:
        print(f"eco_patch.py: changed {kind} {stripped}{'/' + pin if pin else ''}")


if __name__ == "__main__":
    main()
