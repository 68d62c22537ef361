"""The repair table's choice of delay cells and flavour swaps (scripts/eco_targets.py, choose), on the table's own
delays of the kit's cells as the committed second-round table states them (FF/TT/SS ps, derated)."""
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))

import pytest  # noqa: E402

from eco_targets import CANDIDATES, choose, pick_branch, read_branches  # noqa: E402


def table_delays():
    """The delays that the header of flow/colugo_fib/eco_targets_2.tsv gives, by cell."""
    header = (ROOT / "flow" / "colugo_fib" / "eco_targets_2.tsv").read_text().splitlines()[1]
    figures = header.split("delays (ps, derated) ", 1)[1]
    delays = {}
    for item in figures.split(", "):
        cell, values = item.split(" ")
        ff, tt, ss = (float(value) for value in values.split("/"))
        delays[cell] = {"FF": ff, "TT": tt, "SS": ss}
    assert sorted(delays) == sorted(CANDIDATES)
    return delays


def gain(delays, swaps, cells):
    return {corner: sum(delays[cell][corner] for cell in cells)
            - sum(delays[old][corner] - delays[new][corner] for _, old, new in swaps) for corner in ("FF", "TT", "SS")}


def test_faster_swap_beside_a_cell_fits_where_a_cell_alone_does_not():
    # a lookup input with one LVT buffer of its own: 8.6/9.6 ps to find at FF/TT, 21 ps of setup room at SS
    delays = table_delays()
    needed = {"FF": 8.6, "TT": 9.6, "SS": 0.0}
    chain = [("input91", "BUFx2_ASAP7_75t_L")]
    assert choose(needed, 21.0, delays, chain) is None
    assert choose(needed, 21.0, delays, chain, slower_swaps=True) is None
    swaps, cells = choose(needed, 21.0, delays, chain, faster_swaps=True)
    assert swaps == [("input91", "BUFx2_ASAP7_75t_L", "BUFx2_ASAP7_75t_SL")]
    assert cells == ("BUFx2_ASAP7_75t_SL",)
    got = gain(delays, swaps, cells)
    assert got["FF"] >= 8.6 and got["TT"] >= 9.6 and got["SS"] <= 21.0


def test_faster_swaps_leave_rows_that_fit_otherwise():
    # a miss that one inserted cell covers keeps that cell and no swap, with or without the option
    delays = table_delays()
    needed = {"FF": 10.0, "TT": 12.0, "SS": 0.0}
    chain = [("input91", "BUFx2_ASAP7_75t_L")]
    plain = choose(needed, 40.0, delays, chain)
    assert plain == ([], ("BUFx2_ASAP7_75t_SL",))
    assert choose(needed, 40.0, delays, chain, slower_swaps=True, faster_swaps=True) == plain


def test_no_room_no_fit():
    # with no setup room at SS nothing fits, swaps or not
    delays = table_delays()
    needed = {"FF": 5.7, "TT": 3.7, "SS": 0.0}
    chain = [("input91", "BUFx2_ASAP7_75t_L"), ("eco_hold_1", "HB1xp67_ASAP7_75t_R")]
    assert choose(needed, 0.0, delays, chain, slower_swaps=True, faster_swaps=True) is None


# the lines of make eco-branches on top-25 (signoff-top-13) for one endpoint; incomplete/ drops the closing line of
# one session
BRANCHES = ROOT / "tests" / "cases" / "eco_branches"
ENDPOINT = "u_update_port.upd_rsp_data[40]$_DFF_P_/D"


def test_branch_pin_fits_where_the_endpoint_does_not():
    # upd_rsp_data[40] on top-25: 44.6 ps to find at FF, 55.3 ps of setup room at its D pin, 408.7 ps through the
    # OR4 input that carries the u_bank1 data alone
    delays = table_delays()
    assert choose({"FF": 44.6, "TT": 19.4, "SS": 0.0}, 55.3 - 5.0, delays, []) is None
    branches = read_branches(BRANCHES / "complete")
    assert [pin for pin, _, _ in branches[ENDPOINT]] == ["_53037_/B", "place31905/A", "_53034_/A2"]
    pin, needed, setup, cells = pick_branch(branches[ENDPOINT], delays, 4.0, 5.0)
    assert pin == "_53037_/B" and setup == 408.72
    assert round(needed["FF"], 1) == 44.6
    assert sum(delays[cell]["FF"] for cell in cells) >= needed["FF"]
    assert sum(delays[cell]["SS"] for cell in cells) <= setup - 5.0


def test_branch_pins_without_room_give_no_row():
    delays = table_delays()
    tight = [(pin, slacks, 20.0) for pin, slacks, _ in read_branches(BRANCHES / "complete")[ENDPOINT]]
    assert pick_branch(tight, delays, 4.0, 5.0) is None


def test_branch_files_incomplete_or_missing_stop():
    # a session that stopped before its closing line, and a folder without the sessions' files
    with pytest.raises(SystemExit):
        read_branches(BRANCHES / "incomplete")
    with pytest.raises(SystemExit):
        read_branches(BRANCHES)
