top-24: trial of the tree fixes, to global route
================================================

A trial of two of the clock tree causes read on top-22 (see `top-23 <top-23.rst>`_), run from 20:57 to 22:04 UTC in
a separate checkout of commit 0fec99e with its own build folder, from copies of top-22's databases up to placement:
``make top-grt TOP_CORES=4``. Its only changes, not committed to the flow because the layout of record (top-23) is
built by the committed files::

    flow/colugo_fib/hold.tcl, after load_design:
    +set_wire_rc -clock -layer M5
    +if {!$together} {
    +  set ::clock_tree_built 1
    +  source $::env(FLOW_SDC)
    +}

    flow/colugo_fib/global_route.tcl, after the port branches are trimmed:
    +set ::clock_tree_built 1
    +source $::env(FLOW_SDC)
    +set_propagated_clock [all_clocks]

The first gives the hold sessions the tree stage's clock wire estimate, which they lacked. The second makes the port
budgets count from the register nearest the mean arrival on the global routes, where the flow kept the one that the
tree stage had chosen.

.. list-table::
   :header-rows: 1

   * - figure
     - top-22
     - top-24 (trial)
   * - tree stage, setup and hold at SS (placement estimate)
     - -62.4 and -139.0 ps
     - -56.0 and -148.6 ps
   * - two-corner hold session: endpoints, buffers
     - 10,208, 1,854
     - 8,177, 6,968
   * - slow hold session: endpoints, buffers; setup and hold after it
     - 300, 2; -105.3 and -189.0 ps (no M5 estimate)
     - 298, 296; -79.2 and -67.2 ps
   * - global route, setup before repair
     - -240.8 ps (TNS -90.0 ns)
     - -114.6 ps (TNS -17.6 ns)
   * - after repair at global route: setup, hold at SS
     - -33.2 ps (TNS -76 ps), -0.9 ps
     - -0.0 ps (TNS 0), -9.5 ps
   * - register tree on the global routes after repair
     - 708.6 to 825.3 ps
     - 707.1 to 804.9 ps

The tree stage itself came out a little different (-56.0 against -62.4 ps) although its files were the same, so part
of the gain may come from the trial's four threads against top-22's ten. Setup at global route is met for the first
time on this RTL. Hold at SS on the estimates is worse, and the two-corner session inserted 6,968 buffers, which cost
area and routing. The late branch below ``clkbuf_4_9__f_core_clk_regs`` is not addressed here: the register tree still
spans 98 ps on the global routes, and the port registers' branches 739.7 to 772.9 ps (top-22: 739.9 to 773.8 ps).

The trial was not routed. A new layout from the tree stage with both changes, and the register tree balanced again
on the global routes, is the next step for the top's hold and port spread.
