PYTHON ?= python3
SIGNOFF ?= signoff
JOBS ?= 8
BANK_SIGNOFF_JOBS ?= 4

.PHONY: all help hash hash-check model-test bench fourstate ci ci-function ci-physical ci-early signoff signoff-bank \
	signoff-top clean

all: help

help:
	@echo "make ci          what CI runs: hash check, model tests, sign-off function checks and planted fault, early checks, fib_bank placement"
	@echo "make model       Murphi models of the update protocol (needs rumur)"
	@echo "make bench       sign-off function checks of the top (bench on RTL, mutants)"
	@echo "make signoff     both levels from a clean checkout to GDS, then the sign-off command and own checks"

# generated hash package
hash:
	$(PYTHON) model/gen_hash.py

hash-check:
	$(PYTHON) model/gen_hash.py --check

# reference model
model-test:
	$(PYTHON) -m pytest -q tests

# function sign-off on the RTL
bench:
	$(SIGNOFF) run signoff/colugo_fib.toml -j $(JOBS) --only lock,design,bench --out build/signoff/bench-top

# four-state simulation after reset
fourstate:
	sh scripts/fourstate.sh build/fourstate

-include mk/*.mk

# what CI runs on every landing: function sign-off of the top with the planted fault of the sign-off configuration
# (the partition is tested where it stands), the partition through global placement with its checks, and the early constraint checks of both levels
ci: hash-check model-test fourstate
	$(MAKE) --no-print-directory -j 2 ci-function ci-physical BANK_VIEW_SOURCE=4_cts
	@echo "ci: 6 passed, 0 failed"

ci-function:
	$(SIGNOFF) run signoff/colugo_fib.toml -j 6 --only lock,design,bench,coverage,mutants,goals,faults --out build/signoff/ci-function

ci-physical: ci-place ci-early

ci-early: ci-place bank-views top-synth
	$(SIGNOFF) run signoff/fib_bank.toml --early $(BANK_RESULTS)/3_3_place_gp.odb --out build/signoff/ci-early-fib_bank
	$(SIGNOFF) run signoff/colugo_fib.toml --early $(TOP_RESULTS)/1_2_yosys.v --out build/signoff/ci-early-colugo_fib

# both levels from a clean checkout to GDS, then the sign-off command at each level and the own checks
# (make -j 2 signoff runs the partition's sign-off beside the top's flow)
signoff: signoff-bank signoff-top
	$(MAKE) --no-print-directory own-checks

signoff-bank: bank-final bank-views
	$(SIGNOFF) run signoff/fib_bank.toml -j $(BANK_SIGNOFF_JOBS) --out build/signoff/fib_bank

signoff-top: top-final
	$(MAKE) --no-print-directory bumps
	$(SIGNOFF) run signoff/colugo_fib.toml -D results=$(TOP_FINAL_RESULTS) -j $(JOBS) --out build/signoff/colugo_fib

clean:
	rm -rf build/*
