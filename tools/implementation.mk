# Synthesis and layout tools

SYNTHESIS_TOOL = gatesyn
LAYOUT_TOOL = /usr/local/bin/laypnr
LAYOUT_THREADS = 8
# The layout's settings; a speed grade gives its own on make's command line
LAYOUT_CONFIG = flow/config.mk

# Synthesis, with its inner stages beside the netlist: $(call synthesize,NETLIST,SDC,RTL FILES)
synthesize = rm -rf $(dir $(1))stages && $(SYNTHESIS_TOOL) tools/synth.tcl netlist $(1) sdc $(2) rtl "$(3)" stages $(dir $(1))stages

# Size and slack lines of a synthesis log: $(call synthesis_summary,LOG)
synthesis_summary = grep -E "FLOW-040|^cells|^registers|^area|worst slack" $(1)

# Flow steps on the router: $(call layout,TARGETS)
layout = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(LAYOUT_CONFIG) WORK_HOME=$(CURDIR)/$(FLOW_BUILD) \
  OPENROAD_EXE=$(LAYOUT_TOOL) NUM_CORES=$(LAYOUT_THREADS) $(1)

# DEF of a database: $(call write_def,ODB,DEF)
write_def = ODB_FILE=$(1) DEF_FILE=$(2) $(LAYOUT_TOOL) -exit -no_init -threads $(LAYOUT_THREADS) \
  $(FLOW_HOME)/scripts/write_def.tcl

# Flow steps on the router in another work folder, with another settings file if given:
# $(call layout_in,WORK FOLDER,TARGETS[,SETTINGS FILE])
layout_in = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(or $(3),$(LAYOUT_CONFIG)) WORK_HOME=$(CURDIR)/$(1) \
  OPENROAD_EXE=$(LAYOUT_TOOL) NUM_CORES=$(LAYOUT_THREADS) $(2)
