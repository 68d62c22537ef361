signoff-top-12: colugo_fib on top-25 before its flavour swaps, stopped
======================================================================

``signoff run signoff/colugo_fib.toml -D results=build/colugo_fib/results/asap7/colugo_fib/eco5c -j 14 --out
build/signoff/colugo_fib`` ran from 02:47 UTC at commit cad8f75 (the bump map that feeds every strap beneath a pad) on
the final database of variant eco5c: top-25 with the narrowed stacks and their added cuts, before the flavour swaps. It
was stopped at 03:34 UTC, once its timing and electrical items had shown what the swaps of commit 78f4b0f take, so that
signoff-top-13 could run on the layout of record; ir, drc, routing, mutants, goals and levels had not reported.

What it reported (the rest passed: lock, size, design, placement, structure, crossings, grid, equiv, parasitics,
corners, lvs, bench, coverage, macros, power, rtl, exceptions, clocks, constrained, sdc, gatesim 24 of 24):

.. list-table::
   :header-rows: 1

   * - check
     - top-25 before the swaps (signoff-top-12)
     - top-23 (signoff-top-11)
   * - setup, func, SS
     - -11.8 ps, 4 endpoints, all ``u_ctrl.u_engine.state_q[1]`` into ``u_ctrl.u_engine.path_q[1][2]``, ``[3]``,
       ``[5]``, ``[6]`` through five RVT cells
     - -4.8 ps, 2 endpoints
   * - hold, func
     - -40.6 ps at FF (144 endpoints), -21.5 ps at TT (99), -16.0 ps at SS (91)
     - -39.5 ps at FF (203), -15.8 ps at TT (100), -10.1 ps at SS (91)
   * - hold, shift
     - -40.6 ps at FF (302), -32.5 ps at TT (201), -29.3 ps at SS (104)
     - -39.5 ps at FF (393), -32.7 ps at TT (217), -35.7 ps at SS (130)
   * - slew, SS, both modes
     - 2 pins on one net: ``_53055_/A2`` 334.8 ps, ``hold46539/Y`` 332.0 ps (its driver, an RVT HB4xp67)
     - 3 pins, worst 331.4 ps
   * - bench
     - 16 of 16, 51 s in all (over the 40 s that sign-off notes)
     - 41 s

The worst hold misses are the lookup inputs that no delay cell fits and the four ``upd_rsp_data`` captures under the
late register branch (runs/top-25.rst). The setup misses and the slew net led to the table
``flow/colugo_fib/eco_swaps_5.tsv`` (five RVT cells of the setup path and the RVT hold cell to SLVT), whose hold slack
through each cell at FF was read first on the same database, with this run's FF extraction, in both modes: 92.8 ps at
least.
