# ====================================================================
# census.mk   Placed cells, power and hold chains of both levels
# ====================================================================

CENSUS_DIR ?= $(BUILD_DIR)/census

.PHONY: census

# --------------------------------------------------------------------
# Inputs
# --------------------------------------------------------------------

CENSUS_TILE_DEF   ?= $(TILE_DIR)/9_final.def
CENSUS_TILE_ODB   ?= $(TILE_DIR)/9_final.odb
CENSUS_TILE_SPEF  ?= $(TILE_DIR)/trf_tile.spef
CENSUS_TILE_POWER ?= $(TILE_SIGNOFF_DIR)/power/instances.tsv
CENSUS_TOP_DEF    ?= $(TOP_DIR)/9_final.def
CENSUS_TOP_ODB    ?= $(TOP_DIR)/9_final.odb
CENSUS_TOP_SPEF   ?= $(TOP_DIR)/trf_top.spef
CENSUS_TOP_POWER  ?= $(TOP_SIGNOFF_DIR)/power/instances.tsv

# The top times its tiles on the views that its layout read
CENSUS_TILE_LIB_SS ?= $(TILE_LIB_SS)
CENSUS_TILE_LIB_FF ?= $(TILE_LIB_FF)

CENSUS_INPUTS = $(CENSUS_TILE_DEF) $(CENSUS_TILE_ODB) $(CENSUS_TILE_SPEF) $(CENSUS_TILE_POWER) \
                $(CENSUS_TOP_DEF) $(CENSUS_TOP_ODB) $(CENSUS_TOP_SPEF) $(CENSUS_TOP_POWER) \
                $(CENSUS_TILE_LIB_SS) $(CENSUS_TILE_LIB_FF)

# --------------------------------------------------------------------
# One level
# --------------------------------------------------------------------

# $(call census_level,DESIGN,DEF,ODB,SPEF,POWER,MACRO LIBS SS,MACRO LIBS FF,EXTRA OPTIONS)
census_level = python3 scripts/census.py heads $(2) $(CENSUS_DIR)/$(1)_heads.txt && \
               TIMING_MODE=func CENSUS_ODB=$(3) CENSUS_SPEF=$(4) CENSUS_SDC=constraints/$(1).sdc \
               CENSUS_MACRO_LIBS_SS="$(6)" CENSUS_MACRO_LIBS_FF="$(7)" \
               CENSUS_HEADS=$(CENSUS_DIR)/$(1)_heads.txt CENSUS_PATHS=$(CENSUS_DIR)/$(1)_hold_paths.json \
               CENSUS_STATUS=$(CENSUS_DIR)/$(1)_hold_status.tsv \
               $(call layout_stage,scripts/census_hold.tcl,$(CENSUS_DIR)/$(1)_hold.log) > /dev/null && \
               python3 scripts/census.py report --design $(1) --def $(2) --power $(5) \
                   --status $(CENSUS_DIR)/$(1)_hold_status.tsv --paths $(CENSUS_DIR)/$(1)_hold_paths.json \
                   --out $(CENSUS_DIR) $(8)

# --------------------------------------------------------------------
# Both levels, the tile first
# --------------------------------------------------------------------

census:
	@mkdir -p $(CENSUS_DIR)
	@for input in $(CENSUS_INPUTS); do [ -f $$input ] || { echo "FAIL  census: missing $$input"; exit 1; }; done
	@$(call census_level,trf_tile,$(CENSUS_TILE_DEF),$(CENSUS_TILE_ODB),$(CENSUS_TILE_SPEF),$(CENSUS_TILE_POWER))
	@$(call census_level,trf_top,$(CENSUS_TOP_DEF),$(CENSUS_TOP_ODB),$(CENSUS_TOP_SPEF),$(CENSUS_TOP_POWER),\
	    $(CENSUS_TILE_LIB_SS),$(CENSUS_TILE_LIB_FF),--tile-def $(CENSUS_TILE_DEF) --tile-power $(CENSUS_TILE_POWER))
