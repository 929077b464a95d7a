# After the clock tree: port budgets against the tree's mean arrival, then
# timing repair. The tree builder balances the slices by the insertion
# delay in their models, so the slices need no hand work here.

set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement
