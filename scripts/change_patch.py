#!/usr/bin/env python3
"""Derive the patch of a functional change from the routed netlist and the changed RTL's netlist.

Both netlists are simulated with the same random values on every input port, register output and
memory output, each named as in the routed netlist, in banks of patterns with different chances of
a 1. A register whose data input, or a port whose
driver, differs in value is changed. Its fan-in is copied from the new netlist, cell by cell, down
to nets whose values some routed net already has, and the routed net is used in their place. The
changed pins are then moved to the new nets. Routed cells that are left driving nothing are removed.

A match by simulated value is taken only where both nets depend on the same inputs and, for up to
EXHAUSTIVE of them, agree on every combination. A wider match is taken on the random values alone,
unless those are nearly all equal, as for a wide address decode. The patched layout is proved against
the changed RTL and against the routed netlist afterwards.

Scan is compared in functional mode: the held inputs are 0 in both netlists, and the scan outputs,
which the RTL ties low, are not compared.

The patch is written as JSON, and beside it with the .tcl suffix as lists for the layout script.

usage: change_patch.py ROUTED.v NEW.v PATCH.json LIBERTY...
"""
import json
import random
import re
import sys

BANK = 1024
# Each bank of patterns draws the inputs with its own chance of a 1, as a count of random words that
# are ANDed (negative) or ORed (positive), so that long carry and compare chains are exercised too.
BANKS = (1, 1, 3, -3, 5, -5, 7, -7)
PATTERNS = BANK * len(BANKS)
EXHAUSTIVE = 16
RARE = PATTERNS // 64
MASK = (1 << PATTERNS) - 1
PREFIX = "eco1_"
HELD = ("scan_en", "scan_mode")
INSERTED_OUTPUTS = re.compile(r"scan_out\[\d+\]$")
SPARE = re.compile(r"spare_\d+_")


# Liberty: each cell's pins, directions and functions, and whether it holds state

def liberty_blocks(text):
    """Yield (kind, name, body) for each cell group of a Liberty file."""
    for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
        depth = 1
        position = match.end()
        while depth:
            brace = re.compile(r"[{}]").search(text, position)
            depth += 1 if brace.group() == "{" else -1
            position = brace.end()
        yield match.group(1), text[match.end():position - 1]


def read_liberty(paths):
    """Return {cell: {"pins": {pin: direction}, "functions": {pin: text}, "state": bool, "buses": {...}}}."""
    cells = {}
    for path in paths:
        text = open(path).read()
        for name, body in liberty_blocks(text):
            pins = {}
            functions = {}
            buses = {}
            for group in re.finditer(r'\b(pin|bus)\s*\(\s*"?([\w$\[\]]+)"?\s*\)\s*\{', body):
                depth = 1
                position = group.end()
                while depth:
                    brace = re.compile(r"[{}]").search(body, position)
                    depth += 1 if brace.group() == "{" else -1
                    position = brace.end()
                inner = body[group.end():position - 1]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", inner)
                function = re.search(r'function\s*:\s*"([^"]*)"', inner)
                if group.group(1) == "bus":
                    buses[group.group(2)] = direction.group(1) if direction else None
                elif direction:
                    pins[group.group(2)] = direction.group(1)
                    if function:
                        functions[group.group(2)] = function.group(1)
            state = bool(re.search(r"\b(ff|latch|statetable|ff_bank|latch_bank)\s*\(", body)) \
                or "clock_gating_integrated_cell" in body
            cells[name] = {"pins": pins, "functions": functions, "state": state, "buses": buses}
    return cells


def compile_function(text):
    """Return a Python expression over pin names for a Liberty function."""
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b1\b", "MASK", re.sub(r"\b0\b", "ZERO", expression))
    return compile(expression, text, "eval")


# Verilog netlists as written by synthesis and the layout tool

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhd][0-9a-fA-FxzXZ_]+|\d+|\S")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def net_name(token):
    return token[1:] if token.startswith("\\") else token


class Netlist:
    """The top module of a flat netlist: ports, cells and their pin connections, one bit a pin."""

    def __init__(self, path, cells):
        self.ports = {}
        self.instances = {}
        self.widths = {}
        words = tokens(open(path).read())
        index = words.index("module")
        while words[index] != ";":
            index += 1
        index += 1
        while words[index] != "endmodule":
            statement = []
            while words[index] != ";":
                statement.append(words[index])
                index += 1
            index += 1
            self.statement(statement, cells)

    def bits(self, name, declared):
        if declared is None:
            return [name]
        high, low = declared
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    def statement(self, words, cells):
        head = words[0]
        if head in ("input", "output", "inout", "wire"):
            declared = None
            rest = words[1:]
            if rest[0] == "[":
                declared = (int(rest[1]), int(rest[3]))
                rest = rest[5:]
            for word in rest:
                if word == ",":
                    continue
                name = net_name(word)
                if declared:
                    self.widths[name] = declared
                if head != "wire":
                    for bit in self.bits(name, declared):
                        self.ports[bit] = head
            return
        if head == "assign":
            raise ValueError(f"assign statements are not read: {' '.join(words)}")
        master = head
        name = net_name(words[1])
        if words[2] != "(":
            raise ValueError(f"unread statement: {' '.join(words[:8])}")
        connections = {}
        position = 3
        while position < len(words) - 1:
            if words[position] == ",":
                position += 1
                continue
            if words[position] != ".":
                raise ValueError(f"{name}: unread connection at {words[position]}")
            pin = words[position + 1]
            position += 3
            expression = []
            depth = 1
            while True:
                word = words[position]
                if word == "(":
                    depth += 1
                elif word == ")":
                    depth -= 1
                    if depth == 0:
                        break
                expression.append(word)
                position += 1
            position += 1
            connections.update(self.expand(pin, expression, cells.get(master)))
        self.instances[name] = (master, connections)

    def element(self, words):
        """Return the bits of one element of a connection, most significant first."""
        if len(words) == 1 and "'" in words[0]:
            size, value = words[0].split("'")
            base = {"b": 2, "h": 16, "d": 10}[value[0]]
            number = int(value[1:].replace("_", ""), base)
            return [f"1'b{(number >> bit) & 1}" for bit in range(int(size) - 1, -1, -1)]
        name = net_name(words[0])
        if len(words) == 4 and words[1] == "[":
            return [f"{name}[{words[2]}]"]
        if len(words) == 1:
            return self.bits(name, self.widths.get(name))
        raise ValueError(f"unread element {' '.join(words)}")

    def expand(self, pin, expression, cell):
        if not expression:
            return {}
        if expression[0] == "{":
            elements = []
            current = []
            for word in expression[1:-1]:
                if word == ",":
                    elements.append(current)
                    current = []
                else:
                    current.append(word)
            elements.append(current)
            bits = [bit for element in elements for bit in self.element(element)]
        else:
            bits = self.element(expression)
        if len(bits) == 1 and (cell is None or pin in cell["pins"]):
            return {pin: bits[0]}
        return {f"{pin}[{len(bits) - 1 - order}]": bit for order, bit in enumerate(bits)}


# Simulation by random words, one bit a pattern

def source_value(key):
    generator = random.Random(key)
    value = 0
    for order, words in enumerate(BANKS):
        bank = generator.getrandbits(BANK)
        for _ in range(abs(words) - 1):
            if words > 0:
                bank |= generator.getrandbits(BANK)
            else:
                bank &= generator.getrandbits(BANK)
        value |= bank << (order * BANK)
    return value


def direction(cells, master, pin):
    cell = cells[master]
    if pin in cell["pins"]:
        return cell["pins"][pin]
    return cell["buses"].get(pin.split("[")[0])


def simulate(netlist, cells):
    """Return ({net: value}, {net: (instance, pin)} drivers, {net: [(instance, pin)]} loads)."""
    drivers = {}
    loads = {}
    for name, (master, connections) in netlist.instances.items():
        for pin, net in connections.items():
            if direction(cells, master, pin) == "output":
                if net in drivers:
                    raise ValueError(f"net {net} has two drivers")
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    values = {"1'b0": 0, "1'b1": MASK}
    sources = {}
    for port, kind in netlist.ports.items():
        if kind == "input":
            if port in HELD:
                values[port] = 0
                sources[port] = ("1'b0", False)
            else:
                values[port] = source_value("port " + port)
                sources[port] = ("port " + port, False)
    compiled = {}
    pending = []
    for name, (master, connections) in netlist.instances.items():
        cell = cells[master]
        if cell["state"] or not cell["functions"]:
            for pin, net in connections.items():
                if direction(cells, master, pin) != "output":
                    continue
                function = cell["functions"].get(pin, "")
                if "IQN" in function:
                    sources[net] = (f"state {name}", True)
                elif "IQ" in function:
                    sources[net] = (f"state {name}", False)
                else:
                    sources[net] = (f"output {name}/{pin}", False)
                key, inverted = sources[net]
                values[net] = (MASK ^ source_value(key)) if inverted else source_value(key)
        else:
            pending.append(name)
    # Evaluate the gates in the order of their inputs
    order = []
    waiting = {}
    ready = []
    for name in pending:
        master, connections = netlist.instances[name]
        inputs = [net for pin, net in connections.items() if direction(cells, master, pin) == "input"]
        missing = {net for net in inputs if net not in values}
        waiting[name] = missing
        if not missing:
            ready.append(name)
    users = {}
    for name, missing in waiting.items():
        for net in missing:
            users.setdefault(net, []).append(name)
    while ready:
        name = ready.pop()
        order.append(name)
        master, connections = netlist.instances[name]
        cell = cells[master]
        scope = {"MASK": MASK, "ZERO": 0}
        for pin, net in connections.items():
            if direction(cells, master, pin) == "input":
                scope[pin] = values[net]
        for pin, function in cell["functions"].items():
            if pin not in connections:
                continue
            code = compiled.setdefault((master, pin), compile_function(function))
            net = connections[pin]
            values[net] = eval(code, {}, scope) & MASK
            for user in users.get(net, []):
                waiting[user].discard(net)
                if not waiting[user]:
                    ready.append(user)
    stuck = [name for name in pending if waiting[name]]
    if stuck:
        raise ValueError(f"{len(stuck)} gates were never evaluated (a loop or an undriven net), such as {stuck[:3]}")
    return values, drivers, loads, sources


class Cone:
    """The fan-in of a netlist's nets back to its sources: support and values under given inputs."""

    def __init__(self, netlist, cells, values, drivers, sources):
        self.netlist = netlist
        self.cells = cells
        self.values = values
        self.drivers = drivers
        self.sources = sources
        self.supports = {}

    def gate(self, net):
        """Return the combinational cell that drives net, or None for a source."""
        if net not in self.drivers:
            return None
        instance, _ = self.drivers[net]
        master, _ = self.netlist.instances[instance]
        cell = self.cells[master]
        if cell["state"] or not cell["functions"]:
            return None
        return instance

    def support(self, net):
        """Return the sources on which net depends, by net name."""
        if net in self.supports:
            return self.supports[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.supports:
                stack.pop()
                continue
            instance = self.gate(current)
            if instance is None:
                if current.startswith("1'b") or self.sources.get(current, ("1'b0",))[0] == "1'b0":
                    self.supports[current] = frozenset()
                elif current in self.sources:
                    self.supports[current] = frozenset([self.sources[current][0]])
                else:
                    raise ValueError(f"net {current} has neither a driver nor a source")
                stack.pop()
                continue
            master, connections = self.netlist.instances[instance]
            inputs = [n for p, n in connections.items() if direction(self.cells, master, p) == "input"]
            missing = [n for n in inputs if n not in self.supports]
            if missing:
                stack.extend(missing)
                continue
            self.supports[current] = frozenset().union(*(self.supports[n] for n in inputs))
            stack.pop()
        return self.supports[net]

    def evaluate(self, net, assignment, width):
        """Return net's value when each source in assignment has the given word."""
        mask = (1 << width) - 1
        known = {"1'b0": 0, "1'b1": mask}
        stack = [net]
        while stack:
            current = stack[-1]
            if current in known:
                stack.pop()
                continue
            instance = self.gate(current)
            if instance is None:
                key, inverted = self.sources[current]
                word = 0 if key == "1'b0" else assignment[key]
                known[current] = (mask ^ word) if inverted else word
                stack.pop()
                continue
            master, connections = self.netlist.instances[instance]
            inputs = {p: n for p, n in connections.items() if direction(self.cells, master, p) == "input"}
            missing = [n for n in inputs.values() if n not in known]
            if missing:
                stack.extend(missing)
                continue
            scope = {"MASK": mask, "ZERO": 0}
            for p, n in inputs.items():
                scope[p] = known[n]
            for p, function in self.cells[master]["functions"].items():
                if p in connections:
                    known[connections[p]] = eval(compile_function(function), {}, scope) & mask
            stack.pop()
        return known[net]


def same_function(new_net, routed_net, new_cone, routed_cone):
    """Tell whether two nets of equal random values compute the same function, as far as is checked."""
    support = new_cone.support(new_net)
    if support != routed_cone.support(routed_net):
        return False
    if len(support) <= EXHAUSTIVE:
        width = 1 << len(support)
        assignment = {}
        for order, source in enumerate(sorted(support)):
            column = 0
            for row in range(width):
                if row >> order & 1:
                    column |= 1 << row
            assignment[source] = column
        return new_cone.evaluate(new_net, assignment, width) == routed_cone.evaluate(routed_net, assignment, width)
    ones = bin(new_cone.values[new_net]).count("1")
    return RARE <= ones <= PATTERNS - RARE


def clock_pin(cells, master, pin):
    return pin in ("CLK", "GCLK", "A_CLK", "B_CLK") or pin.startswith("CLK")


def braced(word):
    if re.search(r"[{}\\]", word):
        raise ValueError(f"a name with braces or a backslash: {word}")
    return "{" + word + "}"


def write_tcl(patch, path):
    """Write the patch as Tcl lists: nets, cells with their pins, pin moves and removed cells."""
    with open(path, "w") as handle:
        handle.write("# Patch of the functional change, written by scripts/change_patch.py\n")
        handle.write("set change_nets [list \\\n")
        for net in patch["nets"]:
            handle.write(f"    {braced(net)} \\\n")
        handle.write("]\n")
        handle.write("set change_cells [list \\\n")
        for name, entry in sorted(patch["add"].items()):
            pins = " ".join(f"{braced(pin)} {braced(net)}" for pin, net in sorted(entry["pins"].items()) if net)
            handle.write(f"    [list {braced(name)} {entry['master']} [list {pins}]] \\\n")
        handle.write("]\n")
        handle.write("set change_moves [list \\\n")
        for move in patch["moves"]:
            handle.write(f"    [list {braced(move['instance'])} {braced(move['pin'])} {braced(move['net'])}] \\\n")
        handle.write("]\n")
        handle.write("set change_removed [list \\\n")
        for name in patch["remove"]:
            handle.write(f"    {braced(name)} \\\n")
        handle.write("]\n")


def main(argv):
    if len(argv) < 4:
        print(__doc__.strip().splitlines()[-1].strip(), file=sys.stderr)
        return 2
    routed_path, new_path, patch_path = argv[:3]
    cells = read_liberty(argv[3:])
    print(f"change_patch: read {len(cells)} library cells")
    routed = Netlist(routed_path, cells)
    new = Netlist(new_path, cells)
    print(f"change_patch: routed netlist {len(routed.instances)} cells, new netlist {len(new.instances)} cells")
    routed_values, routed_drivers, routed_loads, routed_sources = simulate(routed, cells)
    new_values, new_drivers, new_loads, new_sources = simulate(new, cells)
    print(f"change_patch: simulated {PATTERNS} random patterns on both")

    # Routed nets by value, driven ones first, so that a match has a driver
    # Nets of spare cells are left out, so that the patch takes no spare's tie or output.
    by_value = {}
    for net, value in routed_values.items():
        if net in routed_drivers and SPARE.match(routed_drivers[net][0]):
            continue
        if net in routed_drivers or (net in routed.ports and routed.ports[net] == "input" and net not in HELD):
            by_value.setdefault(value, []).append(net)
    new_cone = Cone(new, cells, new_values, new_drivers, new_sources)
    routed_cone = Cone(routed, cells, routed_values, routed_drivers, routed_sources)
    refused = []

    # Changed state inputs and output ports
    targets = []
    for name, (master, connections) in new.instances.items():
        if not cells[master]["state"]:
            continue
        if name not in routed.instances:
            print(f"change_patch: FAIL the new netlist has a state cell {name} ({master}) that the layout lacks")
            return 1
        routed_master, routed_connections = routed.instances[name]
        for pin, net in connections.items():
            if direction(cells, master, pin) != "input" or clock_pin(cells, master, pin):
                continue
            if pin not in routed_connections:
                print(f"change_patch: FAIL pin {name}/{pin} is not in the layout ({routed_master})")
                return 1
            if new_values[net] != routed_values[routed_connections[pin]]:
                targets.append((name, pin, net))
    for port, kind in new.ports.items():
        if kind == "output" and port in routed.ports and port in new_values and not INSERTED_OUTPUTS.match(port):
            if new_values[port] != routed_values.get(port):
                targets.append(("", port, port))
    print(f"change_patch: {len(targets)} changed state inputs and outputs")
    if not targets:
        print("change_patch: FAIL nothing differs between the netlists")
        return 1

    # Copy each changed fan-in down to nets whose values the layout already has
    mapping = {}
    added = {}
    new_nets = []

    def resolve(net):
        if net in mapping:
            return mapping[net]
        value = new_values[net]
        for candidate in by_value.get(value, []):
            if same_function(net, candidate, new_cone, routed_cone):
                mapping[net] = candidate
                return candidate
        if value in by_value:
            refused.append(net)
        if net not in new_drivers:
            raise ValueError(f"net {net} of the new netlist has no driver and no match in the layout")
        instance, _ = new_drivers[net]
        master, connections = new.instances[instance]
        if cells[master]["state"]:
            raise ValueError(f"the state cell {instance} drives {net}, whose value the layout lacks")
        copy = PREFIX + instance.lstrip("_")
        target = PREFIX + net.replace("[", "_").replace("]", "_").lstrip("_")
        mapping[net] = target
        new_nets.append(target)
        pins = {}
        for pin, driven in connections.items():
            if direction(cells, master, pin) == "output":
                pins[pin] = target if driven == net else None
            else:
                pins[pin] = resolve(driven)
        added[copy] = {"master": master, "pins": pins}
        return target

    moves = []
    for instance, pin, net in targets:
        moves.append({"instance": instance, "pin": pin, "net": resolve(net)})

    # Routed cells left driving nothing
    moved = {(move["instance"], move["pin"]) for move in moves}
    remaining = {net: [load for load in loads if load not in moved] for net, loads in routed_loads.items()}
    for move in moves:
        remaining.setdefault(move["net"], []).append((move["instance"], move["pin"]))
    for copy, entry in added.items():
        for pin, net in entry["pins"].items():
            if net is not None and direction(cells, entry["master"], pin) == "input":
                remaining.setdefault(net, []).append((copy, pin))
    removed = []
    queue = [move_net for move_net in {routed.instances[i][1][p] for i, p in moved if i}]
    while queue:
        net = queue.pop()
        if remaining.get(net) or net in routed.ports or net not in routed_drivers:
            continue
        instance, _ = routed_drivers[net]
        master, connections = routed.instances[instance]
        if cells[master]["state"] or instance in removed:
            continue
        outputs = [driven for p, driven in connections.items() if direction(cells, master, p) == "output"]
        if any(remaining.get(driven) or driven in routed.ports for driven in outputs):
            continue
        removed.append(instance)
        for p, driven in connections.items():
            if direction(cells, master, p) == "input":
                remaining[driven] = [load for load in remaining.get(driven, []) if load[0] != instance]
                queue.append(driven)

    counts = {}
    for entry in added.values():
        counts[entry["master"]] = counts.get(entry["master"], 0) + 1
    patch = {
        "changed": [{"instance": i, "pin": p} for i, p, _ in targets],
        "add": added,
        "nets": new_nets,
        "moves": moves,
        "remove": sorted(removed),
        "added_by_master": dict(sorted(counts.items())),
    }
    with open(patch_path, "w") as handle:
        json.dump(patch, handle, indent=1, sort_keys=True)
        handle.write("\n")
    write_tcl(patch, patch_path.rsplit(".", 1)[0] + ".tcl")
    changed_instances = sorted({i for i, _, _ in targets})
    print(f"change_patch: changed: {len(changed_instances)} cells, such as {', '.join(changed_instances[:4])}")
    print(f"change_patch: {len(refused)} nets of equal random values refused as matches")
    print(f"change_patch: {len(added)} cells to add, {len(new_nets)} new nets, {len(moves)} pins to move, "
          f"{len(removed)} cells to remove")
    for master, count in patch["added_by_master"].items():
        print(f"change_patch: add {count} {master}")
    for instance in removed:
        print(f"change_patch: remove {instance} ({routed.instances[instance][0]})")
    print(f"change_patch: wrote {patch_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
