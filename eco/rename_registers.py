#!/usr/bin/env python3
# ============================================================================
# rename_registers.py : ECO spare flops under their RTL register names
# ============================================================================

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Writes a copy of the ECO netlist in which each spare flop "
                                                 "used by the ECO carries the name of its register in the "
                                                 "synthesized patched RTL.")
    parser.add_argument("record")
    parser.add_argument("synth")
    parser.add_argument("routed")
    parser.add_argument("output")
    args = parser.parse_args()

    pairs = []
    with open(args.record) as record:
        for line in record:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "register":
                pairs.append((fields[1], fields[2]))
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

    with open(args.output, "w") as output:
        output.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
