signoff-bank-11: fib_bank of bank-13
====================================

``make signoff-bank BANK_SIGNOFF_JOBS=4`` at commit 9d8fc3f ran every check of the sign-off command on bank-13, the
partition rebuilt on this machine with the files of bank-12, from 06:08 UTC beside the top's flow. It ended
``SIGNOFF PASS fib_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults``.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-bank-10 (bank-12)
     - signoff-bank-11 (bank-13)
   * - setup at SS, hold at FF
     - +6.6 ps, +9.3 ps
     - +6.6 ps, +9.3 ps
   * - static drop
     - 0.277%
     - 0.277% (1.94 mV) at 31.35 mW
   * - lines, branches, mutants, control mutants
     - 100%, 98.6%, 96.7%, 95.0%
     - 100%, 98.6%, 96.7%, 95.0%

The rebuilt partition gives the figures of bank-12 to the reported digits.
