IR_BUILD = build/ir
IR_BUMPS = signoff/colugo_fib.bumps.toml
IR_TOP_RESULTS ?= $(TOP_FINAL_RESULTS)
IR_TOP_ODB ?= $(IR_TOP_RESULTS)/6_final.odb
IR_TOP_REPORT ?= build/signoff/colugo_fib/report.json
IR_BANK_RESULTS ?= build/fib_bank/results/asap7/fib_bank/base
IR_BANK_LEF ?= $(IR_BANK_RESULTS)/fib_bank.lef
IR_BANK_REPORT ?= build/signoff/fib_bank/report.json
IR_ACTIVITY ?= 0.2

# typical Liberty of the top's cells, for the power estimate until the top has its own sign-off report
IR_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
IR_LIBS = $(foreach vt,RVT LVT SLVT,\
	$(IR_LIB_DIR)/asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib.gz \
	$(IR_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
	$(IR_LIB_DIR)/asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib.gz \
	$(IR_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib \
	$(IR_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib.gz)
ir_top_power = $(if $(wildcard $(IR_TOP_REPORT)),--top-report $(IR_TOP_REPORT),--libs $(strip $(IR_LIBS)) --activity $(IR_ACTIVITY))

.PHONY: bumps check-ir-copies check-ir-cases

# bump map for sign-off's power.sources, from the die and the M9 straps of the top database
bumps:
	openroad -python scripts/bump_map.py --odb $(IR_TOP_ODB) --out $(IR_BUMPS) \
	  --command "make bumps IR_TOP_ODB=$(IR_TOP_ODB)"

# the bump map against the database, then the drop at every partition copy, top and partition added
check-ir-copies:
	@mkdir -p $(IR_BUILD)
	@status=0; \
	openroad -python scripts/bump_map.py --odb $(IR_TOP_ODB) --check $(IR_BUMPS) || status=1; \
	$(PYTHON) scripts/ir_copies.py --odb $(IR_TOP_ODB) --bumps $(IR_BUMPS) --bank-report $(IR_BANK_REPORT) \
	  --bank-lef $(IR_BANK_LEF) $(ir_top_power) --out $(IR_BUILD)/copies > $(IR_BUILD)/copies.txt 2>&1 || status=1; \
	cat $(IR_BUILD)/copies.txt; \
	exit $$status

# every bad input must fail its check
IR_CASES = tests/cases/ir
check-ir-cases:
	@mkdir -p $(IR_BUILD)/cases
	@status=0; \
	for map in $(IR_CASES)/bumps_*.toml; do \
	  if openroad -python scripts/bump_map.py --odb $(IR_TOP_ODB) --check $$map > $(IR_BUILD)/cases/$$(basename $$map .toml).txt 2>&1; \
	  then echo "$$map: passed, and should fail"; status=1; else echo "$$map: $$(grep '^check_bumps' $(IR_BUILD)/cases/$$(basename $$map .toml).txt)"; fi; \
	done; \
	for report in $(IR_CASES)/report_*.json; do \
	  name=$$(basename $$report .json); \
	  if $(PYTHON) scripts/ir_copies.py --odb $(IR_TOP_ODB) --bumps $(IR_BUMPS) --bank-report $$report \
	    --bank-instances $(IR_CASES)/instances.tsv $(ir_top_power) --out $(IR_BUILD)/cases/$$name > $(IR_BUILD)/cases/$$name.txt 2>&1; \
	  then echo "$$report: passed, and should fail"; status=1; else echo "$$report: $$(tail -1 $(IR_BUILD)/cases/$$name.txt)"; fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "check-ir-cases: pass"; else echo "check-ir-cases: FAIL"; fi; \
	exit $$status
