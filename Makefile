# ============================================================================
# Makefile
# Build, check and sign-off targets of the combining node
# ============================================================================

SHELL      := /bin/bash
THREADS    ?= 8
export TMPDIR ?= /tmp

RTL_FILES  := $(shell python3 -c "import json;print(' '.join(json.load(open('design.json'))['files']))")
SIM_MODELS := models/fakeregfile_64x64.v models/fakeram7_64x28.v models/icg_model.v

.PHONY: all lint model vectors bench ci signoff clean-build

all: lint bench

# ----------------------------------------------------------------------------
# RTL checks
# ----------------------------------------------------------------------------

lint:
	verilator --lint-only -Wall -Wno-LATCH -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-PINCONNECTEMPTY \
	  --top-module ctn_node $(RTL_FILES) $(SIM_MODELS)

# ----------------------------------------------------------------------------
# Reference model, vectors and protocol models
# ----------------------------------------------------------------------------

vectors:
	python3 model/gen_vectors.py

model:
	$(MAKE) -C model

# ----------------------------------------------------------------------------
# Own bench build (signoff builds its own)
# ----------------------------------------------------------------------------

BENCH_DIR := build/bench

$(BENCH_DIR)/Vctn_node_tb: $(RTL_FILES) $(SIM_MODELS) tb/ctn_node_tb.sv
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j $(THREADS) -Wno-fatal --top-module ctn_node_tb \
	  -Mdir $(BENCH_DIR) -o Vctn_node_tb tb/ctn_node_tb.sv $(RTL_FILES) $(SIM_MODELS)

bench: $(BENCH_DIR)/Vctn_node_tb
	@for run in $$(python3 -c "import json;print(' '.join(a.replace(' ','@') for a in json.load(open('design.json'))['bench']['plusargs']))"); do \
	  result=$$($(BENCH_DIR)/Vctn_node_tb $${run//@/ } +period_ns=0.909 2>&1 | grep -E '^BENCH (PASS|FAIL)' | tail -1); \
	  echo "$$run: $${result:-no verdict}"; \
	  [ "$$result" = "BENCH PASS" ] || exit 1; \
	done

-include flow/flow.mk
-include flow/clock.mk
-include checks/area_checks.mk
-include checks/sims.mk
-include checks/power.mk
-include checks/flat_timing.mk

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Both levels to GDS, the sign-off command on each, then the own checks.
# Every step runs, and the tally at the end names what failed.
signoff:
	bash scripts/signoff_all.sh

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci:
	bash scripts/ci_checks.sh
