# ===========================================================================
# top.mk : top layout stages
# ===========================================================================

TOP_SETTINGS        := flow/settings/top.tcl $(COMMON_FLOW) flow/top/corner_views.tcl flow/top/clock_figures.tcl \
                       flow/top/repair.tcl tools/layout_hooks.tcl
TOP_FLOORPLAN_STEPS := floorplan macros scan reserve pdn pins
TOP_FLOORPLAN_FLOW  := $(TOP_FLOORPLAN_STEPS:%=flow/top/%.tcl) flow/tile/scan.tcl
TOP_PICTURE_LEFS    := $(KIT)/lef/$(SRAM).lef $(TILE_VIEWS)/cdeq_tile.lef
TOP_ROUTE_SPEF      := $(foreach corner,ss ff,$(TOP)/route_$(corner).spef)
TOP_ECO_SPEF        := $(foreach corner,ss ff,$(TOP)/eco_$(corner).spef)
TOP_VIEWS           := $(TOP)/views
TOP_HANDOFF         := $(TOP_VIEWS)/cdeq_top.lef $(foreach corner,ss tt ff,$(TOP_VIEWS)/cdeq_top_$(corner).lib)

.PHONY: top-floorplan top-place top-chains top-cts top-grt top-route top-close top-final top-views

top: top-final top-views
top-floorplan: $(TOP)/floorplan.odb
top-place: $(TOP)/place.odb $(TOP)/place.png
top-chains: $(TOP)/chains.odb
top-cts: $(TOP)/cts.odb
top-grt: $(TOP)/grt.odb
top-route: $(TOP)/route.odb
top-close: $(TOP)/close.odb
top-final: $(TOP)/final.odb $(TOP)/final.gds $(TOP)/final.png $(TOP)/final_units.png
top-views: $(TOP_HANDOFF)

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

# ---------------------------------------------------------------------------
# Top back end
# ---------------------------------------------------------------------------

# Each stage reads the database of the one before and reruns when that
# database, the tile's views, the constraints, the settings or its own
# steps change.
# $(call top_stage,STAGE,INPUT,STEPS,STEPS_AFTER_SAVE,MORE_INPUTS)
define top_stage
$(TOP)/$(1).stamp: $(TOP)/$(2).odb $(5) FORCE
	$$(call stamp,$(TOP)/$(2).odb $(5) $(TILE_HANDOFF) $(TOP_SDC) $(TOP_SETTINGS) $(foreach step,$(3) $(4),flow/top/$(step).tcl),$$(TOOL_VERSIONS))

$(TOP)/$(1).odb: $(TOP)/$(1).stamp
	$$(call logged,top $(1),$(TOP)/$(1).log,$$(call layout,top,$(TOP),$(1),$(2),$(3),$(4)))
endef

$(eval $(call top_stage,chains,place,chains))
$(eval $(call top_stage,cts,chains,cts))
$(eval $(call top_stage,grt,cts,grt))
$(eval $(call top_stage,route,grt,route,extract,flow/top/reroute.tcl))
$(eval $(call top_stage,eco,route,eco,extract,$(TOP_ROUTE_SPEF) flow/top/reroute.tcl))
$(eval $(call top_stage,close,eco,close,extract,$(TOP_ECO_SPEF)))
$(eval $(call top_stage,final,close,final,extract))

$(TOP_ROUTE_SPEF): $(TOP)/route.odb
$(TOP_ECO_SPEF): $(TOP)/eco.odb

$(TOP)/final.png: $(TOP)/final.odb
	$(call logged,top final picture,$(TOP)/final_picture.log,$(call picture,$(TOP)/final.def,$@,$(TOP_PICTURE_LEFS)))

# The tiles, SRAMs, cells by unit and pins, with the supply left out
$(TOP)/final_units.png: $(TOP)/final.odb scripts/unit_picture.py
	$(call logged,top unit picture,$(TOP)/units_picture.log,QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz -r scripts/unit_picture.py \
		-rd def=$(TOP)/final.def -rd lefs="$(TOP_PICTURE_LEFS)" -rd image=$@)

# The fakeregfile ships no layout, so its cell stays empty in the GDS, and
# the tile's own GDS fills its cell.
$(TOP)/final.gds: $(TOP)/final.odb $(TILE)/final.gds flow/common/gds.py
	$(call logged,top gds,$(TOP)/gds.log,GDS_ALLOW_EMPTY='$(SRAM)' $(call stream,cdeq_top,$(TOP)/final.def,$@.tmp,$(TOP_PICTURE_LEFS),$(TILE)/final.gds))
	@mv $@.tmp $@

# ---------------------------------------------------------------------------
# Top views
# ---------------------------------------------------------------------------

# Each corner is written in a session of its own, and the SS session also
# writes the abstract, the netlist and copies the constraints.
TOP_VIEWS_RUN  = FLOW_BUILD=$(TOP) $(call layout_script,flow/top/views.tcl)

$(TOP_VIEWS)/views.stamp: $(TOP)/final.odb $(TILE_HANDOFF) FORCE
	$(call stamp,$< $(TOP)/final_ss.spef $(TILE_HANDOFF) $(TOP_SDC) /opt/signoff/sdc.tcl $(TOP_SETTINGS) flow/top/views.tcl,$(TOOL_VERSIONS))

$(TOP_VIEWS)/cdeq_top.lef $(TOP_VIEWS)/cdeq_top_ss.lib &: $(TOP_VIEWS)/views.stamp
	$(call logged,top views SS,$(TOP_VIEWS)/ss.log,FLOW_CORNER=SS $(TOP_VIEWS_RUN))

$(TOP_VIEWS)/cdeq_top_tt.lib: $(TOP_VIEWS)/views.stamp
	$(call logged,top views TT,$(TOP_VIEWS)/tt.log,FLOW_CORNER=TT $(TOP_VIEWS_RUN))

$(TOP_VIEWS)/cdeq_top_ff.lib: $(TOP_VIEWS)/views.stamp
	$(call logged,top views FF,$(TOP_VIEWS)/ff.log,FLOW_CORNER=FF $(TOP_VIEWS_RUN))
