top-25: repair round on top-23 with the partitions' stacks narrowed to the M7 width limit
=========================================================================================

``make top-eco5 TOP_CORES=14`` at commit a042a63 ran a repair round on top-23's routed database from 00:56 UTC, in
the flow variant eco5: the round's scripts from a table of signoff-top-11, then the partitions' stacked vias narrowed
(``flow/colugo_fib/stack_vias.tcl``), then a full detailed route. After it, at commit 4b9ee44, ``make top-final``
added cuts to the narrowed stacks above M7 (``flow/colugo_fib/stack_cuts.tcl``, variant eco5c) and wrote the final
database and GDS at 02:42 UTC; at commit 78f4b0f six flavour swaps from signoff-top-12 followed
(``flow/colugo_fib/swap_flavours.tcl``, variant eco5s), and the final stage ran again. The M8 straps of top-23 stay.

Stacks
------

drc-top-23b had failed M7.W.2 (640 nm maximum horizontal width of M7) with 1,348 markers on the 1.542 um M7 landings
of the stacks that join each partition's M6 supply pins to the M9 straps (0.858 um at strap ends). The spine's
stacks, four columns of cuts with 630 nm landings, passed.

- ``stack_vias.tcl`` replaces the M6-M7 and M7-M8 vias of each such stack by two of the spine's stacks side by side,
  flush with the old landing's ends and 282 nm apart (one, centred, at strap ends): 22,400 vias replaced by 44,160.
  Each crossing keeps 24 of its 36 M6-M7 cuts and 24 of its 42 M7-M8 cuts.
- On a copy of top-23's final database with only that change, ``signoff run --only power,ir`` (4 threads, trial
  trial-stack) read VSS 1.6284% and VDD 1.6094% against 1.6% (top-23: 1.5826% and 1.505%).
- ``stack_cuts.tcl`` then gives each narrowed stack 24 M7-M8 cuts (3 x 8 at a 78 nm pitch, 46 nm apart) and each
  crossing's M8-M9 via 48 cuts (3 x 16 at 98 nm, 58 nm apart) in place of 28, within the same 630 nm M7 landings, so
  no signal wire is touched: 22,080 M7-M8 and 10,880 M8-M9 vias. On the same copy (trial trial-stack2) sign-off read
  VSS 1.6046% and VDD 1.5799%, still over at VSS by 0.005%. Both trials fed each bump on one strap (see Bump map).
- The kit's own deck (the platform's KLayout DRC file), run in a scratch folder on a test layout with one stack of
  each kind (old, narrowed, narrowed with the added cuts) on an M6 pin under an M9 strap, flagged M7.W.2 only on the
  old one. All three kinds carry V7.M8.AUX.2 markers, a rule that sign-off leaves out since stock blocks break it too.

Table and repair
----------------

``flow/colugo_fib/eco_targets_5.tsv`` came from signoff-top-11 with the same margins as the fourth round: 133 hold
rows, 264 hold misses without a fit (227 ``in_dst``, 22 ``in_vrf``, 11 ``in_tag`` lookup inputs, 4
``upd_rsp_data``), 3 slew pins and 2 setup rows.

- Setup, on the wires extracted before repair: 213 endpoints under the 8 ps margin, then 189 and 189 after 146 and 8
  flavour swaps; 154 swaps in all.
- Hold: 103 delay cells on 133 pins. Slew: 2 nets repaired on placement estimates.
- 105 cells added, resized or moved, 190 swapped in flavour only, 208 nets given new global routes;
  ``scan_out_repeat.tcl`` added nothing (four pins were left over 290 ps on the estimates).

Why the misses without a fit stay: a lookup input's hold counts its input delay from the early clock arrival of the
reference register at the mean and the capture from the late arrival of the input register, and no reconvergence credit
is given between the two, so the 5% derates take about 64 ps at FF (``in_dst[7]`` in shift: reference at 519.1 ps,
capture at 583.0 ps) and about 71 ps at SS. The port register spread limit keeps the port registers within 30 ps of each
other, so the tree cannot clock the input registers alone earlier, and every delay cell takes more than twice its FF
delay at SS, past the setup slack. The four ``upd_rsp_data`` misses are captured under ``clkbuf_4_9__f_core_clk_regs``,
whose net of 22 loads (78.8 fF) takes 106.5 ps to ``skew_delay_241`` at FF (README, Open).

Detailed routing and final
--------------------------

Every signal net was routed again (73,581 nets lost their wires). Six passes at 14 threads, beside the two 4-thread
ir trials, in 1 h 19 min 31 s (peak 25.9 GB), with 28,508, 5,562, 4,337, 175, 11 and 0 violations; 0 antenna
violations; 1,849,767 um of wire and 801,780 vias. The round's own report on the extracted wires at SS read setup
-21.0 ps (TNS -1,298.0 ps) and two pins over 320 ps: ``_53055_/A2`` 334.8 ps and ``hold46539/Y`` 332.0 ps.

Own checks on the final database of eco5c: ``make check-top-grid`` passes (286 M9 straps, at least 19 M8 straps of
each net over each partition, 0 supply wires on M7, 153 M7 pins against the 0.4 um margin), and so does ``make
check-top-grid-cases``; ``make check-channels`` (8.208 um) and ``make check-vt-top`` (71,844 standard cells, SLVT
7.2%) pass.

Bump map
--------

The plan's Floorplan feeds the analysis at source points on the M9 straps beneath each bump. The map fed each bump
on the one strap of its net nearest its site, while each 16 um pad covers two straps of its net (81 bumps) or three
(27). ``scripts/bump_map.py`` now feeds every strap of the bump's net wholly beneath its pad at five points each, and
its check fails a bump that leaves one out: the former map fails it, as does the new bad case ``one_strap``. The two
ir trials above used the former map.

Sign-off
--------

See `signoff-top-12 <signoff-top-12.rst>`_ (eco5c) and `signoff-top-13 <signoff-top-13.rst>`_ (eco5s, the layout of
record).
