signoff-top-6: sign-off of top-17
=================================

``make signoff-top JOBS=10`` at commit 7c1c7b9 ran ``make bumps`` (the bump map unchanged) and ``signoff run
signoff/colugo_fib.toml -j 10 --out build/signoff/colugo_fib`` on the routed top of `top-17 <top-17.rst>`_ from 03:32 to
05:35 UTC (drc ended last, 7,406 s after the start). It is the first sign-off of the current flow (the lean tree) and of
a top built with the kit's slew limit on every pin in its constraints. It ended with::

    SIGNOFF FAIL colugo_fib (not signed off): 26 passed; failed: clocks; open: slack, electrical, record;
    not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - check
     - result
     - read from the run (top-14 in signoff-top-5 in brackets)
   * - slack
     - open, 23 of 30 items
     - setup func SS -29.0 ps, 104 of 26,997 endpoints, 0.876 ns, the worst
       ``u_response_concentrator.g_buffer[2].u_buffer.g_entry[3].entry[6]`` into ``u_response_concentrator.chosen[34]``
       [-52.1 ps, 185 endpoints, 1.91 ns]. Hold func -16.7 ps at SS (40 endpoints, 0.18 ns), -18.0 ps at TT (312),
       -29.9 ps at FF (418, 2.40 ns), the worst from a prefix concentrator buffer entry into
       ``u_ctrl.u_engine.done_read_data[40]/SI`` [-129.8, -97.4, -84.3 ps]; shift -66.2 ps at SS (332, 2.29 ns),
       -57.0 ps at TT (373) and FF (609, 6.20 ns), the worst ``s_axi_wdata[27]`` into
       ``u_ctrl.u_slave.write_data[27]`` [-157.3 ps at SS, the lookup inputs]
   * - electrical
     - open, 7 of 13 items
     - 97 pins over the 320 ps slew limit at SS, 78 at TT, 71 at FF, worst ``scan_out[0]`` 1.025 ns and
       ``u_bank3/pfx_req0_data[42]`` 0.977 ns at SS [486, 353, 302 pins, worst 1.278 ns]
   * - clocks
     - fails 2 of 13 items (slew in each mode at TT), which had no pending row when the run started; with the row
       added, ``signoff run signoff/colugo_fib.toml --only clocks -j 6 --out build/signoff/clocks-6`` (1,159 s)
       gave OPEN, 11 of 13 items, the same figure
     - clock slew 64.567 ps at TT against 60 ps on 4 of 10,714 clock pins, the worst
       ``u_prefix_concentrator.g_buffer[6].u_buffer.read_pointer[0]/CLK`` on ``clknet_leaf_124_core_clk_regs``, a
       leaf net of 20 registers over about 90 um [51.2 ps, passed]
   * - record
     - open
     - runs/signoff.csv gets the top's row once the top passes

Passed besides: lock, size, structure, design, placement, crossings, grid, macros, bench (16 of 16), equiv, parasitics,
corners, lvs (metal and vias traced; the kit has no LVS deck), coverage, power, exceptions, constrained, sdc, rtl (441
of 37,827 compare points rest on 20,000 random cycles [448]), gatesim (24 of 24), ir, routing (0 router violations),
mutants (the prefix pick mutant 13 survived; 5 and 28 set aside by rule, without proof, and redrawn), drc (0 markers
outside the 19 rules that stock blocks break too, 503,132 in those, on 583 of 2,912 windows), levels, goals.

Figures from its report: 40,787 cells at synthesis, 70,564 placed, 10,028 um2 of the top's standard cells, 1,825,191
um of wire, 775,830 vias, 64,959 timed endpoints, utilization 71.7%, power 271.95 mW (250.3 mW of it in the eight
partitions, each at the 31.29 mW of its own run) [268.9 mW], static drop VDD 1.543% (10.8 mV) and VSS
1.578% (11.0 mV), both at ``u_bank4``, limit 1.6% [1.53%, 1.57%]; coverage lines 98.9% and branches 97.9%; mutants
96.7% (29 of 30, the survivor the prefix pick's ``two_before`` term) and 100% of control mutants (20 of 20); clock
arrival at SS 716.0 ps for clk, 738.6 ps for axi_clk, 835.3 ps for scan_clk in shift [about 950 ps for the port
registers], skew 154.5 ps (the command's figure); port registers within 32.8 ps of the mean at SS (limit 47.15 ps)
[34.2 ps].

The flow's own final report loads both corners in one session, which mixes the axi_clk latency of the two, and reads
setup -168.4 ps and hold -257.4 ps on paths between clk and axi_clk; this run, one corner at a time, does not see
them.

Own checks on top-17, run beside this run: ``make check-scan-top`` 16 chains, 55,929 scan flops shifted at 10 ns for
3,752 cycles, pass; ``make check-vt-top`` 70,564 standard cells, SLVT 4.7%, pass; ``make check-channels`` widest
8.208 um, pass; ``make check-skew-top`` 356 port registers at 696.3 to 711.9 ps at SS (15.6 ps) and 419.5 to 432.0
ps at FF (12.6 ps), pass; ``make check-flat-top`` fail: func setup -114.9 ps at SS (136 endpoints, 1.61 ns), func
hold -29.9 ps at FF (561 endpoints), shift hold -31.3 ps at FF (346), against the partition alone +65.9, +9.3 and
+9.3 ps; ``make check-rtl-cones`` fail: 440 of 441 proved, ``u_ctrl.u_engine.decode_home_q`` timed out at 600 s;
``make check-ir-copies`` bump map pass, worst partition copy 2.089% (14.6 mV, VDD of ``u_bank4``, top and partition
added at 1.25 times peak) against 3%, pass.

A scratch timing run at FF on the flow's constraints (not sign-off; the top with the partition's fast view and the
top's SPEF) listed the hold misses by kind: in func 143 register-to-data, 118 register-to-scan-input and 42
lookup-input endpoints; in shift 298 from input ports, 256 of them on ``req0_dst`` and ``req1_dst``, 29 to scan
inputs and 17 to data pins. The lookup inputs no longer give the worst figure, but in shift they are still most of
the misses.

Open: the slack, slew and clock slew rows; the repair after routing, which would take the slew and the clock leaf,
was not run on top-17.
