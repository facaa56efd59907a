#!/usr/bin/env python3
# ============================================================================
# splice_nets.py : changed nets' wiring into the patched DEF
# ============================================================================

import argparse
import sys


def section(lines, name):
    start = next((i for i, line in enumerate(lines) if line.startswith(name + " ")), None)
    if start is None:
        raise ValueError(f"no {name} section")
    end = next(i for i in range(start, len(lines)) if lines[i].startswith("END " + name))
    return start, end


def statements(lines, start, end):
    nets = {}
    order = []
    name = None
    for line in lines[start + 1:end]:
        text = line.strip()
        if text.startswith("- "):
            name = text.split()[1]
            nets[name] = []
            order.append(name)
        nets[name].append(line)
    return nets, order


def connections(statement):
    whole = " ".join(line.strip() for line in statement)
    cut = len(whole)
    for keyword in ("+ ROUTED", "+ FIXED", "+ COVER", "+ NOSHIELD", "+ NONDEFAULTRULE"):
        where = whole.find(keyword)
        if where >= 0:
            cut = min(cut, where)
    return whole[:cut].rstrip(" ;")


def has_wiring(statement):
    return any("+ ROUTED" in line for line in statement)


def vias(lines):
    start, end = section(lines, "VIAS")
    return lines[start + 1:end]


def main():
    parser = argparse.ArgumentParser(description="Replaces the statements of the changed nets in the patched DEF "
                                                 "with those of the DEF that routed them, and writes the result.")
    parser.add_argument("patched_def")
    parser.add_argument("routed_def")
    parser.add_argument("record")
    parser.add_argument("output_def")
    args = parser.parse_args()

    changed = []
    with open(args.record) as record:
        for line in record:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "net":
                changed.append(fields[1])

    with open(args.patched_def) as design:
        patched = design.readlines()
    with open(args.routed_def) as design:
        routed = design.readlines()

    failed = []
    if vias(patched) != vias(routed):
        failed.append("the routed DEF has vias of its own")

    start, end = section(patched, "NETS")
    patched_nets, order = statements(patched, start, end)
    routed_start, routed_end = section(routed, "NETS")
    routed_nets, _ = statements(routed, routed_start, routed_end)

    # Held nets stand in the routed DEF as special nets, and here with their
    # pins alone.
    extra = sorted(name for name in set(routed_nets) - set(changed) if has_wiring(routed_nets[name]))
    if extra:
        failed.append(f"{len(extra)} nets routed that are not changed, first {extra[0]}")
    for name in changed:
        if name not in patched_nets:
            failed.append(f"{name} is not in the patched DEF")
        elif name not in routed_nets:
            failed.append(f"{name} is not in the routed DEF")
        elif connections(patched_nets[name]) != connections(routed_nets[name]):
            failed.append(f"{name} has other pins in the routed DEF")
        elif not has_wiring(routed_nets[name]):
            failed.append(f"{name} has no wiring in the routed DEF")
    if failed:
        for reason in failed:
            print(f"FAIL splice_nets: {reason}")
        return 1

    body = []
    for name in order:
        body.extend(routed_nets[name] if name in changed else patched_nets[name])
    with open(args.output_def, "w") as design:
        design.writelines(patched[:start + 1] + body + patched[end:])
    print(f"splice_nets: {len(changed)} nets from {args.routed_def}, {len(order) - len(changed)} kept")
    return 0


if __name__ == "__main__":
    sys.exit(main())
