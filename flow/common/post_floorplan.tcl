# After the floorplan: scan flops in place of plain ones

source $::env(HES_FLOW_DIR)/scan/scan_swap.tcl
