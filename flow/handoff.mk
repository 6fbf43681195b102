HANDOFF_DIR ?= build/handoff
HANDOFF_THREADS ?= $(FLOW_THREADS)
HANDOFF_TILE := $(HANDOFF_DIR)/attn_tile
HANDOFF_TOP := $(HANDOFF_DIR)/ustka_attn
HANDOFF_ROLES := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_CORNER_slow := ss
HANDOFF_CORNER_typical := tt
HANDOFF_CORNER_fast := ff
HANDOFF_OPENROAD := openroad -no_init -threads $(HANDOFF_THREADS) -exit
HANDOFF_RUN := FLOW_THREADS=$(HANDOFF_THREADS) flow/lib/run
HANDOFF_TOP_RUN := BLOCK_DIR=$(TOP) TILE_VIEWS=$(TOP_TILE_VIEWS) $(HANDOFF_RUN)
HANDOFF_SPEF_NOTE := the platform has one set of extraction rules, so each corner's SPEF is the one extraction of the final layout

HANDOFF_TILE_COPIES := $(addprefix $(HANDOFF_TILE)/attn_tile,.gds .lef .v $(foreach role,$(HANDOFF_ROLES),_$(role).lib))
HANDOFF_TILE_FILES := $(HANDOFF_TILE_COPIES) $(foreach role,$(HANDOFF_ROLES),$(HANDOFF_TILE)/attn_tile_$(role).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach role,$(HANDOFF_ROLES),$(HANDOFF_TILE)/attn_tile.$(mode).$(role).sdc))
HANDOFF_TOP_FILES := $(addprefix $(HANDOFF_TOP)/ustka_attn,.gds .lef .v $(foreach role,$(HANDOFF_ROLES),_$(role).lib _$(role).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach role,$(HANDOFF_ROLES),.$(mode).$(role).sdc)))

.PHONY: handoff
handoff: $(HANDOFF_TILE_FILES) $(HANDOFF_TOP_FILES)
	@echo "handoff: $(HANDOFF_SPEF_NOTE)"
	@ls -l $^

# TILE
# The tile's own views are written by its views stage and copied as they are.
$(HANDOFF_TILE_COPIES): $(HANDOFF_TILE)/%: $(TILE)/attn_tile.lef
	@mkdir -p $(@D)
	cp $(TILE)/$* $@

$(HANDOFF_TILE)/attn_tile_%.spef: $(TILE)/attn_tile.lef
	@mkdir -p $(@D)
	cp $(TILE)/attn_tile.spef $@
	@echo "handoff: $(@F): $(HANDOFF_SPEF_NOTE)"

# SDC
# One file for each mode and corner, each written in a session with that corner alone, since the port delays
# count from clock arrivals that differ by corner.
define HANDOFF_SDC_RULES
$(HANDOFF_TILE)/attn_tile.%.$(1).sdc: $(TILE)/attn_tile.lef constraints/attn_tile.%.sdc flow/lib/handoff_sdc.tcl $(TILE_LIB)
	@BLOCK_DIR=$(TILE) HANDOFF_DESIGN=attn_tile HANDOFF_MODE=$$* HANDOFF_CORNER=$(HANDOFF_CORNER_$(1)) \
	  HANDOFF_SDC_FILES=constraints/attn_tile.$$*.sdc HANDOFF_SPEF=$(TILE)/attn_tile.spef HANDOFF_OUT=$$@ \
	  $(HANDOFF_RUN) $(HANDOFF_DIR)/logs/attn_tile_sdc_$$*_$(1).log $(HANDOFF_OPENROAD) flow/lib/handoff_sdc.tcl
	@grep "^sdc:" $(HANDOFF_DIR)/logs/attn_tile_sdc_$$*_$(1).log

# Each mode's exceptions for the scan inputs, where it has them, follow its SDC, as in sign-off.
$(HANDOFF_TOP)/ustka_attn.%.$(1).sdc: $(TOP)/8_final.odb flow/lib/handoff_sdc.tcl $(TOP_LIB) $(TOP_SDC) \
  constraints/ustka_attn.func.scan.sdc $(TOP_TILE_VIEW_FILES)
	@HANDOFF_DESIGN=ustka_attn HANDOFF_MODE=$$* HANDOFF_CORNER=$(HANDOFF_CORNER_$(1)) \
	  HANDOFF_SDC_FILES="constraints/ustka_attn.$$*.sdc $$(wildcard constraints/ustka_attn.$$*.scan.sdc)" \
	  HANDOFF_SPEF=$(TOP)/ustka_attn.spef HANDOFF_OUT=$$@ $(HANDOFF_TOP_RUN) $(HANDOFF_DIR)/logs/ustka_attn_sdc_$$*_$(1).log \
	  $(HANDOFF_OPENROAD) flow/lib/handoff_sdc.tcl
	@grep "^sdc:" $(HANDOFF_DIR)/logs/ustka_attn_sdc_$$*_$(1).log
endef
$(foreach role,$(HANDOFF_ROLES),$(eval $(call HANDOFF_SDC_RULES,$(role))))

# TOP
$(HANDOFF_TOP)/ustka_attn.gds: $(TOP)/8_final.odb
	@mkdir -p $(@D)
	cp $(TOP)/8_final.gds $@

$(HANDOFF_TOP)/ustka_attn.v: $(TOP)/8_final.odb
	@mkdir -p $(@D)
	cp $(TOP)/ustka_attn.v $@

$(HANDOFF_TOP)/ustka_attn_%.spef: $(TOP)/8_final.odb
	@mkdir -p $(@D)
	cp $(TOP)/ustka_attn.spef $@
	@echo "handoff: $(@F): $(HANDOFF_SPEF_NOTE)"

$(HANDOFF_TOP)/ustka_attn.lef: $(TOP)/8_final.odb flow/ustka_attn/handoff_lef.tcl $(TOP_LIB)
	@HANDOFF_VIEW_DIR=$(@D) $(HANDOFF_TOP_RUN) $(HANDOFF_DIR)/logs/ustka_attn_lef.log $(HANDOFF_OPENROAD) flow/ustka_attn/handoff_lef.tcl
	@grep "^lef:" $(HANDOFF_DIR)/logs/ustka_attn_lef.log

$(HANDOFF_TOP)/ustka_attn_%.lib: $(TOP)/8_final.odb flow/ustka_attn/handoff_liberty.tcl $(TOP_LIB) $(TOP_SDC) \
  constraints/ustka_attn.func.scan.sdc $(TOP_TILE_VIEW_FILES)
	@HANDOFF_VIEW_DIR=$(@D) VIEW_CORNER=$(HANDOFF_CORNER_$*) $(HANDOFF_TOP_RUN) $(HANDOFF_DIR)/logs/ustka_attn_liberty_$*.log \
	  $(HANDOFF_OPENROAD) flow/ustka_attn/handoff_liberty.tcl
	@grep "^liberty:" $(HANDOFF_DIR)/logs/ustka_attn_liberty_$*.log
