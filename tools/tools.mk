# ===========================================================================
# tools.mk : command lines of synthesis, layout, simulation and equivalence
# ===========================================================================

# At most 8 threads a run, so that two runs fit beside other work. CPUS
# pins a run to a set of cores, such as CPUS=0-7.
THREADS ?= 8
CPUS    ?=
PINNED   = $(if $(CPUS),taskset -c $(CPUS))

TOOL_VERSIONS := $(shell gatesyn --version 2>/dev/null; laypnr --version 2>/dev/null)

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

# $(call synthesize,TOP,OUT_DIR,SDC,RTL,BLACKBOXES,MACRO_LIBS)
synthesize = SYNTH_THREADS=$(THREADS) $(PINNED) gatesyn tools/synth.tcl $(1) $(2) $(3) "$(4)" "$(5)" "$(6)"

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------

# $(call layout,LEVEL,BUILD_DIR,STAGE,INPUT,STEPS,STEPS_AFTER_SAVE)
# FLOW_HOOKS names this tool's own settings, which a flow step may source.
layout = FLOW_LEVEL=$(1) FLOW_BUILD=$(2) FLOW_STAGE=$(3) FLOW_INPUT=$(4) FLOW_STEPS="$(5)" FLOW_AFTER="$(6)" \
	FLOW_HOOKS=tools/layout_hooks.tcl \
	$(PINNED) laypnr -threads $(THREADS) -exit flow/common/stage.tcl

# $(call layout_script,SCRIPT) runs a layout script outside the stages
layout_script = $(PINNED) laypnr -threads $(THREADS) -exit $(1)

# ---------------------------------------------------------------------------
# Pictures
# ---------------------------------------------------------------------------

# $(call picture,DEF,IMAGE,MACRO_LEFS)
picture = QT_QPA_PLATFORM=offscreen FLOW_MACRO_LEFS="$(3)" FLOW_DEF=$(1) FLOW_IMAGE=$(2) \
	openroad -exit flow/common/picture.tcl

# ---------------------------------------------------------------------------
# GDS
# ---------------------------------------------------------------------------

# $(call stream,DESIGN,DEF,GDS,MACRO_LEFS,MACRO_GDS)
stream = GDS_DESIGN=$(1) GDS_DEF=$(2) GDS_OUT=$(3) GDS_MACRO_LEFS="$(4)" GDS_MACRO_FILES="$(5)" \
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/common/gds.py

# ---------------------------------------------------------------------------
# Equivalence
# ---------------------------------------------------------------------------

EQUIV_VERSION := $(shell eqcheck --version 2>/dev/null)

# $(call equivalence,WORK_DIR,TOP,NETLIST,STAGES,CLOCKS,HELD_INPUTS,SCAN_OUTPUTS,RTL)
equivalence = THREADS=$(THREADS) $(PINNED) tools/equiv.sh $(1) $(2) $(3) $(4) "$(5)" "$(6)" "$(7)" $(8)

# ---------------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------------

# Compiles and runs at once, in four states, with the cells' own timing off.
# Netlists carry no timescale of their own.
# $(call simulate,TOP,FILES,DEFINES)
simulate = $(PINNED) poppy sim --top $(1) -nospecify --timescale 1ns/1ps $(addprefix +define+,$(3)) $(2)
