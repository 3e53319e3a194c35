# ============================================================================
# flow.mk
# Implementation targets for the port tile and the node
# ============================================================================

FLOW_HOME  ?= /opt/orfs/flow
FLOW_CORES ?= 8

# The platform sets DONT_USE_CELLS itself, so DFFHQx4, which has no scan
# twin, can only be added on the command line, together with the platform's
# own list.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       NUM_CORES=$(FLOW_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)'

TILE_FLOW = $(ORFS) DESIGN_CONFIG=flow/port_tile/config.mk
TOP_FLOW  = $(ORFS) DESIGN_CONFIG=flow/ctn_node/config.mk

TILE_LOGS    = build/port_tile/logs/asap7/port_tile/base
TILE_RESULTS = build/port_tile/results/asap7/port_tile

.PHONY: synth-port_tile place-port_tile globalplace-port_tile abstract-port_tile
.PHONY: synth-ctn_node place-ctn_node

# One setup arc of the tile's routed timing view read again in the view's
# session, with and without derates (flow/port_tile/view_probe.tcl)
.PHONY: view-probe-port_tile
VIEW_PROBE_VARIANT ?= eco
VIEW_PROBE_FROM    ?= child_flit_valid
VIEW_PROBE_TO      ?= u_ingress.g_entry[1].u_gate.u_icg/ENA
VIEW_PROBE_SLEW    ?= 86.6
view-probe-port_tile:
	$(TILE_FLOW) FLOW_VARIANT=$(VIEW_PROBE_VARIANT) run RUN_SCRIPT=flow/port_tile/view_probe.tcl \
	  CORNERS=slow VIEW_CORNER=slow RUN_LOG_NAME_STEM=view_probe \
	  VIEW_PROBE_FROM='$(VIEW_PROBE_FROM)' VIEW_PROBE_TO='$(VIEW_PROBE_TO)' VIEW_PROBE_SLEW=$(VIEW_PROBE_SLEW)
.PHONY: report-place-port_tile report-place-ctn_node
.PHONY: check-floorplan-port_tile check-floorplan-ctn_node check-floorplan-bad

# ----------------------------------------------------------------------------
# Port tile
# ----------------------------------------------------------------------------

synth-port_tile:
	$(TILE_FLOW) synth

# global placement, then resizing and detailed placement
place-port_tile: synth-port_tile
	$(TILE_FLOW) place

globalplace-port_tile: synth-port_tile
	$(TILE_FLOW) 3_3_place_gp

# LEF, and one Liberty view per corner, each written with one corner loaded,
# of the placed tile, in the tile's flow variant place: the top's synthesis
# reads them (TILE_VARIANT=place) before the tile is routed, in CI. They
# never overwrite the routed tile's views in base, which the top's layout
# reads.
TILE_PLACE_VARIANT = place
abstract-port_tile: place-port_tile
	mkdir -p $(TILE_RESULTS)/$(TILE_PLACE_VARIANT)
	cp $(TILE_RESULTS)/base/3_place.odb $(TILE_RESULTS)/base/3_place.sdc $(TILE_RESULTS)/$(TILE_PLACE_VARIANT)/
	$(TILE_FLOW) FLOW_VARIANT=$(TILE_PLACE_VARIANT) run RUN_SCRIPT=flow/common/write_abstract.tcl \
	  CORNERS=slow VIEW_CORNER=slow RUN_LOG_NAME_STEM=abstract_slow
	$(TILE_FLOW) FLOW_VARIANT=$(TILE_PLACE_VARIANT) run RUN_SCRIPT=flow/common/write_abstract.tcl \
	  CORNERS=fast VIEW_CORNER=fast RUN_LOG_NAME_STEM=abstract_fast
	$(TILE_FLOW) FLOW_VARIANT=$(TILE_PLACE_VARIANT) run RUN_SCRIPT=flow/common/write_abstract.tcl \
	  CORNERS=typical VIEW_CORNER=typical RUN_LOG_NAME_STEM=abstract_typical

# ----------------------------------------------------------------------------
# Node
# ----------------------------------------------------------------------------

# The top reads the tile's views of TILE_VARIANT (base: the routed tile of
# make views-port_tile; place: the placed tile of make abstract-port_tile).
# No top target builds the tile, so that writing the tile's views never
# dates the top's stages: make signoff builds the tile's views first.
synth-ctn_node:
	$(TOP_FLOW) synth

place-ctn_node: synth-ctn_node
	$(TOP_FLOW) place

# ----------------------------------------------------------------------------
# Placed reports
# ----------------------------------------------------------------------------

report-place-port_tile:
	$(TILE_FLOW) run RUN_SCRIPT=flow/common/report_place.tcl RUN_LOG_NAME_STEM=report_place

report-place-ctn_node:
	$(TOP_FLOW) run RUN_SCRIPT=flow/common/report_place.tcl RUN_LOG_NAME_STEM=report_place

# ----------------------------------------------------------------------------
# Floorplan checks
# ----------------------------------------------------------------------------

check-floorplan-port_tile:
	$(TILE_FLOW) run RUN_SCRIPT=flow/common/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=check_floorplan

check-floorplan-ctn_node:
	$(TOP_FLOW) run RUN_SCRIPT=flow/common/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=check_floorplan

# The check must reject the placed tile once the case has damaged it, and
# name each of the faults put in.
check-floorplan-bad:
	! $(TILE_FLOW) run RUN_SCRIPT=flow/common/check_floorplan.tcl \
	  CHECK_EDIT=tests/cases/floorplan_faults.tcl RUN_LOG_NAME_STEM=check_floorplan_bad
	grep -q 'child_flit_data.7. on the west edge' $(TILE_LOGS)/check_floorplan_bad.log
	grep -q 'chain [01] broken' $(TILE_LOGS)/check_floorplan_bad.log
	grep -q 'routing reaches M6' $(TILE_LOGS)/check_floorplan_bad.log

# ----------------------------------------------------------------------------
# Clock tree, routing and finishing
# ----------------------------------------------------------------------------

.PHONY: cts-port_tile grt-port_tile route-port_tile final-port_tile

cts-port_tile: place-port_tile
	$(TILE_FLOW) cts

grt-port_tile: cts-port_tile
	$(TILE_FLOW) grt

route-port_tile: grt-port_tile
	$(TILE_FLOW) route

final-port_tile: route-port_tile
	$(TILE_FLOW) finish

# Views of the routed tile for the top, one corner to a session, with the
# tile's insertion delay at each corner (port_tile_latency_CORNER.txt), which
# the top's tree reads. They are written again only when the tile's final
# database is newer than them.
.PHONY: views-port_tile
TILE_VIEWS_DONE = $(TILE_RESULTS)/base/port_tile_views.done
views-port_tile: final-port_tile
	$(MAKE) --no-print-directory $(TILE_VIEWS_DONE)

$(TILE_VIEWS_DONE): $(TILE_RESULTS)/base/6_final.odb
	$(TILE_FLOW) run RUN_SCRIPT=flow/common/write_abstract.tcl ABSTRACT_STAGE=6_final \
	  CORNERS=slow VIEW_CORNER=slow RUN_LOG_NAME_STEM=views_slow
	$(TILE_FLOW) run RUN_SCRIPT=flow/common/write_abstract.tcl ABSTRACT_STAGE=6_final \
	  CORNERS=fast VIEW_CORNER=fast RUN_LOG_NAME_STEM=views_fast
	$(TILE_FLOW) run RUN_SCRIPT=flow/common/write_abstract.tcl ABSTRACT_STAGE=6_final \
	  CORNERS=typical VIEW_CORNER=typical RUN_LOG_NAME_STEM=views_typical
	touch $@

# The stages after the detailed route (the ECO stage ahead of the fillers,
# final report, GDS) again on the routed tile of TILE_REFINISH_FROM, in
# variant TILE_REFINISH_VARIANT, and that variant's views, one corner to a
# session: for a change in the ECO stage or the tile's budgets alone. The
# result is signed off with -D variant=$(TILE_REFINISH_VARIANT); the top
# reads the views of base.
.PHONY: refinish-port_tile
TILE_REFINISH_FROM    ?= base
TILE_REFINISH_VARIANT ?= refinish
TILE_REFINISH_DIRS = $(foreach k,results logs reports objects,$(subst results,$(k),$(TILE_RESULTS))/$(TILE_REFINISH_VARIANT))
refinish-port_tile:
	mkdir -p $(TILE_REFINISH_DIRS)
	cp -a $(TILE_RESULTS)/$(TILE_REFINISH_FROM)/[1-4]_* $(TILE_RESULTS)/$(TILE_REFINISH_FROM)/5_1_grt.* \
	  $(TILE_RESULTS)/$(TILE_REFINISH_FROM)/5_2_route.odb $(TILE_RESULTS)/$(TILE_REFINISH_VARIANT)/
	cp -a build/port_tile/objects/asap7/port_tile/$(TILE_REFINISH_FROM)/. \
	  build/port_tile/objects/asap7/port_tile/$(TILE_REFINISH_VARIANT)/
	$(TILE_FLOW) FLOW_VARIANT=$(TILE_REFINISH_VARIANT) do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds
	$(TILE_FLOW) FLOW_VARIANT=$(TILE_REFINISH_VARIANT) run RUN_SCRIPT=flow/common/write_abstract.tcl ABSTRACT_STAGE=6_final \
	  CORNERS=slow VIEW_CORNER=slow RUN_LOG_NAME_STEM=views_slow
	$(TILE_FLOW) FLOW_VARIANT=$(TILE_REFINISH_VARIANT) run RUN_SCRIPT=flow/common/write_abstract.tcl ABSTRACT_STAGE=6_final \
	  CORNERS=fast VIEW_CORNER=fast RUN_LOG_NAME_STEM=views_fast
	$(TILE_FLOW) FLOW_VARIANT=$(TILE_REFINISH_VARIANT) run RUN_SCRIPT=flow/common/write_abstract.tcl ABSTRACT_STAGE=6_final \
	  CORNERS=typical VIEW_CORNER=typical RUN_LOG_NAME_STEM=views_typical

# The top's tree, routing and finishing use the routed tile's views (make
# views-port_tile first).
.PHONY: cts-ctn_node route-ctn_node final-ctn_node

cts-ctn_node: place-ctn_node
	$(TOP_FLOW) cts

route-ctn_node: cts-ctn_node
	$(TOP_FLOW) route

final-ctn_node: route-ctn_node
	$(TOP_FLOW) finish

# Further passes of the detailed router on the top's routed database, in a
# flow variant of their own (REROUTE_VARIANT), then fillers, final report and
# GDS there. The first route stops after one pass (see the top's
# configuration); REROUTE_FROM names the variant routed so. The result is
# signed off with -D variant=$(REROUTE_VARIANT).
.PHONY: reroute-ctn_node
REROUTE_PASSES  ?= 2
REROUTE_FROM    ?= base
REROUTE_HOLD_REPAIR ?= 0
HOLD_ECO_RESUME ?= 0
REROUTE_VARIANT ?= reroute
TOP_RESULTS     = build/ctn_node/results/asap7/ctn_node
REROUTE_DIRS    = $(foreach k,results logs reports objects,$(subst results,$(k),$(TOP_RESULTS))/$(REROUTE_VARIANT))

reroute-ctn_node:
	mkdir -p $(REROUTE_DIRS)
	cp -a $(TOP_RESULTS)/$(REROUTE_FROM)/[1-4]_* $(TOP_RESULTS)/$(REROUTE_FROM)/5_1_grt.* \
	  $(TOP_RESULTS)/$(REROUTE_FROM)/5_2_route.odb $(TOP_RESULTS)/$(REROUTE_VARIANT)/
	cp -a build/ctn_node/objects/asap7/ctn_node/$(REROUTE_FROM)/. \
	  build/ctn_node/objects/asap7/ctn_node/$(REROUTE_VARIANT)/
	$(TOP_FLOW) FLOW_VARIANT=$(REROUTE_VARIANT) run RUN_SCRIPT=flow/ctn_node/reroute.tcl \
	  REROUTE_PASSES=$(REROUTE_PASSES) REROUTE_HOLD_REPAIR=$(REROUTE_HOLD_REPAIR) HOLD_ECO_RESUME=$(HOLD_ECO_RESUME) \
	  RUN_LOG_NAME_STEM=5_2_reroute
	$(TOP_FLOW) FLOW_VARIANT=$(REROUTE_VARIANT) do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds

# A reroute stopped for time: the database that the router wrote after pass
# REROUTE_SNAPSHOT stands in for the route, and the variant goes on with
# fillers, final report and GDS.
.PHONY: reroute-finish-ctn_node
reroute-finish-ctn_node:
	test -n "$(REROUTE_SNAPSHOT)"
	cp $(TOP_RESULTS)/$(REROUTE_VARIANT)/snapshots/drt_iter$(REROUTE_SNAPSHOT).odb \
	  $(TOP_RESULTS)/$(REROUTE_VARIANT)/5_2_route.odb
	$(TOP_FLOW) FLOW_VARIANT=$(REROUTE_VARIANT) do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds

# The same from the router's database after pass REROUTE_SNAPSHOT of
# REROUTE_FROM, in a variant of its own (REROUTE_VARIANT), while
# REROUTE_FROM's router goes on.
.PHONY: snapshot-finish-ctn_node
snapshot-finish-ctn_node:
	test -n "$(REROUTE_SNAPSHOT)"
	mkdir -p $(REROUTE_DIRS)
	cp -a $(TOP_RESULTS)/$(REROUTE_FROM)/[1-4]_* $(TOP_RESULTS)/$(REROUTE_FROM)/5_1_grt.* \
	  $(TOP_RESULTS)/$(REROUTE_VARIANT)/
	cp $(TOP_RESULTS)/$(REROUTE_FROM)/snapshots/drt_iter$(REROUTE_SNAPSHOT).odb \
	  $(TOP_RESULTS)/$(REROUTE_VARIANT)/5_2_route.odb
	cp -a build/ctn_node/objects/asap7/ctn_node/$(REROUTE_FROM)/. \
	  build/ctn_node/objects/asap7/ctn_node/$(REROUTE_VARIANT)/
	$(TOP_FLOW) FLOW_VARIANT=$(REROUTE_VARIANT) do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds

# The stages after the detailed route (fillers with the ECO stage ahead of
# them, final report, GDS) again on the routed database of REROUTE_FROM, in
# variant REROUTE_VARIANT: for a change in those stages alone.
.PHONY: refinish-ctn_node
refinish-ctn_node:
	mkdir -p $(REROUTE_DIRS)
	cp -a $(TOP_RESULTS)/$(REROUTE_FROM)/[1-4]_* $(TOP_RESULTS)/$(REROUTE_FROM)/5_1_grt.* \
	  $(TOP_RESULTS)/$(REROUTE_FROM)/5_2_route.odb $(TOP_RESULTS)/$(REROUTE_VARIANT)/
	cp -a build/ctn_node/objects/asap7/ctn_node/$(REROUTE_FROM)/. \
	  build/ctn_node/objects/asap7/ctn_node/$(REROUTE_VARIANT)/
	$(TOP_FLOW) FLOW_VARIANT=$(REROUTE_VARIANT) do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds

# The tree stage and the global route again on the placed top of
# REROUTE_FROM, in variant REROUTE_VARIANT: for a change that reaches the
# tree stage's timing first (the tile's views, the tree, its repair).
.PHONY: retree-ctn_node
retree-ctn_node:
	mkdir -p $(REROUTE_DIRS)
	cp -a $(TOP_RESULTS)/$(REROUTE_FROM)/[1-3]_* $(TOP_RESULTS)/$(REROUTE_VARIANT)/
	cp -a build/ctn_node/objects/asap7/ctn_node/$(REROUTE_FROM)/. \
	  build/ctn_node/objects/asap7/ctn_node/$(REROUTE_VARIANT)/
	$(TOP_FLOW) FLOW_VARIANT=$(REROUTE_VARIANT) do-4_1_cts do-4_cts do-5_1_grt

# The floorplan, placement, tree stage and global route again on the
# synthesized top of REROUTE_FROM, in variant REROUTE_VARIANT: for a change
# that reaches placement (the pin plan, the tile's views), from which
# multipass-ctn_node goes on.
.PHONY: replace-ctn_node
replace-ctn_node:
	mkdir -p $(REROUTE_DIRS)
	cp -a $(TOP_RESULTS)/$(REROUTE_FROM)/1_* $(TOP_RESULTS)/$(REROUTE_VARIANT)/
	cp -a build/ctn_node/objects/asap7/ctn_node/$(REROUTE_FROM)/. \
	  build/ctn_node/objects/asap7/ctn_node/$(REROUTE_VARIANT)/
	$(TOP_FLOW) FLOW_VARIANT=$(REROUTE_VARIANT) do-floorplan do-place do-4_1_cts do-4_cts do-5_1_grt

# The child link pin plan put again on the tree stage's database of
# REROUTE_FROM (flow/ctn_node/repin.tcl), then the global route, in variant
# REROUTE_VARIANT: for a change in the pin plan alone, from which
# multipass-ctn_node goes on.
.PHONY: repin-ctn_node
repin-ctn_node:
	mkdir -p $(REROUTE_DIRS)
	cp -a $(TOP_RESULTS)/$(REROUTE_FROM)/[1-4]_* $(TOP_RESULTS)/$(REROUTE_VARIANT)/
	rm -f $(TOP_RESULTS)/$(REROUTE_VARIANT)/5_*
	cp -a build/ctn_node/objects/asap7/ctn_node/$(REROUTE_FROM)/. \
	  build/ctn_node/objects/asap7/ctn_node/$(REROUTE_VARIANT)/
	$(TOP_FLOW) FLOW_VARIANT=$(REROUTE_VARIANT) run RUN_SCRIPT=flow/ctn_node/repin.tcl \
	  RUN_LOG_NAME_STEM=4_2_repin
	$(TOP_FLOW) FLOW_VARIANT=$(REROUTE_VARIANT) do-5_1_grt

# More passes of the detailed router on a top whose global route is done:
# the global-routed database of REROUTE_FROM is routed again from the start
# with REFRESH_PASSES passes in one run (the router's database written after
# each pass, flow/ctn_node/drt_snapshots.tcl), then fillers, final report
# and GDS. A run stopped for time goes on from its last whole pass with
# reroute-finish-ctn_node. PRESPLIT_NETS names nets, or load pins
# (INSTANCE/PIN) for the nets on them, that are split for slew on the
# global-routed database first (flow/ctn_node/presplit.tcl).
.PHONY: multipass-ctn_node
PRESPLIT_NETS ?=
multipass-ctn_node:
	mkdir -p $(REROUTE_DIRS)
	cp -a $(TOP_RESULTS)/$(REROUTE_FROM)/[1-4]_* $(TOP_RESULTS)/$(REROUTE_FROM)/5_1_grt.* \
	  $(TOP_RESULTS)/$(REROUTE_VARIANT)/
	cp -a build/ctn_node/objects/asap7/ctn_node/$(REROUTE_FROM)/. \
	  build/ctn_node/objects/asap7/ctn_node/$(REROUTE_VARIANT)/
	if [ -n "$(PRESPLIT_NETS)" ]; then \
	  $(TOP_FLOW) FLOW_VARIANT=$(REROUTE_VARIANT) run RUN_SCRIPT=flow/ctn_node/presplit.tcl \
	    PRESPLIT_NETS='$(PRESPLIT_NETS)' RUN_LOG_NAME_STEM=5_1_presplit; fi
	$(TOP_FLOW) FLOW_VARIANT=$(REROUTE_VARIANT) do-5_2_route \
	  DETAILED_ROUTE_END_ITERATION=$$(($(REFRESH_PASSES) - 1)) PRE_DETAIL_ROUTE_TCL=flow/ctn_node/drt_snapshots.tcl
	$(TOP_FLOW) FLOW_VARIANT=$(REROUTE_VARIANT) do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds

# The split alone, on a copy of REROUTE_FROM's global route, as the start
# of a later multipass-ctn_node (REROUTE_FROM = this REROUTE_VARIANT, with
# PRESPLIT_NETS empty).
.PHONY: presplit-ctn_node
presplit-ctn_node:
	test -n "$(PRESPLIT_NETS)"
	mkdir -p $(REROUTE_DIRS)
	cp -a $(TOP_RESULTS)/$(REROUTE_FROM)/[1-4]_* $(TOP_RESULTS)/$(REROUTE_FROM)/5_1_grt.* \
	  $(TOP_RESULTS)/$(REROUTE_VARIANT)/
	cp -a build/ctn_node/objects/asap7/ctn_node/$(REROUTE_FROM)/. \
	  build/ctn_node/objects/asap7/ctn_node/$(REROUTE_VARIANT)/
	$(TOP_FLOW) FLOW_VARIANT=$(REROUTE_VARIANT) run RUN_SCRIPT=flow/ctn_node/presplit.tcl \
	  PRESPLIT_NETS='$(PRESPLIT_NETS)' RUN_LOG_NAME_STEM=5_1_presplit

# A fresh route of a routed top: hold and slew repair on its routed
# database, every wire taken up (flow/ctn_node/refresh.tcl), then the
# flow's global route and a detailed route of REFRESH_PASSES passes in one
# run, with the router's database written after each pass
# (flow/ctn_node/drt_snapshots.tcl), then fillers, final report and GDS.
# HOLD_ECO_FROM names a variant whose hold ECO wrote its threshold-voltage
# database and extraction (HOLD_ECO_RESUME = 1), which the stage then reads.
.PHONY: refresh-ctn_node
REFRESH_PASSES ?= 8
HOLD_ECO_FROM  ?=
refresh-ctn_node:
	mkdir -p $(REROUTE_DIRS)
	cp -a $(TOP_RESULTS)/$(REROUTE_FROM)/[1-4]_* $(TOP_RESULTS)/$(REROUTE_FROM)/5_1_grt.* \
	  $(TOP_RESULTS)/$(REROUTE_FROM)/5_2_route.odb $(TOP_RESULTS)/$(REROUTE_VARIANT)/
	cp -a build/ctn_node/objects/asap7/ctn_node/$(REROUTE_FROM)/. \
	  build/ctn_node/objects/asap7/ctn_node/$(REROUTE_VARIANT)/
	if [ -n "$(HOLD_ECO_FROM)" ]; then \
	  cp -a $(TOP_RESULTS)/$(HOLD_ECO_FROM)/5_2_hold_vt.odb $(TOP_RESULTS)/$(HOLD_ECO_FROM)/5_2_eco_before.spef \
	    $(TOP_RESULTS)/$(REROUTE_VARIANT)/; fi
	$(TOP_FLOW) FLOW_VARIANT=$(REROUTE_VARIANT) run RUN_SCRIPT=flow/ctn_node/refresh.tcl \
	  HOLD_ECO_RESUME=$(if $(HOLD_ECO_FROM),1,0) RUN_LOG_NAME_STEM=4_3_refresh
	rm -f $(TOP_RESULTS)/$(REROUTE_VARIANT)/5_1_grt.* $(TOP_RESULTS)/$(REROUTE_VARIANT)/5_2_route.odb
	$(TOP_FLOW) FLOW_VARIANT=$(REROUTE_VARIANT) do-5_1_grt
	$(TOP_FLOW) FLOW_VARIANT=$(REROUTE_VARIANT) do-5_2_route \
	  DETAILED_ROUTE_END_ITERATION=$$(($(REFRESH_PASSES) - 1)) PRE_DETAIL_ROUTE_TCL=flow/ctn_node/drt_snapshots.tcl
	$(TOP_FLOW) FLOW_VARIANT=$(REROUTE_VARIANT) do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds
