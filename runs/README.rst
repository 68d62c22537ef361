Runs
====

Each row is one flow run of a level, named by level and sequence. Slack is in ps at the slow corner for setup and
at the fast corner for hold, from the flow's own estimate (placement parasitics up to the tree, global-route
parasitics after it). The SRAM has a typical view only, so every figure that crosses it is an estimate. Cell area
counts standard cells without fill, taps included, and utilization adds the six SRAMs.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - setup WNS
     - setup TNS
     - hold WNS
     - GR overflow
     - DRC
     - cell area (um2)
     - utilization
   * - bank-1
     - detailed placement
     - 0.6
     - 0
     - -7.6 (ideal clock)
     - not routed
     - not routed
     - 3,990
     - 53.2%
   * - bank-2
     - clock tree, repaired
     - 10.4
     - 0
     - -3.2
     - not routed
     - not routed
     - 4,148
     - 54.0%
   * - bank-3
     - final, GDS written
     - 6.9
     - 0
     - 8.6
     - 0
     - 0
     - 4,532
     - 55.5%
   * - bank-4
     - clock tree, views written
     - 5.4
     - 0
     - 14.7
     - not routed
     - not routed
     - 4,164
     - 54.0%
   * - bank-5
     - final, GDS written
     - -20.7
     - -813
     - 8.3
     - 0
     - 0
     - 4,551
     - 56%
   * - bank-6
     - final, GDS written
     - 11.2
     - 0
     - 6.7
     - 0
     - 0
     - 4,379
     - 54.8%
   * - bank-7
     - final, GDS written, repair stage after routing
     - 11.3
     - 0
     - 6.4
     - 0
     - 0
     - 4,233 (sign-off)
     - 54.8%
   * - top-1
     - global placement
     - -756.6
     - -1,807,939
     - -50.9
     - 517 (probe)
     - not routed
     - 7,058
     - 71%
   * - top-2
     - detailed placement, repaired
     - -330.8 (-61.4 functional)
     - -1,924,696
     - -51.3 (ideal clock)
     - not routed
     - not routed
     - about 8,000
     - 71%

   * - top-3
     - clock tree (stopped in global routing)
     - -616.3 after the tree (+21.2 placed)
     - -1,360,468
     - -1,351.8
     - not routed
     - not routed
     - not read
     - not read
   * - top-4
     - clock tree; global route stopped on congestion
     - +10.2 after the tree (+23.2 placed)
     - 0 after the tree
     - -15.6 after the hold stage
     - 203, one net
     - not routed
     - not read
     - not read
   * - top-5
     - global route; detailed routing stopped at 4 violations, all on one net
     - -437.0 at global route (+20.2 placed, -1.6 after the tree)
     - -182,091
     - -35.8 after the hold stage
     - 390, two nets
     - not read
     - not read
     - not read
   * - top-6
     - global route with a 4.32 um south margin (trial on top-5, recorded there)
     - -696.8 at global route
     - not read
     - -47.6
     - 380, two nets
     - not routed
     - not read
     - not read
   * - top-7
     - final, GDS written
     - -347.4 routed, flow's report (sign-off -70.3); 0.0 at global route after repair, +22.8 placed
     - -39,604 routed, flow's report
     - -108 at FF, sign-off (-20.1 after the hold stage)
     - 0
     - router 0; sign-off drc unfinished
     - not read
     - 72% (with the partitions)

   * - top-8
     - global route, stopped (three faults seen at the tree, record)
     - -464.1 after the hold stage, flow's report (0.0 after the tree's own repair)
     - -239,783 after the hold stage
     - +14.2 after the hold stage
     - not read
     - not routed
     - not read
     - not read

   * - top-9
     - global route, stopped (AXI and gated flops moved to a clock branch, record)
     - -293.3 after the hold stage, flow's report
     - -10,673 after the hold stage
     - -65.8 at SS after the hold stage
     - not read
     - not routed
     - not read
     - not read

   * - top-10
     - detailed route, stopped by the machine's shutdown in its second pass (7,441 violations)
     - -18.2 at global route after repair (-17.2 after the tree)
     - -18 at global route after repair
     - -71.6 at SS at global route (lookup inputs)
     - 0
     - not finished
     - 202,603
     - 72% (with the partitions)

   * - bank-8
     - final, GDS written, repair stage after routing, views (empty build folder)
     - 11.3
     - 0
     - no violation in the flow's report (+9.6 at FF, sign-off)
     - 0
     - 0
     - 4,233 (sign-off)
     - 55%

   * - top-11
     - final, GDS written (empty build folder)
     - -349.9 routed, flow's two-corner report; -20.4 at global route after repair
     - -53,404 routed, flow's report; -20 at global route
     - -8.5 at SS at global route; -294.3 at FF routed, flow's report (axi_clk latency mixed)
     - 0
     - router 0
     - 202,553 design area
     - 72% (with the partitions)

   * - bank-9
     - final, GDS written, repair stage after routing, views (empty build folder, new machine)
     - 11.3
     - 0
     - no violation in the flow's report (+9.6 at FF, sign-off)
     - 0
     - 0
     - 4,233 (sign-off)
     - 55%

   * - top-12
     - final, GDS written (empty build folder, new machine); repair after routing stopped (DRT-1231), left out
     - -8.1 at global route after repair; -58.1 at SS in sign-off
     - -16 at global route; -4,996 in sign-off
     - -37.1 at SS at global route; -66.5 at FF in sign-off
     - 0
     - router 0
     - 202,562 design area
     - 72% (with the partitions)

   * - bank-10
     - repair stage after routing, final, views again (its script changed)
     - 11.3
     - 0
     - no violation in the flow's report (+9.3 at FF, sign-off)
     - 0
     - 0
     - 4,233 (sign-off)
     - 55%

   * - top-13
     - global routing, stopped (tree balance without the gates' move; superseded by top-14, see its record)
     - -142.1 at global route before repair
     - -27,896 before repair
     - -122.1 at SS after the tree
     - not reached
     - not routed
     - not reached
     - not reached

   * - top-14
     - final, GDS written (tree balance with the gates on the register tree, straps on the partitions' centres)
     - +10.0 against the 10 ps margin after setup repair, -233.9 after hold repair (global route); -52.1 at SS in
       sign-off
     - -532 at global route; -1,912 in sign-off
     - -132.1 at SS at global route; -84.3 at FF in sign-off (lookup inputs)
     - 0
     - router 0
     - 202,654 design area
     - 72% (with the partitions)

   * - top-15
     - tree stage, stopped (from synthesis with the slew limit on every pin; a copy of the clock mux made by the tree
       stage, see its record)
     - not reached
     - not reached
     - not reached
     - not reached
     - not routed
     - not reached
     - not reached

   * - top-16
     - detailed routing, stopped when its machine was shut down (mux fixed, lean tree, see its record)
     - -23.7 at global route after repair
     - -53 at global route
     - -17.3 at SS at global route
     - 0
     - not finished
     - 202,826 design area
     - 72% (with the partitions)

   * - bank-11
     - views from the routed partition (empty build folder, new machine; same files as bank-10)
     - 11.3
     - 0
     - 6.5
     - 0
     - 0
     - 4,380 (flow report)
     - 55%

   * - top-17
     - final, GDS written (empty build folder, new machine; lean tree; detailed routing stopped once and run again
       from its global-route database in the next session, see its record)
     - -21.4 at global route after repair; -29.0 at SS in sign-off
     - -239 at global route; -876 in sign-off
     - -19.4 at SS at global route; -29.9 at FF in sign-off (scan inputs and AXI inputs)
     - 0
     - router 0
     - 202,825 design area
     - 72% (with the partitions)
   * - top-18
     - repair round after routing on top-17; detailed routing stopped (DRT-1231 in its third pass, then the retry
       stopped at landing)
     - +9.0 at SS on extracted wires before rerouting (the stage's own figure)
     - 0 (same)
     - not read
     - not run
     - 4,450 after the first pass; 1,684 after the retry's second; not finished
     - not read
     - not read
   * - top-19
     - final, GDS written: the repair round on top-17, every signal net routed again from the guides
     - +0.2 at SS on extracted wires after routing (the stage's own figure); +0.25 at SS in sign-off
     - 0 (same); 0 in sign-off
     - -10.3 at FF in sign-off (func, 19 endpoints; shift 189)
     - 0
     - router 0 (nine passes, 3 h 04 min)
     - 10,093 (the top's standard cells, signoff-top-7)
     - 71.7% (signoff-top-7)
   * - top-20
     - routed, final stage not run (trial): a second repair round on top-19 with the scan output buffers moved
     - -240.6 at SS on extracted wires after routing (the stage's own figure), on the scan outputs' functional budget
     - -808.1 (same)
     - not read
     - 0
     - router 0 (eight passes, 3 h 25 min)
     - not read
     - not read
   * - top-21
     - final, GDS written: a second repair round on top-19, with repeaters on the scan outputs and long nets
     - +3.5 at SS on extracted wires after routing (the stage's own figure); +3.5 at SS in sign-off
     - 0 (same); 0 in sign-off
     - -7.7 at FF in sign-off (func, 9 endpoints; shift 10)
     - 0
     - router 0 (eight passes, 2 h 57 min)
     - 10,118 (the top's standard cells, signoff-top-9)
     - 71.7% (signoff-top-9)
   * - bank-12
     - final, GDS written, repair stage after routing, views (empty build folder; same files as bank-10 and bank-11)
     - 11.3
     - 0
     - no violation in the flow's report
     - 0
     - 0
     - 12,807 design area (flow report)
     - 55%
   * - top-22
     - final, GDS written (empty build folder; RTL of commit c029711, M8 and M9 grid without M7 straps, no repair
       round after routing)
     - -33.2 at global route after repair (+10.1 against the 10 ps margin before hold repair)
     - -76 at global route
     - -0.9 at SS at global route
     - 0
     - router 0 (eight passes, 1 h 18 min)
     - 202,834 design area
     - 72% (with the partitions)
   * - top-23
     - final, GDS written (repair round after routing on top-22 with M8 straps over the partitions, routed in full)
     - -4.8 in sign-off (signoff-top-11; -19.8 in the round's own report)
     - -5.6 in sign-off
     - -39.5 at FF in sign-off
     - 0 (incremental)
     - router 0 (eight passes, 1 h 7 min); drc 1,348 markers of M7.W.2 in 583 windows
     - 10,148 cell area (sign-off)
     - 71.7% (sign-off)
   * - top-24
     - global route, repaired (trial of the tree fixes in a separate checkout, from top-22's placement; not routed)
     - -0.0 at global route after repair
     - 0 at global route
     - -9.5 at SS at global route
     - not read
     - not routed
     - not read
     - not read
   * - top-25
     - final, GDS written (repair round on top-23 with the partitions' stacks narrowed, routed in full; stack cuts
       added and six flavour swaps after it, with no new wire)
     - -8.5 in sign-off (signoff-top-13; -21.0 in the round's own report)
     - -33.5 in sign-off
     - -40.6 at FF in sign-off
     - 0 (incremental)
     - router 0 (six passes, 1 h 20 min); drc 0 markers in 583 windows (signoff-top-13) and in 583 more
       (drc-top-25-seed7)
     - 10,156 cell area (sign-off)
     - 71.7% (sign-off)
   * - top-26
     - final, GDS written (repair round on top-25 with branch pins for the update-response misses, routed in full;
       one clock leaf swapped to SLVT after it, with no new wire)
     - +5.7 in sign-off (signoff-top-14; -19.9 in the round's own report)
     - 0 in sign-off
     - -33.6 at FF in sign-off (-36.4 at SS)
     - 0 (incremental)
     - router 0 (six passes, 1 h 14 min); drc 0 markers in 583 windows (signoff-top-14) and in 583 more
       (drc-top-26-seed7)
     - 10,158 cell area (sign-off)
     - 71.7% (sign-off)
   * - bank-13
     - final, GDS written, repair stage after routing, views (the partition's files of bank-12; synthesis to the tree
       stage in a clean clone)
     - 11.3
     - 0
     - no violation in the flow's report
     - 0
     - 0
     - 12,807 design area (flow report)
     - 55%
   * - top-27
     - final, GDS written (empty build folder; grid metal in the floorplan, SLVT tree, tree balanced again on the
       global routes, hold repaired at both corners on them); no repair round after routing
     - -22.3 (sign-off)
     - -576 (sign-off)
     - -21.7 func FF, -98.5 shift SS (sign-off)
     - 0
     - 0
     - 202,678 design area (flow report, global route)
     - 72%

Records: `bank-1 <bank-1.rst>`_, `bank-2 <bank-2.rst>`_, `bank-3 <bank-3.rst>`_, `bank-4 <bank-4.rst>`_, `bank-5 <bank-5.rst>`_, `bank-6 <bank-6.rst>`_, `top-1 <top-1.rst>`_, `top-2 <top-2.rst>`_, `bank-7 <bank-7.rst>`_, `top-3 <top-3.rst>`_, `top-4 <top-4.rst>`_, `top-5 <top-5.rst>`_ (top-6 inside it), `top-7 <top-7.rst>`_, `top-8 <top-8.rst>`_, `top-9 <top-9.rst>`_, `top-10 <top-10.rst>`_, `bank-8 <bank-8.rst>`_, `top-11 <top-11.rst>`_, `bank-9 <bank-9.rst>`_, `top-12 <top-12.rst>`_, `bank-10 <bank-10.rst>`_, `top-14 <top-14.rst>`_ (top-13 inside it), `top-15 <top-15.rst>`_ (stopped at the tree stage), `top-16 <top-16.rst>`_ (stopped in detailed routing), `top-17 <top-17.rst>`_ (routed to GDS in a second session), `top-18 <top-18.rst>`_ (the repair round after routing; its routing not finished), `top-19 <top-19.rst>`_ (the repair round routed in full, GDS), `top-20 <top-20.rst>`_ (a second round, routed, not taken: the moved scan outputs missed setup), `top-21 <top-21.rst>`_ (the second round with repeaters, taken: slew from 27 pins to 7, hold at FF from 189 endpoints to 10), `bank-12 <bank-12.rst>`_ (empty build folder), `top-22 <top-22.rst>`_ (the mended RTL and the M8 and M9 grid, empty build folder), `top-23 <top-23.rst>`_ (a repair round on top-22 with M8 straps over the partitions; the grid trial inside it), `top-24 <top-24.rst>`_ (a trial of the tree fixes to global route), `top-25 <top-25.rst>`_ (a second repair round
with the partitions' stacks narrowed to the M7 width limit; the ir trials of the stacks inside it), `top-26
<top-26.rst>`_ (a third repair round, with branch pins for the update-response misses and the SLVT leaf; the port tree
trials inside it), `top-27 <top-27.rst>`_ (a new layout from an empty build folder with the grid metal in the
floorplan and the tree balanced again on the global routes; bank-13 and the tree trials inside it).

Sign-off runs: `signoff-bank-1 <signoff-bank-1.rst>`_, `signoff-bank-2 <signoff-bank-2.rst>`_, `signoff-bank-3 <signoff-bank-3.rst>`_ (SIGNOFF PASS), `signoff-bank-4 <signoff-bank-4.rst>`_ (SIGNOFF PASS), `signoff-top-1 <signoff-top-1.rst>`_ (first run of the routed top, misses in signoff/pending), `signoff-bank-5 <signoff-bank-5.rst>`_ (SIGNOFF PASS, from an empty build folder), `signoff-top-2 <signoff-top-2.rst>`_ (the top of top-11), `signoff-bank-6 <signoff-bank-6.rst>`_ (SIGNOFF PASS, bank-9), `signoff-top-3 <signoff-top-3.rst>`_ (first full run on the routed top, top-12), `signoff-top-4 <signoff-top-4.rst>`_ (top-12 after the repair after routing, a trial copy), `signoff-bank-7 <signoff-bank-7.rst>`_ (SIGNOFF PASS, bank-10), `signoff-top-5 <signoff-top-5.rst>`_ (top-14; rtl, ir and clock slew closed, slack and slew open), `signoff-bank-8 <signoff-bank-8.rst>`_ (SIGNOFF PASS, bank-11, new machine), `signoff-top-6 <signoff-top-6.rst>`_ (top-17, the current flow; slack, slew and clock slew open), `signoff-top-7 <signoff-top-7.rst>`_ (top-19 after the repair round, without drc; setup and clock slew closed, hold and slew open; drc on the same GDS in a later run of its own, pass), `signoff-top-8 <signoff-top-8.rst>`_ (top-19, every check but drc: 26 passed, slack and electrical open), `signoff-top-9 <signoff-top-9.rst>`_ (top-21, every check but drc: 26 passed; hold at 10 endpoints and slew at 7 pins open). `signoff-bank-9 <signoff-bank-9.rst>`_ (bank-12; bench failed on its divider model), `signoff-bank-10 <signoff-bank-10.rst>`_ (SIGNOFF PASS, bank-12 on the mended bench), `signoff-top-10 <signoff-top-10.rst>`_ (top-22, every check but drc, and its power and ir run), `signoff-top-11 <signoff-top-11.rst>`_ (top-23, every check but drc: 26 passed, slack and slew open),
`signoff-top-12 <signoff-top-12.rst>`_ (top-25 before its flavour swaps; stopped once timing had reported),
`signoff-top-13 <signoff-top-13.rst>`_ (top-25, every check: 26 passed, drc and ir among them; slack open; the runs
electrical-top-25 and drc-top-25-seed7 inside it), `signoff-top-14 <signoff-top-14.rst>`_ (top-26, every check: 28
passed; setup met, hold open; the runs slack-top-26 and drc-top-26-seed7 inside it), `signoff-bank-11
<signoff-bank-11.rst>`_ (SIGNOFF PASS, bank-13, rebuilt on this machine), `signoff-top-15 <signoff-top-15.rst>`_
(top-27, every check; setup, hold, slew and clock slew fail without a repair round). Function runs: `mutants-f8ef3e7 <mutants-f8ef3e7.rst>`_ (every mutant caught), `function-1cd56db <function-1cd56db.rst>`_ (the mended RTL and bench), `function-971e2ba <function-971e2ba.rst>`_ (the full return buffer check; every mutant caught), `function-6d86da4 <function-6d86da4.rst>`_ (the ECC counters through their range; the faults run faults-ecc inside it).
