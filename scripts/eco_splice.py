#!/usr/bin/env python3
"""Splice the wiring of an ECO's changed nets into the patched DEF.

The router's scratch session wrote the changed nets with their new wiring;
the patched DEF holds the whole layout with those nets unrouted. Every other
net, and every other section, is copied from the patched DEF unchanged.

    eco_splice.py --patched patched.def --routed scratch_routed.def
                  --nets changed_nets.txt --lef TECH.lef --out eco.def
"""

import argparse
import re
import sys


def fail(text):
    print(f"eco_splice: FAIL: {text}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def section(lines, name):
    """First and last line index of a DEF section."""
    start = next((i for i, line in enumerate(lines) if line.startswith(f"{name} ")), None)
    if start is None:
        return None, None
    end = next(i for i in range(start, len(lines)) if lines[i].startswith(f"END {name}"))
    return start, end


def entries(lines, start, end):
    """Statements of a section, by name: (first line, last line)."""
    found = {}
    index = start + 1
    while index < end:
        match = re.match(r"\s*-\s+(\S+)", lines[index])
        if not match:
            index += 1
            continue
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        found[plain(match.group(1))] = (first, index)
        index += 1
    return found


def pins(text):
    head = text.split("+")[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--patched", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--lef", required=True, help="technology LEF, for its fixed vias")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.nets) as handle:
        changed = [plain(line.strip()) for line in handle if line.strip()]
    with open(args.patched) as handle:
        patched = handle.readlines()
    with open(args.routed) as handle:
        routed = handle.readlines()
    with open(args.lef) as handle:
        lef_vias = set(re.findall(r"^VIA\s+(\S+)", handle.read(), re.M | re.I))

    patched_start, patched_end = section(patched, "NETS")
    routed_start, routed_end = section(routed, "NETS")
    if patched_start is None or routed_start is None:
        fail("a DEF has no NETS section")
    patched_nets = entries(patched, patched_start, patched_end)
    routed_nets = entries(routed, routed_start, routed_end)

    # New wiring, checked against the patched connectivity
    replacement = {}
    used_vias = set()
    for name in changed:
        if name not in patched_nets:
            fail(f"net {name} is not in {args.patched}")
        if name not in routed_nets:
            fail(f"net {name} is not in {args.routed}")
        first, last = patched_nets[name]
        old = "".join(patched[first:last + 1])
        if "ROUTED" in old:
            fail(f"net {name} is still wired in {args.patched}")
        first, last = routed_nets[name]
        new = "".join(routed[first:last + 1])
        if pins(old) != pins(new):
            fail(f"net {name} joins other pins in the two DEFs")
        if "ROUTED" not in new:
            fail(f"net {name} has no wiring in {args.routed}")
        replacement[name] = new
        used_vias |= set(re.findall(r"\)\s+([A-Za-z]\w*)", new.split("ROUTED", 1)[1])) - {"NEW", "RECT", "VIRTUAL", "MASK"}

    # Vias that the router defined in its own session
    patched_vias = {}
    routed_vias = {}
    for lines, vias in ((patched, patched_vias), (routed, routed_vias)):
        start, end = section(lines, "VIAS")
        if start is not None:
            for name, (first, last) in entries(lines, start, end).items():
                vias[name] = "".join(lines[first:last + 1])
    added_vias = []
    for via in sorted(used_vias - lef_vias):
        if via in patched_vias:
            if routed_vias.get(via) != patched_vias[via]:
                fail(f"via {via} has two definitions")
        elif via in routed_vias:
            added_vias.append(routed_vias[via])
        else:
            fail(f"via {via} is defined nowhere")

    # Write
    out = []
    done = set()
    vias_start, vias_end = section(patched, "VIAS")
    index = 0
    while index < len(patched):
        line = patched[index]
        if added_vias and vias_start is not None and index == vias_start:
            count = int(line.split()[1]) + len(added_vias)
            out.append(f"VIAS {count} ;\n")
            index += 1
            continue
        if added_vias and vias_start is not None and index == vias_end:
            out.extend(added_vias)
        if patched_start < index < patched_end:
            match = re.match(r"\s*-\s+(\S+)", line)
            if match and plain(match.group(1)) in replacement:
                name = plain(match.group(1))
                out.append(replacement[name])
                done.add(name)
                index = patched_nets[name][1] + 1
                continue
        out.append(line)
        index += 1
    if added_vias and vias_start is None:
        fail("the patched DEF has no VIAS section for the router's vias")
    if done != set(changed):
        fail(f"nets not spliced: {sorted(set(changed) - done)}")

    with open(args.out, "w") as handle:
        handle.writelines(out)
    print(f"eco_splice: {len(done)} nets spliced, {len(added_vias)} vias added")


if __name__ == "__main__":
    main()
