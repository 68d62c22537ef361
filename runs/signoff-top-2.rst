signoff-top-2: first sign-off of the top built from an empty build folder (partial)
==================================================================================

``make -j 2 signoff`` started ``signoff run signoff/colugo_fib.toml -j 13`` on the routed top of `top-11 <top-11.rst>`_
(files of commit eeaabea, RTL of commit 26b6311, partition views of bank-8) at 19:12 UTC, after ``make bumps`` wrote the
same bump map as before. The checks below had ended by 20:10 UTC, when this record was written; the rest (drc,
gatesim, mutants, power, ir, equiv, rtl, structure, crossings, routing, size, record) had not, so the run has no verdict here and the top's row of the record is not written.

Passed: lock, design, placement, grid, bench (16 of 16), macros, coverage, corners, exceptions, constrained, sdc, lvs (metal and vias traced to the
cells' pins; the kit has no LVS deck). Not applicable: antenna (the kit has no antenna rules).

.. list-table::
   :header-rows: 1

   * - check
     - result
     - read from the run
   * - slack
     - failed, 17 of 30 items
     - setup func SS -82.6 ps, 461 of 27,007 endpoints, 17.95 ns in all, the engine's clk registers into the AXI
       registers behind the divider gate (``u_ctrl.u_engine.busy`` to ``u_ctrl.u_registers.result_q[7]``); hold func
       -75.3 ps at SS, -73.7 ps at TT, -76.9 ps at FF (1,355 endpoints, 13.53 ns), ``in_tag[3]`` into an input queue
       entry; shift hold -97.5 ps at SS from ``s_axi_wdata[9]``; output hold -43.8 ps at FF on 51 of the 114 lookup
       outputs (``rsp1_tag``, ``rsp1_nexthop``)
   * - electrical
     - open, 7 of 13 items
     - 166 pins over the slew limit at SS (417 on top-7), 39 at TT, 38 at FF, worst 531.2 ps at ``wire55653/A``
       against 320 ps: routed wires and output port buffers. The test_mode net of top-7 is no longer among them.
   * - clocks
     - open, 8 of 13 items
     - port registers up to 160.3 ps from the mean arrival at SS (limit 47.15 ps), 366 of 370 over: they arrive at
       about 0.65 ns against a mean of 0.81 ns over all registers, so on the routed top the clock branches are early,
       where the flow's placement estimate put them at the mean; clock slew 81.1 ps at TT on ``scan_lockup_15/CLK``
   * - parasitics
     - failed, 0 of 3 items
     - 14 of 73,632 loaded nets have no or partial parasitics at each corner, the repeater nets of the far clock
       branch (``port_tree_far_leaf_5_repeater_1`` and others); the router reported 0 violations; not traced

Against signoff-top-1 on top-7, setup at SS moved from -70.3 ps (the response concentrator's pick) to -82.6 ps on a
clk-to-axi_clk path, hold at FF from -108 ps to -76.9 ps, and the slew misses from 417 to 166 pins.

The project's own port register check on the same database (``make check-skew-top``) fails: 96.0 ps of spread at SS
(646.5 to 742.5 ps, the late one ``u_response_concentrator.retire[0]`` at port ``rsp0_valid``) and 53.0 ps at FF,
against 30 ps.
