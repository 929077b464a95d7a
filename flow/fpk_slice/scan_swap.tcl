# Full scan: every flip-flop becomes its scan twin, enabled by scan_en

source $::env(FLOW_LIB_DIR)/scan.tcl

swap_scan_flops scan_en
