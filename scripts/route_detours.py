# ============================================================================
# route_detours.py
# Report of signal nets whose route is far longer than their pin span
# ============================================================================
#
# Usage: openroad -python -exit scripts/route_detours.py DB [--guides] [--top N]
#        openroad -python -exit scripts/route_detours.py DB --cut X Y0 Y1
#        openroad -python -exit scripts/route_detours.py DB --columns Y X0 X1
#
# For each signal net, the length of its route (detailed wires, or with
# --guides the global-route guides) is compared with its span: the length of
# the rectilinear minimum spanning tree over its pins. For two pins that is
# the half perimeter of their box; for more pins it is a tree that joins
# them all, at most 1.5 times the shortest such tree, where the half
# perimeter of the pins' box is less than any tree (a net of 73 pins spread
# over a box has a route several times its half perimeter with no detour).
# A net counts as detoured when its length is over 2.5 times the span plus
# 200 um and over 500 um. The report prints the count, the extra length and
# the worst nets, with the half perimeter beside the span. It is a report,
# not a check: it has no verdict and sign-off does not read it.
#
# With --cut, it counts instead the horizontal global-route guides (met1,
# met3) that cross the vertical line x = X um between Y0 and Y1 um, and the
# top-level units whose nets they belong to. With --columns, it counts the
# vertical guides (met2, met4) that cross the line y = Y um in each gcell
# column between X0 and X1 um.

import argparse
import collections
import sys

import odb
from openroad import Design, Tech

GCELL_DBU = 6900


def pin_points(net):
    points = []
    for iterm in net.getITerms():
        found, x, y = iterm.getAvgXY()
        if found:
            points.append((x, y))
    for bterm in net.getBTerms():
        box = bterm.getBBox()
        points.append(((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2))
    return points


def spanning_tree(points):
    """Length in DBU of the rectilinear minimum spanning tree (Prim)"""
    points = list(set(points))
    if len(points) < 2:
        return 0
    best = {i: abs(points[i][0] - points[0][0]) + abs(points[i][1] - points[0][1])
            for i in range(1, len(points))}
    length = 0
    while best:
        nearest = min(best, key=best.get)
        length += best.pop(nearest)
        x, y = points[nearest]
        for i in best:
            d = abs(points[i][0] - x) + abs(points[i][1] - y)
            if d < best[i]:
                best[i] = d
    return length


def guide_length(net):
    length = 0
    for guide in net.getGuides():
        box = guide.getBox()
        length += max(0, max(box.dx(), box.dy()) - GCELL_DBU)
    return length


def wire_length(net):
    wire = net.getWire()
    if wire is None:
        return None
    return wire.getLength()


def cut_report(block, dbu, x_um, y0_um, y1_um):
    x = int(x_um * dbu)
    y0 = int(y0_um * dbu)
    y1 = int(y1_um * dbu)
    crossings = 0
    units = collections.Counter()
    for net in block.getNets():
        hits = 0
        for guide in net.getGuides():
            box = guide.getBox()
            if guide.getLayer().getName() not in ("met1", "met3"):
                continue
            if box.xMin() < x < box.xMax() and y0 <= box.yMin() < y1 and box.dx() > GCELL_DBU:
                hits += 1
        if hits == 0:
            continue
        crossings += hits
        names = sorted({i.getInst().getName().split("/")[0] for i in net.getITerms()
                        if "/" in i.getInst().getName()})
        units[" ".join(names) or "(top level only)"] += hits
    rows = (y1 - y0) / GCELL_DBU
    print(f"horizontal guides crossing x = {x_um:g} um between y = {y0_um:g} and {y1_um:g} um: "
          f"{crossings} in {rows:.1f} gcell rows")
    for name, hits in units.most_common(10):
        print(f"{hits:6d}  {name}")
    return crossings


def column_report(block, dbu, y_um, x0_um, x1_um):
    y = int(y_um * dbu)
    counts = collections.Counter()
    for net in block.getNets():
        for guide in net.getGuides():
            layer = guide.getLayer().getName()
            box = guide.getBox()
            if layer not in ("met2", "met4") or not box.yMin() < y < box.yMax():
                continue
            x = (box.xMin() + box.xMax()) / 2 / dbu
            if x0_um <= x < x1_um:
                counts[(int(x * dbu) // GCELL_DBU, layer)] += 1
    print(f"vertical guides crossing y = {y_um:g} um, by gcell column from x = {x0_um:g} to {x1_um:g} um")
    print(f"{'column_x_um':>11s} {'met2':>5s} {'met4':>5s}")
    for column in sorted({key[0] for key in counts}):
        print(f"{column * GCELL_DBU / dbu:11.1f} {counts[(column, 'met2')]:5d} {counts[(column, 'met4')]:5d}")
    return sum(counts.values())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("db")
    parser.add_argument("--guides", action="store_true")
    parser.add_argument("--top", type=int, default=20)
    parser.add_argument("--cut", type=float, nargs=3, metavar=("X", "Y0", "Y1"))
    parser.add_argument("--columns", type=float, nargs=3, metavar=("Y", "X0", "X1"))
    args = parser.parse_args()

    tech = Tech()
    design = Design(tech)
    design.readDb(args.db)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()

    if args.columns:
        if column_report(block, dbu, *args.columns) == 0:
            print(f"FAIL no vertical guide crosses the line in {args.db}")
            sys.exit(1)
        return

    if args.cut:
        if cut_report(block, dbu, *args.cut) == 0:
            print(f"FAIL no guide crosses the line in {args.db}")
            sys.exit(1)
        return

    measured = 0
    total = 0.0
    detoured = []
    for net in block.getNets():
        if net.getSigType() != "SIGNAL":
            continue
        length = guide_length(net) if args.guides else wire_length(net)
        if not length:
            continue
        points = pin_points(net)
        if len(points) < 2:
            continue
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        box = (max(xs) - min(xs) + max(ys) - min(ys)) / dbu
        span = spanning_tree(points) / dbu
        length /= dbu
        measured += 1
        total += length
        if length > 500 and length > 2.5 * span + 200:
            detoured.append((length, span, box, len(points), net.getName(),
                             min(xs) / dbu, max(xs) / dbu, min(ys) / dbu, max(ys) / dbu))

    if measured == 0:
        print(f"FAIL no signal net with a {'guide' if args.guides else 'wire'} in {args.db}")
        sys.exit(1)
    kind = "global-route guides" if args.guides else "detailed wires"
    extra = sum(d[0] - d[1] for d in detoured)
    print(f"{args.db}: {kind} of {measured} signal nets, {total:.0f} um")
    print(f"detoured nets (over 2.5 x span + 200 um, span = spanning tree of the pins): "
          f"{len(detoured)}, {extra:.0f} um over their spans")
    print(f"{'net':40s} {'length':>8s} {'span':>7s} {'ratio':>6s} {'box':>7s} {'pins':>5s}  pins x, y (um)")
    for length, span, box, pins, name, x0, x1, y0, y1 in sorted(detoured, reverse=True)[: args.top]:
        print(f"{name:40s} {length:8.0f} {span:7.0f} {length / max(span, 1.0):6.1f} {box:7.0f} {pins:5d}  "
              f"{x0:.0f}-{x1:.0f}, {y0:.0f}-{y1:.0f}")


main()
