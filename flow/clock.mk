# ============================================================================
# clock.mk
# Clock tree reports of the node
# ============================================================================

NODE_WORK   = $(or $(WORK_HOME),build/ctn_node)
NODE_LOGS   = $(NODE_WORK)/logs/asap7/ctn_node/base
CLOCK_STAGE ?= 4_cts

CLOCK_REPORT_RUN = $(TOP_FLOW) run RUN_SCRIPT=flow/ctn_node/clock_report.tcl CLOCK_STAGE=$(CLOCK_STAGE)

.PHONY: clock-report-ctn_node clock-report-bad

# One session a corner, as sign-off reads them. Both corners are reported
# before the target fails.
clock-report-ctn_node:
	status=0; \
	$(CLOCK_REPORT_RUN) CORNERS=slow CLOCK_REPORT=clock_slow RUN_LOG_NAME_STEM=clock_report_slow || status=1; \
	$(CLOCK_REPORT_RUN) CORNERS=fast CLOCK_REPORT=clock_fast RUN_LOG_NAME_STEM=clock_report_fast || status=1; \
	exit $$status

# The report must reject the tree once the case has delayed one tile's clock,
# and name both of that tile's neighbours.
clock-report-bad:
	! $(CLOCK_REPORT_RUN) CORNERS=slow CLOCK_EDIT=tests/cases/clock_faults.tcl \
	  CLOCK_REPORT=clock_bad RUN_LOG_NAME_STEM=clock_report_bad
	grep -q 'u_tile_04 and u_tile_05 differ' $(NODE_LOGS)/clock_report_bad.log
	grep -q 'u_tile_05 and u_tile_06 differ' $(NODE_LOGS)/clock_report_bad.log
