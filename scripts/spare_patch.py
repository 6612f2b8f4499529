#!/usr/bin/env python3
"""Derive a metal-only patch from the routed netlist and the changed RTL's netlist, and map it onto spares.

derive: both netlists are simulated with the same random values, as in change_patch.py. For each
changed register input or output, the difference between the new and the routed value is a function
of a few sources only. Those sources are found by flipping each source of both cones in turn, and the
difference is tabled over every combination of them, against several random values of the rest. Where
the new value is a constant wherever it differs, the new input is that constant selected by the
difference over the routed net, else the routed net XOR the difference. The patch is written as a
module of its own, for synthesis restricted to the spares' cell types.

assign: each gate of the mapped patch takes a free spare of its type, or one that stands in for it
with a tied input (a NAND or NOR from an AND-OR or OR-AND gate, an inverter from a NAND, NOR or XOR).
The spares start near the fixed points that each gate connects to (the registers it feeds and the
drivers of the routed nets it takes), and a seeded search of moves and swaps then shortens the wires,
weighing a size-1 net beyond 250 um ten times. A net that is still long takes the spare buffer nearest
its driver. Constants come from the ties of the spare's own group. Spares listed in WORK/spares_shut.txt
(scripts/shut_spares.tcl: a pin that held wires shut in) are left out, and a group whose tiehi is listed
gives no constant 1.

usage: spare_patch.py derive ROUTED.v NEW.v WORK LIBERTY...
       spare_patch.py assign ROUTED.v ROUTED.def WORK LIBERTY...
"""
import json
import math
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import change_patch as cp  # noqa: E402

MAX_SUPPORT = 14
OUTPUT_MUX = "sg13g2_mux2_1"
BUFFER = "sg13g2_buf_4"
BUFFER_REACH_UM = 60.0
BACKGROUNDS = 8
SPARE = re.compile(r"spare_(\d+)_")
PREFIX = "eco2_"


# Derivation

def source_nets(netlist_sources):
    """Map each source key to the net that carries it uninverted."""
    nets = {}
    for net, (key, inverted) in netlist_sources.items():
        if not inverted and key not in nets:
            nets[key] = net
    return nets


def difference_support(targets, new_cone, routed_cone):
    """Return, for each target, the sources that its difference depends on."""
    supports = []
    for _, _, new_net, routed_net in targets:
        candidates = sorted(new_cone.support(new_net) | routed_cone.support(routed_net))
        assignment = {key: cp.source_value(key) for key in candidates}
        base = new_cone.evaluate(new_net, assignment, cp.PATTERNS) ^ routed_cone.evaluate(routed_net, assignment, cp.PATTERNS)
        found = []
        for key in candidates:
            flipped = dict(assignment)
            flipped[key] ^= cp.MASK
            diff = new_cone.evaluate(new_net, flipped, cp.PATTERNS) ^ routed_cone.evaluate(routed_net, flipped, cp.PATTERNS)
            if diff != base:
                found.append(key)
        supports.append((candidates, found))
    return supports


def table(new_net, routed_net, candidates, support, new_cone, routed_cone):
    """Return the difference and the new value over every combination of support, or None where they vary."""
    rows = 1 << len(support)
    mask = (1 << rows) - 1
    columns = {}
    for order, key in enumerate(support):
        column = 0
        for row in range(rows):
            if row >> order & 1:
                column |= 1 << row
        columns[key] = column
    difference = None
    new_value = None
    generator = random.Random("background " + new_net)
    for background in range(BACKGROUNDS):
        assignment = {}
        for key in candidates:
            assignment[key] = columns[key] if key in columns else generator.getrandbits(rows)
        new = new_cone.evaluate(new_net, assignment, rows)
        diff = new ^ routed_cone.evaluate(routed_net, assignment, rows)
        if difference is None:
            difference = diff
        elif diff != difference:
            return None, None
        # The new value where the difference is 1, 0 or 1 throughout, else mixed
        where = new & diff
        value = 1 if where == diff else 0 if where == 0 else None
        if diff and (value is None or (new_value is not None and new_value != value)):
            new_value = "mixed"
        elif diff and new_value is None:
            new_value = value
    return difference & mask, new_value


def sum_of_products(names, rows):
    terms = []
    for row in rows:
        literals = [name if row >> order & 1 else f"~{name}" for order, name in enumerate(names)]
        terms.append("(" + " & ".join(literals) + ")")
    return " | ".join(terms) if terms else "1'b0"


def derive(argv):
    routed_path, new_path, work = argv[:3]
    work = Path(work)
    work.mkdir(parents=True, exist_ok=True)
    cells = cp.read_liberty(argv[3:])
    routed = cp.Netlist(routed_path, cells)
    new = cp.Netlist(new_path, cells)
    print(f"spare_patch: routed netlist {len(routed.instances)} cells, new netlist {len(new.instances)} cells")
    routed_values, routed_drivers, _, routed_sources = cp.simulate(routed, cells)
    new_values, new_drivers, _, new_sources = cp.simulate(new, cells)
    new_cone = cp.Cone(new, cells, new_values, new_drivers, new_sources)
    routed_cone = cp.Cone(routed, cells, routed_values, routed_drivers, routed_sources)
    print(f"spare_patch: simulated {cp.PATTERNS} random patterns on both")

    # Changed state inputs and output ports
    targets = []
    for name, (master, connections) in new.instances.items():
        if not cells[master]["state"]:
            continue
        if name not in routed.instances:
            print(f"spare_patch: FAIL the new netlist has a state cell {name} that the layout lacks")
            return 1
        routed_connections = routed.instances[name][1]
        for pin, net in connections.items():
            if cp.direction(cells, master, pin) != "input" or cp.clock_pin(cells, master, pin):
                continue
            if new_values[net] != routed_values[routed_connections[pin]]:
                targets.append((name, pin, net, routed_connections[pin]))
    for port, kind in new.ports.items():
        if kind == "output" and port in routed.ports and not cp.INSERTED_OUTPUTS.match(port):
            if new_values[port] != routed_values.get(port):
                targets.append(("", port, port, port))
    print(f"spare_patch: {len(targets)} changed state inputs and outputs")
    if not targets:
        print("spare_patch: FAIL nothing differs between the netlists")
        return 1

    # Support and table of each difference
    nets_of = source_nets(routed_sources)
    functions = {}
    outputs = []
    for (instance, pin, new_net, routed_net), (candidates, support) in zip(
            targets, difference_support(targets, new_cone, routed_cone)):
        label = f"{instance}/{pin}" if instance else pin
        if not support or len(support) > MAX_SUPPORT:
            print(f"spare_patch: FAIL {label}: the difference depends on {len(support)} of {len(candidates)} sources")
            return 1
        difference, value = table(new_net, routed_net, candidates, support, new_cone, routed_cone)
        if difference is None:
            print(f"spare_patch: FAIL {label}: the difference varies with sources outside {support}")
            return 1
        key = (tuple(support), difference)
        functions.setdefault(key, f"difference_{len(functions)}")
        form = "xor" if value in (None, "mixed") else f"constant {value}"
        print(f"spare_patch: {label}: difference of {len(support)} sources "
              f"({', '.join(s.split(' ', 1)[1] for s in support)}), {bin(difference).count('1')} of "
              f"{1 << len(support)} rows, {form}")
        outputs.append({"instance": instance, "pin": pin, "routed_net": routed_net,
                        "function": functions[key], "form": form})

    # Write the patch logic as a module
    inputs = {}
    for support, _ in functions:
        for key in support:
            if key not in nets_of:
                print(f"spare_patch: FAIL no routed net carries {key}")
                return 1
            inputs.setdefault(key, f"source_{len(inputs)}")
    lines = ["// Patch logic of a metal-only change, written by scripts/spare_patch.py", "module wgc_patch ("]
    ports = [f"  input {name}" for name in inputs.values()]
    ports += [f"  input old_{order}" for order in range(len(outputs))]
    ports += [f"  output new_{order}" for order in range(len(outputs))]
    lines.append(",\n".join(ports))
    lines.append(");")
    for (support, difference), name in functions.items():
        rows = [row for row in range(1 << len(support)) if difference >> row & 1]
        lines.append(f"  wire {name} = {sum_of_products([inputs[key] for key in support], rows)};")
    # A constant form is one multiplexer beside the register, with the constant from the group's tie
    for order, output in enumerate(outputs):
        if output["form"] == "xor":
            lines.append(f"  assign new_{order} = old_{order} ^ {output['function']};")
        else:
            lines.append(f"  {OUTPUT_MUX} output_{order} (.A0(old_{order}), .A1(1'b{output['form'][-1]}), "
                         f".S({output['function']}), .X(new_{order}));")
    lines.append("endmodule")
    (work / "patch_logic.v").write_text("\n".join(lines) + "\n")
    ports = {name: nets_of[key] for key, name in inputs.items()}
    for order, output in enumerate(outputs):
        ports[f"old_{order}"] = output["routed_net"]
        output["port"] = f"new_{order}"
    (work / "patch_logic.json").write_text(json.dumps({"inputs": ports, "outputs": outputs}, indent=1) + "\n")
    print(f"spare_patch: {len(functions)} difference functions of {len(inputs)} sources, "
          f"{len(outputs)} outputs; wrote {work / 'patch_logic.v'}")
    return 0


# Assignment onto spares

def read_placement(path):
    """Return {instance: (master, x, y)} from a DEF's components, in DEF units, and the units."""
    places = {}
    units = 1000
    text = open(path).read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if match:
        units = int(match.group(1))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)(.*?);", section, flags=re.S):
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(3))
        if place:
            name = match.group(1).replace("\\", "")
            places[name] = (match.group(2), int(place.group(1)), int(place.group(2)))
    return places, units


# Spare types that can stand in for a patch gate: the spare's master, the patch pin that each spare
# input takes, and the constants on the others
STAND_INS = {
    "sg13g2_nand2_1": [("sg13g2_nand2_1", {"A": "A", "B": "B"}, {}),
                       ("sg13g2_a21oi_1", {"A1": "A", "A2": "B"}, {"B1": 0}),
                       ("sg13g2_o21ai_1", {"A1": "A", "B1": "B"}, {"A2": 0})],
    "sg13g2_nor2_1": [("sg13g2_nor2_1", {"A": "A", "B": "B"}, {}),
                      ("sg13g2_a21oi_1", {"A1": "A", "B1": "B"}, {"A2": 1}),
                      ("sg13g2_o21ai_1", {"A1": "A", "A2": "B"}, {"B1": 1})],
    "sg13g2_inv_1": [("sg13g2_inv_1", {"A": "A"}, {}),
                     ("sg13g2_nand2_1", {"A": "A"}, {"B": 1}),
                     ("sg13g2_nor2_1", {"A": "A"}, {"B": 0}),
                     ("sg13g2_xor2_1", {"A": "A"}, {"B": 1})],
}
SEARCH_ROUNDS = 40000
# Wire is weighed in um; a size-1 net longer than this costs ten times as much beyond it.
LONG_NET_UM = 250.0


def assign(argv):
    routed_path, def_path, work = argv[:3]
    work = Path(work)
    cells = cp.read_liberty(argv[3:])
    routed = cp.Netlist(routed_path, cells)
    places, units = read_placement(def_path)
    logic = json.loads((work / "patch_logic.json").read_text())
    mapped = cp.Netlist(str(work / "patch_mapped.v"), cells)

    # Free spares and each group's ties
    free = {}
    ties = {}
    for name, (master, connections) in routed.instances.items():
        match = SPARE.match(name)
        if not match:
            continue
        group = int(match.group(1))
        if master.startswith("sg13g2_tielo"):
            ties[(group, 0)] = (name, connections.get("L_LO"))
        elif master.startswith("sg13g2_tiehi"):
            ties[(group, 1)] = (name, connections.get("L_HI"))
        elif cells[master]["functions"] and not cells[master]["state"]:
            if not any(cp.direction(cells, master, pin) == "output" for pin in connections):
                free.setdefault(master, []).append(name)
    print(f"spare_patch: {sum(len(v) for v in free.values())} free spare gates of {len(free)} types")

    # Spares whose pins the held wires shut in (scripts/shut_spares.tcl) are left out; a group whose tiehi
    # is shut in gives no constant 1
    shut = set()
    shut_path = work / "spares_shut.txt"
    if shut_path.exists():
        shut = {line.strip() for line in shut_path.read_text().splitlines() if line.strip() and not line.startswith("#")}
        for master in free:
            free[master] = [spare for spare in free[master] if spare not in shut]
        print(f"spare_patch: {len(shut)} spares shut in by held wires, left out")
    no_one = {int(SPARE.match(name).group(1)) for name in shut if "_tiehi" in name}

    def spare_place(spare):
        return places[spare][1] / units, places[spare][2] / units

    # The patch's gates, nets and fixed points
    gates = [name for name, (master, _) in mapped.instances.items() if not master.startswith("sg13g2_tie")]
    constant_nets = {"1'b0": 0, "1'b1": 1}
    for name, (master, connections) in mapped.instances.items():
        if master.startswith("sg13g2_tie"):
            for pin, net in connections.items():
                constant_nets[net] = 1 if master.startswith("sg13g2_tiehi") else 0
    routed_drivers = {}
    for name, (master, connections) in routed.instances.items():
        for pin, net in connections.items():
            if cp.direction(cells, master, pin) == "output":
                routed_drivers[net] = name
    outputs = {output["port"]: output for output in logic["outputs"]}
    nets = {}
    for name in gates:
        master, connections = mapped.instances[name]
        for pin, net in connections.items():
            if net in constant_nets:
                continue
            entry = nets.setdefault(net, {"driver": None, "loads": [], "fixed": []})
            if cp.direction(cells, master, pin) == "output":
                entry["driver"] = name
            else:
                entry["loads"].append(name)
    for net, entry in nets.items():
        if net in outputs:
            instance = outputs[net]["instance"]
            entry["fixed"].append((places[instance][1] / units, places[instance][2] / units))
        elif net in logic["inputs"]:
            driver = routed_drivers.get(logic["inputs"][net])
            if driver in places:
                entry["fixed"].append((places[driver][1] / units, places[driver][2] / units))
    for name in gates:
        master = mapped.instances[name][0]
        if master not in STAND_INS and master not in free:
            print(f"spare_patch: FAIL the mapped patch uses {master}, which no spare offers")
            return 1

    def options(master):
        return [entry[0] for entry in STAND_INS.get(master, [(master, None, None)])]

    def needs_one(name, spare_master):
        master, connections = mapped.instances[name]
        for kind, mapping, fixed in STAND_INS.get(master, [(master, None, None)]):
            if kind == spare_master:
                pins = mapping.values() if mapping else connections
                if any(constant_nets.get(connections.get(pin)) == 1 for pin in pins):
                    return True
                return any(level for level in (fixed or {}).values())
        return False

    def allowed(name, spare):
        return not (int(SPARE.match(spare).group(1)) in no_one and needs_one(name, places[spare][0]))

    # Start each gate on the free spare nearest the middle of its fixed points, outputs first
    chosen = {}
    taken = set()
    centre = {}
    for name in gates:
        points = [p for net, entry in nets.items() if name in (entry["driver"], *entry["loads"]) for p in entry["fixed"]]
        centre[name] = points
    all_fixed = [p for entry in nets.values() for p in entry["fixed"]]
    middle = (sum(p[0] for p in all_fixed) / len(all_fixed), sum(p[1] for p in all_fixed) / len(all_fixed))
    for name in sorted(gates, key=lambda gate: (-len(centre[gate]), gate)):
        points = centre[name] or [middle]
        x = sum(p[0] for p in points) / len(points)
        y = sum(p[1] for p in points) / len(points)
        candidates = [spare for kind in options(mapped.instances[name][0]) for spare in free.get(kind, [])
                      if spare not in taken and allowed(name, spare)]
        if not candidates:
            print(f"spare_patch: FAIL no free spare can stand in for {name} ({mapped.instances[name][0]})")
            return 1
        best = min(candidates, key=lambda spare: (math.hypot(spare_place(spare)[0] - x, spare_place(spare)[1] - y), spare))
        chosen[name] = best
        taken.add(best)

    # Improve by moves and swaps that shorten the wires, long size-1 nets weighed the most
    def net_cost(net):
        entry = nets[net]
        points = list(entry["fixed"])
        for gate in [entry["driver"], *entry["loads"]]:
            if gate is not None:
                points.append(spare_place(chosen[gate]))
        span = max(p[0] for p in points) - min(p[0] for p in points) + max(p[1] for p in points) - min(p[1] for p in points)
        return span + 10 * max(0.0, span - LONG_NET_UM)

    gate_nets = {name: [net for net, entry in nets.items() if name == entry["driver"] or name in entry["loads"]] for name in gates}
    generator = random.Random("spare assignment")
    for _ in range(SEARCH_ROUNDS):
        name = generator.choice(gates)
        master = mapped.instances[name][0]
        if generator.random() < 0.5:
            other = generator.choice(gates)
            if other == name or mapped.instances[other][0] != master:
                continue
            if not (allowed(name, chosen[other]) and allowed(other, chosen[name])):
                continue
            touched = sorted(set(gate_nets[name]) | set(gate_nets[other]))
            before = sum(net_cost(net) for net in touched)
            chosen[name], chosen[other] = chosen[other], chosen[name]
            if sum(net_cost(net) for net in touched) >= before:
                chosen[name], chosen[other] = chosen[other], chosen[name]
            continue
        x, y = spare_place(chosen[name])
        candidates = [spare for kind in options(master) for spare in free.get(kind, [])
                      if spare not in taken and abs(spare_place(spare)[0] - x) + abs(spare_place(spare)[1] - y) < 600
                      and allowed(name, spare)]
        if not candidates:
            continue
        spare = generator.choice(candidates)
        before = sum(net_cost(net) for net in gate_nets[name])
        old = chosen[name]
        chosen[name] = spare
        if sum(net_cost(net) for net in gate_nets[name]) < before:
            taken.discard(old)
            taken.add(spare)
        else:
            chosen[name] = old

    # Buffer what is still long, with the buffer beside the weak driver
    buffers = []
    for net in sorted(nets, key=lambda name: (-net_cost(name), name)):
        entry = nets[net]
        cost = net_cost(net)
        if cost <= LONG_NET_UM or entry["driver"] is None:
            continue
        # A buffer far from the driver would only lengthen the weak part of the net.
        x, y = spare_place(chosen[entry["driver"]])
        candidates = [spare for spare in free.get(BUFFER, []) if spare not in taken
                      and math.hypot(spare_place(spare)[0] - x, spare_place(spare)[1] - y) <= BUFFER_REACH_UM]
        if not candidates:
            print(f"spare_patch: net {net} weighs {cost:.1f} um; no free {BUFFER} within {BUFFER_REACH_UM:.0f} um of its driver")
            continue
        best = min(candidates, key=lambda spare: (math.hypot(spare_place(spare)[0] - x, spare_place(spare)[1] - y), spare))
        taken.add(best)
        buffers.append((net, best))
        print(f"spare_patch: net {net} weighs {cost:.1f} um; buffered by {best}, "
              f"{math.hypot(spare_place(best)[0] - x, spare_place(best)[1] - y):.1f} um from its driver")

    # Name the nets, and write the spares' connections
    net_of = dict(logic["inputs"])
    new_nets = []
    for port in outputs:
        net_of[port] = PREFIX + port
        new_nets.append(net_of[port])
    buffered = {}
    for net, spare in buffers:
        buffered[net] = spare
    connect = []
    changed = set(logic["inputs"].values())

    def patch_net(net):
        if net not in net_of:
            net_of[net] = PREFIX + re.sub(r"\W", "_", net).strip("_")
            new_nets.append(net_of[net])
        return net_of[net]

    used_ties = set()

    def tie_net(group, level):
        tie, net = ties.get((group, level), (None, None))
        if tie is None:
            raise ValueError(f"group {group} has no tie cell for {level}")
        if net is None:
            # A base whose tiehi drives no net: the patch gives it one
            net = f"{PREFIX}group_{group}_one"
            ties[(group, level)] = (tie, net)
            new_nets.append(net)
            connect.append([tie, "L_HI", net])
        changed.add(net)
        used_ties.add(tie)
        return net

    uses = []
    for name in gates:
        master, connections = mapped.instances[name]
        spare = chosen[name]
        spare_master = places[spare][0]
        group = int(SPARE.match(spare).group(1))
        pin_map, constants = {}, {}
        for kind, mapping, fixed in STAND_INS.get(master, [(master, None, None)]):
            if kind == spare_master:
                pin_map = mapping or {pin: pin for pin in connections
                                      if cp.direction(cells, master, pin) != "output"}
                constants = fixed or {}
                break
        output_pin = next(pin for pin in connections if cp.direction(cells, master, pin) == "output")
        spare_output = next(pin for pin in cells[spare_master]["functions"])
        for spare_pin, patch_pin in list(pin_map.items()) + [(spare_output, output_pin)]:
            net = connections[patch_pin]
            if net in constant_nets:
                if constant_nets[net]:
                    connect.append([spare, spare_pin, tie_net(group, 1)])
                continue
            if spare_pin == spare_output and net in buffered:
                target = patch_net(net + "_weak")
            else:
                target = patch_net(net)
            connect.append([spare, spare_pin, target])
            changed.add(target)
        for spare_pin, level in constants.items():
            if level:
                connect.append([spare, spare_pin, tie_net(group, 1)])
        low = ties.get((group, 0), (None, None))[1]
        if low:
            changed.add(low)
        x, y = spare_place(spare)
        uses.append({"cell": name, "master": master, "spare": spare, "spare_master": spare_master,
                     "x_um": round(x, 2), "y_um": round(y, 2)})
    for net, spare in buffers:
        group = int(SPARE.match(spare).group(1))
        connect.append([spare, "A", patch_net(net + "_weak")])
        connect.append([spare, "X", patch_net(net)])
        changed.update((patch_net(net + "_weak"), patch_net(net)))
        changed.add(ties.get((group, 0), (None, None))[1])
        x, y = spare_place(spare)
        uses.append({"cell": f"buffer of {net}", "master": BUFFER, "spare": spare, "spare_master": BUFFER,
                     "x_um": round(x, 2), "y_um": round(y, 2)})
    moves = []
    for port, output in outputs.items():
        moves.append([output["instance"], output["pin"], net_of[port]])
        changed.add(output["routed_net"])
    for tie, net in ties.values():
        if net is not None and net.startswith(PREFIX):
            changed.add(net)
    changed.discard(None)

    # Report each net's span
    spans = {net: net_cost(net) for net in nets}
    patch = {"spares": uses, "connect": connect, "nets": new_nets, "moves": moves, "changed_nets": sorted(changed),
             "spans_um": {net_of.get(net, net): round(span, 1) for net, span in sorted(spans.items())}}
    (work / "patch.json").write_text(json.dumps(patch, indent=1) + "\n")
    used = sorted({instance for instance, _, _ in connect} | used_ties)
    (work / "spares_used.txt").write_text("\n".join(used) + "\n")
    with open(work / "patch.tcl", "w") as handle:
        handle.write("# Metal-only patch, written by scripts/spare_patch.py\n")
        handle.write("set metal_nets [list " + " ".join(cp.braced(n) for n in new_nets) + "]\n")
        handle.write("set metal_connect [list \\\n")
        for instance, pin, net in connect:
            handle.write(f"    [list {cp.braced(instance)} {pin} {cp.braced(net)}] \\\n")
        handle.write("]\n")
        handle.write("set metal_moves [list \\\n")
        for instance, pin, net in moves:
            handle.write(f"    [list {cp.braced(instance)} {cp.braced(pin)} {cp.braced(net)}] \\\n")
        handle.write("]\n")
        handle.write("set metal_changed [list " + " ".join(cp.braced(n) for n in sorted(changed)) + "]\n")
    for use in uses:
        print(f"spare_patch: {use['cell']} ({use['master']}) on {use['spare']} ({use['spare_master']}) at "
              f"{use['x_um']:.2f} {use['y_um']:.2f} um")
    for net, span in sorted(spans.items(), key=lambda item: -item[1])[:5]:
        print(f"spare_patch: net {net_of.get(net, net)} weighs {span:.1f} um")
    groups = sorted({SPARE.match(use["spare"]).group(1) for use in uses})
    print(f"spare_patch: {len(uses)} spares used in {len(groups)} groups, {len(new_nets)} new nets, {len(moves)} pins "
          f"moved, {len(changed)} nets to route; wrote {work / 'patch.json'}")
    return 0


def main(argv):
    if len(argv) < 4 or argv[0] not in ("derive", "assign"):
        print("\n".join(__doc__.strip().splitlines()[-2:]), file=sys.stderr)
        return 2
    return derive(argv[1:]) if argv[0] == "derive" else assign(argv[1:])


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
