top-8: port registers on their own clock branch, scan ports budgeted (stopped at global routing)
===================================================================================================

The top was rebuilt from synthesis (``make top-route``, 8 threads) on commit 26b6311: the partitions' scan_in pins
joined in the RTL, synthesis with ``-nofsm``, a 40% functional budget on the scan ports, the lookup port registers on a
clock branch of their own, hold repaired after the tree at the fast corner and then at the slow one, and the test_mode
net repaired after global routing. It was stopped during global routing, because the tree stage showed three faults
that the next run had to carry fixes for.

What the tree stage showed
--------------------------

The port branch worked as meant. After the tree the 352 west-end port registers arrived from 988.8 to 1,034.3 ps
against a mean of 942.1 ps for all registers; on the branch they arrived from 932.1 to 952.3 ps against a mean of
944.5 ps (the flow's slow-corner estimate, placement parasitics).

1. Hold at the fast corner alone broke setup at the slow one. After the tree's own repair the slow corner met setup
   (worst 0.0 ps). The fast-corner hold session then inserted 11,220 hold buffers, with chains of up to seven HB4xp67
   cells on paths that are setup-critical at SS (``u_response_concentrator.u_pick.after_first[1]`` to
   ``chosen[23]``, 7 cells and 795 ps), and setup at SS fell to -464.1 ps with 1,660 endpoints failing (the flow's
   report on the tree database, ``make top-report``). A session with both corners would respect setup at both, but
   with both loaded OpenSTA mixes the corners in axi_clk's latency. Fix: the first hold session loads both corners
   with the constraints read without axi_clk, and a slow-corner session with axi_clk follows for the AXI ports.
   Deleting the generated clock in the session instead stopped estimate_parasitics with ORD-2018.
2. The scan_in budget cannot be met at the partitions. ``scan_in[7]`` to ``u_bank3/scan_in[2]`` missed setup by
   424.9 ps: the input delay counts from the mean arrival (1,164.5 ps, late derated), while the partition's clock pin
   is reached at 743.6 ps, since the tree builder puts the partitions' pins ahead by their internal latency, and the
   partition's timing view keeps its scan_in setup arc unconditionally. With scan_en at 0 no scan mux selects scan_in,
   so the functional constraints now have no setup check from scan_in (its hold stays timed).
3. Scattered port registers stayed off the mean. The five port registers away from the west end (the lanes'
   ``in_valid``, the concentrator's ``retire`` and ``u_clocks.axi_phase``) and the chains' last flops, which sign-off
   counts as port registers for scan_out, were moved to the nearby leaf net closest to the mean; they still arrived up
   to 88 ps after it (``u_request_lane.u_input_queue`` entry at 1,030.6 ps). Fix: a second branch for them, leaves by
   25 um clusters with repeaters to far leaves, and the stitch now ends each chain on the flop nearest its scan_out
   port. A trial of both branches on top-7's tree database put the 352 west-end registers within 20 ps of each other
   and the 21 others within 26 ps, both branch means within 5 ps of the mean of all registers.

At placement (ideal clocks) setup repair ended at -179.2 ps on ``scan_out[0]``, because each chain's last flop lay
wherever the stitch left it. The new stitch puts it next to its port.
