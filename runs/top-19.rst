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

Final stage and sign-off
------------------------

``make top-final TOP_CORES=14`` wrote 6_final (GDS, netlist, SPEF) by 16:16 UTC. Sign-off: `signoff-top-7
<signoff-top-7.rst>`_, without drc, bench, coverage and mutants. Setup passes at every corner in both modes (+0.25 ps
at SS; top-17: -29.0 ps) and so does clock slew (46.9 ps; top-17: 64.6 ps at TT). Hold is at -10.3 ps at FF in func
(19 endpoints; top-17: -29.9 ps, 418) and -11.6 ps at TT in shift (178; top-17: -66.2 ps at SS), most of it on the
lookup inputs, and slew at 27 pins at SS (top-17: 97), worst the five scan outputs whose buffers sit at the chains'
tails, 400 to 450 um from their ports.

Own checks on top-19: scan shift, channels, SLVT share (5.5%), port register spread (15.4 ps at SS, 12.3 ps at FF)
and the cone check (441 of 441) pass; flat timing fails with func setup -33.7 ps at SS (19 endpoints, from
``u_update_port.bank_req_data[23]`` into the partitions' ``update_arrival[23]``), func hold -18.4 ps and shift hold
-24.4 ps at FF (top-17: -114.9, -29.9 and -31.3 ps).

What it leaves
--------------

- A second repair round: the stage reads the routed database before repair (``5_3_fillcell.odb``), so a table from
  signoff-top-7 names cells that database lacks. The hold misses left are small (about 10 ps) but 189 in shift at FF.
- The scan output buffers of chains 0 to 4 belong beside their ports, not at the chains' tails; the stitch script
  places them (``flow/colugo_fib/scan_stitch.tcl``), and a change there reruns the top from placement.
- drc on top-19's GDS.
