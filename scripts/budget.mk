# ==============================================================================
# budget.mk : partition port budgets against flat timing
# ==============================================================================

BUDGET_BUILD ?= $(or $(FLOW_BUILD_ROOT),$(CURDIR)/build)
BUDGET_VIEWS ?= $(BUDGET_BUILD)/%s/6_final
BUDGET_OUT   ?= $(BUDGET_BUILD)/budget

# A flat session holds about 110,000 cells, so the sessions run one at a time
# and each is cut off after 20 minutes.
budget_sta = timeout 1200 sta -no_init -threads 4 -exit

.PHONY: check-port-budget

# Each corner times both partitions alone, then the flat design, which reads
# their figures and writes the table.
check-port-budget:
	@mkdir -p $(BUDGET_OUT)
	@for corner in SS FF; do \
	  rm -f $(BUDGET_OUT)/port_budget.$$corner.txt $(BUDGET_OUT)/*.$$corner.inside; \
	  for role in mdf_slice mdf_lookup flat; do \
	    log=$(BUDGET_OUT)/$$role.$$corner.log; \
	    CHECK_VIEWS=$(BUDGET_VIEWS) CHECK_OUT=$(BUDGET_OUT) CHECK_CORNER=$$corner CHECK_ROLE=$$role \
	      $(budget_sta) scripts/port_budget.tcl > $$log 2>&1; \
	    code=$$?; \
	    if [ $$role = flat ] && [ -f $(BUDGET_OUT)/port_budget.$$corner.txt ] && [ $$code -le 1 ]; then \
	      cat $(BUDGET_OUT)/port_budget.$$corner.txt; \
	    fi; \
	    grep -E '^(PASS|FAIL) ' $$log; \
	    if [ $$code -ne 0 ]; then \
	      grep -q '^FAIL ' $$log || { tail -n 5 $$log; echo "FAIL port_budget $$role $$corner: exit $$code"; }; \
	      status=1; break; \
	    fi; \
	    grep -q '^PASS ' $$log || { echo "FAIL port_budget $$role $$corner: no verdict in $$log"; status=1; break; }; \
	  done; \
	done; exit $${status:-0}
