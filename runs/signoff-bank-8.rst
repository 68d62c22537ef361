signoff-bank-8: fib_bank signed off on bank-11
==============================================

``make signoff-bank BANK_SIGNOFF_JOBS=4`` ran ``signoff run signoff/fib_bank.toml -j 4`` on bank-11 (the partition
built again from an empty build folder on a new machine, with the files of bank-10) from 19:34 to 21:33 UTC, beside
the top's flow and a CI trial, at commit a113d51. It ended with::

    SIGNOFF PASS fib_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Figures (build/signoff/fib_bank/report.json): setup +6.6 ps at SS (TT +60.7, FF +86.8), TNS 0, hold +9.3 ps at FF
(SS +25.3), port registers 34.6 ps from the mean at SS, clock slew 23.7 ps, clock latency 226.6 ps at SS, static drop
0.277% (1.94 mV), drc 0 markers outside the rules that stock blocks break too, router 0, 20,852 cells at synthesis
and 26,273 placed, utilization 54.8%, lines 100% and branches 98.6%, mutants 96.7% and 95.0%.

Against signoff-bank-7 on bank-10 every timing, drop, cell and area figure is equal to the reported digits, so the
partition rebuilds exactly from the committed files. Workload power is 31.3 mW against 31.1 mW, since the top's
bench (whose workload gives the activity) changed in commit a113d51.
