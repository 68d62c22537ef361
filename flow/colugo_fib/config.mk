export DESIGN_NAME = colugo_fib
export PLATFORM = asap7

WORK_HOME ?= build/colugo_fib
FLOW_VARIANT ?= base
TOP_OBJECTS = $(WORK_HOME)/objects/asap7/colugo_fib/$(FLOW_VARIANT)
BANK_VIEWS ?= build/fib_bank/results/asap7/fib_bank/base

# synthesis, the banks by their placed views, so neither the bank RTL nor its SRAM wrapper is read
export VERILOG_FILES = rtl/fib_pkg.sv rtl/fib_hash_pkg.sv \
	$(filter-out rtl/common/fib_sram.sv,$(sort $(wildcard rtl/common/*.sv))) $(sort $(wildcard rtl/top/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = constraints/colugo_fib.sdc
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ADDER_MAP_FILE =
# -nofsm keeps each state register's encoding and names as the RTL has them, for the comparison with the RTL.
# -nordff keeps registers out of the read ports of the memories that Yosys infers from case statements (proc_rom):
# merged into one, the AXI write address register became an unnamed flop holding the decoded address (_67408_ of
# top-12), which the comparison with the RTL could not pair, so that 376 AXI registers failed it (sign-off run
# signoff-top-3); four bits of the engine's path register went the same way. With it every flop keeps its RTL name.
export SYNTH_ARGS = -noabc -nofsm -nordff
export ADDITIONAL_LEFS = $(BANK_VIEWS)/fib_bank.lef
export ADDITIONAL_LIBS = $(BANK_VIEWS)/fib_bank_slow.lib
export ADDITIONAL_GDS = $(BANK_VIEWS)/6_final.gds

# timing corners, each with the bank view of its own corner
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(BANK_VIEWS)/fib_bank_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(BANK_VIEWS)/fib_bank_fast.lib
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 15

# floorplan
-include $(TOP_OBJECTS)/floorplan.mk
export FLOORPLAN_NUMBERS = $(TOP_OBJECTS)/floorplan.tcl
export FOOTPRINT_TCL = flow/colugo_fib/pins.tcl
export MACRO_PLACEMENT_TCL = flow/colugo_fib/banks.tcl
export MACRO_ROWS_HALO_X = 1.08
# rows start one row beyond the grid's halo round the partitions: a rail on the halo's edge gets almost no via to
# the M5 straps (19 against 505 on the other rails), which left the first spine row above each lower partition and
# the last below each upper one fed along their rails (VSS 25.6% at the workload, run top-7)
export MACRO_ROWS_HALO_Y = 1.35
export POST_FLOORPLAN_TCL = flow/scan_swap.tcl
export PDN_TCL = flow/colugo_fib/grid.tcl
# M8 straps over the partitions, and their stacked vias narrowed to the M7 width limit with added cuts (see the script)
export POST_PDN_TCL = flow/colugo_fib/grid_post.tcl

# placement
export PLACE_DENSITY = 0.55
# nets that repair fixes end 40% under the slew limit, because routed wires are slower than the estimates: without a
# margin 166 pins of the routed top went over the limit at SS (run signoff-top-2), with 20% still 76 (signoff-top-3),
# the worst 533 ps against 320 ps, a BUFx3 driving three loads 125 um by 94 um apart
export SLEW_MARGIN = 40
export POST_GLOBAL_PLACE_TCL = flow/colugo_fib/scan_stitch.tcl
export SCAN_BUFFER = BUFx2_ASAP7_75t_$(PRIMARY_VT_TAG)
export POST_RESIZE_TCL = flow/repair_setup.tcl

# clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC = constraints/colugo_fib.sdc
export PRE_CTS_TCL = flow/colugo_fib/pre_cts.tcl
# the tree builder balances the partitions' clock pins with the insertion delay that their timing views give
# SLVT, since the lookup inputs lose a tenth of the clock latency to each side of their window (see skew_balance.tcl)
export CTS_BUF_LIST = BUFx12_ASAP7_75t_SL
export CTS_CLUSTER_SIZE = 20
export CTS_CLUSTER_DIAMETER = 25
export POST_CTS_TCL = flow/colugo_fib/post_cts.tcl

# routing
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# final report
export PRE_FINAL_REPORT_TCL = flow/colugo_fib/pre_final.tcl
