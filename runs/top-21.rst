top-21: a second repair round with planned repeaters on the scan outputs and long nets, routed in full
=====================================================================================================

``make top-eco2 TOP_CORES=14`` at commit e69b702 ran a second repair round on top-19's routed database (``5_route.odb``
of the variant base, kept in the build folder) from 00:44 UTC: the first round's scripts on top-19 in the flow
variant eco2 (as in top-20), from a new table, and then ``flow/colugo_fib/scan_out_repeat.tcl`` in place of top-20's
buffer move.

Table
-----

``flow/colugo_fib/eco_targets_2.tsv`` came from signoff-top-8 with a hold margin of 4 ps and a setup margin of 5 ps,
with ``--slower-swaps`` and the new ``--faster-swaps`` (inserted cells beside one or two of the endpoint's own buffers
swapped to a faster flavour, which takes back at SS about twice what it takes at FF). 211 hold rows (190 flavour swaps
among them) and 42 misses without a fit, against 115 in top-20's table and 100 with slower swaps alone. Most of the 42
are lookup inputs into ``in_dst`` with 4 to 6 ps of setup slack at SS, which leaves no room under the 5 ps margin.

Repair (``flow/colugo_fib/eco.tcl``)
------------------------------------

- Setup, on the wires extracted before repair: +0.2 ps and TNS 0 at SS; 26 flavour swaps in two rounds.
- Hold: 187 delay cells on 211 pins; 42 misses listed as short.
- Slew: 21 named nets repaired on placement estimates.
- 204 cells legalized (largest move 109.1 um), 216 swapped in flavour only; 403 nets given new global routes.

Scan outputs and long nets (``flow/colugo_fib/scan_out_repeat.tcl``)
---------------------------------------------------------------------

The router had taken top-19's ``scan_out[0]`` along the spine on M4, down the channel between ``u_bank4`` and
``u_bank5`` on M5 and along the strip below ``u_bank5`` on M6 to its port (450 um with one driver), and
``scan_out[12]`` up the channel between ``u_bank5`` and ``u_bank6`` on M7 and along the strip on M4. The partitions
block M1 to M6; the router crossed none of them on M7.

- A first form put the last repeater in the spine's bottom row straight above each port. On the global routes'
  estimates of the round's placement, its net still went round through a channel (62.6 fF, 722 ps at the port) and
  ``scan_out[0]`` missed its functional budget by 173.5 ps.
- The committed form follows the router's path: repeaters every 100 um at most along the spine to the nearest channel,
  one at the channel's top and one at its bottom, from which the strip reaches the port. 22 repeaters (BUFx4f, LVT) on
  the eight scan output nets more than 200 um from their ports (chains 0 to 4, 12, 13, 14), legalized within 1.1 um.
  On the global routes' estimates every scan output met its budget: ``scan_out[0]`` +96.0 ps, ``[1]`` to ``[4]``
  +137 to +141 ps, ``[12]`` to ``[14]`` +256 to +271 ps; the last stage of ``scan_out[0]`` read 66.8 ps of slew.
- Then long nets over 290 ps on the global routes' estimates: twelve AXI output nets that repair had buffered at the
  bottoms of two channels and joined along the strip below a partition, where no cell stands (wire55005/A 547 ps,
  wire55258/A 532 ps, output477/A 523 ps; sign-off had read 542 and 530 ps on top-19), got their driver moved to the
  top of its channel and three repeaters along the spine's bottom row; eleven nets in the spine got one or two
  repeaters on the line to the slow load (place28319/A 403 ps, place28345/A 377 ps). 51 repeaters, 12 drivers moved,
  largest legalizer move 3.5 um. Four pins between 290 and 307 ps on nets with more than three loads or clock leaf
  inputs were left.
- After both parts, on the global routes' estimates at SS, no standard-cell pin read over the slew limit (99
  partition input pins did, where sign-off read 7 on top-19, so the estimates are not judged there); setup read
  -13.4 ps (TNS -165.9 ps) at partition inputs of ``u_bank3``, which is the kind of pin where the estimates read
  high; the figure that counts comes from the extracted wires after routing.

Detailed routing
----------------

72,819 signal nets lost their wires (``ECO_ROUTE=full``). Eight passes at 14 threads in 2 h 57 min (peak 26.8 GB),
with 28,646, 5,128, 4,310, 263, 46, 4, 4 and 0 violations; 0 antenna violations; 1,828,505 um of wire and 781,990
vias (top-19: 1,825,457 um, 780,011 vias). The database was written at 03:54 UTC.

On its own extracted wires after routing, at SS, the stage read worst setup slack +3.5 ps and TNS 0 (top-19: +0.2 ps;
top-20: -240.6 ps), and 7 pins over the 320 ps slew limit (top-19: 27, top-20: 34), none of them a scan output:
``wire55186/A`` 361.7 ps, ``u_bank0/upd_req_data[43]`` 354.5, ``wire57386/A`` 342.1, ``u_bank7/pfx_req1_data[111]``
333.9, ``u_bank4/upd_req_data[43]`` 333.0, ``u_bank2/upd_req_data[0]`` 323.3, ``place29639/A`` 322.8.

Final stage and sign-off
------------------------

``make top-final TOP_ROUND=2 TOP_CORES=14`` (the same commit's files; the variable, added by it, points the final
stage at the second round's result) wrote 6_final (netlist, SPEF, GDS) from 04:00 to 04:24 UTC. Sign-off:
`signoff-top-9 <signoff-top-9.rst>`_, every check but drc. Against signoff-top-8 on top-19: setup +3.5 ps at SS
(+0.25 ps), hold at FF -7.7 ps on 9 endpoints in func (-10.3 ps on 19) and on 10 in shift (189), shift at TT -6.2 ps on
2 (-11.6 ps on 178); slew 7 pins at SS (27), worst ``wire55186/A`` 361.7 ps (``scan_out[0]`` 1.025 ns), and no scan
output among them.

Own checks on top-21 (``TOP_ROUND=2``, one thread each, beside the sign-off run): scan shift through all 16 chains
with the repeaters on the scan outputs (55,929 of 55,929 scan flops at 10 ns for 3,752 cycles, 0 wrong bits) passes;
SLVT share 5.8% of 71,562 standard cells, channels (widest 8.208 um) and port register spread (15.6 ps at SS, 697.7 to 713.3 ps; 12.5 ps at FF) pass;
the cone check proves 441 of 441 registers with signoff-top-9's points (80 s); the drop at each partition copy
passes (worst 2.089%, 14.6 mV on VDD of ``u_bank4``, with signoff-top-9's power;
top-19: 2.089%); flat timing fails with func setup -25.4 ps at SS (12 endpoints), func hold -10.7 ps at FF (309) and
shift hold -15.1 ps at FF (top-19: -33.7, -18.4 and -24.4 ps).

What it decided
---------------

- The round is taken: the commit that added this record sets ``TOP_ROUND = 2`` by default, so the final stage, the
  checks, IR and sign-off read top-21, and ``make top-final`` goes through both rounds.
- Repeaters placed along the router's own path (spine, channel, strip) fix the scan outputs' slew without breaking
  their functional budget, where moving the buffers (top-20) did not; the global routes' estimates predicted the
  result for the scan outputs and for the strip nets.
- What is left for a third round: 10 hold endpoints at FF (scan inputs of ``u_ctrl.u_engine`` registers from their
  chain neighbours, up to -7.7 ps, and ``s_axi_araddr[9]`` into ``u_ctrl.u_slave.read_address[9]``), 2 at TT in shift,
  and 7 slew pins (two wire buffers and a placement buffer in the spine, four partition inputs, 361.7 ps at most). A
  third round needs a stage that reads the second round's result, as the second reads the first's, and another full
  route (about 3 hours at 14 threads).
