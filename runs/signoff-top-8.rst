signoff-top-8: sign-off of top-19 with every check but drc
==========================================================

``make bumps`` (the bump map unchanged) and ``signoff run signoff/colugo_fib.toml -j 14 --only
lock,design,bench,coverage,mutants,gatesim,size,equiv,rtl,structure,crossings,frozen,placement,macros,grid,routing,antenna,power,ir,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,rebuilt,levels,goals,faults,record
--out build/signoff/colugo_fib`` ran on the routed top of `top-19 <top-19.rst>`_ from 22:30 to 23:34 UTC, on the
working tree committed a minute later as 27bad8a (the flow of commit 478d7da built top-19; signoff-top-7's output was
kept as ``build/signoff/colugo_fib-7``). drc was left out because it had run on the same GDS that evening in a run of
its own (``build/signoff/drc-8``, recorded with `signoff-top-7 <signoff-top-7.rst>`_): PASS, 0 markers outside the 19
rules that stock blocks break too, 583 of 2,912 windows, 8,681 s. The run ended with::

    SIGNOFF PARTIAL colugo_fib (not signed off): 26 passed; open: slack, electrical, record;
    not applicable: frozen, antenna, rebuilt, faults; not run: drc

Against signoff-top-7 on the same database, every timing and electrical figure is the same to the reported digit, and
the checks that signoff-top-7 left out now ran: bench (16 of 16), coverage (lines 98.9%, 912 of 922; branches 97.9%,
412 of 421), mutants (96.7%, 29 of 30, the prefix pick's mutant 13 surviving as before; control 100%, 20 of 20; 5 and
28 set aside by rule and redrawn) and goals (1.932 lookups per cycle against at least 1.8; unloaded latency 23 cycles
against at most 24), which pass. Slack and clocks no longer fail on pending rows with nothing under them.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - read from the run
   * - slack
     - open (under signoff/pending)
     - setup +0.25 ps at SS in func, TNS 0; hold func -2.3 ps at SS (1 of 37,732 endpoints), -0.3 ps at TT (1),
       -10.3 ps at FF (19, 48.5 ps in all); shift -2.3 ps at SS (1), -11.6 ps at TT (178, 0.33 ns), -10.3 ps at FF
       (189, 0.28 ns)
   * - electrical
     - open (under signoff/pending)
     - slew: 27 pins at SS, 15 at TT, 39 at FF over 320 ps, worst ``scan_out[0]`` 1.025 ns at SS
   * - clocks
     - pass, 13 of 13
     - clock slew 46.9 ps; skew 152.7 ps; port skew 71.1 ps
   * - ir, power
     - pass
     - 1.578% (11.0 mV) at 272.06 mW, 250.30 mW of it in the SRAMs
   * - size, placement
     - pass
     - 40,787 cells at synthesis, 71,285 placed, 10,092.9 um2 of standard cells, utilization 71.7%
   * - routing
     - pass
     - 0 router violations, 1,825,458 um of wire, 780,011 vias
   * - every other check run
     - pass
     - design, structure, crossings, grid, macros, equiv, parasitics, corners, rtl, lvs, gatesim (24 of 24), sdc,
       constrained, exceptions, levels
