bank-8: fib_bank from an empty build folder, for the top's sign-off run
=======================================================================

The partition was built from synthesis to the merged GDS and its views under ``make -j 2 signoff`` (``BANK_CORES=14``),
on an empty build folder, with the files of commit eeaabea. Its inputs are those of bank-7: the RTL, constraints and
flow scripts of the partition did not change since, and the thread count is the only difference. Synthesis to views
took 72 minutes (12:42 to 13:55 UTC), detailed routing and the repair stage's incremental route most of it.

It gave bank-7's figures: the repair stage listed the same seven drivers within 10% of the slew limit and changed the
same eight instances and 35 nets, the router ended with 0 violations, and the flow's final report read setup +11.32 ps
at SS with TNS 0, no hold violation, 12,807 um2 of design area with the SRAMs and 55% utilization.

Its sign-off run is `signoff-bank-5 <signoff-bank-5.rst>`_.
