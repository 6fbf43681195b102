TILE := build/attn_tile
TILE_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/attn_tile.json"))["files"]))')
ifeq ($(TILE_RTL),)
$(error designs/attn_tile.json lists no RTL files)
endif
TILE_LIB := flow/lib/flow.tcl flow/lib/scan.tcl flow/attn_tile/setup.tcl
TILE_SDC := constraints/attn_tile.func.sdc
TILE_RUN := BLOCK_DIR=$(TILE) flow/lib/run
TILE_ABC_DELAY_PS ?= 1250

# STAMPS
# Synthesis reads only the JSON's file list, so the stamp holds the list and not the JSON, and a bench setting
# starts no build.
$(TILE)/synth.md5: FORCE
	@flow/lib/stamp $@ $(TILE_RTL) flow/attn_tile/synth.tcl -- ABC_DELAY_PS=$(TILE_ABC_DELAY_PS) $(TILE_RTL)
$(TILE)/floorplan.md5: $(TILE)/1_synth.v FORCE
	@flow/lib/stamp $@ $< flow/attn_tile/floorplan.tcl $(TILE_LIB)
$(TILE)/pdn.md5: $(TILE)/2_floorplan.odb FORCE
	@flow/lib/stamp $@ $< flow/attn_tile/pdn.tcl $(TILE_LIB)
$(TILE)/place.md5: $(TILE)/3_pdn.odb FORCE
	@flow/lib/stamp $@ $< flow/attn_tile/place.tcl $(TILE_LIB) $(TILE_SDC)
$(TILE)/cts.md5: $(TILE)/4_place.odb FORCE
	@flow/lib/stamp $@ $< flow/attn_tile/cts.tcl $(TILE_LIB) $(TILE_SDC)
$(TILE)/groute.md5: $(TILE)/5_cts.odb FORCE
	@flow/lib/stamp $@ $< flow/attn_tile/groute.tcl $(TILE_LIB) $(TILE_SDC)
$(TILE)/droute.md5: $(TILE)/6_groute.odb FORCE
	@flow/lib/stamp $@ $< flow/attn_tile/droute.tcl $(TILE_LIB) $(TILE_SDC)
$(TILE)/final.md5: $(TILE)/7_route.odb FORCE
	@flow/lib/stamp $@ $< flow/attn_tile/final.tcl flow/lib/stream.py $(TILE_LIB)
$(TILE)/views.md5: $(TILE)/8_final.odb FORCE
	@flow/lib/stamp $@ $< $(TILE)/8_final.gds flow/attn_tile/views.tcl flow/attn_tile/liberty.tcl $(TILE_LIB) $(TILE_SDC)

# STAGES
$(TILE)/1_synth.v: $(TILE)/synth.md5
	@$(TILE_RUN) $(TILE)/logs/1_synth.log env RTL_FILES="$(TILE_RTL)" ABC_DELAY_PS=$(TILE_ABC_DELAY_PS) $(YOSYS) -c flow/attn_tile/synth.tcl
	@grep -m1 -A1 "Number of cells" $(TILE)/reports/synth_stat.txt || grep -m1 "cells$$" $(TILE)/reports/synth_stat.txt
$(TILE)/2_floorplan.odb: $(TILE)/floorplan.md5
	@$(TILE_RUN) $(TILE)/logs/2_floorplan.log $(OPENROAD) flow/attn_tile/floorplan.tcl
$(TILE)/3_pdn.odb: $(TILE)/pdn.md5
	@$(TILE_RUN) $(TILE)/logs/3_pdn.log $(OPENROAD) flow/attn_tile/pdn.tcl
$(TILE)/4_place.odb: $(TILE)/place.md5
	@$(TILE_RUN) $(TILE)/logs/4_place.log $(OPENROAD) flow/attn_tile/place.tcl
$(TILE)/5_cts.odb: $(TILE)/cts.md5
	@$(TILE_RUN) $(TILE)/logs/5_cts.log $(OPENROAD) flow/attn_tile/cts.tcl
$(TILE)/6_groute.odb: $(TILE)/groute.md5
	@$(TILE_RUN) $(TILE)/logs/6_groute.log $(OPENROAD) flow/attn_tile/groute.tcl
$(TILE)/7_route.odb: $(TILE)/droute.md5
	@$(TILE_RUN) $(TILE)/logs/7_route.log $(OPENROAD) flow/attn_tile/droute.tcl
$(TILE)/8_final.odb: $(TILE)/final.md5
	@$(TILE_RUN) $(TILE)/logs/8_final.log $(OPENROAD) flow/attn_tile/final.tcl
	@$(TILE_RUN) $(TILE)/logs/8_stream.log $(PYTHON_EXE) flow/lib/stream.py $(TILE)/8_final.def $(TILE)/8_final.gds attn_tile
$(TILE)/attn_tile.lef: $(TILE)/views.md5
	@$(TILE_RUN) $(TILE)/logs/9_views.log $(OPENROAD) flow/attn_tile/views.tcl
	@for corner in ss tt ff; do \
	  VIEW_CORNER=$$corner $(TILE_RUN) $(TILE)/logs/9_liberty_$$corner.log $(OPENROAD) flow/attn_tile/liberty.tcl || exit 1; \
	done

# EARLY VIEWS
# LEF and Liberty of the placed tile, for the top's floorplan in CI. They are never used for sign-off.
$(TILE)/early/attn_tile.lef: $(TILE)/4_place.odb $(TILE_SDC) flow/attn_tile/views.tcl flow/attn_tile/liberty.tcl
	@VIEW_EARLY=1 $(TILE_RUN) $(TILE)/logs/9_views_early.log $(OPENROAD) flow/attn_tile/views.tcl
	@for corner in ss tt ff; do \
	  VIEW_EARLY=1 VIEW_CORNER=$$corner $(TILE_RUN) $(TILE)/logs/9_liberty_early_$$corner.log $(OPENROAD) flow/attn_tile/liberty.tcl || exit 1; \
	done

# SLACK BY STAGE
TILE_SLACK_STAGES := 1_synth 4_place 5_cts 6_groute 7_route
tile-slack: $(foreach stage,$(TILE_SLACK_STAGES),$(TILE)/reports/$(stage).slack)
	python3 scripts/slack_table.py $(TILE) build/signoff/attn_tile/report.json runs/tile-slack.rst
$(TILE)/reports/1_synth.slack: $(TILE)/1_synth.v scripts/stage_slack.tcl $(TILE_SDC)
	@SLACK_STAGE=1_synth $(TILE_RUN) $(TILE)/logs/slack_1_synth.log $(OPENROAD) scripts/stage_slack.tcl
$(TILE)/reports/%.slack: $(TILE)/%.odb scripts/stage_slack.tcl $(TILE_SDC)
	@SLACK_STAGE=$* $(TILE_RUN) $(TILE)/logs/slack_$*.log $(OPENROAD) scripts/stage_slack.tcl

# TARGETS
.PHONY: tile-slack tile-views-early tile-synth tile-floorplan tile-pdn tile-place tile-cts tile-groute tile-route tile-final tile-views tile \
        tile-check tile-early tile-signoff ci-tile
tile-synth: $(TILE)/1_synth.v
tile-floorplan: $(TILE)/2_floorplan.odb
tile-pdn: $(TILE)/3_pdn.odb
tile-place: $(TILE)/4_place.odb
tile-cts: $(TILE)/5_cts.odb
tile-groute: $(TILE)/6_groute.odb
tile-route: $(TILE)/7_route.odb
tile-final: $(TILE)/8_final.odb
tile-views: $(TILE)/attn_tile.lef
tile-views-early: $(TILE)/early/attn_tile.lef
tile: tile-views

tile-check: $(TILE)/4_place.odb
	@$(TILE_RUN) $(TILE)/logs/check_floorplan.log $(OPENROAD) flow/attn_tile/check_floorplan.tcl

tile-early: $(TILE)/4_place.odb
	signoff run signoff/attn_tile.toml --early $<

tile-signoff: tile
	signoff run signoff/attn_tile.toml

ci-tile: tile-place tile-check tile-early
