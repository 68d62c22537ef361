top-23: repair round on top-22 with M8 straps over the partitions, routed in full
================================================================================

``make top-eco4 TOP_CORES=14`` at commit f594fd6 ran a repair round on top-22's routed database from 19:25 UTC, in the
flow variant eco4: the second round's scripts from a table of signoff-top-10, then the M8 straps over the partitions
(``flow/colugo_fib/grid_m8.tcl``), then a full detailed route.

Grid trial
----------

signoff-top-10 had read a static drop of 4.60% against 1.6%, worst at the centre of ``u_bank4``, where sign-off feeds
each partition's current. With M8 only across the spine, that current reached the bumps through the pair of M9 straps
at the partition's centre alone. ``grid_m8.tcl`` puts a VSS and a VDD strap of 1.5 um on M8 in each of the 19 bands
between every partition's M6 supply pins, where no stacked via lands, with a via to each M9 strap of its net: 304
straps and 10,640 vias. On a copy of top-22's final database with the straps added (nothing else changed), no
opposite-net M8 shape came closer than 0.464 um, and ``signoff run --only power,ir`` read::

    PASS  power        3 of 3 items passed, 993 s
    pass drop/VDD: 1.5049 % (at most 1.6), 10.5 mV at u_bank0 (111.024, 258.207)
    pass drop/VSS: 1.5824 % (at most 1.6), 11.1 mV at u_bank4 (111.024, 57.807)

``make check-ir-copies`` with that run's power passed at 2.048% at worst (``u_bank0`` VDD, 14.3 mV against 21.0 mV).

.. list-table::
   :header-rows: 1

   * - figure
     - top-22 (signoff-top-10)
     - top-22 with the M8 straps (trial)
   * - static drop, VSS and VDD, at 272.71 mW
     - 4.60%, 4.58%
     - 1.582%, 1.505%
   * - drop at each partition copy, 1.25 times peak, worst
     - 5.84%
     - 2.048%

The grid that top-21 carried, with M7 straps, read 1.578% and 2.089%. The margin to the 1.6% limit stays small: 0.12
mV at VSS.

Table and repair
----------------

``flow/colugo_fib/eco_targets_4.tsv`` came from signoff-top-10 with the second round's margins (hold 4 ps, setup 5
ps, slower and faster swaps): 888 hold rows, 104 hold misses without a fit, 124 slew pins and 335 setup rows. Most
misses without a fit are lookup input registers (``in_dst``) that need about 27 ps at FF and 10 to 13 ps at SS with
about 35 ps of setup slack at SS; every delay cell takes more than twice its FF delay at SS, so none fits.

- Setup, on the wires extracted before repair: 704 endpoints under the 8 ps margin, then 96, 25, 5 and 4 after
  1,385 flavour swaps in five rounds.
- Hold: 1,109 delay cells on 888 pins.
- Slew: 84 named nets repaired on placement estimates.
- 1,233 cells added, resized or moved, 1,383 swapped in flavour only; 2,197 nets given new global routes.
- ``scan_out_repeat.tcl``: 20 repeaters on 7 of the 16 scan output nets, and 15 repeaters on 8 long nets, 3 drivers
  moved. Four pins were left over 290 ps on the estimates, worst ``output474/A`` at 565.5 ps, whose net is neither in
  the spine nor from channel to channel.

Detailed routing and final
--------------------------

Every signal net was routed again (``ECO_ROUTE=full``: 71,144 nets lost their wires beside those that the round had
changed). Eight passes at 14 threads in 1 h 7 min (peak 26.3 GB), with 28,274, 5,484, 3,993, 228, 18, 7, 7 and 0
violations; 0 antenna violations; 1,849,843 um of wire and 801,938 vias (top-22: 795,156 vias). On the extracted wires
at SS the round's own report read setup -19.8 ps (TNS -1,045.5 ps) and three pins over the 320 ps slew limit::

    u_bank3/pfx_req0_data[149]            320.00  331.41  -11.41 (VIOLATED)
    _53055_/A2                            320.00  331.14  -11.14 (VIOLATED)
    hold46539/Y                           320.00  328.63   -8.63 (VIOLATED)

``make top-final`` (``TOP_ROUND`` 4) wrote the final database and the GDS at 20:55 UTC. Own checks on it:
``make check-top-grid`` passes (0 supply wires on M7, 286 M9 straps, at least 19 M8 straps of each net over each
partition, each joined to M9), and so does ``make check-top-grid-cases`` (``m7_strap``, ``pin_on_strap`` and
``no_m8`` each fail); ``make check-channels`` (8.208 um) and ``make check-vt-top`` (71,739 standard cells, SLVT 6.9%)
pass.

Sign-off
--------

signoff-top-11 (every check but drc) ended SIGNOFF PARTIAL with 26 checks passed: ir passes on the routed round at
1.5826% (VSS) and 1.505% (VDD), gatesim passes with the mended bench, and slack and slew stay open (see `signoff-top-11
<signoff-top-11.rst>`_). drc, in a run of its own (drc-top-23b), fails M7.W.2 with 1,348 markers on the M7 landings of
the partitions' stacked vias, which the grid of commit bc31285 brought (recorded with signoff-top-11).

.. list-table::
   :header-rows: 1

   * - figure
     - top-22 (signoff-top-10)
     - top-23 (signoff-top-11)
   * - setup, func, SS
     - -77.4 ps, 335 endpoints
     - -4.8 ps, 2 endpoints
   * - hold, func, FF
     - -52.6 ps, 937 endpoints
     - -39.5 ps, 203 endpoints
   * - hold, shift, FF
     - -57.6 ps, 989 endpoints
     - -39.5 ps, 393 endpoints
   * - slew pins over 320 ps at SS
     - 124
     - 3
   * - static drop, worst net
     - 4.60%
     - 1.583%
   * - drop at each partition copy, worst
     - 5.84%
     - 2.048%
   * - standard cells, SLVT share
     - 70,471, 5.2%
     - 71,739, 6.9%

The hold misses that remain are those without a fit in the table and the ones whose pins moved with the round. Their
cause lies in the tree of top-22 (read after the round on its final database): the 439 registers below
``clkbuf_4_9__f_core_clk_regs`` arrive 82 ps after the clock's mean at SS and 68 ps at FF, because a balance buffer
(``skew_delay_225``) drives 22 loads over 98 x 29 um on M4 and M5 (47.6 fF, 6.1 kohm) and takes 131.8 ps where the
tree stage's estimate gave it about 21; the tree's hold session sets no clock wire resistance, where the tree stage
sets that of M5; and the port budgets keep the reference register that the tree stage chose, which sits 27.3 ps after
the mean at SS on the routed top. A repair round cannot move those clock arrivals, so the next layout of the tree is
the way to them.
