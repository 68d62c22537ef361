signoff-top-3: first full sign-off run of the routed top
========================================================

``make signoff-top JOBS=14`` ran ``make bumps`` and then ``signoff run signoff/colugo_fib.toml -j 14`` on the routed top
of `top-12 <top-12.rst>`_ (RTL of commit 26b6311, partition views of bank-9) from 00:45 to 01:20 UTC (2,110 s for its
longest check, drc). Every check ran to its end. The run ended with::

    SIGNOFF FAIL colugo_fib (not signed off): 22 passed; failed: equiv, rtl, parasitics, slack, clocks; open: ir,
    electrical, record; not applicable: frozen, antenna, rebuilt, faults

equiv and rtl stopped at their configuration: for this run the configuration also listed the partitions' scan_in pins
under [[inserted]] ports, which the command takes as top ports only ("matches no port of the final netlist"). That
entry is taken out again, and both checks were run on their own on the same database (see below). parasitics, the
port-skew part of clocks and output hold fail only on their pending rows, which now find nothing to hold: the misses
that those rows carried from top-11 are gone, and the rows are removed.

Passed: lock, size, design, structure, placement, crossings, grid, macros, corners, lvs (metal and vias traced to the
cells' pins; the kit has no LVS deck), bench (16 of 16), coverage (lines 98.9%, branches 97.9%), power (265.8 mW at
the workload, 248.8 mW of it in the partitions), gatesim (24 of 24), exceptions, constrained, sdc, routing, mutants
(96.7% and 90.0%), drc (0 markers outside the 19 rules that stock blocks break too, 500,389 in those, on 583 of the
die's 2,912 windows), levels, goals.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - read from the run
   * - slack
     - failed, 23 of 31 items
     - setup func SS -58.1 ps, 273 of 27,007 endpoints, 5.00 ns in all, engine clk registers into the AXI registers
       behind the divider gate (``u_ctrl.u_engine.done_opcode[1]`` to ``u_ctrl.u_registers.key_data[76]``); TT +31.7
       ps, FF +73.2 ps. Hold func -43.0 ps at SS, -58.4 ps at TT, -66.5 ps at FF (1,259 of 37,747 endpoints,
       24.75 ns), AXI registers into the engine (``key_prefix[44]`` to ``prefix_q[44]``); shift -87.3 ps at SS
       (``s_axi_wdata[24]`` into ``u_ctrl.u_slave.write_data[24]``), -83.7 ps at FF. Output hold passes.
   * - clocks
     - failed on the pending row only, 11 of 14 items
     - port registers within 38.4 ps of the mean at SS, 31.8 ps at TT, 27.9 ps at FF (clk, limit 47.15 ps, 0 of 370
       over; top-11: 160.3 ps, 366 over), 11.4 ps for axi_clk; clock slew 102.0 ps at TT on ``scan_lockup_15/CLK``,
       2 of 10,719 pins (limit 60 ps); clock latency 984 ps, skew 200 ps (the command's figures)
   * - electrical
     - open, 7 of 13 items
     - 76 pins over the slew limit at SS, 51 at TT, 49 at FF (top-11: 166, 39, 38), worst 533.4 ps at
       ``u_spine_request.data_out[495]/D`` against 320 ps
   * - ir
     - open, 0 of 2 items
     - VSS 2.00% (14.0 mV at ``u_bank3``, 794.0 um, 257.8 um), VDD 1.78% (12.4 mV at ``u_bank7``, 794.0 um, 57.4 um),
       limit 1.6%, static with the 270 bump points as sources (top-7: VSS 25.6%)
   * - parasitics
     - failed on the pending row only
     - every loaded net annotated (top-11: 14 repeater nets without parasitics)
   * - record
     - open
     - runs/signoff.csv gets the top's row once the top passes

Figures from its report: 40,812 cells at synthesis (the flow's count 40,820), 71,361 placed cells, 194,994 cells over
both levels, 9,765.7 um2 of the top's standard cells, 1,844,300 um of wire, 64,984 timed endpoints, utilization 71.6%.

equiv and rtl on their own
--------------------------

``signoff run signoff/colugo_fib.toml -j 4 --only equiv,rtl --out build/signoff/equiv-rtl-top`` on the same database,
with the [[inserted]] entry as before this run: equiv passes all 6 of its items (compared with scan_en and test_mode
at 0; the 16 scan_out ports not compared) and failed only on its pending row for the partitions' scan_in pins, which
now finds nothing; the row is removed. rtl fails: 376 of 10,737 registers' next states differ from the RTL, all on
the AXI side (``u_ctrl.u_registers`` key, result and location registers, ``u_ctrl.u_error_log`` counters), and the
check notes that every difference comes through two registers of the final netlist with no RTL partner, the lockup
latch ``scan_lockup_15`` and ``_67408_``, an axi_clk flop whose name synthesis did not keep. The 494 registers it
leaves undecided (the H3 hash cones, the former 'tool:' row) now rest on its random runs, and its pending row for the
partitions' scan_in pins also finds nothing; both rows are rewritten or removed.

Own checks on top-12
--------------------

- ``make check-scan-top``: pass, 16 chains, 55,934 scan flops shifted at 10 ns for 3,752 cycles.
- ``make check-skew-top``: 27.7 ps at SS (pass), 37.6 ps at FF (fail, limit 30 ps).
- ``make check-flat-top``: func setup -68.8 ps at SS (409 endpoints, TNS -7,976 ps), func hold -66.5 ps at FF (1,302,
  TNS -34,095 ps), shift hold -72.2 ps at FF (545), shift setup +4,496.7 ps; the partition alone +64.8, +9.6, +9.6 ps.
- ``make check-ir-copies``: pass, worst 18.013 mV (2.573%, VSS of ``u_bank3``) against 21.0 mV at 1.25 times peak.
- ``make check-vt-top``, ``make check-channels``: pass (see top-12).
- ``make check-rtl-cones`` on the points of the rtl run above (494 undecided registers and 12 copies): 505 of 506
  proved equal; ``u_ctrl.u_engine.decode_home_q`` stayed undecided (171 inputs, 4,264 gates, 578 s), so the check
  fails. It no longer stands in for a sign-off row, since the command now rests those points on its random runs.
