#!/usr/bin/env python3
"""Power breakdown by group and unit

usage: power_breakdown.py TABLES LIBERTY SIGNOFF_REPORT TEXT TSV
"""
import csv
import json
import re
import sys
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
AGREEMENT = 2.0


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


def read_clock_groups(path, masters):
    """Return {master: list of (condition or None, rise table, fall table)} of the clock pin's internal-power
    groups. A table is (slews in ns, energies in pJ)."""
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    groups = {}
    for master in masters:
        start = re.search(r"\bcell\s*\(\s*\"?%s\"?\s*\)\s*\{" % re.escape(master), text)
        if not start:
            fail(f"no cell {master} in {path}")
        body = block(text, start.end() - 1)
        groups[master] = []
        for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
            pin_body = block(body, pin.end() - 1)
            if not re.search(r"\bclock\s*:\s*true\b", pin_body):
                continue
            for power in re.finditer(r"\binternal_power\s*\(\s*\)\s*\{", pin_body):
                power_body = block(pin_body, power.end() - 1)
                condition = re.search(r'\bwhen\s*:\s*"([^"]*)"', power_body)
                groups[master].append((condition.group(1) if condition else None,
                                       table(power_body, "rise_power"), table(power_body, "fall_power")))
    return groups


def probability(condition, duties):
    """Return the share of time that a Liberty condition holds, with its pins taken as independent."""
    tokens = re.findall(r"[A-Za-z_]\w*|[!()*&+|^']|[01]", condition)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def factor():
        token = take()
        if token == "!":
            value = 1 - factor()
        elif token == "(":
            value = either()
            take()
        elif token in ("0", "1"):
            value = float(token)
        elif token in duties:
            value = duties[token]
        else:
            fail(f"condition {condition} names {token}, which has no duty")
        while peek() == "'":
            take()
            value = 1 - value
        return value

    def both():
        value = factor()
        while peek() not in (None, ")", "+", "|"):
            if peek() == "^":
                take()
                other = factor()
                value = value * (1 - other) + other * (1 - value)
                continue
            if peek() in ("*", "&"):
                take()
            value *= factor()
        return value

    def either():
        value = both()
        while peek() in ("+", "|"):
            take()
            other = both()
            value = value + other - value * other
        return value

    return either()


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


def unconditional_clock_power(instances, liberty):
    """Return the watts by which the clock pins' groups without a condition would rise if they were counted
    in full beside the conditional groups, rather than for the share of time that no condition covers."""
    flops = [row for row in instances.values() if row["kind"] == "flip_flop" and row["rate_per_s"] != "-"]
    groups = read_clock_groups(liberty, sorted({row["master"] for row in flops}))
    total = 0.0
    for row in flops:
        duties = {pin: float(duty) for pin, duty in (item.split("=") for item in row["duties"].split(","))}
        rise_slew, fall_slew = float(row["slew_rise_ns"]), float(row["slew_fall_ns"])
        covered = 0.0
        picojoules = 0.0
        for condition, rise, fall in groups[row["master"]]:
            if condition is None:
                picojoules += (energy(rise, rise_slew) + energy(fall, fall_slew)) / 2
            else:
                covered += probability(condition, duties)
        total += min(1.0, covered) * picojoules * 1e-12 * float(row["rate_per_s"])
    return total


def main(argv):
    if len(argv) != 5:
        print(__doc__.strip().splitlines()[-1], file=sys.stderr)
        return 2
    tables, liberty, signoff_path, text_path, tsv_path = (Path(item) for item in argv)
    instances = read_instances(tables / "instances.tsv")
    loads, drivers = read_nets(tables / "nets.tsv")
    print(f"power_breakdown: {len(instances)} instances and their nets read from {tables}")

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
            add("occupancy" if name.startswith("u_occupancy") else "slot banks", 1, internal, switching)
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
        ("slot banks (8 x 512x64)", *groups["slot banks"]),
        ("occupancy memory (512x16)", *groups["occupancy"]),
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
        by_kind = defaultdict(float)
        for row in instances.values():
            kind = row["kind"]
            key = "clock" if kind in CLOCK_KINDS else "sequential" if kind == "flip_flop" else "macro" if kind == "memory" else "combinational"
            by_kind[key] += row["internal_w"] + row["switching_w"] + row["leakage_w"]
        worst = None
        parts = {}
        for key, label in (("clock", "clock tree cells"), ("sequential", "flip-flops"),
                           ("combinational", "other cells"), ("macro", "memories")):
            figure = signoff.get(f"{key}_power_mw")
            if figure is None:
                continue
            figure = float(figure)
            part = 100 * (mw(by_kind[key]) - figure) / figure if figure else 0.0
            parts[key] = part
            lines.append(f"{'  ' + label + ' (sign-off ' + key + ')':<40} {mw(by_kind[key]):>12.3f} {figure:>10.3f} {part:>10.1f}%")
            if worst is None or abs(mw(by_kind[key]) - figure) > abs(worst[1]):
                worst = (key, mw(by_kind[key]) - figure)
        if abs(difference) <= AGREEMENT:
            verdict = f"agrees with sign-off's {reference:.3f} mW within {AGREEMENT:.0f}% ({difference:+.1f}%)"
        else:
            verdict = f"differs from sign-off's {reference:.3f} mW by {difference:+.1f}%, outside {AGREEMENT:.0f}%"
            lines.append("")
            extra = mw(unconditional_clock_power(instances, liberty))
            explained = 100 * (mw(total) + extra - reference) / reference
            if worst and worst[0] == "sequential" and abs(explained) <= AGREEMENT:
                lines.append("Likely cause: the flip-flops' clock pins. Their Liberty groups are state-dependent, with one group")
                lines.append("without a condition. Sign-off's power engine counts that group in full beside the conditional ones,")
                lines.append("where the layout tool counts it only for the share of time that no condition covers. At the measured")
                lines.append(f"clock rates, duties and slews, counting it in full adds {extra:.3f} mW. With that, this report's total")
                others = max((abs(part) for key, part in parts.items() if key != "sequential"), default=0.0)
                lines.append(f"would be {mw(total) + extra:.3f} mW, {explained:+.1f}% from sign-off. The other groups agree within {others:.1f}%.")
            else:
                lines.append(f"Likely cause: not found. The largest difference is in sign-off's {worst[0] if worst else 'total'} group.")
                lines.append("Look for parasitics extracted from another layout, another Liberty release or activity of another run.")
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
