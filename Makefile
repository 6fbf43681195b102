SHELL := /bin/bash
.DELETE_ON_ERROR:

export FLOW_HOME ?= /opt/orfs/flow
export FLOW_THREADS ?= 8
export PYTHON_EXE ?= python3
OPENROAD := openroad -no_init -threads $(FLOW_THREADS) -exit
YOSYS := yosys

.PHONY: all ci signoff FORCE
all: tile

include flow/attn_tile/block.mk
ifneq ($(wildcard flow/ustka_attn/block.mk),)
include flow/ustka_attn/block.mk
endif
include scripts/checks.mk
include formal/Makefile.inc
include flow/handoff.mk

# Both levels from RTL to GDS and their whole sign-off runs, then the project's own checks on the final databases and the
# equivalence proofs of the surviving mutants. The tile's sign-off run and the proofs go on beside the top's build, which
# needs only the tile's views; the top's sign-off run starts once the tile's has ended. Output is grouped by target.
signoff:
	$(MAKE) tile
	$(MAKE) -j3 -Otarget tile-signoff top formal
	$(MAKE) top-signoff
	$(MAKE) checks-signoff

# CI
# Model, bench and coverage at both levels and mutants over all modules at the top, the tile through global placement with its checks, early sign-off
# of both levels, and the top's floorplan on early tile views.
.PHONY: ci-model ci-function ci-checks ci-top-floorplan
ci: ci-model ci-function ci-tile ci-checks ci-top ci-top-floorplan

ci-model:
	python3 -m pytest -q tests/model
	python3 model/check_bounds.py

ci-function:
	signoff run signoff/ustka_attn.toml --only lock,design,bench,mutants,coverage -j $(FLOW_THREADS) --out build/signoff/ci/ustka_attn
	signoff run signoff/attn_tile.toml --only lock,design,bench,coverage -j $(FLOW_THREADS) --out build/signoff/ci/attn_tile

ci-checks: check-tile-fanout check-reset-xcheck check-crossing

ci-top-floorplan: tile-views-early
	$(MAKE) TOP_TILE_VIEWS=$(TILE)/early top-pdn
	@CHECK_STAGE=floorplan CHECK_ODB=$(TOP)/3_pdn.odb $(TOP_RUN) $(TOP)/logs/check_floorplan_ci.log \
	  $(TOP_OPENROAD) scripts/check_floorplan.tcl
	@grep -E "^(FAIL|tile utilization|die|scan chains)|checks passed" $(TOP)/logs/check_floorplan_ci.log

FORCE:
