top-20: a second repair round with the scan outputs moved, routed in full (a trial, not taken)
=============================================================================================

``make top-eco2 TOP_CORES=14`` at commit 5041e6f ran a second repair round on top-19's routed database (``5_route.odb``
of the variant base, kept in the build folder) from 18:38 to 22:20 UTC. That commit added the round as two stages in
the flow variant eco2 (``make top-eco2-place``, ``make top-eco2``): they copy the first round's result in as
``5_3_fillcell.odb`` and run the first round's scripts on it, so that the first round's stages and stamps stay as
they are. The round's table (``flow/colugo_fib/eco_targets_2.tsv``) came from signoff-top-7 with a hold margin of 4 ps
and a setup margin of 5 ps: the first round's 6 and 8 ps left 169 of the 253 hold misses without a fitting cell,
these 115. After ``flow/colugo_fib/eco.tcl``, ``flow/colugo_fib/scan_out_move.tcl`` moved each scan output buffer
that stood more than 50 um from its port beside it and repaired the slew of the nets it moved. The drc run on top-19
(recorded with signoff-top-7) ran beside it until 20:56 UTC, at the lowest priority from 18:50.

Repair
------

- Setup, on the wires extracted before repair: +0.2 ps and TNS 0 at SS; 26 flavour swaps in two rounds to +8.8 ps.
- Hold: 138 delay cells on 138 pins, 82 RVT buffers of those pins' own chains swapped to SLVT; 115 misses listed as
  short, most of them the lookup inputs into the request lanes' ``in_dst`` registers (0.2 to 15.6 ps needed at FF
  with 16 to 36 ps of setup slack at SS).
- Slew: 21 named nets, 19 over the limit on placement estimates, 17 buffers.
- 155 cells legalized (largest move 109.1 um), 108 swapped in flavour only; 305 nets given new global routes.
- Scan outputs: all 16 buffers stood 86 to 453 um from their ports and moved. The legalizer put them at x 449.6 to
  451.8 um, y 1.4 to 4.3 um, about 100 um from their ports (x 341 to 369 um on the bottom edge, below a partition):
  the channel between the partitions is the nearest free row. Slew repair of the moved buffers' nets: 39 buffers in 15
  nets and 14 cells resized on placement estimates, which then read no scan output over the limit; 69 cells changed
  (largest move 111.7 um), 124 nets given new global routes.

Detailed routing
----------------

72,955 signal nets lost their wires. Eight passes at 14 threads in 3 h 25 min (peak 25.9 GB; the first two passes
shared the machine with the drc run) with 28,630, 5,084, 4,307, 246, 16, 1, 1 and 0 violations; 0 antenna
violations; 1,827,673 um of wire and 780,621 vias (top-19: 1,825,457 um, 780,011 vias).

On its own extracted wires after routing, at SS, the stage read worst setup slack -240.6 ps and TNS -808.1 ps (top-19:
+0.2 ps and 0). The worst endpoints are the scan outputs in func mode, which carry the specification's port budget
(40% of the period outside the block) there: ``scan_out[1]`` -240.6 ps, ``[2]`` -169.6, ``[4]`` -122.0, ``[0]``
-96.6, ``[3]`` -8.8; then eleven engine registers (``u_ctrl.u_engine.nexthop_q`` and ``rowa_q``, -20.6 ps at worst)
that were not in the table. 34 pins read over the 320 ps slew limit (top-19: 27), led by the inputs of the moved
buffers (``scan_out_buffer_1/A`` 859 ps, ``_2`` 800, ``_4`` 751, ``_0`` 587): the placement estimates did not see the
routes that the long nets from the spine to the bottom edge took around the lower partitions, nor where the new
buffers were legalized.

What it decided
---------------

The round's result is worse than top-19 on setup and on slew, so the final stage was not run on it: the chain to GDS
reads the first round's result again (commit 27bad8a), and the second round's stages stay in the makefile as a trial
outside the chain. What it shows:

- The scan outputs of chains 0 to 4 sit under a partition row, 400 to 450 um from their chains' ends in the spine, and
  their functional budget has to be met along that distance. Moving only the output buffer trades slew at the port
  for delay on the inner net. A fix belongs in the stitch (chains that end near their ports, or ports placed near the
  chains' ends) or in a buffered route planned on global routes, and costs a rebuild from placement.
- The hold cells and swaps of the table routed clean in a full reroute; their effect on hold was not measured, since
  sign-off did not run on this round.
- ``scripts/eco_targets.py --slower-swaps`` (commit e6377df, off by default) would have left 100 misses without a
  fit instead of 115 on the same run.
