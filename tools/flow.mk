# Tool bindings for the core flow

CORE_SYNTH_EXE ?= gatesyn
CORE_PNR_EXE ?= /usr/local/bin/laypnr

# Run every flow stage in the router, which takes OpenROAD's commands
CORE_TOOL_SETTINGS = OPENROAD_EXE=$(CORE_PNR_EXE) $(CORE_PNR_SETTINGS)

# Bound the clock tree's skew
# Without a bound the tree builder spends skew on data paths, which the
# port budgets and the hold margin into the SRAMs can't afford. The value
# is in ns and is appended to config.mk's CTS_ARGS.
CORE_PNR_SETTINGS = CORE_CTS_TOOL_ARGS="-max_skew 0.2"

# Turn off the repairs against crosstalk, in a hook on the netlist's
# database that no layout script uses
CORE_PNR_SETTINGS += POST_SYNTH_TCL=$(CORE_HOME)/tools/pnr_settings.tcl

# Run synthesis through the flow's run target, so that the script sees the
# flow's variables; the words after the script name are passed over.
CORE_SYNTH_SETTINGS = OPENROAD_CMD="$(CORE_SYNTH_EXE) $(CORE_HOME)/tools/synth_core.tcl" \
                      RUN_SCRIPT=netlist RUN_LOG_NAME_STEM=1_1_synth

# Tool versions, which count as stage inputs
CORE_TOOL_VERSIONS := $(shell $(CORE_SYNTH_EXE) --version 2>&1 | head -1; $(CORE_PNR_EXE) -version 2>&1 | head -1)
CORE_TOOL_FILES = $(CORE_HOME)/tools/flow.mk $(CORE_HOME)/tools/synth_core.tcl \
                  $(CORE_HOME)/tools/pnr_settings.tcl
