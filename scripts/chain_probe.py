#!/usr/bin/env python3
"""Scan chain probes for the shift testbench"""
import re
import sys

CHAINS = 8
SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")
# Cells that pass the scan bit on from A, inverted by the inverters
PASS_CELLS = re.compile(r"sg13g2_(buf|dlygate\w*|inv)_\d+")
# The scan-out gate passes the bit from the input that scan_mode does not drive
GATE_CELLS = re.compile(r"sg13g2_and2_\d+")


def verilog_name(tcl_name):
    name = re.sub(r"\\(.)", r"\1", tcl_name)
    return name if SIMPLE_NAME.fullmatch(name) else "\\" + name + " "


def read_chains(path):
    entries = {}
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if not line or line.startswith("#"):
                continue
            match = re.fullmatch(r"(\d+) (\d+) (\S+)", line)
            if not match:
                raise SystemExit(f"chain_probe: FAIL {path}:{number}: cannot parse '{line}'")
            chain, position, instance = int(match.group(1)), int(match.group(2)), match.group(3)
            if chain >= CHAINS:
                raise SystemExit(f"chain_probe: FAIL {path}:{number}: chain {chain} is not one of the {CHAINS}")
            if (chain, position) in entries:
                raise SystemExit(f"chain_probe: FAIL {path}:{number}: chain {chain} position {position} given twice")
            entries[(chain, position)] = verilog_name(instance)
    if not entries:
        raise SystemExit(f"chain_probe: FAIL {path} lists no flip-flops")
    return entries


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    cells = {}
    drivers = {}
    for cell, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+ |\w+)\s*\((.*?)\);", text, re.M | re.S):
        if cell == "module":
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        cells[name] = (cell, pins)
        for pin in ("X", "Y", "Q", "Q_N"):
            if pins.get(pin):
                drivers[pins[pin]] = (name, pin)
    return cells, drivers


def scan_mode_inversions(net, cells, drivers):
    # Walk back through buffers and inverters; give the inversions on the way from scan_mode, or None
    count = 0
    for _ in range(1000):
        if net == "scan_mode":
            return count % 2
        if net not in drivers:
            return None
        name, _ = drivers[net]
        cell, pins = cells[name]
        if not re.fullmatch(r"sg13g2_(buf|inv)_\d+", cell):
            return None
        count += cell.startswith("sg13g2_inv")
        net = pins["A"]
    return None


def inversions_before(net, cells, drivers):
    # Walk back through buffers, inverters and the scan-out gate to the flip-flop or port that sends the bit
    count = 0
    for _ in range(1000):
        if net not in drivers:
            break
        name, pin = drivers[net]
        cell, pins = cells[name]
        if PASS_CELLS.fullmatch(cell):
            count += cell.startswith("sg13g2_inv")
            net = pins["A"]
            continue
        if GATE_CELLS.fullmatch(cell):
            modes = {side: scan_mode_inversions(pins[side], cells, drivers) for side in ("A", "B")}
            data = [pins[side] for side in ("A", "B") if modes[side] is None]
            if len(data) != 1 or 1 in modes.values():
                raise SystemExit(f"chain_probe: FAIL {name.strip()} is a {cell} whose inputs are not one data "
                                 f"bit and scan_mode, uninverted ({modes})")
            net = data[0]
            continue
        count += pin == "Q_N"
        break
    return count % 2


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: chain_probe.py CHAINS.txt NETLIST.v OUT.svh")
    chain_path, netlist_path, out_path = sys.argv[1:4]

    # Read the description and the netlist
    entries = read_chains(chain_path)
    cells, drivers = read_netlist(netlist_path)
    print(f"chain_probe: {len(entries)} flip-flops in {chain_path}, {len(cells)} cells in {netlist_path}")

    # Check each listed flip-flop and find the polarity of the bit that it holds
    lengths = [0] * CHAINS
    probes = []
    missing = 0
    for chain in range(CHAINS):
        parity = 0
        position = 0
        while (chain, position) in entries:
            name = entries[(chain, position)]
            if name not in cells:
                print(f"chain_probe: FAIL chain {chain} position {position}: no instance {name.strip()} in the netlist")
                missing += 1
            else:
                cell, pins = cells[name]
                if "SCD" not in pins or not pins.get("Q"):
                    print(f"chain_probe: FAIL chain {chain} position {position}: {name.strip()} is a {cell}, "
                          f"not a scan flip-flop with Q connected")
                    missing += 1
                else:
                    parity ^= inversions_before(pins["SCD"], cells, drivers)
                    probes.append((chain, position, name, parity))
            position += 1
        lengths[chain] = position
    stray = [key for key in entries if key[1] >= lengths[key[0]]]
    if stray:
        chain, position = min(stray)
        raise SystemExit(f"chain_probe: FAIL chain {chain} has a gap before position {position}")
    if missing:
        raise SystemExit(f"chain_probe: FAIL {missing} listed flip-flops cannot be probed")

    # Find the polarity at each scan output
    out_invert = 0
    for chain in range(CHAINS):
        last = [parity for probe_chain, _, _, parity in probes if probe_chain == chain]
        held = last[-1] if last else 0
        if (held ^ inversions_before(f"scan_out[{chain}]", cells, drivers)) == 1:
            out_invert |= 1 << chain

    # Write the include
    with open(out_path, "w") as handle:
        handle.write(f"// Generated by scripts/chain_probe.py from {chain_path}; do not edit\n")
        handle.write(f"localparam int PROBE_LENGTH [{CHAINS}] = '{{{', '.join(str(length) for length in lengths)}}};\n")
        handle.write(f"localparam bit [{CHAINS - 1}:0] OUTPUT_INVERTED = {CHAINS}'b{out_invert:0{CHAINS}b};\n\n")
        handle.write("task automatic sample_chains();\n")
        for chain, position, name, parity in probes:
            invert = " ^ 1'b1" if parity else ""
            handle.write(f"  probed[{chain}][{position}] = dut.{name}.Q{invert};\n")
        handle.write("endtask\n")
    inverted = sum(parity for *_, parity in probes)
    print(f"chain_probe: chain lengths {' '.join(str(length) for length in lengths)}, "
          f"{inverted} flip-flops hold the inverted bit, wrote {out_path}")


if __name__ == "__main__":
    main()
