# ==============================================================================
# sim.mk : scan shift and four-state reset simulations
# ==============================================================================

SIM_LEVELS := mdf_slice mdf_lookup mdf_top
LEVEL      ?= mdf_slice
STAGE      ?=

.PHONY: scan-sim scan-sim-all scan-sim-negative xsim xsim-inject sim-checks

# ------------------------------------------------------------------------------
# Scan shift through every chain
# ------------------------------------------------------------------------------

# STAGE names the database (3_place to 6_final), else the latest stage is used.
scan-sim:
	@scripts/scan_sim.sh $(LEVEL) $(STAGE)

scan-sim-all:
	@for level in $(SIM_LEVELS); do \
	  scripts/scan_sim.sh $$level $(STAGE) || exit 1; \
	done

# The slice with one flop of chain 2 off scan_en must fail in that chain alone.
scan_negative = $(CHECK_BUILD)/checks/scan

scan-sim-negative:
	@mkdir -p $(scan_negative)/mdf_slice
	CHECK_DB=$(CHECK_BUILD)/mdf_slice/$(check_stage).odb CHECK_CHAIN=2 \
	  CHECK_BROKEN_DB=$(scan_negative)/mdf_slice/$(check_stage).odb \
	  $(check_openroad) tests/cases/scan_break.tcl > $(scan_negative)/scan_break.log 2>&1 \
	  || { cat $(scan_negative)/scan_break.log; echo "FAIL scan_sim_negative: no broken copy"; exit 1; }
	@FLOW_BUILD_ROOT=$(scan_negative) SCAN_SIM_DIR=$(scan_negative)/sim \
	  scripts/scan_sim.sh mdf_slice $(check_stage) > $(scan_negative)/scan_negative.log 2>&1; \
	status=$$?; grep -E '^(chain |[0-9]+ |FAIL)' $(scan_negative)/scan_negative.log; \
	if [ $$status -eq 0 ]; then echo "FAIL scan_sim_negative: the broken copy passed"; exit 1; fi; \
	grep -qE '^2 +[0-9]+ +[01] +[0-9]+ +[0-9]+ +[1-9][0-9]* +fail from cycle' $(scan_negative)/scan_negative.log \
	  || { echo "FAIL scan_sim_negative: chain 2 was not caught"; exit 1; }; \
	grep -q '^FAIL scan-sim-mdf_slice: FAIL scan-sim: 1 of 8 chains give back a wrong or unknown bit$$' \
	  $(scan_negative)/scan_negative.log \
	  || { echo "FAIL scan_sim_negative: chains other than 2 failed"; exit 1; }; \
	echo "PASS scan_sim_negative"

# ------------------------------------------------------------------------------
# Four-state reset
# ------------------------------------------------------------------------------

xsim:
	@scripts/xsim.sh

# Passes only when the bench catches a control output forced unknown
xsim-inject:
	@scripts/xsim.sh inject

sim-checks: xsim xsim-inject scan-sim-all
