signoff-bank-6: fib_bank signed off on bank-9
==============================================

``make signoff-bank`` (inside the command of `bank-9 <bank-9.rst>`_) ran ``signoff run signoff/fib_bank.toml -j 3``
from 21:14 to 22:06 UTC, beside the top's flow. It ended with::

    SIGNOFF PASS fib_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Its figures in build/signoff/fib_bank/report.json equal those of `signoff-bank-5 <signoff-bank-5.rst>`_: setup
+6.7 ps at SS, hold +9.6 ps at FF, port registers 33.4 ps from the mean at SS (limit 47.15 ps), clock slew 23.7 ps,
static drop VDD 0.276% (1.93 mV), workload power 31.1 mW, drc 0 markers outside the rules that stock blocks break too
(29,679 in those), 20,852 cells at synthesis, 36,112 timed endpoints, lines 100% and branches 98.6%, mutants 96.7%
and 95.0%. The clock reaches the partition's registers 226.6 ps after its clock pin at SS (the figure
clock_arrival_clk_func_SS_ns).
