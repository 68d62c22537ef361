# Equivalence proof of a mutant of the pick-two arbiter (rtl/top/fib_pick_two.sv) against the RTL, by k-induction
# with SymbiYosys: python3 scripts/prove_pick_two.py --term I J --out DIR
#
# The mutant drops the term j of two_before[i] (the term "ordered[j] & one_before[j]" stuck at 0), the form of the
# mutant that the sign-off command's function run drew in the prefix concentrator's pick and that survived (term 2 of
# two_before[15]). The miter (written here) drives both copies with the same clock, reset and inputs, assumes reset in
# the first cycle, and asserts in every cycle that grant0 and grant1 are equal, that both copies hold the same
# after_first, and that after_first is an upward mask (bit i set means bit i+1 set), the invariant that makes the
# induction step hold. after_first is made an output of each copy with Yosys's expose command, so the RTL itself is
# read unchanged; the mutant copy is the RTL's text with its module renamed and the one term cut.
#
# Exit status 0 only when SymbiYosys ends with PASS; a FAIL, an undecided proof, a missing tool, an unmatched RTL line
# or anything unparsed exits non-zero.

import argparse
import os
import re
import shutil
import subprocess
import sys

RTL = "rtl/top/fib_pick_two.sv"
TERM_LINE = "if (j < i) two_before[i] = two_before[i] | (ordered[j] & one_before[j]);"

MITER = """module pick_two_miter (
  input logic clk,
  input logic rst,
  input logic [{top}:0] request,
  input logic [1:0] slot_enable
);
  logic [{top}:0] grant0_rtl, grant1_rtl, after_rtl;
  logic [{top}:0] grant0_mut, grant1_mut, after_mut;
  fib_pick_two u_rtl (
    .clk(clk), .rst(rst), .request(request), .slot_enable(slot_enable),
    .grant0(grant0_rtl), .grant1(grant1_rtl), .after_first(after_rtl)
  );
  fib_pick_two_mutant u_mut (
    .clk(clk), .rst(rst), .request(request), .slot_enable(slot_enable),
    .grant0(grant0_mut), .grant1(grant1_mut), .after_first(after_mut)
  );
  reg first_cycle = 1'b1;
  always @(posedge clk) first_cycle <= 1'b0;
  always @(*) begin
    if (first_cycle) assume (rst);
    if (!first_cycle) begin
      assert (grant0_rtl == grant0_mut);
      assert (grant1_rtl == grant1_mut);
      assert (after_rtl == after_mut);
      assert (((after_rtl << 1) & ~after_rtl & {{{sources}{{1'b1}}}}) == '0);
    end
  end
endmodule
"""

SBY = """[options]
mode prove
depth {depth}

[engines]
smtbmc yices

[script]
read_verilog -sv fib_pick_two.sv
read_verilog -sv fib_pick_two_mutant.sv
chparam -set SOURCES {sources} fib_pick_two fib_pick_two_mutant
proc
expose w:after_first
read_verilog -formal -sv pick_two_miter.sv
hierarchy -check -top pick_two_miter
prep -top pick_two_miter

[files]
{rtl}
fib_pick_two_mutant.sv
pick_two_miter.sv
"""


def make_mutant(text, term_i, term_j):
    if text.count(TERM_LINE) != 1:
        raise ValueError(f"{RTL}: the two_before term line is not found exactly once")
    cut = TERM_LINE.replace("if (j < i)", f"if (j < i && !(i == {term_i} && j == {term_j}))")
    mutant = text.replace(TERM_LINE, cut)
    mutant, count = re.subn(r"\bmodule\s+fib_pick_two\b", "module fib_pick_two_mutant", mutant)
    if count != 1:
        raise ValueError(f"{RTL}: module fib_pick_two is not declared exactly once")
    return mutant


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--term", type=int, nargs=2, required=True, metavar=("I", "J"))
    parser.add_argument("--sources", type=int, default=8)
    parser.add_argument("--depth", type=int, default=4)
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()
    term_i, term_j = args.term
    if not 0 <= term_j < term_i < 2 * args.sources:
        print(f"prove_pick_two: FAIL, term {term_j} of two_before[{term_i}] does not exist", file=sys.stderr)
        return 2
    if shutil.which("sby") is None:
        print("prove_pick_two: FAIL, sby is not on PATH", file=sys.stderr)
        return 2
    with open(RTL) as handle:
        text = handle.read()
    try:
        mutant = make_mutant(text, term_i, term_j)
    except ValueError as error:
        print(f"prove_pick_two: FAIL, {error}", file=sys.stderr)
        return 2
    shutil.rmtree(args.out, ignore_errors=True)
    os.makedirs(args.out)
    with open(os.path.join(args.out, "fib_pick_two_mutant.sv"), "w") as handle:
        handle.write(mutant)
    with open(os.path.join(args.out, "pick_two_miter.sv"), "w") as handle:
        handle.write(MITER.format(top=args.sources - 1, sources=args.sources))
    with open(os.path.join(args.out, "pick_two.sby"), "w") as handle:
        handle.write(SBY.format(depth=args.depth, sources=args.sources, rtl=os.path.abspath(RTL)))
    try:
        result = subprocess.run(["sby", "-f", "pick_two.sby"], cwd=args.out, capture_output=True, text=True,
                                timeout=args.timeout)
    except subprocess.TimeoutExpired:
        print(f"prove_pick_two: FAIL, no result within {args.timeout} s", file=sys.stderr)
        return 1
    with open(os.path.join(args.out, "sby.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    status = re.findall(r"DONE \((PASS|FAIL|UNKNOWN|ERROR|TIMEOUT)", result.stdout)
    where = f"two_before[{term_i}] without term {term_j}, {args.sources} sources"
    if result.returncode == 0 and status == ["PASS"]:
        print(f"prove_pick_two: PASS, {where}: equivalent to the RTL from reset (k-induction, depth {args.depth})")
        return 0
    print(f"prove_pick_two: FAIL, {where}: sby ended {status[-1] if status else 'without a result'} "
          f"(exit {result.returncode}), log {os.path.join(args.out, 'sby.log')}", file=sys.stderr)
    return 1


if __name__ == "__main__":
    sys.exit(main())
