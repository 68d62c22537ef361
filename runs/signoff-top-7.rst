signoff-top-7: sign-off of top-19, without drc
==============================================

``make bumps`` (the bump map unchanged) and ``signoff run signoff/colugo_fib.toml -j 6 --only
lock,design,gatesim,size,equiv,rtl,structure,crossings,frozen,placement,macros,grid,routing,antenna,power,ir,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,rebuilt,levels,goals,faults,record
--out build/signoff/colugo_fib`` ran at commit 84e7a7e (the flow of commit 478d7da built top-19; the two commits between
change the pick proof, the cone check and the README) on the routed top of `top-19 <top-19.rst>`_, from 16:17 to
17:21 UTC. Left out:

- bench, coverage and mutants, which judge the RTL and the bench, unchanged since signoff-top-6 and the function run
  mutants-f8ef3e7; without the bench's figures the goals check reads no lookup rate or latency and reports an error;
- drc, started beside it as ``signoff run signoff/colugo_fib.toml -j 8 --only drc --out build/signoff/drc-7``; at
  16:58 UTC it had written 93 of 583 windows and could not end before the session's landing, so it was stopped.
  The router reported 0 violations, but no deck ran on top-19's GDS.

The run ended with::

    SIGNOFF FAIL colugo_fib (not signed off): 21 passed; failed: slack, clocks, goals; open: electrical, record;
    not applicable: frozen, antenna, rebuilt, faults; not run: bench, coverage, mutants, drc

Slack and clocks failed only because of pending rows with nothing left under them: setup at SS in func and clock
slew now pass, and their rows were removed after the run. Goals failed on the bench figures that this run did not
measure.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - read from the run (top-17 in signoff-top-6 in brackets)
   * - slack
     - setup passes in both modes at every corner; hold open
     - setup func SS +0.25 ps, no endpoint under 0, the worst a prefix concentrator read pointer into a host queue
       entry [-29.0 ps, 104 endpoints, 0.876 ns]. Hold func -2.3 ps at SS (1 endpoint, ``u_ctrl.u_engine.path_q``
       into a response buffer entry's scan input), -0.3 ps at TT (1), -10.3 ps at FF (19, 48.5 ps in all, the worst
       a prefix buffer entry into ``u_ctrl.u_engine.host_bank_q[1]/SI``) [-16.7, -18.0, -29.9 ps; 40, 312, 418
       endpoints]; shift -2.3 ps at SS (1), -11.6 ps at TT (178, 0.33 ns, the worst ``req0_dst[4]`` into
       ``g_lane[0].u_request_lane.in_dst[4]``), -10.3 ps at FF (189, 0.28 ns; 131 of them from ``req0_dst`` and
       ``req1_dst``, 17 from ``req*_vrf``, 20 from AXI inputs) [-66.2, -57.0, -57.0 ps; 332, 373, 609 endpoints]
   * - electrical
     - open, 7 of 13 items
     - 27 pins over the 320 ps slew limit at SS, 15 at TT, 39 at FF, worst ``scan_out[0]`` 1.025 ns, then
       ``scan_out[2]`` 0.837 ns [97, 78, 71 pins, worst ``scan_out[0]`` 1.025 ns]
   * - clocks
     - passes every item (the pending row was left with nothing under it)
     - worst clock slew 46.9 ps, the command's figure [64.6 ps at TT]; arrival of clk at SS 716.0 ps; skew 152.7 ps (the command's figure)
   * - record
     - open
     - runs/signoff.csv gets the top's row once the top passes

Passed besides: lock, size, design, placement, structure, crossings, equiv, grid, macros, parasitics, corners, power
(272.06 mW [271.95]), gatesim (24 of 24), rtl, lvs, exceptions, constrained, sdc, ir (VDD 1.54%, 10.8 mV; VSS
1.58%, 11.0 mV; limit 1.6% [1.543% and 1.578%]), routing, levels.

Figures from its report: 40,787 cells at synthesis, 71,285 placed [70,564], 194,955 cells over all levels, 10,093 um2
of the top's standard cells [10,028], 1,825,458 um of wire [1,825,191], 64,959 timed endpoints, utilization 71.7%.

Own checks on top-19, run beside it (one thread each): ``make check-vt-top`` 71,285 standard cells, SLVT 5.5%, pass;
``make check-channels`` widest 8.208 um, pass; ``make check-skew-top`` 356 port registers at 696.3 to 711.8 ps at SS
(15.4 ps) and 419.4 to 431.7 ps at FF (12.3 ps), pass; ``make check-scan-top`` 16 chains, 55,929 scan flops shifted at
10 ns for 3,752 cycles, pass.
``make check-ir-copies`` bump map pass, worst partition copy 2.089% (14.6 mV, VDD of ``u_bank4``) against 3%, pass;
``make check-rtl-cones`` on signoff-top-7's points 441 of 441 proved, pass; ``make check-flat-top`` fails: func setup
-33.7 ps at SS (19 endpoints), func hold -18.4 ps at FF (315), shift hold -24.4 ps at FF (303), against the partition
alone +65.9, +9.3 and +9.3 ps.

Open: the hold and slew rows; drc on top-19; the goals check needs the bench in the same run.

drc on top-19, a later run of its own
-------------------------------------

In the next session, ``signoff run signoff/colugo_fib.toml -j 6 --only drc --out build/signoff/drc-8`` ran at commit
1b9d968 on the same GDS (top-19, ``6_final.gds`` of the variant base), from 18:21 to 20:56 UTC beside the second
repair round's routing, at the lowest scheduling priority from 18:50. It ended::

    PASS  drc          3 of 3 items passed, 8681 s
    SIGNOFF PARTIAL colugo_fib (not signed off): 1 passed; not run: (every other check)

Its items: 0 wires, vias or pins of the database missing from the GDS; 0 cells differing between the GDS and the
database; the deck ran 258 rules on 583 of the die's 2,912 windows with 0 markers outside the 19 rules that stock
blocks break too (503,177 markers in those, not judged; top-17 in signoff-top-6: 503,132 on 583 windows).
