# After the first global placement: scan chains stitched in placement order

source $::env(HES_FLOW_DIR)/scan/scan_stitch.tcl
