#!/usr/bin/env python3
# ============================================================================
# rename_registers.py : ECO netlist with RTL register names
# ============================================================================

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Writes a copy of the ECO netlist in which each spare flop "
                                                 "used by the ECO carries the name of its register in the "
                                                 "synthesized patched RTL, without the unused spare cells.")
    parser.add_argument("record")
    parser.add_argument("synth")
    parser.add_argument("routed")
    parser.add_argument("output")
    args = parser.parse_args()

    pairs = []
    used = set()
    with open(args.record) as record:
        for line in record:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "register":
                pairs.append((fields[1], fields[2]))
            elif fields[0] == "cell":
                used.add(fields[1])
    if not pairs:
        print(f"rename: no register in {args.record}")
        return 1

    with open(args.synth) as synth:
        synth_names = re.findall(r"^\s*\w+\s+\\?(\S+)\s*\(", synth.read(), re.MULTILINE)
    with open(args.routed) as routed:
        text = routed.read()

    for spare, register in pairs:
        matches = [name for name in synth_names if name == register or name.startswith(register + "$")]
        if len(matches) != 1:
            print(f"rename: {len(matches)} instances of {register} in {args.synth}")
            return 1
        pattern = re.compile(r"^(\s*\w+\s+)\\?" + re.escape(spare) + r"(\s*\()", re.MULTILINE)
        text, count = pattern.subn(lambda match: match.group(1) + "\\" + matches[0] + " " + match.group(2), text)
        if count != 1:
            print(f"rename: {count} instances of {spare} in {args.routed}")
            return 1
        print(f"rename: {spare} -> {matches[0]}")

    # Spare cells that the ECO left unused drive only scan inputs and each
    # other's tied pins; with scan_en held low nothing reads them, and they
    # have no partner in the RTL.
    block = re.compile(r"^\s*\w+\s+\\?(spare_\w+)\s*\(.*?\);\n", re.MULTILINE | re.DOTALL)
    dropped = 0
    outputs = []

    def drop(match):
        nonlocal dropped
        if match.group(1) in used:
            return match.group(0)
        dropped += 1
        outputs.extend(re.findall(r"\.(?:QN|Y|H|L)\(\s*(\\?\S+?)\s*\)", match.group(0)))
        return ""

    text = block.sub(drop, text)

    # Their outputs that still reach a pin, the next scan input, read low.
    ties = "".join(f"  assign {net} = 1'b0;\n" for net in outputs
                   if re.search(r"\.\w+\(\s*" + re.escape(net) + r"\s*\)", text))
    text = text.replace("\nendmodule", "\n" + ties + "endmodule", 1)
    print(f"rename: {dropped} unused spare cells left out, {len(used)} used")

    with open(args.output, "w") as output:
        output.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
