# ============================================================================
# Makefile
# Build, test and sign-off entry points
# ============================================================================

SHELL   := /bin/bash
LEVELS  := mdf_slice mdf_lookup mdf_top
THREADS ?= 8
BUILD   := $(CURDIR)/build

.PHONY: test bench flow-ci function-slice function-lookup function-top \
	scan-netlist-lookup scan-netlist-top early-slice early-lookup early-top \
	signoff signoff-slice signoff-lookup signoff-top

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Function checks, the placed slice, the early constraint checks and the
# floorplan check, in two waves of parallel steps
test:
	@scripts/ci_run.sh

# The slice through global placement, and the netlists that the early checks
# of the lookup and the top read
flow-ci: ci-place-slice scan-netlist-lookup scan-netlist-top

# ----------------------------------------------------------------------------
# Function checks of each level
# ----------------------------------------------------------------------------

function-slice function-lookup function-top: function-%:
	signoff run signoff/mdf_$*.toml --only lock,design,bench,coverage,mutants -j $(THREADS) \
	  --out build/signoff/mdf_$*.function

bench:
	signoff run signoff/mdf_top.toml --only design,bench -j $(THREADS) --out build/signoff/mdf_top.bench

# ----------------------------------------------------------------------------
# Early constraint checks
# ----------------------------------------------------------------------------

# The lookup and the top are judged from their synthesized netlists, with the
# scan twins swapped in, because the shift constraints name the scan flops.
scan-netlist-lookup scan-netlist-top: scan-netlist-%: synth-%
	FLOW_DIR=$(CURDIR)/flow FLOW_LEVEL=mdf_$* FLOW_BUILD=$(BUILD)/mdf_$* \
	  yosys -q -c flow/lib/scan_netlist.tcl > $(BUILD)/mdf_$*/logs/1_synth_scan.log 2>&1

early-slice:
	signoff run signoff/mdf_slice.toml --early build/mdf_slice/3_place.odb -j 2 \
	  --out build/signoff/mdf_slice.early

early-lookup early-top: early-%:
	signoff run signoff/mdf_$*.toml --early build/mdf_$*/1_synth_scan.v -j 2 \
	  --out build/signoff/mdf_$*.early

# ----------------------------------------------------------------------------
# Sign-off of every level from a clean checkout
# ----------------------------------------------------------------------------

# Every level to GDS with the partitions' views, a whole signoff run of each
# level, then the hand-off views and the project's own checks. The summary
# counts each step. SIGNOFF_RECORD=--record renews runs/signoff.csv.
signoff:
	@THREADS=$(THREADS) scripts/signoff_all.sh

SIGNOFF_JOBS  ?= $(THREADS)
SIGNOFF_FLAGS ?=

signoff-slice signoff-lookup signoff-top: signoff-%: gds-%
	signoff run signoff/mdf_$*.toml -j $(SIGNOFF_JOBS) --out build/signoff/mdf_$* $(SIGNOFF_FLAGS)

# ----------------------------------------------------------------------------
# Flow and the project's own checks
# ----------------------------------------------------------------------------

include flow/flow.mk
-include scripts/checks.mk
-include scripts/sim.mk
-include scripts/handoff.mk
-include scripts/budget.mk
