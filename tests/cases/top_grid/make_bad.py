# runs under OpenROAD's Python: writes a copy of a top database with one fault that check_top_grid.py must find
#   m7_strap      a VDD strap on M7 across the die
#   pin_on_strap  the first M7 pin moved onto the first M9 strap
#   no_m8         the M8 straps above u_bank4 removed, vias kept

import argparse
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--case", required=True, choices=["m7_strap", "pin_on_strap", "no_m8"])
parser.add_argument("--out", required=True)
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
block = db.getChip().getBlock()
tech = db.getTech()
die = block.getDieArea()

if args.case == "m7_strap":
    net = block.findNet("VDD")
    wire = odb.dbSWire.create(net, "ROUTED")
    x = (die.xMin() + die.xMax()) // 2
    odb.dbSBox.create(wire, tech.findLayer("M7"), x, die.yMin(), x + 544, die.yMax(), "STRIPE")
elif args.case == "no_m8":
    bbox = block.findInst("u_bank4").getBBox()
    removed = 0
    for name in ("VDD", "VSS"):
        for swire in block.findNet(name).getSWires():
            for box in list(swire.getWires()):
                if (not box.isVia() and box.getTechLayer().getName() == "M8" and box.xMin() >= bbox.xMin()
                        and box.xMax() <= bbox.xMax() and box.yMin() >= bbox.yMin() and box.yMax() <= bbox.yMax()):
                    odb.dbSBox.destroy(box)
                    removed += 1
    if not removed:
        sys.exit("make_bad: no M8 strap above u_bank4")
else:
    strap = None
    for swire in block.findNet("VSS").getSWires():
        for box in swire.getWires():
            if not box.isVia() and box.getTechLayer().getName() == "M9" and box.getDY() > box.getDX():
                strap = box
                break
        if strap:
            break
    moved = False
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            boxes = list(bpin.getBoxes())
            if boxes and boxes[0].getTechLayer().getName() == "M7" and strap is not None:
                box = boxes[0]
                width = box.xMax() - box.xMin()
                left = (strap.xMin() + strap.xMax()) // 2
                layer = box.getTechLayer()
                low, high = box.yMin(), box.yMax()
                odb.dbBox.destroy(box)
                odb.dbBox.create(bpin, layer, left, low, left + width, high)
                moved = True
                break
        if moved:
            break
    if not moved:
        sys.exit("make_bad: no M7 pin or no M9 strap to move it onto")

odb.write_db(db, args.out)
print(f"make_bad: {args.case} written to {args.out}")
