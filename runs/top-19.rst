top-19: the repair round after routing, routed in full
======================================================

``make top-eco TOP_CORES=14`` at commit 478d7da ran the repair round on top-17's routed database (``5_3_fillcell.odb``,
kept in the build folder), from 12:41 UTC, then ``make top-final TOP_CORES=14``. The commit split the round in two
stages: ``make top-eco-place`` (``flow/colugo_fib/eco_extract.tcl``, then ``flow/colugo_fib/eco.tcl``) writes the
repaired placement with its global routes (``5_4_eco_placed.odb``), and ``make top-eco``
(``flow/colugo_fib/eco_route.tcl``) routes it in a session of its own and writes ``5_route.odb``. The routing now
takes the wires off every signal net and routes all of them again from the kept guides (``ECO_ROUTE=full``), with the
route stage's arguments and antenna repair. Reason: on top-18, routing only the changed cells' nets took as long a pass
as the full route and stopped with DRT-1231; the flow's notes for this kit report the same remedy on a smaller block.

Repair (the same table and the same figures as top-18)
------------------------------------------------------

The repair session took 3 minutes and gave, to the digit, top-18's figures: setup -29.0 ps and TNS -875.7 ps at SS
before, 391 flavour swaps, +9.0 ps and TNS 0 after (on the wires extracted before repair); 633 hold cells on 621 pins
with 175 chain swaps; the one hold row that fits no cell (``u_ctrl.u_engine.done_error_location[4]``); 87 slew buffers
on 63 nets; the clock leaf copy for 10 of 20 registers; 721 cells legalized (largest move 113.9 um); 1,400 nets
given new global routes.

Detailed routing
----------------

71,597 signal nets lost their wires. Detailed routing ran nine passes at 14 threads in 3 h 04 min (peak 26.8 GB),
with 28,330, 5,148, 4,189, 277, 33, 9, 8, 8 and 0 violations (top-17's full route: 27,804, 5,352, 3,936, 238, 11, 1,
1, 0 in 2 h 45 min). Antenna check: 0 net and 0 pin violations, so no repair ran. 1,825,457 um of wire and 780,011
vias (top-17: 1,825,190 um and 775,830 vias). No DRT-1231.

On its own extracted wires after routing, at SS, the stage read worst setup slack +0.2 ps and TNS 0 (before routing:
+9.0 ps), and 27 pins over the 320 ps slew limit, led by ``scan_out[0]`` at 1.025 ns (unchanged from top-17), then
``scan_out[2]``, ``[3]``, ``[1]`` and ``[4]`` (837 to 695 ps) and wire buffers of the partition inputs (543 to 335
ps). The slew step had read those five ports at 1.13 to 1.42 ns on placement estimates and did not change them.
