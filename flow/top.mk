# ===========================================================================
# top.mk : top layout stages
# ===========================================================================

TOP_SETTINGS        := flow/settings/top.tcl $(COMMON_FLOW)
TOP_FLOORPLAN_STEPS := floorplan macros scan pdn reserve pins
TOP_FLOORPLAN_FLOW  := $(TOP_FLOORPLAN_STEPS:%=flow/top/%.tcl) flow/tile/scan.tcl
TOP_PICTURE_LEFS    := $(KIT)/lef/$(SRAM).lef $(TILE_VIEWS)/cdeq_tile.lef

.PHONY: top-floorplan top-place

top: top-place
top-floorplan: $(TOP)/floorplan.odb
top-place: $(TOP)/place.odb $(TOP)/place.png

# ---------------------------------------------------------------------------
# Top floorplan and placement
# ---------------------------------------------------------------------------

$(TOP)/floorplan.stamp: $(TOP)/synth.v $(TILE_HANDOFF) FORCE
	$(call stamp,$(TOP)/synth.v $(TILE_HANDOFF) $(TOP_SDC) $(TOP_SETTINGS) $(TOP_FLOORPLAN_FLOW),$(TOOL_VERSIONS))

$(TOP)/floorplan.odb: $(TOP)/floorplan.stamp
	$(call logged,top floorplan,$(TOP)/floorplan.log,$(call layout,top,$(TOP),floorplan,netlist,$(TOP_FLOORPLAN_STEPS)))

$(TOP)/place.stamp: $(TOP)/floorplan.odb FORCE
	$(call stamp,$< $(TILE_HANDOFF) $(TOP_SDC) $(TOP_SETTINGS) flow/top/place.tcl,$(TOOL_VERSIONS))

$(TOP)/place.odb: $(TOP)/place.stamp
	$(call logged,top placement,$(TOP)/place.log,$(call layout,top,$(TOP),place,floorplan,place))

$(TOP)/place.png: $(TOP)/place.odb
	$(call logged,top picture,$(TOP)/picture.log,$(call picture,$(TOP)/place.def,$@,$(TOP_PICTURE_LEFS)))
