"""The repair table's choice of delay cells and flavour swaps (scripts/eco_targets.py, choose), on the table's own
delays of the kit's cells as the committed second-round table states them (FF/TT/SS ps, derated)."""
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))

from eco_targets import CANDIDATES, choose  # noqa: E402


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
