#!/usr/bin/env python3
"""Hold buffers of a routed netlist, traced path by path

Each hold buffer (an instance named hold*) is followed forward through buffers and delay cells to the
flip-flop or memory pins that it feeds, and back to the flip-flop, memory or port that launches its
path. Each end's clock branch is found by walking its clock pin's net back through the tree to the clock
gate that drives it, or to the root. The report counts the buffers by endpoint pin and by whether launch
and capture sit on the same gated branch.

usage: hold_trace.py NETLIST OUT
"""
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
BUFFERS = ("sg13g2_buf_", "sg13g2_dlygate", "sg13g2_clkbuf_")
OUTPUTS = {"X", "Q", "Y", "GCLK", "A_DOUT", "Q_N"}


def read_netlist(path):
    """Return instances as name -> (master, {pin: net}), and each net's driver and loads"""
    text = open(path).read()
    instances = {}
    drivers = {}
    loads = collections.defaultdict(list)
    for master, name, body in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire"):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        if not pins:
            continue
        instances[name] = (master, pins)
        for pin, net in pins.items():
            if not net:
                continue
            if pin in OUTPUTS or pin.startswith("A_DOUT"):
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    return instances, drivers, loads


def is_buffer(master):
    return master.startswith(BUFFERS)


def clock_branch(instances, drivers, net):
    """Walk a clock net back through tree buffers to its gate or the root"""
    seen = 0
    while net in drivers and seen < 100:
        name, pin = drivers[net]
        master, pins = instances[name]
        if master.startswith("sg13g2_slgcp") or master.startswith("sg13g2_lgcp"):
            return name
        if is_buffer(master) or master.startswith("sg13g2_inv"):
            net = pins.get("A", "")
            seen += 1
            continue
        return name
    return "root"


def endpoints(instances, loads, net):
    """Pins of non-buffer cells reached forward from a net through buffers"""
    found = []
    stack = [net]
    while stack:
        net = stack.pop()
        for name, pin in loads.get(net, []):
            master, pins = instances[name]
            if is_buffer(master) and loads.get(pins.get("X", "")):
                stack.append(pins["X"])
            elif is_buffer(master):
                found.append(("port", pins.get("X", "")))
            else:
                found.append((name, pin))
    return found


def startpoint(instances, drivers, net):
    """The non-buffer driver reached backward from a net through buffers"""
    while net in drivers:
        name, pin = drivers[net]
        master, pins = instances[name]
        if not is_buffer(master):
            return name, pin
        net = pins.get("A", "")
    return ("port", net)


def clock_of(instances, drivers, name):
    if name not in instances:
        return "port"
    master, pins = instances[name]
    clock = pins.get("CLK") or pins.get("A_CLK")
    return clock_branch(instances, drivers, clock) if clock else "none"


def main(argv):
    if len(argv) != 2:
        sys.exit(__doc__.strip().splitlines()[-1])
    netlist, out = argv
    print(f"hold_trace: reading {netlist}")
    instances, drivers, loads = read_netlist(netlist)
    holds = sorted(name for name in instances if re.match(r"\\?hold\d+", name))
    if not holds:
        sys.exit(f"hold_trace: FAIL no hold buffers (hold*) in {netlist}")

    # Take only the first buffer of each chain, so that a chain counts once
    firsts = []
    for name in holds:
        master, pins = instances[name]
        source = drivers.get(pins.get("A", ""), ("", ""))[0]
        if not re.match(r"\\?hold\d+", source):
            firsts.append(name)

    by_pin = collections.Counter()
    by_branch = collections.Counter()
    by_pair = collections.Counter()
    lines = []
    for name in firsts:
        master, pins = instances[name]
        start, start_pin = startpoint(instances, drivers, pins["A"])
        launch = clock_of(instances, drivers, start)
        chain = 0
        net = pins["A"]
        stack = [name]
        while stack:
            current = stack.pop()
            if re.match(r"\\?hold\d+", current):
                chain += 1
                for load, _ in loads.get(instances[current][1].get("X", ""), []):
                    stack.append(load)
        for end, end_pin in endpoints(instances, loads, pins["X"]):
            end_master = instances[end][0] if end in instances else "port_output"
            capture = clock_of(instances, drivers, end)
            kind = "memory" if end_master.startswith("RM_") else end_master.split("_")[1] if "_" in end_master else end_master
            pin_kind = f"{kind}.{end_pin}" if kind == "memory" and end_pin.startswith("A_") else f"{kind}.{end_pin}"
            pin_kind = re.sub(r"\[\d+\]$", "", pin_kind)
            same = "output port" if end == "port" else "same branch" if launch == capture else (
                "gated to root" if capture == "root" else "root to gated" if launch == "root" else
                "gated to other gated" if launch != "port" else "input port")
            by_pin[pin_kind] += 1
            by_branch[same] += 1
            if start == "port":
                by_pair["port"] += 1
            lines.append(f"{name}\t{chain}\t{start}\t{start_pin}\t{launch}\t{end}\t{end_pin}\t{capture}\t{same}")

    with open(out, "w") as handle:
        handle.write("buffer\tchain\tstart\tstart_pin\tlaunch_branch\tend\tend_pin\tcapture_branch\tbranches\n")
        handle.write("\n".join(lines) + "\n")
    print(f"hold_trace: {len(holds)} hold buffers in {len(firsts)} chains, {len(lines)} endpoints; paths in {out}")
    print("hold_trace: endpoints by pin")
    for kind, count in by_pin.most_common():
        print(f"  {kind:32s} {count:6d}")
    print("hold_trace: endpoints by clock branches of launch and capture")
    for kind, count in by_branch.most_common():
        print(f"  {kind:32s} {count:6d}")

    # Count the scan links between flip-flops, and those that join two clock branches
    links = 0
    across = 0
    for name, (master, pins) in instances.items():
        if "SCD" not in pins:
            continue
        start, _ = startpoint(instances, drivers, pins["SCD"])
        if start in instances and "SCD" in instances[start][1]:
            links += 1
            if clock_of(instances, drivers, start) != clock_of(instances, drivers, name):
                across += 1
    print(f"hold_trace: {links} scan links between flip-flops, {across} of them between two clock branches")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
