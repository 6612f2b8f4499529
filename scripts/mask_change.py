#!/usr/bin/env python3
"""Write a copy of a netlist of wgc with the parts that a change may alter taken out of the comparison.

wgc_eco1 (against wgc): each counter flip-flop's data input is tied to its own output, so that its next
state is the same in every netlist, and the read data bits that differ between the two VERSION values
load their own output while the read address is that of VERSION.

wgc_eco2 (against wgc_eco1): every read data and response bit loads its own output while the read
address is that of CONFIG, and the read data bits that differ between the two VERSION values do so
while the read address is that of VERSION.

Every other register and output is left alone, so an equivalence proof between two masked copies
covers everything but those exceptions.

usage: mask_change.py LEVEL NETLIST OUT [--leave version|config]
       --leave keeps that read in the comparison (a bad input, on which the proof must fail)
"""
import re
import sys

VERSION_WORD = 0x7
CONFIG_WORD = 0x10
CHANGES = {
    "wgc_eco1": {"counters": True, "versions": (0x5747_0001, 0x5747_0002), "config": False},
    "wgc_eco2": {"counters": False, "versions": (0x5747_0002, 0x5747_0003), "config": True},
}
COUNTER = re.compile(r"\\u_regs\.counter\[\d\]\[\d+\]\$\S*")
READ_DATA = re.compile(r"\\u_regs\.s_axi_rdata\[(\d+)\]\$\S*")
READ_RESPONSE = re.compile(r"\\u_regs\.s_axi_rresp\[(\d+)\]\$\S*")


def pin(body, name):
    match = re.search(r"\." + name + r"\(\s*(\\\S+\s|[\w\[\]$]+)\s*\)", body)
    if not match:
        raise ValueError(f"no pin {name} in {body[:80]}")
    return match


def word_select(name, word):
    terms = []
    for bit in range(10):
        term = f"\\u_regs.ar_word[{bit}] "
        terms.append(term if word >> bit & 1 else f"~{term}")
    return f"  assign {name} = {' & '.join(terms)};"


def main(argv):
    usage = "\n".join(__doc__.strip().splitlines()[-2:])
    if len(argv) not in (3, 5) or argv[0] not in CHANGES or (len(argv) == 5 and (
            argv[3] != "--leave" or argv[4] not in ("version", "config"))):
        print(usage, file=sys.stderr)
        return 2
    level, source, out = argv[:3]
    leave = argv[4] if len(argv) == 5 else None
    change = CHANGES[level]
    old, new = change["versions"]
    version_bits = [] if leave == "version" else [bit for bit in range(32) if (old ^ new) >> bit & 1]
    mask_config = change["config"] and leave != "config"
    if leave == "config" and not change["config"]:
        print(f"mask_change: FAIL {level} has no CONFIG read to leave in")
        return 2

    text = open(source).read()
    counters = 0
    masked = []
    pieces = []
    position = 0
    for match in re.finditer(r"(\w+)\s+(\\\S+)\s*\((.*?)\);", text, flags=re.S):
        name = match.group(2)
        body = match.group(3)
        replacement = None
        data = READ_DATA.fullmatch(name)
        response = READ_RESPONSE.fullmatch(name)
        if change["counters"] and COUNTER.fullmatch(name):
            output = pin(body, "Q").group(1).strip()
            data_pin = pin(body, "D")
            replacement = body[:data_pin.start()] + f".D({output} )" + body[data_pin.end():]
            counters += 1
        elif data or response:
            bit = int((data or response).group(1))
            selects = []
            if data and bit in version_bits:
                selects.append("\\change_version_read ")
            if mask_config:
                selects.append("\\change_config_read ")
            if selects:
                kind = "rdata" if data else "rresp"
                output = pin(body, "Q").group(1).strip()
                data_pin = pin(body, "D")
                held = f"\\change_mask_{kind}_{bit} "
                replacement = body[:data_pin.start()] + f".D({held})" + body[data_pin.end():]
                masked.append((f"{kind}[{bit}]", held, " | ".join(selects), output, data_pin.group(1).strip()))
        if replacement is not None:
            pieces.append(text[position:match.start(3)])
            pieces.append(replacement)
            position = match.end(3)
    pieces.append(text[position:])
    masked_text = "".join(pieces)

    # Check that every part to mask was found
    if change["counters"] and counters != 256:
        print(f"mask_change: FAIL found {counters} counter flip-flops, not 256")
        return 1
    found_version = sorted(int(m[0][6:-1]) for m in masked if m[0].startswith("rdata") and "version" in m[2])
    if found_version != version_bits:
        print(f"mask_change: FAIL found VERSION read data bits {found_version}, not {version_bits}")
        return 1
    if mask_config:
        found = sum(1 for m in masked if "config" in m[2])
        responses = sum(1 for m in masked if m[0].startswith("rresp"))
        if found < 33 or responses < 1:
            print(f"mask_change: FAIL found {found} read data and response flip-flops for CONFIG, {responses} of them responses")
            return 1

    # Hold the masked bits while the read address selects them
    # The new wires are declared ahead of the cells that use them.
    declarations = []
    lines = []
    if version_bits:
        declarations.append("  wire \\change_version_read ;")
        lines.append(word_select("\\change_version_read ", VERSION_WORD))
    if mask_config:
        declarations.append("  wire \\change_config_read ;")
        lines.append(word_select("\\change_config_read ", CONFIG_WORD))
    for _, held, select, output, data in masked:
        declarations.append(f"  wire {held};")
        lines.append(f"  assign {held} = ({select}) ? {output} : {data};")
    header_end = masked_text.index(";", masked_text.index("module ")) + 1
    end = masked_text.rindex("endmodule")
    masked_text = (masked_text[:header_end] + "\n" + "\n".join(declarations) + masked_text[header_end:end]
                   + "\n".join(lines) + "\n" + masked_text[end:])
    with open(out, "w") as handle:
        handle.write(masked_text)
    parts = []
    if change["counters"]:
        parts.append(f"{counters} counter flip-flops hold")
    parts.append(f"VERSION read data bits {version_bits} hold on its read" if version_bits else "the VERSION read is compared")
    if change["config"]:
        parts.append(f"{sum(1 for m in masked if 'config' in m[2])} read data and response bits hold on a CONFIG read"
                     if mask_config else "the CONFIG read is compared")
    print(f"mask_change: wrote {out}: {', '.join(parts)}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
