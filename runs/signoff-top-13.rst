signoff-top-13: colugo_fib on top-25, every check
=================================================

``signoff run signoff/colugo_fib.toml -D results=build/colugo_fib/results/asap7/colugo_fib/eco5s -j 14 --out
build/signoff/colugo_fib`` ran on top-25 (variant eco5s: the fifth repair round with its added stack cuts and six
flavour swaps) from 03:34 to 04:48 UTC, at commit 78f4b0f with the pending list of that commit. drc ran in the same
run, on 583 of the die's 2,912 windows (4,241 s). It ended::

    SIGNOFF FAIL colugo_fib (not signed off): 26 passed; failed: drc, electrical; open: slack, record;
    not applicable: frozen, antenna, rebuilt, faults

drc and electrical failed only on their pending rows, ``colugo_fib:drc:rule/M7.W.2`` and ``colugo_fib:electrical:
slew/*``, because nothing failed under them any more ("remove the row"): both rows are gone from signoff/pending since.
drc read 0 judged markers (277,808 in the 18 rules that stock blocks break too), and no pin is over the slew limit. With
the two rows removed (commit 02b8f6d), ``signoff run --only electrical -j 8 --out build/signoff/electrical-top-25`` on
the same database passed 13 of 13 items (322 s). A second draw of drc windows, ``signoff run --only drc --seed 7 -j 14
--out build/signoff/drc-top-25-seed7`` (05:06 to 05:57 UTC, 2,661 s), passed on 583 other windows of the same GDS: 0
judged markers, 287,548 in the rules that stock blocks break too.

.. list-table::
   :header-rows: 1

   * - check
     - top-25 (signoff-top-13)
     - top-23 (signoff-top-11, drc-top-23b)
   * - drc
     - 0 markers in 583 windows
     - M7.W.2, 1,348 markers in 583 windows
   * - ir (bump map fed on every strap beneath each pad)
     - VSS 1.4086% (9.86 mV at ``u_bank3``), VDD 1.4007% (9.8 mV at ``u_bank0``), at 272.99 mW
     - VSS 1.5826%, VDD 1.505%, at 272.89 mW, with one strap fed a bump
   * - setup, func, SS
     - -8.5 ps, 4 of 26,997 endpoints (33.5 ps in all), ``u_ctrl.u_engine.state_q[1]`` into
       ``u_ctrl.u_engine.path_q[1][3]``
     - -4.8 ps, 2 endpoints
   * - hold, func
     - -40.6 ps at FF (144 endpoints), -21.5 ps at TT (99), -16.0 ps at SS (91)
     - -39.5 ps at FF (203), -15.8 ps at TT (100), -10.1 ps at SS (91)
   * - hold, shift
     - -40.6 ps at FF (302), -32.5 ps at TT (201), -29.3 ps at SS (104)
     - -39.5 ps at FF (393), -32.7 ps at TT (217), -35.7 ps at SS (130)
   * - slew
     - 0 pins over 320 ps
     - 3 pins, worst 331.4 ps
   * - gatesim, mutants, coverage
     - 24 of 24; 100% (30 of 30) and control 100% (20 of 20); lines 98.9%, branches 97.9%
     - 24 of 24; 96.7% (29 of 30)
   * - bench
     - 16 of 16, 52 s in all (sign-off notes over 40 s), 1.901 lookups a cycle, unloaded latency 23
     - 41 s

The hold misses are those that the round's table could not fit (runs/top-25.rst): lookup inputs and four
``upd_rsp_data`` captures. The setup misses share one tail of SLVT cells into ``path_q[1]``; the first path of
signoff-top-12 was mended by the swaps, the next one binds at -8.5 ps.

A trial on a copy of this database with four more cells of that path swapped to SLVT (``signoff run --only
slack,electrical -j 4``, out trial-swap2, 04:11 to 04:31 UTC) read -8.5 ps again, from ``u_ctrl.u_engine.state_q[3]``
through SLVT cells only; those swaps were not taken.

Own checks on top-25 (make, at commit 78f4b0f, beside the run or after it):

- pass: ``check-top-grid`` and its cases, ``check-channels`` (8.208 um), ``check-vt-top`` (71,844 cells, SLVT 7.2%),
  ``check-scan-top`` (16 chains, 55,929 flops shifted at 10 ns for 3,752 cycles), ``check-rtl-cones`` (450 of 450
  registers with this run's points, 207 s), ``check-ir-cases``;
- fail: ``check-skew-top``, 40.1 ps at SS against 30 ps (20.7 ps at FF passes), and ``check-flat-top``: func setup
  -29.3 ps at SS (TNS -276.8 ps, 34 endpoints), func hold -42.3 ps at FF (274), shift hold -42.3 ps (291).
