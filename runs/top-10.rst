top-10: port registers on clock branches, hold at both corners, scan ports budgeted
=====================================================================================

The top was rebuilt (``make top-route`` then ``make top-final``, 8 threads) from the synthesis and placement of top-9,
whose inputs it shares, with the tree stage redone after the branches were limited to ungated registers. Its files are
those of commit 4c16053 with the floorplan's row halo at 1.08 um, that is without commit 13d24dd, which came during
the run and is not yet taken through a routed run. RTL of commit 26b6311, synthesis with ``-nofsm``, partition views of
bank-7.

Tree and hold
-------------

After the tree the 351 west-end lookup port registers arrived from 982.0 to 1,054.8 ps against a mean of 939 ps for
all registers (the flow's slow-corner estimate). The first branch put them at 927.9 to 939.2 ps, its root on the trunk
net below the clock mux, and the second branch put the 12 other port registers and chain ends at 940.2 to 952.6 ps,
with one delay buffer ahead of its root; the mean of all registers was then 938.7 ps. Nine chain ends behind a clock gate
(four input queue entries, four return buffer entries and one AXI register) stayed on the tree.

.. list-table::
   :header-rows: 1

   * - after
     - setup WNS, SS
     - hold WNS
     - hold buffers
   * - the tree and its repair (slow corner)
     - -17.2 ps
     - -56.1 ps at SS
     - 10,505
   * - hold, both corners, without axi_clk
     - -71.3 ps (both corners, AXI paths at one core period)
     - -77.0 ps
     - 93
   * - hold, slow corner, with axi_clk
     - -198.7 ps (``u_clocks.axi_phase`` to ``axi_clk_phase``)
     - -73.6 ps at SS
     - 8
   * - global routing, before repair
     - -256.4 ps, TNS -34,807 ps
     -
     -
   * - global routing, after repair
     - -18.2 ps, TNS -18 ps
     - -71.6 ps at SS (lookup inputs into ``in_dst``)
     - 110

Global routing ended with no overflow on any layer (20.9% of the resources used, M7 at 3.0%). The setup repair took
442 s and the hold repair that follows it 94 s. The hold misses left are the lookup inputs: their delay counts from the
mean arrival with no common clock path credited, so at 5% OCV on a latency of about 0.94 ns a path must take about
110 ps at SS for hold and at most about 185 ps for setup, and repair found no buffering in that window for the
remaining bits.

End of the run
--------------

Detailed routing started with 20,959 violations after its first pass and was in its second pass (7,441 violations at
90% of the pass) when the machine that held the run was shut down. Its databases were lost with it, so no routed
figure, layout picture or sign-off result comes from top-10. The next run of the top starts from synthesis on an empty
build folder, with commit 13d24dd's row halo taken in.
