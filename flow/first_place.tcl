# After the first global placement: scan chains by location, then the spare
# cells, which take part in no chain

source $::env(FLOW_DIR)/scan_stitch.tcl
source $::env(FLOW_DIR)/spares.tcl
