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

ci: ci-tile
signoff: tile-signoff

FORCE:
