top-16: colugo_fib with the mux fixed and the lean tree, to detailed routing; stopped with its machine
=====================================================================================================

``make top-final TOP_CORES=14`` at commit 44b089d, with synthesis to placement kept from top-15 (constraints of
commit 822f125, the slew limit on every pin). The tree stage ran five times (below); global routing and its repair
ran; detailed routing was in its later iterations (3,258 violations at 30% of an iteration, 22 GB) when the machine
was shut down. Its build folder and logs went with the machine, so the figures below are the ones read off the logs
during the run and written down then; none can be read again. top-17 is the same flow from an empty build folder.

Tree stage attempts
-------------------

1. Mux marked do-not-touch (top-15's commit): the tree builder stopped with ODB-0370 when it buffered clk at the
   mux's input. Do-not-touch dropped.
2. Mux PLACED at the spine: the copy of the mux (top-15, attempt 3) was made again; partitions at 1,144 to
   1,162 ps. Stopped. Its cause, read in the tree builder's source: ``TritonCTS::cloneClockGaters`` splits a clock
   gate's sinks at Steiner edges longer than the maximum wirelength and places each copy at its cluster's centre;
   it skips fixed drivers. The mux is now FIRM, and no copy is made.
3. Mux FIRM: no copy, partitions at 609 ps, but ``check_placement`` failed with DPL-0004 (the mux not on a row).
   ``pre_cts.tcl`` now puts it on the lowest row segment above the spine's floor that spans the clk pin's x, on that
   row's site grid, stepping east past fixed cells.
4. Default tree (root delay chain kept): ran into repair; stopped for the lean tree below.
5. Lean tree, now the default: the tree builder's root delay chain out, a BUFx12 root buffer beside the mux, the
   scan_clk port buffer sized to BUFx12, and each partition's clk pin on a BUFx12 repeater chain of its own from the
   root (``skew_bank_*``, one buffer every 90 um along its Manhattan path).

Figures of attempt 5 (slow corner, placement estimate)
------------------------------------------------------

- Before the balance: registers at 785.3 to 939.5 ps (mean 872.5), partitions at 609.0 ps, offset 263.4 ps. Eleven
  delay buffers taken off the root; 90 gates moved, 16 macro-tree buffers removed; the partition chains used 30
  repeaters and removed 20 macro buffers (the longest, to ``u_bank3``, 504 um with 6 buffers).
- Registers' target 688.4 ps, latest partition with offset 732.4 ps, so the target was 732.4 ps; after the first pass
  registers at 720.3 to 748.7 ps (mean 734.1, 364 delay buffers), partition pins 460.7 to 482.5 ps; port tree west
  737.3 to 753.0 ps (mean 742.3), far 755.5 to 768.3 ps against a mean of 744.1.
- Trial against the default tree on the same raw tree (own sessions, after the port tree and detailed placement):
  setup WNS -68.6 against -94.8 ps, TNS -1.53 against -4.50 ns, worst lookup input window (setup plus hold) +3.3 ps
  (``req1_valid``) against -14.7 ps, 0 of 298 lookup inputs negative against 2, port registers' mean 747.7 against
  975.8 ps.
- Repair after the tree: setup -54.7 ps, hold -118.8 ps (SS); hold buffers 4,143 in the tree stage, 511 in the
  two-corner hold session (which starts at -186.9 ps fast, -99.8 ps slow), 12 in the slow session.

Global route
------------

The first attempt stopped with EST-0104 (inconsistent parasitics state) in ``repair_design`` after the branch trims;
``global_route.tcl`` now estimates placement parasitics and then global-route parasitics after both trims. A branch
more than 8 ps early gets a BUFx2 ahead of its root; a branch more than 8 ps late is tapped one tree level higher.

- Before repair: setup -234.5 ps, TNS -87.2 ns (hold buffers on the response concentrator's read pointer paths and
  launch-to-capture skew on global-route parasitics); overflow 0; wirelength 1,940,582 um.
- Clock groups before the trims: register tree 714.2 to 843.2 ps (mean 768.3), west ports 756.0, far ports 826.1
  (58 ps late), AXI 787.5 to 824.5. Trims: west one delay (773.7 ps); far tapped one level higher (748.0 ps), then
  one delay (765.9 against 762.6).
- Repair: 1,460 buffers in 1,055 nets (design repair); setup repair ended at -15.4 ps (``scan_out[4]``); hold repair
  started at -104.75 ps (723 endpoints, lookup inputs), 709 hold buffers.
- After repair: setup WNS -23.7 ps, TNS -53 ps, hold -17.3 ps (SS); design area 202,826 um2, 72%. Groups after:
  register tree 704.8 to 837.9 ps (mean 753.8), west 764.1, far 756.2, AXI 786.3.

Against top-14 at the same point (global route after repair): setup -233.9 ps / -0.53 ns, hold -132.1 ps (SS).

Open
----

The register tree balanced to 29 ps on placement estimates spreads to 133 ps on global-route parasitics; the flow
does not balance it again there.
