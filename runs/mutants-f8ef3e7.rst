mutants-f8ef3e7: the top's function items on the current bench
===============================================================

``signoff run signoff/colugo_fib.toml --only lock,design,bench,coverage,mutants,goals -j 12`` ran at commit f8ef3e7
from 23:20 to 23:45 UTC, after the bench's reset check changed (bank-pair lookups queued before CLEAR_TABLE after a
core reset). Every item passed (SIGNOFF PARTIAL, as for any ``--only`` run).

.. list-table::
   :header-rows: 1

   * - figure
     - CI trial on a113d51
     - mutants-f8ef3e7
   * - bench
     - 16 of 16
     - 16 of 16
   * - lines, branches
     - 98.92%, 97.86%
     - 98.92%, 97.86%
   * - mutants (all draw)
     - 96.7%, survivor 13 (prefix pick ``two_before``)
     - 100%
   * - mutants (control draw)
     - 95.0%, survivor 104 (``u_bank0`` update credit)
     - 100%, 104 caught by core_reset
   * - bench runs' simulated time
     - 84 s (loaded machine)
     - 60 s

The command noted: "all: set aside by rule, without proof, and redrawn: 5, 13, 28". Mutant 13 was not set aside in
the CI trial, where it survived; the README gives the argument that it is equivalent. That argument was not run as a
proof.
