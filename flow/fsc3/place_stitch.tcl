# Spare cells and scan chains after the first global placement

# Add the spare cells first, so that their flops join the chains
source $::env(CORE_FLOW_DIR)/spares.tcl
source $::env(CORE_SCRIPTS)/scan_stitch.tcl
