top-15: colugo_fib rebuilt from synthesis with the slew limit on every pin, stopped at the tree stage
======================================================================================================

``make top-final TOP_CORES=14`` started from synthesis with the constraints of commit 822f125 (the kit's 320 ps slew
limit on every pin) and the tree stage changes below. Synthesis, floorplan and placement ran (09:24 to 09:38 UTC); the
tree stage failed four times and the run was stopped at 14:17 during the tree stage's hold repair, before global
routing. No figure of this run replaces top-14's.

Why the tree stage changed
--------------------------

Read in signoff-top-5 (top-14, SS, extracted): at the lookup input ``req1_dst[98]`` setup is +133.4 ps and hold
-129.8 ps on the same endpoint, so no delay on the input path meets both. The input delay counts from a reference
register (early 879 ps, late 1,014 ps) and the capturing port register arrives at 891 ps early and 1,016 ps late;
the two spreads (135 and 125 ps, about 13% of the latency each) take the whole window left by the 613 ps budget,
the uncertainties and the flop's 22.5 ps setup and 6.9 ps hold. The outputs keep about 215 ps between setup and hold
(``rsp0_tag``: +102.6 and +114.8 ps). The window widens by about 27 ps for each 100 ps of latency taken out. Of
top-14's latency at SS, the clk port and the mux took 130 ps (the AO22x2 drove the 130 um wire to the macro tree's
root with 148 ps of slew, and the first buffer on it took 67 ps), the tree builder's eleven delaybuf buffers at the
register tree's root about 230 ps, and the balance's four skew_delay buffers at the macro tree's root 133 ps. In
shift the scan_clk port buffer (BUFx2) drives 200 um to the mux, and the lookup inputs' hold is 27 ps worse.

Attempts
--------

1. With ``skew_balance.tcl`` taking the root's delaybuf chain out (offset kept from before), a BUFx12 beside the mux
   driving the root net, the scan_clk port buffer sized to BUFx12, and the target no earlier than the latest
   partition with its offset: the walk from the mux found 6 of 8 partitions, no clock gate found a register tree net
   early enough, and ``::skew::isolate`` failed on a net name used twice (its counter was local to each level of
   its recursion; top-14 needed one such buffer, this tree two).
2. Global placement had put the clock mux at the die's south edge between ``u_bank5`` and ``u_bank6``, 110 um from
   the spine; ``pre_cts.tcl`` now places it at the spine's south edge above the clk pin. Same result: the tree stage
   reads ``Clock net "clk" has 2 sinks`` and builds ``clonenet_1_core_clk`` (2 partitions) and
   ``clonenet_1_core_clk_regs`` (6 registers) apart.
3. A guard now stops the stage when the walk does not reach every partition, and the database is written to
   ``4_1_balance_error.odb``: the second tree hangs on ``clone_1_u_clocks.u_clock_mux.u_mux``, a copy of the mux in
   the spine's east half, fed through a small tree that the tree builder built on the clk port's net. Read on the
   placed database in a session of its own (same libraries, constraints, ``pre_cts.tcl`` and the clock inverter
   repair), the clk net has one load and no copy exists; the flow's tree stage session makes it. Where it comes from
   is not found.
4. ``::skew::unclone_mux`` moves the copy's loads onto the mux's net and removes the copy and the 15 buffers that fed
   only it. The walk then found all 8 partitions: registers at 1,105.8 to 1,407.0 ps (mean 1,180.5 ps, placement
   estimate, slow corner), partitions at 983.6 ps, offset 196.9 ps. With the root chain out (19 buffers) and the
   root buffer in: 723.9 to 1,050.2 ps, mean 919.2 ps. No clock gate then found a register tree net early enough
   (90 warnings), so all stayed on the macro tree, which top-14's structure does not do; the hold repair found 4,762
   endpoints and the run was stopped.

What the commit keeps
---------------------

The root chain's removal, the root buffer and the scan_clk buffer's size are behind ``SKEW_ROOT=1`` (off by
default). In the default flow: the mux placed at the spine's south edge and marked do-not-touch before the tree, the
copy's removal, the partition guard, the isolate counter and the failure trace. The default flow has not been run
past the tree stage at this commit.
