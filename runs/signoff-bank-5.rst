signoff-bank-5: fib_bank signed off from an empty build folder
==============================================================

``make -j 2 signoff`` ran ``signoff run signoff/fib_bank.toml -j 3`` on the database of `bank-8 <bank-8.rst>`_ (files
of commit eeaabea, RTL of commit 26b6311), beside the top's flow, from 13:55 to 15:46 UTC. It ended with::

    SIGNOFF PASS fib_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup, SS (func)
     - +6.7 ps, ``scan_en`` to a scan enable pin
   * - hold, FF (func and shift)
     - +9.6 ps, ``raw_word[666]`` to ``checked_data[620]``
   * - port register skew, SS / TT / FF (limit 47.15 ps)
     - 33.4 / 31.2 / 30.4 ps from the mean
   * - clock slew at TT (limit 60 ps)
     - 23.7 ps
   * - static drop at the workload (limit 0.8%)
     - VDD 0.276% (1.93 mV), VSS 0.185% (1.29 mV)
   * - workload power, TT
     - 31.1 mW, of which the SRAMs 19.0 mW
   * - drc
     - 0 markers outside the rules that stock blocks break too (29,679 in those, not judged); the deck ran on 49 of
       the die's 242 windows
   * - cells at synthesis, timed endpoints
     - 20,852; 36,112

The figures equal those of `signoff-bank-4 <signoff-bank-4.rst>`_. The drc check took 6,444 s, the mutants 6,641 s,
both beside the top's global placement, tree and routing.
