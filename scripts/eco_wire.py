#!/usr/bin/env python3
"""Applies a wire edit list to nets' routing in a DEF and writes the edited
nets alone to a DEF of their own, for the routed wire ECO (eco_wire.tcl).

Edit list, one statement a line, '#' for comments:
  net NAME              the net that the following lines edit (DEF name)
  - LAYER ( x y ) ...   a routing statement to remove; it must be present
  + LAYER ( x y ) ...   a routing statement to add
A statement is compared with '*' coordinates expanded and spaces normalized.
Any statement to be removed that the net's routing does not hold is an
error, so that the list cannot change a database that it was not made for.
"""
import argparse
import re
import sys


def statements(block):
    """Split one net's DEF text into its routing statements, coordinates
    expanded."""
    text = block.split("+ ROUTED", 1)
    if len(text) != 2:
        raise ValueError("net has no ROUTED section")
    head, body = text
    body = body.strip().rstrip(";").strip()
    parts = re.split(r"\s+NEW\s+", body)
    result = []
    for part in parts:
        part = " ".join(part.split())
        result.append(expand(part))
    return head, result


def expand(statement):
    tokens = statement.split()
    out = []
    last = [None, None]
    i = 0
    while i < len(tokens):
        if tokens[i] == "(" and tokens[i + 1] != ")":
            j = tokens.index(")", i)
            coords = tokens[i + 1:j]
            if len(coords) >= 2 and not tokens[i - 1] == "RECT":
                for k in range(2):
                    if coords[k] == "*":
                        coords[k] = last[k]
                last = coords[:2]
            out.append("( " + " ".join(coords) + " )")
            i = j + 1
        else:
            out.append(tokens[i])
            i += 1
    return " ".join(out)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--edits", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--nets", required=True, help="file to list the edited nets in")
    args = parser.parse_args()

    edits = {}
    order = []
    net = None
    with open(args.edits) as f:
        for number, line in enumerate(f, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            if line.startswith("net "):
                net = line.split(None, 1)[1].strip()
                if net in edits:
                    sys.exit(f"{args.edits}:{number}: net {net} listed twice")
                edits[net] = ([], [])
                order.append(net)
            elif line[0] in "+-" and net is not None:
                edits[net][0 if line[0] == "-" else 1].append(expand(" ".join(line[1:].split())))
            else:
                sys.exit(f"{args.edits}:{number}: cannot read '{line}'")
    if not edits:
        sys.exit(f"{args.edits}: no net to edit")

    with open(args.def_file) as f:
        text = f.read()
    header = text[:text.index("\nNETS ")]
    header_lines = [l for l in header.split("\n")
                    if re.match(r"\s*(VERSION|DIVIDERCHAR|BUSBITCHARS|DESIGN|UNITS)\b", l)]
    nets_start = text.index("\nNETS ")
    nets_end = text.index("\nEND NETS", nets_start)
    nets_text = text[nets_start:nets_end]

    out_blocks = []
    for name in order:
        match = re.search(r"\n\s*- " + re.escape(name) + r"\s", nets_text)
        if not match:
            sys.exit(f"net {name} is not in {args.def_file}")
        end = nets_text.index(";\n", match.start()) + 1
        block = nets_text[match.start():end]
        head, routing = statements(block)
        remove, add = edits[name]
        for statement in remove:
            if statement not in routing:
                sys.exit(f"net {name}: the routing does not hold '{statement}'")
            routing.remove(statement)
        routing.extend(add)
        head = re.sub(r"\+ NONDEFAULTRULE \S+", "", head)
        head = re.sub(r"\(\s*\S+\s+\S+\s*\)", "", head)  # pins stay as the database has them
        out_blocks.append(" ".join(head.split()) + " + ROUTED " + "\n  NEW ".join(routing) + " ;")
        print(f"{name}: {len(remove)} statements removed, {len(add)} added, {len(routing)} in all")

    with open(args.out, "w") as f:
        f.write("\n".join(header_lines) + "\n")
        f.write(f"NETS {len(out_blocks)} ;\n")
        f.write("\n".join(out_blocks) + "\n")
        f.write("END NETS\nEND DESIGN\n")
    with open(args.nets, "w") as f:
        f.write("\n".join(order) + "\n")


if __name__ == "__main__":
    main()
