#!/usr/bin/env python3
"""Copy a SPEF without the nets named in a list.

A routed ECO stage that runs more than one repair round before a single
detailed route starts each later round from a database in which the earlier
round has stripped some nets of their wires. The SPEF of the routing still
carries those nets with their old wires, which no longer match their pins.
This script drops them, so that the timer keeps its placement estimate for
each of them, as it does for the nets that the round itself creates.

Names in the list are the database's (hierarchy divided by '/', no escapes).
Names in the SPEF are compared after its escapes are removed and its
divider is read as '/'. A list name that the SPEF does not carry is counted,
not an error: a net that an earlier round created has no wires in the SPEF.
The script fails on a SPEF that it cannot read: no name map or no net
section, a net section without its end, or a net section whose name it
cannot resolve.
"""
import argparse
import re
import sys


def unescape(name, divider):
    out = []
    i = 0
    while i < len(name):
        c = name[i]
        if c == "\\" and i + 1 < len(name):
            out.append(name[i + 1])
            i += 2
            continue
        out.append("/" if c == divider else c)
        i += 1
    return "".join(out)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--spef", required=True)
    parser.add_argument("--nets", required=True, help="file with one net name a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.nets) as f:
        wanted = {line.strip() for line in f if line.strip()}

    divider = "/"
    name_map = {}
    seen_map = False
    kept = dropped = sections = 0
    dropped_names = set()
    with open(args.spef) as src, open(args.out, "w") as dst:
        in_map = False
        skipping = False
        open_section = None
        for number, line in enumerate(src, 1):
            if line.startswith("*DIVIDER"):
                divider = line.split()[1]
            if line.startswith("*NAME_MAP"):
                in_map = True
                seen_map = True
                dst.write(line)
                continue
            if in_map:
                match = re.match(r"^\*(\d+)\s+(\S+)\s*$", line)
                if match:
                    name_map["*" + match.group(1)] = unescape(match.group(2), divider)
                    dst.write(line)
                    continue
                if line.strip() == "":
                    dst.write(line)
                    continue
                in_map = False
            if line.startswith("*D_NET"):
                if open_section is not None:
                    sys.exit(f"spef_drop_nets: line {number}: net section inside the one from line {open_section}")
                open_section = number
                sections += 1
                reference = line.split()[1]
                if reference.startswith("*") and reference[1:].isdigit():
                    if reference not in name_map:
                        sys.exit(f"spef_drop_nets: line {number}: {reference} is not in the name map")
                    name = name_map[reference]
                else:
                    name = unescape(reference, divider)
                skipping = name in wanted
                if skipping:
                    dropped += 1
                    dropped_names.add(name)
                else:
                    kept += 1
            if not skipping:
                dst.write(line)
            if line.startswith("*END"):
                if open_section is None:
                    sys.exit(f"spef_drop_nets: line {number}: *END without a net section")
                open_section = None
                skipping = False
    if open_section is not None:
        sys.exit(f"spef_drop_nets: the net section from line {open_section} has no *END")
    if not seen_map or sections == 0:
        sys.exit("spef_drop_nets: no name map or no net section read")
    print(f"spef_drop_nets: {sections} net sections, {dropped} dropped, {kept} kept; "
          f"{len(wanted) - len(dropped_names)} of {len(wanted)} listed nets not in the SPEF")


if __name__ == "__main__":
    main()
