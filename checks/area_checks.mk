# ============================================================================
# area_checks.mk
# Utilization, channel, SLVT and clock gating checks
# ============================================================================

# Each check reads one database with OpenROAD alone (no flow environment),
# prints its figures and writes them to build/checks. The final layout of
# each level is read unless PORT_TILE_DB or CTN_NODE_DB names another.
CHECK_TOOL   = openroad -exit -no_init -threads 1
PORT_TILE_DB ?=
CTN_NODE_DB  ?=

.PHONY: check-util-port_tile check-util-ctn_node check-channels
.PHONY: check-slvt-port_tile check-slvt-ctn_node check-gated-port_tile check-gated-ctn_node
.PHONY: check-area check-area-bad

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check-util-port_tile:
	CHECK_LEVEL=port_tile CHECK_DB=$(PORT_TILE_DB) $(CHECK_TOOL) checks/utilization.tcl

check-util-ctn_node:
	CHECK_LEVEL=ctn_node CHECK_DB=$(CTN_NODE_DB) $(CHECK_TOOL) checks/utilization.tcl

check-channels:
	CHECK_LEVEL=ctn_node CHECK_DB=$(CTN_NODE_DB) $(CHECK_TOOL) checks/channels.tcl

check-slvt-port_tile:
	CHECK_LEVEL=port_tile CHECK_DB=$(PORT_TILE_DB) $(CHECK_TOOL) checks/cell_mix.tcl

check-slvt-ctn_node:
	CHECK_LEVEL=ctn_node CHECK_DB=$(CTN_NODE_DB) $(CHECK_TOOL) checks/cell_mix.tcl

check-gated-port_tile:
	CHECK_LEVEL=port_tile CHECK_DB=$(PORT_TILE_DB) $(CHECK_TOOL) checks/gated_flops.tcl

check-gated-ctn_node:
	CHECK_LEVEL=ctn_node CHECK_DB=$(CTN_NODE_DB) $(CHECK_TOOL) checks/gated_flops.tcl

check-area: check-util-port_tile check-util-ctn_node check-channels check-slvt-port_tile \
            check-slvt-ctn_node check-gated-port_tile check-gated-ctn_node

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

# The placed databases are damaged in memory by the cases, never on disk.
BAD_PORT_TILE_DB ?= build/port_tile/results/asap7/port_tile/base/3_place.odb
BAD_CTN_NODE_DB  ?= build/ctn_node/results/asap7/ctn_node/base/3_place.odb
BAD_DIR          = build/checks/bad
FAULTS           = tests/cases/area_faults.tcl
NO_CELLS         = tests/cases/no_cells.tcl
MISSING_DB       = tests/cases/missing.odb

# $(call expect_failure,run,script,level,database,case,message): the script
# must exit non-zero and print the message.
define expect_failure
	! CHECK_LEVEL=$(3) CHECK_DB=$(4) CHECK_EDIT=$(5) CHECK_REPORT=$(BAD_DIR)/$(1).rpt \
	  $(CHECK_TOOL) checks/$(2).tcl > $(BAD_DIR)/$(1).log 2>&1
	grep -H -e '$(6)' $(BAD_DIR)/$(1).log

endef

check-area-bad:
	rm -rf $(BAD_DIR)
	mkdir -p $(BAD_DIR)
	$(call expect_failure,util_port_tile,utilization,port_tile,$(BAD_PORT_TILE_DB),$(FAULTS),FAIL  utilization of the core is over 52%)
	$(call expect_failure,util_ctn_node,utilization,ctn_node,$(BAD_CTN_NODE_DB),$(FAULTS),FAIL  utilization of the top logic region .* is over 52%)
	$(call expect_failure,channels,channels,ctn_node,$(BAD_CTN_NODE_DB),$(FAULTS),12.000 um  at most 10 um  FAIL  u_tile_06 to u_tile_07)
	$(call expect_failure,slvt_port_tile,cell_mix,port_tile,$(BAD_PORT_TILE_DB),$(FAULTS),FAIL  SLVT share of port_tile is over 28%)
	$(call expect_failure,slvt_ctn_node,cell_mix,ctn_node,$(BAD_CTN_NODE_DB),$(FAULTS),FAIL  SLVT share of ctn_node is over 28%)
	$(call expect_failure,gated_port_tile,gated_flops,port_tile,$(BAD_PORT_TILE_DB),$(FAULTS),FAIL  gated flop share of port_tile is under 90%)
	$(call expect_failure,gated_ctn_node,gated_flops,ctn_node,$(BAD_CTN_NODE_DB),$(FAULTS),FAIL  gated flop share of ctn_node is under 90%)
	$(call expect_failure,util_missing,utilization,port_tile,$(MISSING_DB),,cannot read database $(MISSING_DB))
	$(call expect_failure,channels_missing,channels,ctn_node,$(MISSING_DB),,cannot read database $(MISSING_DB))
	$(call expect_failure,slvt_missing,cell_mix,ctn_node,$(MISSING_DB),,cannot read database $(MISSING_DB))
	$(call expect_failure,gated_missing,gated_flops,port_tile,$(MISSING_DB),,cannot read database $(MISSING_DB))
	$(call expect_failure,util_other_level,utilization,ctn_node,$(BAD_PORT_TILE_DB),,does not hold ctn_node)
	$(call expect_failure,channels_other_level,channels,ctn_node,$(BAD_PORT_TILE_DB),,does not hold ctn_node)
	$(call expect_failure,util_no_cells,utilization,port_tile,$(BAD_PORT_TILE_DB),$(NO_CELLS),no standard cells found in the core)
	$(call expect_failure,slvt_no_cells,cell_mix,port_tile,$(BAD_PORT_TILE_DB),$(NO_CELLS),no standard cells found)
	$(call expect_failure,gated_no_cells,gated_flops,ctn_node,$(BAD_CTN_NODE_DB),$(NO_CELLS),no flops found)
	@echo "every area check failed on its bad inputs as expected"
