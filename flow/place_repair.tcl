# Setup repair after placement

# Repair setup on the placed design, where the level asks for it
# Synthesis leaves the buffering of its widest selects to layout, and on wgc8k's first placement the
# neighbor select of the slot address, behind a chain of the smallest inverters, reached the address
# registers 0.68 ns late; without repair here the flow repairs setup only after the clock tree.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
report_worst_slack -max -digits 3
