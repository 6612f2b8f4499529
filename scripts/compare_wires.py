#!/usr/bin/env python3
"""Comparison of net wiring between two DEFs"""

import argparse
import os
import re
import sys

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
CLOCK_USE = re.compile(r"\+\s+USE\s+CLOCK\b")
VIA_NAME = re.compile(r"^(Via(\d)|TopVia(\d))")


def read_lef_vias(path):
    vias = {}
    name = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "VIA" and len(words) > 1:
                name = words[1]
                vias[name] = set()
            elif name and words[0] == "LAYER" and len(words) > 1:
                vias[name].add(words[1])
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return vias


def guess_via_layers(name):
    match = VIA_NAME.match(name)
    if not match:
        return {name}
    if match.group(2):
        level = int(match.group(2))
        return {f"Metal{level}", f"Via{level}", f"Metal{level + 1}"}
    if match.group(3) == "1":
        return {"Metal5", "TopVia1", "TopMetal1"}
    return {"TopMetal1", "TopVia2", "TopMetal2"}


def read_sections(path):
    """Return the DEF's via layers and the raw statements of its nets and special nets."""
    vias = {}
    nets = {}
    special = {}
    section = None
    statement = []
    with open(path) as def_file:
        for line in def_file:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("VIAS "):
                    section = "VIAS"
                elif stripped.startswith("SPECIALNETS "):
                    section = "SPECIALNETS"
                elif stripped.startswith("NETS "):
                    section = "NETS"
                continue
            if stripped.startswith("END ") and not statement:
                section = None
                continue
            statement.append(stripped)
            if not stripped.endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            words = text.split(None, 2)
            if len(words) < 2 or words[0] != "-":
                continue
            if section == "VIAS":
                layers = re.findall(r"\+\s+LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", text)
                layers = set(layers[0]) if layers else set(re.findall(r"\+\s+RECT\s+(\S+)", text))
                vias[words[1]] = layers
            elif section == "NETS":
                nets[words[1]] = text
            else:
                special[words[1]] = text
    return vias, nets, special


def point(words, index, last):
    """Read ( x y [ext] ) at index; return the point, its extension and the next index."""
    end = words.index(")", index)
    values = words[index + 1:end]
    x = last[0] if values[0] == "*" else int(values[0])
    y = last[1] if values[1] == "*" else int(values[1])
    extension = int(values[2]) if len(values) > 2 else None
    return (x, y), extension, end + 1


def wiring_shapes(text, via_layers, special):
    """Return the net's wiring as shapes: (kind, layers, key...)."""
    words = text.replace("(", " ( ").replace(")", " ) ").split()
    segments = []
    shapes = set()
    index = 0
    count = len(words)

    # Skip to the first wiring statement
    while index < count:
        if words[index] == "+" and index + 1 < count and words[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            break
        index += 1

    while index < count:
        word = words[index]
        if word == "+" and index + 1 < count and words[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            index += 2
        elif word == "NEW":
            index += 1
        elif word == "+" and special and index + 2 < count and words[index + 1] in ("RECT", "POLYGON"):
            layer = words[index + 2]
            index += 3
            values = []
            while index < count and words[index] not in ("+", "NEW", ";"):
                if words[index] not in ("(", ")"):
                    values.append(words[index])
                index += 1
            shapes.add(("R", layer, tuple(values)))
            continue
        else:
            index += 1
            continue

        # One path: layer, width for special nets, then points, vias and patches
        layer = words[index]
        index += 1
        width = "rule"
        if special and index < count and words[index].lstrip("-").isdigit():
            width = words[index]
            index += 1
        last = None
        while index < count:
            word = words[index]
            if word == "(":
                here, extension, index = point(words, index, last or (0, 0))
                if last is not None:
                    segments.append((layer, width, last, here))
                if extension is not None:
                    shapes.add(("E", layer, here, extension))
                last = here
            elif word == "TAPER":
                width = "taper"
                index += 1
            elif word == "TAPERRULE":
                width = "taper " + words[index + 1]
                index += 2
            elif word in ("STYLE", "MASK"):
                index += 2
            elif word == "+" and special and index + 1 < count and words[index + 1] in ("SHAPE", "STYLE", "MASK"):
                index += 3
            elif word == "RECT":
                corner = last or (0, 0)
                values = [int(value) for value in words[index + 2:index + 6]]
                shapes.add(("R", layer, (corner[0] + values[0], corner[1] + values[1],
                                         corner[0] + values[2], corner[1] + values[3])))
                index += 7
            elif word == "VIRTUAL":
                last, _, index = point(words, index + 1, last or (0, 0))
            elif word in ("NEW", ";") or word == "+":
                break
            else:
                via = word
                index += 1
                if index < count and words[index] in ORIENTS:
                    via += " " + words[index]
                    index += 1
                repeat = ""
                if index < count and words[index] == "DO":
                    repeat = " ".join(words[index:index + 8])
                    index += 8
                shapes.add(("V", via, last, repeat))
                layers = via_layers.get(word) or guess_via_layers(word)
                others = [name for name in layers if name != layer and name.startswith(("Metal", "TopMetal"))]
                if layer in layers and len(others) == 1:
                    layer = others[0]
        if index < count and words[index] == ";":
            break

    # Merge collinear pieces, so that a wire split at other points compares equal
    lines = {}
    for layer, width, start, end in segments:
        if start == end:
            shapes.add(("D", layer, width, start))
        elif start[1] == end[1]:
            lines.setdefault((layer, width, "x", start[1]), []).append(sorted((start[0], end[0])))
        elif start[0] == end[0]:
            lines.setdefault((layer, width, "y", start[0]), []).append(sorted((start[1], end[1])))
        else:
            shapes.add(("A", layer, width, start, end))
    for key, spans in lines.items():
        spans.sort()
        low, high = spans[0]
        for next_low, next_high in spans[1:]:
            if next_low <= high:
                high = max(high, next_high)
                continue
            shapes.add(("S",) + key + (low, high))
            low, high = next_low, next_high
        shapes.add(("S",) + key + (low, high))
    return frozenset(shapes)


def shape_layers(shape, via_layers):
    if shape[0] == "V":
        name = shape[1].split()[0]
        return via_layers.get(name) or guess_via_layers(name)
    return {shape[1]}


def on_layers(shapes, layers, via_layers):
    return {shape for shape in shapes if shape_layers(shape, via_layers) & layers}


def default_lef():
    home = os.environ.get("FLOW_HOME")
    if home:
        path = os.path.join(home, "platforms", "ihp-sg13g2", "lef", "sg13g2_tech.lef")
        if os.path.exists(path):
            return path
    return None


def main():
    parser = argparse.ArgumentParser(description="Compare the wiring of each net between two DEFs.")
    parser.add_argument("start", help="DEF before the change")
    parser.add_argument("final", help="DEF after the change")
    parser.add_argument("--clock", action="store_true", help="fail when a clock net (USE CLOCK) differs")
    parser.add_argument("--layers", help="comma-separated layers; fail when a shape differs on them")
    parser.add_argument("--nets", help="file of the nets that may change; fail when any other net differs")
    parser.add_argument("--lef", default=default_lef(), help="technology LEF, for the layers of its vias")
    parser.add_argument("--quiet", action="store_true", help="count the nets without listing them")
    args = parser.parse_args()

    print(f"compare_wires: reading {args.start}", flush=True)
    start_vias, start_nets, start_special = read_sections(args.start)
    print(f"compare_wires: reading {args.final}", flush=True)
    final_vias, final_nets, final_special = read_sections(args.final)
    via_layers = read_lef_vias(args.lef) if args.lef else {}
    via_layers.update(start_vias)
    via_layers.update(final_vias)

    # Compare the nets, normalizing only those whose text differs
    changed = []
    added = sorted(set(final_nets) - set(start_nets))
    removed = sorted(set(start_nets) - set(final_nets))
    shapes = {}
    for name, text in start_nets.items():
        other = final_nets.get(name)
        if other is None or other == text:
            continue
        before = wiring_shapes(text, via_layers, False)
        after = wiring_shapes(other, via_layers, False)
        if before != after:
            changed.append(name)
            shapes[name] = (before, after)
    changed.sort()

    def is_clock(name):
        return bool(CLOCK_USE.search(start_nets.get(name, "")) or CLOCK_USE.search(final_nets.get(name, "")))

    differing = changed + added + removed
    clocks = sorted(name for name in differing if is_clock(name))

    # Count the shapes that differ on the given layers, special nets included
    layers = set(args.layers.split(",")) if args.layers else set()
    layer_shapes = 0
    layer_nets = []
    if layers:
        for name in differing:
            before, after = shapes.get(name, (frozenset(), frozenset()))
            if name in added:
                after = wiring_shapes(final_nets[name], via_layers, False)
            if name in removed:
                before = wiring_shapes(start_nets[name], via_layers, False)
            count = len(on_layers(before, layers, via_layers) ^ on_layers(after, layers, via_layers))
            if count:
                layer_shapes += count
                layer_nets.append(name)
        for name in sorted(set(start_special) | set(final_special)):
            before_text = start_special.get(name, "")
            after_text = final_special.get(name, "")
            if before_text == after_text:
                continue
            before = wiring_shapes(before_text, via_layers, True) if before_text else frozenset()
            after = wiring_shapes(after_text, via_layers, True) if after_text else frozenset()
            count = len(on_layers(before, layers, via_layers) ^ on_layers(after, layers, via_layers))
            if count:
                layer_shapes += count
                layer_nets.append(name + " (special)")

    # Split by the list of nets that may change
    allowed = None
    if args.nets:
        with open(args.nets) as net_file:
            allowed = {line.split()[0] for line in net_file if line.strip() and not line.startswith("#")}
        outside = [name for name in differing if name not in allowed]

    # Report
    print(f"compare_wires: {len(start_nets)} nets in the start, {len(final_nets)} in the final DEF")
    print(f"compare_wires: {len(differing)} nets differ in wiring ({len(changed)} rewired, "
          f"{len(added)} added, {len(removed)} removed)")
    print(f"compare_wires: {len(clocks)} clock nets differ")
    if layers:
        print(f"compare_wires: {layer_shapes} shapes differ on {','.join(sorted(layers))}, "
              f"in {len(layer_nets)} nets")
    if allowed is not None:
        print(f"compare_wires: {len(differing) - len(outside)} of the {len(allowed)} listed nets differ, "
              f"{len(outside)} other nets differ")
    if not args.quiet:
        for name in changed:
            print(f"rewired {'clock ' if is_clock(name) else ''}{name}")
        for name in added:
            print(f"added {'clock ' if is_clock(name) else ''}{name}")
        for name in removed:
            print(f"removed {'clock ' if is_clock(name) else ''}{name}")
        for name in layer_nets:
            print(f"on layers {name}")
        if allowed is not None:
            for name in outside:
                print(f"unlisted {name}")

    failed = []
    if args.clock and clocks:
        failed.append(f"{len(clocks)} clock nets")
    if layers and layer_shapes:
        failed.append(f"{layer_shapes} shapes on {','.join(sorted(layers))}")
    if allowed is not None and outside:
        failed.append(f"{len(outside)} unlisted nets")
    if failed:
        print("compare_wires: FAIL " + ", ".join(failed) + " differ")
        return 1
    print("compare_wires: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
