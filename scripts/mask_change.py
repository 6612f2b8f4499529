#!/usr/bin/env python3
"""Write a copy of a netlist of wgc with the parts that the change wgc_eco1 may alter taken out of
the comparison.

Each counter flip-flop's data input is tied to its own output, so that its next state is the same
in every netlist. The read data bits that differ between the two VERSION values load their own
output while the read address is that of VERSION. Every other register and output is left alone,
so an equivalence proof between two masked copies covers everything but those two exceptions.

usage: mask_change.py NETLIST OUT [--counters-only]
       --counters-only leaves the VERSION read in the comparison (a bad input, which must fail)
"""
import re
import sys

VERSION_WORD = 0x7
VERSION_OLD = 0x5747_0001
VERSION_NEW = 0x5747_0002
COUNTER = re.compile(r"\\u_regs\.counter\[\d\]\[\d+\]\$\S*")
READ_DATA = re.compile(r"\\u_regs\.s_axi_rdata\[(\d+)\]\$\S*")


def pin(body, name):
    match = re.search(r"\." + name + r"\(\s*(\\\S+\s|[\w\[\]$]+)\s*\)", body)
    if not match:
        raise ValueError(f"no pin {name} in {body[:80]}")
    return match


def main(argv):
    if len(argv) not in (2, 3) or (len(argv) == 3 and argv[2] != "--counters-only"):
        print(__doc__.strip().splitlines()[-2].strip(), file=sys.stderr)
        return 2
    source, out = argv[:2]
    mask_version = len(argv) == 2
    text = open(source).read()
    changed_bits = [bit for bit in range(32) if (VERSION_OLD ^ VERSION_NEW) >> bit & 1]
    counters = 0
    masked_reads = []
    pieces = []
    position = 0
    for match in re.finditer(r"(\w+)\s+(\\\S+)\s*\((.*?)\);", text, flags=re.S):
        name = match.group(2)
        body = match.group(3)
        replacement = None
        if COUNTER.fullmatch(name):
            output = pin(body, "Q").group(1).strip()
            data = pin(body, "D")
            replacement = body[:data.start()] + f".D({output} )" + body[data.end():]
            counters += 1
        elif mask_version and READ_DATA.fullmatch(name) and int(READ_DATA.fullmatch(name).group(1)) in changed_bits:
            bit = int(READ_DATA.fullmatch(name).group(1))
            output = pin(body, "Q").group(1).strip()
            data = pin(body, "D")
            masked = f"\\change_mask_rdata_{bit} "
            replacement = body[:data.start()] + f".D({masked})" + body[data.end():]
            masked_reads.append((bit, masked, output, data.group(1).strip()))
        if replacement is not None:
            pieces.append(text[position:match.start(3)])
            pieces.append(replacement)
            position = match.end(3)
    pieces.append(text[position:])
    masked_text = "".join(pieces)
    if counters != 256:
        print(f"mask_change: FAIL found {counters} counter flip-flops, not 256")
        return 1
    if mask_version and len(masked_reads) != len(changed_bits):
        print(f"mask_change: FAIL found read data bits {[bit for bit, *_ in masked_reads]}, not {changed_bits}")
        return 1

    # Hold the changed read data bits while the read address is that of VERSION
    # The new wires are declared ahead of the cells that use them.
    declarations = []
    lines = []
    if masked_reads:
        terms = []
        for bit in range(10):
            term = f"\\u_regs.ar_word[{bit}] "
            terms.append(term if VERSION_WORD >> bit & 1 else f"~{term}")
        declarations.append("  wire \\change_version_read ;")
        lines.append(f"  assign \\change_version_read  = {' & '.join(terms)};")
        for bit, masked, output, data in masked_reads:
            declarations.append(f"  wire {masked};")
            lines.append(f"  assign {masked} = \\change_version_read  ? {output} : {data};")
    header_end = masked_text.index(";", masked_text.index("module ")) + 1
    end = masked_text.rindex("endmodule")
    masked_text = (masked_text[:header_end] + "\n" + "\n".join(declarations) + masked_text[header_end:end]
                   + "\n".join(lines) + "\n" + masked_text[end:])
    with open(out, "w") as handle:
        handle.write(masked_text)
    print(f"mask_change: wrote {out}: {counters} counter flip-flops hold, "
          f"{'read data bits ' + str([bit for bit, *_ in masked_reads]) + ' hold on a VERSION read' if masked_reads else 'the VERSION read is compared'}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
