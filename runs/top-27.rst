top-27: colugo_fib from an empty build folder with the grid metal in the floorplan and the tree balanced again on the global routes
================================================================================================================================

A new layout of the top from synthesis, on this machine's partition (bank-13, below), with the flow changes that the
records of top-23 to top-26 name as the remedy for the top's hold, its port register spread and flat timing:

- the M8 straps over the partitions, the partitions' stacked vias narrowed to the M7 width limit and their added cuts
  go into the floorplan's grid (``flow/colugo_fib/grid_post.tcl``, after pdngen), where top-23 to top-25 added them
  after routing and routed again in full each time;
- SLVT buffers in the clock tree (``CTS_BUF_LIST``), the root buffer and the partitions' repeater chains, since the
  partitions' chains set the registers' target;
- the hold sessions of the tree stage take the M5 clock wire estimate of the tree stage, and the slow one reads the
  constraints again, so that the port budgets count from the register nearest the mean in that session;
- global routing reads the constraints again after the port branches are trimmed, and balances the tree again on its
  own routes first (``flow/colugo_fib/skew_routed.tcl``).

``make top-grt TOP_CORES=10`` at commit d8cdaf4 ran synthesis to the tree stage from 05:14 UTC (the tree stage ended at
06:07). Its global routing stopped by hand at 06:23 (below), and ``make top-grt TOP_CORES=11`` at commit b1848a0 ran
global routing again from the same tree stage.

Partition
---------

bank-13 is the partition of commit 40568c3 (files unchanged since bank-12): synthesis to the tree stage in a clean
clone of commit 0016aed, then ``make bank-views BANK_CORES=8`` from 03:34 to 05:12 UTC for routing, the repair after
routing, the final stage and the three timing views. The routed partition's views give a clock insertion of 167.9 to
241.2 ps at SS, against 200.2 to 269.8 ps in the views from the tree stage that a clean clone writes.

Floorplan
---------

``grid_post.tcl`` in the floorplan's grid stage::

    grid_m8: 304 M8 straps and 10640 vias to M9 over the partitions
    stack_vias: 22400 wide vias replaced by 44160 narrow ones, M7 landings of 630 nm
    stack_cuts: 22080 M7 to M8 vias and 10880 M8 to M9 vias given more cuts

The first two lines give the counts that top-23's and top-25's rounds reported. A first attempt stopped in the grid
stage, because the three scripts shared one variable scope; each now runs in a scope of its own.

Tree stage
----------

The partitions' chains set the registers' target: with their offset from the registers (the partitions' insertion
delay as the tree builder balanced it), the latest partition lies well after the arrival that 98% of the registers
would otherwise share.

.. list-table::
   :header-rows: 1

   * - figure
     - trial, LVT tree
     - trial, SLVT tree
     - top-27
   * - partition views
     - tree stage
     - tree stage
     - routed partition
   * - registers before the delay chains
     - 550.3 to 688.9 ps
     - 496.9 to 604.2 ps
     - 495.3 to 600.5 ps
   * - partition clock pins
     - 464.4 to 483.7 ps
     - 416.2 to 437.2 ps
     - 413.5 to 434.6 ps
   * - partitions' offset
     - 280.3 ps
     - 288.0 ps
     - 269.7 ps
   * - target (registers' own 98% point, latest partition with its offset)
     - 753.1 ps (681.3, 753.1)
     - 706.8 ps (591.8, 706.8)
     - 685.3 ps (589.8, 685.3)
   * - registers after the delay chains
     - 743.1 to 769.7 ps
     - 700.3 to 731.7 ps
     - 677.2 to 709.4 ps

The two trials ran in a separate checkout from copies of the clean clone's databases (partition views from its tree
stage), on the same placement, and differ only in the tree buffers' flavour. All three figures are the tree stage's
placement estimate at SS.

Hold repair after the tree: 5,176 buffers in the tree stage, 6,963 in the two-corner session (which ended at -29.8 ps
over both corners) and none in the slow session; top-22 took 3,938, 1,854 and 2, and the trial of top-24 6,968 in its
two-corner session. Setup and hold at SS after the slow session: -59.4 and -15.0 ps (top-22: -105.3 and -189.0 ps;
top-24: -79.2 and -67.2 ps).

Global route
------------

No overflow, 1,955,773 um of wire, setup before any repair -163.6 ps (TNS -13.0 ns) at SS. The clock groups on the
global routes, mean arrivals at SS:

.. list-table::
   :header-rows: 1

   * - group
     - before the balance
     - after it
   * - registers of the tree (9,899)
     - 671.6 to 782.3 ps, mean 723.9 ps
     - 709.6 to 779.5 ps, mean 729.0 ps
   * - west port branch (351)
     - 723.3 to 745.1 ps, mean 728.0 ps
     - 723.4 to 745.2 ps, mean 728.1 ps
   * - far port branch (13)
     - 704.4 to 745.6 ps, mean 719.5 ps
     - 716.2 to 742.5 ps, mean 725.5 ps
   * - ``axi_clk`` registers (451)
     - 766.2 to 800.7 ps, mean 782.1 ps
     - 759.8 to 808.4 ps, mean 782.7 ps

On the tree stage's placement estimate the ``axi_clk`` registers lay at 682.1 to 710.1 ps, with the rest; the global
routes put them 54 ps after the mean. The split step cut five nets whose latest load came 40.2 to 68.0 ps after their
driver (``clknet_4_9__leaf_core_clk_regs`` among them, the net that top-22 found 81 ps late after routing) and left
none over 40 ps. The balance then added 86 delay stages to the early groups and removed none above the late ones: no
delay chain of the tree stage stands above the ``axi_clk`` registers alone.

The first global routing of commit 9d8fc3f padded every group to the arrival that 2% of the registers exceed, as the
tree stage does. The ``axi_clk`` registers set that point at 788.7 ps, and 268 stages raised the registers' mean from
726.4 to 791.8 ps. Since the lookup inputs lose a tenth of the latency to each side of their window, that run was
stopped, and the balance of commit b1848a0 brings the groups to the registers' mean instead.

After repair
------------

Design repair fixed 1,240 slew violations with 1,604 buffers in 1,154 nets. Setup repair started from -138.4 ps on 593
endpoints (``u_bank3/host_req1_data[99]`` the worst) and ended one endpoint short at its 10 ps margin
(``scan_out[4]``); hold repair at SS then inserted 136 buffers.

.. list-table::
   :header-rows: 1

   * - figure at global route, SS, after repair
     - top-22
     - top-24 (trial)
     - top-27
   * - setup WNS, TNS
     - -33.2 ps, -76 ps
     - -0.0 ps, 0
     - -43.9 ps, -70 ps
   * - hold WNS
     - -0.9 ps
     - -9.5 ps
     - +15.0 ps
   * - register tree (without ``axi_clk``)
     - 708.6 to 825.3 ps
     - 707.1 to 804.9 ps
     - 703.4 to 773.4 ps, mean 723.0 ps
   * - port branches, mean
     - 739.9 to 773.8 ps (registers)
     - 739.7 to 772.9 ps (registers)
     - west 721.9 ps, far 719.4 ps (registers 710.1 to 739.1 ps)

The registers of both port branches lie within 29.0 ps of each other on the global routes at SS. The specification's
30 ps holds for the lookup port registers, which make check-skew-top judges on the routed top. Hold at FF is not repaired or reported after the tree stage, because
this stage runs at SS alone. Design area 202,524 um2, 72% utilization (the tree stage's 201,011 um2).

Hold at both corners on the global routes
-----------------------------------------

Global routing repairs hold at SS alone, so the misses at FF that its balance and its routes leave were repaired by no
stage. An STA session on the stage's database at FF, in func with ``axi_clk`` and the global routes that the
database holds, read -40.6 ps on more than 400 endpoints (``upd_rsp_data`` of the update port the worst). A stage of
its own now repairs hold at both corners on the global routes (``flow/colugo_fib/hold_routed.tcl``, make
top-grt-hold), with ``axi_clk`` taken out of its constraints as in the tree's hold sessions. At commit 9681a76 it
inserted 1,200 hold buffers in 15 minutes at 10 threads (2,102 endpoints before it over the margin):

.. list-table::
   :header-rows: 1

   * - figure
     - before the stage
     - after it
   * - hold at FF in func (STA session, ``axi_clk`` in)
     - -40.6 ps, over 400 endpoints
     - -10.8 ps, 32 endpoints, every one a lookup input of lane 1 (``in_dst[57]`` the worst)
   * - setup at SS (the stage's own session)
     - -43.9 ps
     - -42.8 ps, TNS -87 ps
   * - design area
     - 202,524 um2
     - 202,678 um2, 72%

Hold in shift and at TT were not judged at this stage. Detailed routing started once, at 07:51 UTC, before this stage
existed, and was stopped.

Detailed routing and the final stage
------------------------------------

``make top-final TOP_CORES=14`` at commit 9ca89d8 (flow files as at 9681a76) kept every stage up to the both-corner
hold stage by their stamps and ran detailed routing and the final stage, from 10:57 to 14:29 UTC:

.. list-table::
   :header-rows: 1

   * - figure
     - top-27
   * - detailed routing
     - 10,119 s at 14 threads (32 h 17 min of CPU), 0 violations after the sixth pass (5,279, 338, 20, 3, 3, 0);
       peak 25.5 GB
   * - wire
     - 1,837,425 um (M2 525,673, M3 419,856, M4 428,680, M5 275,842, M6 146,809, M7 40,563 um)
   * - final stage
     - fill, report (17 min) and GDS merge; the report's own worst setup, -193.8 ps, is the clk to ``axi_clk``
       crossing into ``u_ctrl.u_registers.result_q``, timed there with the corners mixed; sign-off reads that
       crossing as met (+38.8 ps at SS)

The layout picture is runs/colugo_fib.png (make top-picture on this database). Sign-off on it is signoff-top-15
(runs/signoff-top-15.rst): setup, hold, slew on signal and clock pins fail. The own checks, at commit 3fb9d91 beside
the sign-off run:

.. list-table::
   :header-rows: 1

   * - check
     - top-27
     - top-26
   * - make check-skew-top
     - fail: 39.3 ps at SS (``req1_dst[49]`` at 667.9 ps to ``req1_credit`` at 707.2 ps), 24.7 ps at FF
     - fail: 39.8 ps at SS, 20.5 ps at FF
   * - make check-flat-top
     - fail: func setup -98.4 ps at SS (156 endpoints; ``axi_clk_phase`` from ``u_clocks.axi_phase`` on the far port
       branch, clocked at 740.1 ps), func hold -28.5 ps at FF (398), shift hold -65.6 ps at FF (298,
       ``req0_dst[113]``); the partition alone: func setup +65.9 ps
     - fail: -26.8, -29.8 and -34.7 ps

Read against top-26, the new layout gains nothing yet that sign-off counts: top-26 had six repair rounds on its routed
database, and top-27 has none. The rounds' scripts name top-22's cells, so top-27 needs a table of its own from
signoff-top-15 (make eco-targets) and a round in a flow variant of its own after the route stage.

Open after this run
-------------------

- No repair round after routing: setup, hold in both modes, slew on 176 signal pins and 7 clock pins fail sign-off
  (signoff-top-15). The figures of record stay top-26's.
- The ``axi_clk`` registers lie 54 ps after the mean on the global routes. The long stages are the divider's
  ``ICGx1`` gate (74 to 86 ps) and a delay chain buffer of the tree stage that drives a long net of the ``axi_clk``
  tree (``skew_delay_49``, 80 to 96 ps at SS in an STA session on a copy of the tree stage, global routes without the
  balance). Neither the split nor the balance shortens them.
- Setup misses at ``scan_out[4]`` (the scan outputs' functional budget) by up to 43.9 ps on the estimate.
- Hold at the lookup inputs of lane 1 misses by up to 10.8 ps at FF in func on the estimate.
