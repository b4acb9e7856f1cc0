# Timing repair on the built tree: setup, then hold at both corners
estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
