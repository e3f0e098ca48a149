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
	check-floorplan-negative check-vt check-channels check-clock-tree check-flat-timing checks \
	check-vt-negative check-channels-negative check-clock-tree-negative check-flat-timing-negative \
	checks-negative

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

# A negative case runs its check on the real databases and on a copy with one
# planted fault, and passes when the new failures are exactly that fault.
negative_seen = tests/cases/fault_seen.sh

# Slice at 45% SLVT, which also lifts the whole design over the limit
vt_negative = $(CHECK_BUILD)/checks/vt

check-vt-negative:
	@mkdir -p $(vt_negative)/mdf_top $(vt_negative)/mdf_lookup $(vt_negative)/mdf_slice
	cp $(CHECK_BUILD)/mdf_top/$(check_stage).odb $(vt_negative)/mdf_top/
	cp $(CHECK_BUILD)/mdf_lookup/$(check_stage).odb $(vt_negative)/mdf_lookup/
	CHECK_DB=$(CHECK_BUILD)/mdf_slice/$(check_stage).odb CHECK_BROKEN_DB=$(vt_negative)/mdf_slice/$(check_stage).odb \
	  $(check_openroad) tests/cases/vt_break.tcl > $(vt_negative)/vt_break.log 2>&1 \
	  || { cat $(vt_negative)/vt_break.log; echo "FAIL vt_negative: no broken copy"; exit 1; }
	@CHECK_BUILD=$(CHECK_BUILD) CHECK_STAGE=$(check_stage) \
	  $(check_openroad) scripts/vt_share.tcl > $(vt_negative)/vt_unbroken.log 2>&1; \
	CHECK_BUILD=$(vt_negative) CHECK_STAGE=$(check_stage) \
	  $(check_openroad) scripts/vt_share.tcl > $(vt_negative)/vt_negative.log 2>&1; \
	$(negative_seen) vt_negative $$? $(vt_negative)/vt_unbroken.log $(vt_negative)/vt_negative.log \
	  "mdf_slice at % SLVT" "design at % SLVT"

# u_slice1 moved 6 um east, which widens its channel from u_slice0 to 18 um
channels_negative = $(CHECK_BUILD)/checks/channels

check-channels-negative:
	@mkdir -p $(channels_negative)/mdf_top $(channels_negative)/mdf_lookup $(channels_negative)/mdf_slice
	cp $(CHECK_BUILD)/mdf_lookup/$(check_stage).odb $(channels_negative)/mdf_lookup/
	cp $(CHECK_BUILD)/mdf_slice/$(check_stage).odb $(channels_negative)/mdf_slice/
	CHECK_DB=$(CHECK_BUILD)/mdf_top/$(check_stage).odb CHECK_BROKEN_DB=$(channels_negative)/mdf_top/$(check_stage).odb \
	  $(check_openroad) tests/cases/channels_break.tcl > $(channels_negative)/channels_break.log 2>&1 \
	  || { cat $(channels_negative)/channels_break.log; echo "FAIL channels_negative: no broken copy"; exit 1; }
	@CHECK_BUILD=$(CHECK_BUILD) CHECK_STAGE=$(check_stage) \
	  $(check_openroad) scripts/channels.tcl > $(channels_negative)/channels_unbroken.log 2>&1; \
	CHECK_BUILD=$(channels_negative) CHECK_STAGE=$(check_stage) \
	  $(check_openroad) scripts/channels.tcl > $(channels_negative)/channels_negative.log 2>&1; \
	$(negative_seen) channels_negative $$? $(channels_negative)/channels_unbroken.log \
	  $(channels_negative)/channels_negative.log "u_slice0 to u_slice1 um"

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

# Both corners are measured before the verdict, and a corner that leaves no
# verdict row in the table fails.
check-clock-tree: $(check_flat_views)
	@mkdir -p $(CHECK_BUILD)/flat
	@rm -f $(CHECK_BUILD)/flat/clock_tree.txt
	@for corner in SS FF; do \
	  CHECK_VIEWS=$(check_views) CHECK_CORNER=$$corner CHECK_PLACED=$(PLACED) \
	    CHECK_TABLE=$(CHECK_BUILD)/flat/clock_tree.txt $(check_sta) scripts/clock_tree.tcl || status=1; \
	done; \
	[ -f $(CHECK_BUILD)/flat/clock_tree.txt ] && cat $(CHECK_BUILD)/flat/clock_tree.txt; \
	for corner in SS FF; do \
	  grep -q "^$$corner  *verdict " $(CHECK_BUILD)/flat/clock_tree.txt 2>/dev/null \
	    || { echo "FAIL clock_tree $$corner: no verdict in $(CHECK_BUILD)/flat/clock_tree.txt"; status=1; }; \
	done; \
	exit $${status:-0}

# Each session also writes its worst paths by owner for hand-off, and on routed
# levels the flat slack at every partition pin, which check-view-trust reads.
check-flat-timing: $(check_flat_views)
	@mkdir -p $(CHECK_BUILD)/flat $(CHECK_BUILD)/handoff/flat
	@rm -f $(CHECK_BUILD)/flat/flat_timing.txt
	@for mode in func shift; do for corner in SS FF; do \
	  lower=$$(echo $$corner | tr A-Z a-z); \
	  pins=$(if $(PLACED),,$(CHECK_BUILD)/flat/flat_pins_$${mode}_$$lower.txt); \
	  rm -f $(CHECK_BUILD)/handoff/flat/flat_$${mode}_$$lower.rpt; \
	  CHECK_VIEWS=$(check_views) CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_PLACED=$(PLACED) \
	    CHECK_TABLE=$(CHECK_BUILD)/flat/flat_timing.txt CHECK_REPORT=$(CHECK_BUILD)/handoff/flat/flat_$${mode}_$$lower.rpt \
	    CHECK_PINS=$$pins $(check_sta) scripts/flat_timing.tcl || status=1; \
	  [ -s $(CHECK_BUILD)/handoff/flat/flat_$${mode}_$$lower.rpt ] \
	    || { echo "FAIL flat_timing $$mode $$corner: no report"; status=1; }; \
	done; done; \
	cat $(CHECK_BUILD)/flat/flat_timing.txt && cp $(CHECK_BUILD)/flat/flat_timing.txt $(CHECK_BUILD)/handoff/flat/ \
	  || { echo "FAIL flat_timing: no summary table"; status=1; }; \
	exit $${status:-0}

# The top with the partitions' Liberty views against flat timing in both
# modes, setup at SS and hold at FF. A group fails where its view reads better
# than flat timing by more than the bound. The flat pin slack of
# check-flat-timing is reused while it is newer than every netlist, SPEF and
# script that it comes from. VIEW_TRUST_ROOT can name another build root for
# the top and the views, which is still held to the flat pin slack of
# CHECK_BUILD.
VIEW_TRUST_BOUND ?= 30
VIEW_TRUST_ROOT  ?= $(CHECK_BUILD)
VIEW_TRUST_TABLE ?= $(CHECK_BUILD)/handoff/flat/view_trust.txt

.PHONY: check-view-trust check-view-trust-negative

check-view-trust:
	@$(if $(PLACED),echo "FAIL view_trust: the views are compared on routed databases only"; exit 1)
	@mkdir -p $(CHECK_BUILD)/flat $(dir $(VIEW_TRUST_TABLE))
	@rm -f $(VIEW_TRUST_TABLE)
	@for mode in func shift; do for corner in SS FF; do \
	  lower=$$(echo $$corner | tr A-Z a-z); \
	  stem=$(CHECK_BUILD)/flat/flat_pins_$${mode}_$$lower; \
	  newer=$$(find $(foreach level,mdf_top mdf_lookup mdf_slice,$(CHECK_BUILD)/$(level)/6_final.v $(CHECK_BUILD)/$(level)/6_final.spef) \
	    constraints/mdf_top.$$mode.sdc scripts/flat_timing.tcl -newer $$stem.txt 2>&1); \
	  if [ ! -s $$stem.txt ] || [ -n "$$newer" ]; then \
	    rm -f $$stem.txt $$stem.table; \
	    CHECK_VIEWS=$(CHECK_BUILD)/%s/6_final CHECK_MODE=$$mode CHECK_CORNER=$$corner \
	      CHECK_TABLE=$$stem.table CHECK_PINS=$$stem.txt \
	      $(check_sta) scripts/flat_timing.tcl > $$stem.log 2>&1; \
	    grep 'pin slack of' $$stem.log; \
	  fi; \
	  CHECK_BUILD=$(VIEW_TRUST_ROOT) CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_BOUND=$(VIEW_TRUST_BOUND) \
	    CHECK_FLAT=$$stem.txt CHECK_TABLE=$(VIEW_TRUST_TABLE) $(check_sta) scripts/view_trust.tcl || status=1; \
	done; done; \
	[ -f $(VIEW_TRUST_TABLE) ] && cat $(VIEW_TRUST_TABLE); \
	for row in "func   setup  SS" "func   hold   FF" "shift  setup  SS" "shift  hold   FF"; do \
	  grep -q "^$$row " $(VIEW_TRUST_TABLE) 2>/dev/null \
	    || { echo "FAIL view_trust: no $$row rows in $(VIEW_TRUST_TABLE)"; status=1; }; \
	done; \
	if [ $${status:-0} -ne 0 ]; then echo "FAIL view_trust: not every group within $(VIEW_TRUST_BOUND) ps of flat timing"; exit 1; fi; \
	echo "PASS view_trust: every timed group within $(VIEW_TRUST_BOUND) ps of flat timing"

# ------------------------------------------------------------------------------
# Hold delay cells by path class
# ------------------------------------------------------------------------------

# A measurement, not a pass or fail: it fails only where it cannot run or
# leaves a cell unclassified. The shift session classes the scan hop cells
# and leaves a record, which the func session reads to write the table.
hold_cells_dir = $(CHECK_BUILD)/flat

.PHONY: check-hold-cells

check-hold-cells:
	@$(if $(PLACED),echo "FAIL hold_cells: the cells are counted on routed databases only"; exit 1)
	@mkdir -p $(hold_cells_dir)
	@rm -f $(hold_cells_dir)/hold_cells.txt $(hold_cells_dir)/hold_cells_shift.txt
	@CHECK_VIEWS=$(CHECK_BUILD)/%s/6_final CHECK_MODE=shift CHECK_RECORD=$(hold_cells_dir)/hold_cells_shift.txt \
	  $(check_sta) scripts/hold_cells.tcl > $(hold_cells_dir)/hold_cells_shift.log 2>&1 \
	  || { tail -n 20 $(hold_cells_dir)/hold_cells_shift.log; echo "FAIL hold_cells: no shift record"; exit 1; }
	@grep -E '^(hold_cells|PASS)' $(hold_cells_dir)/hold_cells_shift.log
	@CHECK_VIEWS=$(CHECK_BUILD)/%s/6_final CHECK_MODE=func CHECK_RECORD=$(hold_cells_dir)/hold_cells_shift.txt \
	  CHECK_TABLE=$(hold_cells_dir)/hold_cells.txt \
	  $(check_sta) scripts/hold_cells.tcl > $(hold_cells_dir)/hold_cells_func.log 2>&1; \
	status=$$?; \
	[ -f $(hold_cells_dir)/hold_cells.txt ] && cat $(hold_cells_dir)/hold_cells.txt; \
	grep -E '^(hold_cells|PASS|FAIL)' $(hold_cells_dir)/hold_cells_func.log; \
	if [ $$status -ne 0 ]; then tail -n 5 $(hold_cells_dir)/hold_cells_func.log; echo "FAIL hold_cells: func session"; exit 1; fi

# ------------------------------------------------------------------------------
# Negative cases of the clock tree, flat timing and views
# ------------------------------------------------------------------------------

# The partitions' views as the checks read them, and the top's netlist from
# a database. The top's parasitics are estimated from placement in both the
# real and the broken copy, because the cells added to the broken one have no
# wires.
define negative_views
	@mkdir -p $(1)
	@for level in mdf_lookup mdf_slice; do \
	  views=$$(printf '$(check_views)' $$level); \
	  cp $$views.v $(1)/$$level.v && cp $$views.spef $(1)/$$level.spef || exit 1; \
	done
	CHECK_BUILD=$(CHECK_BUILD) CHECK_LEVEL=mdf_top CHECK_DB=$(2) CHECK_OUT=$(1) \
	  $(check_openroad) scripts/flat_views.tcl > $(1)/mdf_top.log 2>&1 \
	  || { tail -n 20 $(1)/mdf_top.log; echo "FAIL flat_views: $(2)"; exit 1; }
endef

negative_partition_views = $(filter-out %/mdf_top.v,$(check_flat_views))

# Three delay cells, about 340 ps at the slow corner, on the clock of u_slice1
# outside the partition. Skew must fail, and no partition's own insertion may.
clock_negative = $(CHECK_BUILD)/checks/clock_tree

check-clock-tree-negative: $(negative_partition_views)
	@mkdir -p $(clock_negative)
	CHECK_DB=$(CHECK_BUILD)/mdf_top/$(check_stage).odb CHECK_BROKEN_DB=$(clock_negative)/mdf_top.odb \
	  CHECK_PIN=u_slice1/clk CHECK_DELAY_CELL=HB4xp67_ASAP7_75t_R CHECK_DELAY_COUNT=3 \
	  $(check_openroad) tests/cases/pin_delay_break.tcl > $(clock_negative)/clock_break.log 2>&1 \
	  || { cat $(clock_negative)/clock_break.log; echo "FAIL clock_tree_negative: no broken copy"; exit 1; }
	$(call negative_views,$(clock_negative)/unbroken,$(CHECK_BUILD)/mdf_top/$(check_stage).odb)
	$(call negative_views,$(clock_negative)/broken,$(clock_negative)/mdf_top.odb)
	@CHECK_VIEWS=$(clock_negative)/unbroken/%s CHECK_CORNER=SS CHECK_PLACED=$(PLACED) \
	  $(check_sta) scripts/clock_tree.tcl > $(clock_negative)/clock_unbroken.log 2>&1; \
	CHECK_VIEWS=$(clock_negative)/broken/%s CHECK_CORNER=SS CHECK_PLACED=$(PLACED) \
	  $(check_sta) scripts/clock_tree.tcl > $(clock_negative)/clock_negative.log 2>&1; \
	$(negative_seen) clock_tree_negative $$? $(clock_negative)/clock_unbroken.log \
	  $(clock_negative)/clock_negative.log "skew ps" "?insertion ps"

# Ten delay cells, more than a cycle at the slow corner, on slot_valid of
# u_slice1. Setup into that slice must fail in functional mode.
flat_negative = $(CHECK_BUILD)/checks/flat_timing

check-flat-timing-negative: $(negative_partition_views)
	@mkdir -p $(flat_negative)
	CHECK_DB=$(CHECK_BUILD)/mdf_top/$(check_stage).odb CHECK_BROKEN_DB=$(flat_negative)/mdf_top.odb \
	  CHECK_PIN=u_slice1/slot_valid CHECK_DELAY_CELL=HB4xp67_ASAP7_75t_R CHECK_DELAY_COUNT=10 \
	  $(check_openroad) tests/cases/pin_delay_break.tcl > $(flat_negative)/flat_break.log 2>&1 \
	  || { cat $(flat_negative)/flat_break.log; echo "FAIL flat_timing_negative: no broken copy"; exit 1; }
	$(call negative_views,$(flat_negative)/unbroken,$(CHECK_BUILD)/mdf_top/$(check_stage).odb)
	$(call negative_views,$(flat_negative)/broken,$(flat_negative)/mdf_top.odb)
	@rm -f $(flat_negative)/unbroken.txt $(flat_negative)/broken.txt
	@CHECK_VIEWS=$(flat_negative)/unbroken/%s CHECK_MODE=func CHECK_CORNER=SS CHECK_PLACED=$(PLACED) \
	  CHECK_TABLE=$(flat_negative)/unbroken.txt \
	  $(check_sta) scripts/flat_timing.tcl > $(flat_negative)/flat_unbroken.log 2>&1; \
	CHECK_VIEWS=$(flat_negative)/broken/%s CHECK_MODE=func CHECK_CORNER=SS CHECK_PLACED=$(PLACED) \
	  CHECK_TABLE=$(flat_negative)/broken.txt \
	  $(check_sta) scripts/flat_timing.tcl > $(flat_negative)/flat_negative.log 2>&1; \
	$(negative_seen) flat_timing_negative $$? $(flat_negative)/flat_unbroken.log \
	  $(flat_negative)/flat_negative.log "setup u_slice1 ps"

# A slice view set whose fast view carries the slow corner's delays, as a view
# written with both corners loaded once did. Hold through the slices' link and
# return outputs must then fail at FF in both modes, and no other level's
# group may.
view_trust_negative = $(CHECK_BUILD)/checks/view_trust
view_trust_broken   = $(view_trust_negative)/root
view_trust_groups   = station reset credit link return scan

check-view-trust-negative:
	@$(if $(PLACED),echo "FAIL view_trust_negative: the views are compared on routed databases only"; exit 1)
	@rm -rf $(view_trust_broken)
	@mkdir -p $(view_trust_broken)/mdf_slice/views
	ln -s $(abspath $(CHECK_BUILD))/mdf_top $(view_trust_broken)/mdf_top
	ln -s $(abspath $(CHECK_BUILD))/mdf_lookup $(view_trust_broken)/mdf_lookup
	cp $(CHECK_BUILD)/mdf_slice/views/mdf_slice_slow.lib $(view_trust_broken)/mdf_slice/views/mdf_slice_slow.lib
	cp $(CHECK_BUILD)/mdf_slice/views/mdf_slice_slow.lib $(view_trust_broken)/mdf_slice/views/mdf_slice_fast.lib
	@$(MAKE) --no-print-directory check-view-trust VIEW_TRUST_TABLE=$(view_trust_negative)/view_trust_unbroken.txt \
	  > $(view_trust_negative)/view_trust_unbroken.log 2>&1; \
	$(MAKE) --no-print-directory check-view-trust VIEW_TRUST_ROOT=$(view_trust_broken) \
	  VIEW_TRUST_TABLE=$(view_trust_negative)/view_trust.txt > $(view_trust_negative)/view_trust_negative.log 2>&1; \
	$(negative_seen) view_trust_negative $$? $(view_trust_negative)/view_trust_unbroken.log \
	  $(view_trust_negative)/view_trust_negative.log "?not every group within ps of flat timing" \
	  $(foreach instance,u_slice0 u_slice1 u_slice2 u_slice3, \
	    $(foreach mode,func shift,"$(mode) hold $(instance) link view ps above flat (bound ps)" \
	      "$(mode) hold $(instance) return view ps above flat (bound ps)" \
	      $(foreach check,setup hold,$(foreach group,$(view_trust_groups), \
	        "?$(mode) $(check) $(instance) $(group) view ps above flat (bound ps)"))))

# ------------------------------------------------------------------------------
# All checks
# ------------------------------------------------------------------------------

checks-negative: check-floorplan-negative check-vt-negative check-channels-negative \
	check-clock-tree-negative check-flat-timing-negative check-view-trust-negative scan-sim-negative \
	handoff-check-negative

checks: check-floorplan-slice check-floorplan-lookup check-floorplan-top check-floorplan-negative \
	check-vt check-channels check-clock-tree check-flat-timing
