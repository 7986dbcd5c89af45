# Tool commands: gatesyn (synthesis), laypnr (layout), poppy (simulation), eqcheck (equivalence)

NUM_CORES    ?= 4
SYNTH_EXE    := gatesyn
OPENROAD_EXE := laypnr
SIM_EXE      := poppy
EQUIV_EXE    := eqcheck

TOOL_VERSIONS := $(shell $(SYNTH_EXE) --version 2>&1 | head -1; $(OPENROAD_EXE) -version 2>&1 | tail -1; \
                         $(EQUIV_EXE) --version 2>&1 | head -1)

# $(call synthesize,TOP,FILES,SDC,OUT_DIR,MACROS[,SCRIPT]); the partition's script unless another is named
define synthesize
	@mkdir -p $(4)
	SYNTH_TOP=$(1) SYNTH_FILES="$(2)" SYNTH_SDC=$(3) SYNTH_OUT=$(4) SYNTH_MACROS="$(5)" \
	SYNTH_THREADS=$(NUM_CORES) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(SYNTH_EXE) $(or $(6),tools/synth.tcl) > $(4)/synth.log 2>&1 || { tail -20 $(4)/synth.log; exit 1; }
	SYNTH_TOP=$(1) SYNTH_FILES="$(2)" SYNTH_OUT=$(4) SYNTH_MACROS="$(5)" PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(SYNTH_EXE) tools/synchronizers.tcl > $(4)/synchronizers.log 2>&1 || { tail -20 $(4)/synchronizers.log; exit 1; }
	@grep -h "FLOW-040" $(4)/synth.log | cut -c1-160
endef

# $(call layout_stage,SCRIPT,LOG): a layout script, failing on errors and on constraints that name nothing
define layout_stage
	$(OPENROAD_EXE) -threads $(NUM_CORES) -exit $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }
	tools/check_layout_log.sh $(2)
endef

# $(call equivalence,TOP,FILES,NETLIST,STAGES,WORK_DIR,MACROS)
equivalence = PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(NUM_CORES) tools/equivalence.sh $(1) "$(2)" $(3) $(4) $(5) "$(6)"
