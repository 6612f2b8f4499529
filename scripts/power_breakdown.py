#!/usr/bin/env python3
"""Power breakdown by group and unit

usage: power_breakdown.py TABLES LIBERTY SIGNOFF_REPORT TEXT TSV
"""
import csv
import itertools
import json
import re
import sys
import textwrap
from collections import Counter, defaultdict
from pathlib import Path

UNITS = [
    ("u_fitter", "fitter (u_fitter)"),
    ("u_bucket_writer", "bucket writer (u_bucket_writer)"),
    ("u_query", "query, capture and candidates (u_query)"),
    ("u_lane[0]", "lane 0 (u_lane[0])"),
    ("u_lane[1]", "lane 1 (u_lane[1])"),
    ("u_lane[2]", "lane 2 (u_lane[2])"),
    ("u_lane[3]", "lane 3 (u_lane[3])"),
    ("u_reporter", "reporter (u_reporter)"),
    ("u_regs", "registers (u_regs)"),
    ("u_clocks", "clocks and resets (u_clocks)"),
    ("memories", "slot banks and occupancy (u_slot_bank[*], u_occupancy)"),
    ("spares", "spares (spare_*)"),
    ("clock tree", "clock tree, shared by several units"),
    ("physical", "fill, decap and antenna cells"),
    ("other", "other"),
]
CLOCK_KINDS = ("clock_buffer", "clock_gate")
SIGNOFF_GROUPS = [("clock", "clock tree cells"), ("sequential", "flip-flops"), ("combinational", "other cells"), ("macro", "memories")]
PIN_KINDS = ["flip-flop clock pins", "other flip-flop pins", "clock gate pins", "other cells' pins"]
AGREEMENT = 2.0
WIDTH = 106
CONDITIONS = {}


def fail(message):
    print(f"power_breakdown: FAIL {message}")
    sys.exit(1)


def read_instances(path):
    """Return {name: row} from the layout tool's instance table, powers in watts."""
    if not path.is_file():
        fail(f"no instance table {path}")
    instances = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            for key in ("internal_w", "switching_w", "leakage_w", "clock_pin_w"):
                row[key] = float(row[key])
            instances[row["instance"]] = row
    if not instances:
        fail(f"no instances in {path}")
    return instances


def read_nets(path):
    """Return the drivers and loads of every instance: {name: set of instances or ports}."""
    if not path.is_file():
        fail(f"no net table {path}")
    loads = defaultdict(set)
    drivers = defaultdict(set)
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            sources = row["drivers"].split()
            sinks = row["loads"].split()
            for source in sources:
                loads[source].update(sinks)
            for sink in sinks:
                drivers[sink].update(sources)
    return loads, drivers


def named_unit(name):
    """Return the unit that an instance's name gives, or None for a name without hierarchy."""
    if name.startswith("spare_"):
        return "spares"
    if "." not in name:
        return None
    prefix = name.split(".", 1)[0]
    if prefix.startswith(("u_slot_bank[", "u_occupancy")):
        return "memories"
    return prefix


def assign_units(instances, loads, drivers):
    """Give every instance a unit: by name, else by the units of its loads, else of its drivers."""
    units = {}
    traced = set()
    # Ties take the name of the cell that they were made for, and may also serve others after merging, so
    # they follow their loads like the layout tool's other cells.
    for name, row in instances.items():
        tie = re.match(r"sg13g2_tie(hi|lo)", row["master"]) and not name.startswith("spare_")
        if row["kind"] == "physical":
            units[name] = "physical"
        elif named_unit(name) and not tie:
            units[name] = named_unit(name)

    # Follow the loads forward, or the drivers backward, until named instances are reached
    def resolver(links):
        memo = {}
        visiting = set()

        def vote(name, neighbours):
            votes = Counter(units.get(item) or memo.get(item) for item in neighbours)
            votes.pop(None, None)
            votes.pop("other", None)
            if not votes:
                return None
            if len(votes) == 1:
                return next(iter(votes))
            if instances[name]["kind"] in CLOCK_KINDS:
                return "clock tree"
            order = [key for key, _ in UNITS]
            return max(votes, key=lambda unit: (votes[unit], -order.index(unit) if unit in order else -len(order)))

        def resolve(start):
            stack = [start]
            while stack:
                name = stack[-1]
                if name in units or name in memo:
                    stack.pop()
                    continue
                neighbours = [item for item in links.get(name, ()) if item in instances and instances[item]["kind"] != "physical"]
                if name not in visiting:
                    visiting.add(name)
                    pending = [item for item in neighbours if item not in units and item not in memo and item not in visiting]
                    if pending:
                        stack.extend(pending)
                        continue
                memo[name] = vote(name, neighbours)
                visiting.discard(name)
                stack.pop()
            return memo.get(start)

        return resolve

    forward = resolver(loads)
    backward = resolver(drivers)
    for name in instances:
        if name in units:
            continue
        unit = forward(name) or backward(name) or "other"
        units[name] = unit
        traced.add(name)
    return units, traced


def read_signoff(path):
    """Return sign-off's figures, or None where no sign-off report stands at the path."""
    if not path.is_file():
        return None
    try:
        figures = json.loads(path.read_text())["figures"]
        float(figures["power_mw"])
    except (ValueError, KeyError, TypeError) as error:
        fail(f"{path} has no readable figures.power_mw ({error})")
    return figures


def read_split_groups(path, masters):
    """Return {master: {pin: (clock, groups)}} for the input pins that have internal-power groups both with and
    without a condition, each group as (condition or None, rise table, fall table); a master that the file
    lacks maps to None. A table is (slews in ns, energies in pJ)."""
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    starts = {cell.group(1): cell.end() - 1 for cell in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text)}
    split = {}
    for master in masters:
        if master not in starts:
            split[master] = None
            continue
        body = block(text, starts[master])
        split[master] = {}
        for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
            pin_body = block(body, pin.end() - 1)
            if not re.search(r"\bdirection\s*:\s*\"?input\b", pin_body):
                continue
            groups = []
            for power in re.finditer(r"\binternal_power\s*\(\s*\)\s*\{", pin_body):
                power_body = block(pin_body, power.end() - 1)
                # Refuse a table that also takes the load, which an input pin's groups never do
                if "index_2" in power_body:
                    fail(f"{master} pin {pin.group(1)} has a two-dimensional internal-power table in {path}")
                condition = re.search(r'\bwhen\s*:\s*"([^"]*)"', power_body)
                groups.append((condition.group(1) if condition else None,
                               table(power_body, "rise_power"), table(power_body, "fall_power")))
            conditions = [condition for condition, _, _ in groups]
            if None not in conditions or conditions.count(None) == len(conditions):
                continue
            split[master][pin.group(1)] = (bool(re.search(r"\bclock\s*:\s*true\b", pin_body)), groups)
    return split


def parse_condition(condition):
    """Return a Liberty condition as a tree of ("pin", name), ("constant", value), ("not", term) and
    ("and" | "xor" | "or", term, term)."""
    tokens = re.findall(r"[A-Za-z_]\w*|[!()*&+|^']|[01]", condition)
    if "".join(tokens) != re.sub(r"\s+", "", condition):
        fail(f"condition {condition} cannot be parsed")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        if position == len(tokens):
            fail(f"condition {condition} ends too early")
        position += 1
        return tokens[position - 1]

    def factor():
        token = take()
        if token == "!":
            term = ("not", factor())
        elif token == "(":
            term = either()
            if take() != ")":
                fail(f"condition {condition} has an unclosed parenthesis")
        elif token in ("0", "1"):
            term = ("constant", float(token))
        elif re.match(r"[A-Za-z_]", token):
            term = ("pin", token)
        else:
            fail(f"condition {condition} has {token} where a pin belongs")
        while peek() == "'":
            take()
            term = ("not", term)
        return term

    def both():
        term = factor()
        while peek() not in (None, ")", "+", "|"):
            if peek() == "^":
                take()
                term = ("xor", term, factor())
                continue
            if peek() in ("*", "&"):
                take()
            term = ("and", term, factor())
        return term

    def either():
        term = both()
        while peek() in ("+", "|"):
            take()
            term = ("or", term, both())
        return term

    tree = either()
    if position != len(tokens):
        fail(f"condition {condition} has more after {' '.join(tokens[:position])}")
    return tree


def condition_pins(term):
    """Return the pins that a condition tree names, once for each time it names them."""
    if term[0] == "pin":
        return [term[1]]
    return [name for part in term[1:] if isinstance(part, tuple) for name in condition_pins(part)]


def probability(condition, duties):
    """Return the share of time that a Liberty condition holds, with its pins taken as independent."""
    if condition not in CONDITIONS:
        tree = parse_condition(condition)
        counts = Counter(condition_pins(tree))
        CONDITIONS[condition] = (tree, sorted(counts), sorted(name for name, count in counts.items() if count > 1))
    tree, names, repeated = CONDITIONS[condition]
    for name in names:
        if name not in duties:
            fail(f"condition {condition} names {name}, which has no duty")

    def value(term, fixed):
        operation = term[0]
        if operation == "pin":
            return fixed.get(term[1], duties[term[1]])
        if operation == "constant":
            return term[1]
        if operation == "not":
            return 1 - value(term[1], fixed)
        left, right = value(term[1], fixed), value(term[2], fixed)
        if operation == "and":
            return left * right
        if operation == "xor":
            return left * (1 - right) + right * (1 - left)
        return left + right - left * right

    # Fix each pin that the condition names more than once to 0 and to 1 in turn, because the rules for
    # and, or and xor above hold only where the two sides share no pin.
    share = 0.0
    for values in itertools.product((0.0, 1.0), repeat=len(repeated)):
        weight = 1.0
        for name, level in zip(repeated, values):
            weight *= duties[name] if level else 1 - duties[name]
        share += weight * value(tree, dict(zip(repeated, values)))
    return share


def block(text, open_brace):
    """Return the text between the brace at open_brace and its partner."""
    depth = 0
    for index in range(open_brace, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[open_brace + 1:index]
    fail("unbalanced braces in the Liberty file")


def table(text, edge):
    """Return (slews, energies) of one rise_power or fall_power group; a scalar has no slews."""
    match = re.search(r"\b%s\s*\([^)]*\)\s*\{" % edge, text)
    if not match:
        return ([], [0.0])
    body = block(text, match.end() - 1)
    numbers = lambda key: [float(value) for value in re.findall(r"-?[\d.]+(?:[eE][-+]?\d+)?",
                                                               " ".join(re.findall(r"\b%s\s*\(([^)]*)\)" % key, body)))]
    return (numbers("index_1"), numbers("values"))


def energy(lookup, slew):
    """Interpolate a one-dimensional table linearly, and extrapolate beyond its ends."""
    slews, energies = lookup
    if len(energies) == 1 or not slews:
        return energies[0]
    index = 1
    while index < len(slews) - 1 and slew > slews[index]:
        index += 1
    low, high = slews[index - 1], slews[index]
    return energies[index - 1] + (energies[index] - energies[index - 1]) * (slew - low) / (high - low)


def signoff_group(kind):
    """Return the sign-off power group that an instance of the kind falls in."""
    if kind in CLOCK_KINDS:
        return "clock"
    return {"flip_flop": "sequential", "memory": "macro"}.get(kind, "combinational")


def read_pins(path, instances):
    """Return {instance: {pin: (rate per second, duty, rise slew in ns, fall slew in ns)}} from the pin table."""
    if not path.is_file():
        fail(f"no pin table {path}")
    pins = defaultdict(dict)
    columns = ["instance", "pin", "rate_per_s", "duty", "slew_rise_ns", "slew_fall_ns"]
    with open(path) as handle:
        if handle.readline().rstrip("\n").split("\t") != columns:
            fail(f"{path} does not begin with the columns {' '.join(columns)}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                instance, pin = fields[0], fields[1]
                values = tuple(float(field) for field in fields[2:])
            except (ValueError, IndexError):
                values = ()
            if len(fields) != len(columns) or len(values) != 4:
                fail(f"{path} line {number} has no valid rate, duty and slews: {line.strip()}")
            if instance not in instances:
                fail(f"{path} line {number} names {instance}, which the instance table lacks")
            pins[instance][pin] = values
    if not pins:
        fail(f"no pins in {path}")
    return pins


def unconditional_input_power(instances, pins, liberty):
    """Return {(pin kind, sign-off group): [pins, watts]}: how far the input pins' groups without a condition
    would raise the power if they were counted in full beside the conditional groups, rather than for the
    share of time that no condition covers."""
    masters = sorted({row["master"] for row in instances.values() if row["kind"] != "memory"})
    split = read_split_groups(liberty, masters)
    missing = sorted(master for master, pin_groups in split.items() if pin_groups is None)
    if missing:
        fail(f"no cells {', '.join(missing[:5])} in {liberty}")
    added = defaultdict(lambda: [0, 0.0])
    for name, row in instances.items():
        pin_groups = split.get(row["master"])
        if not pin_groups:
            continue
        activity = pins.get(name, {})
        duties = {pin: values[1] for pin, values in activity.items()}
        for pin, (clock, groups) in pin_groups.items():
            # Leave out an unconnected pin, which never switches
            if pin not in activity:
                continue
            rate, _, rise_slew, fall_slew = activity[pin]
            covered = 0.0
            picojoules = 0.0
            for condition, rise, fall in groups:
                if condition is None:
                    picojoules += (energy(rise, rise_slew) + energy(fall, fall_slew)) / 2
                else:
                    covered += probability(condition, duties)
            if row["kind"] == "flip_flop":
                kind = "flip-flop clock pins" if clock else "other flip-flop pins"
            else:
                kind = "clock gate pins" if row["kind"] == "clock_gate" else "other cells' pins"
            entry = added[(kind, signoff_group(row["kind"]))]
            entry[0] += 1
            entry[1] += min(1.0, covered) * picojoules * 1e-12 * rate
    return added


def main(argv):
    if len(argv) != 5:
        print(__doc__.strip().splitlines()[-1], file=sys.stderr)
        return 2
    tables, liberty, signoff_path, text_path, tsv_path = (Path(item) for item in argv)
    instances = read_instances(tables / "instances.tsv")
    loads, drivers = read_nets(tables / "nets.tsv")
    pins = read_pins(tables / "pins.tsv", instances)
    print(f"power_breakdown: {len(instances)} instances, their pins and their nets read from {tables}")

    # Round away the minus sign of values that print as zero
    mw = lambda watts: 0.0 if abs(watts) < 5e-7 else watts * 1e3
    total = sum(row["internal_w"] + row["switching_w"] + row["leakage_w"] for row in instances.values())

    # Hold the instances' sum to the layout tool's own total
    try:
        design = float(json.loads((tables / "design_power.json").read_text())["Total"]["total"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"no readable total in {tables / 'design_power.json'} ({error})")
    if abs(design - total) > 1e-3 * design:
        fail(f"the instances add up to {total * 1e3:.3f} mW, the layout tool's own total is {design * 1e3:.3f} mW")
    print(f"power_breakdown: the instances add up to {total * 1e3:.3f} mW, the layout tool's own total is {design * 1e3:.3f} mW")

    # Sort the dynamic power into groups
    groups = defaultdict(lambda: [0, 0.0, 0.0])

    def add(group, count, internal, switching):
        entry = groups[group]
        entry[0] += count
        entry[1] += internal
        entry[2] += switching

    memory_sizes = {"slot banks": "512x64", "occupancy": "512x16"}
    for name, row in instances.items():
        kind, internal, switching = row["kind"], row["internal_w"], row["switching_w"]
        if kind == "clock_buffer":
            add("memory clock" if name.startswith("memory_clock") else "tree buffers" if name.startswith("clkbuf_")
                else "other clock buffers", 1, internal, switching)
        elif kind == "clock_gate":
            add("clock gates", 1, internal, switching)
        elif kind == "flip_flop":
            add("clock pins", 1, row["clock_pin_w"], 0.0)
            add("registers", 1, internal - row["clock_pin_w"], switching)
        elif kind == "memory":
            group = "occupancy" if name.startswith("u_occupancy") else "slot banks"
            memory_sizes[group] = row["master"].split("_")[3]
            add(group, 1, internal, switching)
        elif kind == "physical":
            add("physical", 1, internal, switching)
        else:
            add("logic", 1, internal, switching)
        add("leakage", 1, 0.0, 0.0)
    leakage = sum(row["leakage_w"] for row in instances.values())
    clock_parts = [
        ("tree buffers", "tree buffers (clkbuf_*), with their nets"),
        ("memory clock", "memory clock branch (memory_clock_*), with its nets"),
        ("other clock buffers", "other clock buffers, with their nets"),
        ("clock gates", "clock gates (sg13g2_slgcp_*), with their nets"),
        ("clock pins", "flip-flop clock pins"),
    ]
    clock = [sum(groups[key][index] for key, _ in clock_parts) for index in range(3)]
    clock[0] -= groups["clock pins"][0]
    group_rows = [("clock network", *clock)]
    group_rows += [("  " + label, *groups[key]) for key, label in clock_parts if groups[key][0]]
    group_rows += [
        ("registers (flip-flops without their clock pins)", *groups["registers"]),
        ("combinational logic", *groups["logic"]),
        (f"slot banks (8 x {memory_sizes['slot banks']})", *groups["slot banks"]),
        (f"occupancy memory ({memory_sizes['occupancy']})", *groups["occupancy"]),
        ("fill, decap and antenna cells", *groups["physical"]),
    ]
    group_sum = sum(row[2] + row[3] for row in group_rows if not row[0].startswith("  ")) + leakage
    if abs(group_sum - total) > 1e-9 * max(1.0, total):
        fail(f"the groups add up to {mw(group_sum):.3f} mW, not the total {mw(total):.3f} mW")

    # Give each instance its unit
    units, traced = assign_units(instances, loads, drivers)
    unit_power = defaultdict(lambda: [0, 0, 0.0, 0.0, 0.0])
    for name, row in instances.items():
        entry = unit_power[units[name]]
        entry[0] += 1
        entry[1] += name in traced
        entry[2] += row["internal_w"]
        entry[3] += row["switching_w"]
        entry[4] += row["leakage_w"]
    labels = dict(UNITS)
    order = [key for key, _ in UNITS]
    unit_keys = [key for key in order if key in unit_power] + sorted(set(unit_power) - set(order))
    unit_sum = sum(sum(entry[2:]) for entry in unit_power.values())
    if abs(unit_sum - total) > 1e-9 * max(1.0, total):
        fail(f"the units add up to {mw(unit_sum):.3f} mW, not the total {mw(total):.3f} mW")
    print(f"power_breakdown: {len(traced)} instances without hierarchy in their names given to units by their loads or drivers")

    # Write the text
    lines = ["Power of the finished layout", ""]
    lines.append(f"Typical corner (1.20 V, 25 C), {len(instances)} instances, timed by the layout tool.")
    for line in (tables / "inputs.tsv").read_text().splitlines():
        label, path = line.split("\t", 1)
        lines.append(f"{label.capitalize() + ':':<13}{path}")
    lines.append("")
    lines.append("By group (dynamic power; leakage of every cell on its own line)")
    lines.append(f"{'group':<52} {'cells':>6} {'internal':>9} {'switching':>9} {'total mW':>9} {'share':>7}")
    for label, count, internal, switching in group_rows:
        share = f"{100 * mw(internal + switching) / mw(total):6.1f}%"
        lines.append(f"{label:<52} {count:>6} {mw(internal):>9.3f} {mw(switching):>9.3f} {mw(internal + switching):>9.3f} {share}")
    lines.append(f"{'leakage (every cell)':<52} {len(instances):>6} {'':>9} {'':>9} {mw(leakage):>9.3f} {100 * leakage / total:6.1f}%")
    lines.append(f"{'total':<52} {len(instances):>6} {'':>9} {'':>9} {mw(total):>9.3f} {100.0:6.1f}%")
    lines.append("")
    lines.append("A flip-flop's clock-pin share is the internal power of its clock pin's own Liberty groups, as the layout")
    lines.append("tool computes it with the flip-flop's other pins held still at their measured duty. The flip-flops are")
    lines.append("counted in both their rows, and the clock network's count is that of its tree cells. Clock nets'")
    lines.append("switching power is the tree cells' switching. The clock port's own net is charged to the driver outside")
    lines.append("the block.")
    lines.append("")
    lines.append("By unit (instances without hierarchy in their names follow their loads, else their drivers)")
    lines.append(f"{'unit':<56} {'cells':>6} {'traced':>6} {'internal':>9} {'switching':>9} {'leakage':>8} {'total mW':>9} {'share':>7}")
    for key in unit_keys:
        count, followed, internal, switching, leak = unit_power[key]
        unit_total = internal + switching + leak
        lines.append(f"{labels.get(key, key):<56} {count:>6} {followed:>6} {mw(internal):>9.3f} {mw(switching):>9.3f} "
                     f"{mw(leak):>8.3f} {mw(unit_total):>9.3f} {100 * unit_total / total:6.1f}%")
    lines.append(f"{'total':<56} {len(instances):>6} {len(traced):>6} {'':>9} {'':>9} {'':>8} {mw(total):>9.3f} {100.0:6.1f}%")
    lines.append("")
    lines.append("A traced cell with loads in several units goes to the unit of most of them. A clock tree cell goes to a")
    lines.append("unit only if every load lies in it, and otherwise to the shared clock tree.")
    lines.append("")

    # Compare the total with sign-off's
    signoff = read_signoff(signoff_path)
    lines.append("Against sign-off")
    if signoff is None:
        lines.append(f"No sign-off report at {signoff_path}, so the total is not compared.")
        verdict = None
    else:
        reference = float(signoff["power_mw"])
        difference = 100 * (mw(total) - reference) / reference
        lines.append(f"{'':<40} {'this report':>12} {'sign-off':>10} {'difference':>11}")
        lines.append(f"{'total':<40} {mw(total):>12.3f} {reference:>10.3f} {difference:>10.1f}%")
        by_group = defaultdict(float)
        for row in instances.values():
            by_group[signoff_group(row["kind"])] += row["internal_w"] + row["switching_w"] + row["leakage_w"]
        figures = {key: float(signoff[f"{key}_power_mw"]) for key, _ in SIGNOFF_GROUPS if signoff.get(f"{key}_power_mw") is not None}

        # List each sign-off group beside this report's
        def compare(powers):
            rows = []
            for key, label in SIGNOFF_GROUPS:
                if key in figures:
                    part = 100 * (powers[key] - figures[key]) / figures[key] if figures[key] else 0.0
                    rows.append(f"{'  ' + label + ' (sign-off ' + key + ')':<40} {powers[key]:>12.3f} {figures[key]:>10.3f} {part:>10.1f}%")
            return rows

        powers = {key: mw(by_group[key]) for key, _ in SIGNOFF_GROUPS}
        lines += compare(powers)
        worst = max(figures, key=lambda key: abs(powers[key] - figures[key]), default=None)
        if abs(difference) <= AGREEMENT:
            verdict = f"agrees with sign-off's {reference:.3f} mW within {AGREEMENT:.0f}% ({difference:+.1f}%)"
        else:
            verdict = f"differs from sign-off's {reference:.3f} mW by {difference:+.1f}%, outside {AGREEMENT:.0f}%"

            # Count the input pins' groups without a condition in full
            added = unconditional_input_power(instances, pins, liberty)
            extra = mw(sum(watts for _, watts in added.values()))
            reconciled = mw(total) + extra
            explained = 100 * (reconciled - reference) / reference
            print(f"power_breakdown: {sum(entry[0] for entry in added.values())} input pins with groups both with and without "
                  f"a condition add {extra:.3f} mW when those without are counted in full")
            for (_, group), (_, watts) in added.items():
                powers[group] += mw(watts)
            raised = {group for (_, group), (_, watts) in added.items() if watts > 0}
            found = worst in raised and abs(explained) <= AGREEMENT
            left = max(figures, key=lambda key: abs(powers[key] - figures[key]), default=None)
            if found:
                cause = "Likely cause: the cells' input pins."
            else:
                cause = (f"Likely cause: not found. The largest difference is in sign-off's {left or 'total'} group. Look for "
                         "parasitics extracted from another layout, another Liberty release or activity of another run. "
                         "The cells' input pins do not explain it.")
            lines.append("")
            lines += textwrap.wrap(
                f"{cause} Where an input pin's Liberty groups are state-dependent, with one group without a condition, "
                "sign-off's power engine counts that group in full beside the conditional ones, where the layout tool "
                "counts it only for the share of time that no condition covers. Counting it in full, at each pin's "
                "measured rate and slew, with the conditions weighed by the measured duties of the cell's pins, adds:", WIDTH)
            lines.append(f"{'  pins':<40} {'count':>12} {'added mW':>10}")
            for kind in PIN_KINDS:
                count = sum(entry[0] for (name, _), entry in added.items() if name == kind)
                watts = sum(entry[1] for (name, _), entry in added.items() if name == kind)
                lines.append(f"{'  ' + kind:<40} {count:>12} {mw(watts):>10.3f}")
            lines.append(f"{'  total':<40} {sum(entry[0] for entry in added.values()):>12} {extra:>10.3f}")
            lines.append(f"{'counted so':<40} {'this report':>12} {'sign-off':>10} {'difference':>11}")
            lines.append(f"{'total':<40} {reconciled:>12.3f} {reference:>10.3f} {explained:>10.1f}%")
            lines += compare(powers)
            inside = "within" if abs(explained) <= AGREEMENT else "outside"
            lines.append(f"Counted so, the total would be {reconciled:.3f} mW, {explained:+.1f}% from sign-off, {inside} {AGREEMENT:.0f}%.")
    if verdict:
        lines.append(f"The total {verdict}.")
    Path(text_path).write_text("\n".join(lines) + "\n")

    # Write the table
    with open(tsv_path, "w", newline="") as handle:
        writer = csv.writer(handle, delimiter="\t", lineterminator="\n")
        writer.writerow(["table", "name", "cells", "internal_mw", "switching_mw", "leakage_mw", "total_mw"])
        for label, count, internal, switching in group_rows:
            writer.writerow(["group", label.strip(), count, f"{mw(internal):.4f}", f"{mw(switching):.4f}", "0", f"{mw(internal + switching):.4f}"])
        writer.writerow(["group", "leakage", len(instances), "0", "0", f"{mw(leakage):.4f}", f"{mw(leakage):.4f}"])
        for key in unit_keys:
            count, _, internal, switching, leak = unit_power[key]
            writer.writerow(["unit", labels.get(key, key), count, f"{mw(internal):.4f}", f"{mw(switching):.4f}",
                             f"{mw(leak):.4f}", f"{mw(internal + switching + leak):.4f}"])
        writer.writerow(["total", "total", len(instances), "", "", "", f"{mw(total):.4f}"])
    print(Path(text_path).read_text(), end="")
    print(f"power_breakdown: wrote {text_path} and {tsv_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
