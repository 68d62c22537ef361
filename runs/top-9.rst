top-9: two clock branches and hold at both corners (stopped at global routing)
================================================================================

The top was rebuilt from synthesis (``make top-route``, 8 threads) on commit 2e60f28, with the fixes that top-8 called
for: hold after the tree with both corners in one session, a second clock branch for the port registers away from
the west end and for each chain's last flop, each chain ending beside its scan_out port, and no setup check from
scan_in in functional mode. It was stopped during global routing because the second branch had taken registers that
must not leave their clock gates.

The tree stage's report (``make top-report`` on a copy of the tree database, slow corner) showed ``s_axi_awvalid`` to
``u_ctrl.u_slave.write_address[11]`` failing setup by 293.3 ps, with the register clocked by clk. That register, an AXI
flop, ended scan chain 15 and had been moved to the second branch, which hangs from the core clock below the clock
mux; on that branch it is no longer behind the divider's gate and would load at every core cycle. Among the other
chain ends, several return-buffer entries behind their entry gates had been moved as well, which drops the gate's
enable. Either is a change of function, which a gate-level run would show and sign-off's rtl check would report
as a clock that differs from the RTL.

The branches now take only registers that reach the clock mux through tree buffers alone; a register behind any clock
gate stays on the tree, with a warning. A trial on top-7's tree database then moved 352 west-end registers and 9
others (the gated and AXI chain ends left out) and put both branch means within 3 ps of the mean of all registers.
