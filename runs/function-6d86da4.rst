function-6d86da4: the top's function checks with the ECC counters taken through their range
==========================================================================================

``signoff run signoff/colugo_fib.toml -j 8 --only lock,design,bench,coverage,mutants,goals --out
build/signoff/function-counter`` at commit 6d86da4, 22:33 to 23:29 UTC on a new machine, beside the faults run below
at four threads. It ended::

    SIGNOFF PARTIAL colugo_fib (not signed off): 6 passed

The ecc run now ends with ``check_counter_range``: four hosts, their prefixes in banks 0 to 3 and their buckets in
banks 4 to 7, each bank read holding one corrected and one uncorrectable word, are looked up on both lanes until
ECC_CORRECTED and ECC_UNCORRECTABLE have counted 36,000 events each (bit 15 set, below saturation), then 68,000
(saturated at 65,535). The run reads both registers and ECC_LOCATION after each step.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-top-14 (commit aa19c9e)
     - function-6d86da4
   * - bench runs
     - 16 of 16
     - 16 of 16
   * - lookups per cycle (workload), unloaded latency
     - 1.901, 23 cycles
     - 1.901, 23 cycles
   * - lines, branches
     - 98.9%, 97.9%
     - 98.9%, 98.3%
   * - mutants, control mutants
     - 100%, 100%
     - 100% (30 of 30), 100% (20 of 20)
   * - bench time, summed over its runs
     - 50 s
     - 90 s, beside the faults run

The ecc run's own log gives::

    [23702] counter range step 0: 36000 corrected and 36000 uncorrectable bank-cycles counted by the bench
    [33752] counter range step 1: 68000 corrected and 68000 uncorrectable bank-cycles counted by the bench
    BENCH PASS

Bench time. The same bench binary, run after the command ended with one run at a time on the quiet machine, took 62.7
s over its twelve runs (workload 20.8 s, core_reset 9.9 s, ecc 3.1 s). The ecc run of the bench before the change took
0.87 s there, so the counter range adds about 2.2 s. On the machine of signoff-top-14 the bench took 37.3 s in a quiet
scratch run; this machine runs the same workload run in 20.8 s against 17.2 s there. The command notes the sum over
40 s (a note, not a failure).

faults-ecc
----------

``signoff run signoff/colugo_fib.toml -j 4 --only faults --out build/signoff/faults-ecc`` at commit 6d86da4, 22:33 to
23:22 UTC, with the configuration's one ``[[fault]]``, ``tests/cases/faults/ecc_uncorrectable_bit15.patch``
(ECC_UNCORRECTABLE takes bits [14:0] of its sum below saturation). It ended ``PASS faults 1 of 1 items passed`` and
``SIGNOFF PARTIAL``. In the planted copy the ecc run failed::

    BENCH FAIL cycle 23718: register 48 reads 00000ca0, expected 00008ca0 (mask ffffffff)

Scratch builds of the same bench with the fault, and with the same fault in ECC_CORRECTED instead, each failed the ecc
run twice: at step 0 (0x0CA0 read, 0x8CA0 expected) and at step 1 (0x09A0 read, 0xFFFF expected).
A scratch build of the bench whose list of uncorrectable words had each row off by one failed the ECC_LOCATION check
at both steps (``ECC_LOCATION reads 00003c65, not one of the uncorrectable words``).

gatesim-synth
-------------

``signoff run signoff/colugo_fib.toml -j 8 --only gatesim --out build/signoff/gatesim-synth`` in a clean clone at
commit 0016aed (same RTL and bench as 6d86da4), on the top's synthesized netlist made there by CI's early checks, 00:18
to 00:47 UTC beside the CI trial. It ended ``ERROR gatesim 12 of 13 items passed``: every run of the synthesized netlist
passed from seed1, seed2, seed3 and all ones, the ecc run with the same counts at both steps of the counter range
(cycles 23703 and 33753); the final netlist's item is an error, since that clone holds no routed top
(``6_final.odb``). The final netlist of top-26 has not run the current bench.
