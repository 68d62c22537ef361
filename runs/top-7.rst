top-7: colugo_fib with M7 counted over the partitions, repaired after global routing
=====================================================================================

The top was rebuilt from synthesis (``make top-route``, 8 threads) on the RTL in which host results wait a cycle in
their return buffers (commit d024be8), with the top's global-route script changed as below. The partition views are
those of bank-7.

Cause of the south-pin congestion
---------------------------------

In top-5 the global router's resource table showed every layer from M2 to M7, M7 included, at about 30% of its raw
track count, which is the share of the die outside the eight partitions. So the router saw no M7 over the partitions,
although their obstructions end on M6. OpenROAD's global router also blocks the last layer of its range over a block
whose obstructions reach the layer below it, and M7 was the last layer. The 153 south nets could then cross the lower
row only in the channels and in the partitions' unobstructed edge strips, which is where they overflowed, and their
guides ran on M3 and M5 over the partitions (``scan_in[4]`` on M5 at x = 283.86 um, ``s_axi_rdata[14]`` on M5 at
x = 472.53 um), which the detailed router could not follow.

The top's global-route script now sets the router's range to M2 to M8 with M8 at no capacity, and sets M7 back as the
top layer before the database is written, so the detailed router keeps M2 to M7 as the specification requires. A probe
on top-5's tree database (4 threads) confirmed it before this run: the M7 resources rose from 2,321,561 to 4,287,699,
global routing ended with no overflow on any layer, and no guide lay on M8.

Figures
-------

.. list-table::
   :header-rows: 1

   * - after
     - setup WNS, SS
     - TNS, SS
     - hold WNS
   * - synthesis
     - 40,578 cells of the top's own
     -
     -
   * - placement, ideal clocks
     - +22.8 ps
     - 0
     - not repaired
   * - tree and its setup and hold repair (slow corner), 8,649 hold buffers
     - 0.0 ps (10 ps margin)
     - 0
     - -173.0 ps at SS, input ports
   * - hold stage (fast corner), 444 hold buffers
     - not read
     - not read
     - -20.1 ps at FF
   * - global routing, before repair
     - -652.0 ps
     - -307,289 ps
     -
   * - global routing, after repair of design and setup
     - 0.0 ps (10 ps margin)
     - 0
     - -130.8 ps at SS

Global routing had no overflow on any layer (2,000,345 um of wire). The repair after it resized 1,315 instances,
removed 747 buffers and added 83.

Clock arrival at the port registers
-----------------------------------

The worst hold endpoints after the tree are the lookup input registers (``in_dst``, ``in_vrf``, ``in_tag``) against
inputs whose minimum delay is 0 from the mean clock arrival. A probe on the tree database (slow corner, placement
parasitics) read a mean arrival of 1,138.6 ps over the top's registers, while the 256 ``in_dst`` registers were clocked
at 1,222 to 1,281 ps and the response output registers at 1,209 to 1,278 ps. The register tree below the clock mux
carries ten delay buffers that balance it against the partitions' clock pins (903 to 956 ps), while gated registers,
such as the input queue entries behind their clock gates, arrive near 1,055 ps. The port registers are therefore 70 to
160 ps after the mean and 80 ps apart, against the specification's 30 ps, and hold repair puts up to four hold buffers
on each lookup input bit. Setup repair after global routing then removes some of them, which is the -130.8 ps of hold
at SS above.

A trial script (``flow/colugo_fib/port_tree.tcl``) moves the 352 port registers near the lookup ports onto a
two-level branch of their own, tapped from the register tree. On a copy of this run's tree database it brought them
to within 28 ps of each other (1,201 to 1,229 ps), but still 33 to 61 ps after the mean (1,168 ps), because the tap
must come from near the clock root and its wire to the west end is long. It is not part of the flow yet.

A trial of hold repair after global routing, one corner a session, followed by global routing again in a fresh
session, was stopped: rerouting in the same session stopped on a heap underflow in the router's 3D maze (GRT-0183),
and the fresh reroute gave -482.1 ps of setup (TNS -136,633 ps) on paths that the repair had closed, the response
concentrator's pick among them. The flow routes the repaired global routes as they are instead.

Detailed routing and final
--------------------------

Detailed routing (8 threads) started on these global routes and ended with 0 violations, after 28,684, 4,946, 3,811,
252, 29, 13, 1, 1 and 0 in its passes (2 hours 8 minutes). Fill, the final report and the GDS merge with the
partitions' GDS followed (``make top-final``).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - flow's final report, slow corner
     - setup -347.4 ps, TNS -39,604 ps; the worst paths cross from clk registers of the engine to axi_clk registers
       of the AXI block, whose tree comes out about 300 ps earlier in the flow's view; the response concentrator's
       pick at -70.3 ps
   * - sign-off, one corner a session
     - setup -70.3 ps at SS, hold -136 ps at SS and -108 ps at FF (`signoff-top-1 <signoff-top-1.rst>`_)
   * - flat timing across the hierarchy (make check-flat-top)
     - func: setup -104.3 ps at SS (298 endpoints, TNS -7,654.6 ps), hold -134.2 ps at FF (1,018); shift: setup
       +4,439.5 ps, hold -143.8 ps at FF (422)
   * - port register skew (make check-skew-top)
     - 356 port registers, spread 73.4 ps at SS and 62.4 ps at FF, against 30 ps (fails)
   * - cells, SLVT share (make check-vt-top)
     - 68,315 standard cells, SLVT 5.1%
   * - channels (make check-channels)
     - widest 8.208 um, limit 10 um
   * - scan shift (make check-scan-top, 2 threads)
     - pass: 16 chains, 55,935 scan flops shifted at 10 ns for 3,752 cycles on the routed netlist
   * - router violations
     - 0

Open after this run: the clock tree of the top (port registers at the mean arrival and within 30 ps, the AXI
branch against the core registers), hold on the lookup inputs, the response concentrator's pick, buffering of
test_mode, the scan ports' functional budget, and the bench's scan_out check on the final netlist.
