signoff-top-11: colugo_fib on top-23, every check but drc
=========================================================

``signoff run signoff/colugo_fib.toml -D results=build/colugo_fib/results/asap7/colugo_fib/eco4 -j 10 --only``
(every group but drc) ``--out build/signoff/colugo_fib`` ran on top-23 from 20:55 to 21:48 UTC, with the working tree
of commit 0fec99e (the bench with the KEY shadows forgotten in ``start_run``, commit c0ba93a) and the pending list
without its ir row. drc ran beside it at the lowest priority in a run of its own (``--only drc --out
build/signoff/drc-top-23``). It ended::

    SIGNOFF PARTIAL colugo_fib (not signed off): 26 passed; open: slack, electrical, record;
    not applicable: frozen, antenna, rebuilt, faults; not run: drc

.. list-table::
   :header-rows: 1

   * - check
     - top-23 (signoff-top-11)
     - top-22 (signoff-top-10)
   * - setup, func, SS
     - -4.8 ps, 2 of 26,997 endpoints, worst ``u_bank3/upd_rsp_valid`` to ``u_update_port.upd_rsp_data[74]``
     - -77.4 ps, 335 endpoints
   * - hold, func
     - -39.5 ps at FF (203), -15.8 ps at TT (100), -10.1 ps at SS (91)
     - -52.6 ps at FF (937), -34.2 ps at TT (273), -35.9 ps at SS (137)
   * - hold, shift
     - -39.5 ps at FF (393), -32.7 ps at TT (217), -35.7 ps at SS (130)
     - -57.6 ps at FF (989)
   * - slew
     - 3 pins over 320 ps at SS, worst ``u_bank3/pfx_req0_data[149]`` 331.4 ps
     - 124 pins, worst ``scan_out[1]`` 919.9 ps
   * - static drop
     - pass: VSS 1.5826% (11.1 mV at ``u_bank4``'s centre), VDD 1.505%, at 272.89 mW
     - fail: VSS 4.60%, VDD 4.58%, at 272.71 mW
   * - gatesim
     - 24 of 24
     - 23 of 24
   * - mutants
     - 96.7% (29 of 30; one survivor), control 100%
     - 100% and 100%

The worst hold misses are the update responses of ``u_bank1`` into ``u_update_port`` at FF and the lookup inputs
``req0_dst`` into ``in_dst`` at SS and TT, the kind that the round's table listed without a fit.

Passed: lock, size (40,931 cells at synthesis), design, structure, crossings, placement, grid, equiv, lvs, macros,
bench (16 of 16, 1.901 lookups per cycle, 23 cycles unloaded; the runs took 41 s in all against 40 s, as a note),
parasitics, corners, coverage (lines 98.9%, branches 97.9%), rtl, constrained, clocks (clock slew 47.0 ps at TT, port
skew 37.0 ps at SS against 47.15 ps), exceptions, sdc, mutants, routing (0 violations, 1,849,844 um), power (272.89
mW), ir, gatesim, levels and goals.

The surviving mutant::

    15,all,survived,,"rtl/top/fib_return_buffer.sv:42: u_response_concentrator.g_buffer[2].u_buffer.in_valid stuck at 1
    in 'in_valid && write_pointer == POINTER_W'(i)', in the logic of
    u_response_concentrator.g_buffer[2].u_buffer.g_entry[3].u_entry_gate.enable"

It lets entry 3 of that return buffer load its input whenever the write pointer stands on it.

Own checks on top-23 beside it: ``make check-scan-top`` 16 chains shifted, pass; ``make check-ir-copies`` with this
run's power, pass, worst 2.048% (``u_bank0`` VDD, 14.3 mV against 21.0 mV); ``make check-rtl-cones`` 450 of 450
registers proved, pass; ``make check-top-grid``, ``check-top-grid-cases``, ``check-channels`` and ``check-vt-top``
(SLVT 6.9% of 71,739 cells) pass; ``make check-skew-top`` FAIL, 39.9 ps at SS (``in_tag[4]`` at 689.2 ps to
``req1_credit`` at 729.1 ps) against 30 ps, 20.6 ps at FF; ``make check-flat-top`` FAIL, func setup -25.8 ps at SS,
func and shift hold -41.2 ps at FF.

drc on top-23
-------------

A first drc run at two threads and the lowest priority was stopped a third of the way through to free the cores.
``signoff run ... --only drc --out build/signoff/drc-top-23b`` at eight threads then ran from 22:38 to 23:39 UTC (3,409
s)::

    FAIL  drc          3 of 4 items passed, 3409 s
            fail rule/M7.W.2: 1348 of 'Max. horizontal width of M7 : 640nm' at (491.46, 108.72) in colugo_fib,
            (497.79, 108.72) in colugo_fib, (489.46, 109.11) in colugo_fib and 1345 more; stock blocks have none
            note: the deck ran on 583 of the die's 2912 windows; --seed draws others
            note: 270740 markers lie in 18 rules that stock blocks break too, and are not judged

Every M7.W.2 marker read from the windows' reports lies over a partition, on shapes 1.542 um wide (0.858 um at a strap's
end): the M7 landings of the stacked vias from each partition's M6 supply pins to the M9 straps. The top grid of commit
bc31285 joins M6 to M9 in the partitions' macro grid with every cut that fits under the 1.6 um strap, while the spine's
stacks have four columns, and none of those was marked. top-21's grid (M7 straps 0.544 um wide) passed drc on top-19. So
the grid that meets the layer rule breaks M7's width rule in its stacks. Limiting them to the columns that fit in 640 nm
needs a new floorplan, and costs via resistance where the static drop has 0.017% of margin, so the drop must be judged
again with it. drc is listed in signoff/pending.
