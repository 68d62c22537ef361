top-26: repair round on top-25 with branch pins for the update-response misses
==============================================================================

``make top-final TOP_CORES=14`` at commit aa19c9e ran a repair round on top-25's final database from 07:33 UTC, in the
flow variant eco6: the round's scripts from a table of signoff-top-13, then a full detailed route, then one flavour
swap (``flow/colugo_fib/swap_flavours.tcl``, table ``eco_swaps_6.tsv``, variant eco6s) and the final stage, which
wrote the GDS at 09:11 UTC. The stacks, their added cuts and the M8 straps of top-25 stay as they were.

Table
-----

``flow/colugo_fib/eco_targets_6.tsv`` came from signoff-top-13 with the margins of the earlier rounds (hold 4 ps, setup
5 ps, both swap options): 33 hold rows that fit at their pins (12 of them by flavour swaps alone), 266 hold misses
without a fit (232 ``in_dst``, 22 ``in_vrf`` and 12 ``in_tag`` lookup inputs) and 4 setup rows.

The four ``upd_rsp_data`` misses (-40.6, -26.4, -20.9 and -8.5 ps at FF) had no fit at their D pins, where the paths
from ``upd_rsp_valid`` left 12 to 55 ps of setup slack at SS. ``make eco-branches``
(``flow/colugo_fib/eco_branches.tcl``, one STA session for each mode and corner with the run's own Liberty files and
extraction) judged the input pins of the worst hold path of each short endpoint, and ``scripts/eco_targets.py
--branches`` put the cells at the first pin whose paths leave the setup room. All four landed on the B input of the
final OR4, on the path of the data from ``u_bank1``, which the setup-critical paths from ``upd_rsp_valid`` do not pass:

.. list-table::
   :header-rows: 1

   * - endpoint
     - pin
     - cells
     - needed at FF (ps)
     - setup slack through the pin at SS (ps)
   * - ``upd_rsp_data[40]``
     - ``_53037_/B``
     - HB2xp67 and HB3xp67, SLVT
     - 44.6
     - 408.7
   * - ``upd_rsp_data[42]``
     - ``_53026_/B``
     - HB4xp67 SLVT
     - 30.4
     - 349.4
   * - ``upd_rsp_data[72]``
     - ``_52856_/B``
     - HB3xp67 SLVT
     - 24.9
     - 360.1
   * - ``upd_rsp_data[10]``
     - ``_53197_/B``
     - BUFx2 LVT
     - 12.5
     - 349.6

Setup misses: ``eco_swaps_6.tsv`` swaps ``clkbuf_leaf_92_core_clk_regs``, the leaf that clocks ``state_q[1]``, to
SLVT. In an STA session of top-25 with sign-off's extraction and Liberty files, the worst path into ``path_q[1][*]``
went from -8.5 to +2.2 ps at SS. The same session found one endpoint that the earlier launch turns into a hold miss,
``u_ctrl.u_engine.way_ue_q[1]/SI`` from ``u_clocks.bank_rst_n[0]`` (+0.7 to -3.5 ps at FF). Its two buffers are RVT
already, so no flavour swap covers it.

Why the lookup inputs stay short
--------------------------------

At each lookup input register, the hold slack at SS in shift and the setup slack at SS in func add up to about 31 ps
at the worst pins (``in_dst[57]``: -29.3 and +60.6 ps), and moving the port registers' clock trades one against the
other without widening that sum. Covering the FF miss (up to 37.5 ps with the margin) inside it takes a delay whose SS
value is at most about 1.5 times its FF value. The kit's buffer and delay cells take 1.9 to 2.7 times (derated, BUFx2
SLVT 11.5 and 22.3 ps, HB4xp67 RVT 43.1 and 117.9 ps at FF and SS).

Trials in STA sessions of top-25 (sign-off's extraction and Liberty files, not in the flow) moved the port tree instead:

.. list-table::
   :header-rows: 1

   * - port tree
     - input endpoints without a fit (of 298)
   * - as built
     - 266
   * - trunk RVT (worst func hold of the inputs from -22.6 to -42.4 ps at FF, from -16.0 to -68.0 ps at SS)
     - 290
   * - trunk and leaves RVT
     - 285
   * - trunk RVT, its two delay buffers SLVT
     - 296

Much of the 330 ps between the input budget and the period goes to the spread of early and late clock arrivals, since no
reconvergence credit is given between the reference register and the input register. On top-25 at SS in func, setup took
the reference register's late arrival (770.4 ps) against ``in_vrf[4]``'s early one (643.3 ps), and hold takes the
reverse pair. These spreads grow with the clock latency, so a shorter latency widens the window, and it needs a new
layout from the tree stage.

Wire does not fit either. ASAP7 has one RC set for every corner, but in STA sessions of top-26 on placement estimates
(not in the flow) a buffer placed away from ``in_dst[7]``'s register added this much delay:

.. list-table::
   :header-rows: 1

   * - buffer, distance from the register
     - added at FF (ps, hold)
     - added at SS (ps, setup)
     - SS over FF
   * - BUFx2 SLVT, beside it
     - 8.4
     - 16.9
     - 2.0
   * - BUFx2 SLVT, 40 um
     - 34.5
     - 62.4
     - 1.81
   * - BUFx2 SLVT, 80 um
     - 71.1
     - 119.2
     - 1.68
   * - BUFx2 SLVT, 120 um
     - 118.6
     - 185.7
     - 1.57
   * - BUFx4f SLVT, 80 um
     - 65.2
     - 104.0
     - 1.60
   * - BUFx12f SLVT, 160 um
     - 162.9
     - 232.9
     - 1.43

The driver's share keeps the ratio over 1.5 wherever the added FF delay is near the 37.5 ps needed.

Repair and routing
------------------

- Setup, on the wires extracted before repair (-21.0 ps, TNS -1,284.7 ps at SS in the round's own session): 199,
  194 and 193 endpoints under the 8 ps margin after 19, 2 and 0 flavour swaps.
- Hold: 26 delay cells on 37 pins. Slew: none. 26 cells added, 36 swapped in flavour only, 51 nets given new global
  routes. ``scan_out_repeat.tcl`` added nothing.
- Every signal net was routed again. Six passes at 14 threads in 1 h 14 min 25 s (peak 26.0 GB), with 28,004, 5,551,
  4,364, 215, 1 and 0 violations, and 0 antenna violations. 1,849,958 um of wire and 803,802 vias. The round's own
  report on the extracted wires at SS read setup -19.9 ps (TNS -1,070.9 ps).

Sign-off
--------

See `signoff-top-14 <signoff-top-14.rst>`_.
