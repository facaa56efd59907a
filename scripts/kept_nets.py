#!/usr/bin/env python3
# ============================================================================
# kept_nets.py : kept ECO nets present in a netlist
# ============================================================================

import argparse
import re
import sys


def kept_names(path):
    names = []
    with open(path) as listing:
        for line in listing:
            line = line.strip()
            if line and not line.startswith("#"):
                names.append(line.split()[0])
    return names


def escaped(name):
    return "\\" + name + " " if re.search(r"[^A-Za-z0-9_]", name) else name


def main():
    parser = argparse.ArgumentParser(description="Checks that every kept net is in the netlist.")
    parser.add_argument("netlist")
    parser.add_argument("kept")
    args = parser.parse_args()

    with open(args.netlist) as netlist:
        text = netlist.read()

    names = kept_names(args.kept)
    if not names:
        print(f"FAIL kept_nets: no net listed in {args.kept}")
        return 1

    # A kept net must be declared and reach at least two pins, its driver
    # and one load. Pin connections are written as .PIN(net).
    failed = 0
    for name in names:
        token = re.escape(escaped(name))
        declared = re.search(r"^\s*wire\s+" + token + r"\s*;", text, re.MULTILINE)
        pins = len(re.findall(r"\.\w+\(\s*" + token + r"\s*\)", text))
        if declared and pins >= 2:
            print(f"PASS kept_net {name}: {pins} pins")
        else:
            print(f"FAIL kept_net {name}: {'declared' if declared else 'not declared'}, {pins} pins")
            failed += 1

    print(f"kept_nets: {len(names) - failed} of {len(names)} present in {args.netlist}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
