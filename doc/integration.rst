======================
Colugo-FIB Integration
======================

Colugo-FIB is delivered as one hardened block, ``colugo_fib``, of about 904 x 316 um in ASAP7, with the eight
``fib_bank`` partitions inside it. The chip places one in each of its two forwarding pipelines. Each copy is connected
to the pipeline's parser (lookup requests), to its next-hop stage (lookup responses), to an AXI4-Lite master of the
control plane, to the chip's clock, resets and scan, and to the bump array above it. Ports, registers and the behaviour
at the ports are defined in the Colugo-FIB Interface.

Clocks
======

``clk`` is the core clock at 943 ps (1.06 GHz). Its pin is in the middle of the south edge, below the clock root in the
middle of the spine.

The AXI port runs on ``axi_clk``, which the block divides from ``clk`` by a clock gate and keeps inside. The master must
be clocked at the same rate and phase. The output ``axi_clk_phase`` is high during the ``clk`` cycle that ends at each
rising edge of ``axi_clk``, so the master's clock is best made from ``clk`` through its own clock gate enabled by
``axi_clk_phase``. That gated clock rises at exactly the edges at which ``axi_clk`` rises, and the AXI signals between
the two are ordinary synchronous paths. ``axi_clk_phase`` toggles in every ``clk`` cycle whenever ``clk`` runs, also
through a reset of either domain or of both.

``scan_clk`` is the 10 ns shift clock. It is asynchronous to ``clk`` and is used only with ``test_mode`` at 1.

.. list-table:: Timing budgets at the block's pins
   :header-rows: 1

   * - ports
     - clock
     - chip's share of the cycle, inputs and outputs
   * - ``reqN_*``, ``rspN_*``
     - ``clk``
     - 613 ps (the block keeps 330 ps)
   * - ``axi_clk_phase``
     - ``clk``
     - 613 ps
   * - ``s_axi_*``
     - ``axi_clk``
     - 850 ps of 1,886 ps
   * - ``scan_in``, ``scan_out``, ``scan_en``
     - ``scan_clk`` in shift, ``clk`` in functional mode
     - 4.0 ns of 10 ns, 377 ps of 943 ps

The budgets count from the mean clock arrival at the block's port registers, which lie within 30 ps of each other. The
chip's clock tree must therefore reach the sender's and receiver's flops at the latency that the block's Liberty gives
for those registers. The reset pins are asynchronous, and only their delay to the synchronizers is bounded.

Resets
======

``rst_n`` resets the core domain and ``s_axi_aresetn`` the AXI domain. Both are asynchronous at the pins and
synchronized inside, so they may come from any clock domain or from a reset controller without a clock. ``rst_n`` must
stay low for at least 4 ``clk`` cycles and ``s_axi_aresetn`` for at least 4 ``axi_clk`` cycles.

The request sender must be reset by the same ``rst_n``. A core reset drops every lookup in flight and the block starts
again with the full credit count, so a sender that kept its credits or its outstanding tags would overrun the input
queues and wait for responses that never come. The sender's reset must set its credit count to 0 and forget its
outstanding tags. The receiver must accept that the responses of lookups in flight are lost.

A core reset keeps the table. A command that a core reset interrupts is shown in STATUS (interrupted and the opcode) and
can be retried, because a retried insert finds its own entry. An interrupted command can leave a prefix's reference
count too high, so that a later PREFIX_DELETE ends with IN_USE. Software can correct the count by READ and RAW_WRITE of
the prefix entry.

Lookup lanes
============

Each lane has 8 credits, which the block returns one pulse per cycle after a core reset, starting at the fixed cycle
given in the Colugo-FIB Interface, section Resets at the ports. The sender spends one credit for each request and may
send on both lanes in every cycle. A request sent without a credit may be dropped, and a drop sets LOOKUP_ERROR, which
software can poll. Responses have no back-pressure, so the receiver must be able to take two responses in every cycle,
on either lane and in any order, and identify each by its tag. The block sustains at least 1.8 lookups per cycle with
random keys that all hit and spread over many prefixes, and answers in at most 23 cycles without contention. The rate
holds while no eastern bank (2, 3, 6 or 7) receives more than 1.4 times the mean share of the prefix probes or of the
host probes, as defined in the Colugo-FIB Specification, section Throughput. About one in 20 tables of 256 random
prefixes exceeds that and can then fall below 1.8. With 1,024 random prefixes, fewer than one table in 100,000 does.

Power-up
========

#. Run ``clk`` with ``test_mode`` and ``scan_en`` at 0, and hold ``rst_n`` and ``s_axi_aresetn`` low together for at
   least 8 ``clk`` cycles. The SRAMs hold random contents at this point, after power-up and equally after test mode,
   because shift mode can change them.
#. Release ``rst_n`` together with the sender's reset, and release ``s_axi_aresetn``. The order does not matter,
   because a COMMAND write gets SLVERR and STATUS shows core_reset until the core domain is out of reset.
#. Keep the lookup pipeline from sending until step 5, because lookups before CLEAR_TABLE has finished return undefined
   answers.
#. Read STATUS until core_reset is 0, write 9 (CLEAR_TABLE) to COMMAND, and read STATUS until busy is 0 and seq is 1.
   The result code is OK.
#. Clear ECC_CORRECTED, ECC_UNCORRECTABLE and LOOKUP_ERROR if lookups ran before CLEAR_TABLE, insert the prefixes and
   hosts, and start the lookups.

CLEAR_TABLE takes 256 bank accesses, each of which waits for the responses of all eight banks, and then waits for the
lookups in flight to drain. Its time is given in the Colugo-FIB Interface, section Commands.

Views
=====

The Makefile builds every view from a clean checkout and the installed tools. Views that rest on the kit's
``fakeram_256x128``, which has a typical view only and is derated by 10%, are estimates.

.. list-table:: Hand-off views
   :header-rows: 1

   * - view
     - contents
   * - GDS
     - layout of ``colugo_fib`` with the eight partitions, and of ``fib_bank``
   * - LEF
     - abstract of ``colugo_fib`` (pins, obstructions up to M9) and of ``fib_bank``
   * - Liberty
     - timing models of both levels at the SS, TT and FF corners, each written in a session of its own
   * - netlist
     - Verilog netlists of both levels after scan stitching
   * - SPEF
     - extracted parasitics of both levels at each corner
   * - SDC
     - one constraint file for each mode, func and shift (constraints/colugo_fib.sdc and
       constraints/colugo_fib_shift.sdc)
   * - power
     - the grid and bump map as scripts, and the static IR reports of the peak run

The lookup pins are on the west edge, centred on the spine, and the AXI, test, clock and reset pins are on the south
edge, in the middle. The block uses every metal layer up to M9 (signals up to M7, the top's power grid on M8 and M9
only), so chip wiring must go around it.

Scan
====

The block has 16 scan chains, from ``scan_in[k]`` to ``scan_out[k]``. Each threads two chains of the partitions and a
share of the top's own flops. Shift mode is ``test_mode`` at 1 and ``scan_en`` at 1, with ``scan_clk`` at 10 ns. In that
mode the clock mux puts ``scan_clk`` on the core tree and the divider's gate is held open, so every flop shifts on
``scan_clk``. A DLLx1 lockup latch joins a chain wherever it passes between core and AXI flops. The kit's scan flop has
only an inverted output, so the chains contain inversions, and the stitched netlist gives the order and polarity of each
chain. Only the func and shift modes are timed, and in functional operation ``test_mode`` and ``scan_en`` must be held
at 0.

Shift mode can change the SRAM contents, because the SRAMs' chip enables and write enables come from scan flops that
carry the shifted data. CLEAR_TABLE is therefore needed after test mode as after power-up, and the block is started
again with the power-up sequence.

Bump map
========

The bumps lie on a 50 um grid over the die, centred on it, with VDD and VSS alternating along every row and column.
The first outline of 904 x 316 um takes 18 columns of 6 bumps, 108 in all, 54 of each supply. Each bump's 16 um pad
joins every M9 strap of its own supply wholly beneath it (two or three), and scripts/bump_map.py writes the bump
coordinates from the top's database as feed points on those straps.

The static IR drop stays within 3% of the supply per rail at 1.25 times peak power, measured from the bumps. The limit
is shared as 0.8% in each partition and 1.6% in the top, which is 2.4% at peak. Peak power is two hitting lookups per
cycle with the AXI port writing at full rate, and each partition's grid is sized with its own six SRAMs at 3.0 mW each,
as if every SRAM were read every cycle.
