# Synthesis, layout, equivalence and simulation commands of the flow

TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

SYNTH_EXE ?= gatesyn
PNR_EXE ?= /usr/local/bin/laypnr
EQUIV_EXE ?= eqcheck
SIM_EXE ?= poppy

# versions, part of every stage's input hash
TOOL_VERSIONS := $(shell $(SYNTH_EXE) --version 2>&1 | head -1; $(PNR_EXE) -version 2>&1 | tail -1; $(EQUIV_EXE) --version 2>&1 | head -1)

# synthesis of one level
# $(1) top, $(2) sources, $(3) SDC, $(4) output folder, $(5) black boxes, $(6) macro Liberty files, $(7) threads
define synth_level
	mkdir -p $(4)
	cd $(4) && SYNTH_TOP='$(1)' SYNTH_SOURCES='$(2)' SYNTH_SDC='$(3)' SYNTH_OUT='$(4)' \
	  SYNTH_BLACKBOX='$(5)' SYNTH_MACRO_LIBS='$(6)' SYNTH_THREADS='$(7)' KIT_DIR='$(KIT_DIR)' \
	  $(SYNTH_EXE) --run-record $(4)/run.json $(TOOLS_DIR)/synth.tcl > $(4)/synth.log 2>&1 \
	  || { tail -30 $(4)/synth.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(4)/synth.log
endef

# equivalence of a layout netlist with the RTL
# $(1) top, $(2) sources, $(3) netlist, $(4) synthesis folder (stages), $(5) work folder, $(6) Liberty files
define equiv_level
	$(TOOLS_DIR)/equiv.sh '$(1)' '$(2)' '$(3)' '$(4)' '$(5)' '$(6)'
endef
