signoff-top-14: colugo_fib on top-26, every check
=================================================

``signoff run signoff/colugo_fib.toml -D results=build/colugo_fib/results/asap7/colugo_fib/eco6s -j 14 --out
build/signoff/colugo_fib`` ran on top-26 (variant eco6s: the sixth repair round with its flavour swap) from 09:15 to
10:33 UTC, at commit aa19c9e with the pending list of that commit. drc ran in the same run, on 583 of the die's 2,912
windows (4,205 s). It ended::

    SIGNOFF FAIL colugo_fib (not signed off): 28 passed; failed: slack; open: record;
    not applicable: frozen, antenna, rebuilt, faults

slack failed on the hold misses, which its pending row lists, and on the setup row, under which nothing fails any more
("remove the row"). The setup row is gone from signoff/pending since, and the hold row gives this run's figures.

.. list-table::
   :header-rows: 1

   * - check
     - top-26 (signoff-top-14)
     - top-25 (signoff-top-13)
   * - setup, func, SS
     - +5.7 ps, 0 endpoints
     - -8.5 ps, 4 endpoints
   * - hold, func
     - -24.2 ps at FF (148 endpoints), -16.2 ps at TT (96), -10.4 ps at SS (89)
     - -40.6 ps at FF (144), -21.5 ps at TT (99), -16.0 ps at SS (91)
   * - hold, shift
     - -33.6 ps at FF (282), -32.9 ps at TT (206), -36.4 ps at SS (182)
     - -40.6 ps at FF (302), -32.5 ps at TT (201), -29.3 ps at SS (104)
   * - hold misses at FF in func that are not lookup inputs
     - 17, worst -8.2 ps (``upd_rsp_data[42]`` from ``u_bank6``, ``done_read_data[82]/SI``)
     - 33, worst -40.6 ps (``upd_rsp_data[40]`` from ``u_bank1``)
   * - drc
     - 0 markers in 583 windows (278,273 in the 18 rules that stock blocks break too)
     - 0 markers in 583 windows
   * - ir
     - VSS 1.4086% (9.86 mV at ``u_bank3``), VDD 1.4007% (9.8 mV at ``u_bank0``), at 273.00 mW
     - VSS 1.4086%, VDD 1.4007%, at 272.99 mW
   * - gatesim, mutants, coverage
     - 24 of 24; 100% (30 of 30) and control 100% (20 of 20); lines 98.9%, branches 97.9%
     - the same
   * - bench
     - 16 of 16, 50 s in all (sign-off notes over 40 s), 1.901 lookups a cycle, unloaded latency 23
     - 52 s

Of the hold misses at FF, 131 in func and 265 in shift are lookup inputs, for which runs/top-26.rst gives the reason no
delay cell fits. At SS in shift the worst of them, ``in_dst[57]``, went from -29.3 to -36.4 ps with its data path
(87.7 ps from the port to D) and its capture clock (914.0 ps) unchanged: sign-off took another reference register
nearest the mean (``u_response_concentrator.g_buffer[4].u_buffer.g_entry[3].entry[23]``, in place of
``g_lane[0].u_request_lane.bank_data[3]``), whose early arrival, the input delay, is 808.6 ps where the former one's
was 815.7 ps.

The four update-response misses of top-25 read -4.5 ps (``upd_rsp_data[40]``, 36.1 ps better), -1.9 ps
(``upd_rsp_data[72]``) and above 0 (``[10]``); ``upd_rsp_data[42]`` now misses by 8.2 ps on its path from
``u_bank6``, a branch of the same OR4 that got no cell. ``way_ue_q[1]/SI`` (-2.2 ps) is the miss that the STA session
had shown for the SLVT leaf.

With the setup row removed, ``signoff run --only slack -j 14 --out build/signoff/slack-top-26`` on the same database
(10:35 to 10:41 UTC, 337 s) ended ``SIGNOFF PARTIAL``, slack open: 24 of 30 items passed, and the six hold misses stand
under the pending row.

A second draw of drc windows, ``signoff run --only drc --seed 7 -j 14 --out build/signoff/drc-top-26-seed7`` (10:44 to
11:43 UTC, 2,772 s), passed on 583 other windows of the same GDS: 0 judged markers, 287,298 in the rules that stock
blocks break too.

Own checks on top-26 (make, at commit aa19c9e, beside the run or after it):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - check-top-grid, check-top-grid-cases
     - pass (286 M9 straps, at least 19 M8 straps of each net over each partition, 0 supply wires on M7)
   * - check-channels
     - pass, 8.208 um
   * - check-vt-top
     - pass, 71,870 standard cells, SLVT 7.2%
   * - check-scan-top
     - pass, 16 chains, 55,929 flops shifted at 10 ns for 3,752 cycles
   * - check-rtl-cones (signoff-top-14's points)
     - pass, 450 of 450 (99 s at three threads)
   * - check-ir-copies (signoff-top-14's power)
     - pass, 1.948% at worst (13.6 mV, VDD of ``u_bank0``) against 3%
   * - check-skew-top
     - fail, 39.8 ps at SS against 30 ps (20.5 ps at FF passes)
   * - check-flat-top
     - fail, func setup -26.8 ps at SS (TNS -197.2 ps, 27 endpoints), func hold -29.8 ps and shift hold -34.7 ps at FF
