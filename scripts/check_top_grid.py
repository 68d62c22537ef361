# runs under OpenROAD's Python: openroad -python scripts/check_top_grid.py --odb TOP.odb
# The top's own power lies on M8 and M9 only: any VDD or VSS wire on a signal layer above the partitions (M7) fails,
# while the M7 cut landings of stacked vias are part of their vias. Every M7 pin must keep its margin from the M9
# straps, whose stacked vias block M7 below them. Each partition must have M8 straps of both nets above it, each with
# a via to M9, since without them its current reaches the bumps on the M9 straps at its centre alone.

import argparse
import sys

import odb

NETS = ("VDD", "VSS")
SIGNAL_LAYER = "M7"
STRAP_LAYER = "M9"
SPREAD_LAYER = "M8"
PARTITION = "fib_bank"


def via_bottom(box):
    via = box.getBlockVia() or box.getTechVia()
    if via is None:
        return None
    layer = via.getBottomLayer()
    return layer.getName() if layer else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--pin-margin", type=float, default=0.4, help="least gap from an M7 pin to an M9 strap, um")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    try:
        odb.read_db(db, args.odb)
    except Exception as error:
        print(f"check_top_grid: FAIL cannot read {args.odb}: {error}")
        sys.exit(1)
    if db.getChip() is None or db.getChip().getBlock() is None:
        print(f"check_top_grid: FAIL {args.odb} holds no block")
        sys.exit(1)
    block = db.getChip().getBlock()
    units = block.getDbUnitsPerMicron()
    failures = []

    partitions = [inst for inst in block.getInsts() if inst.getMaster().getName() == PARTITION]
    if not partitions:
        failures.append(f"no {PARTITION} instance")
    spread = {(inst.getName(), name): ([], []) for inst in partitions for name in NETS}

    def add_spread(name, box, slot):
        for inst in partitions:
            bbox = inst.getBBox()
            if (box.xMin() >= bbox.xMin() and box.xMax() <= bbox.xMax() and box.yMin() >= bbox.yMin()
                    and box.yMax() <= bbox.yMax()):
                spread[(inst.getName(), name)][slot].append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))

    straps = []
    signal_wires = 0
    for name in NETS:
        net = block.findNet(name)
        if net is None:
            failures.append(f"no net {name}")
            continue
        nets_straps = 0
        for wire in net.getSWires():
            for box in wire.getWires():
                if box.isVia():
                    if via_bottom(box) == SPREAD_LAYER:
                        add_spread(name, box, 1)
                    continue
                layer = box.getTechLayer().getName()
                if layer == SPREAD_LAYER and box.getDX() > box.getDY():
                    add_spread(name, box, 0)
                if layer == SIGNAL_LAYER:
                    signal_wires += 1
                    if signal_wires <= 5:
                        failures.append(f"{name} wire on {layer} at ({box.xMin() / units:.3f}, {box.yMin() / units:.3f})"
                                        f" to ({box.xMax() / units:.3f}, {box.yMax() / units:.3f})")
                elif layer == STRAP_LAYER and box.getDY() > box.getDX():
                    straps.append((box.xMin() / units, box.xMax() / units))
                    nets_straps += 1
        if not nets_straps:
            failures.append(f"{name} has no {STRAP_LAYER} strap")
    if signal_wires > 5:
        failures.append(f"{signal_wires - 5} more supply wires on {SIGNAL_LAYER}")
    straps = sorted(set(straps))

    for (inst_name, name), (spread_straps, vias) in sorted(spread.items()):
        joined = sum(1 for left, bottom, right, top in spread_straps
                     if any(left <= x0 and x1 <= right and bottom <= y0 and y1 <= top for x0, y0, x1, y1 in vias))
        if not spread_straps or joined < len(spread_straps):
            failures.append(f"{inst_name}: {len(spread_straps)} {name} straps on {SPREAD_LAYER} above it, "
                            f"{joined} of them with a via to {STRAP_LAYER}")

    pins = 0
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer().getName() != SIGNAL_LAYER:
                    continue
                pins += 1
                low, high = box.xMin() / units, box.xMax() / units
                for left, right in straps:
                    gap = max(left - high, low - right)
                    if gap < args.pin_margin:
                        failures.append(f"pin {bterm.getName()} at x {low:.3f} to {high:.3f} is {gap:.3f} um from the "
                                        f"{STRAP_LAYER} strap at {left:.3f} to {right:.3f}")
                        break

    fewest = min((len(found) for found, _ in spread.values()), default=0)
    print(f"check_top_grid: {len(straps)} {STRAP_LAYER} straps, at least {fewest} {SPREAD_LAYER} straps of each net "
          f"over each of {len(partitions)} partitions, {signal_wires} supply wires on {SIGNAL_LAYER}, "
          f"{pins} {SIGNAL_LAYER} pins checked against a {args.pin_margin} um margin")
    for failure in failures[:20]:
        print(f"  {failure}")
    if failures:
        print(f"check_top_grid: FAIL {len(failures)} findings")
        sys.exit(1)
    print("check_top_grid: pass")


if __name__ == "__main__":
    main()
