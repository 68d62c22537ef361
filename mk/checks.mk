CHECKS_BUILD = build/checks
CHECK_THREADS ?= 4
CHECK_BANK_RESULTS ?= build/fib_bank/results/asap7/fib_bank/base
# the routed top that the final stage read (mk/flow.mk, TOP_ROUND)
CHECK_TOP_RESULTS ?= $(TOP_FINAL_RESULTS)
CHECK_BANK_ODB ?= $(CHECK_BANK_RESULTS)/6_final.odb
CHECK_TOP_ODB ?= $(CHECK_TOP_RESULTS)/6_final.odb

# the kit's Liberty, as the flow lists it for each corner, with the SRAM's only view in both
CHECK_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
check_libs = $(foreach vt,RVT LVT SLVT,\
	$(CHECK_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(CHECK_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(CHECK_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
	$(CHECK_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
	$(CHECK_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
	$(CHECK_LIB_DIR)/fakeram_256x128.lib
CHECK_SLOW_LIBS = $(strip $(call check_libs,SS))
CHECK_FAST_LIBS = $(strip $(call check_libs,FF))

OWN_CHECKS = bank-check check-scan-bank check-scan-top check-vt-bank check-vt-top check-skew-bank check-skew-top \
	check-flat-bank check-flat-top check-channels check-top-grid check-ir-copies check-rtl-cones check-pick-mutant

.PHONY: own-checks $(OWN_CHECKS)

# every check runs, so that one failure hides no other
own-checks:
	@failed=""; \
	for target in $(OWN_CHECKS); do \
	  echo "== $$target"; \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks: FAIL$$failed"; exit 1; fi; \
	echo "own-checks: pass"

# scan shift through every chain at the shift clock, on a netlist written from the database
check-scan-bank:
	$(PYTHON) scripts/scan_shift.py --odb $(CHECK_BANK_ODB) --out $(CHECKS_BUILD)/scan/fib_bank --threads $(CHECK_THREADS)

check-scan-top:
	$(PYTHON) scripts/scan_shift.py --odb $(CHECK_TOP_ODB) --block fib_bank=$(CHECK_BANK_ODB) \
	  --out $(CHECKS_BUILD)/scan/colugo_fib --threads $(CHECK_THREADS)

# share of SLVT cells at each level
check-vt-bank:
	openroad -python scripts/check_vt_mix.py --odb $(CHECK_BANK_ODB)

check-vt-top:
	openroad -python scripts/check_vt_mix.py --odb $(CHECK_TOP_ODB)

# clock arrival at the port registers, one session for each corner
define port_skew
	@mkdir -p $(CHECKS_BUILD)/skew
	@status=0; \
	for corner in slow fast; do \
	  if [ $$corner = slow ]; then libs="$(CHECK_SLOW_LIBS) $(4)"; else libs="$(CHECK_FAST_LIBS) $(5)"; fi; \
	  log=$(CHECKS_BUILD)/skew/$(1)_$$corner.log; \
	  SKEW_ODB=$(2)/6_final.odb SKEW_SPEF=$(2)/6_final.spef SKEW_SDC=constraints/$(1).sdc SKEW_CORNER=$$corner \
	    SKEW_LIBS="$$libs" SKEW_PORTS="$(3)" openroad -exit -no_init -threads $(CHECK_THREADS) \
	    scripts/check_port_skew.tcl > $$log 2>&1 || status=1; \
	  grep '^check_port_skew' $$log || { echo "check_port_skew: FAIL no result, see $$log"; status=1; }; \
	done; \
	exit $$status
endef

check-skew-bank:
	$(call port_skew,fib_bank,$(CHECK_BANK_RESULTS),*)

check-skew-top:
	$(call port_skew,colugo_fib,$(CHECK_TOP_RESULTS),req* rsp*,\
	  $(CHECK_BANK_RESULTS)/fib_bank_slow.lib,$(CHECK_BANK_RESULTS)/fib_bank_fast.lib)

# setup at the slow corner and hold at the fast one, in each mode
check-flat-bank:
	$(PYTHON) scripts/flat_timing.py --top fib_bank --results $(CHECK_BANK_RESULTS) \
	  --mode func=constraints/fib_bank.sdc --mode shift=constraints/fib_bank_shift.sdc \
	  --slow-libs "$(CHECK_SLOW_LIBS)" --fast-libs "$(CHECK_FAST_LIBS)" \
	  --out $(CHECKS_BUILD)/flat/fib_bank --threads $(CHECK_THREADS)

check-flat-top:
	$(PYTHON) scripts/flat_timing.py --top colugo_fib --results $(CHECK_TOP_RESULTS) \
	  --block fib_bank=$(CHECK_BANK_RESULTS) \
	  --mode func=constraints/colugo_fib.sdc --mode shift=constraints/colugo_fib_shift.sdc \
	  --block-mode func=constraints/fib_bank.sdc --block-mode shift=constraints/fib_bank_shift.sdc \
	  --slow-libs "$(CHECK_SLOW_LIBS)" --fast-libs "$(CHECK_FAST_LIBS)" \
	  --out $(CHECKS_BUILD)/flat/colugo_fib --threads $(CHECK_THREADS)

# plain channels between the partitions
check-channels:
	openroad -python scripts/check_channels.py --odb $(CHECK_TOP_ODB)

# no top supply wire on M7, and the M7 pins clear of the M9 straps
check-top-grid:
	openroad -python scripts/check_top_grid.py --odb $(CHECK_TOP_ODB)

# each bad database, made from the checked one, must fail
check-top-grid-cases:
	@mkdir -p $(CHECKS_BUILD)/top_grid
	@status=0; \
	for case in m7_strap pin_on_strap no_m8; do \
	  openroad -python tests/cases/top_grid/make_bad.py --odb $(CHECK_TOP_ODB) --case $$case \
	    --out $(CHECKS_BUILD)/top_grid/$$case.odb > $(CHECKS_BUILD)/top_grid/$$case.make.txt 2>&1 || { echo "$$case: not made"; status=1; continue; }; \
	  if openroad -python scripts/check_top_grid.py --odb $(CHECKS_BUILD)/top_grid/$$case.odb > $(CHECKS_BUILD)/top_grid/$$case.txt 2>&1; \
	  then echo "$$case: passed, and should fail"; status=1; else echo "$$case: $$(grep "^check_top_grid: FAIL" $(CHECKS_BUILD)/top_grid/$$case.txt)"; fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "check-top-grid-cases: pass"; else echo "check-top-grid-cases: FAIL"; fi; \
	exit $$status

# registers that sign-off's RTL comparison leaves undecided, from its list of points
CHECK_RTL_NETLIST ?= $(CHECK_TOP_RESULTS)/6_final.v
CHECK_RTL_POINTS ?= build/signoff/colugo_fib/rtl/points.txt
CHECK_RTL_SOURCES ?= .
CHECK_RTL_OUT ?= $(CHECKS_BUILD)/rtl_cones

check-rtl-cones:
	$(PYTHON) scripts/check_rtl_cones.py --netlist $(CHECK_RTL_NETLIST) --points $(CHECK_RTL_POINTS) \
	  --rtl-root $(CHECK_RTL_SOURCES) --libs "$(CHECK_SLOW_LIBS)" --bank-lib $(CHECK_BANK_RESULTS)/fib_bank_slow.lib \
	  --out $(CHECK_RTL_OUT) --threads $(CHECK_THREADS)

# the surviving mutant of the prefix concentrator's pick (term 2 of two_before[15] stuck at 0), proved equivalent to
# the RTL from reset by k-induction (scripts/prove_pick_two.py); tests/test_prove_pick_two.py also runs a term whose
# loss is not equivalent and expects the proof to fail
check-pick-mutant:
	$(PYTHON) scripts/prove_pick_two.py --term 15 2 --sources 8 --out $(CHECKS_BUILD)/pick_two/term_15_2
