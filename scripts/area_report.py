#!/usr/bin/env python3
"""Area of the finished layout against synthesis

usage: area_report.py SYNTH.v FINAL.v LIBERTY LEF SIGNOFF_REPORT TEXT
"""
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "ENDCAP")
ANTENNA_CLASS = "CORE ANTENNACELL"

# Cells that the layout flow adds, by name, after the ties and spares
ADDED_KINDS = [
    ("clkbuf_", "clock tree buffers (clkbuf_*)"),
    ("memory_clock_", "memory clock branch buffers (memory_clock_*)"),
    ("hold", "hold buffers (hold*)"),
    ("rebuffer", "setup repair buffers (rebuffer*)"),
    ("fanout", "fanout buffers (fanout*)"),
    ("load", "slew and load buffers (load*)"),
    ("split", "split buffers (split*)"),
    ("input", "input port buffers (input*)"),
    ("output", "output port buffers (output*)"),
    ("scan_in_buffer", "scan input buffers (scan_in_buffer*)"),
    ("remap", "remapped logic (remap*)"),
]


def fail(message):
    print(f"area_report: FAIL {message}")
    sys.exit(1)


def read_liberty_areas(path):
    """Return {cell: area in um2} from a Liberty file."""
    text = Path(path).read_text()
    areas = {match.group(1): float(match.group(2))
             for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{\s*area\s*:\s*([\d.eE+-]+)", text)}
    if not areas:
        fail(f"no cell areas in {path}")
    return areas


def read_lef_macros(path):
    """Return {macro: (class, footprint in um2)} from a LEF file."""
    macros = {}
    name = None
    kind = ""
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words[:1] == ["MACRO"]:
            name, kind = words[1], ""
        elif name and words[:1] == ["CLASS"]:
            kind = " ".join(words[1:]).rstrip(" ;")
        elif name and words[:1] == ["SIZE"]:
            macros[name] = (kind, float(words[1]) * float(words[3]))
        elif name and words[:2] == ["END", name]:
            name = None
    if not macros:
        fail(f"no macros in {path}")
    return macros


def read_netlist(path):
    """Return {instance: master} of a flat netlist."""
    if not Path(path).is_file() or Path(path).stat().st_size == 0:
        fail(f"no netlist {path}")
    cells = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|[\w$\[\].]+)\s*\(", Path(path).read_text(), flags=re.M):
        master, name = match.groups()
        if master != "module":
            cells[name.lstrip("\\")] = master
    if not cells:
        fail(f"no cells in {path}")
    return cells


def family(master):
    """Return a master's name without its drive strength, and the drive strength."""
    match = re.match(r"(.+)_(\d+)$", master)
    return (match.group(1), int(match.group(2))) if match else (master, 0)


def is_flop(master):
    return re.match(r"sg13g2_s?df", master) is not None


def main(argv):
    if len(argv) != 6:
        print(__doc__.strip().splitlines()[-1], file=sys.stderr)
        return 2
    synth_path, final_path, liberty_path, lef_path, signoff_path, text_path = argv
    areas = read_liberty_areas(liberty_path)
    lef = read_lef_macros(lef_path)
    synthesized = read_netlist(synth_path)
    finished = read_netlist(final_path)
    print(f"area_report: {len(synthesized)} cells in {synth_path}, {len(finished)} in {final_path}")

    # Set aside the memories and the physical cells
    def sort_out(cells):
        standard, antenna, physical, memories = {}, {}, {}, {}
        for name, master in cells.items():
            kind = lef.get(master, ("", 0.0))[0]
            if master.startswith("RM_IHPSG13"):
                memories[name] = master
            elif kind.startswith(PHYSICAL_CLASSES):
                physical[name] = master
            elif kind == ANTENNA_CLASS:
                antenna[name] = master
            else:
                standard[name] = master
        return standard, antenna, physical, memories

    synth_cells, synth_antenna, synth_physical, synth_memories = sort_out(synthesized)
    final_cells, antenna, physical, memories = sort_out(finished)
    missing = sorted({master for master in list(synth_cells.values()) + list(final_cells.values()) if master not in areas})
    if missing:
        fail(f"no Liberty area for {', '.join(missing)}")
    missing = sorted({master for master in list(final_cells.values()) + list(antenna.values()) if master not in lef})
    if missing:
        fail(f"no LEF footprint for {', '.join(missing)} in {lef_path}")
    area = lambda cells: sum(areas[master] for master in cells.values())

    # Sort every cell into one kind of change
    rows = defaultdict(lambda: [0, 0.0, 0.0])
    pairs = defaultdict(Counter)

    def add(kind, before, after, pair=None):
        row = rows[kind]
        row[0] += 1
        row[1] += areas[before] if before else 0.0
        row[2] += areas[after] if after else 0.0
        if pair:
            pairs[kind][pair] += 1

    for name, master in synth_cells.items():
        if name not in final_cells:
            add("removed", master, None)
            continue
        new = final_cells[name]
        if new == master:
            add("kept", master, new)
            continue
        (old_family, old_drive), (new_family, new_drive) = family(master), family(new)
        pair = f"{master} -> {new}"
        if is_flop(master) and is_flop(new):
            if old_drive == new_drive:
                add("scan swaps" if new_family != old_family else "flip-flop other", master, new, pair)
            else:
                add("flip-flop upsizes" if new_drive > old_drive else "flip-flop downsizes", master, new, pair)
        elif new_family == old_family and new_drive != old_drive:
            add("combinational upsizes" if new_drive > old_drive else "combinational downsizes", master, new, pair)
        else:
            add("combinational swaps", master, new, pair)
    examples = defaultdict(list)
    for name, master in final_cells.items():
        if name in synth_cells:
            continue
        if re.match(r"sg13g2_tie(hi|lo)$", master) and not name.startswith("spare_"):
            kind = "ties"
        elif name.startswith("spare_"):
            kind = "spares"
        else:
            kind = next((label for prefix, label in ADDED_KINDS if name.startswith(prefix)), "other added cells")
        add(kind, None, master)
        if len(examples[kind]) < 3:
            examples[kind].append(name)
    removed_buffers = sum(1 for name, master in synth_cells.items()
                          if name not in final_cells and re.match(r"sg13g2_(buf|inv)_", master))

    # Check that the kinds account for both netlists
    synth_area, final_area = area(synth_cells), area(final_cells)
    before = sum(row[1] for row in rows.values())
    after = sum(row[2] for row in rows.values())
    if abs(before - synth_area) > 1e-3 or abs(after - final_area) > 1e-3:
        fail(f"the kinds give {before:.3f} and {after:.3f} um2, not the netlists' {synth_area:.3f} and {final_area:.3f} um2")

    # Write the text
    lines = ["Area of the finished layout against synthesis", ""]
    lines.append(f"Cell areas from {Path(liberty_path).name}. Fill, decap and tap cells are left out, and antenna diodes")
    lines.append("stand on a line of their own.")
    lines.append("")
    lines.append(f"{'':<52} {'cells':>7} {'area um2':>13}")
    lines.append(f"{'synthesized standard cells':<52} {len(synth_cells):>7} {synth_area:>13.3f}")
    lines.append(f"{'finished standard cells':<52} {len(final_cells):>7} {final_area:>13.3f}")
    lines.append(f"{'change':<52} {len(final_cells) - len(synth_cells):>+7} {final_area - synth_area:>+13.3f}")
    lines.append(f"{'memories (not counted above)':<52} {len(memories):>7}")
    lines.append("")
    lines.append("By kind of change (area in um2)")
    lines.append(f"{'kind':<52} {'cells':>7} {'synthesized':>13} {'finished':>13} {'change':>12}")
    order = [
        ("kept", "kept as synthesized"),
        ("scan swaps", "scan flip-flop swaps (dfrbpq -> sdfrbpq)"),
        ("flip-flop upsizes", "flip-flop upsizes"),
        ("flip-flop downsizes", "flip-flop downsizes"),
        ("flip-flop other", "other flip-flop changes"),
        ("combinational upsizes", "combinational upsizes"),
        ("combinational downsizes", "combinational downsizes"),
        ("combinational swaps", "combinational swaps to another function"),
        ("removed", f"synthesized cells removed ({removed_buffers} buffers and inverters)"),
        ("ties", "ties (tiehi and tielo, without the spares' own)"),
    ]
    order += [(label, "added: " + label) for _, label in ADDED_KINDS]
    order += [("spares", "added: spares (spare_*)"), ("other added cells", "added: other cells")]
    for key, label in order:
        if key not in rows and key in ("flip-flop other", "combinational swaps", "other added cells"):
            continue
        count, old, new = rows[key]
        lines.append(f"{label:<52} {count:>7} {old:>13.3f} {new:>13.3f} {new - old:>+12.3f}")
        for pair, number in pairs[key].most_common():
            lines.append(f"{'  ' + pair:<52} {number:>7}")
        if key == "other added cells":
            lines.append(f"{'  for example ' + ', '.join(examples[key]):<52}")
    lines.append(f"{'total, every name of either netlist once':<52} {sum(row[0] for row in rows.values()):>7} "
                 f"{synth_area:>13.3f} {final_area:>13.3f} {final_area - synth_area:>+12.3f}")
    lines.append("")
    antenna_area = area(antenna)
    physical_area = sum(areas.get(master, lef[master][1]) for master in physical.values())
    lines.append(f"{'antenna diodes':<52} {len(antenna):>7} {antenna_area:>13.3f}")
    lines.append(f"{'fill and decap cells (left out)':<52} {len(physical):>7} {physical_area:>13.3f}")
    lines.append("")

    # Reconcile with sign-off's cell area
    lines.append("Against sign-off")
    total = final_area + antenna_area
    footprint = sum(lef[master][1] for master in list(final_cells.values()) + list(antenna.values()))
    lines.append(f"{'finished standard cells and antenna diodes, Liberty':<52} {len(final_cells) + len(antenna):>7} {total:>13.3f}")
    lines.append(f"{'the same cells by their LEF footprint':<52} {len(final_cells) + len(antenna):>7} {footprint:>13.3f}")
    verdict = None
    signoff_file = Path(signoff_path)
    if not signoff_file.is_file():
        lines.append(f"No sign-off report at {signoff_path}, so the area is not compared.")
    else:
        try:
            figures = json.loads(signoff_file.read_text())["figures"]
            reference = float(figures["cell_area_um2"])
        except (ValueError, KeyError, TypeError) as error:
            fail(f"{signoff_path} has no readable figures.cell_area_um2 ({error})")
        placed = figures.get("placed_cells", "-")
        lines.append(f"{'sign-off cell_area_um2 (placed_cells)':<52} {placed:>7} {reference:>13.3f}")
        lines.append(f"{'Liberty less sign-off':<52} {'':>7} {total - reference:>+13.3f}")
        differing = Counter(master for master in list(final_cells.values()) + list(antenna.values())
                            if abs(areas[master] - lef[master][1]) > 1e-6)
        for master, count in differing.most_common():
            lines.append(f"{'  ' + master + ' Liberty less footprint':<52} {count:>7} {count * (areas[master] - lef[master][1]):>+13.3f}")
        if abs(footprint - reference) < 0.01:
            verdict = (f"reconciles with sign-off's {reference:.3f} um2.\nSign-off counts the LEF footprint of the same "
                       f"{len(final_cells) + len(antenna)} cells, and the {total - reference:+.3f} um2 comes from the masters\n"
                       f"whose Liberty area differs from their footprint")
        else:
            verdict = f"does not reconcile with sign-off's {reference:.3f} um2: the footprint total differs by {footprint - reference:+.3f} um2"
        if "synth_cells" in figures:
            lines.append(f"{'sign-off synth_cells':<52} {figures['synth_cells']:>7}")
    if verdict:
        lines.append(f"The finished area {verdict}.")
    Path(text_path).write_text("\n".join(lines) + "\n")
    print(Path(text_path).read_text(), end="")
    print(f"area_report: wrote {text_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
