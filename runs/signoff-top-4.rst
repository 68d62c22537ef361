signoff-top-4: the top of top-12 after the repair after routing (trial copy)
============================================================================

The slew repair after routing (the top's copy of the slew search, then ``flow/eco_repair.tcl`` with the nets of the
changed cells' neighbours routed again, commit 4f00b94) ran at 14 threads on a copy of top-12's routed database in
the variant folder ``eco``, followed by the flow's final stage there (01:31 to 02:20 UTC). The search found 1,056 load
pins over 288 ps at SS (590 over 320 ps) from 551 drivers; the repair added 58 buffers on 48 nets, upsized 449
drivers and routed 4,234 nets again (3,158 of them the neighbours' nets), and detailed routing went from 14,510
violations after its first pass to 0 in 33 minutes. The flow's extraction then read 14 pins over 320 ps at SS.

``signoff run signoff/colugo_fib.toml -j 14 -D results=build/colugo_fib/results/asap7/colugo_fib/eco --out
build/signoff/colugo_fib-eco`` (synthesis netlist copied from top-12, 02:22 to 02:55 UTC) ended with::

    SIGNOFF OPEN colugo_fib (not signed off): 24 passed; open: rtl, ir, slack, clocks, electrical, record; not
    applicable: frozen, antenna, rebuilt, faults

Every miss is under a pending row written for top-12 (signoff-top-3). Against signoff-top-3:

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-top-3 (top-12)
     - signoff-top-4 (top-12 after the repair)
   * - pins over the slew limit, SS / TT / FF
     - 76 / 51 / 49, worst 533.4 ps
     - 14 / 5 / 4, worst 405.4 ps at ``wire55139/A``
   * - setup, func SS
     - -58.1 ps, 273 endpoints, 5.00 ns
     - -69.5 ps, 318 endpoints, 6.09 ns (``done_read_data[71]`` to ``key_data[71]``)
   * - hold, func FF
     - -66.5 ps, 1,259 endpoints, 24.75 ns
     - -81.9 ps, 1,379 endpoints, 30.99 ns (``key_prefix[44]`` to ``prefix_q[44]``)
   * - hold, shift SS
     - -87.3 ps
     - -89.7 ps
   * - clock slew, TT
     - 102.0 ps, 2 pins
     - 102.1 ps, 2 pins
   * - static drop
     - VSS 2.00%, VDD 1.78%
     - the same

Passed as in signoff-top-3, with equiv passing in the same run; rtl as in signoff-top-3's own run. The repair cuts
the slew misses by five but, rerouting about 4,000 nets without a timing check, costs 11 ps of setup and 15 ps of hold
on the clk/axi_clk crossing, so it stays out of the chain to GDS until it repairs with timing in view.
