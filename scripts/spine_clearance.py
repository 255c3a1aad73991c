#!/usr/bin/env python3
"""Spine clearance check on a routed database (run with `openroad -python`).

The spine's wires are drawn under a non-default rule that makes them wider
than the layer's default (clock_spine: 96 nm on M6 and M7), and the layers'
spacing table asks more beside a wire that wide (72 nm against 32). On a
database whose spine is already routed, the detailed router reads the
spine's wires at the default width, so it neither keeps that spacing nor
reports it missing. This check reads every wire and via of every net at its
drawn size, as odb gives it (the rule's width included), and reports each
shape of another net on a layer that the rule widens that comes nearer to a
spine shape than the table asks for the wider of the two at their parallel
run length; a shape that touches or overlaps a spine shape is a short.

It reads nets' wires and vias only: cell pins and obstructions are not read
(the lanes' and macros' pins do not lie on the spine's layers near it, and
the router holds cells' shapes at their drawn size).

Writes a report and the names of the nets that come too near (one a line,
as odb names them), and prints one line:
  SPINE CLEARANCE <n> violations on <k> nets
With --check the exit status is 1 when there is any violation. A database
without the rule, without spine nets or without spine shapes on a widened
layer is an error (exit 2), never a pass.
"""
import argparse
import math
import sys

import odb

GRID = 10000  # database units (10 um at 1000 per um) per index bucket


def layer_boxes(net):
    """Every metal rectangle of a net's wire as (layer name, x0, y0, x1, y1):
    wire segments at their drawn width and the metal boxes of each via."""
    out = []
    wire = net.getWire()
    if wire is None:
        return out
    it = odb.dbWirePathItr()
    it.begin(wire)
    path = odb.dbWirePath()
    while it.getNextPath(path):
        ps = odb.dbWirePathShape()
        while it.getNextShape(ps):
            s = ps.shape
            if s.isVia():
                # The via's boxes are kept about its origin; the shape is the
                # via's bounding box where it stands.
                via = s.getTechVia() if s.getTechVia() is not None else s.getVia()
                if via is None:
                    raise RuntimeError(f"a via of net {net.getName()} has no definition")
                bbox = via.getBBox()
                ox, oy = s.xMin() - bbox.xMin(), s.yMin() - bbox.yMin()
                for b in via.getBoxes():
                    layer = b.getTechLayer()
                    if layer is not None and layer.getType() == "ROUTING":
                        out.append((layer.getName(), b.xMin() + ox, b.yMin() + oy, b.xMax() + ox, b.yMax() + oy))
            else:
                out.append((ps.layer.getName(), s.xMin(), s.yMin(), s.xMax(), s.yMax()))
    return out


def buckets(x0, y0, x1, y1, reach):
    for gx in range((x0 - reach) // GRID, (x1 + reach) // GRID + 1):
        for gy in range((y0 - reach) // GRID, (y1 + reach) // GRID + 1):
            yield gx, gy


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--rule", default="clock_spine")
    parser.add_argument("--report", required=True)
    parser.add_argument("--nets", required=True, help="file for the names of the nets too near")
    parser.add_argument("--check", action="store_true", help="exit 1 when any violation is found")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        print(f"SPINE CLEARANCE ERROR: {args.odb} holds no design")
        return 2
    block = chip.getBlock()
    tech = db.getTech()
    rule = block.findNonDefaultRule(args.rule)
    if rule is None:
        print(f"SPINE CLEARANCE ERROR: the design has no rule {args.rule}")
        return 2

    # The spine's layers are those on which its rule widens the wire.
    layers = {}
    for layer in tech.getLayers():
        if layer.getType() != "ROUTING":
            continue
        layer_rule = rule.getLayerRule(layer)
        if layer_rule is not None and layer_rule.getWidth() > layer.getWidth():
            layers[layer.getName()] = layer
    if not layers:
        print(f"SPINE CLEARANCE ERROR: rule {args.rule} widens no routing layer")
        return 2
    reach = max(max(layer.findV55Spacing(10 * layer.getWidth(), 10 * GRID) for layer in layers.values()),
                max(layer.getSpacing() for layer in layers.values()))

    spine_nets = [net for net in block.getNets()
                  if net.getNonDefaultRule() is not None and net.getNonDefaultRule().getName() == args.rule]
    if not spine_nets:
        print(f"SPINE CLEARANCE ERROR: no net is drawn under {args.rule}")
        return 2
    index = {}
    spine_shapes = 0
    for net in spine_nets:
        for name, x0, y0, x1, y1 in layer_boxes(net):
            if name not in layers:
                continue
            spine_shapes += 1
            entry = (net.getName(), x0, y0, x1, y1)
            for key in buckets(x0, y0, x1, y1, 0):
                index.setdefault((name, key), []).append(entry)
    if spine_shapes == 0:
        print(f"SPINE CLEARANCE ERROR: the {len(spine_nets)} spine nets have no shape on {sorted(layers)}")
        return 2

    violations = []
    read_nets = 0
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        read_nets += 1
        own = net.getName()
        for name, x0, y0, x1, y1 in layer_boxes(net):
            if name not in layers:
                continue
            layer = layers[name]
            seen = set()
            for key in buckets(x0, y0, x1, y1, reach):
                for entry in index.get((name, key), ()):
                    spine, sx0, sy0, sx1, sy1 = entry
                    if spine == own or entry in seen:
                        continue
                    seen.add(entry)
                    dx = max(0, sx0 - x1, x0 - sx1)
                    dy = max(0, sy0 - y1, y0 - sy1)
                    width = max(min(x1 - x0, y1 - y0), min(sx1 - sx0, sy1 - sy0))
                    if dx == 0 and dy == 0:
                        violations.append((own, spine, name, "short", 0, 0, (x0, y0, x1, y1)))
                        continue
                    if dx > 0 and dy > 0:
                        distance = math.hypot(dx, dy)
                        run = 0
                    elif dx > 0:
                        distance = dx
                        run = min(y1, sy1) - max(y0, sy0)
                    else:
                        distance = dy
                        run = min(x1, sx1) - max(x0, sx0)
                    need = layer.findV55Spacing(width, max(run, 0)) if layer.hasV55SpacingRules() else layer.getSpacing()
                    if distance < need:
                        violations.append((own, spine, name, "spacing", distance, need, (x0, y0, x1, y1)))

    nets = sorted({v[0] for v in violations})
    dbu = block.getDbUnitsPerMicron()
    with open(args.report, "w") as report:
        report.write(f"# spine clearance on {args.odb}: rule {args.rule}, layers {', '.join(sorted(layers))}, "
                     f"{len(spine_nets)} spine nets with {spine_shapes} shapes, {read_nets} nets read\n")
        for own, spine, name, kind, distance, need, box in violations:
            x0, y0, x1, y1 = (c / dbu for c in box)
            report.write(f"{kind} {name} net {own} beside {spine}: {distance:.0f} < {need} nm at "
                         f"({x0:.3f} {y0:.3f}) ({x1:.3f} {y1:.3f})\n")
        report.write(f"SPINE CLEARANCE {len(violations)} violations on {len(nets)} nets\n")
    with open(args.nets, "w") as out:
        for name in nets:
            out.write(name + "\n")
    print(f"spine clearance: rule {args.rule} on {', '.join(sorted(layers))}, {len(spine_nets)} spine nets, "
          f"{spine_shapes} shapes, {read_nets} nets read")
    for v in violations[:20]:
        print(f"  {v[3]} {v[2]} net {v[0]} beside {v[1]}: {v[4]:.0f} < {v[5]} nm")
    print(f"SPINE CLEARANCE {len(violations)} violations on {len(nets)} nets")
    return 1 if args.check and violations else 0


if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:  # a check that cannot run fails, apart from a violation
        print(f"SPINE CLEARANCE ERROR: {error!r}")
        status = 2
    sys.exit(status)
