# ==============================================================================
# flow.mk : make targets of the implementation flow
# ==============================================================================

FLOW_THREADS     ?= $(or $(THREADS),8)
FLOW_BUILD_ROOT  ?= $(CURDIR)/build
FLOW_RTL_ROOT    ?= $(CURDIR)
FLOW_RTL_LIST    ?= $(FLOW_RTL_ROOT)/rtl/files.f
FLOW_CONSTRAINTS ?= $(CURDIR)/constraints
FLOW_DIR         := $(CURDIR)/flow
FLOW_LIB         := $(FLOW_DIR)/lib
FB               := $(FLOW_BUILD_ROOT)

# Level names and their short target names
flow_level_slice  := mdf_slice
flow_level_lookup := mdf_lookup
flow_level_top    := mdf_top
flow_blocks_mdf_top := mdf_lookup mdf_slice

flow_rtl_files = $(FLOW_RTL_LIST) $(addprefix $(FLOW_RTL_ROOT)/,$(shell grep -v '^\s*\(#\|$$\)' $(FLOW_RTL_LIST) 2>/dev/null))

# A level may have a thread count of its own (THREADS_mdf_lookup=6), so that
# levels built side by side share the cores. Results repeat at a fixed count.
flow_env = FLOW_DIR=$(FLOW_DIR) FLOW_LEVEL=$(1) FLOW_BUILD=$(FB)/$(1) \
	FLOW_BUILD_ROOT=$(FB) FLOW_THREADS=$(or $(THREADS_$(1)),$(FLOW_THREADS)) \
	FLOW_SDC=$(FLOW_CONSTRAINTS)/$(1).flow.sdc \
	FLOW_RTL_ROOT=$(FLOW_RTL_ROOT) FLOW_RTL_LIST=$(FLOW_RTL_LIST)

# A stage reruns when the hash of its inputs changes, not their dates. The
# stamp is rewritten only when the hash differs.
define flow_stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Run one tool with its log, and show the end of the log when it fails
define flow_run
	@mkdir -p $(FB)/$(1)/logs
	@echo "[flow] $(1) $(2)"
	@cd $(CURDIR) && $(call flow_env,$(1)) $(3) > $(FB)/$(1)/logs/$(2).log 2>&1 \
	  || { tail -n 40 $(FB)/$(1)/logs/$(2).log; echo "[flow] $(1) $(2) failed"; exit 1; }
endef

flow_block_views = $(foreach block,$(flow_blocks_$(1)),$(FB)/$(block)/views/$(block).lef \
	$(FB)/$(block)/views/$(block)_slow.lib $(FB)/$(block)/views/$(block)_fast.lib)

openroad_run = FLOW_SCRIPT=$(1) openroad -no_init -exit $(FLOW_LIB)/run.tcl

.PHONY: FORCE
FORCE:

.PRECIOUS: $(FB)/%/1_synth.sha $(FB)/%/2_floorplan.sha $(FB)/%/3_place.sha $(FB)/%/4_cts.sha \
	$(FB)/%/5_route.sha $(FB)/%/5_eco.sha $(FB)/%/5_hold.sha $(FB)/%/6_final.sha $(FB)/%/6_final.gds.sha $(FB)/%/7_views.sha \
	$(FB)/%/1_synth.v $(FB)/%/2_floorplan.odb $(FB)/%/3_place.odb $(FB)/%/4_cts.odb \
	$(FB)/%/5_route.odb $(FB)/%/5_eco.odb $(FB)/%/5_hold.odb $(FB)/%/6_final.odb $(FB)/%/6_final.gds \
	$(FB)/%/6_final.v $(FB)/%/6_final.def $(FB)/%/6_final.spef

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

$(FB)/%/1_synth.sha: FORCE
	$(call flow_stamp,$(flow_rtl_files) $(FLOW_LIB)/kit.tcl $(FLOW_LIB)/synth.tcl $(FLOW_DIR)/$*/setup.tcl)

$(FB)/%/1_synth.v: $(FB)/%/1_synth.sha
	$(call flow_run,$*,1_synth,yosys -c $(FLOW_LIB)/synth.tcl)

# ------------------------------------------------------------------------------
# Floorplan, scan flops and power grid
# ------------------------------------------------------------------------------

flow_session_files = $(FLOW_LIB)/kit.tcl $(FLOW_LIB)/session.tcl $(FLOW_LIB)/constraints.tcl \
	$(FLOW_LIB)/scan.tcl $(FLOW_DIR)/$(1)/setup.tcl $(FLOW_CONSTRAINTS)/$(1).flow.sdc

.SECONDEXPANSION:

$(FB)/%/2_floorplan.sha: $(FB)/%/1_synth.v $$(call flow_block_views,$$*) FORCE
	$(call flow_stamp,$(filter-out FORCE,$^) $(call flow_session_files,$*) \
	  $(FLOW_LIB)/floorplan.tcl $(wildcard $(FLOW_LIB)/pdn_*.tcl) $(FLOW_DIR)/$*/floorplan.tcl)

$(FB)/%/2_floorplan.odb: $(FB)/%/2_floorplan.sha
	$(call flow_run,$*,2_floorplan,$(call openroad_run,$(FLOW_LIB)/floorplan.tcl))

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

$(FB)/%/3_place.sha: $(FB)/%/2_floorplan.odb FORCE
	$(call flow_stamp,$(filter-out FORCE,$^) $(call flow_session_files,$*) \
	  $(FLOW_LIB)/checks.tcl $(FLOW_LIB)/place.tcl $(FLOW_LIB)/report.tcl)

$(FB)/%/3_place.odb: $(FB)/%/3_place.sha
	$(call flow_run,$*,3_place,$(call openroad_run,$(FLOW_LIB)/place.tcl))
	@cat $(FB)/$*/reports/place_summary.txt

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

$(FB)/%/4_cts.sha: $(FB)/%/3_place.odb FORCE
	$(call flow_stamp,$(filter-out FORCE,$^) $(call flow_session_files,$*) $(FLOW_LIB)/checks.tcl \
	  $(FLOW_LIB)/clock.tcl $(FLOW_LIB)/cts.tcl $(FLOW_LIB)/report.tcl $(FLOW_DIR)/$*/clock.tcl)

$(FB)/%/4_cts.odb: $(FB)/%/4_cts.sha
	$(call flow_run,$*,4_cts,$(call openroad_run,$(FLOW_LIB)/cts.tcl))
	@cat $(FB)/$*/reports/cts_summary.txt

# ------------------------------------------------------------------------------
# Global and detailed routing
# ------------------------------------------------------------------------------

$(FB)/%/5_route.sha: $(FB)/%/4_cts.odb FORCE
	$(call flow_stamp,$(filter-out FORCE,$^) $(call flow_session_files,$*) $(FLOW_LIB)/checks.tcl \
	  $(FLOW_LIB)/clock.tcl $(FLOW_LIB)/route.tcl $(FLOW_LIB)/report.tcl $(FLOW_DIR)/$*/route.tcl)

$(FB)/%/5_route.odb: $(FB)/%/5_route.sha
	$(call flow_run,$*,5_route,$(call openroad_run,$(FLOW_LIB)/route.tcl))
	@cat $(FB)/$*/reports/global_route_summary.txt

# ------------------------------------------------------------------------------
# Repair on extracted parasitics
# ------------------------------------------------------------------------------

$(FB)/%/5_eco.sha: $(FB)/%/5_route.odb FORCE
	$(call flow_stamp,$(filter-out FORCE,$^) $(call flow_session_files,$*) $(FLOW_LIB)/checks.tcl \
	  $(FLOW_LIB)/clock.tcl $(FLOW_LIB)/corners.tcl $(FLOW_LIB)/eco.tcl $(FLOW_LIB)/report.tcl \
	  $(FLOW_DIR)/$*/route.tcl)

$(FB)/%/5_eco.odb: $(FB)/%/5_eco.sha
	$(call flow_run,$*,5_eco,FLOW_ECO_ROUND=1 $(call openroad_run,$(FLOW_LIB)/eco.tcl))
	@cat $(FB)/$*/reports/eco_before_corners.txt

# Round 2: hold on the extracted parasitics of round 1's own routing
$(FB)/%/5_hold.sha: $(FB)/%/5_eco.odb FORCE
	$(call flow_stamp,$(filter-out FORCE,$^) $(call flow_session_files,$*) $(FLOW_LIB)/checks.tcl \
	  $(FLOW_LIB)/clock.tcl $(FLOW_LIB)/corners.tcl $(FLOW_LIB)/eco.tcl $(FLOW_LIB)/report.tcl \
	  $(FLOW_DIR)/$*/route.tcl)

$(FB)/%/5_hold.odb: $(FB)/%/5_hold.sha
	$(call flow_run,$*,5_hold,FLOW_ECO_ROUND=2 $(call openroad_run,$(FLOW_LIB)/eco.tcl))
	@cat $(FB)/$*/reports/hold_before_corners.txt

# ------------------------------------------------------------------------------
# Final database, netlist, parasitics and GDS
# ------------------------------------------------------------------------------

$(FB)/%/6_final.sha: $(FB)/%/5_hold.odb FORCE
	$(call flow_stamp,$(filter-out FORCE,$^) $(call flow_session_files,$*) $(FLOW_LIB)/checks.tcl \
	  $(FLOW_LIB)/clock.tcl $(FLOW_LIB)/corners.tcl $(FLOW_LIB)/final.tcl $(FLOW_LIB)/report.tcl)

$(FB)/%/6_final.odb: $(FB)/%/6_final.sha
	$(call flow_run,$*,6_final,$(call openroad_run,$(FLOW_LIB)/final.tcl))
	@cat $(FB)/$*/reports/final_summary.txt

$(FB)/%/6_final.v $(FB)/%/6_final.def $(FB)/%/6_final.spef: $(FB)/%/6_final.odb
	@test -f $@

# The GDS takes the blocks' own GDS at the top, so those come first.
flow_block_gds = $(foreach block,$(flow_blocks_$(1)),$(FB)/$(block)/6_final.gds)

$(FB)/%/6_final.gds.sha: $(FB)/%/6_final.def $$(call flow_block_gds,$$*) FORCE
	$(call flow_stamp,$(filter-out FORCE,$^) $(FLOW_LIB)/kit.tcl $(FLOW_LIB)/stream.py $(FLOW_LIB)/picture.py)

$(FB)/%/6_final.gds: $(FB)/%/6_final.gds.sha
	@mkdir -p $(FB)/$*/logs
	@echo "[flow] $* 6_gds"
	@cd $(CURDIR) && FLOW_LEVEL=$* FLOW_BLOCKS="$(flow_blocks_$*)" FLOW_BUILD_ROOT=$(FB) \
	  klayout -zz -r $(FLOW_LIB)/stream.py > $(FB)/$*/logs/6_gds.log 2>&1 \
	  || { tail -n 40 $(FB)/$*/logs/6_gds.log; echo "[flow] $* 6_gds failed"; exit 1; }
	@cd $(CURDIR) && FLOW_LEVEL=$* FLOW_BUILD_ROOT=$(FB) \
	  klayout -zz -r $(FLOW_LIB)/picture.py > $(FB)/$*/logs/6_picture.log 2>&1 \
	  || { tail -n 40 $(FB)/$*/logs/6_picture.log; echo "[flow] $* 6_picture failed"; exit 1; }

# ------------------------------------------------------------------------------
# Abstract views of a routed partition, one corner a session
# ------------------------------------------------------------------------------

# The views come from the routed and extracted databases, so the top is
# balanced to the latency that the partitions have after routing. Views from
# the slice's tree stage gave 259.6 ps of own latency at SS against 339.3 ps
# routed (top-route-02).
flow_view_stage_mdf_slice  := 6_final
flow_view_stage_mdf_lookup := 6_final
flow_view_inputs = $(FB)/$(1)/$(flow_view_stage_$(1)).odb \
	$(if $(filter 6_final,$(flow_view_stage_$(1))),$(FB)/$(1)/6_final.spef)

$(FB)/%/7_views.sha: $$(call flow_view_inputs,$$*) FORCE
	$(call flow_stamp,$(filter-out FORCE,$^) $(call flow_session_files,$*) $(FLOW_LIB)/views.tcl)

$(FB)/%/views/stamp: $(FB)/%/7_views.sha
	$(call flow_run,$*,7_views_lef,FLOW_VIEW=lef FLOW_VIEW_STAGE=$(flow_view_stage_$*) $(call openroad_run,$(FLOW_LIB)/views.tcl))
	$(call flow_run,$*,7_views_slow,FLOW_VIEW=SS FLOW_VIEW_STAGE=$(flow_view_stage_$*) $(call openroad_run,$(FLOW_LIB)/views.tcl))
	$(call flow_run,$*,7_views_fast,FLOW_VIEW=FF FLOW_VIEW_STAGE=$(flow_view_stage_$*) $(call openroad_run,$(FLOW_LIB)/views.tcl))
	$(call flow_run,$*,7_views_typical,FLOW_VIEW=TT FLOW_VIEW_STAGE=$(flow_view_stage_$*) $(call openroad_run,$(FLOW_LIB)/views.tcl))
	@touch $@

$(FB)/%.lef $(FB)/%_slow.lib $(FB)/%_fast.lib $(FB)/%_typical.lib: $$(dir $(FB)/$$*)stamp
	@test -f $@

# ------------------------------------------------------------------------------
# Targets by level
# ------------------------------------------------------------------------------

.PHONY: synth-% floorplan-% place-% cts-% route-% eco-% hold-% final-% gds-% views-% ci-place-slice flow-all

synth-%: $(FB)/$$(flow_level_$$*)/1_synth.v ;
floorplan-%: $(FB)/$$(flow_level_$$*)/2_floorplan.odb ;
place-%: $(FB)/$$(flow_level_$$*)/3_place.odb ;
cts-%: $(FB)/$$(flow_level_$$*)/4_cts.odb ;
route-%: $(FB)/$$(flow_level_$$*)/5_route.odb ;
eco-%: $(FB)/$$(flow_level_$$*)/5_eco.odb ;
hold-%: $(FB)/$$(flow_level_$$*)/5_hold.odb ;
final-%: $(FB)/$$(flow_level_$$*)/6_final.odb ;
gds-%: $(FB)/$$(flow_level_$$*)/6_final.gds ;
views-%: $(FB)/$$(flow_level_$$*)/views/stamp ;

# Every level to GDS: the partitions, their views from the routed databases,
# then the top. The top's floorplan already depends on the views and its GDS
# on the partitions' GDS, so make keeps this order at any -j.
flow-all: gds-slice gds-lookup gds-top

# CI: the main partition through global placement. Each stage fails on its own
# checks, so a pass here means the slice placed with every check clean.
ci-place-slice: place-slice
	@grep -H . $(FB)/mdf_slice/reports/place_summary.txt
