signoff-bank-4: fib_bank signed off again on the new bench
==========================================================

``signoff run signoff/fib_bank.toml -j 3`` on the database of `bank-7 <bank-7.rst>`_, with the RTL and bench of
commit cffa679 (the partition's RTL is unchanged; the bench through the top has the directed review cases and the
host results' wait), ended with::

    SIGNOFF PASS fib_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Its figures equal those of `signoff-bank-3 <signoff-bank-3.rst>`_ (setup +6.7 ps at SS, hold +9.6 ps at FF), except
the workload's power, 31.1 mW (31.097 against 30.997), since the bench's traffic changed. The partition's mutant
survivors are 6 and 101, as before. The run took about an hour beside the top's detailed routing.
