#!/usr/bin/env python3
"""Targets of the top's repair round after routing (flow/colugo_fib/eco.tcl), from a sign-off run's timing reports.

Reads, for each mode and corner of the run, the per-endpoint slacks that the run wrote (timing/MODE/CORNER/sta.tsv,
lines 'slack max|min ...') and its slew report (max_slew.rpt), and writes one table:

  hold   PIN  CELL[,CELL]|-  needed FF/TT/SS ps  setup slack at SS ps  INST:CELL[,...]|-
         delay cells ahead of a pin that misses hold, and buffers of its own chain swapped in flavour: RVT ones to
         SLVT beside inserted cells, or (--slower-swaps) one or two to a slower flavour where that alone covers it,
         or (--faster-swaps) one or two to a faster flavour beside inserted cells where nothing above fits
  hold   BRANCH  CELL[,CELL]  needed  setup slack  -            (--branches) delay cells at an input pin of the worst
         hold path of a miss that nothing fits at its endpoint, where the paths through that pin leave the setup room;
         a comment line before it names the endpoint
  short  PIN  -  needed FF/TT/SS ps  setup slack at SS ps  -   a hold miss that nothing here fits (listed only)
  slew   PIN                                                          a load pin or port over the slew limit
  setup  PIN  slack ps                                                a setup miss at SS in func
  clock  NET                                                          a clock net over the clock slew limit, named
                                                                      by the run's clocks check (--clock-net)

A pin's delay cells are the fewest, then the cheapest at SS, of the candidates below whose delay at each corner
covers the worst hold miss of that corner over both modes plus the hold margin, and whose delay at SS leaves the
setup margin of the pin's func setup slack. Cell delays come from the kit's Liberty tables (min of rise and fall at
FF and TT, max at SS, at 20 ps input slew and 1.5 fF), with the constraints' 5% derates. The table is committed as
flow/colugo_fib/eco_targets.tsv and names the run it came from; a pin that the database lacks stops the repair.
"""
import argparse
import collections
import gzip
import itertools
import re
import sys
from pathlib import Path

KIT = Path("/opt/orfs/flow/platforms/asap7/lib/NLDM")
CORNERS = ("FF", "TT", "SS")
MODES = ("func", "shift")
CANDIDATES = [f"{stem}_ASAP7_75t_{vt}" for stem in ("BUFx2", "HB1xp67", "HB2xp67", "HB3xp67", "HB4xp67")
              for vt in ("SL", "L", "R")]
VT_FILE = {"SL": "SLVT", "L": "LVT", "R": "RVT"}


def liberty_tables(path, cells):
    text = gzip.open(path, "rt").read()
    found = {}
    for cell in cells:
        match = re.search(r"cell \(%s\) \{" % re.escape(cell), text)
        if not match:
            sys.exit(f"eco_targets: {cell} not in {path}")
        body = text[match.end(): match.end() + 60000]
        tables = []
        for kind in ("cell_rise", "cell_fall"):
            table = re.search(kind + r" \(\w+\) \{\s*index_1 \(\"([^\"]+)\"\);\s*index_2 \(\"([^\"]+)\"\);"
                              r"\s*values \(([^;]+)\);", body)
            if not table:
                sys.exit(f"eco_targets: no {kind} table for {cell} in {path}")
            index1 = [float(x) for x in table.group(1).split(",")]
            index2 = [float(x) for x in table.group(2).split(",")]
            rows = [[float(x) for x in row.split(",")] for row in re.findall(r"\"([^\"]+)\"", table.group(3))]
            tables.append((index1, index2, rows))
        found[cell] = tables
    return found


def interpolate(table, slew, load):
    index1, index2, values = table

    def segment(axis, x):
        for k in range(len(axis) - 1):
            if axis[k] <= x <= axis[k + 1]:
                return k, (x - axis[k]) / (axis[k + 1] - axis[k])
        raise ValueError(f"{x} outside {axis}")
    a, fa = segment(index1, slew)
    b, fb = segment(index2, load)
    return (values[a][b] * (1 - fa) * (1 - fb) + values[a + 1][b] * fa * (1 - fb)
            + values[a][b + 1] * (1 - fa) * fb + values[a + 1][b + 1] * fa * fb)


def cell_delays():
    """{cell: {corner: ps}}: the early delay at FF and TT, the late delay at SS, derated as the constraints do."""
    delays = collections.defaultdict(dict)
    for vt in ("SL", "L", "R"):
        cells = [c for c in CANDIDATES if c.endswith("_" + vt)]
        for corner in CORNERS:
            tables = liberty_tables(KIT / f"asap7sc7p5t_INVBUF_{VT_FILE[vt]}_{corner}_nldm_220122.lib.gz", cells)
            for cell, (rise, fall) in tables.items():
                pair = (interpolate(rise, 20, 1.5), interpolate(fall, 20, 1.5))
                delays[cell][corner] = max(pair) * 1.05 if corner == "SS" else min(pair) * 0.95
    return delays


def read_slacks(run):
    hold = collections.defaultdict(dict)
    setup = collections.defaultdict(dict)
    for mode in MODES:
        for corner in CORNERS:
            path = run / "timing" / mode / corner / "sta.tsv"
            if not path.is_file():
                sys.exit(f"eco_targets: {path} missing")
            count = 0
            for line in path.open():
                if not line.startswith("slack\t"):
                    continue
                fields = line.rstrip("\n").split("\t")
                if len(fields) < 6:
                    sys.exit(f"eco_targets: unparsed line in {path}: {line.strip()}")
                kind, endpoint, slack = fields[1], fields[5], float(fields[4]) * 1000.0
                table = hold if kind == "min" else setup
                key = (mode, corner)
                table[endpoint][key] = min(slack, table[endpoint].get(key, slack))
                count += 1
            if count == 0:
                sys.exit(f"eco_targets: no slack lines in {path}")
    return hold, setup


def read_slew(run):
    pins = set()
    for mode in MODES:
        for corner in CORNERS:
            path = run / "timing" / mode / corner / "max_slew.rpt"
            if not path.is_file():
                sys.exit(f"eco_targets: {path} missing")
            for line in path.open():
                if "VIOLATED" in line:
                    pins.add(line.split()[0])
    return sorted(pins)


def feeding_chain(block, endpoint):
    """The buffers that drive only this endpoint, one after another from it back towards the start: [(inst, master)]."""
    if "/" not in endpoint:
        return []
    inst_name, pin_name = endpoint.rsplit("/", 1)
    inst = block.findInst(inst_name) or block.findInst(inst_name.replace("[", "\\[").replace("]", "\\]"))
    if inst is None or inst.findITerm(pin_name) is None:
        sys.exit(f"eco_targets: {endpoint} not in the database")
    chain = []
    net = inst.findITerm(pin_name).getNet()
    while net is not None and len(net.getITerms()) == 2 and len(net.getBTerms()) == 0:
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            break
        driver = drivers[0].getInst()
        master = driver.getMaster().getName()
        if master not in CANDIDATES:
            break
        chain.append((driver.getName(), master))
        inputs = [iterm for iterm in driver.getITerms() if iterm.isInputSignal()]
        if len(inputs) != 1:
            break
        net = inputs[0].getNet()
    return chain


def slower(master):
    """The slower flavours of a candidate cell: SLVT to LVT or RVT, LVT to RVT."""
    stem, vt = master.rsplit("_", 1)
    return [f"{stem}_{other}" for other in {"SL": ("L", "R"), "L": ("R",), "R": ()}[vt]]


def faster(master):
    """The faster flavours of a candidate cell: RVT to LVT or SLVT, LVT to SLVT."""
    stem, vt = master.rsplit("_", 1)
    return [f"{stem}_{other}" for other in {"SL": (), "L": ("SL",), "R": ("L", "SL")}[vt]]


def choose(needed, setup_room, delays, chain, slower_swaps=False, faster_swaps=False):
    """(swaps, cells): with slower_swaps, first one or two buffers of the endpoint's own chain swapped to a slower
    flavour, which changes no wire, where that alone covers the miss; else the fewest, cheapest inserted cells; RVT buffers of the chain
    swapped to SLVT, which gives more hold delay at FF for each ps of setup at SS, only where the inserted cells
    alone fit no better; with faster_swaps, last, inserted cells beside one or two of the chain's buffers swapped to a
    faster flavour, which takes back at SS more than at FF and TT what an inserted cell gives beyond the setup room."""
    swaps = [(name, master, master[:-1] + "SL") for name, master in chain if master.endswith("_R")]
    quicker = [(name, master, new) for name, master in chain for new in faster(master)] if faster_swaps else []
    quick_plans = [[one] for one in quicker] + [[one, two] for one, two in itertools.combinations(quicker, 2)
                                                if one[0] != two[0]]
    singles = [(name, master, new) for name, master in chain for new in slower(master)] if slower_swaps else []
    slow_plans = [[one] for one in singles] + [[one, two] for one, two in itertools.combinations(singles, 2)
                                               if one[0] != two[0]]
    options = []
    for count in (0, 1, 2):
        plans = [(0, [])] + ([(0, plan) for plan in slow_plans] if count == 0 else []) + ([(1, swaps)] if swaps else [])
        plans += [(2, plan) for plan in quick_plans] if count > 0 else []
        for rank, plan in plans:
            lost = {c: sum(delays[old][c] - delays[new][c] for _, old, new in plan) for c in CORNERS}
            for cells in itertools.combinations_with_replacement(CANDIDATES, count):
                gain = {c: sum(delays[cell][c] for cell in cells) - lost[c] for c in CORNERS}
                if all(gain[c] >= needed[c] for c in CORNERS) and gain["SS"] <= setup_room:
                    options.append((rank, gain["SS"], plan, cells))
        if options:
            best = min(options, key=lambda option: (option[0], option[1]))
            return best[2], best[3]
    return None


def read_branches(folder):
    """{endpoint: [(pin, {(mode, corner): hold ps}, setup ps at SS in func)]}, in the order of flow/colugo_fib/eco_branches.tcl's
    files (from the endpoint back), one file for each mode and corner; a file without its closing 'done' stops here."""
    hold = collections.defaultdict(dict)
    setup = {}
    order = collections.defaultdict(list)
    for mode in MODES:
        for corner in CORNERS:
            path = folder / f"{mode}_{corner}.tsv"
            if not path.is_file():
                sys.exit(f"eco_targets: {path} missing")
            lines = path.read_text().splitlines()
            if not lines or lines[-1] != "done":
                sys.exit(f"eco_targets: {path} is not complete")
            for line in lines[:-1]:
                fields = line.split("\t")
                if len(fields) != 5 or fields[0] != "branch":
                    sys.exit(f"eco_targets: unparsed line in {path}: {line}")
                _, endpoint, pin, hold_ps, setup_ps = fields
                hold[(endpoint, pin)][(mode, corner)] = float(hold_ps)
                if (mode, corner) == ("func", "SS"):
                    setup[(endpoint, pin)] = float(setup_ps)
                if pin not in order[endpoint]:
                    order[endpoint].append(pin)
    found = {}
    for endpoint, pins in order.items():
        found[endpoint] = []
        for pin in pins:
            if len(hold[(endpoint, pin)]) != len(MODES) * len(CORNERS) or (endpoint, pin) not in setup:
                sys.exit(f"eco_targets: {pin} of {endpoint} is missing from a mode or corner")
            found[endpoint].append((pin, hold[(endpoint, pin)], setup[(endpoint, pin)]))
    return found


def pick_branch(pins, delays, hold_margin, setup_margin):
    """(pin, needed, setup slack, cells) for the first of an endpoint's branch pins, from the endpoint back, whose
    delay cells cover its hold misses and leave the setup room of every path through it, or None."""
    for pin, slacks, setup_pin in pins:
        needed = {c: max([-slacks[(m, c)] + hold_margin for m in MODES] + [0.0]) for c in CORNERS}
        choice = choose(needed, setup_pin - setup_margin, delays, [])
        if choice and choice[1]:
            return pin, needed, setup_pin, choice[1]
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--run", required=True, type=Path, help="the sign-off run's output folder")
    parser.add_argument("--name", required=True, help="the run's name, written into the table")
    parser.add_argument("--hold-margin", type=float, default=6.0, help="ps over each corner's worst hold miss")
    parser.add_argument("--setup-margin", type=float, default=8.0, help="ps of func setup slack left at SS")
    parser.add_argument("--odb", required=True, help="the database that the run judged, for each endpoint's own buffers")
    parser.add_argument("--slower-swaps", action="store_true",
                        help="try one or two of an endpoint's own buffers in a slower flavour before inserting cells")
    parser.add_argument("--faster-swaps", action="store_true",
                        help="where nothing else fits, inserted cells beside one or two of the endpoint's own buffers "
                             "in a faster flavour")
    parser.add_argument("--branches", type=Path,
                        help="flow/colugo_fib/eco_branches.tcl's output folder: for a miss that nothing fits at its "
                             "endpoint, try the input pins of its worst hold path")
    parser.add_argument("--clock-net", action="append", default=[], help="a clock net that the run's clocks check named")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    import odb
    database = odb.dbDatabase.create()
    odb.read_db(database, args.odb)
    block = database.getChip().getBlock()
    delays = cell_delays()
    hold, setup = read_slacks(args.run)
    branches = read_branches(args.branches) if args.branches else {}
    lines = [f"# generated by scripts/eco_targets.py from the sign-off run {args.name}; do not edit",
             f"# hold margin {args.hold_margin} ps, setup margin {args.setup_margin} ps"
             + ("; slower swaps tried first" if args.slower_swaps else "")
             + ("; faster swaps beside inserted cells tried last" if args.faster_swaps else "")
             + ("; branch pins of the misses that nothing fits, from flow/colugo_fib/eco_branches.tcl on the same run"
                if args.branches else "") + "; delays (ps, derated) "
             + ", ".join(f"{cell} {delays[cell]['FF']:.1f}/{delays[cell]['TT']:.1f}/{delays[cell]['SS']:.1f}"
                         for cell in CANDIDATES)]
    counts = collections.Counter()
    for endpoint in sorted(hold, key=lambda e: min(hold[e].values())):
        if min(hold[endpoint].values()) >= 0:
            continue
        needed = {c: max([-hold[endpoint][(m, c)] + args.hold_margin for m in MODES if (m, c) in hold[endpoint]]
                         + [0.0]) for c in CORNERS}
        setup_ss = setup.get(endpoint, {}).get(("func", "SS"))
        if setup_ss is None:
            setup_ss = min(setup.get(endpoint, {}).values(), default=10000.0)
        choice = choose(needed, setup_ss - args.setup_margin, delays, feeding_chain(block, endpoint),
                        args.slower_swaps, args.faster_swaps)
        figures = f"{needed['FF']:.1f}/{needed['TT']:.1f}/{needed['SS']:.1f}\t{setup_ss:.1f}"
        if choice:
            swaps, cells = choice
            swapped = ",".join(f"{name}:{new}" for name, _, new in swaps) or "-"
            lines.append(f"hold\t{endpoint}\t{','.join(cells) or '-'}\t{figures}\t{swapped}")
            counts["hold"] += 1
            counts["swap"] += len(swaps)
            continue
        branch = pick_branch(branches.get(endpoint, []), delays, args.hold_margin, args.setup_margin)
        if branch:
            pin, wanted, setup_pin, cells = branch
            lines.append(f"# branch of {endpoint}")
            lines.append(f"hold\t{pin}\t{','.join(cells)}\t{wanted['FF']:.1f}/{wanted['TT']:.1f}/"
                         f"{wanted['SS']:.1f}\t{setup_pin:.1f}\t-")
            counts["branch"] += 1
        else:
            lines.append(f"short\t{endpoint}\t-\t{figures}\t-")
            counts["short"] += 1
    for pin in read_slew(args.run):
        lines.append(f"slew\t{pin}")
        counts["slew"] += 1
    for endpoint, slacks in sorted(setup.items(), key=lambda item: item[1].get(("func", "SS"), 1e9)):
        slack = slacks.get(("func", "SS"))
        if slack is not None and slack < 0:
            lines.append(f"setup\t{endpoint}\t{slack:.1f}")
            counts["setup"] += 1
    for net in args.clock_net:
        if block.findNet(net) is None:
            sys.exit(f"eco_targets: clock net {net} not in the database")
        lines.append(f"clock\t{net}")
        counts["clock"] += 1
    args.out.write_text("\n".join(lines) + "\n")
    print("eco_targets: " + ", ".join(f"{counts[k]} {k}" for k in ("hold", "swap", "branch", "short", "slew", "setup", "clock")))


if __name__ == "__main__":
    main()
