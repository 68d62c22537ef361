top-22: colugo_fib from an empty build folder with the reset and drain mends and the M8 and M9 grid
===================================================================================================

``make top-floorplan`` and ``make top-grt TOP_CORES=10`` at commit bc31285 (RTL of commit c029711, grid of commit
bc31285, constraints of commit 822f125), then ``make top-final TOP_CORES=14`` at commit 1cd56db, on the partition of
bank-12. Synthesis started at 13:05 UTC, the tree stage ended at about 14:00 and global routing with its repair at
15:18, when detailed routing started. It is the first layout of the RTL with the two mends of commit c029711 (the
free-running ``axi_clk`` toggle, and the epoch drain after CLEAR_TABLE and after a RAW_WRITE to a prefix way) and of
the grid without M7 straps. The repair rounds after routing of top-19 and top-21 do not apply: their tables name the
cells of top-17's netlist.

Grid
----

The first floorplan stopped in the grid: with M8 straps in the core grid and M6 joined straight to M9, pdngen reported
the spine and the six channels as ``Remaining channel ... on M6`` and ended with ``[ERROR PDN-0179] Unable to repair
all channels``. Trials on the floorplan database showed that the error goes with M8 in the core grid (without M8 the
grid builds), and that M8 straps in the partitions' own grid keep pdngen from joining the partitions' M6 pins to M9
(240 stacked vias outside the spine instead of about 6,000). The committed grid puts M8 in a grid of its own, which
pdngen keeps to the spine, in the band between the spine's M6 pairs:

::

    grid: M9 straps at a pitch of 6.324 um, offset 1.22 um, partition centres 111.024 338.688 566.352 794.016
    grid: M8 straps at a pitch of 5.4 um, offset 2.455 um, 0.664 um clear of the spine's M6

``make check-top-grid`` on the floorplan: 286 M9 straps, 0 supply wires on M7, 153 M7 pins at least 0.4 um from the
M9 straps, pass. On a floorplan built with the former grid it fails with 180 supply wires on M7. Global routing used
2.40% of M7 (80,571 of 3,361,696).

Tree and global route
---------------------

.. list-table::
   :header-rows: 1

   * - figure
     - top-17
     - top-22
   * - cells at synthesis
     - 40,787
     - 40,939
   * - tree stage, setup and hold at SS (placement estimate)
     - -84.6 and -138.7 ps
     - -105.3 and -189.0 ps
   * - hold buffers: tree stage, two-corner session, slow session
     - 4,053, 208, 9
     - 3,938, 1,854, 2
   * - global route: overflow, wirelength
     - 0, 1,941,135 um
     - 0, 1,972,629 um
   * - setup before repair at global route
     - -188.3 ps
     - -240.8 ps
   * - design repair
     - 1,488 buffers in 1,065 nets
     - 1,706 buffers in 1,202 nets (1,426 slew violations)
   * - after setup and hold repair: setup, hold at SS
     - -21.4 ps, -19.4 ps
     - -33.2 ps (TNS -76 ps), -0.9 ps

The two-corner hold session started from 10,208 endpoints with hold violations (worst
``g_lane[1].u_request_lane.in_tag[4]`` at -189.0 ps, TNS -350 ns) and inserted 1,854 buffers, against 208 in top-17. It
read setup -105.3 ps as it loaded the database, before any buffer went in, against -62.4 ps at the end of the tree
stage, so the buffers did not cost that setup. Read after the run, on the databases of the tree stage: this session sets
no clock wire resistance, where the tree stage sets that of M5 (``4_1_cts.odb`` read 2,862 and 7,269 hold misses at the
two corners without it and 298 and 2,896 with it), and its constraints keep the reference registers of the port budgets
that the tree stage chose, which sit 43.4 ps before the clock's mean arrival in this session. The setup repair at global
route met its 10 ps margin (+10.1 ps, 1,075 endpoints), and hold repair then left -33.2 ps.

Detailed routing and final
--------------------------

Detailed routing took 1 h 18 min at 14 threads (15:19 to 16:37 UTC), beside the function run and the partition's
sign-off at two threads each: 27,762, 5,455, 4,082, 229, 31, 1, 1 and 0 violations after its eight passes (top-17:
20,924 after the first), 795,156 vias, 0 antenna violations. The final stage wrote the GDS at 16:52. The flow's final
report loads both corners in one session, which mixes the ``axi_clk`` latency of the two, so its -209.9 ps is not
taken; its own drop analysis read VDD 1.49% (9.37 mV).

Own checks on the final database: ``make check-top-grid`` (0 supply wires on M7, 286 M9 straps, 153 M7 pins clear),
``make check-top-grid-cases`` (both bad databases fail), ``make check-channels`` (8.208 um) and ``make check-vt-top``
(70,471 standard cells, SLVT 5.2%) pass.
