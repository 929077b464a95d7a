# Full scan: every flip-flop of the top becomes its scan twin, enabled by scan_en

source $::env(FLOW_LIB_DIR)/scan.tcl

swap_scan_flops scan_en

# The flow's own copy of the constraints leaves scan_en and test_mode free
# from here on, so that repair builds their buffer trees and the shift
# paths get hold repair. Held at 0, as the functional constraints hold
# them, their nets would get neither. Sign-off reads the committed files.
unset_case_analysis [get_ports {scan_en test_mode}]
