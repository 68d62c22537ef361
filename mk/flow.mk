# The flow's own steps run one after another (-j1) even where this make runs with -j, since the flow's goals on one
# command line depend on each other through their files only.
ORFS_MAKE = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile

# the platform sets its own list, and only a command-line value wins over it
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

BANK_VARIANT ?= base
BANK_CORES ?= 8
BANK_WORK = build/fib_bank
BANK_RESULTS = $(BANK_WORK)/results/asap7/fib_bank/$(BANK_VARIANT)
BANK_OBJECTS = $(BANK_WORK)/objects/asap7/fib_bank/$(BANK_VARIANT)
BANK_LOGS = $(BANK_WORK)/logs/asap7/fib_bank/$(BANK_VARIANT)
BANK_STAMPS = $(BANK_WORK)/stamps/$(BANK_VARIANT)
BANK_FLOW = $(ORFS_MAKE) DESIGN_CONFIG=flow/fib_bank/config.mk WORK_HOME=$(BANK_WORK) FLOW_VARIANT=$(BANK_VARIANT) \
	NUM_CORES=$(BANK_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)' $(BANK_FLOW_ARGS)

BANK_SOURCES ?= $(sort $(wildcard rtl/bank/*.sv))
BANK_RTL = rtl/fib_pkg.sv rtl/fib_hash_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(BANK_SOURCES)
BANK_CONFIG = flow/fib_bank/config.mk constraints/fib_bank.sdc

# A stage runs again when the checksum of its inputs, its command and the stage before it differs from its stamp.
# File dates say nothing here, because every checkout lays the files anew. The thread count is left out of the
# checksum, so that a run at fewer threads reuses the stages before it.
# $(1) stamp, $(2) stamp of the stage before, $(3) input files, $(4) output that must exist, $(5) command
define checked_stage
	@mkdir -p $(dir $(1))
	@for file in $(2) $(3); do test -f $$file || { echo "missing $$file"; exit 1; }; done
	@sum=$$( { echo '$(subst ','\'',$(filter-out NUM_CORES=%,$(5)))'; sha256sum $(2) $(3); } | sha256sum | cut -c1-64 ); \
	if [ -f $(1) ] && [ -f $(4) ] && [ "$$sum" = "$$(cat $(1))" ]; then \
	  echo "$(notdir $(1)): inputs unchanged, $(4) kept"; \
	else \
	  rm -f $(1) && $(5) && test -f $(4) && echo $$sum > $(1); \
	fi
endef

.PHONY: bank-synth bank-floorplan bank-gp bank-place bank-cts bank-route bank-eco bank-final bank-views ci-place bank-check bank-report

bank-synth:
	$(call checked_stage,$(BANK_STAMPS)/synth,,$(BANK_RTL) $(BANK_CONFIG),$(BANK_RESULTS)/1_synth.odb,\
	  $(BANK_FLOW) BANK_SOURCES='$(BANK_SOURCES)' do-yosys-canonicalize do-yosys do-1_synth)

bank-floorplan: bank-synth
	$(call checked_stage,$(BANK_STAMPS)/floorplan,$(BANK_STAMPS)/synth,\
	  $(BANK_CONFIG) flow/floorplan.py flow/fib_bank/pins.tcl flow/fib_bank/srams.tcl flow/fib_bank/grid.tcl flow/fib_bank/post_floorplan.tcl \
	  flow/scan_swap.tcl,$(BANK_RESULTS)/2_floorplan.odb,\
	  mkdir -p $(BANK_OBJECTS) && openroad -python flow/floorplan.py --odb $(BANK_RESULTS)/1_synth.odb \
	    --out-dir $(BANK_OBJECTS) $(BANK_PLAN_ARGS) && \
	  $(BANK_FLOW) BANK_SOURCES='$(BANK_SOURCES)' do-floorplan)

bank-gp: bank-floorplan
	$(call checked_stage,$(BANK_STAMPS)/gp,$(BANK_STAMPS)/floorplan,$(BANK_CONFIG) flow/scan_stitch.tcl,\
	  $(BANK_RESULTS)/3_3_place_gp.odb,\
	  $(BANK_FLOW) BANK_SOURCES='$(BANK_SOURCES)' do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)

bank-place: bank-gp
	$(call checked_stage,$(BANK_STAMPS)/place,$(BANK_STAMPS)/gp,$(BANK_CONFIG) flow/repair_setup.tcl,\
	  $(BANK_RESULTS)/3_place.odb,\
	  $(BANK_FLOW) BANK_SOURCES='$(BANK_SOURCES)' do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)

bank-cts: bank-place
	$(call checked_stage,$(BANK_STAMPS)/cts,$(BANK_STAMPS)/place,$(BANK_CONFIG) flow/fib_bank/pre_cts.tcl flow/post_cts.tcl,\
	  $(BANK_RESULTS)/4_cts.odb,\
	  $(BANK_FLOW) BANK_SOURCES='$(BANK_SOURCES)' do-cts)

bank-route: bank-cts
	$(call checked_stage,$(BANK_STAMPS)/route,$(BANK_STAMPS)/cts,$(BANK_CONFIG),$(BANK_RESULTS)/5_route.odb,\
	  $(BANK_FLOW) BANK_SOURCES='$(BANK_SOURCES)' do-route)

# repair round on the routed partition with its wires extracted: the slew limit, which routed wires can break after
# the estimates of global routing met it
ECO_SLEW_MARGIN ?= 10
bank-eco: bank-route
	$(call checked_stage,$(BANK_STAMPS)/eco,$(BANK_STAMPS)/route,$(BANK_CONFIG) flow/eco_find.tcl flow/eco_repair.tcl,\
	  $(BANK_RESULTS)/5_route.odb,\
	  $(BANK_FLOW) BANK_SOURCES='$(BANK_SOURCES)' ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) CORNERS=slow run \
	    RUN_SCRIPT=flow/eco_find.tcl RUN_LOG_NAME_STEM=5_4_eco_find && \
	  grep -q '^eco_find: [0-9]* drivers' $(BANK_LOGS)/5_4_eco_find.log && \
	  $(BANK_FLOW) BANK_SOURCES='$(BANK_SOURCES)' ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) run RUN_SCRIPT=flow/eco_repair.tcl \
	    RUN_LOG_NAME_STEM=5_4_eco && grep -q '^eco: written 5_route.odb' $(BANK_LOGS)/5_4_eco.log)

bank-final: bank-eco
	$(call checked_stage,$(BANK_STAMPS)/final,$(BANK_STAMPS)/eco,$(BANK_CONFIG),$(BANK_RESULTS)/6_final.odb,\
	  $(BANK_FLOW) BANK_SOURCES='$(BANK_SOURCES)' do-finish do-gds)

# timing views and abstract of the bank for the top, one session for each corner so that neither view takes the
# other's clock-to-output. Sign-off's views come from the routed bank; CI takes them from the tree
# (BANK_VIEW_SOURCE=4_cts), whose clock latency is somewhat longer than the routed bank's.
BANK_VIEW_SOURCE ?= 6_final
BANK_VIEW_STAGE = $(if $(filter 4_cts,$(BANK_VIEW_SOURCE)),cts,final)
bank-views: bank-$(BANK_VIEW_STAGE)
	$(call checked_stage,$(BANK_STAMPS)/views,$(BANK_STAMPS)/$(BANK_VIEW_STAGE),$(BANK_CONFIG) flow/write_views.tcl,\
	  $(BANK_RESULTS)/fib_bank_typical.lib,\
	  rm -f $(BANK_RESULTS)/fib_bank.lef $(BANK_RESULTS)/fib_bank_*.lib && \
	  for corner in slow fast typical; do \
	    $(BANK_FLOW) BANK_SOURCES='$(BANK_SOURCES)' ABSTRACT_SOURCE=$(BANK_VIEW_SOURCE) CORNERS=$$corner \
	      run RUN_SCRIPT=flow/write_views.tcl RUN_LOG_NAME_STEM=views_$$corner || exit 1; \
	    grep -q "^write_views: fib_bank_$$corner.lib written" $(BANK_LOGS)/views_$$corner.log || exit 1; \
	  done)

# placement checks of CI, on the database after global placement
ci-place: bank-gp
	$(BANK_FLOW) BANK_SOURCES='$(BANK_SOURCES)' run RUN_SCRIPT=flow/ci_place.tcl RUN_LOG_NAME_STEM=ci_place
	grep -q '^ci_place: pass' $(BANK_LOGS)/ci_place.log
	openroad -python scripts/check_floorplan.py --odb $(BANK_RESULTS)/3_3_place_gp.odb --unlegalized \
	  --plan $(BANK_OBJECTS)/floorplan.json --config flow/fib_bank/config.mk --grid flow/fib_bank/grid.tcl

bank-check:
	openroad -python scripts/check_floorplan.py --odb $(BANK_RESULTS)/3_place.odb \
	  --plan $(BANK_OBJECTS)/floorplan.json --config flow/fib_bank/config.mk --grid flow/fib_bank/grid.tcl

# timing after a stage, grouped by register pair: make bank-report BANK_STAGE=3_place
BANK_STAGE ?= 3_place
bank-report:
	$(BANK_FLOW) BANK_SOURCES='$(BANK_SOURCES)' REPORT_STAGE=$(BANK_STAGE) run RUN_SCRIPT=flow/report_timing.tcl \
	  RUN_LOG_NAME_STEM=report_$(BANK_STAGE)

TOP_VARIANT ?= base
TOP_CORES ?= 8
TOP_WORK = build/colugo_fib
TOP_RESULTS = $(TOP_WORK)/results/asap7/colugo_fib/$(TOP_VARIANT)
TOP_OBJECTS = $(TOP_WORK)/objects/asap7/colugo_fib/$(TOP_VARIANT)
TOP_STAMPS = $(TOP_WORK)/stamps/$(TOP_VARIANT)
TOP_FLOW = $(ORFS_MAKE) DESIGN_CONFIG=flow/colugo_fib/config.mk WORK_HOME=$(TOP_WORK) FLOW_VARIANT=$(TOP_VARIANT) \
	NUM_CORES=$(TOP_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)' $(TOP_FLOW_ARGS)
TOP_RTL = rtl/fib_pkg.sv rtl/fib_hash_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*.sv)) \
	$(BANK_RTL)
TOP_CONFIG = flow/colugo_fib/config.mk constraints/colugo_fib.sdc
BANK_VIEWS = $(BANK_RESULTS)/fib_bank.lef $(BANK_RESULTS)/fib_bank_slow.lib $(BANK_RESULTS)/fib_bank_fast.lib

.PHONY: top-picture top-port-tree-trial top-synth top-floorplan top-gp top-place top-cts top-grt top-grt-hold top-route top-final top-views handoff top-report bank-picture

top-synth: bank-views
	$(call checked_stage,$(TOP_STAMPS)/synth,,$(TOP_RTL) $(TOP_CONFIG) $(BANK_VIEWS),$(TOP_RESULTS)/1_synth.odb,\
	  $(TOP_FLOW) do-yosys-canonicalize do-yosys do-1_synth)

top-floorplan: top-synth
	$(call checked_stage,$(TOP_STAMPS)/floorplan,$(TOP_STAMPS)/synth,\
	  $(TOP_CONFIG) flow/floorplan.py flow/colugo_fib/pins.tcl flow/colugo_fib/banks.tcl flow/colugo_fib/grid.tcl \
	  flow/colugo_fib/grid_straps.tcl flow/colugo_fib/grid_post.tcl flow/colugo_fib/grid_m8.tcl flow/colugo_fib/stack_vias.tcl \
	  flow/colugo_fib/stack_cuts.tcl flow/scan_swap.tcl,$(TOP_RESULTS)/2_floorplan.odb,\
	  mkdir -p $(TOP_OBJECTS) && openroad -python flow/floorplan.py --level colugo_fib \
	    --odb $(TOP_RESULTS)/1_synth.odb --out-dir $(TOP_OBJECTS) $(TOP_PLAN_ARGS) && \
	  $(TOP_FLOW) do-floorplan)

top-gp: top-floorplan
	$(call checked_stage,$(TOP_STAMPS)/gp,$(TOP_STAMPS)/floorplan,$(TOP_CONFIG) flow/colugo_fib/scan_stitch.tcl,\
	  $(TOP_RESULTS)/3_3_place_gp.odb,\
	  $(TOP_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)

top-place: top-gp
	$(call checked_stage,$(TOP_STAMPS)/place,$(TOP_STAMPS)/gp,$(TOP_CONFIG) flow/repair_setup.tcl,\
	  $(TOP_RESULTS)/3_place.odb,\
	  $(TOP_FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)

# From the tree on, the top is repaired at the slow corner in the flow's own stages, and hold in a stage of its own
# (see flow/colugo_fib/hold.tcl), because a session with both corners gives axi_clk a latency that mixes them.
TOP_LATE = CORNERS=slow
top-cts: top-place
	$(call checked_stage,$(TOP_STAMPS)/cts,$(TOP_STAMPS)/place,$(TOP_CONFIG) flow/colugo_fib/pre_cts.tcl flow/post_cts.tcl \
	  flow/colugo_fib/post_cts.tcl flow/colugo_fib/skew_balance.tcl flow/colugo_fib/port_tree.tcl flow/colugo_fib/hold.tcl,$(TOP_RESULTS)/4_cts.odb,\
	  $(TOP_FLOW) $(TOP_LATE) do-cts && \
	  $(TOP_FLOW) CORNERS='slow fast' run RUN_SCRIPT=flow/colugo_fib/hold.tcl RUN_LOG_NAME_STEM=4_2_hold && \
	  grep -q '^hold: written 4_cts.odb at slow fast' $(TOP_WORK)/logs/asap7/colugo_fib/$(TOP_VARIANT)/4_2_hold.log && \
	  $(TOP_FLOW) CORNERS=slow run RUN_SCRIPT=flow/colugo_fib/hold.tcl RUN_LOG_NAME_STEM=4_3_hold_slow && \
	  grep -q '^hold: written 4_cts.odb at slow' $(TOP_WORK)/logs/asap7/colugo_fib/$(TOP_VARIANT)/4_3_hold_slow.log)

# global route and repair on its parasitics, judged before detailed routing starts
# The top's own script sets the global router's layer range so that M7 over the partitions counts (see the script).
top-grt: top-cts
	$(call checked_stage,$(TOP_STAMPS)/grt,$(TOP_STAMPS)/cts,$(TOP_CONFIG) flow/colugo_fib/global_route.tcl flow/colugo_fib/clock_groups.tcl \
	  flow/colugo_fib/skew_routed.tcl flow/colugo_fib/skew_balance.tcl,\
	  $(TOP_RESULTS)/5_1_grt.odb,\
	  $(TOP_FLOW) $(TOP_LATE) run RUN_SCRIPT=flow/colugo_fib/global_route.tcl RUN_LOG_NAME_STEM=5_1_grt && \
	  grep -q '^global_route: written 5_1_grt.odb' $(TOP_WORK)/logs/asap7/colugo_fib/$(TOP_VARIANT)/5_1_grt.log)

# Hold repair at both corners on the global routes (flow/colugo_fib/hold_routed.tcl), from a copy of the global route
# stage's result that is taken again whenever that stage has run again, so that this stage gives the same result each
# time it runs. It writes 5_1_grt.odb, which detailed routing reads, and puts the stage's constraints back.
top-grt-hold: top-grt
	$(call checked_stage,$(TOP_STAMPS)/grt-hold,$(TOP_STAMPS)/grt,$(TOP_CONFIG) flow/colugo_fib/hold_routed.tcl,\
	  $(TOP_RESULTS)/5_1_grt_pre_hold.odb,\
	  results=$(TOP_RESULTS) && \
	  { cmp -s $(TOP_STAMPS)/grt $$results/5_1_grt_pre_hold.stamp || \
	    { cp $$results/5_1_grt.odb $$results/5_1_grt_pre_hold.odb && \
	      cp $$results/5_1_grt.sdc $$results/5_1_grt_pre_hold.sdc && \
	      cp $(TOP_STAMPS)/grt $$results/5_1_grt_pre_hold.stamp; }; } && \
	  $(TOP_FLOW) CORNERS='slow fast' run RUN_SCRIPT=flow/colugo_fib/hold_routed.tcl RUN_LOG_NAME_STEM=5_1_grt_hold && \
	  grep -q '^hold_routed: written 5_1_grt.odb' $(TOP_WORK)/logs/asap7/colugo_fib/$(TOP_VARIANT)/5_1_grt_hold.log && \
	  cp $$results/5_1_grt_pre_hold.sdc $$results/5_1_grt.sdc)

top-route: top-grt-hold
	$(call checked_stage,$(TOP_STAMPS)/route,$(TOP_STAMPS)/grt-hold,$(TOP_CONFIG),$(TOP_RESULTS)/5_route.odb,\
	  $(TOP_FLOW) $(TOP_LATE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

# Repair round of the routed top, in the chain to GDS (flow/colugo_fib/eco.tcl): flavour swaps for setup, delay cells
# for hold, slew repair of named nets and a second driver for a named clock net, from the table that
# scripts/eco_targets.py wrote from a sign-off run (make eco-targets). It reads 5_3_fillcell.odb and writes
# 5_4_eco_placed.odb, so that it runs again from the same database whenever its inputs change.
ECO_TARGETS = flow/colugo_fib/eco_targets.tsv
ECO_SETUP_MARGIN ?= 8
TOP_ECO_SLEW_MARGIN ?= 30
.PHONY: top-eco-place top-eco eco-targets
top-eco-place: top-route
	$(call checked_stage,$(TOP_STAMPS)/eco-place,$(TOP_STAMPS)/route,$(TOP_CONFIG) flow/colugo_fib/eco_extract.tcl \
	  flow/colugo_fib/eco.tcl flow/colugo_fib/eco_near.tcl $(ECO_TARGETS),$(TOP_RESULTS)/5_4_eco_placed.odb,\
	  $(TOP_FLOW) $(TOP_LATE) run RUN_SCRIPT=flow/colugo_fib/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract && \
	  grep -q '^eco_extract: written' $(TOP_WORK)/logs/asap7/colugo_fib/$(TOP_VARIANT)/5_4_eco_extract.log && \
	  $(TOP_FLOW) $(TOP_LATE) ECO_TARGETS=$(ECO_TARGETS) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	    ECO_SLEW_MARGIN=$(TOP_ECO_SLEW_MARGIN) run RUN_SCRIPT=flow/colugo_fib/eco.tcl RUN_LOG_NAME_STEM=5_4_eco && \
	  grep -q '^eco: written 5_4_eco_placed.odb' $(TOP_WORK)/logs/asap7/colugo_fib/$(TOP_VARIANT)/5_4_eco.log)

# Detailed routing of the repaired placement in a session of its own (flow/colugo_fib/eco_route.tcl), so that a
# routing that stops restarts from 5_4_eco_placed.odb. ECO_ROUTE = full routes every signal net again from the
# guides (the default, see the script's head), changed only the changed cells' nets.
ECO_ROUTE ?= full
top-eco: top-eco-place
	$(call checked_stage,$(TOP_STAMPS)/eco,$(TOP_STAMPS)/eco-place,flow/colugo_fib/eco_route.tcl \
	  flow/colugo_fib/eco_near.tcl,$(TOP_RESULTS)/5_route.odb,\
	  $(TOP_FLOW) $(TOP_LATE) ECO_ROUTE=$(ECO_ROUTE) run RUN_SCRIPT=flow/colugo_fib/eco_route.tcl \
	    RUN_LOG_NAME_STEM=5_4_eco_route && \
	  grep -q '^eco_route: written 5_route.odb' $(TOP_WORK)/logs/asap7/colugo_fib/$(TOP_VARIANT)/5_4_eco_route.log)

# Second repair round, in the flow variant eco2, in the chain to GDS (TOP_ROUND below): its stage copies the first
# round's routed database (5_route.odb) in as 5_3_fillcell.odb and runs the same scripts on it, from the table
# flow/colugo_fib/eco_targets_2.tsv, so that the first round's stages and their stamps stay as they are. After
# eco.tcl, flow/colugo_fib/scan_out_repeat.tcl puts a repeater chain on each scan output net whose buffer stands far
# from its port, and on long nets over the slew limit (see its head). Its first form, which moved the buffers beside
# their ports (run top-20), routed clean but missed setup at SS by 240.6 ps on the scan outputs' functional budget
# (runs/top-20.rst); the committed form (run top-21) took sign-off's slew misses from 27 pins to 7 and its hold misses
# at FF from 189 endpoints to 10 (signoff-top-9 against signoff-top-8).
ECO2_VARIANT = eco2
ECO2_RESULTS = $(TOP_WORK)/results/asap7/colugo_fib/$(ECO2_VARIANT)
ECO2_OBJECTS = $(TOP_WORK)/objects/asap7/colugo_fib/$(ECO2_VARIANT)
ECO2_LOGS = $(TOP_WORK)/logs/asap7/colugo_fib/$(ECO2_VARIANT)
ECO2_FLOW = $(ORFS_MAKE) DESIGN_CONFIG=flow/colugo_fib/config.mk WORK_HOME=$(TOP_WORK) FLOW_VARIANT=$(ECO2_VARIANT) \
	NUM_CORES=$(TOP_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)' $(TOP_FLOW_ARGS)
ECO2_TARGETS = flow/colugo_fib/eco_targets_2.tsv
# scan output nets whose buffer stands further than this from the port get repeaters, one at most this far apart
# along the spine, of this cell (see flow/colugo_fib/scan_out_repeat.tcl); signoff-top-8 read scan_out[12] and [14]
# over the slew limit at 225 and 250 um from their ports, and none of those nearer than 200 um
ECO_SCAN_OUT_DISTANCE ?= 200
ECO_SCAN_OUT_SPACING ?= 100
ECO_SCAN_OUT_CELL ?= BUFx4f_ASAP7_75t_L
# two-pin nets whose load reads over this on the global routes' estimates get repeaters in the same script
ECO_REPEAT_SLEW ?= 290
# every signal net is routed again from the guides, as in the first round (see flow/colugo_fib/eco_route.tcl): routing
# only the changed nets took as long a pass on top-18, and stopped with DRT-1231
ECO2_ROUTE ?= full
# One repair round after the first: $(1) the round's variant (and stamp name), $(2) the stamp of the round before,
# $(3) its results, $(4) the round's results, $(5) its objects, $(6) its logs, $(7) its flow command, $(8) its table,
# $(9) the slew over which scan_out_repeat.tcl repeats long nets, $(10) grid_m8 for the M8 straps over the partitions,
# $(11) stack_vias for the partitions' stacked vias narrowed to the M7 width limit (flow/colugo_fib/stack_vias.tcl)
define repair_round_place
	$(call checked_stage,$(TOP_STAMPS)/$(1)-place,$(TOP_STAMPS)/$(2),$(TOP_CONFIG) flow/colugo_fib/eco_extract.tcl \
	  flow/colugo_fib/eco.tcl flow/colugo_fib/eco_near.tcl flow/colugo_fib/scan_out_repeat.tcl $(8) \
	  $(if $(10),flow/colugo_fib/grid_m8.tcl) $(if $(11),flow/colugo_fib/stack_vias.tcl),\
	  $(4)/5_4_eco_placed.odb,\
	  mkdir -p $(4) $(5) && cp $(3)/5_route.odb $(4)/5_3_fillcell.odb && \
	  cp $(3)/5_route.sdc $(4)/5_route.sdc && \
	  cp $(TOP_OBJECTS)/floorplan.mk $(TOP_OBJECTS)/floorplan.tcl $(TOP_OBJECTS)/floorplan.json $(5)/ && \
	  $(7) $(TOP_LATE) run RUN_SCRIPT=flow/colugo_fib/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract && \
	  grep -q '^eco_extract: written' $(6)/5_4_eco_extract.log && \
	  $(7) $(TOP_LATE) ECO_TARGETS=$(8) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	    ECO_SLEW_MARGIN=$(TOP_ECO_SLEW_MARGIN) run RUN_SCRIPT=flow/colugo_fib/eco.tcl RUN_LOG_NAME_STEM=5_4_eco && \
	  grep -q '^eco: written 5_4_eco_placed.odb' $(6)/5_4_eco.log && \
	  $(7) $(TOP_LATE) ECO_SCAN_OUT_DISTANCE=$(ECO_SCAN_OUT_DISTANCE) ECO_SCAN_OUT_SPACING=$(ECO_SCAN_OUT_SPACING) \
	    ECO_SCAN_OUT_CELL=$(ECO_SCAN_OUT_CELL) ECO_REPEAT_SLEW=$(9) \
	    run RUN_SCRIPT=flow/colugo_fib/scan_out_repeat.tcl \
	    RUN_LOG_NAME_STEM=5_4_scan_out_repeat && \
	  grep -q '^scan_out_repeat: written 5_4_eco_placed.odb' $(6)/5_4_scan_out_repeat.log \
	  $(if $(10),&& $(7) $(TOP_LATE) run RUN_SCRIPT=flow/colugo_fib/grid_m8.tcl RUN_LOG_NAME_STEM=5_4_grid_m8 && \
	    grep -q '^grid_m8: written 5_4_eco_placed.odb' $(6)/5_4_grid_m8.log)$(if $(11),&& $(7) $(TOP_LATE) \
    run RUN_SCRIPT=flow/colugo_fib/stack_vias.tcl RUN_LOG_NAME_STEM=5_4_stack_vias && \
    grep -q '^stack_vias: written 5_4_eco_placed.odb' $(6)/5_4_stack_vias.log))
endef

# detailed routing of a round: $(1) the round, $(2) its results, $(3) its logs, $(4) its flow command, $(5) ECO_ROUTE
define repair_round_route
	$(call checked_stage,$(TOP_STAMPS)/$(1),$(TOP_STAMPS)/$(1)-place,flow/colugo_fib/eco_route.tcl \
	  flow/colugo_fib/eco_near.tcl,$(2)/5_route.odb,\
	  $(4) $(TOP_LATE) ECO_ROUTE=$(5) run RUN_SCRIPT=flow/colugo_fib/eco_route.tcl \
	    RUN_LOG_NAME_STEM=5_4_eco_route && \
	  grep -q '^eco_route: written 5_route.odb' $(3)/5_4_eco_route.log)
endef

.PHONY: top-eco2-place top-eco2 top-eco3-place top-eco3
top-eco2-place: top-eco
	$(call repair_round_place,eco2,eco,$(TOP_RESULTS),$(ECO2_RESULTS),$(ECO2_OBJECTS),$(ECO2_LOGS),$(ECO2_FLOW),$(ECO2_TARGETS),$(ECO_REPEAT_SLEW))

top-eco2: top-eco2-place
	$(call repair_round_route,eco2,$(ECO2_RESULTS),$(ECO2_LOGS),$(ECO2_FLOW),$(ECO2_ROUTE))

# Third repair round, in the flow variant eco3, on the second round's routed result, from a table of signoff-top-9
# (flow/colugo_fib/eco_targets_3.tsv: make eco-targets ECO_RUN=build/signoff/colugo_fib-9 ECO_RUN_NAME=signoff-top-9
# ECO_TABLE=flow/colugo_fib/eco_targets_3.tsv ECO_TABLE_ODB=$(ECO2_RESULTS)/5_route.odb ECO_HOLD_MARGIN=6; 11 hold
# rows, every miss with a fit, and 7 slew pins), with long nets repeated from 250 ps on the global routes' estimates:
# of the 7 pins over the slew limit in signoff-top-9, the three standard-cell ones read under 290 ps there and were
# left. Outside the chain to GDS until it has run (TOP_ROUND = 3 takes it); not run yet.
ECO3_VARIANT = eco3
ECO3_RESULTS = $(TOP_WORK)/results/asap7/colugo_fib/$(ECO3_VARIANT)
ECO3_OBJECTS = $(TOP_WORK)/objects/asap7/colugo_fib/$(ECO3_VARIANT)
ECO3_LOGS = $(TOP_WORK)/logs/asap7/colugo_fib/$(ECO3_VARIANT)
ECO3_FLOW = $(ORFS_MAKE) DESIGN_CONFIG=flow/colugo_fib/config.mk WORK_HOME=$(TOP_WORK) FLOW_VARIANT=$(ECO3_VARIANT) \
	NUM_CORES=$(TOP_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)' $(TOP_FLOW_ARGS)
ECO3_TARGETS = flow/colugo_fib/eco_targets_3.tsv
ECO3_REPEAT_SLEW ?= 250
top-eco3-place: top-eco2
	$(call repair_round_place,eco3,eco2,$(ECO2_RESULTS),$(ECO3_RESULTS),$(ECO3_OBJECTS),$(ECO3_LOGS),$(ECO3_FLOW),$(ECO3_TARGETS),$(ECO3_REPEAT_SLEW))

top-eco3: top-eco3-place
	$(call repair_round_route,eco3,$(ECO3_RESULTS),$(ECO3_LOGS),$(ECO3_FLOW),$(ECO2_ROUTE))

# Repair round of top-22, in the flow variant eco4, on the route stage's result: the second round's scripts from a
# table of signoff-top-10 (flow/colugo_fib/eco_targets_4.tsv: make eco-targets ECO_RUN=build/signoff/colugo_fib-10
# ECO_RUN_NAME=signoff-top-10 ECO_TABLE=flow/colugo_fib/eco_targets_4.tsv ECO_TABLE_ODB=$(TOP_RESULTS)/5_route.odb),
# then the M8 straps over the partitions (flow/colugo_fib/grid_m8.tcl), then a full detailed route.
ECO4_VARIANT = eco4
ECO4_RESULTS = $(TOP_WORK)/results/asap7/colugo_fib/$(ECO4_VARIANT)
ECO4_OBJECTS = $(TOP_WORK)/objects/asap7/colugo_fib/$(ECO4_VARIANT)
ECO4_LOGS = $(TOP_WORK)/logs/asap7/colugo_fib/$(ECO4_VARIANT)
ECO4_FLOW = $(ORFS_MAKE) DESIGN_CONFIG=flow/colugo_fib/config.mk WORK_HOME=$(TOP_WORK) FLOW_VARIANT=$(ECO4_VARIANT) \
	NUM_CORES=$(TOP_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)' $(TOP_FLOW_ARGS)
ECO4_TARGETS = flow/colugo_fib/eco_targets_4.tsv
.PHONY: top-eco4-place top-eco4
top-eco4-place: top-route
	$(call repair_round_place,eco4,route,$(TOP_RESULTS),$(ECO4_RESULTS),$(ECO4_OBJECTS),$(ECO4_LOGS),$(ECO4_FLOW),$(ECO4_TARGETS),$(ECO_REPEAT_SLEW),grid_m8)

top-eco4: top-eco4-place
	$(call repair_round_route,eco4,$(ECO4_RESULTS),$(ECO4_LOGS),$(ECO4_FLOW),$(ECO2_ROUTE))

# Repair round of top-23, in the flow variant eco5, on the fourth round's routed result (its M8 straps included):
# the second round's scripts from a table of signoff-top-11 (flow/colugo_fib/eco_targets_5.tsv: make eco-targets
# ECO_RUN=build/signoff/colugo_fib-11 ECO_RUN_NAME=signoff-top-11 ECO_TABLE=flow/colugo_fib/eco_targets_5.tsv
# ECO_TABLE_ODB=$(ECO4_RESULTS)/5_route.odb), then the partitions' stacked vias narrowed to the 640 nm width limit of
# M7 (flow/colugo_fib/stack_vias.tcl; drc run drc-top-23b read 1,348 markers of rule M7.W.2 on the old ones), then
# a full detailed route.
ECO5_VARIANT = eco5
ECO5_RESULTS = $(TOP_WORK)/results/asap7/colugo_fib/$(ECO5_VARIANT)
ECO5_OBJECTS = $(TOP_WORK)/objects/asap7/colugo_fib/$(ECO5_VARIANT)
ECO5_LOGS = $(TOP_WORK)/logs/asap7/colugo_fib/$(ECO5_VARIANT)
ECO5_FLOW = $(ORFS_MAKE) DESIGN_CONFIG=flow/colugo_fib/config.mk WORK_HOME=$(TOP_WORK) FLOW_VARIANT=$(ECO5_VARIANT) \
	NUM_CORES=$(TOP_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)' $(TOP_FLOW_ARGS)
ECO5_TARGETS = flow/colugo_fib/eco_targets_5.tsv
.PHONY: top-eco5-place top-eco5
top-eco5-place: top-eco4
	$(call repair_round_place,eco5,eco4,$(ECO4_RESULTS),$(ECO5_RESULTS),$(ECO5_OBJECTS),$(ECO5_LOGS),$(ECO5_FLOW),$(ECO5_TARGETS),$(ECO_REPEAT_SLEW),,stack_vias)

top-eco5: top-eco5-place
	$(call repair_round_route,eco5,$(ECO5_RESULTS),$(ECO5_LOGS),$(ECO5_FLOW),$(ECO2_ROUTE))

# The narrowed stacks of the fifth round with more cuts on M7 to M8 and M8 to M9 (flow/colugo_fib/stack_cuts.tcl),
# within the same M7 landings, on a copy of the round's routed database in the flow variant eco5c, which the final
# stage reads through the flavour swaps below: a copy of top-23 with the narrowed stacks alone read a static drop over
# the limit (see the script).
ECO5C_VARIANT = eco5c
ECO5C_RESULTS = $(TOP_WORK)/results/asap7/colugo_fib/$(ECO5C_VARIANT)
ECO5C_OBJECTS = $(TOP_WORK)/objects/asap7/colugo_fib/$(ECO5C_VARIANT)
ECO5C_LOGS = $(TOP_WORK)/logs/asap7/colugo_fib/$(ECO5C_VARIANT)
ECO5C_FLOW = $(ORFS_MAKE) DESIGN_CONFIG=flow/colugo_fib/config.mk WORK_HOME=$(TOP_WORK) FLOW_VARIANT=$(ECO5C_VARIANT) \
	NUM_CORES=$(TOP_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)' $(TOP_FLOW_ARGS)
.PHONY: top-eco5-cuts
top-eco5-cuts: top-eco5
	$(call checked_stage,$(TOP_STAMPS)/eco5-cuts,$(TOP_STAMPS)/eco5,$(TOP_CONFIG) flow/colugo_fib/stack_cuts.tcl,\
	  $(ECO5C_RESULTS)/5_route.odb,\
	  mkdir -p $(ECO5C_RESULTS) $(ECO5C_OBJECTS) && cp $(ECO5_RESULTS)/5_route.odb $(ECO5_RESULTS)/5_route.sdc \
	    $(ECO5C_RESULTS)/ && \
	  cp $(TOP_OBJECTS)/floorplan.mk $(TOP_OBJECTS)/floorplan.tcl $(TOP_OBJECTS)/floorplan.json $(ECO5C_OBJECTS)/ && \
	  $(ECO5C_FLOW) $(TOP_LATE) run RUN_SCRIPT=flow/colugo_fib/stack_cuts.tcl RUN_LOG_NAME_STEM=5_5_stack_cuts && \
	  grep -q '^stack_cuts: written 5_route.odb' $(ECO5C_LOGS)/5_5_stack_cuts.log)

# Flavour swaps from a table of signoff-top-12 (flow/colugo_fib/eco_swaps_5.tsv: four setup misses and one net over
# the slew limit) on a copy of the database with the added cuts, in the flow variant eco5s, which the final stage reads.
# A flavour swap keeps every outline and pin, so nothing is routed again.
ECO5S_VARIANT = eco5s
ECO5S_RESULTS = $(TOP_WORK)/results/asap7/colugo_fib/$(ECO5S_VARIANT)
ECO5S_OBJECTS = $(TOP_WORK)/objects/asap7/colugo_fib/$(ECO5S_VARIANT)
ECO5S_LOGS = $(TOP_WORK)/logs/asap7/colugo_fib/$(ECO5S_VARIANT)
ECO5S_FLOW = $(ORFS_MAKE) DESIGN_CONFIG=flow/colugo_fib/config.mk WORK_HOME=$(TOP_WORK) FLOW_VARIANT=$(ECO5S_VARIANT) \
	NUM_CORES=$(TOP_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)' $(TOP_FLOW_ARGS)
ECO5_SWAPS = flow/colugo_fib/eco_swaps_5.tsv
.PHONY: top-eco5-swaps
top-eco5-swaps: top-eco5-cuts
	$(call checked_stage,$(TOP_STAMPS)/eco5-swaps,$(TOP_STAMPS)/eco5-cuts,$(TOP_CONFIG) flow/colugo_fib/swap_flavours.tcl \
	  $(ECO5_SWAPS),$(ECO5S_RESULTS)/5_route.odb,\
	  mkdir -p $(ECO5S_RESULTS) $(ECO5S_OBJECTS) && cp $(ECO5C_RESULTS)/5_route.odb $(ECO5C_RESULTS)/5_route.sdc \
	    $(ECO5S_RESULTS)/ && \
	  cp $(TOP_OBJECTS)/floorplan.mk $(TOP_OBJECTS)/floorplan.tcl $(TOP_OBJECTS)/floorplan.json $(ECO5S_OBJECTS)/ && \
	  $(ECO5S_FLOW) $(TOP_LATE) ECO_SWAPS=$(ECO5_SWAPS) run RUN_SCRIPT=flow/colugo_fib/swap_flavours.tcl \
	    RUN_LOG_NAME_STEM=5_6_swap_flavours && \
	  grep -q '^swap_flavours: written 5_route.odb' $(ECO5S_LOGS)/5_6_swap_flavours.log)

# Repair round of top-25, in the flow variant eco6, on the fifth round's database with its added cuts and flavour swaps:
# the second round's scripts from a table of signoff-top-13 (flow/colugo_fib/eco_targets_6.tsv: make eco-branches and
# make eco-targets, each with ECO_RUN=build/signoff/colugo_fib-13 ECO_RUN_NAME=signoff-top-13
# ECO_TABLE=flow/colugo_fib/eco_targets_6.tsv ECO_TABLE_ODB=$(ECO5S_RESULTS)/6_final.odb, and ECO_TABLE_ARGS with
# --branches $(ECO_BRANCHES) besides the two swap options; the endpoints are those of the table's short rows without
# --branches), then a full detailed route. The branch rows put the delay cells of the four update-response misses at
# the input pin of their worst hold path, where the setup-critical paths from the response valid do not pass.
ECO6_VARIANT = eco6
ECO6_RESULTS = $(TOP_WORK)/results/asap7/colugo_fib/$(ECO6_VARIANT)
ECO6_OBJECTS = $(TOP_WORK)/objects/asap7/colugo_fib/$(ECO6_VARIANT)
ECO6_LOGS = $(TOP_WORK)/logs/asap7/colugo_fib/$(ECO6_VARIANT)
ECO6_FLOW = $(ORFS_MAKE) DESIGN_CONFIG=flow/colugo_fib/config.mk WORK_HOME=$(TOP_WORK) FLOW_VARIANT=$(ECO6_VARIANT) \
	NUM_CORES=$(TOP_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)' $(TOP_FLOW_ARGS)
ECO6_TARGETS = flow/colugo_fib/eco_targets_6.tsv
.PHONY: top-eco6-place top-eco6
top-eco6-place: top-eco5-swaps
	$(call repair_round_place,eco6,eco5-swaps,$(ECO5S_RESULTS),$(ECO6_RESULTS),$(ECO6_OBJECTS),$(ECO6_LOGS),$(ECO6_FLOW),$(ECO6_TARGETS),$(ECO_REPEAT_SLEW))

top-eco6: top-eco6-place
	$(call repair_round_route,eco6,$(ECO6_RESULTS),$(ECO6_LOGS),$(ECO6_FLOW),$(ECO2_ROUTE))

# Flavour swaps after the sixth round (flow/colugo_fib/eco_swaps_6.tsv), on a copy of its routed database in the flow
# variant eco6s, which the final stage reads: the leaf buffer of the registers that launch the setup misses of
# signoff-top-13, to SLVT, so that they launch earlier. A flavour swap keeps every outline and pin.
ECO6S_VARIANT = eco6s
ECO6S_RESULTS = $(TOP_WORK)/results/asap7/colugo_fib/$(ECO6S_VARIANT)
ECO6S_OBJECTS = $(TOP_WORK)/objects/asap7/colugo_fib/$(ECO6S_VARIANT)
ECO6S_LOGS = $(TOP_WORK)/logs/asap7/colugo_fib/$(ECO6S_VARIANT)
ECO6S_FLOW = $(ORFS_MAKE) DESIGN_CONFIG=flow/colugo_fib/config.mk WORK_HOME=$(TOP_WORK) FLOW_VARIANT=$(ECO6S_VARIANT) \
	NUM_CORES=$(TOP_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)' $(TOP_FLOW_ARGS)
ECO6_SWAPS = flow/colugo_fib/eco_swaps_6.tsv
.PHONY: top-eco6-swaps
top-eco6-swaps: top-eco6
	$(call checked_stage,$(TOP_STAMPS)/eco6-swaps,$(TOP_STAMPS)/eco6,$(TOP_CONFIG) flow/colugo_fib/swap_flavours.tcl \
	  $(ECO6_SWAPS),$(ECO6S_RESULTS)/5_route.odb,\
	  mkdir -p $(ECO6S_RESULTS) $(ECO6S_OBJECTS) && cp $(ECO6_RESULTS)/5_route.odb $(ECO6_RESULTS)/5_route.sdc \
	    $(ECO6S_RESULTS)/ && \
	  cp $(TOP_OBJECTS)/floorplan.mk $(TOP_OBJECTS)/floorplan.tcl $(TOP_OBJECTS)/floorplan.json $(ECO6S_OBJECTS)/ && \
	  $(ECO6S_FLOW) $(TOP_LATE) ECO_SWAPS=$(ECO6_SWAPS) run RUN_SCRIPT=flow/colugo_fib/swap_flavours.tcl \
	    RUN_LOG_NAME_STEM=5_6_swap_flavours && \
	  grep -q '^swap_flavours: written 5_route.odb' $(ECO6S_LOGS)/5_6_swap_flavours.log)

# the routed top that the final stage, the views, the checks and sign-off read: the route stage's (TOP_ROUND = 0, the
# default), whose floorplan carries the M8 straps, narrowed stacks and added cuts (flow/colugo_fib/grid_post.tcl).
# The repair rounds 4 to 6 name the cells of top-22's netlist and add that metal after routing, so they run at commit
# 40568c3; rounds 1 to 3 name the cells of top-17's netlist and run at commit ff9b6a7.
TOP_ROUND ?= 0
ifeq ($(TOP_ROUND),6)
TOP_FINAL_RESULTS = $(ECO6S_RESULTS)
TOP_FINAL_OBJECTS = $(ECO6S_OBJECTS)
TOP_FINAL_LOGS = $(ECO6S_LOGS)
TOP_FINAL_FLOW = $(ECO6S_FLOW)
TOP_ROUTED = top-eco6-swaps
TOP_ROUTED_STAMP = $(TOP_STAMPS)/eco6-swaps
TOP_FINAL_PREP = cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.sdc $(ECO6S_RESULTS)/ && $(nothing)
else ifeq ($(TOP_ROUND),5)
TOP_FINAL_RESULTS = $(ECO5S_RESULTS)
TOP_FINAL_OBJECTS = $(ECO5S_OBJECTS)
TOP_FINAL_LOGS = $(ECO5S_LOGS)
TOP_FINAL_FLOW = $(ECO5S_FLOW)
TOP_ROUTED = top-eco5-swaps
TOP_ROUTED_STAMP = $(TOP_STAMPS)/eco5-swaps
TOP_FINAL_PREP = cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.sdc $(ECO5S_RESULTS)/ && $(nothing)
else ifeq ($(TOP_ROUND),4)
TOP_FINAL_RESULTS = $(ECO4_RESULTS)
TOP_FINAL_OBJECTS = $(ECO4_OBJECTS)
TOP_FINAL_LOGS = $(ECO4_LOGS)
TOP_FINAL_FLOW = $(ECO4_FLOW)
TOP_ROUTED = top-eco4
TOP_ROUTED_STAMP = $(TOP_STAMPS)/eco4
TOP_FINAL_PREP = cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.sdc $(ECO4_RESULTS)/ && $(nothing)
else ifeq ($(TOP_ROUND),0)
TOP_FINAL_RESULTS = $(TOP_RESULTS)
TOP_FINAL_OBJECTS = $(TOP_OBJECTS)
TOP_FINAL_LOGS = $(TOP_WORK)/logs/asap7/colugo_fib/$(TOP_VARIANT)
TOP_FINAL_FLOW = $(TOP_FLOW)
TOP_ROUTED = top-route
TOP_ROUTED_STAMP = $(TOP_STAMPS)/route
TOP_FINAL_PREP =
else ifeq ($(TOP_ROUND),2)
TOP_FINAL_RESULTS = $(ECO2_RESULTS)
TOP_FINAL_OBJECTS = $(ECO2_OBJECTS)
TOP_FINAL_LOGS = $(ECO2_LOGS)
TOP_FINAL_FLOW = $(ECO2_FLOW)
TOP_ROUTED = top-eco2
TOP_ROUTED_STAMP = $(TOP_STAMPS)/eco2
# sign-off reads the synthesized netlist beside the final database
TOP_FINAL_PREP = cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.sdc $(ECO2_RESULTS)/ && $(nothing)
else ifeq ($(TOP_ROUND),3)
TOP_FINAL_RESULTS = $(ECO3_RESULTS)
TOP_FINAL_OBJECTS = $(ECO3_OBJECTS)
TOP_FINAL_LOGS = $(ECO3_LOGS)
TOP_FINAL_FLOW = $(ECO3_FLOW)
TOP_ROUTED = top-eco3
TOP_ROUTED_STAMP = $(TOP_STAMPS)/eco3
TOP_FINAL_PREP = cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.sdc $(ECO3_RESULTS)/ && $(nothing)
else ifeq ($(TOP_ROUND),1)
TOP_FINAL_RESULTS = $(TOP_RESULTS)
TOP_FINAL_OBJECTS = $(TOP_OBJECTS)
TOP_FINAL_LOGS = $(TOP_WORK)/logs/asap7/colugo_fib/$(TOP_VARIANT)
TOP_FINAL_FLOW = $(TOP_FLOW)
TOP_ROUTED = top-eco
TOP_ROUTED_STAMP = $(TOP_STAMPS)/eco
TOP_FINAL_PREP =
else
$(error TOP_ROUND is 0 to 6)
endif

# A repair table, from a sign-off run of the routed top, written after such a run and committed. The first round's
# table (flow/colugo_fib/eco_targets.tsv) came from signoff-top-6 on the database before repair; the second round's
# (flow/colugo_fib/eco_targets_2.tsv, the default here) from signoff-top-8 on the first round's result, with a hold
# margin of 4 ps and a setup margin of 5 ps: at the first round's 6 and 8 ps, 169 of the 253 hold misses of
# signoff-top-7 had no cell that fitted, most of them lookup inputs into the request lanes with 20 to 36 ps of setup
# slack; at 4 and 5, 115; with --slower-swaps, 100; with --faster-swaps too, 42 (the committed table).
# --odb names a database with the cells that the run judged (fill aside). ECO_RUN is the folder where signoff-top-8's
# output was kept once the next run took build/signoff/colugo_fib.
ECO_RUN ?= build/signoff/colugo_fib-8
ECO_RUN_NAME ?= signoff-top-8
ECO_TABLE ?= $(ECO2_TARGETS)
ECO_TABLE_ODB ?= $(TOP_RESULTS)/5_route.odb
ECO_HOLD_MARGIN ?= 4
ECO_TABLE_SETUP_MARGIN ?= 5
ECO_CLOCK_NETS ?=
ECO_TABLE_ARGS ?= --slower-swaps --faster-swaps
# The input pins of the worst hold path into each endpoint that the table lists short (a miss that nothing fits at its
# pin), judged in one session for each mode and corner of the sign-off run ECO_RUN (flow/colugo_fib/eco_branches.tcl),
# for --branches in ECO_TABLE_ARGS. ECO_BRANCH_ENDPOINTS is a file of such endpoints, one a line.
ECO_BRANCHES ?= $(TOP_WORK)/eco_branches
ECO_BRANCH_ENDPOINTS ?= $(ECO_BRANCHES)/endpoints.txt
.PHONY: eco-branches
eco-branches:
	@mkdir -p $(ECO_BRANCHES)
	BRANCH_RUN=$(ECO_RUN) BRANCH_ODB=$(ECO_TABLE_ODB) BRANCH_MODE=func BRANCH_CORNER=FF \
	  BRANCH_SDC=constraints/colugo_fib.sdc BRANCH_ENDPOINTS=$(ECO_BRANCH_ENDPOINTS) BRANCH_FIND=1 \
	  BRANCH_PINS=$(ECO_BRANCHES)/pins.tsv BRANCH_OUT=$(ECO_BRANCHES)/func_FF.tsv \
	  openroad -exit -no_init -threads 2 flow/colugo_fib/eco_branches.tcl > $(ECO_BRANCHES)/func_FF.log 2>&1
	@status=0; pids=; for session in func_TT func_SS shift_FF shift_TT shift_SS; do \
	  mode=$${session%_*}; corner=$${session#*_}; sdc=constraints/colugo_fib.sdc; \
	  if [ $$mode = shift ]; then sdc=constraints/colugo_fib_shift.sdc; fi; \
	  BRANCH_RUN=$(ECO_RUN) BRANCH_ODB=$(ECO_TABLE_ODB) BRANCH_MODE=$$mode BRANCH_CORNER=$$corner \
	    BRANCH_SDC=$$sdc BRANCH_ENDPOINTS=$(ECO_BRANCH_ENDPOINTS) BRANCH_PINS=$(ECO_BRANCHES)/pins.tsv \
	    BRANCH_OUT=$(ECO_BRANCHES)/$$session.tsv openroad -exit -no_init -threads 2 flow/colugo_fib/eco_branches.tcl \
	    > $(ECO_BRANCHES)/$$session.log 2>&1 & pids="$$pids $$!"; \
	done; for pid in $$pids; do wait $$pid || status=1; done; \
	grep -h '^eco_branches' $(ECO_BRANCHES)/*.log; exit $$status

eco-targets:
	openroad -python -no_init scripts/eco_targets.py --run $(ECO_RUN) --name $(ECO_RUN_NAME) \
	  --hold-margin $(ECO_HOLD_MARGIN) --setup-margin $(ECO_TABLE_SETUP_MARGIN) \
	  --odb $(ECO_TABLE_ODB) $(foreach net,$(ECO_CLOCK_NETS),--clock-net $(net)) $(ECO_TABLE_ARGS) --out $(ECO_TABLE)

# Repair after routing, on a copy of the routed top in the variant eco, outside the chain to GDS: the slew repair of the
# partition (bank-eco), whose routed wires broke the slew limit on 166 pins of top-11, then port timing on the
# extracted wires (flow/colugo_fib/eco_ports.tcl). On top-12 the slew repair's detailed_route stopped after 45 minutes
# with DRT-1231 (a scan enable pin without an access point, on a net it had not touched); with the nets of the changed
# cells' neighbours routed again too, its second trial on a copy of top-12 routed clean (run top-12, eco trial). The
# chain to GDS goes from detailed routing to the final stage until the repair has passed a sign-off run.
ECO_RESULTS = $(TOP_WORK)/results/asap7/colugo_fib/eco
ECO_FLOW = $(ORFS_MAKE) DESIGN_CONFIG=flow/colugo_fib/config.mk WORK_HOME=$(TOP_WORK) FLOW_VARIANT=eco \
	NUM_CORES=$(TOP_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)'
ECO_LOGS = $(TOP_WORK)/logs/asap7/colugo_fib/eco
ECO_PORTS_TOLERANCE ?= 8
ECO_PORTS_HOLD_MARGIN ?= 15
.PHONY: top-eco-trial
top-eco-trial:
	mkdir -p $(ECO_RESULTS) && cp $(TOP_RESULTS)/5_3_fillcell.odb $(TOP_RESULTS)/5_1_grt.sdc $(ECO_RESULTS)/
	# a database whose constraints predate the slew limit on every pin (constraints/colugo_fib.sdc) gets it here
	grep -q '^set_max_transition 320 ' $(ECO_RESULTS)/5_1_grt.sdc || \
	  echo 'set_max_transition 320 [current_design]' >> $(ECO_RESULTS)/5_1_grt.sdc
	$(ECO_FLOW) ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) CORNERS=slow run RUN_SCRIPT=flow/colugo_fib/eco_find.tcl \
	  RUN_LOG_NAME_STEM=5_4_eco_find
	grep -q '^eco_find: [0-9]* drivers' $(ECO_LOGS)/5_4_eco_find.log
	$(ECO_FLOW) ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) $(TOP_LATE) run RUN_SCRIPT=flow/eco_repair.tcl RUN_LOG_NAME_STEM=5_4_eco
	grep -q '^eco: written 5_route.odb' $(ECO_LOGS)/5_4_eco.log
	$(ECO_FLOW) ECO_PORTS_TOLERANCE=$(ECO_PORTS_TOLERANCE) ECO_PORTS_HOLD_MARGIN=$(ECO_PORTS_HOLD_MARGIN) $(TOP_LATE) \
	  run RUN_SCRIPT=flow/colugo_fib/eco_ports.tcl RUN_LOG_NAME_STEM=5_5_eco_ports
	grep -q '^eco_ports: written 5_route.odb' $(ECO_LOGS)/5_5_eco_ports.log

# a trial of eco_ports's choices on a copy of the global-route database, with placement estimates; nothing routed
ECO_TRIAL_RESULTS = $(TOP_WORK)/results/asap7/colugo_fib/ecotrial
.PHONY: top-eco-ports-trial
top-eco-ports-trial:
	mkdir -p $(ECO_TRIAL_RESULTS) && cp $(TOP_RESULTS)/5_1_grt.odb $(ECO_TRIAL_RESULTS)/5_route.odb && \
	  cp $(TOP_RESULTS)/5_1_grt.sdc $(ECO_TRIAL_RESULTS)/
	$(ORFS_MAKE) DESIGN_CONFIG=flow/colugo_fib/config.mk WORK_HOME=$(TOP_WORK) FLOW_VARIANT=ecotrial NUM_CORES=2 \
	  DONT_USE_CELLS='$(FLOW_DONT_USE)' CORNERS=slow ECO_PORTS_TRIAL=1 ECO_PORTS_TOLERANCE=$(ECO_PORTS_TOLERANCE) \
	  ECO_PORTS_HOLD_MARGIN=$(ECO_PORTS_HOLD_MARGIN) run RUN_SCRIPT=flow/colugo_fib/eco_ports.tcl \
	  RUN_LOG_NAME_STEM=eco_ports_trial


top-final: $(TOP_ROUTED)
	$(call checked_stage,$(TOP_STAMPS)/final,$(TOP_ROUTED_STAMP),$(TOP_CONFIG) flow/colugo_fib/pre_final.tcl \
	  $(BANK_RESULTS)/6_final.gds,$(TOP_FINAL_RESULTS)/6_final.odb,\
	  $(TOP_FINAL_PREP)$(TOP_FINAL_FLOW) do-finish do-gds)

# timing views and abstract of the top for the chip, written like the partition's
top-views: top-final
	$(call checked_stage,$(TOP_STAMPS)/views,$(TOP_STAMPS)/final,$(TOP_CONFIG) flow/write_views.tcl,\
	  $(TOP_FINAL_RESULTS)/colugo_fib_typical.lib,\
	  rm -f $(TOP_FINAL_RESULTS)/colugo_fib.lef $(TOP_FINAL_RESULTS)/colugo_fib_*.lib && \
	  for corner in slow fast typical; do \
	    $(TOP_FINAL_FLOW) ABSTRACT_SOURCE=6_final CORNERS=$$corner \
	      run RUN_SCRIPT=flow/write_views.tcl RUN_LOG_NAME_STEM=views_$$corner || exit 1; \
	    grep -q "^write_views: colugo_fib_$$corner.lib written" $(TOP_FINAL_LOGS)/views_$$corner.log \
	      || exit 1; \
	  done)

# hand-off views of both levels in one folder each: GDS, LEF, Liberty of each corner, netlist, SPEF and SDC
HANDOFF = build/handoff
handoff: bank-views top-views
	@for level in fib_bank colugo_fib; do \
	  if [ $$level = fib_bank ]; then results=$(BANK_RESULTS); else results=$(TOP_FINAL_RESULTS); fi; \
	  mkdir -p $(HANDOFF)/$$level && \
	  for file in 6_final.gds:$$level.gds $$level.lef:$$level.lef $${level}_slow.lib:$${level}_slow.lib \
	      $${level}_fast.lib:$${level}_fast.lib $${level}_typical.lib:$${level}_typical.lib 6_final.v:$$level.v \
	      6_final.spef:$$level.spef 6_final.sdc:$$level.sdc; do \
	    cp $$results/$${file%%:*} $(HANDOFF)/$$level/$${file##*:} || exit 1; \
	  done; \
	  echo "handoff: $$level in $(HANDOFF)/$$level"; \
	done

TOP_STAGE ?= 3_place
top-report:
	$(TOP_FLOW) REPORT_STAGE=$(TOP_STAGE) run RUN_SCRIPT=flow/report_timing.tcl RUN_LOG_NAME_STEM=report_$(TOP_STAGE)

# layout picture of a stage, supply straps hidden: make bank-picture BANK_STAGE=3_place
bank-picture:
	openroad -python flow/write_def.py $(BANK_RESULTS)/$(BANK_STAGE).odb $(BANK_OBJECTS)/$(BANK_STAGE).def
	$(PYTHON_EXE) flow/snapshot.py $(BANK_OBJECTS)/$(BANK_STAGE).def $(BANK_OBJECTS)/$(BANK_STAGE).png M5 M6 V

# layout picture of the routed top, partitions as their abstracts, cell rails, M8 and M9 straps and vias hidden
top-picture:
	SNAPSHOT_LEFS=$(abspath $(BANK_RESULTS)/fib_bank.lef) SNAPSHOT_WIDTH=1800 SNAPSHOT_HEIGHT=640 \
	  $(PYTHON_EXE) flow/snapshot.py $(TOP_FINAL_RESULTS)/6_final.def $(TOP_FINAL_OBJECTS)/6_final.png M1 M2 M8 M9 V

# trial of a clock branch of their own for the port registers, on a copy of the tree database (see runs/top-7.rst)
TRIAL_RESULTS = $(TOP_WORK)/results/asap7/colugo_fib/porttree
top-port-tree-trial:
	mkdir -p $(TRIAL_RESULTS) && cp $(TOP_RESULTS)/4_cts.odb $(TOP_RESULTS)/4_cts.sdc $(TRIAL_RESULTS)/
	$(ORFS_MAKE) DESIGN_CONFIG=flow/colugo_fib/config.mk WORK_HOME=$(TOP_WORK) FLOW_VARIANT=porttree NUM_CORES=2 \
	  DONT_USE_CELLS='$(FLOW_DONT_USE)' CORNERS=slow run RUN_SCRIPT=flow/colugo_fib/port_tree_trial.tcl \
	  RUN_LOG_NAME_STEM=port_tree

# trial of delay buffers ahead of the lookup input registers that hold repair leaves below its margin, on a copy of
# the top's global-route database, at the corners of HOLD_TRIAL_CORNERS
HOLD_TRIAL_RESULTS = $(TOP_WORK)/results/asap7/colugo_fib/holdports
HOLD_TRIAL_CORNERS ?= slow fast
.PHONY: top-hold-trial
top-hold-trial:
	mkdir -p $(HOLD_TRIAL_RESULTS) && cp $(TOP_RESULTS)/5_1_grt.odb $(TOP_RESULTS)/5_1_grt.sdc $(HOLD_TRIAL_RESULTS)/
	$(ORFS_MAKE) DESIGN_CONFIG=flow/colugo_fib/config.mk WORK_HOME=$(TOP_WORK) FLOW_VARIANT=holdports NUM_CORES=2 \
	  DONT_USE_CELLS='$(FLOW_DONT_USE)' CORNERS='$(HOLD_TRIAL_CORNERS)' run RUN_SCRIPT=flow/colugo_fib/hold_ports_trial.tcl \
	  RUN_LOG_NAME_STEM=hold_ports

# clock arrival of the top's register groups and of its clock branches at a stage, with the parasitics of
# CLOCK_PARASITICS (placement, global_route or extract), at one corner: make top-clock-report TOP_STAGE=4_cts
CLOCK_PARASITICS ?= placement
CLOCK_CORNER ?= slow
CLOCK_THREADS ?= 2
.PHONY: top-clock-report
top-clock-report:
	$(ORFS_MAKE) DESIGN_CONFIG=flow/colugo_fib/config.mk WORK_HOME=$(TOP_WORK) FLOW_VARIANT=$(TOP_VARIANT) \
	  NUM_CORES=$(CLOCK_THREADS) DONT_USE_CELLS='$(FLOW_DONT_USE)' CORNERS=$(CLOCK_CORNER) CLOCK_STAGE=$(TOP_STAGE) \
	  CLOCK_PARASITICS=$(CLOCK_PARASITICS) run RUN_SCRIPT=flow/colugo_fib/clock_report.tcl \
	  RUN_LOG_NAME_STEM=clock_$(TOP_STAGE)_$(CLOCK_PARASITICS)_$(CLOCK_CORNER)
	grep '^clock_report' $(TOP_WORK)/logs/asap7/colugo_fib/$(TOP_VARIANT)/clock_$(TOP_STAGE)_$(CLOCK_PARASITICS)_$(CLOCK_CORNER).log
	grep -q '^clock_report: done' $(TOP_WORK)/logs/asap7/colugo_fib/$(TOP_VARIANT)/clock_$(TOP_STAGE)_$(CLOCK_PARASITICS)_$(CLOCK_CORNER).log
