# ============================================================================
# flat_timing.mk
# Flat timing of the node across its tiles
# ============================================================================

# Each session reads one corner's Liberty, both final netlists (the tile as a
# module of the top, never its Liberty view), the top's SPEF and the tile's
# SPEF once for each instance, and the top's constraints of one mode.
#
# Session exit status, as listed in the summary:
#   0      setup and hold met                                   MET
#   3      a negative slack, with FLAT MISS lines in the log    MISS
#   2      the session could not judge the design (FLAT FAIL)   FAIL
#   1      a Tcl error in the script                            ERROR
#   124    the session ran out of time (FLAT_TIMEOUT)           TIMEOUT
#   other  a crash or a kill                                    CRASH
# flat-timing exits non-zero unless every session is MET.

SHELL := /bin/bash

FLAT_DIR          ?= build/flat_timing
FLAT_TILE_RESULTS ?= build/port_tile/results/asap7/port_tile/base
FLAT_TOP_RESULTS  ?= build/ctn_node/results/asap7/ctn_node/base
FLAT_TILE_NETLIST ?= $(FLAT_TILE_RESULTS)/6_final.v
FLAT_TOP_NETLIST  ?= $(FLAT_TOP_RESULTS)/6_final.v
FLAT_TILE_SPEF    ?= $(FLAT_TILE_RESULTS)/6_final.spef
FLAT_TOP_SPEF     ?= $(FLAT_TOP_RESULTS)/6_final.spef
FLAT_TILES        ?= $(shell seq -f 'u_tile_%02g' 0 15)

FLAT_SESSIONS = func_SS func_FF shift_SS shift_FF

# Sessions run single-threaded, as many at once as FLAT_JOBS and the free
# memory allow. FLAT_SESSION_GB is the peak of one session, and
# FLAT_RESERVE_GB is left for the other runs on the machine.
FLAT_JOBS       ?= 4
FLAT_SESSION_GB ?= 14
FLAT_RESERVE_GB ?= 8
FLAT_TIMEOUT    ?= 7200

# Drivers with loads that may lack parasitics, partially annotated ones
# included. Drivers without any load are listed but never counted.
FLAT_UNANNOTATED_MAX ?= 0

FLAT_TOOL = sta -no_init -no_splash -threads 1 -exit checks/flat_timing.tcl

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

# The platform's own corner lists for the Vt mix of both levels, and the
# SRAM views that the top's flow reads
FLAT_PLATFORM ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
FLAT_VTS      ?= LVT RVT SLVT

flat_platform_libs = $(shell MAKEFLAGS= MAKELEVEL= make -s --no-print-directory \
  -f $(FLAT_PLATFORM)/config.mk --eval 'flat-libs: ; @echo $$($(1))' \
  PLATFORM_DIR=$(FLAT_PLATFORM) ASAP7_USE_VT='$(FLAT_VTS)' flat-libs 2>/dev/null)

FLAT_SRAM_LIBS = $(FLAT_PLATFORM)/lib/NLDM/fakeregfile_64x64.lib \
                 $(FLAT_PLATFORM)/lib/NLDM/fakeram7_64x28.lib

# The ICG clock arcs carry the condition "(ENA) + (!ENA * SE)", and OpenSTA
# passes no clock edge through a gate whose ENA or SE is held at 1: the
# shift mode lost its clock at 294,000 endpoints. A run-time copy of each
# sequential library without that condition is read instead.
FLAT_LIB_DIR  = $(FLAT_DIR)/liberty
FLAT_ICG_WHEN = ^ *when : "(ENA) + (!ENA \* SE)";$$
flat_libs     = $(foreach lib,$(1),$(if $(findstring _SEQ_,$(notdir $(lib))),$(FLAT_LIB_DIR)/$(notdir $(lib)),$(lib)))

FLAT_LIBS_SS := $(call flat_libs,$(call flat_platform_libs,WC_NLDM_LIB_FILES)) $(FLAT_SRAM_LIBS)
FLAT_LIBS_FF := $(call flat_libs,$(call flat_platform_libs,BC_NLDM_LIB_FILES)) $(FLAT_SRAM_LIBS)
FLAT_SEQ_LIBS = $(filter $(FLAT_LIB_DIR)/%,$(FLAT_LIBS_SS) $(FLAT_LIBS_FF))

$(FLAT_LIB_DIR)/%.lib: $(FLAT_PLATFORM)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	@grep -q '$(FLAT_ICG_WHEN)' $< || { echo "FLAT FAIL  $< holds no ICG arc condition"; exit 2; }
	sed '/$(FLAT_ICG_WHEN)/d' $< > $@

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

# Shell function: run_session OUT MODE CORNER [VARIABLE=VALUE ...]. The log,
# report, result, time and exit status go to OUT.*.
define flat_run_session
run_session() { \
  local out=$$1 mode=$$2 corner=$$3 libs='$(FLAT_LIBS_SS)'; shift 3; \
  [ $$corner = FF ] && libs='$(FLAT_LIBS_FF)'; \
  env FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_LIBS="$$libs" \
    FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
    FLAT_TILE_SPEF=$(FLAT_TILE_SPEF) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
    FLAT_SDC=constraints/ctn_node_$$mode.sdc FLAT_TILES="$(FLAT_TILES)" \
    FLAT_UNANNOTATED_MAX=$(FLAT_UNANNOTATED_MAX) FLAT_NO_SPEF=0 FLAT_CASE= \
    FLAT_REPORT=$$out.rpt FLAT_RESULT=$$out.result "$$@" \
    /usr/bin/time -o $$out.time -f '%e %M' timeout -k 60 $(FLAT_TIMEOUT) $(FLAT_TOOL) > $$out.log 2>&1; \
  echo $$? > $$out.rc; \
}
endef

# $(call flat_sessions,folder,no_spef): every mode and corner, then the summary
define flat_sessions
@rm -rf $(FLAT_SESSIONS:%=$(1)/%.*) $(1)/summary.txt
@mkdir -p $(1)
@$(flat_run_session); \
free_gb() { awk '/^MemAvailable:/ { print int($$2 / 1048576) - $(FLAT_RESERVE_GB) }' /proc/meminfo; }; \
jobs=$$(( $$(free_gb) / $(FLAT_SESSION_GB) )); \
jobs=$$(( jobs < 1 ? 1 : (jobs > $(FLAT_JOBS) ? $(FLAT_JOBS) : jobs) )); \
echo "flat timing: $(words $(FLAT_SESSIONS)) sessions, up to $$jobs at a time, at most $(FLAT_TIMEOUT) s each"; \
running=0; \
for session in $(FLAT_SESSIONS); do \
  while [ $$running -ge $$jobs ] || [ $$running -gt 0 -a $$(free_gb) -lt $(FLAT_SESSION_GB) ]; do \
    wait -n; running=$$((running - 1)); \
  done; \
  echo "  $${session/_/ } started $$(date +%H:%M:%S)"; \
  run_session $(1)/$$session $${session%_*} $${session#*_} FLAT_NO_SPEF=$(2) & \
  running=$$((running + 1)); \
done; \
wait
@$(call flat_summary,$(1),$(2))
endef

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

FLAT_ROW = '%-6s %-6s %10s %14s %9s %10s %14s %9s  %-12s %6s %7s\n'

define flat_summary
{ \
  echo "Flat timing of ctn_node with $(words $(FLAT_TILES)) port_tile instances linked as netlists"; \
  echo ""; \
  echo "Run $$(date '+%Y-%m-%d %H:%M') by checks/flat_timing.mk (checks/flat_timing.tcl in sta) on:"; \
  echo "  tile netlist  $(FLAT_TILE_NETLIST)"; \
  echo "  top netlist   $(FLAT_TOP_NETLIST)"; \
  if [ "$(2)" = 1 ]; then \
    echo "  parasitics    NOT READ (FLAT_NO_SPEF=1): development figures, never sign-off figures"; \
  else \
    echo "  tile SPEF     $(FLAT_TILE_SPEF), once for each instance"; \
    echo "  top SPEF      $(FLAT_TOP_SPEF)"; \
  fi; \
  echo "  constraints   constraints/ctn_node_func.sdc and ctn_node_shift.sdc"; \
  echo ""; \
  echo "Slack and TNS are in ps, endpoints count the violating ones, run time is in s and peak memory in GB."; \
  echo ""; \
  printf $(FLAT_ROW) mode corner "setup WNS" "setup TNS" endpoints "hold WNS" "hold TNS" endpoints \
    status "time" memory; \
  for session in $(FLAT_SESSIONS); do \
    rc=$$(cat $(1)/$$session.rc 2>/dev/null || echo none); \
    read seconds kilobytes < <(grep -E '^[0-9.]+ [0-9]+$$' $(1)/$$session.time 2>/dev/null || echo "- -"); \
    memory=$$(awk -v k="$$kilobytes" 'BEGIN { print (k == "-" ? "-" : sprintf("%.1f", k / 1048576)) }'); \
    figures=(- - - - - - - -); \
    case $$rc in \
      0|3) if [ -f $(1)/$$session.result ]; then \
             IFS=$$'\t' read -r -a figures < $(1)/$$session.result; status=$${figures[8]}; \
           else status="NO RESULT"; fi ;; \
      1) status=ERROR ;; \
      2) status=FAIL ;; \
      124) status=TIMEOUT ;; \
      *) status="CRASH $$rc" ;; \
    esac; \
    printf $(FLAT_ROW) $${session%_*} $${session#*_} "$${figures[@]:2:6}" \
      "$$status" "$${seconds%.*}" "$$memory"; \
  done; \
  echo ""; \
  echo "Worst paths (startpoint -> endpoint, slack in ps):"; \
  for session in $(FLAT_SESSIONS); do \
    [ -f $(1)/$$session.result ] || continue; \
    IFS=$$'\t' read -r -a figures < $(1)/$$session.result; \
    echo "  $${session/_/ } setup  $${figures[9]} -> $${figures[10]} ($${figures[11]})"; \
    echo "  $${session/_/ } hold   $${figures[12]} -> $${figures[13]} ($${figures[14]})"; \
  done; \
  echo ""; \
  echo "Findings:"; \
  for session in $(FLAT_SESSIONS); do \
    grep -h -E '^FLAT (FAIL|MISS|PASS)' $(1)/$$session.log 2>/dev/null | sed 's/^/  /'; \
    case $$(cat $(1)/$$session.rc 2>/dev/null || echo none) in \
      0|2|3) ;; \
      1) echo "  FLAT FAIL  $${session/_/ }: Tcl error, see $(1)/$$session.log" ;; \
      124) echo "  FLAT FAIL  $${session/_/ }: timed out after $(FLAT_TIMEOUT) s" ;; \
      *) echo "  FLAT FAIL  $${session/_/ }: ended without a verdict (crash), see $(1)/$$session.log" ;; \
    esac; \
  done; \
} > $(1)/summary.txt; \
cat $(1)/summary.txt; \
for session in $(FLAT_SESSIONS); do \
  if [ "$$(cat $(1)/$$session.rc 2>/dev/null)" != 0 ]; then \
    echo "flat timing: NOT MET, see $(1)/summary.txt"; exit 1; \
  fi; \
done; \
echo "flat timing: met in every session"
endef

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: flat-timing flat-timing-nospef flat-timing-bad

flat-timing: $(FLAT_SEQ_LIBS)
	@if [ -n "$(FLAT_NO_SPEF)" ]; then \
	  echo "FLAT FAIL  FLAT_NO_SPEF is set, but flat-timing always reads the parasitics"; exit 2; fi
	$(call flat_sessions,$(FLAT_DIR),0)

# Development only: the same sessions without parasitics, in a folder of
# their own, on netlists named on the command line
flat-timing-nospef: $(FLAT_SEQ_LIBS)
	@echo "****************************************************************************"
	@echo "FLAT NOTE  flat-timing-nospef reads NO PARASITICS: development figures only"
	@echo "****************************************************************************"
	$(call flat_sessions,$(FLAT_DIR)/nospef,1)

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

# Each case must stop a session with exit status 2 and its own message: a
# tile SPEF that does not exist, a renamed tile instance, a tile instance of
# an unknown module, and a tile SPEF that annotates one net. The sed scripts
# of the cases break a copy of FLAT_TOP_NETLIST.
FLAT_BAD_DIR = $(FLAT_DIR)/bad

# $(call flat_expect_failure,case,message,VARIABLE=VALUE ...)
define flat_expect_failure
	@$(flat_run_session); run_session $(FLAT_BAD_DIR)/$(1) func SS $(3)
	test "$$(cat $(FLAT_BAD_DIR)/$(1).rc)" = 2
	grep -H -e '$(2)' $(FLAT_BAD_DIR)/$(1).log

endef

flat-timing-bad: $(FLAT_SEQ_LIBS)
	rm -rf $(FLAT_BAD_DIR)
	mkdir -p $(FLAT_BAD_DIR)
	sed -f tests/cases/flat_timing_renamed_tile.sed $(FLAT_TOP_NETLIST) > $(FLAT_BAD_DIR)/renamed_tile.v
	grep -q '^ *port_tile u_tile_7 (' $(FLAT_BAD_DIR)/renamed_tile.v
	sed -f tests/cases/flat_timing_unknown_module.sed $(FLAT_TOP_NETLIST) > $(FLAT_BAD_DIR)/unknown_module.v
	grep -q '^ *port_tile_v0 u_tile_07 (' $(FLAT_BAD_DIR)/unknown_module.v
	$(call flat_expect_failure,missing_spef,FLAT FAIL  func SS: tile SPEF tests/cases/flat_timing_missing/port_tile.spef not found,FLAT_CASE=tests/cases/flat_timing_missing_spef.tcl)
	$(call flat_expect_failure,renamed_tile,FLAT FAIL  func SS: tile instances differ from the 16 expected,FLAT_TOP_NETLIST=$(FLAT_BAD_DIR)/renamed_tile.v)
	grep -H -e 'tile instance u_tile_07 not found' $(FLAT_BAD_DIR)/renamed_tile.log
	grep -H -e 'unexpected port_tile instance u_tile_7$$' $(FLAT_BAD_DIR)/renamed_tile.log
	$(call flat_expect_failure,unknown_module,module port_tile_v0 not found for instance u_tile_07,FLAT_TOP_NETLIST=$(FLAT_BAD_DIR)/unknown_module.v)
	grep -H -e 'FLAT FAIL  func SS: link of ctn_node' $(FLAT_BAD_DIR)/unknown_module.log
	$(call flat_expect_failure,one_net,FLAT FAIL  func SS: [0-9]* driver(s) with loads are not fully annotated,FLAT_TILE_SPEF=tests/cases/flat_timing_one_net.spef)
	@echo "flat timing failed on every bad input as expected"
