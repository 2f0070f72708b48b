# Timing repair after placement

# Repair setup on the placed design, so that the placed timing is the
# starting point of the clock tree and not that of bare fanout buffers.
estimate_parasitics -placement
repair_timing_helper -setup
report_worst_slack -max
report_tns
