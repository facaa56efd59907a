#!/usr/bin/env python3
# ============================================================================
# eco_nets.py : rerouted nets of an ECO against its record
# ============================================================================

import argparse
import sys


def routed_nets(path):
    nets = {}
    name = None
    inside = False
    with open(path) as design:
        for line in design:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            text = line.strip()
            if text.startswith("- "):
                name = text.split()[1]
                nets[name] = []
            nets[name].append(text)
    if not inside:
        raise ValueError(f"{path} has no NETS section")
    routes = {}
    for name, lines in nets.items():
        whole = " ".join(lines)
        start = whole.find("+ ROUTED")
        routes[name] = whole[start:] if start >= 0 else ""
    return routes


def main():
    parser = argparse.ArgumentParser(description="Checks that every net whose wiring differs between the base "
                                                 "and the ECO layout is listed in the ECO record.")
    parser.add_argument("base_def")
    parser.add_argument("eco_def")
    parser.add_argument("record")
    args = parser.parse_args()

    listed = set()
    with open(args.record) as record:
        for line in record:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "net":
                listed.add(fields[1])
    if not listed:
        print(f"FAIL eco_nets: no net in {args.record}")
        return 1

    base = routed_nets(args.base_def)
    eco = routed_nets(args.eco_def)
    rerouted = {name for name, route in eco.items() if base.get(name) != route}
    removed = set(base) - set(eco)
    unlisted = sorted(rerouted - listed)
    unchanged = sorted(listed - rerouted)

    print(f"eco_nets: {len(rerouted)} nets rerouted or new, {len(listed)} listed, {len(removed)} removed")
    failed = 0
    for name in unlisted:
        print(f"FAIL eco_net {name}: rerouted but not in the record")
        failed += 1
    for name in sorted(removed):
        print(f"FAIL eco_net {name}: in the base but not in the ECO layout")
        failed += 1
    for name in unchanged:
        print(f"note: eco_net {name}: listed, wiring unchanged")
    if not failed:
        print("PASS eco_nets: every rerouted net is in the record")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
