# ============================================================================
# power.mk
# Gate-level power ratio check and its failure case
# ============================================================================

POWER_TILE_RESULTS ?= build/port_tile/results/asap7/port_tile/base
POWER_NODE_RESULTS ?= build/ctn_node/results/asap7/ctn_node/base
POWER_TILE_NETLIST ?= $(POWER_TILE_RESULTS)/6_final.v
POWER_TILE_DB      ?= $(POWER_TILE_RESULTS)/6_final.odb
POWER_TILE_LIB     ?= $(POWER_TILE_RESULTS)/port_tile_typical.lib
POWER_NODE_NETLIST ?= $(POWER_NODE_RESULTS)/6_final.v
POWER_NODE_DB      ?= $(POWER_NODE_RESULTS)/6_final.odb
POWER_WORK         ?= build/power/check
POWER_THREADS      ?= 4

POWER_ARGS = --tile-netlist $(POWER_TILE_NETLIST) --tile-db $(POWER_TILE_DB) --tile-lib $(POWER_TILE_LIB) \
             --node-netlist $(POWER_NODE_NETLIST) --node-db $(POWER_NODE_DB) \
             --work $(POWER_WORK) --threads $(POWER_THREADS)

.PHONY: check-power check-power-bad

check-power:
	python3 checks/power_ratios.py $(POWER_ARGS)

# With the idle and full load activity exchanged, the idle ratio must fail.
# The runs of check-power are reused when their inputs are unchanged.
check-power-bad:
	@mkdir -p $(POWER_WORK)
	python3 checks/power_ratios.py $(POWER_ARGS) --case tests/cases/power_swapped_activity.txt \
	  > $(POWER_WORK)/check_bad.log 2>&1; test $$? -eq 1
	grep -E '^POWER FAIL idle to workload ratio [0-9.]+ over its limit 0.15$$' $(POWER_WORK)/check_bad.log
