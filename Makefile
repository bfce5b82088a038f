# ===========================================================================
# Makefile : builds each level of the block stage by stage
# ===========================================================================

include tools/tools.mk

SHELL  := /bin/bash
BUILD  := build
KIT    := $(FLOW_HOME)/platforms/asap7
RTL    := $(sort $(wildcard rtl/*.sv))
SRAM   := fakeregfile_128x64

TILE   := $(BUILD)/cdeq_tile
TOP    := $(BUILD)/cdeq_top

COMMON_FLOW := $(wildcard flow/common/*.tcl)

.PHONY: all tile tile-synth tile-floorplan tile-place top top-synth early-tile early-top clean FORCE
.DELETE_ON_ERROR:

all: tile $(if $(wildcard rtl/cdeq_top.sv),top)

tile: tile-place

# ---------------------------------------------------------------------------
# Content stamps
# ---------------------------------------------------------------------------

# A stamp holds the sha256 of a stage's input files and settings. It is
# rewritten only when these change, so a stage reruns on content, never on
# file dates alone.
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); printf '%s\n' '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Runs a step with its own log, and shows the end of the log on a failure.
define logged
	@echo "$(1) -> $(2)"
	@$(3) > $(2) 2>&1 || { tail -20 $(2); exit 1; }
endef

# ---------------------------------------------------------------------------
# Tile
# ---------------------------------------------------------------------------

TILE_SDC      := constraints/cdeq_tile.func.sdc
TILE_SETTINGS := flow/settings/tile.tcl $(COMMON_FLOW)
TILE_FLOORPLAN_STEPS := floorplan scan pdn pins

tile-synth: $(TILE)/synth.v
tile-floorplan: $(TILE)/floorplan.odb
tile-place: $(TILE)/place.odb $(TILE)/place.png

$(TILE)/synth.stamp: FORCE
	$(call stamp,$(RTL) $(TILE_SDC) tools/synth.tcl /opt/signoff/sdc.tcl,$(TOOL_VERSIONS))

$(TILE)/synth.v: $(TILE)/synth.stamp
	$(call logged,synthesis,$(TILE)/synth.log,$(call synthesize,cdeq_tile,$(TILE),$(TILE_SDC),$(RTL),,))
	@mv $@.tmp $@

$(TILE)/floorplan.stamp: $(TILE)/synth.v FORCE
	$(call stamp,$< $(TILE_SDC) $(TILE_SETTINGS) $(TILE_FLOORPLAN_STEPS:%=flow/tile/%.tcl),$(TOOL_VERSIONS))

$(TILE)/floorplan.odb: $(TILE)/floorplan.stamp
	$(call logged,floorplan,$(TILE)/floorplan.log,$(call layout,tile,$(TILE),floorplan,netlist,$(TILE_FLOORPLAN_STEPS)))

$(TILE)/place.stamp: $(TILE)/floorplan.odb FORCE
	$(call stamp,$< $(TILE_SDC) $(TILE_SETTINGS) flow/tile/place.tcl,$(TOOL_VERSIONS))

$(TILE)/place.odb: $(TILE)/place.stamp
	$(call logged,placement,$(TILE)/place.log,$(call layout,tile,$(TILE),place,floorplan,place))

$(TILE)/place.png: $(TILE)/place.odb
	$(call logged,picture,$(TILE)/picture.log,$(call picture,$(TILE)/place.def,$@,))

# ---------------------------------------------------------------------------
# Top
# ---------------------------------------------------------------------------

# The tile stands as a black box, and the SRAM view is read last.
TOP_SDC        := constraints/cdeq_top.func.sdc
TOP_MACRO_LIBS := $(KIT)/lib/NLDM/$(SRAM).lib

top: top-synth
top-synth: $(TOP)/synth.v

$(TOP)/synth.stamp: FORCE
	$(call stamp,$(RTL) $(TOP_SDC) $(TOP_MACRO_LIBS) tools/synth.tcl /opt/signoff/sdc.tcl,$(TOOL_VERSIONS))

$(TOP)/synth.v: $(TOP)/synth.stamp
	$(call logged,synthesis,$(TOP)/synth.log,$(call synthesize,cdeq_top,$(TOP),$(TOP_SDC),$(RTL),cdeq_tile,$(TOP_MACRO_LIBS)))
	@mv $@.tmp $@

# ---------------------------------------------------------------------------
# Early sign-off of constraints and taps
# ---------------------------------------------------------------------------

early-tile: $(TILE)/place.odb
	signoff run signoff/cdeq_tile.toml --early $(TILE)/place.def

early-top: $(TOP)/synth.v
	signoff run signoff/cdeq_top.toml --early $(TOP)/synth.v

clean:
	rm -rf $(TILE) $(TOP)

FORCE:

# Top layout stages
-include flow/top.mk

# ---------------------------------------------------------------------------
# Floorplan and scan checks
# ---------------------------------------------------------------------------

OPENROAD ?= openroad

# MISS_FAILS=1 turns the top's known utilization shortfall into a failure.
MISS_FAILS ?= 0

.PHONY: check-floorplan-tile check-floorplan-top check-faults

check-floorplan-tile: $(TILE)/place.odb
	FLOORPLAN_LEVEL=tile FLOORPLAN_DEF=$(TILE)/place.def FLOORPLAN_NETLIST=$(TILE)/synth.v \
		$(OPENROAD) -exit scripts/check_floorplan.tcl
	python3 scripts/slvt_share.py $(TILE)/place.def

check-floorplan-top: $(TOP)/place.odb
	FLOORPLAN_LEVEL=top FLOORPLAN_DEF=$(TOP)/place.def FLOORPLAN_NETLIST=$(TOP)/synth.v \
		FLOORPLAN_TILE_LEF=$(TILE)/views/cdeq_tile.lef FLOORPLAN_MISS_FAILS=$(MISS_FAILS) \
		$(OPENROAD) -exit scripts/check_floorplan.tcl
	python3 scripts/slvt_share.py $(TOP)/place.def

check-faults:
	OPENROAD=$(OPENROAD) BUILD=$(BUILD) tests/run_check_faults.sh
