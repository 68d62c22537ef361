#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys
import time

POINT_LINE = re.compile(r"^(undecided|differs|unmatched) (registers|outputs|macros|clocks|resets|ports|loops) (\S+)$")
OTHER_LINE = re.compile(r"^only in the (RTL|final netlist): \S+$")
FLOP_SUFFIX = re.compile(r"\$_[A-Z0-9]+_[A-Z0-9_]*$")
FLOP_CELL = re.compile(r"^S?DFF|^SDF")
CLOCK_GATE = re.compile(r"^ICG")
RTL_FLOP = ("$_DFF_", "$_DFFSR_", "$_ALDFF_")


# one AIG for both designs, so that equal logic is one node, with every XOR tree rebuilt over its sorted leaves
# because the netlist associates its trees differently from the RTL and SAT alone struggles with parity
class Aig:

    def __init__(self):
        self.fanins = [None]
        self.names = {}
        self.inputs = {}
        self.table = {}
        self.parities = {}

    def input(self, key):
        if key not in self.inputs:
            self.fanins.append(None)
            self.inputs[key] = len(self.fanins) - 1
            self.names[self.inputs[key]] = key
        return 2 * self.inputs[key]

    def node(self, a, b):
        if a == 0 or b == 0 or a == b ^ 1:
            return 0
        if a == 1:
            return b
        if b == 1 or a == b:
            return a
        key = (a, b) if a > b else (b, a)
        found = self.table.get(key)
        if found is None:
            self.fanins.append(key)
            found = 2 * (len(self.fanins) - 1)
            self.table[key] = found
        return found

    def conj(self, a, b):
        # an AND of two NANDs over complementary inputs is an XOR, whichever cells the netlist built it from
        if a & 1 and b & 1 and a > 1 and b > 1:
            left, right = self.fanins[a >> 1], self.fanins[b >> 1]
            if left is not None and right is not None and {left[0] ^ 1, left[1] ^ 1} == set(right):
                return self.xor(left[0], left[1])
        return self.node(a, b)

    def disj(self, a, b):
        return self.conj(a ^ 1, b ^ 1) ^ 1

    def parity(self, literal):
        if literal < 2:
            return frozenset(), literal
        found = self.parities.get(literal)
        if found is not None:
            return found
        return frozenset([literal & ~1]), literal & 1

    def xor(self, a, b):
        leaves_a, parity_a = self.parity(a)
        leaves_b, parity_b = self.parity(b)
        return self.tree(sorted(leaves_a ^ leaves_b)) ^ parity_a ^ parity_b

    def tree(self, leaves):
        if not leaves:
            return 0
        if len(leaves) == 1:
            return leaves[0]
        half = len(leaves) // 2
        left = self.tree(leaves[:half])
        right = self.tree(leaves[half:])
        result = self.node(self.node(left, right ^ 1) ^ 1, self.node(left ^ 1, right) ^ 1) ^ 1
        if result not in self.parities:
            self.parities[result] = (frozenset(leaves), 0)
            self.parities[result ^ 1] = (frozenset(leaves), 1)
        return result

    def mux(self, select, low, high):
        if low == high:
            return low
        return self.disj(self.conj(select, high), self.conj(select ^ 1, low))

    def cone(self, literal):
        nodes = set()
        stack = [literal >> 1]
        while stack:
            node = stack.pop()
            if node == 0 or node in nodes:
                continue
            nodes.add(node)
            if self.fanins[node] is not None:
                stack.append(self.fanins[node][0] >> 1)
                stack.append(self.fanins[node][1] >> 1)
        return sorted(nodes)

    def support(self, literal):
        return [self.names[n] for n in self.cone(literal) if self.fanins[n] is None]

    def simulate(self, literal, values):
        result = {0: 0}
        for node in self.cone(literal):
            if self.fanins[node] is None:
                result[node] = values.get(self.names[node], 0)
            else:
                a, b = self.fanins[node]
                result[node] = (result[a >> 1] ^ (a & 1)) & (result[b >> 1] ^ (b & 1))
        return result[literal >> 1] ^ (literal & 1)

    def write(self, path, literal):
        nodes = self.cone(literal)
        inputs = [n for n in nodes if self.fanins[n] is None]
        gates = [n for n in nodes if self.fanins[n] is not None]
        index = {0: 0}
        for position, node in enumerate(inputs + gates, start=1):
            index[node] = position

        def mapped(lit):
            return 2 * index[lit >> 1] + (lit & 1)

        body = bytearray()
        for node in gates:
            a, b = sorted((mapped(self.fanins[node][0]), mapped(self.fanins[node][1])), reverse=True)
            for delta in (2 * index[node] - a, a - b):
                while delta >= 0x80:
                    body.append((delta & 0x7F) | 0x80)
                    delta >>= 7
                body.append(delta)
        with open(path, "wb") as stream:
            stream.write(f"aig {len(nodes)} {len(inputs)} 0 1 {len(gates)}\n{mapped(literal)}\n".encode())
            stream.write(bytes(body))
            for position, node in enumerate(inputs):
                stream.write(f"i{position} {self.names[node]}\n".encode())
            stream.write(b"o0 miter\n")
        return [self.names[n] for n in inputs], len(gates)


# a flattened module, evaluated in three values as literal pairs (value, unknown)
class Design:

    def __init__(self, side, module, aig, holds):
        self.side = side
        self.aig = aig
        self.holds = holds
        self.cells = module["cells"]
        self.memo = {}
        self.driver = {}
        self.inputs = {}
        self.flops = {}
        self.flop_names = {}
        self.keys = {}

        for name, port in module["ports"].items():
            if port["direction"] != "input":
                continue
            for i, bit in enumerate(port["bits"]):
                if isinstance(bit, int):
                    self.inputs[bit] = name if len(port["bits"]) == 1 else f"{name}[{port.get('offset', 0) + i}]"

        aliases = {}
        for name, net in module["netnames"].items():
            if net.get("hide_name"):
                continue
            bits = net["bits"]
            for i, bit in enumerate(bits):
                if isinstance(bit, int):
                    index = net.get("offset", 0) + (len(bits) - 1 - i if net.get("upto") else i)
                    aliases.setdefault(bit, []).append(name if len(bits) == 1 else f"{name}[{index}]")

        for name, cell in self.cells.items():
            for port, direction in cell.get("port_directions", {}).items():
                if direction == "output":
                    for i, bit in enumerate(cell["connections"].get(port, [])):
                        if isinstance(bit, int):
                            self.driver[bit] = (name, port, i)
            kind = cell["type"]
            if kind.startswith(RTL_FLOP) and side == "rtl":
                self.flops[name] = cell
                self.flop_names[name] = aliases.get(cell["connections"]["Q"][0], []) or [name]
            elif not kind.startswith("$") and FLOP_CELL.match(kind) and side == "netlist":
                self.flops[name] = cell
                self.flop_names[name] = [FLOP_SUFFIX.sub("", name)]

    def reset(self):
        self.memo = {}

    def pin(self, cell, port):
        bits = cell["connections"].get(port)
        return bits[0] if bits else None

    def state(self, flop):
        return (self.aig.input(self.keys[flop]), 0)

    @staticmethod
    def constant(bit):
        # an undriven signal reads 0, an X of the RTL matches either value
        if bit == "1":
            return (1, 0)
        if bit == "x":
            return (0, 1)
        return (0, 0)

    def fanin_bits(self, bit):
        if bit in self.inputs or bit not in self.driver:
            return []
        name = self.driver[bit][0]
        cell = self.cells[name]
        if name in self.flops or not cell["type"].startswith("$"):
            return []
        return [b for p, d in cell["port_directions"].items() if d == "input" for b in cell["connections"][p]]

    def signal(self, root):
        if not isinstance(root, int):
            return self.constant(root)
        stack = [root]
        while stack:
            bit = stack[-1]
            if bit in self.memo:
                stack.pop()
                continue
            needed = [b for b in self.fanin_bits(bit) if isinstance(b, int) and b not in self.memo]
            if needed:
                stack.extend(needed)
                continue
            stack.pop()
            self.memo[bit] = self.evaluate(bit)
        return self.memo[root]

    def evaluate(self, bit):
        if bit in self.inputs:
            name = self.inputs[bit]
            if name in self.holds:
                return (self.holds[name], 0)
            return (self.aig.input(name), 0)
        if bit not in self.driver:
            return (0, 0)
        name, port, index = self.driver[bit]
        cell = self.cells[name]
        if name in self.flops:
            value, unknown = self.state(name)
            return (value ^ 1, unknown) if port == "QN" else (value, unknown)
        if not cell["type"].startswith("$"):
            return (self.aig.input(f"{name}/{port}[{index}]"), 0)
        pins = {}
        for port_name, bits in cell["connections"].items():
            if cell["port_directions"][port_name] == "input":
                pins[port_name] = self.memo[bits[0]] if isinstance(bits[0], int) else self.constant(bits[0])
        return self.gate(cell["type"], pins)

    def gate(self, kind, pins):
        inverted = lambda signal: (signal[0] ^ 1, signal[1])
        if kind == "$_BUF_":
            return pins["A"]
        if kind == "$_NOT_":
            return inverted(pins["A"])
        if kind in ("$_AND_", "$_NAND_"):
            result = self.conj(pins["A"], pins["B"])
            return inverted(result) if kind == "$_NAND_" else result
        if kind == "$_ANDNOT_":
            return self.conj(pins["A"], inverted(pins["B"]))
        if kind in ("$_OR_", "$_NOR_"):
            result = self.disj(pins["A"], pins["B"])
            return inverted(result) if kind == "$_NOR_" else result
        if kind == "$_ORNOT_":
            return self.disj(pins["A"], inverted(pins["B"]))
        if kind in ("$_XOR_", "$_XNOR_"):
            (a, a_unknown), (b, b_unknown) = pins["A"], pins["B"]
            value = self.aig.xor(a, b) ^ (kind == "$_XNOR_")
            return (value, self.aig.disj(a_unknown, b_unknown))
        if kind in ("$_MUX_", "$_NMUX_"):
            result = self.select(pins["S"], pins["A"], pins["B"])
            return inverted(result) if kind == "$_NMUX_" else result
        if kind in ("$_AOI3_", "$_OAI3_", "$_AOI4_", "$_OAI4_"):
            inner, outer = (self.conj, self.disj) if kind.startswith("$_AOI") else (self.disj, self.conj)
            right = inner(pins["C"], pins["D"]) if kind.endswith("4_") else pins["C"]
            return inverted(outer(inner(pins["A"], pins["B"]), right))
        raise ValueError(f"cell type {kind} is not modelled")

    def conj(self, a, b):
        aig = self.aig
        (a_value, a_unknown), (b_value, b_unknown) = a, b
        if a_unknown == 0 and b_unknown == 0:
            return (aig.conj(a_value, b_value), 0)
        a_zero = aig.conj(a_value ^ 1, a_unknown ^ 1)
        b_zero = aig.conj(b_value ^ 1, b_unknown ^ 1)
        unknown = aig.conj(aig.conj(a_zero ^ 1, b_zero ^ 1), aig.disj(a_unknown, b_unknown))
        return (aig.conj(a_value, b_value), unknown)

    def disj(self, a, b):
        value, unknown = self.conj((a[0] ^ 1, a[1]), (b[0] ^ 1, b[1]))
        return (value ^ 1, unknown)

    def select(self, select, low, high):
        aig = self.aig
        (s_value, s_unknown), (low_value, low_unknown), (high_value, high_unknown) = select, low, high
        value = aig.mux(s_value, low_value, high_value)
        chosen = aig.mux(s_value, low_unknown, high_unknown)
        if s_unknown == 0:
            return (value, chosen)
        either = aig.disj(aig.disj(low_unknown, high_unknown), aig.xor(low_value, high_value))
        return (value, aig.disj(aig.conj(s_unknown ^ 1, chosen), aig.conj(s_unknown, either)))

    def clock_enable(self, bit):
        enable = (1, 0)
        seen = set()
        while isinstance(bit, int) and bit in self.driver and bit not in seen:
            seen.add(bit)
            name = self.driver[bit][0]
            cell = self.cells[name]
            if cell["type"] in ("$_BUF_", "$_NOT_"):
                bit = self.pin(cell, "A")
            elif CLOCK_GATE.match(cell["type"]):
                gate = self.disj(self.signal(self.pin(cell, "ENA")), self.signal(self.pin(cell, "SE")))
                enable = self.conj(enable, gate)
                bit = self.pin(cell, "CLK")
            else:
                break
        return enable

    def data(self, flop):
        cell = self.flops[flop]
        data = self.signal(self.pin(cell, "D"))
        if "SE" in cell["connections"] and "SI" in cell["connections"]:
            data = self.select(self.signal(self.pin(cell, "SE")), data, self.signal(self.pin(cell, "SI")))
        return data

    def next_state(self, flop):
        cell = self.flops[flop]
        clock = self.pin(cell, "C") if "C" in cell["connections"] else self.pin(cell, "CLK")
        return self.select(self.clock_enable(clock), self.state(flop), self.data(flop))


def read_points(path):
    points = []
    with open(path) as stream:
        for number, line in enumerate(stream, start=1):
            line = line.strip()
            match = POINT_LINE.match(line)
            if match:
                if match.group(1) == "undecided" and match.group(2) == "registers":
                    points.append(match.group(3))
            elif line and not OTHER_LINE.match(line):
                raise ValueError(f"{path}:{number}: unread line '{line}'")
    return points


def verilog_files(rtl_root, config):
    rule = "print-verilog-files:\n\t@echo $(VERILOG_FILES)\n"
    result = subprocess.run(["make", "-s", "--no-print-directory", "-f", config, "-f", "-", "print-verilog-files"],
                            cwd=rtl_root, input=rule, capture_output=True, text=True)
    files = result.stdout.split()
    if result.returncode != 0 or not files:
        raise ValueError(f"no VERILOG_FILES from {config}: {result.stderr.strip()}")
    return [os.path.join(rtl_root, f) for f in files]


def run_yosys(script, name, out):
    path = os.path.join(out, f"{name}.ys")
    log = os.path.join(out, f"{name}.log")
    with open(path, "w") as stream:
        stream.write(script)
    result = subprocess.run(["yosys", "-q", "-l", log, "-s", path], capture_output=True, text=True)
    if result.returncode != 0:
        tail = " ".join((result.stderr or result.stdout).strip().splitlines()[-2:])
        raise ValueError(f"yosys failed on the {name}, see {log}: {tail}")
    with open(os.path.join(out, f"{name}.json")) as stream:
        return json.load(stream)


def read_designs(args):
    for path in args.libs + [args.bank_lib, args.netlist]:
        if not os.path.isfile(path):
            raise ValueError(f"no file {path}")
    # the kit's gates are read as logic, while flip-flops, clock gates and macros stay boxes
    cell_libs = [lib for lib in args.libs if "_SEQ_" not in lib and "asap7sc7p5t_" in os.path.basename(lib)]
    box_libs = [lib for lib in args.libs if lib not in cell_libs] + [args.bank_lib]
    libraries = f"read_liberty {' '.join(cell_libs)}\nread_liberty -lib {' '.join(box_libs)}\n"
    files = verilog_files(os.path.abspath(args.rtl_root), args.config)

    # the RTL keeps its X values and its register names
    rtl = run_yosys(libraries +
                    f"read_slang --top {args.top} --ignore-assertions --ignore-timing {' '.join(files)}\n"
                    f"hierarchy -top {args.top}\n"
                    "proc -norom\n"
                    "flatten -noscopeinfo\n"
                    "opt_expr -keepdc\n"
                    "opt_clean\n"
                    "memory_collect\n"
                    "memory_map\n"
                    # words past the end of an array are left undriven by memory_map, and SystemVerilog reads X there
                    "setundef -undriven -undef w:*$rdmux*\n"
                    "techmap\n"
                    "dffunmap\n"
                    "opt_expr -keepdc\n"
                    "opt_clean\n"
                    f"write_json {os.path.join(args.out, 'rtl.json')}\n",
                    "rtl", args.out)

    netlist = run_yosys(libraries +
                        f"read_verilog {os.path.abspath(args.netlist)}\n"
                        f"hierarchy -top {args.top}\n"
                        "flatten -noscopeinfo\n"
                        "techmap\n"
                        "opt_clean -purge\n"
                        f"write_json {os.path.join(args.out, 'netlist.json')}\n",
                        "netlist", args.out)

    modules = []
    for side, design in (("RTL", rtl), ("netlist", netlist)):
        if args.top not in design["modules"]:
            raise ValueError(f"the {side} holds no module {args.top}")
        modules.append(design["modules"][args.top])
    return modules


def match_by_name(rtl, netlist):
    by_name = {}
    for flop, names in netlist.flop_names.items():
        by_name.setdefault(names[0], []).append(flop)
    claims = {}
    for flop, names in rtl.flop_names.items():
        found = sorted({n for n in names if len(by_name.get(n, [])) == 1})
        if len(found) == 1:
            claims.setdefault(found[0], []).append(flop)
    for flop, names in rtl.flop_names.items():
        rtl.keys[flop] = f"rtl:{names[0]}"
    for name, flops in claims.items():
        if len(flops) == 1:
            rtl.keys[flops[0]] = name
    matched = set(rtl.keys.values())
    for flop, names in netlist.flop_names.items():
        netlist.keys[flop] = names[0] if names[0] in matched else f"netlist:{names[0]}"


# a register without a partner that loads the same data as a matched register of its own design is taken as its
# copy, and the two next states are proved equal as well, which makes the pairing hold from equal start states on
def match_copies(design, supports):
    prefix = f"{design.side}:"
    loose = {flop for flop, key in design.keys.items() if key in supports and key.startswith(prefix)}
    if not loose:
        return []
    by_data = {}
    for flop, key in design.keys.items():
        if not key.startswith(prefix):
            by_data.setdefault(design.data(flop), []).append(flop)
    copies = []
    for flop in sorted(loose):
        found = by_data.get(design.data(flop), [])
        if len(found) == 1:
            copies.append((flop, found[0]))
    return copies


def build_miters(rtl, netlist, aig, points, copies, out):
    rtl_by_name = {n: f for f, names in rtl.flop_names.items() for n in names}
    netlist_by_name = {names[0]: f for f, names in netlist.flop_names.items()}
    jobs = []
    notes = []
    for point in points:
        rtl_flop = rtl_by_name.get(point)
        netlist_flop = netlist_by_name.get(point)
        if rtl_flop is None or netlist_flop is None:
            side = "the RTL" if rtl_flop is None else "the final netlist"
            notes.append(f"FAIL unmatched {point}: no register of that name in {side}")
            continue
        try:
            golden = rtl.next_state(rtl_flop)
            revised = netlist.next_state(netlist_flop)
        except ValueError as error:
            notes.append(f"FAIL unread {point}: {error}")
            continue
        miter = aig.disj(aig.conj(golden[1] ^ 1, aig.xor(golden[0], revised[0])), revised[1])
        jobs.append(("register", point, miter))
    for design, flop, partner in copies:
        first, second = design.next_state(flop), design.next_state(partner)
        miter = aig.disj(aig.xor(first[0], second[0]), aig.xor(first[1], second[1]))
        jobs.append(("copy", f"{design.flop_names[flop][0]} = {design.keys[partner]}", miter))
    os.makedirs(out, exist_ok=True)
    prepared = []
    for number, (kind, name, miter) in enumerate(jobs):
        path = os.path.join(out, f"miter{number}.aig")
        inputs, gates = aig.write(path, miter)
        prepared.append({"kind": kind, "name": name, "miter": miter, "path": path, "inputs": inputs, "gates": gates})
    return prepared, notes


def prove(job, abc, conflicts, timeout):
    # a BDD holds a parity in linear size and is tried first with a node limit, then SAT sweeping takes the rest;
    # the limit was 100,000 nodes until the engine's home decode (11 parities of up to 76 key bits, compared with
    # the access registers) hit it and SAT timed out; with 5,000,000 its miter collapses to 175 nodes in about 30 s
    # within 70 MB (a scratch run of ABC on that miter of top-17)
    attempts = [("BDD", f"read {job['path']}; collapse -B 5000000; strash; &get; &cec -m", timeout / 2),
                ("SAT", f"&r {job['path']}; &cec -m -C {conflicts}", timeout)]
    start = time.time()
    result = "undecided"
    for method, command, limit in attempts:
        remaining = min(limit, timeout - (time.time() - start))
        try:
            run = subprocess.run([abc, "-q", command], capture_output=True, text=True, timeout=max(remaining, 1))
        except subprocess.TimeoutExpired:
            result = "timed out"
            continue
        text = run.stdout + run.stderr
        if run.returncode == 0 and "Networks are equivalent" in text:
            return "proved", method, time.time() - start, None
        vector = re.search(r"INPUT: a = (\d+)'h([0-9A-Fa-f]+)", text)
        if "NOT EQUIVALENT" in text and vector:
            return "differs", method, time.time() - start, int(vector.group(2), 16)
        result = "undecided"
    return result, None, time.time() - start, None


def counterexample(aig, job, vector):
    values = {name: (vector >> i) & 1 for i, name in enumerate(job["inputs"])}
    if aig.simulate(job["miter"], values) != 1:
        return None
    path = job["path"].replace(".aig", ".cex")
    with open(path, "w") as stream:
        for name in job["inputs"]:
            stream.write(f"{name} {values[name]}\n")
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--points", required=True, help="sign-off's list of points that it did not prove")
    parser.add_argument("--libs", required=True, help="Liberty files of the kit, space separated")
    parser.add_argument("--bank-lib", required=True, help="timing view of the partition, for its ports")
    parser.add_argument("--rtl-root", default=".")
    parser.add_argument("--config", default="flow/colugo_fib/config.mk")
    parser.add_argument("--top", default="colugo_fib")
    parser.add_argument("--hold", action="append", default=["scan_en=0", "test_mode=0"])
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=600.0, help="seconds for each point")
    parser.add_argument("--conflicts", type=int, default=10000000)
    parser.add_argument("--abc", default="yosys-abc")
    args = parser.parse_args()
    args.libs = args.libs.split()
    holds = {port: int(value) for port, value in (hold.split("=") for hold in args.hold)}
    os.makedirs(args.out, exist_ok=True)
    start = time.time()

    try:
        points = read_points(args.points)
        rtl_module, netlist_module = read_designs(args)
    except (OSError, ValueError, json.JSONDecodeError) as error:
        print(f"check_rtl_cones: FAIL {error}")
        return 1

    # pair the registers by name, then their copies
    aig = Aig()
    rtl = Design("rtl", rtl_module, aig, holds)
    netlist = Design("netlist", netlist_module, aig, holds)
    match_by_name(rtl, netlist)
    miter_dir = os.path.join(args.out, "miters")
    jobs, notes = build_miters(rtl, netlist, aig, points, [], miter_dir)
    supports = {name for job in jobs for name in job["inputs"]}
    copies = [(d, f, p) for d in (rtl, netlist) for f, p in match_copies(d, supports)]
    if copies:
        for design, flop, partner in copies:
            design.keys[flop] = design.keys[partner]
        rtl.reset()
        netlist.reset()
        jobs, notes = build_miters(rtl, netlist, aig, points, copies, miter_dir)
    print(f"{len(points)} points, {len(copies)} register copies, miters built in {time.time() - start:.0f} s")

    # proofs
    failed = list(notes)
    for note in notes:
        print(note)
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.threads) as pool:
        results = pool.map(lambda job: prove(job, args.abc, args.conflicts, args.timeout), jobs)
        for job, (result, method, seconds, vector) in zip(jobs, results):
            free = sorted(i for i in job["inputs"] if i.startswith(("rtl:", "netlist:")))
            figures = f"inputs {len(job['inputs'])}, gates {job['gates']}, {seconds:.1f} s"
            if method:
                figures += f" by {method}"
            if free:
                figures += f", left free {len(free)}: {' '.join(free[:3])}{' ...' if len(free) > 3 else ''}"
            label = job["name"] if job["kind"] == "register" else f"copy {job['name']}"
            if result == "proved":
                print(f"proved {label} ({figures})")
                continue
            if vector is not None:
                path = counterexample(aig, job, vector)
                figures += f", counterexample {path}" if path else ", counterexample did not replay"
            print(f"FAIL {result} {label} ({figures})")
            failed.append(label)

    print(f"run time {time.time() - start:.0f} s")
    if failed:
        print(f"check_rtl_cones: FAIL {len(failed)} of {len(jobs) + len(notes)} not proved")
        return 1
    print(f"check_rtl_cones: pass {len(points)} of {len(points)}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"check_rtl_cones: FAIL {type(error).__name__}: {error}")
        sys.exit(1)
