signoff-top-9: sign-off of top-21 with every check but drc
==========================================================

``signoff run signoff/colugo_fib.toml -D results=build/colugo_fib/results/asap7/colugo_fib/eco2 -j 14 --only
lock,design,bench,coverage,mutants,gatesim,size,equiv,rtl,structure,crossings,frozen,placement,macros,grid,routing,antenna,power,ir,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,rebuilt,levels,goals,faults,record
--out build/signoff/colugo_fib`` ran on the routed top of `top-21 <top-21.rst>`_ (the second repair round's result,
variant eco2) from 04:24 to 05:21 UTC, on the files of commit e69b702 (signoff-top-8's output was kept as
``build/signoff/colugo_fib-8``). The bump map is that of top-19, whose die is the same. drc was left out: it takes
about 2.4 hours and could not end within the session; it has not run on top-21's GDS. The run ended with::

    SIGNOFF PARTIAL colugo_fib (not signed off): 26 passed; open: slack, electrical, record;
    not applicable: frozen, antenna, rebuilt, faults; not run: drc

.. list-table::
   :header-rows: 1

   * - check
     - result
     - read from the run (signoff-top-8 on top-19 in brackets)
   * - slack
     - open (under signoff/pending)
     - setup +3.5 ps at SS in func, TNS 0 (+0.25 ps); hold func -7.7 ps at FF (9 of 37,732 endpoints, 25.8 ps in
       all; -10.3 ps, 19), met at SS and TT (+3.0 and +2.8 ps; -2.3 and -0.3 ps); shift -6.2 ps at TT (2; -11.6 ps,
       178), -7.7 ps at FF (10, 29.3 ps in all; -10.3 ps, 189), met at SS (+3.0 ps; -2.3 ps). The misses at FF
       are scan inputs of ``u_ctrl.u_engine`` registers from their chain neighbours (``access_sram_q[0]/SI`` -7.7 ps,
       ``done_error_location[7]/SI`` -6.7 ps, ``host_bank_q[0]/SI`` -4.8 ps and six under 2.5 ps), and in shift
       ``s_axi_araddr[9]`` into ``u_ctrl.u_slave.read_address[9]`` (-3.5 ps at FF, -6.2 ps at TT) and
       a lookup input into ``g_lane[1].u_request_lane.in_dst[60]`` (-0.2 ps at TT)
   * - electrical
     - open (under signoff/pending)
     - slew: 7 pins at SS, 3 at TT, 2 at FF over 320 ps (27, 15, 39), worst ``wire55186/A`` 361.7 ps at SS
       (``scan_out[0]`` 1.025 ns), then ``u_bank0/upd_req_data[43]`` 354.5 ps; no scan output among them
   * - clocks
     - pass, 13 of 13
     - clock slew 47.1 ps (46.9); skew 151.2 ps; port skew 67.7 ps
   * - ir, power
     - pass
     - 1.578% (11.0 mV) at 272.16 mW (272.06), 250.30 mW of it in the SRAMs
   * - size, placement
     - pass
     - 40,787 cells at synthesis, 71,562 placed (71,285), 10,117.5 um2 of standard cells, utilization 71.7%
   * - routing
     - pass
     - 0 router violations, 1,828,506 um of wire, 781,990 vias
   * - bench, coverage, mutants, goals
     - pass
     - bench 16 of 16; lines 98.9%, branches 97.9%; mutants 96.7% (29 of 30, the prefix pick's mutant 13 surviving
       as before; 5 and 28 set aside by rule and redrawn), control 100%; 1.932 lookups per cycle, unloaded latency
       23 cycles
   * - every other check run
     - pass
     - design, structure, crossings, grid, macros, equiv, parasitics, corners, rtl, lvs, gatesim (24 of 24), sdc,
       constrained, exceptions, levels
   * - record
     - open
     - the top's row in runs/signoff.csv waits for a passing run
   * - drc
     - not run
     - see above
