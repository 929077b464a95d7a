# Two scan chains, stitched by location after a first global placement

source $::env(FLOW_LIB_DIR)/scan.tcl

# The pins are fixed on the north edge, so the flow skips its placement
# without them. This quick one only gives the flip-flops their places.
global_placement -density $::env(PLACE_DENSITY) -skip_io

# Bands of 5.4 um (20 rows) keep each link of a chain short
stitch_scan_chains scan_in scan_out 2 5.4 $::env(REPORTS_DIR)/scan_chains.txt
