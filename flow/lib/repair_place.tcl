# Timing repair at placement

estimate_parasitics -placement
repair_timing_helper -setup
