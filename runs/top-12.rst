top-12: colugo_fib with the clock branches measured as sign-off measures them
=============================================================================

The top was built from synthesis to GDS on the new machine's empty build folder, after `bank-9 <bank-9.rst>`_, with
14 threads from the tree on (12 before it). Its files are those of commit 825e431 up to detailed routing and those of
commit 94ec861, which takes the repair after routing out of the chain, for the final stage (RTL of commit 26b6311). Against
top-11 it carries three changes, each from a cause read in a run:

- The clock branches of the port registers are tuned on each register's arrival midway between early and late, as
  sign-off's mean counts it. The tree stage had tuned them on the late arrival, which carries the SDC's 5% late
  derate: ``make top-clock-report`` on this run's first tree database read the tree's registers at a mean of 868.0 ps
  (midway) against 927.4 ps (late), and the west branch at 807.0 ps against the mean of 865.9 ps, 59 ps early. The tree
  stage was run again with the fix (the first tree's global routing was stopped after one minute).
- Each repeater of a clock branch drives a net of its own name with the suffix ``_y``. Before, the net took the
  repeater's own name, one identifier twice in the written Verilog, and sign-off found no parasitics for 14 such
  nets of top-11 (its parasitics check). The west branch's root repeaters were among the nets so named.
- Repair keeps nets 20% under the slew limit (``SLEW_MARGIN = 20``), as the partition does.

Tree, hold and global routing
-----------------------------

Synthesis, floorplan and placement gave top-11's results (40,820 cells; placement repair -47.0 ps, TNS -66.5 ps at
``scan_out[0]``). After the tree the west branch put its 352 registers at 866.4 to 881.4 ps (mean 870.1 ps) and the
second branch its 12 at 857.7 to 875.1 ps, against a mean of 866.0 ps over all registers (placement estimate, slow
corner, midway arrivals).

.. list-table::
   :header-rows: 1

   * - after
     - setup WNS, SS
     - hold WNS
     - hold buffers
   * - the tree and its repair (slow corner)
     - -61.5 ps
     - -44.7 ps at SS
     - 10,681
   * - hold, both corners, without axi_clk
     - -118.0 ps (AXI paths at one core period)
     - -155.5 ps before, -104.8 ps after
     - 5,779
   * - hold, slow corner, with axi_clk
     - -118.0 ps
     - -57.9 ps at SS, unchanged (``in_vrf[4]``)
     - 101
   * - global routing, before repair
     - -203.6 ps, TNS -35,279 ps
     -
     -
   * - global routing, after repair
     - -8.1 ps, TNS -16 ps
     - -37.1 ps at SS (lookup inputs, ``in_vrf[4]``)
     - 44

Global routing ended with no overflow (20.64% of the resources, M7 at 2.93%, 1,962,643 um). On its estimate the
branches stood at 879.0 ps (west) and 884.1 ps (second) against a mean of 882.2 ps, so the new trim at global routing
added no delay buffer. Design area 202,562 um2, 72% with the partitions.

Where the hold buffers go: of the tree stage's 10,908 hold buffers in the first tree (the rerun's 10,681 were not
counted), 5,286 drive another hold buffer, and the chains end on 3,278 scan inputs (SI), 1,709 data inputs (D) and
about 1,800 logic inputs; the worst endpoint before repair was a scan input, -147.4 ps at
``g_lane[0].u_request_lane.bank_data[70]``. The registers of the tree spread from 808 to 958 ps (midway), which with the
5% derates each way makes neighbours on a chain miss hold. Not changed in this run.

The lookup inputs that hold repair leaves short have a narrow window: on the global-route database with the
placement estimate, ``in_vrf[4]`` had -51.3 ps of hold and +68.8 ps of setup, and no count of 24 ps delay steps keeps
both margins (``make top-eco-ports-trial``).

Detailed routing and final stage
--------------------------------

Detailed routing took 58 minutes at 14 threads (22:10 to 23:07 UTC): 27,691, 5,295, 3,875, 215, 21, 3, 3, 1 and 0
violations, 1,844,266 um of wire and 768,665 vias. On its extracted wires (``make top-clock-report TOP_STAGE=5_route
CLOCK_PARASITICS=extract``, slow corner) the mean arrival is 807.0 ps, the west branch's registers 802.7 to 825.6 ps
(mean 807.0 ps) and the second branch's 798.0 to 822.9 ps (mean 811.0 ps): the branches are at the mean on the routed
top, where top-11's sat 160 ps before it in sign-off.

The repair stage after routing (eco_find, then eco_repair as in the partition) found 1,056 load pins over 288 ps from
551 drivers, the worst the partitions' scan_in pins (``u_bank7/scan_in[0]`` 1,539.5 ps: the input buffer of a scan_in
port drives 350 um to the partition with no repeater). It added 58 buffers on 48 nets, upsized 449 drivers and routed
1,076 nets again; detailed routing read 8,286 and then 894 violations and stopped in its third pass with DRT-1231 (a
scan enable pin of an untouched register without an access point), after 45 minutes, writing nothing. The chain to GDS
now goes from detailed routing to the final stage, and the repair stays a trial (``make top-eco-trial``) until it
handles DRT-1231. ``make top-final`` wrote fill, report and GDS from the routed database (00:31 to 00:45 UTC).

The flow's final report (both corners in one session) reads setup -333.1 ps, TNS -49,902 ps (the mixed axi_clk
latency, as in top-7 and top-11). Own checks on the routed top: ``make check-vt-top`` 71,361 standard cells (LVT
22,666, RVT 45,808, SLVT 2,887; SLVT 4.0%, pass); ``make check-channels`` widest 8.208 um (pass); ``make
check-skew-top`` spread 27.7 ps at SS (798.0 to 825.6 ps, pass; top-11: 96.0 ps) and 37.6 ps at FF (452.4 to 490.0 ps,
fail against 30 ps; top-11: 53.0 ps), the early one ``u_response_concentrator.retire[0]`` at ``rsp0_valid``.

The layout picture runs/colugo_fib.png is this run's routed top.
