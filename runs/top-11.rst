top-11: colugo_fib from an empty build folder, the first full ``make signoff``
============================================================================

The top was built from synthesis to GDS under ``make -j 2 signoff`` (``TOP_CORES=12``), on an empty build folder with
the files of commit eeaabea, beside the partition's sign-off run. It is the first routed top with the spine's row halo
of commit 13d24dd, the clock branches of commit 4c16053 and the scan port budgets; the partition views are those of
`bank-8 <bank-8.rst>`_. RTL of commit 26b6311.

Synthesis to the tree
---------------------

Synthesis gave 40,820 cells of the top's own. Global placement took 33 minutes: its routability loop stopped after 22
passes at a weighted congestion of 1.06, above its target, and kept the best pass. The repair after placement left
setup at -47.0 ps (TNS -66.5 ps, three endpoints, the worst ``scan_out[0]``).

After the tree the first clock branch put the 352 west-end port registers at 873.4 to 889.2 ps (mean 878.0 ps) and
the second the 12 other port registers at 869.2 to 885.1 ps, against a mean of 871.5 ps over all registers (the flow's
slow-corner estimate), so the branches sit within 18 ps of the mean.

.. list-table::
   :header-rows: 1

   * - after
     - setup WNS, SS
     - hold WNS
     - hold buffers
   * - the tree and its repair (slow corner)
     - -20.8 ps
     - -9.8 ps at SS
     - 11,624
   * - hold, both corners, without axi_clk
     - -154.5 ps before, -154.6 ps after
     - -196.1 ps before, -80.3 ps after
     - 5,943
   * - hold, slow corner, with axi_clk
     - -154.6 ps
     - -8.7 ps at SS
     - 66
   * - global routing, before repair
     - -126.1 ps, TNS -33,753 ps
     -
     -
   * - global routing, after repair
     - -20.4 ps, TNS -20 ps
     - -8.5 ps at SS (``in_dst``)
     - 111

Global routing ended with no overflow on any layer (20.7% of the resources used, M7 at 2.8%, 1,967,824 um of wire).
The repair after it removed 62 buffers and inserted 38 (repair_design 471 s, setup 370 s, hold 146 s). Design area
202,553 um2, 72% of the core with the partitions. The first hold session at both corners needed 5,943 hold buffers
where top-10 needed 93. Its log names the AXI registers behind the divider gate as the worst endpoints
(``u_ctrl.u_registers.key_data``, then ``u_ctrl.u_slave.s_axi_rdata``; -196.1 ps, TNS -174,982 ps before repair), which
that session clocks by clk through the gate; why they miss by so much more than in top-10 was not traced.

Detailed routing and final stage
--------------------------------

Detailed routing started at 15:31 UTC at 12 threads and took 3 h 16 min. Its passes left 27,385, 4,839, 3,783, 239,
14, 1, 1 and 0 violations (the first pass alone 52 minutes; top-7: 28,684 to 0 in 2 h 8 min at 8 threads), with
1,848,553 um of wire and 767,797 vias. ``make top-final`` then wrote the fill, the final report and the GDS merged with
the partitions' GDS by 19:12 UTC.

The flow's final report (both corners in one session) reads setup -349.9 ps, TNS -53,404 ps, 623 setup and 1,751 hold
violations and 166 pins over the slew limit. Its worst setup and hold paths run between the engine's clk registers and
the AXI registers behind the divider gate (``u_ctrl.u_engine.done`` to ``u_ctrl.u_registers.result_code_q[0]``,
``key_data[75]`` to ``u_ctrl.u_engine.done_read_data[75]``, hold -294.3 ps at the fast corner), where a session with
both corners gives axi_clk a latency that mixes them, as in top-7; sign-off times each corner alone. The slew misses
are on routed wires (``wire55653/A`` 531.2 ps against 320 ps, output port buffers), which the partition's repair stage
after routing handles and the top's flow does not have yet. Design area 202,553 um2, 72% of the core with the
partitions; 71,592 standard cells as ``make check-vt-top`` counts them (top-7: 68,315; 83,340 instances without
fill, taps included), the increase being mostly hold buffers (11,624 + 5,943
+ 66 + 111 in the stages above).

The layout picture (runs/colugo_fib.png, ``make top-picture``) is this run's routed top, cell rails, M8 and M9 straps
and vias hidden, the partitions drawn as their abstracts.

Own checks on the routed top: ``make check-channels`` passes (widest channel 8.208 um, limit 10 um) and ``make
check-vt-top`` passes (SLVT 4.0% of 71,592 standard cells: LVT 22,552, RVT 46,154, SLVT 2,886; limit 35%).

The top's sign-off run, signoff-top-2, started at 19:12 UTC in the same ``make -j 2 signoff``.

Trial on the global-route database
----------------------------------

``make top-hold-trial`` loaded a copy of 5_1_grt.odb with both corners (2 threads) and read 296 lookup input register
pins below the 15 ps hold margin, 230 of them below 0; the worst, ``g_lane[1].u_request_lane.in_dst[21]``, at -12.4 ps
with 52.8 ps of setup slack, and the next twenty between -11.8 and -9.4 ps, each with 48 to 52 ps of setup slack. So a
delay of about 25 ps ahead of each of these pins fits both checks. Its loop, which inserts one buffer at a time and
estimates the parasitics again after each, was stopped unfinished after about an hour; the first two attempts crashed on
path objects kept across timing searches and on the detailed placer not yet set up, both fixed in the script.
