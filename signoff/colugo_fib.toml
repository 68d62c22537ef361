include = ["signoff/colugo_fib.limits.toml", "signoff/colugo_fib.bumps.toml"]
design = "design.json"
patience = 4

# the flow's results; -D results=FOLDER judges a kept copy of an earlier run
[vars]
results = "build/colugo_fib/results/asap7/colugo_fib/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fib_bank"
lef = "build/fib_bank/results/asap7/fib_bank/base/fib_bank.lef"
gds = "build/fib_bank/results/asap7/fib_bank/base/6_final.gds"
lib = { slow = "build/fib_bank/results/asap7/fib_bank/base/fib_bank_slow.lib", typical = "build/fib_bank/results/asap7/fib_bank/base/fib_bank_typical.lib", fast = "build/fib_bank/results/asap7/fib_bank/base/fib_bank_fast.lib" }
report = "build/signoff/fib_bank/report.json"

[[mode]]
name = "func"
sdc = ["constraints/colugo_fib.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/colugo_fib_shift.sdc"]

# the AXI clock phase, for the master's clock gate, timed like the lookup ports against clk
[[timing.port]]
name = ["axi_clk_phase"]
modes = ["func"]
output_ns = [0.0, 0.613]

# in shift every port is timed against scan_clk at 40%
[[timing.port]]
name = ["req*", "rsp*", "s_axi_*", "axi_clk_phase"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched by location after global placement"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "every register is a 32-bit word, so the byte offset within a word is ignored as the interface specification states"

# each reset pin passes two flops without asynchronous clear in its own domain, and reaches nothing else
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clocks.u_core_reset_sync.stage1_q"]
reason = "rst_n is asynchronous at the pin; its two-flop synchronizer in the core domain drives all core logic"

[[crossing]]
scheme = "reset"
from = ["s_axi_aresetn"]
to = ["u_clocks.u_axi_reset_sync.stage1_q"]
reason = "s_axi_aresetn is asynchronous at the pin; its two-flop synchronizer, clocked by axi_clk, drives all AXI logic"

[[allow]]
what = "latch"
names = ["scan_lockup_15"]
reason = "the DLLx1 lockup latch where chain 15 passes from the core flops to the AXI flops, as the scan plan requires"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY (00) and SLVERR (10), as the interface specification states, so bit 0 of each response is always 0"

# ECC_UNCORRECTABLE keeping 15 bits of its sum below saturation: the ecc run's counter range reads it at 36,000 and
# at saturation
[[fault]]
patch = "tests/cases/faults/ecc_uncorrectable_bit15.patch"
fails = "bench:run/test=ecc"
