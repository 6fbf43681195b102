CHECK_DIR := build/checks
CHECK_OPENROAD := FLOW_THREADS=4 openroad -no_init -threads 4 -exit
CHECK_TILE := build/attn_tile
CHECK_TOP := build/ustka_attn

# DATABASES
# CI checks the placed tile. A database left empty means the latest stage of its level.
TILE_FANOUT_DB ?= $(CHECK_TILE)/4_place.odb
VT_TILE_DB ?=
VT_TOP_DB ?=
SCAN_TILE_DB ?=
SCAN_TOP_DB ?=
FLOORPLAN_TOP_DB ?= $(CHECK_TOP)/4_place.odb
FLOORPLAN_TILE_DB ?= $(CHECK_TILE)/4_place.odb

# The four-state reset check runs on the RTL. For a netlist, name the netlist, cell models and SRAM models here.
XCHECK_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
  $(wildcard tb/models/*.v)

.PHONY: checks checks-signoff check-tile-fanout-synth check-tile-fanout check-vt-mix check-reset-xcheck check-crossing check-scan-tile \
        check-scan-top check-ir-split check-floorplan check-flat-timing check-flat-compare report-cells

# Each check stands alone and runs on what is built. None of them starts a flow stage.
check-tile-fanout-synth:
	BLOCK_DIR=$(CHECK_TILE) FANOUT_INPUT=$(CHECK_TILE)/1_synth.v $(CHECK_OPENROAD) scripts/tile_fanout.tcl

check-tile-fanout:
	BLOCK_DIR=$(CHECK_TILE) FANOUT_INPUT=$(TILE_FANOUT_DB) $(CHECK_OPENROAD) scripts/tile_fanout.tcl

check-vt-mix:
	$(if $(VT_TILE_DB),VT_TILE_ODB=$(VT_TILE_DB)) $(if $(VT_TOP_DB),VT_TOP_ODB=$(VT_TOP_DB)) $(CHECK_OPENROAD) scripts/vt_mix.tcl

check-reset-xcheck:
	@mkdir -p $(CHECK_DIR)
	iverilog -g2012 -gsupported-assertions -s reset_xcheck_tb -o $(CHECK_DIR)/reset_xcheck.vvp \
	  $(XCHECK_FILES) tb/reset_xcheck_tb.sv
	vvp -n $(CHECK_DIR)/reset_xcheck.vvp > $(CHECK_DIR)/reset_xcheck.log || { tail -n 25 $(CHECK_DIR)/reset_xcheck.log; exit 1; }
	@tail -n 25 $(CHECK_DIR)/reset_xcheck.log
	@! grep -q '^ERROR' $(CHECK_DIR)/reset_xcheck.log
	@grep -q '^RESET XCHECK PASS' $(CHECK_DIR)/reset_xcheck.log

# The crossings of the ring station alone, with each reset at its specified minimum.
CROSSING_FILES := rtl/attn_sync.sv rtl/attn_clock_gate.sv tb/models/ICGx1_ASAP7_75t_R.v rtl/attn_ring.sv
CROSSING_ARGS ?= +resets=400 +seed=1

check-crossing:
	@mkdir -p $(CHECK_DIR)
	iverilog -g2012 -s ring_crossing_tb -o $(CHECK_DIR)/ring_crossing.vvp $(CROSSING_FILES) tb/ring_crossing_tb.sv
	vvp -n $(CHECK_DIR)/ring_crossing.vvp $(CROSSING_ARGS) > $(CHECK_DIR)/ring_crossing.log || { tail -n 20 $(CHECK_DIR)/ring_crossing.log; exit 1; }
	@tail -n 20 $(CHECK_DIR)/ring_crossing.log
	@grep -q '^CROSSING PASS' $(CHECK_DIR)/ring_crossing.log

check-scan-tile:
	scripts/scan_shift.sh attn_tile $(SCAN_TILE_DB)

# The top's chains run through the tiles, so the tile's chains and netlist are written first.
check-scan-top: check-scan-tile
	scripts/scan_shift.sh ustka_attn $(SCAN_TOP_DB)

check-ir-split:
	python3 scripts/ir_split.py

# The floorplan check of top-check, on the databases named here, so that no flow stage is started.
check-floorplan:
	@mkdir -p $(CHECK_DIR)
	CHECK_ODB=$(FLOORPLAN_TOP_DB) CHECK_TILE_ODB=$(FLOORPLAN_TILE_DB) $(CHECK_OPENROAD) scripts/check_floorplan.tcl \
	  > $(CHECK_DIR)/check_floorplan.log 2>&1 || { tail -n 20 $(CHECK_DIR)/check_floorplan.log; exit 1; }
	@grep -E "^(FAIL|tile utilization|die|scan chains)|checks passed" $(CHECK_DIR)/check_floorplan.log

# FLAT TIMING
# Both levels' netlists and parasitics in sta, every mode and corner. The target always reads the top's SPEF.
FLAT_TOP_NETLIST ?= $(CHECK_TOP)/ustka_attn.v
FLAT_TOP_SPEF ?= $(CHECK_TOP)/ustka_attn.spef
FLAT_TILE_NETLIST ?= $(CHECK_TILE)/attn_tile.v
FLAT_TILE_SPEF ?= $(CHECK_TILE)/attn_tile.spef
FLAT_SDC_DIR ?= constraints

check-flat-timing:
	FLAT_DEVELOPMENT_NO_TOP_SPEF=0 FLAT_DIR=$(CHECK_DIR)/flat_timing FLAT_SDC_DIR=$(FLAT_SDC_DIR) \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	  FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) FLAT_TILE_SPEF=$(FLAT_TILE_SPEF) scripts/flat_timing.sh

# The ten worst flat paths of each mode and corner beside the sign-off figures of the same endpoints, which
# come from the whole sign-off runs of both levels.
FLAT_COMPARE_CORNERS := ss:SS tt:TT ff:FF
check-flat-compare:
	@status=0; for mode in func shift; do for pair in $(FLAT_COMPARE_CORNERS); do \
	  echo "== $$mode $${pair%%:*}"; \
	  tclsh scripts/flat_compare.tcl $(CHECK_DIR)/flat_timing/$$mode.$${pair%%:*}.log \
	    build/signoff/ustka_attn/timing/$$mode/$${pair##*:}/sta.tsv \
	    build/signoff/attn_tile/timing/$$mode/$${pair##*:}/sta.tsv || status=1; \
	done; done; exit $$status

# CELLS BY CLASS
# A report, not a check: placed cells of both final databases by class, and the buffers by purpose.
report-cells:
	@mkdir -p $(CHECK_DIR)
	CELL_ODB=$(CHECK_TOP)/8_final.odb CELL_TILE_ODB=$(CHECK_TILE)/8_final.odb CELL_REPORT=$(CHECK_DIR)/cell_classes.txt \
	  $(CHECK_OPENROAD) scripts/cell_classes.tcl

# SIGN-OFF
# make signoff runs these once both levels are built and signed off, on the final databases and views. Every
# check runs, and the target fails if any of them failed. The top's scan check runs the tile's first.
SIGNOFF_TILE_DB ?= $(CHECK_TILE)/8_final.odb
SIGNOFF_TOP_DB ?= $(CHECK_TOP)/8_final.odb
SIGNOFF_CHECKS := check-tile-fanout check-vt-mix check-reset-xcheck check-crossing check-scan-top check-ir-split check-flat-timing \
  check-flat-compare check-floorplan

checks-signoff:
	@failed=""; \
	for check in $(SIGNOFF_CHECKS); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory $$check TILE_FANOUT_DB=$(SIGNOFF_TILE_DB) VT_TILE_DB=$(SIGNOFF_TILE_DB) \
	    VT_TOP_DB=$(SIGNOFF_TOP_DB) SCAN_TILE_DB=$(SIGNOFF_TILE_DB) SCAN_TOP_DB=$(SIGNOFF_TOP_DB) \
	    FLOORPLAN_TOP_DB=$(SIGNOFF_TOP_DB) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "OWN CHECKS FAIL:$$failed"; exit 1; fi; \
	echo "OWN CHECKS PASS"

# ALL THAT APPLIES
CHECKS_BUILT := check-reset-xcheck check-crossing
CHECKS_BUILT += $(if $(wildcard $(CHECK_TILE)/1_synth.v),check-tile-fanout-synth)
CHECKS_BUILT += $(if $(wildcard $(CHECK_TILE)/4_place.odb),check-tile-fanout check-scan-tile)
CHECKS_BUILT += $(if $(wildcard $(CHECK_TILE)/[0-9]_*.odb),$(if $(wildcard $(CHECK_TOP)/[0-9]_*.odb),check-vt-mix))
CHECKS_BUILT += $(if $(wildcard $(CHECK_TOP)/4_place.odb),check-scan-top)
CHECKS_BUILT += $(if $(wildcard $(CHECK_TOP)/8_final.odb),check-ir-split)
CHECKS_BUILT += $(if $(wildcard $(FLAT_TOP_SPEF)),check-flat-timing)

checks: $(CHECKS_BUILT)
