# ==============================================================================
# checks.mk : the project's own checks beside sign-off
# ==============================================================================

CHECK_BUILD   ?= $(or $(FLOW_BUILD_ROOT),$(CURDIR)/build)
CHECK_THREADS ?= 2
PLACED        ?=

check_openroad = openroad -no_init -threads $(CHECK_THREADS) -exit
check_sta      = sta -no_init -threads $(CHECK_THREADS) -exit
check_stage    = $(if $(PLACED),3_place,6_final)

.PHONY: check-floorplan check-floorplan-slice check-floorplan-lookup check-floorplan-top \
	check-floorplan-negative check-vt check-channels check-clock-tree check-flat-timing checks

# ------------------------------------------------------------------------------
# Floorplan and scan, in CI
# ------------------------------------------------------------------------------

check-floorplan: check-floorplan-slice

check-floorplan-slice check-floorplan-lookup check-floorplan-top: check-floorplan-%:
	CHECK_LEVEL=mdf_$* CHECK_DB=$(CHECK_BUILD)/mdf_$*/3_place.odb \
	  $(check_openroad) scripts/floorplan_check.tcl

# The placed slice with a mirrored macro and a moved pin must fail on exactly
# those items.
check-floorplan-negative:
	@mkdir -p $(CHECK_BUILD)/checks
	CHECK_DB=$(CHECK_BUILD)/mdf_slice/3_place.odb CHECK_BROKEN_DB=$(CHECK_BUILD)/checks/mdf_slice_broken.odb \
	  $(check_openroad) tests/cases/floorplan_break.tcl > $(CHECK_BUILD)/checks/floorplan_break.log 2>&1 \
	  || { cat $(CHECK_BUILD)/checks/floorplan_break.log; echo "FAIL floorplan_negative: no broken copy"; exit 1; }
	@CHECK_LEVEL=mdf_slice CHECK_DB=$(CHECK_BUILD)/checks/mdf_slice_broken.odb \
	  CHECK_FLOORPLAN_DB=$(CHECK_BUILD)/mdf_slice/2_floorplan.odb \
	  $(check_openroad) scripts/floorplan_check.tcl > $(CHECK_BUILD)/checks/floorplan_negative.log 2>&1; \
	status=$$?; grep FAIL $(CHECK_BUILD)/checks/floorplan_negative.log; \
	if [ $$status -eq 0 ]; then echo "FAIL floorplan_negative: the broken copy passed"; exit 1; fi; \
	grep -q 'FAIL  orientation u_mask.pruning_macro.*1.*MY in the east half' $(CHECK_BUILD)/checks/floorplan_negative.log \
	  || { echo "FAIL floorplan_negative: the mirrored macro was not found"; exit 1; }; \
	grep -q 'FAIL  pin sides .*clk (north, planned south)' $(CHECK_BUILD)/checks/floorplan_negative.log \
	  || { echo "FAIL floorplan_negative: the moved clk pin was not found"; exit 1; }; \
	echo "PASS floorplan_negative"

# ------------------------------------------------------------------------------
# Cell mix and channels
# ------------------------------------------------------------------------------

check-vt:
	CHECK_BUILD=$(CHECK_BUILD) CHECK_STAGE=$(check_stage) $(check_openroad) scripts/vt_share.tcl

check-channels:
	CHECK_BUILD=$(CHECK_BUILD) CHECK_STAGE=$(check_stage) $(check_openroad) scripts/channels.tcl

# ------------------------------------------------------------------------------
# Clock tree and flat timing over both levels
# ------------------------------------------------------------------------------

# Routed levels bring their own netlist and extracted parasitics. Placed ones
# get a netlist and estimated parasitics here.
check_flat       = $(CHECK_BUILD)/flat/3_place
check_views      = $(if $(PLACED),$(check_flat)/%s,$(CHECK_BUILD)/%s/6_final)
check_flat_views = $(if $(PLACED),$(foreach level,mdf_top mdf_lookup mdf_slice,$(check_flat)/$(level).v))

$(check_flat)/%.v: $(CHECK_BUILD)/%/3_place.odb
	@mkdir -p $(@D)
	CHECK_BUILD=$(CHECK_BUILD) CHECK_LEVEL=$* CHECK_DB=$< CHECK_OUT=$(@D) \
	  $(check_openroad) scripts/flat_views.tcl > $(@D)/$*.log 2>&1 \
	  || { tail -n 20 $(@D)/$*.log; echo "FAIL flat_views: $*"; exit 1; }

check-clock-tree: $(check_flat_views)
	@for corner in SS FF; do \
	  CHECK_VIEWS=$(check_views) CHECK_CORNER=$$corner CHECK_PLACED=$(PLACED) \
	    $(check_sta) scripts/clock_tree.tcl || exit 1; \
	done

check-flat-timing: $(check_flat_views)
	@mkdir -p $(CHECK_BUILD)/flat
	@rm -f $(CHECK_BUILD)/flat/flat_timing.txt
	@for mode in func shift; do for corner in SS FF; do \
	  CHECK_VIEWS=$(check_views) CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_PLACED=$(PLACED) \
	    CHECK_TABLE=$(CHECK_BUILD)/flat/flat_timing.txt $(check_sta) scripts/flat_timing.tcl || status=1; \
	done; done; cat $(CHECK_BUILD)/flat/flat_timing.txt; exit $${status:-0}

checks: check-floorplan-slice check-floorplan-lookup check-floorplan-top check-floorplan-negative \
	check-vt check-channels check-clock-tree check-flat-timing
