CHECK_DIR := build/checks
CHECK_OPENROAD := FLOW_THREADS=4 openroad -no_init -threads 4 -exit
CHECK_TILE := build/attn_tile
CHECK_TOP := build/ustka_attn

# The four-state reset check runs on the RTL. For a netlist, name the netlist, cell models and SRAM models here.
XCHECK_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
  $(wildcard tb/models/*.v)

.PHONY: checks check-tile-fanout-synth check-tile-fanout check-vt-mix check-reset-xcheck check-scan-tile \
        check-scan-top check-ir-split

# Each check stands alone and runs on what is built. None of them starts a flow stage.
check-tile-fanout-synth:
	BLOCK_DIR=$(CHECK_TILE) FANOUT_INPUT=$(CHECK_TILE)/1_synth.v $(CHECK_OPENROAD) scripts/tile_fanout.tcl

check-tile-fanout:
	BLOCK_DIR=$(CHECK_TILE) FANOUT_INPUT=$(CHECK_TILE)/4_place.odb $(CHECK_OPENROAD) scripts/tile_fanout.tcl

check-vt-mix:
	$(CHECK_OPENROAD) scripts/vt_mix.tcl

check-reset-xcheck:
	@mkdir -p $(CHECK_DIR)
	iverilog -g2012 -gsupported-assertions -s reset_xcheck_tb -o $(CHECK_DIR)/reset_xcheck.vvp \
	  $(XCHECK_FILES) tb/reset_xcheck_tb.sv
	vvp -n $(CHECK_DIR)/reset_xcheck.vvp > $(CHECK_DIR)/reset_xcheck.log || { tail -n 25 $(CHECK_DIR)/reset_xcheck.log; exit 1; }
	@tail -n 25 $(CHECK_DIR)/reset_xcheck.log
	@! grep -q '^ERROR' $(CHECK_DIR)/reset_xcheck.log
	@grep -q '^RESET XCHECK PASS' $(CHECK_DIR)/reset_xcheck.log

check-scan-tile:
	scripts/scan_shift.sh attn_tile

# The top's chains run through the tiles, so the tile's chains and netlist are written first.
check-scan-top: check-scan-tile
	scripts/scan_shift.sh ustka_attn

check-ir-split:
	python3 scripts/ir_split.py

# ALL THAT APPLIES
CHECKS_BUILT := check-reset-xcheck
CHECKS_BUILT += $(if $(wildcard $(CHECK_TILE)/1_synth.v),check-tile-fanout-synth)
CHECKS_BUILT += $(if $(wildcard $(CHECK_TILE)/4_place.odb),check-tile-fanout check-scan-tile)
CHECKS_BUILT += $(if $(wildcard $(CHECK_TILE)/[0-9]_*.odb),$(if $(wildcard $(CHECK_TOP)/[0-9]_*.odb),check-vt-mix))
CHECKS_BUILT += $(if $(wildcard $(CHECK_TOP)/4_place.odb),check-scan-top)
CHECKS_BUILT += $(if $(wildcard $(CHECK_TOP)/6_final.odb),check-ir-split)

checks: $(CHECKS_BUILT)
