TOP := build/ustka_attn
TOP_RTL := $(shell python3 -c 'import json; print(" ".join(f for f in json.load(open("design.json"))["files"] if not f.startswith("rtl/attn_tile")))')
ifeq ($(TOP_RTL),)
$(error design.json lists no RTL files for the top)
endif
TOP_TILE_VIEWS ?= build/attn_tile
TOP_TILE_VIEW_FILES := $(TOP_TILE_VIEWS)/attn_tile.lef $(foreach view,slow typical fast,$(TOP_TILE_VIEWS)/attn_tile_$(view).lib)
TOP_LIB := flow/lib/flow.tcl flow/lib/scan.tcl flow/ustka_attn/setup.tcl
TOP_SDC := constraints/ustka_attn.func.sdc constraints/ustka_attn.shift.sdc
TOP_SCAN_SDC := constraints/ustka_attn.func.scan.sdc
TOP_RUN := BLOCK_DIR=$(TOP) TILE_VIEWS=$(TOP_TILE_VIEWS) FLOW_THREADS=6 flow/lib/run
TOP_OPENROAD := openroad -no_init -threads 6 -exit
# Detailed routing takes most of the top's build time, so it has twelve threads; every other stage has six.
TOP_ROUTE_RUN := BLOCK_DIR=$(TOP) TILE_VIEWS=$(TOP_TILE_VIEWS) FLOW_THREADS=12 flow/lib/run
TOP_ROUTE_OPENROAD := openroad -no_init -threads 12 -exit
TOP_STREAM_MACROS := $(TOP_TILE_VIEWS)/attn_tile.gds
TOP_STREAM_LEFS := $(TOP_TILE_VIEWS)/attn_tile.lef $(foreach ram,fakeram_256x128 fakeram7_256x32,$(FLOW_HOME)/platforms/asap7/lef/$(ram).lef)

# STAMPS
$(TOP)/synth.md5: FORCE
	@flow/lib/stamp $@ $(TOP_RTL) $(TILE_RTL) flow/ustka_attn/synth.tcl -- $(TOP_RTL) $(TILE_RTL)
# The floorplan reads the tile's outline and pins, and placement onward its timing too.
$(TOP)/floorplan.md5: $(TOP)/1_synth.v FORCE
	@flow/lib/stamp $@ $< flow/ustka_attn/floorplan.tcl $(TOP_LIB) $(TOP_TILE_VIEWS)/attn_tile.lef
$(TOP)/pdn.md5: $(TOP)/2_floorplan.odb FORCE
	@flow/lib/stamp $@ $< flow/ustka_attn/pdn.tcl $(TOP_LIB)
$(TOP)/place.md5: $(TOP)/3_pdn.odb FORCE
	@flow/lib/stamp $@ $< flow/ustka_attn/place.tcl flow/ustka_attn/scan.tcl $(TOP_LIB) $(TOP_SDC) $(TOP_TILE_VIEW_FILES)
$(TOP)/cts.md5: $(TOP)/4_place.odb FORCE
	@flow/lib/stamp $@ $< flow/ustka_attn/cts.tcl $(TOP_LIB) $(TOP_SDC) $(TOP_TILE_VIEW_FILES)
$(TOP)/groute.md5: $(TOP)/5_cts.odb FORCE
	@flow/lib/stamp $@ $< flow/ustka_attn/groute.tcl flow/ustka_attn/slew.tcl $(TOP_LIB) $(TOP_SDC) $(TOP_SCAN_SDC) $(TOP_TILE_VIEW_FILES)
$(TOP)/droute.md5: $(TOP)/6_groute.odb FORCE
	@flow/lib/stamp $@ $< flow/ustka_attn/route.tcl $(TOP_LIB) $(TOP_SDC) $(TOP_TILE_VIEW_FILES)
$(TOP)/eco.md5: $(TOP)/7_route.odb FORCE
	@flow/lib/stamp $@ $< $(TOP)/7_route.spef $(TOP)/reports/7_route_drc.rpt flow/ustka_attn/eco.tcl flow/ustka_attn/slew.tcl flow/ustka_attn/reroute.tcl $(TOP_LIB) $(TOP_SDC) $(TOP_SCAN_SDC) $(TOP_TILE_VIEW_FILES)
$(TOP)/eco_route.md5: $(TOP)/7_eco_placed.odb FORCE
	@flow/lib/stamp $@ $< flow/ustka_attn/eco_route.tcl flow/ustka_attn/reroute.tcl flow/lib/reroute $(TOP_LIB) $(TOP_SDC) $(TOP_SCAN_SDC) $(TOP_TILE_VIEW_FILES)
$(TOP)/fix.md5: $(TOP)/7_eco.odb FORCE
	@flow/lib/stamp $@ $< $(TOP)/7_eco.spef flow/ustka_attn/fix.tcl flow/ustka_attn/slew.tcl flow/ustka_attn/reroute.tcl flow/lib/reroute $(TOP_LIB) $(TOP_SDC) $(TOP_SCAN_SDC) $(TOP_TILE_VIEW_FILES)
# The final stage times the round's extracted wires for its last slew swaps.
$(TOP)/final.md5: $(TOP)/7_fix.odb FORCE
	@flow/lib/stamp $@ $< $(TOP)/7_fix.spef flow/ustka_attn/final.tcl flow/ustka_attn/slew.tcl flow/lib/stream.py $(TOP_LIB) $(TOP_SDC) $(TOP_SCAN_SDC) \
	  $(TOP_TILE_VIEW_FILES) $(TOP_TILE_VIEWS)/attn_tile.gds

# STAGES
$(TOP)/1_synth.v: $(TOP)/synth.md5
	@$(TOP_RUN) $(TOP)/logs/1_synth.log $(YOSYS) -c flow/ustka_attn/synth.tcl
	@grep -m1 "cells$$" $(TOP)/reports/synth_stat.txt
$(TOP)/2_floorplan.odb: $(TOP)/floorplan.md5
	@$(TOP_RUN) $(TOP)/logs/2_floorplan.log $(TOP_OPENROAD) flow/ustka_attn/floorplan.tcl
$(TOP)/3_pdn.odb: $(TOP)/pdn.md5
	@$(TOP_RUN) $(TOP)/logs/3_pdn.log $(TOP_OPENROAD) flow/ustka_attn/pdn.tcl
$(TOP)/4_place.odb: $(TOP)/place.md5
	@$(TOP_RUN) $(TOP)/logs/4_place.log $(TOP_OPENROAD) flow/ustka_attn/place.tcl
$(TOP)/5_cts.odb: $(TOP)/cts.md5
	@$(TOP_RUN) $(TOP)/logs/5_cts.log $(TOP_OPENROAD) flow/ustka_attn/cts.tcl
$(TOP)/6_groute.odb: $(TOP)/groute.md5
	@$(TOP_RUN) $(TOP)/logs/6_groute.log $(TOP_OPENROAD) flow/ustka_attn/groute.tcl
$(TOP)/7_route.odb: $(TOP)/droute.md5
	@$(TOP_ROUTE_RUN) $(TOP)/logs/7_route.log $(TOP_ROUTE_OPENROAD) flow/ustka_attn/route.tcl
$(TOP)/7_eco_placed.odb: $(TOP)/eco.md5
	@$(TOP_RUN) $(TOP)/logs/7_eco.log $(TOP_OPENROAD) flow/ustka_attn/eco.tcl
# A routing stage that finds a pin without access is run again in a new session (flow/ustka_attn/reroute.tcl).
$(TOP)/7_eco.odb: $(TOP)/eco_route.md5
	@BLOCK_DIR=$(TOP) TILE_VIEWS=$(TOP_TILE_VIEWS) FLOW_THREADS=12 flow/lib/reroute $(TOP)/reports/eco_noaccess.txt \
	  $(TOP)/logs/7_eco_route.log $(TOP_ROUTE_OPENROAD) flow/ustka_attn/eco_route.tcl
$(TOP)/7_fix.odb: $(TOP)/fix.md5
	@BLOCK_DIR=$(TOP) TILE_VIEWS=$(TOP_TILE_VIEWS) FLOW_THREADS=12 flow/lib/reroute $(TOP)/reports/fix_noaccess.txt \
	  $(TOP)/logs/7_fix.log $(TOP_ROUTE_OPENROAD) flow/ustka_attn/fix.tcl
$(TOP)/8_final.odb: $(TOP)/final.md5
	@$(TOP_RUN) $(TOP)/logs/8_final.log $(TOP_OPENROAD) flow/ustka_attn/final.tcl
	@$(TOP_RUN) $(TOP)/logs/8_stream.log env STREAM_MACROS="$(TOP_STREAM_MACROS)" STREAM_LEFS="$(TOP_STREAM_LEFS)" STREAM_BLACK_BOXES="fakeram*" $(PYTHON_EXE) flow/lib/stream.py \
	  $(TOP)/8_final.def $(TOP)/8_final.gds ustka_attn

# TARGETS
.PHONY: top-synth top-floorplan top-pdn top-place top-cts top-groute top-route top-eco top-fix top-final top top-early top-early-synth \
        top-check top-power-sources top-signoff ci-top
top-synth: $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_floorplan.odb
top-pdn: $(TOP)/3_pdn.odb
top-place: $(TOP)/4_place.odb
top-cts: $(TOP)/5_cts.odb
top-groute: $(TOP)/6_groute.odb
top-route: $(TOP)/7_route.odb
top-eco: $(TOP)/7_eco.odb
top-fix: $(TOP)/7_fix.odb
top-final: $(TOP)/8_final.odb
top: top-final

# The top's levels check reads the tile's own whole run, so the tile is signed off first.
top-signoff: top
	signoff run signoff/ustka_attn.toml

top-early: $(TOP)/4_place.odb
	signoff run signoff/ustka_attn.toml --early $< -D tile_views=$(TOP_TILE_VIEWS)

# The synthesized top needs no tile views, so CI can hold its constraints to the limits before the tile is routed.
top-early-synth: $(TOP)/1_synth.v
	signoff run signoff/ustka_attn.toml --early $< -D tile_views=$(TOP_TILE_VIEWS)

# The supply bumps in signoff/ustka_attn.toml follow the M9 straps, so they are written again when the grid moves.
top-power-sources: $(TOP)/3_pdn.odb
	BLOCK_DIR=$(TOP) openroad -no_init -exit scripts/power_sources.tcl

top-check: $(TOP)/4_place.odb
	@$(TOP_RUN) $(TOP)/logs/check_floorplan.log $(TOP_OPENROAD) scripts/check_floorplan.tcl
	@grep -E "^(FAIL|tile utilization|die|scan chains)|checks passed" $(TOP)/logs/check_floorplan.log

ci-top: top-early-synth
