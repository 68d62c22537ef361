top-17: colugo_fib from an empty build folder with the lean tree
=================================================================

``make top-final TOP_CORES=14`` at commit a113d51 (top flow files of commit 44b089d, constraints of commit 822f125)
on a new machine, after the partition's rebuild bank-11. Synthesis started at 19:34 UTC, the tree stage ended at
about 20:45, global routing and its repair at 22:05, and detailed routing started at 22:06. The tree stage followed
top-16's fifth attempt with no failure, and its figures agree with top-16's to a few buffers.

Tree stage (slow corner, placement estimate)
--------------------------------------------

- Partitions at 609.0 ps before the balance, offset 263.4 ps; registers' target 688.4 ps, latest partition with its
  offset 732.4 ps, so the target was 732.4 ps. Partition chains as in top-16 (``u_bank3`` 504.2 um on 6 buffers,
  ``u_bank5`` 45.6 um on 1).
- Port tree: west 351 registers at 742.4 to 758.1 ps (mean 747.4), far 12 registers about 764 ps.
- Repair: setup -53.6 ps; 4,053 hold buffers in the tree stage (top-16: 4,143), 208 in the two-corner session
  (511), 9 in the slow session (12). The tree stage ends at hold -138.7 ps (min) and -84.6 ps (max) at SS.

Global route
------------

- Overflow 0, wirelength 1,941,135 um, 604,369 vias.
- Before repair: setup -188.3 ps, TNS -53.7 ns (top-16: -234.5 ps, -87.2 ns).
- Clock groups before the trims: register tree 725.7 to 806.6 ps (mean 760.8), west 758.7, far 779.8, AXI 767.0. The
  far branch was tapped one level higher (729.6 ps) and given two delays (762.9 ps against 760.5).
- Repair: 1,488 buffers in 1,065 nets and 196 resized (design repair, 1,224 slew violations); setup repair on 979
  endpoints; 589 hold buffers (587 endpoints).

.. list-table::
   :header-rows: 1

   * - after global route repair (SS)
     - top-14
     - top-16
     - top-17
   * - setup WNS
     - -233.9 ps
     - -23.7 ps
     - -21.4 ps
   * - setup TNS
     - -0.53 ns
     - -0.05 ns
     - -0.24 ns
   * - hold WNS
     - -132.1 ps
     - -17.3 ps
     - -19.4 ps
   * - register tree
     - not recorded
     - 704.8 to 837.9 ps
     - 715.8 to 796.9 ps
   * - design area
     - 202,654 um2
     - 202,826 um2
     - 202,825 um2

Detailed routing
----------------

The first pass ended with 27,804 violations (top-14: 26,952). It took 52 minutes, partly beside a bench run at two
threads, where top-14's whole detailed routing took 50 minutes at 14 threads on the previous machine. The run was
stopped at 23:19 UTC in the second pass (40% done, 18,762 violations), because routing would not have ended before
the session's landing and a stopped routing leaves nothing to resume from; the machine went to the bench's mutant
run instead. The global-route stamp and database stand, so ``make top-final`` starts again at detailed routing when
the build folder is kept.

Detailed routing, run again
---------------------------

In the next session ``make top-final TOP_CORES=14`` at commit 7c1c7b9 (the same flow files; the commits after a113d51
change the bench and documents only) found the build folder kept and every stamp up to global route valid, and
started again at detailed routing from top-17's global-route database at 00:24 UTC. Detailed routing took 2 h 39 min
at 14 threads: 20,924, 4,858, 3,618, 235, 11, 1, 1 and 0 violations after its passes (45, 55, 27 and 22 minutes for
the first four). Wire 1,825,190 um, 775,830 vias, design area 202,825 um2 (72%). The final stage and the GDS ended at
03:32 UTC. The flow's final report, which loads both corners in one session and so mixes the axi_clk latency of the
two, gives setup -168.4 ps and TNS -9.67 ns on paths between clk and axi_clk; sign-off, one corner at a time, is the
figure that counts (`signoff-top-6 <signoff-top-6.rst>`_).

Open
----

The register tree, balanced within about 30 ps on placement estimates, spreads to 715.8 to 796.9 ps on global routes
after repair, and the flow does not balance it again there. Sign-off's findings are in signoff-top-6.
