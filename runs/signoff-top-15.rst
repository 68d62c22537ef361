signoff-top-15: colugo_fib on top-27, every check
=================================================

``make signoff-top JOBS=14`` (``signoff run signoff/colugo_fib.toml -D
results=build/colugo_fib/results/asap7/colugo_fib/base -j 14 --out build/signoff/colugo_fib``, after ``make bumps``,
which rewrote only the bump map's header) ran on top-27, the route stage's result with no repair round after it,
from 14:30 UTC, at commit 3fb9d91 with the pending list of commit 9ca89d8 (top-26's rows). drc ran in the same run.

.. list-table::
   :header-rows: 1

   * - check
     - top-27 (signoff-top-15)
     - top-26 (signoff-top-14)
   * - setup, func, SS
     - -22.3 ps, 60 of 26,997 endpoints (576.3 ps in all), ``u_clocks.u_core_reset_sync.reset_n`` and
       ``u_ctrl.u_engine.depth_q[0]`` into ``u_ctrl.u_engine.path_q``
     - +5.7 ps
   * - hold, func
     - -21.7 ps at FF (113 endpoints), -17.7 ps at TT (30), -22.2 ps at SS (17); worst the scan input of
       ``g_lane[1].u_request_lane.u_input_queue.g_entry[4].entry[82]`` from lane 0's queue
     - -24.2 ps at FF (148), -16.2 ps at TT (96), -10.4 ps at SS (89)
   * - hold, shift
     - -93.3 ps at FF (469), -95.2 ps at TT (114), -98.5 ps at SS (83); worst ``s_axi_awaddr[14]`` into
       ``u_ctrl.u_slave.write_address[14]``, then ``s_axi_wstrb``
     - -33.6 ps at FF (282), -32.9 ps at TT (206), -36.4 ps at SS (182)
   * - electrical (slew, 320 ps)
     - fail: 176 pins at SS, 150 at TT, 136 at FF; ``scan_out[2]`` 853.6 ps the worst; 66 pins of
       ``u_bank3/pfx_req0_data`` and ``u_bank7/pfx_req0_data``, 25 of their ``pfx_req1_data``, 13 of their
       ``upd_req_data``, 7 scan outputs
     - pass
   * - clocks (clock slew, 60 ps)
     - fail at TT: 7 of 10,714 clock pins, 72.6 ps at
       ``u_response_concentrator.g_buffer[7].u_buffer.write_pointer[0]/CLK``; SS and FF pass
     - pass
   * - gatesim
     - 24 of 24, both netlists, on the current bench (with the ECC counters' range)
     - 24 of 24 on the bench before that range
   * - bench
     - 16 of 16, 77 s in all on a loaded machine (sign-off notes over 40 s), 1.901 lookups a cycle
     - 16 of 16, 50 s
   * - ir
     - pass: VDD 1.40% (9.81 mV), VSS 1.41% (9.86 mV)
     - VSS 1.4086%, VDD 1.4007%
   * - drc
     - pass: 0 judged markers in 583 of the die's 2,912 windows (6,328 s); 277,269 markers in the 19 rules that stock
       blocks break too, not judged
     - 0 markers in 583 windows
   * - mutants
     - pass: of 54 drawn, 48 caught, 2 hung, 2 equivalent, 2 set aside by rule
     - 100% (30 of 30), control 100%

Passed besides: lock, size, structure, design, crossings, placement, grid, lvs, equiv, parasitics, corners, macros,
coverage, exceptions, constrained, sdc, power, rtl, routing, levels, goals.

The setup, hold and slew misses are those that the repair rounds after routing had closed or reduced on top-22 to
top-26 (slew repair on the extracted wires and scan output repeaters, cell swaps on the engine paths, delay cells at
hold endpoints); no round has run on top-27. signoff/pending now gives top-27's figures in its rows for setup, hold,
slew and clock slew.

At 16:39 UTC, when this record was written, the run had reported every check but faults and record, and had not
printed its end line. Those two and the run's verdict are not recorded here. With setup, hold, electrical and clocks
failing, the run cannot end in SIGNOFF PASS.
