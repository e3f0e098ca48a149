# ============================================================================
# Makefile
# Build, test and sign-off entry points
# ============================================================================

SHELL   := /bin/bash
LEVELS  := mdf_slice mdf_lookup mdf_top
THREADS ?= 8

-include flow/flow.mk

.PHONY: test bench signoff-ci early-ci

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
test: signoff-ci

signoff-ci:
	@for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench -j $(THREADS) \
	    --out build/signoff/$$level.ci || exit 1; \
	done

bench:
	signoff run signoff/mdf_top.toml --only design,bench -j $(THREADS) --out build/signoff/mdf_top.bench
