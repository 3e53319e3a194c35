# ============================================================================
# sims.mk
# Scan shift and four-state simulation checks
# ============================================================================

SIMS_DIR         := build/sims
SIMS_THREADS     ?= 4
export SIMS_THREADS

SCAN_TILE_DESIGN ?= build/port_tile/results/asap7/port_tile/base/6_final.odb
SCAN_TOP_DESIGN  ?= build/ctn_node/results/asap7/ctn_node/base/6_final.odb

SIMS_KIT_LIBS    := /opt/orfs/flow/platforms/asap7/lib/NLDM
SIMS_CELL_LIBS   := $(foreach vt,LVT RVT SLVT,\
                      asap7sc7p5t_AO_$(vt)_TT_nldm_211120 \
                      asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122 \
                      asap7sc7p5t_OA_$(vt)_TT_nldm_211120 \
                      asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120 \
                      asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123)

.PHONY: check-scan-port_tile check-scan-ctn_node check-scan-bad
.PHONY: check-four-state check-four-state-bad

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# The Liberty functions are sums of products of inverted inputs. ABC turns
# each into a few gates, which halves the compile time of the node model.
# The clock gates have only a state table, which read_liberty skips, so
# checks/scan_shift/icg_cells.v models them.
$(SIMS_DIR)/lib/cells.v:
	mkdir -p $(@D)
	for lib in $(SIMS_CELL_LIBS); do \
	  if [ -f $(SIMS_KIT_LIBS)/$$lib.lib.gz ]; then gunzip -c $(SIMS_KIT_LIBS)/$$lib.lib.gz > $(@D)/$$lib.lib; \
	  else cp $(SIMS_KIT_LIBS)/$$lib.lib $(@D)/$$lib.lib; fi || exit 1; \
	done
	yosys -q -l $(@D)/cells.log -p "$(foreach lib,$(SIMS_CELL_LIBS),read_liberty -ignore_miss_func $(@D)/$(lib).lib;) \
	  proc; opt -full; abc -g AND,NAND,OR,NOR,XOR,XNOR,ANDNOT,ORNOT,MUX; opt_clean -purge; \
	  write_verilog -noattr $@.part"
	mv $@.part $@

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

# Resets are held released, so a clock gate whose enable takes the reset
# does not pass the clock on that account and SE alone must open it.
check-scan-port_tile: $(SIMS_DIR)/lib/cells.v
	bash checks/scan_shift/run_scan.sh --name port_tile --top port_tile --clocks clk_net \
	  --hold rst_in_n=1 --design $(SCAN_TILE_DESIGN) --cells $<

# The tile netlist stands in for each of the 16 tile instances.
check-scan-ctn_node: $(SIMS_DIR)/lib/cells.v
	bash checks/scan_shift/run_scan.sh --name ctn_node --top ctn_node --clocks clk_net,pclk \
	  --hold rst_net_n=1,apb_presetn=1 --design $(SCAN_TOP_DESIGN) --tile $(SCAN_TILE_DESIGN) --cells $<

# The check must reject the tile once one scan input of chain 1 is moved to
# a functional net, and the simulation must name chain 1 alone.
check-scan-bad: $(SIMS_DIR)/lib/cells.v
	! bash checks/scan_shift/run_scan.sh --name bad --top port_tile --clocks clk_net \
	  --hold rst_in_n=1 --design $(SCAN_TILE_DESIGN) --edit tests/cases/scan_broken_chain.tcl --cells $<
	grep -q 'FLW-0933' $(SIMS_DIR)/scan/bad/port_tile.log
	grep -q '^chain 1: FAIL' $(SIMS_DIR)/scan/bad/sim.log
	grep -q '^chain 0: PASS' $(SIMS_DIR)/scan/bad/sim.log
	grep -q '^SCAN FAIL: 1 of 2 chains' $(SIMS_DIR)/scan/bad/sim.log

# ----------------------------------------------------------------------------
# Four-state
# ----------------------------------------------------------------------------

check-four-state:
	bash checks/four_state/run_four_state.sh rtl

# An unreset credit count must show as unknown credits at every tile and at
# every child port.
check-four-state-bad:
	! bash checks/four_state/run_four_state.sh bad tests/cases/four_state_unreset.patch
	grep -q '^FOUR-STATE FAIL' $(SIMS_DIR)/four_state/bad/sim.log
	grep -q '^FAIL u_tile_00.child_flit_credit:' $(SIMS_DIR)/four_state/bad/sim.log
	grep -q '^FAIL child15_flit_credit:' $(SIMS_DIR)/four_state/bad/sim.log
