# ==============================================================================
# sim.mk : scan shift and four-state reset simulations
# ==============================================================================

SIM_LEVELS := mdf_slice mdf_lookup mdf_top
LEVEL      ?= mdf_slice
STAGE      ?=

.PHONY: scan-sim scan-sim-all xsim xsim-inject sim-checks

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

# ------------------------------------------------------------------------------
# Four-state reset
# ------------------------------------------------------------------------------

xsim:
	@scripts/xsim.sh

# Passes only when the bench catches a control output forced unknown
xsim-inject:
	@scripts/xsim.sh inject

sim-checks: xsim xsim-inject scan-sim-all
