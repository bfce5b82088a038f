# ===========================================================================
# tools.mk : command lines of synthesis, layout and equivalence tools
# ===========================================================================

# At most 8 threads a run, so that two runs fit beside other work.
THREADS ?= 8

TOOL_VERSIONS := $(shell gatesyn --version 2>/dev/null; laypnr --version 2>/dev/null)

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

# $(call synthesize,TOP,OUT_DIR,SDC,RTL,BLACKBOXES,MACRO_LIBS)
synthesize = SYNTH_THREADS=$(THREADS) gatesyn tools/synth.tcl $(1) $(2) $(3) "$(4)" "$(5)" "$(6)"

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------

# $(call layout,LEVEL,BUILD_DIR,STAGE,INPUT,STEPS)
layout = FLOW_LEVEL=$(1) FLOW_BUILD=$(2) FLOW_STAGE=$(3) FLOW_INPUT=$(4) FLOW_STEPS="$(5)" \
	laypnr -threads $(THREADS) -exit flow/common/stage.tcl

# $(call layout_script,SCRIPT) runs a layout script outside the stages
layout_script = laypnr -threads $(THREADS) -exit $(1)

# ---------------------------------------------------------------------------
# Pictures
# ---------------------------------------------------------------------------

# $(call picture,DEF,IMAGE,MACRO_LEFS)
picture = QT_QPA_PLATFORM=offscreen FLOW_MACRO_LEFS="$(3)" FLOW_DEF=$(1) FLOW_IMAGE=$(2) \
	openroad -exit flow/common/picture.tcl
