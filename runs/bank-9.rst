bank-9: fib_bank from an empty build folder, again
===================================================

The machine was new and its build folder empty, so ``make -j 2 signoff-bank top-grt BANK_CORES=14 TOP_CORES=12
BANK_SIGNOFF_JOBS=3`` built the partition from the committed files (commit cd9c584; the partition's files unchanged
since commit eeaabea, RTL of commit 26b6311) at 14 threads. Synthesis to the three timing views took 25 minutes
(20:49 to 21:14 UTC), against 72 minutes for bank-8 on the previous machine.

Every figure equals bank-8's: setup +11.32 ps at SS in the flow's final report, TNS 0, router 0 violations, 12,807 um2
with the SRAMs, 55% utilization; the repair stage after routing found 7 drivers over 288 ps, as before. Its sign-off
run is `signoff-bank-6 <signoff-bank-6.rst>`_.
